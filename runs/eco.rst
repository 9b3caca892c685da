.. ============================================================================
.. eco.rst  Engineering change on the routed block
.. ============================================================================

======================================
Engineering Change on the Routed Block
======================================

``make eco`` (flow/eco.tcl, flow.mk section "Engineering change on the
routed database", settings in config.mk section "Engineering change") sits
between the antenna stage and the final stage, and the final stage reads its
database (5_5_eco.odb). It gives its input the final stage's net names,
extracts it at the slow and fast corners with the kit's maximum and minimum
OpenRCX rules, repairs slew and capacitance against those parasitics with
10% margins, and routes again the nets of the cells that it changed, with a
few nets whose old wires would stop the router (section 5.4). Setup and
hold are repaired only when they fail.

Sections 1 to 4 record the first version of the stage, which repaired the
first pass's layout with wide margins and did not finish routing. Section 5
records the present version on the routed database of run1.

1 First Version of the Stage
============================

1. The input (5_4_antenna.odb) first gets the final stage's net names
   (flow/names.tcl), since a net named like an instance cannot be read back
   from SPEF either: the clock root net's parasitics were dropped in a first
   attempt.
2. It is extracted at the slow and fast corners with the kit's maximum and
   minimum OpenRCX rules (scripts/extract.tcl), and read with the func SDC
   and the tree's latencies.
3. Port registers of clk_core: the registers with a path from a data input
   or to an output (scan_en and scan_mode left out, being static) whose
   clock arrives more than 0.25 ns before their mean at the slow corner get
   a clkdlybuf4s15_2 on their clock pin, eight registers at most to a
   buffer, placed at the registers' centroid.
4. Each macro pin that breaks an antenna rule gets a buf_4 beside it,
   outside the macro's halo, so that the long wire ends on a cell input
   that a diode can protect and the macro pin sees a short wire.
5. repair_design (15% slew and 10% capacitance headroom), repair_timing for
   setup (0.05 ns margin) and for hold (0.10 ns, the flow's margin). The
   cells of steps 3 and 4 are kept from repair. The flow's dont-use list is
   set first: without it repair_design used probe_p_8, whose output lies on
   met5, and global routing stopped (GRT-0029).
6. Unchanged cells are locked; only new and resized cells are legalised.
   The wires of every net whose pins changed or whose cells are new, moved or
   resized are removed, and global routing (-start_incremental,
   -end_incremental) and detailed routing run again.
7. Antenna repair on the new routes, three rounds at most, as in the
   antenna stage; then fillers and supply connections.

2 Before the Change
===================

Read in the stage itself, from its own extraction of 5_4_antenna.odb (build
of commit 9a29679, the layout judged in First Full Pass, section 10):

=====================================  ==================  ====================
Figure                                 Stage's timer       Sign-off (8fe3fc3)
=====================================  ==================  ====================
Setup WNS, slowest corner              -0.248 ns           -0.251 ns
Setup TNS                              -0.792 ns           -0.846 ns
Hold WNS                               +0.062 ns           +0.082 ns
Slew and capacitance violations        1,380               1,376 + 4
Port registers of clk_core             506, mean 3.600 ns  502, mean 3.692 ns
=====================================  ==================  ====================

The stage's timer carries no OCV derate, which is why its arrivals are
lower than sign-off's. The port registers fall in two groups: 157 on the
free branch of the tree (leaf nets clknet_leaf_*_clk_core_root_regs) at
3.17 to 3.4 ns, and 339 behind the output stage's clock gate
(u_output_stage/head_clk) at 3.7 to 3.9 ns. The gated branch is about
0.5 ns later, which alone makes the 0.671 ns that sign-off measured.

3 The Change
============

=========================================  ==============================
Step                                       Result
=========================================  ==============================
Early port registers delayed               151, behind 32 delay buffers
Macro pins buffered for antennas           34
repair_design                              1,117 slew and 13 capacitance
                                           violations found; 1,048 cells
                                           resized, 71 buffers inserted
repair_timing, setup                       5 cells resized
repair_timing, hold                        76 endpoints, 76 buffers
After repair, new nets without wires       setup +0.052 ns, hold +0.100
                                           ns, 7 slew or capacitance
                                           violations
Legalisation                               1,266 cells, at most 214.5 um
Nets rerouted                              3,621 touched, 3,408 wires
                                           removed; global route overflow 0
=========================================  ==============================

The figures after repair count new nets with no wire (EST-0027), so they
are optimistic until the reroute is extracted.

4 Routing of the Change
=======================

The stage was started three times in a trial build; the first two attempts
stopped before routing (section 1, steps 1 and 5), and the figures here are
the third's. The trial build was a copy of the first pass's build
(commit 9a29679, whose layout the whole sign-off of First Full Pass,
section 10, judged) with the scripts of this commit; ``make eco`` ran at 8
threads. Pin access took about 10 minutes. Detailed routing then went as
below.

=========  ==========  ============
Iteration  Violations  Elapsed
=========  ==========  ============
0          29,521      20 min
1          13,156      11 min
2          11,708      7 min
3          6,743       19 min
4          5,063       24 min
5          4,033       17 min
6          3,728       14 min
7          3,167       12 min
8          3,122       28 min
9          2,742       30 min
10         1,257       22 min
=========  ==========  ============

The routing of the change costs about as much as the first pass's whole
detailed route (First Full Pass, section 4), whose ninth iteration ended at
1,909 violations. In the later iterations the router used about two of its
eight threads (iteration 8: 38 minutes of processor time in 28 of elapsed
time), so a few regions hold the remaining violations; where they lie was
not read, since the router writes its marker report only at the end.
After iteration 9 the violations were 1,490 met1 and 394 met2 shorts, 642
met1, 205 met2 and 7 met3 spacing, and two cut spacing: pin access and
lower-layer crowding, not the upper layers. Iteration 10 more than halved
them (356 met1 and 95 met2 spacing among the 1,257), so the route was
converging when it was stopped.

The change is spread over the die: read from the stage's placed checkpoint
(5_5_eco_placed.odb) against its input, 1,053 cells were resized and 213
are new, at most 71 of them in any 200 um square.

The run was stopped in iteration 11, about four hours after it started,
so this trial has no routed result and the sign-off has not judged
the change. The final stage still reads the antenna stage's database, so
``make signoff`` is unchanged by this stage, and the four checks stay open
with the figures of First Full Pass, section 9.

5 Residue Repair of run1
========================

5.1 Input and Stage
-------------------

The input was the routed database of run1, commit 5ee85a6/4208acf (the
antenna stage ran with no round, so 5_4_antenna.odb is the main route with
its fillers), in a copy of that build. Its sign-off (Closure of the Base
Revision, section 7) left 15 slew pins over 0.75 ns and one capacitance pin
at ss_100C_1v60, with setup +0.138 ns at ss and hold +0.078 ns at ff.
``make eco NUM_CORES=3`` ran with ``-o`` on the antenna stage's database,
because the clock-tree script changed after run1 and make would otherwise
have rebuilt the layout from the clock tree.

The stage runs these steps:

1. Net names of the final stage, then extraction at the slow and fast
   corners (scripts/extract.tcl), both as before.
2. repair_design against the extracted parasitics with 10% slew and 10%
   capacitance margins. repair_timing runs for setup only if the stage's
   timer reads less than 0.10 ns, and for hold only if hold is negative.
   The stage prints every resized and inserted cell.
3. Every unchanged cell is locked and detailed_placement legalises the
   changed cells alone.
4. The wires of every net on a changed cell are removed, and so are those
   of the nets described in section 5.4. Global routing runs incrementally,
   and detailed routing runs with the main route's arguments
   (``-droute_end_iter 64 -verbose 1``) and the main route's access points
   (``-no_pin_access``).
5. The rerouted nets were checked for antennas, with up to three diode
   rounds if one broke a rule, then fillers and supply connections. The
   stage now checks the whole block instead, because its router also moves
   neighbouring wires, and routes its diode rounds with the router's own pin
   access (Closure of Both Revisions, Round 2, section 6).

The port-register delay buffers of section 1 are gone, since the clock
tree stage balances the port registers now. So are the buffers at macro
pins that broke an antenna rule, since the SRAM inputs are buffered at
placement and none of the 63 antenna nets of run1 ends on an SRAM pin.

5.2 Repair
----------

The stage's own extraction read the same pins as the sign-off. Its timer
carries no derate, so its setup slack is 0.083 ns higher than the
sign-off's.

.. code-block:: text

   eco: before, 16 slew and capacitance pins over the limit (5_5_eco_limits_before.rpt)
   eco: before, setup 0.221 ns, hold 0.078 ns
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 11 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 5 nets.

The margin was chosen from trial repairs on the same database. With no
margin repair resized 4 drivers, with 5% it resized 6, and with 10% it
resized 11 and inserted one buffer. At 0% and 5% it found the capacitance
pin of u_bank_v0 dout0[29] but inserted nothing, so the pin stayed over.
The stage changed the cells below. Setup was above 0.10 ns and hold was
positive, so repair_timing did not run.

=========================================  ==============  ==============  ================
Cell                                       Before          After           Placed at (um)
=========================================  ==============  ==============  ================
u_output_stage/_2670_                      nand2_1         nand2_2         1648.64, 481.44
u_whitening_array/_44278_                  o21ai_0         o21ai_1         727.72, 1009.12
u_whitening_array/_46477_                  nor2_2          nor2_4          429.64, 802.40
u_whitening_array/_46643_                  nor2_1          nor2_2          247.48, 1022.72
u_whitening_array/_46650_                  nor2_1          nor2_2          260.82, 998.24
u_whitening_array/_46712_                  nor2_2          nor2_4          311.88, 990.08
u_whitening_array/_46732_                  xor2_1          xor2_2          298.54, 984.64
u_whitening_array/_46754_                  nor3_1          nor3_2          320.62, 995.52
u_whitening_array/_46767_                  a221oi_1        a221oi_2        324.30, 1022.72
u_whitening_array/_46768_                  o21ai_2         o21ai_4         331.66, 998.24
u_window_banks/_0963_                      nand2_1         nand2_2         462.76, 1017.28
wire3854 (on u_bank_v0 dout0[29])          new             clkbuf_1        160.54, 421.60
=========================================  ==============  ==============  ================

Legalisation moved 10 of the 12 cells, 176.1 um in all and 33.2 um at
most.

5.3 Routing
-----------

264 nets were rerouted, 37 on the changed cells (one of them new, with no
wire) and 227 of section 5.4, and incremental global routing rerouted 27
of them. Detailed
routing then counted these violations:

=========  ==========
Iteration  Violations
=========  ==========
0          968
1          195
2          158
3          69
4          32
5          12
6          0
=========  ==========

Detailed routing took 9 min 54 s and ended with no marker and 2,745,284 um
of wire (2,744,708 um after the main route). No rerouted net broke an
antenna rule, so no diode round ran. The whole block has 62 antenna nets,
one fewer than run1. The whole stage took 17 min 2 s at 3 threads, from
the net names to the written database, on a machine that was running other
jobs at the same time.

5.4 Stop in the First Iteration (DRT-1231)
------------------------------------------

The stage was started three times. The first two stopped in the first
routing iteration, on the pin that stopped run1's antenna stage:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ring_node/ratio_q\[219\]$_DFFE_PN0P_/RESET_B does not have access point

=================================================  ==================================================
Run                                                Result
=================================================  ==================================================
main route's arguments, the router's pin access    DRT-1231 at 80 to 90% of iteration 0, after 21 min
                                                   of pin access (29 min 35 s in all)
main route's access points (``-no_pin_access``)    DRT-1231 at the same point (10 min 46 s in all)
nets on worker edges rerouted as well              routed, 0 violations (17 min 2 s in all)
=================================================  ==================================================

The flop is far from every changed cell, and the stop came with and
without the router's own pin access, so neither the change nor the access
points cause it. The cause is the geometry of the pin on the first
iteration's worker grid. In that iteration the router sets up every
worker, 7 by 7 GCells of 6.9 um, from the wires already in the database.
A worker takes a pin into its nets when a wire of the net touches the pin
inside its box, and then keeps only the pin's access points that lie in
the box. RESET_B of ratio_q[219] has a met1 shape from 1010.625 to
1014.355 um, the access points of the main route lie at 1010.77, 1010.85
and 1014.21 um, and the wire of its net (net2105) ends at 1014.300 um,
exactly on the edge between workers 20 and 21 (21 x 48.3 um). The worker
beyond the edge therefore takes the pin and finds no access point in its
box. The main route did not meet this case, since its first iteration
started from no wires and, as the router's source reads, later iterations
set up only the workers that hold a violation.

The stage now also reroutes every net whose wire has a point exactly on a
worker edge of the first iteration, where a pin of the net crosses that
edge: 227 nets on run1 (18 pins at most, and one clock net,
clknet_3_1_0_u_whitening_array/pipeline_clk). The test looks only at wire
points on an edge. A wire that crosses an edge over such a pin without a
point on it could stop the router in the same way, and no run has shown
whether that case occurs. The step is now in flow/antenna_rounds.tcl, which
the diode rounds of the routing session and of the antenna stage use as
well, with a retry behind it for the case that it does not catch.

5.5 Result
----------

5_5_eco.odb was extracted again with scripts/extract.tcl at both corners
and read with the ss and ff libraries, the func SDC and the tree's
latencies, as the stage reads its input. The same reading of the input
gave the figures before.

=====================================  ====================  ====================
Figure (stage's timer, no derate)      Input (run1)          5_5_eco.odb
=====================================  ====================  ====================
Slew pins over 0.75 ns                 15 (worst 0.979 ns)   0
Capacitance pins over the limit        1 (0.032 pF)          0
u_bank_v0 dout0[29] load               0.032 pF              0.005 pF (wire3854)
Worst setup slack, ss                  +0.221 ns             +0.221 ns
Worst hold slack, ff                   +0.078 ns             +0.078 ns
Detailed-route violations              0                     0
=====================================  ====================  ====================

The worst setup endpoint is u_core_config/u_applied_gate GATE and the worst
hold endpoint u_ring_node/xfer_ratio[226] SCD, both unchanged. With the
sign-off's 0.083 ns of derate the setup slack would stay at about
+0.138 ns. Of the sign-off, only the electrical class has judged this
layout (section 5.7).

5.6 Capacitance of u_bank_v0 dout0[29]
--------------------------------------

The pin lies on the bank's top edge at (170.37, 410.57) um. In run1's
routed database its net (u_window_banks/v_data[61]) had two loads 120 um
to the west, a buffer and its diode, and 134.47 um of wire against a
half-perimeter of 132.62 um. The routing has no detour, and the load is far.
The capture cone itself lies where flow/macro_pins.tcl puts it, the nand3
at (167.57, 458.63) um and the capture flop at (172.83, 455.76) um. The
chain from the pin reads:

=========================  ======================  ====================
Cell                       Placed at (um)          Added by
=========================  ======================  ====================
wire3825 (buf_2)           50.86, 422.77           global-route repair
wire3824 (clkbuf_2)        85.25, 422.63           global-route repair
_1088_ (nand3_1)           167.57, 458.63          placement (cone)
capture_v[0][29] flop      172.83, 455.76          placement (cone)
=========================  ======================  ====================

The global route of run1's route stage was run again from the clock tree's
database, with the same result of its repair (1,204 slew and 5 capacitance
violations, 1,164 cells resized, 65 buffers). Its first route took the net
393.30 um long: from the pin's GCell west along the halo on met1 to
x = 6.9 um, beyond the bank's west edge, up one GCell on met2, back east to
x = 172.5 um and up to the nand3. It left the pin's GCell row, which
straddles the bank's top edge, only beyond the bank, where Closure of the
Base Revision, section 4.3 found two or three met4 tracks to a GCell over
the pins of the south banks. On that route the estimate was 64 fF,
repair_design buffered the net, and its two buffers landed on the detour,
so the detour became placement and the detailed route followed it. Four other dout0 pins were
over their limit at that point (u_bank_v1 dout0[27] and [29], u_bank_v0
dout0[28], u_coef_1 dout0[15]).

flow/macro_pins.tcl placed the cone as intended, so the proposal does not
change it. Two changes would keep this from recurring:

- flow/global_route.tcl: no met4 adjustment on the GCell row that straddles
  a bank's edge with port-0 pins, for u_bank_v0
  ``set_global_routing_region_adjustment {12.42 407.1 492.2 421.1} -layer
  met4 -adjustment 0``, so that a pin's net can leave the edge in its own
  GCell.
- flow/macro_pins_check.tcl: measure every cell on the chain from a read
  pin to its capture flop, not only the flop, against the 60 um capture
  limit. It would have named wire3825, about 120 um beyond the nearest row.

5.7 Final Stage and What Was Not Run
------------------------------------

``make final NUM_CORES=3`` (with the same ``-o``) read 5_5_eco.odb, renamed
no net and wrote the final database, netlist and GDS in 4 min 22 s. On
that final database ``signoff run signoff/wmp.toml --only electrical -j 3``
(its own output folder, 322 s) extracted afresh and found 0 pins over in
every item, both modes at ss, tt and ff. Its one failure was the pending
row for electrical, under which nothing failed any more, so the row was
taken out of signoff/pending. The same command then passed. The check read
the layout only and needed no other item.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 322 s
           fail pending/*: nothing fails under the pending row wmp:electrical: remove the row

   PASS  electrical   19 of 19 items passed, 323 s
   SIGNOFF PARTIAL wmp (not signed off): 1 passed; not run: lock, design, ...

The whole sign-off was not run on this layout, so slack, clocks, antenna,
DRC, LVS and the record stand as in Closure of the Base Revision, section
7, until it is. Not run either: the lag-2 revision, whose final stage now
also goes through this stage, and a trial of the case in section 5.4 where
a wire crosses a worker edge without a point on it. Hold stays at
+0.078 ns, under the flow's 0.10 ns margin, as in run1, because the stage
repairs hold only when it is negative. A first start of ``make eco``
without ``-o`` began to rebuild the clock tree and was stopped within a
minute. It removed the clock-tree results of the build's ORFS folder and
overwrote its log (4_1_cts.log). The results were copied back from the
build's 4_cts.odb and 4_cts.sdc.
