Slice edge pins against the power straps
========================================

The first detailed route of mask_slice (work tree on commit 497b8a0, after the clock tree and a
global route without overflow) ended with 45 violations after seven rounds, and the router gave up
(DRT-9910). Every one of them sat on the die edge on M5, at y = 95.04 um (the trunk edge) or y = 0
(the spine edge)::

    violation type: Short
        srcs: net:res_mask[8] net:VDD
        bbox = (27.8160, 94.9560) - (27.8640, 95.0400) on Layer M5
    violation type: Lef58EolKeepOut
        srcs: net:l2_tx_data[16] net:VSS
        bbox = (33.0720, 95.0400) - (33.0720, 95.0400) on Layer M5

There were 14 end-of-line keep-outs, 8 spacing faults and 23 shorts, all between a signal pin and VDD or VSS.

The power grid ran its M5 and M6 straps with ``-extend_to_boundary``, so each M5 strap reached the
die edge, where the pins are placed. The pins are placed at the floorplan, before the grid exists,
and about one pin in ten landed on a strap's track. The writer has the same risk on M6 along its east
and west edges.

The straps now stop at the core edge, 0.54 um inside the die (flow/pdn.tcl, and the top's M7 straps
likewise). The partitions' M6 supply pins are the straps themselves, which the top joins from M7
anywhere over the block, so nothing needed the extension.

========================= ============ ============
mask_slice detailed route before       after
========================= ============ ============
violations left            45           0
rounds                     7            converged
========================= ============ ============

The writer routed with 0 violations after the same change. The top's pins on M7 now keep clear of
its M7 straps for the same reason.
