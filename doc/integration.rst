.. ============================================================================
.. integration.rst  Integration datasheet of the wmp hard block
.. ============================================================================

=================================
WMP Integration Datasheet
=================================

1 Block
=======

``wmp`` is one flat hard block in sky130hd with six
sky130_sram_1kbyte_1rw1r_32x256_8 macros inside its outline. It is closed at
84 MHz on ``clk_core`` and 20 MHz on ``clk_ring``, has signal pins on its
west, east and south edges only, and takes its supplies on met5 straps that
run from the west edge to the east edge. The ports, protocols and registers
are given in the WMP Interface Specification, and the floorplan in the WMP
Design Specification (section 10).

The figures below are those of the base revision's final database (SHA-256
of 6_final.odb beginning edeb8d10), which is the database of the whole
sign-off recorded in the First Full Pass (sections 9 and 10). That sign-off
ended SIGNOFF OPEN, so the block is not signed off. Four items are open:
36 antenna nets into the north SRAMs' pins, slew over 0.75 ns on 1,376 pins,
setup at ss_100C_1v60 short by 0.251 ns on 7 internal endpoints, and a
``clk_core`` port skew of 0.671 ns at ss_100C_1v60 against 0.5 ns. The final
revision (``wmp_lag2``) will be handed off from its own database with the
same command (section 8), and its figures will replace these.

2 Outline and Placement
=======================

The block is an abstract of class BLOCK with its origin at the lower left
corner of the die. Its size is read back from the hand-off LEF by
``make handoff`` (section 8).

================================  ==========================================
Quantity                          Value
================================  ==========================================
width x height                    1,747.08 x 1,455.20 um
die area                          2,542,351 um2
core inside the die               1,722.24 x 1,428.00 um
die margins                       12.42 um (x), 13.60 um (y)
utilization, base revision        43.92%
signal routing layers             met1 to met4
supply pin layer                  met5
================================  ==========================================

The core, margins and utilization come from the WMP Design Specification
(section 10) and the floorplan check of the final database.

The abstract blocks nwell, pwell, li1 and met1 to met5 over the full width
from the die's lower edge up to y = 1,443.485 um, the top of the area that
the abstract writer found occupied. The strip above it, 11.7 um high, is
left open in the LEF, but the top must still route nothing across the
outline, because the block is reached only at its pins. The north edge
carries no pins, and the pins of the other three edges are flush with the
die boundary and 2.0 um deep.

The abstract LEF has no antenna values on its pins. A top-level antenna
check therefore passes nets into the block on the LEF alone while the merged
GDS may break the rule. Each input pin must be given a gate area in a
run-time copy of the LEF (the flow used 0.06 um2 on the SRAM pins), or the
top must place a diode next to each pin.

3 Signal Pins
=============

The pins are grouped below by edge, as runs of neighbouring pins of one
port. Positions are the pin centres along the edge, measured from the
block's origin (y on the west and east edges, x on the south edge), and the
bits of a run lie in the order given, from the south or from the west. The
west and east pins are met3 shapes 0.30 um wide. The south pins alternate
between met2 (0.14 um wide) and met4 (0.30 um wide), so that pins on one
layer are about 3.7 um apart, with ``clk_core`` on met4 and ``clk_ring`` on
met2. The exact shapes are in the hand-off LEF.

.. include:: integration_pins.inc

The samples enter on the west edge with the V samples (``s_axis_tdata[63:32]``)
at the south end, facing the south banks, and the H samples at the north end.
The record leaves on the east edge. Clocks, resets, the ring and the scan
ports sit in the south channel at x = 1,022 to 1,245 um, below the root of
the clock tree.

4 Supplies and Power Grid
=========================

The block has two supply ports, VDD and VSS, both on met5 only. The grid
(flow/pdn.tcl) is listed below.

=====================  ======  ==========  ==========  ================================
Layer                  Dir     Width (um)  Pitch (um)  Use
=====================  ======  ==========  ==========  ================================
met1                   horiz.  0.48        2.72        cell rails on every row edge
met4                   vert.   1.60        54.28       inner straps, offset 13.57 um
met5                   horiz.  1.60        27.20       block supply pins, offset 13.60 um
=====================  ======  ==========  ==========  ================================

The met5 straps run across the whole width of the die, from x = 0 to
x = 1,747.08 um, and alternate between VDD and VSS every 13.6 um. VSS has 53
straps, centred from y = 27.20 to 1,441.60 um, and VDD has 52, centred from
y = 40.80 to 1,428.00 um. Over each SRAM the met5 straps drop onto the
macro's met4 supply pins (vccd1 and vssd1). The top joins the block at the
straps' ends on the west and east edges, or by its own met5 straps laid on
the same tracks. The block has no supply ring of its own.

The power figures are listed below with their sources.

=========================================  =======================  =================================================
Figure                                     Value                    Source
=========================================  =======================  =================================================
total power, workload, tt_025C_1v80        65.5 mW                  whole sign-off, power check (First Full Pass, 9.3)
of which in the six SRAMs                  33.8 mW                  same run, macro power
power added to each SRAM for IR drop       4.0 mW                   signoff/wmp.limits.toml, power.macro_mw
leakage                                    0.06 mW                  same run
static IR drop, VDD / VSS                  0.14% / 0.13% (2.5 mV)   whole sign-off, ir check (2% limit per rail)
IR feed points, VDD / VSS                  104 / 106                signoff/wmp.power.toml, both ends of every strap
=========================================  =======================  =================================================

The SRAM's Liberty view gives only part of its power, so the sign-off adds
4.0 mW to each SRAM instance, and the total power and the IR drop are
estimates. The drop was computed with ideal supplies at both ends of every
met5 strap. A top that feeds the straps from one side only, or through a
narrower grid, must repeat the analysis with its own feed points.

5 Clocks and Resets
===================

The block has two clocks, asynchronous to each other. Their periods in
each mode are given by the SDC of the mode (section 8).

=========  =========  ====================  ==============  ==========================================
Clock      Pin layer  Mode func             Mode shift      Domain
=========  =========  ====================  ==============  ==========================================
clk_core   met4       11.904 ns (84 MHz)    40 ns (25 MHz)  signal processing, streams, chains 0 to 6
clk_ring   met2       50 ns (20 MHz)        40 ns (25 MHz)  ring node, ring ports, chain 7
=========  =========  ====================  ==============  ==========================================

Setup uncertainty is 0.30 ns and hold uncertainty 0.05 ns in both modes, and
the slew limit is 0.75 ns on every pin, clock pins included. ``clk_core``
drives one clkbuf_16 at the centre of the cross (1,133.44, 728.96 um, First
Full Pass, section 2), about 730 um from its pin, so the port's net is long
and the top's driver adds to the insertion delay.

The insertion delays below are the clock tree paths of the hand-off Liberty
models (section 8), with the clock pins driven by an ideal edge. A buf_4 on
``clk_core``, as the block's SDC assumes, adds 0.64 ns at ss_100C_1v60 to
every value of that clock. That figure comes from one extra session that
wrote the ss model with the SDC's driving cell kept, outside ``make
handoff``, on the same database and the same ss parasitics.

==============  ===============  ===============  ===============
Clock           ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==============  ===============  ===============  ===============
clk_core        2.28 to 3.45 ns  1.28 to 1.93 ns  0.87 to 1.27 ns
clk_ring        1.73 to 2.12 ns  0.98 to 1.17 ns  0.66 to 0.78 ns
==============  ===============  ===============  ===============

The port budgets of section 6 count from the mean clock arrival at the
block's port registers, measured with the SDC's buf_4 on the clock pins.
The whole sign-off of the final database measured these means and the spread
of the port registers around them.

==============  ======================  ======================  ======================
Clock           ss_100C_1v60            tt_025C_1v80            ff_n40C_1v95
==============  ======================  ======================  ======================
clk_core mean   3.692 ns, skew 0.671    2.040 ns, skew 0.361    1.334 ns, skew 0.230
clk_ring mean   2.583 ns, skew 0.259    1.426 ns, skew 0.125    0.939 ns, skew 0.073
==============  ======================  ======================  ======================

The skew of ``clk_core`` at ss_100C_1v60 is over its 0.5 ns limit (147 of 502
port registers), which is one of the open items of section 1.

Both resets are active low. ``rst_core_n`` asserts asynchronously and is
released through a two-stage synchronizer on ``clk_core``. ``rst_ring_n``
takes effect on ``clk_ring`` edges, from the second edge after the fall to the
third after the rise. Both clocks must run during a reset and for four cycles
after it ends. The minimum lengths
are those of the WMP Interface Specification (section 9).

=================  =================  ===============================================
Reset              Minimum length     Effect
=================  =================  ===============================================
rst_core_n alone   6 clk_ring cycles  core emptied, the node reloads the core
rst_ring_n alone   3 clk_ring cycles  ring registers reset, the core keeps its set
both               6 clk_ring cycles  the node loads the reset values into the core
=================  =================  ===============================================

The reset pins have no clock. Their wires to the synchronizers and on to the
registers' clears are bounded by ``set_max_delay 11.904`` from the pins, and
their hold checks are cut because assertion is asynchronous.

6 Port Timing Budgets
=====================

The block was closed to the budgets below (constraints/wmp_func.sdc and
constraints/wmp_shift.sdc, held by signoff/wmp.limits.toml and
signoff/wmp.toml under timing.port). An input budget is the time after the
clock edge at the block's mean register arrival (section 5) by which the top
must present the input, and an output budget is the time that the top needs
after the output before the next such edge. Every input is driven by a
sky130_fd_sc_hd__buf_4 and every output loaded with 10 fF.

=======================================  =========  ======  ==================  ==================
Ports                                    Clock      Dir     func max / min      shift max / min
=======================================  =========  ======  ==================  ==================
s_axis_tdata, tuser, tlast, tvalid       clk_core   in      6.0 / 0.0 ns        6.0 / 0.0 ns
s_axis_tready                            clk_core   out     6.0 / 0.0 ns        6.0 / 0.0 ns
m_axis_tdata, tuser, tlast, tvalid       clk_core   out     4.2 / 0.0 ns        4.2 / 0.0 ns
m_axis_tready                            clk_core   in      4.2 / 0.0 ns        4.2 / 0.0 ns
ring_in_valid, ring_in_data              clk_ring   in      20.0 / 0.0 ns       20.0 / 0.0 ns
ring_out_valid, ring_out_data            clk_ring   out     20.0 / 0.0 ns       20.0 / 0.0 ns
scan_in[6:0], scan_out[6:0]              clk_core   both    2.0 / 0.0 ns        10.0 / 0.0 ns
scan_in[7], scan_out[7]                  clk_ring   both    2.0 / 0.0 ns        10.0 / 0.0 ns
rst_core_n, rst_ring_n                   none       in      11.904 ns to regs   11.904 ns to regs
scan_en, scan_mode                       none       in      held at 0           held at 1
=======================================  =========  ======  ==================  ==================

Every output is driven from a register. The scan ports carry small budgets
in function only to keep their paths timed, because they are static there.
In shift the tester drives and samples the chains at 25 MHz through the
chip's pads, with 10 ns on each side. ``scan_en`` and ``scan_mode`` are
static in every mode and must be held low in function.

7 Scan Chains
=============

The block has eight full-scan chains, stitched by placement, with 6,474
flops in all. The lengths below were traced through the final netlist by
scripts/scan_chains.py in ``make scan_shift`` (First Full Pass, section 9.4),
where SCAN SHIFT PASS was reached.

=====  ==========  ============  ========
Chain  Clock       Length        Inverted
=====  ==========  ============  ========
0      clk_core    765 flops     no
1      clk_core    766 flops     no
2      clk_core    765 flops     no
3      clk_core    766 flops     no
4      clk_core    765 flops     no
5      clk_core    766 flops     no
6      clk_core    765 flops     no
7      clk_ring    1,116 flops   no
=====  ==========  ============  ========

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. In shift, ``scan_mode``
and ``scan_en`` are high, which forces the clock gates on and holds the
synchronized resets inactive. The reset synchronizers' flops are in the
chains and are cleared directly by the reset pins, so both resets must be
held high while shifting. In function ``scan_out[6:1]`` are unknown after
reset, because those chains end on datapath flops without a reset. The
shift test covers shift only, not capture (WMP Testbench Test Plan, section
8).

8 Hand-off Views
================

The views are built from a revision's final database into the build folder
and are not kept in the repository. The target takes the revision's flow
folder and an output folder:

.. code-block:: text

   make handoff HANDOFF_BUILD=build/flow HANDOFF_OUT=build/handoff/wmp
   make handoff HANDOFF_BUILD=build/lag2/flow HANDOFF_OUT=build/handoff/wmp_lag2

The flow folder must hold 6_final.odb, 6_final.gds, 6_final.v and the
run-time SRAM Liberty copy under views/. The target never rebuilds them,
and it stops if any is missing. It runs at most two single-thread openroad
sessions at a time (HANDOFF_JOBS), fails if any session fails or any view is
missing, reads back the LEF and each Liberty model against the database's
ports and the corner's temperature and voltage, and writes MANIFEST with
each view's size and SHA-256 (a SPEF's hash changes with every extraction,
because its header carries the date). Each group of views is rebuilt only
when the content of its inputs changes. ``make handoff_fault`` shows the target
failing without 6_final.odb and the read-back refusing an ff model under the
ss name. ``make pin_table`` regenerates the table of section 3.

The views of the base revision are listed below with their sizes and the
time of each session, from a run of ``make handoff`` into an empty output
folder (two sessions at a time, 3 min 8 s in all, read-back included).

===========================  ============  =============================================================
File                         Size (bytes)  Content
===========================  ============  =============================================================
gds/wmp.gds                  115,142,388   copy of 6_final.gds, SRAM layouts included
lef/wmp.lef                  58,248        abstract (write_abstract_lef -bloat_occupied_layers), 15 s
verilog/wmp.v                19,168,773    copy of 6_final.v, without physical-only cells
lib/wmp_ss_100C_1v60.lib     228,310       timing model (write_timing_model), mode func, 58 s
lib/wmp_tt_025C_1v80.lib     228,302       timing model, mode func, 59 s
lib/wmp_ff_n40C_1v95.lib     228,301       timing model, mode func, 61 s
spef/wmp_ss_100C_1v60.spef   107,818,866   OpenRCX, kit's maximum rules, 43 s
spef/wmp_tt_025C_1v80.spef   106,900,079   OpenRCX, kit's nominal rules, 50 s
spef/wmp_ff_n40C_1v95.spef   106,164,420   OpenRCX, kit's minimum rules, 47 s
sdc/wmp_func.sdc             7,540         functional SDC, as signed off
sdc/wmp_shift.sdc            7,574         shift SDC, as signed off
===========================  ============  =============================================================

Each Liberty model is written in a session of its own with only that
corner's cell library, the SRAM's typical view and that corner's SPEF loaded,
because a session with several corners gives every model the slow corner's
clock-to-output. The models are written from the functional SDC with its
``set_driving_cell`` line removed, so their arcs start from an ideal edge at
the pin and the top adds its own drivers (the buf_4 would add 0.64 ns to
``clk_core``, section 5). write_timing_model sets the SDC's port delays,
loads and derates aside, so the models carry none of them. They hold 288
pins each: the 286 signal pins, and VDD and VSS as plain input pins with no
arc. ``m_axis_tuser[3]`` has no arc, because it is tied low, and
``s_axis_tuser[3]``, which is not read, has no check. Shift mode has no
model of its own, and the scan ports' arcs in the models are those of
function.

Both SDC files source the sign-off tool's helper (/opt/signoff/sdc.tcl),
which ties the port delays to the mean clock arrival of section 5. A top
that reads them must have that helper, or must set its delays against the
mean arrivals of section 5 by hand.

9 Estimates
===========

The SRAM has a typical view only (TT, 1.8 V, 25 C), and every figure that
rests on it at another corner is an estimate. The figures of this datasheet
that are estimates for that reason are listed below.

===============================================  ================================================
Figure                                           Why it is estimated
===============================================  ================================================
SRAM arcs in the ss and ff Liberty models        the typical view is used at every corner
setup and hold of paths through an SRAM          10% derate on a typical view in sign-off
total power and the SRAMs' share                 4.0 mW added to each SRAM's Liberty power
static IR drop                                   rests on the power above, with ideal feed points
===============================================  ================================================

In sign-off the SRAM cells carry a 10% derate on top of the 5% on every cell
and net. The Liberty models carry neither, so a top that times the block by
its models must add its own derates.
