Second whole sign-off of fragment_writer (stopped)
==================================================

The second whole run of ``signoff/fragment_writer.toml`` read the writer rerouted with port buffers
at its pins, shift-mode hold repair, a finer M5 grid and an 11 ps hold margin (33,943 cells, +79.4 ps
setup and +8.0 ps hold at FF in the flow). It was stopped after 23 minutes, before DRC and the
bench-based checks, because by then it had shown a fault that invalidates the layout's netlist.

Verdicts so far::

    PASS  lock placement grid size design lvs crossings parasitics corners macros routing
    FAIL  structure    loop: 459 combinational loops; drivers: 459 nets with drivers that can fight
                       (color_rd_slot[0], ...)
    FAIL  equiv, rtl   459 of 459 outputs differ; the loop through color_rd_valid, rop_valid ...
    PASS under stale pending rows: electrical port_buffers, slack hold/shift, bench

The flow gives every output port a buffer by moving the port to a new net, and the net that the
internal driver keeps still bore the port's name. The DEF then holds an inner net called
``color_rd_slot[0]`` beside the port of that name, and a netlist written from the DEF joins the two,
so the port buffer drives its own input. The tool's own netlist had kept them apart, so the flow's
equivalence check passed. The same held for 258 nets of the slice.

The placement stage now renames the inner net (``port_core_N``). A placement of the slice with the
fix has no inner net named like a port. The partitions still have to be rerouted with it and signed off
again.

The port buffers and the shift-mode hold now pass, as the stale pending rows show, and so did
setup and hold in both modes at SS, TT and FF.
