Top: a clean detailed route on the 500 x 250 um outline
=======================================================

The top of the 500 x 225.72 um outline did not route. Its detailed route began with 136,241
markers, rose over its next passes, and was stopped after four with 222,446 in the router's count
(commit 8f19216, top_trunks.rst). The top now routes to zero markers in eight passes and 45 s
(``make route-rop_backend`` at commit 5f474bd, four threads), and sign-off's routing check
passes on it.

Cause
-----

The wider outline was needed but was not enough. Scratch runs of the 500 x 250 um outline, each
adding one change to the one before, found five causes, all in cells or shapes that the flow put
into the trunks, not in the trunk wires themselves:

* **Bus repeaters.** Each read-return bit passes one inverter between its two stations (the
  netlist's own, since the scan flop has only an inverted output). The placer put it in the
  column channel, and repair strung up to eleven buffers a bit along the channel, the only rows
  between the trunks. Of the 2,002 nets in the channel's crowded stretch, 1,325 came from the
  south station, and the router's trial route foresaw 27,536 markers. Each inverter now stands in
  the spine on its bit's own M7 line.
* **Color station.** Placed freely, its 265 flops sat in the north trunk's first rows against
  slice 0's pins. Repair packed 860 slew buffers in front of their inputs, and those rows reached
  95%. Of the 35,321 markers left after two passes, 24,156 lay between y = 224 and 232 um, along
  the north slices' edge. The floorplan script now places the station at a fixed spot, above the bus station.
* **The top's M6 straps over the slices.** The core grid ran its M6 straps through the slices'
  open M6 rows, and their vias to M7 broke the cut spacing rule at every crossing: 3,248 markers
  of the router's check before any signal was routed. The partitions are now kept free of the
  top's M6 straps, and their own straps are joined from M7 as before.
* **Crosstalk buffering.** At global route, the tool's repair put 11,184 buffers on nets into
  and over the partitions for sharper edges against crosstalk, which sign-off does not judge.
  With it turned off at the top, that repair inserted 294.
* **Off-track partitions.** Every partition stood 0.006 to 0.042 um off the top's routing tracks,
  so each of its pins took a jog. Placed on the tracks (x on 0.432 um, the writer's y on
  8.64 um), the route closed in two passes instead of six in the same scratch series.

Before and after
----------------

=================================== ===================== =========================
figure                              500 x 225.72 um       500 x 250 um
                                    (5136b7d, 8f19216)    (commit 5f474bd)
=================================== ===================== =========================
global route overflow               0 after repair        0
markers after the first pass        136,241               8,918
markers at the end                  222,446 (4 passes)    0 (8 passes)
cells at global route, no taps      56,563                39,208
repair buffers at global route      22,719                7,309
hold buffers at global route        11,101                7,298
top stages, synthesis to extraction about 30 minutes      about 6 minutes
=================================== ===================== =========================

The first pass of the old outline is that of its first detailed route (commit 5136b7d) and its
end that of commit 8f19216. The cell counts come from ``scripts/cell_classes.tcl`` on the
global-route databases of both layouts. The routing demand of both global routes is drawn in
runs/rop_backend/congestion_500x226.png and congestion_500x250.png (``make congestion-map``,
each net's guides counted in 4 um bins against the bin's tracks, on one colour scale): the
edge trunks and the column channel that were solid before carry the trunk wires with room.

From the router's log::

    [INFO DRT-0199]   Number of violations = 8918.
    [INFO DRT-0199]   Number of violations = 2643.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Not checked
-----------

The scratch series changed one thing at a time only in its order. A6 and the final flow were
not rerun with each fix removed, so the share of each fix in the result is known only from the
step at which it was added. The congestion picture of the old outline was drawn from its
global-route database kept from the earlier build; that layout is no longer built by the flow.
