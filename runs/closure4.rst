.. ============================================================================
.. closure4.rst  Fourth round of closure, one run of both revisions
.. ============================================================================

==================================
Closure of Both Revisions, Round 4
==================================

The third round (Closure of Both Revisions, Round 3) found why detailed
routing stalled, opened the north channel to the placer, and left the lag-2
revision's global-route stage failing its own SRAM pin check. This round
fixes that check's failure, judges the fix on the trial's tree database,
and runs ``make signoff SIGNOFF_ARGS=--record`` once for both revisions from
a clean clone.

1 SRAM Input Nets at Global Route
=================================

The lag-2 trial of round 3 (section 5) failed its global-route stage
because design repair put a buffer on the pin net of u_bank_v0 din0[5]
(the check read its driver 75.2 um beyond the rows). The guides of that net in the failed stage's database
show the detour that repair answered:

.. code-block:: text

   net u_window_banks/u_bank_v0/net4273, pin din0[5], pin box (355.82, 410.04) to (356.20, 411.10)
     guide met3 (351.9, 407.1) to (358.8, 414.0)     the pin's GCell, with met4
     guide met3 (351.9, 407.1) to (496.8, 414.0)     east along the edge row
     guide met2 (489.9, 407.1) to (496.8, 441.6)     up at the bank's east end
     guide met1 (414.0, 434.7) to (496.8, 441.6)     west to wire4274

The edge row of GCells (y 407.1 to 414.0 um) lies 4.0 um inside the bank,
whose top edge is at 411.1 um, so the router counts few vertical tracks
into it above the bank; the net enters the row only beyond the bank's east
end. This is the case of DR-37 (u_bank_v0 dout0[29] in run1).

Fix (dd2a31f, flow/global_route.tcl): the nets from the pin buffers to the
SRAM inputs (234 on each revision) are do-not-touch while the stage's
design and timing repair run, and released before its antenna repair. The
flow's two repair procedures are wrapped for that; nothing else in the stage
changes. A slew or capacitance miss left on such a net falls to the change
stage on the routed database.

Trial xg: the same tree database as the round-3 lag-2 trial (xe, commit
41799a5 plus this change), global-route stage only, seven threads.

.. code-block:: text

   global_route: do-not-touch 1 on 234 SRAM input nets
   [INFO RSZ-0034] Found 1345 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   global_route: do-not-touch 0 on 234 SRAM input nets
   ...
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO ANT-0002] Found 0 net violations.
   macro_pins_check: 234 SRAM inputs, driver at most 29.8 um beyond the nearest row; 176 capture flops, at most 45.7 um
   port_skew clk_core: 582 port registers, arrival 3.598 to 4.037 ns, mean of 5896 sinks 3.755; worst 0.281 (...), 0 over 0.400 (global route parasitics)
   port_skew PASS: every port register within the limit of its clock's mean

=====================================  =============  =============
Figure                                 trial xe       trial xg
=====================================  =============  =============
setup after global-route repair, ss    +0.143 ns      +0.143 ns
hold after global-route repair, ff     +0.101 ns      +0.101 ns
global-route overflow                  0              0
SRAM pin drivers, farthest             75.2 um        29.8 um
antenna nets after the diode repair    0              0
port skew at global route              n/r            0.281 ns
global route stage                     20 min 57 s    19 min 21 s
=====================================  =============  =============

The capacitance miss is not repaired by this stage any more: the net of
din0[5] keeps its detour in xg's guides (from macro_pin_buffer_155537 at
(365.24, 435.20) east on met1 to x 496.8 um, down met2, and back west along
the edge row), driven by the pin buffer (buf_2). Whether the routed net
misses a limit is read in section 2. The routing grid is unchanged: moving
the GCell boundaries (global_route -grid_origin) so that the bank edges lie
just above one is the fix at the cause, and has not been run.

2 Run4: Placement to Detailed Route
===================================

run4 is one ``make signoff SIGNOFF_ARGS=--record`` of commit dd2a31f in a
clean clone from an empty build folder, both revisions side by side at
seven threads each, started at 16:47. Synthesis to global route took 36
minutes (base) and 38 minutes (lag-2). The placements and global routes
repeat those of the trials (section 1 and Closure of Both Revisions,
Round 3, section 5): uniform density 0.63 and 0.68; setup after the
global-route repair +0.111 and +0.143 ns; port skew at global route 0.261
and 0.281 ns; SRAM pin drivers within 35.3 and 29.8 um; overflow 0.

Both detailed routes converged, each in one run, with the router's counts
below (seven threads; times of the main route after pin access):

=========  =====================  =====================  ======================
Iteration  base (run4)            lag-2 (run4)           base (run3, stalled)
=========  =====================  =====================  ======================
0          59,506                 66,288                 62,355
3          9,267                  12,796                 12,801
5          715                    1,647                  2,629
8          146                    261                    n/r
11         7                      101                    694
13         0                      45                     n/r
18         -                      0                      n/r
time       1 h 28 min             1 h 57 min             stopped at iter. 11
=========  =====================  =====================  ======================

The diode rounds in the same session (flow/detail_route.tcl) then took the
antenna nets from 60 to 4 to 0 (base, 85 and 4 diodes) and from 62 to 4 to
0 (lag-2, 85 and 5 diodes); each round reroutes in 9 to 10 iterations. The
route stage took 2 h 32 min (base) and 2 h 51 min (lag-2) in all. The
issue's aim of at most 10 antenna nets after the main route is not met
(60 and 62): the rounds close them, at about 30 minutes each.

The base revision's antenna stage then stopped on its placement check:

.. code-block:: text

   antenna: 0 diode rounds on the routed database
   [INFO DPL-0001] Placed 111755 filler instances.
   [WARNING DPL-0011] Padding check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.
   Error: antenna.tcl, 19 DPL-0033

A placement check of 5_route.odb with the flow's padding named the tie cell
u_coef_tables/u_coef_0/u_macro_13 (conb_1, x 1,526.74 to 1,528.12 um, row
y 1,030.88 um), and the cell abutting its right edge is ANTENNA_1156, a
diode of the route stage's first round. The route stage does not read
flow/padding.tcl, so its repair_antennas places diodes without the site
that padding keeps free beside each conb_1 (npc.2). The lag-2 revision's
diodes happened to miss every tie cell.

Fix (b5d726d, flow/tie_padding.tcl, read by the antenna stage): after fill
is removed, every cell within a site of a conb_1 in the same row is
legalised alone, all other cells locked; the nets of the moved cells and
the nets with a wire end on a worker edge are rerouted incrementally with
the main route's access points, and the placement check follows as before.
The procedure's own search found the same single cell as the placer's
check before it was committed. Making the route stage read padding.tcl is
the fix at the cause; it reruns the route stage of both revisions and is
left for the next clean run (DR-52).

run4's flows were stopped at 20:25 (base failed, lag-2 in its change
stage), the clone was advanced to b5d726d, and ``make signoff
SIGNOFF_ARGS=--record`` was started again in the same build folder. The
flow's stamps are content hashes, so the stages whose inputs did not change
(synthesis to detailed route of both revisions) were kept, and the antenna
stage and everything after it ran again. The base revision's antenna stage
then moved ANTENNA_1156 to (1,537.32, 1,028.16) um, rerouted 161 nets (1
moved, 160 on worker edges; 351, 21, 5 and 0 markers) and passed its
placement check, with 0 antenna nets.

3 Run4: Change Stage
====================

The change stage (flow/eco.tcl) reads the sign-off's extraction of the
routed database at the slow and fast corners. Its figures in run4:

.. code-block:: text

   base   eco: before, 2 slew and capacitance pins over the limit
   base   eco: before, setup 0.470 ns, hold 0.055 ns
   base   eco: 9 cells resized, 1 cells inserted
   base   eco: repaired, 0 slew and capacitance pins over the limit
   lag-2  eco: before, 6 slew and capacitance pins over the limit
   lag-2  eco: before, setup -0.091 ns, hold 0.084 ns
   lag-2  eco: 18 cells resized, 4 cells inserted
   lag-2  eco: repaired, 0 slew and capacitance pins over the limit
   lag-2  eco: repaired, setup 0.249 ns, hold 0.084 ns

The lag-2 revision's setup, +0.143 ns after the global-route repair, read
-0.091 ns on the extracted route; the stage's setup repair (below its 0.10
ns margin) took it to +0.249 ns with 18 resized and 4 new cells. The
stage then stopped before routing the change:

.. code-block:: text

   Error: eco.tcl, 156 no unchanged cell shares the access points of input249 (sky130_fd_sc_hd__dlymetal6s2s_1 MX 460 0)

A changed cell takes the access points of an unchanged cell of the same
master, orientation and track offsets, so that the router can skip its own
pin access; no unchanged dlymetal6s2s_1 stood mirrored at that offset. Fix
(781367a, flow/tie_padding.tcl): such a cell no longer stops the stage; the
change is then routed with the router's own pin access and the retries on
DRT-1231 that the diode rounds use. Where every changed cell has a twin,
the route is as before. The flows were stopped at 20:33 and started again
in the same build folder at 781367a; the antenna stages (whose script
changed) and everything after them ran again for both revisions.

4 Run4: Open Supply Pins of the Port Taps
=========================================

The base revision's whole sign-off (at 781367a) failed one item of its grid
check:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 132 s
           fail pins: 12 supply pins are on no net of their kind (global_connect ties cells that were added late): port_tap_0/VGND, port_tap_0/VNB, port_tap_0/VPB, ...

The three cells are the clock taps that the port balance gave the late port
registers (flow/port_balance.tcl, DR-43). The tree stage marks each tap
do-not-touch and calls global_connect afterwards, and global_connect passes
over do-not-touch instances:

.. code-block:: text

   [WARNING ODB-0383] port_tap_2 is marked do not touch and will be skipped in global connections.
   Error: supply: 12 supply pins are open, such as port_tap_0/VGND port_tap_0/VNB port_tap_0/VPB

(flow/supply.tcl read on the base revision's change-stage database, which
also shows that check failing on a bad input.) The tree database already
had the pins open; no stage after placement checked them.

Fix (5feacca, flow/supply_final.tcl, in the final stage after names.tcl):
do-not-touch cells with an open supply pin are released for one
global_connect and marked again, and supply.tcl then fails the stage if any
supply pin is still open. On the base change-stage database it connected
port_tap_0 to port_tap_2 and supply.tcl passed. The fix at the cause,
global_connect in port_balance.tcl ahead of the do-not-touch mark, would
rerun the tree stage and everything after it of both revisions; it is left
for the next clean run (DR-53).

5 Run4: Slew After the Change Round
===================================

With the supply pins connected (section 4), the whole sign-off of both
revisions (at 73e4735, same build) passed every class that had ended when
it was stopped at 22:11 (lock, design, size, bench, coverage, structure,
grid, antenna, macros, crossings, placement, equiv, parasitics, slack,
corners), except electrical:

.. code-block:: text

   wmp       FAIL  electrical   17 of 19 items passed, 516 s
             fail slew/func/ss_100C_1v60: 2 pins over; worst u_ring_node/_3701_/Y 0.9356 ns (at most 0.75), u_ring_node/_3705_/B 0.9356 ns (at most 0.75)
   wmp_lag2  FAIL  electrical   17 of 19 items passed, 546 s
             fail slew/func/ss_100C_1v60: 3 pins over; worst u_lag_array/_52063_/B 0.8154 ns (at most 0.75), u_lag_array/_79397_/D 0.8154 ns (at most 0.75)

Both are nets that the change stage had touched. In the base revision it
upsized u_ring_node/_3705_ (nand4_1 to nand4_2) and rerouted its input net
u_ring_node/_1609_, driven by _3701_ (o31ai_1); in the lag-2 revision
u_lag_array/_79397_ was one of its changed cells. The stage judges its
repair on the extraction made before it, so the larger pin and the new
wire of the rerouted net were not read again (its own count after repair
was 0 on both revisions).

Fix (4bfb6cb, kept in a970a3f): a second change round (5_6_eco2) extracts
the first round's database again and repairs what the first left; the
final stage reads it. A trial of the second round alone on the base
revision's first-round database (trial e2, four threads, 13 minutes with
extraction):

.. code-block:: text

   eco: before, 2 slew and capacitance pins over the limit
   eco: before, setup 0.471 ns, hold 0.055 ns
   eco: resized u_ring_node/_3701_ sky130_fd_sc_hd__o31ai_1 -> sky130_fd_sc_hd__o31ai_2
   eco: 1 cells resized, 0 cells inserted
   eco: repaired, 0 slew and capacitance pins over the limit
   eco: 0 nets break an antenna rule after 0 rounds

The second round's count before repair matches the sign-off's (2 pins).
The fixes at the cause of DR-52 and DR-53 (the tree stage connecting the
taps before its do-not-touch mark, the route stage reading the padding)
were committed in 4bfb6cb and taken out again in a970a3f, since each reruns
every stage from the tree of both revisions; the antenna and final stages'
repairs stand in for them. run4 was then continued at a970a3f in the same
build folder from the second change round.

6 Run4: Sign-off of Both Revisions
==================================

run4 went on at a970a3f from the second change round (22:11). The second
round resized one cell on each revision (base u_ring_node/_3701_ to
o31ai_2; lag-2 u_lag_array/_52062_ to a21oi_2, with the lag-2 setup read
at +0.046 ns before and +0.109 ns after it, no OCV) and rerouted it. The
final stage connected the port taps' supply pins. Both whole sign-offs
then ran from 22:28 with ``--record``:

.. code-block:: text

   SIGNOFF PASS wmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL wmp_lag2 (not signed off): 28 passed; failed: rtl, clocks; not applicable: rebuilt, levels, faults, record

=====================================  ==================  ==================
Figure (sign-off report of run4)       wmp                 wmp_lag2
=====================================  ==================  ==================
setup slack, worst corner and mode     +0.402 ns           +0.298 ns
hold slack, worst corner and mode      +0.079 ns           +0.079 ns
port skew, clk_core, ss_100C_1v60      0.294 ns            0.299 ns
static IR drop, worst rail             0.142% (2.56 mV)    0.149% (2.68 mV)
total power, workload                  66.5 mW             69.5 mW
standard-cell area                     667,282 um2         723,130 um2
placed cells                           101,663             110,685
wire length                            2,781 mm            2,948 mm
mutants caught                         29 of 30, 17 of 20  29 of 30, 18 of 20
lines and branches covered             100%, 100%          100%, 100%
=====================================  ==================  ==================

Every project check on the final databases passed for both revisions:
floorplan_check and lag2_floorplan_check (all checks passed), clock_slew
(worst 0.579 ns base and 0.603 ns lag-2, at clk_core_root/A, ss, against
0.75), scan_shift (SCAN SHIFT PASS; 8 chains of 765 to 1,116 flops base,
842 to 1,116 lag-2; 809 s and 777 s of simulation) and four_state (FOUR
STATE PASS). ``make signoff`` ended with "a flow or a check failed", from
the lag-2 revision's sign-off verdict alone. The worst setup and hold paths of
the base revision are in Run4 Base Revision Paths (runs/, an excerpt of the
sign-off's timing reports). runs/signoff.csv holds both revisions' recorded
figures. runs/routed_layout.png and runs/routed_layout_lag2.png are the
final layouts.

The lag-2 revision failed two classes:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 587 s
           fail slew/func/tt_025C_1v80: 169.88 ps (at most 150), u_window_banks/capture_h[0][63]$_DFFE_PP_/CLK; 10 of 7012 pins over
   FAIL  rtl          4 of 6 items passed, 1242 s
           fail registers: 163 of 7015 registers' next states differ from the RTL: u_snr_estimator.threshold[1][0], ... and 158 more
           error macros: 8 of 342 macro inputs are undecided, with differences elsewhere: u_coef_tables.u_coef_1.u_macro/addr0[3], ...
           note: 120 registers of the final netlist have no partner: u_snr_estimator.threshold[0][100], ... and 115 more

The clock-pin slew at tt is on capture flops that placement puts beside
the SRAM read pins (macro_pins.tcl); the base revision passes the same item.
A session on the lag-2 final database found the flop's leaf net,
clknet_leaf_42_clk_core_root_regs, driven by a clkbuf_16 at x 1,332.6 um,
with its 10 sinks spread over x 864.8 to 1,427.4 um and y 1,006.4 to
1,044.1 um, along the north banks' read pins. The tree is built with
``-sink_clustering_enable -repair_clock_nets`` (CTS_ARGS) and no limit on a
cluster's diameter.
The rtl class compares the RTL with the final netlist. Its list of points
not proved for the lag-2 revision (build/signoff/wmp_lag2/rtl/points.txt)
holds 120 registers of u_snr_estimator.threshold[1] to [3] that differ, 40
of threshold[0] and 3 of bin_flags unmatched, 120 netlist registers
threshold[0][100] and up with no partner, and besides them 10 undecided
registers (u_lag_array.partial_high and partial_low, u_snr_estimator.power)
and 8 undecided SRAM address inputs; the base revision's list is empty.
The estimator's RTL is the same file in both revisions, and both final
netlists name the threshold registers alike (threshold[0][0] to [0][159]
and so on, counted in 6_final.v of each). The lag-2 revision's bench,
gate-level simulation and equiv classes passed. The cause has not been
found; both failures are open (DR-54, DR-55), and the lag-2 revision is
not signed off.

run4 is not one clean-checkout run of one commit: its flows were continued
in the same build folder at b5d726d, 781367a, 73e4735 and a970a3f after each
fix, with the content-hashed stamps keeping the stages whose inputs did not
change.
