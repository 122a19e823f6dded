First placement of the full netlist
===================================

This is the first run of the layout flow through detailed placement on the
full synthesized netlist (SHA-256 beginning ``b23bb6a8b57f``, 32,946 standard
cells, 9,626 registers and ten ``fakeram_256x64``), made by ``make place`` on a
working tree after commit ``abb4428``. Timing is at the slow corner (SS,
0.63 V, 100 C) with ideal clocks and wires estimated from placement, with every
flop swapped to ``SDFHx*``, the chains stitched, and the 121 clock gates in.

Floorplan
---------

The netlist holds 5,627 um² of cells and 7,022 um² of SRAM, so 54% starting
utilization gives a core of 216.00 by 108.00 um. The central channel between
the bank rows is the core height less 84 um, or 24 um. The datapath columns
span x 87 to 161 um, which is the plan's 90 to 180 um scaled to the narrower
core and stopped short of the histogram pair.

Results
-------

==============================  ===================================
Figure                          Value
==============================  ===================================
Stage reached                   detailed placement
Setup WNS (SS, ideal clocks)    -78.8 ps
Setup TNS                       -8.54 ns, 224 endpoints
Hold WNS (SS, ideal clocks)     -5.3 ps, on scan paths
Global placement overflow       0.099
Placed utilization              58.8% (cells, taps and SRAMs)
Design area                     13,680 um²
Wire length (HPWL)              302,284 um
Slice registers                 4,079, all within 0.38 um of their slots
Scan chains                     15 of 608 to 609 ``clk`` flops, 1 of 499 ``ring_clk`` flops
==============================  ===================================

.. code-block:: text

   tns max -8540.84
   wns max -78.77
   worst slack min -5.25

The failing endpoints lie in three units, and every worst path is a multiplier
stage whose gates alone take longer than the cycle:

==================  =========  ==========  ==============================================
Unit                Endpoints  Worst (ps)  Worst path
==================  =========  ==========  ==============================================
``u_lsq``           124        -78.8       ``u_pattern.tau_q`` to ``u_lsq.tau_part_q``
``u_interval``      60         -62.9       ``u_clk_ctrl.recip_q`` to ``u_interval.partial_q``
``u_clock_model``   36         -61.6       ``u_interval.tag_q`` to ``u_clock_model.step_q``
``u_pattern``       4          -5.6        ``u_interval.tag_q`` to ``u_pattern.index_q``
==================  =========  ==========  ==============================================

The worst path passes about 30 gate outputs, eight of them full-adder outputs,
and arrives at 917 ps against a required time of 839 ps. Its wires add little, and the same
netlist placed without the slice columns misses by about the same amount (see
the record of the slice list). The synthesis estimate of the same netlist was
-85.1 ps. These paths need another pipeline stage or a faster multiplier
structure in the RTL, since placement cannot recover them.

Checks
------

``make place`` passed the slice check and the floorplan check on the placed
design, and ``make ci-flow`` passed the constraint check, the macro and supply
checks and the floorplan check on the globally placed design.
``signoff run --early`` on ``build/pnr/6_slice_place.def`` gave SIGNOFF PARTIAL
with lock, placement (taps), exceptions, constrained and sdc passing.

Not run
-------

No clock tree, hold repair, routing, extraction or fast-corner timing has run,
so the hold figure is only a sign of the scan paths that the tree step must
pad. The SRAM timing comes from a typical-only view, so figures on SRAM paths
are estimates. IR drop and DRC were not run.
