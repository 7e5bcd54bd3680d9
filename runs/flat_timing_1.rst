Flat timing and the targets, first
==================================

``make flat-timing`` with the top's netlist and parasitics from the partial sign-off run of the rebuilt
top (signoff_rop_backend_2_partial.rst, commit 8f19216, given by ``FLAT_NETLIST_rop_backend`` and
``FLAT_SPEF_rop_backend``) and the partitions' netlists and parasitics from their whole sign-off runs.
The top's parasitics were extracted from a layout with the router's violations left in, so they are an
estimate where those violations lie. Each slice instance reads the one slice SPEF.

::

    mode   corner analysis       WNS ns       TNS ns    hold ns  hold TNS ns
    func   SS     flat           0.0038       0.0000     0.0158       0.0000
    func   SS     views          0.0093       0.0000     0.0129       0.0000
    func   FF     flat           0.2339       0.0000    -0.0102      -0.0372
    FAIL  func FF: flat hold_wns -0.0102 ns
    func   FF     views          0.2483       0.0000    -0.0011      -0.0011
    shift  SS     flat           0.7852       0.0000    -0.0121      -0.0220
    FAIL  shift SS: flat hold_wns -0.0121 ns
    shift  SS     views          0.7852       0.0000    -0.0178      -0.0335
    shift  FF     flat           0.8993       0.0000    -0.0351      -0.1332
    FAIL  shift FF: flat hold_wns -0.0351 ns
    shift  FF     views          0.8993       0.0000    -0.0206      -0.0500

Inside the partitions the flat hold is worse than with the views by up to 161 ps at SS in a slice, which
still leaves +37.2 ps, and by 13.7 ps at FF in the writer, which leaves -10.2 ps. The writer's boundary
skew is -51 ps at SS and -42 ps at FF. ``make targets`` on the same sessions:

::

    TARGET outline_aspect 2.215 2.0+-0.1 FAIL
    TARGET insertion_u_writer_SS_ns 0.211 none PASS
    TARGET boundary_skew_u_writer_SS_ns -0.051 +-0.030 FAIL
    TARGET insertion_u_writer_FF_ns 0.124 none PASS
    TARGET boundary_skew_u_writer_FF_ns -0.042 +-0.030 FAIL
    targets: 3 failed

The writer's boundary skew fails the plan's 30 ps, and the top's clock tree is to be balanced against
the writer's view once the top routes. ``make flat-timing-estimate`` gives the same sessions on the
top's global-route parasitics, for a layout that the extractor refuses.
