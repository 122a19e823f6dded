Two-channel derivative: synthesis at RTL freeze
===============================================

This is the synthesis of the two-channel derivative ``alofi_tie_2ch`` at its
RTL freeze, from which its outline was fixed. The derivative's RTL is the
revision 2 copy with ``derivative/rtl.patch`` (commit ``099c0b4``), and its
bench passed before the freeze (run 021). ``make 2ch-synth`` built it at
889 ps at SS with the functional constraints of the derivative, as
``tools/README.rst`` describes for the other parts. A second run from the
same sources gave the same netlist, byte for byte.

Cells by unit
-------------

Cells are the standard cells of the netlist, and the SRAM macros are counted
apart. The four-channel column is the revision 2 netlist of release 1.1
(``build/eco/synth``).

===================  =============  ==========  =========
Unit                 Four channels  Derivative  Change
===================  =============  ==========  =========
``u_lsq``            11,560         11,413      -1%
``u_clock_model``    8,631          8,008       -7%
``u_interval``       5,829          5,551       -5%
``u_stats``          5,966          3,736       -37%
``u_clk_ctrl``       3,215          1,786       -44%
``u_egress``         1,983          2,050       +3%
``u_replay``         1,917          1,139       -41%
``u_ring_node``      1,124          1,119       0%
``u_pattern``        1,093          795         -27%
``u_ingress``        349            354         +1%
reset synchronizers  6              6           0%
top level            447            437         -2%
**Total**            **42,120**     **36,394**  **-14%**
===================  =============  ==========  =========

The per-channel state halves (DDJ sums and counts, least-squares sums,
clock-model phase and period, bank control and readback selection), but the
shared datapath does not: the interval multiply, the clock model's products
and the least-squares products serve every channel in its slot, and they are
most of ``u_lsq``, ``u_interval`` and ``u_clock_model``. The netlist is
therefore 86% of the four-channel one, not half.

==============================  ==============  ==============  ==============
Figure                          Estimate        Freeze          1.0 at freeze
==============================  ==============  ==============  ==============
Standard cells (synthesis)      n/a             36,394          41,996
Registers                       n/a             8,557           11,472
Standard cell area              5,150 um²       5,701.3 um²     6,969.4 um²
SRAM area                       3,531.3 um²     3,531.3 um²     7,022.4 um²
SLVT share (synthesis)          n/a             22.1%           16.2%
Worst setup slack (estimate)    n/a             +89.6 ps        -20.2 ps
==============================  ==============  ==============  ==============

The cell area is 10.7% above the estimate, because the shared datapath
stays whole. The SRAM area is that of the kit's LEF views: four
``fakeram_256x64`` of 16.72 x 42.0 um and two ``fakeram7_128x64`` of
16.72 x 21.6 um.

Outline
-------

The floorplan script sizes the core from these areas at 54% starting
utilization and an aspect of 2:1, with an even number of 0.27 um rows and a
whole number of 0.054 um sites:

.. code-block:: text

   cell area 5701.3 um2, macro area 3531.3 um2
   core 184.680 x 92.340 um, 342 rows, 2 channels in one bank row with 50.34 um above it
   core utilization at start 54.1 %

==============================  ==========================
Figure                          Value
==============================  ==========================
Core                            184.68 x 92.34 um (17,053.4 um²)
Die                             186.84 x 94.50 um (17,656.4 um²)
Starting utilization            54.1%
Region above the bank row       48.3 um above the row's halo
==============================  ==========================

The core is 3% wider and taller than the estimate of 179 x 90 um. The outline
is now fixed in ``flow/alofi_tie_2ch.tcl`` (``frozen_core``) and is not
changed by a later netlist.
