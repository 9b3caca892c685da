.. ============================================================================
.. design_review.rst  Design review findings and their coverage
.. ============================================================================

==========================
WMP Design Review Record
==========================

1 Scope
=======

The plan was reviewed before design work from the requirements and the plan
alone, and again after the configuration rules were changed. Each finding
below gives the failing case, its severity, the fix now in the WMP Design
Specification or the WMP Interface Specification, and the testbench run or
flow run that covers it. Runs are named by their testbench plusargs
(``test=NAME``) or by their record under runs/.

2 First Review
==============

The findings of the first review are listed below.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix                                                             Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-1   serious   Pulse 0 of a gate met the previous gate's last pulse in the    Lag-1 products of pulse 0 are not accumulated, and lag-2        test=dr1_beams
                 delay line, so a strong gate of one beam swamped the lag-1     products skip pulses 0 and 1.
                 sum of a weak gate of another.
DR-2   serious   Two single squarers and a separate add and compare made the    One I^2+Q^2 unit per polarization, and the power total merged   test=workload (latency figure) and placed timing
                 bin three to four edges late (8M + 17 to 8M + 19).             with the fifteen compares, so the bin register loads at edge
                                                                                2.
DR-3   serious   Reading pulse 0 only after the window ended put its last       Pulse 0 is read in the free port cycles of the window's last    assertion in the whitening array, every run
                 sample in place at 8M + 20.                                    eight cycles into the idle next-pulse registers.
DR-4   serious   With the record stream stalled at M = 8, a window admitted     The framer holds a window's last beat while two records are     test=stalls
                 at its first beat left a record with no buffer place.          owed.
DR-5   serious   The first window after a core reset ran on reset settings,     A settings-loaded flag holds s_axis_tready low, and the ring    test=core_reset
                 because the reload arrived about 16 cycles after tready rose.  node reloads whenever it sees the flag low.
DR-6   serious   After a table swap the old standby still read as free, so      STANDBY_WRITABLE falls in the APPLY's ring cycle and rises      test=apply
                 coefficient writes landed in a table about to be used.         only when the core reports the old table unused.
DR-7   serious   A ring reset during a transfer could leave the core with a     The transfer register is never reset, the node waits for ack    test=ring_reset
                 mix of reset and new bits (M = 72 overwrote the bank).         low before a new req, and PULSES outside 8 to 64 is refused.
DR-8   serious   Coefficient writes during a core reset were acknowledged and   While the core is not loaded, COEF_DATA and APPLY are not       test=core_reset, test=ring_reset
                 lost, and the FIFO pointers disagreed after the reset.         acknowledged, and either reset empties both FIFO sides.
DR-9   serious   addr0[7:1], csb0 and web0 lie on a short edge, so abutted      The banks of a pair are mirrored to face their short-edge pins  floorplan run, CI floorplan
                 banks had no pin access and the row did not fit.               across a gap of at least 40 um.                                 check
DR-10  serious   A fixed 200 um channel needed a core of 1,639 um, wider than   Channel widths follow from the outline, and the core must be    outline computation at RTL
                 a 1.2:1 outline at 48% gives.                                  at least 1,559 um wide.                                         freeze, global route
DR-11  minor     Whitening entries reach about 8, beyond a range of 2.          Coefficients have 8 fraction bits (-8 to +7.996).               test=dr11_transform, test=m8_extreme
DR-12  minor     With a registered tready, an APPLY between the tready cycle    The set is latched with the first-beat decision.                test=apply
                 and the first beat changed M without the hold.
DR-13  minor     A beam field of 6 or 7 read a missing noise power.             The window is dropped and counted as a framing error.           test=dr13_framing
DR-14  minor     Four lag multipliers gave 16M + 17 to 16M + 18 at LANES = 4.   The revised budget gives 16M + 16. LANES = 4 is not built.      not run (LANES = 8 built)
=====  ========  =============================================================  ==============================================================  ===============================

3 Second Review
===============

A second reading of the plan found the cases below in the configuration
rules. Each is settled in the specifications and covered by a directed run.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix                                                             Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-15  serious   The set of a new scan was latched when tready rose after the   A first beat is accepted only in the cycle after tvalid was     test=apply
                 previous window, long before the first beat, so a set          seen high, and the set is latched in that cycle.
                 applied between scans was missed and the window dropped.
DR-16  serious   After power-up the never-reset transfer register held random   At the end of settling after a ring reset the node copies the   test=ring_protocol
                 bits and was loaded into the core at once.                     register reset values into it when the core is not loaded.
DR-17  serious   An APPLY during a transfer was acknowledged with no defined    APPLY is not acknowledged from the start of a transfer, reload  test=apply
                 outcome.                                                       included, until ack has been seen low again.
DR-18  serious   A ring reset during a swap made the standby table look         The core drives a standby-use level, high after core reset      test=ring_reset, test=core_reset
                 writable while a gate still read it, and a core reset after    and updated before ack, from which STANDBY_WRITABLE is formed.
                 a swap blocked coefficient loading for good.
DR-19  serious   Coefficient words acknowledged just before a core reset were   LOAD_LOST is set when the node sees LOADED fall, an             test=core_reset
                 lost, and the incomplete table could then be applied.          unconfirmed swap is cancelled, and swaps are refused until a
                                                                                full reload.
=====  ========  =============================================================  ==============================================================  ===============================

4 Review of the Changed Configuration Rules
===========================================

The specifications with the fixes of section 3 were reviewed again from the
requirements and the changed specifications alone. The findings are listed
below, with their fixes now in the specifications.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix                                                             Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-20  serious   After a ring reset alone the node no longer knew the core's    The core reports its active table beside LOADED; the node       test=ring_reset
                 table, so a later reload could switch to a table never         keeps the confirmed table from that report, and APPLIED_TABLE
                 applied and the host misread which table was standby.          shows it.
DR-21  serious   What a reload carries after a core reset was undefined (the    The reload carries the transfer register, which holds the last  test=core_reset
                 register file, the last set, or a mix after a withdrawn        acknowledged APPLY, with the confirmed table.
                 transfer).
DR-22  serious   For two to three ring cycles after rst_core_n fell, APPLY and  APPLY and COEF_DATA are refused while the FIFO write side is    test=core_reset, test=ring_protocol
                 COEF_DATA were still acknowledged while the FIFO was held in   in reset, which is asserted at once by either reset.
                 reset.
DR-23  serious   A second core reset during the reload of the standby table     Every LOADED fall restarts the count that clears LOAD_LOST.     test=core_reset
                 did not restart the LOAD_LOST count, so stale words could be
                 applied.
DR-24  minor     A handshake ending in the same ring cycle as a LOADED fall     The fall wins; the confirmed table comes from the core's        test=core_reset
                 left the confirmed table undefined.                            report, not from the handshake.
DR-25  minor     The latch cycle of a first beat held by a wait was undefined,  The latch cycle is the first with tvalid high and no wait, and  test=apply
                 so a set taken during the wait had no defined effect.          the waits are evaluated with the set applied in each cycle.
DR-26  serious   The outline formula can give a core narrower than the          The minimum is 1,559.34 um; a narrower formula result calls     outline computation at RTL
                 1,559.34 um macro row (about 10.3 um2 a cell at 41,000          for a revised macro arrangement before the outline is fixed.    freeze
                 cells), and the plan did not say which wins.
=====  ========  =============================================================  ==============================================================  ===============================

5 Sign-off Findings
===================

The whole sign-off of the routed design gave the finding below, and its fix
is now in the WMP Design Specification, section 5.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix                                                             Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-27  serious   Setup at ss_100C_1v60 failed by 0.251 ns from                  The compares read the registered total one edge later, and      all runs (gate latency, DR-3
                 u_snr_estimator/power[0] to bin_flags[6], through the          pass_start follows them, so the bin register loads at edge 3    assertion); routed timing not
                 five-operand power sum and the fifteen compares that DR-2 had  and the gate latency is 8M + 15. This undoes the merge of       yet rerun
                 put in one cycle (32 cells, whole sign-off, 9a29679).          DR-2. Pulse 0 may be requested one cycle earlier, so its first
                                                                                read lands on the edge that moves the previous pass's last
                                                                                pulse.
=====  ========  =============================================================  ==============================================================  ===============================

6 Review of the Closure Changes
===============================

The changed plan was reviewed again from the requirements alone, after the
estimator change of DR-27 and three changes to the physical design: a buffer
beside every driven SRAM input pin and the read pins' capture cells placed at
the pins, a balance of the gated port registers at the clock-tree stage, and
repair margins at placement and global route. The review timed the tree
and global-placement databases of the first trial of these changes and of
the routed build of 9a29679, and walked the estimator and pass timing cycle
by cycle. Its findings are listed below.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix                                                             Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-28  serious   The first balance delayed the 33 ungated leaves that clock     The gated branch is made earlier instead: the output stage's    Closure of the Base Revision,
                 early port registers (clkdlybuf4s50_2 on each), which moved    clock gate takes its clock from a tree net higher up, through   section 3, and port_skew
                 the mean arrival from 3.781 to 4.063 ns. The SDC's port        a sized buffer, so the mean falls. The SDC is read again after
                 budgets count from that mean, and the tree's repair had read   the balance, ahead of timing repair.
                 it before the balance, so s_axis_tvalid to the applied-set
                 clock gate failed setup by 0.094 ns when the SDC was read
                 again.
DR-29  serious   The read pins' capture cells were not put at the pins: the     Every cell from the pin along nets with one load, down to the   macro_pins_check at the end of
                 capture enable is built as nand3 or nand2 into nand2 into the  flop, is placed beside the pin, and the global-route stage      global route
                 flop, and only the first gate moved. Capture flops lay 17.7    fails if a capture flop is more than 60 um from its pin.
                 to 808.5 um from their pins (median 212.8 um).
DR-30  serious   Delaying whole leaves delayed 93 registers that are not port   Superseded by the fix of DR-28, which delays no register.       Closure of the Base Revision,
                 registers (estimator, whitening and lag arrays, a                                                                              section 3
                 synchronizer), and placed setup fell from +0.010 to -0.330 ns
                 before repair, with 827 hold buffers after it.
DR-31  minor     Cells placed 12 um beside a north macro's pins reached 0.72    Cells are placed 15 um from the macro edge.                     placement log (macro_pins)
                 um into the 10 um halo.
DR-32  minor     Nothing checked that the pin buffers survived the repairs,     macro_pins_check.tcl fails the global-route stage if a driven   macro_pins_check at the end of
                 and repair_timing may remove a buffer.                         SRAM input's driver is more than 40 um from the pin. It failed  global route
                                                                                on the routed build of 9a29679 (351 pins over).
DR-33  minor     The README still gave a gate latency of 8M + 14.               The figure is 15, from the function run of f7abb02.             README
=====  ========  =============================================================  ==============================================================  ===============================

The review found the estimator change sound in every case walked: the
compare at edge 3 reads the total before the next window's clear, passes
abut at 8M + 3, the pending fields cannot be overwritten, and the pulse-0
read issued on word 7 of the last pulse but one lands on the edge of the
move with two edges in hand. The delay cells' input and output slews were
under 0.45 ns at ss, and no SRAM clock pin was on a delayed leaf. Global
route with the new margins, detailed routing and sign-off were outside the
review.

7 Sign-off Findings of the Closure Run
======================================

The whole sign-off of the closure run (Closure of the Base Revision,
section 7) gave the finding below.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix                                                             Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-34  serious   The port balance brought the output stage's gated port         The gate stays on its leaf, and each leaf that clocks early     port_balance on the tree of
                 registers to the ungated port registers, but the sign-off      ungated port registers gets a delay cell sized toward the mean  9a29679 (0.710 to 0.214 ns); no
                 holds each port register to the mean of every clk_core sink    of all sinks. The port-skew script now reads the sign-off's     routed run yet
                 (3.794 ns), with no derate. Port skew read 0.639 ns at         measure (0.639 ns on the same layout).
                 u_output_stage/head[173] (3.155 ns), 343 of 501 over.
=====  ========  =============================================================  ==============================================================  ===============================

8 Findings of the Second Closure Round
======================================

The second closure round (Closure of Both Revisions, Round 2) changed the
clock tree, the routing stages, the change stage and the floorplan's soft
blockages, and gave the findings below. The macros, the power grid, the
routing grid and the RTL are unchanged.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix                                                             Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-35  serious   A port-skew miss showed only in the sign-off, after detailed   The global-route stage runs the sign-off's measure on its       Closure of Both Revisions,
                 routing: run1's global-route database already read 0.614 ns.   database and fails above 0.4 ns. The balance of DR-34 read      Round 2, section 1 (base
                                                                                0.175 ns there on the base revision.                            trial, 0.175 ns)
DR-36  serious   A routed database that is loaded again stopped the router      Before each incremental route, the wires of every net that      Closure of Both Revisions,
                 in its first iteration (DRT-1231 at u_ring_node/ratio_q[219]   ends on a first-iteration worker edge inside one of its pins    Round 2, section 2, and
                 RESET_B), with no change made: its net's wire ends exactly on  are taken out, and a route that still stops is run again        Engineering Change on the
                 a 48.3 um worker edge that the pin crosses.                    without the failing pin's wires. The diode rounds run in the    Routed Block, section 5.4
                                                                                routing session.
DR-37  serious   The capacitance pin u_bank_v0 dout0[29] (31.61 fF) came from   The change stage buffers it (wire3854, 5 fF). A fix at          Engineering Change on the
                 a detour of the first global route along the halo, on which    placement or global route has not been made.                    Routed Block, section 5.6
                 global-route repair then placed two buffers 120 um from the
                 pin.
DR-38  serious   The lag-2 revision's incremental global routes after repair    A soft blockage of 30 um beyond the halo along each south       Closure of Both Revisions,
                 overflow at u_bank_v1's pin edge (GRT-0232): one pin every     pin edge keeps the placer's logic out, and met4 keeps its       Round 2, section 3.3 (lag-2
                 2.7 um, one to three vertical tracks counted in the GCells     whole capacity. A full reroute after each repair (overflow      global route, overflow 0), and
                 that straddle the edge, and a full band above it.              31) and congestion allowed in the incremental routes (pins      section 4 for the base
                                                                                crowded by diodes) were tried first and dropped.                revision
DR-39  minor     The router's ``-grid_origin`` option is logged but not         None; the option is not used.                                   Closure of Both Revisions,
                 applied: the GCell grid starts at the die's edge whatever it                                                                   Round 2, section 3.1
                 is given.
DR-40  serious   The change stage judged only its own rerouted nets for         The change stage judges the whole block, and its diode rounds   Closure of Both Revisions,
                 antennas, while its router also moved a neighbour's wires:     route with the router's own pin access (with the stored access  Round 2, section 6 (0 nets
                 u_window_banks/net2778 broke the rule at sign-off (413         points the router crashed after the diodes went in).            after the rerun)
                 against 400).
DR-41  serious   Pin strips at every SRAM took about 6% of the rows, and the    The strips are kept at the south row, whose pins overflowed.    Closure of Both Revisions,
                 base revision's global route then ended 0.081 ns short of      The base revision then ended global route at +0.159 ns and      Round 2, section 4.2 (both
                 setup repair (u_snr_estimator/square[3][30]).                  the lag-2 revision at +0.010 ns.                                revisions at global route)
=====  ========  =============================================================  ==============================================================  ===============================

9 Findings of the Third Closure Round
=====================================

The third closure round (Closure of Both Revisions, Round 3) changed the
list of port registers and the tree's port balance, and gave the findings
below. The floorplan, the routing grid and the RTL are unchanged.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix                                                             Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-42  serious   Port skew moved from 0.175 ns at global route to 0.416 ns at   The flow's list of port registers now takes in the chains'      Closure of Both Revisions,
                 sign-off on the base trial, where run1 moved by 0.025 ns.      first and last registers (d5e5de7), so the tree balance and     Round 3, section 1 (clean run
                 Cause: the sign-off's worst register, the last of scan chain   the global-route gate see them.                                 of both revisions)
                 5 (u_whitening_array/g_next[0].sample_held[0]), is not in
                 the flow's list, which left out the registers of scan_in
                 and scan_out. On the lag-2 revision's global-route trial
                 two first registers of chains read 0.575 and 0.672 ns
                 early, over the 0.5 ns limit.
DR-43  serious   With the chain ends in the list, the tree stage of both        A port register more than 0.3 ns after the mean gets a clock    Closure of Both Revisions,
                 revisions left port registers 0.505 ns (base) and 0.433 ns     buffer of its own on a net higher up the same gated branch,     Round 3, section 2
                 (lag-2) late: chain ends in the lag array, whose whole         of the size and height closest to the mean (4026604). The
                 multiply clock branch runs 0.35 to 0.5 ns after the mean.      tree databases then read 0.165 ns and 0.254 ns.
                 The balance delayed only early leaves.
DR-44  serious   Detailed routing of both revisions stalled in the band below   The north channel, which carries no pins, is open to the        Closure of Both Revisions,
                 the north banks (base 694 markers after iteration 11, lag-2    placer (41799a5). The lag-2 global placement then ran at 0.68   Round 3, sections 4 and 5
                 5,320 after iteration 6, mostly met1 shorts). The soft         and its trial global route had overflow 0 and setup +0.143      (trial to global route; not
                 blockages of both channels, gaps and south pin strips left     ns, but failed the SRAM pin check: design repair put a buffer   yet routed)
                 the placer a uniform density of 0.68 (base) and 0.74           on the detoured net of u_bank_v0 din0[5], 59 um from the pin.
                 (lag-2), and repair raised 50 um squares to 88 to 99%.         That failure: DR-51.
=====  ========  =============================================================  ==============================================================  ===============================

10 Review of the Changed Floorplan
==================================

The floorplan change of DR-44 was reviewed from the requirements and the
changed floorplan alone, with arithmetic on the plan's own figures and no
tool run. The findings are listed below. The figures that they ask for were
taken on run7's databases (Closure of Both Revisions, Round 7, section 6).

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix or test                                                     Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-45  serious   Uniform density 0.68 with the 1.19 to 1.34 local factor seen   A lag-2 detailed route with no marker, and the worst 50 um      Closure of Both Revisions,
                 in run3 still gives 0.81 to 0.91 in 50 um squares, above the   square after repair reported at placement. Less growth in       Round 7, sections 2 and 6.1:
                 0.88 at which routing stalled. The pin buffers and capture     place (repair at placement, timing-driven placement) if it      lag-2 main route 0 markers;
                 cells do not spread with the placer's density.                 does not route.                                                 worst square 87.0% at placement
DR-46  serious   The stalled squares lie in the band below the north banks,     Congestion and fill reported for the band below the north       Closure of Both Revisions,
                 which carry no pin strip, and the north channel's new cells    banks and for the mouth of the north channel at global route.   Round 7, section 6.2: fill and
                 reach the band through the mouth in that same row.                                                                             guide demand reported; met2
                                                                                                                                                fullest, router overflow 0
DR-47  minor     The mouth of the north channel (243 um wide) is not checked    Global-route usage and overflow in x 1,012 to 1,255 um, y       Closure of Both Revisions,
                 for capacity. About 450 nets may cross it by a Rent estimate,  1,000 to 1,090 um.                                              Round 7, section 6.2: met2
                 against 528 met2 and about 250 met4 tracks shared with the                                                                     guides 0.90 and 0.91 of
                 band.                                                                                                                          adjusted tracks, router
                                                                                                                                                overflow 0
DR-48  minor     The floorplan check holds the gaps and the south channel, but  The strips checked as keep-outs that only pin buffers and       Open. Measured in Round 7,
                 not the south pin strips, and nothing limits fill in the       capture cells may enter, and a fill limit on 50 um squares.     section 6.3: every strip holds
                 band.                                                                                                                          repair buffers, tie cells and
                                                                                                                                                some logic, fill at most 12.8%;
                                                                                                                                                no check added
DR-49  minor     The ring node is said to sit at the foot of the south          The ring node is placed in the band at the channel's foot, as   Closure of Both Revisions,
                 channel, which is blocked to the placer and held to 10% fill.  the WMP Design Specification (section 10) has it, and its       Round 7, section 6.3: node in
                                                                                place reported.                                                 the band, centroid about 125 um
                                                                                                                                                above the channel's foot
DR-50  minor     The densities quoted (0.68, 0.74) do not follow from 48.05%    The placer's figures count the cells' pin-density adjustment    Closure of Both Revisions,
                 utilization and the blockages (0.62 by the plan's numbers).    (100,241 um2) and the halos; the record states what each        Round 7, section 6.1: what each
                                                                                figure counts.                                                  density figure counts
=====  ========  =============================================================  ==============================================================  ===============================


11 Findings of the Fourth Closure Round
=======================================

The fourth closure round (Closure of Both Revisions, Round 4) changed the
global-route stage's repair and the antenna stage. The floorplan, the tree, the routing grid and
the RTL are unchanged.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix or test                                                     Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-51  serious   The lag-2 global-route stage failed its SRAM pin check: the    The nets from the pin buffers to the SRAM inputs are            Closure of Both Revisions,
                 global route took the pin net of u_bank_v0 din0[5] along the   do-not-touch during the stage's design and timing repair        Round 4, section 1 (trial xg:
                 edge GCell row (4.0 um inside the bank) to the bank's east     (dd2a31f). The detour itself stays: the routed net's slew and   pin drivers within 29.8 um)
                 end and back, and design repair buffered it 59 um east of      capacitance are read at sign-off, and moving the GCell
                 the pin (DR-44's open failure).                                boundaries is not run.
DR-52  minor     The route stage's diode rounds place diodes without the tie    The antenna stage moves any cell within a site of a conb_1      Closure of Both Revisions,
                 cells' padding: in run4's base revision ANTENNA_1156 abutted   and reroutes its nets before its placement check (b5d726d).     Round 4, section 2 (run4's
                 the conb_1 u_coef_tables/u_coef_0/u_macro_13, and the          Open: the route stage itself does not read padding.tcl;         base antenna stage: 1 cell
                 antenna stage's placement check stopped the flow (DPL-0011).   changing that reruns the route stage of both revisions.         moved, 161 nets rerouted)
DR-53  serious   The port balance's clock taps (port_tap_*) reach the final     The final stage connects the supply pins of do-not-touch        Closure of Both Revisions,
                 database with their supply pins on no net: the tree stage      cells and fails on any open supply pin (5feacca). Open: the     Round 4, section 4
                 marks them do-not-touch, and global_connect skips such cells   tree stage itself should connect the taps before marking
                 (ODB-0383). The base sign-off's grid check failed on 12 pins.  them; that reruns every stage from the tree.
DR-54  serious   The lag-2 revision's rtl class fails: 163 registers of         Open: the cause is not found. The base revision passes the      Closure of Both Revisions,
                 u_snr_estimator.threshold differ from the RTL and 120 have     class with the same estimator RTL and the same netlist          Round 4, section 6
                 no partner, though the estimator's RTL is the same in both     naming (threshold[0][100] and up).
                 revisions.
DR-55  serious   The lag-2 revision's clock-pin slew at tt_025C_1v80 reaches    Open. Cause: the leaf net clknet_leaf_42_clk_core_root_regs     Closure of Both Revisions,
                 169.88 ps against 150 on u_window_banks/capture_h[0][63]       (clkbuf_16 at x 1,332.6 um) has 10 sinks spread over x 864.8    Round 4, section 6
                 (10 of 7,012 clock pins over).                                 to 1,427.4 um below the north banks: the tree's sink
                                                                                clustering (CTS_ARGS) has no diameter limit. Fix: a maximum
                                                                                cluster diameter, which reruns every stage from the tree.
=====  ========  =============================================================  ==============================================================  ===============================

12 Findings of the Fifth Closure Round
======================================

The fifth closure round (Closure of Both Revisions, Round 5) changed the
change round's setup repair, the synthesis of register arrays and state
registers, the clock tree's leaves and the global-route stage's hold on the
SRAM pin buffers, and put back the causes of DR-52 and DR-53. The
floorplan, the routing grid and the RTL are unchanged.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix or test                                                     Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-54  serious   (Round 4.) The lag-2 rtl class failed on 163 registers of      The change round's setup repair swaps no pins (9db3ae3). Test:  Closure of Both Revisions,
                 u_snr_estimator.threshold. It passed on every database of      run4's 5_5_eco.odb with the two swaps undone passed the class   Round 5, section 1.1; Round 7,
                 run4's lag-2 flow up to the antenna stage and failed from the  (428 s). Also: register arrays keep one flip-flop word for      section 4 (rtl class passed on
                 first change round on, whose setup repair swapped the inputs   each RTL entry (synth_memories.tcl, 739cfe7), since merged      a routed lag-2 trial database)
                 of two gates (u_input_framer/_0621_ nor2_4 and _0622_          words gave names of other RTL registers.
                 nand2_4); the equiv class passed.
DR-55  serious   (Round 4.) A leaf net of the register tree spans 563 um. A     A leaf net whose driver and sinks span more than 300 um is      Closure of Both Revisions,
                 cluster limit given to the tree builder (10 sinks within 100   split at the median of its sinks, the far half on a new buffer  Round 5, section 1.2; Round 7,
                 um) drove sinks straight from branch nets over up to 800 um    of the same cell fed from the same net (flow/clock_leaves.tcl,  section 4 (clocks class passed
                 instead (worst estimated clock-pin slew at tt 0.293 ns         ad3aa14). On run4's lag-2 tree the worst estimate falls from    on a routed lag-2 trial
                 against 0.149 without it).                                     0.149 to 0.101 ns.                                              database)
DR-52  minor     (Round 4.)                                                     The route stage's diode rounds read the tie cells' padding      Closure of Both Revisions,
                                                                                (739cfe7).                                                      Round 5
DR-53  serious   (Round 4.)                                                     The tree stage joins the port taps to the supplies before       Closure of Both Revisions,
                                                                                marking them do-not-touch (739cfe7).                            Round 5
DR-56  minor     The global-route stage's antenna repair leaves no net over     Open. A 30% ratio margin at global route stopped the stage on   Closure of Both Revisions,
                 the rule, and the detailed route then has about 60, which two  two diodes that could not be legalised (DPL-0036); taken back   Round 5, section 1.3
                 diode rounds of about 30 minutes close.                        (017217f).
DR-57  minor     Synthesis recodes the ring node's two-bit state_q to four      State registers keep their RTL encoding (synth_names.tcl,       Closure of Both Revisions,
                 one-hot flip-flops named state_q[0] to [3], whose first two    22793d8), and no stage swaps pins (SKIP_PIN_SWAP). Test:        Round 5, sections 1.1 and 2.5
                 names spell the RTL's binary bits; with the arrays renamed,    HEAD's lag-2 synthesis names state_q[0] and [1], both reset to
                 run4's final database failed the rtl class on the ring         0. Not yet through a whole run.
                 domain.
DR-58  serious   The global-route stage's legalisations (after repair, and      The pin buffers are locked for the global-route stage and       Closure of Both Revisions,
                 after about 1,200 antenna diodes) moved the SRAM pin buffers   placed again by its pin check (d400711). Test: run5's lag-2     Round 5, sections 2.1 and 2.5
                 of u_coef_0 din0 up to 59.8 um beyond the rows, and run5's     stage then read 31.7 um, HEAD's 34.9 um.
                 lag-2 stage failed its pin check (limit 40 um).
=====  ========  =============================================================  ==============================================================  ===============================

13 Findings of the Sixth Closure Round
======================================

The sixth closure round (Closure of Both Revisions, Round 6) changed the
detailed-route stage's diode rounds and tried more layer headroom at global
route. The floorplan, the placement, the routing grid and the RTL are
unchanged.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix or test                                                     Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-59  serious   Each diode round's detailed route ran the whole pin access     A route that follows one with the router's own pin access in    Closure of Both Revisions,
                 again (118,276 instances, 16 to 21 minutes at 6 threads),      the same process passes -no_pin_access (76b4312). Test: on      Round 6, sections 1 and 3.3
                 although the router held it and kept it up to date for the     run5's main-route database a round so routed gave the same
                 new diodes. run5's base rounds took 1 h 42 min for 42, 4 and   markers in every iteration and the same 4 nets over the rule,
                 1 nets, and run6's projected end lay at the end of the eight   and every one of its 1,140 diode pins is reached by its net's
                 hours that a run may take.                                     wire. In the flow's route stage (try6, lag-2 revision) two
                                                                                rounds without pin access took 67 nets to 0 in 36 minutes, and
                                                                                the antenna stage then had nothing to do.
DR-60  serious   The main routes' first iterations take about 25 minutes each   Not fixed. Global-route headroom of 0.60, 0.45 and 0.20 on      Closure of Both Revisions,
                 with 40,000 to 70,000 markers, most of them shorts and         met1 to met3 left 334 and 518 GCell edges over; 0.45, 0.35 and  Round 6, sections 2 and 3
                 spacing on met1 (run6: 60,922 and 70,546 after iteration 0),   0.10 passed the lag-2 stage (52,801 markers after iteration 0,
                 and global routing is most congested in the logic between x =  19 min; the whole main route no shorter) but stopped the base
                 500 and 700 um.                                                stage in the incremental route after antenna repair
                                                                                (GRT-0232). The headroom stays at 0.30, 0.25, 0.10 and 0.
=====  ========  =============================================================  ==============================================================  ===============================


14 Findings of the Seventh Closure Round
========================================

The seventh closure round (Closure of Both Revisions, Round 7) ran both
revisions from a clean clone to their change rounds and changed the change
rounds' pin access. The floorplan, the placement, the routing grid and the
RTL are unchanged.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix or test                                                     Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-61  serious   A change round gave a resized cell the access-point class of   The change rounds let the router run its own pin access for     Closure of Both Revisions,
                 an unchanged twin of the new master, so that the router could  the changed cells (649bad0). Trials on run7's lag-2 first-      Round 7, sections 3 and 4
                 skip its own pin access. In run7's lag-2 second round          round database: pin guides added over every GCell of the
                 u_input_framer/_0623_ (inv_12 to inv_16 in place) then had     changed cells' pins gave the same error (try8); with the
                 its Y pin reported as not covered by the guides of             router's own pin access the round routed to no marker and no
                 window_latch, whose route incremental global routing had       antenna net, alone (try9) and with the added guides (try8b),
                 kept, and the router stopped (DRT-0215, DRT-0218).             and try8b's database passed rtl, clocks, slack, electrical,
                                                                                antenna and routing at sign-off. No full run yet.
DR-62  serious   The base revision's first change round in run7 started from    The 103 pins lie on 36 nets that the main route had routed at   Closure of Both Revisions,
                 103 slew and capacitance pins and -0.365 ns (run4: 2 pins,     1.19 to 4.01 times their half-perimeter; their guides were as   Round 7, section 3; Round 8,
                 +0.470 ns), moved 57 resized cells by up to 81.6 um in the     long (Round 8, section 1): the detours are the global route's,  section 2
                 densest logic and rerouted 344 nets, and its route stayed at   from the incremental reroutes after the stage's repair
                 10,000 to 11,700 markers for four iterations of about 10       (legalisation, five antenna passes), and nothing estimated
                 minutes.                                                       that final route. With the round's legalisation held to 15 um,
                                                                                21 of the 66 changed cells found no room (DPL-0036, try10), in
                                                                                squares at 94 to 97% fill. Fix (878bceb): after antenna repair
                                                                                the stage routes the whole block again and repeats design,
                                                                                timing and antenna repair on that route
                                                                                (global_route_final.tcl): base 73 pins on the old final route,
                                                                                16 on 7 nets at the end (try11, run9 alike); incremental
                                                                                passes alone went from 73 to 23 and then 30 pins and -0.309
                                                                                ns.
=====  ========  =============================================================  ==============================================================  ===============================


15 Findings of the Eighth Closure Round
=======================================

The eighth closure round (Closure of Both Revisions, Round 8) added a
repair on a new global route after the global-route stage's antenna repair
(DR-62) and changed the check of wires on worker edges. The floorplan, the
placement, the tree and the RTL are unchanged.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix or test                                                     Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-63  serious   In run9's lag-2 first change round the router stopped in its   The check counts points on the edges of the worker grids        Closure of Both Revisions,
                 iteration 1 (DRT-1231) on u_core_config/cfg_noise[72]          shifted by 0, -2 and -5 GCells (127f6b8); on the same database  Round 8, sections 3 and 4
                 RESET_B, an unchanged cell, whose wire ends inside the pin at  it takes out 629 nets, net2469 among them. The same change
                 117 GCells = 7 x 17 - 2 from the origin. The check of wires    round with the new check (try12) routed to no marker in 8
                 ending on a worker edge tested only multiples of 7 GCells.     iterations, with no DRT-1231, and its two diode rounds left no
                 The retry in the same process then stayed at 472 markers for   antenna net. Not yet in a full run. The retry after a router
                 56 iterations.                                                 error in the same process is not a remedy; it stays in the
                                                                                flow as it was.
DR-64  serious   The rows under the north banks at x 600 to 800 um are 86%      Soft blockages at 70% maximum density below u_bank_h1 and       Closure of Both Revisions,
                 full at global route and full in places (three abutting rows   u_coef_0 (DR-65, cc8e0ec): at global route the rows below       Round 8, sections 5 and 7;
                 at x 635 to 653 um); the base revision's main route kept one   u_bank_h1 read 74.5% instead of 94.8%, and run10's base main    Round 9, sections 1 to 4
                 met1 short there from iteration 30 to 42 (43 iterations, 3 h   route ended after 14 iterations in 72 min. Routability-driven
                 28 min, against 31 and 2 h 10 min in run7), and the 7 nets     placement capped at 0.72 (try13, command line only) had
                 left over the slew limit at global route lie there too.        emptied the band but filled other squares (44 squares at 80%
                                                                                or more against 28); its whole main route was not run.
=====  ========  =============================================================  ==============================================================  ===============================

16 Findings of the Ninth Closure Round
======================================

The ninth closure round (Closure of Both Revisions, Round 9) changed the
floorplan with partial placement blockages below two north banks and took
buffering out of the change stage's setup repair. The outline, the macros,
the power grid, the tree and the RTL are unchanged.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix or test                                                     Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-65  serious   Every base main route left its markers after the tenth         Soft blockages with a maximum density of 70%, 60 um deep below  Closure of Both Revisions,
                 iteration in one window below u_bank_h1 (x 600 to 750, y 950   the halos of u_bank_h1 and u_coef_0 (cc8e0ec). On run10 the     Round 9, sections 1 to 4
                 to 1,050 um): 409 of 453 in run7, 431 of 433 in run9, and all  rows right below u_bank_h1 read 74.5% at global route instead
                 of them from iteration 15 on. The rows there were filled to    of 94.8%, and the global-route stage ended with no slew or
                 the placer's target and then grew by 27 points to 94.8%, and   capacitance pin over the limit (run9: 16). The base main route
                 run9's route spent 145 of its 200 minutes on one thread over   then ended with no marker after 14 iterations in 72 min (run9:
                 that window (DR-64).                                           43 iterations, 200 min), with no marker in the window after
                                                                                its fifth iteration.
DR-73  serious   run10's base change round stopped in setup repair (RSZ-0074):  Setup repair in the change stage inserts no buffer              Closure of Both Revisions,
                 rebuffering built the tree of u_input_framer/_0231_ from the   (-skip_buffering, 70fb62f); on the same database one resize     Round 9, section 5
                 route that incremental global routing read back from the       gave +0.149 ns. Both change rounds of each revision in run10
                 routed database, and it reached 1 of the net's 5 sinks.        ran with it.
                 Routing the block globally again, with or without the stored
                 guides, did not change it (try14b).
=====  ========  =============================================================  ==============================================================  ===============================

17 Review of the Thinned Rows Below the North Banks
===================================================

The floorplan change of DR-65 was reviewed from the requirements, the plan
and a description of the change with its figures, with arithmetic and no
tool run. The findings are listed below, with what run10 measured of each.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix or test                                                     Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-66  serious   The blockages act on global placement only, while the rows     Fill of the windows at every stage, and the base main route's   Closure of Both Revisions,
                 below u_bank_h1 grew by 27 points after it. If the same area   markers in the window after its fifth and tenth iterations.     Round 9, sections 3 and 4
                 came back, those rows would end near 80 to 87%.                run10: 74.5% at global route (49.9% after global placement),
                                                                                and no marker in the window after the fifth iteration (run9:
                                                                                1,132 of 1,535).
DR-67  serious   The lag-2 revision's markers in the band's centre (x 650 to    The lag-2 main route's markers per window after its fifth and   Closure of Both Revisions,
                 750, y 850 to 900 um) lie 74 to 124 um below the blockages,    tenth iterations. run10: band centre 73.9% at global route      Round 9, sections 3 and 4
                 which raise the fill elsewhere. The lag-2 placer's uniform     (run9 75.9%), placer density 0.70 (run9 0.69). The late
                 density rises to about 0.69 to 0.70, and the east end, where   markers stayed in the band's centre (45 of 91 after iteration
                 the final drop's arithmetic is placed, loses up to 8,636 um2   15 at x 700 to 750, y 850 to 900 um); the route ended after 23
                 of placement room.                                             iterations in 109 min (run9: 22, 118 min).
DR-68  serious   Estimated from the plan's cell counts (equal average cell      Open. Not tried: unit placement by region, or the whitening     Open
                 area per unit), the east column (x 1,254.88 to 1,734.66 um,    array's bank-side registers moved under u_bank_h0. The fill
                 25.3% of the placement room) holds 40.8% of the base           per column at global placement is not yet reported.
                 revision's cells and 45.1% of the lag-2 revision's, so 15.5%
                 and 19.8% of the cell area spill into the centre, while the
                 west column has about 55,900 um2 spare. The thinned rows
                 leave that balance as it is.
DR-69  minor     The blocked share counts as used area, which raises the        The placer reported 0.64 (base) and 0.70 (lag-2) instead of     Closure of Both Revisions,
                 lowest uniform density that the placer accepts, and a 70%      0.63 and 0.69, and the fill that the blockage gives is          Round 9, sections 2 and 3
                 maximum density does not give 70% fill.                        measured (Round 9, section 2), not assumed.
DR-70  minor     The north banks get a partial blockage where the south banks   A north strip of the south kind cost the base revision its      DR-41; Closure of Both
                 have a 30 um keep-out strip for their pin buffers and capture  setup margin (DR-41). The partial blockage leaves 70% of the    Revisions, Round 9, section 2
                 cells, and no reason is written.                               rows to the placer and none of the pin cells' room.
DR-71  minor     The floorplan check does not hold the new blockages, and       Open for the check (as DR-48). The edge is left as computed     Open
                 their lower edge at y 974.10 um lies 0.34 um into a row.       from the halo and depth: the placer's bins, not the rows, see
                                                                                a soft blockage.
DR-72  minor     Nothing in the change shows that it worked until both main     run10 routes both revisions from the change; markers per        Closure of Both Revisions,
                 routes are run, with markers counted per window and the        window and run times are recorded. Main routes: base 72 min     Round 9, section 4
                 route's time.                                                  (run9 200), lag-2 109 min (run9 118).
=====  ========  =============================================================  ==============================================================  ===============================

18 Review of the Reset Crossing Change
======================================

A core reset reached the ring node's accept logic through the coefficient
FIFO's full flag between clk_ring edges (DR-74). The change that mends it was
reviewed three times, each time from the requirements, the plan, the RTL
change and the changed specifications, by reading alone with no tool run:
after its first form (2a6f83a, both FIFO sides reset through
``wmp_reset_bridge``), after its second (a287457, the FIFO left alone by a
ring reset) and after its third (c374e9c, the ring domain reset on clk_ring
edges). Each review's faults were mended in the next form. The findings are
listed below with the change or test that answers each.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix or test                                                     Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-74  serious   A core reset cleared the coefficient FIFO's write side         The write side takes rst_core_n through wmp_reset_bridge        make reset_race; WMP Testbench
                 between clk_ring edges, and its full flag reached the ring     (2a6f83a); FRAME_ERR is passed on one cycle late while LOADED   Test Plan, section 9
                 node's answer bits, state, transfer gate, COEF_ADDR and        has been seen high for two cycles (a287457). Four-state bench:
                 LOAD_LOST count through logic, so one ring word could be       RESET RACE FAIL on the RTL of aa498e8 (493 to 584 errors a
                 acknowledged and not carried, or carried in part. The core's   seed), PASS on a03a729.
                 Gray count of dropped windows cleared all its bits at once
                 into the node's synchronizer.
DR-75  serious   With the two-sample filter of 2a6f83a, one-beat windows        LOADED-qualified pass instead of the filter (a287457). The      make reset_race,
                 dropped every two core cycles change the count more than once  race bench drops 200 windows back to back and wants a changed   reset_race_fault
                 per ring cycle, so no two samples agree and FRAME_ERR stays    read in at least half the reads: 93 of 96 on a03a729; the
                 at the count from before the burst.                            fault equal_samples gives 0 of 96.
DR-76  serious   With both FIFO sides bridged (2a6f83a), a ring reset cleared   A ring reset leaves the FIFO alone and its words drain to the   WMP Design Specification,
                 the write pointer at once while the read side ran for up to    core; the read side takes only the core reset (a287457). The    section 8; make reset_race
                 three clk_core edges, so the core could pop a stale slot into  plan's sentence that either reset empties both FIFO sides no    (ring trials)
                 the standby table, and a core reset soon after made that       longer holds (DR-80).
                 table active without LOAD_LOST guarding it.
DR-77  serious   With the FIFO left alone by a ring reset (a287457), a ring     The ring domain enters and leaves reset on clk_ring edges       make reset_race,
                 reset landing in the setup window of a clk_ring edge reached   through its own wmp_reset_bridge (c374e9c). Ring-reset trials   reset_race_fault
                 the FIFO write enable through ring registers it clears, so     check the pointers after each edge; the fault ring_async (the
                 the binary and Gray write pointers could resolve apart and a   earlier synchronizer) fails with an unknown pointer.
                 word be lost while LOAD_LOST later cleared.
DR-78  serious   With the ring reset on clk_ring edges, a request raised at     req has no reset and follows the next state on every edge, so   WMP Design Specification,
                 the edge where the node enters reset was cleared a reset-tree  it lasts one whole cycle (a03a729). A pulse of zero width is    section 7.2; not simulated
                 delay later, a pulse that the core's req synchronizer could    not visible in RTL simulation, so no test shows the fault.
                 half see.
DR-79  minor     The changed documents stated false bounds: every earlier word  Each sentence rewritten from the RTL (0631ad9 to a4e76bc). The  WMP Interface Specification,
                 kept after a ring reset (first form), an APPLY carried whole   reset timings of sections 6 and 9 were read off an Icarus run   sections 6 to 9
                 with its own table, both FIFO sides still in reset when the    of the elaborated RTL at one clean fall and rise; the
                 other leaves, FRAME_ERR after a ring reset, settling without   STANDBY_WRITABLE bound is derived from the RTL, and no test
                 the wait for acknowledge low, FRAME_ERR back with LOADED,      measures it.
                 STANDBY_WRITABLE within three cycles of the table's last use,
                 and an APPLY carried as both resets fall.
DR-80  minor     The plan says that each reset is asserted asynchronously and   Departure recorded here and in the WMP Design Specification,    WMP Design Specification,
                 released through wmp_reset_sync, that either reset empties     section 8, with its reason (DR-76, DR-77). The word at the      section 8
                 both FIFO sides, and that a ring reset drops ring words. The   first edge after the fall is answered and the one at the
                 ring reset now takes effect at the second clk_ring edge after  second can take effect without an answer (Interface
                 the fall, and a ring reset leaves the FIFO to drain.           Specification, section 9).
DR-81  minor     The ring port acknowledges APPLY and COEF_DATA at up to three  The ring node, which answers, is not in reset, and it can       make reset_race; open for the
                 clk_ring edges after rst_core_n falls, while the core behind   learn of the core reset only through clk_ring flops. An APPLY   customer's reading
                 the FIFO is in reset. The requirements ask that no port        so acknowledged is carried by the reload, a COEF_DATA word may
                 accept a transfer while the logic behind it is in reset.       be lost with LOAD_LOST set (race bench, COEF_DATA trials).
                                                                                Kept as a departure.
DR-82  minor     The hold flops of both bridges have no reset and hold shift    Both resets together for six clk_ring cycles with scan_mode     make four_state
                 data after scan; a release of scan_mode with a hold flop at 0  low after power-up and after shift (Interface Specification,
                 would assert a FIFO or ring reset off a clock edge.            section 9). The four-state netlist check starts every flop at
                                                                                X and passes with that sequence.
DR-83  serious   A core reset clears cfg_table and the coefficient load         Each word's target is loaded with it from standby_table, a      make reset_race (table trials),
                 register through different reset-tree branches. If cfg_table   register without reset set at each capture, and the macro       lag2_reset_race,
                 clears first inside the setup window of a clk_core edge, the   write selects by that target alone (3cb6506, 11fab01, section   reset_race_fault
                 standby write is steered into the active table, which the      20). A reset can cancel a write but not redirect it. The
                 reload then restores with one wrong word. This predates the    window banks' fill bank is cleared by the reset, but no word
                 change.                                                        written before a core reset is read after it (from the RTL and
                                                                                the second review, not simulated). The race bench's table
                                                                                trials put the reset on each clk_core edge of a standby write
                                                                                (WMP Testbench Test Plan, section 9). They fail on 8842ea2 and
                                                                                pass on 11fab01.
DR-84  minor     tb/run_bench.sh ran the binary of an earlier build when the    The script removes the binary before it builds (c374e9c).       tb/run_bench.sh
                 Verilator build failed, so the runs reported the old
                 testbench.
=====  ========  =============================================================  ==============================================================  ===============================

19 Findings of the Tenth Closure Round
======================================

The tenth closure round (Closure of Both Revisions, Round 10) laid out both
revisions with the reset crossing change. Its findings are listed below,
with what run14 and run15 measured of each.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix or test                                                     Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-85  serious   run14's lag-2 main route spent about 30 minutes an iteration   A soft blockage of 60% maximum density over x 437.2 to 587.2    Closure of Both Revisions,
                 on one worker from iteration 9 on, with 1,000 of its 1,136     um, y 674.1 to 974.1 um, for the lag-2 revision alone           Round 10, sections 4.1 to 4.3
                 markers after iteration 15 in x 450 to 500 um, y 800 to 950    (flow/macros_lag2.tcl, 95203f9). run15: the same squares 51 to
                 um, below the gap between u_bank_h0 and u_bank_h1; the         60% after placement and 61 to 72% at global route; main route
                 session's end stopped it. There the tree stage added 56 clock  15 iterations to no marker in 74 min, and SIGNOFF PASS
                 buffers and 189 hold buffers (168 on current_sample flops) to  wmp_lag2.
                 rows at 75 to 85% after placement, which read 91 to 96% at
                 global route.
DR-86  minor     The hold buffers behind DR-85 come from the crossing between   Open. Not tried: balancing those gated branches against each    Open
                 gated branches of the whitening array's tree (sample_held on   other in the tree stage.
                 the next_clk gates, current_sample on current_clk); the base
                 revision's worst hold path is the same crossing. The blockage
                 makes room for them; it does not remove them, and a placement
                 that moves the cluster can bring the stall back.
DR-87  minor     The blockage of DR-85 is placed from the plan's gap and the    Open for the check. make band_report shows the blockage and     Open
                 north row, not from where the cluster lands, and the           the fill under it on any stage database.
                 floorplan check does not hold it (as DR-71). It was not given
                 a review of its own.
=====  ========  =============================================================  ==============================================================  ===============================

20 Review of the Coefficient Target Change
==========================================

The change was reviewed twice from the requirements, the changed WMP Design
Specification and the RTL. The first review, of 3cb6506, which loaded each
coefficient word's target table into the load register at the pop, read
every RTL file and ran unit simulations of ``wmp_coef_tables`` with a skewed
reset and an equivalence proof of the old and new unit. It found DR-88 and
DR-89, which 11fab01 mends, and no fault in normal operation, in the other
storage without reset (window banks, FIFO storage, transfer register, sample
and delay-line registers, output buffer) or in the reload. The second
review, of 11fab01 with the race bench, read every RTL file and the bench
and ran two-state simulations of the whole block with forced clears and a
k-induction proof that the old and new RTL drive the macros alike without a
reset. It found no path by which a core reset alone writes the active table,
and DR-90 to DR-93. No four-state simulation was run in either review.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix or test                                                     Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-88  serious   3cb6506 loaded the target from !cfg_table at the pop. A pop    The target comes from standby_table in wmp_core_config,         make reset_race (late clear),
                 at the reset's edge, of a FIFO word or of a stale slot when    without reset, loaded with !xfer_table at each capture          reset_race_fault
                 the read pointer clears before the write-pointer               (11fab01). The table trials' late clear holds load_pending
                 synchronizer, took the active table as its target once         past the edge after the pop: on the RTL of 3cb6506 every seed
                 cfg_table had cleared. Only the clear of load_pending before   fails (12 errors, table 1 word 127 rewritten), on 11fab01
                 the next edge kept the word out, a margin that falls to zero   every seed passes. The fault table_target (!cfg_table as the
                 as the clears spread to one period.                            target) fails.
DR-89  minor     The Design Specification, section 7.3, and the RTL comment of  Section 7.3 and the comments rewritten for standby_table        WMP Design Specification,
                 3cb6506 said that the target is the standby table at the pop   (11fab01).                                                      section 7.3
                 and that no order of the clears can redirect a write, which
                 DR-88 shows false.
DR-90  serious   Older than the change. A core reset within about four          Open. Not mended in this change. Suggested: state the case in   Open
                 clk_ring cycles after a ring reset's release reloads the core  the Interface Specification, sections 8 and 9 (the host
                 with table 0: the ring reset set the confirmed table to its    reloads both tables, as after power-up), or report a reload
                 reset value, and the core reset keeps LOADED from confirming   that carries the reset table. No test covers the sequence.
                 the active table again. If table 1 was active, table 0
                 becomes active while possibly incomplete, coefficient words
                 then go to table 1, and an APPLY back to table 1 is refused
                 while LOAD_LOST is set.
DR-91  minor     The comment on standby_table in 11fab01 said that a core       Comment rewritten with the same lines (bb4b1cd). The race       make reset_race (capture races,
                 reset cannot turn it to the active table. A capture at the     bench's capture races land an X window on a swap's capture and  pop check)
                 reset's edge, with request_seen clearing late, can load it     on the reload's capture, and every pop must find standby_table
                 with the table that the reload then keeps active. No word is   the inverse of cfg_table.
                 popped before the reload's capture sets it again, so nothing
                 is written.
DR-92  minor     The Design Specification, section 7.3, said that a word        Sentence rewritten.                                             WMP Design Specification,
                 popped at the reset's edge can still reach the standby table                                                                   section 7.3
                 with LOAD_LOST already set. Such a word is lost; the word
                 still written is one popped an edge earlier, and LOAD_LOST is
                 set when the node sees LOADED fall, later.
DR-93  minor     Older than the change. The standby-use level reports the       The Design Specification, section 7.3, and the Interface        WMP Design Specification,
                 pending pass's table when a pass is pending, so it can rise    Specification, section 7.2, now state the early rise and the    section 7.3
                 while the running pass still reads the old table (two cycles   wait. Not changed in the RTL.
                 in a simulated swap with M = 8 windows back to back). A word
                 then accepted waits in the load register, because the write
                 yields to the pass's read of that macro.
=====  ========  =============================================================  ==============================================================  ===============================
