Flat and partition timing of the multiply-accumulate path
=========================================================

The flat design's worst setup path in release 1.0 was the partition's
multiply-accumulate path from ``u_eigen_tracker.u_mac.operand_a_real[7]`` to
``u_eigen_tracker.u_mac.product_real_imag[30]`` (+0.100 ns at the slow
corner), while the partition's own sign-off reported +0.256 ns at worst (an
output) and +0.358 ns for this path. The two reports of the path were
put side by side on the layouts of the release run (commit 0951b95), with
sign-off's parasitics of both levels, the same constraints, the partition
alone and inside the top (partition 2), in the router's timer and in
OpenSTA.

Cause
-----

Sign-off times a block with the platform's copy of the cell library
(``sg13g2_stdcell_slow_1p08V_125C.lib``, revision 0.1.3), unless a corner
names another. Synthesis, layout, the partition's views and flat timing all
read the kit's own library (revision 0.1.4), whose cells on this path are
slower. On one library, the partition alone and the flat design give the
same slack to 0.1 ps:

============================================ ============ ============ ============ ============
slow corner, func mode                       alone, 0.1.4 flat, 0.1.4  alone, 0.1.3 flat, 0.1.3
============================================ ============ ============ ============ ============
slew at the partition's first clock buffer   0.064 ns     0.055 ns     0.063 ns     0.054 ns
clock at the launch register                 1.373 ns     1.977 ns     1.351 ns     1.951 ns
clock at the capture register                1.216 ns     1.756 ns     1.237 ns     1.781 ns
clock reconvergence pessimism removed        0.068 ns     0.131 ns     0.051 ns     0.108 ns
data path, clock pin to D                    6.596 ns     6.596 ns     6.367 ns     6.367 ns
library setup time                           0.346 ns     0.346 ns     0.345 ns     0.345 ns
derates, late and early                      1.05, 0.95   1.05, 0.95   1.05, 0.95   1.05, 0.95
slack                                        +0.0999 ns   +0.0999 ns   +0.3576 ns   +0.3576 ns
============================================ ============ ============ ============ ============

The top's tree adds 0.60 ns of latency at both registers, and the pessimism
removed at their common point takes back its derated share, so the top
changes nothing on a path inside the partition. The partition's driving cell
on ``clk_core`` (``sg13g2_buf_4``) gives its first clock buffer a slower edge
than the top's tree does (0.064 against 0.055 ns), so its constraints are, if
anything, harder than its place in the top. Of the 0.258 ns between the
libraries, 0.229 ns is in the data path and the rest in the clock tree.

The slack of this path moved between the clean-checkout runs because the
partition's own layout changed, not the top's. The earlier record said the
layouts did not touch it, which was wrong:

===== ======== ================================ =========== ===========
run   commit   partition change                 alone       flat
===== ======== ================================ =========== ===========
2     5dbb471  clock gates at their registers   +0.4155 ns  +0.4155 ns
3     8001502  ECO hold repair on routed wires  +0.1053 ns  +0.1053 ns
4     253f92d  none                             +0.0999 ns  +0.0999 ns
5     e228426  none                             +0.0999 ns  +0.0999 ns
6     0951b95  none                             +0.0999 ns  +0.0999 ns
===== ======== ================================ =========== ===========

(kit library, partition 2, slow corner; run 2's top stopped before
sign-off, but its flat netlist times this path.)

Fix
---

Both sign-off configurations now list the three corners with the kit's own
cell library, so that sign-off, synthesis, layout, views and flat timing
read the same cells. A timing-only sign-off run on the release layouts then
gave the partition +0.100 ns of setup (this path, equal to the flat figure)
and +0.105 ns of hold, and the top +0.383 ns and +0.085 ns. The partition's
sign-off now bounds the flat figure on its own paths, and no constraint of
the partition needed to be made harder. The release 1.1 figures are in
make_signoff.rst.
