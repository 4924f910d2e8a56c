Partition views on sign-off's extraction, and their check against flat timing
==============================================================================

Release 1.0 wrote the Liberty views of both levels on the layout flow's own
extraction, while sign-off, and the SPEF files of the hand-off, read the kit's
extraction rules with the capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one. Timing through those views was kinder than sign-off,
and no shift-mode view was written.

Fix
---

Each routed level is now extracted by sign-off itself, in a run of its own
(``signoff run ... --only parasitics --out build/signoff/LEVEL.rc``), and
every view is written on that extraction, one corner and one mode a session,
from the mode's constraints without driving cells: ``LEVEL_CORNER.lib`` in
func mode and ``LEVEL_shift_CORNER.lib`` in shift mode, at slow, typical and
fast. The top's views are written on the partition's views of the same
corner and mode. The top's layout, which is floorplanned, placed and
repaired on the partition's func views, was rebuilt on the new ones.
``make handoff`` refuses views whose extraction differs from that of the
level's whole sign-off run (the two SPEF files must agree but for their
date line).

The check
---------

``make view-check`` (in ``make signoff``) times the top twice at the slow
and the fast corner in both modes, on sign-off's parasitics of both levels:
flat, with both routed netlists, and with the partition replaced by its view
of that corner and mode. For every boundary pin of the four partitions it
compares:

- at an input (fe, pilot, cfg, scan, reset): the setup and hold slack of the
  worst path through the pin, which ends inside the partition;
- at an output (ps, cfg read data, scan out): the latest and earliest arrival
  at the top's cells that the pin drives.

The first trial compared slacks on both sides and showed up to 0.14 ns on
the fe and scan inputs at the slow corner and 0.10 ns on ``scan_out``, none
of it from the views. The top's port constraints take their reference
register among the registers that a port reaches, and these are a
partition's registers in flat timing but the top's own with the views; on the
new top layout they are 0.14 ns apart. In shift mode the reset port's bound
(``set_max_delay -ignore_clock_latency``) leaves out the partition's clock
latency in flat timing but not in a view, which folds that latency into its
arcs (1.18 ns apart at the slow corner). The check therefore times the
ports that reach the partitions from the clock edge itself, without that
bound, and compares arrivals rather than slacks at the outputs. What it
measures is then the view alone.

Results
-------

Layouts of this record's commit, 1,152 figures a run:

=============================== ========== ========== ========== ==========
worst difference, views - flat  func slow  func fast  shift slow shift fast
=============================== ========== ========== ========== ==========
views on sign-off's extraction  0.0036 ns  0.0022 ns  0.0036 ns  0.0021 ns
view on the flow's extraction   0.178 ns   not run    not run    not run
=============================== ========== ========== ========== ==========

The largest difference with the right views is 3.6 ps, on the late arrival
of ``cfg_rdata[16]``. ``make view-probe`` writes the slow func view on the
flow's own extraction and must see the check fail. It did, on every group
but the reset's hold:

::

    view check: probe func slow_1p08V_125C fe in    setup worst -0.0759 ns at g_partition[0].u_subarray/fe_data[14] (over)
    view check: probe func slow_1p08V_125C ps out   late  worst -0.0955 ns at g_partition[2].u_subarray/ps_data[33] (over)
    view check: probe func slow_1p08V_125C scan     late  worst -0.1779 ns at g_partition[0].u_subarray/scan_out[2] (over)
    view check: probe func slow_1p08V_125C 1152 figures compared, worst difference 0.1779 ns, bound 0.025 ns

The bound is 25 ps. It is seven times the error of a view on the right
parasitics, which comes from the view's tables and the slew at the pin, and
a third of the smallest shift (75 ps) that the wrong extraction gives any
group. It is also a quarter of the 0.1 ns that the flow keeps as setup
repair margin, so a view within it cannot hide a miss at the top behind the
margin that the flow keeps.

The same comparison counts the effect of the port reference in the top's
sign-off: the fe ports' registers inside the partitions see their clock
0.031 to 0.179 ns before the mean of the top's own registers at the slow
corner (flat timing), so the fe budget that the top signs off is up to that
much looser than the flat design. Flat timing meets with the real
reference.

Not checked: the typical corner (views are written, not compared); the
top's own views, which no higher level times here; sign-off times the top's
shift mode through the partition's func views, because a macro takes one
view a corner.
