Hand-off run and the top timed from the hand-off folder
=======================================================

The hand-off folder is what chip integration receives: both levels' GDS,
abstracts, Liberty views in two modes at three corners, netlists, sign-off's
SPEF, SDC, scan descriptions and sign-off reports. This record covers its
end-to-end build and a check that times the top from that folder and the
kit alone, as a new user would. It was first built on the release 1.1
build (run 9 of the make_signoff record, commit 7820f66), from a later
checkout whose design inputs equal those of 7820f66, which ``make handoff``
confirms from sign-off's input hashes. Release 1.2 was handed off in its
own release run (run 11, commit 8f9feff), after ``make signoff`` in the
same checkout.

The hand-off run
----------------

``make handoff`` redid no layout stage. It wrote only the two netlists with
supply pins and the four SDC files, then copied 36 files into
``build/handoff/``. Two defects of the recipe were mended:

- The SDC files were written without parasitics. The constraints take each
  port's reference register as the one nearest the mean clock arrival, and
  with ideal wires another register was taken than sign-off's. The writer
  now reads sign-off's slow extraction, as sign-off does.
- Two kinds of the MANIFEST held a comma, which split their lines into
  seven fields. The kinds were reworded and ``make handoff`` now fails on a
  line of any other width than six.

====================== ====================================== ====================================== ======================================
clock                  sign-off, slow                         hand-off SDC, before                   hand-off SDC, after
====================== ====================================== ====================================== ======================================
``clk_core``           ``u_final_sum.pair_q[0][9]``           ``u_subarray_align.g_partition[2].``   ``u_final_sum.pair_q[0][8]``
                                                              ``line[0]``
``clk_fabric``         ``u_cdc_bridge.hold_write_data[12]``   ``u_cdc_bridge.fabric_read_data[11]``  ``u_cdc_bridge.hold_write_data[12]``
worst hold, views      +0.3124 ns                             +0.2969 ns                             +0.3126 ns
session, func slow
====================== ====================================== ====================================== ======================================

The two ``clk_core`` registers of sign-off and of the new SDC are 0.1 ps
apart at the slow corner. Sign-off takes its reference at each corner
anew, while one SDC a mode can carry only one, so the hand-off keeps the
slow corner's.

The sessions
------------

``make handoff-timing`` times the top in fresh sessions of the router's
timing engine for each mode at the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) corners. Each session reads the kit's cell Liberty of the
corner (revision 0.1.4 in ``libs.ref``, as sign-off's corners and the flow's
lists name it) and the 256x32 two-port memory Liberty of the corner (the
fast one at -55 C), the same files that sign-off read, and otherwise only
hand-off files, whose sha256 must match the MANIFEST.

- views: ``rx_core.v``, ``rx_core_CORNER.spef``, the partition's view of the
  mode and corner and ``rx_core_MODE.sdc``;
- flat: both netlists, the top's SPEF and ``subarray_CORNER.spef`` under
  each of the four instances, and ``rx_core_MODE.sdc``;
- funcview: the views session in shift mode with the func view, which is
  how sign-off reads the partition in shift mode.

Each session records its worst setup and hold path under the hand-off SDC,
then measures every partition boundary pin as the view check does. The
compare script puts the views sessions against sign-off's worst slack of the
mode and corner (its report's figures and path reports) and the view check's
views tables, and the flat sessions against flat timing's reports and the
view check's flat tables.

Release 1.5 (runs 19 to 21)
---------------------------

Release run 19 (commit 938f908) ran ``make handoff-timing`` at both grades
after ``make handoff``, and both failed. Two faults were the hand-off's:

- The hand-off SDC took its ``clk_core`` port reference register from the
  router's timer (``first[0]``), where sign-off took
  ``align_shadow[11]``, 0.05 ns apart. Commit 95a2bcb takes each clock's
  reference pin from sign-off's effective constraints of the slow corner.
- The session's reports did not hold flat timing's worst hold path
  (``dm_block_strobe``), which under the new reference register was not
  among its 100 worst. The session now reports the worst path of every port,
  as flat timing does (same commit).

One failure a grade was left on run 19's build: the views session's worst
setup path, partition 2 to ``scan_out[23]``, +0.2833 ns at 160 MHz and
+0.8008 ns at 136 MHz, which sign-off times in its output check at
+0.5169 ns and +1.0344 ns. Sign-off's path reports hold no output path (its
five worst a group are all register paths), so the compare found no
counterpart and could not explain the difference.

Cause. Both timers take the external capture at the reference register's
clock arrival, and the 5% OCV derates give that register a late and an
early arrival in one corner: 2.4064 ns and 2.1186 ns for
``align_shadow[11]`` at the slow corner. Sign-off's output check takes the
late arrival with no reconvergence credit; the router's timer takes the
early one and credits the clock path that the launch shares with it
(0.0542 ns here):

::

    +0.2833 + (2.4064 - 2.1186) - 0.0542 = +0.5169 ns

Over all 113 outputs and the eight views sessions of both grades, sign-off's
output slack equals the session's slack plus the late arrival at sign-off's
reference register, less the early arrival at the session's own and the
session's reconvergence credit, within 1.8 ps. At the fast corner sign-off
takes another reference register (``u_timebase.out_phase[6]``) than the
hand-off SDC, which carries the slow corner's; the formula takes both from
the session's clock table. The session's figure is the lower and is the one
that holds for an integrator's capture register, whose clock may come early.
This is also the cause of the output difference that releases 1.1 to 1.4
left open (``dm_data[20]`` 0.11 ns kinder in sign-off at the same reference
register).

Commit 6a83999 reads sign-off's output setup slacks and reference registers
from its constraint table (``sta.tsv``) and each session's own reference
registers from the constraints that it read. An output path that sign-off's
reports do not hold is compared with the output check, and every output
port of every views session is compared so; a residual over 5 ps fails the
target, and ``outputs.tsv`` lists both figures of every output. ``make handoff-timing-probe`` must now also see the outputs fail
under the other grade's constraints: at 160 MHz with the 136 MHz SDC, 78 of
113 outputs (the 35 fabric outputs keep their 10 ns) differ by up to
+0.5181 ns. On run 19's build both grades then passed with no failure:

::

    handoff timing: views func slow_1p08V_125C outputs: 113 of 113 equal sign-off's output check within 5 ps once its reference register's late arrival is taken, worst -1.5 ps at scan_out[43]
    handoff timing: views func slow_1p08V_125C setup +0.2833 ns, sign-off +0.3237 ns, difference -0.0404 ns (explained: port reference)
    handoff timing: 939 differences over 5 ps, 0 failures

Record run 20 (commit 8fcd467) and release run 21 (commit e5c6663) ran
``make handoff``, ``make handoff-timing`` at both grades and its probe at
both grades after ``make signoff``, all with exit status 0 (942 differences
over 5 ps at 136 MHz and 939 at 160 MHz, each explained; 0 failures).
Worst paths of release run 21 in func mode, against sign-off (SO) and flat
timing (FT):

============= ===== =========== =========== =========== ====================
session       check 136 MHz     160 MHz     reference   verdict
============= ===== =========== =========== =========== ====================
views slow    setup +0.8008     +0.2833     +0.8412 /   port reference
                                            +0.3237 SO  (``scan_out[23]``)
views slow    hold  +0.3077     +0.3077     +0.3074 SO  agrees
views fast    setup +1.7476     +1.3966     +1.7711 /   port reference
                                            +1.4201 SO
views fast    hold  +0.0763     +0.0763     +0.0738 SO  agrees
flat slow     setup +0.8057     +0.0288     +0.5560 /   port reference /
                                            +0.0290 FT  agrees
flat slow     hold  +0.2570     +0.2570     +0.1690 FT  port reference
flat fast     setup +1.7476     +1.3966     +1.6720 /   port reference
                                            +1.3210 FT
flat fast     hold  +0.0629     +0.0629     +0.0450 FT  port reference
============= ===== =========== =========== =========== ====================

Every output of every views session equals sign-off's output check within
1.8 ps once the two reference arrivals and the session's credit are taken.
At every boundary pin the sessions equal the view check's tables to
0.0000 ns, and the views sessions differ from the flat ones by 8.0 ps at
most.

Release 1.2 (run 11)
--------------------

``make handoff`` wrote all 36 files with their manifest
(``handoff: 36 files in build/handoff, commit 8f9feff...``). The first
``make handoff-timing`` of run 11 failed on one figure:

::

    handoff timing: FAIL flat_func_fast_1p32V_m40C setup: +1.7550 ns against flat timing's +1.6990 ns

The flat session's worst setup path at the fast corner was the
``dm_code_phase[5]`` input, and flat timing's report, ten paths a group,
held only its worst output paths, so the script could not time that path on
both sides. Flat timing now also reports the worst path of every port
(commit 3d818b3); rerun on the same build in the same checkout, the
path is +1.7820 ns in flat timing, 27.0 ps from the session, all of it the
port reference, and the target passed with 13 differences over 5 ps, each
explained, and no failure.

================ ===== ========== =================================================== =========== ===========
session          check slack (ns) worst path                                          reference   difference
================ ===== ========== =================================================== =========== ===========
views func slow  setup +0.1982    ``select[10]`` to ``pair_q[1][20]``                 +0.1987 SO  -0.5 ps
views func slow  hold  +0.2930    ``ahb_hwdata[0]`` to ``hold_write_data[0]``         +0.2929 SO  +0.1 ps
views func fast  setup +1.7550    ``dm_code_phase[5]`` to ``code_phase[5]``           +1.7633 SO  -8.3 ps
views func fast  hold  +0.0714    ``ahb_hwdata[0]`` to ``hold_write_data[0]``         +0.0717 SO  -0.3 ps
views shift slow setup +25.5221   ``fe3_data[16]`` to partition 3 ``fe_data[16]``     +25.5218 SO +0.3 ps
views shift slow hold  +0.2930    ``ahb_hwdata[0]`` to ``hold_write_data[0]``         +0.2929 SO  +0.1 ps
views shift fast setup +27.5718   ``fe2_data[9]`` to partition 2 ``fe_data[9]``       +27.5811 SO -9.3 ps
views shift fast hold  +0.0714    ``ahb_hwdata[0]`` to ``hold_write_data[0]``         +0.0717 SO  -0.3 ps
flat func slow   setup +0.1281    partition 2 ``operand_a_imag[7]`` to                +0.1280 FT  +0.1 ps
                                  ``product_imag_imag[30]``
flat func slow   hold  +0.2930    ``ahb_hwdata[0]`` to ``hold_write_data[0]``         +0.2930 FT  0.0 ps
flat func fast   setup +1.7550    ``dm_code_phase[5]`` to ``code_phase[5]``           +1.6990 FT  +56.0 ps
flat func fast   hold  +0.0714    ``ahb_hwdata[0]`` to ``hold_write_data[0]``         +0.0720 FT  -0.6 ps
flat shift slow  setup +25.5219   ``fe3_data[16]`` to partition 3 ``pin_data[16]``    +25.6400 FT -118.1 ps
flat shift slow  hold  +0.2930    ``ahb_hwdata[0]`` to ``hold_write_data[0]``         +0.2930 FT  0.0 ps
flat shift fast  setup +27.5715   ``fe2_data[9]`` to partition 2 ``pin_data[9]``      +27.5980 FT -26.5 ps
flat shift fast  hold  +0.0714    ``ahb_hwdata[0]`` to ``hold_write_data[0]``         +0.0720 FT  -0.6 ps
================ ===== ========== =================================================== =========== ===========

SO is sign-off and FT flat timing. At every boundary pin the views and flat
sessions equal the view check's tables to 0.0000 ns, and the views sessions
differ from the flat ones by 2.7 ps at most. Every difference over 5 ps is
the clock arrival at the port's reference register, with at most 1.0 ps
left over:

- views func fast setup, -8.3 ps, and views and funcview shift fast setup,
  -9.3 ps: the hand-off SDC carries the slow corner's reference register,
  sign-off takes another at the fast corner.
- flat func fast setup, +56.0 ps: flat timing's worst is the ``dm_data[21]``
  output (+1.6990 ns), which the session has at +1.7591 ns; flat timing's
  reference, taken among all registers, the partitions' included, arrives
  later, which tightens the outputs and loosens the inputs
  (``dm_code_phase[5]`` +1.7820 ns in flat timing).
- flat shift slow and fast setup, -118.1 and -26.5 ps: the same reference on
  the fe inputs into partitions 3 and 2.

Release 1.1 (run 9)
-------------------

================ ===== ========== ================================================= =========== ===========
session          check slack (ns) worst path                                        reference   difference
================ ===== ========== ================================================= =========== ===========
views func slow  setup +0.3112    ``select[1]`` to ``pair_q[0][20]``                +0.3120 SO  -0.8 ps
views func slow  hold  +0.3126    ``ahb_hwdata[1]`` to ``hold_write_data[1]``       +0.3124 SO  +0.2 ps
views func fast  setup +1.5826    ``dm_code_phase[5]`` to ``code_phase[5]``         +1.5889 SO  -6.3 ps
views func fast  hold  +0.0758    ``ahb_hwdata[1]`` to ``hold_write_data[1]``       +0.0709 SO  +4.9 ps
views shift slow setup +25.8804   ``fe0_valid`` to ``fe_valid_q``                   +25.8798 SO +0.6 ps
views shift slow hold  +0.3126    ``ahb_hwdata[1]`` to ``hold_write_data[1]``       +0.3124 SO  +0.2 ps
views shift fast setup +27.7434   partition 2 ``scan_out[0]`` to ``scan_out[20]``   +27.7706 SO -27.2 ps
views shift fast hold  +0.0758    ``ahb_hwdata[1]`` to ``hold_write_data[1]``       +0.0709 SO  +4.9 ps
flat func slow   setup +0.0999    partition 3 ``operand_a_real[7]`` to              +0.100 FT   -0.1 ps
                                  ``product_real_imag[30]``
flat func slow   hold  +0.3126    ``ahb_hwdata[1]`` to ``hold_write_data[1]``       +0.313 FT   -0.4 ps
flat func fast   setup +1.5826    ``dm_code_phase[5]`` to ``code_phase[5]``         +1.583 FT   -0.4 ps
flat func fast   hold  +0.0758    ``ahb_hwdata[1]`` to ``hold_write_data[1]``       +0.071 FT   +4.8 ps
flat shift slow  setup +25.8804   ``fe0_valid`` to ``fe_valid_q``                   +25.983 FT  -102.6 ps
flat shift slow  hold  +0.3126    ``ahb_hwdata[1]`` to ``hold_write_data[1]``       +0.313 FT   -0.4 ps
flat shift fast  setup +27.7443   partition 2 ``stored_real[35]`` to                +27.753 FT  -8.7 ps
                                  ``scan_out[20]``
flat shift fast  hold  +0.0758    ``ahb_hwdata[1]`` to ``hold_write_data[1]``       +0.071 FT   +4.8 ps
================ ===== ========== ================================================= =========== ===========

SO is sign-off and FT flat timing. The funcview sessions gave the views
sessions' figures to 0.1 ps. At every boundary pin the views and flat
sessions equal the view check's tables to 0.0000 ns, and the views sessions
differ from the flat ones by 3.6 ps at most, as in the view check.

Differences over 5 ps in release 1.1
------------------------------------

Every difference over 5 ps lies on a path that starts at an input port or
ends at an output port, and each one is the clock arrival that the run takes
at the port's reference register:

- views func fast setup, -6.3 ps. The hand-off's ``clk_core`` reference
  (``pair_q[0][8]``, the slow corner's) arrives 5.1 ps later at the fast
  corner than ``pair_i[0][12]``, which sign-off takes there. The same effect
  on ``clk_fabric`` gives the +4.9 ps of every fast hold figure.
- views shift fast setup, -27.2 ps. On ``scan_out[20]`` the router's timing
  engine takes the reference register's early clock arrival with 21.3 ps of
  reconvergence credit, while sign-off's takes its late arrival and no
  credit, so sign-off gives that output 90.9 ps more slack (+27.8343 ns). Its
  worst path is then the ``fe3_data[15]`` input, 6.5 ps apart by the
  reference choice. The funcview session gives the same figure, so the
  partition's view mode plays no part here.
- flat shift slow setup, -102.6 ps. Flat timing takes the register nearest
  the mean over all registers, the partitions' included, whose clock arrives
  at 2.017 ns against 2.158 ns for the hand-off's reference. ``fe0_valid``
  is 140.6 ps tighter here and ``scan_out[20]`` 93.4 ps looser.
- flat shift fast setup, -8.7 ps. Same path. Flat timing's reference shares
  more of its clock path with partition 2's clock pin and gives 7.7 ps more
  reconvergence credit.

The engines' difference at an output's reference register reaches every
output port, below the worst paths that the target compares. ``dm_data[20]``
in func mode at the slow corner has +0.8556 ns here and +0.9701 ns in
sign-off, 114.5 ps apart with reference registers 0.1 ps apart, so the
output budget slacks that sign-off reports are about 0.11 ns kinder than
the router's timing engine finds them.

None of these comes from the hand-off files. The port reference is a choice
that each run of the constraints makes from its own clock arrivals, and the
difference in reconvergence credit at an output's reference register lies
between the two timing engines.

What fails the target
---------------------

The compare script fails the target:

- on any boundary figure more than 5 ps from the view check's, since both
  read the same views, netlists and parasitics;
- on a views session more than 25 ps from the flat session at any boundary
  pin (the view check's own bound);
- on a worst setup or hold figure more than 5 ps from sign-off or flat
  timing, unless each worst path, timed on both sides, differs only by the
  clock arrival and reconvergence credit at the port's reference register
  (within 5 ps), or, in shift mode through a partition pin, the funcview
  session agrees with sign-off; an output path that sign-off's reports do
  not hold is timed on sign-off's side by its output check (release 1.5);
- on any output of a views session whose setup slack differs from sign-off's
  output check by more than 5 ps beyond the two reference arrivals and the
  session's reconvergence credit (release 1.5);
- on a negative slack, a missing file or session, a hand-off file that
  differs from the MANIFEST, a kit Liberty that sign-off or the flow did not
  read, or a report whose worst path does not equal its run's worst figure.

``make handoff-timing-probe`` gives the fast views session the slow
partition view and the fast flat session the partition's slow SPEF, and
passes only when both fail. Both did:

::

    handoff timing: FAIL views_func_fast_1p32V_m40C hold: -0.1179 ns against sign-off's +0.0709 ns
    handoff timing: FAIL views_func_fast_1p32V_m40C: 1150 boundary figures differ from the view check by more than 0.005 ns, worst +2.0077 ns at g_partition[0].u_subarray/scan_out[2] late
    handoff timing: FAIL flat_func_fast_1p32V_m40C: 1148 boundary figures differ from the view check by more than 0.005 ns, worst +0.1202 ns at g_partition[0].u_subarray/scan_out[2] late

The slow SPEF left the flat worst paths within 5 ps, because they lie in the
top. Only the boundary comparison caught it. A hand-off with a SPEF file
removed stopped at the MANIFEST check, and with its MANIFEST line removed
too, the session that read it failed.

Release 1.6
-----------

Release 1.6's hand-off (release run 23, commit 075399d) carries the same
files as release 1.5's, with the 0.8 ns slew limit in every constraint file
(``make handoff`` refuses one without it, and ``make handoff-sdc-probe``
shows it refusing) and each SPEF named in the MANIFEST by the RC corner of
its timing corner. ``make handoff-timing`` passed at both grades on run
23's build::

    handoff timing: views func fast_1p32V_m40C boundary against the flat session, worst difference 0.0024 ns
    handoff timing: views shift slow_1p08V_125C boundary against the flat session, worst difference 0.0028 ns
    handoff timing: 8 differences over 5 ps, 0 failures

The eight differences over 5 ps are worst setup paths that end at ports,
each explained by its port reference (the sessions read the hand-off
constraints' reference register and the router's output check, sign-off its
own; at 160 MHz the views session reads +0.2258 ns where sign-off reads
+0.4202 ns, at ``scan_out``), as in release 1.5. Every one of the 113
outputs equals sign-off's output check within 5 ps once its reference
register's late arrival is taken (``outputs.tsv`` lists both figures).

Not checked
-----------

- The typical corner, and the partition timed alone from its own hand-off
  SDC, whose reference register (``u_combiner.active_weights[14]``) is not
  sign-off's (``u_eigen_tracker.vectors[5].stored[9]`` at the slow corner).
- The top's own views (``rx_core_*.lib``), which no higher level times here.
- The MANIFEST names the commit of the checkout that ran ``make handoff``,
  not the one that built the layouts. The two agree in every input of
  sign-off.
