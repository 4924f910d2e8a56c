Top global route: the last track over, under the supply straps
==============================================================

In release 1.0 the top's incremental global route, after repair, left one
gcell edge one track over its adjusted capacity, and the detailed router
started from there (it finished with no markers). The congestion report
placed it in the strip, not in the plain channel as the closing note of
release 1.0 said:

::

    violation type: Vertical congestion
        srcs: net:_01182_ net:u_subarray_align.g_partition\[2\].line\[126\] ...
        comment: capacity:8 usage:9 congestion:1
        bbox = (1684.8000, 972.0000) - (1692.0000, 979.2000) on Layer -

With the partition's views rewritten on sign-off's extraction (view_check),
the top's layout moved and the edge moved with it, to
(1159.2, 1000.8)-(1166.4, 1008.0). Both gcells, and the other edges over
capacity after the first route, lie on the x positions of the top's
TopMetal1 supply straps (37.68 + 75 k um). Each strap takes a via stack down
to the Metal1 rails through Metal2 to Metal5 along its whole length, so its
gcell column has few upright tracks left, while the placer packs the
alignment line registers of the strip beneath it without regard to that.
Their wires run upright to the partitions' fe pins, and the incremental
route, which reroutes only the repaired nets and their neighbours, could not
move them all out of the column.

Fix
---

The top's floorplan now puts a placement blockage over every TopMetal1
strap, 1 um wider on each side, that holds cells beneath it to 30% of the
area. Placement and routing were judged at global route; both the 30% and a
full blockage were then routed to the end:

================================== ============== ============== ======== ==================
top, views on sign-off extraction  first route    incremental    markers  final setup / hold
================================== ============== ============== ======== ==================
no blockage                        9 edges        1 edge, 1      0        +0.436 / +0.077 ns
placement density 0.45             2 edges        2 edges        not run  not run
routability-driven placement       9 edges        1 edge, 1      not run  not run
straps held to 0%                  2 edges, 3     0              0        +0.302 / +0.059 ns
straps held to 30% (kept)          6 edges, 8     0              0        +0.413 / +0.078 ns
================================== ============== ============== ======== ==================

(slack of the flow's own extraction after detailed routing; the lower
placement density only moved the edges to other strap columns, and the
routability-driven placement changed nothing.)

With 30% the incremental route ends at zero overflow and the detailed
router starts from there. The full blockage cost 0.11 ns of setup and left
gaps in the rows under every strap, so 30% was kept.

Still open
----------

The first route, before repair, still ends 8 tracks over on 6 gcell edges
in the die's bottom gcell row at the mouth of the plain channel
(x 1505 to 1548 um), where the wires of the south-edge pins east of the
channel turn into it. The incremental route after repair clears them, and
the detailed route never sees them. The partition's global route has no
overflow.
