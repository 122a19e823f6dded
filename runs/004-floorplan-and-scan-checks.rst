Floorplan and scan checks
=========================

``scripts/check_floorplan.tcl`` holds the placed design to the floorplan and
scan targets, and ``flow/layout_checks.tcl`` holds it to legal macros and
connected supplies. Both read DEF in OpenROAD. Each was run on deliberately
broken copies of ``build/pnr/6_slice_place.def`` to see that it fails, and
the floorplan check also found a real fault in the scan structure.

Clock gates outside the scan enable
-----------------------------------

The full netlist of that day held 122 clock gates: 91 from the RTL's
``clock_gate`` wrapper, whose SE pin is ``scan_en``, and 31 that synthesis
inferred, whose SE pin it ties low. During shift the inferred gates would
stop the clocks of their registers whenever their enable is low, so those
chains would not shift. The floorplan check caught them:

.. code-block:: text

   clock gate u_clk_ctrl.clockgate$_1 has SE off scan_en
   clock gate u_egress.clockgate$_1 has SE off scan_en
   ...
   FAIL scan chains            31: 16 chains, 9625 flops, clk chains 608 to 609 (0.2 %), ring_clk chain 498

The scan swap now moves the SE pin of every clock gate onto ``scan_en``, after
the flops. On the next netlist it logged ``clock gates 121, 30 moved onto
scan_en``. The tie that
drove them is removed with the ``scan_out`` ties once nothing reads it. The
check then passed. In the functional mode ``scan_en`` is held at 0, so the
gates behave as before.

================================  ==========  =======
Item                              Before      After
================================  ==========  =======
Clock gates with SE on scan_en    91 of 122   121 of 121
Scan chains check                 FAIL        PASS
================================  ==========  =======

A flipped bank
--------------

Bank 1 of the south row was turned from MX to R0 in a copy of the DEF:

.. code-block:: text

   u_replay.u_bank1.u_ram is R0, planned MX
   u_replay.u_bank1.u_ram has its read pins away from the central channel or result strip
   FAIL macro orientation      2: 10 SRAMs, south banks R180 and MX, north banks MY and R0, histogram pair R180 and MX
   floorplan check FAIL (1)

Every other item passed, and the script ended with status 1.

Overlapping banks
-----------------

Bank 2 was moved onto bank 3 in another copy:

.. code-block:: text

   u_replay.u_bank3.u_ram overlaps u_replay.u_bank2.u_ram
   FAIL macro placement        1: 10 macros inside the die, on grid, apart
   layout checks FAIL (1)

Chains behind repair buffers
----------------------------

The chain trace first followed a scan path only through cells named ``BUF`` or
``INV``. After repair one chain ran through a ``CKINVDCx16`` that the resizer
had put on a register's fanout, and the check reported the chain as broken
while it was whole. The trace now also passes ``CKINV``, ``CKBUF`` and ``HB``
cells and counts both kinds of inverter for the polarity of SE paths.

Not exercised
-------------

No bad input was tried for the supply check, the pin sides, the start
utilization or the layers, and the constraint check of the CI flow belongs to
the synthesis scripts and was only seen to pass.
