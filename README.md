# Subarray-combining receiver core

The receive beamformer of a 64-element phased-array satcom terminal, on IHP
SG13G2 at 136 MHz. Four copies of a hardened 16-element partition
(`subarray`) despread the pilot, keep a 64-block pilot history in four 256x32
two-port SRAMs each, track the dominant eigen-beam by power iteration and
combine their elements with 8-bit complex weights. The top (`rx_core`) keeps
the common frame timeline, generates the pilot code, aligns and adds the four
partial sums and carries a 32-bit AHB-Lite slave on the fabric clock.

Release 1.8 changes two rules of release 1.7 and lays both levels out
again with its spares, dies and grades. A strobe difference of -6 to 6
cycles is now ignored, so the 4-cycle residual that a move leaves, 5 with
one cycle of jitter, never moves back (a constant demodulator error of
8j + 4 cycles had moved every other block for ever), and each skipped update
moves the tracker's start vector to the next element, so a silent element 0
no longer holds a partition's weights at reset. The flat timing check now
fails below +0.100 ns of setup, the partition's unread-input allowance names
bits 31 to 1 of `cfg_wdata` alone, and the top's scan enable root reaches the
east partitions through a planned repeater. ID still reads 0x52580102. The
change is a new run of both levels, so no ECO or metal-change script was
written for it.

Release 1.7 added spare cells to the base layers of both levels, so that a
late fix can be made in metal and vias alone: 30 modules in each partition
and 16 at the top (2 on `clk_fabric`), 17 cells each (nine gates, a clock
gate, four live scan flops and three ties), on a grid that keeps every
register within 200 um of a module. In the partition each module's clock
gate is held closed by its first flop (D tied low), so its spare flops stop
in functional mode; at the top the gates' enables are tied high. ID's
revision field [15:8] comes from eight tie cells, each read by the register
file's read mux, so a metal-only release can bump it (runs/spare_cells.rst,
doc/integration.rst).

![routed core](doc/figures/rx_core_routed.png)

The routed core of release 1.8: four partitions with their memory columns
on the outer edges around the top's strip; the supply grid is drawn faint
under the signal wires (record run 31, commit d9b1085, whose layouts the
release run rebuilt).

Release 1.8 is commit 85129a7. `make signoff SIGNOFF_OPTIONS=--release`
from a clean checkout of it, with an empty build folder, gave `SIGNOFF PASS`
on subarray, rx_core, subarray_160 and rx_core_160 (run 32 of
runs/make_signoff.rst, wall 4,946 s). Every project check of `make signoff`
passed at both grades but `make power-targets`, which fails on one target:
the partition places 26,228 cells against its ceiling of 25,999, so `make
signoff` exits 2; it stays open below. After it, `make handoff` (48
files, MANIFEST release 1.8) and `make handoff-timing` at both grades passed
on that build, as did the probes of the spare, reach, revision, clock-gate
and flat timing checks. The figures were recorded first by run 31 (commit
d9b1085), whose layouts the release run rebuilt byte for byte (DEF and GDS
of both levels). Release 1.7 (commit f6493f2) and earlier releases stay
buildable at their commits.

CI (`bash .ci/run`) passed on clean clones of commits d9b1085 and 85129a7 with
an empty HOME: 10 passed, 0 failed, the bench and design checks at both
grades among them.

| release | commit | what changed |
| --- | --- | --- |
| 1.8 | 85129a7 | strobe differences of -6 to 6 cycles ignored, the tracker's start vector moved to the next element at each skipped update, flat timing held to +0.100 ns of setup, the partition's unread-input allowance by bit, a planned repeater on the top's scan enable root; new layouts of both levels |
| 1.7 | f6493f2 | spare modules in both levels' base layers (30 a partition, 16 at the top, every register within 200 um), the partition's spare gates held closed by a flop, ID's revision field from eight tie cells changeable in metal, the partition's routed hold margin 0.04 ns, setup repair at global route on failing paths only, the top's hold repair without padding (first release run: 8f9eea2, two top targets missed) |
| 1.6 | 075399d | a flow that agrees with sign-off: routed extraction as sign-off makes it, constraints read on every stage's wires, fitted estimates, a 0.8 ns slew limit on every net, routed setup margin 0.13 ns where it was 0.45; the 160 MHz grade at +0.356 / +0.420 ns |
| 1.5 | e5c6663 | a 160 MHz speed grade beside 136 MHz on one layout of each level: synthesis and layout at 6.25 ns, early bank read clocks and capture rows at the banks, the tracker's read index and the combiner's frame restart registered a cycle early, planned fe stream repeaters, a planned scan enable tree at the top |
| 1.4 | ec58957 | power 21% lower at both levels at the same function: operand isolation in the correlators and the tracker, clock gates on low-duty registers, the top's alignment line as a ring; rounding folded into the RTL; fixed partition outline; hold margins derived from the router against sign-off and flat timing; routed setup repair at both levels |
| 1.3 | 6ed62a4 | combined samples rounded to nearest, ties upward, before saturation; ID revision field (0x52580102); made as a functional ECO on release 1.2's routed top with its own sign-off configuration, frozen table and targets; the hand-off carries the ECO top |
| 1.2 | 8f9feff | the top's strip sized from its cells and east-west wires (42 rows), the partition reshaped to 227 rows at the same utilization, the pin pitch held at 3.36 um, the hand-off built and timed from its own folder, pictures and integration tables redrawn |
| 1.1 | 7820f66 | sign-off on the kit's own cell library, every view on sign-off's extraction in both modes and checked against flat timing, the memories' power counted by hand, scan descriptions and capture, bit-exact tracker models in both benches |
| 1.0 | 0951b95 | first release, both levels signed off from a clean checkout |

## Targets and results

Release 1.7 (record run 28) beside release 1.8 (record run 31, rebuilt by
release run 32) at both grades, one layout of each level timed at both.
Timing is extracted, with 5% OCV and each grade's setup uncertainty
(0.221 ns at 136 MHz, 0.1875 ns at 160 MHz). Setup is at the slow corner and
hold at the fast corner. Release 1.4's goals hold at 136 MHz, and the
160 MHz configurations have a setup goal of +0.100 ns.

| target | limit | subarray 1.7 @136 | subarray 1.8 @136 | subarray 1.7 @160 | subarray 1.8 @160 | rx_core 1.7 @136 | rx_core 1.8 @136 | rx_core 1.7 @160 | rx_core 1.8 @160 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| setup slack | >= +0.100 ns | +0.291 ns | +0.163 ns | +0.175 ns | +0.163 ns | +0.848 ns | +0.945 ns | +0.173 ns | +0.412 ns |
| hold slack | >= 0 ns | +0.086 ns | +0.092 ns | +0.086 ns | +0.092 ns | +0.071 ns | +0.078 ns | +0.071 ns | +0.078 ns |
| flat timing across the hierarchy, setup / hold, func and shift mode | setup >= +0.100 ns; hold >= 0 | | | | | +0.749 / +0.037 ns | +0.964 / +0.078 ns | +0.172 / +0.037 ns | +0.211 / +0.078 ns |
| top through the partition's views against flat | <= 25 ps | | | | | 2.7 ps | 3.0 ps | 2.7 ps | 3.0 ps |
| worst slew at sign-off, slow corner | <= 0.8 ns | 0.591 ns | 0.687 ns | same layout | same layout | 0.677 ns | 0.689 ns | same layout | same layout |
| power, workload, typical corner | @136: <= 20.50 / 88.30 mW | 19.20 mW | 19.30 mW | 22.65 mW | 22.76 mW | 82.92 mW | 83.22 mW | 97.74 mW | 98.07 mW |
| power with the banks' hand count | @136: <= 22.04 / 94.47 mW | 20.75 mW | 20.85 mW | 24.48 mW | 24.58 mW | 89.12 mW | 89.42 mW | 105.04 mW | 105.37 mW |
| top's own logic (power less four partitions) | @136: <= 6.30 mW | | | | | 6.11 mW | 6.03 mW | 7.14 mW | 7.04 mW |
| static IR drop, worst rail | 2% / 1% | 0.075% | 0.073% | 0.088% | 0.086% | 0.040% | 0.040% | 0.047% | 0.047% |
| clock skew, slow corner | | 0.227 ns | 0.222 ns | same layout | same layout | 0.160 ns | 0.162 ns | same layout | same layout |
| clock insertion delay, slow corner | | 1.302 ns | 1.384 ns | same layout | same layout | 2.198 ns | 2.046 ns | same layout | same layout |
| die | same as 1.4 | 1,410.72 x 873.18 um | same | same | same | 2,866.56 x 1,920.24 um | same | same | same |
| starting utilization (partition; top's strip) | 53% +/- 1%; 30.8% +/- 1% | 53.2% | 53.3% | same layout | same layout | 31.8% | 31.8% | same layout | same layout |
| cells, synthesized / placed | placed <= 25,999 / 9,159 | 19,991 / 26,122 (missed) | 20,070 / 26,228 (missed) | same layout | same layout | 5,497 / 8,865 | 5,524 / 8,959 | same layout | same layout |
| spare cells (modules) | | 510 (30) | 510 (30) | same layout | same layout | 272 (16) and 8 revision twins | 272 (16) and 8 revision twins | same layout | same layout |
| reach, register to a complete module, worst / 95th percentile | <= 200 um | 186.8 / 144.2 um | 184.0 / 143.6 um | same layout | same layout | 177.9 / 142.6 um (clk_fabric registers to a clk_fabric module: 311.6 um, 23 beyond 200) | 176.0 / 141.7 um (clk_fabric: 291.3 um, 23 beyond 200) | same layout | same layout |
| DRC, LVS, antenna, stricter antenna deck | clean | clean | clean | clean | clean | clean | clean | clean | clean |
| line / branch coverage | >= 90% | 99.6% / 98.8% | 99.6% / 98.8% | 99.6% / 98.8% | 99.6% / 98.8% | 99.8% / 98.7% | 99.8% / 98.8% | 99.8% / 98.7% | 99.8% / 98.8% |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 95% | 96.7% / 95% | 96.7% / 95% | 96.7% / 95% | 100% / 90% | 100% / 90% | 100% / 90% | 100% / 90% |
| equivalence of the routed netlist | proved | proved | proved | (one netlist) | (one netlist) | proved | proved | (one netlist) | (one netlist) |

The bank read clock's lead over its capture flops (0.30 to 0.40 ns by
design, 0.343 to 0.363 ns in release 1.7) was not measured again on
release 1.8's layout.

One target is missed and listed in Closed and open: the partition places
26,228 cells against its ceiling of 25,999 (26,122 in release 1.7). The
new layout's clock tree took 1,045 buffers against 958, while the RTL added
four flops and a clock gate. Every other target is met at both grades. The
partition's setup at sign-off, +0.163 ns at both grades, is set by the
`pilot_block_start` input budget into the combiner's digit registers, whose
last gate drives 38 fF at 0.53 ns of slew; flat timing, where that pin is
driven by the top's register, reads +0.964 and +0.211 ns.

### The flow against sign-off

The router's slack against sign-off's was last compared class by class at
160 MHz in record run 28 of release 1.7, with the same flow: equal within
18 ps in setup and 12 ps in hold at each internal class's worst endpoint,
the partition's output ports up to 0.138 ns stricter in the router, and the
global route up to 0.693 ns (partition datapath) and 0.431 ns (top) away
from the routed figures, against a target of 0.10 ns (runs/correlation.rst).
`make correlation` was not run on release 1.8's layouts.

Repair margins, unchanged from release 1.7:

| stage | partition | top |
| --- | --- | --- |
| placement, slew | the router's own allowance | the router's own allowance |
| clock tree, setup / hold / slew | 0.20 ns / 0.02 ns / 10% | 0.20 ns / 0.06 ns, +0.04 dm, +0.06 scan inputs, no padding beyond / 30% |
| global route, setup / hold / slew | 0.20 ns, on failing paths only / 0.02 ns / 10%, twice | 0.20 ns, on failing paths only / 0.06 ns, +0.04 dm, +0.06 scan inputs, no padding beyond / 30%, twice |
| routed, setup / hold / slew, capacitance | 0.13 ns / 0.04 ns / 10%, 10%, with scan_en's tree freed of its constant | 0.13 ns (sizing only) / none / none |

In record run 31 the partition's routed repair lost at most 0.035 ns of hold
to the routing that followed it (bank 0 `A_DIN[0]`), within its 0.04 ns, and
the top's global route at most 0.061 ns (partition 0 `scan_in[9]`), within
the scan inputs' 0.12 ns (`make stage-difference`, runs/hold_margins.rst).
Flat timing's worst hold is +0.078 ns at `ahb_hwdata[22]`; the dm inputs,
+0.037 ns in release 1.7, are no longer the worst.

Power by sign-off's classes (mW):

| figure | subarray 1.7 @136 | subarray 1.8 @136 | subarray 1.7 @160 | subarray 1.8 @160 | rx_core 1.7 @136 | rx_core 1.8 @136 | rx_core 1.7 @160 | rx_core 1.8 @160 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| clock | 3.620 | 3.659 | 4.258 | 4.304 | 1.623 | 1.592 | 1.880 | 1.848 |
| sequential | 9.098 | 9.209 | 10.730 | 10.864 | 2.585 | 2.588 | 3.017 | 3.020 |
| combinational | 6.223 | 6.169 | 7.358 | 7.283 | 1.901 | 1.847 | 2.238 | 2.175 |
| internal / switching / leakage | 12.276 / 6.918 / 0.007 | 12.240 / 7.050 / 0.007 | 14.473 / 8.172 / 0.007 | 14.425 / 8.325 / 0.007 | 3.584 / 2.522 / 0.003 | 3.585 / 2.440 / 0.003 | 4.180 / 2.953 / 0.003 | 4.183 / 2.857 / 0.003 |
| macro (banks; four partitions at the top) | 0.260 | 0.260 | 0.306 | 0.306 | 76.807 | 77.190 | 90.608 | 91.029 |
| power | 19.202 | 19.297 | 22.652 | 22.757 | 82.916 | 83.217 | 97.743 | 98.071 |

The partition draws 0.095 mW more at 136 MHz, in its registers (+0.111 mW)
and clock (+0.039 mW) with 0.054 mW less in its logic; its RTL adds four
flops and a clock gate and its tree grew by 87 buffers. The split by unit was
not taken again. The top's own logic draws 0.08 mW less.
Of release 1.7's spares, the partition's gates are held closed by a flop,
so its 120 spare flops are not clocked in functional mode, and the top's
enables are tied high, so its 64 spare flops are clocked although their D is
tied (runs/spare_cells.rst).

Placed cells by class (without fill), one layout for both grades:

| class | subarray 1.7 | subarray 1.8 | change and cause | rx_core 1.7 | rx_core 1.8 | change and cause |
| --- | --- | --- | --- | --- | --- | --- |
| spare cells | 510 | 510 | | 280 | 280 | |
| logic | 15,039 | 15,317 | +278; with the restructured logic -7 in all: repair restructured fewer cells | 3,331 | 3,345 | +14; with the restructured logic +8 in all, the strobe's band among them |
| logic restructured by repair | 316 | 31 | -285 | 22 | 16 | -6 |
| flops | 4,349 | 4,353 | +4: the tracker's start element | 1,971 | 1,971 | |
| clock gates | 82 | 83 | +1: the start element's gate | 47 | 47 | |
| clock tree buffers and inverters | 958 | 1,045 | +87: the tree builder's answer to the new netlist's placement | 507 | 521 | +14 |
| reset and scan enable trees | 691 | 691 | | 584 | 585 | +1: the scan enable root's repeater |
| repair buffers | 2,861 | 2,887 | +26 | 1,466 | 1,537 | +71 |
| hold buffers | 294 | 289 | -5 | 20 | 29 | +9 |
| antenna diodes | 0 | 0 | | 473 | 465 | -8 |
| tie cells | 1,018 | 1,018 | | 22 | 21 | -1 |
| other | 4 | 4 | | 142 | 142 | |
| total | 26,122 | 26,228 | +106, ceiling 25,999, missed | 8,865 | 8,959 | +94, ceiling 9,159 |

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
| `make signoff` | every level to GDS, the sign-off command on subarray, rx_core, subarray_160 and rx_core_160 (each top after its own grade's partition), then the project's checks at 136 MHz (flat timing, view check, layout check, stricter antenna check, equivalence, four-state check, scan shift and capture on the routed netlists, the banks' power count, the mean-error bench, power targets, clock-gate checks, the spare and revision cell checks) and again at 160 MHz those that depend on the period (flat timing, timing classes, view check, clock-gate checks), and `make power-grades` |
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
| `make power-second` | after `make signoff`: the routed netlists simulated under the benches, and the power of the partition's blocks 62 and 63 and of an 8-block run of the top's bench against sign-off's own window and run (runs/power_recovery.rst) |
| `make power-split-probe`, `make power-second-probe` | the split must refuse a garbled instance line, a missing figure and a missing activity, and the windows a window past the end of the run and a report without its total |
| `make power-targets` | after `make signoff`: release 1.4's power targets with and without the banks' hand count, the top's own logic, placed cells and setup slack of both levels (runs/power_targets.rst), with `make power-targets-probe` |
| `make gate-checks` | after `make signoff`: every clock gate's enable against its check at the slow corner and its test enable from scan_en (runs/gate_checks.rst), with `make gate-checks-probe` |
| `make hold-difference` | the router's hold slack at the fast corner against sign-off's, endpoint by endpoint, and against flat timing at the top's ports, from which the hold margins are set (runs/hold_margins.rst) |
| `make GRADE=136 CHECK`, `make GRADE=160 CHECK` | a grade-dependent check at one grade; the 160 MHz outputs carry `_160` (runs/speed_grade_checks.rst) |
| `make flat-bound-probe` | after `make signoff`: flat timing must refuse a func session whose setup the raised clock uncertainty brings to +0.050 ns; `GRADE=136` or `GRADE=160` |
| `make timing-classes` | failing setup endpoints at 6.25 ns by timing class in the 160 MHz runs and flat timing, with each class's least slack |
| `make power-grades` | both levels' power at both grades by sign-off's classes, with the banks' hand count, with `make power-grades-probe` |
| `make fe-stream-report` | the fe stream's least slack to each partition and its wire by layer, at one stage of the top (`FE_STAGE=placed`, `global_routing`, `final`) |
| `make grade-vars`, `make fabric-phase-check` | each grade's constraint figures against its limits; the 160 MHz register test's bench copy against the top bench |
| `make spef-compare` | after `make signoff`: each level's routed extraction against sign-off's, net by net, resistance and capacitance at each corner by length and loads (runs/correlation.rst) |
| `make endpoint-slack`, `make correlation` | the router's slack of every endpoint (`CORRELATION_PARASITICS=routed`, `signoff`, `extract`, `placement` or `global_routing`; `REREAD_SDC=1`) against sign-off's by timing class, at `GRADE=136` or `160`, with a 10 ps bound |
| `make global-route-correlation` | the global route's own endpoint slacks against sign-off's by class, with a 0.10 ns bound |
| `make stage-difference` | what each level's endpoints lose between the stage where it last repairs and the routed layout, from which the margins are set (runs/hold_margins.rst) |
| `make slew-report` | every pin over 0.8 ns on sign-off's extraction of each corner, with its net and driver |
| `make spare-sites` | regenerates the spare module sites (`flow/<level>/spare_sites.tcl`) from both floorplans; by hand, after a floorplan change |
| `make spare-check`, `make spare-reach`, `make revision-cells` | in `make signoff`: every spare in place in both final databases; each register's distance to the nearest complete module and spare type with the routing room around each module (fails beyond 200 um); the revision field's eight tie cells; with `make spare-check-probe`, `make spare-reach-probe` and `make revision-cells-probe` |
| `make spare-tables` | the tables of every spare and of the revision cells (`doc/integration/spares_*.csv`, `revision_rx_core.csv`), also written into the hand-off |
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

Closed: everything of releases 1.0 to 1.6, release 1.7's spares and
revision field as given above, and for release 1.8 the two changed rules
in the specification, the design review (PT-1, PT-2), the RTL, the
reference model and both benches' models; the new tests, which failed on
release 1.7's RTL and pass at both grades (`strobes`, `moves` and `beam` of
the top's bench, `tracker` and `trace` of the partition's, the partition
trace regenerated from the model, the top's trace files unchanged); flat
timing held to +0.100 ns of setup and 0 of hold in both modes, with
`make flat-bound-probe` refusing +0.050 ns at both grades; the partition's
unread-input allowance naming bits 31 to 1 of `cfg_wdata` and `scan_mode`;
SIGNOFF PASS on all four configurations with setup +0.163 and +0.412 ns at
160 MHz, flat timing +0.211 / +0.078 ns at 160 MHz and every net within
0.8 ns (worst 0.687 and 0.689 ns); every power goal at 136 MHz (partition
19.30 mW, core 83.22 mW, the top's own logic 6.03 mW, with the banks' hand
count 20.85 and 89.42 mW); the top's cells (8,959); equivalence of both
routed netlists, gate simulation, scan shift and capture, four-state,
coverage and mutants; the hand-off, MANIFEST release 1.8.

Open:

- The partition places 26,228 cells against the ceiling of 25,999 (release
  1.3's 25,443 and the spare estimate's 556), and `make power-targets` fails
  on it, as in release 1.7 (26,122). The spare gates held closed by a flop
  make the tree builder treat them as real gates (958 tree buffers in
  release 1.7 against 851 with the enables tied high, 1,045 now). Release
  1.7's third attempt, the enable kept on the tie through the clock tree and
  moved to the first flop at global routing, met the ceiling on a trial
  (25,910 cells) and is not in the flow (runs/spare_cells.rst).
- The top's spare gates stay tied high, so its 64 spare flops are clocked
  in functional mode (about 0.4 mW of its own logic). Held by a flop as in
  the partition, the top's setup repair at global route upsized about 800
  strip cells and thirteen trial tops of release 1.7 missed setup by 0.11 to
  0.87 ns; the cause inside the repair was not found.
- The top's 97 `clk_fabric` registers are within 200 um of a module, but
  23 of them lie up to 291.3 um from a `clk_fabric` module: the two fabric
  modules stand over the first half of the AHB-Lite ports and the bridge's
  fabric side reaches further east.
- The revision cells check finds the bits by instance name, so after a
  metal-only bump moves a bit's load to its twin it must learn the twin.
- The top's bench cannot tell which element the start vector stands on
  except in `beam` and `beam_idle`, and `beam_idle`'s element 6 is also
  where a start element that wrapped at 8 would stand; only the partition's
  `tracker` run tells them apart. The partition trace's third epoch is
  written in both the partition bench and the model's stimulus and must be
  kept equal by hand (doc/verification.rst).
- The flow's correlation with sign-off, its hold and setup margins' record
  and the bank read clock's lead were measured on release 1.7's layouts and
  not again on release 1.8's; the router's output checks read up to
  0.16 ns (partition) and 0.24 ns (the top's scan outputs) stricter than
  sign-off's, and global route predicts the routed slack within 0.10 ns for
  the hold classes and some setup classes only (runs/correlation.rst).
- The tracker's vector registers spent 0.73 mW in the last split by
  register group, 97% of it on their D pins, while their clocks are stopped
  (runs/power_recovery.rst); the split was not taken again.
- Mutant survivors without a kill or a full proof: partition
  control_pipe[44] and the top's bank 3 write enable of partition 2
  (release 1.7's 109 and 107, runs/mutant_survivors.rst).
- The fe stream's layers are the router's choice on the planned spacing
  (runs/speed_grade.rst, change 5).
- The top's die is 5,504,483 um2, 4,483 um2 (0.08%) over the release 1.2
  target of 5,500,000 um2 (runs/outline.rst).
- The banks' power: tool: sign-off's power step multiplies the duties of
  the enable pins of a memory access condition as if they were independent,
  while each port's enables carry one signal, so it counts a read of duty d
  as d squared. Tried again at version 1.6d on record run 31: still
  0.26 mW at 136 MHz and 0.31 mW at 160 MHz. `make memory-power` counts them
  from the Liberty (1.81 mW at 136 MHz) and stands in; the row stands in
  signoff/pending.
- The partition's workload run ends inside block 66, so its second window
  is blocks 62 and 63, before the measured one, not after it.
- The IR drop is static and fed over every top-layer pin shape, so its
  figures are estimates.
- The top's sign-off times shift mode through the partition's func views
  (one view a corner).
- At a release, sign-off runs no extra bench: the top bench at
  6.25 ns and the trace bench at both grades run in CI and in record runs
  only (doc/verification.rst).
- The hand-off SDC carries one port reference register a mode, the slow
  corner's; sign-off takes another at the fast corner.
- The partition's clock skew is 0.222 ns, from the early bank clocks, which
  are intended (runs/speed_grade_bank_clock.rst).
