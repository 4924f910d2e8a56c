Correlation of the router's timing with sign-off (release 1.6)
==============================================================

Release 1.5's routed layouts of the partition and the top are timed twice:
by the router, on its own routed extraction, and by sign-off, on its own
extraction. This record compares the two net by net (capacitance and
resistance at each corner) and endpoint by endpoint (setup at the slow
corner and hold at the fast corner, functional mode, ports included) at
both grades, 136 MHz and 160 MHz. Release 1.6 aims at agreement within
10 ps at each level's worst setup and hold endpoint and at each timing
class's worst endpoint. Every figure here was made on the build of release
run 21 (commit e5c6663), whose layouts are release 1.5's.

Method
------

Four make targets in ``flow/correlation.mk`` read a routed build, named by
CORRELATION_BUILD (here release run 21's), and write to
``build/correlation``:

=================== ================================== ==========================================
target              script                             reads
=================== ================================== ==========================================
``spef-compare``    ``flow/checks/spef_compare.py``    each level's routed DEF and the flow's
                                                       extraction, sign-off's SPEF of the slow
                                                       and the fast corner, the technology LEF
``endpoint-slack``  ``flow/checks/endpoint_slack.tcl`` the routed database, the level's
                                                       functional and driver constraints, the
                                                       grade's figures (GRADE), and the flow's
                                                       extraction or sign-off's SPEF per corner
                                                       (CORRELATION_PARASITICS), with the
                                                       constraints read again on the wires when
                                                       REREAD_SDC is 1
``correlation``     ``flow/checks/correlation.py``     the sessions of ``endpoint-slack`` and
                                                       sign-off's timing facts of the grade
                                                       (``sta.tsv`` of the slow and fast corner)
``slew-report``     ``flow/checks/slew_report.tcl``    the routed database, the constraints and
                                                       sign-off's SPEF of each corner
=================== ================================== ==========================================

``endpoint-slack`` writes the worst setup path of every endpoint at the
slow corner and the worst hold path at the fast corner.
``correlation`` subtracts sign-off's slack (a positive difference is slack
that the router sees and sign-off does not), classes each endpoint by
sign-off's path and fails when a level's or a class's worst endpoint by
sign-off differs by more than CORRELATION_BOUND (0.010 ns). Four sessions
were timed at each grade:

1. the flow's extraction, as release 1.5's routed stages time (extract)
2. the flow's extraction with the constraints read again (extract, reread)
3. sign-off's SPEF of each corner (sign-off SPEF)
4. sign-off's SPEF with the constraints read again (sign-off SPEF, reread)

Sign-off's run folder shows how it extracts. It runs one extraction with
the kit's rules file, after it sets each cut layer to the technology LEF's
resistance (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm and TopVia2
2.2 ohm a cut). Its slow and fast SPEF are that file with the capacitance
unit scaled (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``), and the
resistance unit is left at 1 ohm. Its timer reads the parasitics before the
constraints. Release 1.5's flow sources the platform's layer RC before its
routed extraction, and that file gives the vias 2 ohm a cut (TopVia1
0.4 ohm, TopVia2 0.22 ohm). The router extracts once, at nominal, and times
both corners on those parasitics, with every coupling capacitance grounded
(its log reports ``0 ccs`` where sign-off's extraction keeps 217,499 on the
partition). The flow reads the constraints before it extracts.

Parasitics
----------

``make spef-compare`` matched 24,962 nets of the partition (32 more only in
the flow's file) and 8,602 of the top (10 more only in the flow's):

=========== ====== =============== =============== ===== ============ ============ =====
level       corner C, flow         C, sign-off     ratio R, flow      R, sign-off  ratio
=========== ====== =============== =============== ===== ============ ============ =====
partition   slow   198.1 pF        213.6 pF        0.928 957 kohm     4,429 kohm   0.216
partition   fast   198.1 pF        167.8 pF        1.180 957 kohm     4,429 kohm   0.216
top         slow   213.6 pF        235.2 pF        0.908 671 kohm     2,302 kohm   0.292
top         fast   213.6 pF        184.8 pF        1.156 671 kohm     2,302 kohm   0.292
=========== ====== =============== =============== ===== ============ ============ =====

By routed length, the median ratio of a net's capacitance (flow to
sign-off's slow SPEF) and of its resistance is as follows. Against the fast
SPEF every capacitance ratio is 1.27 times larger (1.12/0.88).

============ =========== =========== =========== =========== =========== ===========
routed       partition   partition   partition   top         top         top
length       nets        C, slow     R           nets        C, slow     R
============ =========== =========== =========== =========== =========== ===========
under 10 um  7,620       1.063       0.126       1,404       1.053       0.127
10-50 um     9,995       0.959       0.173       2,788       0.955       0.180
50-200 um    6,093       0.927       0.216       2,847       0.927       0.234
200-500 um   1,021       0.902       0.357       709         0.900       0.422
over 500 um  233         0.897       0.526       854         0.897       0.399
============ =========== =========== =========== =========== =========== ===========

Binned by loads the medians hardly move (capacitance 0.93 to 0.98 at the
slow corner, resistance 0.15 to 0.22). The largest capacitance differences
are on the partition's long single-load nets (net5590, 1,145 um, 176.6 fF
against 206.0 fF) and on the top's scan-enable, scan-mode and reset roots.
The largest resistance differences are on reset nets and clock leaf nets,
where a leaf of 8 loads and 260 to 410 um reads about 200 ohm in the flow
and 940 ohm at sign-off.

The resistance gap is almost all vias. The routed vias per cut layer are:

========= ========== ======== ============== ==================
cut layer partition  top      flow, ohm/cut  sign-off, ohm/cut
========= ========== ======== ============== ==================
Via1      88,316     30,357   2              20
Via2      79,145     30,281   2              20
Via3      16,462     15,374   2              20
Via4      8,027      13,850   2              20
TopVia1   0          802      0.4            4
========= ========== ======== ============== ==================

In the partition 191,950 vias at 18 ohm missing each give 3,455 kohm,
against a gap of 4,429 - 957 = 3,472 kohm. In the top 89,862 vias at
18 ohm and 802 at 3.6 ohm give 1,620 kohm, against 2,302 - 671 =
1,631 kohm. The remaining 17 and 11 kohm, under 2% of the flow's totals, is
wire resistance, which agrees.

Endpoint slack
--------------

The partition at 160 MHz on the flow's extraction (session 1), by class.
Slacks and differences are in ns, and registers are named without their
cell suffix:

=============== ===== ========= ======== ====== ========== ========== =======================================================
class           check endpoints sign-off router difference over 10 ps worst endpoint by sign-off
=============== ===== ========= ======== ====== ========== ========== =======================================================
level           setup 9,071     +0.029   +0.334 +0.305     5,300      u_combiner.digit_two[15] D
gating          setup 82        +0.661   +0.697 +0.036     82         u_combiner.u_copy_gate.u_cell GATE
front_end       setup 122       +0.333   +0.282 -0.051     81         u_lane_input.pin_data[30] D
partition_ports setup 139       +0.289   +0.321 +0.032     115        u_combiner.digit_two[4] D
history_read    setup 256       +0.363   +0.370 +0.007     115        u_history_memory.banks[0].captured_word[31] D
tracker_mac     setup 552       +0.184   +0.295 +0.112     361        u_eigen_tracker.u_mac.product_imag_real[27] D
tracker_read    setup 4,121     +0.109   +0.309 +0.200     2,274      u_eigen_tracker.shadow_weight[14] D
combiner        setup 1,620     +0.029   +0.334 +0.305     827        u_combiner.digit_two[15] D
correlator      setup 1,400     +0.266   +0.302 +0.035     811        u_pilot_correlator.g_beat[5].g_lane[1].element_q[17] D
others          setup 779       +0.654   +0.897 +0.243     634        u_history_memory.channel_addresses[1].row[7] D
level           hold  9,071     +0.063   +0.087 +0.024     3,411      u_history_memory.banks[3].u_bank.u_sram A_DIN[25]
gating          hold  82        +0.163   +0.191 +0.028     77         u_subarray_regs.u_request_gate.u_cell GATE
front_end       hold  122       +0.065   +0.104 +0.039     73         u_lane_input.pin_data[12] D
partition_ports hold  148       +0.077   +0.119 +0.042     137        u_combiner.product_ii[8] SCD
history_read    hold  256       +0.157   +0.179 +0.021     82         u_history_memory.banks[2].captured_word[27] SCD
tracker_mac     hold  552       +0.110   +0.114 +0.004     235        u_eigen_tracker.u_mac.result_imag[16] SCD
tracker_read    hold  4,121     +0.091   +0.121 +0.030     1,693      u_eigen_tracker.control_pipe[4][6] D
combiner        hold  1,611     +0.108   +0.117 +0.009     510        u_combiner.g_shadow[3].weight[4] SCD
correlator      hold  1,400     +0.094   +0.107 +0.013     174        u_pilot_correlator.g_beat[4].g_lane[0].element_i[4] SCD
others          hold  779       +0.063   +0.087 +0.024     430        u_history_memory.banks[3].u_bank.u_sram A_DIN[25]
=============== ===== ========= ======== ====== ========== ========== =======================================================

The top at 160 MHz on the flow's extraction (session 1):

=============== ===== ========= ======== ====== ========== ========== =================================================
class           check endpoints sign-off router difference over 10 ps worst endpoint by sign-off
=============== ===== ========= ======== ====== ========== ========== =================================================
level           setup 4,328     +0.324   +0.454 +0.130     2,665      g_partition[2].u_subarray scan_in[0]
gating          setup 47        +1.245   +1.506 +0.262     46         u_pilot_codegen.g_code[1].u_code_gate.u_cell GATE
demodulator     setup 46        +0.505   +0.479 -0.025     46         u_timebase.code_phase[7] D
front_end       setup 138       +0.582   +0.854 +0.272     138        g_partition[2].u_subarray fe_data[10]
partition_ports setup 339       +0.324   +0.454 +0.130     320        g_partition[2].u_subarray scan_in[0]
top_sum         setup 2,818     +0.341   +0.501 +0.160     1,641      u_final_sum.dm_data[15] D
others          setup 940       +0.873   +0.966 +0.094     474        u_timebase.offset[4] D
level           hold  4,248     +0.074   +0.078 +0.004     1,518      u_cdc_bridge.hold_write_data[21] D
gating          hold  47        +0.297   +0.309 +0.012     44         u_cdc_bridge.u_read_data_gate.u_cell GATE
demodulator     hold  46        +0.111   +0.094 -0.016     46         u_timebase.strobe D
front_end       hold  138       +0.327   +0.335 +0.008     106        g_partition[0].u_subarray fe_data[2]
partition_ports hold  326       +0.232   +0.176 -0.056     294        g_partition[0].u_subarray scan_in[9]
top_sum         hold  2,818     +0.087   +0.115 +0.027     806        u_subarray_align.g_partition[0].first[26] SCD
others          hold  873       +0.074   +0.078 +0.004     222        u_cdc_bridge.hold_write_data[21] D
=============== ===== ========= ======== ====== ========== ========== =================================================

Rows outside 10 ps (of 20 rows for the partition and 14 for the top, a row
being a level's or a class's worst setup or hold endpoint) and the largest
difference at those rows, in ns, for every session at both grades:

============================ =============== =============== =============== ===============
session                      partition       partition       top             top
                             160 MHz         136 MHz         160 MHz         136 MHz
============================ =============== =============== =============== ===============
extract                      17, 0.305       17, 0.243       11, 0.272       11, 0.272
extract, reread              16, 0.305       16, 0.243       10, 0.305       9, 0.305
sign-off SPEF                6, 0.061        7, 0.061        7, 0.077        8, 0.077
sign-off SPEF, reread        0, 0.008        0, 0.008        4, 0.071        5, 0.172
same, top's hold margins off                                 4, 0.011        5, 0.172
============================ =============== =============== =============== ===============

Every large difference is setup, and the flow is the kinder side. On the
flow's extraction the partition's combiner (+0.305 ns at 160 MHz),
tracker_read (+0.200 ns) and others (+0.243 ns) differ most, and on the top
front_end (+0.272 ns, +0.305 ns with the constraints read again), gating
(+0.262 ns) and top_sum (+0.160 ns). At 136 MHz the port classes give the
same rows, as the port budgets are fixed shares of the period, and the
internal rows move by a few ps. The combiner's worst endpoint at 136 MHz is
another register (``u_combiner.product_iq[14]``, +0.084 ns).

On sign-off's SPEF with the constraints read before it, every internal
class of the partition is within 1 ps, and the port classes differ
(front_end -0.059 ns and partition_ports -0.061 ns in setup, +0.026 ns in
hold). Read again, the constraints bring every row within 8 ps. The top on
sign-off's SPEF, read again, keeps four kinds of row outside the bound. The
demodulator and partition_ports hold rows differ by -0.051 and -0.071 ns
(``u_timebase.strobe`` and ``scan_in[9]``), which are the flow's own
PORT_HOLD_MARGIN (0.04 ns) and SCAN_HOLD_MARGIN (0.06 ns). With both set
empty, in a session run by hand outside the make targets, these rows differ
by -0.011 ns. The level, front_end, partition_ports and demodulator rows
then differ by a uniform -0.009 to -0.011 ns (the flow slightly
pessimistic), so four rows stay 0 to 1 ps outside the bound. At 136 MHz
the others class adds ``scan_out[43]`` (-0.172 ns, below).

Worst paths on both sides
-------------------------

The combiner's digit select (``u_lane_input.beat[2]`` to
``u_combiner.digit_two[15]``, 160 MHz) reads +0.334 ns in the router on its
own extraction and +0.029 ns at sign-off. The router's report (capacitance
in pF) and sign-off's (in fF) at the select's nand4_1 and the path's end:

::

    router, flow's extraction
         2    0.0944    1.6930    1.4316    5.6931 v _31217_/Y (sg13g2_nand4_1)
                                            6.5759   data arrival time
                                            0.3340   slack (MET)

    sign-off
         2  104.4531    1.8727    1.5595    6.0199 v _31217_/Y (sg13g2_nand4_1)
                                            6.9511   data arrival time
                                            0.0294   slack (MET)

Of the 0.375 ns of arrival, 0.093 ns is the launch clock (1.440 against
1.533 ns) and 0.282 ns the data path, 0.128 ns of it in the nand4_1 alone.
The nand4_1's load is 0.903 of sign-off's, about 1/1.12, which is the
slow corner's missing scale. The capture clock also arrives later at
sign-off (7.5475 against 7.4732 ns) and takes part of it back. On
sign-off's SPEF the router reads the same path at +0.0288 ns.

The top's front-end stream (``fe2_data[10]`` to partition 2's
``fe_data[10]``, 160 MHz) reads +0.854 ns in the router on its own
extraction and +0.571 ns on sign-off's SPEF with the constraints read
again, which is within 10 ps of sign-off (+0.582 ns):

::

    router, flow's extraction
                        0.0594    0.0002    2.3235 ^ u_subarray_align.g_partition[0].ring[181]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         1    0.1289    0.2186    0.3995    5.9673 ^ fe_stream_2_23_far3389/X (sg13g2_buf_4)
                        0.2265    0.0344    6.0016 ^ g_partition[2].u_subarray/fe_data[10] (subarray)
                                  0.2030    6.8556   library setup time
                                            0.8540   slack (MET)

    router, sign-off's SPEF, constraints read again
                        0.0680    0.0016    2.4154 ^ u_subarray_align.g_partition[0].first[4]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         1    0.1438    0.2313    0.4927    6.1459 ^ fe_stream_2_23_far3389/X (sg13g2_buf_4)
                        0.3314    0.1259    6.2718 ^ g_partition[2].u_subarray/fe_data[10] (subarray)
                                  0.1633    6.8431   library setup time
                                            0.5713   slack (MET)

The 0.283 ns has four main parts:

- +0.092 ns in the input delay's reference. Read before the wires, the
  constraints picked ``ring[181]`` at 2.3235 ns, and read on sign-off's
  wires ``first[4]`` at 2.4154 ns.
- +0.093 ns in the far repeater (0.3995 against 0.4927 ns), which drives
  0.129 pF in the flow and 0.144 pF at sign-off.
- +0.092 ns in the wire from the repeater to the partition pin (0.0344
  against 0.1259 ns), the vias at a tenth and the missing 1.12 on the
  capacitance.
- +0.040 ns in the partition view's setup time, which depends on the pin's
  slew (0.2030 ns of credit at 0.227 ns of slew, 0.1633 ns at 0.331 ns).

The capture clock at the partition pin, 0.027 ns later on sign-off's
wires, and the port and near repeater (0.007 ns) give back the rest.

``scan_out[43]`` at 136 MHz differs by -0.172 ns even on sign-off's SPEF
with the constraints read again. The router's timer takes its capture at
the early clock arrival of its reference register, ``first[4]``, with
0.127 ns of reconvergence credit. Sign-off's output check, from its
constraint table, takes ``u_core_regs.align_shadow[11]`` as the reference
register:

::

    router, sign-off's SPEF, constraints read again
                        0.0622    0.0013    9.4609 ^ u_subarray_align.g_partition[0].first[4]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                  0.1266    9.3666   clock reconvergence pessimism
                                 -3.6760    5.6906   output external delay
                                            1.3521   slack (MET)

    sign-off, sta.tsv
    sdc set_output_delay 3.676000 -clock clocks:clk_core -max -add_delay -reference_pin pins:u_core_regs.align_shadow[11]$_DFF_PP0_/CLK ports:scan_out[43]
    slack max output setup 1 1.524445 scan_out[43] u_subarray_align.g_partition[0].ring[186]$_DFF_PP0_/Q

At 160 MHz the same endpoint differs by the same -0.172 ns, but it is not
the class's worst endpoint there.

Slew
----

``make slew-report`` reads sign-off's SPEF of a corner with the level's
functional constraints, sets 0.8 ns as the design's maximum transition and
lists every pin over it from the timer's slew check. A net counts once when
any of its pins is over 0.8 ns. Both grades give the same figures:

=========== ====== ============ ========================== ======== ===================
level       corner nets over    worst pin                  slew, ns driver
                   0.8 ns
=========== ====== ============ ========================== ======== ===================
partition   slow   102          ``_31219_/A2``             1.872    nand4_1 ``_31217_``
partition   fast   0            ``_31219_/A2``             0.655    nand4_1 ``_31217_``
top         slow   250          ``scan_en_buffer_3_288/A`` 1.802    buf_16, scan-enable
                                                                    root
top         fast   2            ``scan_en_buffer_3_288/A`` 1.528    buf_16, scan-enable
                                                                    root
=========== ====== ============ ========================== ======== ===================

In the partition 101 of the 102 nets are over at their driver pin. The
partition's worst is the digit select above. On the top the scan-enable
and reset distribution carries the worst nets. The scan-enable root
(``scan_en_net_root_293``, 2.8 mm, 595 fF and 4.2 kohm at sign-off's slow
corner) reaches 1.802 ns at its trunk buffers, the scan_mode net from its
port reaches 1.762 ns at partition 3's pin, and the reset root
(``reset_net_root_268``) reaches 0.932 ns. The scan-enable root and the
scan_mode net are the only nets over at the fast corner. Most of the other
nets at the slow corner are driven by buf_1 and buf_2 (142 nets) and by
and2_1 and nand4_1 cells (69 nets).

The speed grade record gives 72 nets of the partition over 0.8 ns on the
same layouts. Its counting rule is not recorded, so the two counts cannot
be reconciled, and the 102 of this count stand as release 1.6's baseline.

Causes
------

The causes, in order of size:

1. One nominal extraction for both corners. Confirmed, and the largest.
   The flow's capacitance is 7 to 9% under sign-off's at the slow corner
   and 16 to 18% over it at the fast corner, which is most of the internal
   setup difference (the combiner's +0.305 ns, tracker_read's +0.200 ns).
   On sign-off's SPEF every internal class of the partition agrees within
   1 ps.
2. Vias at a tenth of the technology LEF's resistance. Confirmed. The
   missing 18 ohm a cut accounts for 3,455 of the partition's 3,472 kohm of
   missing resistance and 1,620 of the top's 1,631 kohm. It weighs most on
   long, via-rich nets: the top's front-end stream (0.092 ns in one wire),
   the clock leaves and the reset nets.
3. Constraints read before extraction. Confirmed at the port classes. The
   port reference registers, picked without wires, move the partition's
   port slacks by up to 0.061 ns and the top's front-end input by
   0.092 ns. Reading the constraints again on sign-off's SPEF removes the
   partition's last difference.
4. The router's extraction engine. Measured separately on release 1.5's
   partition (commit e5c6663) with the kit's cut resistances set and the capacitance
   scaled per corner, the router's own extraction still read the combiner's
   digit select 69 ps worse than sign-off at the slow corner (-0.040
   against +0.029 ns). It reads about 8% more capacitance than sign-off's
   extractor at the median net, with a ratio of 1.01 at the 10th and 1.25
   at the 90th percentile. The comparison above shows the same: scaled
   back to nominal, the flow's median ratio is 1.19 on nets under 10 um
   and 1.01 over 500 um. On sign-off's own SPEF the router's timer matched
   sign-off within 1 ps (setup +0.0288 against +0.0294 ns, hold +0.0629
   against +0.0627 ns). The difference lies in the router's extraction and
   not in its timer, so the open extractor that sign-off runs (OpenRCX in
   OpenROAD) stands in for the router's routed extraction in release 1.6.

What remains on the top after these is the flow's own hold margins at the
top's ports (0.04 and 0.06 ns), about -0.010 ns at four port rows, and the
output check's reference register at ``scan_out[43]`` (-0.172 ns at
136 MHz). The latter is known from the hand-off timing record ("Hand-off
run and the top timed from the hand-off folder"): sign-off's output check
takes its reference register's late clock arrival without reconvergence
credit.

Not run
-------

Shift mode, the typical corner and the placement and global-route
estimates were not compared. The slew figures rest on sign-off's
parasitics only, and the flow's own slew was not counted. The session with
the top's hold margins off and the ``scan_out[43]`` path report were run by
hand on run 21's build, not through the make targets. The figures of
cause 4 come from a separate measurement on release 1.5's partition and
are not reproduced by these targets.

Flow fixes
----------

Each cause above is fixed in the flow, in the order of its size. The
figures of a fix are those of the layout runs that judged it; the release's
own figures are in the last section.

**Routed extraction (causes 1, 2 and 4).** The routed stages no longer
extract in the router. The open extractor reads the routed DEF with the
technology LEF's cut resistances and the kit's rules, once, and its nominal
SPEF is written again for each timing corner with the capacitance unit of
that corner (1.12 pF at the slow corner and 0.88 pF at the fast, as
sign-off's own SPEF headers give them), so that each corner is timed on its
own capacitance (``flow/common/extract.tcl``). The routed repair, the final
reports and every check that reads the flow's extraction take these files.
On release 1.5's partition the script's slow and fast SPEF are the same
files, byte for byte apart from the date, as sign-off's. Expected gain: the
whole of causes 1, 2 and 4, about 0.30 ns at the partition's combiner and
0.18 ns at the top's front-end stream.

**Constraints on the wires (cause 3).** The constraints are read again after
every extraction, after the clock tree and on the global routes, and the
parasitics once more after them, since the router times a port's load that
the constraints set only after the parasitics are read again
(``flow/common/constraints.tcl``, ``read_routed_parasitics`` in
``flow/common/corners.tcl``). The routed repair times the outputs, with
release 1.4's false path on them removed, and may buffer at the top too,
where it only sized before; its setup margin falls from 0.45 ns to 0.13 ns
(hold margins record).

**Estimates before routing.** The platform's layer values that the
estimates took (vias at 2 ohm) are replaced by values fitted to release
1.5's routed layouts and their nominal sign-off extraction
(``flow/tech/layer_rc.tcl``, written by ``make layer-rc`` with
``flow/tech/fit_layer_rc.py``), each corner on its own capacitance. They are
sourced by ``flow/common/timing.tcl`` for placement, the clock tree and
global route, and never reach a routed extraction, which runs in another
tool from the DEF. Each layer's capacitance and resistance a micron is the
least-squares fit of the nets' routed totals to their routed length on each
layer, the cuts keep the LEF's resistance, and placement, which knows only
a net's length, takes the slopes of a net's resistance and capacitance
against its length (0.99 ohm and 0.157 fF a micron; the 124 ohm of cuts
that does not grow with length is left out). A first fit that divided a
net's resistance by its length, cuts included (2.7 ohm a micron), made long
nets six times too resistive at placement: the top's placement and clock
tree stages inserted 940 and 976 buffers against release 1.5's 620 and 127,
global route overflowed by 3,980 tracks against 2,705, and detailed routing
took detours that the estimates had not seen (``net4981``: 45 fF at global
route, 231 fF routed), which left the top at -1.171 ns before its routed
repair.

**The placer's own repair.** With the fitted values the timing-driven
placer's repair passes added about 300 buffers to the partition (3,255
``rebuffer`` cells after placement against 2,947) and 450 buf_4 to the
top (638 against 188), which later repair did not need. Both levels now
place with ``-keep_resize_below_overflow 0``: the partition fell from 25,548
to 25,370 placed cells and the top from 9,090 to 8,725 at the same setup
goal.

**Slew.** Both modes' constraints set the 0.8 ns limit on every net, so
every repair stage works to it: placement with the router's own allowance
for the wires to come and no further margin, the clock tree and global
route with 10% in the partition and 30% at the top, and the partition's
routed repair with 10% on sign-off's own parasitics. The top repairs slew
last at global route, because a buffer that its routed repair put on a
partition input would take the pin away from the diode beside it, so it
keeps the larger margin, and global route repairs slew a second time after
its setup repair, whose rebuilt logic left two nets at 0.84 ns. The
combiner's digit select (the nand4_1 ``_31217_`` at 104 fF and 1.87 ns) is
cured at its cause: slew repair now puts a buf_2 (``load_slew28882``) between
the nand4_1 and its loads, and the digit register's worst path at 160 MHz
reads +1.210 ns at sign-off, from another start (release 1.5: +0.029 ns). The partition's channel mouths widen from 60
to 64 um on each side, because the limit made repair buffer the bank write
data and rows that start in the mouth (one mouth held 143 buffers against
84 and detailed placement came out 54 sites short). The top's scan enable
and scan mode nets, which the constraints hold constant in both modes and
repair therefore leaves alone, get planned trees (scan mode from release
1.6), and a tree net that the largest buffer leaves above 0.4 ns is freed
for repair at the clock tree and at global route (the scan mode root
reached 1.28 ns as one net and 0.83 ns behind its tree before that).

Before the first layout run the slew repair was estimated on release 1.5's
databases and with its estimates, the limit set, by counting nets over the
limit and over
the margins that repair would aim at (0.72 ns at 10%, 0.56 ns at 30%):

============================ ========= ========= =========
stage                        over 0.56 over 0.72 over 0.80
============================ ========= ========= =========
partition, placement         405       235       167
partition, clock tree        372       219       139
partition, global route      192       31        14
partition, routed (sign-off) 348       163       103
top, placement               216       114       67
top, global route            255       110       64
top, routed (sign-off)       459       295       246
============================ ========= ========= =========

At one buffer for each net at most, that is up to about 400 cells in the
partition and 450 in the top, of about 1 uW each at the workload's toggle
rates (a buf_1 or buf_2 into 30 fF at 136 MHz), 0.4 and 0.5 mW.

**Bank clock branches.** The fitted values let the tree builder use
inverters, so the search for each bank's clock branch takes only nets that
carry the clock true, behind an even number of inverters, and every branch
is chosen a second time with all four in place; one build had stopped with
bank 1's read clock 0.163 ns ahead of its capture flops and another with
bank 0's 0.458 ns, outside 0.30 to 0.40 ns.

Release 1.6 against sign-off
----------------------------

Record run 22 (commit b52f586) built release 1.6's layouts, which the
release run rebuilt unchanged. Its extraction of each corner is sign-off's,
net by net (``make spef-compare``)::

    subarray slow_1p08V_125C: total capacitance 227.303 pF against 227.303 pF (ratio 1.000), total resistance 4449.3 kohm against 4449.3 kohm
    rx_core slow_1p08V_125C:  total capacitance 235.592 pF against 235.592 pF (ratio 1.000), total resistance 2221.7 kohm against 2221.7 kohm

The difference of the router to sign-off at each class's worst endpoint
(by sign-off), before (release 1.5's flow on release 1.5's layouts) and
after (release 1.6's routed reading on its layouts), in ns, with the
router's slack less sign-off's:

=============== ===== ============ ============ ============ ============
class           check partition    partition    top          top
                      160, before  160, after   160, before  160, after
=============== ===== ============ ============ ============ ============
level           setup +0.305       -0.007       +0.130       -0.198
gating          setup +0.036       +0.006       +0.262       -0.003
demodulator     setup                           -0.025       -0.006
front_end       setup -0.051       +0.007       +0.272       -0.007
partition_ports setup +0.032       -0.123       +0.130       -0.198
history_read    setup +0.007       -0.007
tracker_mac     setup +0.112       -0.000
tracker_read    setup +0.200       -0.000
combiner        setup +0.305       +0.000
correlator      setup +0.035       -0.000
top_sum         setup                           +0.160       -0.000
others          setup +0.243       -0.001       +0.094       -0.000
level           hold  +0.024       +0.000       +0.004       +0.003
gating          hold  +0.028       +0.000       +0.012       +0.000
demodulator     hold                            -0.016       -0.040
front_end       hold  +0.039       +0.000       +0.008       -0.000
partition_ports hold  +0.042       -0.000       -0.056       -0.060
history_read    hold  +0.021       +0.000
tracker_mac     hold  +0.004       -0.000
tracker_read    hold  +0.030       +0.000
combiner        hold  +0.009       -0.000
correlator      hold  +0.013       -0.000
top_sum         hold                            +0.027       +0.000
others          hold  +0.024       +0.000       +0.004       +0.003
=============== ===== ============ ============ ============ ============

At 136 MHz the after figures are the same to the picosecond but for the
worst endpoints that move with the period (partition level -0.123 at
``ps_data[18]``, top level -0.006 at the dm inputs); the full tables of both
grades follow. Every internal class agrees within 7 ps in setup and 3 ps in
hold at both grades, and so do the inputs. Three rows stay outside 10 ps:

- Output ports (``ps_data`` in the partition, 0.123 ns; the top's scan
  outputs, 0.198 ns). The router is the stricter: its output check counts
  the external capture at the reference register's early clock arrival
  with reconvergence credit, sign-off's at the late arrival without it
  (hand-off timing record). No OpenROAD command chooses the arrival that
  the router takes, and on the same parasitics the two timers agree within
  a picosecond on every other path. The flow was not made to copy
  sign-off's output check; the row is listed as open with its cause.
- The top's dm inputs (0.040 ns) and scan inputs (0.060 ns) in hold: these
  are the flow's own hold margins at those ports (PORT_HOLD_MARGIN and
  SCAN_HOLD_MARGIN), which its constraints add on purpose; without them
  the rows agree (baseline, the session with the margins off).

Partition at 160 MHz, routed:

.. include:: correlation/endpoint_subarray_160_routed_reread.rst

Partition at 136 MHz, routed:

.. include:: correlation/endpoint_subarray_routed_reread.rst

Top at 160 MHz, routed:

.. include:: correlation/endpoint_rx_core_160_routed_reread.rst

Top at 136 MHz, routed:

.. include:: correlation/endpoint_rx_core_routed_reread.rst

Global route
~~~~~~~~~~~~

Each global route stage writes the slack of every endpoint on its own
estimates after its repair; ``make global-route-correlation`` compares them
with sign-off's at the layout grade (160 MHz), with a bound of 0.10 ns. The
netlist at global route differs from the routed one only by the routed
repair's few cells (none at the top in run 22).

.. include:: correlation/global_routing_subarray.rst

.. include:: correlation/global_routing_rx_core.rst

Global route reads the hold classes within 0.06 ns in the partition and
0.10 ns at the top. It reads the partition's dense datapath 0.17 to
0.38 ns worse than routed (combiner -0.382, correlators -0.212, tracker
-0.173 and -0.193 ns) and the history reads and clock gates 0.09 and
0.12 ns better, and at the top the long wires up to 0.35 ns worse (others,
front-end stream) or 0.18 ns better (clock gates, the scan outputs). The
target of 0.10 ns is missed in seven of the partition's twenty rows and
six of the top's fourteen. Three fits of the estimates' values were
tried, each judged at global route and after routing:

================================== ========================================================
values for the estimates           result
================================== ========================================================
the platform's (release 1.5's),    top: global route read +0.071 ns and the routed wires
vias at 2 ohm                      -0.412 ns before the routed repair
routed geometry, placement at a    top: 940 and 976 buffers at placement and the clock
net's totals over its length       tree (release 1.5: 620 and 127), 3,980 tracks of
(2.7 ohm a micron)                 overflow (2,705), -1.171 ns routed before repair
routed geometry, placement at the  kept: partition -0.38 to +0.12 ns, top -0.35 to
slopes against length              +0.18 ns at global route; 25,366 and 8,712 cells
the router's own estimate lengths, partition -0.36 to +0.04 ns, top -0.06 to +0.19 ns;
one layer at a time (commit        26,112 and 8,896 cells, over both ceilings, so it was
7f3a9fc)                           taken back
================================== ========================================================

The estimates overstate a short net that stays in one gcell (its
capacitance read twice the routed at the median below 2 fF) and the nets of
crowded regions, and understate the long wires that detailed routing takes
round congestion; one value a layer cannot follow all three. The margin at
global route (0.20 ns) therefore buys more repair than the datapath needs,
and the routed repair closes what the long wires lose.

Slew
~~~~

``make slew-report`` on run 22's sign-off extraction, func mode::

    slew: subarray slow_1p08V_125C func: 0 nets over 0.8 ns, worst 0.720 ns at _31380_/A2 (sg13g2_nand4_1)
    slew: subarray fast_1p32V_m40C func: 0 nets over 0.8 ns, worst 0.104 ns at u_history_memory.banks[1].u_bank.u_sram/A_DIN[30] (sg13g2_buf_1)
    slew: rx_core slow_1p08V_125C func: 0 nets over 0.8 ns, worst 0.692 ns at _06999_/B (subarray)
    slew: rx_core fast_1p32V_m40C func: 0 nets over 0.8 ns, worst 0.436 ns at g_partition[1].u_subarray/cfg_wdata[8] (sg13g2_inv_8)

Sign-off's electrical check passes at every corner in both modes at both
grades; its worst pin is the partition's read gate test enable at
0.777 ns (slow corner).
