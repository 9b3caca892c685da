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
| Outline, fixed at RTL freeze | 1.2:1, 48% with the lag-2 drop | 1,747.08 x 1,455.20 um die, lag-2 at 48.05% | `make outline`, runs/lag2_area.rst |
| Utilization, base revision | about 44.5% | 43.92% | floorplan check, clean run f427f3e |
| Clock root | centre of the cross | 1.4 um from it | runs/first_pass.rst |
| Setup slack after global route, ss_100C_1v60 | 0 | +0.003 ns (global-route parasitics) | runs/first_pass.rst, be4950d |
| Global-route overflow, fixed outline | 0 | 0, 40.1% usage | runs/first_pass.rst, be4950d |
| Scan chains | 8, by placement | 765 to 1,116 flops, SCAN SHIFT PASS on the placed netlist | `make scan_shift` |
| Control outputs after reset | never unknown | FOUR STATE PASS on the placed netlist | `make four_state` |
| Mutants caught | 26 of 30, 14 of 20 | pass, 8 survivors | `make function`, commit 53a6ec1 |
| Coverage, lines and branches | 90% | pass | `make function`, commit 9d5b5e0 |
| Structure and crossings | clean | pass on the placed netlist | runs/logic_checks.rst |
| Gate-level simulation | every run from every start | pass on the synthesized and placed netlists | runs/logic_checks.rst |
| Static IR drop | 2% per rail | not run; feed points at the met5 strap ends are set | |
| Detailed routing | no marker | 1,909 markers after iteration 8, unfinished | runs/first_pass.rst |
| DRC, LVS | clean | not run | |

## Status

RTL freeze was declared at commit ce2f1e3, the last change to rtl/, and the
outline was fixed from the lag-2 revision's area at 48% (doc/spec.rst,
section 10). Later RTL changes need a reason from a report, a review or a
failing test.

Closed: specification, reference model, RTL at eight lanes, testbench
(twelve runs, BENCH PASS on every run), coverage and mutants (both in CI),
constraints for both modes, the flow through the clock tree and global route
on the fixed outline with setup met at global route, the scan shift and
four-state simulations on the placed netlist, and the lag-2 revision as a
patch (eco/) with its area. Open: detailed routing (1,909 router markers
after eight iterations, most at the mouth of the south channel, where the
ring node is packed against the channel's blockage), antenna repair, GDS,
IR drop and the whole sign-off run (runs/first_pass.rst). The design is not signed off.
Open items stand in signoff/pending, and the testbench's surviving mutants
are listed in tb/README.rst.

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `antenna`, `final` | flow stages, each saved under build/flow; `final` writes 6_final.* and the GDS |
| `make signoff` | everything to GDS, then the whole `signoff run`, the floorplan check on the final database, `scan_shift` and `four_state`; fails if any fails |
| `make scan_shift`, `four_state` | scan shift through every chain and four-state reset simulation (Icarus) of the final netlist; the `_fault` targets show each failing on a bad netlist or bench |
| `make outline` | the fixed outline (flow/outline.mk) from the lag-2 synthesis; run once, at RTL freeze |
| `make power_sources` | the IR-drop feed points (signoff/wmp.power.toml) from the grid |
| `make cases` | regenerates tests/cases from the reference model |

`build/` may be a link to a cache folder. A stage is redone when the content
of its inputs changes.
