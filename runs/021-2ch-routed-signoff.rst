Two-channel derivative routed and signed off
============================================

The derivative was routed with the settings of the placement trial (run 020)
on the outline fixed at its RTL freeze (run 019). The layout after the freeze
is byte for byte the one before it, because the frozen core equals the core
that the netlist gives. It was built by ``make 2ch`` at commit ``e93bfba``
(SHA-256 of ``build/2ch/pnr/final.def`` begins with ``1c423bec72b8``) and
judged by the whole sign-off command with ``--record`` at commit ``c219629``,
with the bench and model patches of that commit. ``runs/2ch-layout.png`` shows
the routed layout and ``runs/2ch-floorplan.png`` the placement.

Flow
----

The clock tree, global route, detailed route and final stages took 1.5
minutes. The flow times ``func`` and ``shift`` at SS and FF from the clock
tree on, with ``scan_en`` held at 0 in ``func``:

.. code-block:: text

   worst slack at slow: setup 26.67, hold 26.70
   worst slack at fast: setup 326.81, hold 10.91

Global routing ended 33 tracks over the adjusted capacity on 32 gcell edges,
31 of them at the DDJ and least-squares slice lanes, and detailed routing
left no marker. The flow's setup slack was 8.5 ps under sign-off's, as in the
other parts, because its parasitics are its own estimate.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 115 s
   PASS  clocks       16 of 16 items passed, 338 s
   PASS  drc          3 of 3 items passed, 1547 s
   PASS  gatesim      24 of 24 items passed, 1548 s
   PASS  power        4 of 4 items passed, 1639 s
   PASS  mutants      2 of 2 items passed, 1682 s
   PASS  ir           2 of 2 items passed, 1684 s
   SIGNOFF PASS alofi_tie_2ch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 28 minutes on 8 cores, beside a CI run. ``record`` is not
applicable in a run that writes the figures, and ``frozen`` because the
derivative has no start database.

================================  =========================  ============================
Figure                            Derivative                 1.125 GHz part (run 014)
================================  =========================  ============================
Setup slack at SS                 +35.1 ps                   +26.3 ps
Hold slack (SS, FF)               +29.0 ps, +10.4 ps         +26.5 ps, +8.8 ps
``clk`` insertion (SS, FF)        229.9 ps, 134.3 ps         256.8 ps, 148.8 ps
``clk`` skew, SRAM pins included  38.8 ps, 18.8 ps           69.1 ps, 40.1 ps
Port-register skew at SS          16.5 ps                    18.4 ps
Placed cells                      42,171                     48,922
Hold buffers                      955                        484
SLVT share of logic cells         1.35%                      0.8%
Power at the workload, TT         45.4 mW (28.0 in SRAMs)    64.6 mW (46.6 in SRAMs)
Leakage of standard cells         59.0 uW TT, 544 uW SS      75.6 uW TT, 706 uW SS
Static IR drop                    1.50% VDD, 1.25% VSS       1.09% VDD, 0.64% VSS
Wire length                       330,887 um                 n/a
================================  =========================  ============================

Power and IR drop rest on the typical-only SRAM views and are estimates. The
IR drop is higher than in the four-channel part, though the power is lower:
the worst VDD point lies at a clock leaf buffer by the south edge between
the bank row and the scan pins, and the worst VSS point at the histogram
SRAM B. Both are within the 3% limit with 1.5 mW assumed for each SRAM.

Hold buffers by class (``make 2ch-layout-reports``):

======================  =======  ============
Class                   Buffers  1.0 (run 010)
======================  =======  ============
Register to register    698      287
SRAM input pin          189      109
Scan link               33       n/a
Input port to register  31       76
Scan input port         3        n/a
Synchronizer            1        n/a
Scan enable             0        0
**Total**               955      484
======================  =======  ============

The derivative's SRAM clock branches are not fed early (run 020), so its SRAM
inputs take more hold buffers, and its register-to-register paths twice as
many as 1.0. The second was not traced further, since every hold and setup
check passes with margin and the SLVT share stays low.

Own checks on the routed database
---------------------------------

``make 2ch-own-checks`` passed every check: the clock tree at SS and FF (six
SRAM clock pins on the tree), the layers (signals on M2 to M7, supply on M1,
M2, M8 and M9), the SLVT share (1.35% of 42,171 logic cells), the slice check
(2,176 of 2,176 registers within 1 um), the scan shift through all 16 chains,
the four-state simulation at two channels, the floorplan check (54.14% at the
start, aspect 2.0000, one south bank row, pins by side), the view read-back
and the comparison of the SS and FF models with flat timing (every
difference within 2.0 ps or listed), and the equivalence proof of the routed
netlist against the derivative's RTL. The equivalence proof passed with exit
status 0 and the six SRAMs compared at their pins.
