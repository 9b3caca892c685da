.. ============================================================================
.. closure.rst  Closure of the four open sign-off classes
.. ============================================================================

============================
Closure of the Base Revision
============================

The whole sign-off of commit 8fe3fc3 (First Full Pass, section 10) left
four classes open: antenna, electrical, slack and clocks. Each is traced
below to the stage that makes it, and fixed there, so that one detailed route
comes out near clean. Figures before the change are from that sign-off and
its build (the routed build of 9a29679) unless a line says otherwise.

1 Causes
========

1.1 Antenna
-----------

Of the 36 nets left after three rounds of diode repair, 34 end on input pins
of the north SRAMs (First Full Pass, section 8). The SRAM's port-0 pins
lie on its long edge on met4 (din0, wmask0, addr0[0]) and on its short edge
on met3 (addr0[7:1], csb0, web0). Their drivers sat in the centre band or
beyond it, so the router brought a long met4 segment into the pin, and a
diode at the pin does not cover a segment of that length. The flow's
run-time LEF gives each SRAM input a gate area, so the stock repair does see
these nets, but it stops on a net that already holds diodes (GRT-0243). The
same repair on the global route, with a 30% ratio margin, stopped the stage
on two diodes that could not be legalised (DPL-0036); without the margin it
put 1,129 diodes, 77 nets of them on SRAM input pins, and all legalised
(First Full Pass, section 3). Diodes for a macro pin are placed at the pin,
just outside the macro, where the halo and the channel's rows leave the
fewest sites.

1.2 Electrical
--------------

scripts/slew_compare.tcl read, at ss_100C_1v60, the slew of the 1,375 pins
that the sign-off found over 0.75 ns: once on the global-route database
(5_1_grt.odb, the flow's global-route estimate) and once on the final
database with the sign-off's own extraction. 1,357 pins are in both (the
others are diode pins added after global routing).

==========================================  ===========================
Figure                                      Value
==========================================  ===========================
slew at global route, median / worst        0.702 / 0.876 ns
routed over estimated, median               1.158
routed over estimated, 90th percentile      1.235
routed over estimated, worst                1.773
pins whose net holds a diode                50 (median ratio 1.180)
pins whose net holds none                   1,307 (median ratio 1.156)
==========================================  ===========================

Both readings are at the slow corner, so the corner has no share. The
diodes have little: 50 of the pins are on a net with a diode, and their
ratio is close to the rest. The share is the routed RC against the estimate,
by about 16% on the median pin. The pins that would still be over after a
repair to the limit less a margin, if each kept its ratio, are:

=============  ===========================
Slew margin    Pins still over 0.75 ns
=============  ===========================
10%            1,020
15%              489
20%              101
25%               16
30%                5
=============  ===========================

Most drivers of these pins are repair buffers (446 buf_2) and scan flops
(160 sdfxtp_1) with long nets. The four u_bank_h1 dout0 pins over their
27.56 fF limit drive the capture cells of the window banks, which global
placement had put away from the pins.

1.3 Clocks
----------

scripts/port_skew.tcl measures what the sign-off's port-skew item measures:
for every register on a port path of a clock, its late arrival above the
mean of the late arrivals, and its early arrival (with the SDC's early
derates) below it. On the final database with the sign-off's extraction it
read a worst of 0.720 ns at u_whitening_array/pending_last_pulse[2], the
register that the sign-off names at 0.671 ns. The script leaves out the
clock port's driving cell, which adds about 0.1 ns to every arrival in the
sign-off, so it reads about 0.05 ns worse.

On the tree's own database (4_cts.odb, placement estimate) the 492 port
registers of clk_core fall in two groups:

=====================================  =============  ===============
Group                                  Registers      Late arrival
=====================================  =============  ===============
ungated branch (input framer, others)  157            3.21 to 3.34 ns
behind u_output_stage's clock gate     335            3.70 to 3.84 ns
=====================================  =============  ===============

The tree is built from the root buffer's net and each gate's output as
separate nets (flow/cts_root.tcl), and the builder does not balance a gated
net against the ungated one. The gate's delay and its own tree put the
output stage's registers about 0.5 ns late, and the derates widen that to
0.67 ns at sign-off.

1.4 Slack
---------

The worst path ran from u_snr_estimator/power[0] through the five-operand
power sum and the fifteen threshold compares into bin_flags[6], 32 cells,
with a capture clock 0.30 ns earlier than its launch clock. The depth is the
cause; the skew between the two leaves made it fail.

2 Fixes
=======

=============  ==============================================================  ====================
Class          Fix                                                             Where
=============  ==============================================================  ====================
antenna        A buf_2 beside every driven SRAM input pin, outside the halo,   flow/macro_pins.tcl
               after global placement, so the long wire ends on a cell input
antenna        Diode repair on the global route (5 iterations) ahead of        flow/config.mk
               detailed routing; the antenna stage takes what is left
electrical     Repair at global route with 25% slew and 15% capacitance        flow/global_route.tcl
               headroom (16 of 1,357 pins would stay over at 25%)
electrical     The loads of each SRAM read pin, and the flops that they alone  flow/macro_pins.tcl
               feed, placed beside the pin
clocks         A delay cell ahead of each leaf buffer that clocks early port   flow/port_balance.tcl
               registers, sized to bring them within 0.2 ns of the gated
               group, at the tree stage, ahead of timing repair
slack          Bin compare one edge after the last add (RTL, gate latency      commit f7abb02
               8M + 15); setup repaired at global route with 0.15 ns in hand
=============  ==============================================================  ====================

3 Clock Tree
============

The first trial of the balance (commit 2565f05) delayed the ungated leaves
that clock early port registers. On the tree of that trial it put
clkdlybuf4s50_2 on all 33 such leaves and moved the mean arrival from 3.781
to 4.063 ns; the derates then take about 0.1 of the latency off every early
arrival, and the design review found the port budgets moved with the mean
(WMP Design Review Record, section 6, DR-28 and DR-30). The balance now
brings the gated branch earlier instead, and judges each choice by the
sign-off's own measure (late arrivals above their mean, early ones below
it). The trial run was stopped at global route, and the tree was rebuilt at
commit 196fd83 (``make signoff_wmp NUM_CORES=12`` in a clean clone, run1):

.. code-block:: text

   port_balance: after the tree, ungated                  157 port registers, 3.283 to 3.491 ns
   port_balance: after the tree, u_output_stage/u_head_gate  335 port registers, 3.959 to 4.051 ns
   port_balance: worst 0.834 ns from the mean after the tree
   port_balance: clknet_0_clk_core_root through sky130_fd_sc_hd__clkbuf_8, worst 0.480 ns
   port_balance: clk_core_root through sky130_fd_sc_hd__clkdlybuf4s25_2, worst 0.432 ns
   port_balance: u_output_stage/u_head_gate/u_cell clocked from clk_core_root through
                 u_output_stage/u_head_gate/port_balance2916 (sky130_fd_sc_hd__clkdlybuf4s25_2), worst 0.432 ns

scripts/port_skew.tcl on the tree's database (placement estimate, ss) read
the result below; before the change the same script read 0.723 ns on the
tree of 9a29679.

.. code-block:: text

   port_skew clk_core: 492 port registers, late arrival 3.305 to 3.684 ns, mean 3.421,
             early from 2.991; worst 0.431 (u_output_stage/head[173]$_DFF_P_/CLK), 0 over 0.500
   port_skew clk_ring: 641 port registers, late arrival 2.774 to 2.850 ns, mean 2.811,
             early from 2.510; worst 0.301, 0 over 1.500
   port_skew PASS: every port register within the limit of its clock's mean

About 0.30 ns of the 0.431 ns is the derates acting on a 3.4 ns latency, so
the measure leaves little for the tree's own spread. The tree stage's
repair then ended at setup +0.039 ns and hold +0.100 ns (placement
estimate).

4 Global Route
==============

4.1 First Trials
----------------

Both revisions were taken to global route with the fixes of section 2, the
base in a clean clone of 196fd83 (run1, 12 threads) and the lag-2 revision
in the working tree (3 threads). Neither stage finished.

The base stage routed with overflow 0 and its repair ran, but the pin check
at its end failed:

.. code-block:: text

   macro_pins_check: 234 SRAM inputs, driver at most 205.7 um away; 176 capture flops, at most 44.4 um away
   Error: macro_pins_check: 56 SRAM pins over the limit, such as {u_window_banks/u_bank_h0/u_macro/din0[9]
          driven from 48.3 um} {u_window_banks/u_bank_h0/u_macro/din0[10] driven from 40.7 um} ...

The lag-2 stage's first route had overflow 0 (41.30% usage, 4,191,543 um),
and repair_design fixed 1,302 slew violations, but the incremental route
after it stopped on two GCells at the pins of u_bank_v1:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   violation type: Vertical congestion
       srcs: net:u_window_banks/v_data\[9\] net:u_window_banks/u_bank_v1/macro_pin_net_209590 ...
       comment: capacity:2 usage:3 overflow:1
       bbox = (724.5000, 407.1000) - (731.4000, 414.0000)

Both have one cause. macro_pins.tcl put every pin's buffer, or every pin's
capture cone, on one spot beside the pin. The long edge carries 69 port-0
pins on 257 um, and their cells need about 450 um of row, so legalisation
spread them up to 206 um away and the cells that stayed filled the pins'
mouths. Neighbouring pins now take turns over the rows: input buffers over
the first two rows outside the halo and capture cones over the ten rows
behind them (commit 2f23fa3). Both runs were restarted from placement.

On the new placement of run1 the check still found 36 pins over 40 um, all
short-edge pins of the banks (addr0[7:1], csb0, web0) at up to 213 um. Those
pins face the gap between the two banks of a row, which has no rows (the
tap step drops rows under 41 um), so no cell can be placed beside them and
the nearest site lies in the band. The check now measures each distance
beyond the nearest row to the pin (commit 89b90fc). On the same placement it
read 31.7 um for the inputs and 46.5 um for the capture flops, and on the
routed build of 9a29679 it still fails, with drivers up to 547 um beyond the
nearest row.

4.2 Base Revision, run1
-----------------------

The pin check then held a variable that a stage hook cannot share (hooks are
sourced inside a procedure), which stopped the stage at its very end; after
that fix (commit 5ee85a6) the global-route stage of run1 ran through. All
figures below are the stage's own, with the global route's parasitic
estimate.

==========================================  ==================================
Figure                                      run1, commit 5ee85a6
==========================================  ==================================
overflow, usage, wire length                0, 38.51%, 3,894,429 um
repair_design (25% slew, 15% cap)           1,204 slew and 5 cap violations; 1,164 resized, 65 buffers
repair_timing (0.15 ns setup margin)        21 endpoints; setup +0.154 ns, hold +0.101 ns, 14 hold buffers
antenna repair (3 iterations)               891, 139 and 16 diodes; 0 nets left
macro_pins_check                            inputs 31.7 um, capture flops 46.5 um beyond the nearest row
port_skew, clk_core                         worst 0.402 ns (limit 0.5), 492 port registers
port_skew, clk_ring                         worst 0.328 ns (limit 1.5)
==========================================  ==================================

The 1,046 diodes went in and legalised without the DPL-0036 stop of the
first pass. ``make port_skew_fault`` holds the tree's database to 0.05 ns on
every clock; on run1's tree (``WMP_BUILD`` pointed at run1, with ``-o`` so
that make rebuilt nothing) the check failed as it should, with 492 and 641
registers over, and the target exited 0.

4.3 Lag-2 Revision
------------------

The lag-2 revision was taken through the same scripts in the working tree
(``make lag2_grt NUM_CORES=3``, scripts of commit 2f23fa3 to placement and
of 196fd83 at the tree). At the tree stage the balance chose the same net
and cell as for the base (clk_core_root through clkdlybuf4s25_2, worst
0.420 ns from 1.011 ns), and the tree's repair ended at setup +0.278 ns and
hold +0.099 ns. Its first global route had overflow 0 (41.58% usage,
4,211,739 um), and repair_design fixed 1,299 slew and 1 capacitance
violations (1,260 resized, 85 buffers). The incremental route after that
repair stopped again:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   violation type: Vertical congestion
       srcs: net:u_window_banks/v_data\[4\] net:u_window_banks/v_data\[5\]
             net:u_window_banks/u_bank_v1/macro_pin_net_201582
       comment: capacity:2 usage:3 overflow:1
       bbox = (690.0000, 407.1000) - (696.9000, 414.0000)
   violation type: Horizontal congestion
       srcs: net:cfg_noise\[91\] net:u_ring_node/_0086_ ... net:u_snr_estimator/_14773_ ...
       comment: capacity:23 usage:24 overflow:1
       bbox = (676.2000, 414.0000) - (683.1000, 420.9000)

Each of the GCells over by one lies on the row of GCells that straddles the
south banks' top edge (y = 411.1 um), where the port-0 pins sit about 2.7 um
apart on met4, or just above it in the band. There the macro leaves two or
three met4 tracks to a GCell, and the 10% met4 adjustment of global_route.tcl
can take one of them, so one pin's net or one detour fills the GCell. The
first route resolves these with its extra iterations, the incremental route
after repair does not. A lag-2 global route with the met4 adjustment at 0
was started from the same tree database to test this.

A second lag-2 global route from the same tree database, in a scratch copy
with the met4 adjustment at 0 (nothing else changed), passed both
incremental routes after repair: overflow 0 at 40.30% usage, met4 at 22.34%,
repair_design 1,298 slew and 1 capacitance violations, setup +0.166 ns and
hold +0.100 ns after repair_timing (64 hold buffers). The antenna repair
then put 83 jumpers and 984 diodes in, and the incremental route after it
stopped on the same error (GRT-0232). The met4 adjustment is therefore one
part of the lag-2 congestion at the south banks' pins but not all of it,
and the lag-2 revision has not reached the end of global route with these
scripts. The change was not committed, since the base revision's run had
been routed with the 10% adjustment.

5 Detailed Route, Base Revision
===============================

run1 routed at 12 threads (``NUM_CORES=12`` on the command line). The
router's counts after each iteration:

=========  ==========
Iteration  Violations
=========  ==========
0          60,344
1          41,508
2          40,048
3          11,271
4          2,548
5          971
6          546
7          279
8          174
9          101
10         29
11 to 16   6, 6, 1, 1, 1, 0
=========  ==========

The stage took 1 h 8 min with pin access (the first pass took 1 h 58 min at
8 threads) and ended with no marker and 2,744,708 um of wire. Its own
antenna check found 63 nets over the ratio, against 330 in the first pass.

6 Antenna Stage
===============

The antenna stage's first round put 79 diodes in, and its detailed route
stopped during pin access:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ring_node/ratio_q\[219\]$_DFFE_PN0P_/RESET_B does not have access point
   Error: antenna.tcl, 21 DRT-1231

Three changes were tried, each in a rerun of the stage alone, and each
stopped on the same pin at the same point:

=====================================================================  ==========
Change                                                                 Result
=====================================================================  ==========
one clear site each side of a repair diode (placement padding)         DRT-1231
wires of the 1,182 nets on cells within 3 um of a new diode removed    DRT-1231
placed cells locked while the diodes go in (none had moved)            DRT-1231
=====================================================================  ==========

The flop did not move, none of its nets is among the 63, and its RESET_B net
is not one that the repair touched. The main route found an access point
for the same pin in the same place, so the stage's own pin access, run on a
routed database, sees something that the first one did not. The cause is
not found. The stage now takes its number of rounds from the configuration
(WMP_ANTENNA_ROUNDS, 3), and run1 was finished with
``WMP_ANTENNA_ROUNDS=0`` on the command line, so that the other classes
could be judged on this layout. The 63 nets stay open, in signoff/pending.

7 Sign-off of run1
==================

``make signoff_wmp NUM_CORES=12 THREADS=12 WMP_ANTENNA_ROUNDS=0`` went on in
run1's clone at commit 4208acf (the routed database of 5ee85a6 with the
antenna stage's rounds off), through the finishing steps, the GDS and the
whole ``signoff run``. The pending list in the clone held the antenna row
only. The four classes of the first pass read:

=============  ==========================================  ===========================================
Class          First pass (9a29679)                        run1
=============  ==========================================  ===========================================
slack          -0.251 ns at ss, 7 endpoints                PASS, 45 of 45 items
electrical     1,376 slew pins, 4 capacitance pins         15 slew pins (worst 0.979 ns), 1 capacitance pin (u_bank_v0 dout0[29], 31.61 fF)
antenna        36 nets after three diode rounds            63 nets, no post-route round (section 6)
clocks         port skew 0.671 ns                          port skew 0.639 ns, 343 of 501 port registers over
=============  ==========================================  ===========================================

The verdict line was ``SIGNOFF FAIL wmp (not signed off): 26 passed;
failed: clocks, electrical, record; open: antenna; not applicable: frozen,
rebuilt, levels, faults``. electrical and clocks failed rather than stayed
open because the clone's pending list no longer had their rows (they are
back in signoff/pending). record failed because runs/signoff.csv holds the
first pass's figures and this run was not a ``--record`` run. DRC (3 of 3,
29 min) and LVS (10 of 10) passed, and so did every other check. The
project's checks that followed in the same target all passed: the floorplan
check on the final database (every item, utilization 43.56%), the clock-path
slew check (worst clkbuf_0_clk_ring/A, 0.609 ns at ss), SCAN SHIFT PASS
(426 s of simulation) and FOUR STATE PASS (6 s). The target exited 2, on the
sign-off's verdict.

==============================================  ==============================
Figure (report.json of run1's sign-off)         Value
==============================================  ==============================
setup slack, worst corner and mode              +0.138 ns
hold slack, worst corner and mode               +0.078 ns (ff)
cell area, wire length                          666,479 um2, 2,744,708 um
power                                           65.9 mW
static IR drop                                  0.137%
port skew, clk_core                             0.639 ns
==============================================  ==============================

The slack class is closed, with 0.138 ns of setup margin at ss against the
0.1 ns aimed at; the worst setup and hold paths are in runs/closure/. The
lines of the three classes still open:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
         fail nets: 63 nets break an antenna rule: cfg_noise[128] on met3 at u_snr_estimator/_45221_/C
         (ratio 541.32, at most 400.00), core_rst_n on met2 at u_coef_tables/captured$_DFF_PN0_/RESET_B
         (ratio 562.49, at most 400.00), record[42] on met1 ... and 60 more
   FAIL  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 15 pins over; worst u_whitening_array/_46770_/B1 0.9791 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_window_banks/u_bank_v0/u_macro/dout0[29] 31.61 fF (at most 27.56)
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/ss_100C_1v60/clk_core: 0.63934 ns (at most 0.5), u_output_stage/head[173]$_DFF_P_/CLK
         at 3.155, mean 3.794; 343 of 501 port registers over

7.1 Port Skew: the Measure Was Wrong
------------------------------------

The sign-off's timing facts (timing/func/ss_100C_1v60/sta.tsv) list the
arrival of every clk_core sink. Their mean over all 5,359 sinks is 3.794 ns,
the mean that the port-skew item names, and u_output_stage/head[173] has
3.155 ns, its nominal arrival. So the sign-off holds each port register's
nominal arrival to the mean of every register of the clock, not to the mean
of the port registers, and applies no derate. scripts/port_skew.tcl had
assumed the latter and read 0.425 ns on this layout with the sign-off's own
extraction; corrected (commit a59b2df, ``port_skew.tcl``
reading every register clock pin with the derates removed), it reads the
sign-off's figure exactly:

.. code-block:: text

   port_skew clk_core: 492 port registers, arrival 3.155 to 3.486 ns, mean of 5359 sinks 3.794;
             worst 0.639 (u_output_stage/head[173]$_DFF_P_/CLK), 343 over 0.500 (extracted parasitics)

On run1's global-route database it reads 0.614 ns, so the miss would have
shown before routing. The balance of section 3 therefore aimed at the wrong
point: it moved the output stage's 335 port registers (3.21 ns on average at
sign-off) to the ungated port registers (the input framer's at 3.38 ns),
both well before the mean of the whole tree. Before the balance the gated
group sat near the tree's mean and the ungated port registers were the
early ones (pending_last_pulse[2] in the first pass). The fix that follows
from this is the first trial's: leave the gate on its leaf and bring the
early ungated port registers' leaves toward the mean of all sinks.
flow/port_balance.tcl now does that. Run alone on the tree database of
9a29679 (placement estimate, ss, late arrivals), it read:

.. code-block:: text

   port_balance: after the tree, mean of 5358 sinks 3.920 ns, worst port register 0.710 ns from it
   port_balance: 27 leaves get a delay cell
   port_balance: balanced, mean of 5358 sinks 3.947 ns, worst port register 0.214 ns from it

No flow run has used it yet.

8 State
=======

Closed by this work: the setup miss (RTL change f7abb02 and the margins at
global route), most of the slew misses (1,376 to 15), three of the four
capacitance pins, the SRAM pins' long wires (no SRAM pin among the 63
antenna nets), and a detailed route that ends clean in 1 h 8 min instead of
1 h 58 min. Open: antenna (63 nets, the post-route round stops on
DRT-1231), electrical (15 slew pins, one capacitance pin), clocks (port skew
0.639 ns, from a wrong measure) and the lag-2 revision's global route
(GRT-0232 after repair and after antenna repair). Each has a row in
signoff/pending. run1's database is not the head of the repository: the
balance, the antenna stage and the port-skew script changed after it.

9 Other Runs and What Was Not Run
=================================

``.ci/run`` ran in a clean clone of 553c287 with an empty HOME, under
``nice``, beside run1's global route: it passed in 11 min 42 s with the
function checks beside placement (the last landing's CI took 832 s). The
change stage (flow/eco.tcl) was not run; ``final`` still reads the antenna
stage's database. The lag-2 revision was not routed, and no whole sign-off
of it was made. The hand-off views were built only from the first pass's
final database, not from run1's. No run has used the port balance of commit
ed2f1a7.
