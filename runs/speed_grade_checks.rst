Project checks at both speed grades
===================================

One layout of each level is signed off at 136 and at 160 MHz. ``make
signoff`` runs sign-off four times, each top after its own grade's partition:

=============== ============================ ===========================
configuration   output folder                grade
=============== ============================ ===========================
subarray        build/signoff/subarray       136 MHz, 7.352 ns
rx_core         build/signoff/rx_core        136 MHz
subarray_160    build/signoff/subarray_160   160 MHz, 6.25 ns
rx_core_160     build/signoff/rx_core_160    160 MHz
=============== ============================ ===========================

It then runs every project check at 136 MHz as release 1.4 did, flat
timing, the view check and the clock-gate checks again at 160 MHz, and
``make power-grades``, which covers both grades. A check that depends on the
grade takes ``GRADE=136`` or ``GRADE=160``. constraints/grades.mk exports
that grade's figures, and the check reads build/signoff/LEVEL at 136 MHz or
build/signoff/LEVEL_160 at 160 MHz. Its outputs keep release 1.4's names at
136 MHz and carry a ``_160`` suffix at 160 MHz, so the two grades never
overwrite each other.

Flat timing, the view check, the gate checks and the hand-off constraints
read every clock period back from the timer after the constraints are read,
and compare it with the ``create_clock`` lines of sign-off's effective
constraints from the run whose parasitics they use (mode and corner
matching). A session that has the other grade's figures stops with the two
periods.

Checks
------

Grade-dependent checks:

+----------------------+-------+-------------------------------------------+---------------------------------------------+
| check                | grade | reads                                     | writes                                      |
+======================+=======+===========================================+=============================================+
| flat-timing          | 136   | build/signoff/{subarray,rx_core}/         | build/rx_core/reports/flat_MODE_CORNER_*,   |
|                      |       | parasitics, rx_core/timing/.../           | build/rx_core/flat_MODE_CORNER.log          |
|                      |       | effective.sdc, both final.v               |                                             |
+----------------------+-------+-------------------------------------------+---------------------------------------------+
| flat-timing          | 160   | the same from the ``*_160`` runs          | reports/flat_160_MODE_CORNER_*,             |
|                      |       |                                           | build/rx_core/flat_160_MODE_CORNER.log      |
+----------------------+-------+-------------------------------------------+---------------------------------------------+
| view-check           | both  | the grade's runs' parasitics and          | build/rx_core/view_check (136),             |
|                      |       | effective SDC, build/signoff/subarray.rc, | build/rx_core/view_check_160                |
|                      |       | the partition's views                     |                                             |
+----------------------+-------+-------------------------------------------+---------------------------------------------+
| gate-checks          | both  | final.odb of both levels, the grade's     | build/LEVEL/gate_checks.log,                |
|                      |       | slow SPEF and effective SDC               | build/LEVEL/gate_checks_160.log             |
+----------------------+-------+-------------------------------------------+---------------------------------------------+
| power-split          | both  | the grade's report.json,                  | build/power/power_split.rst,                |
|                      |       | power/instances.tsv, activity, netlists,  | build/power/power_split_160.rst             |
|                      |       | designs/subarray{,_160}.json              |                                             |
+----------------------+-------+-------------------------------------------+---------------------------------------------+
| power-grades         | both  | all four runs' report.json, both          | build/power/power_grades.rst                |
|                      | at    | partition activities, subarray/final.v    |                                             |
|                      | once  |                                           |                                             |
+----------------------+-------+-------------------------------------------+---------------------------------------------+
| handoff              | both  | all four runs (inputs unchanged, SPEF     | build/handoff with LEVEL_MODE_GRADE.sdc     |
|                      | at    | equal to LEVEL.rc), build/LEVEL/          | and LEVEL{,_160}_signoff.json, MANIFEST     |
|                      | once  | handoff_MODE_GRADE.sdc                    | release 1.5                                 |
+----------------------+-------+-------------------------------------------+---------------------------------------------+
| handoff-timing       | both  | build/handoff, rx_core_MODE_GRADE.sdc,    | build/handoff_timing (136),                 |
|                      |       | the grade's top run, flat_* or flat_160_*,| build/handoff_timing_160                    |
|                      |       | view_check or view_check_160              |                                             |
+----------------------+-------+-------------------------------------------+---------------------------------------------+
| integration-tables   | both  | all four runs' sta.tsv and effective SDC, | doc/integration/clocks.rst, ports.rst,      |
|                      | at    | port sessions in build/integration and    | power.rst                                   |
|                      | once  | build/integration_160                     |                                             |
+----------------------+-------+-------------------------------------------+---------------------------------------------+

Checks that stay at 136 MHz, as in release 1.4: layout-check, antenna-strict,
equiv-final, xcheck, xcheck-final, scan-shift-final and scan-capture-final
(none depends on the period), memory-power (the banks at 7.352 ns; their
160 MHz figure is in power-grades), rounding (run at 7.352 ns),
power-targets (release 1.4's goals on the new layout at 136 MHz, reading
build/signoff/LEVEL), hold-difference (against the 136 MHz runs and
flat_func_fast_1p32V_m40C_hold.rpt) and power-second.

Probes
------

Each new or changed check was run once on a bad input:

========================== ======================================================= ============================================
probe                      bad input                                               result
========================== ======================================================= ============================================
flat-timing-probe          the 136 MHz figures on the rx_core_160 run, and the     exit 1 both ways, "flat timing: clk_core
                           160 MHz figures on the rx_core run                      period 7.3520 ns, sign-off's run 6.2500 ns"
view-grade-probe           GRADE=136 with the 160 MHz figures, GRADE=160 with the  exit 1 at both grades
                           136 MHz figures
gate-checks-probe          the partition at 160 MHz with the 136 MHz figures       exit 1, "gate checks: clk_core period
                           (added to the tied test enable and the 3 ns clock)      7.3520 ns, sign-off's run 6.2500 ns"
handoff-sdc-probe          the partition's func SDC at 160 MHz with the 136 MHz    exit 1, no SDC written
                           period
handoff-timing-probe       a session at GRADE with the other grade's hand-off SDC  exit 1 at 160 MHz with the 136 MHz SDC:
                                                                                   "FAIL views_func_slow_1p08V_125C setup:
                                                                                   +0.8326 ns against sign-off's +0.3564 ns"
power-grades-probe         a 160 MHz top that counted the 136 MHz partition run;   exit 2 for each ("rx_core_160 counts its
                           the 136 MHz partition report in the 160 MHz place       partitions at 72.548 mW, 4 x subarray_160 is
                                                                                   85.531 mW"; "clock period 7.352 ns is not
                                                                                   the 160 MHz grade's")
power-split-probe          garbled instance line, missing figure, missing          exit 2 for each, at GRADE=136 and 160
                           activity
integration-probe          no sign-off folder, a garbled 136 MHz session line, a   exit 2 for each; the last: "rx_core clk_core
                           160 MHz session without the dm ports, the 160 MHz       at slow_1p08V_125C: insertion delays differ
                           top's clk_core arrivals moved by 10 ps                  between the grades' runs"; no table written
========================== ======================================================= ============================================

The probes' results above are from the checkout of run 17 (commit 394c0dc,
the record run of runs/make_signoff.rst), run after its ``make signoff``
with the fix to flat timing below in place; every probe
ended with exit status 0. The same run found two faults in the checks
themselves: flat timing wrote its endpoint list under release 1.4's name at
both grades, so the 160 MHz run overwrote the 136 MHz list and ``make
timing-classes`` found no 160 MHz list; each list now carries its run's
name (``flat_160_func_slow_1p08V_125C_endpoints.tsv``).
