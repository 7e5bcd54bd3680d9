Cells by class at every level
=============================

Final cells of each level by class, against the cells of its synthesized netlist, from
``make cells-LEVEL`` (``scripts/cell_classes.tcl`` on the final database, classes by the names
that the flow and the tool give inserted cells) on the layouts of commit 5f474bd. The
partitions' layouts are those that sign-off passed (signoff_mask_slice_3.rst,
signoff_fragment_writer_4.rst).

::

    mask_slice: 18,200 cells synthesized, 24,093 placed without tap and fill
    
    ===================== ========
    class                    cells
    ===================== ========
    logic                   12,384
    flops and clock gates    6,002
    clock tree                 239
    scan enable tree             0
    hold buffers             4,013
    repair buffers           1,042
    port buffers               413
    tap cells                2,181
    filler and decap        27,120
    ===================== ========

    fragment_writer: 22,162 cells synthesized, 35,054 placed without tap and fill
    
    ===================== ========
    class                    cells
    ===================== ========
    logic                   10,081
    flops and clock gates   12,456
    clock tree                 895
    scan enable tree             0
    hold buffers             9,123
    repair buffers           1,038
    port buffers             1,461
    tap cells                2,347
    filler and decap        36,764
    ===================== ========

    rop_backend: 19,743 cells synthesized, 41,907 placed without tap and fill
    
    ===================== ========
    class                    cells
    ===================== ========
    logic                    9,551
    flops and clock gates   10,405
    clock tree               1,925
    scan enable tree           470
    hold buffers             9,990
    repair buffers           7,316
    port buffers             2,250
    tap cells                9,191
    filler and decap       160,205
    ===================== ========

The synthesized counts are the instance lines of each netlist; the synthesis log of the top
counts 19,752, nine more, which it counts before the netlist is written.

Hold and repair buffers of the top by zone, on the global route of the 500 x 225.72 um top
(old GR, its build of commit 8f19216), on the global route of the 500 x 250 um top (new GR) and
on its final layout after the ECO stage (commit 5f474bd):

=============== ========= ========= ========= ========= ========= =========
zone            hold      hold      hold      repair    repair    repair
                old GR    new GR    final     old GR    new GR    final
=============== ========= ========= ========= ========= ========= =========
west strip          3,604     4,728     6,349     2,729       426       429
north trunk            78        27        28     6,349     2,107     2,107
south trunk         5,121       902     1,155     4,206     1,483     1,484
spine                  61        16        21     2,260       838       841
column channel         28         0         0     2,975     1,361     1,361
east channel           35        42        60     2,663       898       898
staging corner        608       227       249       355        51        51
link corner         1,451       966     1,724     1,181       136       136
east strip            115       390       404         1         9         9
all                11,101     7,298     9,990    22,719     7,309     7,316
=============== ========= ========= ========= ========= ========= =========

Why the top still carries them
------------------------------

* **Hold buffers, west strip (6,349).** Most pad scan hops. The chains are stitched by place,
  so a chain passes from the dispatch queues' entries, each behind a clock gate of its own, to
  ungated registers of the register block and back. In the one such path read in full (a hop
  from a dispatch entry to a register-block counter), the gated entry was clocked 39 ps before
  its ungated neighbour at FF, and two hold cells padded the hop. Of the strip's hold buffers,
  4,947 follow a dispatch entry; how many of them pad scan hops and how many functional paths
  was not counted. The port inputs
  with a minimum delay of zero from the mean arrival take the rest (quad color, coverage and
  address, 799).
* **Hold buffers, L2 link corner (1,724).** The same for the link's receive and transmit queue
  entries (1,492), and its 128 receive ports.
* **Hold buffers, south trunk (1,155).** The read-return inputs. The south station is clocked
  about 20 ps ahead of the mean, which took this from 5,121 to 902 at global route, and the ECO
  added the rest on the extracted wires.
* **Repair buffers (7,316).** Repeaters on the long trunk nets: slice results to the writer,
  the north slices' L2 wires to the south-east corner, and the color path, each up to 480 um.
* **Port buffers (2,250).** One on every port that switches, as sign-off asks.
* **Clock tree (1,925) and scan enable tree (470).** One tree for 10,225 registers, 116 clock
  gates and the five partitions' pins, and the designed scan enable tree with its repeaters.

Not done: re-stitching the chains by clock arrival, which would remove most of the scan hold
padding of the west strip and the link corner. It changes no function and is left for a later
layout change.
