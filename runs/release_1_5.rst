Release 1.5
===========

Release 1.5 is commit 88d8d74. It mends the register port, whose requests that waited across a core
reset were performed late, and lays the top out again. The partitions are those of 1.4. A clean clone
of it with an empty build folder ran ``make signoff RELEASE=1 SIGNOFF_JOBS=8``. Sign-off with its release bars
gave SIGNOFF PASS at mask_slice (29 checks), fragment_writer (29) and rop_backend (30), the top's
record check comparing its figures with runs/signoff.csv (41 of 41). The lock check had nothing to
compare in the clone, and ``signoff lock`` in the working tree passes. Of the 25 steps, 24 passed and
one failed: the comparison of the slice's port ends with sign-off (11.42 ps against 10), as in 1.4.
Flat timing passes, so the hand-off and its SDC check ran for the first time since 1.3, and the
manifest is runs/release_1_5_manifest.csv. The final layouts are byte for byte those of the working
build on which the top's sign-off record was taken (commit dc853e8).

The fault
---------

A register request raised while ``rst_n`` was low was performed 10 to 20 ``clk`` cycles after the
first cycle, where the interface (First cycle after a reset) asks for the first cycle. The port's
``start`` term required ``core_running``, which is ``rst_n`` through two ``reg_clk`` flops, so such a
request could start only at the second ``reg_clk`` edge after ``rst_n`` rose, and then still had to
pass the core's two ``clk`` flops. A QUADS read returned the quads accepted meanwhile, and a HOLD_INPUT
write let 11 to 23 quads in where at most two may enter.

The core already ignores a request while it is in reset, and ``complete`` keeps its own
``core_running`` term, so commit 9d2a76a takes the term out of ``start``. The request is then in the
core's synchronizer when the core leaves reset, and the core performs it in the first cycle. Synthesis
of the top changes the cones of 43 registers of the port (the request and its holding registers lose
``rst_n``, ``test_mode`` and ``u_core_reset_seen`` from their fan-in, by scripts/change_cones.py
against the 1.4 netlist), and it also writes 12 registers of the L2 receive side through each other's
``has_credit`` bits, which sign-off's equivalence check passes.

The core reset run of the testbench gained two cases (commit d5caf54): a QUADS read and a HOLD_INPUT
write, each raised in the reset and held across the release, with a quad offered in every cycle from
the first. On the port before the fix both failed in both simulators (QUADS 0x9 and 14 quads on seed
1, QUADS 0x8 or 0x9 and 11 to 16 quads on seeds 1 to 40). On the fixed port every seed read 0 and let
in exactly two quads.

Layout
------

The change is carried as a new run of the top rather than a metal change on the spare cells of 1.4.
The flow builds the top from the RTL in a few minutes and repeats exactly, while a metal change would
need its own stage and sign-off configuration, as link quiet had in 1.2. The partitions' RTL and stages
are unchanged, and their layouts are byte for byte those of the 1.4 release build.

The first layout of the fixed RTL read -1,610 ps at placement and kept only +35.0 ps of setup at the
end, after a routed repair of 2,396 cells. Two OA33 gates of the link's transmit credit logic had been
put into the west strip, 330 um from the link corner. The top's placement regions give each unnamed
gate the unit of most of its neighbours, and both gates had the net of reset copy 0 (a west-strip
register that drives 21 gates of several units) on two pins. Commit 6056c7c takes the votes of the
reset copies' nets away.

========================== ================ ================ ============
layout tool's figures      1.4              1.5, first run   1.5
========================== ================ ================ ============
setup WNS at placement     +68.6 ps         -1,610.4 ps      +106.7 ps
setup WNS at global route  +65.0 ps         +7.4 ps          +107.5 ps
routed repair, round 1     1,379 cells      2,396 cells      1,482 cells
final setup at SS          +95.2 ps         +35.0 ps         +89.3 ps
final hold at FF           +5.3 ps          +5.1 ps          +5.4 ps
========================== ================ ================ ============

The 1.4 column is a rebuild of commit c0718e5's top in a worktree, with the same partitions, and the
final rows are the layout tool's timing after extraction (make extract-rop_backend).

Verdicts and figures
--------------------

Sign-off figures, setup and hold WNS in ps, 1.4 from runs/release_1_4.rst:

.. list-table::
   :header-rows: 1

   * - level
     - release
     - placed cells
     - cell area um2
     - power mW (leakage)
     - setup SS func / shift
     - setup FF
     - hold SS / FF func
     - hold SS / FF shift
     - drop
     - verdict
   * - mask_slice
     - 1.4 and 1.5
     - 21,065
     - 3,807.5
     - 32.628 (0.665)
     - +45.1 / +3,667
     - +173.5
     - +19.5 / +6.4
     - +12.4 / +6.4
     - 0.357%
     - PASS
   * - fragment_writer
     - 1.4 and 1.5
     - 28,117
     - 6,152.7
     - 50.785 (0.792)
     - +126.9 / +3,708
     - +232.2
     - +21.6 / +6.1
     - +21.6 / +6.1
     - 0.466%
     - PASS
   * - rop_backend
     - 1.4
     - 30,575
     - 5,972.3
     - 224.905 (0.536)
     - +95.8 / 0.0
     - +277.9
     - +21.4 / +3.2
     - +21.4 / +3.2
     - 1.975%
     - PASS
   * - rop_backend
     - 1.5
     - 30,877
     - 6,014.0
     - 225.118 (0.545)
     - +86.5 / 0.0
     - +273.7
     - +20.1 / +5.5
     - +20.1 / +5.5
     - 1.975%
     - PASS

The top's worst setup end at SS is now ``rop_ready`` into the writer (+86.5 ps), and its worst hold
end at FF ``quad_valid`` into the slot allocator (+5.5 ps). Top shift setup 0.0 is the head latches'
time borrowing, as before.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.5
     - result
   * - stages' port timing against sign-off's (setup SS, hold FF, func and shift)
     - 10 ps on the 50 worst port ends
     - top 2.77 / 0.50 ps, writer 4.35 / 0.26 ps, slice 11.42 / 0.19 ps
     - missed at the slice
   * - top hold buffers
     - 3,400
     - 2,084
     - met
   * - hold cells on the staging write-data pins
     - 238
     - 178
     - met
   * - top planned repeaters and repair buffers
     - 3,200
     - 3,582 (2,558 + 1,024)
     - missed
   * - planned repeaters within two rows of a station
     - none
     - none (the stage's check)
     - met
   * - top cell area and block power
     - below 6,235.8 um2 and 225.341 mW
     - 6,014.0 um2 and 225.118 mW
     - met
   * - SIGNOFF PASS with the release bars
     - every level
     - every level
     - met
   * - flat timing
     - no violation
     - setup +45.0 ps at SS, hold +5.4 ps at FF (func and shift)
     - met
   * - make targets, chains flushing, four-state
     - pass
     - pass
     - met
   * - make check-handoff-sdc
     - 10 ps
     - 0.9 ps largest of 24 slacks
     - met
   * - flow's final timing against sign-off's
     - 10 ps
     - 0.00 ps at every level
     - met
   * - hold buffers of the assembled block
     - 11,110
     - 5,326 (2,084 + 4 x 502 + 1,234)
     - met
   * - top spares
     - 3% of cell area
     - 665 cells, 72.0 um2, 1.3%
     - met
   * - top drop
     - 1.974%
     - 1.975%
     - missed
   * - setup at SS in func
     - top +81.8 ps, flat +57.9 ps
     - top +86.5 ps, flat +45.0 ps
     - missed flat

Hold buffers of the top by where they pad (make hold-causes): input port registers 1,200 (1.4:
1,155), staging write-data pins 203 (151) in their cones, with 178 pins driven by a hold cell (149),
bus station registers 378 (50), scan hops 200 (502), other 103 (59), total 2,084 (1,917). Repair
buffers by group (make repeater-groups): west strip local 291, scan 180, color from the station
onwards 137, link corner local 110, dispatch 86, color to its station 68, L2 north 61, results of
other units 28, of slices 0 and 2 19, other 16, of slices 1 and 3 13, L2 south 11, partition control
4. The stage planned 2,558 repeaters on 1,664 chains, none within two rows of a station.

Flat timing
-----------

========= ====== ================== ====================
mode      corner setup WNS          hold WNS
========= ====== ================== ====================
func      SS     +45.0 ps           +20.1 ps
func      FF     +251.1 ps          +5.4 ps
shift     SS     0.0 (latches)      +20.1 ps
shift     FF     0.0 (latches)      +5.4 ps
========= ====== ================== ====================

The hold miss of 1.4 (-4.4 ps at FF on ``l2_rx_data`` and ``rrb_in_data`` bits padded to need) is
gone in this layout, whose routed repair padded other ends of the same ports. Nothing was changed to
that end, so the margin of +5.4 ps is this layout's, not a cure. By the partitions' views instead of
flat, hold at FF reads -7.0 ps on ``quad_valid`` into the slot allocator and on ``l2_rx_data`` bits
into the receive registers, where sign-off of the top reads +5.5 ps. The summary judges the flat
analysis, and the views are not for sign-off (integration notes, Views and flat timing). Flat setup
at SS in func is +45.0 ps, as in 1.4, on the slices' own paths.

Not checked or not met
----------------------

* The slice's port comparison, 11.42 ps against 10 on the OA332x1 arc from ``rst_n`` (as in 1.4,
  runs/correlation_1_4.rst). The slice was not laid out again.
* Repeaters and repair buffers at the top, 3,582 against 3,200 (1.4: 3,478). Bus station padding rose
  from 50 to 378 hold cells and scan hops fell from 502 to 200, so the new layout moved the padding
  rather than cut it.
* Top drop 1.975% against 1.3's 1.974%, and flat setup +45.0 against +57.9 ps. Neither was worked on.
* Top setup at SS fell from +95.8 to +86.5 ps (the bar of +81.8 is met) and power rose by 0.2 mW to
  225.118 mW, 0.2 mW under 1.3's.
* The read of QUADS across the reset cannot tell the first cycle from the second, and STATUS in the
  first cycle is not read (rop_backend testbench, Not checked).
* A metal change on 1.4's spares was not tried, so no figure compares the two ways.
