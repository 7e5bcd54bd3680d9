Base of release 1.2
===================

The base of release 1.2 is the function of release 1.1 with spare cell groups at every level
(the Bidarka-ROP plan, Spare cells). Its layouts come from commit 55c233f, and commit 9ef2444
adds only the slice's sign-off entry for lock-up latches, so the Makefile's ``BASE_COMMIT`` names
9ef2444. Both commits give byte-identical layouts (the top's final DEF had the same checksum in
a tree unpacked from 55c233f and in the working tree).

``make signoff RELEASE=1 SIGNOFF_JOBS=8`` ran on the build of 55c233f in the working tree, and
the slice's sign-off ran again on 9ef2444.

Verdicts
--------

::

    SIGNOFF FAIL mask_slice (not signed off): 29 passed; failed: structure; not applicable: frozen, antenna, levels, faults
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_3_0
    SIGNOFF PASS fragment_writer: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL rop_backend (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, faults
            fail mask_slice: build/signoff/mask_slice/report.json says FAIL

With the spare groups, the slice's clock tree gave chain 3's head flop a later leaf than its
scan input allows, and the chain order put a lock-up latch there, as it does at the writer and the
top. The slice's configuration had no entry for lock-up latches, because the slice of 1.1 needed
none. Commit 9ef2444 adds the same entry as the writer's and the top's, and the slice's whole
sign-off then passed on the same layout, with the same figures:

::

    SIGNOFF PASS mask_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The top's run had passed every check but ``levels``, which reads the slice's report. Run alone
afterwards (``--only levels``), it passed (2 of 2 items), and the top's whole sign-off then ran
again at 9ef2444 on the same build, after the release 1.2 run:

::

    SIGNOFF PASS rop_backend: 31 passed; not applicable: frozen, antenna, faults

Of the release's 18 steps, the other 15 passed: every chain of every level flushes (41 of 41 at
the top), four-state passes at every level, flat timing, ``make targets``, the hand-off, power and
cells by class, hold causes and repeater groups. ``make check-handoff-sdc`` failed at one of its
48 items, see below.

Figures
-------

Sign-off figures against release 1.1 (runs/release_1_1.rst). Setup and hold are WNS in ps, power
is the workload power with leakage apart.

=================== ========= ======= =========== ============== ================ ================ ======= ==========
level               release   placed  cell area   power mW       setup SS func /  hold SS / FF     drop    spares
                              cells   um2         (leakage mW)   FF func          func             
=================== ========= ======= =========== ============== ================ ================ ======= ==========
``mask_slice``      1.1       20,954  3,768.8     32.643 (0.673) +44.9 / +176.2   +18.1 / +9.8     0.354%  none
\                   base      21,451  3,825.6     32.630 (0.668) +48.0 / +176.7   +27.4 / +7.3     0.355%  570, 61.7
``fragment_writer`` 1.1       29,363  6,217.8     50.811 (0.791) +120.9 / +231.4  +21.6 / +8.8     0.466%  none
\                   base      29,650  6,247.7     50.797 (0.789) +120.5 / +232.2  +32.3 / +8.5     0.466%  437, 47.3
``rop_backend``     1.1       34,937  6,246.0     225.165        +62.8 / +251.6   +27.9 / +7.8     1.98%   none
                                                  (0.544)
\                   base      34,940  6,271.1     225.358        +70.1 / +256.6   +24.8 / +7.5     1.98%   646, 69.9
                                                  (0.548)
=================== ========= ======= =========== ============== ================ ================ ======= ==========

Spares are given as cells and um2. In the final cell area they take 1.61% (slice), 0.76% (writer)
and 1.11% (top), and their leakage is 0.06, 0.04 and 0.07 uW of 0.668, 0.789 and 0.548 mW
(make power-classes). The top's power includes the partitions. Shift setup at SS is +3,675 ps
(slice) and +3,708 ps (writer), and 0.0 ps at the top, where the head lock-up latches borrow
time as in 1.1.

Against the release bars of 1.2: setup WNS at SS in func is above 1.1's at the slice (+3.1 ps)
and the top (+7.3 ps) and 0.4 ps below at the writer, within the 5 ps allowed. Hold buffers of the
assembled block are 9,943 (top 3,400, each slice 927, writer 2,835), against 11,012 in 1.1 and the
limit of 12,000.

Flat timing (make flat-timing, each slice in its own placement):

====== ====== ============ ==========
mode   corner setup WNS    hold WNS
====== ====== ============ ==========
func   SS     +62.9 ps     +24.8 ps
func   FF     +256.6 ps    +7.2 ps
shift  SS     0.0 ps       +24.8 ps
shift  FF     0.0 ps       +7.2 ps
====== ====== ============ ==========

The shift setup of 0.0 is the top's head latches' time borrowing, as in 1.1.

Hand-off SDC check
------------------

``make check-handoff-sdc`` times each level from its packed hand-off files and holds the slack to
sign-off's within 15 ps. At the top in func at SS it read::

    rop_backend      func  SS setup    0.0511    0.0701    -19.0 FAIL

The hand-off's worst path is slice 2's ``l2_tx_data[33]`` into the link's transmit buffer at
+51.0 ps. Timed with the same hand-off netlist, SDC and views, the same path reads +101.4 ps over
sign-off's own extraction and +51.0 ps over the hand-off's SPEF (the layout flow's extraction), in
the same timer. Over the flow's SPEF the data cells are 4 to 13 ps slower each and the clock
reaches both ends about 19 ps earlier, although the one net compared in detail differs by only 6%
in capacitance and 2% in resistance. Setting the cut layers' resistances to sign-off's values
before the flow's extraction changed nothing (+51.0 ps), and timing with the stand-alone timer in
place of the layout tool's gave the same -19.1 ps. The partitions' items all pass within 5.4 ps.

Commit 29dae41 packs sign-off's own extraction into the hand-off in place of the layout flow's.
Run afterwards on the base's build with that change, ``make check-handoff-sdc`` passed with every
one of its 48 items within 0.8 ps of sign-off, and its tolerance went back to 10 ps. Why the two
extractions differ this much on the top's trunk paths was not found.

Placement of the groups
-----------------------

The groups' places were settled in layout builds of the working tree, judged by each final
layout's own timing report (flow figures, setup and hold in ps at SS and FF). The same flow
without spares, built from commit 439b9ff in a scratch tree, gave the 1.1 column.

=================== ================================================ ================ ================
level               groups and legalizing                            setup SS         hold SS / FF
=================== ================================================ ================ ================
``mask_slice``      none (1.1 flow)                                  +48.9            +24.4 / +10.2
\                   every cell legalized with the spares             +45.7            +24.6 / +9.0
\                   only the spares legalized (kept)                 +49.0            +24.1 / +8.4
``fragment_writer`` none (1.1 flow)                                  +115.5           +22.0 / +9.1
\                   output queue centroid, every cell legalized      +71.4            +25.2 / +8.0
\                   the same, only the spares legalized              +79.6            +21.9 / +8.1
\                   output port registers (kept)                     +117.3           +32.6 / +12.3
``rop_backend``     none (1.1 flow)                                  +58.4            +28.2 / +7.8
\                   three at the whole link's centroid, every cell   +43.6            +13.4 / +3.2
\                   three at the transmit side, one at the receive   +51.1            +24.9 / +7.9
                    side, only the spares legalized (kept)
\                   three at the link's flow-control registers       -71.1            +25.0 / +8.1
=================== ================================================ ================ ================

At the writer's output queue centroid, two groups stood in front of the register files' read
address pins (x about 77 um, y 35 to 38 um), where the read path's last buffers had stood, and
that path fell from +120.3 to +79.6 ps. At the top, with groups at the link's flow-control registers,
slice 2's result path into its result station (``res_mask[114]``) fell to -71.1 ps after the
routed repair, over a chain of weak repeaters. Its cause was not traced further, and those groups
were not kept. Groups at the transmit side's centroid cost the slice 2 data path into the link
7 ps against the 1.1 flow, and that placement was kept, since sign-off then read the top's
func SS setup at +70.1 ps, above 1.1's.
