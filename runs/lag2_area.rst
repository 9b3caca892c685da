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

2 Outline Estimate
==================

The outline is fixed at RTL freeze from the lag-2 area after scan
replacement, which is not measured yet. Scan replacement added 7.7% to the
base (569,741 against 529,125 um2 in the trial floorplan), so the lag-2 figure
is taken as about 633,300 um2 here. This is an estimate:

    core area = 1,144,365 + 633,300 / 0.48 = 2,463,740 um2
    height = sqrt(2,463,740 / 1.2) = 1,432.9 um, width = 1,719.4 um

The width is above the 1,559.34 um minimum, so the macro arrangement stands.
The base revision would then sit at 569,741 / 1,319,375 = 43.2%, below the
44.5% the requirements expect, because the lag-2 drop adds 9.6% of area
rather than the planned 8%. RTL freeze has not been declared, and the
outline has not been run through the floorplan and global route.
