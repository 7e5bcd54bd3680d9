First whole sign-off of mask_slice
==================================

The first whole ``signoff run signoff/mask_slice.toml`` (four threads, 31 minutes) ran on the routed
slice of commit 8109af6 (SCOREBOARD_DEPTH 48, 22,168 cells, +36.5 ps setup and +9.2 ps hold at FF in
the flow's own extracted timing). It ended ``SIGNOFF FAIL`` with 22 checks passed.

Verdicts::

    PASS  lock placement grid size structure design equiv lvs crossings rtl routing parasitics
          corners macros exceptions constrained sdc bench power coverage drc mutants
    FAIL  electrical   port_buffers: 12 ports meet logic with no buffer or pad between
                       (cfg_flush, cfg_force_exp, disp_valid, l2_rx_valid, l2_tx_credit and 7 more)
    FAIL  slack        hold/shift/SS -0.055 ns, scan_in[0] to u_engine.writeback_data[22]/SI,
                       6 of 12,410 endpoints; TT -0.042 ns, FF -0.037 ns
    FAIL  clocks       slew/func/TT and slew/shift/TT 64.7 ps (at most 60) at
                       u_steer.tile_equal[10]/CLK, 127 of 5,927 clock pins over
    FAIL  ir           drop/VSS 0.52% (at most 0.5%), 3.65 mV at clkbuf_leaf_2_clk (91.2, 70.2)
    FAIL  gatesim      0 of 24: top_l2_transmit.sv:142, writer_retire.sv:129 and
                       writer_slot_table.sv:97 assertions fail at 1 ns from seeds 2, 3 and all ones
    ERROR record       runs/signoff.csv does not exist yet

Causes and fixes:

* **gatesim.** The slice's netlists run inside the top's RTL from a random start, and three assertions
  of the rest of the design fired on the random state of the first edge, before the power-on reset
  had passed its synchronizers. The bench now holds assertions off until the reset has acted (commit
  9b8555e). The bench then passes from three random starts and from all ones on the RTL.
* **electrical and slack.** The same two flow faults as in the writer's first run. The partition flow
  buffers no port, and it repairs hold only with the functional constraints.
* **clocks.** The tree is built to 70 ps of slew at SS, which leaves some leaves above sign-off's 60 ps
  at TT. The tree needs a tighter slew target.
* **ir.** The partition's grid, fed from its M6 pins, drops 0.52% on VSS against its 0.5% share, at a
  clock buffer in the middle of the slice. The M5 and M6 straps need a slightly finer pitch.

Setup passed in both modes at SS, TT and FF, and so did DRC (on 36 windows), LVS by trace,
equivalence, crossings, coverage and the mutant draw (the slice's own bench is the top's).
