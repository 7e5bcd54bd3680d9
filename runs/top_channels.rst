Top-level channels at global route
==================================

The top does not route yet. Every global route of rop_backend so far ends with horizontal overflow on
M2, M4 and M6 around the slice array, so the flow stops before detailed routing, as it must. This
record follows the runs that led to the present floorplan and says what is still open. All runs are
from the work tree on commits 497b8a0 to 87e7f72, with the partitions' final views.

First placement, 450 um die
---------------------------

The first placement with the placed partitions' views (450 x 225.72 um, west strip 29 um) met timing
at placement (+69.5 ps at SS, 29,273 cells), but a trial global route overflowed::

    [INFO GRT-9038] Overflow: 33500 tracks on 32523 gcell edges, 32523 edges short of tracks.
    [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 328% near (282.7, 161.9) um.

The overflow was all horizontal, and 8,283 of the reported gcells had a horizontal capacity of 0. They
lie over the slices, whose abstracts block M1 to M6, so a net routed there has found no room in the
trunks. The placer had put 19,000 of the top's 29,000 cells into the trunks and the column channel
(the dispatch queues spread along the slices that they feed), and only 2,700 into the 29 um west strip.

Three scratch trials from the top's scan database (global placement, repair and global route, not flow
stages) did not help:

============================================= ========= =========== ======================
trial at 450 um                               setup ps  TNS ps      edges short of tracks
============================================= ========= =========== ======================
first placement as above                      -46.6     -158        32,523
channels as soft blockages at 30% density     -3,605    -974,804    166,595
west strip as a fence, cells taken by name    -624      -175,868    142,305
west strip as a fence, gates taken by unit    -784      -108,589    60,355
============================================= ========= =========== ======================

The soft blockages drove the top's logic away from the slice pins that it serves. A fence by name holds
only the registers, because synthesis names the gates between them by number, and 6,700 nets then
crossed the strip's edge. Giving each gate the unit of most of its neighbours kept the units whole, but
a 29 um strip could not take them. The outline then went to 500 um (the plan's Outline section), which
gives a west strip of 66 um beside the grown slice (155.5 um).

500 um die
----------

Each row below is a flow run through global route. The overflow is that of the first route, before
any repair, and setup and hold are the global-route estimates at that point.

=================================================== ========= ========= =============== ===============
change (each on top of the row before, unless       setup ps  TNS ps    hold SS / FF ps edges short of
taken back)                                                                             tracks
=================================================== ========= ========= =============== ===============
unit regions: front end in the west strip, staging  n/a       n/a       n/a             28,151
in the north-east, L2 link in the south-east
read-return bus bits straight under their pins      n/a       n/a       n/a             19,790
placement density 0.60 to 0.45                      -686      -40,098   -32.3 / -47.9   21,318
east strip beside the writer inside its halo, color -513.5    -28,184   -55.2 / -48.1   9,978
station free, writer's staging port on its north
edge
writer's result ports on its north and south edges  -511.7    -48,722   -23.6 / -58.2   19,170
(taken back)
color station held in the spine (taken back)        -428.5    -61,325   -115.4 / -130.3 17,041
top ports buffered, those of partition pins too     -635.0    -109,133  -82.4 / -84.6   99,790
(taken back in part)
ports of partition pins left to the partitions,     -646.4    -116,505  -49.3 / -55.3   41,313
hold repaired in the shift mode too
=================================================== ========= ========= =============== ===============

Unit regions. Inclusive regions hold the front end, the dispatch queues, the retire router, the register
block and the reset synchronizers in the west strip (9,979 cells), the staging logic in the north-east
corner and the L2 link in the south-east corner (5,586). Each gate takes the unit of most of its
neighbours. Placement met timing (+99 ps), and the trunks held only stations and repeaters.

The bus. A count of the nets that cross a cut through the slice array showed the read-return bus as the
largest single user of the trunks: 487 of the 1,752 nets that crossed the column channel came from the
south bus station, because its flops and pins lay over the band in no order and almost every bit ran
sideways in a trunk before it climbed over the slices. Each bit now enters and leaves at the same x
(five M7 tracks a bit, centred on the column channel), and its two station flops sit straight over and
under its pins, in six rows in the middle of each edge trunk.

Density. Hold repair after the global route reported ``The rows are packed where 431 fixes of hold want
their cells`` in the west strip, so the top places at 0.45.

The east strip. The congestion map showed horizontal routes across the writer, where the top has no
horizontal layer. They led to hold and repair buffers of the staging register files' inputs, which the
legalizer had put into the 4 um strip between the writer and the east edge, 40 um from their macros::

    hold194432 @ (498,145) -> hold194433 -> hold194434 -> u_color_staging.u_staging2.u_ram/wdata_in[5] @ (460,194)

A placement blockage over the strip stopped detailed placement (DPL-0033, the strip's end caps lie under
it), so the writer now stands 2 um from the edge, inside its own halo, and the strip has no rows. The
same run freed the color station from the north-east region, which had crowded that corner, and put the
writer's staging read port (263 pins) on its north edge, facing the staging macros, in place of its west
edge. The overflow halved.

Two further moves were taken back. Result ports on the writer's north and south edges crowded the two
corners, and the color station held in the spine drew the color path up the column channel. Both nearly
doubled the overflow.

Port buffers. Buffering every top port (the sign-off rule, see partition_ports_and_shift_hold.rst) put
buffers on the 420 render-output ports too, which connect only to the writer's pins. The strip beside the
writer has no rows, so those buffers went to the south-east corner and their wires ran round the writer.
Ports that meet only a partition's pin are now left to the partition's own port buffer.

The last row is the flow as it stands. It carries both sign-off fixes of the partitions (port buffers and
a hold repair in the shift mode), and its overflow is four times that of the best run. The congestion map
puts the worst of it over the writer's south-west corner, on the render-output wires. Hold repair behind
the clock tree padded the writer's ``rop_`` outputs on their way to the east pins (4,799 hold endpoints and
9,133 buffers in all), and with no rows beside the writer those buffers stand west of it, so each wire
runs round the writer and back. The shift-mode pass added 1,456 more buffers for 19 endpoints, chains from
the west scan pins to the partitions' scan inputs, which need about 470 ps each because the partitions'
registers are clocked that much after the top's pins. Both follow from the top's clock tree (below), whose
partitions' registers do not come out balanced against the top's mean arrival.

What is left
------------

The best run (9,978 gcell edges short of tracks, before the port buffers and the shift-mode hold
repair) still overflows, mostly in the north trunk over the east slice column and where it meets the
column and east channels. Counting the nets whose pins lie on both
sides of a cut just west of the east column (x = 385 um) gives 847 in the north half, 619 in the south
half and 14 across both, 1,480 in all. Over the slices only the three 12 um trunks can carry them, about
580 tracks each at the global router's capacity (1,740 together), so the cut is 85% full before any
local wiring of the stations and repeaters in the trunks. The north half is the fuller, because the north
trunk carries the results and L2 ports of both north slices (2 x 186 + 2 x 132 wires) and the color path
(265), which the plan's channel count (taken between the slice columns) left out.

This is beyond what placement can do in 12 um channels. It needs a decision on the plan or the interface,
for example fewer wires across the cut (the plan's own fallback takes 26 wires off each result port, 104
in all) or top routing over the slices on a layer that the partitions leave free, which the slice cannot
give at its present size. In a trial that kept the slice's signals on M2 to M5, its own global route
overflowed on 26% of its area.

Also open at the top:

* The clock tree, with the partitions' insertion delay counted, shows a latency of 238 to 607 ps, a skew
  of 369 ps and 507 ps of slew on the leaf of the staging register files' gated clock (CTS-0915). The
  L2 receive buffer's gated registers reached 444 ps of slew in an earlier run. Not analysed further.
* Repair buffers on the 213 um bus wires between the stations cannot sit over the slices and land in the
  trunks. The bus should be driven by a strong cell at each station and left unbuffered on M7.

Not run for the top: detailed route, fill, the final database, GDS and flat timing.
