Sign-off of the top with its ECO on rop_ready: SIGNOFF PASS
===========================================================

``signoff run signoff/rop_backend.toml -j 8 --record`` on the top built at commit eceb3ea, whose ECO
stage pads the writer's rop_ready input again on the extracted wires, at a hold margin of 3 ps,
with the partitions of runs/signoff_mask_slice_3.rst and runs/signoff_fragment_writer_5.rst and
signoff/pending empty. It took 49 minutes on eight threads. This is the layout of the README's
figures; runs/signoff_rop_backend_4.rst passed the layout of commit da8dd07 before the ECO change.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 388 s
    PASS  parasitics   3 of 3 items passed, 423 s
    PASS  electrical   13 of 13 items passed, 426 s
    PASS  slack        36 of 36 items passed, 432 s
    PASS  corners      11 of 11 items passed, 445 s
    PASS  crossings    6 of 6 items passed, 451 s
    PASS  rtl          6 of 6 items passed, 618 s
    PASS  bench        16 of 16 items passed, 628 s
    PASS  coverage     3 of 3 items passed, 634 s
    PASS  macros       15 of 15 items passed, 662 s
    PASS  power        4 of 4 items passed, 807 s
    PASS  gatesim      24 of 24 items passed, 847 s
    PASS  lvs          7 of 7 items passed, 975 s
    PASS  routing      6 of 6 items passed, 1038 s
    PASS  ir           2 of 2 items passed, 1177 s
    PASS  clocks       16 of 16 items passed, 1368 s
    PASS  exceptions   3 of 3 items passed, 1368 s
    PASS  constrained  19 of 19 items passed, 1368 s
    PASS  sdc          23 of 23 items passed, 1372 s
    PASS  mutants      2 of 2 items passed, 2234 s
    PASS  drc          3 of 3 items passed, 2958 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       36 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rop_backend: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================== ==================== ==================== =============
figure                              da8dd07 (record 4)   this run             limit or goal
=================================== ==================== ==================== =============
setup slack, SS, func               +10.4 ps             +33.2 ps             met
setup slack, SS, shift              +768.6 ps            +768.6 ps            met
hold slack, FF, func and shift      +11.4 ps             +7.9 ps              met
hold slack, SS                      +26.3 ps             +26.3 ps             met
static drop, VDD                    1.98%                1.98%                2.0%
router violations, DRC markers      0, 0                 0, 0                 none
clock latency, skew, port skew      443, 25.4, 16.8 ps   443, 25.4, 16.8 ps
clock slew at registers, TT         38.7 ps              38.8 ps              60 ps
placed cells                        43,422               41,015
power                               226.1 mW             226.0 mW
=================================== ==================== ==================== =============

The ECO's lower hold margin took 2,407 hold buffers off the top (11,566 to 9,159,
runs/cells_by_class.rst) and raised setup at SS, and flat timing of this layout passes
(runs/flat_timing_2.rst). Its figures are written to runs/signoff.csv.

Not checked in this run: the DRC deck ran on 250 of the die's 1,250 windows, as sign-off chooses,
and the markers of the rules that stock blocks break too were counted but not judged.
