The top's static drop, from 5.94% to 1.98%
==========================================

Sign-off's drop check feeds each rail at its bumps (50 per rail, on the M9 straps under 16 um
pads) and draws the workload's power from every instance, each partition at its centre on its
M6 straps. The top's share of the drop is 2.0% of 0.7 V, 14 mV.

Cause and fix
-------------

* **Staging corner (5.94% on VSS in the partial run of commit 8f19216).** The four staging
  register files draw 27 mW within about 60 x 35 um, and with one M8 strap a rail every 50 um
  their current ran up to 25 um along the 0.544 um M7 straps to reach M8. The M8 and M9 mesh
  now carries straps of both rails every 10 um, two 2 um straps a rail, so no M7 run is longer
  than 10 um. The corner now reads at most 15.1 mV on the 10 um mesh with one strap a rail in the
  first whole run of the 500 x 250 um top, and is no longer the worst place.
* **Partition centres (2.86% on VDD in that run, runs/signoff_rop_backend_3.rst).** The current
  of a partition enters at its centre, and from there runs along the partition's 0.288 um M6
  strap to the nearest M7 strap of its rail. With single M7 straps of each rail every 10.8 um
  that run was up to 5.4 um, and the drop grew about 3 mV an um of it: the writer read 20.0 mV
  on VDD (5.4 um from a VDD strap) and 10.5 mV on VSS (0.02 um from a VSS strap). The M7 straps
  now come in VDD and VSS pairs every 5.4 um, each pair's middle 1.08 um from the slices' and the
  writer's centres.

Before and after
----------------

===================================== ============== ============== ==============
run                                   VDD            VSS            worst place
===================================== ============== ============== ==============
first whole run, 500 x 225.72 um      6.30%          6.45%          staging files
partial run, commit 8f19216           4.76%          5.94%          staging files
first whole run, 500 x 250 um         2.86%          2.46%          writer, slice 3
scratch run, M7 pairs (drop only)     1.98%          1.84%          slice 0
whole run, commit da8dd07             1.98%          1.83%          slice 0
===================================== ============== ============== ==============

The maps of the old and new top are in runs/rop_backend (``drop_VDD_500x226.png``,
``drop_VSS_500x226.png``, ``drop_VDD_500x250.png``, ``drop_VSS_500x250.png``, ``make drop-maps``,
full scale 14 mV). Sign-off's report of the whole run::

    PASS  ir           2 of 2 items passed, 1416 s
            note: static, with ideal supplies: VDD at the 450 points of power.sources; VSS at the 450 points of power.sources

By instance, the top's drop at each partition's centre in that run (mV, VDD and VSS):

=========== ===== =====
instance    VDD   VSS
=========== ===== =====
u_slice0    13.86 8.31
u_slice1    10.36 12.71
u_slice2    13.76 8.33
u_slice3    10.42 12.84
=========== ===== =====

The four slices do not show the same drop within 0.05% of the supply: slices 0 and 2 read 3.5 mV
more on VDD and 4.4 mV less on VSS than slices 1 and 3. The mirrored slices see their bumps at
other offsets (the north slices have 8 and 6 VDD bumps over them), and the pairs of M7 straps lie
1.08 um from every partition's centre, so the difference is the bumps' and not the straps'. The
plan gives this as the reason.

Not checked
-----------

The whole run of commit da8dd07 did not count the writer's power, because no run of the writer's
own had yet judged its rebuilt GDS (the levels check failed for that reason): its power read
174.95 mW against 225.9 mW in the first whole run, and the writer's centre read under 0.5 mV. The
scratch run with the writer's power counted read 13.48 mV on VDD at the writer's centre, under the
slices' 13.86 mV. The second M8 and M9 strap of each rail did not move the slices' figure (13.86 mV
in both runs), so what remains lies in the M6 and M7 paths at the slices' centres.
