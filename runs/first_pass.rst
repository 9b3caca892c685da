.. ============================================================================
.. first_pass.rst  First pass from the placed design to GDS
.. ============================================================================

=====================
First Full Pass
=====================

1 Runs
======

The base revision was taken from synthesis to GDS by ``make final`` in a
clean clone of the repository (8 threads), on the fixed outline of the
design specification (section 10). When a stage failed, its script was
fixed, committed and pulled into the clone, and make redid the stages whose
inputs had changed. Slack is setup at ss_100C_1v60 and hold at ff_n40C_1v95
with the functional SDC, as the flow reports it: placement parasitics up to
the clock tree, global-route parasitics after global routing.

==============================  =======  ========  ========  ========  =================================
Stage (commit)                  Result   WNS (ns)  TNS (ns)  Hold      Note
==============================  =======  ========  ========  ========  =================================
placement (f427f3e)             pass     n/r       n/r       n/r       43.92% utilization
clock tree, trial (f427f3e)     fail     -6.07     -4,525    n/r       root net left unbuilt
clock tree (3bcbc34)            pass     -0.131    -0.158    +0.099    606 hold buffers
global route (3bcbc34)          fail     n/r       n/r       n/r       GRT-0183 after repair_design
global route (00e4c44)          stopped  n/r       n/r       n/r       incremental route over 20 min
global route (b947edd)          fail     +0.003    0.0       +0.100    DPL-0036 in antenna repair
global route (be4950d)          pass     +0.003    0.0       +0.100    overflow 0, 40.1% usage
==============================  =======  ========  ========  ========  =================================

The trial clock tree was built on the placement of the trial outline, to
try the clock scripts before the clean run reached that stage.

2 Clock Tree
============

The architecture roots clk_core at the centre of the cross, so
flow/cts_root.tcl inserts a clkbuf_16 there on the port's net before the tree
is built, and holds the six SRAM clock pins out of the build. On the trial
placement the tree builder skipped the root buffer's net, because the net
already held a buffer of the builder's own kind:

.. code-block:: text

   [WARNING CTS-0105] Net "clk_core_root" already has clock buffer clk_core_root. Skipping...

The 732 ungated registers and 16 clock gates then hung on the root, and
latency balancing strung 21 delay buffers behind it (12.6 ns of insertion to
u_core_reset_sync, WNS -6.07 ns). The root buffer is now marked as netlist,
and the builder is given every clock net by name (the root's net, clk_ring
and the 18 gate outputs). The builder also moved the unfixed root 315 um
toward its sinks' centre, so the root is legalized where it was put and
locked. In the clean run it lies 1.4 um from the centre of the cross:

.. code-block:: text

   cts_root: clk_core_root at 1133.44 728.96 um, asked for 1133.43 727.60 um

After the tree, flow/cts_repair.tcl joins each SRAM clock pin to the nearest
leaf of the root's register tree (58.7 to 181.3 um from the leaf buffer),
reads the SDC again with the tree's latencies and repairs setup and hold at
both corners. The worst path after repair runs from s_axis_tvalid to the
enable of u_core_config/u_applied_gate, a clock gate that is clocked about
1.5 ns before the registers, because it sits one level above the gated
branch that it drives.

3 Global Route
==============

The first global route (layer adjustments 0.45, 0.35, 0.10 and 0.10 on met1
to met4) reached overflow 0 after 24 extra iterations, and the incremental
route after repair_design stopped on a clock net that carried the tree's
non-default rule:

.. code-block:: text

   [ERROR GRT-0183] Net clknet_0_u_ring_node\/transfer_clk: heap underflow during 3D maze routing.

The rule is now taken off every net before global routing. In the next run
the incremental route after repair stayed in maze routing for 20 minutes, so
the met1 and met2 adjustments were relaxed to 0.30 and 0.25. The first route
then needed 13 extra iterations and every incremental route took under 20 s.

In that run the stock antenna repair with a margin of 30% found 778
violations, inserted 210 jumpers and then failed to legalize two of its
diodes (DPL-0036), which stopped the stage. Antenna repair now runs as a
stage of its own after detailed routing (section 4). Without a margin, the
same repair on the global-route database found 469 violating nets, 77 of
them on SRAM input pins, added 98 jumpers and 1,129 diodes, and legalized
all of them.

The final global route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            279976        141626           50.59%             0 /  0 /  0
   met2            292568        139776           47.78%             0 /  0 /  0
   met3            250334         80214           32.04%             0 /  0 /  0
   met4            170294         36225           21.27%             0 /  0 /  0
   Total           993172        397841           40.06%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4033346 um

repair_design fixed 570 slew and 13 capacitance violations (558 resized, 56
buffers), repair_timing fixed 65 setup endpoints (WNS +0.003 ns) and 12 hold
endpoints. Detailed routing started from there.

4 Detailed Route
================

Detailed routing of the be4950d global route (8 threads, started in the
clean clone at commit 6256482) converged slowly.
The router's counts after each iteration were:

=========  ==========  =========================
Iteration  Violations  Time of the iteration
=========  ==========  =========================
0          65,829      about 14 min
1          46,977      about 12 min
2          43,469      about 13 min
3          15,178      about 16 min
4          5,456       about 11 min
5          3,366       about 15 min
6          2,742       about 10 min
7          2,213       about 10 min
8          1,909       about 11 min
=========  ==========  =========================

Iteration 9 was still running after 17 minutes when the session's runs were
stopped, so the pass ended without a routed database, antenna repair, GDS
or a whole sign-off run. The detailed route restarts from the saved global
route (build/flow/5_1_grt.odb).

Most of them were met1 shorts and spacing (29,797 shorts and 9,074 spacing
markers on met1 after iteration 2, 1,785 and 770 after iteration 5). The
markers of iteration 5 cluster at the foot of the south channel: 2,402 of
3,366 lie in x = 900 to 1,100 um, y = 400 to 600 um, just above the south
macros' pin edge and west of the channel, where the ring node and the core
configuration registers (noise_q, ratio_q, cfg_noise, cfg_ratio, about 2,000
flops in wide transfer registers) meet the bank and table pins. The next pass
should spread that logic (a lower placement density there, or padding on
those flops) rather than change the router's settings.

5 Open South Channel
====================

The soft blockage over the south channel kept the ring node out of the
channel where its ports are, so the placer packed it at the channel's mouth.
Cell density in 100 um bins of the placed database, before and after the
blockage was taken off (the clean run's placement, and a trial clone of
commit 2929b67 run through global route on 6 threads):

======================  ===============  ==============
Bin (x, y in um)        Blocked channel  Open channel
======================  ===============  ==============
900 to 1000, 400        76.4%            34.4%
1000 to 1100, 400       73.5%            48.9%
900 to 1000, 500        92.1%            42.3%
1000 to 1100, 500       91.3%            44.7%
1100 to 1200, 0 to 400  n/r              73.2 to 78.4%
======================  ===============  ==============

With the channel open, 99.9% of the ring node's cell area lay in the south
channel, and the clock tree's setup WNS improved from -0.131 to -0.012 ns.
Global routing, however, ended with overflow after its 30 extra iterations,
most of it over the south coefficient table and in the channel:

.. code-block:: text

   met1            280060        156756           55.97%             2 /  0 / 132
   met2            292568        151757           51.87%             1 /  3 / 981
   met3            250334         87593           34.99%             3 /  1 / 167
   met4            170294         39878           23.42%             0 /  4 / 437
   Total           993256        435984           43.89%             6 /  8 / 1717
   [ERROR GRT-0116] Global routing finished with congestion.

The change was therefore taken back, and the blocked channel stands. The
mouth of the south channel stays the place to relieve: by opening only the
foot of the channel to the ring node, or by padding the ring node's cells,
judged at global route before detailed routing starts.

6 Placement Density
===================

The global placement log of the first pass shows why the mouth was packed.
The soft blockages and macro halos leave less free area than the
utilization suggests, so the placer raised its target density from 0.60 to
0.66 (GPL-0302), and each round of routability-driven placement then raised
it again, to 0.94 in the last round:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.6600.
   [INFO GPL-0079] New target density: 0.7441597
   ...
   [INFO GPL-0063] New Target Density:             0.9360

Routability-driven placement reads the low layer headroom of
flow/fastroute.tcl, not the headroom that global routing uses, so it saw 28%
of its tiles overflowed in every round. Two trial clones were run from
synthesis through global route (7 threads each): trial A turned
routability-driven placement off (commit 90f64cb); trial B did the same and
also made the two channels' soft blockages partial, at a maximum density of
40%, so that part of the ring node could sit near its ports. Cell density in
the densest 50 um window (standard cells without taps and fill, by cell
centre; measured with an uncommitted script):

=====================  ==================  ===========  ===========
Stage                  First pass          Trial A      Trial B
=====================  ==================  ===========  ===========
global placement       0.88                0.72         0.68
detailed placement     1.00                0.81         0.79
clock tree             1.04                0.97         0.90
global route           1.03                0.96         0.90
=====================  ==================  ===========  ===========

=====================================  ============  ===========  ===========
Global route                           First pass    Trial A      Trial B
=====================================  ============  ===========  ===========
target density of the placer           0.66 to 0.94  0.66         0.62
setup WNS after the clock tree (ns)    -0.131        +0.010       +0.002
hold buffers of the clock tree stage   606           615          613
overflow                               0             0            0
usage                                  40.06%        38.02%       39.52%
wirelength (um)                        4,033,346     3,850,296    3,969,680
setup WNS after repair (ns)            +0.003        +0.001       +0.003
hold WNS after repair (ns)             +0.100        +0.101       +0.106
router markers after iteration 0       65,829        60,777       55,526
=====================================  ============  ===========  ===========

After the clock tree the densest windows are no longer at the south mouth
but in the west of the band (x = 350 to 500 um, y = 650 to 800 um), where the
whitening array's registers lie: there, of 19,319 um2 of cells in a 150 um
square after the tree, 10,239 are flops, 1,550 clock buffers and 1,561 hold
buffers (trial A). Trial A keeps the architecture's plan (the ring node in
the band at the foot of the south channel), uses less wire, and was taken.
Trial B was stopped during its second routing iteration.

7 Detailed Route
================

Trial A's clone was reset to commit 90f64cb (the same content) and ``make
signoff SIGNOFF_ARGS=--record`` was started in it; every stage before the
detailed route came from the trial's build (7 threads), and every stage
from detailed routing on runs at the configured 8 threads. The router's
counts after each iteration:

=========  ==========  =====================
Iteration  Violations  Time of the iteration
=========  ==========  =====================
0          60,777      23 min 10 s
1          39,774      23 min 10 s
2          38,791      18 min 9 s
3          11,284      16 min 21 s
4          2,370       7 min 29 s
5          923         3 min 54 s
6          400         2 min 54 s
7          236         3 min 20 s
8          143         3 min 16 s
9          48          2 min 55 s
10         3           3 s
11         3           3 s
12         0           1 min 47 s
=========  ==========  =====================

Iterations 0 and 1 ran beside trial B's router (14 threads in all). The
stage took 1 h 58 min with pin access, and ended with no marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 2688136 um.
   Total wire length on LAYER met1 = 951811 um.
   Total wire length on LAYER met2 = 942645 um.
   Total wire length on LAYER met3 = 566362 um.
   Total wire length on LAYER met4 = 227316 um.
   [INFO ANT-0002] Found 330 net violations.
   [INFO ANT-0001] Found 382 pin violations.

The 923 markers after iteration 5 lay in the west of the band (92 in the
50 um square at x = 450, y = 950 um, the densest), none above 92 in one
square; 827 of them on met1.

8 Antenna Repair
================

The antenna stage (flow/antenna.tcl) took the routed database through its
three rounds of repair_antennas and detailed routing (each round 14 to 25
minutes, most of it in pin access and the router's first passes):

=====  ======================  ========  ===========================
Round  Nets violating before   Diodes    Router markers, first / last
=====  ======================  ========  ===========================
1      330                     1,160     3,159 / 0
2      69                      586       n/r / 0
3      52                      426       2,248 / 0
end    36                      -         -
=====  ======================  ========  ===========================

Of the 36 nets left, 34 end on pins of the north SRAMs: 24 din0 and 3 addr0
pins of the north coefficient table (u_coef_0), and 7 addr0 pins of the
north banks. The other two are a capture register's net (a nand2 input) and
the port ring_in_data[12] (its input buffer). On the SRAM nets the violation
is the side-area ratio of a long met4 segment into the macro pin, for
example:

.. code-block:: text

   Net: u_coef_tables/u_coef_0/net1950
     Pin:   u_coef_tables/u_coef_0/u_macro/din0[21] (sky130_sram_1kbyte_1rw1r_32x256_8)
       Layer: met4
         Partial area ratio: 14079.07
         Required ratio: 9407.24 (Side area) (VIOLATED)

Three rounds of diode repair left them (the stage's log also warns
GRT-0243, "Unable to repair antennas on net with diodes"); a buffer or a layer change next to the pin, which shortens the met4 segment
that the pin sees, is left to closure.

9 Whole Sign-off
================

9.1 First run, commit 90f64cb
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` went on in trial A's clone after the
antenna stage: the finishing steps and the GDS (6 minutes), then the whole
``signoff run`` with 8 jobs (40 minutes, DRC the longest at 38 minutes). The
clone lay where the locked limits could not be found, so lock was N/A, and
the pending list was the one of the unrouted design, so each check that now
passes failed on its stale row. Every check that reads the final netlist
stopped at once on a name that the netlist held twice:

.. code-block:: text

   layout/final.v:102801: ERROR: Cannot add cell `\clk_core_root' because a
   signal with the same name was already created at layout/final.v:506.7-506.20!

flow/cts_root.tcl names both the root buffer and its output net
clk_core_root, which a Verilog module cannot hold. That stopped rtl, equiv,
structure, crossings, gatesim on the final netlist, power and ir, and left
the root net without parasitics. The final stage now renames such nets on
the routed database (flow/names.tcl, commit 9a29679: one net, to
clk_core_root_net); the routing is untouched, so only the finishing steps
were redone (section 9.2). This run's figures are kept in section 9.3
beside the second run's.

9.2 Second run, commit 9a29679
------------------------------

A clean clone of commit 9a29679, lying beside the locked limits, was given a
copy of trial A's build folder (its stamps matched, so make kept every stage
up to the antenna stage) and ran ``make signoff SIGNOFF_ARGS=--record``
(8 jobs): names.tcl, the finishing steps and the GDS (6 minutes), the whole
``signoff run`` (about 40 minutes, DRC 37), the floorplan check on the final
database, and the scan shift and four-state simulations of the final
netlist. runs/signoff.csv was written by this run (``--record``).

The pending list was still the one of the unrouted design, so the verdict
was FAIL: 16 checks passed every item of their own and failed only on a
stale pending row ("nothing fails under the pending row: remove the row").
Four checks failed on the design itself and were open; the pending list now
holds those four and no other:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design, size, coverage, bench, goals, constrained, exceptions, sdc, mutants
   FAIL  structure    7 of 8    crossings 6 of 7    equiv 6 of 7    rtl 6 of 7
   FAIL  gatesim     24 of 25   placement 4 of 5    macros 7 of 8   grid 7 of 8
   FAIL  routing      6 of 7    parasitics 3 of 4   power 4 of 5    ir 2 of 3
   FAIL  corners     12 of 13   lvs 10 of 11        drc 3 of 4      record 0 of 1
         (each: fail pending/*: nothing fails under the pending row: remove the row)
   OPEN  antenna      0 of 1 items passed, 183 s
   OPEN  electrical  13 of 19 items passed
   OPEN  slack       44 of 45 items passed, 322 s
   OPEN  clocks      15 of 16 items passed, 702 s
   SIGNOFF FAIL wmp (not signed off): 10 passed; failed: gatesim, equiv, rtl,
   structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
   corners, parasitics, record; open: antenna, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults

The lines above are condensed from the run's output; the verdict line is
as printed. No whole run has been made with the new pending list, so the
verdict that it gives (OPEN, if nothing else changes) has not been seen.
With the new list, ``signoff run signoff/wmp.toml --only
antenna,slack,clocks,electrical`` on the same database (commit 49c2f60)
showed each of the four as OPEN under its row, with the same figures
(SIGNOFF PARTIAL).

9.3 Figures
-----------

From the second run's report (the first run's figures differ by 10 ps or
less):

=======================================  ==================================
Figure                                   Value
=======================================  ==================================
placed cells, cell area                  103,106, 652,107 um2
wire length, vias                        2,696,123 um, 657,211
router markers, DRC markers              0, 0
setup WNS, func, ss_100C_1v60            -0.251 ns, 7 of 13,197 endpoints
setup WNS, func, tt / ff                 +2.681 ns / +3.749 ns
setup WNS, shift, ss_100C_1v60           +8.530 ns
hold WNS, worst corner                   +0.082 ns
clk_core port skew, ss                   0.671 ns (at most 0.5)
power, total                             65.5 mW
static IR drop                           0.14% VDD, 0.13% VSS (2% limit)
antenna                                  36 nets
slew over 0.75 ns at ss                  1,376 pins (median 0.80, worst 1.013 ns)
capacitance over the limit               4 SRAM dout0 pins, worst 29.92 fF
=======================================  ==================================

The worst setup path runs through 32 cells of the SNR estimator's bin
compare, and its capture clock arrives 0.30 ns before its launch clock
(3.016 against 3.315 ns, from two branches of the same trunk):

.. code-block:: text

   Startpoint: u_snr_estimator/power[0]$_SDFFE_PP0P_
   Endpoint: u_snr_estimator/bin_flags[6]$_DFFE_PP_
      3.3145 ^ u_snr_estimator/power[0]$_SDFFE_PP0P_/CLK
     14.6478 v u_snr_estimator/bin_flags[6]$_DFFE_PP_/D
     14.9200 ^ u_snr_estimator/bin_flags[6]$_DFFE_PP_/CLK
     -0.3000   clock uncertainty
     +0.2133   clock reconvergence pessimism
     -0.4364   library setup time
     -0.2509   slack (VIOLATED)

The slew misses are spread over the logic (582 pins in the lag array, 363
in the whitening array, 178 in the estimator, 114 in the ring node); at
global route, repair_design had cleared every slew miss with estimated
parasitics, and 2,172 diodes were added after it. Closure starts from these
four items: a repair_design and repair_timing round on the routed database
with extracted parasitics, as a scripted ECO stage; a buffer or a layer
change at the 34 SRAM pins with long met4 segments; and the clock skew
between the estimator's and the ports' registers.

9.4 Project Checks on the Final Layout
--------------------------------------

In the same ``make signoff``, the floorplan check on 6_final.odb passed 38
of its 40 items and failed keepout/channel/north and south ("soft blockage
present, 90.0% and 90.7% filled by cells"): on the final database the
channels' rows are closed with filler cells, which the check counted as
logic. In the south channel 86,274 um2 of the cells were fillers, against
about 1,300 um2 of buffers, flops and diodes. The check now leaves filler
cells out, as it left taps out (scripts/floorplan_check.tcl). It still fails
on trial B's placement, whose channels held logic (17.6% and 21.9%). Run
again on the same 6_final.odb at commit 5c9e2f7 (``make floorplan_check
WMP_CHECK_STAGE=6_final``), every item passed: utilization 43.92%, channels
0.4% and 1.3% filled, clock root 1.4 um from the centre of the cross, each
SRAM clock six cells from the root, 6,474 flops in the eight chains.

The simulations of the final netlist passed: SCAN SHIFT PASS (732 s of
simulation, chains of 765 or 766 flops on clk_core and 1,116 on clk_ring)
and FOUR STATE PASS (8 s). ``make signoff`` exited with an error because of
the sign-off's FAIL verdict and the floorplan check's two channel items.

10 Whole Sign-off with the Open List
====================================

``make signoff`` ran again in a clean clone of commit 8fe3fc3, whose build
folder held the build of section 9 with matching content stamps, so no flow
stage was redone. Every sign-off check ran, then the floorplan check, the
clock-path slew check, the scan shift and the four-state simulations. The
target exited 0.

The verdict was ``SIGNOFF OPEN wmp (not signed off): 26 passed; open:
antenna, slack, clocks, electrical; not applicable: frozen, rebuilt,
levels, faults``. The four open checks show the figures of section 9, each
under its row of signoff/pending; every other check passed. The floorplan
check passed all its items, SCAN SHIFT PASS after 808 s of simulation and
FOUR STATE PASS after 7 s.

10.1 Clock-Path Slew
--------------------

The SDC's slew limit of 0.75 ns is set on the whole design, so it holds the
clock paths too. ``make clock_slew`` (scripts/clock_slew.mk and
scripts/clock_slew.tcl) extracts the final layout at each corner with the
kit's OpenRCX rules (maximum at ss, nominal at tt, minimum at ff), then reads
the slew of every cell pin that a clock reaches as a clock, in each mode:
9,321 pins (6,492 register and clock-gate clock pins, 1,400 buffer and
inverter inputs, 870 buffer outputs, 530 inverter outputs, 18 clock-gate
outputs, 6 SRAM clk0 pins and 5 diodes). It fails if any pin is over the SDC's clock-path limit, if the SDC
sets none or sets one in a form the script does not read, or if a run ends
without its result line. The clock ports are left out: their slew is the
SDC's input transition.

====================  ===========  ==========================================  ========
Corner, both modes    Clock pins   Worst pin                                   Slew
====================  ===========  ==========================================  ========
ss_100C_1v60          9,321        clk_core_root/A                             0.5598 ns
tt_025C_1v80          9,321        clkbuf_4_5_0_u_lag_array/power_clk/A        0.3532 ns
ff_n40C_1v95          9,321        clkbuf_4_5_0_u_lag_array/power_clk/A        0.2569 ns
====================  ===========  ==========================================  ========

Every pin is under 0.75 ns at every corner and mode. The worst is the root
buffer's input at the end of the clk_core port net. ``make
clock_slew_fault`` runs the same measurement at ss with the SDC and one more
line, ``set_max_transition -clock_path 0.05 [all_clocks]``; it ended
``clock_slew FAIL fault: 9321 clock pins, 8717 over; worst clk_core_root/A
0.5598 ns (at most 0.0500)``, as it should (run on the same layout, from
the working tree of commit 8fe3fc3 before it was committed, with the same
scripts).

