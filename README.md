# Subarray-combining receiver core

The receive beamformer of a 64-element phased-array satcom terminal, on IHP
SG13G2 at 136 MHz. Four copies of a hardened 16-element partition
(`subarray`) despread the pilot, keep a 64-block pilot history in four 256x32
two-port SRAMs each, track the dominant eigen-beam by power iteration and
combine their elements with 8-bit complex weights. The top (`rx_core`) keeps
the common frame timeline, generates the pilot code, aligns and adds the four
partial sums and carries a 32-bit AHB-Lite slave on the fabric clock.

Release 1.5 adds a second speed grade: one layout of each level is signed
off with `clk_core` at 136 MHz (7.352 ns, 17.0 Msps combined samples) and at
160 MHz (6.25 ns, 20.0 Msps), with release 1.4's function cycle for cycle and
in release 1.4's dies. Both grades are signed off. Synthesis and layout run
at 6.25 ns; each bank's read clock leaves the tree 0.35 ns ahead of its
capture flops, which stand at the bank's data pins; two registers move a
select and a decode out of their paths inside their cycle; the front-end
stream to the east partitions has planned repeaters and wider spacing in the
strip; and the top's scan enable has a planned tree (runs/speed_grade.rst).

![routed core](doc/figures/rx_core_routed.png)

The routed core of release 1.5: four partitions with their memory columns
on the outer edges around the top's strip; the supply grid is drawn faint
under the signal wires (release 1.5 release run, commit e5c6663, run 21;
the same picture, byte for byte, as release run 19 drew from the same layout).

Release 1.5 is commit e5c6663. `make signoff SIGNOFF_OPTIONS=--release`
from a clean checkout of it, with an empty build folder, gave `SIGNOFF PASS`
on subarray, rx_core, subarray_160 and rx_core_160, and every project check
of `make signoff` passed at both grades; after it, `make handoff` (MANIFEST
release 1.5), `make handoff-timing` at both grades, `make power-second` and
every probe passed on that build (run 21 of runs/make_signoff.rst). The
figures were recorded first by run 20 (commit 8fcd467), which built the
same layouts. Both grades are signed off. The first release run of 1.5
(run 19, commit 938f908) built the same layouts too, but `make
handoff-timing` and `make power-second` failed after it, and the 160 MHz
top's mutant draw left one survivor. The fixes are the hand-off's port
reference registers and its comparison of output paths with sign-off's
output check (runs/handoff_timing.rst), the power windows' VCD filter, and
the 160 MHz top's bench, which is now the fabric-phase copy with all twelve
runs, so that the register test counts at a release
(doc/verification.rst). Release 1.4 (commit ec58957) and earlier releases
stay buildable at their commits.

CI (`bash .ci/run`) passed on clean clones of commits 8fcd467, e5c6663 and
8ca1dcb with an empty HOME: 10 passed, 0 failed, the bench and design checks at both
grades among them.

| release | commit | what changed |
| --- | --- | --- |
| 1.5 | e5c6663 | a 160 MHz speed grade beside 136 MHz on one layout of each level: synthesis and layout at 6.25 ns, early bank read clocks and capture rows at the banks, the tracker's read index and the combiner's frame restart registered a cycle early, planned fe stream repeaters, a planned scan enable tree at the top |
| 1.4 | ec58957 | power 21% lower at both levels at the same function: operand isolation in the correlators and the tracker, clock gates on low-duty registers, the top's alignment line as a ring; rounding folded into the RTL; fixed partition outline; hold margins derived from the router against sign-off and flat timing; routed setup repair at both levels |
| 1.3 | 6ed62a4 | combined samples rounded to nearest, ties upward, before saturation; ID revision field (0x52580102); made as a functional ECO on release 1.2's routed top with its own sign-off configuration, frozen table and targets; the hand-off carries the ECO top |
| 1.2 | 8f9feff | the top's strip sized from its cells and east-west wires (42 rows), the partition reshaped to 227 rows at the same utilization, the pin pitch held at 3.36 um, the hand-off built and timed from its own folder, pictures and integration tables redrawn |
| 1.1 | 7820f66 | sign-off on the kit's own cell library, every view on sign-off's extraction in both modes and checked against flat timing, the memories' power counted by hand, scan descriptions and capture, bit-exact tracker models in both benches |
| 1.0 | 0951b95 | first release, both levels signed off from a clean checkout |

## Targets and results

Release 1.4 at 136 MHz (run 16) beside release 1.5 at 136 and 160 MHz, one
layout of each level timed at both grades (run 21). Timing is extracted,
with 5% OCV and each grade's setup uncertainty (0.221 ns at 136 MHz,
0.1875 ns at 160 MHz). Setup is at the slow corner and hold at the fast
corner. The 160 MHz grade has its own locked limits and no power or setup
goals; release 1.4's goals hold at 136 MHz.

| target | limit | subarray 1.4 @136 | subarray 1.5 @136 | subarray 1.5 @160 | rx_core 1.4 @136 | rx_core 1.5 @136 | rx_core 1.5 @160 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| setup slack | @136: >= +0.100 ns; @160: >= 0 | +0.293 ns | +0.289 ns | +0.029 ns | +0.353 ns | +0.841 ns | +0.324 ns |
| hold slack | >= 0 ns | +0.087 ns | +0.063 ns | +0.063 ns | +0.064 ns | +0.074 ns | +0.074 ns |
| flat timing across the hierarchy, setup / hold | >= 0 ns | | | | +0.293 / +0.064 ns | +0.556 / +0.045 ns | +0.029 / +0.045 ns |
| top through the partition's views against flat | <= 25 ps | | | | 3.2 ps | 8.0 ps | 8.0 ps |
| power, workload, typical corner | @136: <= 20.50 / 88.30 mW | 18.14 mW | 18.64 mW | 21.97 mW | 78.07 mW | 80.31 mW | 94.63 mW |
| power with the banks' hand count | @136: <= 22.04 / 94.47 mW | 19.68 mW | 20.19 mW | 23.79 mW | 84.23 mW | 86.51 mW | 101.92 mW |
| top's own logic (power less four partitions) | @136: <= 6.30 mW | | | | 5.53 mW | 5.76 mW | 6.74 mW |
| static IR drop, worst rail | 2% / 1% | 0.044% | 0.095% | 0.113% | 0.059% | 0.039% | 0.046% |
| clock skew, slow corner | | 0.184 ns | 0.231 ns | 0.231 ns | 0.140 ns | 0.144 ns | 0.144 ns |
| bank read clock ahead of its capture flops | 0.30 to 0.40 ns | | 0.344 / 0.349 / 0.366 / 0.347 ns | same layout | | | |
| die | same as 1.4 | 1,410.72 x 873.18 um | same | same | 2,866.56 x 1,920.24 um | same | same |
| starting utilization (partition; top's strip) | 53% +/- 1%; 30.8% +/- 1% | 53.1% | 53.2% | same layout | 31.6% | 31.7% | same layout |
| scan-inserted cell area at the floorplan | <= 438,600 um2 | | 432,413 um2 | same layout | | | |
| cells, synthesized / placed | placed <= 25,443 / 8,854 | 19,947 / 24,683 | 19,991 / 24,774 | same layout | 5,399 / 8,330 | 5,502 / 8,525 | same layout |
| combined samples / latency | >= 17.0 Msps (20.0 at 160); 8 cycles | | | | 17.002 Msps, 8 | 17.002 Msps, 8 | 20.000 Msps, 8 |
| scan chain length | <= 500 | 9 x 434, 435 | 434, 9 x 435 | same layout | 374 to 375, 97 | 374 to 375, 97 | same layout |
| DRC, LVS, antenna, stricter antenna deck | clean | clean | clean | clean | clean | clean | clean |
| line / branch coverage | >= 90% | 99.6% / 98.8% | 99.6% / 98.8% | 99.6% / 98.8% | 99.8% / 98.7% | 99.8% / 98.7% | 99.8% / 98.7% |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 95% | 96.7% / 95% | 96.7% / 95% | 100% / 90% | 100% / 90% | 100% / 90% |
| equivalence of the routed netlist | proved | proved | proved | (one netlist) | proved | proved | (one netlist) |

At 160 MHz the banks' hand count scales with the clock (2.13 mW a
partition). The partition's skew grew from 0.184 to 0.231 ns with the early
bank clocks, which are useful skew bounded by the capture flops' hold
(runs/speed_grade_bank_clock.rst). Every failing class of the baseline at
6.25 ns passes; the partition's narrowest path at 160 MHz is the combiner's
digit select (+0.029 ns; before and after by class in runs/speed_grade.rst).

Power by sign-off's classes (mW), with the banks' hand count (1.81 mW for
the four banks of a partition at 136 MHz and 2.13 mW at 160 MHz, where
sign-off counts 0.26 and 0.31 mW; see Closed and open):

| figure | subarray 1.4 @136 | subarray 1.5 @136 | subarray 1.5 @160 | rx_core 1.4 @136 | rx_core 1.5 @136 | rx_core 1.5 @160 |
| --- | --- | --- | --- | --- | --- | --- |
| clock | 3.054 | 3.357 | 3.949 | 1.271 | 1.389 | 1.612 |
| sequential | 8.946 | 9.096 | 10.737 | 2.230 | 2.231 | 2.607 |
| combinational | 5.865 | 5.922 | 6.978 | 2.023 | 2.145 | 2.524 |
| internal / switching / leakage | 11.907 / 6.224 / 0.007 | 12.167 / 6.462 / 0.007 | 14.339 / 7.625 / 0.007 | 2.950 / 2.573 / 0.002 | 3.145 / 2.617 / 0.003 | 3.673 / 3.068 / 0.003 |
| macro (banks; four partitions at the top) | 0.272 | 0.261 | 0.306 | 72.548 | 74.541 | 87.883 |
| power | 18.137 | 18.635 | 21.971 | 78.073 | 80.305 | 94.626 |
| power with the banks' hand count | 19.675 | 20.185 | 23.794 | 84.227 | 86.505 | 101.920 |

Placed cells by class (without fill), one layout for both grades:

| class | subarray 1.4 | subarray 1.5 | change and cause | rx_core 1.4 | rx_core 1.5 | change and cause |
| --- | --- | --- | --- | --- | --- | --- |
| logic | 14,594 | 14,904 | +310: synthesis at 6.25 ns builds faster adders and selects | 3,238 | 3,326 | +88: the same |
| logic restructured by repair | 33 | 17 | -16 | 24 | 54 | +30: repair at 6.25 ns |
| flops | 4,341 | 4,349 | +8: the tracker's read index (8) and the combiner's frame restart (1) for one select flag | 1,971 | 1,971 | |
| clock gates | 82 | 82 | | 47 | 47 | |
| clock tree buffers | 847 | 811 | -36: the tree with the bank branches, idle tree buffers removed | 435 | 471 | +36: the tree at 6.25 ns |
| reset and scan enable trees | 669 | 670 | +1 | 269 | 563 | +294: the planned scan_en tree |
| repair buffers | 2,816 | 2,729 | -87 | 1,619 | 1,245 | -374: the scan_en chain (439) now a tree, the fe stream's repair buffers (187) now repeaters |
| hold buffers | 283 | 189 | -94: hold repair on the new layout; the banks' inputs gain hold from the early bank clocks, not counted path by path | 193 | 197 | +4: the scan inputs' margin |
| antenna diodes | 0 | 1 | +1 | 532 | 513 | -19 |
| tie cells | 1,018 | 1,018 | | 2 | 2 | |
| other | 0 | 4 | +4: the banks' clock branch buffers | 0 | 136 | +136: the fe stream's repeaters |
| total | 24,683 | 24,774 | +91, ceiling 25,443 | 8,330 | 8,525 | +195, ceiling 8,854 |

The top's die area is 4,483 um2 (0.08%) over the release 1.2 target of
5,500,000 um2, as before (runs/outline.rst).

## Use

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: bench, design and lock checks at both levels, the partition's flow through global placement, equivalence of that netlist, early constraint checks and the floorplan check |
| `make synth` | synthesis of both levels into `build/` |
| `make place` | floorplan, power grid, scan and placement of both levels |
| `make trace` | the rebank trace test against the reference model |
| `make cases` | regenerates the trace files in `tests/cases/` from the model |
| `make signoff` | every level to GDS, the sign-off command on subarray, rx_core, subarray_160 and rx_core_160 (each top after its own grade's partition), then the project's checks at 136 MHz (flat timing, view check, layout check, stricter antenna check, equivalence, four-state check, scan shift and capture on the routed netlists, the banks' power count, the mean-error bench, power targets, clock-gate checks) and again at 160 MHz those that depend on the period (flat timing, timing classes, view check, clock-gate checks), and `make power-grades` |
| `make rounding` | the mean-error bench on the top's RTL at out_shift 1 and 6, with `make rounding-probe` |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty at three corners, netlists, SPEF, one SDC a level, mode and grade, and both grades' sign-off reports, with a manifest that names the release in `build/handoff/` |
| `make handoff-timing` | after `make handoff`: the top timed from `build/handoff/` and the kit alone, on the partition's views and flat, against its view check, sign-off and flat timing; `GRADE=136` or `GRADE=160` |
| `make integration-tables` | after `make signoff`: the integration notes' insertion delay and port slack tables from the sign-off run |
| `make pictures` | placed and routed pictures of both levels and the top's congestion map |
| `make channel-paths` | the tracker's history reads and weight write-back through the channel mouths, on sign-off's extraction |
| `make layout-check-probe` | the layout check must reject release 1.1's outline, a taller top, a 2.88 um pin pitch and a partition floorplan over 54% starting utilization, and the floorplan a partition too narrow for the pitch |
| `make pin-orders` | regenerates the pin order tables in `doc/pins/` from the floorplans |
| `make cell-classes` | cells and area by class, synthesized against routed |
| `make power-split` | after `make signoff`: power of both levels by sign-off's groups, cell class, unit and register group, with the banks' hand count, as RST tables in `build/power/`; `POWER_BUILD` and `POWER_TOP` read another build folder (release 1.3: `POWER_TOP=rx_core_eco`) |
| `make power-second` | after `make signoff`: the routed netlists simulated under the locked benches, and the power of the partition's blocks 62 and 63 and of an 8-block run of the top's bench against sign-off's own window and run (runs/power_recovery.rst) |
| `make power-split-probe`, `make power-second-probe` | the split must refuse a garbled instance line, a missing figure and a missing activity, and the windows a window past the end of the run and a report without its total |
| `make power-targets` | after `make signoff`: release 1.4's power targets with and without the banks' hand count, the top's own logic, placed cells and setup slack of both levels (runs/power_targets.rst), with `make power-targets-probe` |
| `make gate-checks` | after `make signoff`: every clock gate's enable against its check at the slow corner and its test enable from scan_en (runs/gate_checks.rst), with `make gate-checks-probe` |
| `make hold-difference` | the router's hold slack at the fast corner against sign-off's, endpoint by endpoint, and against flat timing at the top's ports, from which the hold margins are set (runs/hold_margins.rst) |
| `make GRADE=136 CHECK`, `make GRADE=160 CHECK` | a grade-dependent check at one grade; the 160 MHz outputs carry `_160` (runs/speed_grade_checks.rst) |
| `make timing-classes` | failing setup endpoints at 6.25 ns by timing class in the 160 MHz runs and flat timing, with each class's least slack |
| `make power-grades` | both levels' power at both grades by sign-off's classes, with the banks' hand count, with `make power-grades-probe` |
| `make fe-stream-report` | the fe stream's least slack to each partition and its wire by layer, at one stage of the top (`FE_STAGE=placed`, `global_routing`, `final`) |
| `make grade-vars`, `make fabric-phase-check` | each grade's constraint figures against its limits; the 160 MHz register test's bench copy against the locked bench |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files and the installed tools.

Needed tools: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout, Python 3 and jq, with the IHP SG13G2 kit under
`$PDK_ROOT`.

## Documents

| document | contents |
| --- | --- |
| [doc/spec.rst](doc/spec.rst) | the specification: timeline, strobe moves, tracker arithmetic, resets |
| [doc/interface.rst](doc/interface.rst) | ports and registers of both levels |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplans, power grids, pin orders, derived sizes |
| [doc/bank_map.rst](doc/bank_map.rst) | the history bank map |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and tests |
| [doc/verification.rst](doc/verification.rst) | benches, runs and what they cover |
| [doc/trace_test.rst](doc/trace_test.rst) | the rebank trace test |
| [doc/integration.rst](doc/integration.rst) | hand-off views and integration notes |
| [runs/](runs/) | run table and records |

## Closed and open

Closed: everything of releases 1.0 to 1.4, and for release 1.5 both
grades' configurations with one SDC a mode and each grade's figures passed
as vars (SG-4), each top counting its own grade's partition run (SG-1), the
register test at 6.25 ns from a copy of the locked bench whose only change
is the fabric clock's phase (SG-5); the baseline at 6.25 ns by class; the
changes in runs/speed_grade.rst, which took every failing class of the
baseline to passing (partition from -0.775 to +0.029 ns, top from -0.716 to
+0.324 ns, flat from -0.776 to +0.029 ns); the bank clock advance of 0.34
to 0.37 ns with its budgets (SG-2); the dies, the partition's starting
utilization (53.2%) and the synthesized area at 6.25 ns (432,413 um2 of
scan-inserted cells against 438,600), placed cells under release 1.3's
ceiling with every cell over release 1.4's count given by class (SG-3);
release 1.4's goals at 136 MHz on the new layout (9 of 9 power targets),
the clock-gate checks, flat timing, the view check and the hold margins at
both grades; the hand-off with both grades' constraints, timed from the
hand-off folder at both grades (`make handoff-timing`); the 160 MHz top's
mutants at a release (30 of 30 in run 21, with the register test counted);
the review findings SG-1 to SG-5 (doc/design_review.rst).

Open:

- The tracker's vector registers still spend 0.73 mW, 97% of it on their D
  pins, while their clocks are stopped. Holding their input still failed
  setup in three attempts (runs/power_recovery.rst).
- The router reads setup 0.1 to 0.27 ns better than sign-off on the
  tracker's accumulator read and shifter. The routed repair aims 0.45 ns to
  cover it; the partition's sign-off setup is +0.289 ns at 136 MHz and
  +0.029 ns at 160 MHz.
- Mutant survivors without a kill or a full proof: partition
  control_pipe[44] (109, release 1.3's 110), where neither reachability nor
  a clock-toggling induction of depth 24 gave an answer, and top 107, proved
  up to its read side (the extra bank 3 write is always followed by the
  row's own word under the top's beat order, itself proved at the top) with
  the read of that row in the one cycle it differs undecided (release
  1.5's draw numbers the partition's 109 as 107, top 107 as 109 and the
  proved top 108 as 110)
  (runs/mutant_survivors.rst). Partition 5, top 108 and release 1.3's ECO
  mutants 20 and 23 are proved.
- The partition's setup slack at 160 MHz is +0.029 ns, set by the
  combiner's digit select (a nand4_1 driving 104 fF, 420 um from its two
  loads, behind five levels of fanout buffers from ``lane_input.beat``),
  which no change touched. The router's timer reads that path at
  +0.334 ns, and its routed repair, which aims 0.45 ns on that reading,
  left it as it was. A buffer at the select's output
  would raise the partition's 160 MHz slack by at most 80 ps, to the next
  path (+0.109 ns, the tracker's read index); it was not made, to keep the
  signed-off layouts (runs/speed_grade.rst). The 160 MHz grade has no setup
  goal beyond 0.
- The fe stream's layers are the router's choice on the planned spacing:
  OpenROAD has no per-net layer range, and the layout scripts keep to its
  commands (runs/speed_grade.rst, change 5).
- The RTL changes tried for the correlator sums and the top's final sum,
  read code and timebase were not taken (area band, an added mutant
  survivor each, and no failing path left to cure); they stay on their
  branches and in runs/speed_grade.rst.
- The top's die is 5,504,483 um2, 4,483 um2 (0.08%) over the release 1.2
  target of 5,500,000 um2 (runs/outline.rst).
- The banks' power: tool: sign-off's power step multiplies the duties of
  the enable pins of a memory access condition as if they were independent,
  while each port's enables carry one signal, so it counts a read of duty d
  as d squared (0.27 mW a partition). Tried again at version 1.6d on the
  release 1.5 runs, last on record run 20: still 0.26 mW at 136 MHz and
  0.31 mW at 160 MHz.
  `make memory-power` counts them from the Liberty (1.81 mW at 136 MHz;
  `make power-grades` scales the count to 2.13 mW at 160 MHz) and stands
  in; the row stands in signoff/pending.
- The partition's workload run ends inside block 66, so its second window
  is blocks 62 and 63, before the measured one, not after it. The project's
  own power script reads the top's own logic 3.9% under sign-off, for a
  reason not found.
- The IR drop is static and fed over every top-layer pin shape, so its
  figures are estimates.
- The top's sign-off times shift mode through the partition's func views
  (one view a corner).
- Output port slacks: sign-off's output check counts the capture at its
  reference register's late clock arrival with no reconvergence credit, so
  it reads each output 0.07 to 0.24 ns kinder than the router's timer, which
  takes the early arrival with credit (the cause of release 1.4's open
  item, found in release 1.5). `make handoff-timing` lists both figures of
  every output (runs/handoff_timing.rst, doc/integration.rst).
- At a release, sign-off runs no extra bench: the locked top bench at
  6.25 ns and the trace bench at both grades run in CI and in record runs
  only (doc/verification.rst).
- The hand-off SDC carries one port reference register a mode, the slow
  corner's; sign-off takes another at the fast corner.
- The partition's clock skew is 0.231 ns (release 1.4: 0.184 ns), from the
  early bank clocks, which are intended (useful skew bounded by the capture
  flops' hold; runs/speed_grade_bank_clock.rst).
