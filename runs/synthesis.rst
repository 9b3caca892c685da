.. ============================================================================
.. synthesis.rst  First synthesis: cell counts by unit and the lane choice
.. ============================================================================

==========================
First Synthesis at LANES 8
==========================

1 Runs
======

The RTL at eight lanes was synthesized twice with the flow's Yosys on
sky130hd, hierarchically, so that every unit keeps its own count. The first
run used the stock mapping (ABC with its delay script and the platform's
full-adder map). The second used the settings of flow/config.mk (adders and
multipliers mapped by Yosys without ABC, ABC_AREA = 1), which the flow keeps
because they give log-depth adders. Both counts include the six SRAM
wrappers' macros as one cell each.

=====================  ==========================  ===============================
Run                    Settings                    RTL
=====================  ==========================  ===============================
synth-stock            SYNTH_ARGS empty, ABC       commit d4e610b
synth-flow             SYNTH_ARGS = -noabc         commit 8913d51, flow/config.mk of 16de1ed
=====================  ==========================  ===============================

2 Cells by Unit
===============

The counts below are taken from each run's synth_stat report.

=====================  ===========  ===========  ================
Unit                   synth-stock  synth-flow   Planned
=====================  ===========  ===========  ================
wmp_lag_array          12,345       35,359       13,000
wmp_whitening_array    10,099       25,714       10,500
wmp_snr_estimator       9,222       23,837        4,500
wmp_ring_node           3,050        3,983        2,700
wmp_output_stage        1,806        2,743        2,500
wmp_window_banks          n/r          844          900
wmp_coef_fifo             279          684
wmp_coef_tables           197          635          900
wmp_input_framer          270          649        1,200
wmp_core_config           452          465        1,800
total (wmp)            38,079       95,035       38,000
standard-cell area     414,080 um2  529,125 um2
=====================  ===========  ===========  ================

The window banks' line was not read from the stock report (n/r). Total area
less the six macros (6 x 190,727.56 um2) gives the standard-cell area.

3 Lane Choice
=============

At eight lanes the stock mapping gives 38,079 cells, 0.2% from the planned
38,000. Four lanes would halve the sixteen multipliers of the two arrays,
which hold most of their 22,444 cells, so a four-lane build would come to
about 27,000 to 29,000 cells. This is an estimate from the unit counts, not a
synthesis. Eight lanes is the nearer, and it is built. The estimator is twice
its planned size, because each polarization has two 16x16 squarers and the
threshold multiplier and its 272-bit copy of the window's noise and ratios
were not in the plan.

The flow's mapping decomposes each full adder into simple gates, so its count
is 2.5 times the stock count for 28% more area. The size limit (1.5 times the
planned 76,000 cells of the specification's limits) holds for both.
