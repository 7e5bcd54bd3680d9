Top-level channels at global route
==================================

The top does not route yet. Every global route of rop_backend so far ends with horizontal overflow on
M2, M4 and M6 around the slice array, so the flow stops before detailed routing, as it must. This
record follows the runs that led to the present floorplan and says what is still open.

First placement, 450 um die
---------------------------

The first placement with the placed partitions' views (450 x 225.72 um, west strip 29 um) met timing
at placement (+69.5 ps at SS, 29,273 cells), but a trial global route overflowed::

    [INFO GRT-9038] Overflow: 33500 tracks on 32523 gcell edges, 32523 edges short of tracks.
    [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 328% near (282.7, 161.9) um.

The overflow was all horizontal, and 8,283 of the reported gcells had a horizontal capacity of 0: they
lie over the slices, whose abstracts block M1 to M6, so a net routed there has found no room in the
trunks. The placer had put 19,000 of the top's 29,000 cells into the trunks and the column channel
(the dispatch queues spread along the slices they feed, and the south bus station sat in the spine),
and only 2,700 into the 29 um west strip. A count of the nets whose pins lie on both sides of a cut
through the slice array gave 1,726 at the column channel and 1,373 over the east slice column, against
about 1,700 tracks in the three trunks together and the plan's estimate of 1,112 wires.

The outline then went to 500 um (the plan's Outline section), which widens the west strip to about
66 um with the grown slice (155.5 um).

Trials at 450 um
----------------

Three scratch trials from the top's scan database, each a global placement, repair and global route
(not flow stages):

============================================= ========= =========== ======================
trial                                         setup ps  TNS ps      edges short of tracks
============================================= ========= =========== ======================
first placement as above                      -46.6     -158        32,523
channels as soft blockages at 30% density     -3,605    -974,804    166,595
west strip as a fence, cells taken by name    -624      -175,868    142,305
west strip as a fence, gates taken by unit    -784      -108,589    60,355
============================================= ========= =========== ======================

The soft blockages drove the top's logic far from the slice pins that it serves. A fence by name
holds only the registers, because synthesis names the gates between them by number, and 6,700 nets
then crossed the strip's edge. Giving each gate the unit of most of its neighbours kept the units
whole, but a 29 um strip could not take them.

500 um die with unit regions
----------------------------

In the flow (flow/rop_backend.tcl), inclusive regions now hold the front end, the dispatch queues,
the retire router, the register block and the reset synchronizers in the west strip (9,979 cells),
the staging logic in the north-east corner (553) and the L2 link in the south-east corner (5,586).
Placement met timing at +99.1 ps, and the trunks held only stations and repeaters. Global route still
overflowed (16% of the die, 28,151 edges short, 22,055 after the repair at global route), with setup
at -182.5 ps and hold at -23.3 ps at FF on the global-route estimate.

A cut count on that placement showed the read-return bus as the largest single user of the trunks:
487 of the 1,752 nets that cross the column channel came from the south bus station. Its flops and
pins were spread over the band in no order, so almost every bit ran sideways in a trunk before it
climbed over the slices on M7.

Bus under its pins
------------------

Each bus bit now enters and leaves at the same x (five M7 tracks a bit, centred on the column
channel), and its two station flops are placed right over and under its pins, in six rows in the
middle of each edge trunk. Placement met timing at +128.5 ps with 32,143 cells and 1.6% SLVT, but the
global route's first pass still overflowed on 19,790 edges (14% of the die), worst near (401.3, 142.5)
at the writer's west edge. The cut at the column channel fell from 1,752 to about 1,300 nets, of which
the bus still takes 258: repair buffers on the 213 um bus wires between the stations could not sit
over the slices, and the legalizer spread them along the trunks.

What is left
------------

* The trunk over the east slice column carries the results and L2 ports of both slices of its row
  (2 x 186 + 2 x 132 wires) towards the writer and the south-east corner, about 640 wires in a
  12 um channel of about 580 tracks. The plan's channel count covered only the cut between the slice
  columns, where the east slice's own ports do not yet pass. This needs a change of the plan or of the
  interface (the plan's own fallback takes 26 wires off each result port, which is not enough here).
* The writer's west edge takes about 1,040 pins (four result ports, the color read, slot, status and scan) from one 12 um upright channel.
* The bus wires between the stations should run unbuffered on M7, driven by a strong cell at each
  station, so that no repair buffer lands in a trunk.
* The top's clock tree (clock_tree_synthesis with the partitions' views) reported a latency of 227 to
  534 ps with the partitions' insertion delay counted, a skew of 307 ps and a slew of 325 ps at one
  register. This was not analysed further.

Not run for the top: detailed route, fill, the final database, views and GDS.
