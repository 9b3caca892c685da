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
netlist and on the placed netlist (the final netlist is not routed yet), each
run from three random starts and from all ones. The first attempt passed 14
of 24 items. The seven case-file runs passed everywhere, and the five runs
that load both tables and swap them failed from all ones:

.. code-block:: text

   BENCH FAIL at 91994.534 ns, core cycle 7728: APPLY never acknowledged (STATUS 00000007)

STATUS 07 shows LOAD_LOST still set. A trace of the placed netlist showed
one coefficient word refused during the testbench's streaming load, after
which the testbench rewrote COEF_ADDR. As the interface specification says
(section 7.3), that write restarts the count that clears LOAD_LOST, so the
swap was refused as specified. The testbench's bring-up then tried the swap
anyway. It now loads the table again word by word when its own model shows
LOAD_LOST still set. The second run passed every item:

.. code-block:: text

   gatesim      24 of 25 items passed (the 25th: the pending row had nothing left to cover)

The design was not changed.
