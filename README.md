# Subarray-combining receiver core

The receive beamformer of a 64-element phased-array satcom terminal, on IHP
SG13G2 at 136 MHz. Four copies of a hardened 16-element partition
(`subarray`) despread the pilot, keep a 64-block pilot history in four 256x32
two-port SRAMs each, track the dominant eigen-beam by power iteration and
combine their elements with 8-bit complex weights. The top (`rx_core`) keeps
the common frame timeline, generates the pilot code, aligns and adds the four
partial sums and carries a 32-bit AHB-Lite slave on the fabric clock.

Release 1.6 keeps release 1.5's RTL, function, dies and both grades, and
changes how the layout is built: the router's own routed timing now agrees
with sign-off's, every net is held to 0.8 ns of slew at every corner in both
modes, and the margin that the old disagreement cost goes into the 160 MHz
grade's setup. The routed stages read an extraction made as sign-off makes
it (the kit's rules, the technology LEF's cut resistances, each corner on
its own capacitance), in the open extractor, which stands in for the
router's; the constraints are read again on every stage's wires; the
estimates before routing use layer values fitted to routed layouts; and the
routed repair aims at the setup goal plus 0.03 ns where it aimed at 0.45 ns
(runs/correlation.rst, runs/hold_margins.rst). Release 1.5's layouts, with
102 partition nets over 0.8 ns, pass only under the lock of their own
release.

![routed core](doc/figures/rx_core_routed.png)

The routed core of release 1.6: four partitions with their memory columns
on the outer edges around the top's strip; the supply grid is drawn faint
under the signal wires (record run 22, commit b52f586, whose layouts the
release run rebuilt unchanged).

Release 1.6 is commit 075399d. `make signoff SIGNOFF_OPTIONS=--release`
from a clean checkout of it, with an empty build folder, gave `SIGNOFF PASS`
on subarray, rx_core, subarray_160 and rx_core_160, and every project check
of `make signoff` passed at both grades; after it, `make handoff` (MANIFEST
release 1.6) and `make handoff-timing` at both grades passed on that build
(run 23 of runs/make_signoff.rst). The figures were recorded first by run 22
(commit b52f586), whose layouts the release run rebuilt byte for byte (DEF
and GDS of both levels). Both grades are signed off. Release 1.5 (commit
e5c6663) and earlier releases stay buildable at their commits; release
1.5's layouts pass only under the lock of their own release. Two mistakes in
release 1.6's new measurement targets were mended after the release commit
(runs/make_signoff.rst, Release 1.6); the release run does not run them.

CI (`bash .ci/run`) passed on clean clones of commits c255cdd, 075399d and 0c1b0b8 with an
empty HOME: 10 passed, 0 failed, the bench and design checks at both grades
among them.

| release | commit | what changed |
| --- | --- | --- |
| 1.6 | 075399d | a flow that agrees with sign-off: routed extraction as sign-off makes it, constraints read on every stage's wires, fitted estimates, a 0.8 ns slew limit on every net, routed setup margin 0.13 ns where it was 0.45; the 160 MHz grade at +0.356 / +0.420 ns |
| 1.5 | e5c6663 | a 160 MHz speed grade beside 136 MHz on one layout of each level: synthesis and layout at 6.25 ns, early bank read clocks and capture rows at the banks, the tracker's read index and the combiner's frame restart registered a cycle early, planned fe stream repeaters, a planned scan enable tree at the top |
| 1.4 | ec58957 | power 21% lower at both levels at the same function: operand isolation in the correlators and the tracker, clock gates on low-duty registers, the top's alignment line as a ring; rounding folded into the RTL; fixed partition outline; hold margins derived from the router against sign-off and flat timing; routed setup repair at both levels |
| 1.3 | 6ed62a4 | combined samples rounded to nearest, ties upward, before saturation; ID revision field (0x52580102); made as a functional ECO on release 1.2's routed top with its own sign-off configuration, frozen table and targets; the hand-off carries the ECO top |
| 1.2 | 8f9feff | the top's strip sized from its cells and east-west wires (42 rows), the partition reshaped to 227 rows at the same utilization, the pin pitch held at 3.36 um, the hand-off built and timed from its own folder, pictures and integration tables redrawn |
| 1.1 | 7820f66 | sign-off on the kit's own cell library, every view on sign-off's extraction in both modes and checked against flat timing, the memories' power counted by hand, scan descriptions and capture, bit-exact tracker models in both benches |
| 1.0 | 0951b95 | first release, both levels signed off from a clean checkout |

## Targets and results

Release 1.5 (run 21) beside release 1.6 (record run 22, rebuilt unchanged
by release run 23) at both grades, one layout of each level timed at both.
Timing is extracted, with 5% OCV and each grade's setup uncertainty
(0.221 ns at 136 MHz, 0.1875 ns at 160 MHz). Setup is at the slow corner and
hold at the fast corner. Release 1.4's goals hold at 136 MHz; from release
1.6 the 160 MHz configurations have a setup goal of +0.100 ns too.

| target | limit | subarray 1.5 @136 | subarray 1.6 @136 | subarray 1.5 @160 | subarray 1.6 @160 | rx_core 1.5 @136 | rx_core 1.6 @136 | rx_core 1.5 @160 | rx_core 1.6 @160 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| setup slack | >= +0.100 ns (1.5 @160: >= 0) | +0.289 ns | +0.418 ns | +0.029 ns | +0.356 ns | +0.841 ns | +0.804 ns | +0.324 ns | +0.420 ns |
| hold slack | >= 0 ns | +0.063 ns | +0.062 ns | +0.063 ns | +0.062 ns | +0.074 ns | +0.071 ns | +0.074 ns | +0.071 ns |
| flat timing across the hierarchy, setup / hold | setup >= +0.100 ns at 160 (1.6); hold >= 0 | | | | | +0.556 / +0.045 ns | +0.723 / +0.062 ns | +0.029 / +0.045 ns | +0.206 / +0.062 ns |
| top through the partition's views against flat | <= 25 ps | | | | | 8.0 ps | 2.9 ps | 8.0 ps | 2.9 ps |
| worst slew at sign-off, slow corner | <= 0.8 ns | 1.872 ns (102 nets over) | 0.777 ns | same layout | same layout | 1.802 ns (250 nets over) | 0.692 ns | same layout | same layout |
| power, workload, typical corner | @136: <= 20.50 / 88.30 mW | 18.64 mW | 18.73 mW | 21.97 mW | 22.09 mW | 80.31 mW | 80.38 mW | 94.63 mW | 94.76 mW |
| power with the banks' hand count | @136: <= 22.04 / 94.47 mW | 20.19 mW | 20.28 mW | 23.79 mW | 23.92 mW | 86.51 mW | 86.58 mW | 101.92 mW | 102.05 mW |
| top's own logic (power less four partitions) | @136: <= 6.30 mW | | | | | 5.76 mW | 5.48 mW | 6.74 mW | 6.39 mW |
| static IR drop, worst rail | 2% / 1% | 0.095% | 0.077% | 0.113% | 0.091% | 0.039% | 0.035% | 0.046% | 0.041% |
| clock skew, slow corner | | 0.231 ns | 0.264 ns | same layout | same layout | 0.144 ns | 0.126 ns | same layout | same layout |
| clock insertion delay, slow corner | | 1.403 ns | 1.245 ns | same layout | same layout | 2.262 ns | 1.869 ns | same layout | same layout |
| bank read clock ahead of its capture flops | 0.30 to 0.40 ns | 0.344 / 0.349 / 0.366 / 0.347 ns | 0.357 / 0.370 / 0.345 / 0.370 ns | same layout | same layout | | | | |
| die | same as 1.4 | 1,410.72 x 873.18 um | same | same | same | 2,866.56 x 1,920.24 um | same | same | same |
| starting utilization (partition; top's strip) | 53% +/- 1%; 30.8% +/- 1% | 53.2% | 53.2% | same layout | same layout | 31.7% | 31.7% | same layout | same layout |
| cells, synthesized / placed | placed <= 25,443 / 8,854 | 19,991 / 24,774 | 19,991 / 25,366 | same layout | same layout | 5,502 / 8,525 | 5,502 / 8,712 | same layout | same layout |
| combined samples / latency | >= 17.0 Msps (20.0 at 160); 8 cycles | | | | | 17.002 Msps, 8 | 17.002 Msps, 8 | 20.000 Msps, 8 | 20.000 Msps, 8 |
| DRC, LVS, antenna, stricter antenna deck | clean | clean | clean | clean | clean | clean | clean | clean | clean |
| line / branch coverage | >= 90% | 99.6% / 98.8% | 99.6% / 98.8% | 99.6% / 98.8% | 99.6% / 98.8% | 99.8% / 98.7% | 99.8% / 98.7% | 99.8% / 98.7% | 99.8% / 98.7% |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 95% | 96.7% / 95% | 96.7% / 95% | 96.7% / 95% | 100% / 90% | 100% / 90% | 100% / 90% | 100% / 90% |
| equivalence of the routed netlist | proved | proved | proved | (one netlist) | (one netlist) | proved | proved | (one netlist) | (one netlist) |

The banks' hand count adds 1.55 mW a partition at 136 MHz and 1.82 mW at
160 MHz over what sign-off counts (see Closed and open). The partition's
narrowest path at 160 MHz is now the history read at a bank's capture flop
(+0.356 ns); the combiner's digit select, +0.029 ns in release 1.5, reads
+1.210 ns, its worst path now from pilot_block_start, since slew repair buffered
the nand4_1 that drove its 104 fF.

### The flow against sign-off

The router's own slack at each timing class's worst endpoint (by sign-off)
less sign-off's, after routing (the flow's final reading, which its routed
repair also sees) and at global route (the stage's own estimates), record
run 22. The bound is 10 ps after routing and 0.10 ns at global route; a
negative difference is the router being stricter (runs/correlation.rst).

| class | partition @160, routed | partition @136, routed | partition @160, global route | top @160, routed | top @136, routed | top @160, global route |
| --- | --- | --- | --- | --- | --- | --- |
| setup, level worst | -0.007 | -0.123 (output) | +0.085 | -0.198 (output) | -0.006 | +0.142 |
| setup, front-end stream | +0.007 | +0.007 | -0.138 | -0.007 | -0.007 | -0.242 |
| setup, partition ports | -0.123 (outputs) | -0.123 (outputs) | -0.152 | -0.198 (outputs) | -0.198 (outputs) | +0.142 |
| setup, history reads | -0.007 | -0.007 | +0.085 | | | |
| setup, tracker multiply-accumulate | -0.000 | -0.000 | -0.173 | | | |
| setup, tracker read and shifter | -0.000 | -0.000 | -0.193 | | | |
| setup, combiner | +0.000 | +0.000 | -0.382 | | | |
| setup, correlators | -0.000 | -0.000 | -0.212 | | | |
| setup, clock-gate enables | +0.006 | +0.006 | +0.115 | -0.003 | -0.003 | +0.180 |
| setup, demodulator ports | | | | -0.006 | -0.006 | -0.046 |
| setup, top alignment and sum | | | | -0.000 | -0.000 | -0.141 |
| setup, others | -0.001 | -0.001 | -0.036 | -0.000 | +0.000 | -0.352 |
| hold, level worst | +0.000 | +0.000 | +0.060 | +0.003 | +0.003 | +0.001 |
| hold, every other class | -0.000 to +0.000 | -0.000 to +0.000 | -0.006 to +0.060 | -0.060 to +0.003 | -0.060 to +0.003 | -0.025 to +0.098 |

Every internal class agrees within 7 ps at both grades. The output ports
differ by 0.12 to 0.20 ns: sign-off's output check takes its reference
register's late clock arrival without reconvergence credit and the router
the early arrival with credit, so the router is the stricter. The top's
demodulator and scan inputs read 0.040 and 0.060 ns stricter in hold
because the flow adds its own hold margins there. Global route reads the
partition's dense datapath 0.17 to 0.38 ns worse than the routed wires and
the top's long wires up to 0.35 ns worse or 0.18 ns better; that target
(0.10 ns) is open.

Repair margins of release 1.6 (release 1.5 in brackets):

| stage | partition | top |
| --- | --- | --- |
| placement, slew | the router's own allowance | the router's own allowance |
| clock tree, setup / hold / slew | 0.20 ns (0.20) / 0.02 ns (0.06) / 10% (30%) | 0.20 ns (0.20) / 0.06 ns (0.06), +0.04 dm, +0.06 scan inputs / 30% (30%) |
| global route, setup / hold / slew | 0.20 ns (0.20) / 0.02 ns (0.06) / 10% (30%), twice | 0.20 ns (0.20) / 0.06 ns, +0.04 dm, +0.06 scan inputs (same) / 30%, twice |
| routed, setup / hold / slew, capacitance | 0.13 ns (0.45) / 0.02 ns (0.06) / 10% (10%), 10% (20%) | 0.13 ns (0.45, sizing only) / none / none |

Power by sign-off's classes (mW):

| figure | subarray 1.5 @136 | subarray 1.6 @136 | subarray 1.5 @160 | subarray 1.6 @160 | rx_core 1.5 @136 | rx_core 1.6 @136 | rx_core 1.5 @160 | rx_core 1.6 @160 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| clock | 3.357 | 3.041 | 3.949 | 3.577 | 1.389 | 1.324 | 1.612 | 1.523 |
| sequential | 9.096 | 9.111 | 10.737 | 10.744 | 2.231 | 2.234 | 2.607 | 2.611 |
| combinational | 5.922 | 6.313 | 6.978 | 7.464 | 2.145 | 1.918 | 2.524 | 2.259 |
| internal / switching / leakage | 12.167 / 6.462 / 0.007 | 11.892 / 6.826 / 0.007 | 14.339 / 7.625 / 0.007 | 14.019 / 8.066 / 0.007 | 3.145 / 2.617 / 0.003 | 3.140 / 2.333 / 0.003 | 3.673 / 3.068 / 0.003 | 3.664 / 2.726 / 0.003 |
| macro (banks; four partitions at the top) | 0.261 | 0.260 | 0.306 | 0.306 | 74.541 | 74.901 | 87.883 | 88.367 |
| power | 18.635 | 18.725 | 21.971 | 22.092 | 80.305 | 80.377 | 94.626 | 94.759 |

The partition's clock power fell by 0.32 mW with a faster tree (insertion
1.245 against 1.403 ns) and its combinational power rose by 0.39 mW with the
logic that setup repair rebuilt and the slew buffers; the top's own
combinational power fell by 0.23 mW.

Placed cells by class (without fill), one layout for both grades:

| class | subarray 1.5 | subarray 1.6 | change and cause | rx_core 1.5 | rx_core 1.6 | change and cause |
| --- | --- | --- | --- | --- | --- | --- |
| logic | 14,904 | 15,270 | +366: the placer keeps the synthesized netlist, so fewer synthesized buffers are taken out | 3,326 | 3,326 | |
| logic restructured by repair | 17 | 303 | +286: setup repair at global route rebuilds logic that it reads failing on the fitted estimates | 54 | 30 | -24 |
| flops | 4,349 | 4,349 | | 1,971 | 1,971 | |
| clock gates | 82 | 82 | | 47 | 47 | |
| clock tree buffers and inverters | 811 | 895 | +84: the tree built on the fitted estimates, with inverters | 471 | 466 | -5 |
| reset and scan enable trees | 670 | 670 | | 563 | 563 | |
| repair buffers | 2,729 | 2,577 | -152: no placer repair passes, offset by the slew repair | 1,245 | 1,466 | +221: slew repair of the long wires and setup repair on the fitted estimates |
| hold buffers | 189 | 198 | +9 | 197 | 217 | +20 |
| antenna diodes | 1 | 0 | -1 | 513 | 470 | -43 |
| tie cells | 1,018 | 1,018 | | 2 | 14 | +12 |
| other | 4 | 4 | the banks' clock branch buffers | 136 | 142 | +6: the scan mode tree |
| total | 24,774 | 25,366 | +592, ceiling 25,443 | 8,525 | 8,712 | +187, ceiling 8,854 |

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
| `make spef-compare` | after `make signoff`: each level's routed extraction against sign-off's, net by net, resistance and capacitance at each corner by length and loads (runs/correlation.rst) |
| `make endpoint-slack`, `make correlation` | the router's slack of every endpoint (`CORRELATION_PARASITICS=routed`, `signoff`, `extract`, `placement` or `global_routing`; `REREAD_SDC=1`) against sign-off's by timing class, at `GRADE=136` or `160`, with a 10 ps bound |
| `make global-route-correlation` | the global route's own endpoint slacks against sign-off's by class, with a 0.10 ns bound |
| `make stage-difference` | what each level's endpoints lose between the stage where it last repairs and the routed layout, from which the margins are set (runs/hold_margins.rst) |
| `make slew-report` | every pin over 0.8 ns on sign-off's extraction of each corner, with its net and driver |
| `make layer-rc` | fits the estimates' layer values (`flow/tech/layer_rc.tcl`) to both levels' routed extraction; by hand, after a layout change |
| `make spef-compare-probe`, `make endpoint-slack-probe`, `make correlation-probe`, `make stage-difference-probe`, `make slew-report-probe` | each comparison must refuse a garbled line, a missing file or a list without the check, and the correlation must fail on a 20 ps difference |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files and the installed tools.

Needed tools: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD (its extractor runs the flow's routed extraction), Verilator,
KLayout, Python 3 with NumPy, and jq, with the IHP SG13G2 kit under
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

Closed: everything of releases 1.0 to 1.5, and for release 1.6 the slew
limit in both modes' constraints with `signoff run --only lock,sdc` passing
at both grades before any layout change and the 160 MHz setup goal
committed before the first layout run; the baseline on release 1.5's
layouts at both grades (runs/correlation.rst); the routed extraction with
the kit's cut resistances and each corner on its own capacitance, the
constraints read again on every stage's wires, the same derates and views
(FC-1, FC-2), after which every internal timing class of both levels agrees
with sign-off within 7 ps at both grades; the routed repair timing the
outputs without release 1.4's false path, at a margin of 0.13 ns instead
of 0.45 ns; every net within 0.8 ns at every corner in both modes (worst
0.777 ns in the partition and 0.692 ns at the top, sign-off's electrical
check passing at both grades, FC-5) and the combiner's digit select cured
at its cause; the margins derived again where each level last repairs
(FC-3, runs/hold_margins.rst); SIGNOFF PASS at both grades with setup
+0.356 and +0.420 ns at 160 MHz and release 1.4's goals at 136 MHz, cells
within release 1.3's ceilings with every cell and milliwatt over release
1.5's given by class (FC-4); the function of release 1.5 (equivalence of
both routed netlists, the benches at both periods, trace, gate simulation,
scan, four-state, coverage and mutants); the hand-off with the slew limit
in every constraint file and its parasitics named by RC corner, timed from
its folder at both grades.

Open:

- The router's output checks read 0.12 to 0.20 ns stricter than sign-off's
  (partition ps_data, the top's scan outputs): sign-off takes an output's
  reference register at its late clock arrival without reconvergence
  credit and the router at its early arrival with credit, and no OpenROAD
  command chooses which one the router takes. The flow is the stricter
  side, so the 10 ps target is met at every class but the output ports.
  The top's dm and scan inputs read 0.040 and 0.060 ns stricter in hold
  because the flow keeps its own margins there.
- Global route predicts the routed slack within 0.10 ns for the hold
  classes and some setup classes only: it reads the partition's dense
  datapath (combiner, correlators, tracker) 0.17 to 0.38 ns worse and the
  top's long wires up to 0.35 ns worse or 0.18 ns better. Two fits of the
  estimates' layer values were tried, to the routed wire geometry (kept)
  and to the lengths that the router's own estimates count (commit
  7f3a9fc, which cost 700 cells in the partition without a better
  prediction); the estimates overstate short nets in one gcell and crowded
  regions, which one value a layer cannot follow (runs/correlation.rst).
- The partition's routed hold margin of 0.02 ns did not bind in this
  release, but it is below the 0.034 ns that incremental routing took from
  one endpoint far above it (runs/hold_margins.rst).
- The tracker's vector registers still spend 0.73 mW, 97% of it on their D
  pins, while their clocks are stopped. Holding their input still failed
  setup in three attempts (runs/power_recovery.rst).
- Mutant survivors without a kill or a full proof: partition
  control_pipe[44] (107 in release 1.5's draw, 109 in release 1.3's), where
  neither reachability nor a clock-toggling induction of depth 24 gave an
  answer, and top 109 (release 1.3's 107), proved up to its read side with
  the read of that row in the one cycle it differs undecided
  (runs/mutant_survivors.rst). Partition 5 and top 110 are proved. The RTL
  and the draw are release 1.5's, and record run 22 left the same four.
- The fe stream's layers are the router's choice on the planned spacing:
  OpenROAD has no per-net layer range, and the layout scripts keep to its
  commands (runs/speed_grade.rst, change 5).
- The top's die is 5,504,483 um2, 4,483 um2 (0.08%) over the release 1.2
  target of 5,500,000 um2 (runs/outline.rst).
- The banks' power: tool: sign-off's power step multiplies the duties of
  the enable pins of a memory access condition as if they were independent,
  while each port's enables carry one signal, so it counts a read of duty d
  as d squared. Tried again at version 1.6d on record run 22: still
  0.26 mW at 136 MHz and 0.31 mW at 160 MHz. `make memory-power` counts them
  from the Liberty (1.81 mW at 136 MHz; `make power-grades` scales the count
  to 2.13 mW at 160 MHz) and stands in; the row stands in signoff/pending.
- The partition's workload run ends inside block 66, so its second window
  is blocks 62 and 63, before the measured one, not after it.
- The IR drop is static and fed over every top-layer pin shape, so its
  figures are estimates.
- The top's sign-off times shift mode through the partition's func views
  (one view a corner).
- At a release, sign-off runs no extra bench: the locked top bench at
  6.25 ns and the trace bench at both grades run in CI and in record runs
  only (doc/verification.rst).
- The hand-off SDC carries one port reference register a mode, the slow
  corner's; sign-off takes another at the fast corner.
- The partition's clock skew is 0.264 ns (release 1.5: 0.231 ns), from the
  early bank clocks, which are intended (useful skew bounded by the capture
  flops' hold; runs/speed_grade_bank_clock.rst).
