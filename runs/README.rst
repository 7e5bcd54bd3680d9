Runs
====

Each row is one run of the flow at four threads, named by its level and what changed. Setup is the
worst slack at SS, hold the worst slack at SS and at FF, both in ps and from the stage that the row
reached (placement and global-route figures are estimates from placement or global-route parasitics,
final figures come from extracted parasitics). Overflow is the count of gcell edges short of tracks
after the global route's own repair. Area is the standard-cell area without fillers and taps. All runs
come from the work tree on commit 497b8a0 with the flow as it stood at the time, and a record beside
this file covers each run that decided something.

The partitions' macro views are typical only, so every figure that involves SRAM or register-file
timing is an estimate. Every top figure rests on the partitions' abstracts (LEF and Liberty).

===================================== ============ ========= ========= =============== ======== ===== ========== ========================
run                                   stage        setup     TNS       hold SS / FF    overflow DRC   area um2   record
===================================== ============ ========= ========= =============== ======== ===== ========== ========================
mask_slice, straps to the die edge    route        +30.2     0         +18.7 / +10.6   0        45    3,521      slice_edge_pins.rst
mask_slice, straps to the core edge   final        +36.5     0         +29.6 / +9.2    0        0     3,918
fragment_writer, hold cap 20%         cts          +33.3     0         -55.9 / -34.1   n/a      n/a   6,275      writer_hold_buffers.rst
fragment_writer, hold cap 40%         final        +59.3     0         +23.7 / +4.8    0        0     6,453
rop_backend, 450 um, no regions       place        +69.5     0         n/a             n/a      n/a   6,279      top_channels.rst
rop_backend, 450 um, trial route      global route -46.6     -158      n/a             32,523   n/a   6,279      top_channels.rst
rop_backend, 450 um, channel blockage global route -3,605    -974,804  n/a             166,595  n/a   n/a        top_channels.rst
rop_backend, 450 um, fence by name    global route -624      -175,868  n/a             142,305  n/a   n/a        top_channels.rst
rop_backend, 450 um, fence by unit    global route -784      -108,589  n/a             60,355   n/a   n/a        top_channels.rst
rop_backend, 500 um, unit regions     global route -182.5    -2,576    -6.0 / -23.3    22,055   n/a   7,673      top_channels.rst
rop_backend, 500 um, bus under pins   global route see below see below see below       see below n/a  see below  top_channels.rst
===================================== ============ ========= ========= =============== ======== ===== ========== ========================

The slice rows differ in their RTL as well as in the flow, because the slice RTL changed between
them (16,902 cells at placement in the first, 18,899 in the second). The three trial rows of the
450 um top were scratch sessions from the top's scan database (global placement, repair, global
route) and not flow stages, and their overflow is the count before the global route's repair.

Pictures of each level's placement are in runs/LEVEL/place.png (``make pictures``, which draws the
current build's placement).
