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
