.. ============================================================================
.. closure8.rst  Eighth round of closure: repair on the final global route
.. ============================================================================

==================================
Closure of Both Revisions, Round 8
==================================

Round 7 (Closure of Both Revisions, Round 7, section 3) left the base
revision's first change round with 103 slew and capacitance pins on 36 nets
and -0.365 ns of setup, whose repair moved 57 cells by up to 81.6 um and
whose reroute did not converge (DR-62). This round traced those misses to
the global route, changed the global-route stage (878bceb) and started one
clean ``make signoff SIGNOFF_ARGS="--record --release"`` of that commit
(run9). run9's lag-2 change round then stopped on a pin at a worker edge of
the router's second iteration, which a changed check avoided in a trial
(127f6b8, try12), and its base main route took 3 h 28 min in the full rows
under the north banks, which a trial of routability-driven placement
(try13) relieved there but not as a whole.

1 The Detours Are the Global Route's
====================================

Round 7 measured the routed lengths of the 36 nets on run7's detailed
route (1.19 to 4.01 times their half-perimeter). Their guides in run7's
route.guide, summed by a scratch script as the long side less the short
side of each guide box, are as long as the routed wires: for example
u_whitening_array/_11259_ 365.7 um of guide for 360.5 um of wire (half
perimeter 90.0 um), u_window_banks/_0254_ 324.3 for 316.4 (93.0),
u_whitening_array/_12479_ 379.5 for 368.5 (115.2). The detailed router
followed the global route; the detours were already in it.

The global-route stage (the flow's global_route.tcl of the installed flow
scripts) estimates and repairs slew, capacitance and timing once, right
after its first route. Every later step reroutes only the nets that it
changed, one at a time against the usage of all the others: the
legalisation after design repair and after timing repair, and the five
passes of antenna repair (880, 88, 23, 22 and 4 diodes in run7's base
stage). In the congested logic those nets go round. Nothing estimated
them again before the detailed route.

2 try11: Repair on the Final Global Route
=========================================

try11 is a clone of the flow with a new hook after the stage's antenna
repair (POST_GLOBAL_ROUTE_TCL, flow/global_route_final.tcl, which ends with
the SRAM pin check as before), run from run7's tree databases of both
revisions in a copy of run7's build folder at 4 threads. The first global
route and the stage's own repairs repeated run7 exactly (1,189 and 1,334
slew pins found by design repair, 4,003,642 and 4,276,330 um).

The hook first estimates the final global route and counts the pins over
their limits, with no margin:

=============================================  ==========  ==========
Final global route of the stage (try11)        wmp         wmp_lag2
=============================================  ==========  ==========
slew and capacitance pins over the limit       73          1
setup, hold (global-route parasitics, ns)      +0.132,     +0.071,
                                               +0.100      +0.095
=============================================  ==========  ==========

The base revision's 73 pins include those of run7's change stage
(u_window_banks/_1301_/Y 1.420 ns, u_whitening_array/_43017_/X 1.295 ns,
against 0.75). So the misses that the change stage met were on the global
route's guides, and a repair at this point, while every cell may still
move, takes them before the detailed route.

2.1 Incremental passes (ba05524)
--------------------------------

The first version repaired that route (design repair, timing repair,
legalisation, incremental route, antenna check) in up to two passes:

==================================================  ==========  ==========
Incremental passes (try11, ba05524)                 wmp         wmp_lag2
==================================================  ==========  ==========
pass 1: pins over the limit after                   23          1
pass 1: setup after (ns)                            +0.148      +0.158
pass 2: pins over the limit after                   30          1
pass 2: setup after (ns)                            -0.309      +0.158
==================================================  ==========  ==========

In the base revision the nets that the pass changed were rerouted in the
same congested squares and went round again; new pins took the place of
the repaired ones (u_whitening_array/_44261_/Y at 1.639 ns after pass 1),
and the second pass lost 0.46 ns of setup. Incremental passes move the
detours rather than remove them. (The lag-2 stage of this version was
still in its second pass when the trial of section 2.2 was started in the
same folder; its end then removed the other run's temporary log, so that
the lag-2 trial of section 2.2 ended in an error of the flow's make after
its database was written. The figures of both are from their own logs.)

2.2 A new route of the whole block (878bceb)
--------------------------------------------

The version that run9 carries routes the whole block again after the
stage's antenna repair, so that the congested tracks are shared among all
nets in the router's negotiation, and repeats the stock stage's sequence
once on that route: design repair, legalisation and incremental route,
timing repair, legalisation and incremental route, antenna repair, then a
count and new guides (WMP_GRT_FINAL_PASSES = 1):

==================================================  ==========  ==========
New route and repair (try11, 878bceb)               wmp         wmp_lag2
==================================================  ==========  ==========
pins over the limit on the new route                46          3
design repair: slew pins found (25% margin)         130         120
design repair: cells resized, buffers inserted      110, 25     103, 18
timing repair: cells resized, hold buffers          3, 2        4, 9
antenna repair: diodes in passes 1 to 5             238, 28, 2  282, 18, 3, 1
pins over the limit at the end                      16          0
setup, hold at the end (ns)                         +0.153,     +0.153,
                                                    +0.097      +0.098
port skew clk_core at the stage's gate (ns)         0.225       n/r
SRAM pin drivers beyond the rows (um)               37.1        34.9
time of the hook                                    5 min 51 s  6 min 19 s
==================================================  ==========  ==========

The base revision's 16 pins lie on 7 nets of u_whitening_array whose
drivers (nand2_1, inv_1, nor2_1, xor2_2) stand at x 608 to 773 um, y 1,009
to 1,031 um, in the band under the north banks where round 7 measured 86 to
96% fill (Round 7, section 6.2); the worst is _32981_/Y at 1.283 ns. They
fall to the change stage, which in run7 began from 103.

3 run9
======

run9 is one ``make signoff SIGNOFF_ARGS="--record --release"`` of 878bceb
in a clean clone with an empty build folder, started at 21:04; nothing else
that needed more than one thread ran beside it until 01:13, apart from the
trials of section 2 (4 threads each, to 21:33) and a CI run of 5f8d50f at
the lowest priority. A first start of ba05524 (run8) at 20:39 was stopped
in its global-route stage at 21:04, once try11 had shown that version's
second pass; nothing of it was kept.

Up to the end of the global-route stage both revisions repeated try11's
figures of section 2.2 exactly (73 and 1 pins on the old final route, 16
and 0 at the end, setup +0.153 ns in both).

=================================================  ==================  ==================
Route stage (run9)                                 wmp (6 threads)     wmp_lag2 (9 threads)
=================================================  ==================  ==================
markers after iteration 0 (run7)                   60,770 (60,922)     70,117 (70,546)
main route: iterations, time                       43, 3 h 28 min      31, 2 h 5 min
main route in run7                                 31, 2 h 10 min      22, 2 h 21 min
nets over the antenna rule after the main route    50 (run7: 70)       62 (run7: 77)
diode rounds                                       started at 01:12    62, 4, 1, 0 nets;
                                                                       52 min
=================================================  ==================  ==================

The base revision's main route was at 1 marker from iteration 30 to 42:
a met1 short between u_whitening_array/partial_high[0][13] and
u_window_banks/_0119_ at x 642.78, y 1013.64 um, where the rows under the
north banks are full (section 5). Its stubborn-tile iterations took up to
11 min 27 s each; iteration 43 ended with no marker.

The lag-2 revision's first change round began with no slew or capacitance
pin over the limit and setup +0.089 ns (own timer), resized 16 cells for
setup (+0.212 ns after repair), moved 12 of them by legalisation and
rerouted 210 nets. The router's first iteration left 985 markers, and its
second stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_core_config/cfg_noise\[72\]$_DFF_PN0_/RESET_B does not have access point
   antenna: no access point at u_core_config/cfg_noise\[72\]$_DFF_PN0_/RESET_B, wires of net2469 taken out

The stage's retry (antenna_rounds.tcl) took the wires of net2469 out and ran
the router again in the same process. That route went from 1,472 markers to
472 in eight iterations and then stayed at 472 for the remaining 56, each of
them taking 0 to 3 s; its diode round then started from those markers. A
route after a router error in the same process thus does not recover: the
markers were not worked on. The lag-2 flow was stopped at 01:13, because the
round could not end without markers and its second round reroutes only
changed nets.

4 DRT-1231 on a Worker Edge of Iteration 1
==========================================

u_core_config/cfg_noise[72] (sdfrtp_1, x 797.18 um, y 544.00 um) was not
changed by the round, and no changed cell stands within 8 um of it. A
scratch script on run9's lag-2 5_4_antenna.odb shows that the wire of its
RESET_B net (net2469) ends at x = 807.300 um, inside the pin (x 803.625 to
807.355 um), and 807.300 um is 117 GCells of 6.9 um from the grid's origin.
The stage's check of wires ending on a worker edge (antenna_rounds.tcl,
from run1's case in Closure of the Base Revision) tested only multiples of 7
GCells, the workers of the router's iteration 0 (run1's case,
u_ring_node/ratio_q[219], lay at 147 GCells = 7 x 21). The router shifts
its worker grid from one iteration to the next; 117 = 7 x 17 - 2 lies on
the grid shifted by -2 GCells, and the router stopped in iteration 1. The
check now also counts the shift of -5 GCells, the third offset of the
router's iteration schedule, which no case here has shown yet.

127f6b8 makes the check count a point on an edge of any of the three worker
grids. On the same database it takes out 629 nets, net2469 among them
(scratch run of the procedure).

5 The Band Under the North Banks
================================

The 7 nets left over the slew limit after the global-route stage (section
2.2) and the base revision's last marker of the main route (section 3) lie
in the same place: the rows at x 600 to 800 um just below the north banks'
pin edge (y 1,044.10 um). A scratch count on run9's base 5_1_grt.odb gives,
in the strip x 600 to 800 um, y 983.6 to 1,044.1 um, 8,565 um2 of cells
(taps left out) on the strip's 10,000 um2 of rows, which end at y 1,033.6
um: 86%. Of that, 4,487 um2 are u_whitening_array logic, 1,843 um2 its
registers, 1,295 um2 u_window_banks cells (registers, repair buffers, SRAM
pin buffers) and 745 um2 clock, hold and antenna cells. Around the short at x 642.78, y 1,013.64 um the cells of three
rows (y 1,006.40 to 1,020.00 um, x 635 to 653 um) abut with no free site
between them. Round 7, section 6.2 measured 86 to 96% fill in the 50 um
squares of this band on run7's tree database.

This is where the whitening array's logic meets the window banks' read
data, and the flow gives it no more room than the rest of the band. Room
there (a lower local density for the placer, or fewer cells) is the next
step at the cause; it was not tried in this round.

try12 repeated run9's lag-2 first change round with the new check: a copy
of run9's lag-2 build folder up to the antenna stage, the round's own
extraction from run9 reused, eco.tcl of 127f6b8 run alone at 9 threads
(01:13 to 01:51, beside run9's base route stage at 6 threads). The repair
was the same as run9's (16 cells resized, setup +0.212 ns, 12 moved by
legalisation); the check added 628 nets with a wire end on a worker edge
inside a pin, so that 680 nets were rerouted.

==================================================  ==============================
Lag-2 change round 1 (try12, 127f6b8)               figure
==================================================  ==============================
markers after route iterations 0 to 7               1,597, 465, 368, 97, 5, 1, 1, 0
DRT-1231                                            none
diode round 1: nets over the rule, markers          3; 972, 201, 111, 57, 40, 40,
                                                    0
diode round 2: nets over the rule, markers          1; 724, 49, 25, 4, 4, 0
nets over the antenna rule at the end               0
==================================================  ==============================

Each of the diode rounds took out 552 and 548 worker-edge nets with the new
check (run9's route stage, old check: 158 to 219), which adds work to every
reroute. The second change round, the final stage and the sign-off were not
run on this database.

6 Run Time and What Was Not Run
===============================

run9 reached the end of its global-route stages 38 minutes after its start
(21:04 to 21:42), against 50 in run7. The base revision's main route then
took 3 h 28 min, its longest so far, and its diode rounds started at 01:12;
so this revision's flow could not end, with its change rounds, final stage
and sign-off, in time for this record. The lag-2 flow was stopped at 01:13
(section 3). The base flow was left running; its later figures are not in
this record. At 03:00 its first diode round (50 nets) was in iteration 20 of
its reroute, at 124 markers, after about 1 h 48 min (run7's first base round:
30 min 43 s).

Not run in this round: the final stage and the sign-off of either
revision, ``make handoff``, the release runs, the scan-shift and four-state
simulations, and a full run of 127f6b8. runs/signoff.csv was not renewed,
because no ``--record`` run ended. CI (.ci/run in a clean clone of 5f8d50f
with an empty HOME, at the lowest scheduling priority beside run9) passed,
and so did .ci/run on a clean clone of 4f43ac8 (the flow of 127f6b8 with
these records) in 565 s, beside run9's base route at 6 threads.

7 try13: Routability-Driven Placement (DR-64)
=============================================

try13 is a clone of 748798f run from run9's base floorplan database (a
copy of its build folder up to the floorplan) through placement, the tree
and global route at 8 threads, with routability-driven global placement
on the make command line only (GPL_ROUTABILITY_DRIVEN = 1,
GLOBAL_PLACEMENT_ARGS = -routability_max_density 0.72); the committed
configuration is unchanged. The placer inflated cells in its congested
GCells by 12.44% in all and kept the target density of its least congested
round (0.7013, routing-congestion figure 1.2756), since the next round
would have exceeded 0.72.

===================================================  ===============  ===============
Base revision, global-route stage                    run9             try13
===================================================  ===============  ===============
placement repair: slew pins found, buffers inserted  4,557, 2,426     4,621, 2,545
first global route: wire length, usage               4,003,642 um,    4,081,315 um,
                                                     38.78%           39.68%
pins over the limit on the stage's final route       73               0
pins over the limit after the new route and repair   16 (7 nets)      6 (3 nets)
worst slew at the end (ns, limit 0.75)               1.283            0.888
setup, hold at the end (own timer, ns)               +0.153, +0.097   +0.138, +0.102
port skew clk_core at the stage's gate (ns)          0.225            0.264
fill, squares x 662, 712, 762 um, y 983.6 um         93.7, 95.1,      44.8, 76.5,
                                                     88.4%            91.9%
50 um squares at 80% / 85% / 90% fill or more        28 / 11 / 6      44 / 26 / 9
main route markers after iterations 0 and 1          60,770, 41,674   59,505, 42,053
===================================================  ===============  ===============

Fill figures are from ``make band_report`` on each run's 5_1_grt.odb. The
band under the north banks is relieved at x 662 to 762 um, but other
squares fill up (x 462 to 512 um, y 663 to 713 um reach 95 to 96%), and the
main route's first iterations have as many markers as run9's, most of them
met1 shorts and spacing all over the logic. The leftover slew pins fall
from 16 to 6 and lie elsewhere (u_coef_tables, u_lag_array). Whether the
main route's tail becomes shorter was not measured: the trial route was
stopped in its iteration 2. This trial does not yet settle DR-64.
