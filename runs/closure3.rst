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
