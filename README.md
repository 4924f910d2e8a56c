# Subarray-combining receiver core

The receive beamformer of a 64-element phased-array satcom terminal, on IHP
SG13G2 at 136 MHz. Four copies of a hardened 16-element partition
(`subarray`) despread the pilot, keep a 64-block pilot history in four 256x32
two-port SRAMs each, track the dominant eigen-beam by power iteration and
combine their elements with 8-bit complex weights. The top (`rx_core`) keeps
the common frame timeline, generates the pilot code, aligns and adds the four
partial sums and carries a 32-bit AHB-Lite slave on the fabric clock.

Release 1.4 lowers the power of both levels by 21% at release 1.3's
function, cycle for cycle: operands are held still where no register takes
them, registers that load once a frame, a block or a write-back are clocked
behind gates, and the top's alignment line became a ring in which one entry
is written a frame (runs/power_recovery.rst). Both levels are implemented
from RTL, within release 1.3's outlines, with release 1.3's rounding folded
into `rtl/`, `model/` and `tb/` (runs/fold.rst).

![routed core](doc/figures/rx_core_routed.png)

The routed core of release 1.4: four partitions with their memory columns
on the outer edges around the top's strip; the supply grid is drawn faint
under the signal wires (release 1.4 run, commit ec58957, run 16).

Release 1.4 is commit ec58957. `make signoff SIGNOFF_OPTIONS=--release`
from a clean checkout of it, with an empty build folder, gave `SIGNOFF PASS`
on the partition and on the top, and every project check passed, as did
`make handoff` (MANIFEST release 1.4) and `make handoff-timing` on that build
(run 16 of runs/make_signoff.rst). The figures were recorded first by run 15
(commit 4af060f), which built the same layouts byte for byte. Release 1.3,
with its patch, ECO stage and ECO sign-off configuration, builds at commit
6ed62a4, and earlier releases stay buildable at their commits.

CI (`bash .ci/run`) passed on a clean clone of commit 00def74 with an empty
HOME: 7 passed, 0 failed, the lock check passing at both levels (252 s on
commit 365b30d).

| release | commit | what changed |
| --- | --- | --- |
| 1.4 | ec58957 | power 21% lower at both levels at the same function: operand isolation in the correlators and the tracker, clock gates on low-duty registers, the top's alignment line as a ring; rounding folded into the RTL; fixed partition outline; hold margins derived from the router against sign-off and flat timing; routed setup repair at both levels |
| 1.3 | 6ed62a4 | combined samples rounded to nearest, ties upward, before saturation; ID revision field (0x52580102); made as a functional ECO on release 1.2's routed top with its own sign-off configuration, frozen table and targets; the hand-off carries the ECO top |
| 1.2 | 8f9feff | the top's strip sized from its cells and east-west wires (42 rows), the partition reshaped to 227 rows at the same utilization, the pin pitch held at 3.36 um, the hand-off built and timed from its own folder, pictures and integration tables redrawn |
| 1.1 | 7820f66 | sign-off on the kit's own cell library, every view on sign-off's extraction in both modes and checked against flat timing, the memories' power counted by hand, scan descriptions and capture, bit-exact tracker models in both benches |
| 1.0 | 0951b95 | first release, both levels signed off from a clean checkout |

## Targets and results

Figures of the release runs (release 1.3: run 13, release 1.4: run 16).
Timing is extracted, with 5% OCV and the 3% setup uncertainty. Setup is at
the slow corner and hold at the fast corner. Release 1.3's top is the ECO
top; release 1.4's is built from RTL.

| target | limit | subarray 1.3 | subarray 1.4 | rx_core 1.3 (ECO) | rx_core 1.4 |
| --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| power, workload, typical corner | 1.4: <= 20.50 / 88.30 mW | 22.95 mW | 18.14 mW | 98.79 mW | 78.07 mW |
| power with the banks' hand count | 1.4: <= 22.04 / 94.47 mW | 24.49 mW | 19.68 mW | 104.95 mW | 84.23 mW |
| top's own logic (power less four partitions) | 1.4: <= 6.30 mW | | | 7.00 mW | 5.53 mW |
| die | | 1,410.72 x 873.18 um | same | 2,866.56 x 1,920.24 um | same |
| die area | 1,232,200 / 5,928,600 um2 (1.2 target 5,500,000) | 1,231,812 um2 | 1,231,812 um2 | 5,504,483 um2 | 5,504,483 um2 |
| starting utilization (partition; top's strip) | 53% +/- 1%; 30.8% +/- 1% | 53.0% | 53.1% | 30.8% | 31.6% |
| setup slack | >= 0 ns; 1.3 ECO and 1.4 >= +0.100 ns | +0.132 ns | +0.293 ns | +0.136 ns | +0.353 ns |
| hold slack | >= 0 ns | +0.081 ns | +0.087 ns | +0.072 ns | +0.064 ns |
| flat timing across the hierarchy, setup / hold | >= 0 ns | | | +0.128 / +0.072 ns | +0.293 / +0.064 ns |
| top through the partition's views against flat | <= 25 ps | | | 2.7 ps | 3.2 ps |
| clock skew, slow corner | | 0.165 ns | 0.184 ns | 0.143 ns | 0.140 ns |
| combined samples | >= 17.0 Msps | | | 17.002 Msps | 17.002 Msps |
| latency, fe port to dm port | <= 12 cycles | | | 8 cycles | 8 cycles |
| mean error of dm at out_shift 1 / 6 | | | | +0.2500 / +0.0078 LSB | +0.2500 / +0.0078 LSB |
| static IR drop per rail | 2% / 1% | 0.136% | 0.044% | 0.090% | 0.059% |
| scan chain length | <= 500 | 10 x 434 | 9 x 434, 435 | unchanged from 1.2 | 374 to 375, 97 |
| cells, synthesized / placed | 1.4: placed <= 25,443 / 8,854 | 19,694 / 25,443 | 19,947 / 24,683 | 5,362 / 8,854 | 5,399 / 8,330 |
| DRC, LVS, antenna, stricter antenna deck | clean | clean | clean | clean | clean |
| line / branch coverage | >= 90% | 99.6% / 98.7% | 99.6% / 98.8% | 99.8% / 98.6% | 99.8% / 98.7% |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 95% | 96.7% / 95% | 93.3% / 100% (patched modules) | 100% / 90% |
| equivalence of the routed netlist | proved | proved | proved | proved | proved |

Power by sign-off's classes, with the banks' hand count (1.81 mW for the
four banks of a partition, where sign-off counts 0.27 mW; see Open items):

| figure | subarray 1.3 | subarray 1.4 | rx_core 1.3 | rx_core 1.4 |
| --- | --- | --- | --- | --- |
| clock | 3.861 mW | 3.054 mW | 1.607 mW | 1.271 mW |
| sequential | 11.882 mW | 8.946 mW | 3.297 mW | 2.230 mW |
| combinational | 6.934 mW | 5.865 mW | 2.097 mW | 2.023 mW |
| internal / switching / leakage | 15.160 / 7.781 / 0.007 mW | 11.907 / 6.224 / 0.007 mW | 4.060 / 2.939 / 0.002 mW | 2.950 / 2.573 / 0.002 mW |
| macro (banks; four partitions at the top) | 0.271 mW | 0.272 mW | 91.794 mW | 72.548 mW |
| power | 22.949 mW | 18.137 mW | 98.795 mW | 78.073 mW |
| power with the banks' hand count | 24.488 mW | 19.675 mW | 104.952 mW | 84.227 mW |

Placed cells by class (without fill):

| class | subarray 1.3 | subarray 1.4 | rx_core 1.3 | rx_core 1.4 |
| --- | --- | --- | --- | --- |
| logic | 14,531 | 14,594 | 2,375 | 3,238 |
| logic restructured by repair | 25 | 33 | 230 | 24 |
| flops | 4,340 | 4,341 | 1,956 | 1,971 |
| clock gates | 77 | 82 | 17 | 47 |
| clock tree buffers | 928 | 847 | 394 | 435 |
| reset and scan enable trees | 669 | 669 | 267 | 269 |
| repair buffers | 2,751 | 2,816 | 1,607 | 1,619 |
| hold buffers | 1,104 | 283 | 468 | 193 |
| antenna diodes | 0 | 0 | 855 | 532 |
| tie cells | 1,018 | 1,018 | 2 | 2 |
| ECO cells | | | 683 | |
| total | 25,443 | 24,683 | 8,854 | 8,330 |

The second window of the partition's workload run (blocks 62 and 63) and a
second run of the top's bench, on which no change was judged, fall by the
same 21% (runs/power_recovery.rst). The top's die area is 4,483 um2 (0.08%)
over the release 1.2 target of 5,500,000 um2, as before (runs/outline.rst).

## Use

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: bench, design and lock checks at both levels, the partition's flow through global placement, equivalence of that netlist, early constraint checks and the floorplan check |
| `make synth` | synthesis of both levels into `build/` |
| `make place` | floorplan, power grid, scan and placement of both levels |
| `make trace` | the rebank trace test against the reference model |
| `make cases` | regenerates the trace files in `tests/cases/` from the model |
| `make signoff` | every level to GDS, the sign-off command on the partition and the top, then the project's checks (flat timing, view check, layout check, stricter antenna check, equivalence, four-state check, scan shift and capture on the routed netlists, the banks' power count, the mean-error bench, power targets, clock-gate checks) |
| `make rounding` | the mean-error bench on the top's RTL at out_shift 1 and 6, with `make rounding-probe` |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of the partition and the top with a manifest that names the release in `build/handoff/` |
| `make handoff-timing` | after `make handoff`: the top timed from `build/handoff/` and the kit alone, on the partition's views and flat, against its view check, sign-off and flat timing |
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

Closed: everything of releases 1.0 to 1.3, and for release 1.4 the fold of
the rounding change into the RTL, model and benches (runs/fold.rst), the
power split of release 1.3 by sign-off's classes, cell class, unit and
register group with the banks' hand count, and its second window and second
run (runs/power_recovery.rst), the targets written as goals before the first
run and all met (partition 18.14 mW against 20.50, 19.68 mW with the hand
count against 22.04; top 78.07 mW against 88.30, 84.23 mW against 94.47; the
top's own logic 5.53 mW against 6.30; setup +0.293 and +0.353 ns against
+0.100; placed cells 24,683 and 8,330 against 25,443 and 8,854), the fixed
partition outline with its starting utilization band and probe, the hold
margins derived from the router against sign-off and flat timing
(runs/hold_margins.rst), the clock-gate checks with their test enables
(runs/gate_checks.rst), and the review findings PR-1 to PR-5
(doc/design_review.rst).

Open:

- The tracker's vector registers still spend 0.73 mW, 97% of it on their D
  pins, while their clocks are stopped. Holding their input still failed
  setup in three attempts (runs/power_recovery.rst).
- The router reads setup 0.1 to 0.27 ns better than sign-off on the
  tracker's accumulator read and shifter. The routed repair aims 0.45 ns to
  cover it; the partition's sign-off setup is +0.293 ns.
- Mutant survivors without a kill or a full proof: partition
  control_pipe[44] (109, release 1.3's 110), where neither reachability nor
  a clock-toggling induction of depth 24 gave an answer, and top 107, proved
  up to its read side (the extra bank 3 write is always followed by the
  row's own word under the top's beat order, itself proved at the top) with
  the read of that row in the one cycle it differs undecided
  (runs/mutant_survivors.rst). Partition 5, top 108 and release 1.3's ECO
  mutants 20 and 23 are proved.
- The top's die is 5,504,483 um2, 4,483 um2 (0.08%) over the release 1.2
  target of 5,500,000 um2 (runs/outline.rst).
- The banks' power: tool: sign-off's power step multiplies the duties of
  the enable pins of a memory access condition as if they were independent,
  while each port's enables carry one signal, so it counts a read of duty d
  as d squared (0.27 mW a partition). Tried again at version 1.6d on the
  release 1.4 run: still 0.27 mW. `make memory-power` counts them from the
  Liberty (1.81 mW) and stands in; the row stands in signoff/pending.
- The partition's workload run ends inside block 66, so its second window
  is blocks 62 and 63, before the measured one, not after it. The project's
  own power script reads the top's own logic 3.9% under sign-off, for a
  reason not found.
- The IR drop is static and fed over every top-layer pin shape, so its
  figures are estimates.
- The top's sign-off times shift mode through the partition's func views
  (one view a corner).
- Output port slacks: the router's timing engine finds the dm outputs about
  0.11 ns tighter than sign-off at the same reference register
  (runs/handoff_timing.rst).
- The hand-off SDC carries one port reference register a mode, the slow
  corner's; sign-off takes another at the fast corner.
- The partition's clock skew is 0.184 ns (release 1.3: 0.165 ns), from the
  added gated branches.
