.. ============================================================================
.. spec.rst  Design specification of the whitening moment processor
.. ============================================================================

==================================
WMP Design Specification
==================================

1 Design
========

The whitening moment processor (``wmp``) takes the range-oversampled H and V
samples of six time-multiplexed receive beams in gate-major order and returns,
for every gate, one record of moment sums. A gate is M pulses (8 to 64) of
four range-oversampled samples. The block is one flat level in sky130hd with
six 256x32 SRAM macros, closed at 84 MHz. Its ports, registers and the outcome
of meeting requests are given in the WMP Interface Specification.

Samples flow west to east through five stages. The input framer writes each
gate's window into one of two ping-pong banks per polarization while the SNR
estimator sums the raw power. At the end of the window the estimator picks one
of 16 SNR bins. The whitening array then reads the finished bank and applies
the bin's 4x4 real transform to the four samples of each pulse, while the next
window fills the other bank. The lag-product array forms the moment products
of the whitened samples and sums them over the dwell, and the output stage
sends the record. The register ring node runs on its own clock and carries
settings into the core through a req/ack handshake and coefficients through a
small FIFO.

2 Units
=======

The RTL has one module per file. The units and their instance names in the
top are listed below.

=====================  =====================  =========  ================================================
Instance               Module                 Clock      Contents
=====================  =====================  =========  ================================================
u_input_framer         wmp_input_framer       clk_core   stream slave, window count, bank write registers, framing errors, record credit
u_window_banks         wmp_window_banks       clk_core   four SRAM wrappers, ping-pong select, port arbitration, read capture registers
u_snr_estimator        wmp_snr_estimator      clk_core   two I^2+Q^2 units, 41-bit power sum, threshold multiplier and registers, compares
u_coef_tables          wmp_coef_tables        clk_core   two SRAM wrappers, active and standby select, FIFO drain, capture and fan-out registers
u_whitening_array      wmp_whitening_array    clk_core   pass control, pulse sample registers, eight 16x12 multipliers, row sums, rounding
u_lag_array            wmp_lag_array          clk_core   one-pulse delay line, eight 16x16 multipliers, eight 40-bit accumulators
u_output_stage         wmp_output_stage       clk_core   two-record buffer, stream master
u_core_config          wmp_core_config        clk_core   applied set, settings-loaded flag, handshake, standby use
u_ring_node            wmp_ring_node          clk_ring   ring stage, register file, transfer register, handshake, FIFO write
u_coef_fifo            wmp_coef_fifo          both       four-word asynchronous FIFO with Gray pointers
=====================  =====================  =========  ================================================

Every instance of a kit cell or macro sits in a wrapper: ``wmp_sram_256x32``
(sky130_sram_1kbyte_1rw1r_32x256_8, instance u_macro), ``wmp_clock_gate``
(sky130_fd_sc_hd__sdlclkp), ``wmp_sync`` (two-flop synchronizer) and
``wmp_reset_sync``. The write side of the coefficient FIFO takes the core
reset through ``wmp_reset_bridge`` (section 8). The package ``wmp_pkg`` holds LANES,
the widths, the node address and the register map.

The design is built with LANES = 8, one H/V sample pair every two cycles. The
first synthesis measured the cell count given in section 12, nearest to the
planned 38,000 at eight lanes, so the four-lane schedule is not built.

3 Arithmetic
============

3.1 Formats
-----------

Samples are 16-bit two's complement. Coefficients are 12-bit two's complement
with 8 fraction bits (-8.0 to +7.996), because the whitening transform of
strongly correlated oversampled samples has entries up to about 8. Noise
powers are 32-bit unsigned, in units of the power sum. Ratios are 16-bit
unsigned with 8 fraction bits. Record sums are 40-bit two's complement.

3.2 Power and Bin
-----------------

The raw power of a window is

    P = sum over the 4M beats of (H_I^2 + H_Q^2 + V_I^2 + V_Q^2)

which is unsigned and fits 41 bits. The fifteen thresholds of a gate are

    T_k = floor(N_b x R_k / 256),  k = 0 to 14

where N_b is the noise power of the gate's beam and R_k the ratio k. The bin
is the number of thresholds that P reaches (P >= T_k), from 0 to 15. The
thresholds are meant to ascend, but the bin is a count and needs no order.

3.3 Whitening
-------------

Let x_c[p][j] be sample j of pulse p in component c (H_I, H_Q, V_I or V_Q) and
W the 4x4 transform of the gate's bin. For every pulse p, row r and component
c the whitened sample is

    a = sum over j of W[r][j] x_c[p][j]
    y_c[p][r] = sat((a + 128) >> 8)

where the shift is arithmetic (round half up) and sat() limits the result to
plus or minus 32767. Because -32768 is never produced, no 40-bit sum can
overflow at M = 64. The transform is shared by H and V and by I and Q.

3.4 Moment Sums
---------------

With y_H = y_HI + j y_HQ and y_V = y_VI + j y_VQ, the record holds the sums
below over the four rows r and the pulses shown.

==========  =============================================  ==========
Sum         Term                                           Pulses
==========  =============================================  ==========
R0_H        abs(y_H[p][r])^2                               0 to M-1
R0_V        abs(y_V[p][r])^2                               0 to M-1
R1_H        y_H[p][r] conj(y_H[p-1][r])                    1 to M-1
R1_V        y_V[p][r] conj(y_V[p-1][r])                    1 to M-1
C_HV        y_H[p][r] conj(y_V[p][r])                      0 to M-1
==========  =============================================  ==========

Complex sums are sent as real and imaginary parts. Lag products never span
two gates: passes abut, so the delay line still holds the previous gate's last
pulse when pulse 0 arrives, and the lag-1 products of pulse 0 are not
accumulated. The lag-2 revision adds R2_H, y_H[p][r] conj(y_H[p-2][r]) over
pulses 2 to M-1.

4 Memories
==========

All six macros are sky130_sram_1kbyte_1rw1r_32x256_8. Only port 0 is used,
and each macro is either written or read in any cycle. Port 1 is tied off
(csb1 high, clk1 and addr1 low). The word maps are given below.

===================  ================  ===================================  =================================
Instance             Role              Word at address                      Port 0 use
===================  ================  ===================================  =================================
u_bank_h0, h1        H window          {H_Q, H_I} of beat 4p + s            one write or read a cycle
u_bank_v0, v1        V window          {V_Q, V_I} of beat 4p + s            as H, same address as H
u_coef_0, u_coef_1   coefficients      {8'b0, W[r][2h+1], W[r][2h]} at      active: one read every cycle;
                                       {1'b0, bin, r, h}                    standby: FIFO writes
===================  ================  ===================================  =================================

A window of M = 64 fills all 256 words of a bank. Words 128 to 255 of a table
are unused. The two banks of a polarization alternate by window, and a bank
changes roles only after a window that was not dropped. This is the scheme of
the two transpose buffers in FPGA Implementation of Multiplierless DCT/IDCT
Chip, section 4 (one buffer is written while the other is read, and they
change roles when a block is complete). The shift-and-add constant
multipliers of its section 4.2 do not apply here, because the whitening
coefficients are programmable and the arrays need general multipliers. Read data leaves the
macro after the falling edge of its clock, so each read has half a cycle to a
capture register placed at the macro's pins.

5 Schedule and Latency
======================

5.1 Pulse Schedule
------------------

A pulse takes eight cycles, one coefficient word per cycle in the order
(r, h) = (0,0), (0,1), (1,0), (1,1), (2,0), (2,1), (3,0), (3,1). In each
cycle the eight multipliers of the whitening array multiply W[r][2h] and
W[r][2h+1] by samples 2h and 2h+1 of H_I, H_Q, V_I and V_Q. Row r of all four
components is complete every two cycles. The lag-product array takes that
(y_H, y_V) pair and forms its sixteen real products on its eight multipliers
in two slots: slot A the lag-0 and cross products, slot B the lag-1 products.

5.2 Gate Latency
----------------

Gate latency is counted in ``clk_core`` edges from the edge that accepts a
window's last beat (edge 0) to the edge that accepts the first beat of its
record, with ``m_axis_tready`` high. The limit is 8M + 16. The budget for the
last pulse of a pass is given below.

=======================================================================  ===============
Step                                                                     Register edge
=======================================================================  ===============
last beat in the bank write registers                                    0
I^2+Q^2 of the last beat, one unit per polarization                      1
power total                                                              2
15 threshold compares, bin register                                      3
first coefficient word of the pass clocked into the table                4
last coefficient word of the pass clocked into the table                 8M + 3
capture at the table pins (half cycle)                                   8M + 4
fan-out register                                                         8M + 5
16x12 multiply, two stages                                               8M + 7
sum over the row and rounding, then saturation                           8M + 9
16x16 multiply, slot A then slot B, two stages each                      8M + 12
accumulate                                                               8M + 13
record register, first beat valid                                        8M + 14
first beat accepted                                                      8M + 15
=======================================================================  ===============

One edge is spare. The bin register holds the fifteen compare results, and
the 4-bit bin is counted from them in front of the table address. The
compares read the registered power total in a stage of their own, because
the total and the compares in one cycle missed setup at ss_100C_1v60 after
routing (WMP Design Review Record, section 5). The next window's first beat
clears the total at edge 3 at the earliest, and its thresholds start to shift
at edge 4, so neither disturbs the compare.

5.3 Sample Fetch
----------------

Each pulse's four samples (both polarizations at once) are read into the
next-pulse sample registers during the previous pulse and move to the current
registers when the pulse's first coefficient word enters the fan-out
register. Pulse 0 is read from the bank that is still being written, in the
port's free cycles: a beat accepted at edge e is written at edge e + 1, so
with one beat every two cycles every other edge is free. The next-pulse
registers become free when the previous pass moves its last pulse to the
current registers, which in steady traffic is edge -2. A read may load them
at that edge, because the move takes their old contents. The four reads at
edges -4, -2, 0 and 2 then load the registers at -2, 0, 2 and 4, in time for
the first word to reach the multipliers at edge 6. A pass that ended earlier, a
stream with gaps and a held first beat all leave more free cycles. An
assertion in the whitening array checks in every simulation that pulse 0 is in
place when the first coefficient reaches the multipliers.

5.4 Throughput
--------------

Window g + 1's first beat can be accepted two edges after window g's last
beat, and its last beat at edge 8M. Its pass then starts at edge 8M + 4, just
as the pass of window g has clocked its last word, so the passes abut without
overlap on a multiplier or a bank. The sustained rate is one sample pair every
two cycles, 42 M pairs/s at 84 MHz against the 36 M pairs/s that six beams
need.

6 Flow Control
==============

The framer's ``s_axis_tready`` is a register. In a window it falls for one
cycle after every accepted beat, so at most one beat is accepted every two
cycles, and it stays high while the source has no beat. Before a first beat, the latch cycle is the first cycle
in which ``s_axis_tvalid`` is high, the core is loaded, and either the applied
M equals the M of the last window that was not dropped or that window's pass
has ended. The window's
settings are latched in that cycle (the applied M and table, and the noise
power of the beam in the beat's tuser together with the fifteen ratios), and
``s_axis_tready`` rises in the next cycle. The conditions are evaluated in
every cycle with the set applied in that cycle, so a set taken by the core
while a first beat waits is the one that the window uses. The core takes no
set at a latch edge, so the estimator loads the window's noise power and
ratios from the applied set one edge later and gets the same set, which keeps
the stream's tvalid off that wide load.

The output buffer holds two records. The framer keeps a count of records
owed (last beat accepted, record not yet sent in full) and holds a window's
last beat while that count is two. Without backpressure at most one record is
owed when a window's last beat arrives, so the rate is kept, and under
backpressure no record is dropped and no stage stalls within a gate.

Framing errors are detected by the framer as the WMP Interface Specification
gives, and counted in an 8-bit count that reaches the ring node in Gray code
through synchronizers.

7 Configuration Transfer
========================

7.1 Handshake
-------------

The ring node holds the register file and a transfer register of 440 bits (M,
table, six noise powers, fifteen ratios). An acknowledged APPLY copies the
register file into the transfer register and raises req. The core takes the
set when it sees req through its synchronizer, its ack is low and the
coefficient FIFO is empty. It then copies the set into its applied
registers, sets the settings-loaded flag and raises ack one cycle later. The
node drops req when it sees ack, and the handshake ends when the node sees ack
low again. The transfer register is stable from req rising until ack has been
seen, so the capture is a qualified crossing of held data.

7.2 Node States
---------------

The node's transfer control has four states.

========  ====  ==============================================================
State     req   Leaves when
========  ====  ==============================================================
SETTLE    0     four cycles after reset; to WAIT_LOW
WAIT_LOW  0     ack seen low; to IDLE
IDLE      0     LOADED seen low (reload) or APPLY acknowledged; to REQUEST
REQUEST   1     ack seen high, to WAIT_LOW; LOADED seen falling, to WAIT_LOW
========  ====  ==============================================================

At the end of SETTLE the node copies the register reset values into the
transfer register, with the core's reported table when the core is loaded.
The transfer register is never reset, so after power-up it holds unknown bits.
The core is not affected, because it takes a set only while req is
high. req has no reset of its own and falls at the edge after the node enters
reset, so a request raised at that edge lasts one whole cycle and the core
takes that set whole or not at all.

The core reports its active table as a level beside LOADED. The node keeps
the table that it saw one cycle earlier while LOADED has been high for two
cycles (the confirmed table). The delay covers the one-cycle difference
between the two synchronizers when a core reset clears both levels. When the
node sees LOADED fall (a core reset), it withdraws a transfer in progress,
sets LOAD_LOST, and replaces the transfer register's table with the confirmed
table before the reload, so a swap that the core had not taken is cancelled.
A LOADED fall in the cycle that also shows ack high counts as a fall. The
minimum core reset length makes sure the withdrawal happens while the core is
still in reset.

APPLY and COEF_DATA are refused while LOADED is seen low and while the FIFO's
write side is held in reset. A core reset reaches both only through two flops
of clk_ring (the LOADED synchronizer and ``wmp_reset_bridge``), so every
register of the node takes the same decision for a ring word. A word at one of
the first two clk_ring edges after rst_core_n falls, or the third where a first
stage resolves late, may therefore still be acknowledged. Such an APPLY loads
the transfer register whole and, after a core reset alone, is carried by the
reload with the confirmed table, as above. When the ring reset falls with it,
the node loads the reset values into the core instead. Such a COEF_DATA word is lost with LOAD_LOST set, because the
node sets LOAD_LOST at the edge after LOADED is seen low and a COEF_DATA needs
LOADED seen high.

7.3 Standby Table Use
---------------------

The core drives a level that is high when no latched window or pending pass
uses the standby table and, while no pass is pending, no running pass does. It
is high after a core reset and is updated in the cycle of a capture, before
ack rises. The level can therefore rise while the last pass on the old table
still runs behind a pending pass on the new one. A word accepted then waits
in the load register until that pass has ended, because the write yields to
the pass's read of the same macro. The node's
STANDBY_WRITABLE is that level after its synchronizer, while the core is
loaded and the handshake is idle. The coefficient tables write a FIFO word
into the standby table only while the same level is high in the core.

The coefficient words go to the table held in ``standby_table``, a register
of the core configuration without reset that takes the inverse of the
transfer's table at every capture. A FIFO word is taken into a load register
and written to its macro at a later clk_core edge. The load register holds
the word's address, its data and its target, loaded from ``standby_table``,
and none of them has a reset. The macro write selects its table by that
target alone. A core reset can therefore cancel a pending write, which loses
the word with LOAD_LOST set, but cannot send it into the active table, in
whatever order its clears reach ``cfg_table``, the load register's pending
flag and the FIFO pointers. A word that is pending when the reset starts is
either lost or written into the standby table, and the node sets LOAD_LOST
when it sees LOADED fall.
No word is popped between a core reset and the
reload's capture, which sets ``standby_table`` again, because the reset
empties the FIFO and COEF_DATA is refused until LOADED is seen high. Without
a reset ``standby_table`` is the inverse of ``cfg_table``.

The window banks take their fill bank from a register that the core reset
clears, but no word written before a core reset is read after it, because a
whitening pass reads only the words of a window filled since the reset.

8 Clocks, Resets and Modes
==========================

The clocks and modes are listed below.

=========  =========  ==================  ==================  ===========================
Clock      Port       Mode func           Mode shift          Domain
=========  =========  ==================  ==================  ===========================
clk_core   clk_core   11.904 ns (84 MHz)  40 ns (25 MHz)      signal processing, streams
clk_ring   clk_ring   50 ns (20 MHz)      40 ns (25 MHz)      ring node, ring ports
=========  =========  ==================  ==================  ===========================

The clocks are asynchronous. Setup uncertainty is 0.3 ns and hold uncertainty
50 ps in both modes. Timing is signed off at ss_100C_1v60 (setup and hold)
and ff_n40C_1v95 (hold) with 5% OCV. The SRAMs have a typical view only, so
their timing is derated by 10% and every figure that rests on it is an
estimate.

The core reset is asserted asynchronously and released through
``wmp_reset_sync``. The ring reset passes through ``wmp_reset_bridge`` (below),
so the ring domain enters and leaves reset on clk_ring edges. This is needed
because a ring reset leaves the FIFO's write side alone, and that side is
enabled from ring registers: a reset landing between edges could leave its
binary and Gray pointers apart. The effect and minimum length of each reset
are given in the WMP Interface Specification. A core reset empties both sides of
the coefficient FIFO, and a ring reset leaves it alone, so the words in it
still reach the standby table while the node is in reset and writes none. No
write pointer is therefore cleared while the read side's synchronizer samples
it.
The read side takes the core's own reset. The write side takes the core reset
through ``wmp_reset_bridge``: a capture flop that ``rst_core_n`` clears at
once, followed by two flops of clk_ring without a reset, so no ring register
sees the core reset between clk_ring edges. The write side is in reset from
the second or third clk_ring edge after the fall to the third or fourth after
the release. The two reset periods overlap, and the read side leaves first.
Until the write side enters reset, the node's synchronizer may sample the read
pointer as it clears, and the node may then accept a COEF_DATA word into a
full FIFO, which is lost with the rest.

Clock-domain crossings are the req, ack, settings-loaded and standby-use
levels and the Gray-coded FIFO pointers and framing error count, each through
a two-flop ``wmp_sync``, and the held data of the transfer register and the
FIFO words, which are qualified by a synchronized req or write pointer. The
core reset reaches the FIFO's write side, and the ring reset the ring domain,
through ``wmp_reset_bridge``, whose capture flop and first hold flop are first
stages. A core reset clears every
bit of the framing error count at once, so the ring node passes the
synchronized count on one cycle late and only while LOADED has been seen high
for two cycles, which has ended before a mixed sample gets there.

In mode ``shift`` both scan enable and scan mode are high. Clock gates are
forced on by scan enable, and scan mode holds both synchronized resets
inactive.

9 Clock Gating
==============

Clock gates sit on the core's applied set (enabled by a capture), the ring
node's register file and transfer register, the record buffer (enabled by a
load or a beat), the estimator's threshold registers (enabled while they are
computed) and the datapath registers of both arrays (enabled while a gate is
in flight). Each gate is a ``wmp_clock_gate`` with its test enable on
``scan_en``.

10 Floorplan and Outline
========================

The outline is a 1.2:1 rectangle. The six macros sit in two rows of three
along the north and south core edges, flush with them, with their port-0 pin
edges facing the centre band. The banks of each pair face each other's port-0
short edges across a gap of at least 40 um, and a channel separates them from
the coefficient table. The two channels and the centre band form a cross, with
the clock entry and the ring node at the foot of the south channel. The gaps
and the south channel, which carries the south pins, are kept clear of logic
by soft blockages. The north channel carries no pins and is open to the
placer, so that the band is not packed beyond what detailed routing can
take.

Utilization is the floorplan netlist's standard-cell area (after scan
replacement, before taps, buffers and the tree) over the core area less the
macros' area. The trial die is computed from the first synthesis at 44.5%.
At RTL freeze the outline is set from the lag-2 revision's synthesized area
at 48%:

    core area = macro area + lag-2 standard-cell area / 0.48

with width = 1.2 x height. The core must be at least 3 x 479.78 + 40 + 80 =
1,559.34 um wide so that the bank gap and a channel fit. If the formula gives
a narrower core, the macro arrangement is revised before the outline is fixed
(for example with the macros turned by 90 degrees), rather than the channel
narrowed or the utilization target missed silently.

The outline was fixed at RTL freeze by ``make outline``, which runs the
outline computation on the lag-2 synthesis of the frozen RTL with the eco/
patch applied. Flops count at the area of their scan twins. The computation
and its result are shown below.

    core area = 1,144,275 + 631,889 / 0.48 = 2,460,710 um2

================================  ======================================
Quantity                          Value
================================  ======================================
macro area (six SRAMs)            1,144,275 um2
lag-2 cell area after scan        631,889 um2
core (whole sites and rows)       1,722.24 x 1,428.00 um, 48.05% for lag-2
die margins                       12.42 um (x), 13.60 um (y)
die                               1,747.08 x 1,455.20 um, 2,542,351 um2
minimum core width                1,559.34 um, met with 162.90 um to spare
base revision utilization         43.92% (577,585 um2 after scan)
================================  ======================================

The base revision sits at 43.92% rather than the expected 44.5%, because the
lag-2 drop adds 9.4% of cell area instead of the planned 8%. The die, pin
positions, macro placement and power grid are frozen with the outline
(flow/outline.mk).

Every driven SRAM input pin is driven by a buffer placed beside the pin,
15 um from the macro edge, so no long wire ends on a macro pin, where no
diode can protect it. The cells from each read pin to its capture flop are
placed beside that pin, so each read pin drives one short net. The flow
checks both after global routing (40 um and 60 um at most).

RTL freeze was declared at commit ce2f1e3, the last change to rtl/. A later
RTL change needs a reason from a report, a review or a failing test.

11 Power, Clock Tree and Scan
=============================

The grid has met1 rails, met4 vertical straps and met5 horizontal straps, with
met5 straps over the macros joined to their met4 supply pins. The block's
supply pins are the met5 straps, fed for the IR analysis at their ends on the
west and east edges, with 4 mW for each SRAM. Static drop must stay within 2%
per rail. Signals stay on met1 to met4.

The clock enters in the south channel and clk_core is rooted at the centre of
the cross, where one clkbuf_16 drives the tree builder's top buffers for the
register tree and for the gated branches. The six SRAM clock pins are held
out of the tree build and then joined to the nearest leaf of that register
tree, so they are clocked with the registers rather than by a macro tree of
their own. Every port register of clk_core must arrive within 0.5 ns of
the mean arrival of all clk_core registers. The ungated port registers sit
on leaves that the builder makes early, so each leaf buffer that clocks
port registers more than 0.2 ns before that mean gets a delay cell at its
input, of the size that brings them closest to it. clk_ring has its own
tree. The SDC sets no separate slew limit on
clock paths, so clock pins are held to the design's 0.75 ns limit with every
other pin. Scan is full, with eight chains stitched by placement:
chains 0 to 6 on clk_core and chain 7 on clk_ring, none ending on a
synchronizer's first stage (``stage_1_q``, or ``capture_q`` and ``hold_1_q`` of
``wmp_reset_bridge``).

12 Measured Figures
===================

The figures below come from the runs recorded under runs/. Figures that
rest on the SRAMs' typical-only view are estimates.

==============================================  ===================  ==============================
Figure                                          Value                Run
==============================================  ===================  ==============================
cells at first synthesis, stock mapping         38,079               synthesis, commit d4e610b
cells at first synthesis, flow mapping          95,035               synthesis, commit 8913d51
pair interval, sustained workload               2.0 cycles           testbench workload
gate latency beyond 8M                          15 cycles            testbench workload
trial die                                       1,734.66 x 1,444.32  floorplan, commit 16de1ed
utilization of the trial outline                44.58%               floorplan check
placed setup WNS at ss_100C_1v60                -0.04 ns             placement, commit ce2f1e3
global-route overflow                           0                    global route, commit 8913d51
lag-2 standard-cell area (synthesis)            588,009 um2          lag-2 synthesis
==============================================  ===================  ==============================
