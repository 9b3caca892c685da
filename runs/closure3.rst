.. ============================================================================
.. closure3.rst  Third round of closure, one run of both revisions
.. ============================================================================

==================================
Closure of Both Revisions, Round 3
==================================

The second round (Closure of Both Revisions, Round 2) closed every class of
the base revision in a trial build and took the lag-2 revision through
global route, but no single commit had been run from an empty build folder.
This round finds why the base trial's port skew rose from 0.175 ns at
global route to 0.416 ns at sign-off, fixes the flow's list of port
registers, and runs ``make signoff SIGNOFF_ARGS=--record`` once for both
revisions from a clean clone.

1 Port Skew Between Global Route and Sign-off
=============================================

The sign-off's clocks item on the base trial read 0.416 ns, with 501
``clk_core`` port registers:

.. code-block:: text

   port skew clk_core: 0.4158 ns, worst u_whitening_array/g_next[0].sample_held[0]$_DFF_P_/CLK
   at 3.261 ns against a mean of 3.677 ns

The flow's list (flow/port_registers.tcl) held 492 ``clk_core`` registers,
and the worst register of the sign-off was not among them. It is the last
register of scan chain 5 and drives ``scan_out[5]``. The flow took the
registers of every input and output port except the scan ports, so the
first and last registers of each chain were neither balanced by the tree
stage (flow/port_balance.tcl) nor measured by the global-route gate
(scripts/port_skew.tcl). The sign-off counts them, because the scan ports
carry budgets in function (WMP Integration Datasheet, section 6).

A single STA session on the base trial's global-route database (ss, global
route parasitics) measured the chain ends that the flow had left out. Each
of their leaves is driven by a clkbuf_16 of the tree, which the balance can
delay.

===========  ====================================================  ===========
Revision     Register                                              From mean
===========  ====================================================  ===========
base         g_next[0].sample_held[0], drives scan_out[5]          -0.440 ns
base         g_next[2].sample_held[0], receives scan_in[6]         -0.441 ns
lag-2        u_coef_tables/coefficients[3], receives scan_in[5]    -0.672 ns
lag-2        u_window_banks/capture_v[0][31], receives scan_in[0]  -0.575 ns
===========  ====================================================  ===========

The lag-2 figures are over the 0.5 ns limit, so the lag-2 sign-off would
have failed its clocks class on them. The sign-off's set of 501 registers
was not reproduced exactly (the flow's new list is a superset).

Commit d5e5de7 leaves out only the clock, ``scan_en`` and ``scan_mode``
inputs and takes every output, the scan outputs included. The balance and
the 0.4 ns gate at global route then act on the same registers as the
sign-off's item.

2 Late Port Registers
=====================

The first clean run of d5e5de7 (run3a) was stopped in its global route,
because the tree stage of both revisions had already left port registers
well over the 0.4 ns gate of the global-route stage. Its balance lines, at
ss with placement parasitics:

.. code-block:: text

   base   port_balance: after the tree, mean of 5359 sinks 3.803 ns, worst port register 0.528 ns from it
          port_balance: 32 leaves get a delay cell
          port_balance: balanced, mean of 5359 sinks 3.826 ns, worst port register 0.505 ns from it
   lag-2  port_balance: after the tree, mean of 5896 sinks 3.931 ns, worst port register 0.719 ns from it
          port_balance: 43 leaves get a delay cell
          port_balance: balanced, mean of 5896 sinks 3.972 ns, worst port register 0.434 ns from it

A session on each tree database listed the port registers by their
distance from the mean. The worst were late, not early, and all were scan
chain ends in the lag array:

.. code-block:: text

   base   +0.505 u_lag_array/partial_high[0][10]$_DFF_P_/CLK leaf=clknet_leaf_51_u_lag_array/multiply_clk
          +0.502 u_lag_array/partial_high[0][6]$_DFF_P_/CLK  leaf=clknet_leaf_56_u_lag_array/multiply_clk
          +0.436 u_lag_array/product[1][29]$_DFF_P_/CLK      leaf=clknet_leaf_24_u_lag_array/multiply_clk
          +0.116 u_whitening_array/rounded[2][0]$_DFF_P_/CLK (next latest)
   lag-2  +0.433 u_lag_array/product[9][6]$_DFF_P_/CLK       leaf=clknet_leaf_67_u_lag_array/multiply_clk
          +0.432 u_lag_array/partial_low[8][12]$_DFF_P_/CLK  leaf=clknet_leaf_69_u_lag_array/multiply_clk
          +0.430 u_lag_array/partial_high[6][5]$_DFF_P_/CLK  leaf=clknet_leaf_3_u_lag_array/multiply_clk
          +0.231 u_snr_estimator/beam_q[1]$_DFFE_PP_/CLK (next latest)

Every leaf of the multiply clock arrives 0.35 to 0.5 ns after the mean
(4.16 to 4.34 ns against 3.83 ns on the base revision), because the branch
has four levels of buffers after its clock gate, which itself hangs from a
leaf of the root tree. The balance only delays early leaves, and no delay
cell can make a late register earlier.

The balance now gives each port register that arrives more than 0.3 ns
after the mean (WMP_PORT_LATE_NS) a clock buffer of its own, fed from a net
higher up the same branch, so that it keeps its clock gate. Each net up to
the gate's output is tried with clkbuf_1, clkbuf_2 and clkbuf_4, and the
pair closest to the mean is kept. The buffers are made in the database and
each trial estimates the parasitics again, because the estimator refused an
incremental change made outside the resizer (EST-0104). A session that ran
the new step on run3a's tree databases gave:

.. code-block:: text

   base   port_balance: u_lag_array/partial_high[0][10]$_DFF_P_/CLK on sky130_fd_sc_hd__clkbuf_4
          from clknet_2_2_0_u_lag_array/multiply_clk, 0.079 ns from the mean
          port_balance: balanced, mean of 5359 sinks 3.830 ns, worst port register 0.165 ns from it
   lag-2  port_balance: balanced, mean of 5896 sinks 3.976 ns, worst port register 0.254 ns from it

The step took about 7 minutes a revision, three registers each. Commit
4026604 carries it, and run3 was started from it.

3 Run3: Tree and Global Route
=============================

run3 is ``make signoff SIGNOFF_ARGS=--record`` of commit 4026604 in a clean
clone with an empty build folder, started at 10:48 (UTC), both flows side
by side at seven threads each. The tree stage's balance read:

.. code-block:: text

   base   port_balance: after the delay cells, mean of 5359 sinks 3.826 ns, worst port register 0.505 ns from it
          port_balance: 3 port registers later than 0.300 ns after the mean get a tap
          port_balance: u_lag_array/product[1][29]$_DFF_P_/CLK on sky130_fd_sc_hd__clkbuf_2
          from clknet_2_3_0_u_lag_array/multiply_clk, 0.019 ns from the mean
          port_balance: balanced, mean of 5359 sinks 3.830 ns, worst port register 0.166 ns from it
   lag-2  port_balance: balanced, mean of 5896 sinks 3.975 ns, worst port register 0.253 ns from it

The global-route stage passed its port-skew gate on both revisions, with the
flow's list now holding 504 (base) and 585 (lag-2) ``clk_core`` port
registers:

.. code-block:: text

   base   port_skew clk_core: 504 port registers, arrival 3.429 to 3.717 ns, mean of 5359 sinks 3.543;
          worst 0.174 (u_whitening_array/rounded[2][0]$_DFF_P_/CLK), 0 over 0.400 (global route parasitics)
   lag-2  port_skew clk_core: 585 port registers, arrival 3.371 to 3.863 ns, mean of 5896 sinks 3.626;
          worst 0.256 (u_output_stage/head[305]$_DFF_P_/CLK), 0 over 0.400 (global route parasitics)

The table below gives the stages up to global route (times are wall-clock,
from the stage logs).

=====================================  =============  =============
Figure                                 base           lag-2
=====================================  =============  =============
synthesis                              1 min 39 s     1 min 55 s
global placement and resizing          4 min          4 min
clock tree, balance and repair         14 min 30 s    16 min 44 s
global route and repair                19 min 18 s    22 min 40 s
setup after global-route repair, ss    +0.152 ns      +0.020 ns
hold after global-route repair, ff     +0.100 ns      +0.101 ns
global-route overflow                  0              0
port skew at global route              0.174 ns       0.256 ns
antenna nets after the diode repair    0              0
=====================================  =============  =============

4 Run3: Detailed Route Stalls
=============================

The detailed route of both revisions, the first on the south pin strips
(Closure of Both Revisions, Round 2, section 4.2), converged far more slowly
than run1's on the same RTL. The router's counts and the time of each
iteration at seven threads:

=========  =====================  =====================  ======================
Iteration  base (run3)            lag-2 (run3)           base, run1 placement
=========  =====================  =====================  ======================
0          62,355 (19 min)        73,546 (23 min)        60,344
3          12,801 (26 min)        19,998 (34 min)        11,271
5          2,629 (9 min)          7,071 (16 min)         971
6          1,906 (7 min)          5,320 (16 min)         n/r
9          1,413 (16 min)         stopped                n/r
10         905 (35 min)           stopped                29
11         694 (34 min)           stopped                n/r
=========  =====================  =====================  ======================

The base revision's count fell by only 4% between iterations 8 and 9, and
iteration 10 took 35 minutes. The lag-2 revision was four iterations behind
it after 2 h 40 min. At that rate neither revision would finish with
its sign-off in one session, so the lag-2 flow was stopped at 14:20 to free
its cores for a placement trial (section 5). The base flow was stopped at
15:42, after iteration 11 (694 markers), for a trial of its own.

The router's marker report after iteration 5 places the markers in the band
below the north banks' pin edge, over the whitening array. Counted in
100 um squares:

.. code-block:: text

   base   (500-600, 800-900) 548   (400-500, 800-900) 389   (200-300, 1000-1100) 371   of 2,629
   lag-2  (600-700, 800-900) 2,165 (600-700, 900-1000) 1,259 (1100-1200, 700-800) 452  of 7,071
   lag-2  types: Short 4,815, Metal Spacing 2,235, Cut Spacing 12

Most are met1 shorts and spacing markers between cell pins, the sign of
cells too tightly packed for pin access. A session that summed the cell
area and pins of the global-route databases in 50 um squares found the
same squares at 88 to 99% cell area with up to 2,093 pins each (base), where
run1's placement held 75 to 88% in them.

The cause is the global placer's free area. The gaps and both channels
carry soft blockages (flow/macros.tcl), which the placer counts as fixed
area, and the south pin strips added 43,179 um2 to them. The placer then
cannot reach its target density of 0.60 and spreads the cells uniformly at
the lowest density that fits:

.. code-block:: text

   run1 base    [INFO GPL-0017] Fixed instances area: 1419383.802 um^2   uniform density 0.6500
   run3 base    [INFO GPL-0017] Fixed instances area: 1461689.376 um^2   uniform density 0.6800
   run3 lag-2   [INFO GPL-0017] Fixed instances area: 1461689.376 um^2   uniform density 0.7400

Repair after placement then adds about 16% of cell area in place (575,544
um2 movable at placement, 666,779 um2 at sign-off on the round-2 trial), so
the band reaches 90% locally. The two channels alone take 193,106 um2 of the
core (243 um by 397.5 um each), more than the wires through them need: the
WMP Design Specification sizes the channel at 80 um for routing.

5 Trial: North Channel Open
===========================

The north channel carries no pins, so its soft blockage was taken out
(flow/macros.tcl) and the lag-2 revision was taken from run3's synthesis
through global route in a trial build (xe) at seven threads. The placer's
free area grew and its uniform density fell:

.. code-block:: text

   run3 lag-2   [INFO GPL-0017] Fixed instances area: 1461689.376 um^2   uniform density 0.7400
   trial lag-2  [INFO GPL-0017] Fixed instances area: 1374150.419 um^2   uniform density 0.6800

The same session as in section 4 counted the 50 um squares of each tree
database by their cell area. The trial's lag-2 placement is as loose as
run1's base placement, whose detailed route ended clean after 17
iterations.

========================  =======================  ===========  ===========  ===========
Tree database             Squares holding cells    Over 80%     Over 85%     Over 90%
========================  =======================  ===========  ===========  ===========
run1 base                 493                      26           11           4
run3 base                 486                      36           17           8
run3 lag-2                486                      78           44           22
trial lag-2               522                      34           14           3
========================  =======================  ===========  ===========  ===========

The trial's global route had no overflow, and setup after its repair was
far better than run3's:

=====================================  =============  =============
Figure                                 run3 lag-2     trial lag-2
=====================================  =============  =============
setup after global-route repair, ss    +0.020 ns      +0.143 ns
hold after global-route repair, ff     +0.101 ns      +0.101 ns
global-route overflow                  0              0
met1 / met2 usage at global route      50.3% / 47.2%  52.7% / 49.2%
port skew after the tree's balance     0.253 ns       0.295 ns
clock tree stage                       16 min 44 s    5 min 54 s
global route stage                     22 min 40 s    20 min 57 s
=====================================  =============  =============

The stage still failed, on its own SRAM pin check:

.. code-block:: text

   macro_pins_check: 234 SRAM inputs, driver at most 75.2 um beyond the nearest row; 176 capture flops, at most 45.7 um
   Error: global_route.tcl, 121 macro_pins_check: 1 SRAM pins over the limit, such as
   {u_window_banks/u_bank_v0/u_macro/din0[5] driven from 75.2 um beyond the rows}

The stage's setup repair had removed four buffers (RSZ-0059), and the first
reading was that the pin buffer of din0[5] was one of them. Setup repair
was set to keep every buffer (SKIP_BUFFER_REMOVAL, commit 41799a5), and the
stage was run again on the same tree database. It failed the same way. A
third run wrote the database before the pin check, which showed the pin
buffer in place and a new buffer between it and the pin:

.. code-block:: text

   net u_window_banks/u_bank_v0/net4273, pin din0[5] at (356.01, 410.57)
     u_window_banks/u_bank_v0/wire4274          sky130_fd_sc_hd__buf_4  at (414.92, 437.92)
   input net u_window_banks/u_bank_v0/macro_pin_net_155536
     u_window_banks/u_bank_v0/macro_pin_buffer_155537  sky130_fd_sc_hd__buf_2  at (365.24, 435.2)

The stage's design repair had found one capacitance violation (RSZ-0036)
and put wire4274 on the pin's net, 59 um east of the pin, as on u_bank_v0
dout0[29] in run1 (WMP Design Review Record, DR-37): the global route takes
the short pin net on a detour. The buffer-removal setting did not cause the
failure and was taken out again. The fix is still open. The pin nets could
be kept from the stage's design repair, or the detour found at its GCells.

The base revision was also placed with the north channel open (trial xf,
from run3's synthesis): its global placement ran at a uniform density of
0.63, against 0.68 in run3. Its global-route stage passed every check:

=====================================  =============  =============
Figure                                 run3 base      trial base
=====================================  =============  =============
uniform density of global placement    0.68           0.63
port skew after the tree's balance     0.166 ns       0.265 ns
setup after global-route repair, ss    +0.152 ns      +0.111 ns
hold after global-route repair, ff     +0.100 ns      +0.100 ns
global-route overflow                  0              0
met1 / met2 usage at global route      48.6% / 45.3%  50.9% / 47.6%
port skew at global route              0.174 ns       0.261 ns
SRAM pin drivers, farthest             n/r            35.3 um
antenna nets after the diode repair    0              0
=====================================  =============  =============

Neither a detailed route nor a sign-off has been run with the channel open. Commit 41799a5 carries the open channel and the floorplan
check, which now holds only the gaps and the south channel, and passed that
check, its fault case and the early sign-off on the base placement in a
clean clone.
