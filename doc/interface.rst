.. ============================================================================
.. interface.rst  Ports, ring protocol and register map of wmp
.. ============================================================================

=====================================
WMP Interface Specification
=====================================

1 Overview
==========

The whitening moment processor ``wmp`` has two AXI4-Stream ports on
``clk_core``, a register ring port on ``clk_ring``, two active-low resets and
the scan ports. Samples enter on the west edge, records leave on the east
edge, and the ring, clocks, resets and scan ports are on the south edge. This
document gives everything that can be seen at these ports. The arithmetic and
the internal schedule are in the WMP Design Specification.

2 Ports
=======

The ports are listed below by interface. Directions are seen from ``wmp``.

=====================  =====  ======  =========  ==========================================
Port                   Dir    Width   Clock      Description
=====================  =====  ======  =========  ==========================================
clk_core               in     1                  core clock, 84 MHz
clk_ring               in     1                  ring clock, 20 MHz, asynchronous to clk_core
rst_core_n             in     1       async      core reset, active low
rst_ring_n             in     1       async      ring reset, active low
s_axis_tdata           in     64      clk_core   {V_Q, V_I, H_Q, H_I}, 16-bit each
s_axis_tuser           in     16      clk_core   {gate[11:0], 1'b0, beam[2:0]}
s_axis_tlast           in     1       clk_core   last beat of a window
s_axis_tvalid          in     1       clk_core   beat valid
s_axis_tready          out    1       clk_core   beat accepted when high with tvalid
m_axis_tdata           out    64      clk_core   record beat
m_axis_tuser           out    16      clk_core   {gate[11:0], 1'b0, beam[2:0]} of the record
m_axis_tlast           out    1       clk_core   last beat of a record
m_axis_tvalid          out    1       clk_core   record beat valid
m_axis_tready          in     1       clk_core   record beat accepted when high with tvalid
ring_in_valid          in     1       clk_ring   ring word valid
ring_in_data           in     48      clk_ring   ring word
ring_out_valid         out    1       clk_ring   forwarded or answered word valid
ring_out_data          out    48      clk_ring   forwarded or answered word
scan_en                in     1                  scan shift enable, 0 in function
scan_mode              in     1                  scan test mode, 0 in function
scan_in                in     8                  scan chain inputs, chains 0 to 7
scan_out               out    8                  scan chain outputs, chains 0 to 7
=====================  =====  ======  =========  ==========================================

In function ``clk_core`` runs at 84 MHz or below and ``clk_ring`` at 20 MHz or
below, and ``clk_core`` must run at least 2.5 times the frequency of
``clk_ring``. Every output is driven from a register. The ``s_axis_`` ports have an outside
budget of 6.0 ns in each direction, the ``m_axis_`` ports 4.2 ns and the
``ring_`` ports 20 ns. Chains 0 to 6 shift on ``clk_core`` and chain 7 on
``clk_ring``. In function, ``scan_en`` and ``scan_mode`` must be held low.

3 Sample Stream
===============

A window carries one gate of one beam: M pulses of four range samples, which
is 4M beats in the order pulse 0 sample 0, pulse 0 sample 1, and so on. Each
beat carries one range sample of both polarizations.

==============  ========  ==========================================
Field           Bits      Meaning
==============  ========  ==========================================
H_I             15:0      H in-phase, two's complement
H_Q             31:16     H quadrature
V_I             47:32     V in-phase
V_Q             63:48     V quadrature
beam            2:0       of s_axis_tuser, receive beam 0 to 5
gate            15:4      of s_axis_tuser, range gate number
==============  ========  ==========================================

The beam and gate of a window are taken from its first beat. The tuser field
of the other beats and bit 3 are not read. ``s_axis_tlast`` must be high on
beat 4M - 1 and low on every other beat.

``s_axis_tready`` is a register. The block accepts at most one beat every two
``clk_core`` cycles, and it accepts a beat in every second cycle while the
source keeps ``s_axis_tvalid`` high and nothing below holds it. A window's
first beat is accepted only in the cycle after ``s_axis_tvalid`` was seen high
with ``s_axis_tready`` low, so ``s_axis_tready`` for a first beat depends on
``s_axis_tvalid``. As AXI4-Stream requires, the source must not wait for
``s_axis_tready`` before raising ``s_axis_tvalid``, and must hold the beat
until it is accepted.

The settings that a window uses (M, active table, the beam's noise power and
the fifteen ratios) are latched in the cycle in which ``s_axis_tvalid`` is
seen high before the window's first beat. A change applied after that cycle
takes effect from the next window.

``s_axis_tready`` stays low in these cases:

- while the core settings are not loaded (after a core reset, until the
  automatic reload has completed);
- before a window's first beat, while the applied M differs from the M of the
  last window that was not dropped and that window's whitening pass has not
  ended. The first beat is then latched at the earliest at edge 8M + 4 after
  that window's last beat (edge 0), with M that window's;
- before a window's last beat, while two records are owed to the record
  stream (gates whose last beat was accepted and whose record has not been
  sent in full).

Without backpressure on the record stream none of these slows the stream
after the first window, and one beat is accepted every two cycles.

A window is dropped, and the framing error count is increased by one, when
its first beat has a beam field of 6 or 7, when ``s_axis_tlast`` is high on a
beat before beat 4M - 1 (early), or when beat 4M - 1 arrives with
``s_axis_tlast`` low (late). An early ``s_axis_tlast`` ends the dropped window
at that beat. After a late window every beat up to and including the next one
with ``s_axis_tlast`` high is accepted and discarded. In both cases the next
beat starts a new window. A window with a beam field of 6 or 7 ends like any
other, at an early ``s_axis_tlast`` or at beat 4M - 1 (a late one is then
discarded through the next ``s_axis_tlast``), and is counted once. The hold
before a window's last beat applies to beat 4M - 1 of every window, dropped or
not. A dropped window produces no record.

4 Record Stream
===============

Each gate gives one record of eight 40-bit two's-complement sums, sent as five
beats with ``m_axis_tlast`` on beat 4. The record is the 320-bit word below,
and beat k carries bits 64k + 63 down to 64k.

===========  ==========  =================================================
Sum          Bits        Meaning
===========  ==========  =================================================
R0_H         39:0        H lag-0 power
R0_V         79:40       V lag-0 power
R1_H_re      119:80      H lag-1 autocorrelation, real part
R1_H_im      159:120     H lag-1 autocorrelation, imaginary part
R1_V_re      199:160     V lag-1 autocorrelation, real part
R1_V_im      239:200     V lag-1 autocorrelation, imaginary part
C_HV_re      279:240     H-V lag-0 cross-correlation, real part
C_HV_im      319:280     H-V lag-0 cross-correlation, imaginary part
===========  ==========  =================================================

``m_axis_tuser`` carries the gate and beam of the window on every beat of its
record, in the format of ``s_axis_tuser`` with bit 3 low. Records leave in
window order. ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` are
stable while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low. A record
is never dropped. Without backpressure the first beat of a record is accepted
8M + 15 cycles after the window's last beat (``FIGURE
latency_beyond_gate_cycles`` is 15).

The lag-2 revision (``wmp_lag2``) adds R2_H_re in bits 359:320 and R2_H_im in
bits 399:360, sends seven beats with ``m_axis_tlast`` on beat 6, and leaves
bits 447:400 zero.

5 Ring Protocol
===============

The ring carries 48-bit words on ``clk_ring``. The node forwards every word
one cycle later, so ``ring_out_valid`` in cycle n + 1 equals
``ring_in_valid`` in cycle n outside reset.

===========  ========  =============================================
Field        Bits      Meaning
===========  ========  =============================================
op           47:46     0 write, 1 read, 2 acknowledge, 3 not acknowledged
node         45:40     node address; this node answers to 6'h01
address      39:32     register address
data         31:0      write data, or reply data
===========  ========  =============================================

A write or read whose node field is 6'h01 is answered in passing. The answer
replaces the op field with acknowledge or not acknowledged and keeps node and
address. A write's answer keeps the written data. A read's acknowledge carries
the register value, and its not-acknowledged the request's data. Every other
word, including acknowledge and not-acknowledged words of any node, is
forwarded unchanged. A not-acknowledged write changes nothing.

6 Register Map
==============

The registers are listed below. They live in the ring node and are reset by
``rst_ring_n``. A write to an address that is not listed, a write to a
read-only register and a read of an address that is not listed are not
acknowledged. A read of a write-only register is acknowledged with zero. Bits
not listed read as zero and are ignored on writes.

=========  ===========  ======  ==============  ==========================================
Address    Name         Access  Reset           Description
=========  ===========  ======  ==============  ==========================================
8'h00      ID           R       32'h574D_5001   block identifier, the same in both revisions
8'h01      STATUS       R       see below       status flags
8'h02      FRAME_ERR    R       0               [7:0] dropped windows, modulo 256
8'h04      APPLY        W                       a write applies the register set
8'h05      PULSES       R/W     64              [6:0] M, pulses per gate, 8 to 64
8'h06      TABLE        R/W     0               [0] active table after the next APPLY
8'h08      COEF_ADDR    R/W     0               [6:0] standby table word for the next COEF_DATA
8'h09      COEF_DATA    W                       [23:0] {W[r][2h+1], W[r][2h]} for the standby table
8'h10-15   NOISE0-5     R/W     0               [31:0] noise power of beams 0 to 5
8'h20-2E   RATIO0-14    R/W     0               [15:0] threshold ratios, 8 fraction bits
=========  ===========  ======  ==============  ==========================================

A write of PULSES outside 8 to 64 is not acknowledged and leaves the register
unchanged. The range check takes the whole 32-bit data word, so a word with
bits set above bit 6 (such as 32'h88) is refused. The set that APPLY carries is PULSES, TABLE, NOISE0-5 and
RATIO0-14. Writes to these registers are always accepted, also during a
transfer, and take effect at the next APPLY.

The STATUS bits are listed below.

=====  ================  ===============================================================
Bit    Name              Meaning
=====  ================  ===============================================================
0      LOADED            the core holds a loaded set (synchronized from the core)
1      STANDBY_WRITABLE  a COEF_DATA write would be accepted if the FIFO has room
2      LOAD_LOST         a core reset may have lost acknowledged coefficient words
3      BUSY              a transfer to the core is in progress, or the node is settling
4      FIFO_FULL         the coefficient write FIFO is full, or its write side is held in reset (section 9)
5      APPLIED_TABLE     the active table in the core (synchronized from the core)
=====  ================  ===============================================================

FRAME_ERR counts dropped windows in the core. It is reset by ``rst_core_n``
and read through a synchronizer, so a read returns a count that the core held,
up to four ring cycles late (five where a synchronizer resolves late). After a
core reset it keeps the count from before the reset until the cycle after
LOADED reads 1 again, and after a ring reset alone it reads 0 for a few cycles
(section 9).

7 Configuration
===============

7.1 Applying a Set
------------------

The host writes the set registers and then APPLY. An acknowledged APPLY copies
the set into the transfer register, and a four-phase handshake carries it to
the core, which takes it whole. The core takes a set only when the coefficient
FIFO is empty, so every coefficient word acknowledged before the APPLY is in
the standby table before the set takes effect. The new set applies from the
first window whose first beat is seen after the core has taken it.

APPLY is not acknowledged in these cases, and then changes nothing:

- a transfer is in progress (from the ring cycle that starts it until the
  acknowledge has been seen low again), including the automatic reload;
- the core is not loaded (LOADED low), which includes a core reset;
- the coefficient FIFO is full or its write side is held in reset (section 9);
- the node is settling after a ring reset (BUSY high);
- LOAD_LOST is set and TABLE differs from APPLIED_TABLE (a table swap).

7.2 Loading Coefficients
------------------------

The standby table is the one that is not active in the core. The host writes
COEF_ADDR and then COEF_DATA once per word. Each acknowledged COEF_DATA write
enters a four-word FIFO to the core, and COEF_ADDR then advances by one, from
127 back to 0. A not-acknowledged write leaves COEF_ADDR unchanged, so the
host repeats the same write. A table holds 128 words, word {bin, r, h} holding
coefficients W[r][2h] in bits 11:0 and W[r][2h+1] in bits 23:12.

COEF_DATA is acknowledged only when STANDBY_WRITABLE is high and the FIFO has
room. STANDBY_WRITABLE is high when the core is loaded, no transfer is in
progress, and the core reports that no window or whitening pass still uses
the standby table. It falls in the ring cycle of an acknowledged APPLY and,
after a table swap, rises again once the last gate latched with the old table
has left the whitening array. Where a pass on the new table is already
pending, it can rise shortly before the last pass on the old table has
ended, and a word accepted then is written after that pass. A window uses its table from its latch cycle to
its ``s_axis_tlast`` or its beat 4M - 1, whichever comes first, and a window
that is not dropped then to the end of its whitening pass, at edge 8M + 4
after its last beat. STANDBY_WRITABLE rises within four ``clk_ring`` cycles
(five where a synchronizer resolves late) after the later of two events: the
end of the last such use of the standby table, and the end of the transfer
handshake (section 7.1).

7.3 Core Reset and Lost Words
-----------------------------

A core reset can lose the COEF_DATA words acknowledged in the two
``clk_ring`` cycles before ``rst_core_n`` falls and at the first three
``clk_ring`` edges after the fall, and it sets LOAD_LOST after the last of
them. Every earlier acknowledged word is in the table. A ring reset loses no
acknowledged word, because the words in the FIFO still reach the standby
table, and it sets LOAD_LOST as well. The core reports its active table to the node beside LOADED, and the
node keeps the last table that it saw while the core was loaded (the confirmed
table). When the node sees LOADED fall it sets LOAD_LOST, withdraws a
transfer in progress, and reloads the core. The reload carries the transfer
register with its table replaced by the confirmed table, so a swap that the
core had not taken is cancelled, and the other fields are those of the last
acknowledged APPLY. While LOAD_LOST is set an APPLY that would swap the tables
is not acknowledged. LOAD_LOST is cleared when 128 consecutive COEF_DATA writes
from word 0 to word 127 have been acknowledged after the last LOADED fall.
Every LOADED fall and every write to COEF_ADDR restart that count.

8 Outcomes of Meeting Requests
==============================

The table below gives the outcome wherever two requests meet on one register
or resource.

===============================================  ============================================================
Case                                             Outcome
===============================================  ============================================================
Set register written during a transfer           acknowledged; the transfer is unchanged; takes effect at the next APPLY
APPLY during a transfer or the reload            not acknowledged; nothing changes
APPLY during a core reset                        not acknowledged (LOADED low)
APPLY during settling after a ring reset         not acknowledged (BUSY high)
Two APPLYs in quick succession                   the second is not acknowledged until the first handshake has ended
COEF_DATA while the standby table is in use      not acknowledged; COEF_ADDR unchanged
COEF_DATA with the FIFO full                     not acknowledged; COEF_ADDR unchanged
COEF_DATA during a core reset                    not acknowledged (LOADED low)
APPLY with table swap while LOAD_LOST            not acknowledged
APPLY or COEF_DATA as rst_core_n falls alone     may be acknowledged at the first three clk_ring edges after the fall, not from the fourth; an acknowledged APPLY is carried by the reload with the confirmed table, an acknowledged COEF_DATA word may be lost, with LOAD_LOST set
APPLY as both resets fall                        may be acknowledged at the first clk_ring edge after the fall, and is then replaced by the reset values that the node loads into the core
Core handshake ends as LOADED falls              the fall wins: the transfer is withdrawn and the confirmed table reloaded
Set register written, then a core reset          the reload carries the last acknowledged APPLY, not the register file
Record stall while a new window arrives          the window is accepted up to its last beat, which waits for a record place
M changed between windows                        the new window's first beat waits until the pass of the last window that was not dropped has ended (section 3)
APPLY in the cycles around a window start        the window uses the set applied before its latch cycle (section 3)
s_axis_tlast early                               window dropped at that beat, FRAME_ERR + 1
s_axis_tlast late                                window dropped, beats discarded through the next tlast, FRAME_ERR + 1
Beam field 6 or 7                                window dropped, FRAME_ERR + 1
Read and write of a register in one ring word    not possible, one word per cycle
===============================================  ============================================================

9 Resets
========

Both resets are active low. ``rst_core_n`` is asserted asynchronously and
released through a two-stage synchronizer on ``clk_core``. ``rst_ring_n``
takes effect on ``clk_ring`` edges: the ring node enters reset at the second
edge after the fall and leaves it at the third edge after the rise, each one
edge later where a synchronizer resolves late. The node still answers the word
sampled at the first edge after the fall. The word sampled at the second edge
can take effect, but its answer is dropped. Both clocks must run during a
reset and for four cycles after it ends. After power-up and after scan shift,
both resets must be asserted together for at least six ``clk_ring`` cycles,
with ``scan_mode`` low and both clocks running.

=================  ==================  =================================================================
Reset              Minimum length      Effect
=================  ==================  =================================================================
rst_core_n alone   6 clk_ring cycles   framer, banks, estimator, arrays and output stage emptied; s_axis_tready and m_axis_tvalid low; LOADED low; FIFO emptied; ring registers kept; the node then reloads the core
rst_ring_n alone   3 clk_ring cycles   ring registers to their reset values, LOAD_LOST set; ring words dropped (ring_out_valid low); the words in the FIFO still reach the standby table; the core keeps its set and goes on processing
both               6 clk_ring cycles   as both above, with the FIFO emptied; the node loads the reset values into the core
=================  ==================  =================================================================

The minimum core reset covers three ring cycles for LOADED to reach the node
through its synchronizer, one for the node to withdraw a transfer in
progress, and two of margin, so a transfer is never taken by a core that is
leaving reset.

A core reset holds the FIFO's write side in reset from a ``clk_ring`` edge,
so FIFO_FULL reads 1 in the answers from the third ``clk_ring`` edge after
``rst_core_n`` falls to the third edge after it rises, each bound one edge
later where a synchronizer resolves late.

After ``rst_ring_n`` rises, words presented in the first three ``clk_ring``
cycles are dropped. The node then settles for four cycles and waits until it
sees the core's acknowledge low, which takes at least one more cycle. In that
time BUSY is high, APPLY and COEF_DATA are not acknowledged, and every other
access is answered as usual. The node's synchronizers restart with it, so after a ring
reset alone LOADED reads 0 in the first two settling cycles and FRAME_ERR in
the first three, and APPLIED_TABLE reads 0 until settling ends. The transfer register itself is never reset,
so an interrupted transfer leaves the core with the old set or the new set
whole. At the end of settling the node copies the register reset values into
the transfer register, with the core's active table when the core is loaded,
because the register holds unknown bits after power-up. If the core is not
loaded, the node then loads that set into it. A later core reset alone reloads the same values, so after a ring reset
the host applies its set again. The node takes the confirmed table and
APPLIED_TABLE from the core's report, so after a ring reset alone TABLE (reset
to 0) may differ from APPLIED_TABLE until the host writes it.

After ``rst_core_n`` rises, ``s_axis_tready`` stays low until the reload has
completed, and ``m_axis_tvalid`` stays low until the next record.
