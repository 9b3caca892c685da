.. ============================================================================
.. closure10.rst  Tenth round: reset crossing mended, both revisions again
.. ============================================================================

===================================
Closure of Both Revisions, Round 10
===================================

A core reset reached the ring node's decisions through logic: its
asynchronous assertion cleared the coefficient FIFO's write side, whose full
flag fed the node's answer bits, state, transfer gate and counters in the same
ring cycle, and it cleared all eight bits of the Gray count of dropped
windows at once. This round mended the cause, added a four-state bench that
shows the fault and its mend, corrected the specifications, and laid out and
signed off both revisions again: the base revision from run14, a clean
``make signoff SIGNOFF_ARGS=--record`` of a03a729, and the lag-2 revision
from run15, which took run14's build folder on after a partial blockage for
the lag-2 revision alone (95203f9) and redid that revision from its
floorplan.

1 Cause
=======

``u_fifo_write_reset_sync`` took ``rst_core_n && rst_ring_n`` through a
reset synchronizer, so its output fell at any point of the clk_ring cycle.
``wr_full`` of ``u_coef_fifo`` contains that reset, and the node's
``apply_allowed``, ``write_apply``, ``write_coef_data`` and ``write_accepted``
are combinational in it. A fall inside the spread of those paths before a
clk_ring edge is seen by some registers and not by others: the answer can say
ACK while the transfer gate's latch has already closed. The sign-off's
``reset`` crossing entry covered the raw reset ports with a reason that named
only the release, and a two-state simulation puts every register on the same
side of the edge, so neither could show it.

2 Mend
======

The mend took three forms, each reviewed from the requirements, the plan and
the change (WMP Design Review Record, section 18), and then a register-level
change:

- 2a6f83a: each FIFO side takes the other domain's reset through
  ``wmp_reset_bridge``; FRAME_ERR is passed on when two samples agree. The
  review that followed found that a ring reset cleared the write pointer
  while the read side ran, so a stale word could reach a table later made
  active (DR-76), and that FRAME_ERR stalls in a burst of drops (DR-75).
- a287457: a ring reset leaves the FIFO to drain; the read side takes only
  the core reset; FRAME_ERR is passed on while LOADED has been high for two
  cycles. Found next: a ring reset between edges could split the write
  side's binary and Gray pointers, which it no longer resets (DR-77).
- c374e9c: the ring domain's reset also passes a ``wmp_reset_bridge``, so
  it takes effect on clk_ring edges. Found next: a request raised at the
  edge where the node enters reset was cut to a short pulse (DR-78).
- a03a729: req is loaded on every edge from the next state and has no
  reset. Not reviewed again (a register-level change).

In the result, no register, clock-gate enable or answer bit of the ring domain
takes the core reset except through clk_ring flops (the LOADED synchronizer
and the write side's bridge), and no core register takes the ring reset
except through clk_core synchronizers. The sign-off's ``reset`` entry now
names the five flops that the raw resets clear (``to``), and its crossing
check passed with them on both revisions (section 5). The specifications state the
new timings: refusal from the fourth clk_ring edge after ``rst_core_n``
falls, FIFO_FULL from the third, the ring node in reset from the second edge
after ``rst_ring_n`` falls to the third after it rises, three words dropped
after a ring reset, and four clock cycles after a reset.

3 Tests
=======

``make reset_race`` elaborates the RTL with Yosys, maps every flop onto
four-state models in which only a synchronizer's first stage settles an X,
and runs Icarus with ``rst_core_n`` or ``rst_ring_n`` X across a clk_ring edge
under APPLY, COEF_DATA and FRAME_ERR reads (WMP Testbench Test Plan,
section 9). The runs below were made on the tree named in each row.

===============================  ==========================================================================================
Tree                             ``make reset_race``, seeds 1 to 4
===============================  ==========================================================================================
aa498e8 (before the mend)        RESET RACE FAIL, 548, 521, 584 and 493 errors; first ``APPLY race, edge 0: ring answer X10400000001``
a03a729                          RESET RACE PASS; seed 1: 32 trials, APPLY 6 acknowledged and 10 refused, COEF_DATA 18 and 14, 96 FRAME_ERR reads, 8 ring resets, burst 96 reads with 93 changes
===============================  ==========================================================================================

``make reset_race_fault`` runs the same bench on four faulty copies, the
earlier forms among them, and catches all four. The two-state testbench's
refusal rule moved from the first to the fourth edge after the fall with the
interface specification. Before that move, ``ring_protocol`` (seed 12) and
``core_reset`` (seed 10) failed on the mended RTL with 8 and 2 words
``acknowledged but must be refused``. Its ring model now resets the node at
the second edge after the fall, and ``ring_reset`` drops three words after
the rise.

4 run14 and run15
=================

4.1 run14
---------

run14 was one ``make signoff SIGNOFF_ARGS=--record`` of a03a729 in a clean
clone, from an empty build folder, started at 19:47. Both flows repeated
run10's stages with the new RTL.

The base flow ended at 22:21 (2 h 34 min at 6 threads): tree stage 13 min
44 s, global-route stage 16 min 26 s (the stage's own timer after its final
repair: setup +0.150 ns, hold +0.100 ns, 1 slew or capacitance pin), route
stage 1 h 24 min 42 s. The main route ended with no marker after 19
iterations (55,351, 38,956, 36,636, 9,396, 2,388, 1,006 markers after
iterations 0 to 5; 70 after iteration 10; 1 from iteration 12 to 15), with
49 antenna nets; two diode rounds (67 and 4 diodes) left none. The first
change round read setup +0.540 ns and hold -0.021 ns (the stage's timer,
no derate), resized 3 cells and inserted 8 hold buffers, and ended at hold
+0.012 ns; the second round had nothing to change. The checks of ``make
signoff`` then passed (section 5).

The lag-2 flow reached its global route at 20:19 and its main route then
ran at 9 threads, alone once the base flow had ended:

=========  ==========  =================
Iteration  Markers     Minutes
=========  ==========  =================
0          71,476      10.9
3          17,630      14.8
5          5,025       6.0
8          3,617       12.8
9          3,350       27.0
10         2,589       25.3
11         2,248       34.0
12         1,670       30.2
13         1,609       29.6
14         1,368       31.2
15         1,136       31.4
=========  ==========  =================

From iteration 9 on, each iteration took about 30 minutes at close to one
thread's CPU time: one worker region held nearly all the markers. The
router's marker files put 2,340 of the 2,589 markers after iteration 10 and
1,102 of the 1,136 after iteration 15 in x 400 to 550 um, y 750 to 950 um,
on met1 (755 of 1,136) and met2 (360), shorts and spacing between nets of
``u_whitening_array``. The session ended in iteration 16, which stopped the
run; the route had not reached its diode rounds.

4.2 The lag-2 cluster below the bank gap
----------------------------------------

``make band_report`` for the eight 50 um squares at x 462 to 562 um, y 713
to 913 um, on the placement and global-route databases of each run (run15's
lag-2 row with the fix below):

===================  ===========  ===========  ===========
Stage                run14 lag-2  run14 base   run15 lag-2
===================  ===========  ===========  ===========
placement            75 to 85%    54 to 79%    51 to 60%
global route         91 to 96%    54 to 92%    61 to 72%
===================  ===========  ===========  ===========

A count of the cells in x 462 to 562 um, y 713 to 963 um (an OpenROAD
script on each stage's database, not committed) showed what grew. After
placement the area held 1,521 whitening-array cells (18,841 um2); the tree
stage added 56 clock buffers (1,401 um2), 39 clock loads and 189 hold
buffers (1,892 um2). The clock buffers are 25 leaves of the whitening
array's gated ``current_clk`` and top levels of ``clk_core_root``; 168 of
the hold buffers drive ``current_sample`` flops, which load on the gated
``current_clk`` from the ``sample_held`` registers behind four other clock
gates, so the path crosses from one gated branch to another. The lag-2 tree
stage inserted 1,319 hold buffers in all (base: 708), and the worst
endpoints in its repair log are mostly scan data inputs. On the base revision the same
area held 22 clock buffers and 73 hold buffers after its tree stage.

The fix gives the placer's fill there the room that the tree stage takes,
as the partial blockages below u_bank_h1 and u_coef_0 do
(flow/macros_lag2.tcl, 95203f9): a soft blockage with a maximum density of
60% over x 437.2 to 587.2 um (75 um either side of the gap's centre line)
and y 674.1 to 974.1 um (from just below the partial blockage of u_bank_h1,
300 um deep). Only the lag-2 flow reads it, through its own macro placement
script, so the base revision's stage inputs, and its run14 databases, stay
as they were. The hold buffers themselves, and the gated tree's balance
against the free one that causes them, were not changed.

4.3 run15
---------

run15 was ``make signoff SIGNOFF_ARGS=--record`` of 95203f9 in a new clone
whose build folder was run14's, started at 03:50. The base flow's content
stamps were unchanged, so ``final`` had nothing to do and its checks ran on
run14's base databases; the lag-2 floorplan stamp had changed, so that
revision was redone from its floorplan at 9 threads.

The lag-2 flow ran from 03:51 to 06:24 (2 h 33 min at 9 threads):

- Tree stage 9 min 31 s, 1,051 hold buffers in all (run14: 1,319). In x 462
  to 562 um, y 713 to 963 um it added 41 clock buffers (1,026 um2) and 124
  hold buffers (1,241 um2) to 936 whitening-array cells (11,848 um2).
- Global-route stage 14 min 31 s; after its final repair the stage's timer
  read setup +0.127 ns and hold +0.100 ns, with 1 capacitance pin over the
  limit (u_bank_v0 dout0[0], 0.005 pF). Worst 50 um squares: 93.6% at x
  1062, y 814 um, and 7 squares at 90% or more; none of them held markers
  late in the main route.
- Main route 1 h 13 min 44 s, 15 iterations: 67,595, 46,965, 44,109,
  13,030, 3,968, 1,580 markers after iterations 0 to 5, 89 after iteration
  10, 0 after iteration 14. No iteration after the fourth took more than
  3 min 44 s. 46 antenna nets; two diode rounds (60 and 5 diodes) left none,
  and the antenna stage had nothing to do. Route stage 1 h 39 min 41 s.
- Change round 1: setup +0.199 ns, hold +0.068 ns before (the stage's
  timer, no derate), 12 cells resized, setup +0.199 ns and hold +0.068 ns
  after, 7 changed cells moved by legalisation; round 2 had nothing to
  change.

The checks of ``make signoff`` then ran for both revisions (section 5), and
``make signoff`` ended with "every check of both revisions ran and passed"
at 06:59.

5 Sign-off of Both Revisions
============================

In run15, ``make signoff SIGNOFF_ARGS=--record`` ran the whole ``signoff
run`` of each revision with ``--record`` and the project's own checks after
it. The ``--release`` runs were made afterwards in the same folder, one
``signoff run ... --release`` for each revision with its own ``--out``
(a record and the release bar cannot share one run).

==========================  ===========================  ===========================
Item                        wmp (run14's databases)      wmp_lag2 (run15)
==========================  ===========================  ===========================
``--record``                SIGNOFF PASS, 29 passed      SIGNOFF PASS, 30 passed
``--release``               SIGNOFF PASS, 30 passed      SIGNOFF PASS, 31 passed
setup, worst corner         +0.222 ns (ss_100C_1v60)     +0.131 ns (ss_100C_1v60)
hold, worst corner          +0.086 ns (ff_n40C_1v95)     +0.080 ns (ff_n40C_1v95)
port skew, clk_core         0.173 ns                     0.256 ns
static IR drop              0.141%                       0.151%
power                       66.7 mW                      69.7 mW
cell area                   664,790 um2                  726,920 um2
wire length                 2.778 m                      2.955 m
coverage, lines/branches    100% / 100%                  100% / 100%
floorplan check             PASS, utilization 43.23%     PASS, utilization 47.52%
clock-path slew at ss       0.628 ns, clk_core_root/A    0.695 ns, clkbuf_0_clk_ring/A
scan chains                 7 x 765-766, 1 x 1,132       7 x 842, 1 x 1,132
``make scan_shift``         SCAN SHIFT PASS              SCAN SHIFT PASS
``make four_state``         FOUR STATE PASS              FOUR STATE PASS
==========================  ===========================  ===========================

The crossing class passed with the narrowed ``reset`` entry on both
revisions. The worst paths are in runs/run15: the worst setup path of both
revisions is the input ``s_axis_tvalid`` to the clock gate of the applied
set; the base revision's worst hold path runs from ``sample_held`` to
``current_sample`` in the whitening array, the same gated-branch crossing as
the lag-2 cluster of section 4.2, and the lag-2 revision's from
``u_lag_array`` to the output stage's head register. runs/signoff.csv holds
the figures that the two ``--record`` runs wrote.

6 What Was Not Run
==================

- run15 is not one clean-checkout run of a single commit: the base
  revision's databases are run14's (a03a729), taken on because their stage
  inputs' content is the same at 95203f9. No run of 95203f9 from an empty
  build folder was made.
- After run15, flow/macros_lag2.tcl was changed in its comments only (the
  marker counts of section 4.1 and the base revision's figures). Its
  content stamp covers comments, so at that commit the lag-2 floorplan stamp
  differs from run15's, and ``make signoff`` in run15's folder would redo
  the lag-2 revision from its floorplan. Its commands and values are those
  that run15 ran.
- The partial blockage of section 4.2 was judged at placement and global
  route and then by the main route; no other density or size was tried, and
  it was not given a review of its own.
- The gated-branch hold buffers behind the cluster (section 4.2) were not
  reduced at their cause.
- The hand-off views were not rebuilt from these databases.
- The cell counts of section 4.2 came from a script run from the command
  line, not committed; the band figures come from ``make band_report``.
