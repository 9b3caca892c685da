# Grijalva-WMP

The whitening moment processor (`wmp`) is the range-oversampled moment
processor of a fast-scan weather radar chip. It takes the H and V samples of
six time-multiplexed receive beams, whitens each pulse's four range samples
with a programmable 4x4 transform chosen by an SNR bin, and returns for every
gate one record of lag-0, lag-1 and cross-correlation sums. It is one flat
block in sky130hd at 84 MHz with six 256x32 SRAM macros.

![Routed layout](runs/routed_layout.png)

The design documents are under doc/. The WMP Design Specification describes
the block, the WMP Interface Specification gives its ports and registers, the
WMP Integration Datasheet holds what chip integration needs, and the WMP
Design Review Record lists the review findings with their coverage. Runs and
their records are under runs/, and WMP Runs lists them.

## Targets and measured results

Each figure names the run and commit that made it. Figures that rest on the
SRAMs' typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample pair interval (workload) | 2.0 cycles | 2.0, lag-2 2.0 | bench of the whole sign-off in run17 (11fab01) |
| Gate latency beyond 8M | 16 cycles | 15, lag-2 15 | bench of the whole sign-off in run17 |
| Lanes | 4 to 8 | 8 | First Synthesis at LANES 8, section 3 |
| Cells at first synthesis | about 38,000 | 38,079 stock mapping, 95,035 flow mapping | First Synthesis at LANES 8, section 2 |
| Placed setup slack, ss_100C_1v60 | no worse than -0.6 ns | -0.04 ns (commit ce2f1e3) | Placed Timing, section 1 |
| Outline, fixed at RTL freeze | 1.2:1, 48% with the lag-2 drop | 1,747.08 x 1,455.20 um die, lag-2 at 48.05% | `make outline`, Lag-2 Revision Area, section 2 |
| Utilization, base revision | about 44.5% | 43.36%; lag-2 47.66% | floorplan check on run17's final databases |
| Clock root | centre of the cross | 1.4 um from it | First Full Pass, section 2 |
| Global-route overflow, fixed outline | 0 | 0, 38.0% usage | First Full Pass, section 6, 90f64cb |
| Detailed routing | no marker | 0 markers after 19 iterations, main route 1 h 12 min at 6 threads; lag-2 28 iterations, 1 h 49 min at 9 threads | run17, Closure of Both Revisions, Round 11, section 4.2 |
| Setup slack, routed, every corner | 0 (0.1 ns aimed at) | +0.129 ns; lag-2 +0.335 ns | whole sign-off in run17 (11fab01, change stage of 857a4a1), Closure of Both Revisions, Round 11, section 5 |
| Hold slack, routed | 0 | +0.079 ns; lag-2 +0.066 ns | whole sign-off in run17 |
| Antenna | no violation | every net within the ratio, both revisions | whole sign-off in run17 |
| Slew and capacitance | SDC and Liberty limits | every item passed, both revisions | whole sign-off in run17 |
| Port skew, clk_core | 0.5 ns | 0.301 ns; lag-2 0.295 ns (both at ss_100C_1v60) | whole sign-off in run17 |
| Clock-path slew, every corner and mode | 0.75 ns (SDC) | 0.621 ns at ss (clk_core_root/A); lag-2 0.679 ns (clk_core_root/A) | `make clock_slew` in run17's signoff_checks_wmp and signoff_checks_wmp_lag2 |
| Static IR drop | 2% per rail | 0.142%, 66.6 mW; lag-2 0.153%, 70.2 mW | whole sign-off in run17 |
| DRC, LVS | clean | clean, both revisions | whole sign-off in run17 |
| Scan chains | 8, by placement | 765 to 1,132 flops, lag-2 842 to 1,132, SCAN SHIFT PASS on both | `make scan_shift` on the final netlists, in run17 |
| Control outputs after reset | never unknown | FOUR STATE PASS on both | `make four_state` on the final netlists, in run17 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30 and 17 of 20, survivors 21, 99, 100 and 106 proved unobservable (`make proofs`); lag-2 29 of 30 and 18 of 20, survivors 21, 99 and 100 proved unobservable (`make lag2_proofs`) | `make function` and `make lag2_function` on the tree of 72ce70a (RTL of 11fab01), and the same verdicts on the tree of 437bdbc; proofs on the tree of 72ce70a |
| Reset landing across a clk_ring edge | answers, state, transfer register and FIFO pointers agree; reload carries one whole set | RESET RACE PASS on seeds 1 to 4, both revisions; FAIL on the RTL of aa498e8; 5 of 5 fault copies caught | `make reset_race`, `lag2_reset_race`, `reset_race_fault` on the tree of 1bd9143 |
| Core reset on the edges of a standby coefficient write | the active table is never written; after the reload it is active and holds every word | 44 table trials and 4 capture races a seed, RESET RACE PASS on seeds 1 to 4, both revisions; FAIL on the RTL of 8842ea2 (before the mend) and of 3cb6506 (its first form) | `make reset_race`, `lag2_reset_race` on the tree of 1bd9143; WMP Testbench Test Plan, section 9 |
| Core reset after a swap that the core never took | the reload carries the confirmed table with the APPLY's other fields | 4 swaps acknowledged at the first or second ring edge after the fall of rst_core_n, each cancelled (APPLIED_TABLE and records), core_reset BENCH PASS on both revisions; the copy that keeps the swap's table (cancel_table) fails core_reset | `make function`, `make lag2_function` and `make bench_fault` on the tree of 437bdbc; WMP Testbench Test Plan, section 6.3 |
| Coverage, lines and branches | 90% | 100% (591 lines), 100% (259 branches); lag-2 100% (601), 100% (263) | whole sign-off in run17 |
| Structure, crossings, equivalence, RTL match | clean | pass on the final netlists, both revisions | whole sign-off in run17 |
| Gate-level simulation | every run from every start | pass on the synthesized and final netlists, both revisions; with the swap trials of 437bdbc, pass on the base synthesized netlist (final netlists and lag-2 not simulated with them) | whole sign-off in run17; `signoff run --only gatesim` on the tree of 437bdbc after `make synth` |

## Status

RTL freeze was declared at commit ce2f1e3, and the outline was fixed from
the lag-2 revision's area at 48% (WMP Design Specification, section 10).
Later RTL changes need a reason from a report, a review or a failing test.
Two have been made since: the reset crossing of the tenth round (2a6f83a to
a03a729) and the coefficient write target of the eleventh (3cb6506 and
11fab01, DR-83), each of which a four-state test shows failing before it and
passing after it.

Closed: specification, reference model, RTL at eight lanes, testbench
(twelve runs, BENCH PASS on every run; in the current draw mutants 17 and 108
caught, 21, 99, 100 and 106 shown unobservable by proof; a table swap
acknowledged just after a core reset's fall must be cancelled, and a copy of
the RTL that keeps it must fail, `make bench_fault`), coverage and
mutants (all in CI), the four-state reset race with its coefficient table
trials (in CI),
constraints for both modes, the first full pass, the lag-2 revision's
testbench with its own records (every run passes), and the hand-off views
(`make handoff`). The first pass's setup miss is closed: the SNR estimator's
bin compare now reads the registered total one edge later (gate latency
8M + 15), and the closure run's whole sign-off passed every slack item.

The closure run (run1, Closure of the Base Revision) took a clean clone from
an empty build folder to a whole sign-off. The second round (Closure of Both
Revisions, Round 2) took each class that run1 left open to its cause, in
trial builds started from run1's placement:

- Port skew: the tree's balance now delays the early ungated leaves toward
  the mean of all clk_core sinks, and the global-route stage fails above
  0.4 ns by the sign-off's measure. The base trial read 0.175 ns there and
  0.416 ns at sign-off (limit 0.5), the lag-2 revision 0.276 ns at global
  route.
- Antenna: the router's stop (DRT-1231) came from the reloaded database
  alone, with a wire ending on a worker edge inside the pin. The diode
  rounds now run in the routing session, after the worker-edge nets are
  taken out, and took the base trial from 55 nets to none.
- Electrical: the change stage repairs the residue on the routed database
  (16 cells resized on the base trial, 0 violators left) and `final` reads
  it.
- Lag-2 global route: a 30 um soft blockage beyond each south SRAM's pin
  edge (flow/macros.tcl) with met4 at full capacity let both revisions pass
  global route (overflow 0, every check of the stage; setup +0.159 ns for
  the base revision and +0.010 ns for the lag-2 revision).

The base trial's whole sign-off passed slack, electrical, clocks, DRC, LVS
and IR drop, and the change stage's rerun closed its one antenna net
(Closure of Both Revisions, Round 2, section 6).

The third round (Closure of Both Revisions, Round 3) started one `make
signoff SIGNOFF_ARGS=--record` of both revisions from an empty build folder
(run3, commit 4026604) and found three more causes:

- Port skew: the sign-off counts the scan chains' first and last registers
  as port registers, and the flow's list left them out (DR-42). With them
  in, the lag array's gated multiply branch held chain ends 0.5 ns late,
  and the tree's balance now gives such registers a clock buffer of their
  own higher up the branch (DR-43). run3 then read 0.174 ns (base) and
  0.256 ns (lag-2) at global route.
- Detailed routing: both revisions' routes stalled in the band below the
  north banks (base 694 markers after iteration 11, lag-2 5,320 after
  iteration 6), where cells were packed to 88 to 99% in 50 um squares. The
  soft blockages of both channels, the gaps and the south pin strips left
  the placer a uniform density of 0.68 and 0.74 (DR-44). Both flows were
  stopped. The north channel, which carries no pins, is now open to the
  placer: a lag-2 trial ran at 0.68, with 3 squares over 90% against 22,
  and passed global route with overflow 0 and setup +0.143 ns. A base
  trial placed at 0.63 and passed every check of its global-route stage
  (overflow 0, setup +0.111 ns, port skew 0.261 ns).
- That trial's global-route stage still failed its SRAM pin check: design
  repair put a buffer on the detoured net of u_bank_v0 din0[5], 59 um from
  the pin.

The fourth round (Closure of Both Revisions, Round 4) started one `make
signoff SIGNOFF_ARGS=--record` of both revisions from an empty build folder
(run4, commit dd2a31f) and continued it in the same folder after each fix:

- Global route: the SRAM input nets are held from the stage's repair (the
  lag-2 stage passed with pin drivers within 29.8 um, DR-51).
- Detailed routing converged on both revisions (base 13 iterations, 1 h 28
  min; lag-2 18 iterations, 1 h 57 min; 0 markers, 0 antenna nets after
  two diode rounds).
- The antenna stage now moves cells that the route stage's diodes left
  against a tie cell (DR-52), the change stage routes a changed cell
  without an access-point twin with the router's own pin access, and the
  final stage connects the port taps' supply pins (DR-53).
- The whole sign-off of both revisions then failed electrical only, on
  2 (base) and 3 (lag-2) slew pins of nets that the change stage had
  touched. A second change round (5_6_eco2) repaired them.
- run4's final sign-off (a970a3f): SIGNOFF PASS for `wmp` (29 passed;
  setup +0.402 ns, hold +0.079 ns, port skew 0.294 ns, IR drop 0.142%).
  Every project check (floorplan checks, clock_slew, scan_shift,
  four_state) passed on both revisions. SIGNOFF FAIL for `wmp_lag2`:
  rtl (163 registers of the SNR estimator's threshold array differ from
  the RTL, DR-54) and clocks (sink slew 169.88 ps against 150 at tt, DR-55);
  its other 28 classes passed.

The fifth round (Closure of Both Revisions, Round 5) found the causes of
both lag-2 failures in trials on run4's databases and started run5:

- RTL match (DR-54): the rtl class passed on every database of run4's lag-2
  flow up to the antenna stage and failed from the first change round on,
  whose setup repair had swapped the inputs of two gates; with those two
  swaps undone it passed. The change round swaps no pins (9db3ae3).
  Synthesis also named register arrays after merged memory words
  (threshold[1][0] held the RTL's threshold[4][0]); register arrays now keep
  one flip-flop word for each RTL entry (739cfe7).
- Clock-pin slew (DR-55): long leaf nets of the clock trees are split in two
  at the same depth (ad3aa14); on run4's lag-2 tree the worst estimated
  clock-pin slew at tt fell from 0.149 to 0.101 ns.
- The fixes of DR-52 and DR-53 are back at their causes, and the
  global-route stage locks the SRAM pin buffers (d400711), after run5's
  lag-2 stage had failed its pin check at 59.8 um.
- A 30% antenna ratio margin at global route and more met1 and met2
  headroom were tried; both stopped the global-route stage in legalisation
  (DPL-0036) and were taken back or not kept.
- run5 (a clean clone, continued at 9db3ae3 and d400711, so not one run of
  one commit) took the lag-2 tree and global-route databases through the rtl
  class (PASS) and the base revision through its main route (0 markers) and
  three diode rounds (1 antenna net left for the antenna stage); its lag-2
  main route was still converging when this was written.
- HEAD's flow took the lag-2 revision through global route in a clean clone
  (overflow 0, pin drivers within 34.9 um, port skew 0.212 ns, no pin swaps;
  Round 5, section 2.5).

The sixth round (Closure of Both Revisions, Round 6) started one clean
`make signoff SIGNOFF_ARGS=--record` of 1a989f8 (run6) and stopped it in
both main routes, when its projected end lay at the end of the eight hours
that a run may take:

- run6 passed both global-route stages (overflow 0; port skew 0.213 and
  0.212 ns; SRAM pin drivers within 37.1 and 34.9 um; 2 antenna nets each
  after repair). Each of the main routes' first iterations took about 25
  minutes with 40,000 to 70,000 markers, most on met1 (DR-60).
- Each diode round of the route stage ran the whole pin access again, 16 to
  21 minutes of its roughly half hour (DR-59). The rounds now reuse the
  router's pin access of the same process (76b4312); on run5's main-route
  database a round so routed gave the same result without it, and in the
  flow's route stage (try6, lag-2 revision) two rounds took 67 antenna nets
  to 0 in 36 minutes, against 1 h 42 min for run5's base rounds.
- More global-route headroom on met1 to met3 was tried twice (try6): at
  0.60, 0.45 and 0.20 neither revision cleared its overflow; at 0.45, 0.35
  and 0.10 the lag-2 revision's first route iteration had a quarter fewer
  markers, but the base revision's stage stopped in its antenna repair
  (GRT-0232). The headroom is unchanged.

The seventh round (Closure of Both Revisions, Round 7) started one clean
`make signoff SIGNOFF_ARGS="--record --release"` of b07716f (run7):

- Both revisions repeated run6 exactly to global route, and both route
  stages ended with no marker and no antenna net (main routes 2 h 10 min and
  2 h 21 min, then three diode rounds each with the router's pin access
  kept).
- The lag-2 revision's second change round stopped in the router
  (DRT-0218 on window_latch) after it had resized u_input_framer/_0623_ in
  place and given it a twin's access points (DR-61). In trials on run7's
  database the round passed with the router's own pin access, which the
  change rounds now use. The trial database, taken through the final stage
  by hand, passed every design class of the whole lag-2 sign-off (30 passed;
  setup +0.271 ns, hold +0.061 ns, DRC and LVS clean) and failed only the
  record class, whose figures are run4's, so DR-54 and DR-55 hold on a routed
  lag-2 database. It is a trial, not a clean run of one commit.
- The base revision's first change round started from 103 slew and
  capacitance pins and -0.365 ns, and its reroute of 344 nets stayed near
  11,000 markers for four iterations (DR-62). run7 was stopped there. The
  103 pins lie on 36 nets that the main route had detoured to 1.2 to 4.0
  times their half-perimeter in the congested logic (DR-60).
- The floorplan review's findings DR-45 to DR-50 now have their figures
  (fill by 50 um square, route demand in the band and the channel mouth, the
  ring node's place, the pin strips' cells; `make band_report`).

The eighth round (Closure of Both Revisions, Round 8) found the cause of
DR-62 in the global route and started one clean `make signoff
SIGNOFF_ARGS="--record --release"` of 878bceb (run9):

- The 36 nets behind run7's change-stage slew misses already had global
  route guides as long as their routed wires. The global-route stage now
  routes the whole block again after its antenna repair and repeats the
  repairs on that route (flow/global_route_final.tcl): on run7's and run9's
  tree databases the base revision leaves that stage with 16 pins over the
  slew limit on 7 nets (73 on the old final route) and setup +0.153 ns.
- In run9 both main routes ended with no marker (base 43 iterations in
  3 h 28 min, with one met1 short left from iteration 30 to 42 in the full
  rows under the north banks, DR-64; lag-2 31 iterations in 2 h 5 min), and
  the lag-2 diode rounds took 62 antenna nets to 0.
- The lag-2 revision's first change round stopped in the router (DRT-1231)
  on an unchanged flop whose wire ends on a worker edge of the router's
  iteration 1, which the worker-edge check did not test; the retry in the
  same process stayed at 472 markers (DR-63). The check now tests the edges
  of all three worker offsets (127f6b8); a trial of the same round with it
  (try12) routed to no marker with no DRT-1231. The lag-2 flow of run9 was
  stopped; its base flow went on.
- Routability-driven placement capped at a density of 0.72 (try13, a trial
  on the command line) emptied the band under the north banks and left 6
  slew pins after global route instead of 16, but filled other squares, and
  the main route's first two iterations had as many markers as run9's
  (DR-64 stays open).

The ninth round (Closure of Both Revisions, Round 9) found every late
marker of the base main routes in one window below u_bank_h1 and thinned the
placer's fill there, and run10 then passed the whole sign-off of both
revisions:

- Soft blockages at 70% maximum density, 60 um deep below u_bank_h1 and
  u_coef_0 (cc8e0ec, DR-65). At global route the rows right below
  u_bank_h1 read 74.5% instead of 94.8%, the global-route stage left no
  slew or capacitance pin over the limit (run9: 16), and the base main route
  ended after 14 iterations in 72 min (run9: 43 iterations, 200 min). The
  lag-2 main route took 109 min; its late markers stay in the band's centre
  (DR-67).
- The base change round stopped in setup repair on a net whose route, read
  back from the routed database, reached 1 of its 5 sinks (RSZ-0074). Setup
  repair in the change stage now inserts no buffer (70fb62f, DR-73).
- run10 (`make signoff` of cc8e0ec from an empty build folder, started at
  03:38) was carried on after that fix: the lag-2 flow read the new change
  stage when it reached it, the base flow was restarted from its change
  stage with `make final` at 70fb62f, and the checks were run per revision
  with the targets that `make signoff` calls. Both revisions ended in
  SIGNOFF PASS with `--record` and with `--release`, and every project
  script passed (floorplan check, clock-path slew, scan shift, four-state).
  The flows took about 3 h 20 min (base) and 4 h, the checks 25 to 30 min.
- `SIGNOFF_ARGS="--record --release"` is refused by the sign-off (a record
  must be written in a run of its own), so the record and the release bars
  are two runs.

The tenth round (Closure of Both Revisions, Round 10) mended the reset
crossing and laid out and signed off both revisions again. The change was
laid out by new runs of both revisions, not by an engineering change on the
earlier layout, so no ECO or metal-change script was written for it; the
lag-2 patch still applies (`make lag2_src`).

- run14, one clean `make signoff SIGNOFF_ARGS=--record` of a03a729 from an
  empty build folder: the base flow ended in 2 h 34 min (main route 19
  iterations to no marker, 49 antenna nets closed by two diode rounds, one
  change round of 3 resizes and 8 hold buffers) and its checks passed. The
  lag-2 main route stalled: from iteration 9 on, each iteration took about
  30 minutes on one worker, with nearly all markers in one window below the
  gap between u_bank_h0 and u_bank_h1 (1,136 after iteration 15), and the
  session's end stopped it.
- Cause: the lag-2 revision's `current_sample` registers sit there, and the
  tree stage added 56 clock buffers and 189 hold buffers to rows the placer
  had filled to 75-85%, which reached 91-96% at global route. Fix: a partial
  blockage of 60% maximum density over that window for the lag-2 revision
  alone (flow/macros_lag2.tcl, 95203f9, DR-85). The same squares read 51-60% after
  placement and 61-72% at global route.
- run15, `make signoff SIGNOFF_ARGS=--record` of 95203f9 in run14's build
  folder: the base stages' content stamps were unchanged, so the base
  revision kept run14's databases and its checks ran again; the lag-2
  revision was redone from its floorplan (main route 15 iterations to no
  marker in 1 h 14 min, 46 antenna nets closed by two diode rounds, change
  rounds of 12 resizes and none). SIGNOFF PASS wmp (29 passed) and SIGNOFF
  PASS wmp_lag2 (30 passed), with every project script passing on both
  (floorplan check, clock-path slew, scan shift, four-state). Afterwards, in
  the same folder, `signoff run ... --release` gave SIGNOFF PASS wmp (30
  passed) and SIGNOFF PASS wmp_lag2 (31 passed).

The eleventh round (Closure of Both Revisions, Round 11) mended DR-83: a
core reset whose clear reached `cfg_table` before the load register's could
write a standby coefficient word into the active table. Each word's target
is now loaded with it from `standby_table`, a register of the core
configuration without reset (3cb6506, then 11fab01 after the review's
DR-88). The race bench's table trials fail on the RTL before the mend and on
its first form, and pass on HEAD (WMP Testbench Test Plan, section 9). The
change was laid out by new runs of both revisions, not by an engineering
change on the earlier layout, so no ECO or metal-change script was written
for it; the lag-2 patch still applies (`make lag2_src`).

- run16 (3cb6506) passed both global-route stages and was stopped in the
  main routes when the review found DR-88.
- run17, `make signoff SIGNOFF_ARGS=--record` of 11fab01 from an empty
  build folder: both main routes ended with no marker (base 19 iterations in
  1 h 12 min, lag-2 28 in 1 h 49 min). The base change stage stopped on
  RSZ-0074 in setup repair's buffer removal; the stage now only resizes
  (857a4a1), and the base revision was redone from that stage in the same
  folder. The base sign-off then failed its crossing class alone, on the new
  `standby_table`, which the configuration now lists with the capture of
  the transfer register (4cc336b). With that, SIGNOFF PASS wmp (29 passed)
  and SIGNOFF PASS wmp_lag2 (30 passed) with `--record`, every project
  script passing on both, and afterwards SIGNOFF PASS for both with
  `--release` in the same folder.
- HEAD's RTL differs from 11fab01 in one comment rewritten on the same
  lines (bb4b1cd); its synthesized netlists equal run17's.

Open: run17 is not one unbroken run of one commit (its change stages ran
flow/eco.tcl of 857a4a1 and its checks the configuration of 4cc336b, while
every earlier stage ran 11fab01). From the reviews of the change, DR-90 (a
core reset within about four clk_ring cycles after a ring reset's release
reloads the core with table 0, older than the change) is open and not
tested. The hold buffers behind the lag-2 cluster, from the gated
`current_sample` branch against the `sample_held` branches, were not
addressed at their cause (DR-86), and the floorplan check does not hold the
lag-2 blockage (DR-87). DR-81 (the ring port answers while the core is in
reset) is a recorded departure. The unit balance across the band (DR-68),
the floorplan check of the blockages and of the pin strips (DR-71, DR-48)
and the antenna aim of at most 10 nets after the main route (DR-56; 40 and
62 nets in run17) are open. The hand-off views were last built from the
first pass's database, and release 1.0 has not been declared.

## Tools

The project needs the installed OpenROAD flow scripts (`$FLOW_HOME`), the
sky130A PDK with its SRAM macros (`$PDK_ROOT`), Yosys, Verilator, Icarus
Verilog, Python 3, and `signoff`, the sign-off command that judges every
check. Only a `signoff` run that ends in SIGNOFF PASS signs the design off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` function checks, flow through placement, floorplan check and its fault case, `signoff --early`, the four-state reset race with its fault cases on both revisions, and the testbench's fault copies |
| `make bench_fault` | tb/bench_fault.sh: copies of the RTL with one fault each that a named testbench run must fail (WMP Testbench Test Plan, section 6.3); ends with BENCH FAULTS CAUGHT or BENCH FAULTS MISSED |
| `tb/run_bench.sh [PLUSARGS ...]` | builds the testbench with Verilator in build/tb and runs the given runs or every run; `WMP_BENCH_RTL` and `WMP_BENCH_BUILD` name another RTL and build folder |
| `make reset_race`, `lag2_reset_race`, `reset_race_fault` | four-state runs (Yosys elaboration, Icarus) of resets falling across a clk_ring edge under ring traffic and on the clk_core edges of a standby coefficient write and of a capture, on the base RTL, on the lag-2 copy, and on five faulty copies that must fail; end with RESET RACE PASS, RESET RACE FAIL or RESET RACE FAULTS CAUGHT |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make proofs`, `make lag2_proofs` | the proofs under tb/formal that the mutants which the mutation check leaves change no port, with their fault cases, on the base RTL and on the lag-2 revision's patched copy; end with PROOFS PASS or PROOFS FAIL |
| `make band_report` | fill by 50 um square, global-route demand in the band below the north banks and at the north channel's mouth, and the places of the ring node and of the pin strips' cells, from one stage database (`BAND_FLOW`, `BAND_ODB`) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `antenna`, `final` | flow stages, each saved under build/flow; `final` writes 6_final.* and the GDS |
| `make eco` | the engineering change on the routed database in two rounds (flow/eco.tcl, described in Engineering Change on the Routed Block; the second round, 5_6_eco2, extracts the first round's result again), which `final` reads |
| `make signoff` | both revisions: `final` and `lag2_final` side by side, then the checks of `signoff_wmp` and `signoff_wmp_lag2`, the base's when its flow ends and the lag-2 revision's when both have ended, with logs in build/signoff/logs; fails if any flow or check fails |
| `make signoff_wmp` | the base revision: everything to GDS, then the whole `signoff run` (build/signoff/wmp), the floorplan check on the final database, `clock_slew`, `scan_shift` and `four_state`; fails if any fails |
| `make signoff_wmp_lag2` | the lag-2 revision: both final databases, then the same checks with `signoff/wmp_lag2.toml` and `lag2_floorplan_check`, in build/signoff/wmp_lag2, build/lag2/checks and build/lag2/sim |
| `make lag2_floorplan_check` | the floorplan check on a lag-2 database (`WMP_CHECK_STAGE`), with utilization at 48% (within 1.5 points, at most 48.05%) and the SRAMs and met4 straps equal to those of the base revision's database of the same stage (`LAG2_REFERENCE`); `lag2_floorplan_check_fault` shows it failing on a moved macro, a shifted strap and area over the ceiling |
| `make clock_slew` | slew on every clock-path pin of the final layout at each corner and mode, against the SDC; `clock_slew_fault` shows it failing on a 0.05 ns limit |
| `make scan_shift`, `four_state` | scan shift through every chain and four-state reset simulation (Icarus) of the final netlist; the `_fault` targets show each failing on a bad netlist or bench |
| `make lag2_function` | `signoff run signoff/wmp_lag2.toml --only lock,design,bench,coverage,mutants` on the lag-2 revision, after `make lag2_src` has patched its copy of rtl/ and tb/ |
| `make outline` | the fixed outline (flow/outline.mk) from the lag-2 synthesis; run once, at RTL freeze |
| `make power_sources` | the IR-drop feed points (signoff/wmp.power.toml) from the grid |
| `make handoff` | the integration views (GDS, abstract LEF, netlist, Liberty and SPEF at three corners, SDC of each mode) of a final database into the build folder, read back; `HANDOFF_BUILD` and `HANDOFF_OUT` name the revision's flow folder and the output; `handoff_fault` shows it failing; `make handoff_lag2` and `handoff_lag2_fault` do the same for the lag-2 revision's flow folder |
| `make pin_table` | the pin table of the WMP Integration Datasheet, section 3, from the final database |
| `make cases` | regenerates tests/cases from the reference model |

`build/` may be a link to a cache folder. A stage is redone when the content
of its inputs changes.
