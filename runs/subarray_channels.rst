Partition pin channels at global route
======================================

The pin channels must leave the partition's global route without overflow on
Metal3 and Metal5. Each run below placed the partition with the floorplan of
the floorplan description (80 um channels, banks 0 and 2 on channel A, banks 1
and 3 on channel B) and routed it globally with ``flow/subarray/global_route.tcl``
(Metal2 to Metal5, capacity reduced by 0.3 on Metal2, 0.2 on Metal3 and 0.15
above, the clock left out until it has a tree). Overflow in a channel counts the
router's congestion markers inside the box between two facing pin edges;
horizontal markers are on Metal3 and Metal5. All figures of the table were
taken with that script. Slack is at the slow corner with 5% OCV and ideal
clocks, after placement.

Runs
----

============================= ========== ======== ========== ========== ===========
run                           WNS (ns)   TNS (ns) channels,  channels,  whole die,
                                                  M3 and M5  M2 and M4  tracks over
============================= ========== ======== ========== ========== ===========
1, no channel rule            -0.714     -15.95   160        11         602
2, partial blockage (35%)     -0.090     -0.47    2,020      375        13,030
3, routability-driven         -4.008     -123.93  837        9          1,266
4, channel regions            +0.365     0.00     0          0          0
5, regions without the banks  -0.581     -9.73    2,073      333        11,217
final, second netlist         +0.506     0.00     0          0          0
third netlist (10 chains)     +0.279     0.00     0          0          0
============================= ========== ======== ========== ========== ===========

Runs 1 and 2 used the first netlist (4,272 flops), runs 3 to 5 and the next
row the second (4,273 flops), and the last row the third, with 10 scan chains
(4,340 flops). Runs 1 to 4 were built on the kit's technology LEF, the later
ones on the platform's. The congestion map after the fix is of the last row.

Run 1. The congestion was at channel A's mouth and along the 7.7 um margin west
of the macro column. The markers there named the channel select registers
(``u_history_memory.channels[0].word``), the lane write registers and the
tracker's multiply-accumulate. The placer had put channel A's select registers
at the west end of channel A, the final select in channel B, and a lane's write
register in the channel of the other lane, so their nets went round the banks
by the west margin. It had also pulled the tracker into channel A. The placer
weighs wires by their bounding boxes and cannot see that no wire crosses a bank
below Metal5. The router counted 602 tracks over capacity on 282 gcell edges.

::

    global route: channel overflow 160 tracks on Metal3 and Metal5, 11 on Metal2 and Metal4

Run 2. A placement blockage of 35% density over each channel acted as a full
blockage: the channels stayed empty, the capture registers moved away from
their pins and the wire length grew by 36%. Rejected.

Run 3. Routability-driven placement spread the cells but left the registers
in the wrong channels; it lost 4 ns of slack. Rejected.

Run 4. Each channel's capture, write and row registers are held in their own
channel by an inclusive region, and the select registers by a region at the
mouth, 60 um to either side of the column's edge. The final select then lands
between the two mouths. This is the rule of ``flow/subarray/floorplan.tcl``.

Run 5. The same rule with the banks taken out of their channels' regions, which
looked tidier, gave the overflow back (2,073 tracks in the channels) and lost
1.1 ns. The banks stay members of their own channel's region. The placer's
result is sensitive to this membership, and why it is was not found.

::

    global route: channel overflow 0 tracks on Metal3 and Metal5, 0 on Metal2 and Metal4

Congestion maps
---------------

The maps are the open global router's estimate on the placed DEF with the
same layers and capacities (``make pictures``, view ``congestion``), before
and after the channel rule: ``subarray_channels_congestion_before.png`` (run 1)
and ``subarray_channels_congestion.png`` (final run). The banks show full,
since no layer below Metal5 crosses them.

Not checked
-----------

The clock net was left out of the global route, because it has no tree yet.
Detailed routing of the channels has not been run, and the route will change
once the tree and hold repair are in.
