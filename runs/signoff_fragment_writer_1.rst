First whole sign-off of fragment_writer
=======================================

The first whole ``signoff run signoff/fragment_writer.toml`` (four threads, 55 minutes) ran on the
routed writer of commit 8109af6 (9 scan chains, 31,162 cells, +59.3 ps setup and +4.8 ps hold at FF
in the flow's own extracted timing). It ended ``SIGNOFF FAIL`` with 18 checks passed.

Verdicts::

    PASS  lock placement grid size design lvs macros equiv crossings rtl routing parasitics
          corners drc exceptions constrained clocks sdc
    FAIL  structure    constant_output rop_kind[1], rop_pix[3], rop_pix[4], rop_pix[10];
                       unread_input res_slot (24 bits)
    ERROR bench, coverage, mutants, gatesim, power, ir
                       the bench does not build: Cannot find file containing module 'fakeram7_128x64'
    FAIL  electrical   port_buffers: 16 ports meet logic with no buffer or pad between
                       (res_valid[1..3], rop_ready, scan_in[0] and 11 more)
    FAIL  slack        hold/shift/SS -0.051 ns, scan_in[4] to u_color_merge.color[216]/SI,
                       9 of 25,277 endpoints; TT -0.037 ns, FF -0.035 ns
    ERROR record       runs/signoff.csv does not exist yet

Causes and fixes:

* The writer is tested where it stands in the top's bench, so the bench also simulates the slices'
  memories. The writer's configuration named only its own macro's model. It now names the models of
  the mask and tag memories as well (commit 8eeb850), which the bench, coverage, mutant, gate-level,
  power and drop checks all need.
* The constant outputs and the unread res_slot field are so by function, and are now listed under
  ``[[allow]]`` with their reasons (commit 8eeb850).
* Port buffers and shift-mode hold are flow faults. The partition flow buffers no port, and it repairs
  hold only with the functional constraints, so scan_in reaches its first scan flops with no delay.
  Both stay open until the flow buffers the ports and repairs hold in shift as well.
* ``record`` needs a run with ``--record`` once the other checks pass.

Several checks passed: DRC on 36 of 150 windows (the kit has no sign-off deck beyond the flow's, and
19,398 markers in 11 rules that stock blocks break too are not judged), LVS by trace, routing with no
violation, equivalence of the final netlist to the synthesized one and to the RTL (with scan_en held
at 0), crossings, and setup in both modes at SS, TT and FF.
