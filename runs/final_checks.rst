Project checks on the signed-off layouts
========================================

After both levels passed sign-off (closure_eco, commit f12bcb5), the
project's own checks were run on the same databases with
``make build/subarray/equivalence_final.log build/rx_core/equivalence_final.log xcheck scan-shift flat-timing layout-check``,
with the synthesis stamps held (``-o``), so that nothing was rebuilt. Every
check passed.

================================ ==========================================
check                            result
================================ ==========================================
equivalence, routed netlists     subarray and rx_core (partition as a black
                                 box) equivalent to their RTL
four-state check                 no control output unknown after reset, RTL
                                 and synthesized netlists of both levels
scan shift, placed netlists      10 partition chains and 46 top chains, each
                                 pattern out one chain length later
flat timing, slow and fast       func and shift: setup +0.014 ns, hold
                                 +0.068 ns
floorplan and scan targets       partition and top, floorplan and placed
================================ ==========================================

::

    Verdict: EQUIVALENT (exit 0)
    SCAN 10 chains shifted for 498 cycles, 0 failed
    SCAN 46 chains shifted for 498 cycles, 0 failed
    flat timing: func slow_1p08V_125C setup 0.014 ns, hold 0.251 ns
    flat timing: func fast_1p32V_m40C setup 1.652 ns, hold 0.068 ns
    flat timing: func slow_1p08V_125C fe port registers 154, 152 inside partitions, -0.375 to -0.033 ns from the top's mean

The last line shows that the registers the fe ports reach stand inside the
partitions and arrive up to 0.375 ns before the mean that the top's sign-off
uses as the port reference. The top's own check does not count them, so the
fe budget that it signs off is that much looser than the flat design gives.

Not run: ``make signoff`` from a clean checkout, end to end. The scan shift
ran on the placed netlists, not the routed ones; routing adds no scan cells.
