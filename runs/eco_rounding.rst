Rounding ECO on the routed top (release 1.3)
=============================================

The ECO stage (``flow/eco/rounding.tcl``, run by ``make eco`` through
``flow/eco.mk``) takes release 1.2's routed top as ``make`` rebuilds it and
replaces the fan-in cone of the 33 registers whose D input the patch changes:
``u_final_sum.dm_data[0..31]`` and ``u_core_regs.top_read_data[8]``. Both
syntheses are read by ``flow/eco/cones.py``, which also simulates them from
the same random start states. In every round the 33 D inputs differed and no
other register input, macro input or output port did.

Where the rounding operand enters
---------------------------------

The operand r can join the first adder level, as a third operand of one pair,
or the low 12 bits of the second level's carry-select sum. Release 1.2's
sign-off run (commit 8f9feff, run 11 of runs/make_signoff.rst, func mode)
gives the worst setup slack into each group of registers:

==================================== ============ ============ ================================
endpoints                            slow (ns)    fast (ns)    worst start point, slow
==================================== ============ ============ ================================
first level, ``pair_q[1]``           +0.199       +4.422       ``u_subarray_align.select[10]``
first level, ``pair_q[0]``           +0.370       +4.478       ``u_subarray_align.select[4]``
first level, ``pair_i[0]``           +0.479       +4.490       ``u_subarray_align.select[1]``
first level, ``pair_i[1]``           +0.491       +4.496       ``u_subarray_align.select[11]``
second level, ``dm_data`` I          +0.486       +4.529       ``u_final_sum.pair_i[0][0]``
second level, ``dm_data`` Q          +0.553       +4.545       ``u_final_sum.pair_q[0][13]``
ID read bit, ``top_read_data[8]``    +1.421       +4.954       ``u_cdc_bridge.core_address[6]``
==================================== ============ ============ ================================

A third operand costs about one XOR level, 0.15 to 0.36 ns at the slow
corner. The first level holds the top's worst path, and its best pair has
+0.370 ns on ``pair_q[0]``, so r there would leave 0.01 to 0.22 ns and fall
under the ECO's target of +0.100 ns at its worse end. It would also load r
a cycle ahead of the shift, so that a CONTROL write in beat 5 mixes two
settings in one sample. The second level has +0.486 ns and takes r in the
shift's own cycle, so r enters there: the low part adds r as a third operand
and carries 0, 1 or 2 into the upper bits, whose carry select holds three
candidates. The ID bit's read mux has over a nanosecond to spare.

Cones
-----

================================ ======= ===== ============
cone                             cells   nets  start points
================================ ======= ===== ============
release 1.2, synthesized         511     619   108
release 1.2, routed              591     699   108
patched synthesis                704     812   108
================================ ======= ===== ============

The routed cone holds 56 repair buffers and 64 cells that timing repair
rebuilt in release 1.2 (``remap*``). 37 of its cells have the function and
inputs of a patched cell and stay as routed. 514 feed only the cone and were
removed; the 40 others of the routed cone also feed other logic (the address
decode of the read mux, buffers on the pair registers) and stay.

Attempts
--------

Every attempt reads the same database and cones. Slack is at the slow corner
on the router's own extraction after detailed routing, where it is not
marked otherwise.

== =========================================== ======= ===== ========= ============= ==========
#  change                                      removed added nets      second level  sign-off
                                                             rerouted  (ns)
== =========================================== ======= ===== ========= ============= ==========
1  cells at the mean of their nets' pins,      559     704   1,693     -4.417
   no repair
2  repair of the new cells, old cells          552     704 +           -1.66 (GR)
   ``dont_touch``, then put back in place
3  start nets anchored where release 1.2's     552     704 +           -2.83 (GR)
   cone took them in
4  timing-driven incremental placement,        552     754   1,620     -0.172
   old cells locked
5  repair on placement estimates               552     776   1,630     +0.346        nets over
6  cells of the patched cone kept as routed,   514     844   1,698     +0.427        +0.205,
   setup margin 0.3 ns                                                               nets over
7  estimates from the platform's wire values,  514     738   1,543     +0.393        +0.136
   setup margin 0.05 ns
== =========================================== ======= ===== ========= ============= ==========

(GR: global route estimate after repair. Attempts 2 and 3 were not routed,
and their repair buffers were not counted.)

Attempt 1 placed the synthesized cells as they come, every one of drive 1.
The worst path ran from ``out_shift[0]`` through 27 cells into
``dm_data[15]``, with up to 0.115 pF on a net, and the cells lay spread over
850 um between the pair registers and the output registers. The stage's
fill removal also took out 7 ``sg13g2_decap_4`` cells that release 1.2's
antenna repair had placed as fill. Since then only the four fill masters are
removed.

Attempt 2 gave repair the new cells and the nets whose pins changed. Repair
left every old cell's size alone but nudged 402 of them a site aside to make
room for its buffers, and the stage stopped on them. Old cells now go back to
their places after repair and the new cells are legalized around them.

Attempt 4 runs ``global_placement -incremental -timing_driven`` with every old
cell locked: the placed slack rose from -3.28 to -0.96 ns. Repair still gained
little, since the global route estimate read the new cone up to 0.45 ns worse
than the extraction after detailed routing. Repair on placement estimates
(attempt 5) met the period, but sign-off counted 1,630 nets rerouted against
the target of 1,624. Keeping the 37 cells of the patched cone that the routed
database already holds (attempt 6) saves 38 removals and their nets, but the
repair behind it added 107 cells.

A sweep of the setup margin in attempt 6 gave results that did not follow the
margin:

======= ======= ====== =============
margin  added   nets   second level
======= ======= ====== =============
0.10    720     1,549  +0.147
0.20    731     1,542  +0.293
0.25    752     1,596  +0.173
0.30    844     1,698  +0.427
0.35    800     1,616  +0.394
======= ======= ====== =============

The cause is the stage's first extraction, which gives the figures before the
ECO. After it the router's estimates follow the extraction rules instead of
the platform's wire values. On one routed layout the placement estimate read
the second level +0.194 ns before an extraction and -0.012 ns after it,
against +0.264 ns extracted, and in the session repair had trusted +0.49 ns.
The stage now sources the platform's wire values again after that
extraction (attempt 7). The placement estimate then reads 0.05 to 0.1 ns
below the extraction after routing, and every result of the sweep lies 0.27
to 0.43 ns above its margin:

======= ======= ====== =============
margin  added   nets   second level
======= ======= ====== =============
0.00    758     1,588  +0.344
0.05    738     1,543  +0.393
0.10    762     1,564  +0.369
0.15    817     1,630  +0.528
0.20    816     1,622  +0.494
0.30    841     1,672  +0.728
======= ======= ====== =============

The margin of 0.05 ns gives the fewest rerouted nets and the second level
+0.136 ns at sign-off. Sign-off reads the new cone 0.26 ns below the router's
extraction, where release 1.2's cone was 0.17 ns below it.

Result
------

The stage's report (``build/rx_core_eco/reports/eco.rpt``):

::

    eco: cells removed                           514
    eco: cells added                             738
    eco: cells resized                             0
    eco: nets with new or changed pins           892
    eco: nets rerouted                          1543
    eco: router markers                            0
    eco: antenna nets                              0

Both cones before and after, at the slow corner:

================================ ================== ================== ================== ==================
path                             router, before     router, after      sign-off, before   sign-off, after
================================ ================== ================== ================== ==================
first adder level (pair_*)       +0.347             +0.338             +0.198             +0.190
second adder level (dm_data*)    +0.654             +0.393             +0.486             +0.136
top, setup, slow                 +0.347             +0.338             +0.199             +0.136
top, setup, fast                 +1.724             +1.726
top, hold, slow                  +0.272             +0.272
top, hold, fast                  +0.073             +0.073             +0.072             +0.072
================================ ================== ================== ================== ==================

The sign-off columns come from ``make eco-cone-slack``, which times both
databases in the router on sign-off's slow parasitics. The worst second-level
path after the ECO runs from ``pair_i[0][4]`` to ``dm_data[1]``. The first
level lost 8 ps although none of its cells changed: the router moved 137 nets
whose pins did not change to make way for the new wires, 7 clock leaf nets
and several reset nets among them, and the launch clock of
``select[10]`` arrives 3 ps later.

The incremental global route of the last attempt left 20 gcell edges one
track over the adjusted capacity, each within its free tracks, and detailed
routing ended with 0 markers.

Of the 1,543 rerouted nets, 514 went with the removed cells, 738 are new, 154
kept their wires' ends but gained or lost pins, and 137 were moved by the
router. The checks of sign-off on the ECO top, with the frozen table that
``make eco-frozen-table`` generated:

::

    PASS  placement    3 of 3 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 7 s
            note: placement: frozen.except allows 514 changes
    PASS  parasitics   3 of 3 items passed, 30 s
    PASS  slack        45 of 45 items passed, 30 s
    PASS  routing      6 of 6 items passed, 46 s
    figures: ... setup_slack_ns=0.13622 hold_slack_ns=0.071601

All five goals of the ECO pass. The two goals of the bench are not measured
by these groups. Two runs of the stage at 4 threads gave the same DEF,
netlist and SPEF, and two streams of its DEF the same GDS.

``make eco-probe`` damages three copies of the database and the stage stops
on each before it changes anything:

::

    damage: u_final_sum.pair_i[0][4] renamed probe_register
    eco: STOP: the routed cone starts at register probe_register Q, which release 1.2's synthesized cone does not reach
    damage: _05297_/B1 fed from u_core_regs.cfg_wdata\[0\]
    eco: STOP: the routed cone starts at register u_core_regs.cfg_wdata[0]$_DFF_PP0_ Q, which release 1.2's synthesized cone does not reach
    damage: _05219_ made a sg13g2_nor2_1
    eco: STOP: cone cell _05219_ is a sg13g2_nor2_1, where release 1.2's synthesis has a sg13g2_nand2_1
    eco probe: the stage stopped on every fault

The stage and its targets are those of commit a84a39b. The release run (run
13 of the make_signoff run record, commit 6ed62a4) rebuilt release 1.2's top
from a clean checkout, ran the stage on it and gave the same figures, with
``SIGNOFF PASS`` on the ECO top (32 checks, the five goals of the ECO among
them) and every project check of the ECO top passing: flat timing +0.128 /
+0.072 ns (a partition path, as in release 1.2), the view check 2.7 ps,
equivalence with the patched RTL proved, scan shift and capture (1,024
patterns, 0 mismatches), the four-state check, the stricter antenna deck (0
markers), the layout check and the frozen table's comparison.

Lock of the ECO configuration
-----------------------------

The top's limits are locked a second time under the ECO's name, and the ECO
configuration includes that file. A copy of the configuration named
``rx_core_eco`` that included the frozen top's limits instead failed the
lock check, and the committed configuration passes it:

::

    FAIL  lock         2 of 3 items passed, 0 s
            fail limits: 1 locked limits files of this name are not included: signoff/rx_core_eco.limits.toml
    PASS  lock         3 of 3 items passed, 0 s
