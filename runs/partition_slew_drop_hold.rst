Partition clock slew, supply drop and hold at FF
================================================

The slice's first whole sign-off (signoff_mask_slice_1.rst) left three items that the partition flow
had to mend, and the writer's drop had not been measured, since its bench did not build then::

    FAIL  clocks  slew/func/TT 64.7 ps (at most 60) at u_steer.tile_equal[10]/CLK, 127 of 5,927 pins
    FAIL  ir      drop/VSS 0.52% (at most 0.5%), 3.65 mV at clkbuf_leaf_2_clk (91.2, 70.2)

and the flow's own final timing gave the slice +1.3 ps of hold at FF, under the 4 to 6 ps that flat
timing loses inside a block. Both partitions were rerun to GDS and views, and each item was checked
with single sign-off checks (``--only clocks,slack,electrical`` and ``--only power,ir``).

Clock slew
----------

The tree's own estimate ran under sign-off. At an aim of 70 ps it reported 63.6 ps at SS, and sign-off
read 64.7 ps at TT on the routed slice. The aim is now 50 ps. That alone was not enough::

    fail slew/func/TT: 73.832 ps (at most 60), u_queue.issue_pointer[3]$_SDFFE_PP0P_/CLK; 117 of 5927

All 117 pins sat on the five leaves that the flow hangs an SRAM on after the tree is built. A
fakeram clock pin (25 fF) loads a leaf more than its 30 registers together, and the tree builder sized
those leaves without it. flow/cts.tcl now gives the driver of each such leaf the strongest clock
buffer. Sign-off then read 45.3 ps at TT on the final slice, with no pin over 60 ps.

Supply drop
-----------

The drop in the slice lies in the thin M1 and M2 rails and in M5, between the M6 straps that are the
slice's supply pins, so only the M5 pitch was refined (5.4 to 4.32 um). M6 stays at 5.4 um, since it
is the only horizontal layer over the macros for the slice and for the top. flow/pdn.tcl now takes
``m5_strap_pitch`` and ``m6_strap_pitch`` from each level.

The writer's first drop figure, on the committed layout, was far over its share::

    fail drop/VDD: 1.059 % (at most 0.5), 7.41 mV at u_output_queue.g_macro[3].u_data.u_ram (71.032, 37.968)
    fail drop/VSS: 1.0174 % (at most 0.5), 7.12 mV at u_output_queue.g_macro[4].u_data.u_ram (71.032, 70.08)

The six register files draw their current through 8 um M4 bars, which only one M5 strap of each net
crossed. The row ends next to the macros, fed from one side only, dropped 3.9 mV along the rails.
The writer now has M5 straps of its own over the register files every 2.16 um (four of each net per
macro, 92 vias where there were 23) and a core M5 pitch of 3.24 um.

Hold at FF
----------

Hold on the routed and extracted layout came out 7 ps (slice) and 3 ps (writer) under the margin set
on global-route wires. The slice's margin is now 16 ps. In the writer, 16 ps put 9,498 endpoints under
the margin and the repair stopped at its cap after 11,265 buffers (RSZ-0060), so the writer's margin is
11 ps.

Port buffers and the scan enable
--------------------------------

Port buffers now stand at their pins (flow/place.tcl), which the top needs (its L2 buffers sat 100 um
from their pins, see top_east_end.rst). In the slice that left a BUFx2 at the scan enable pin driving
the first level of the scan enable tree::

    fail slew/func/SS: 5 pins over; worst rebuffer15459/A 0.372 ns (at most 0.32)

An input that reaches more than 32 cells (scan enable, reset) now gets a BUFx12f at its pin. The global
route's repair_design also keeps 10% of each slew limit in hand, which alone did not move this net.

Results
-------

Flow figures are the final stage's, from extracted parasitics. Sign-off figures come from the single
checks named above, each with its own output folder.

=============================== ================== ================== ================== ==================
figure                          slice before       slice after        writer before      writer after
=============================== ================== ================== ================== ==================
setup WNS SS (flow)             +36.4 ps           +38.9 ps           +95.2 ps           +79.4 ps
hold WNS SS / FF (flow)         +22.2 / +1.3 ps    +36.9 / +12.4 ps   +23.9 / +4.6 ps    +30.7 / +8.0 ps
setup SS, hold FF (sign-off)    n/a                +37.8 / +12.6 ps   n/a                +86.9 / +7.8 ps
clock slew TT (sign-off)        64.7 ps, 127 over  45.3 ps, 0 over    passed             49.6 ps, 0 over
drop VDD / VSS (sign-off)       - / 0.52%          0.33 / 0.33%       1.06 / 1.02%       0.58 / 0.55%
cells                           22,744             23,949             32,467             33,943
cell area                       3,937 um2          4,021 um2          6,525 um2          6,632 um2
router violations               0                  0                  0                  0
=============================== ================== ================== ================== ==================

On the final slice, ``--only clocks,slack,electrical`` passes every item but the rows of signoff/pending
that no longer fail (port_buffers, hold/shift, clock slew), and so do the writer's slack and electrical.
The slice's drop is the worst at the tag memory now (2.33 mV), no longer at a clock buffer.

The writer's drop halved but still misses its share::

    fail drop/VDD: 0.57986 % (at most 0.5), 4.06 mV at u_output_queue.g_macro[2].u_data.u_ram (58.666, 101.952)
    fail drop/VSS: 0.55257 % (at most 0.5), 3.87 mV at u_output_queue.g_macro[1].u_data.u_ram (58.666, 70.08)

The register files are still the worst points, and on VSS a clock buffer comes close (3.75 mV at
clkbuf_0__12781_). The writer's item stays open. The next step is a finer M6 pitch over the writer's
macro columns, or M6 straps in its macro grid.

Not checked
-----------

* The slice's ``--only power,ir`` ran on the layout before the last two changes (the strong port buffer
  on tree inputs, and the wider slew margin at global route). The grid was the same.
* The writer's clocks check was stopped before its verdict to free its threads. The 49.6 ps above is
  the largest register clock slew in that check's own TT timing run. Its port-register skew was not
  judged.
* No other sign-off check (DRC, LVS, equivalence, gate-level simulation and the rest) was rerun on
  these layouts, and no whole run.
