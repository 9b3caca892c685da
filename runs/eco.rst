=====================================
Engineering Change on the Routed Block
=====================================

The first full pass (first_pass.rst, sections 9 and 10) left four checks
open: antenna, electrical (slew and capacitance), slack (setup at ss) and
clocks (clk_core port skew). They are repaired on the routed, antenna-repaired
database by a scripted stage, ``make eco`` (flow/eco.tcl, flow.mk section
"Engineering change on the routed database", settings in config.mk section
"Engineering change"), which sits between the antenna stage and the final
stage. The RTL and the earlier stages are unchanged.

1 The Stage
===========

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
of commit 9a29679, the layout judged in first_pass.rst section 10):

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
(commit 9a29679, whose layout the whole sign-off of first_pass.rst section
10 judged) with the scripts of this commit; ``make eco`` ran at 8 threads.
Pin access took about 10 minutes. Detailed routing then went as below.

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
detailed route (first_pass.rst section 7), whose ninth iteration ended at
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
with the figures of first_pass.rst section 9.

5 Next
======

- Run the stage to its end (about four hours of routing at this rate,
  then up to three antenna rounds) with a checkpoint written after
  detailed routing, then judge it with the four open checks before it
  joins the chain.
- Fewer touched nets: 1,053 resized cells came from slew repair with 15%
  headroom. A resized cell's pins change, so all of its nets are rerouted;
  the headroom and the choice between resizing and buffering decide the
  size of the reroute.

