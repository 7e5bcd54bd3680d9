Top: no pin over the slew limit
===============================

The rebuilt 500 x 225.72 um top had 40 pins at up to 324.4 ps against 320 ps at SS, on the
scan-enable tree that repair had built and its repair buffers (runs/signoff_rop_backend_2_partial.rst).

Cause and fix
-------------

Repair builds a high-fanout tree from slew alone and on estimated wires, and the extracted
wires came out slower. The scan enable now has a designed tree (place_level_trees in
flow/rop_backend.tcl): a leaf buffer for at most 32 pins in each 30 um tile, branches over
100 um and 250 um squares, each at the middle of what it drives, and the port's BUFx12f at the
root. Its first build drove the branches straight across the die, and sign-off read 0.98 ns at
their inputs (scratch run of commit 7b2c59e); far loads are now reached through BUFx8 repeaters
at most 60 um apart. Two long scan-input nets to slice 2 then read 344 ps after an ECO that kept
15% of the limit in hand (runs/signoff_rop_backend_3.rst); the ECO now keeps 30%.

Before and after
----------------

================================= ============================= ==============================
figure                            8f19216, partial run          eceb3ea, whole run
================================= ============================= ==============================
pins over 320 ps at SS            40, up to 324.4 ps            none
scan enable tree                  repair's buffers              470 cells (tree and repeaters)
clock slew at registers (TT)      45.2 ps (first whole run)     38.8 ps
================================= ============================= ==============================

::

    PASS  electrical   13 of 13 items passed

Not checked: the tree's own slew was not read level by level; sign-off's electrical check reads
every pin of it.
