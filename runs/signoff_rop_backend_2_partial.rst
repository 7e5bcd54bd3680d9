Partial sign-off run: rop_backend, after the fixes of the first
===============================================================

``signoff run signoff/rop_backend.toml --only structure,crossings,electrical,slack,power,ir,constrained,
exceptions,lvs,placement --out build/...`` on the top rebuilt by ``make gds-rop_backend`` at commit
8f19216, which carries the fixes that the first whole run called for (signoff_rop_backend_1.rst). The
detailed route again stops after four passes, with 222,446 violations in the router's count.

::

    PASS  placement    4 of 4 items passed, 84 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  crossings    7 of 7 items passed, 159 s
    FAIL  electrical   10 of 13 items passed, 464 s
    OPEN  slack        32 of 36 items passed, 466 s
    PASS  power        4 of 4 items passed, 477 s
    OPEN  lvs          6 of 7 items passed, 910 s
    OPEN  ir           0 of 2 items passed, 938 s

============================== ============================== ==============================
item                           first whole run                this run
============================== ============================== ==============================
structure, crossings           unread reg_addr[1:0], four     pass
                               constant writer outputs
LVS, cells in the GDS          three mirrored slices off      pass, with 77 shorts of the
                               their places                   route left
setup in shift, SS             -4,533 ps                      met
hold in func, FF               -3.8 ps (rop_ready)            -1.0 ps (one scan input)
hold in shift, FF              -3.8 ps                        -14.4 ps (four scan inputs)
drop, VDD / VSS                6.30% / 6.45%                  4.76% / 5.94%
slew over 320 ps               37 pins, 322.4 ps              40 pins, 324.4 ps
render-output port buffers     446 missing                    446 missing
constrained, exceptions        constant outputs unconstrained false path matched no path,
                               one exception without reason   then passed with case analysis
============================== ============================== ==============================

The staging register files' own M5 straps took the drop down by a quarter on VDD and a twelfth on VSS,
so most of it lies in the top's M7 and M8 grid over the north-east corner, which was not studied
further. The hold misses are on scan inputs of the unfinished route and would be repaired by an ECO once
the route is clean.

The same run failed exceptions and constrained. A false path to the writer's four constant outputs
matched no path, and they stayed unconstrained. Held at their value by case analysis instead, a third
run (``--only constrained,exceptions,sdc`` on the same layout) passed all three checks. The layout
was built with the false path, which no repair touches.
