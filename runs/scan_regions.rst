Channel regions through the scan swap
=====================================

The floorplan holds each pin channel's registers in a region between its two
banks, but the scan swap rebuilds every flop as its scan twin, and a new
instance belongs to no region. The lane write registers therefore stood in
the rows above bank 0, their nets crossed a bank on Metal5, and the first
full pass failed sign-off on one of them (303.7 fF against 300 fF). The
capacitance ECO of the closure_eco run buffered nine such nets. An earlier
swap that kept the membership cost 0.45 ns of setup and raised the overflow.

Trials
------

Each trial ran from the floorplan to global route of the partition (about a
minute), on the synthesized netlist of commit f12bcb5.

=================================== =========== ========== =========== ===================================
trial                               setup at    overflow   tree skew   finding
                                    global      (tracks)
                                    route
=================================== =========== ========== =========== ===================================
baseline (closure_eco)              +0.214 ns   4          174 ps      write registers above bank 0
1, membership carried               -0.090 ns   118        616 ps      cells serving channel A pushed to
                                                                       the rows above bank 0
2, write and address registers at   +0.096 ns   0          \           reset tree still crosses bank 0
the mouth, loads' cells join
3, reset and scan enable buffer at  -0.366 ns   \          \           repair chained 16 buffers of one
each mouth                          (tree)                             or two loads along the channel
5, trees of eight by position       +0.175 ns   0          661 ps      tree leaves kept out of the
                                                                       regions, detoured 600 um
6, a lane left open in each channel \           \          87 ps       placer filled 51% of the lane,
                                                                       hold -0.582 ns after the tree
7, lane kept free until placement   +0.088 ns   0          166 ps      kept
ends
=================================== =========== ========== =========== ===================================

Trial 1 reproduced the earlier attempt. The congestion sat in the 7.7 um
margin west of bank 0 and along its east edge, and every net there joined a
channel register to a cell in the first row above bank 0: unnamed select
logic, scan enable and reset buffers, the tree's leaf buffers and the
correlator's write data registers. The placer and repair estimate wires
straight through a bank, and a region keeps non-members out, so a cell that
serves channel A went to the nearest free row, above bank 0. That was the
cause of the setup loss and the overflow, not the membership itself.

Fix
---

- ``swap_scan_flops`` adds each scan twin to its flop's region.
- The write registers (``lane_writes``) and read address registers
  (``channel_addresses``) stand in the mouth regions with the channel
  selects, and the capture rows stay along the bank pins, so that every wire
  into a channel enters at its mouth.
- Cells whose loads all stand in one region join it (157 at the floorplan,
  442 repair buffers after placement).
- Each channel gets a buffer for ``rst_n`` and one for ``scan_en`` at its
  mouth, with trees of eight loads by position under them, before the
  timing-driven placement.
- Each region leaves a lane of four rows along the middle of its channel,
  held by a placement blockage until placement ends, for the clock tree and
  hold buffers.

Results
-------

Baseline and fix were built from the same netlist and signed off with
``--only slack,electrical``:

======================================= ================ ================
figure                                  baseline         fix
======================================= ================ ================
setup at global route, before repair    -0.079 ns        +0.047 ns
overflow at global route, M2/M3/M4/M5   2 / 0 / 2 / 0    0 / 0 / 0 / 0
global route wire length                1,872,393 um     1,764,368 um
nets over 2 x HPWL + 100 um             63 (70 mm)       3 (1.2 mm)
longest lane write word net             2,178 um, 256 fF 576 um, 53 fF
largest lane write wire at sign-off     260.6 fF         97.4 fF
capacitance ECO                         9 buffers        1 buffer
sign-off setup, slow                    +0.038 ns        +0.167 ns
sign-off hold, fast                     +0.098 ns        +0.064 ns
standard-cell area                      484,555 um2      482,796 um2
======================================= ================ ================

Read paths gained most: memory read to capture row from +0.311 to +0.714 ns
at global route, and capture row to channel select from +2.68 to +4.93 ns.
The worst sign-off setup path became ``fe_valid`` into
``u_lane_input.beat_accepted[3]``. Hold at the memories' write data pins fell
to +0.064 ns, because the write registers now stand at the mouth; the ECO
stage now also repairs hold on the routed wires (closure record).

The walk that holds memory drivers in their channels
(``hold_macro_drivers``) also followed each bank's clock pin back through the
tree and moved the tree's root and first branches into channel A after hold
repair. Clock nets are now left out of that walk.

ECO margin
----------

The ECO's capacitance margin was derived from both layouts by comparing the
flow's extraction with sign-off's slow-corner extraction net by net:

=========================== ============== ============= ==============
nets by flow wire load      count          slow / flow,  slow / flow,
                                           median        largest
=========================== ============== ============= ==============
20 fF and more              2,395          1.109         1.178
50 fF and more              392            1.121         1.172
100 fF and more             112            1.124         1.155
=========================== ============== ============= ==============

Sign-off's slow SPEF carries a capacitance unit of 1.12 pF (typical 1,
fast 0.88), so 12% of the gap is the slow corner's scale, which the flow's
extraction does not apply; the rule files differ by 5 to 6% on top. A load
passes when the flow's load times the ratio stays within the limit, so the
margin needed is 1 - 1/1.19 = 16% with the largest ratio of either layout
(1.190). The 20% margin covers ratios up to 1.25. Only nets under 20 fF
reach 1.26, and they cannot approach a 300 fF limit.
