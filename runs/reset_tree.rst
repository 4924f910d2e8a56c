Tree for the released core reset
================================

The top releases the core reset from ``u_core_reset.u_release`` through the
scan bypass mux to the ``rst_n`` pin of each partition and to its own 1,830
reset pins, and each partition's ``rst_n`` reaches its 4,340 flops. No step
built a tree for it, so placement's repair and the repair after the clock tree
strung chains of buffers on it. In flat timing of the closure_eco layouts
(commit f12bcb5) the latest recovery path ran from the release flop's clock
at 2.494 ns through the mux, nine ``rebuffer`` cells of the top (to 5.739 ns)
and ten buffers in partition 1, to ``u_pilot_correlator.write_data[36]`` at
7.545 ns:

::

    0.370    5.739 ^ rebuffer1793/X (sg13g2_buf_2)
    0.255    5.994 ^ g_partition[1].u_subarray/rebuffer3002/X (sg13g2_buf_8)
    ...
    0.329    7.540 ^ g_partition[1].u_subarray/fanout7298/X (sg13g2_buf_1)
            1.295   slack (MET)

Recovery was not the limit of the flat design in that run: its worst setup
path was bank 0's read in each partition (+0.014 ns). The reset's delay and
slew (0.583 ns at the latest RESET_B) were set by repair and not by a plan.

Fix
---

``flow/common/reset_tree.tcl`` runs in the clock tree stage of both levels,
after the clock tree and before repair. It finds the root (the partition's
``rst_n`` pin, or the bypass mux at the top, found by walking back through
buffers from a partition's pin), removes every buffer on the net, and builds
a tree by location: leaves of at most eight pins, levels of at most eight
loads up to the root, each buffer at the centre of its loads and off the
macros, so every flop is at the same depth. At the top one trunk buffer
stands beside each partition pin. Buffers grow one size at a time until
every pin that they drive sees at most 0.12 ns of slew at the slow corner,
since a flop's recovery time grows with the slew at RESET_B. The tree is
then held from repair (``set_dont_touch``); the four short nets into the
partition pins stay free, because the top's antenna diodes join them at
global route. The constraints are unchanged: the partition gives the reset
2.5 ns inside its pin, and the tree takes 1.1 to 1.2 ns of it.

Results
-------

Before is the closure_eco layout, after is the same placement with the tree,
routed and signed off with ``--only slack,electrical``, and timed flat with
sign-off's parasitics:

============================================= ================ ================
figure                                        before           after
============================================= ================ ================
partition: buffers, depth                     1,072, 11        623, 5
top: buffers, depth to a partition pin        322, 13          267, 2
partition: ``rst_n`` to latest RESET_B        1.69 ns          1.16 ns
partition: worst RESET_B slew, global route   0.352 ns         0.116 ns
partition: recovery / removal at sign-off     0.285 / 0.172 ns 0.814 / 0.304 ns
top: recovery / removal at sign-off           2.608 / 0.321 ns 5.188 / 0.506 ns
flat: latest RESET_B, slow                    7.545 ns         4.760 ns
flat: recovery slow / removal fast            1.301 / 0.298 ns 4.111 / 0.477 ns
flat: worst RESET_B slew, slow / fast         0.583 / 0.238 ns 0.122 / 0.052 ns
============================================= ================ ================

In that trial the partition's setup moved from +0.038 to +0.161 ns at
sign-off, while flat setup fell to -0.038 ns on a tracker path inside each
partition (``u_eigen_tracker.state[1]`` to ``shadow_weight[14]``) that the
reset tree does not touch. That path sat at the noise of the partition's
repair, which aimed at 0.02 to 0.05 ns of setup margin; the repair now keeps
0.2 ns in hand (closure record of ``make signoff``). Building the same tree
before the clock tree instead was rejected: sign-off then missed setup by
0.434 ns on a bank 2 read.

The tree is held from hold and limit repair. Its removal margins are at
least 0.30 ns, and a later change of the clock tree is checked by sign-off's
removal check at the fast corner.
