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
DR-1   serious   Pulse 0 of a gate met the previous gate's last pulse in the    Lag-1 products of pulse 0 are not accumulated, and lag-2        test=beams
                 delay line, so a strong gate of one beam swamped the lag-1     products skip pulses 0 and 1.
                 sum of a weak gate of another.
DR-2   serious   Two single squarers and a separate add and compare made the    One I^2+Q^2 unit per polarization, and the power total merged   test=workload (latency figure)
                 bin three to four edges late (8M + 17 to 8M + 19).              with the fifteen compares, so the bin register loads at edge    and placed timing
                                                                                2.
DR-3   serious   Reading pulse 0 only after the window ended put its last       Pulse 0 is read in the free port cycles of the window's last    assertion in the whitening
                 sample in place at 8M + 20.                                    eight cycles into the idle next-pulse registers.                array, every run
DR-4   serious   With the record stream stalled at M = 8, a window admitted     The framer holds a window's last beat while two records are     test=stalls
                 at its first beat left a record with no buffer place.          owed.
DR-5   serious   The first window after a core reset ran on reset settings,     A settings-loaded flag holds s_axis_tready low, and the ring    test=resets
                 because the reload arrived about 16 cycles after tready rose.  node reloads whenever it sees the flag low.
DR-6   serious   After a table swap the old standby still read as free, so      STANDBY_WRITABLE falls in the APPLY's ring cycle and rises      test=apply
                 coefficient writes landed in a table about to be used.        only when the core reports the old table unused.
DR-7   serious   A ring reset during a transfer could leave the core with a     The transfer register is never reset, the node waits for ack    test=resets
                 mix of reset and new bits (M = 72 overwrote the bank).         low before a new req, and PULSES outside 8 to 64 is refused.
DR-8   serious   Coefficient writes during a core reset were acknowledged and   While the core is not loaded, COEF_DATA and APPLY are not       test=resets
                 lost, and the FIFO pointers disagreed after the reset.         acknowledged, and either reset empties both FIFO sides.
DR-9   serious   addr0[7:1], csb0 and web0 lie on a short edge, so abutted      The banks of a pair are mirrored to face their short-edge pins  floorplan run, CI floorplan
                 banks had no pin access and the row did not fit.               across a gap of at least 40 um.                                 check
DR-10  serious   A fixed 200 um channel needed a core of 1,639 um, wider than   Channel widths follow from the outline, and the core must be    outline computation at RTL
                 a 1.2:1 outline at 48% gives.                                  at least 1,559 um wide.                                         freeze, floorplan run
DR-11  minor     Whitening entries reach about 8, beyond a range of 2.          Coefficients have 8 fraction bits (-8 to +7.996).               test=extremes
DR-12  minor     With a registered tready, an APPLY between the tready cycle    The set is latched with the first-beat decision.                test=apply
                 and the first beat changed M without the hold.
DR-13  minor     A beam field of 6 or 7 read a missing noise power.             The window is dropped and counted as a framing error.           test=framing
DR-14  minor     Four lag multipliers gave 16M + 17 to 16M + 18 at LANES = 4.   The revised budget gives 16M + 16. LANES = 4 is not built.      not run (LANES = 8 built)
=====  ========  =============================================================  ==============================================================  ===============================

3 Second Review
===============

A second reading of the plan found the cases below in the configuration
rules. Each is settled in the specifications and covered by a directed run.

=====  ========  =============================================================  ==============================================================  ===============================
Id     Severity  Failing case                                                   Fix                                                             Covered by
=====  ========  =============================================================  ==============================================================  ===============================
DR-15  serious   The set of a new scan was latched when tready rose after the   A first beat is accepted only in the cycle after tvalid was     test=review
                 previous window, long before the first beat, so a set          seen high, and the set is latched in that cycle.
                 applied between scans was missed and the window dropped.
DR-16  serious   After power-up the never-reset transfer register held random   At the end of settling after a ring reset the node copies the   test=review
                 bits and was loaded into the core at once.                     register reset values into it when the core is not loaded.
DR-17  serious   An APPLY during a transfer was acknowledged with no defined    APPLY is not acknowledged from the start of a transfer, reload  test=review
                 outcome.                                                       included, until ack has been seen low again.
DR-18  serious   A ring reset during a swap made the standby table look         The core drives a standby-use level, high after core reset      test=review
                 writable while a gate still read it, and a core reset after    and updated before ack, from which STANDBY_WRITABLE is formed.
                 a swap blocked coefficient loading for good.
DR-19  serious   Coefficient words acknowledged just before a core reset were   LOAD_LOST is set when the node sees LOADED fall, an unconfirmed  test=review
                 lost, and the incomplete table could then be applied.          swap is cancelled, and swaps are refused until a full reload.
=====  ========  =============================================================  ==============================================================  ===============================
