.. ============================================================================
.. release_notes.rst  Release notes of wmp, release 1.0
.. ============================================================================

=========================
WMP Release Notes, 1.0
=========================

1 Release
=========

Release 1.0 delivers the whitening moment processor in two revisions within
one fixed outline of 1,747.08 x 1,455.20 um in sky130hd, each closed at
84 MHz on ``clk_core`` and 20 MHz on ``clk_ring`` with six
sky130_sram_1kbyte_1rw1r_32x256_8 macros:

- ``wmp``, the base revision, which returns lag-0, lag-1 and cross-correlation
  sums in a record of five beats.
- ``wmp_lag2``, the final revision, which adds the H lag-2 autocorrelation
  (R2_H) in a record of seven beats. It is built from the frozen RTL with the
  patch in eco/ and keeps the base revision's outline, pins, macro placement
  and power grid.

Every figure below comes from run3, one ``make signoff
SIGNOFF_ARGS=--record`` of commit TBD_COMMIT in a clean clone with an empty
build folder (Closure of Both Revisions, Round 3).

2 Delivered Items
=================

Each revision is delivered as the views below, built by ``make handoff`` and
``make handoff_lag2`` from run3's final databases. The views are rebuilt
from the repository and are not kept in it.

===============================  ==============================================
View                             Content
===============================  ==============================================
gds/wmp.gds                      layout, SRAM layouts included
lef/wmp.lef                      abstract of class BLOCK
verilog/wmp.v                    final netlist without physical-only cells
lib/wmp_CORNER.lib               timing model at ss, tt and ff, mode func
spef/wmp_CORNER.spef             parasitics at ss, tt and ff
sdc/wmp_func.sdc, wmp_shift.sdc  constraints of each mode, as signed off
===============================  ==============================================

The documents that go with them are the WMP Design Specification, the WMP
Interface Specification, the WMP Integration Datasheet and the WMP Testbench
Test Plan.

3 Figures
=========

TBD_FIGURES

4 Release Verdicts
==================

TBD_RELEASE

5 Known Limitations
===================

TBD_LIMITS

6 Not Run
=========

TBD_NOTRUN
