Routing keep-out over the partitions
====================================

The partition's abstract grows its shapes only by 3 um, to keep the top's
route check short, and leaves gaps between them. In the closure_eco layout
of the top (commit f12bcb5) the router ran about 61 mm of Metal5, 39 mm of
Metal4 and 14 mm of Metal3 more than 20 um inside partitions 0 and 2, mostly
scan and AHB-Lite nets from the south edge, beside the partition's own nets.
The layout was clean in DRC and LVS, but neither level's extraction holds the
coupling between those wires and the partition's, and the floorplan
description said the top crosses a partition only on TopMetal1.

Fix
---

The top's floorplan places an obstruction on Metal1 to Metal5 over each
partition, all but a ring of 3 um at its edge that keeps the pins open, and
the layout check fails a top whose partitions are open on any of these
layers. On the closure_eco layout it failed, as it should:

::

    FAIL  rx_core final: g_partition\[0\].u_subarray closed to the top's wires on Metal1 to Metal5 (open: Metal1 Metal2 Metal3 Metal4 Metal5)

The top's own abstract, which chip integration reads, is now a full keep-out
of every layer (``write_abstract_lef -bloat_occupied_layers``).

Port buffers
------------

With the keep-out, the top missed setup on the scan outputs of partition 3's
chains (run 2 of the closure record):

::

    -0.465 clk_core g_partition[3].u_subarray scan_out[35]

The scan and AHB-Lite pins stand on the south edge under partitions 0 and 2,
where no row is. ``buffer_ports`` put their buffers in the nearest rows, at
the foot of the plain channel, and their wires then ran along the die's edge,
up to 362 um on the narrow ring for ``scan_out[38]``, behind a ``buf_1`` of
2.465 ns. ``flow/rx_core/port_buffers.tcl`` now moves each such buffer into
the strip's first row straight above its pin, so that its wire crosses the
partition upright on TopMetal1, and gives an output's buffer a ``buf_4``,
since sign-off read 309.5 and 304.8 fF on two ``buf_1`` in run 3 against
their 300 fF limit.

=========================================== ============= =============
top, end of the flow                        setup         hold
=========================================== ============= =============
closure_eco layout, no keep-out             +0.487 ns     +0.121 ns
keep-out, buffers at the channel's foot     -0.844 ns     +0.123 ns
keep-out, buffers above their pins          +0.365 ns     +0.080 ns
keep-out, output buffers ``buf_4``          +0.563 ns     +0.085 ns
=========================================== ============= =============

The last three rows were built on the same partition in a scratch tree; the
sign-off figures of the release run are in the closure record.
