Flat timing of the 500 x 250 um top
===================================

``make flat-timing`` on the final netlists and sign-off parasitics of all three levels: the top of
commit eceb3ea from its whole sign-off run (runs/signoff_rop_backend_5.rst), the slice from
runs/signoff_mask_slice_3.rst and the writer from runs/signoff_fragment_writer_5.rst. Each slice
instance reads the slice's parasitics by its own path in its own placement (R0, MY, MX, R180), each
mode and corner runs in a session of its own, with the top's SDC, the locked uncertainty and 5%
derates early and late, and each is compared with the same timing on the partitions' views.

::

    mode   corner analysis       WNS ns       TNS ns    hold ns  hold TNS ns
    func   SS     flat           0.0174       0.0000     0.0263       0.0000
    func   SS     views          0.0288       0.0000     0.0263       0.0000
    func   FF     flat           0.2452       0.0000     0.0069       0.0000
    func   FF     views          0.2611       0.0000     0.0078       0.0000
    shift  SS     flat           0.7686       0.0000     0.0263       0.0000
    shift  SS     views          0.7686       0.0000     0.0263       0.0000
    shift  FF     flat           0.8923       0.0000     0.0069       0.0000
    shift  FF     views          0.8923       0.0000     0.0078       0.0000
    
    flat timing: PASS

================= ================== ================== ======================
mode, corner      setup WNS, flat    hold WNS, flat     flat_timing_1
================= ================== ================== ======================
func, SS          +17.4 ps           +26.3 ps           +3.8 / +15.8 ps
func, FF          +245.2 ps          +6.9 ps            met / -10.2 ps
shift, SS         +768.6 ps          +26.3 ps           met / -12.1 ps
shift, FF         +892.3 ps          +6.9 ps            met / -35.1 ps
================= ================== ================== ======================

The boundary skew at every partition instance, from the same runs (``make targets``), lies between
-13 and -3 ps at both corners, within the 30 ps bound (writer -13 ps at SS and -3 ps at FF, slices
-5 to -11 ps and -4 to -9 ps), and all targets pass. The worst slack through each partition port group is in the plan's
Port budgets table.

Cause and fix
-------------

The first flat timing ran on a top whose route was unfinished, so its hold misses in shift were
those of an unrouted layout. The hold miss of -10.2 ps at FF inside the writer came from the
writer's pin being clocked against its view's slowest path, which put its port registers 51 ps
ahead of the top's (runs/top_skew.rst). On the rebuilt top, with the writer's pin clocked 30 ps
later, flat timing of the layout of commit da8dd07 read -9.5 ps of setup at SS in func, through the
writer's rop_ready input: repair had padded that input for hold on placement estimates with three
hold cells, 86 ps at SS, and after routing it read +30.9 ps of hold at FF. The ECO stage now takes
those cells off and pads the port again on the extracted wires, with a hold margin of 3 ps.

The worst twenty paths
----------------------

``scripts/flat_timing.tcl`` writes the worst twenty paths of each group, one an endpoint. In
func at SS, 19 of the worst 20 of the clock ``clk`` start at the ``rop_ready`` pin and end at the
enables of the writer's six output-queue register files and their clock gate (+17.4 to +46.2 ps):
the writer takes ``rop_ready`` into its queue's load in the same cycle, so the chip's 400 ps, the
top's port buffer and hold padding, and the writer's path to its register files share one
period. The twentieth is inside slice 0, from a mask memory's read to the merge's layout register
(+47.0 ps), the slice's own longest path. The register-port group's worst paths, between
``reg_clk`` and ``clk`` registers, keep more than 768 ps. A wire over a slice or a bus station's
place sets none of them. The one fix at the cause that stays inside the top is the ECO's
re-padding of ``rop_ready`` (above); more margin would need the writer to register
``rop_ready``, a change to its RTL that no failing figure asks for now.

Not checked
-----------

The flat runs read the same typical-only views of the memories as sign-off, with the 10% derate
that the partitions' constraints give them. Crosstalk is not timed, as sign-off does not time it.
