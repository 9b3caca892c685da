.. ============================================================================
.. closure5.rst  Fifth round of closure, one run of both revisions
.. ============================================================================

==================================
Closure of Both Revisions, Round 5
==================================

Round 4 (Closure of Both Revisions, Round 4) signed off the base revision
and left two classes of the lag-2 revision failing: rtl (DR-54) and clocks
(DR-55). This round finds both causes in trials on run4's databases, puts
the fixes of DR-52 and DR-53 back at their causes, adds a ratio margin to
the global-route stage's antenna repair, and runs
``make signoff SIGNOFF_ARGS=--record`` once for both revisions from a clean
clone (run5).

1 Causes and Fixes
==================

1.1 RTL match of the lag-2 revision (DR-54)
-------------------------------------------

run4's lag-2 rtl class listed 120 registers of u_snr_estimator.threshold[1]
to [3] whose next state differs from the RTL, 40 of threshold[0] and 3 of
bin_flags without a partner, and 120 netlist registers threshold[0][100] and
up without a partner. Its equiv class (final netlist against the synthesized
one) passed. Each trial below is ``signoff run ... --only rtl`` with a
scratch configuration that names another database of run4's lag-2 flow
(from the tree stage on, after the renaming of flow/names.tcl, without which
the netlist cannot be read):

===========================================================  ==============================
Database of run4's lag-2 flow                                rtl class
===========================================================  ==============================
1_synth.odb (synthesis)                                      PASS, 6 of 6 items, 441 s
3_place.odb (placement, scan chains stitched)                PASS, 422 s
4_cts.odb (tree)                                             PASS, 423 s
5_1_grt.odb (global route)                                   PASS, 427 s
5_route.odb (detailed route)                                 PASS, 419 s
5_4_antenna.odb (antenna stage)                              PASS, 457 s
5_5_eco.odb (first change round)                             FAIL, 163 registers, 457 s
5_6_eco2.odb (second change round)                           FAIL, 163 registers, 441 s
6_final.odb, again                                           FAIL, 163 registers, 427 s
5_5_eco.odb, its 4 new buffers taken out                     FAIL, 163 registers, 444 s
5_5_eco.odb, its 2 pin swaps undone                          PASS, 428 s
6_final.odb, threshold renamed to RTL words                  FAIL, 593 registers, 451 s
6_final.odb, every merged array renamed to RTL words         FAIL, 593 registers, 392 s
6_final.odb, arrays renamed and state_q renamed apart        PASS, 7 of 7 items, 742 s
===========================================================  ==============================

The first change round resized 18 cells, inserted 4 buffers and, in its
setup repair, swapped the inputs of two gates (RSZ-0043):
u_input_framer/_0621_ (nor2_4, A and B) and u_input_framer/_0622_ (nand2_4,
A and B). A swap of two inputs of a NOR or NAND gate changes no function,
and the equiv class passed, but with the two swaps undone on the same
database the rtl class passed. Fix (9db3ae3, flow/eco.tcl): the change
round's setup repair runs with ``-skip_pin_swap``. The tree and global-route
stages' repair also swapped pins (one instance each in run4's lag-2 flow)
and the class passed after both, so they are left as they are; run5's lag-2
tree stage swapped one.

A second finding, which the fix does not need: synthesis names the
flip-flops of register arrays after merged memory words. It inferred a
memory for ``logic [39:0] threshold [15]``, merged its parallel read ports,
and named the flip-flops threshold[0][0] to [0][159] up to [3][119], so
threshold[g][i] holds the RTL's threshold[4g + i/40][i mod 40]; capture_h,
capture_v, delay_line and second_delay_line are merged the same way. A
netlist name such as threshold[1][0] then spells another RTL register. 739cfe7
maps register arrays to flip-flops right after the sources are read
(flow/synth_memories.tcl, since renamed synth_names.tcl; SYNTH_CANONICALIZE_TCL,
``memory -nowiden``), one
word for each RTL entry, so the netlist keeps the RTL's names
(threshold[4][0]). On the synthesized netlists this passed (lag-2 7 of 7
items, 467 s; base 6 of 6, 442 s) and raised the lag-2 synthesized cell area
by 5,805 um2 (0.3%). Renaming the merged arrays of run4's final database to
RTL words did not make the class pass (table above): with them renamed it
failed on registers of the ring domain instead (u_coef_fifo.storage_q,
u_ring_node.xfer_ratio and others, with u_ring_node.state_q, which synthesis
recodes to one-hot, reported with a different reset). Synthesis recodes the
ring node's two-bit state_q to four one-hot bits named state_q[0] to [3],
whose state_q[0] and [1] spell the RTL's two binary bits. With the arrays
renamed and the four one-hot bits renamed apart (state_onehot_q), the class
passed on run4's final database, pin swaps and all. Both name clashes are
therefore enough to upset the comparison once the change round has swapped
pins; the swaps are gone (9db3ae3) and the arrays' names are the RTL's
(739cfe7). The state register keeps its recoded names in run5; from
22793d8, which run5 does not use, synthesis keeps its RTL encoding and no
stage swaps pins (DR-57).

1.2 Clock-pin slew of the lag-2 revision (DR-55)
------------------------------------------------

The leaf net clknet_leaf_42_clk_core_root_regs of run4's lag-2 tree drives 8
sinks and one dummy load over 563 um along the north banks. A trial tree
stage on run4's lag-2 placement with a cluster limit (``-sink_clustering_size
10 -sink_clustering_max_diameter 100``) gave 90 clusters in place of 77, but
left sinks driven straight from branch nets (clknet_3_3_0_clk_core_root_regs:
10 sinks over 802 um). Worst clock-pin slew at tt_025C_1v80 with placement
parasitics (registers and SRAMs; the clock gates' own inputs left out):

===================================  ==============  ======================
Tree                                 worst slew      pins over 0.120 ns
===================================  ==============  ======================
run4 lag-2 (no limit)                0.149 ns        16 of 7,012
cluster limit 10 sinks, 100 um       0.293 ns        n/r (11 over 0.150)
run4 lag-2, long leaves split        0.101 ns        0 of 7,012
===================================  ==============  ======================

The same estimate read 0.151 ns on run4's global-route database for the pin
that the sign-off read at 169.88 ps after routing. Fix (ad3aa14,
flow/clock_leaves.tcl in the tree stage): a leaf net of registers and SRAM
clock pins whose driver and sinks span more than 300 um (half perimeter) is
cut at the median of its sinks along the longer side, and the far half moves
to a new buffer of the driver's cell, placed at that half's centre and fed
from the driver's input net, so both halves stay at the same depth. On
run4's lag-2 tree it split 8 nets (clknet_leaf_42 three times).

1.3 Antenna repair on the global route (tried, taken back)
-----------------------------------------------------------

In run4 the global-route stage's repair left no net over the antenna rule,
and the detailed route then had 60 (base) and 62 (lag-2), which two diode
rounds of about 30 minutes each closed in the route stage. 739cfe7 gave the
stage's repair a 30% ratio margin, as 'signoff help closing' records for
five iterations. A trial global-route stage on run4's lag-2 placement (with
the cluster-limited tree of section 1.2) found 684 nets within the margin,
inserted 182 jumpers, and then stopped in legalisation:

.. code-block:: text

   global_route: antenna repair with a ratio margin of 30%
   [INFO GRT-0012] Found 684 antenna violations.
   [INFO GRT-0302] Inserted 182 jumpers for 173 nets.
   [INFO GRT-0012] Found 526 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  ANTENNA_107
   [INFO DPL-0035]  ANTENNA_297
   [ERROR DPL-0036] Detailed placement failed.

This is the failure of the first full pass with the same margin. The margin
was taken out again (017217f) before run5 reached global routing; the route
stage's two diode rounds stay, and the aim of at most 10 antenna nets after
the main route stays open (DR-56).

1.4 DR-52 and DR-53 at their causes
-----------------------------------

The route stage's diode rounds read the tie cells' padding, and the tree
stage joins the port taps to the supplies before marking them do-not-touch
(739cfe7, as in 4bfb6cb of round 4).

2 Run5
======

run5 ran ``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an
empty build folder, seven threads for each revision. It is not one run of
one commit:

- It was started at 739cfe7 (00:12) and stopped during placement, when the
  tree trial of section 1.2 showed the cluster limit to be worse; started
  again at ad3aa14 (00:25) and stopped in the tree stage, when the antenna
  trial of section 1.3 failed; started again at 017217f (00:56).
- Its checkout was moved to 9db3ae3 at 01:34, while its global-route stages ran.
  9db3ae3 changes flow/eco.tcl alone, which no stage before the change round
  reads.
- The lag-2 global-route stage failed its SRAM pin check (section 2.1). The
  checkout was moved to d400711 at 01:58 and the lag-2 flow was continued
  from its global-route stage with ``make lag2_final``. The base revision's
  global-route stage had passed at 017217f, without the lock of d400711, so
  the base revision's database is not the one that d400711 would build.

2.1 Lag-2 global route at 017217f
---------------------------------

.. code-block:: text

   macro_pins_check: 234 SRAM inputs, driver at most 59.8 um beyond the nearest row; 176 capture flops, at most 52.0 um
   Error: global_route.tcl, 121 macro_pins_check: 8 SRAM pins over the limit, such as {u_coef_tables/u_coef_0/u_macro/din0[8] driven from 50.3 um beyond the rows} ...

The pin buffers of u_coef_0 din0[8], [10] and [14] stood 15 to 20 um from
their pins in the tree stage's database (run5's lag-2 4_cts.odb; din0[10]'s
buffer at (1,426.9, 1,025.4) um, its pin at (1,420.3, 1,044.6) um). The
stage's nets from the buffers to the pins are do-not-touch during its repair
(DR-51), but the buffers themselves are not fixed: the legalisation after
design repair moved cells by up to 188.1 um, and antenna repair inserted
946, 167, 43 and 30 diodes in its passes, each followed by a legalisation.
Fix (d400711): the pin buffers are locked for the global-route stage and
placed again by its pin check (global_route.tcl, macro_pins_check.tcl).
The base revision's stage at 017217f read 33.5 um.

With the lock the lag-2 stage passed (d400711): overflow 0, pin drivers at
most 31.7 um beyond the rows, capture flops at most 42.8 um, port skew at
global route 0.246 ns (clk_core) and 0.126 ns (clk_ring). The base
revision's stage (017217f) read 33.5 um, 45.8 um and 0.242 ns. The rtl
class on run5's lag-2 databases, each after the renaming of names.tcl: tree
(4_cts.odb, with one pin swap of its repair) PASS, 7 of 7 items, 420 s;
global route (5_1_grt.odb, one more swap) PASS, 7 of 7 items, 320 s.

2.2 Detailed routing
--------------------

The base revision's main route ended with 0 markers after 13 iterations
(the router's elapsed time 1 h 42 min, after about 11 min of pin access;
the stage started at 01:44, at 7 threads, with the trials of section 1 and
a CI run sharing the machine until about 02:50), and left 42 nets over the
antenna rule. The diode rounds in the same session then went:

=========  ===============  ====================
Round      diodes inserted  nets over the rule
=========  ===============  ====================
1          76               4
2          19               1
3          9                1
=========  ===============  ====================

The route stage took 3 h 42 min in all (01:44 to 05:27), of which about
1 h 42 min were the three rounds, each rerouting 167 to 212 nets with a wire
end on a worker edge besides the diodes' nets. The antenna stage (a new
process) then closed the last net with one diode in one round (05:27 to
05:54, 0 nets over the rule). The first change round read setup +0.092 ns
(its own timer, no OCV) and 0 slew or capacitance pins over the limit, and
resized 8 cells and inserted 2 buffers; it was running when this record was
written, and the base revision's change rounds, final stage and sign-off
were not reached in this round.

The lag-2 main route started at 02:24; its first iteration left 73,573
markers (run4: 66,288) and took 30 min 42 s; its iterations took about 30
minutes each, with 73,573, 54,641, 51,838 and 18,571 markers after the
first four (run4: 66,288, 46,039, 44,208 and 12,796).

2.3 Trial: more headroom on met1 and met2 at global route
----------------------------------------------------------

Most markers of the first routing iteration are met1 shorts (section 3). A
trial global-route stage on run5's lag-2 tree database (d400711 with met1
at 0.45 and met2 at 0.35 in place of 0.30 and 0.25) routed with overflow 0
(47.52% usage), but the legalisation after design repair failed:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  u_lag_array/wire4589
   [ERROR DPL-0036] Detailed placement failed.

The stage wrote no database, so where the buffer was put was not read. The
headroom stays at 0.30 and 0.25.

2.4 Hand-off views on run4's base database
------------------------------------------

``make handoff HANDOFF_BUILD=<run4's base flow folder> HANDOFF_JOBS=1`` ran
at a1c85d7 on run4's base final database, beside run5, and ended with
``handoff PASS: 11 views`` (GDS, abstract LEF, netlist, Liberty and SPEF at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the SDC of both modes,
each read back) in about 20 minutes. The views were written outside the
repository; the release's views come from the passing run.

2.5 HEAD's flow on the lag-2 revision, to global route
------------------------------------------------------

A clean clone of bd594e8 (the flow of 22793d8: state registers in their RTL
encoding, no pin swaps in any stage) ran ``make lag2_grt LAG2_CORES=7``
beside run5 (seven threads, where the next clean run gives the lag-2 flow
nine):

- Synthesis: the ring node's state register stays two binary bits
  (state_q[0] and state_q[1], both reset to 0); chip area 1,725,904 um2 with
  the macros, against 1,727,298 with the one-hot register.
- Tree: 4 leaf nets split at 300 um; setup +0.116 ns, hold +0.096 ns (the
  stage's own report, no OCV).
- Global route: overflow 0 (41.05% usage); SRAM pin drivers at most 34.9 um
  beyond the rows and capture flops at most 44.1 um; port skew at global
  route 0.212 ns (clk_core) and 0.116 ns (clk_ring); no pin swap in either
  stage's repair (RSZ-0043 absent); 2 nets over the antenna rule after the
  stage's repair.

Its detailed route was not run.

3 Run Time
==========

A clean run must bring both revisions through sign-off within eight hours.
run4's stage times at seven threads for each revision (the .log files'
elapsed times; the change rounds from the record of Round 4, section 3):

=====================================  ==========  ==========
Stage (run4)                           wmp         wmp_lag2
=====================================  ==========  ==========
synthesis to detailed placement        8 min       9 min
tree                                   13 min      6 min
global route                           16 min      18 min
detailed route and two diode rounds    2 h 32 min  2 h 51 min
first change round                     25 min      76 min
=====================================  ==========  ==========

The lag-2 flow, with its larger netlist and its change round's fallback to
the router's own pin access and two more diode rounds, ended about an hour
after the base flow, and its checks, which start when both flows have
ended, took about 40 minutes more. The detailed route is most of each flow:
its first iteration left 59,506 markers on the base revision in run4 and
57,509 in run5, 35,365 of them met1 shorts. Two changes for the next clean
run: the base flow runs at 6 threads and the lag-2 flow at 9 (LAG2_CORES,
22793d8, not yet run), still 15 in all and each pinned; and the
global-route layer headroom, the route's cause, stays as it is, since the
trial of section 2.3 stopped in legalisation. run5's base route stage took
3 h 42 min, of which the three diode rounds took about 1 h 42 min for 42,
4 and 1 nets (section 2.2): each round reroutes about 200 nets with a wire
end on a worker edge besides the diodes' own, and takes about the same time
whatever the count of nets. The rounds are the part of the route stage
that the antenna aim (DR-56) would shorten; no fix for them was tried in
this round.
