Release 1.1: area and power recovered from hold padding
=======================================================

Release 1.1 must take back the area and power that release 1.0 spends on hold buffers. This
record gives the cells, area and workload power of every level by cell class, before and after.

Baseline (release 1.0)
----------------------

The figures come from ``make power-classes`` (``scripts/power_by_class.tcl``) on the final
databases of the release build of commit 979be26, which builds the same layout as release 1.0
(commit 6eeab55). Their DEFs are equal, by SHA-256, to the ones that sign-off passed. The classes
are those of ``make cells`` (``scripts/cell_classes.tcl``), with the macros as a class of their
own, and the counts agree with the cells record.

Power is that of the workload's steady window (``+test=workload``, 3,028 to 7,028 ns) at TT, with
the level's final SPEF. The activity is the per-pin toggle rate and duty that sign-off's own
gate-level simulation of that window wrote, read as data and set pin by pin in the timer. Every
entry of that file matched a pin or port of the layout. The project's own simulator did not
dump the window, because sign-off's gate-level builds and runs of the testbench took 9 to 16
minutes per level at four jobs without any dump.

The macro rows hold the macros' Liberty power plus the fixed figure per macro that the level's
limits file gives (13.5 mW a slice, 7.2 mW the writer, 4.8 mW the top), as sign-off adds it. The
partitions' rows are of the partition alone. Each slice instance of the top gets the slice's
table, because sign-off keeps one activity for all four.

mask_slice (one instance)::

    ====================== ========= ========== =========== ==========
    class                      cells   area um2    power mW leakage uW
                                                   (int+sw)
    ====================== ========= ========== =========== ==========
    logic                     12,384    1,311.7       0.451      16.74
    flops and clock gates      6,002    2,212.1       2.523       4.92
    clock tree                   239       47.3       1.563       1.04
    scan enable tree               0        0.0       0.000       0.00
    hold buffers               4,013      324.9       0.027       0.64
    repair buffers             1,042      100.8       0.188       6.61
    port buffers                 413       30.3       0.029       0.05
    tap cells                  2,181       63.6       0.000       0.00
    filler and decap          27,120    3,135.7       0.000       0.00
    macros                         5    5,979.1      27.265     644.50
    ====================== ========= ========== =========== ==========
    all                       53,399   13,205.4      32.045     674.50
    ====================== ========= ========== =========== ==========

The total is 32.720 mW against sign-off's ``power_mw`` of 32.656 mW (+0.19%).

fragment_writer::

    ====================== ========= ========== =========== ==========
    class                      cells   area um2    power mW leakage uW
                                                   (int+sw)
    ====================== ========= ========== =========== ==========
    logic                     10,081    1,064.8       1.223       1.40
    flops and clock gates     12,456    4,559.4       5.782       7.28
    clock tree                   895      136.2       2.549       3.22
    scan enable tree               0        0.0       0.000       0.00
    hold buffers               9,123      728.8       0.445       1.29
    repair buffers             1,038      129.1       0.636       0.60
    port buffers               1,461      106.9       0.462       0.16
    tap cells                  2,347       68.4       0.000       0.00
    filler and decap          36,764    3,938.0       0.000       0.00
    macros                         6    1,404.5      39.376     773.40
    ====================== ========= ========== =========== ==========
    all                       74,171   12,136.0      50.473     787.40
    ====================== ========= ========== =========== ==========

The total is 51.260 mW against sign-off's 51.118 mW (+0.28%).

rop_backend, the top's own cells::

    ====================== ========= ========== =========== ==========
    class                      cells   area um2    power mW leakage uW
                                                   (int+sw)
    ====================== ========= ========== =========== ==========
    logic                      9,551      933.0       1.838       2.56
    flops and clock gates     10,405    3,838.6       6.144       8.52
    clock tree                 2,015      304.1       3.498       7.25
    scan enable tree             470       61.1       0.000       0.15
    hold buffers               9,159      607.5       0.630       0.43
    repair buffers             7,165      674.5       4.164       8.12
    port buffers               2,250      164.2       1.342       0.20
    tap cells                  9,191      268.0       0.000       0.00
    filler and decap         159,862   37,870.4       0.000       0.00
    macros                         4      936.3      26.488     515.60
    ====================== ========= ========== =========== ==========
    all                      210,072   45,657.8      44.106     542.83
    ====================== ========= ========== =========== ==========

The top's own cells take 44.648 mW, against 44.302 mW from sign-off's per-instance report with the
macro figures added (+0.78%).

The assembled block, the top with ``u_slice0`` to ``u_slice3`` and ``u_writer``::

    ====================== ========= ========== =========== ==========
    class                      cells   area um2    power mW leakage uW
                                                   (int+sw)
    ====================== ========= ========== =========== ==========
    logic                     69,168    7,244.8       4.865      70.88
    flops and clock gates     46,869   17,246.3      22.018      35.48
    clock tree                 3,866      629.3      12.298      14.61
    scan enable tree             470       61.1       0.000       0.15
    hold buffers              34,334    2,635.8       1.182       4.28
    repair buffers            12,371    1,206.7       5.552      35.16
    port buffers               5,363      392.3       1.919       0.57
    tap cells                 20,262      590.8       0.000       0.00
    filler and decap         305,106   54,351.1       0.000       0.00
    macros                        30   26,257.1     174.925   3,867.00
    ====================== ========= ========== =========== ==========
    all                      497,839  110,615.3     222.759   4,028.16
    ====================== ========= ========== =========== ==========

The assembled total is 226.787 mW against sign-off's ``power_mw`` of 226.045 mW for rop_backend
(+0.33%). The script fails a level whose total, own leakage or macro power (at the top, with the
partitions) is more than 1% from sign-off's. Leakage agrees to the printed digit at every level.
The dynamic power is 2 to 4% higher than sign-off's in the logic, clock tree and repair buffers,
because the flow's SPEF is not sign-off's own TT extraction. With sign-off's TT parasitics in place
of the final SPEF, a trial run on the slice gave 32.656 mW, equal to sign-off's figure.

The hold buffers are 34,334 cells and 2,636 um2 of the block, a fifth of its cells and 9% of its
standard-cell area outside filler and tap. In the workload they take only 1.18 mW and 4.3 uW of
leakage, because the paths they pad switch little in functional mode. A removed buffer leaves
filler in its place unless the die shrinks.

Not checked: the activity comes from sign-off's simulation, not from one of our own, so it has no
independent check. The four slices are shown with one activity, so any difference between the
instances is not seen.

Causes in 1.0
-------------

``make hold-causes`` traced each hold buffer of the 1.0 layouts to what it pads. Scan hops took
2,290 of the slice's 4,013, 6,785 of the writer's 9,123 and 4,979 of the top's 9,159. Port
registers took 412, 2,084 and 3,078, and the slice's mask macro inputs 1,274. Before hold repair,
the scan hops under each level's margin were set more by the margin than by skew: in the slice
2,122 hops were under its 16 ps and 431 under 8 ps, and ordering the hops by clock arrival would
have spared 258 and 206 of them. The partitions' port registers were not clocked late on the 1.0
trees (the writer's result registers -2.4 ps from the mean at FF, range -9.7 to +5.7 ps); what
padded them was the minimum input delay of zero.

Changes and what each did
-------------------------

Each change was tried in a scratch build of the whole level at four threads before it went into
the flow. Figures are the flow's own unless a sign-off run is named.

* **Minimum input delays** (the plan's port budgets). Each partition input group takes the earliest
  launch at the top, flat at FF on the 1.0 layout, less 5 ps, rounded down to 5 ps, without the top's
  repair buffers (``make port-min-delays``). The slice's inputs now have 30 to 75 ps, and its port
  registers needed no padding at an 8 ps margin before hold repair in a trial (0 of the endpoints
  under the margin were D pins, against 722 in the writer, whose result inputs keep 0).
* **Input port registers ahead of the mean.** A tree target of -10 ps on the 982 writer and 140 slice
  port registers, built by the tree's own latency-as-skew option, moved the writer's port registers
  only 1.8 ps further ahead on average. The writer's tree grew from 892 to 1,531 buffers, its hops
  under the margin at FF from 4,036 to 5,606, its hold buffers from 2,305 to 2,879 and its cells from
  28,385 to 29,550, and its setup fell from +81.8 to +63.5 ps. The slice's tree grew from 249 to 439
  buffers for 540 fewer hold buffers, with 16 um2 more cell area. The target was dropped, and the
  port registers stay at the tree's own balance, which the final layouts measure below.
* **Scan order by clock arrival** (flow/scan_order.tcl). On the 1.0 trees it took the hold buffers of
  the stages behind the tree from 3,587 to 1,734 in the slice, 7,975 to 2,874 in the writer and
  3,709 to 2,040 at the top, for 11%, 101% and 14% more scan wire. Without it the writer's repair
  stopped at the default cap (RSZ-0060 after 5,611 buffers) and its stage failed.
* **Hold repair at its default cap**, failing the stage on hold that is left (``repair_hold``). The
  writer's first trial with the minimum delays but no scan order failed so: 5,779 buffers and
  -23.6 ps left.
* **Margins.** The partitions keep 6 ps in every hold repair, in place of 16 and 11 ps, and a
  routed ECO stage with 6 ps on extracted wires now runs at every level. In the slice each ps of
  margin had padded about 200 hops.
* **Delay cells in the partitions.** With HB1xp67 to HB4xp67 free for hold repair, the slice and
  the writer routed with no violation left in every trial and in the final builds. The slice's
  final holds 1,811 HB1, 264 HB2, 171 HB3 and 14 HB4 cells in one trial. The cells now serve hold
  repair and the routed repair only, since at the top the slew repair had taken 292 of them.
* **Port budgets read again on estimated wires.** A top build padded 1,483 read-return outputs at
  global route, which read +70.5 ps of hold after routing. The budgets had counted from a gated L2
  register that global route's estimate clocked 47 ps later than the placement estimate that chose
  it. With the constraints read again after each estimate, no output of the top is padded.
* **The top's ports padded on routed wires.** The routed ECO removes the hold cells of the L2,
  read-return and quad inputs and pads them again, as it did ``rop_ready``. In a trial it took 1,905
  cells off 975 ports and put back 1,144, and setup went from 27.5 to 41.3 ps. One L2 input had
  carried five cells and +76 ps of hold with 27.5 ps of setup. At global route the top now pads
  only what misses hold. The writer's result and slot inputs are padded the same way.
* **Read-return inverters kept from repair.** The bus's repair buffers fell from 1,405 to 527.
* **Setup repair on failing paths only** (``-few_cells``) was tried and dropped: after placement
  the slice stood at -241.2 ps and the top at -472.1 ps.
* **Setup margins.** The ordered chains load some status outputs' flops with longer scan wires.
  At 10 ps the writer's worst path was a status output at +66.9 ps, and the slice's +32.9 ps, under
  the 5 ps that release 1.1 may lose. The writer's repairs keep 100 ps (+120.9 ps in sign-off), and
  the slice's routed repair keeps 45 ps (+48.9 ps in the flow). A slice that kept 45 ps in every
  repair signed off at +77.8 ps, but with 262 LVT and 85 SLVT flops its workload power was 32.703
  mW, 0.14% above 1.0, and it was rebuilt.

After (release 1.1)
-------------------

From the release run of commit bae366a (runs/release_1_1.rst, ``make power-classes`` and
``make hold-causes`` on the release's final layouts):

================= ========= ======== ========= ======== ========= ========== ========= ==========
level             hold bufs          repair bufs        cell area um2        workload power mW
                  1.0       1.1      1.0       1.1      1.0       1.1        1.0       1.1
================= ========= ======== ========= ======== ========= ========== ========= ==========
mask_slice        4,013     941      1,042     979      4,027.1   3,768.8    32.656    32.643
fragment_writer   9,123     2,909    1,038     1,524    6,725.1   6,217.8    51.118    50.811
rop_backend, own  9,159     4,339    7,165     6,008    6,583.0   6,246.0    -         -
assembled         34,334    11,012   12,371    11,448   29,416.3  27,538.8   226.045   225.165
================= ========= ======== ========= ======== ========= ========== ========= ==========

Cell area and power are sign-off's. The hold buffers of the slice now take 62.5 um2 and 0.004 mW
(324.9 um2 and 0.027 mW in 1.0), the writer's 190.4 um2 and 0.049 mW (728.8 and 0.445), the top's
own 322.6 um2 and 0.692 mW (607.5 and 0.630). The by-class totals were within 1% of sign-off's at
every level (the top's 225.887 mW against 225.165 mW, +0.32%). What the remaining hold buffers pad
is in the release record: most of the slice's pad its mask banks' inputs, the writer's its scan
hops behind gated branches and its port registers, and the top's its own input ports, whose
budgets stay as locked, and its staging register files.
