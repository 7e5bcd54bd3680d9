Whole sign-off run of the 500 x 250 um top
==========================================

``signoff run signoff/rop_backend.toml -j 8 --record`` on the top built at commit 5f474bd (the
partitions' layouts of signoff_mask_slice_3.rst and signoff_fragment_writer_4.rst). It took 48
minutes. Its routing, LVS and slack checks failed only because signoff/pending still listed them,
and they passed on the layout: zero router markers, no short or open, and setup and hold met in
both modes at every corner.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 59 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  grid         7 of 7 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 375 s
    PASS  parasitics   3 of 3 items passed, 404 s
    FAIL  electrical   11 of 14 items passed, 406 s
            fail pending/port_buffers: nothing fails under the pending row rop_backend:electrical:port_buffers: remove the row
            fail slew/func/SS: 3 pins over; worst u_slice2/scan_in[2] 0.3443 ns (at most 0.3199), load_slew99407/A 0.3261 ns (at most 0.32) [open: 40 pins
            fail slew/shift/SS: 3 pins over; worst u_slice2/scan_in[2] 0.3443 ns (at most 0.3199), load_slew99407/A 0.3261 ns (at most 0.32) [open: 40 pin
    FAIL  slack        36 of 37 items passed, 412 s
            fail pending/*: nothing fails under the pending row rop_backend:slack: remove the row
    PASS  corners      11 of 11 items passed, 422 s
    FAIL  crossings    6 of 7 items passed, 425 s
            fail static/u_writer.rop_kind[1]: u_writer.rop_kind[1], u_writer.rop_pix, rop_kind, rop_pix: matches no crossing that an earlier entry has not
    PASS  bench        16 of 16 items passed, 637 s
    PASS  rtl          6 of 6 items passed, 637 s
    PASS  macros       15 of 15 items passed, 645 s
    PASS  coverage     3 of 3 items passed, 703 s
    PASS  power        4 of 4 items passed, 849 s
    FAIL  routing      6 of 7 items passed, 969 s
            fail pending/*: nothing fails under the pending row rop_backend:routing: remove the row
    PASS  gatesim      24 of 24 items passed, 976 s
    FAIL  lvs          7 of 8 items passed, 988 s
            fail pending/*: nothing fails under the pending row rop_backend:lvs: remove the row
    OPEN  ir           0 of 2 items passed, 1256 s
            fail drop/VDD: 2.8574 % (at most 2), 20 mV at u_writer (444.096, 120.764) [open: 4.76% on VDD and 5.94% on VSS against 2.0%, at the staging re
            fail drop/VSS: 2.4559 % (at most 2), 17.2 mV at u_slice3 (306.936, 71.86) [open: 4.76% on VDD and 5.94% on VSS against 2.0%, at the staging re
    PASS  exceptions   3 of 3 items passed, 1605 s
    PASS  clocks       16 of 16 items passed, 1605 s
    PASS  constrained  19 of 19 items passed, 1605 s
    PASS  sdc          23 of 23 items passed, 1610 s
    PASS  mutants      2 of 2 items passed, 2195 s
    OPEN  drc          3 of 4 items passed, 2866 s
            fail rule/M4.W.3: 182 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (463.67, 85.20) in rop_backend, (463.
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row rop_backend:record: remove the row
    SIGNOFF FAIL rop_backend (not signed off): 22 passed; failed: crossings, routing, lvs, slack, electrical, record; open: ir, drc; not applicable: froze

================================ ============================ ============================
figure                           first whole run (a2e9433,    this run (5f474bd,
                                 500 x 225.72 um)             500 x 250 um)
================================ ============================ ============================
router violations                64,808                       0
DRC markers judged               337,709                      182 (M4.W.3)
LVS                              cells off their places       pass
setup slack, SS func             +52.7 ps                     +28.4 ps
hold slack, FF                   -3.8 ps                      +10.3 ps
setup slack, SS shift            -4,533 ps                    +772.8 ps
static drop                      6.45% (VSS)                  2.86% (VDD), 2.46% (VSS)
port buffers                     446 missing                  none missing
pins over the slew limit         37 at 322 ps                 3 at up to 344 ps
clock skew, port skew            37.8 ps, 22.8 ps             50.6 ps, 30.6 ps
placed cells                     55,235                       41,907
power                            230.1 mW                     225.9 mW
================================ ============================ ============================

What failed, and what the next build changes:

* **drc.** 182 markers of M4.W.3 (M4 may not be an even multiple of its 24 nm minimum high)
  lie in the writer's register files. pdngen joined their 96 nm M4 supply bars to the 0.312 um
  M5 straps with five cuts a crossing and an M4 pad of the bar's full height, whose 96 nm ends
  break the rule. The writer's own sign-off sampled 36 windows and missed them; the top's
  sampled 250. The top's staging register files carry the same vias (592), outside the sampled
  windows. Two cuts a crossing keep the pad 24 nm high, at every level.
* **ir.** Sign-off feeds each partition's current at its centre on its M6 straps. The run of M6
  from there to the rail's nearest M7 strap, up to 5.4 um, set the drop: the writer read 20 mV
  on VDD, 5.4 um from a VDD strap, and 10.5 mV on VSS, within 0.02 um of a VSS strap. The top's
  own cells read at most 5.6 mV outside the staging corner (15.1 mV there). M7 straps in pairs
  every 5.4 um, each pair 1.08 um from the partitions' centres, gave 1.98% in a scratch run of
  the drop alone; the next build also doubles each rail's M8 and M9 metal.
* **electrical.** Slice 2's scan inputs, at the end of about 145 um from the west scan pins,
  read up to 344 ps against 320 ps after an ECO that kept 15% of the slew limit in hand; a
  scratch run with 30% passed the electrical check.
* **crossings.** The top now buffers the writer's four constant render-output bits, which case
  analysis holds, so the static crossing entry for them matched nothing; it is removed.
* **record.** Its 36 figures were written to runs/signoff.csv, and the check fails until the
  other checks pass.

Not checked in this run: nothing was left out; the DRC deck ran on 250 of the die's 1,250
windows, as sign-off chooses.
