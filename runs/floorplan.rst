.. ============================================================================
.. floorplan.rst  Trial floorplan and its global route
.. ============================================================================

================================
Trial Floorplan and Global Route
================================

1 Outline
=========

The die was computed by flow/outline.tcl from the first synthesis at 44.5%
utilization and an aspect of 1.2, with the architecture's definition of
utilization (standard-cell area after scan replacement over the core less the
six macros). The standard-cell area after scan replacement was 569,741 um2,
so the core is 1,144,365 + 569,741 / 0.445 = 2,424,700 um2. The run's own
lines are:

.. code-block:: text

   floorplan_check: PASS outline            die 1734.66 x 1444.32 um, aspect 1.201
   floorplan_check: PASS core_width         core 1709.82 um wide, at least 1559.34
   floorplan_check: PASS utilization        44.58% of the core less the macros, target 44.5%
   floorplan_check: PASS bank_gap           40.00 um between the banks of each pair

The core is 150 um wider than the 1,559.34 um that the macro row needs, so
each channel is 233.7 um wide and the centre band 627.6 um high. This is a
trial outline. The fixed outline is computed at RTL freeze from the lag-2
revision's area at 48%.

2 Macros, Pins and Chains
=========================

The six macros are placed by query with the orientations of the design
specification (section 10) and face their port-0 edges to the centre band.
The floorplan check (scripts/floorplan_check.tcl) confirmed every orientation
against the LEF pins, the soft blockages in both gaps and both channels, the
pin sides, met5 supply pins, signals on met1 to met4, and eight chains
(chains 0 to 6 with 765 or 766 flops on clk_core, chain 7 with 1,116 flops on
clk_ring, 6,475 scan flops in all). Its fault case turns u_bank_h0 to R0 and
fails as it must:

.. code-block:: text

   FAIL macro/u_bank_h0 R0 at 492.200 948.900, PLACED
   FAIL pins/u_bank_h0 port 0 toward the band ...

Note that port 1's addr1[7:4] lie on the port-0 long edge, so four tie-offs
per macro are on the band side rather than in the die margin.

3 Global Route (DR-9, DR-10)
============================

scripts/global_route_check.tcl global-routed the legalized placement of
commit 8913d51 with the flow's layer settings (signals on met1 to met4,
adjustment 0.2) and no congestion help. Overflow is zero on every layer,
including the bank gaps, the channel mouths and the macro corners:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            317351        148692           46.85%             0 /  0 /  0
   met2            305607        137319           44.93%             0 /  0 /  0
   met3            216209         51644           23.89%             0 /  0 /  0
   met4            141147         22816           16.16%             0 /  0 /  0
   Total           980314        360471           36.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3652715 um

The picture runs/placed_layout.png is rendered from that run's DEF by
scripts/layout_png.py.

4 Supply Check on a Bad Input
=============================

flow/supply.tcl stops the placement stage when a supply pin is left open. It
was run once by hand on the placed database of commit ce2f1e3 after adding a
buffer with no supply connection and clearing the global-connect rules, and
stopped as it must:

.. code-block:: text

   CAUGHT: supply: 4 supply pins are open, such as supply_check_probe/VGND supply_check_probe/VNB supply_check_probe/VPB
