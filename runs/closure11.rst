.. ============================================================================
.. closure11.rst  Eleventh round: coefficient write target, both revisions
.. ============================================================================

===================================
Closure of Both Revisions, Round 11
===================================

A core reset could write a standby coefficient word into the active table
(WMP Design Review Record, DR-83). This round mended the cause, added table
trials to the four-state race bench that show the fault and its mend, and
laid out and signed off both revisions with the change: run17, a ``make
signoff SIGNOFF_ARGS=--record`` of 11fab01 from an empty build folder,
continued from the base revision's change stage after a fix of that stage
(section 4.2).

1 Cause
=======

``wmp_coef_tables`` wrote a popped word at a later clk_core edge, to the
macro selected by ``!cfg_table`` at that edge. ``cfg_table`` in
``wmp_core_config`` and ``load_pending`` in the load register are both
cleared by the core reset, through different branches of the reset tree. If
the clear of ``cfg_table`` reached its flop before an edge at which
``load_pending`` was still high, the word was written into the active table,
and the reload then made that table active again with one wrong word.
LOAD_LOST speaks only of the standby table, so nothing reported it. A
two-state simulation clears both registers in one instant and cannot show
it.

2 Mend
======

The mend took two forms:

- 3cb6506: the load register takes the word's target (``load_table``, no
  reset) at the pop, from ``!cfg_table``, and the macro write selects by it
  alone. The review of this change (WMP Design Review Record, section 20)
  found that a pop at the reset's edge still took its target from
  ``cfg_table`` after its clear, so that only the clear of ``load_pending``
  before the next edge kept the word out of the active table (DR-88). A pop
  there can be of a word in the FIFO, or of a stale slot when the read
  pointer clears before the write pointer's synchronizer.
- 11fab01: ``wmp_core_config`` holds ``standby_table``, without reset,
  loaded with ``!xfer_table`` at every capture, and the load register takes
  its target from it. No register that the core reset clears decides the
  target. No word is popped between a core reset and the reload's capture,
  which sets ``standby_table`` again.

Without a reset nothing changes: ``cfg_table`` changes only at a capture,
which needs the FIFO and the load register empty, so the target equals
``!cfg_table`` at every pop and write. The window banks take their fill bank
from a register that the core reset clears, but no word written before a
core reset is read after it (WMP Design Specification, section 7.3). The
first form was laid out to global route (run16) before the review's finding
stopped it.

3 Tests
=======

The race bench's table trials (WMP Testbench Test Plan, section 9) fill
table 1 with known words, make it active, and write COEF_DATA word 127 of
table 0 with the core reset landing on one clk_core edge: each of the
sixteen after the word's ring edge and then the pop edge and the edge after
it. The reset lands as an X window holding that edge alone, as a skew that
clears ``cfg_table`` 0.3 ns before the rest, or as a late clear that also
holds ``load_pending`` past the next edge. Macro 1 must never latch a
possible write, and after each reload table 1 must be active and hold every
word as written. Every pop outside reset must find ``standby_table`` the
inverse of ``cfg_table``, and X windows also land on the capture of a swap
and on the reload's capture. The runs below were made with the bench of
1bd9143 on the RTL of the commit in each row (``RACE_OLD_RTL`` for the two
earlier commits, which have no ``standby_table``).

==========================  ==========================================================================================
RTL                         ``make reset_race``, seeds 1 to 4
==========================  ==========================================================================================
8842ea2 (before the mend)   RESET RACE FAIL, 53, 54, 22 and 22 errors; seed 1 first ``active table 1 latched csb0 0, web0 0 at address 127``, then ``skew race on clk_core edge 2 after the word: table 1 word 127 holds 0043747c, written 0007613c``
3cb6506 (first form)        RESET RACE FAIL, 16 errors each; seed 1 first ``active table 1 latched csb0 0, web0 0 at address 127``, then ``late clear race on clk_core edge 0 after the pop: table 1 word 127 holds 00ff36c7, written 0007613c``
bb4b1cd                     RESET RACE PASS; seed 1: 44 table trials, a write due at the raced edge 2 times in an X window and 4 in a skew, a pop 2 times in a late clear, 4 capture races, 702 pops checked
==========================  ==========================================================================================

``make reset_race_fault`` catches all five faulty copies, among them
``table_target``, the form of 3cb6506. ``make lag2_reset_race`` passes on
the lag-2 copy. The pop check was seen failing with ``standby_table``
loaded with ``xfer_table`` instead of its inverse, and the capture races'
and the plain write's comparisons with the macro write selected by the
inverse of ``load_table`` (WMP Testbench Test Plan, section 9). The signoff
bench, coverage and mutation checks (``make function``, ``make
lag2_function``) and the proofs (``make proofs``, ``make lag2_proofs``) were
run again on 72ce70a: the same survivors, 21, 99, 100 and 106, and PROOFS
PASS for both revisions.

4 run16 and run17
=================

4.1 run16
---------

run16 was ``make signoff SIGNOFF_ARGS=--record`` of 3cb6506 in a clean clone
from an empty build folder. Both flows passed global route (base setup
+0.124 ns and hold +0.103 ns with 1 slew or capacitance pin over the limit,
lag-2 setup +0.158 ns and hold +0.100 ns with none, overflow 0 on both, the
stage's own timer after its final repair). It was stopped in both main
routes when the review's finding DR-88 made 3cb6506 the wrong RTL to sign
off.

4.2 run17
---------

run17 was ``make signoff SIGNOFF_ARGS=--record`` of 11fab01 in a clean clone
from an empty build folder, started at 15:22, with the base flow at 6
threads and the lag-2 flow at 9.

- Global-route stage, after its final repair: base setup +0.112 ns, hold
  +0.101 ns; lag-2 setup +0.047 ns, hold +0.100 ns; overflow 0 and no slew or
  capacitance pin over the limit on either.
- Base main route 19 iterations to no marker in 1 h 12 min (58,968, 40,881,
  38,953, 9,037, 1,744, 670 markers after iterations 0 to 5; 19 after
  iteration 16), 40 antenna nets, which one diode round closed.
- Lag-2 main route 28 iterations to no marker in 1 h 49 min (68,053, 47,315,
  45,457, 13,814, 3,909, 1,758 after iterations 0 to 5; 118 from iteration
  15 to 17), 62 antenna nets, which two diode rounds closed. The lag-2 tree
  stage inserted 1,207 hold buffers.
- The base revision's first change round stopped in setup repair (RSZ-0074):
  the tree that buffer removal built for net1030, driven by the repair
  buffer wire1031, from the routes read back from the routed database
  reached 2 of its 8 sinks. This is the cause of DR-73 in another move.
  Setup repair in the change stage now only resizes (857a4a1). flow/eco.tcl
  of 857a4a1 was copied into run17's clone, and ``make final`` redid the base
  revision from its change stage; the lag-2 flow reached its change stage
  after the copy and ran it with the same script.
- Base change rounds: setup +0.059 ns and hold +0.079 ns before (the stage's
  timer, no derate), 7 cells resized, +0.130 ns and +0.079 ns after, 562
  nets rerouted; the second round had nothing to change (+0.129 ns).
- Lag-2 change rounds: setup -0.010 ns and hold +0.092 ns before, 16 cells
  resized, +0.091 ns and +0.072 ns after; the second round resized 2 cells,
  +0.122 ns and +0.067 ns.
- The base revision's whole sign-off then failed its crossing class alone:
  the transfer register's table reaches the new ``standby_table``, which the
  configuration had not listed. The capture of the transfer register lists
  it now (4cc336b), and the SDC already bounded the path, because it covers
  every data input of ``u_core_config``. The copied configuration made the
  lag-2 sign-off and the base sign-off's second run (section 5).

5 Sign-off of Both Revisions
============================

The checks that ``make signoff`` runs after each flow were run per revision
in run17's folder with the targets that it calls (``make
signoff_checks_wmp`` and ``make signoff_checks_wmp_lag2``, ``THREADS=7``,
``SIGNOFF_ARGS=--record``), because its own run had ended at the base
revision's change stage. The base revision's first sign-off failed its
crossing class alone (section 4.2), and a second ``signoff run
signoff/wmp.toml --record`` with the configuration of 4cc336b passed. The
``--release`` runs were made afterwards in the same folder, one for each
revision with its own ``--out``.

==========================  ===========================  ===========================
Item                        wmp                          wmp_lag2
==========================  ===========================  ===========================
``--record``                SIGNOFF PASS, 29 passed      SIGNOFF PASS, 30 passed
``--release``               SIGNOFF PASS, 30 passed      SIGNOFF PASS, 31 passed
setup, worst corner         +0.129 ns (ss_100C_1v60)     +0.335 ns (ss_100C_1v60)
hold, worst corner          +0.079 ns (ff_n40C_1v95)     +0.066 ns (ff_n40C_1v95)
port skew, clk_core         0.301 ns (ss_100C_1v60)      0.295 ns (ss_100C_1v60)
static IR drop              0.142%                       0.153%
power                       66.6 mW                      70.2 mW
cell area                   668,710 um2                  733,190 um2
wire length                 2.809 m                      3.018 m
coverage, lines/branches    100% (591) / 100% (259)      100% (601) / 100% (263)
floorplan check             PASS, utilization 43.36%     PASS, utilization 47.66%
clock-path slew at ss       0.621 ns, clk_core_root/A    0.679 ns, clk_core_root/A
scan chains                 7 x 765-766, 1 x 1,132       7 x 842-843, 1 x 1,132
``make scan_shift``         SCAN SHIFT PASS              SCAN SHIFT PASS
``make four_state``         FOUR STATE PASS              FOUR STATE PASS
==========================  ===========================  ===========================

The worst paths are in runs/run17. The base revision's worst setup path runs
from ``u_whitening_array/fanout_tag[4]`` to ``partial_low[1][39]`` in the
whitening array, and its worst hold path from the output stage's head
register to ``spare_valid``. The lag-2 revision's worst setup path is the
input ``s_axis_tvalid`` to the clock gate of the applied set, as in run15,
and its worst hold path the input ``s_axis_tdata[63]`` to the framer's
``write_data[63]``.
runs/signoff.csv holds the figures that the two ``--record`` runs wrote.

The RTL of HEAD differs from 11fab01 in one comment of
``wmp_core_config.sv`` (bb4b1cd), rewritten on the same lines. ``make
synth`` and ``make lag2_synth`` of bb4b1cd in a clean clone gave a
``1_synth.v`` byte for byte equal to run17's for the base revision, and for
the lag-2 revision equal once the build folder's name in the source
attributes is replaced.

6 What Was Not Run
==================

- run17 is not one unbroken run of one commit: the base revision was redone
  from its change stage with flow/eco.tcl of 857a4a1, the lag-2 revision ran
  its change stage with that script, the checks were started by hand, and
  the base sign-off ran twice, the second time with the crossing entry of
  4cc336b. The flow inputs of every stage before the change stage are those
  of 11fab01. No clean run of HEAD from an empty build folder was made.
- The second review's finding DR-90 (a core reset soon after a ring reset
  reloads table 0) is older than this change and was neither mended nor
  tested. DR-93 was corrected in the documents only.
- The table trials run on the elaborated RTL, not on the final netlists.
  Their skew and late clear run one order of the clears, and a pop from an
  empty FIFO at the reset's edge is not produced.
- The hand-off views were not rebuilt from these databases.
