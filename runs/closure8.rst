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
(run9).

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
