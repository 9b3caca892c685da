.. ============================================================================
.. closure2.rst  Second round of closure, both revisions
.. ============================================================================

==================================
Closure of Both Revisions, Round 2
==================================

run1 (Closure of the Base Revision, sections 5 to 8) left the base revision
with three classes open (antenna, electrical, clocks), and the lag-2
revision stopped in global routing. This round takes each of them to its
cause. The trial builds named below are copies of run1's build (base) and
of the lag-2 build of commit 2f23fa3 to placement, run with the scripts of
the working tree at the time; every stage that a changed script feeds was
run again, as the stage stamps require.

1 Port Skew
===========

The balance of commit ed2f1a7 (flow/port_balance.tcl) ran in the tree stage
of both revisions for the first time. It delays the leaves whose port
registers arrive more than 0.2 ns before the mean of all sinks of clk_core
and leaves the output stage's clock gate alone. Its own lines, at ss with
placement parasitics:

.. code-block:: text

   base   port_balance: after the tree, mean of 5359 sinks 3.829 ns, worst port register 0.616 ns from it
          port_balance: 33 leaves get a delay cell
          port_balance: balanced, mean of 5359 sinks 3.852 ns, worst port register 0.186 ns from it
   lag-2  port_balance: after the tree, mean of 5896 sinks 3.939 ns, worst port register 0.821 ns from it
          port_balance: 30 leaves get a delay cell
          port_balance: balanced, mean of 5896 sinks 3.965 ns, worst port register 0.219 ns from it

The global-route stage now runs scripts/port_skew.tcl on its database, the
sign-off's measure with the global route's parasitics, and fails above
0.4 ns (flow.mk, WMP_GRT_PORT_SKEW). The base trial passed it:

.. code-block:: text

   port_skew clk_core: 492 port registers, arrival 3.383 to 3.698 ns, mean of 5359 sinks 3.524;
             worst 0.175 (u_output_stage/head[156]$_DFF_P_/CLK), 0 over 0.400 (global route parasitics)
   port_skew clk_ring: 641 port registers, arrival 2.453 to 2.591 ns, mean of 1116 sinks 2.579;
             worst 0.126 (u_ring_node/ring_out_data[13]$_DFF_PN0_/CLK), 0 over 1.500 (global route parasitics)
   port_skew PASS: every port register within the limit of its clock's mean

The table below compares the base revision's figures with run1's.

===========================================  ===============  ===============
Figure                                       run1             Trial build
===========================================  ===============  ===============
Port skew at global route (port_skew.tcl)    0.614 ns         0.175 ns
Setup after the tree's repair, ss            +0.039 ns        +0.020 ns
Hold after the tree's repair, ff             +0.100 ns        +0.100 ns
Setup after global-route repair, ss          +0.154 ns        +0.151 ns
Hold after global-route repair, ff           +0.101 ns        +0.102 ns
===========================================  ===============  ===============

2 DRT-1231
==========

The antenna stage of run1 stopped on DRT-1231 at
u_ring_node/ratio_q[219] RESET_B after its diodes went in. Two tests on
run1's routed database, each a process of its own at 2 threads, separated
the reload from the diodes:

=============================================================  ========================================
Test                                                           Result
=============================================================  ========================================
reload, fillers removed, no diode, main route's arguments      DRT-1231 on the same pin, iteration 0
same, retrying with the wires of the pin's net taken out        routed, 0 violations after iteration 2
=============================================================  ========================================

So the reloaded database alone brings the error; the diodes and the
arguments do not. The cause was then found in the router's first
iteration (Engineering Change on the Routed Block, section 5.4). It sets up
every worker (7 by 7 GCells, 48.3 um) from the wires already there. The
pin's met1 reaches x = 1014.355 um, and net2105's wire ends at exactly
1014.300 um, a worker edge, so the pin is taken into the worker beyond
the edge, which holds none of its access points.

The fix is in flow/antenna_rounds.tcl, which the detailed-route session,
the antenna stage and the change stage all use. Before each incremental
route it takes out the wires of every net that has a wire point exactly on
a first-iteration worker edge inside one of its pins (227 nets on run1).
Should the router still stop on DRT-1231, the wires of the named pin's net
are taken out and the route is run again, up to four times.

The diode rounds now run in the detailed-route session itself, after the
main route (flow/detail_route.tcl, three rounds at most), which is what the
stock flow does. The antenna stage keeps its rounds for what is left.

2.1 Retry
---------

The second test ran the retry of flow/antenna_rounds.tcl alone (before the
worker-edge step was added) on the same reload. The first attempt stopped
on the pin as before; the retry took out net2105's wires and routed again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ring_node/ratio_q\[219\]$_DFFE_PN0P_/RESET_B does not have access point
   antenna: no access point at u_ring_node/ratio_q\[219\]$_DFFE_PN0P_/RESET_B, wires of net2105 taken out
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 63 net violations.

Each attempt repeats pin access, which took about 25 minutes at 2 threads
on a loaded machine, so the worker-edge step, which avoids the stop, comes
first and the retry stays as the fallback.

3 Lag-2 Global Route
====================

3.1 Grid Origin
---------------

Both GRT-0232 GCells of the lag-2 revision lie in the row that straddles
the south banks' top edge (y = 411.1 um, GCells of 6.9 um with edges at
407.1 and 414.0 um). A GCell grid starting 3.1 um above the die's edge would
have put the south banks' pin edge 0.9 um above a GCell edge and the north
banks' (y = 1044.1 um) 0.9 um below one. The lag-2 global route with
``-grid_origin {0 3100}`` logged the origin but did not use it:

.. code-block:: text

   [INFO GRT-0023] Grid origin: (0, 3100)
   [ERROR GRT-0232] Routing congestion too high.
       bbox = (662.4000, 407.1000) - (669.3000, 414.0000)

The GCell grid of the base trial's database, routed with the same option,
starts at 0 in both directions (getGridY: 0 6900 13800 ...). The router of
this OpenROAD build sizes its grid from the die area alone, so the option
was taken out again.

3.2 Incremental Routes
----------------------

With the met4 adjustment at 0 (it was 10%) the lag-2 global route passed
the incremental route after repair_design, as the trial of the Closure of
the Base Revision (section 4.3) had, and then stopped in the incremental
route after repair_timing:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:u_window_banks/v_data\[1\] net:u_window_banks/u_bank_v1/macro_pin_net_199580
             net:u_window_banks/u_bank_v1/macro_pin_net_201582
       comment: capacity:2 usage:3 overflow:1
       bbox = (676.2000, 407.1000) - (683.1000, 414.0000)

The first route of the same run cleared every GCell (overflow 0, 40.33% of
the resources). An incremental route reroutes only the nets that a repair
changed, around all others. Two ways round it were tried on the lag-2 tree
database, each with the met4 adjustment at 0 and with diodes alone in the
antenna repair (the stock repair's jumpers lift wires to met4 at the pin
edges, where the earlier record's trial stopped after 83 jumpers). The same
scripts were run on the base revision's tree database beside them.

========================================================  ===================================  ==========================================
Trial                                                     Lag-2 revision                       Base revision
========================================================  ===================================  ==========================================
A: every net routed again after each repair               full route after repair_design: 0    overflow 0; setup +0.146 ns, hold +0.099
   (SKIP_INCREMENTAL_REPAIR, the repairs in the            overflow; after repair_timing:       ns; 109 antenna nets and 9 slew and
   post-route hook)                                        overflow 31 after 30 extra           capacitance pins left by the last route,
                                                           iterations (GRT-0116), all on the    u_bank_v1 dout0[27] at 80 fF among them
                                                           south banks' pin-edge row
B: incremental routes allowed to end over capacity,       both incremental routes ended with   not run
   diode repair with -allow_congestion                     GRT-0115 (congestion left); diode
                                                           repair put in 1,633 diodes in five
                                                           rounds and still found 40 nets;
                                                           macro_pins_check then failed: 18
                                                           u_bank_v1 inputs driven from 45 to
                                                           105 um beyond the rows
========================================================  ===================================  ==========================================

Neither trial is in the flow. In A a full route moves nets that the repairs
had been judged on: the base revision's dout0 nets took the detour along
the halo that Engineering Change on the Routed Block (section 5.6) traced
for u_bank_v0 dout0[29], and the slew, capacitance and antenna repairs no
longer held. In B the diodes crowd the rows beside u_bank_v1's pins and
legalisation pushes the pin buffers away.

Both show the same cause. The lag-2 revision fills the band above
u_bank_v1 (the horizontal GCells from y = 414 to 483 um over x = 641 to
690 um were at or over capacity in every congestion report), and the pin
nets of u_bank_v1, one pin every 2.7 um, have to leave the macro's edge
through GCells in which the router counts one to three vertical tracks.
The first route manages it by sending some pin nets along the halo.

3.3 Pin Strips
--------------

The fix lowers the demand at the pin edges at placement, in the scripts
that both revisions share. flow/macros.tcl puts a soft blockage of 30 um
(WMP_PIN_STRIP) beyond the halo along the pin edge of every SRAM (section
4.2 keeps it at the south row only), so the
global placer keeps its logic out of the strip, and macro_pins.tcl still
puts the pin buffers and capture cells there, as the detailed placer
ignores soft blockages. The met4 adjustment stays at 0, and the stock
repairs and antenna repair are kept. The lag-2 revision was run from the
floorplan with these scripts (``make lag2_grt NUM_CORES=7``), and its
global-route stage passed, port-skew check included, in 18 min:

.. code-block:: text

   Total          1019947        417844           40.97%             0 /  0 /  0
   [INFO RSZ-0034] Found 1415 slew violations.
   [INFO RSZ-0039] Resized 1373 instances.
   [INFO RSZ-0032] Inserted 42 hold buffers.
   [INFO GRT-0012] Found 8 antenna violations.
   macro_pins_check: 234 SRAM inputs, driver at most 32.6 um beyond the nearest row; 176 capture flops, at most 44.4 um
   port_skew clk_core: 572 port registers, arrival 3.523 to 4.059 ns, mean of 5896 sinks 3.799; worst 0.276
             (u_input_framer/write_data[6]$_DFFE_PP_/CLK), 0 over 0.400 (global route parasitics)
   port_skew PASS: every port register within the limit of its clock's mean

The table below lists the lag-2 revision's global routes.

==========================================  ===================  ===================  ===================
Lag-2 global route                          run1's scripts       Trials A and B       Pin strips
==========================================  ===================  ===================  ===================
met4 adjustment                             10%                  0                    0
Logic beyond the halo at the pin edges      placed freely        placed freely        30 um kept clear
Result                                      GRT-0232 after       overflow 31 (A),     overflow 0, every
                                            repair_design        pin check (B)        check passed
Setup after repair, ss                      -                    -                    +0.134 ns
Hold after repair, ff                       -                    -                    +0.100 ns
Diodes                                      -                    -                    1,259 (8 nets left)
==========================================  ===================  ===================  ===================

The base revision was started from its floorplan with the same scripts
(section 4). The lag-2 revision has not been routed in detail.

4 Base Revision: Detailed Route and Diode Rounds
================================================

The base trial build (run1's placement, the tree of section 1, the global
route of run1's scripts with the port-skew check) was routed at 7 threads
with the diode rounds of flow/detail_route.tcl, on a machine that other runs
kept over its 15 cores. The main route ended clean after 17 iterations,
as run1's did:

=========  ==========  ==========
Iteration  run1        Trial
=========  ==========  ==========
0          60,344      60,938
3          11,271      11,061
5          971         1,020
10         29          52
last       0 (16)      0 (16)
=========  ==========  ==========

Its own check then found 55 nets over the antenna ratio (run1: 63). The
rounds in the same session went as follows, each starting with the
worker-edge step of section 2:

=====  =====================  =======================  ======================  =========================
Round  Nets over the ratio    Worker-edge nets         Diodes put in           Route, iterations to clean
=====  =====================  =======================  ======================  =========================
1      55                     233                      75                      3,750 to 0 in 7
2      5                      200                      6                       622 to 0 in 6
=====  =====================  =======================  ======================  =========================

After round 2 the check found no net over the ratio, and the router never
stopped on DRT-1231. The stage took 2 h 51 min (run1's main route alone
took 1 h 8 min at 12 threads on an idle machine); each round repeats the
router's pin access, about 17 minutes of it here. The antenna stage that
follows reloaded the routed database, found no net over the ratio and ran
no round.

4.1 Base Revision on the Pin Strips
-----------------------------------

The base revision was run from its floorplan with the scripts of section
3.3 (``make grt NUM_CORES=7``). Its global route and every check of the
stage passed, but setup repair did not reach its margin:

.. code-block:: text

   Total          1021538        378139           37.02%             0 /  0 /  0
   [INFO RSZ-0094] Found 37 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |  2 | 102 | 8 | 0 | 4 | +0.0% | -0.081 | -10.1 | -0.1 | 1 | u_snr_estimator/square\[3\]\[30\]$_DFF_P_/D
   macro_pins_check: 234 SRAM inputs, driver at most 34.4 um beyond the nearest row; 176 capture flops, at most 47.9 um
   port_skew clk_core: 492 port registers, arrival 3.561 to 4.001 ns, mean of 5359 sinks 3.763; worst 0.238
             (u_output_stage/head[304]$_SDFF_PN0_/CLK), 0 over 0.400 (global route parasitics)

Before the strips the same stage ended at +0.151 ns (section 1). The
strips take 30 um by the macro's width from the rows at every SRAM, about
6% of the area left for cells, and global placement spreads the logic
differently. A separate timer run on this database with the SDC's derates
read -0.116 ns on u_whitening_array/partial_high[3][28] to product[3][54],
through an inv_1 (_46520_) driving 0.138 pF at 1.68 ns slew, which the
repair should not have left.

4.2 Strips at the South Row Only
--------------------------------

Only the south row's pin edges had overflowed, so the strips were kept
there alone (half the area) and both revisions were run from the
floorplan side by side at 6 threads each. Both passed the global-route
stage with every check:

==========================================  ===================  ===================  ===================
Figure                                      Base, every SRAM     Base, south row      Lag-2, south row
==========================================  ===================  ===================  ===================
Setup after the tree's repair, ss           +0.039 ns            +0.221 ns            +0.420 ns
Overflow, usage                             0, 37.02%            0, 37.03%            0, 39.32%
Setup after global-route repair, ss         -0.081 ns            +0.159 ns            +0.010 ns
Hold after global-route repair, ff          +0.102 ns            +0.100 ns            +0.101 ns
Antenna nets left at global route           2                    2                    2
Port skew at global route, clk_core         0.238 ns             0.101 ns             0.248 ns
macro_pins_check                            passed               passed               passed
==========================================  ===================  ===================  ===================

The lag-2 revision's setup repair stopped at +0.010 ns, short of its
0.15 ns margin (RSZ-0062), with u_snr_estimator/square in the worst path
as before. The change stage repairs setup below 0.10 ns. The flow keeps
the strips at the south row. Neither revision has been routed on them.

5 Base Revision: Change Stage
=============================

The change stage (Engineering Change on the Routed Block, section 5) ran on
the trial build's antenna-stage database at 7 threads. Its own extraction
read 15 slew pins over 0.75 ns (worst u_whitening_array/_46732_/X at
1.153 ns) and no capacitance pin. repair_design resized 16 cells and
inserted none; setup (+0.263 ns on the stage's timer, which carries no
derate) and hold (+0.081 ns) called for no timing repair. 238 nets were
rerouted, 193 of them for the worker-edge step, and detailed routing went
411, 130, 55, 53, 5, 3, 3, 0. The stage judged only the rerouted nets for
antennas and found none.

6 Base Revision: Sign-off of the Trial Build
============================================

``make signoff_wmp -o .../5_route.odb NUM_CORES=7 THREADS=8`` took the
trial build through the finishing steps and the whole ``signoff run``,
with signoff/pending as committed (rows for antenna, electrical and
clocks). The verdict line:

.. code-block:: text

   SIGNOFF FAIL wmp (not signed off): 26 passed; failed: clocks, electrical, record; open: antenna;
   not applicable: frozen, rebuilt, levels, faults

electrical and clocks failed only on their pending rows:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row wmp:electrical: remove the row
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row wmp:clocks: remove the row
   OPEN  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: u_window_banks/net2778 on met1 at
         u_window_banks/u_bank_h1/macro_pin_buffer_124506/A (ratio 413.07, at most 400.00)
   FAIL  record       14 of 19 items passed
         fail cell_area_um2: 6.6678e+05, recorded as 6.5211e+05 (within 1.3e+04)

The table below compares the classes with run1's sign-off.

=============  ==============================================  ============================================
Class          run1                                            Trial build (this round)
=============  ==============================================  ============================================
slack          setup +0.138 ns, hold +0.078 ns                 setup +0.306 ns (ss), hold +0.081 ns (ff)
electrical     15 slew pins, 1 capacitance pin                 passed, every item
antenna        63 nets                                         1 net (413 against 400)
clocks         port skew 0.639 ns                              passed, port skew 0.416 ns
DRC, LVS       clean                                           clean (DRC 1,786 s)
IR drop        0.137%                                          0.138%
power          65.9 mW                                         66.1 mW
cell area      666,479 um2                                     666,779 um2
=============  ==============================================  ============================================

The antenna net was clean in the antenna stage's database and broke the
rule in the change stage's: the router moved a neighbour's wires, and the
change stage judged only its own rerouted nets. It now judges the whole
block (flow/eco.tcl). The first rerun of the stage with that check found
the net and ran a diode round, whose detailed route, with the main route's
access points (``-no_pin_access``) as in the change itself, crashed in the
router's guide processing:

.. code-block:: text

   stl_vector.h:1149: ... operator[] ... [with _Tp = std::unique_ptr<drt::frPinAccess> ...
   Signal 6 received
    8# drt::io::GuideProcessor::coverPins(drt::frNet*, ...)

repair_antennas places diodes and may move the cells beside them, whose
stored access points then no longer fit. The diode rounds of the change
stage now use the rounds of flow/antenna_rounds.tcl, with the router's own
pin access.

The stage was run again on the same build with both fixes. Its antenna
round took out 193 worker-edge nets, repaired the net and routed clean
(21, 18, 0 in the last iterations), and the stage ended with no net over
the ratio. ``make final`` and ``signoff run signoff/wmp.toml --only
antenna,electrical,clocks,slack -j 8`` then read:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row wmp:antenna: remove the row
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed

Setup read +0.306 ns, hold +0.081 ns and port skew 0.416 ns, as before.
Every class that run1 left open passes on this build, so signoff/pending
now holds no row. The other checks of the whole sign-off were not run
again after the change stage's rerun. The floorplan check on the final database, the
clock-path slew check (worst clk_core_root/A, 0.607 ns at ss), SCAN SHIFT
and FOUR STATE ran in the same target.

Port skew moved from 0.175 ns at global route to 0.416 ns at sign-off,
where run1 moved by 0.025 ns. The 0.4 ns gate at global route therefore
left 0.084 ns where run1's move suggested 0.1 ns or more; why the delay
cells read later with extracted parasitics has not been looked into.

7 State and What Was Not Run
============================

At the end of this round the flow carries the port-skew gate at global
route, the diode rounds in the routing session with the worker-edge step
and the retry, the change stage in the chain (judging every net for
antennas), and the pin strips at the south row with met4 at full capacity.
Each was judged in a trial build, not in one run of a single commit: the
base trial's sign-off (section 6) predates the pin strips, and the pin
strips have been judged only at global route (section 4.2).

Not run: a detailed route of either revision on the pin strips, any
sign-off of the lag-2 revision, a ``--record`` run, and one ``make signoff``
of both revisions from an empty build folder. The in-session diode rounds
each repeat the router's pin access (about 17 minutes a round on the base
trial); routing the rounds with the main route's access points was not
tried there, because the change stage's router crashed that way (section
6).
