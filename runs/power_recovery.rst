Power recovery (release 1.4)
============================

Release 1.4 lowers the power of both levels by at least 10% at release 1.3's
function. This record holds release 1.3's power split, from which the changes
are chosen, and the second window and second run on which every change is
checked without being judged.

Baseline: release 1.3
---------------------

The figures are release 1.3's sign-off runs (commit 6ed62a4, run 13 of
runs/make_signoff.rst) at the typical corner: the partition over blocks 64
and 65 of its workload run (8,192 cycles) and the ECO top over the whole
workload run of the top's bench (21,807 cycles). ``make power-split
POWER_BUILD=DIR POWER_TOP=rx_core_eco`` read that run's build folder and
wrote the tables below unchanged.

Sign-off counts a bank read of duty d as d squared, so its macro figure holds
the four banks of a partition at 0.271 mW. The hand count of ``make
memory-power`` gives 1.811 mW (runs/memory_power.rst), and the power with it
replaces the one by the other:

================================ ====== ======
figure                           mW     share
================================ ====== ======
power                            22.949 100.0%
internal power                   15.160  66.1%
switching power                   7.781  33.9%
leakage power                     0.007   0.0%
clock power                       3.861  16.8%
sequential power                 11.882  51.8%
combinational power               6.934  30.2%
macro power                       0.271   1.2%
banks, hand count                 1.811
power with the banks' hand count 24.488
================================ ====== ======

======================================= ======= ======
figure                                  mW      share
======================================= ======= ======
power                                    98.795 100.0%
internal power                            4.060   4.1%
switching power                           2.939   3.0%
leakage power                             0.002   0.0%
clock power                               1.607   1.6%
sequential power                          3.297   3.3%
combinational power                       2.097   2.1%
macro power                              91.794  92.9%
4 partitions with the banks' hand count  97.951
own logic (power less macro)              7.001   7.1%
power with the banks' hand count        104.952
======================================= ======= ======

The top's macro figure is the four partitions at their own run's figure,
4 x 22.949 mW, and its own logic is the remaining 7.001 mW.

Cell classes
~~~~~~~~~~~~

Cells are classed by the names and masters of ``make cell-classes``. A clock
tree buffer whose input toggles at 99% or more of the clock's rate is
free-running, any other one stands behind a clock gate. Port buffers are the
repair's buffers on the ports (``input*``, ``output*``).

============================ ====== ====== ======
class                        cells  mW     share
============================ ====== ====== ======
flops                         4,340 11.882  51.8%
logic                        14,531  5.631  24.5%
clock buffers, free-running     229  2.930  12.8%
repair buffers                2,691  1.181   5.1%
clock buffers, behind a gate    699  0.729   3.2%
macros                            4  0.271   1.2%
clock gates                      77  0.202   0.9%
hold buffers                  1,104  0.104   0.5%
logic restructured by repair     25  0.014   0.1%
port buffers                     60  0.004   0.0%
reset and scan enable trees     669  0.000   0.0%
tie cells                     1,018  0.000   0.0%
instances, summed            25,447 22.949 100.0%
============================ ====== ====== ======

============================ ===== ===== =====
class                        cells mW    share
============================ ===== ===== =====
flops                        1,956 3.297  3.3%
repair buffers               1,491 1.592  1.6%
clock buffers, free-running     82 1.148  1.2%
clock buffers, behind a gate   312 0.412  0.4%
logic                        2,375 0.328  0.3%
hold buffers                   468 0.071  0.1%
other                          683 0.067  0.1%
clock gates                     17 0.048  0.0%
port buffers                   116 0.020  0.0%
logic restructured by repair   230 0.018  0.0%
reset and scan enable trees    267 0.000  0.0%
antenna diodes                 855 0.000  0.0%
tie cells                        2 0.000  0.0%
macros                           4 0.000  0.0%
instances, summed            8,858 7.001  7.1%
============================ ===== ===== =====

In the partition the flops take 11.88 mW, over half of the figure, and the
free-running clock buffers 2.93 mW against 0.73 mW for the 699 buffers behind
the 77 gates. At the top, the ECO's 683 cells (``eco_*``) fall under other,
and the partitions' power is sign-off's macro figure, not an instance's.

Units
~~~~~

A cell named in a unit (flops, clock gates, memories) counts for that unit.
Every other cell is followed forward through the combinational cells to the
flops, clock gates, memories and ports that it reaches, and its power is
shared evenly among the register groups found, so that a buffer on an
enable counts for the registers that it enables. Clock buffers are followed
the same way, to the flops and gates that they clock. At the top, partition
inputs are the cells that reach only the partitions' pins (the front-end
distribution buffers among them).

================== ========= ===================== ============= ===== =====
unit               own cells logic and buffers fed clock buffers mW    share
================== ========= ===================== ============= ===== =====
u_eigen_tracker        4.877                 2.826         1.015 8.719 38.0%
u_combiner             2.849                 2.317         1.094 6.260 27.3%
u_pilot_correlator     2.505                 1.479         0.762 4.745 20.7%
u_history_memory       1.103                 0.105         0.329 1.537  6.7%
u_despreader           0.470                 0.102         0.199 0.772  3.4%
u_lane_input           0.493                 0.071         0.207 0.770  3.4%
u_subarray_regs        0.058                 0.020         0.053 0.131  0.6%
ports                  0.000                 0.014         0.000 0.014  0.1%
================== ========= ===================== ============= ===== =====

================ ========= ===================== ============= ===== =====
unit             own cells logic and buffers fed clock buffers mW    share
================ ========= ===================== ============= ===== =====
u_subarray_align     1.857                 0.214         0.462 2.533  2.6%
partition inputs     0.000                 1.418         0.030 1.448  1.5%
u_timebase           0.701                 0.111         0.331 1.144  1.2%
u_pilot_codegen      0.343                 0.077         0.267 0.687  0.7%
u_final_sum          0.211                 0.230         0.121 0.562  0.6%
u_cdc_bridge         0.089                 0.005         0.147 0.241  0.2%
u_core_regs          0.061                 0.003         0.083 0.147  0.1%
u_ahb_slave          0.062                 0.004         0.077 0.143  0.1%
ports                0.000                 0.036         0.000 0.036  0.0%
u_core_reset         0.012                 0.000         0.022 0.034  0.0%
u_fabric_reset       0.009                 0.000         0.018 0.027  0.0%
unconnected          0.000                 0.000         0.000 0.000  0.0%
================ ========= ===================== ============= ===== =====

Register groups
~~~~~~~~~~~~~~~

A group is one register with its indices folded. Its power is the flops'
own, and the logic fed is the power shared to it by the units' rule above.
Clock duty is the share of its clock's cycles in which the flops' clock pin
pulses, from the CLK pin's toggle rate over the window, and Q changes is the
number of Q transitions a cycle, both averaged over the group's bits. The D
pin column is the share of the flops' power that their D pins take, at the
D pins' toggle rates and a fitted energy a toggle.

The energies come from a least-squares fit, with no constant term, of each
flop's internal power in ``power/instances.tsv`` on the toggle rates of its
CLK, D, SCD and Q pins, over every flop of one master. A pin whose energy
comes out negative is dropped and the fit repeated, since D and Q toggle
together on flops that are clocked every cycle. Q was dropped at both levels.
The 45 and 31 flops of ``sg13g2_sdfrbpq_2`` are too few for a fit and take
the energies of ``sg13g2_sdfrbpq_1``:

- subarray: sg13g2_sdfrbpq_1 (4,295 flops): CLK 18.5, D 39.3, SCD 19.1, Q 0.0 fJ a toggle, rms residual 8% of the mean
- subarray: sg13g2_sdfrbpq_2 (45 flops): too few to fit, energies of the largest master taken
- rx_core_eco: sg13g2_sdfrbpq_1 (1,925 flops): CLK 18.8, D 38.7, SCD 20.2, Q 0.0 fJ a toggle, rms residual 13% of the mean
- rx_core_eco: sg13g2_sdfrbpq_2 (31 flops): too few to fit, energies of the largest master taken

================================================ ===== ====== ============ ========== ========= =====
register group                                   bits  mW     logic fed mW clock duty Q changes D pin
================================================ ===== ====== ============ ========== ========= =====
u_eigen_tracker.accumulators[].stored_imag[]       608  0.812        0.102      0.016     0.006 82.5%
u_pilot_correlator.write_data[]                     64  0.808        0.284      1.000     0.499 21.1%
u_eigen_tracker.accumulators[].stored_real[]       608  0.777        0.096      0.016     0.006 89.3%
u_eigen_tracker.vectors[].stored[]                 512  0.757        0.243      0.000     0.000 93.7%
u_pilot_correlator.g_beat[].g_lane[].element_q[]   288  0.660        0.575      0.125     0.030 59.2%
u_pilot_correlator.g_beat[].g_lane[].element_i[]   288  0.631        0.583      0.125     0.030 61.8%
u_eigen_tracker.control_pipe[][]                    58  0.359        0.003      1.000     0.122 10.5%
u_combiner.product_iq[]                             32  0.329        0.408      1.000     0.540 28.0%
u_combiner.product_qi[]                             32  0.316        0.406      1.000     0.533 28.8%
u_lane_input.pin_data[]                             32  0.298        0.059      1.000     0.501 28.7%
u_combiner.product_qq[]                             32  0.295        0.395      1.000     0.455 26.4%
u_combiner.product_ii[]                             32  0.282        0.413      1.000     0.449 27.2%
u_combiner.ps_data[]                                42  0.249        0.030      1.000     0.063  5.6%
u_history_memory.banks[].captured_word[]           128  0.227        0.021      0.126     0.082 24.7%
u_despreader.despread_q[]                           18  0.217        0.053      1.000     0.498 22.1%
u_despreader.despread_i[]                           18  0.215        0.044      1.000     0.501 22.4%
u_history_memory.channels[].word[]                  64  0.210        0.053      0.252     0.127 34.2%
u_combiner.lane_sum_q[]                             21  0.203        0.144      1.000     0.506 28.0%
u_eigen_tracker.u_mac.result_imag[]                 38  0.185        0.177      0.508     0.206 22.6%
u_history_memory.lane_writes[].word[]               64  0.185        0.001      0.002     0.001 92.2%
u_combiner.frame_i[]                                21  0.185        0.070      1.000     0.405 24.6%
u_eigen_tracker.u_mac.result_real[]                 38  0.182        0.179      0.508     0.214 23.9%
u_combiner.frame_q[]                                21  0.177        0.081      1.000     0.396 25.0%
u_combiner.lane_sum_i[]                             21  0.173        0.156      1.000     0.358 23.2%
u_combiner.digit_negative[]                         16  0.166        0.050      1.000     0.500 25.8%
all 105 groups                                   4,340 11.882        6.854                      40.3%
================================================ ===== ====== ============ ========== ========= =====

========================================= ===== ===== ============ ========== ========= =====
register group                            bits  mW    logic fed mW clock duty Q changes D pin
========================================= ===== ===== ============ ========== ========= =====
u_subarray_align.g_partition[].line[]     1,176 1.543        0.028      0.125     0.062 24.9%
u_subarray_align.g_partition[].captured[]   168 0.286        0.173      0.125     0.062 38.2%
u_pilot_codegen.code[]                       40 0.205        0.027      1.000     0.059  6.1%
u_timebase.code_phase[]                      12 0.117        0.029      1.000     0.499 27.1%
u_pilot_codegen.pilot_beat[]                 12 0.114        0.049      1.000     0.582 32.3%
u_timebase.moves[]                           16 0.098        0.000      1.000     0.000  0.0%
u_timebase.blocks[]                          16 0.089        0.000      1.000     0.000  0.0%
u_timebase.phase[]                           13 0.078        0.005      1.000     0.154 13.5%
u_timebase.remaining[]                       13 0.076        0.007      1.000     0.154 13.8%
u_timebase.out_phase[]                       12 0.074        0.005      1.000     0.166 14.2%
all 68 groups                             1,956 3.297        0.624                      21.6%
========================================= ===== ===== ============ ========== ========= =====

The D pins take 40% of the partition's flop power (4.79 mW). Most of it is
in registers whose clock is stopped for most of the window while their D
input toggles: the tracker's accumulators (clock duty 0.016) and vectors
(0.000) and the history write words (0.002) spend 82 to 94% of their power
in the D pin. At the top, 1,176 bits of alignment delay lines take 1.54 mW at
a clock duty of 0.125 (one load a frame).

Second window and second run
----------------------------

The partition's workload run ends about 1,000 cycles into block 66, after
the bench's last check, so the window that follows the measured one (blocks
66 and 67) is not in the run: ``make power-second-probe`` asks for it and
fails with ``WINDOW incomplete, the run ended at 1995428.376 ns before
2048046.640 ns``. The second window is therefore the two blocks before the
measured one, blocks 62 and 63, of the same length. Their tracker passes read
62 and 63 written blocks instead of 64. The top's second run is
``+test=workload +blocks=8``. It drives the same steady stream as the
workload (pilot on all four ports, a strobe every block) for 8 blocks instead
of 5, so the reset and the lock take a smaller share of it, and its bench
checks pass on the routed core.

``make power-second`` simulates the routed netlists of release 1.3 under the
locked benches, with the partition's routed netlist inside each partition of
the top, and dumps each window's activity. OpenSTA then reads the typical
Liberty, the netlist, sign-off's typical SPEF, the level's functional and
driver constraints and the window's VCD, and reports the power. The top's
partitions are their typical timing views, which carry no power, so the top's
figure is its own logic. The same script on sign-off's own window and run
calibrates it: the last column scales each figure by sign-off's figure over
the script's on that window, and the core adds four partitions. ``make
power-second`` wrote the table:

============================================================= ====== ========== ============= ===== ====== =========== ===================
window                                                        cycles sequential combinational clock mW     sign-off mW at sign-off's scale
============================================================= ====== ========== ============= ===== ====== =========== ===================
partition, workload run, blocks 64 and 65 (sign-off's window)  8,192     11.815         6.850 3.861 22.779      22.949              22.949
partition, workload run, blocks 62 and 63                      8,192     11.738         6.875 3.848 22.703                          22.871
top's own logic, workload run (5 blocks)                      21,807      3.191         1.927 1.608  6.726       7.001               7.001
top's own logic, workload run of 8 blocks                     34,094      3.190         1.926 1.607  6.724                           6.999
core, top's own logic and 4 partitions                                                                          98.795              98.795
core on the second window and run                                                                                                   98.485
============================================================= ====== ========== ============= ===== ====== =========== ===================

The script is 0.74% under sign-off on the partition's window and 3.9% under
it on the top's own logic. A session on the same files that set sign-off's
own pin activity (``activity/activity.tcl``, ports left out) in place of the
VCD gave 22.85 mW and 6.72 mW, so the simulated activity agrees with
sign-off's and the difference lies in the set-up of the power step. The
second window gives 0.34% less than the measured one and the second run
0.03% less than the workload. A saving that shows on them as well does not
come from the measured window alone.

Changes
-------

Each change follows the split above, the largest class first: the flops'
D pins and clock pins in the partition, then the alignment lines at the top.
The expected saving of each was worked out from the baseline tables before
its first run. The measured figures are the release run's register groups
and units against the baseline (tables below).

=== ===== ============================================================ ======== ========= ========
#   level change                                                       class    expected  measured
=== ===== ============================================================ ======== ========= ========
1   part. correlator: each beat's adders see zero outside their beat   D, logic 1.5 mW    1.40 mW
2   part. tracker: results that no accumulator takes are held off the  D        0.6 mW    0.68 mW
          accumulators' inputs
3   part. history write data, element and slot load only in a block's  clock    1.0 mW    1.35 mW
          first frame, behind a gate, with the sum select held between
          writes
4   part. written and dropped counts, held block state, shadow weight  clock    0.55 mW   0.46 mW
          and element, ps register behind clock gates
5   top   alignment: capture, first line stage and a ring of six       clock    1.0 to    0.73 mW
          entries, one written a frame, per-partition gates                     1.3 mW
6   top   pilot code registers, block and move counters behind gates   clock    0.35 mW   0.34 mW
=== ===== ============================================================ ======== ========= ========

The measured figure of a change is its registers' power and the logic that
they are fed, release 1.3 against release 1.4 (run 15; tables below): the
element sums 1.291 to 0.543 mW and their adders 1.158 to 0.508 mW; the
accumulators 1.589 to 0.952 mW and their inputs' logic 0.198 to 0.151 mW;
the write data, element and slot and the lane write words 1.092 to 0.018 mW
and the select 0.284 mW to nearly nothing; the counts and held state 0.258
to 0.001 mW, the shadow weight and element 0.111 to 0.028 mW and the ps
register 0.249 to 0.133 mW; the line, capture and select registers 1.829 to
1.095 mW; the code registers 0.205 to 0.049 mW and the counters 0.187 mW to
nothing. The partition's free-running clock buffers fell from 2.930 to 2.074
mW as well, since fewer registers hang on the ungated tree.

Causes, from the baseline:

#. The 32 element adders of the eight beats all take each despread sample,
   so the 576 sum registers' D pins toggle every cycle while their clocks
   run one cycle in eight (1.29 mW in the registers, 1.16 mW of adders
   fed). A zero operand outside the beat holds each sum still. The
   isolation costs 288 gates.
#. Projection results and all but the last combine result reach the 1,216
   accumulator D pins, which no clock takes then (1.40 mW of D-pin power).
   About half the results are projections.
#. The 78 history write registers are clocked every cycle (0.81 mW for the
   write data alone) but read only after a write in a block's first frame,
   and their select changes every cycle, so their outputs and the lane
   write words' D pins (92% of that group's power) move all the time.
#. These registers load once a block, once a write-back or once a frame
   through an enable multiplexer while their clock runs every cycle
   (about 5.7 uW a bit at a Q change rate of zero).
#. The seven-deep line moves 1,176 bits every frame (1.54 mW, clock duty
   0.125). A ring writes one entry a frame, so each entry's clock runs one
   frame in six.
#. The 40 code bits shift once a frame and the 32 counter bits count once
   a block, both clocked every cycle.

The tracker's vector registers (0.757 mW, 94% of it on their D pins) were a
candidate too, but the hold on their inputs was dropped after three
attempts on timing (below). The accumulator read's choice is registered
with the state (one flop), which takes the state decode off the read and
shifter path; it saves no power.

Failing attempts
~~~~~~~~~~~~~~~~

=========================================================== ================== ===================================================================================
attempt                                                     figure             cause
=========================================================== ================== ===================================================================================
vectors: shifter input held outside its three uses          setup -0.179 ns    the write step's block-phase compare on the shifter's path
vectors: shifter input held by the state alone              setup -0.106 ns    one gate more on the accumulator read and shifter, which feed the shadow weight too
vectors: vector input held by the state                     setup -0.040 ns    the same path, after the read choice was registered; dropped
write select held by the write condition                    setup +0.027 ns    the dropped-block flag on the write data's path; the first frame alone holds it now
alignment: ring of eight from the pins, gates shared        hold cells 1,566   scan links across seven gated branches (441 before)
alignment: capture and a ring of seven, gates shared        top cells 9,289    hold padding between gated branches, and the capture register at nine loads
alignment: per-partition gates                              top cells 9,073    the capture register's fanout of nine
alignment: ring of eight from the pins, per-partition gates 6.01 mW, -0.188 ns eight loads on each partition pin
tie cells shared in synthesis                               no change          layout gives every tied bank pin its own tie cell again (RSZ-9912)
=========================================================== ================== ===================================================================================

Flow changes that the power changes needed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's final setup slack read 0.1 to 0.27 ns more than sign-off's on
the tracker's accumulator read and shifter, where weak cells drive large
loads, so the partition's sign-off setup moved between -0.04 and +0.13 ns
from layout to layout. The routed repair stage now repairs setup on the
extracted wires at both levels, aiming for 0.45 ns with the output paths
left out (their budgets read up to 0.2 ns tighter there than at sign-off,
and the repair stopped at the worst of them). The scan chains keep flops of
one clock gate together within 40 um stretches of the walk, since a link
between two gated branches needs hold padding for their skew. The hold
margins are those of runs/hold_margins.rst for the partition (0.06 ns); the
top's own paths take the same 0.06 ns, and the dm inputs a flow-only
minimum input delay of -0.04 ns, so that dm_code_phase keeps the 0.10 ns
that flat timing needs there (top hold cells 508 to 251).

Release 1.4 against release 1.3
-------------------------------

The release 1.4 figures are those of the record run (run 15 of
runs/make_signoff.rst, commit 4af060f), which the release run rebuilt
byte for byte; ``make power-split``, ``make power-second`` and ``make
cell-classes`` wrote them on that build. Both levels fall by 21% on sign-off's
figure and by 19.7% with the banks' hand count, against the target of 10%.

================================ ====== ====== ======
figure                           1.3 mW 1.4 mW change
================================ ====== ====== ======
power                            22.949 18.137 -21.0%
internal power                    15.16 11.907
switching power                   7.781  6.224
leakage power                     0.007  0.007
clock power                       3.861  3.054 -20.9%
sequential power                 11.882  8.946 -24.7%
combinational power               6.934  5.865 -15.4%
macro power                       0.271  0.272
banks, hand count                 1.811  1.811
power with the banks' hand count 24.488 19.675 -19.7%
================================ ====== ====== ======

================================ ======= ====== ======
figure                            1.3 mW 1.4 mW change
================================ ======= ====== ======
power                             98.795 78.073 -21.0%
clock power                        1.607  1.271
sequential power                   3.297   2.23
combinational power                2.097  2.023
macro power (4 partitions)        91.794 72.548
own logic                          7.001  5.525 -21.1%
power with the banks' hand count 104.952 84.227 -19.7%
================================ ======= ====== ======

By cell class (partition, then top):

============================ ========= ====== ========= ======
class                        1.3 cells 1.3 mW 1.4 cells 1.4 mW
============================ ========= ====== ========= ======
flops                            4,340 11.882     4,341  8.946
logic                           14,531  5.631    14,594  4.695
clock buffers, free-running        229  2.930       135  2.074
repair buffers                   2,691  1.181     2,715  1.076
clock buffers, behind a gate       699  0.729       712  0.768
clock gates                         77  0.202        82  0.212
hold buffers                     1,104  0.104       283  0.070
tie cells                        1,018  0.000     1,018  0.000
============================ ========= ====== ========= ======

============================ ========= ====== ========= ======
class                        1.3 cells 1.3 mW 1.4 cells 1.4 mW
============================ ========= ====== ========= ======
flops                            1,956  3.297     1,971  2.230
repair buffers                   1,491  1.592     1,489  1.557
clock buffers, free-running         82  1.148        64  0.981
logic                            2,375  0.328     3,238  0.384
clock buffers, behind a gate       312  0.412       371  0.170
clock gates                         17  0.048        47  0.120
hold buffers                       468  0.071       193  0.061
antenna diodes                     855  0.000       532  0.000
other (ECO cells)                  683  0.067         0
============================ ========= ====== ========= ======

By unit:

================== ====== ======
unit               1.3 mW 1.4 mW
================== ====== ======
u_eigen_tracker     8.719  7.799
u_combiner          6.260  5.944
u_pilot_correlator  4.745  1.478
u_history_memory    1.537  1.306
u_despreader        0.772  0.721
u_lane_input        0.770  0.764
u_subarray_regs     0.131  0.114
================== ====== ======

================ ====== ======
unit             1.3 mW 1.4 mW
================ ====== ======
u_subarray_align  2.533  1.803
partition inputs  1.448  1.377
u_timebase        1.144  0.875
u_pilot_codegen   0.687  0.403
u_final_sum       0.562  0.545
u_cdc_bridge      0.241  0.225
================ ====== ======

The second window and the second run, on which no change was judged, fall
by the same share, so the saving does not come from the measured window
(values at sign-off's scale, as in the baseline):

=============================================== ====== ====== ======
window                                          1.3 mW 1.4 mW change
=============================================== ====== ====== ======
partition, blocks 64 and 65 (sign-off's window) 22.949 18.137 -21.0%
partition, blocks 62 and 63                     22.871 18.094 -20.9%
top's own logic, workload run                    7.001  5.525 -21.1%
top's own logic, 8-block run                     6.999  5.524 -21.1%
core, measured window and run                   98.795 78.073 -21.0%
core, second window and run                     98.485 77.899 -20.9%
=============================================== ====== ====== ======

Placed cells without fill stay under release 1.3's at both levels. The
partition gains 253 synthesized cells (288 isolation gates less the enable
multiplexers that the clock gates replaced) and loses 821 hold buffers to
the lower hold margin; the top's diodes fall from 855 to 532 once the
partition inputs are left to the router's repair.

======== =============== ========== =============== ========== ============
level    1.3 synthesized 1.3 placed 1.4 synthesized 1.4 placed limit placed
======== =============== ========== =============== ========== ============
subarray          19,694     25,443          19,947     24,683       25,443
rx_core            5,362      8,854           5,399      8,330        8,854
======== =============== ========== =============== ========== ============

Not checked
-----------

The top's second run counts the partitions at the second window's figure,
not at their power under the top's bench, which the script does not
measure. The cause of the top's 3.9% below sign-off was not found. The split
reads sign-off's instance power, so it inherits the banks' d-squared count,
which the hand count corrects only in the totals. The D pin shares rest on
the fit, whose residual is 8% of a flop's mean internal power in the
partition and 13% at the top.
