# Subarray-combining receiver core

The receive beamformer of a 64-element phased-array satcom terminal, on IHP
SG13G2 at 136 MHz. Four copies of a hardened 16-element partition
(`subarray`) despread the pilot, keep a 64-block pilot history in four 256x32
two-port SRAMs each, track the dominant eigen-beam by power iteration and
combine their elements with 8-bit complex weights. The top (`rx_core`) keeps
the common frame timeline, generates the pilot code, aligns and adds the four
partial sums and carries a 32-bit AHB-Lite slave on the fabric clock.

![placed partition](doc/figures/subarray_placed.png)

FIGURE_NOTE

The design is **not signed off**. The tables below say what is closed and
what is open.

## Targets and results

Figures are from the third pass of the first full pass (runs/first_full_pass.rst,
commit 0067da9) unless another run is named. Timing is extracted, with 5% OCV
and the 3% setup uncertainty.

| target | limit | subarray | rx_core | run |
| --- | --- | --- | --- | --- |
| setup slack, slow corner, func | >= 0 ns | +0.039 ns | +0.787 ns | first_full_pass |
| hold slack, fast corner | >= 0 ns | +0.098 ns | +0.088 ns | first_full_pass |
| flat timing across the hierarchy | >= 0 ns | | setup +0.016 ns, hold +0.005 ns | first_full_pass |
| combined samples | >= 17.0 Msps | | 17.002 Msps | bench, workload |
| latency, fe port to dm port | <= 12 cycles | | 8 cycles | bench, workload and latency |
| rebank trace, blocks 64 to 75 | exact match | match (partition trace) | match | trace test |
| static IR drop per rail | 2% / 1% | 0.058% (estimate) | 0.052% (estimate) | first_full_pass |
| starting utilization | 53% | 53.0% | | first_placement |
| plain channel, aspect | <= 30 um, 3:2 | | 29.76 um, 1.500 | first_placement |
| pin channel overflow (DR-4) | 0 | 0 on Metal3 and Metal5 | | subarray_channels |
| scan chain length | <= 500 | 10 x 434 | 371 to 372 core, 97 fabric | scan_shift |
| synthesized cells | plan 18,000 / 11,000 | 19,550 | 5,119 | first_synthesis |
| DRC, LVS, antenna | clean | clean | clean | first_full_pass |
| line / branch coverage | >= 90% | 99.3% / 95.7% | 99.4% / 97.3% | first_full_pass |
| mutants caught, all / control | >= 85% / 70% | 29 of 30 / 18 of 20 | 29 of 30 / 18 of 20 | mutant runs |
| equivalence, placed netlist | proved | proved | proved | equivalence |
| sign-off verdict | SIGNOFF PASS | FAIL | FAIL | first_full_pass |

The IR figures are static and fed over every top-layer pin shape, so they are
estimates. The partition fails one capacitance item and the top's levels check
fails only because of it; both still lack their record rows. `signoff/pending`
lists every open item with its figure.

## Closed and open

Closed: the full RTL of both levels with its specification, reference model,
trace test and benches; RTL freeze at commit 7e89ad9; synthesis, floorplans,
power grids, scan, placement, clock trees, routing, GDS and views of both
levels; flat timing; the four-state and scan shift simulations; equivalence
of the placed netlists.

Open: the items in `signoff/pending`, so the design is not signed off. The
top's IR drop is fed over all its pins, not from the package's bumps. CI took
12 minutes on a clean clone (commit dbea4a6, 7 passed, 0 failed).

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
