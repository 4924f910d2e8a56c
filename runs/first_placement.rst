First placement of both levels
==============================

Both levels were floorplanned and placed with
``make place global-route pictures layout-check``. The partition was placed
first; the top was floorplanned and placed on the partition's abstract
(``build/subarray/subarray.lef``) and on timing views written from the placed
partition at each corner (``build/subarray/subarray_*.lib``). Slack is at the
slow corner with 5% OCV, the functional constraints and ideal clocks, with wires
estimated from placement.

Results
-------

The figures are of the third synthesis, with 10 scan chains in the partition
(4,340 flops). Timing and area are read in a fresh session from the placed
database (``make`` target ``build/NAME/reports/summary.txt``).

========================= ============ ============
figure                    subarray     rx_core
========================= ============ ============
worst setup slack         +0.279 ns    +0.023 ns
total negative slack      0            0
worst hold slack          -0.432 ns    +0.425 ns
starting utilization      53.0%        16.8% (strip and channel)
placed utilization        57.0%        18.9%
cells placed              23,490       7,226
standard-cell area        463,351 um2  174,560 um2
slew, load, fanout misses 0            0
channel overflow          0            not run
========================= ============ ============

The target of -0.37 ns placed setup slack holds at both levels. The hold
figure is before the clock tree and before any hold repair.

Worst paths
-----------

Partition:

======== =========================================== =====================================
slack    from                                        to
======== =========================================== =====================================
+0.279   ``rst_n`` (recovery)                        ``u_history_memory.lane_writes[0].word[7]``
                                                     and correlator sums
+0.433   ``u_despreader.first_frame``                ``u_pilot_correlator.g_beat[4].g_lane[0].element_i[17]``
======== =========================================== =====================================

Top:

======== =========================================== =====================================
slack    from                                        to
======== =========================================== =====================================
+0.023   partition 1, ``scan_out[0]``                port ``scan_out[10]``
+0.12    port ``scan_in[34]``                        partition 3, ``scan_in[4]``
+0.89    ``u_subarray_align`` select                 ``u_final_sum.pair_q[1][20]``
+1.01    port ``ahb_hready``                         ``u_ahb_slave.address[0]``
======== =========================================== =====================================

The top's worst endpoints are the partitions' scan pins in functional mode,
which the constraints give half a cycle on each side of the top's wire and
buffers. The first placement, on the first netlist and without the channel
rule, had the tracker's multiply-accumulate at -0.714 ns
(``u_eigen_tracker.u_mac.operand_a_real[8]`` to ``product_real_imag[26]``) and the
reset's recovery to the tracker's operand registers at -0.624 ns. Both come
back if the tracker is pulled into a pin channel.

Figures placed in the place session itself differed from a fresh session on
the same database (rx_core -0.888 ns against +0.023 ns, with no failing path
in that session's own path report), so the reports are written in a session
of their own.

Changes that these runs decided
-------------------------------

- The first top placement put every chain's pins below partition 0. The scan
  pins of partitions 2 and 3 then crossed the whole south edge, and
  ``scan_in[19]`` to partition 2 missed by 0.255 ns. The pins of each
  partition's chains now stand below its own column, and the top's chains and
  the AHB-Lite port share the east half (-0.255 ns to +0.208 ns on the second
  netlist).
- The sign-off command reads the platform's technology LEF, whose top via
  rules are named otherwise than the kit's. The first placed DEF failed to
  load there (ODB-0167 on ``viaTop1Array``, a rule that the platform's LEF
  lacks), so the layout is built on the platform's LEF, with its TopMetal1
  pitch of 2.28 um.
- A first repair before detailed placement left 44 slew misses on SRAM inputs,
  driven through buffers that the placer had put beyond a bank. Repair now
  follows detailed placement, and none are left.
- Metal5 straps stand only over the banks. Straps in the cell area left rails
  between them without a via up (PDN-0179), and the pin channels need Metal5
  for signals.

Early sign-off
--------------

``signoff run signoff/NAME.toml --early build/NAME/placed.def`` on each level:

- rx_core: SIGNOFF PARTIAL, with lock, sdc, constrained and exceptions passing.
- subarray: sdc fails on two items, because no ``[[timing.port]]`` in the
  partition's configuration gives budgets for the scan pins in functional mode
  (3.676 ns each way in the constraints). Lock, constrained and exceptions pass.

Scan
----

On the second netlist the partition had 4,273 flops on 8 chains, 534 or 535 a
chain, over the limit of 500, and ``make layout-check`` failed on every chain.
The third netlist has 10 chains; its chains hold 434 flops each and the check
passes on both levels. The top's five core chains hold 371 to 372 flops and its
fabric chain 97.

::

    floorplan check: subarray floorplan passed
    floorplan check: subarray placed passed
    floorplan check: rx_core floorplan passed
    floorplan check: rx_core placed passed

Not checked
-----------

No clock tree, hold repair or detailed routing was run, so the slack is with
ideal clocks. The top was timed through views of the placed partition, not of
a routed one. The partition's abstract is written from placement, so its
obstructions cover only the shapes that exist then; the top's own routing
over the partitions has not been tried. Equivalence of ``build/*/placed.v`` with
the RTL was not run.
