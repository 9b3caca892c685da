.. ============================================================================
.. lag2_area.rst  Area of the lag-2 revision and a first outline figure
.. ============================================================================

=========================
Lag-2 Revision Area
=========================

1 Run
=====

The lag-2 revision was built by ``make lag2_src`` (eco/lag2.patch applied to a
copy of rtl/ and tb/) and synthesized by ``make lag2_synth`` with the
settings of flow/config.mk, next to a synthesis of the base RTL of commit
5888d34. The patch adds a second H delay line, two 16x16 multipliers and two
40-bit accumulators to the lag array, and two record beats. The patched
workload run of the testbench matched the model's lag-2 records (168 record
beats, pair interval 2.000, latency 8M + 14). The other lag-2 case runs fail,
because their expected lag-2 records are not generated yet.

The synthesis reports give the figures below. Standard-cell area is the
chip area less the six macros.

==========  ===========  ============================  ====================
Revision    Cells        Chip area for top module      Standard-cell area
==========  ===========  ============================  ====================
base        96,853       1,680,996.31 um2              536,721 um2
lag-2       106,293      1,732,284.25 um2              588,009 um2 (+9.6%)
==========  ===========  ============================  ====================

2 Outline
=========

The outline was fixed at RTL freeze by ``make outline`` (commit f427f3e),
which measured the lag-2 revision's area after scan replacement on its
synthesized netlist (7,013 flops at their scan twins' area):

.. code-block:: text

   outline: 7013 flops, cell area 631889 um2, macro area 1144275 um2
   outline: die 1747.08 x 1455.20 um (aspect 1.201), core 1722.24 x 1428.00 um
   outline: utilization 48.05% of the core less the macros

The estimate of the earlier trial (633,300 um2) was 0.2% high. The core is
162.9 um wider than the 1,559.34 um minimum, so the macro arrangement
stands. The base revision's floorplan on this outline measured 43.92%
(floorplan check on the clean run's placement, commit f427f3e), below the
expected 44.5% because the drop adds 9.4% of cell area rather than 8%. The
same outline was routed globally with overflow 0 (First Full Pass,
section 3).
