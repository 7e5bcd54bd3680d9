Top: repair buffers against a repeater plan
===========================================

The top of release 1.0 carries 7,165 repair buffers, and the plan had no count for them. Each one
was traced to the net group whose path it sits on, on the final database of the build that equals
release 1.0 (commit 6eeab55, build/rop_backend/db/8_final.odb), and the groups were compared with
a repeater count from the slow corner. The trace is ``scripts/repeater_groups.tcl`` in the layout
tool at two threads. It follows every net from a driver that is not an inserted buffer, through
the repair, hold and port buffers behind it, to its loads, and names the units at both ends
(an unnamed gate takes the nearest named unit behind or ahead of it). It found 23,225 paths and
all 7,165 repair buffers on them, and it stops with an error when a repair buffer lies on no
path::

    repeater groups: 23225 paths, 7165 of 7165 repair buffers, written to groups.csv

    (a scratch copy with the input of rebuffer90199 cut)
    repeater groups: 23224 paths, 7161 of 7165 repair buffers, written to bad.csv
    repeater groups: 4 repair buffers lie on no traced path (exit status 1)

The plan's section on repeaters gives the groups, their lengths and the count for each. This
record keeps the figures behind it.

Where the repair buffers come from
----------------------------------

Names tell the two kinds apart, and the stage databases tell when each was inserted:

====================================== ============= ============ ======
stage                                  setup repair  slew repair  all
====================================== ============= ============ ======
placement                              3,813         2,100        5,913
behind the clock tree                  922           0            922
global route (20% slew margin)         0             261          261
ECO, both modes (30% slew margin)      0             69           69
all                                    4,735         2,430        7,165
====================================== ============= ============ ======

The setup repair builds chains of INVx2 and INVx3, 71 to 78 um apart (median of 2,405 stages),
which is the delay optimum of those cells. It does so on paths that meet timing by far. A scratch
run of the placement stage from the build's scan database (the stage script of release 1.0,
with probes between its steps, which inserted and removed the same numbers of buffers as the
build's run) shows it on the read-return bus:

======================================= ============ ===============
read-return bus after                   worst slack  design's worst
                                        at north     setup slack
                                        station (ps) (ps)
======================================= ============ ===============
regions, placement, port buffers        +254.5       -1,758.9
slew repair                             +532.7       -493.0
setup repair                            +336.2       +97.9
======================================= ============ ===============

The slew repair put a buffer behind every south station flop (BUFx3 on the bits traced), because SDFHx1 drives the 113 um
to the spine at 290 ps on M7 and 360 ps on the average wire of the placement estimate. The setup
repair then moved most inverters next to their stations (the placement stage releases the fixed
cells for legalization) and strung inverters up the column channel, where the rows between the
slice columns are. Bit 100 stands 53 um west of the channel::

    regions       _28706_/INVx3@(170,124)
    setup repair  _28706_/INVx2@(171,12) rebuffer90199/INVx2@(222,40) rebuffer90200/INVx2@(222,86)
                  rebuffer90201/INVx2@(222,132) rebuffer90202/INVx3@(222,208)

In the final layout 15 of the 528 inverters are still in the spine, 330 stand in the south trunk
beside their stations and most of the rest in the column channel. Bits 25 to 50 um from the
channel's middle carry 3.9 repair cells each and 77 um of extra wire, the others about 2. The
bus holds 1,405 repair buffers, where the plan has none.

The slew repair at placement sees the platform's average signal wire (0.0323 kOhm and 0.173 fF
an um), whose resistance is close to M3's. On it BUFx5_R reaches 175 um at 256 ps, against 200
um on M4 and 280 um on M7. Of the repair buffers, 292 are the fractional hold cells that the top
frees for its hold repair (HB1xp67 and HB2xp67). Slew repair takes them as buffers too, and they
reach about 60 um.

Spacing at SS
-------------

A chain of six equal stages was timed at SS (RVT libraries), each wire distributed in 20
sections at the platform's resistance and capacitance for its layer, and the fourth stage read.
For BUFx5_R:

============ ================= ================= ====================
wire         reach at 256 ps   least delay at    delay at the least
             (um)              (um)              (ps/mm)
============ ================= ================= ====================
M4           200               170               865
M5           220               180               796
M6           260               240               692
M7           280               240               622
average      175               130               968
============ ================= ================= ====================

With each group's own mix of layers the least delay lies at 125 to 185 um and the 256 ps reach at
185 to 225 um. The plan takes the least delay. BUFx4_R has its least delay at 150 to 190 um and is
about 13% slower per um.

The model was checked against the layout. For every repair buffer that drives one load of a
standard cell (4,180 stages), the same model with the stage's routed length on each layer, its
load and its input slew was compared with the slew that the timer reads with the 1.0 SPEF:

============ ====== ========== ==========================
driver       stages length um  extracted over model
                    (median)   (median, 10% to 90%)
============ ====== ========== ==========================
INVx2_R      1,427  71         1.10 (0.90 to 1.31)
INVx3_R      978    78         1.13 (0.90 to 1.31)
BUFx4_R      275    106        1.24 (0.91 to 1.53)
BUFx5_R      162    111        1.23 (0.88 to 1.57)
all          4,180  76         1.12
============ ====== ========== ==========================

A planned stage is modelled at 130 to 190 ps and so reads about 160 to 235 ps extracted. The
highest extracted slew at the load of a repair buffer today is 328 ps, at a staging register
file's data input 225 um from a BUFx4_R, and the timer reports no slew violator at SS on the 1.0
layout.

Surplus by group
----------------

The columns split each group's repair buffers by kind and by the net they sit on. Short nets are
those whose length is under one spacing, and weak cells are the fractional hold cells.

==================== ====== ====== ====== ===== ====== ====== ===== ======= ====== ========
group                found  setup  slew   weak  short  fanout with  routed  extra  buffers
                                                nets   nets   hold  a bit   a bit  a bit
                                                                    (um)    (um)
==================== ====== ====== ====== ===== ====== ====== ===== ======= ====== ========
results, slices 0, 2 1,240  854    386    65    3      0      0     318     22     3
results, slices 1, 3 608    392    216    20    16     0      0     201     18     2
results, onwards     124    21     103    12    98     61     0     68      0      0
L2, slices 0, 1      898    694    204    9     4      320    5     453     36     5
L2, slices 2, 3      605    441    164    11    47     597    22    309     34     3
color, to station    649    400    249    33    20     156    5     231     4      2
color, onwards       229    20     209    60    185    121    129   87      2      0
dispatch             600    359    241    17    148    52     6     166     13     2
read-return bus      1,405  1,308  97     33    97     118    0     227     4      2
scan                 245    61     184    19    69     95     0     156     8      1
retire, control      111    66     45     11    13     3      0     89      0      0
west strip, local    345    87     258    1     345    345    18    165     93     2
link corner, local   94     26     68     0     94     92     1     59      0      0
other                12     6      6      1     1      11     0     73      1      0
==================== ====== ====== ====== ===== ====== ====== ===== ======= ====== ========

The routed length and the buffers are medians over the group's crossing nets, and the extra wire
is the routed length less the length from driver to farthest load.
The receive data of the L2 link is shared. One 64-bit copy feeds slices 2 and 3 and the north
station, and the north station's copy feeds slices 0 and 1, so these nets are buffered as trees.

The L2 link
-----------

The north slices' station (``station_tx_*`` and ``station_rx_*``, 200 flops) belongs to the link
and is kept in the link corner by its region, at about (395, 40) um. Slice 0's L2 pins stand at
x = 127 to 185 um on y = 225.7 um and slice 1's at x = 262 to 320 um, so their wires run 425 and
290 um in one cycle. The link's pins are on the east edge between y = 19 and 52 um.

========================================= ========= ========= ========= ========= ========== ===========
queues of the link                        slice 0   slice 1   slice 2   slice 3   link pins  wire, all
                                          (um)      (um)      (um)      (um)      (um)       (mm)
========================================= ========= ========= ========= ========= ========== ===========
south-east corner, as in 1.0              425       290       281       146       about 50   164
north-east corner, about (445, 235) um    298       163       500       365       255        241
========================================= ========= ========= ========= ========= ========== ===========

The wire column counts 132 wires for each slice port and 260 for the link's pins. At the planned
spacing the south-east queues need about 790 repeaters and the north-east ones about 1,180. A
north station at the top of the east channel, about (392, 200) um, would split slice 0's run into
262 and 198 um and slice 1's into 127 and 198 um, with the same repeaters and half the wire in
each cycle. It needs an exception to the link's region, as the color station has.

What the flow could remove
--------------------------

These are estimates from the counts above, and none was tried.

* Keep the bus as it is placed. The 528 spine inverters, the 1,056 station flops and the nets
  between them can be kept from repair with ``set_dont_touch``, as the scan enable tree is, and
  the stations' flops sized to SDFHx2 (166 ps over 113 um of M7 in the model). That removes the
  bus's 1,405.
* Keep the setup repair to failing paths. At placement 68 endpoints failed before it, and 3,813
  of its cells are in the final layout. Behind the clock tree 2 endpoints failed, and 922 of its
  cells remain. The
  layout tool has a setting of its own for this, which belongs in the hook file. Up to about
  4,700 cells, less what the failing paths need.
* Estimate the placement's wires on a routing layer (``set_wire_rc -signal -layer M5``, as the
  clock has) rather than the platform's average. That lengthens the slew reach at placement by a
  quarter and removes part of the 2,100 slew buffers from placement. The global route's repair
  checks again on each layer's values.
* Free the fractional hold cells for hold repair alone (``unset_dont_use`` before it and
  ``set_dont_use`` after). That removes 292 weak buffers and some of the cells around them.
* The slew margins of 20% and 30% added 330 cells and have their reasons in the stage scripts.
  The repair against crosstalk is off and added none. The trees on the shared L2 receive data and
  on the west strip's nets of many loads (about 1,350) follow from the logic and are left.

Not done
--------

No flow run tried any of these changes, and the counts they would remove are not measured. The
spacing model uses RVT cells, the platform's layer values and equal stages. Hold at FF was not
looked at for the planned spacing. The L2 figures are distances between pin and cell centroids,
not routes.
