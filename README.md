# Subarray-combining receiver core

The receive beamformer of a 64-element phased-array satcom terminal, on IHP
SG13G2 at 136 MHz. Four copies of a hardened 16-element partition
(`subarray`) despread the pilot, keep a 64-block pilot history in four 256x32
two-port SRAMs each, track the dominant eigen-beam by power iteration and
combine their elements with 8-bit complex weights. The top (`rx_core`) keeps
the common frame timeline, generates the pilot code, aligns and adds the four
partial sums and carries a 32-bit AHB-Lite slave on the fabric clock.

![routed core](doc/figures/rx_core_routed.png)

The routed core: four partitions with their SRAM columns on the outer edges
around the top's strip (first full pass, third pass, commit 0067da9).

Both levels pass the sign-off command, `SIGNOFF PASS`, in whole runs with
`--record` (runs/closure_eco.rst, commit f12bcb5), and flat timing across the
hierarchy meets. What remains open is listed at the end of this page.

## Targets and results

Timing is extracted, with 5% OCV and the 3% setup uncertainty. Runs are the
records in `runs/`.

| target | limit | subarray | rx_core | run |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | closure_eco |
| setup slack, slow corner | >= 0 ns | +0.038 ns | +0.521 ns | closure_eco |
| hold slack, fast corner | >= 0 ns | +0.098 ns | +0.132 ns | closure_eco |
| flat timing across the hierarchy | >= 0 ns | | setup +0.014 ns, hold +0.068 ns | closure_eco |
| combined samples | >= 17.0 Msps | | 17.002 Msps | bench, workload |
| latency, fe port to dm port | <= 12 cycles | | 8 cycles | bench, workload and latency |
| rebank trace, blocks 64 to 75 | exact match | match (partition trace) | match | trace test |
| static IR drop per rail | 2% / 1% | 0.058% (estimate) | 0.039% (estimate) | closure_eco |
| starting utilization | 53% | 53.0% | | first_placement |
| plain channel, aspect | <= 30 um, 3:2 | | 29.76 um, 1.500 | first_placement |
| pin channel overflow (DR-4) | 0 | 0 on Metal3 and Metal5 | | subarray_channels |
| scan chain length | <= 500 | 10 x 434 | 371 to 372 core, 97 fabric | scan_shift |
| synthesized cells | plan 18,000 / 11,000 | 19,694 | 5,157 | closure_eco |
| placed cells, all levels | about 83,000 | 25,177 | 9,038 own, 80,860 synthesized in all | closure_eco |
| DRC, LVS, antenna | clean | clean | clean | closure_eco |
| line / branch coverage | >= 90% | 99.6% / 97.0% | 99.4% / 97.3% | closure_eco |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 90% | 96.7% / 90% | closure_eco |
| equivalence of the placed netlist | proved | proved | proved | equivalence |

The IR figures are static and fed over every top-layer pin shape, so they are
estimates.

## Use

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: bench, design and lock checks at both levels, the partition's flow through global placement, equivalence of that netlist, early constraint checks and the floorplan check |
| `make synth` | synthesis of both levels into `build/` |
| `make place` | floorplan, power grid, scan and placement of both levels |
| `make trace` | the rebank trace test against the reference model |
| `make cases` | regenerates the trace files in `tests/cases/` from the model |
| `make signoff` | every level from a clean checkout, then the sign-off command |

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
trace tests and benches; RTL freeze at commit 7e89ad9; synthesis,
floorplans, power grids, scan, placement, clock trees, routing, a closure ECO,
GDS and views of both levels; whole sign-off runs that pass at both levels;
flat timing; the four-state and scan shift simulations; equivalence of the
placed netlists. CI passed on a clean clone of commit 2d02495 with an empty
HOME in under ten minutes (7 passed, 0 failed).

Open:

- `make signoff` was not run end to end from a clean checkout. The stages
  and the sign-off runs were run by their own make targets.
- The IR drop is fed over all pins, not from the package's bumps.
- The stricter antenna deck was not run on the top's GDS.
- The top's sign-off takes its port reference from its own registers,
  while 152 of the 154 registers that the fe ports reach stand inside the
  partitions and arrive up to 0.375 ns earlier at the slow corner. Flat timing
  meets, but the fe budget signed off at the top is that much looser.
- Mutant survivors listed in doc/verification.rst.
