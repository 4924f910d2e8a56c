Speed grade (release 1.5)
=========================

Release 1.5 signs one layout of each level off at 136 MHz and at a second
grade of 160 MHz (6.25 ns), with release 1.4's function and dies. This record
starts from release 1.4's layouts timed at 6.25 ns.

Baseline
--------

The baseline is release 1.4's routed layouts (commit ec58957, release run 16)
timed at 6.25 ns before any change. Sign-off's timing group of the 160 MHz
configurations (``signoff run signoff/subarray_160.toml --only timing`` and
the same for rx_core_160) extracted both levels afresh and timed them at the
slow corner in func mode. Flat timing (flow/checks/flat_timing.tcl) was run
on the two routed netlists of run 16 and that run's sign-off extraction, with
the 160 MHz figures in the environment (CORE_PERIOD_NS 6.25,
CORE_SETUP_UNCERTAINTY_NS 0.1875, FE_INPUT_NS 2.8125, DM_PORT_NS 4.0625,
SCAN_PORT_NS 3.125). ``make timing-classes`` read the three runs, with
CLASSES_SIGNOFF and CLASSES_FLAT pointed at them.

========= ============ ========= ========= ===================
run       setup slack  failing   TNS       hold slack
========= ============ ========= ========= ===================
subarray  -0.775 ns    700       -196.5 ns +0.087 ns (fast)
rx_core   -0.716 ns    63        -15.79 ns +0.064 ns (fast)
flat      -0.776 ns    2,863     -805.6 ns +0.287 ns (slow only)
========= ============ ========= ========= ===================

Sign-off timed both modes at all three corners. Setup fails only at the slow
corner in func mode, with +0.635 ns (subarray) and +1.066 ns (rx_core) at the
typical corner and more than 25 ns in shift mode.

The top's own run times the partitions by release 1.4's Liberty views, so its
table holds only the top's own paths. The view's minimum period of 7.059 ns
at each partition's clk_core pin misses 6.25 ns by 0.809 ns. Flat timing holds every partition path four times and the top's
paths once, and agrees with both sign-off runs within 3 ps at the worst
endpoint of each class.

::

   flat timing: func slow_1p08V_125C setup -0.776 ns, hold 0.287 ns
   flat timing: func slow_1p08V_125C fe port registers 154, 152 inside partitions, -0.190 to 0.052 ns from the top's mean

Failing endpoints by class
~~~~~~~~~~~~~~~~~~~~~~~~~~

Counts are failing setup endpoints, worst slack and TNS in ns. The classes
are tried in the order of flow/checks/timing_classes.py, and an endpoint takes
the first that matches.

=========================== ===== ====== ======== ===== ====== ======= ===== ====== ========
class                       subarray              rx_core              flat
--------------------------- --------------------- -------------------- ---------------------
\                           count worst  TNS      count worst  TNS     count worst  TNS
=========================== ===== ====== ======== ===== ====== ======= ===== ====== ========
tracker read and shifter    448   -0.775 -127.961 0                    1,792 -0.776 -513.332
correlator adders           93    -0.685 -26.024  0                    372   -0.686 -104.192
tracker multiply-accumulate 71    -0.682 -22.343  0                    284   -0.681 -89.444
history reads               61    -0.591 -15.614  0                    244   -0.592 -64.368
combiner products and sums  27    -0.435 -4.601   0                    108   -0.438 -18.436
top alignment and final sum                       62    -0.716 -15.758 62    -0.716 -15.777
others                      0                     1     -0.034 -0.034  1     -0.035 -0.035
front-end stream            0                     0                    0
demodulator ports                                 0                    0
partition port budgets      0                     0                    0
clock-gate enables          0                     0                    0
=========================== ===== ====== ======== ===== ====== ======= ===== ====== ========

Four classes have no failing endpoint. Their least setup slack is below, in
ns. Flat timing lists only failing endpoints, and ports by their worst path.

====================== ======== ======= ==========
class                  subarray rx_core flat
====================== ======== ======= ==========
front-end stream       +0.341   +0.209  +0.331
demodulator ports               +0.463  +0.240
partition port budgets +0.419   +0.361  none fails
clock-gate enables     +0.687   +0.642  none fails
====================== ======== ======= ==========

The least front-end slack is at fe_data[1] in the partition and at
fe3_data[23] in the top and flat. The design review's estimate of about
-0.25 ns for the east front-end stream (SG-3) is not seen on this layout.

Causes
~~~~~~

Each cause was read from the worst paths of its class, reported with
fanout, capacitance and slew on sign-off's extraction and layout at 6.25 ns,
with the cells' and pins' placement from the same database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - class
     - worst path and cause
   * - tracker read and shifter
     - index_from_product to shadow_weight[9], 26 cells and 6.01 ns of logic
       over 98 um. The registered index selects one of 16 38-bit accumulators,
       and the selected value passes the normalizing shifter and the weight's
       negation in the same cycle. One nor2_1 in the select drives three loads
       at 0.81 ns of slew and takes 0.84 ns alone. The 434 vector register
       endpoints take the same path and lie up to 408 um from the index
       register.
   * - correlator adders
     - first_frame to g_beat[3].g_lane[1].element_i[17]. first_frame drives
       584 loads behind 139 buffers and inverters, which take 0.88 ns after
       its clock-to-output, and the first beat's clear sits in front of a
       20-bit ripple add of 4.66 ns. The despread_beat paths (54 endpoints,
       -0.677 ns) spend the same time in the beat decode and cross up to
       500 um from the despreader to the element registers.
   * - tracker multiply-accumulate
     - operand_b_two[0] to product_imag_real[30]. The product stage adds eight
       radix-4 partial products and carries 32 bits in one cycle. The digit
       select takes 0.91 ns through a nand2_1 with five loads and an inv_1
       with eight, and 4.90 ns of adder follow. The 24 result endpoints
       (-0.584 ns) start at product_chain, which selects the 38-bit base for
       153 loads behind 26 buffers ahead of a three-operand 38-bit add.
   * - history reads
     - banks[1] B_DOUT[14] to captured_word[14]. The read access is 5.56 ns,
       and the data then crosses 297 um in four buf_1 buffers (0.82 ns) to a
       capture flop with 0.32 ns of setup, whose clock arrives 0.06 ns before
       the bank's. A capture flop at the pin would have +0.23 ns. All four
       banks fail, with 14 to 16 bits each. Bank 0's bit 4, 215 um from its
       pin behind three buffers, misses by 0.494 ns.
   * - combiner products and sums
     - lane_sum_beat[2] to frame_q[20]. The beat-zero compare fans out to
       every bit of the frame accumulator's select and is followed by a
       21-bit ripple add, over 340 um. The product endpoints (12, -0.365 ns)
       start at beat_accepted, whose zeroing of the sample feeds the
       multiplier's partial products through weak cells (1.69 ns from the
       register's output to the array) over 434 um.
   * - top alignment and final sum
     - subarray_align read_code[1] of partition 3 to pair_q[1][20]. The tap
       select of the delay line ends in a nand4_1 that drives 293 um of wire
       (1.33 ns at 1.52 ns of slew) into the 21-bit pair add. The 32 dm_data
       endpoints (-0.353 ns) start at pair registers placed 1.4 mm west of
       the dm registers, so the pair register's clock-to-output is 0.93 ns
       before the second adder level, the scaling and the saturation. The
       one read_code endpoint (-0.166 ns) is timebase.locked, 1.0 mm away.
   * - others
     - out_phase[1] to window_starts[0] in the timebase. The 12-bit
       difference of out_phase and the code phase, its rounding and the test
       for a move decide window_starts in one cycle, with 11 ripple carry
       stages in the difference.

What was not run
~~~~~~~~~~~~~~~~

Only setup at the slow corner in func mode is classed. Flat timing was run at
the slow corner in func mode alone, so flat hold at the fast corner and flat
shift timing at 6.25 ns were not measured. The 160 MHz sign-off runs of the
baseline ran the timing group only. ``make flat-timing`` itself was not run,
because it builds release 1.5's netlists from the checkout. The script was
run with run 16's inputs. ``make timing-classes`` is not among the checks of
``make signoff``, which does not yet run the 160 MHz configurations.

Changes
-------

Each change below gives the cause read from the baseline's paths, the gain
expected, and the gain measured at placement or global route on the flow's
own estimates, then at sign-off. From change 1 on, synthesis and every
layout stage run at 6.25 ns (``LAYOUT_GRADE := 160`` in
constraints/grades.mk); the 136 MHz grade is timed on the same layouts.

1. Synthesis and layout at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 7f489d7. Cause: release 1.4 was synthesized, placed and repaired
against 7.352 ns, so each repair stopped once its path met that period. The
tracker, correlator, multiply-accumulate and combiner classes are logic
inside one cycle that synthesis and repair build differently for a shorter
period. Expected: those classes within reach (their misses are 11% of the
period or less); the history read still failing by its access time.

Measured (run A, release 1.4's RTL): synthesis 20,012 cells and 754,326 um2,
its own estimate 0.09 ns short; 432,413 um2 of scan-inserted cells at the
floorplan, 53.2%. At sign-off the partition went from -0.775 ns on 700
endpoints to -0.074 ns on 16 (the tracker's index_from_product fanout, one
bank's read, one product); the top's own paths passed at 6.25 ns (+0.331 ns),
with only the partition view's minimum period (-0.075 ns) failing. At 136 MHz
the same layouts gave +0.183 ns and 18.29 mW (partition), +0.789 ns and
78.94 mW (top), 25,069 and 8,643 placed cells.

2. History read: capture rows and early bank clocks (SG-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commits be1a978, e3330fb and e2445bc, recorded in full in
runs/speed_grade_bank_clock.rst with the cause, the expected gain, the
advance at each stage and the budgets of the bank's enables and of the
capture gate. Measured: the history read from -0.064 ns (9 endpoints) to
+0.443 ns at global route, and +0.477 ns at sign-off. Commit e2445bc widens
the branch search to 900 um and to 0 to 0.60 ns of room: on the netlist of
changes 3 and 4, bank 3 found no tree net in the window of 600 um and 0.05 to
0.40 ns, and the clock tree stage stopped, as it is meant to.

3. Tracker accumulator read index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 29d0147. Cause (baseline, tracker read and shifter, 448 endpoints,
-0.775 ns): ``index_from_product`` selected between the product stage's
element and the element counter, and the 4-bit index then drove the 16-way
read of the 38-bit accumulators, the normalizing shifter and 434 vector
endpoints, through one nor2_1 that took 0.84 ns alone. Fix: the index itself
is registered (``read_index``, one copy for the real and one for the
imaginary read) from the operand stage's element and the counter's next
value; it holds in every cycle the index that release 1.4 selected, so the
read and every later register are unchanged cycle for cycle. Expected: the
select and its fanout, about 0.3 ns. Measured in synthesis at 6.25 ns: the
vectors leave the failing list (239 endpoints, worst -0.218 ns before);
8 flops for the 1-bit select flag, 7 more. The tracker's mutant proof relates the new register.

4. Combiner frame restart
~~~~~~~~~~~~~~~~~~~~~~~~~

Commit bb6b3a2. Cause (baseline, combiner sums, -0.435 ns): the frame
accumulators decode ``lane_sum_beat == 0`` and fan it out to every bit of the
accumulator's select before a 21-bit carry chain. Fix: the decode is
registered a stage earlier from the product stage's beat
(``lane_sum_first``, reset to 1 as ``lane_sum_beat`` resets to 0). Expected:
the decode and its fanout, about 0.4 ns. Measured in synthesis at 6.25 ns:
``frame_i`` from -0.402 to -0.219 ns and ``frame_q`` from -0.325 to
-0.058 ns, ideal clocks; one flop.

With changes 1 to 4 the partition signed off at 6.25 ns with +0.029 ns
(0 failing of 8,970 endpoints; the worst path is ``lane_input.beat`` into the
combiner's digit registers) and at 136 MHz with +0.289 ns and 18.64 mW.

5. Front-end stream to the east partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 9c89817. Cause: the baseline's front-end class passed (+0.209 ns in
the top, +0.331 ns flat), but the 68 nets to partitions 2 and 3 were
buffered by repair alone: one or two buffers of any size at any place, the
last one often 0.9 mm short of the pin over about 1.7 mm of strip, so the
stream's margin depended on the draw. Fix (flow/rx_core/fe_stream.tcl): after
the first repair, repair's buffers on these nets are removed, and each net
gets two buf_4 repeaters at a third and two thirds of the way from its port
to its pin, in the 13 strip rows beside its partition, and a routing rule of
twice the spacing on Metal3 and Metal5, the strip's horizontal layers. The
repeaters are fixed and the nets left alone by later repairs. OpenROAD has no
command that gives one net a layer range, so the layers are the router's
choice on the rule's spacing; ``make fe-stream-report`` reports them.
Expected: about 0.2 ns on the east partitions' fe pins in the top.

Measured on the top's own timing of the fe pins (``make fe-stream-report``),
least slack of partitions 2 and 3 in ns:

=================== ================= =================
stage               before            after
=================== ================= =================
placement           +1.216 / +1.112   +1.621 / +1.639
global route        +0.570 / +0.558   +0.765 / +0.826
final (router)      +0.451 / +0.471   +0.930 / +0.978
=================== ================= =================

The 136 repeaters replaced 187 repair buffers. The routed nets hold 98 mm
of wire: 44% on Metal5, 35% on Metal3, 19% on Metal4 and 3% on Metal2. The
top's own setup at the final stage went from +0.250 to +0.410 ns.

6. The top's scan enable tree and south port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 394c0dc. Cause: built at 6.25 ns, repair had strung the top's
scan_en as a chain, and the clock gates' test enables sat 40 to 46 buffers
behind the port, so ``make gate-checks`` could not trace 11 of the top's 47
test enables to scan_en within its 32 buffers. Release 1.4's layout had them
within 32. Fix: the reset tree script builds the same planned tree for a
named port, and the top's scan_en gets one (294 buffers in 4 levels to 2,022
pins, 439 repair buffers removed, every test enable 4 buffers from the
port). With the new tree, repair at global route met a scan input, scan_in[44],
1.2 mm from the first flop of its chain behind the buf_1 that the port
buffer step stands above its pin (1.51 ns, -0.812 ns): those input buffers
are now a buf_4, as the output buffers already were. Measured at the final
stage: setup +0.424 ns, hold +0.054 ns, no antenna net, 8,508 placed cells.

7. Hold at the top's scan inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 9a64fa1. The record run of change 6 (run 17 of runs/make_signoff.rst)
passed sign-off on all four configurations, but flat timing missed hold by
-0.044 ns at scan_in[41], the first flop of the top's chain 41, at both
grades: change 6's buf_4 at the south inputs is faster than the buffer that
the stage's hold repair saw, and flat timing reads these ports 0.069 ns
worse than the router at global route. Hold is repaired again after the port
buffer step, and the top's scan inputs keep 0.06 ns more hold in hand (hold
margins record, release 1.5). Expected: flat hold about +0.05 ns. Measured:
+0.045 ns at the fast corner in both modes; the top's sign-off setup at
136 MHz +0.841 ns.

Before and after by class at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before is the baseline above (release 1.4's layouts); after is release
1.5's layouts in the 160 MHz sign-off runs of run 18 (commit 9a64fa1) and
``make timing-classes``. A failing class gives its count and worst slack,
a passing one its least slack over every timed endpoint, in ns. Flat timing
lists only failing endpoints: before 2,863 of them (-0.776 ns), after none,
its worst setup +0.029 ns.

=========================== ================ ================ =========== ===========
class                       partition before top before       partition   top after
                                                              after
=========================== ================ ================ =========== ===========
tracker read and shifter    448, -0.775                       +0.109
correlator adders           93, -0.685                        +0.266
tracker multiply-accumulate 71, -0.682                        +0.184
history reads               61, -0.591                        +0.363
combiner products and sums  27, -0.435                        +0.029
top alignment and final sum                  62, -0.716                   +0.341
others                      passed           1, -0.034        +0.654      +0.873
front-end stream            +0.341           +0.209           +0.333      +0.582
demodulator ports                            +0.463                       +0.505
partition port budgets      +0.419           +0.361           +0.289      +0.324
clock-gate enables          +0.687           +0.642           +0.661      +1.245
=========================== ================ ================ =========== ===========

The baseline gave the least slack of four passing classes only, so the
partition's "others" before reads "passed". The narrowest
class after is the combiner's digit registers from ``lane_input.beat``
(+0.029 ns), which no change touched. The beat's decode passes five
levels of fanout buffers (1.8 ns), and a nand4_1 of the digit select then
drives 104 fF at 1.87 ns of slew (1.56 ns alone). It sets the partition's
setup slack at 6.25 ns; a stronger select cell or a registered decode is
where the next time would come from.

Read again after the release run (run 19's build): the nand4_1 stands
420 um from its two loads, and the router's timer, on its own extraction,
reads this path at +0.334 ns where sign-off reads +0.029 ns (its data path
0.28 ns faster, 0.13 ns of that in the select; the clocks' difference
within 0.02 ns). Its routed repair, which aims at 0.45 ns on the router's reading,
left the path as it was. A buffer at the select's output, beside the
nand4_1, would take most of its 1.56 ns. The next path at 160 MHz is
+0.109 ns (the tracker's ``read_index[5]`` to ``shadow_weight[14]``, where
the router also reads better than sign-off), so such an ECO would raise the
partition's 160 MHz slack by at most 80 ps. It was not made, to keep the
signed-off layouts of release 1.5; 72 nets of the partition have more than
0.8 ns of slew at sign-off's slow extraction, the weakest of them this one.

Release 1.5's layouts at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of run 18 (commit 9a64fa1, the record run), whose layouts the
release runs 19 and 21 and record run 20 rebuilt with the same figures but
the 160 MHz top's power, 94.626 mW on its new bench (runs/make_signoff.rst);
setup at the slow corner, hold at the fast corner.

============================== ============ ============ ============ ============
figure                         subarray     subarray     rx_core      rx_core
                               136 MHz      160 MHz      136 MHz      160 MHz
============================== ============ ============ ============ ============
setup / hold slack (ns)        +0.289 /     +0.029 /     +0.841 /     +0.324 /
                               +0.063       +0.063       +0.074       +0.074
flat setup / hold (ns)                                   +0.556 /     +0.029 /
                                                         +0.045       +0.045
power (mW)                     18.635       21.971       80.305       94.627
power with the banks' hand     20.185       23.794       86.506       101.921
count (mW)
banks: sign-off / hand count   0.261 /      0.306 /
(mW)                           1.811        2.130
top's own logic (mW)                                     5.764        6.744
static IR drop, worst rail     0.095%       0.113%       0.039%       0.046%
============================== ============ ============ ============ ============

The bank clock advance in this layout, from the clock tree stage: banks 0 to
3 at 0.344, 0.349, 0.366 and 0.347 ns ahead of their capture flops. The
partition's history reads keep +0.363 ns at 6.25 ns at sign-off.

Placed cells by class, without fill, against release 1.4 (run 16), from
``make cell-classes``:

================================ ======== ======== ======== ========
class                            subarray subarray rx_core  rx_core
                                 1.4      1.5      1.4      1.5
================================ ======== ======== ======== ========
logic                            14,594   14,904   3,238    3,326
logic restructured by repair     33       17       24       54
flops                            4,341    4,349    1,971    1,971
clock gates                      82       82       47       47
clock tree buffers               847      811      435      471
reset and scan enable trees      669      670      269      563
repair buffers                   2,816    2,729    1,619    1,245
hold buffers                     283      189      193      197
antenna diodes                   0        1        532      513
tie cells                        1,018    1,018    2        2
other                            0        4        0        136
total                            24,683   24,774   8,330    8,525
================================ ======== ======== ======== ========

Over release 1.4's counts (the ceiling stays release 1.3's 25,443 and
8,854): the partition's +91 cells are +310 logic cells from synthesis at
6.25 ns, +8 flops (the read index for one select flag, and the frame
restart), the 4 bank clock branch buffers and one antenna diode, against 36
fewer tree buffers, 87 fewer repair buffers and 94 fewer hold buffers. The
top's +195 are the scan_en tree (+294, replacing 439 chain buffers that
were counted as repair buffers), the 136 fe repeaters (replacing 187 repair
buffers), +88 logic and +30 restructured cells from synthesis and repair at
6.25 ns, +36 tree buffers and +4 hold buffers at the scan inputs' margin,
against 374 fewer repair buffers and 19 fewer antenna diodes.

Tried and not kept
~~~~~~~~~~~~~~~~~~

- Correlator sums kept as a low part, a high part and the carry between
  them (split at bit 10, then at bit 8): the correlator class left the
  failing list in synthesis (-0.573 ns before), but the split at bit 10 put
  the scan-inserted area at 439,047 um2, over the band's 438,600, and the
  split at bit 8 left 437,089 um2 (53.8%) for 32 more flops. It also added a
  mutant survivor (bit 19 of one element's sum, which no output reads).
  Changes 1 and 2 brought the correlator class to +0.266 ns at sign-off
  without it, so it was not taken.
- Three changes to the top's RTL: a carry-save first level of the final
  sum, the read code computed as in the capture beat, and the timebase's
  move decision decoded from the difference. Each shortened its class in
  synthesis (first level +1.62 ns, read code +1.18 ns), but the top's own
  paths already passed at 6.25 ns after change 1, and the timebase change
  added a mutant survivor (bit 5 of the -1,699 cycle limit). None was
  taken; the top's RTL is release 1.4's.
- The first fe stream run kept the nets' dont_touch from before the first
  repair, which then rebuffered the port net ahead of the repeaters (three
  buf_2 in front of them, partition 2 at -0.023 ns at placement); the stage
  now runs after that repair and removes its buffers.

Registers added or moved
~~~~~~~~~~~~~~~~~~~~~~~~

================================ ===== =============================================
register                         flops reason
================================ ===== =============================================
``u_eigen_tracker.read_index``   8     moved ahead of the index select: replaces
(two copies of 4 bits)                 the select flag ``index_from_product`` (1
                                       flop) and holds the index that release 1.4
                                       selected with it, registered a cycle early
                                       (change 3)
``u_combiner.lane_sum_first``    1     ``lane_sum_beat == 0`` decoded a stage
                                       earlier (change 4)
================================ ===== =============================================

No output and no later register changes its cycle: both registers hold in
every cycle what release 1.4 computed from other registers in that cycle.
Synthesis retimed nothing and every register keeps its RTL name, so the
equivalence checker proves the routed netlists against this RTL with no
retimed list (``make equiv-final``), and sign-off's rtl check passes without
a [[retimed]] entry.
