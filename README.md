# Subarray-combining receiver core

The receive beamformer of a 64-element phased-array satcom terminal, on IHP
SG13G2 at 136 MHz. Four copies of a hardened 16-element partition
(`subarray`) despread the pilot, keep a 64-block pilot history in four 256x32
two-port SRAMs each, track the dominant eigen-beam by power iteration and
combine their elements with 8-bit complex weights. The top (`rx_core`) keeps
the common frame timeline, generates the pilot code, aligns and adds the four
partial sums and carries a 32-bit AHB-Lite slave on the fabric clock.

![routed core](doc/figures/rx_core_routed.png)

The routed core: four partitions with their memory columns on the outer
edges around the top's strip (release run, commit 0951b95).

Release 1.0 is commit 0951b95. `make signoff` from a clean checkout of
it, with an empty build folder, rebuilt both levels from synthesis to GDS and
gave `SIGNOFF PASS` at both levels, and every project check passed
(runs/make_signoff.rst). The design is signed off. What remains open is
listed at the end of this page.

## Targets and results

Figures of the release run. Timing is extracted, with 5% OCV and the 3% setup
uncertainty. Setup is at the slow corner and hold at the fast corner, in both
modes.

| target | limit | subarray | rx_core |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS |
| setup slack | >= 0 ns | +0.256 ns | +0.681 ns |
| hold slack | >= 0 ns | +0.126 ns | +0.100 ns |
| flat timing across the hierarchy | >= 0 ns | | setup +0.100 ns, hold +0.087 ns |
| clock skew, slow corner | | 0.113 ns | 0.098 ns |
| combined samples | >= 17.0 Msps | | 17.002 Msps |
| latency, fe port to dm port | <= 12 cycles | | 8 cycles |
| rebank trace, blocks 64 to 75 | exact match | match | match |
| static IR drop per rail | 2% / 1% | 0.066% (estimate) | 0.030% (estimate) |
| die area | 1,232,200 / 5,928,600 um2 | 1,232,155 um2 | 5,928,574 um2 |
| starting utilization | 53% | 53.0% | |
| plain channel, aspect | <= 30 um, 3:2 | | 29.76 um, 1.500 |
| overflow after global route | 0 | 0 | 1 gcell, 1 track over (detailed route clean) |
| scan chain length | <= 500 | 10 x 434 | 371 to 372 core, 97 fabric |
| cells, synthesized / placed | plan 18,000 / 11,000 | 19,694 / 25,275 | 5,157 / 8,403 |
| cells of all levels, synthesized / placed | about 83,000 | | 83,933 / 109,503 |
| DRC, LVS, antenna, stricter antenna deck | clean | clean | clean |
| line / branch coverage | >= 90% | 99.6% / 97.0% | 99.4% / 97.3% |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 90% | 93.3% / 90% |
| equivalence of the routed netlist | proved | proved | proved |
| power, workload, typical corner | | 13.00 mW | 57.80 mW |

The IR figures are static and fed over every top-layer pin shape, so they are
estimates. Cells by class are in runs/cell_classes.rst: the placed count adds
clock, reset and scan enable trees, repair and hold buffers and one tie cell
for each tied memory pin.

## Use

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: bench, design and lock checks at both levels, the partition's flow through global placement, equivalence of that netlist, early constraint checks and the floorplan check |
| `make synth` | synthesis of both levels into `build/` |
| `make place` | floorplan, power grid, scan and placement of both levels |
| `make trace` | the rebank trace test against the reference model |
| `make cases` | regenerates the trace files in `tests/cases/` from the model |
| `make signoff` | every level to GDS, the sign-off command at both levels, then the project's checks (flat timing, layout check, stricter antenna check, equivalence, four-state check and scan shift on the routed netlists) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of both levels with a manifest in `build/handoff/` |
| `make pin-orders` | regenerates the pin order tables in `doc/pins/` from the floorplans |
| `make cell-classes` | cells and area by class, synthesized against routed |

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

Closed: the full RTL of both levels with its specification, reference model,
trace tests and benches (RTL freeze at commit 7e89ad9); synthesis,
floorplans, power grids, scan, placement, clock and reset trees, routing, the
partition's ECO stage, GDS and views of both levels; one `make signoff` from
a clean checkout at `SIGNOFF PASS` at both levels with every project check
passing; the hand-off views; the pin orders and the bank map. CI passed on a
clean clone of commit 76e6ba0 with an empty HOME in 365 s (7 passed, 0
failed).

Open:

- The IR drop is static and fed over every top-layer pin shape, not from the
  package's bumps, so its figures are estimates.
- The memories' access energy does not appear in the power figures (4.6 uW
  for four banks), so the partition's power is low by that much.
- The Liberty views are written on the flow's own extraction, while the
  hand-off SPEF files are sign-off's, which reads 12% more wire capacitance
  at the slow corner. No shift-mode views are written.
- The partition's multiply-accumulate path is the flat design's limit
  (+0.100 ns). Its slack moved by up to 0.12 ns between layouts that did
  not touch it.
- Mutant survivors are listed in doc/verification.rst, with the reason each
  survives.
