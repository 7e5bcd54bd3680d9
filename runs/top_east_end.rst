Top: M6 rows over the slices, and the east end
==============================================

Over the slices the top has no horizontal layer but M6, and the slice's abstract blocked all of M6. A
scratch study of the top's global route found that the slice can give up two M6 rows of its own, one
along each long edge, and still route, with its signals on M2 to M5 and an M6 band from 20 to 75 um
above its south edge. The slice array, the column channel and the trunks were then clean at the top's global
route, which left the east end (2,282 edges short) with three causes:

* The L2 port buffers stood at about (400, 52), 100 um from their pins on the east edge below the
  writer, so their wires crossed the writer, where the top has no horizontal layer.
* The writer's west pins were spread over its whole edge, while the top has east-west room beside the
  writer only from 86.9 to 138.8 um (the spine and the slices' open rows), so 722 edges of the east
  channel overflowed vertically.
* The staging gate's four leaf buffers found room only west of the writer, 75 um from their register
  files, with 507 ps of slew at the macros.

Fixes
-----

* The slice keeps its signals out of M6 below 20 um and above 75 um (``top_rows`` in
  flow/mask_slice.tcl). An obstruction that spares supply nets goes in after the grid, so that placement
  and every later stage see it, and the abstract's M6 obstruction is cut to the band, leaving the
  straps as the supply pins they are (flow/common.tcl, flow/pdn.tcl, flow/write_views.tcl).
* Every port buffer stands at its pin (flow/place.tcl, every level).
* The writer's west pins keep to 44.5 to 96.0 um of its edge, which the top places at 87.2 to 138.7 um.
* A gate that clocks only SRAMs drives them itself, as its strongest cell, where a level names the cell
  (``macro_gate_cell``, the top only). A first try left the gate as the tree builder had sized it while
  its SRAMs were off the net, an ICGx1, and the macros' clock arrived 1.4 ns late (hold -1,458 ps at the
  staging register files, and the hold repair stopped at its cap after 14,985 buffers).

The slice with the band closes (partition_slew_drop_hold.rst), with +38.9 ps setup, +12.4 ps hold at
FF, no router violation, and 0 edges short on its own global route after repair (12,200 before it).

Global route of the top
-----------------------

The run reached global route and stopped there, since its route overflows::

    [INFO GRT-9038] Overflow of the first routes: 207982 tracks on 63060 gcell edges, 63060 edges short of tracks.
    [INFO GRT-9038] Overflow: 2877 tracks on 2263 gcell edges, 2263 edges short of tracks.

=============================== ====================== ======================
rop_backend at global route     before (flow, 8d0ee88) after
=============================== ====================== ======================
edges short of tracks           41,313                 2,263
setup WNS / TNS SS              -646.4 ps / -116.5 ns  -383.6 ps / -17.0 ns
hold WNS SS / FF                -49.3 / -55.3 ps       -24.2 / -41.6 ps
cells                           44,061                 46,307
largest clock slew at a reg.    507 ps                 333 ps
=============================== ====================== ======================

What is left lies at the writer's west edge (gcells at x 400 to 410 um), from 40 to 60 um, where the
L2 wires turn into the south-east corner, and from 90 to 130 um, where the writer's 776 west pins now
stand within 52 um. The slice array holds 167 of the 1,159 reported spots, the east channel 320. The
top's clock tree is still slow (latency 253 to 549 ps, skew 296 ps), and hold repair at the tree put
13,472 buffers in (10,600 before). The 512 read-return bus inputs are the largest group of hold
endpoints.

Not done
--------

The top's own M6 straps still land between the slice's straps in the open rows of the MX and R180
slices. The L2 corner's logic and the writer's pin density at its edge were not studied further, and
nothing past global route was run.
