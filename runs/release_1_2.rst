Release 1.2
===========

Release 1.2 adds STATUS bit 6, link quiet, and spare cells at every level. The partitions and the
top's base layout are the base of 1.2 (runs/base_1_2.rst, ``BASE_COMMIT`` 9ef2444), built in a tree
of that commit's own files, and the top's final layout is that base with link quiet made in metal
on its spare cells (runs/link_quiet_eco.rst).

A clean clone of commit 29dae41 with an empty build folder ran
``make signoff RELEASE=1 SIGNOFF_JOBS=8``. It unpacked the base commit into build/base/tree, built
the base there and the partitions in the clone, checked that both trees' partition views are
equal, made the change, and signed off. 18 of its 19 steps passed::

    SIGNOFF PASS mask_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS fragment_writer: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF FAIL rop_backend (not signed off): 30 passed; failed: record; not applicable: lock, antenna, faults
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_flits_waiting_min, bench_link_reads_high, bench_link_reads_low

The link quiet run's three new figures had no entry in runs/signoff.csv. Sign-off's ``--record``
on the bench check wrote them on the same build (commit 4f3d47c changes nothing else), and the top's
whole sign-off then ran again in the clone on 4f3d47c, over the same layouts:

::

    SIGNOFF PASS rop_backend: 31 passed; not applicable: lock, antenna, faults
    PASS  frozen       6 of 6 items passed
    PASS  record       41 of 41 items passed

The lock check had nothing to compare in the release clone and was not applicable there.

Every other step passed on the layouts of 29dae41: the change's paths, every chain of every level
flushing (6, 9 and 41 chains), four-state at every level, flat timing, ``make targets``, the hand-off
and its SDC check (every item within 10 ps of sign-off), power and cells by class, hold causes and
repeater groups. The hand-off's manifest is runs/release_1_2_manifest.csv. The base tree's and the
clone's top DEFs before the change were byte-identical to the working tree's base, and the top
after the change to the working tree's.

Figures by level
----------------

Sign-off figures, with release 1.1 (runs/release_1_1.rst) and the base beside 1.2. Setup and hold
are WNS in ps, power is the workload power with leakage apart. The partitions of 1.2 are the base's,
with the same figures.

=================== ======= ======= ========= =============== ================== ============== ======= ====================
level               release placed  cell area power mW        setup SS func /    hold SS / FF   drop    spares (cells, um2,
                            cells   um2       (leakage mW)    shift, FF func     func                   share of cell area)
=================== ======= ======= ========= =============== ================== ============== ======= ====================
``mask_slice``      1.1     20,954  3,768.8   32.643 (0.673)  +44.9 / +3,675,    +18.1 / +9.8   0.354%  none
                                                              +176.2
\                   1.2     21,451  3,825.6   32.630 (0.668)  +48.0 / +3,675,    +27.4 / +7.3   0.355%  570, 61.7, 1.61%
                                                              +176.7
``fragment_writer`` 1.1     29,363  6,217.8   50.811 (0.791)  +120.9 / +3,709,   +21.6 / +8.8   0.466%  none
                                                              +231.4
\                   1.2     29,650  6,247.7   50.797 (0.789)  +120.5 / +3,708,   +32.3 / +8.5   0.466%  437, 47.3, 0.76%
                                                              +232.2
``rop_backend``     1.1     34,937  6,246.0   225.165 (0.544) +62.8 / 0.0,       +27.9 / +7.8   1.98%   none
                                                              +251.6
\                   base    34,940  6,271.1   225.358 (0.548) +70.1 / 0.0,       +24.8 / +7.5   1.98%   646, 69.9, 1.11%
                                                              +256.6
\                   1.2     34,940  6,271.1   225.363 (0.548) +70.4 / 0.0,       +24.8 / +7.5   1.98%   646, 69.9, 1.11%
                                                              +255.3                                    (39 in use)
=================== ======= ======= ========= =============== ================== ============== ======= ====================

The top's power includes the partitions. The spares' leakage is 0.06 uW in a slice, 0.04 uW in
the writer and 0.07 uW at the top (make power-classes). Shift hold is +18.6 / +7.3 ps (slice),
+32.3 / +8.5 ps (writer) and +24.8 / +7.5 ps (top) at SS and FF. The top's shift setup reads 0.0 ps
because its head lock-up latches borrow time, as in 1.1.

The change: sign-off's frozen check against the base's final layout passes with 0 cells added,
0 removed, 0 resized and 0 moved, and 84 nets rerouted, keeping base layers, placement, ports,
pins, pin order and outline. The change's paths keep +103.7 ps of setup at SS and +67.9 ps of hold
at FF (make change-paths). The equiv check proves the changed netlist against the new RTL's
synthesis, the rtl check against the new RTL, and the link quiet run passes on the RTL and in the
gate-level runs of the final netlists.

Hold buffers of the assembled block are 9,943 (top 3,400, each slice 927, writer 2,835), against
11,012 in 1.1 and the limit of 12,000.

Flat timing
-----------

``make flat-timing``, each slice in its own placement, on the layouts of 1.2:

====== ====== ============ ========== =============================
mode   corner setup WNS    hold WNS   1.1 (setup / hold)
====== ====== ============ ========== =============================
func   SS     +62.9 ps     +24.8 ps   +62.7 / +21.6 ps
func   FF     +256.7 ps    +7.2 ps    +249.1 / +7.5 ps
shift  SS     0.0 ps       +24.8 ps   0.0 / +21.6 ps
shift  FF     0.0 ps       +7.2 ps    0.0 / +7.5 ps
====== ====== ============ ========== =============================

Shift setup is 0.0 by the head latches' borrowing, as in 1.1.

Against the bars
----------------

Spare cells stand at every level, as the plan places them, at 1.61%, 0.76% and 1.11% of the final
cell area (at most 3%). Setup WNS at SS in func is at or above 1.1's at the slice (+3.1 ps) and the
top (+7.6 ps), 0.4 ps below at the writer, and +0.2 ps flat, each within the 5 ps allowed. Hold
buffers stay below 12,000. Every chain flushes, four-state passes, and make targets passes: SLVT
4.4%, 0.9% and 2.1% (3.2% in all), partition start utilization 52.6% and 52.5%, channels 11.88 um,
boundary skew -21 to -4 ps at SS and -17 to -4 ps at FF.

Not checked: other thread counts than four were not tried. The base's top passed its whole
sign-off at 9ef2444 after this run (runs/base_1_2.rst).
