Partition clock skew
====================

The partition signed off with 0.317 ns of clock skew at the slow corner
(closure_eco, commit f12bcb5), while the tree builder was bounded at 0.15 ns.
The arrival at every sink of that routed partition was measured with
sign-off's slow-corner parasitics and no derates (within 12 to 20 ps of
sign-off's own figures):

=================================== ====== ========= ========= ==========
sinks                               count  first     last      spread
=================================== ====== ========= ========= ==========
all registers                       4,340  1.585 ns  1.900 ns  0.315 ns
memory clock pins                   8      1.598 ns  1.639 ns  0.041 ns
registers behind no clock gate      665    1.585 ns  1.791 ns  0.206 ns
history memory, gated               292    1.603 ns  1.900 ns  0.296 ns
other gated registers               3,383  1.591 ns  1.770 ns  0.179 ns
registers 0 to 400 um from the root 563    1.593 ns  1.692 ns  0.099 ns
registers 800 to 1,200 um away      1,571  1.591 ns  1.900 ns  0.309 ns
=================================== ====== ========= ========= ==========

The last arrivals were the eight ``channel_addresses[1]`` registers
(1.900 ns), the 32 capture registers of bank 1 (1.813 ns) and the eight
``channel_addresses[0]`` registers (1.783 ns).

Cause
-----

Two faults gave the skew. First, the floorplan puts the history memory's
clock gates into the channel regions, while the scan swap leaves their
registers outside, 130 to 450 um away. These gates drove long wires with
0.25 to 0.32 ns of gate delay, and their branches came last. Without these
groups the spread would have been 0.207 ns. Other gates (the correlator's
``g_beat`` gates) also stood 100 to 240 um from their registers, because the
placer does not see clock nets. Second, the tree's root buffer landed in
channel A and upper branches ran straight north to south across the banks.
Over a bank only Metal5 is open, and it runs east to west, so these wires
detoured at global route. One such stage grew from 0.325 to 0.423 ns.

The skew helped bank 0's read path by accident: its capture registers were
clocked 0.16 ns after the memory's clock pin, because their gate stood in
channel A. The group that set the 0.317 ns did nothing useful. The
``channel_addresses[1]`` registers had 1.885 ns of setup slack into them and
4.4 to 5.3 ns out of them, and the late clock only cost hold on the scan
paths into them.

``report_clock_skew`` printed 1.17 ns, since it counts the clock gates' own
clock pins (``CTS-0927``), not the spread of the registers.

Fix
---

``flow/common/clock_tree.tcl`` now acts where a level's macros leave a
signal layer free above them, which holds in the partition and not at the
top. Before the tree is built, a clock gate more than 50 um from the centre
of its registers moves there, and leaves its region if that point lies
outside it (73 of 77 gates moved). The tree is estimated on Metal2 to Metal4,
the layers that the banks obstruct, so that its wires lead round the bank
column; the routing layers are restored after the tree. ``-max_skew 0.15``
stays: the builder reported that its routing reserve of 186 to 245 ps already
used the bound, and ``-sink_clustering_max_diameter 100`` gave 0.364 ns at
global route.

Results
-------

Before is the flow of commit f12bcb5 run again from its placed database,
after is the same placement with the new tree step; both were signed off
with ``--only slack,electrical``.

==================================== ================= =================
figure                               before            after
==================================== ================= =================
builder's latency and skew           1.44 to 1.62 ns,  1.35 to 1.48 ns,
                                     174 ps            134 ps
clock buffers                        953               832
hold buffers (tree and global route) 342               185
skew at global route, slow / fast    0.314 / 0.143 ns  0.219 / 0.093 ns
overflow at global route             4 tracks          1 track
sign-off skew, slow / typ / fast     0.317 / 0.173 /   0.144 / 0.089 /
                                     0.095 ns          0.080 ns
sign-off mean latency, slow          1.644 ns          1.465 ns
sign-off setup / hold                +0.038 / +0.098   +0.138 / +0.075
==================================== ================= =================

The memory clock pins now lead the capture registers by 0.04 to 0.10 ns,
a smaller help to the read paths than before. The new worst hold is the
write data into banks 3 and 1.

The result is sensitive to the threshold of the gate move:

=================================== ======================= ===============================
variant                             skew at global route    sign-off
=================================== ======================= ===============================
every gate moved                    0.244 ns                skew 0.243, setup +0.118
gates over 50 um moved (kept)       0.219 ns                skew 0.144, setup +0.138
gates over 100 um moved             0.296 ns                setup -0.037 (multiply-accumulate)
only the 10 channel gates moved     0.365 ns                not signed off
gates moved, tree layers unchanged  0.439 ns                not signed off
=================================== ======================= ===============================

At the top the same gate move improved clk_core's skew (0.097 to 0.077 ns)
but doubled clk_fabric's (0.081 to 0.155 ns) and cost 0.26 ns of setup at
global route, so the top keeps its gates where synthesis and placement put
them. The top's tree is unchanged by this step. The figures of the full run
are in the closure record of ``make signoff``.
