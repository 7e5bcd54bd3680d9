Top: regions, the staging clock and the render-output nets
==========================================================

The top's global route had 2,263 gcell edges short of tracks at the writer's west edge, -384 ps of
setup at its estimate and 296 ps of clock skew (top_east_end.rst). Reading the placed and routed
databases found three causes, none of them a lack of room.

Causes
------

* **The legalizer keeps a cell that belongs to no region out of every region's box.** The L2 port
  buffers, which placement sets at their pins on the east edge in the south-east corner, stood at
  (394 to 400, 45 to 51) um after placement, just outside the corner's region, in the east channel. So
  did the repair buffers on their nets. Their wires ran back over the writer's south-west corner, where
  the top has no horizontal layer (the 357 overflowed edges at x 400 to 410, y 50 to 60).
* **The tree builder kept its buffers out of the regions too.** The L2 corner's whole tree stood in a
  heap at the corner of the east channel, 45 um from its gates. At the global route's estimate a leaf
  reached 230 ps of slew, one clock gate took 275 ps, and the corner's receive registers were clocked
  up to 450 ps apart (-371 ps hold at FF). At the tree's own estimate, on placement wires, it had looked
  clean.
* **The staging gate drove its register files alone.** Sized up to the strongest gate, it drove the
  four staging register files' eight clock pins, 211 fF over 80 um, with 438 ps of slew at SS, and
  their clock came 590 ps after the writer's pin.

With the first cause mended, hold repair put buffers on 257 render-output nets, which run 2 um from the
writer's pins to the die edge through a strip with no rows. Their hold after the tree was 4.3 ps and
more at FF (12 under the 8 ps margin, none under zero), and their buffers stood west of the writer.
Over the writer, 2,074 edges overflowed.

Fixes
-----

* Before each legalization, a cell that stands in a region's box and belongs to no region joins it
  (``legalize`` in flow/common.tcl). A level without regions is legalized as before.
* The regions end when placement is done (flow/cts.tcl). They served global placement only.
* A gate that clocks only SRAMs drives one strong clock buffer set beside each SRAM's clock pins, in
  the first row past the macro's halo (flow/cts.tcl).
* Repair stays off the render-output nets (``kept_port_nets`` in flow/rop_backend.tcl). The sign-off
  slack check judges their hold.

Global route of the top
-----------------------

A scratch run of the top stages (the flow of commit 5136b7d, from the top's scan database, with the
partitions' final views) through global route, then the same stages through ``make``:

=============================== ======================= =======================
rop_backend at global route     before (top_east_end)   after (commit 5136b7d)
=============================== ======================= =======================
edges short after repair        2,263 (no repair run)   0
setup WNS / TNS at SS           -383.6 ps / -17.0 ns    +21.5 ps / 0
hold WNS at SS / FF             -24.2 / -41.6 ps        +13.6 / +2.9 ps
cells                           46,307                  55,235
staging register file clock     809 ps at the tree      607 ps at the tree
=============================== ======================= =======================

The flow's ``make`` run reproduced the scratch run's summary exactly. The route still carries a warning
that 8% of the die asks for up to 170% of what detailed routing can fill, near (221, 208) um, at the
east end of slice 0's outer M6 rows under the north trunk, and detailed routing then failed there
(top_trunks.rst). Global-route repair added 18,000 cells to the 37,108 after the tree, most of them
hold buffers.
