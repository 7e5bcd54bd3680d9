Partition port buffers and hold in the shift mode
=================================================

The first whole sign-off of fragment_writer (its own record, signoff_fragment_writer_1.rst) found two
faults of the flow::

    FAIL  electrical   port_buffers: 16 ports meet logic with no buffer or pad between
                       (res_valid[1..3], rop_ready, scan_in[0] and 11 more)
    FAIL  slack        hold/shift/SS -0.051 ns, scan_in[4] to u_color_merge.color[216]/SI,
                       9 of 25,277 endpoints; TT -0.037 ns, FF -0.035 ns

The flow buffered no port at all. The ports that still passed had a repair buffer by chance. The flow
also repaired hold only under the functional constraints, which hold scan_in and scan_out at a
constant, so the path from each scan input to its first flop was never padded, while every other link
of a chain was (its SI check is timed in both modes).

Fixes, in every partition and the top:

* flow/place.tcl buffers every port that switches once the chains are stitched, input ports by an
  inserted buffer after the port and output ports by a buffer that drives the port alone, on a net of
  its own (the last flop of a chain also feeds logic). The tool's port buffering was tried first, but it
  passes over the ports that the functional constraints hold constant, that is the scan ports and test
  controls, and at the top it also buffered the ports that meet only a partition pin. The buffers are kept
  from later repair, which otherwise removed four of the slice's seven test-input buffers. A port that
  meets only a partition's pin is left to the partition's own buffer, and a port driven by a tie cell does
  not switch.
* A stage after the repair behind the clock tree (flow/shift_hold.tcl, 6_cts.odb) repairs hold once more
  with the shift-mode constraints.

================================== ================= ==================
mask_slice, fragment_writer        before            after
================================== ================= ==================
ports meeting logic without buffer writer 16          0 and 0
shift hold, worst at CTS           writer -51 ps at  +8.0 and +8.0 ps
                                   sign-off (SS)     (placement wires)
hold endpoints and buffers in the  none              4 and 94, 7 and 150
shift pass
final setup WNS SS                 +36.5, +59.3 ps   +36.4, +95.2 ps
final hold WNS FF                  +9.2, +4.8 ps     +1.3, +4.6 ps
================================== ================= ==================

The port count after the fix comes from a scratch query of the final databases (every net on a port
holds only the port and buffers), not from sign-off. The shift-mode hold after routing was not timed by
the flow, whose final stage times the functional mode only, and the whole sign-off has not been run
again on these layouts. The writer's routing also changed between the two columns (its staging read port
moved to the north edge), so its setup figures are not a like-for-like comparison.
