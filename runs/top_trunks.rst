Top: detailed routing and the edge trunks
=========================================

With the global route clean after repair (top_regions_and_clocks.rst), the top's first detailed route
(``make route-rop_backend`` at commit 5136b7d, four threads) did not converge, and was stopped::

    first pass      136,241 violations (M6 shorts 56,910, M2 16,875, M4 14,966)
    later counts    224,553, then 176,950 (M6 spacing 128,897)

Where the violations are
------------------------

Of the 19,662 violations in the router's report after its fourth count, 13,900 lay on M6 over the
slices and 1,502 on M6 in the north trunk. By height, they crowd the edge trunks and the slices' outer
rows next to them: 9,172 between y = 210 and 215 um (the north slices' outer edge is at 213.84 um) and
4,606 between 10 and 15 um (the south slices' edge is at 11.88 um).

Three trials
------------

* **Slice trunk pins spread.** The slice's 384 trunk pins stood two M5 tracks apart, 104 of them within
  10 um, so the first guess was pin access. Spread evenly over the slice's edge (0.404 um apart, a
  scratch top run from global route on those views), the top's first detailed-route pass still had
  143,249 violations. By height, 8,097 of the 17,907 reported then lay between 215 and 220 um and
  3,391 between 5 and 10 um, which are the middles of the edge trunks, where the read-return bus
  stations stand in six rows. Pin density was not the cause. The slice itself lost 60 ps with the
  spread pins (+38.9 to -21.4 ps after routing, because the port registers followed their pins), and a
  spread that moves each pin the least to stand four tracks apart left 15 router violations on the
  slice after some 40 passes. The slice keeps its old pins.
* **Results on the spine side of the slice.** The slices' result pins (186 a slice) face the edge
  trunks, while the writer's west pins stand at the spine's height. Moved to the spine side, they made
  the slice miss its output budget (-135 ps at its global route, -109 ps with the pins placed again
  after the first placement). The result registers follow the merge logic in the middle of the slice.
  The recount of the plan also puts the spine at about 1,030 wires then, over its room. The move was
  not kept.
* **Bus stations over twelve rows instead of six.** In a scratch run through global route, setup fell
  from +21.5 to -34.9 ps, and the route's warning stayed (up to 169% of what detailed routing can fill
  near (221, 202) um). The run was stopped before its detailed route, and the change was not kept.

What fills the trunks
---------------------

The cells of the global-routed top (commit 5136b7d), by zone:

============== ============ ============= ============ ==============
zone           repair slew  hold buffers  port buffers other cells
============== ============ ============= ============ ==============
north trunk    5,729        60            528          2,247
south trunk    3,707        4,340         528          1,087
column channel 1,866        0             0            720
spine          1,600        17            0            1,101
east channel   2,388        92            3            2,159
============== ============ ============= ============ ==============

The south trunk's hold buffers pad the read-return inputs. The south station's registers are clocked
40 ps after the clock's mean arrival, which the input budgets count from, so each bit takes four or
more buffers of 16 ps at FF. The repair's slew buffers stand along every long trunk net. The fractional
hold cells (HB1xp67 to HB4xp67), which would take a bit's padding in one cell, are barred with the
other fractional-drive cells for pin access.

The route is left bounded
-------------------------

The flow now stops the top's detailed route after four passes (``route_passes`` in
flow/rop_backend.tcl), so that the layout reaches GDS and a whole sign-off run, whose routing, DRC and
LVS checks count what is left. The top is not routable as it stands. Next steps, not yet tried: free
the hold cells for the top's repair, clock the stations with the mean arrival, and take wires out of the
edge trunks (the plan's fall-back of sending the tile and quad with the color, 26 wires a result port).
