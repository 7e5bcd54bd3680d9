Top: hold met in both modes
===========================

On the rebuilt 500 x 225.72 um top (commit 8f19216) sign-off read hold misses of -1.0 ps at FF
in func (a scan input of a result station) and -12.7 ps at SS and -14.4 ps at FF in shift (four
scan inputs of the register block's chain), on an unfinished route. Flat timing read -10.2 ps at
FF inside the writer (runs/flat_timing_1.rst).

Cause and fix
-------------

The misses were on wires that the route had not finished, and hold repair had only ever run on
estimated wires. The flow now has an ECO stage on the routed layout (flow/eco.tcl), which
extracts, repairs hold, setup, slew and capacitance, routes the changes and undoes a round that
loses, once in func and once in shift. The fractional hold cells (HB1xp67 to HB4xp67) are freed
at the top, so a port bit's padding takes one to four cells instead of four or more BUFx2, and
the south bus station is clocked about 20 ps before the mean, which its inputs count from.

The flat hold inside the writer came from the top's tree, which clocked the writer's pin early
against its view's slowest path; with the pin clocked 30 ps later (runs/top_skew.rst), flat hold
at FF is +6.9 ps at the writer's boundary and inside it. The ECO now pads at a hold margin of
3 ps, since sign-off's hold at FF matched the flow's final figure within 0.1 ps at 8 ps.

Before and after
----------------

================================= ============================= ==============================
figure                            8f19216, partial run          eceb3ea, whole run
================================= ============================= ==============================
hold, func, SS / FF               met / -1.0 ps                 +26.3 ps / +7.9 ps
hold, shift, SS / FF              -12.7 ps / -14.4 ps           +26.3 ps / +7.9 ps
hold buffers at the top           11,101 at global route        9,159 final
flat hold at FF, func             -10.2 ps (writer)             +6.9 ps (flat_timing_2.rst)
================================= ============================= ==============================

From sign-off (runs/signoff_rop_backend_5.rst)::

    PASS  slack        36 of 36 items passed

Not checked: where the 9,159 hold buffers go is counted in runs/cells_by_class.rst, but not
which of them pad scan hops and which functional paths; re-stitching the chains by clock arrival
was not tried.
