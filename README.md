# Grijalva-WMP

The whitening moment processor (`wmp`) is the range-oversampled moment
processor of a fast-scan weather radar chip. It takes the H and V samples of
six time-multiplexed receive beams, whitens each pulse's four range samples
with a programmable 4x4 transform chosen by an SNR bin, and returns for every
gate one record of lag-0, lag-1 and cross-correlation sums. It is one flat
block in sky130hd at 84 MHz with six 256x32 SRAM macros.

![Placed layout](runs/placed_layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, and the review findings with their coverage are in
doc/design_review.rst. Runs and their records are under runs/.

## Targets and measured results

Each figure names the run and commit that made it. Figures that rest on the
SRAMs' typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample pair interval (workload) | 2.0 cycles | 2.0 | `make bench`, commit ce2f1e3 |
| Gate latency beyond 8M | 16 cycles | 14 | `make bench`, commit ce2f1e3 |
| Lanes | 4 to 8 | 8 | first synthesis, runs/synthesis.rst |
| Cells at first synthesis | about 38,000 | 38,079 stock mapping, 95,035 flow mapping | runs/synthesis.rst |
| Placed setup slack, ss_100C_1v60 | no worse than -0.6 ns | -0.04 ns (commit ce2f1e3) | runs/placement.rst |
| Utilization, trial outline | 44.5% | 44.58% | runs/floorplan.rst |
| Global-route overflow | 0 | 0 | runs/floorplan.rst |
| Mutants caught | 26 of 30, 14 of 20 | pass, 8 survivors | `make function`, commit 53a6ec1 |
| Coverage, lines and branches | 90% | pass | `make function`, commit 9d5b5e0 |
| Structure and crossings | clean | pass on the placed netlist | runs/logic_checks.rst |
| Gate-level simulation | every run from every start | pass on the synthesized and placed netlists | runs/logic_checks.rst |
| Static IR drop | 2% per rail | not run | |
| Routing, DRC, LVS | clean | not run | |

## Status

Closed: specification, reference model, RTL at eight lanes, testbench
(twelve runs, BENCH PASS on every run), coverage and mutants, constraints for
both modes, the flow through placement on the designed floorplan with placed
timing within 0.4% of the period, and a global route without overflow. The
lag-2 revision exists as a patch (eco/) with its synthesized area. Open: the
clock tree, routing, GDS, the whole sign-off run, RTL freeze and the fixed
outline. The design is not signed off. Open items stand in signoff/pending,
and the testbench's surviving mutants are listed in tb/README.rst.

## Tools

The project needs the installed OpenROAD flow scripts (`$FLOW_HOME`), the
sky130A PDK with its SRAM macros (`$PDK_ROOT`), Yosys, Verilator, Icarus
Verilog, Python 3, and `signoff`, the sign-off command that judges every
check. Only a `signoff` run that ends in SIGNOFF PASS signs the design off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` function checks, flow through placement, floorplan check and its fault case, `signoff --early` |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `place` | flow stages, each saved under build/flow |
| `make cases` | regenerates tests/cases from the reference model |

`build/` may be a link to a cache folder. A stage is redone when the content
of its inputs changes.
