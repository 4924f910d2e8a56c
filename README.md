# Subarray-combining receiver core

The receive beamformer of a 64-element phased-array satcom terminal, on IHP
SG13G2 at 136 MHz. Four copies of a hardened 16-element partition
(`subarray`) despread the pilot, keep a 64-block pilot history in four 256x32
two-port SRAMs each, track the dominant eigen-beam by power iteration and
combine their elements with 8-bit complex weights. The top (`rx_core`) keeps
the common frame timeline, generates the pilot code, aligns and adds the four
partial sums and carries a 32-bit AHB-Lite slave on the fabric clock.

Release 1.3 rounds the combined samples to nearest and gives the ID register
a revision field. It was made as a functional ECO on release 1.2's routed
top (runs/eco_rounding.rst). Main now builds release 1.3's function from RTL:
the rounding is part of `rtl/`, `model/` and `tb/`, and both levels are
implemented from RTL again (runs/fold.rst). Release 1.4, which lowers the
power of both levels at the same function, is in progress.

![routed core](doc/figures/rx_core_eco_routed.png)

The routed core of release 1.3: four partitions with their memory columns
on the outer edges around the top's strip; the supply grid is drawn faint
under the signal wires (release 1.3 run, commit 6ed62a4, run 13).

Release 1.3 is commit 6ed62a4. `make signoff SIGNOFF_OPTIONS=--release`
from a clean checkout of it, with an empty build folder, gave
`SIGNOFF PASS` on the partition, on the frozen top of release 1.2 and on the
ECO top, and every project check passed, as did `make handoff` and `make
handoff-timing` on that build (run 13 of runs/make_signoff.rst). The figures
were recorded first by run 12. Release 1.3, with its patch, ECO stage and
ECO sign-off configuration, builds at commit 6ed62a4, and earlier releases
stay buildable at their commits.

| release | commit | what changed |
| --- | --- | --- |
| 1.3 | 6ed62a4 | combined samples rounded to nearest, ties upward, before saturation; ID revision field (0x52580102); made as a functional ECO on release 1.2's routed top with its own sign-off configuration, frozen table and targets; the hand-off carries the ECO top |
| 1.2 | 8f9feff | the top's strip sized from its cells and east-west wires (42 rows), the partition reshaped to 227 rows at the same utilization, the pin pitch held at 3.36 um, the hand-off built and timed from its own folder, pictures and integration tables redrawn |
| 1.1 | 7820f66 | sign-off on the kit's own cell library, every view on sign-off's extraction in both modes and checked against flat timing, the memories' power counted by hand, scan descriptions and capture, bit-exact tracker models in both benches |
| 1.0 | 0951b95 | first release, both levels signed off from a clean checkout |

## Targets and results

Figures of the release runs (release 1.2: run 11, release 1.3: run 13).
Timing is extracted, with 5% OCV and the 3% setup uncertainty. Setup is at
the slow corner and hold at the fast corner. The partition is the same in
both releases; release 1.3's top is the ECO top.

| target | limit | subarray 1.2 | subarray 1.3 | rx_core 1.2 | rx_core 1.3 (ECO) |
| --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| die | | 1,410.72 x 873.18 um | same | 2,866.56 x 1,920.24 um | same |
| die area | 1,232,200 / 5,928,600 um2 (1.2 target 5,500,000) | 1,231,812 um2 | 1,231,812 um2 | 5,504,483 um2 | 5,504,483 um2 |
| setup slack | >= 0 ns; ECO >= +0.100 ns | +0.132 ns | +0.132 ns | +0.199 ns | +0.136 ns |
| hold slack | >= 0 ns | +0.081 ns | +0.081 ns | +0.072 ns | +0.072 ns |
| flat timing across the hierarchy, setup / hold | >= 0 ns | | | +0.128 / +0.072 ns | +0.128 / +0.072 ns |
| top through the partition's views against flat | <= 25 ps | | | 2.7 ps | 2.7 ps |
| clock skew, slow corner | | 0.165 ns | 0.165 ns | 0.142 ns | 0.143 ns |
| combined samples | >= 17.0 Msps | | | 17.002 Msps | 17.002 Msps |
| latency, fe port to dm port | <= 12 cycles | | | 8 cycles | 8 cycles |
| mean error of dm at out_shift 1 / 6 | | | | -0.2500 / -0.4922 LSB | +0.2500 / +0.0078 LSB |
| ECO cells added / removed / moved | <= 1,408 / 1,408 / 0 | | | | 738 / 514 / 0 |
| ECO nets rerouted | <= 1,624 | | | | 1,543 |
| static IR drop per rail | 2% / 1% | 0.136% | 0.136% | 0.089% | 0.090% |
| overflow after the incremental global route | 0 | 0 | 0 | 0 | 0 before the ECO; the ECO's incremental route left 20 gcell edges one track over the adjusted capacity, within their free tracks, and detailed routing 0 markers |
| scan chain length | <= 500 | 10 x 434 | 10 x 434 | 371 to 372, 97 | unchanged |
| scan capture on the routed netlists | no mismatch | 138,880 bits, 0 | 138,880 bits, 0 | 618,112 bits, 0 | 19,779,584 bits (1,024 patterns), 0 |
| cells, synthesized / placed | plan 18,000 / 11,000 | 19,694 / 25,443 | 19,694 / 25,443 | 5,157 / 8,630 | 5,362 / 8,854 |
| DRC, LVS, antenna, stricter antenna deck | clean | clean | clean | clean | clean |
| line / branch coverage | >= 90% | 99.6% / 98.7% | 99.6% / 98.7% | 99.8% / 98.6% | 99.8% / 98.6% |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 95% | 96.7% / 95% | 100% / 90% | 93.3% / 100% (drawn in the patched modules) |
| equivalence of the routed netlist | proved | proved | proved | proved | proved, against the patched RTL |
| power, workload, typical corner (with the banks' hand count) | | 22.95 mW (24.49) | 22.95 mW (24.49) | 98.76 mW (104.92) | 98.79 mW (104.95) |

The ECO's targets were written into its sign-off configuration from the
patched synthesis before its first run: the cone into dm_data and the ID's
read bit has 704 synthesized cells on 812 nets. Rounding enters the second
adder level, which had +0.486 ns in release 1.2, and not the first, which
holds the top's worst path (runs/eco_rounding.rst). The die area of the top
is 4,483 um2 (0.08%) over the release 1.2 target of 5,500,000 um2: the
strip's wires need 42 rows, and a 41-row strip, which would meet the target,
overflowed in global routing (runs/outline.rst).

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

Closed: everything of releases 1.0 to 1.2, and for release 1.3 the rounding
change as a patch with the model and benches that check it (ties of both
signs at every out_shift, saturation after a round-up at both ends, the ID,
a CONTROL write in each of the eight beats), the mean-error bench on both
releases, the ECO stage on release 1.2's routed top with its stop on a
damaged database, the ECO's own sign-off configuration with its frozen
table and targets (all met), the project's checks of the ECO top, the
hand-off of the ECO top timed from its folder, the documents edited for
release 1.3 with release 1.2's values beside them, and the review findings
of the ECO (doc/design_review.rst). GDS streaming writes fixed time stamps,
so a re-streamed GDS keeps its hash.

Open:

- The top's die is 5,504,483 um2, 4,483 um2 (0.08%) over the release 1.2
  target of 5,500,000 um2. The strip's east-west wires need 42 rows; the
  41-row strip and a 42-row strip with a narrower plain channel, both under
  the target, overflowed in global routing at the plain channel's section
  (runs/outline.rst).
- Mutants 20 and 23 of release 1.3's ECO configuration (release 1.2 logic
  in `core_regs`) survived; sign-off proved neither equivalent.
- No scan capture pattern of release 1.3 reached the ID's read bit;
  equivalence covered it.
- The banks' power: tool: sign-off's power step multiplies the duties of
  the enable pins of a memory access condition as if they were independent,
  while each port's enables carry one signal, so it counts a read of duty d
  as d squared (0.27 mW a partition). Tried again at version 1.6d on the
  release 1.3 run: still 0.27 mW. `make memory-power` counts them from
  the Liberty (1.81 mW) and stands in; the row stands in signoff/pending.
- Mutants of release 1.2 without a kill or a proof: partition 5 and 110, top 107. The
  equivalence checker gave no answer on them (doc/verification.rst).
- The IR drop is static and fed over every top-layer pin shape, so its
  figures are estimates.
- The top's sign-off times shift mode through the partition's func views
  (one view a corner), and the fe budget it signs off is up to 0.138 ns
  looser than flat timing's, which meets.
- Output port slacks: the router's timing engine finds the dm outputs about
  0.11 ns tighter than sign-off at the same reference register, a difference
  in reconvergence credit between the two engines (runs/handoff_timing.rst);
  one partition input path differs by 16 ps (integration notes).
- The hand-off SDC carries one port reference register a mode, the slow
  corner's; sign-off takes another at the fast corner (up to 9.3 ps).

CI (`bash .ci/run`, empty HOME) passed on a clean clone of commit fda9d1c,
with the rounding folded into the RTL and the ECO removed: 7 passed, 0
failed, in 308 s.
