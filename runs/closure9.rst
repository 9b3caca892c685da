.. ============================================================================
.. closure9.rst  Ninth round of closure: thinned rows below the north banks
.. ============================================================================

==================================
Closure of Both Revisions, Round 9
==================================

run9's base main route took 3 h 20 min of routing, most of it on one
thread over a single window below u_bank_h1 (DR-64), so a clean run of
both revisions did not fit in one session. This round located the late
markers of every base main route in that window, thinned the global
placer's fill below u_bank_h1 and u_coef_0 with soft blockages that carry
a maximum density (cc8e0ec), and started one clean ``make signoff
SIGNOFF_ARGS="--record --release"`` of that commit (run10) at 03:38.
run10's base change round stopped on a router-side error in setup repair,
which a change to the change stage avoided (70fb62f); run10 was carried on
from there and both revisions passed the whole sign-off and every project
script, in a resumed run rather than a clean one.

1 The Late Markers Lie Below u_bank_h1
======================================

The router writes its markers every five iterations (5_route_drc.rpt-5
to -40). Counted by a scratch script on the base main routes of run7 and
run9, the markers after the tenth iteration lie almost all in one window
below u_bank_h1, x 600 to 750 um and y 950 to 1,050 um (the bank's halo
ends at y 1,034.1 um):

==========  ========================  ========================
Iteration   run7: all, in the window  run9: all, in the window
==========  ========================  ========================
5           1,279, 785                1,535, 1,132
10          453, 409                  433, 431
15          16, 16                    167, 166
20          3, 3                      34, 34
25          1, 1                      10, 10
==========  ========================  ========================

They are met1 shorts and spacing between whitening-array and window-bank
nets. From the fourth iteration on, only the workers over that window
have work left, so each iteration runs on one thread (elapsed time equal
to CPU time): run9's iterations 4 to 19 took 90 min and iterations 20 to
43, on 10 markers or fewer, another 55 min, against 55 min for iterations
0 to 3. run7's route spent 129 min in all, run9's 200 min.

The rows in that window are the fullest of the block. The table gives the
fill measured on run9's base databases by a scratch script (cell area
without taps over the window's area without taps, in %) after global
placement, after legalization, after the tree and at global route:

===============================  ======  ======  ======  ======
Window (um)                      placed  legal.  tree    global
                                                         route
===============================  ======  ======  ======  ======
below u_bank_h1, x 612-812,      67.7    81.9    87.7    94.8
y 1,004-1,034
below u_bank_h1, x 612-812,      57.3    64.5    70.8    76.5
y 974-1,004
below u_coef_0, x 1,462-1,562,   61.7    64.8    71.8    76.4
y 974-1,034
below u_bank_h0, x 100-400,      46.6    54.2    55.3    56.1
y 974-1,034
===============================  ======  ======  ======  ======

The global placer fills the rows right below u_bank_h1 to about its
target, and they then grow by 27 points: the pin buffers and capture
cells that macro_pins.tcl adds at the pins, upsizing by design repair,
the tree's buffers and hold buffers. In the lag-2 revision's run9 route
the fifth iteration left 155 markers below u_bank_h1 and 302 below
u_coef_0 at x 1,400 to 1,550 um, besides those in the band's centre.

2 Partial Blockages Below Two North Banks
=========================================

The placer reads a blockage's maximum density as a share of the area
that it must leave free, and fills the rest to its target. Global
placement alone was run on run9's base database after pin placement
(3_2_place_iop.odb, 4 threads, no port buffers and no pin buffers, so
its fills are lower than run9's own) with blockages 60 um deep below
u_bank_h1's halo (y 974.1 to 1,034.1 um), measured as in section 1:

==================================  =============  =============  =============
Blockage below u_bank_h1            y 1,004-1,034  y 974-1,004    y 914-974
==================================  =============  =============  =============
none                                51.6           55.0           53.8
hard, 50%, 40 um deep               24.6           46.0           56.0
hard, 70%                           35.9           38.8           55.5
hard, 80%                           42.7           45.5           54.7
hard, 70%, after detailed place.    0.0            0.0            90.6
soft, 70%, after detailed place.    35.6           39.5           55.6
==================================  =============  =============  =============

The detailed placer treats a hard blockage as full whatever its density,
and emptied the window into the rows below it. A soft blockage with a
maximum density thins global placement in the same way, and the detailed
placer, design repair and the pin buffers ignore it. ``create_blockage
-soft -max_density`` made a hard blockage here, so flow/macros.tcl creates
each blockage through the database and sets both properties.

The fix (cc8e0ec) puts a soft blockage at 70% over 60 um below u_bank_h1
and below u_coef_0 (WMP_NORTH_BAND, WMP_NORTH_BAND_DENSITY). With both,
the rows below u_coef_0 at x 1,462 to 1,562 um fell from 57.4 to 40.1%,
and the other windows changed by 2.4 points or less. u_bank_h0's rows,
at 43 to 57% at global route, get none. The placer's uniform density
rose from 0.63 to 0.64 (base) and from 0.69 to 0.70 (lag-2), since the
blocked share counts as used area.

3 run10 to Global Route
=======================

run10 is one ``make signoff SIGNOFF_ARGS="--record --release"`` of cc8e0ec
in a clean clone with an empty build folder, started at 03:38, the base
flow at 6 threads and the lag-2 flow at 9. The global-route stages ended
at 04:20 (base) and 04:24 (lag-2). Fill of the windows of section 1 at
each stage, base revision:

===============================  ============  ============  ============  ============
Window (um), run9 / run10        placed        legalized     tree          global route
===============================  ============  ============  ============  ============
below u_bank_h1, y 1,004-1,034   67.7 / 49.9   81.9 / 64.7   87.7 / 69.6   94.8 / 74.5
below u_bank_h1, y 974-1,004     57.3 / 44.0   64.5 / 51.4   70.8 / 55.3   76.5 / 55.9
below u_bank_h1, y 914-974       53.5 / 55.8   57.3 / 60.5   58.8 / 62.9   60.3 / 64.0
band centre, x 650-750,          51.5 / 54.6   54.8 / 58.1   56.5 / 60.3   57.2 / 61.3
y 850-900
below u_coef_0                   61.7 / 47.2   64.8 / 51.6   71.8 / 59.1   76.4 / 61.9
below u_bank_h0                  46.6 / 47.9   54.2 / 55.1   55.3 / 56.1   56.1 / 56.5
===============================  ============  ============  ============  ============

The rows right below u_bank_h1 still grow by 25 points after global
placement, but from a lower start, and end 20 points lower. The cells
moved out raise the rows below them and the band's centre by 3.7 and 4.1
points. The lag-2 revision at global route (run9 / run10): below u_bank_h1
90.4 / 74.4 and 67.5 / 53.2, below u_coef_0 78.5 / 56.6, band centre
75.9 / 73.9, below u_bank_h0 66.7 / 67.0.

The stage's own measures, from its log and the port-skew gate:

============================================  ==============  ==============
Global-route stage, run9 / run10              wmp             wmp_lag2
============================================  ==============  ==============
first route, extra iterations to no overflow  24 / 14         24 / 26
first route, wire length (um)                 4,043,793 /     4,315,501 /
                                              4,017,111       4,296,416
final route, slew and capacitance pins        73 / 0          1 / 1
after the final repair                        16 / 0          0 / 0
setup, hold after the final repair (ns)       +0.153, +0.097  +0.153, +0.098
                                              / +0.136,       / +0.123,
                                              +0.101          +0.098
port skew, clk_core (ns, limit 0.4)           0.225 / 0.266   0.207 / 0.224
antenna nets after the stage's repair         0 / 0           0 / 0
============================================  ==============  ==============

Setup after the final repair is 0.017 ns (base) and 0.030 ns (lag-2) lower
than run9's, short of the stage's 0.15 ns aim by 0.014 and 0.027 ns.

4 run10 Detailed Routes
=======================

The base main route ended with no marker after 14 iterations and 72 min
(run9: 43 iterations, 200 min; run7: 31 iterations, 129 min). Its first
four iterations ran about as before, and the tail below u_bank_h1 is gone:

==========  ==================  ==================
Iteration   run9: markers, min  run10: markers, min
==========  ==================  ==================
0           60,770, 13.1        59,445, 17.2
1           41,674, 13.9        40,668, 18.1
3           11,505, 14.2        10,578, 14.2
5           1,535, 3.9          661, 1.6
6           1,144, 3.6          220, 0.9
10          433, 4.6            8, 0.1
last        0 after 43, 28.4    0 after 13, 0.7
==========  ==================  ==================

After the fifth iteration no marker lay in the window of section 1 (run9:
1,132 of 1,535); the largest group, 87 markers, lay at x 1,050 to 1,100 um,
y 500 to 550 um. Iterations 0 and 1 took 4 to 5 min longer than in run9
with the same thread counts, which this record does not explain.

The main route left 54 nets over the antenna rule (run9: 50). The three
diode rounds in the routing session left 2, 1 and 1 (net850, met1 side
area 451.61 against 400 at u_lag_array/product[7][31] D) in 18 min, and
the antenna stage's one round left none. The route stage took 1 h 40 min
in all.

The lag-2 main route ended with no marker after 23 iterations and 109 min
(run9: 22 iterations, 118 min). Its late markers lay in the band's centre
as before (45 of 91 after iteration 15 at x 700 to 750 um, y 850 to 900
um), where the change does not reach (DR-67). It left 58 antenna nets,
which two diode rounds took to 2 and 0; the route stage took 2 h 23 min.

5 The Change Stage Stopped on a Rebuilt Route
=============================================

run10's base change round started at 06:10 on a database with no slew or
capacitance pin over the limit and setup at -0.006 ns (the stage's own
timer, no derate). Design repair resized 3 cells; setup repair then
stopped on its first move, at 06:12:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_input_framer/_0622_/Y' and net 'u_input_framer/_0231_' at grid
   (790050, 576150): found route to 1 pins, expected 5
   Error: eco.tcl, 81 RSZ-0074

The stage starts incremental global routing on the routed database, which
reads each net's route back from the database. The net's stored guides
lie in one GCell row (y 572.7 to 579.6 um), three overlapping met1 boxes
and four li1 boxes at the pins, and the tree that rebuffering built from
them reached one of the five sinks. The base flow failed there and the
lag-2 flow went on.

try14 (run10's base databases in a copy, the stage alone at 3 threads)
repeated the error. Three variants of the stage were then run on the same
copy (try14b, 6 threads):

=============================================  ==============================
Change stage variant                           Result
=============================================  ==============================
whole block routed globally first              RSZ-0074 on the same net; the
                                               router printed nothing, so it
                                               did not route again
stored guides of every net dropped, then       RSZ-0074 on the same net, the
routed globally                                router again silent
setup repair without buffering                 one resize (u_coef_tables/_634_
(-skip_buffering)                              inv_1 to inv_2), setup +0.149
                                               ns, 4 cells changed in all
=============================================  ==============================

The fix (70fb62f) takes buffering out of the change stage's setup repair.
A buffer on a routed net is the heavier change in any case; design repair
still buffers for slew and capacitance. run10 was then carried on from the
change stage of each revision: the lag-2 flow, still in its route stage,
read the new script when it reached its change stage, and the base flow
was started again with ``make final`` at 06:33, redoing the change stage
and everything after it. Each revision's checks were then run with the
targets that ``make signoff`` calls (signoff_checks_wmp and
signoff_checks_wmp_lag2, ``SIGNOFF_ARGS="--record --release"``). run10
is therefore not one clean ``make signoff`` of one commit.

6 Sign-off of Both Revisions
============================

The base flow ended at 07:16 and the lag-2 flow at 07:38 (240 min after
the start). ``signoff run --record`` and ``--release`` cannot be combined
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), so the base sign-off in signoff_checks_wmp
stopped there while its project scripts ran on, and each revision was
then signed off with ``--record`` in a run of its own and with
``--release`` after it. The verdict lines:

.. code-block:: text

   SIGNOFF PASS wmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wmp_lag2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS wmp: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
   SIGNOFF PASS wmp_lag2: 31 passed; not applicable: rebuilt, levels, faults       (--release)

The project scripts passed for both revisions: floorplan_check (and
lag2_floorplan_check) all checks passed, clock_slew PASS at 3 corners and
2 modes, SCAN SHIFT PASS, FOUR STATE PASS. The main figures, from each
revision's report.json:

=============================================  ==============  ==============
Figure (run10)                                 wmp             wmp_lag2
=============================================  ==============  ==============
setup slack, worst corner (ns)                 +0.196          +0.066
hold slack, worst corner (ns)                  +0.082          +0.066
port skew, clk_core (ns, limit 0.5)            0.250           0.288
clock-path slew at ss (ns, limit 0.75)         0.616           0.648
DRC markers, router markers                    0, 0            0, 0
static IR drop                                 0.143%          0.154%
power (mW)                                     67.0            69.8
cell area (um2)                                670,772         728,608
placed cells                                   101,847         112,330
utilization at floorplan check                 43.66%          47.59%
wire length (mm)                               2,826           3,000
scan chains (flops)                            765 to 1,114    842 to 1,114
=============================================  ==============  ==============

The worst setup path of both revisions ends at the clock gate of the
applied configuration (u_core_config/u_applied_gate/u_cell) from
s_axis_tvalid; the worst setup and hold paths are in runs/run10/ as
excerpts. The change stage's own timer, with no derate, read +0.100 ns
(base) and +0.261 ns (lag-2) before its last round; the sign-off, with its
derate and uncertainty, reads +0.196 and +0.066 ns.

7 What Was Not Run
==================

run10 is not one clean ``make signoff`` of a single commit: the base flow
was restarted from its change stage with 70fb62f, and the checks were run
per revision (section 5). A clean run of the final commit from an empty
build folder has not been made; by run10's times (flows about 3 h 20 min
and 4 h, the checks about 25 and 30 minutes) it fits in one session. The
hand-off views were not rebuilt from run10's databases. The fill per
column at global placement (DR-68) was not reported.
