.. ============================================================================
.. placement.rst  Placed timing and the RTL fixes it called for
.. ============================================================================

=================
Placed Timing
=================

1 Runs
======

Each run below is the flow of flow/config.mk through detailed placement
(`make place`, 8 threads), timed by the flow at ss_100C_1v60 and ff_n40C_1v95
with the functional SDC (5% derates, 0.3 ns setup and 0.05 ns hold
uncertainty, ideal clocks, placement parasitics). Scan flops and clock gates
are in.

=================  ========  =========  ========  ========  ================================
RTL commit         WNS (ns)  TNS (ns)   Hold      Area      Worst path
=================  ========  =========  ========  ========  ================================
d4e610b (interim)  -1.03     -140.8     +0.08     n/r       s_axis_tvalid to the estimator's ratio copy
8913d51            -0.55     -2.71      +0.08     623,586   estimator: first-beat select, 41-bit add, compares
ce2f1e3            -0.04     -0.11      +0.11     634,698   estimator: 16x16 square of the last beat
=================  ========  =========  ========  ========  ================================

Area is the standard-cell area after repair (1,767,951 and 1,779,063 um2 with
the macros). The last run is within 0.4% of the period, against the target of
about 5% (-0.6 ns).
The interim figure was timed by a separate STA session on the placed
database of that netlist, not by the flow's report.

2 Fixes
=======

The first placement showed ``s_axis_tvalid`` (6.0 ns outside budget) driving
the load enable of the estimator's 272-bit copy of the window's noise power
and ratios. The copy now loads one edge after the latch, and the core takes
no set at a latch edge, so it is the same set (commit 8913d51).

The next worst path began at the estimator's first-beat flag, which selected
zero in front of the 41-bit power total and its fifteen compares:

.. code-block:: text

   Startpoint: u_snr_estimator/square_first$_DFF_PN0_
   Endpoint: u_snr_estimator/bin_flags[4]$_DFFE_PP_
                                    11.86   data arrival time
                                    11.31   data required time
                                    -0.55   slack (VIOLATED)

The total is now cleared while the first beat's squares are formed, which
removes the select from that path (commit ce2f1e3). The bench passes
unchanged after both fixes. The worst path is now the last beat's 16x16
square, which the budget gives one cycle (edge 1):

.. code-block:: text

   Startpoint: u_input_framer/write_data[57]$_DFFE_PP_
   Endpoint: u_snr_estimator/square[3][30]$_DFF_P_
                                    10.95   data arrival time
                                    10.91   data required time
                                    -0.04   slack (VIOLATED)

Repair after the clock tree is expected to close it. If it does not, the two
spare edges of the latency budget allow a second squarer stage.

3 Not Run
=========

Placed timing was not repaired with repair_timing at this stage, the clock
tree is not built, and no parasitics are extracted. The shift mode was timed
by signoff's early run (constraints only), not by a placed timing report.
