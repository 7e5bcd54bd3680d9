Bidarka-ROP plan
================

Bidarka-ROP is the 8x MSAA coverage-mask backend of one render-output partition of a
desktop GPU, built in ASAP7 for 1.0 GHz at the slow corner. It takes one quad of 2 x 2
pixels a clock, merges the quad's 32 bits of sample coverage into a stored 3-bit fragment
index for each sample, decides whether the quad can be written with one color per pixel
(compressed) or needs fragment slots (expanded), and sends one 384-bit write per quad to
the render output in acceptance order. The GPU carries 32 copies side by side, so the
outline, the pin sides and the power bumps are planned so that all copies see the same
surroundings.

This plan and the Bidarka-ROP interface together are the specification. The interface
defines the ports, protocols and registers and what happens when requests meet on one
address, and the plan describes the design behind them and the reasons for the ordering and
reset rules.

Levels and memories
-------------------

The design has two hardened partitions and a top. Cell counts are estimates until the
first synthesis.

==================== ========================= ===================== =======================================
level                instances                 own cells (estimate)  macros
==================== ========================= ===================== =======================================
``rop_backend``      1 (top)                   about 12,000          4 x fakeregfile_64x64 (color staging)
``mask_slice``       4, ``u_slice0`` to        about 22,000 each     4 x fakeram_256x128 (masks),
                     ``u_slice3``                                    1 x fakeram7_128x64 (tags)
``fragment_writer``  1, ``u_writer``           about 20,000          6 x fakeregfile_64x64 (output queue)
==================== ========================= ===================== =======================================

Unique logic is about 54,000 cells, and the placed total about 120,000 cells with 30
macros.

=============== ================= ============== ==========================================================
use             macro             count          word
=============== ================= ============== ==========================================================
fragment masks  fakeram_256x128   4 per slice    address ``{way, set}``, one macro for each quad position,
                                                 one mask word as defined in the interface
tags            fakeram7_128x64   1 per slice    one set, two 32-bit ways of tags only
color staging   fakeregfile_64x64 4 in the top   one slot, one macro for each pixel (64-bit FP16 RGBA)
output queue    fakeregfile_64x64 6 in writer    one 384-bit write across the six
=============== ================= ============== ==========================================================

The valid, dirty and LRU bits are flops beside the tag RAM, which lets a core reset clear
them. Each macro type has a wrapper, and so do the clock gate and the synchronizer. The PDK
has no model for fakeram7_128x64 and a fakeregfile model with the wrong ports, so we use
replacement models with plain writes (the PDK's fakeram model ORs the new word into the old
one). The macro views are typical only, and any figure here that depends on macro timing or
power is an estimate.

How a quad moves
----------------

A quad accepted on the west port is registered, queued and given a staging slot. Slots
come from a 64-entry circular sequence in arrival order, so the slot number is also the
quad's sequence number. The color goes east along the spine to the staging register files
beside the writer, together with the slice that takes the quad. Coverage, tile, quad
position and slot go to one slice, chosen by an XOR fold of the tile coordinates. For
example ``tile_x[1:0] ^ tile_y[1:0]`` puts each horizontal and vertical neighbour of a
tile in another slice. The choice is free at the ports. After slot allocation the top
keeps a 16-entry dispatch queue for each slice with credits, so a slice that waits on a
miss does not hold up the other three.

The slice looks the tile up in its tags (two ways of 128 sets), reads the mask word of
that tile and quad position, merges the new coverage, counts each pixel's fragments and
steers the quad to the compressed or expanded path. Its result (slot, path, per-pixel
fragment slot, scoreboard entry, tile and merged mask) goes to the writer. A slice works in
order, so its results leave in slot order. Each quad costs one read and one write on the
single-ported mask macro of its quad position. Writes wait in a small write buffer for
each macro, which drains in cycles without a read and is bypassed to reads.

On a miss the slice sends the fill request first and parks a dirty victim line (512 bits)
in its write-back buffer, which it sends once the fill is in. Quads behind the miss that
have already read the tags are squashed and issue again from the slice's input queue after
the fill. The slice's L2 port is 64 bits each way, so a line takes eight beats. The top
merges the four slice ports onto the 128-bit credit link to L2.

The writer keeps a result queue for each slice (8 entries, credit based) and a 64-entry
table of the slice that took each slot, written when the color is staged. It retires slots
in order by taking the next result from the queue of that slot's slice, reads the color
from staging, places the colors into the fragment slots that the slice chose, writes once
each color that several pixels share, packs one 384-bit write and frees the slot. The
output queue's six macros hold the data bits, and a 64-entry flop queue beside them holds
each write's address, tag, kind and pixel fields.

Latency
-------

The Bidarka-ROP interface (Latency) gives the bound as seen at the ports. The cycles go as
follows for a quad that finds the queues empty, hits and is not held. Cycle 0 is the accept
cycle.

===== ============= ====================================================
cycle place         step
===== ============= ====================================================
1     top, west     port register
2     top, west     input queue head, tile hash, slot allocation
3     top, trunk    dispatch register drives the slice's trunk
4     slice         input register, issue decision, tag read
5     slice         tag compare, mask read
6     slice         merge, with bypass from the quads ahead
7     slice         fragment count, steer, scoreboard check
8     slice         result register drives the trunk
9     top, trunk    result station
10    writer        input register
===== ============= ====================================================

Ten cycles leave two of the allowed twelve spare, for a second mask-read cycle or another
station if placement shows that either is needed. The writer's six cycles cover the
in-order pick from the result queues, the staging read, color placement and the
equal-color merge, packing, and the output queue with the render-output port register.
Time spent waiting in a queue is not part of the figure and is reported separately, because
once a queue has filled after any stall each quad would otherwise read its depth.

The read-return bus has one station in the south trunk and one in the north trunk, so it
takes two of its four allowed cycles.

Throughput
----------

The backend takes one quad a clock on tile-interleaved traffic with the working set
resident. At that rate each slice sees a quad every fourth cycle on average and each mask
macro about one access in eight cycles. The binding case is a stream of quads to one tile
and quad position at one a clock into one slice, which needs a read and a write on one
macro in each cycle. It works because the write buffer coalesces back-to-back writes to one
location and the issue stage passes the merged mask forward, so the macro is read only for
the first quad of the stream.

A miss holds its slice for F cycles, from the tag compare that misses until the squashed quads
issue again. With L2 answering 20 cycles after a request reaches it, the testbench measured F
at about 50 cycles for a single clean miss (the fill request reaches L2 11 cycles after the
quad was accepted, and the write leaves about 60 cycles after it). A slice serves a quarter of
the quads, so if the slices were independent the rate would be about min(1, 4 / (1 + mF))
quads a clock at m misses per quad. They are not independent, because the writer retires in
slot order. A miss also holds the slots of all later quads, and with 64 slots the other slices
stop about 64 cycles after the miss. Misses in several slices overlap and add up, so the rate
that the specification states for a given miss rate is the measured one:

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 22 12 12

   * - traffic
     - resident set
     - new tiles
     - coverage of each pixel
     - miss rate
     - quads per 1,000 cycles
   * - working set resident
     - 128 tiles (16 x 8), warmed up, in rasterizer order of 2 x 2 tile blocks
     - none
     - 75% of quads fully covered, 20% with each pixel full at 70% and empty at 10%, 5% with
       each pixel empty at 50%, partial otherwise
     - 0
     - 1,000
   * - resident set plus new tiles
     - 128 random tiles, warmed up, taken in turn
     - 5% of quads, each to a random tile never used before
     - full at 60%, empty at 10%, partial otherwise
     - 7%
     - 484
   * - 1,536 random tiles
     - none
     - every quad to a tile drawn at random from 1,536 tiles never used before
     - full at 40%, empty at 10%, partial otherwise
     - 62%
     - 78

In every row a quad is offered in every cycle at a random quad position, rop_ready stays high
and each write is acknowledged 20 to 60 cycles after it is taken. L2 answers 20 cycles after a
request in the middle row and 24 to 40 cycles after it in the other two. The figures come from
the testbench's workload run (first row, over a 4,000-cycle window) and miss run (3,000 and
2,400 quads) at seed 1, as recorded by the top's sign-off in release 1.4. The middle row's miss
rate depends on how many of its resident tiles share a set of one slice, since those evict each
other on every turn: seeds 1 to 8 of the miss run in Verilator missed on 4% to 10% of the
middle row's quads and took 363 to 634 quads per 1,000 cycles, and the row's figures are seed
1's, which missed on 7%. More slots or hit-under-miss in the slice would raise the middle row,
and neither is planned.

Floorplan
---------

Partition sizes
~~~~~~~~~~~~~~~

Partitions start at 52% utilization of the area outside their macros and halos. Until the
first synthesis we take 0.13 um2 for the average cell. Each macro gets a 2 um halo on
all sides.

================================= ======================== ================ =================
item                              slice                    writer           top's own
================================= ======================== ================ =================
cells (estimate)                  22,000                   20,000           12,000
cell area at 0.13 um2             2,860 um2                2,600 um2        1,560 um2
free area at 52%                  5,500 um2                5,000 um2        3,000 um2
macros with halos                 7,824 um2                2,373 um2        1,582 um2
total                             13,324 um2               7,373 um2        4,582 um2
planned shape                     140 x 95 um              about 80 x 95 um see below
measured average cell             0.19 um2                 0.25 um2         0.21 um2
================================= ======================== ================ =================

With halos a fakeram_256x128 takes 20.72 x 88.0 um (1,823 um2), a fakeram7_128x64 20.72 x
25.6 um (530 um2) and a fakeregfile_64x64 12.36 x 32.0 um (396 um2). The slice's four mask
macros stand upright side by side with their pins facing the logic, so they need 88 um of
height and 83 um of width. A few rows along the trunk edge keep room for the port
registers, which gives a row height of 95 um, and 13,324 um2 over 95 um gives the 140 um
width. The tag macro is placed beside the mask macros.

Cell counts of the committed RTL (SCOREBOARD_DEPTH 48), from the flow's synthesis and placement
reports of commit 8d0ee88, against the first estimates:

=================== ========== ============ ============== ====================================
level               estimate   synthesis    placement      corrected planned size
=================== ========== ============ ============== ====================================
``mask_slice``      22,000     18,200       19,407         about 18,000 at synthesis
``fragment_writer`` 20,000     22,162       24,659         about 22,000 at synthesis
``rop_backend``     12,000     19,744       32,803 with    about 20,000 at synthesis
                                            stations,
                                            repeaters and
                                            tree
total, placed       120,000                 135,090
=================== ========== ============ ============== ====================================

The total counts the slice four times. The writer and the top are larger than estimated because
their queues are flops (the writer's result queues and flop output queue, the top's dispatch
queues and bus stations), and the slice is smaller because even the deepest allowed scoreboard
does not reach its estimate. No level is padded or cut to reach an estimate.

The first synthesis and placement (the flow's first runs, recorded under runs/) gave larger
cells than the 0.13 um2 we started from: 0.19 um2 on average in the slice, 0.25 um2 in the
writer and 0.21 um2 in the top, because most of the design is flops and ASAP7's flops with
their output inverters are large. The placed slice is 148 x 95 um and the writer 95 x 140 um
at 52% (the writer is placed upright beside the east edge). The top-level logic came to about
20,000 cells and 6,300 um2 instead of 12,000 cells and 1,560 um2, and it needs about
12,000 um2 at 52%. Its units other than the stations (port register, input queue, hash,
slot allocator, dispatch queues, retire router, register block and reset synchronizers)
take about 10,000 um2 of that, so the west strip must be about 50 um wide, not 20 um. The
first placement with a 28 um strip put most of this logic into the trunks, and a trial
global route of it overflowed on all horizontal layers over the slices.

Outline
~~~~~~~

The top routes on M1 to M7, and M7 is vertical. Over a partition the top has M7 alone, except
for M6 in a 20 um band along each slice's trunk edge, so east-west top wires run in three
horizontal channels, a north trunk and a south trunk along the die edges and a spine between
the two slice rows. The spine lies between two partitions and is 11.88 um wide, under the
12 um bound on channels. The edge trunks lie between a slice row and the die edge, and that
bound does not apply to them. They take the read-return bus stations, the ports' buffers, the
repeaters of the long trunk nets and the slices' trunk pins, and each is about 24 um.

Across the width we need the west strip (about 50 um), two slice columns of 155.52 um with
an 11.88 um vertical channel east of each, the 95.04 um writer and an 8 um strip east of it
for the render-output port buffers. That is 487.84 um, and we take 500 um, which is ten 50 um
bump pitches and leaves the west strip about 62 um. The height is 250 um, five bump pitches, so
the die is 500 x 250 um (125,000 um2) with an aspect ratio of 2.0, and copies tile the chip
in both directions on the bump grid. The top's cells, its memories and the partitions,
with their halos, cover 67% of the die (83,700 of 125,000 um2). The outline is set by the
slice rows, the channels and the bump pitch rather than by area. The sketch is not to scale.

::

    +--------+-------------------------------------+--------------------+
    |        | north trunk (24 um), bus station    |    staging (NE)    |
    |        +-------------+----+-------------+----+                    |
    |        | u_slice0    | ch | u_slice1    | ch |                    |
    |        | R0          |    | MY          |    +-----------------+--+
    |  west  +-------------+----+-------------+----+                 |  |
    |  strip | spine (11.88 um), repeaters           |    u_writer     |rop
    |  62 um +-------------+----+-------------+----+                 |  |
    |        | u_slice2    | ch | u_slice3    | ch +-----------------+--+
    |        | MX          |    | R180        |    |                    |
    |        +-------------+----+-------------+----+                    |
    |        | south trunk (24 um), bus station    |    L2 link (SE)    |
    +--------+-------------------------------------+--------------------+
       62        155.5     11.9     155.5    11.9        95        8 um

The four slices are mirrored copies (R0, MY, MX, R180) of one abstract, with their signal pins
on the edge that faces their trunk. The read-return bus crosses the slice array on M7 in a
band over the inner halves of the slices, with its stations in the north and south trunks
beside the band and one inverter a bit in the spine under the band, so that each bit runs
straight from station to station in two halves of about 107 um. The inverter is in the netlist
(ASAP7's scan flop has only an inverted output), so the north station captures the bit with
its polarity restored. The path has a full cycle, 970 ps after uncertainty, and takes about
200 ps. The L2 wires of the north-row slices continue over the writer on M7 to the south-east
corner. The top's logic is kept in the west strip and the two east corners by placement
regions, so that the channels hold stations, repeaters, port buffers, and the clock and hold
buffers that these need.

The pins of a partition are on the partition's routing tracks, so each partition is placed
where those tracks coincide with the top's. Tracks count from the die's origin, M5 every
0.048 um and sites every 0.054 um, so the west slice column starts on a multiple of 0.432 um
(62.208 um). The east column then starts 0.216 um off that grid, which is what its mirrored
slices need, and the writer again on it (397.008 um, leaving a 7.95 um east strip). The
writer's west and east pins are on M4 and M6, so its y is a multiple of 8.64 um (the row, M4
and M6 pitches), 51.84 um, 2.7 um below the spine's centre. In the first runs each partition
stood between 0.006 and 0.042 um off the top's tracks, and each of its pins took a jog.

The staging register files stand in the north-east corner with their north edges level with
the north slices' outer edge. Copies of the block are placed unrotated (R0) on a 500 x 250 um
pitch, because a mirrored copy would put its straps on the other rail's bumps.

The first outline was 500 x 225.72 um, with 11.88 um edge trunks, and its top did not
route. The detailed route left about 222,000 violations after four passes, in the edge trunks
around the bus stations, where hold buffers, repair buffers and port buffers shared 44 rows
with the trunk wires (the record of the top's trunks under runs/). The 24 um of height it
lacked against 2:1 went into the two edge trunks.

Outline at 52%
~~~~~~~~~~~~~~

The floorplan stage sizes each partition from its synthesized netlist, with each flop counted as
its scan twin, at 52% of the area outside the macros and their halos, and snaps the core to the
site grid. The top's outline then follows from the partitions, the channels and the bump pitch.
The partitions' figures come from the flow's floorplan logs at commit a2e9433, and the top's from
the floorplan of the 500 x 250 um outline.

===================== ============ ============== ================== ====================
level                 cells        macros with    core               die
                                   halos
===================== ============ ============== ================== ====================
``mask_slice``        3,467 um2    7,824 um2      154.66 x 93.96 um  155.52 x 95.04 um
``fragment_writer``   5,574 um2    2,373 um2      94.18 x 139.32 um  95.04 x 140.40 um
``rop_backend``       4,657 um2    79,079 um2     499.14 x 248.92 um 500.00 x 250.00 um
===================== ============ ============== ================== ====================

The top's macros are its five partitions and four staging register files. The dies are
14,781, 13,344 and 125,000 um2, against the specification's goals of at most 14,900, 13,500
and 125,000 um2.

The slice's height is fixed by its four mask macros and the rows along its trunk edge, so 52%
sets its width: (3,467 / 0.52 + 7,824) um2 over 93.96 um is 154.2 um. The writer stands upright
beside the east edge, and 52% sets its width the same way. The top's height is the spine, two
slice rows and two edge trunks: 11.88 + 2 x 95.04 + 23.76 + 24.28 = 250 um. The south trunk is
a whole number of rows from the die edge (88, 86 of them inside the core), and the north
trunk takes the rest (87 rows in the core).

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 167bdeb, the last to change the RTL's logic (later commits changed
only comments in rtl/), once coverage passed sign-off's bar at every level and CI ran the
coverage check. Since then an RTL change needs
a reason from a report, a review row or a failing test. The freeze has been lifted twice. The
first time was for STATUS link quiet in release 1.2 (commit 92e299c, the Bidarka-ROP interface,
Link quiet), which 1.2 carried as a metal-only change of its base layout and 1.3 built into the
base. The second was for a register request that waits across a core reset, which the port
performed 10 to 20 cycles after the first cycle (commit 9d2a76a, the Bidarka-ROP interface,
First cycle after a reset), and the RTL is frozen again at that commit.

Pins
~~~~

============ ====================================================== ======
edge         ports                                                  wires
============ ====================================================== ======
west         quad input, retire acknowledge, register port, clocks, about 490
             resets, test
east         render-output writes (over the writer, each with a     706
             port buffer in the 8 um east strip), L2 mask link
south        read-return bus in                                     528
north        read-return bus out                                    528
============ ====================================================== ======

East and west pins are on M4 and M6, and north and south pins on M7.

Channel fill
~~~~~~~~~~~~

An 11.88 um channel has 330 tracks on M2, 247 on M4 and 185 on M6. The cell rails take
about 44 M2 tracks, and the platform's 25% derating of what is left gives about 540. The south
trunk (23.76 um) has 660, 495 and 371 tracks and the north trunk (24.28 um) 674, 505 and 379,
about 88 of them under the rails, and about 1,080 after derating. Over each slice the top
also has M6 in a 20 um band along the slice's trunk edge, 312 tracks less the four pairs of
the slice's M6 straps that cross it, about 280.

An early count gave about 310, 265 and 310 wires in the north trunk, spine and south trunk.
Counted again with the port widths of the Bidarka-ROP interface (Partition ports), the wires
that cross between the two slice columns are these:

============ ================================================================ =====
channel      signals                                                          wires
============ ================================================================ =====
north trunk  dispatch to slice 1 (66), results of slice 0 (186), L2 port of   413
             slice 0 (132), retire, control, status, scan and reset of
             slice 1 (29)
spine        color, slot, slice and valid to staging (265), slot release,     286
             writer status, writer scan and reset (21)
south trunk  the same as the north trunk for slices 3 and 2                   413
============ ================================================================ =====

A dispatch is 66 wires (valid, 32 coverage, 24 tile, 2 quad, 6 slot, credit), a result 186
(6 + 2 + 6 + 24 + 2 + 128 + 16 + valid + credit) and a slice's L2 port 132 (64 + 64 + two
valids and two credits). The floorplan splits the slice's pin edges: retire, control, status,
scan and reset pins (29 wires) go on the edge that faces the spine, next to the clock pin.
That leaves 384 wires in each edge trunk and 344 in the spine.

The color path's station stands in the north trunk rather than the spine (the floorplan script
places its rows above the bus station), so the north trunk carries the color as well, about 650
wires against its 1,080 tracks (60%), the south trunk 384 (36%) and the spine the 21 wires of
the table less the color, plus the bus repeaters' short stubs. On the first outline the
edge trunks had 540 tracks for the same wires and the cells of the trunks'
44 rows, and their detailed route did not close. On the 500 x 250 um outline the router's
routability estimate after global route reports that the design will route, with its
tightest spot at 117% of what detailed routing fills with ease and 4% of the die over 100%.
The clean detailed route confirms the fill (the run record of the routed top under runs/).

The slice-to-writer runs are at most about 300 um, one cycle with repeaters. The L2 wires of
slices 0 and 1 run about 480 um to the south-east corner and the color path about 420 um, so
both get a pipeline station in the top.

Inserted cells
~~~~~~~~~~~~~~

The top's 19,743 synthesized cells become 41,015 placed ones, taps and fill aside, and each
class of inserted cells has its cause (the run record of cells by class under runs/):

* Hold buffers (9,159), most of them on scan hops in the west strip and the L2 link corner,
  where a chain passes between registers behind their own clock gates, which the tree clocks
  earlier, and ungated ones. The rest pad port inputs, whose minimum delay is zero from the
  mean arrival, the read-return inputs among them (about four cells a bit, although the south
  station is clocked about 20 ps early).
* Repair buffers (7,165), the repeaters of the trunk nets of up to 480 um.
* Port buffers (2,250), one on each port that switches.
* The clock tree (2,015) and the scan enable tree (470).

Spare cells
~~~~~~~~~~~

Every level carries groups of spare cells, so that a late fix or change of function can be made
in metal and vias alone once the base layers are fixed. A typical late fix is a missing term in
an enable or a decode, an inverted polarity, a status bit or a stage of delay, which needs a few
two-input gates, an inverter or two, sometimes a mux and a flop, and at the top a repeater or two
to cross a trunk. Each group holds that mix:

============  =====  =====================================================================
cell          count  use
============  =====  =====================================================================
INVx2         2      polarity, and a weak repeater where no buffer is free
BUFx4         1      repeater on a longer wire
NAND2x1       4      AND and OR trees with the NOR2s
NOR2x1        4
AOI21x1       1      complex terms
OAI21x1       1
AOI22x1       1
XOR2x1        1      compare and parity
AO22x1        1      a 2:1 mux with one inverter, since the kit has no mux cell
SDFHx1        1      a register of the kind every register of the design uses
TIELOx1       2      hold the inputs low
============  =====  =====================================================================

A group takes 2.06 um2. The flavor is RVT, for its leakage. The spares stage places the groups
after the placement stage, on the figures below, and legalizes them into the free sites around
their places while every other cell stays where it is (flow/spares.tcl). Each group's inputs sit
on its two tie cells, about 20 pins each within a few microns, and its outputs stay open. The
gates, buffers and ties are kept from every later repair and resizing (dont-touch), no removal
step touches them, and the chain stitch comes before them. The spare flop's clock pin is tied
low with its other inputs, so it is no sink of any tree, its clock costs no power, and it stays
free of dont-touch because the tree builder stops at a dont-touch flop. With every input tied it
has no timed path, so no repair reaches it either.

Groups stand first where late changes are likeliest, at the centroid of the named units'
registers, and then at the register centroid of every square bin of the level that holds
registers. A register that is still further than the reach from every group gets a group of its
own. The stage fails when the groups would take more than 3% of the level's cell area.

===================  ==============================================  =====  =====  ======  ======  ======
level                named units (groups)                            bin    reach  groups  area    share
===================  ==============================================  =====  =====  ======  ======  ======
``mask_slice``       issue 2, steer 2, scoreboard 2                  25 um  25 um  30      61.7    1.71%
``fragment_writer``  retire 2, output port registers 2               30 um  30 um  23      47.3    0.81%
``rop_backend``      control registers 3, link transmit 3, link      60 um  50 um  34      69.9    1.28%
                     receive 1, input queue 2
===================  ==============================================  =====  =====  ======  ======  ======

Areas are in um2 and shares are of the placed cell area before the tree and repair, as the
stage reports them, so the shares of the final layouts are a little lower (release record). The
farthest register lies 16.5 um (slice), 20.8 um (writer) and 47.7 um (top) from a group's place,
in a straight line and before legalizing. Measured along the rows on the base's final top, the
nearest spare NAND2 is at most 53.4 um from any register and the nearest spare flop at most
55.1 um. A unit's further groups stand four rows from its first, so the three groups of a named
unit form one larger cluster rather than spreading over the unit. The
writer's output-control groups stand at the output port's registers, because at the output
queue's own centroid they took the sites of the register files' read-address buffers and cost
that path 40 ps.

The reach follows from the spares' own drive. A wire on M2 or M3 carries about 0.17 fF and 0.04
kOhm per micron, so at SS a NAND2x1 spare within 40 um of its load adds 40 to 70 ps, and one 100
um away 150 to 210 ps with a slew near 300 ps, against the 320 ps limit (measured in the link
quiet ECO's trials on the base top). A fix of five spare gates within the reach then
takes about 350 ps of the 1.0 ns cycle, counted from the arrival of its inputs. A literal tapped
on a partition's trunk net arrives late and with a slow slew (the slices' L2 valids reach the
link corner about 1,055 ps into the 1,378 ps that their capture allows), which is why the link
quiet change registers its flag in the corner before crossing the die. Further at the top, a signal crosses on the spare
BUFx4s, each stage of 80 to 130 um taking 80 to 105 ps at SS, and the groups along the trunks
and the spine (one per 60 um bin) give such a path a repeater every 130 um or less. Each group
has one BUFx4, so the top holds 34 in all, and a crossing of the die takes about six. A path made
only of spares between registers of one leaf meets hold at FF with one gate, because the flop's
clock-to-output and the gate together exceed the hold time and the leaf's skew. Between leaves
whose arrivals differ by more than that, a spare buffer or inverter pair adds delay. The link
quiet ECO's paths hold with +67 ps at FF (release record).

An ECO connects a spare flop's clock pin to the nearest ungated leaf of the clock's tree (a net
that reaches registers from the root through buffers alone), so no clock gate stands before the
new register. That leaf gains one pin of under 1 fF and about 10 um of wire, which moved its
other sinks by 1.0 to 1.7 ps in the link quiet change, and the flop's clock then costs what any
register's does.

Repeater plan
~~~~~~~~~~~~~

The top's long nets are repeated with BUFx5_R, the strongest of the buffers that the repair
places on them. They run east-west on M4 and M6 and north-south on M5 and M7, with about a
quarter of their length on M2 and M3 near the pins. With the wire values fitted to the
extraction of the 1.2 top (runs/correlation_1_3.rst) and that mix of layers, a BUFx5_R stage at SS
has its least delay per um at 145 to 165 um of wire, and reaches 205 to 230 um before the slew at
the next input passes the routed repair's aim of 224 ps, the Liberty limit of 320 ps less its 30%
(``scripts/repeater_spacing.py`` on the layer mix of each group in 1.2's final top). The L2 and
dispatch groups, whose paths are the top's worst, are spaced at the delay optimum, 155 um (north
L2) and 150 um. The other groups keep several hundred ps in hand and take 180 um, the reach less
about a tenth, which is how much the model reads slews below the placement estimate.

The repeaters are built by a stage of their own (``flow/repeaters.tcl``), run by the placement
stage after global placement and before any repair. It finds the nets of each planned group by the
units and partition pins that they join (``flow/net_groups.tcl``, the same grouping as ``make
repeater-groups``), and plans a chain on every such net of 50 um or more (``scripts/repeater_chains.py``):

* The net's tree is searched over 4 um gcells. The blocks and their 2 um halos are obstacles, and the
  gcells of a trial global route are a little cheaper than the others, so the tree follows the trial
  route wherever it runs free and otherwise takes the L or Z through the column channels, the spine
  and the trunks that the router takes in the end. The trunk runs to the farthest load, and every
  other load joins the tree by its own cheapest path.
* A stage is the wire that one driver or repeater drives, measured as its length over the tree up to
  the next repeaters, branches included. No stage may pass the group's spacing, and a partition's
  port buffer (BUFx2_R) drives only 40 um. Where a branch takes more than a quarter of a spacing, a
  repeater stands at the branch point. Of all placements with the fewest repeaters the stage takes the
  one with the shortest longest stage, so the repeaters stand evenly along the tree.
* Scan-in loads stay on the driver's own net and count for no stage, because the scan chains are
  ordered again behind the clock tree.
* The rows of the bus and color stations and two rows on each side are kept for the stations' hold
  cells. A repeater that falls there moves out of the band, the repeaters are legalized with the band
  blocked and then stay fixed.
* A weak flop, inverter or buffer of the top that drives a chain, or a long net of a group, is resized
  to x4, and so are the south bus station's flops, which drive 113 um of M7 to the spine. The color
  group from the station onwards keeps its own drivers where its nets need no repeater, because the
  staging files' write inputs need that delay for hold.

After legalizing, the stage measures every stage again at the repeaters' legal places and stops on a
stage longer than its spacing by more than a tenth, or a first stage longer than 44 um behind a
partition pin. Its report (``5_repeaters.csv``) gives each chain's first and longest stage and the
least distance between its repeaters. The placement stage stops if a repeater stands within two rows
of a station row once the station flops are legal.

The read-return bus therefore needs no repeater, and the scan nets get none. The local nets of the west
strip and the link corner get fanout trees from the repair. The planned repeaters are dont-touch, so
no repair resizes or removes them.

The repair after the stage fixes what is left, and is limited in five ways. The chains' nets and
drivers are held while the placement's slew and setup repair run, since that repair otherwise sized
the drivers again and buffered chains that met every limit. Setup repair behind the tree only resizes
cells, because the buffering that followed its sizing put 551 to 617 buffers on chains that had 300 ps
or more to spare. Global route's slew repair is left out at the top, because its estimate read the
chains' slews at a median of 250 ps where the extraction read 157 ps. The input ports and the staging
files' write inputs whose hold the routed repair pads get no hold cells before it, since padding on
estimates cost their setup and drew setup repair to them. The routed repair then mends slew, setup
and hold on sign-off's extraction of the routed layout.

The table counts each group's nets as traced by ``make repeater-groups``, with the length from the
driver to the farthest load as median and maximum. The planned column is the count of the plan
before release 1.3, one repeater for every whole spacing between a net's driver and its farthest
load, at that plan's spacings. The 1.2 column gives the repair buffers on the group's paths in the
release 1.2 run, and the 1.3 columns the stage's repeaters and the repair buffers left in a build of
commit 2b1118e's settings, which the release 1.3 run reproduced (the release record).

========================== ===== ========= ========== ======= ========= ====== ========= ====== ======================================
net group                  bits  length um layers     spacing planned   found  1.3       1.3    cause of the difference
                                                      um      repeaters 1.2    repeaters repair
========================== ===== ========= ========== ======= ========= ====== ========= ====== ======================================
results, slices 0 and 2    367   296 (406) M6, M4     180     598       1,124  787       142    a repeater at the slice's edge on
                                                                                                almost every net (see below)
results, slices 1 and 3    369   184 (251) M6, M5, M7 180     357       619    579       39     the same, on nets of mostly one
                                                                                                spacing
results, stations onwards  228   67 (346)  M6, M4     180     8         186    16        36     setup repair on short nets
L2, slices 0 and 1         196   415 (461) M6, M5, M7 155     361       937    578       83     edge repeaters, and receive data that
                                                                                                both north slices share
L2, slices 2 and 3         196   274 (353) M4, M6     150     271       600    379       33     edge repeaters
color, to its station      265   227 (443) M4, M6, M2 180     377       642    238       67     within 25%
color, station onwards     405   81 (305)  M6, M4     180     46        217    56        6      within 25%
dispatch to the slices     259   151 (318) M6, M4     150     168       610    193       63     setup repair on the dispatch outputs
read-return bus            528   225 (268) M7, M5     none    0         527    0         1      within 25%
scan                       140   149 (724) M6, M4     none    87        234    0         194    slew and setup repair on hops that the
                                                                                                reorder behind the tree lengthened
retire, control, status    48    87 (248)  M6, M4     180     40        125    64        0      status and configuration nets to the
                                                                                                far slices, which the plan left out
west strip, local          66    72 (129)  M5, M3     none    0         326    0         271    buffer trees on nets of many loads
link corner, local         128   59 (99)   M4, M6     none    0         82     0         78     buffer trees on nets of many loads
other                      275   72 (193)  M4, M6     180     3         42     1         27     repair on short nets
all groups                                                    2,316     6,271  2,891     1,040
========================== ===== ========= ========== ======= ========= ====== ========= ====== ======================================

Together the top carries 3,931 planned repeaters and repair buffers, against 6,271 repair buffers in
1.2 and the 3,200 aimed at for 1.3. Most of the excess over the plan is the repeater at a slice's
edge. The trial route leaves a slice's pin over the slice, on its free upper layers, and the
partition's port buffer cannot drive that crossing, so almost every chain from a slice pin starts
with a repeater beside the pin. The plan, one repeater for every whole spacing of the straight line,
counted none there. In the final layout the routes run within 3 to 4% of the straight line (1.2: 6
to 9%), so the edge repeater stands where the router no longer crosses the slice. A path taken over
free rows only, with the blocks as obstacles (design review, P1), would put the first repeater at
its proper place and drop it on short nets.

The L2 wires of slices 0 and 1 are long because their station stands in the link corner with the
rest of the link, at about (395, 40) um. Moving the link's queues north does not help, because
the link's pins stay on the east edge between 19 and 52 um. With the queues in the north-east
corner (about (445, 235) um) the north slices' wires shorten from 425 and 290 um to 298 and 163
um, but the south slices' wires grow from 281 and 146 um to 500 and 365 um, and the 260 link pins
need wires of about 255 um. The link's wires would then take about 241 mm against 164 mm now, and
about 1,180 repeaters against 790. Placing the north slices' station at the top of the east
channel instead (about (392, 200) um) splits slice 0's run into 262 and 198 um, with about the
same length and repeaters, but it would give each half a cycle, which the RTL does not have.

Timing budgets
--------------

The top's port budgets are the specification's limits, each the delay outside the block.

========================== ======== ==================================
interface                  outside  ports
========================== ======== ==================================
quad input, retire         0.45 ns  ``quad_*``, ``ret_*``
render-output writes       0.40 ns  ``rop_*``
L2 mask link               0.55 ns  ``l2_*``
read-return bus            0.50 ns  ``rrb_*``
register port              2.0 ns   ``reg_*``, of the 5.0 ns period
========================== ======== ==================================

Paths that cross between ``clk`` and ``reg_clk``, and the asynchronous reset inputs, are
bounded at 1.0 ns (see Clocks and modes).

Every partition port is driven by a flop and received by a flop, clock, reset and scan
aside, and no combinational path crosses a partition boundary. A port between a partition
and a top register gets 40% of the period inside the partition (0.40 ns), and the top keeps
0.60 ns for its wire.

No path runs from one partition straight to another. Sending the slice results straight
to the writer would ask for 40% in the slice, 60% in the top and 40% in the writer, or 140%
of the period (Bidarka-ROP design review, R3). The results pass a station in the trunk
instead, which costs one cycle of latency.

The writer's ``rop_`` ports go straight to the east pins. Their outside budget is the chip's
0.40 ns plus about 0.05 ns of top wire from the writer's edge to the pins, so the writer sees
0.45 ns outside and keeps 0.55 ns. With the usual 40% inside, the top would have been left
0.60 - 0.40 = 0.20 ns, less 30 ps of uncertainty, for buffers and wire after the chip's
0.40 ns. ``rop_ready`` arrives with the same 0.45 ns and may drive only the output queue's
pop and the port register's enable.

``color_rd_data`` comes from the staging register files in the north-east corner. Their
clock-to-output is about 0.22 ns, or 0.24 ns with the 10% derate on typical-only views, and
a short wire to the writer's edge leaves that inside 0.60 ns. The writer's input therefore
takes the normal split.

Flat timing at SS and FF, with extracted parasitics across both levels and the slice in all
four placements, checks that the budgets add up.

Port budgets
~~~~~~~~~~~~

Each partition port is timed against ``clk`` with a delay outside the partition, counted from
the mean clock arrival at the partition's registers. The table gives the delays that the
partitions' SDC files set for each port group, for setup (input and output, ``-max``) and for
hold (input min and output min, ``-min``), and what the period leaves inside the partition.
Inside counts from the period of the first mode listed, 1,000 ps in ``func`` and 10,000 ps in
``shift``. The functional ports keep their ``func`` delays in ``shift``. All figures are in
ps, and a dash marks a direction in which a group has no port.

The input minimum is the earliest that the top can deliver a new bit. We took it from the flat
design of release 1.0 at FF, each slice in its own placement: the launching top register's clock
against the partition's mean arrival, its clock-to-output, the top's cells and the shortest wire.
Repair buffers of the top are left out, because another top build may place them otherwise. Each
group's earliest pin, less 5 ps, rounded down to a multiple of 5 ps, is its minimum. For
example, the earliest dispatch bit of a slice leaves a top register clocked 19.0 ps before the
slice's mean, after 50.2 ps of clock-to-output, 14.8 ps of logic and 21.5 ps of wire, so it
arrives 67.5 ps after the mean and the minimum is 60 ps. The writer's result inputs keep 0,
because the top clocks the writer 30 ps late (see Clocks and modes) and its result registers
launch 38.9 ps before the writer's mean, so the earliest bit arrives only 7.8 ps after it. The
writer's ``rop_ready`` comes from the top's pin through its port buffer and two hold cells and
arrives 3.1 ps before the writer's mean, so its minimum is -10 ps. Those hold cells are counted,
because the top's hold repair places them against the writer's own view of that pin. The writer's scan and reset
inputs pass 65 and 85 ps of top repair buffers, which their minimums of 60 and 55 ps leave out. The
color inputs come from the staging register files, whose clock-to-output alone is about 200 ps.
Output minimums stay 0, since the top pads its own capture registers. A partition pads its inputs
only for what its own port registers need beyond the minimum, and flat timing at FF (func and
shift) is what proves hold across the boundary, because the minimums rest on the top's layout.
``make port-min-delays`` repeats the measurement on the current layout.

Sign-off counts an input's and an output's budget from the reference register's late clock
arrival for setup and its early arrival for hold. The layout tool's timer reads inputs the same
way but takes an output's reference register as a capture clock, which put the 1.3 top's outputs
45 ps worse in setup at SS than sign-off. The layout stages therefore give output budgets as
numbers against the clock edge, from the late arrival at SS and the early arrival at FF of the
registers that sign-off picks at those corners, and set them again after the tree and after each
extraction. The routed repair times and repairs on sign-off's own extraction of its layout.
``make correlate-ports-LEVEL`` holds the stages' view of the port ends to within 10 ps of
sign-off's (the run record of port budgets and the routed repair, release 1.4).

The outside delay is the top's, except at ports that run straight to a top pin of the same
name. There the top-level budget at that pin lies beyond the top (the chip's 400 ps for
``rop_``, and the tester's 5,000 ps for the scan ports), and the top keeps the rest for its
wire. The clock has no budget, and neither have ``scan_en`` and, in ``func``, the scan data
ports, which case analysis holds.

=================== ========== =========== ===== ===== ====== ====== ====== ====== ===== =============================
partition           ports      modes       input input output output inside beyond top's worst flat slack (ps)
                                                 min          min           top    share
=================== ========== =========== ===== ===== ====== ====== ====== ====== ===== =============================
``mask_slice``      ``disp_``  func, shift 600   60    600    0      400    -      600   +153 / +118
``mask_slice``      ``res_``   func, shift 600   30    600    0      400    -      600   +178 / +37
``mask_slice``      ``ret_``   func, shift 600   55    -      -      400    -      600   +238 / +116
``mask_slice``      ``l2_``    func, shift 600   55    600    0      400    -      600   +153 / +100
``mask_slice``      ``cfg_``   func, shift 600   50    -      -      400    -      600   +309 / +107
``mask_slice``      ``stat_``  func, shift -     -     600    0      400    -      600   +284 / +107
``mask_slice``      ``rst_n``  func, shift 600   75    -      -      400    -      600   +240 / +128
``mask_slice``      ``scan_``  shift       6,000 25    6,000  0      4,000  5,000  1,000 +4,192 / +81
``fragment_writer`` ``res_``   func, shift 600   0     600    0      400    -      600   +305 / +27
``fragment_writer`` ``slot_``  func, shift 600   15    600    0      400    -      600   +262 / +54
``fragment_writer`` ``color_`` func, shift 600   220   600    0      400    -      600   +152 / +49
``fragment_writer`` ``rop_``   func, shift 450   -10   450    0      550    400    50    +17 / +8
``fragment_writer`` ``stat_``  func, shift -     -     600    0      400    -      600   +305 / +210
``fragment_writer`` ``rst_n``  func, shift 600   55    -      -      400    -      600   +337 / +178
``fragment_writer`` ``scan_``  shift       6,000 60    6,000  0      4,000  5,000  1,000 +4,107 / +165
=================== ========== =========== ===== ===== ====== ====== ====== ====== ===== =============================

The last column gives the worst setup and hold slack through the group's pins, over all
instances of the partition and both corners, in the mode listed first (flat timing of commit
eceb3ea, runs/flat_timing_2.rst; the scan ports' figures are in shift).
``make check-budgets`` compares all other columns with the partitions' SDC files, and with the
top's SDC where a port runs straight to a top pin.


Clocks and modes
----------------

============ ======== ============ ============= ================================
clock        pin      func period  shift period  relation
============ ======== ============ ============= ================================
``clk``      west     1.0 ns       10 ns         core, slices and writer
``reg_clk``  west     5.0 ns       10 ns         asynchronous to ``clk``
============ ======== ============ ============= ================================

Partitions have ``clk`` only. Uncertainty is 30 ps for setup and 10 ps for hold in both
modes. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV derates,
early and late, on cells and nets and 10% on macros that have only a typical view. The two
modes are ``func`` and ``shift``. In ``shift`` case analysis holds ``scan_en`` and
``test_mode`` at 1, and in ``func`` at 0.

The register port's request and the returned acknowledge each cross through a
synchronizer. The address, write data and read data are held steady by the handshake and
sampled directly, so they are bounded at 1.0 ns between the clocks rather than cut. The
bound keeps them settled before the synchronized request or acknowledge that they travel
with can be used, which is at least one full cycle of the receiving clock later. The
asynchronous reset inputs get the same bound to their first synchronizer flop.

Clock gates (ICG cells with their test enable on ``scan_en``) sit on the pipeline enables
and on the staging and output queues.

The clock enters at the west pin at the height of the spine. Its trunk runs east along the
spine to a tap between the two slice columns and on to the writer's clock pin on its west
edge, with leaves to the top's regions along the way. Each slice has its clock pin on
its spine edge at the corner nearest the vertical channel between the columns. Because the
copies are mirrored, the four clock pins sit symmetric about that tap and get branches of
equal length. The top's trunk is balanced to the clock latency that the partitions' timing
views give, so that port registers on both sides of a boundary see little skew. ``reg_clk``
feeds only the register-port side in the west strip.

The writer's view gives the tree its slowest internal clock path (206 ps at SS), but its port
registers are clocked earlier than that. The first flat timing found them 51 ps ahead of the
top's registers on the other side (42 ps at FF), against our bound of 30 ps on boundary skew,
so the tree clocks the writer's pin 30 ps later than the view asks (45 ps left the writer's
``rop_ready`` input 1.0 ps of setup after its hold padding). The south bus station
takes the read-return inputs with a minimum input delay of zero from the mean arrival, and
clocked at the mean it needed four or more hold buffers a bit, so the tree clocks it 22 ps
ahead of the mean.

Sign-off's rule on port registers is the only rule on clock offsets. At each corner, a
register on a port path must be clocked within 30 ps of the mean arrival at the registers of
its level (clock gates and partitions left out, early and late arrivals averaged). Clocks
built mostly of wire scale less from SS to FF than those built of cells, so an offset set at
SS can move at FF, and sign-off's clocks check reads both. Boundary skew, our bound of
30 ps, is the difference of the mean clock arrivals at the port registers on the two sides of
a partition's boundary, from flat timing at SS and FF, for the writer and each slice instance.
Shifting the writer's pin moves all its registers, not only the port registers, so flat
timing in both modes at both corners checks every path into and out of it, the scan chains'
first flops included.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous active-low inputs. Every flop is a mux-D scan
flop without an asynchronous reset, so all registers reset synchronously. Each reset
therefore passes through two flops of each clock domain that receives it, on both edges,
before any synchronous use. ``rst_n`` is synchronized into ``clk`` and into ``reg_clk``, so
the register-port side knows when the core is in reset. ``reg_rst_n`` is synchronized into
``reg_clk`` only. In ``test_mode`` the raw port drives the synchronized reset, so that ATPG
controls it.

Synchronizing only the release, and letting the assertion reach the logic at once, fails
here (Bidarka-ROP design review, S2). Because the flops reset synchronously, that assertion
is a data change asynchronous to the capturing clock. It would violate setup and hold at
thousands of flops, so one edge could reset some bits of a register and not others, and
the register port could be left partly reset (for example an acknowledge flop cleared and
its request state not). The cost of synchronizing both edges is that the assertion takes
effect two cycles late, which the reset rules of the Bidarka-ROP interface allow for.

A reset pulse must last at least three cycles of the slowest clock that receives it, so
that at least two of that clock's edges fall clearly inside it and each receiving domain
sees it. ``reg_clk`` is the slowest, which gives 15 ns for both resets.

The core reset reaches each partition as a synchronous ``rst_n``, registered in the top and
given the same 0.40 ns and 0.60 ns split as a data port. Each partition acts on its
``rst_n`` at the edge that samples it. The read-return bus stations are not reset.

Power
-----

Estimate
~~~~~~~~

The macros take 16 x 3.0 + 4 x 1.5 + 10 x 1.2 = 66 mW at the specification's figures. We
estimate about 80 mW of logic at 1 GHz, which gives 146 mW, or about 210 mA at 0.7 V, and
1.17 W/mm2 over the 500 x 250 um die. Both parts are estimates, the macro part because it
rests on typical-only figures and the logic part until the workload's activity gives a
measured figure.

The static drop limit of 2.5% of each rail is shared out as 2.0% for the top's grid and
0.5% inside each partition, because a cell in a partition sees the top's drop to the
partition pin plus the partition's drop from that pin.

Bumps
~~~~~

Each rail has a separate 50 um bump grid, and the two grids are staggered by 25 um in both
directions. We place VDD bumps at x = 12.5 + 50i and y = 12.5 + 50j and VSS bumps 25 um
further in each direction, with the chip's grid fixing the final offset. The pattern then
repeats every 50 um, and since the 500 um width is a whole number of pitches all 32 copies
see the same bumps. This follows the method of the bump-grid case study in the Fall 2015
IEEE Solid-State Circuits Magazine, which sets a repeated block's width to a whole number
of bump pitches. The die holds 10 columns of 5 bumps of each rail, 50 a rail. Each bump
is given to the static drop analysis as a pad-sized source on the M9 straps under it.

Mesh
~~~~

The top carries an M8 and M9 mesh. We size it following the power-network planning
reference (the power plan of an electronic-system authentication chip, section 2, on supply
pads and the power ring). Its method counts the supply connections from the average power,
the supply voltage and the current one connection can carry, then sizes the metal from the
current with an adjustment factor k for the uncertainty of the estimate.

For us the connections are fixed by the bump grid. The 50 bumps of a rail carry about 4.2 mA
each, far below what one bump can carry, so the drop and not the bump count sets the mesh.
ASAP7 gives no current-density limit, so we take the strap width from the drop and use the
reference's factor k = 2 as our margin.

Each bump feeds its rail over a 50 x 50 um cell, which we treat as a disc of radius
R = 50 / sqrt(pi) = 28.2 um, fed from a pad of radius r = 8 um (a 16 um pad) and drawing
at most I = 5.1 mA (the figure of an early 450 um outline, which bounds the 4.2 mA above).
A mesh of sheet resistance Rs then drops about

    V = I Rs (ln(R/r) - 1/2) / (2 pi) = 0.121 I Rs.

Straps of width w at a pitch p for each rail on a layer of 0.4 ohm a square give
Rs = 0.4 p / w, with M8 carrying the east-west current and M9 the north-south. The top's
share is 2.0% of 0.7 V, or 14 mV, so Rs may be at most 14 / (0.121 x 5.1) = 22.6 ohm a
square, or p / w up to 56. With k = 2, p / w must stay under 28.

A strap of each rail through each bump row on M8 and each bump column on M9 (p = 50 um,
w = 2.0 um) meets this on average, at about 6.2 mV. The first whole sign-off run of the top
showed that the average is not what binds. The four staging register files draw 6.75 mW each
in sign-off's power analysis, 27 mW or 39 mA a rail within about 60 x 35 um of the north-east
corner, and their current ran along the 0.544 um M7 straps for up to 25 um to the nearest M8
strap of its rail, about 18 ohm a strap. The drop there was 4.76% on VDD and 5.94% on VSS.

Following the reference's regional count (section 2.2.1 sizes the supply by the current of
each region, and section 2.3 the strap width by that current), we size the M7 segments for
the densest region. With each rail's M8 and M9 straps every 10 um, an M7 strap is tapped every
10 um, a 10 um segment of it is 7.4 ohm, and the corner's six M7 straps a rail carry about
6.4 mA each, spread over three or four segments, which drops about 2 mV along them. The top
routes no signal above M7, and the denser mesh costs no signal tracks. A 10 um pitch puts a
strap of the right rail through each bump row and column. The PDK allows no M8 or M9 strap
over 2 um, so each rail has two 2 um straps every 10 um, 2.5 um apart, and the two rails keep
0.5 um between them. The mesh then has Rs = 1 ohm a square.

Sign-off feeds a partition's current at the centre of the partition, on its M6 straps, and
from there it runs along the 0.288 um M6 strap to the nearest M7 strap of its rail. With M7
straps of each rail every 10.8 um, that run was up to 5.4 um long. In the first whole sign-off
run of the 500 x 250 um top, the writer's centre read 20 mV on VDD, 5.4 um from a VDD strap,
and 10.5 mV on VSS, whose strap passed within 0.02 um of it. The slices read 13 to 17.5 mV for
the same reason. The M7 straps therefore come in VDD and VSS pairs every 5.4 um, 0.8 um
between the two straps of a pair, placed so that each pair's middle lies 1.08 um from the
slices' centres and from the writer's, which lie 2.16 um apart on that grid. They take 20% of
M7, where the top's vertical wires over the partitions (the read-return bus and the north
slices' L2 wires) need much less. With one mesh strap a rail, this gave 1.98% (13.9 mV) at the
centre of slice 0 in a scratch sign-off run of the drop, and the second mesh strap is margin.
The static drop analysis at sign-off decides.

Where the bumps fall over a slice depends on its position and mirroring. The north slices
have 8 and 6 VDD bumps over them, the south ones 8 and 6, and a mirrored slice sees its bumps
at other offsets, so the four slices need not show the same drop. Sign-off's drop map
gives the top's worst drop at each slice instance's supply pins, and that figure, not an
estimate, decides.

The figures above are estimates. In the staging corner the spread of 39 mA through a sheet of
2 ohm a square adds to the M7 figure. A sheet model of the mesh gives 8 to 11 mV there, close
to the 14 mV share, and the second mesh strap halves it. The run record of the top's drop
gives the measured figure for each region.

Partitions carry rails and M5 and M6 straps, with their M6 straps as pins. Their straps run
east to west across the whole partition, so the top's vertical M7 straps cross each one of
them in any of the four placements.

Test
----

The design uses full scan with mux-D flops. The PDK's scan flop (SDFH) has only an inverted
output, so each stage of a chain inverts and the shift test allows for each chain's parity.
Chains are stitched by location after the first global placement, one set at each level,
which fixes each chain's flops and ports and so the chain count and balance. Each chain stays
in one clock domain, and no chain ends on a synchronizer's first stage, whose value after a
capture may be metastable and would go straight to ``scan_out``.

Once the clock tree is built, each chain is put in order of clock arrival at FF, latest first.
The flops on one clock leaf net (behind one clock gate, or on one leaf buffer) stay together,
and the next leaf is the nearest of those clocked within 5 ps of both the latest leaf left and
the flop that launches into it. A shift hop's capture flop is then clocked at most 5 ps after
its launch flop on the tree's placement estimate, so few hops need hold padding for skew, and the
repairs on the routed wires pad those that routing moves. For example, a hop from a dispatch
entry behind its own gate, clocked 39 ps before an ungated register-block counter, used to
launch from the gated entry into the counter and took two hold cells at FF; in the new order
the counter launches into the entry. Where a hop must still run to a leaf clocked more than
5 ps later, a lock-up latch (DLLx1, open while its clock is low) on the launching leaf holds
the bit for half a shift period. A chain's first hop counts from the mean arrival plus the
scan inputs' minimum input delay, so a latch goes there only where the first flop is clocked
later than that. The head latch hangs on the first flop's own leaf: it closes with that flop, so
it adds its own delay to the port's minimum input delay, and sign-off times the hop as any input.
A head latch on a leaf chosen by arrival alone, far from the first flop, read 178 ps of clock slew
at TT at the top, over sign-off's 60 ps. Inside a chain a
latch goes where one leaf's flops spread more than 5 ps. No latch is put before ``scan_out``,
whose budget counts from the mean. The chain report of placement keeps the chains' ports and
members, and the order after the tree is in the scan order report beside it. The order lengthens the scan wires (the writer's double,
because its chains cross many small gated groups), which only the shift mode times.

=================== ====================== ==========================================
level               chains                 top-level scan bits
=================== ====================== ==========================================
``mask_slice``      6 in each of 4 copies  ``scan_in[23:0]`` and ``scan_out[23:0]``,
                                           slice k at ``[6k+5:6k]``
``fragment_writer`` 9                      ``[32:24]``
``rop_backend``     8                      ``[40:33]``, at least one of them for the
                                           ``reg_clk`` flops
=================== ====================== ==========================================

Each chain stays under about 1,500 flops at the 100 MHz shift clock, so a load takes under
15 us. The writer, with its result queues, flop output queue and slot table, is the largest.
Its first synthesis gave about 12,350 flops, which is 1,545 a chain in eight chains, so the
writer has nine.

Scoreboard depth
----------------

``SCOREBOARD_DEPTH`` is the number of entries in each slice's tile scoreboard. It is planned
at 32 and accepted from 16 to 48, and it moves the slice's size more than anything else.
Each entry holds a 24-bit tile, a 6-bit count of unretired writes and a valid bit, and is
compared with the quad's tile at the steer stage.

The depth is set once, after the first synthesis, to the value in the range that brings the
slice nearest 22,000 cells, and is not changed afterwards. The slice's unit synthesis at the
slow corner gave these counts:

================ ============= ===========================================================
SCOREBOARD_DEPTH slice cells   run
================ ============= ===========================================================
16               13,929        unit synthesis of the slice RTL at its first full version
32 (planned)     16,066        the same
48 (chosen)      18,015        the same; the flow's synthesis of the committed slice gives
                               18,899 cells at placement and 22,168 after routing
================ ============= ===========================================================

Each step of 16 entries adds about 2,000 cells, about 130 cells an entry. Even at 48 the
slice stays below its 22,000-cell estimate, so the depth is 48 and the slice's planned size is
about 18,000 cells at synthesis.

Ordering and reset decisions
----------------------------

The Bidarka-ROP interface states the rules. The reasons are these.

*Fill first, victim parked.* A miss sends its fill request before the dirty victim's
write-back, because the quads of the slice wait on the fill and not on the write-back. The
victim waits in the write-back buffer and goes out once the fill is in.

*Write-back before a later fill of the same tile.* A tile can be evicted, parked in the
write-back buffer and then touched again before its write-back has left. If the slice sent
the new fill request first, L2 would still hold the old line and return stale masks. The
slice therefore sends a parked write-back of a tile before any later fill request for it,
the top forwards each slice's messages whole and in order onto the link, and L2 applies the
messages of one tile in arrival order. Serving the fill from the write-back buffer would
also work but adds a second source of line data, while the chosen rule costs one line
transfer in a rare case.

*Squash and reissue after a fill.* A quad that read the tags before a fill completed may
miss again and fill the same tile into the second way, or hit on the victim's stale tag.
Quads behind a miss that have read the tags are squashed and issue again from the input
queue, so no quad uses a tag word read before the fill.

*Scoreboard hold at steer.* A write that changes a tile's layout makes the render output
rearrange the colors that it holds for that tile, which is correct only once every earlier
write of the tile has been applied there. A quad that changes the layout of a tile with
unretired writes therefore waits for their acknowledges. The check sits at the steer stage,
the first place where the layout change is known, and holds only that slice.

*Valid, dirty and LRU in flops.* These bits must be cleared by a core reset, and an SRAM is
not. Keeping them in flops also gives a known state in four-state and gate-level runs.

*Neighbours reset with the core.* After a reset of ``clk`` alone, the backend's credit
counts and scoreboard restart while L2 and the render output would keep theirs. L2 would
then hold more credits than the backend's buffer has room for, and stale acknowledges would
retire entries that had been given to new tiles. The 8-bit tag has no spare bit for an
epoch, so the interface makes resetting both neighbours with ``rst_n`` an integration
requirement.

*A given acknowledge stays given.* Once ``reg_ack`` is high at the port, the requester may
already have used the read data or counted the write as done. If a core reset withdrew the
acknowledge and repeated the access, the requester would see ``reg_ack`` fall while
``reg_req`` is still high, which breaks the four-phase handshake, and a repeated write
would change a register that the reset had just restored (for example setting HOLD_INPUT
again). The register-port side therefore holds a given acknowledge until ``reg_req``
falls, and repeats only a request that was never acknowledged at the port. An acknowledge
that the core had raised but that had not yet reached the port is dropped, and that access
is performed again after the reset.

Verification
------------

The specification and a reference model come before the RTL. The reference model is the
sequential machine of the Bidarka-ROP interface (Order), which takes quads one at a time in
acceptance order and gives the expected mask words and render-output writes. The
self-checking testbench drives the top and compares against the model. Its runs are these.

======================= ============================================================
run                     what it drives and checks
======================= ============================================================
``test=workload``       tile-interleaved quads at one a clock with the working set
                        resident, prints ``FIGURE quads_per_kcycle``,
                        ``FIGURE quad_latency_max`` and ``FIGURE bus_latency``, and
                        gives the activity for power
``test=random``         random coverage, tiles, colors, back-pressure and retire delays
``test=same_location``  back-to-back quads to one tile and quad position at one a
                        clock into one slice, with its rate printed
``test=scoreboard``     layout changes on tiles with unretired writes, late retire
                        acknowledges, all entries in use
``test=miss``           cold tiles, dirty evictions, a tile touched again while its
                        write-back is parked, quads of a new tile back to back in both
                        orders, with the rate for its miss rate printed
``test=backpressure``   ``rop_ready`` low until the output queue is full and then
                        released, L2 credits withheld
``test=regport``        all registers, unmapped addresses, FLUSH, HOLD_INPUT and
                        FORCE_EXPANDED
``test=reset_core``     ``rst_n`` alone in mid-traffic with credits, acknowledges and a
                        register access outstanding, and an access in the first cycle
                        after, also one raised in the reset and held across it
``test=reset_reg``      ``reg_rst_n`` alone in mid-traffic and in mid-access, and a
                        request in the first ``reg_clk`` cycle after. From release 1.2
                        it runs inside the core reset's run, since the bench may hold
                        twelve runs
``test=link_quiet``     STATUS link quiet through the driver's power-down sequence,
                        with L2's credits withheld and returned one at a time
======================= ============================================================

All runs together must stay under 40 seconds, because the gate-level and mutant checks
repeat them many times.

Other checks:

* The protocol is model-checked in Murphi before the slice RTL is written (``make model``,
  outside CI). The message model covers the messages between a slice, the link and L2, and the
  pipeline model covers the slice pipeline cycle by cycle with its tags, write-back buffer,
  scoreboard and only the stalls and bypasses stated here. Both run at the smallest size at
  which requests collide and check ownership, data, order and deadlock. Each counterexample
  becomes a test in tests/cases.
* Each testbench run is repeated on the synthesized netlist and on the final netlist, from
  random starting states and from all ones.
* A short four-state simulation shows that no control output (``quad_ready``, ``rop_valid``,
  ``l2_tx_valid``, ``l2_rx_credit``, ``reg_ack``) is unknown after reset.
* A scan shift simulation passes a pattern through each chain.
* Equivalence is proved between the RTL and the synthesized netlist in CI, and with the final
  netlist at sign-off.
* Flat timing covers both levels at SS and FF with the slice in all four placements.
* A script in CI holds the placed design to the floorplan and scan targets of this plan
  (utilization, keep-outs, pin sides, macro orientation, chains and routing layers).

Model-checking findings
-----------------------

The message model also holds the render-output write and retire rule. Both models pass
with no error and with liveness proved (3.3 million and 1.0 million states, 98 s and 122 s,
in the run given in Protocol models, Results), and Protocol models lists what they leave
out. Writing the models fixed these rules of the slice:

* The write-back buffer holds one line. A miss with a dirty victim waits until it is empty.
* The write-back leaves once no requested fill is outstanding. It must not wait for a fill
  that has not been requested yet, because that fill may be waiting for this very write-back
  (the model deadlocked when it did).
* A fill request for the tile held in the write-back buffer waits until the last beat of
  that write-back has been sent. Without this rule the model found L2 returning the line from
  before the write-back.
* The victim is read only after the quads ahead of the miss have left the steer stage and the
  mask write buffers have drained, because those quads may still merge into the victim.
* A mask read does not see a write made at the same edge, so the merge bypass has two
  sources, the quad in the steer stage and the result register, and the younger wins. The
  model found a lost merge without the second source.
* A scoreboard hold keeps the held quad in the steer stage, squashes every quad behind it
  and issues them again from the input queue when the hold ends.
* A miss squashes the missing quad and the quad issuing behind it. Issue stays blocked until
  the fill is in, and the missing quad issues first.

Each counterexample is a directed case of the testbench's miss and same-location runs.
