Release 1.4
===========

Release 1.4 is commit c0718e5. A clean clone of it with an empty build folder ran
``make signoff RELEASE=1 SIGNOFF_JOBS=8``. Sign-off with its release bars gave SIGNOFF PASS at
mask_slice (29 checks), fragment_writer (29) and rop_backend (30). The lock check had nothing to
compare in the clone, and ``signoff lock`` in the working tree passes. Of the 25 steps, 21 passed and 4
failed: the comparison of the slice's port ends with sign-off (11.42 ps against 10), flat timing (hold
at FF -4.4 ps), and the hand-off and its SDC check, which need a finished flat-timing run and so did not
run. The final layouts of every level are byte for byte those of the working build of commit 9ae474c
plus the route clean fix of d722379, which the sign-off record of the top was taken on.

Verdicts and figures
--------------------

Sign-off figures, setup and hold WNS in ps, 1.3 from runs/release_1_3.rst:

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
     - 1.3
     - 21,451
     - 3,825.6
     - 32.630 (0.668)
     - +48.0 / +3,675
     - +176.7
     - +27.4 / +7.3
     - +18.6 / +7.3
     - 0.355%
     - PASS
   * - mask_slice
     - 1.4
     - 21,065
     - 3,807.5
     - 32.628
     - +45.1 / +3,667
     - +173.5
     - +19.5 / +6.4
     - +12.4 / +6.4
     - 0.357%
     - PASS
   * - fragment_writer
     - 1.3
     - 29,650
     - 6,247.7
     - 50.797 (0.789)
     - +120.5 / +3,708
     - +232.2
     - +32.3 / +8.5
     - +32.3 / +8.5
     - 0.466%
     - PASS
   * - fragment_writer
     - 1.4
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
     - 1.3
     - 33,900
     - 6,235.8
     - 225.341 (0.538)
     - +86.8 / 0.0
     - +257.3
     - +29.7 / +7.9
     - +29.7 / +7.4
     - 1.974%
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

The slice's leakage was not read from this run. Top shift setup 0.0 is the head latches' time
borrowing, as before.

Targets of 1.4
--------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.4
     - result
   * - stages' port timing against sign-off's (setup SS, hold FF, func and shift)
     - 10 ps on the 50 worst port ends
     - top 5.09 / 1.56 ps, writer 4.35 / 0.26 ps, slice 11.42 / 0.19 ps
     - missed at the slice
   * - top hold buffers
     - 3,400
     - 1,917
     - met
   * - hold cells on the staging write-data pins
     - 238
     - 149
     - met
   * - top planned repeaters and repair buffers
     - 3,200
     - 3,478 (2,531 + 947)
     - missed
   * - chain stretch over its spacing
     - a tenth
     - none over (the stage's check)
     - met
   * - planned repeaters within two rows of a station
     - none
     - none (the stage's check)
     - met
   * - top cell area and block power
     - below 6,235.8 um2 and 225.341 mW
     - 5,972.3 um2 and 224.905 mW
     - met
   * - SIGNOFF PASS with the release bars
     - every level
     - every level
     - met
   * - flat timing
     - no violation
     - hold at FF -4.4 ps in func and shift
     - missed
   * - make targets, chains flushing, four-state
     - pass
     - pass
     - met
   * - make check-handoff-sdc
     - 10 ps
     - not run (needs flat timing)
     - open
   * - 1.3 comparison of final timing
     - 10 ps
     - 0.00 ps at every level
     - met
   * - hold buffers of the assembled block
     - 11,110
     - 5,173 (1,917 + 4 x 502 + 1,234)
     - met
   * - top spares
     - 3% of cell area
     - 608 cells, 65.8 um2, 1.1%
     - met
   * - top drop
     - 1.974%
     - 1.975%
     - missed
   * - setup at SS in func
     - top +81.8 ps, flat +57.9 ps
     - top +95.8 ps, flat +45.0 ps
     - missed flat

Hold buffers of the top by where they pad (make hold-causes): input port registers 1,155 (1.3: 2,197),
staging write-data pins 151 (651), bus station registers 50 (270), scan hops 502 (903), other 59
(546). Repair buffers by group (make repeater-groups): west strip local 282, color from the station
onwards 172, scan 165, color to its station 81, link corner local 80, dispatch 65, results of other
units 31, other 24, results of slices 0 and 2 24, of slices 1 and 3 15, L2 south 6, L2 north 2. The
stage's longest stage is 1.01 times its spacing and no first stage behind a partition pin exceeds 44
um (its report, 5_repeaters.csv).

Flat timing
-----------

========= ====== ================== ====================
mode      corner setup WNS          hold WNS
========= ====== ================== ====================
func      SS     +45.0 ps           +21.4 ps
func      FF     +248.9 ps          -4.4 ps (TNS -511.6)
shift     SS     0.0 (latches)      +21.4 ps
shift     FF     0.0 (latches)      -4.4 ps
========= ====== ================== ====================

The five failing ends are top input ports padded to need in the routed repair: ``l2_rx_data[49]``
and ``[13]``, ``rrb_in_data[342]`` and ``[337]``, at -4.3 to -4.4 ps. Each level alone counts the
budgets from its own mean clock arrival, and sign-off of the top reads them at +3.2 ps or more. Flat,
the budgets count from the whole hierarchy's mean, and 1.3's padding, about 20 ps above need on
these ports, had hidden the gap. Flat setup at SS in func fell from +62.9 to +45.0 ps, on the slices'
paths (the slice alone +45.1 ps, 1.3 +48.0). Neither was worked on in this release.

The comparison of the slice's port ends failed on ``u_scoreboard.g_entry[32].count[2]`` from
``rst_n``, 11.42 ps, the OA332x1 arc that the two timers time differently (runs/correlation_1_4.rst).
The hand-off step stops without a finished flat-timing run, so no manifest was written for 1.4, and
``make check-handoff-sdc`` had no hand-off SDC to time.
