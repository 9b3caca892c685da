.. ============================================================================
.. logic_checks.rst  Structure and crossings on the placed netlist
.. ============================================================================

==============================
Structure and Crossings Checks
==============================

``signoff run signoff/wmp.toml --only structure,crossings`` was run on the
placed database of the flow at the commit that added the crossing entries,
with the netlist that signoff writes from it. It is no sign-off: the checks
run again on the routed database.

The first attempt stopped in Yosys, because the scan-enable tile buffers of
flow/scan_stitch.tcl had the names of their own nets:

.. code-block:: text

   ERROR: Cannot add cell `\scan_en_tile_0_2' because a signal with the same name was already created

The buffers were renamed and the placement rerun (WNS -0.04 ns, TNS -0.11 ns
at ss, unchanged). signoff then listed 594 crossings without an entry and
drafted their schemes. With the synchroniser, reset and qualified entries of
signoff/wmp.toml and two allowances for tuser bit 3, the run found every
crossing covered and the structure clean:

.. code-block:: text

   structure    7 of 8 items passed (the eighth: the pending row had nothing left to cover)
   crossings    6 of 7 items passed (likewise)
   note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

Gray coding and data stability are covered by the testbench's reset and
transfer runs, not by this check. Mode shift was not searched.

Gate-Level Simulation
=====================

``signoff run signoff/wmp.toml --only gatesim`` was run on the synthesized
netlist and on the placed netlist (the final netlist is not routed yet). 14 of
24 items passed. The seven case-file runs pass on both netlists from every
start. The five runs that load both tables and swap them fail from all ones
(and from the third random start on the synthesized netlist):

.. code-block:: text

   BENCH FAIL at 91994.534 ns, core cycle 7728: APPLY never acknowledged (STATUS 00000007)

STATUS 07 shows LOAD_LOST still set after the first 128-word standby load.
A trace of the placed netlist showed LOAD_LOST clearing only at 98,742 ns,
after the second table's load, so the first load's count of consecutive words
did not reach 127. The RTL passes the same runs from its own random start.
The cause is not found yet, and the item stands open in signoff/pending.
