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

Not checked
-----------

The top's second run counts the partitions at the second window's figure,
not at their power under the top's bench, which the script does not
measure. The cause of the top's 3.9% below sign-off was not found. The split
reads sign-off's instance power, so it inherits the banks' d-squared count,
which the hand count corrects only in the totals. The D pin shares rest on
the fit, whose residual is 8% of a flop's mean internal power in the
partition and 13% at the top.
