.. ============================================================================
.. closure7.rst  Seventh round of closure, one clean run of both revisions
.. ============================================================================

==================================
Closure of Both Revisions, Round 7
==================================

Round 6 (Closure of Both Revisions, Round 6) kept the router's pin access for
the diode rounds of the route stage (DR-59) and estimated a clean run of both
revisions at about 6 h 20 min. This round started one ``make signoff
SIGNOFF_ARGS="--record --release"`` of commit b07716f in a clean clone with
an empty build folder (run7) and ran nothing else that needed more than one
thread beside it. The release bars were applied in the same run, so that its
verdicts are also the release verdicts (``signoff help project``: nothing may
be open, and this configuration has no fault, extra bench or rebuilt view
that a release would add). b07716f differs from the flow of 76b4312, the
last change to the flow, in the proofs of tb/formal only, which no stage
reads.

1 run7
======

run7 was started at 14:06 and ran the base flow at 6 threads and the lag-2
flow at 9, side by side, as ``make signoff`` does. A first start of
01979dc with ``--record`` alone at 14:00 was stopped after six minutes, in
synthesis, to add the release bars; nothing of it was kept.

Up to global route both flows repeated run6 (1a989f8) exactly: the same
placer figures, the same global-route usage (38.78% and 41.05%), port skew
(0.213 and 0.212 ns on clk_core), SRAM pin drivers (37.1 and 34.9 um) and
main-route markers after iteration 0 (60,922 and 70,546). The scripts of
section 6 print the same lines on run6's and run7's placement and
global-route databases. Round 6, section 2 lists those stages' figures.

2 Route and Antenna Stages
==========================

Both main routes converged to no marker: the base revision after 31
iterations, the lag-2 revision after 22. The first four iterations took
about 17 to 20 minutes each (base) and 16 (lag-2), most of the markers
being met1 shorts and spacing (DR-60), and the tail was short.

===============================================  ==================  ==================
Route stage (run7)                               wmp                 wmp_lag2
===============================================  ==================  ==================
pin access, once (6 and 9 threads)               9 min 34 s          7 min 26 s
main route                                       2 h 9 min 52 s      2 h 21 min 1 s
markers after iterations 0, 1, 2, 3              60,922, 41,540,     70,546, 49,762,
                                                 39,050, 11,096      47,876, 15,482
nets over the antenna rule after it              70                  77
round 1 (diodes, route)                          98, 30 min 43 s     101, 26 min 15 s
round 2                                          3, 24 min 35 s      9, 6 min 42 s
round 3                                          1, 3 min 38 s       1, 2 min 38 s
nets over the rule after the rounds              0                   0
whole stage                                      3 h 23 min 52 s     3 h 9 min 24 s
===============================================  ==================  ==================

Every round reused the router's pin access of the session (``antenna: the
router's pin access of this session is used``, DR-59), and none ran a second
pin access. The base revision's round 2 routed 3 diodes in 24 minutes
because it also reroutes the nets whose wires end on a worker edge inside a
pin (182 nets). Its markers after each iteration were 684, 198, 124, 86,
85, 85, 15, 15 and 0. The antenna stage then found nothing to repair
in either revision (``antenna: 0 diode rounds on the routed database``,
``Found 0 net violations``). The aim of DR-56, at most 10 nets after the
main route, was missed again (70 and 77), but the rounds closed them within
the stage.

3 Change Rounds
===============

The change stage (flow/eco.tcl, two rounds) repairs slew, capacitance and
setup on the routed database with the sign-off's extraction. Its figures in
run7 are listed below (own timer, before and after repair, before the
reroute).

=================================================  ==================  ==================
Change rounds (run7)                               wmp                 wmp_lag2
=================================================  ==================  ==================
round 1: slew and capacitance pins before          103                 4
round 1: setup before, after repair (ns)           -0.365, +0.229      -0.023, +0.110
round 1: cells resized, inserted                   64, 2               31, 0
round 1: pins over the limit after repair          23                  0
round 1: changed cells moved by legalisation       57 (at most         23
                                                   81.6 um)
round 1: nets rerouted                             344                 248
round 1: markers after route iterations 0 to 3     11,656, 10,844,     1,251, 553,
                                                   11,023, 10,395      429, 219 (0 after
                                                                       iteration 7)
round 2: setup before, after repair (ns)           not reached         -0.031, +0.162
round 2: result                                    not reached         stopped, DRT-0218
=================================================  ==================  ==================

The lag-2 revision's first round routed to no marker and took its 5 new
antenna nets to 0 with one diode round. Its second round extracted that
result again, read setup at -0.031 ns, resized 5 cells and stopped in the
router's guide processing:

.. code-block:: text

   [WARNING DRT-0215] Pin u_input_framer/_0623_/Y not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net window_latch
   Error: eco.tcl, 169 DRT-0218

The round had resized u_input_framer/_0623_ from inv_12 to inv_16 in place
(the first round had taken it from inv_8 to inv_12) and given it the
access-point class of an unchanged inv_16 on the same track offsets, so that
the router could skip its own pin access (tie_padding.tcl). Incremental
global routing rerouted 7 nets of degree 2 and 3 and kept the route of
window_latch (9 pins), whose only pin guide at the driver covers the GCell
at x 731.4 to 738.3 um, y 703.8 to 710.7 um. The Y pin of the inv_16 spans
x 736.6 to 742.8 um, and that of the inv_12 spanned 736.1 to 741.9 um, so
both cross into the next GCell. So the lag-2 flow of run7 ended in its
second change round, and ``make signoff`` could not end in a sign-off of
that revision.

The base revision's first round started from a database with far more to
repair than in run4 (103 pins and -0.365 ns against 2 pins and +0.470 ns).
The worst pins were u_window_banks/_1301_/Y (1.797 ns against 0.75) and
u_whitening_array/_43017_/X (1.730 ns). The 103 pins lie on 36 nets. Their
routed lengths (dbWire lengths, read with a scratch script on
5_2_route_main.odb and 5_4_antenna.odb) show that the main route had
already taken 31 of them to 1.5 times their half-perimeter or more (1.19 to
4.01, mean 2.4; u_whitening_array/_11259_ 360.5 um for 90.0 um), and that
the diode rounds, which rerouted 220, 182 and 179 nets, changed them by
-4% to +3% only. The slew misses are detours of the main route in the
congested logic (DR-60), not of the diode rounds. A trial of the same round
with the legalisation held to 15 um and two rows (try10,
``detailed_placement -max_displacement {15 6}``) stopped at once:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 21 instances:
   [INFO DPL-0035]  u_whitening_array/_43121_
   [INFO DPL-0035]  u_whitening_array/_43017_
   [INFO DPL-0035]  u_window_banks/_1301_
   [ERROR DPL-0036] Detailed placement failed.

So 21 of the 66 changed cells find no room within 15 um, and the long moves
are forced by the fill of that logic, not chosen by the legaliser.

``make band_report`` on run7's base 4_cts.odb shows where that fill comes
from. The squares that reach 94 to 97% at global route were at 77 to 93%
after placement and gained almost all of the difference in the clock-tree
stage (mean growth over the core 2.7 points). In the square at x 462.42,
y 713.60 um, for example, the fill went from 77.0% (3_place) to 94.1%
(4_cts) and 93.9% (5_1_grt); a scratch count of its cells gave 19 clock
buffers (316 um2) and 18 hold buffers (162 um2) added by the tree stage, on
2,500 um2 of rows. The round's repair moved 57 cells by up to 81.6 um in the densest part of the
logic, and its reroute of 344 nets stayed at 10,000 to 11,700 markers for
its first four iterations (about 10 minutes each), where run4's first round
went from 509 to 0 in four.

4 Change Round Trials (DR-61)
=============================

The lag-2 revision's second round was repeated on copies of run7's folder,
from the same first-round database and extraction, with the eco step alone
(8 and 6 threads, while run7's base flow still ran).

==========  ============================================  ===================================================
Trial       Change to the round                           Result
==========  ============================================  ===================================================
try8        pin guides added on li1 and met1 over every   8 guides added, then the same DRT-0215 and DRT-0218
            GCell of the changed cells' pins              on window_latch
try8b       as try8, and the router's own pin access      pin access 6 min 21 s; route 236, 28, 18, 5, 5 and
            for the changed cells                         0 markers; 0 antenna nets; setup +0.162 ns after
                                                          repair
try9        the router's own pin access alone, as in      pin access 8 min 33 s at 6 threads; route 240, 28,
            the committed change                          18, 5, 5 and 0 markers; 0 antenna nets
==========  ============================================  ===================================================

So the stop comes from the access-point class that the resized cell took
from its twin, not from the guides. The change rounds now let the router run
its own pin access for the changed cells (flow/eco.tcl), at a cost of about
seven minutes a round; the guide change of try8 was not kept. The twin
classes stay in use for cells that the antenna stage only moves off the tie
cells' padding, whose master does not change. No full run has used the new
change rounds yet.

try8b's database was taken through the final stage (names, supply pins,
finishing and GDS, run by hand with the flow's commands) and through
``signoff run signoff/wmp_lag2.toml --only
rtl,clocks,slack,electrical,antenna,routing``. All six classes passed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 113 s
   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        45 of 45 items passed, 148 s
   PASS  rtl          7 of 7 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 283 s
   PASS  routing      6 of 6 items passed, 333 s
   figures: wire_length_um=3.0123e+06 period_ns=11.904 setup_slack_ns=0.27063 hold_slack_ns=0.060971
   SIGNOFF PARTIAL wmp_lag2 (not signed off): 6 passed; not run: ...

The whole ``signoff run signoff/wmp_lag2.toml`` (12 jobs) then ran on the
same build, with run4's base final database in place of the base revision's
for the frozen class (outline, pins and met5 grid are those of run4's base
revision). Every design class passed; only the record class failed, because
runs/signoff.csv holds run4's figures and this run was not a ``--record``
run:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1592 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       18 of 20 items passed, 0 s
   SIGNOFF FAIL wmp_lag2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

   record: wire_length_um 3.0123e+06, recorded as 2.9483e+06 (within 5.9e+04)
   record: excepted_endpoints 1988, recorded as 1992 (within 0.02)

===========================================  =====================
Figure (try8b lag-2, whole sign-off)         Value
===========================================  =====================
setup slack, worst corner (func, ss)         +0.271 ns
hold slack, worst corner (func, ff)          +0.061 ns
port skew, clk_core                          0.229 ns
power, workload, tt_025C_1v80                69.6 mW
static IR drop                               0.155% (2.79 mV)
DRC, LVS, antenna                            clean
mutants (all, control)                       29 of 30, 18 of 20
===========================================  =====================

These are the first lag-2 sign-off results since run4 in which the rtl and
clocks classes pass, so the fixes of DR-54 (no pin swaps, register arrays
kept per RTL entry) and DR-55 (long clock leaf nets split) hold on a routed
lag-2 database. The database is a trial: it mixes run7's stages with a
change round run by hand, and its rtl class rests in part on 20,000 random
cycles for 32 of 21,514 compare points (the check's own note).

5 Run Time and What Was Not Run
===============================

run7 was stopped at 19:22 by its own process group, after 5 h 16 min: the
lag-2 flow had ended in DRT-0218 and the base revision's first change round
was not converging. To the end of the antenna stage it took 4 h 15 min
(base) and 4 h 2 min (lag-2), as Round 6, section 4 estimated. The main
routes' first iterations took 16 to 20 minutes with nothing else on the
machine, against 22 to 27 in run6, but the base revision's diode rounds
took 59 minutes. The lag-2 revision's first change round took 36 minutes.

Not run in this round: the final stage and the sign-off of either
revision, ``make handoff``, the release runs, the scan-shift and four-state
simulations, and CI on the new commits. runs/signoff.csv was not renewed,
because no ``--record`` run ended.

6 Floorplan Figures
===================

The review of the changed floorplan (WMP Design Review Record, section 10)
asked for figures that no stage reports: fill in 50 um squares, global-route
demand in the band below the north banks and at the mouth of the north
channel, the place of the ring node and the cells in the south pin strips.
``make band_report`` (scripts/band_report.tcl) reads one stage database,
its route.guide, the placer's and router's logs and the router's congestion
report, and prints them. It was run single-threaded on run7's 3_place.odb
and 5_1_grt.odb of both revisions while the route stages ran. Its output on
run6's databases of the same stages (commit 1a989f8) is the same line for
line, so the placement and global route of HEAD repeat exactly. On a
results folder that does not exist it stopped with ``band_report: cannot
read .../3_place.odb`` and exit code 1.

6.1 Fill
--------

Fill is the standard-cell area in a 50 um square (tie cells included, taps
left out) over the row area of the square. Squares lie on a grid from the
core origin (12.42, 13.60 um). The squares of the top row under the north
banks hold only 20 um of rows below the macros' halo, so their free area is
1,000 um2.

=========================  ======  ==========  ==========  ==========  ==============================
Database (run7)            Worst   Above 80%   Above 85%   Above 90%   Worst full square
=========================  ======  ==========  ==========  ==========  ==============================
base, 3_place.odb          93.3%   3           3           2           78.1% (862.42, 513.60)
lag-2, 3_place.odb         87.0%   15          5           0           87.0% (912.42, 513.60)
base, 5_1_grt.odb          96.8%   28          9           5           -
lag-2, 5_1_grt.odb         94.8%   59          29          15          -
=========================  ======  ==========  ==========  ==========  ==============================

The base revision's three squares above 80% at placement are the short
squares under u_bank_h1 (x 662 to 812 um). The 5_1_grt rows include the
tree's buffers, the repairs at global route, hold buffers and diodes.

The placer's density is another figure. The flow asks for 0.60, and the
placer raises it to its minimum feasible density, 0.63 (base) and 0.69
(lag-2), which is the cell area plus its pin-density adjustment (99,990 and
112,132 um2, GPL-0035) over its free area of 1,085,208 um2 (GPL-1003). That
free area is the core less the macros, the halos, the taps and the soft
blockages on rows; rebuilt from the database it is 1,086,329 um2. The plan's
figure, cell area over the rows less their soft blockage (1,104,725 um2), is
listed below.

=================================================  ==========  ==========
Cell area counted (run7)                           wmp         wmp_lag2
=================================================  ==========  ==========
start of global placement (GPL-0036)               0.522       0.569
after repair at placement (3_place.odb)            0.570       0.618
with the placer's pin-density adjustment           0.613       0.670
placer's target density (GPL-0023)                 0.63        0.69
=================================================  ==========  ==========

6.2 Band Below the North Banks and Channel Mouth
------------------------------------------------

Route demand is the number of nets whose global-route guides cover a GCell
(6.9 um) on a layer, against the tracks of the layer's preferred direction
in the GCell, less the flow's layer adjustment (0.30, 0.25, 0.10 and 0 on
met1 to met4). It is an estimate. Guides are wider than the final wires,
met1 guides stand at every pin, and the track count is 49% above the
router's own capacity on met1 and 7 to 12% above it on met2 to met4 over the
die, most of all beside macro edges. The band is the 100 um of rows below
the north row's halos (y 933.6 to 1,033.6 um), the mouth x 1,012 to
1,255 um and y 1,000 to 1,090 um.

=====================  =====  ==========  ==========  ==========  ==========
Region (run7 guides)   Rev.   met1        met2        met3        met4
=====================  =====  ==========  ==========  ==========  ==========
band                   base   1.05        0.81        0.47        0.23
band                   lag-2  1.09        0.85        0.51        0.21
mouth                  base   0.99        0.90        0.30        0.36
mouth                  lag-2  1.13        0.91        0.27        0.55
=====================  =====  ==========  ==========  ==========  ==========

met2 is the fullest routing layer in both regions; in the band it is fullest
in the north channel's columns (0.93 base, 0.91 lag-2). Across each GCell
row of the mouth the met2 guides average 350 (base) and 355 (lag-2) against
390 adjusted tracks. The router itself reported overflow 0 in both
revisions. The worst fill in the band at placement is 86.0% (base, x 712.42,
y 983.60) and 81.0% (lag-2).

6.3 Ring Node and South Pin Strips
----------------------------------

The ring node's cells were matched by the name prefix ``u_ring_node/``,
which also finds the 975 scan flops that the hierarchy no longer holds.

===========================  =========================  =========================
Figure (run7, 3_place.odb)   wmp                        wmp_lag2
===========================  =========================  =========================
cells                        4,079                      4,074
box                          x 670 to 1,281, y 102      x 658 to 1,234, y 64
                             to 758 um                  to 700 um
centroid                     995.1, 539.6 um            934.5, 535.1 um
in the south channel         10                         11
ring ports (98)              x 1,041.7 to 1,228.7 on    same
                             the south edge
===========================  =========================  =========================

The ring ports sit inside the south channel's x range (1,012.0 to
1,254.9 um). The node sits in the band above the channel's foot
(y 411.1 um), its centroid 128 um (base) and 124 um (lag-2) north of it and
138 and 199 um west of the channel's centre line.

Every pin strip above the south banks (30 um deep, soft blockage) holds
cells other than pin buffers and capture cells. At placement these are 26
to 50 a strip, mostly repair buffers on the SRAM nets and the wrappers' tie
cells, with up to seven gates and four scan flops. The strips' fill is 7.3
to 10.9% at placement and at most 12.8% at global route, where clock leaf
buffers, hold buffers and 7 to 51 diodes a strip join them.
