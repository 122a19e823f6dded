RTL freeze: routed design and whole sign-off run
================================================

This run builds the RTL of commit ``1ff3c8d`` (full UI count, reference
product, PLL restart, held segments, time-origin readback, per-channel
registers in generate blocks) with the flow of commit ``4de50f2``, from
synthesis to GDS with ``make route gds``. The whole sign-off command then ran
on the routed database with ``--record`` at commit ``b9d7044``, and the
project's own checks ran with ``make own-checks``. This is the RTL freeze,
and its outline is now fixed in the settings.

Changes since run 006
---------------------

- Every port has a buffer (``buffer_ports`` before repair), for
  ``electrical/port_buffers``.
- The RTL declares each channel's registers in the channel's generate block,
  so the sign-off RTL reader no longer leaves multi-clock memories, and the
  ``rtl`` check runs.
- The shift-mode crossing entry is gone, for ``crossings``.
- The global router's M2 and M3 adjustments fell from 0.45 and 0.30 to 0.30
  and 0.25.

Flow
----

The netlist grew by 4,518 cells, most of them in the clock model's reference
product, and the core grew to 227.88 x 113.94 um at 53.9%. After the tree,
setup repair left -26.6 ps at the flow's placement estimate, and -9.6 ps at
global routing. Routed repair on extracted wires closed it to +21.8 ps setup and
+5.7 ps hold by the flow's own timing. Hold repair added 5,595 buffers after the tree and 718 at
global routing. Global routing ended with 697 tracks on 686 gcell edges over
the adjusted capacity, all below the real capacity, and the tightest gcell at
105% of what detailed routing can fill, near (136, 80) um. Detailed routing
ended with no marker.

.. code-block:: text

   sram clock u_replay.u_bank2.u_ram joins the register tree 2 levels up, at clknet_leaf_13_clk with 686 registers below
   sram clock u_stats.u_hist_a.u_ram joins the register tree 1 levels up, at clknet_5_26__f_clk with 27 registers below

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alofi_tie: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``rtl`` check rests 859 of 35,286 compare points (the period registers
and the reference partial products) on 20,000 random cycles rather than a
proof, as its note says. The drc check ran the deck on 56 of the die's
windows, and found 35,136 markers in rules that stock blocks also break,
which it does not judge. The SRAM views are typical only, so every path that
touches an SRAM is an estimate.

Own checks
----------

.. code-block:: text

   PASS insertion delay        280.5 ps at ...ddj_count_q[13]$_DFF_P_/CLK, corner slow, limit 350 ps
   PASS skew                   40.6 ps from u_replay.u_bank5.u_ram/clk to ...ddj_count_q[13]$_DFF_P_/CLK, corner slow, limit 80 ps
   PASS insertion delay        162.1 ps at ...ddj_count_q[7]$_DFF_P_/CLK, corner fast, limit 350 ps
   PASS skew                   20.9 ps from u_replay.last_q[0][5]$_DFFE_PP_/CLK to ...ddj_count_q[7]$_DFF_P_/CLK, corner fast, limit 80 ps
   PASS signal layers          58590 routed signal nets, wires and vias on M1 to M7 only
   PASS supply layers          VDD and VSS: rails on M1 and M2, straps on M8 and M9, via stacks and their patches between
   PASS slvt share             0.78 % of 54658 logic cells are SLVT (429), limit 28 %
   slice registers: 4112 listed, 4112 recorded, 4112 within 1.0 um, worst 0.756 um
   scan-shift: PASS (16 chains, 731 to 732 flops on clk, 499 on ring_clk)
   four-state: 6925 clk and 617 ring_clk edges checked, 288 results, 0 unknown values
   PASS start utilization      53.89 % of a 227.88 x 113.94 um core, target 54 %

Results
-------

==============================  ====================  ====================
Figure                          Run 006               This run
==============================  ====================  ====================
Synthesized cells               37,478                41,996
Registers                       10,635                11,472
Core                            221.40 x 110.70 um    227.88 x 113.94 um
Placed cells (no fill or tap)   48,585                54,658
Setup WNS, func, SS             +26.8 ps              +28.7 ps
Hold WNS, func, FF              +5.9 ps               +4.0 ps
clk insertion SS / FF           not measured          280.5 / 162.1 ps
clk skew SS / FF                not measured          40.6 / 20.9 ps
Clock-pin slew at TT            24.4 ps               27.9 ps
Wire length                     396,483 um            463,259 um
IR drop VDD / VSS               1.96% / 1.52%         1.26% / 0.64%
Power (workload, TT)            63.4 mW               64.9 mW
Coverage lines / branches       100% / 99.3%          100% / 99.3%
Mutants                         28 of 30, 20 of 20    29 of 30, 19 of 20
Sign-off                        FAIL (4 checks)       PASS
==============================  ====================  ====================

Open and unchecked
------------------

- The IR drop feeds each rail over all its M9 pin shapes, not over bumps.
- Hold at FF has 4.0 ps to spare, on an SRAM write-data pin whose view is
  typical only.
- About 6,300 hold buffers sit mostly on scan paths between leaf clusters.
  Restitching the chains by leaf after the tree was not tried.
- The global router's overflow against its adjusted capacity is not zero,
  although detailed routing closed.
- The hand-off views (LEF abstract, SS and FF Liberty) are not built yet.
