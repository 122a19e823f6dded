Speed grade routed and signed off
=================================

The second build of the 1.2 GHz grade took its pins from the 1.0 floorplan
and left the SRAM clock branches where the tree builder put them (run 015).
Everything else was as in the trial. It was made at commit ``630331d`` and
signed off in the working tree at ``b0cf9fb`` and later, with the power
workload at 833 ps from the commit after it. ``runs/grade-1200-layout.png``
shows the routed grade.

Paths and levers
----------------

With the 1.0 pins, the placement moved, and the placed design missed 833 ps
with ideal clocks by 21.5 ps on eight endpoints (TNS -68.8 ps):

======================  =========  ========  ========  =========================================================
Class                   Endpoints  Failing   WNS (ps)  Worst path
======================  =========  ========  ========  =========================================================
Interval products       113        8         -21.5     ``u_interval.recip_q[16]`` to ``u_interval.partial_q[2][52]``
Clock model             130        1         -7.1      ``u_clock_model.tag_q[10][4]`` to ``u_clock_model.pred_q[59]``
Least-squares products  195        0         +2.2      ``u_lsq.index_q[8][6]`` to ``u_lsq.square_part_q[0][36]``
80-bit accumulators     12         0         +31.6     ``u_lsq.index_square_q[0]`` to ``g_channel[0].sum_square_q[77]``
Ports                   319        0         +37.6     ``scan_en`` to ``u_replay.last_q[4][7]/SE``
Bank read mux           0          0         n/a       none within 60 ps
Histogram update        0          0         n/a       none within 60 ps
SRAM pins               0          0         n/a       none within 60 ps
======================  =========  ========  ========  =========================================================

These are the same logic-deep products as in the trial, now 2.6% of the period
short, so the levers stayed synthesis at 833 ps and SLVT cells in repair.
Placement bars SLVT cells as 1.0 does, so its buffering swaps nearly all of
synthesis' SLVT cells to LVT (0.84% SLVT after detailed placement). Repair
after the clock tree, on global routes and on extracted wires puts them back
on the paths that need them.

The SLVT share by stage, counted on each stage's database without taps, fill
and decaps:

==========================  ===========
Stage                       SLVT share
==========================  ===========
Synthesis                   23.1%
Detailed placement          0.84%
Clock tree and its repair   12.64%
Global route and repair     13.75%
Detailed route              13.75%
Final, after routed repair  13.72%
==========================  ===========

The flow's constraints leave ``scan_en`` free, so the flow times the scan
enable into every scan flop at 833 ps as well. Those paths made most of the
flow's own figures after the tree (-36.7 ps, TNS -15.3 ns) and at global
route (-38.0 ps, TNS -15.7 ns), and are the only ones that still miss in the
flow's final timing (-7.4 ps on 167 SE pins). The sign-off modes hold
``scan_en`` at 0 in ``func`` and shift at 100 MHz, so no sign-off check times
them at 833 ps. Every functional path of the routed design keeps more than
41 ps:

.. code-block:: text

   class                  endpoints   failing    WNS ps     TNS ps  worst path
   ports                       1636       167      -7.4     -342.5  scan_en -> u_ring_node.u_period_lo_gate.u_icg/SE
   clock_model                   27         0      41.9        0.0  u_interval.ref_count_q[26]$_DFFE_PP_/QN -> u_clock_model.g_ref_part[3].ref_part_q[31]$_DFF_P_/D
   lsq_products                  15         0      46.3        0.0  u_lsq.index_q[8][17]$_DFF_P_/QN -> u_lsq.square_part_q[2][16]$_DFF_P_/D

Global routing ended at 168 tracks over adjusted capacity on 131 gcell
edges, all within 2 um of a slice lane (1.0: 156 tracks), and detailed routing
ended with no marker.

Before and after
----------------

==============================  ================  ================
Figure                          Release 1.1       Grade, 833 ps
==============================  ================  ================
Setup WNS, func, SS             +26.3 ps          +48.1 ps
Hold, func, SS and FF           +26.5, +8.8 ps    +27.4, +10.4 ps
Setup WNS, func, TT             n/a               +208.1 ps
``clk`` insertion SS and FF     256.8, 148.8 ps   260.7, 149.7 ps
``clk`` skew SS and FF          69.1, 40.1 ps     36.7, 19.5 ps
Port-register skew              18.4 ps           13.9 ps
Placed standard cells           48,922            49,763
Cell area                       8,552.0 um²       8,561.1 um²
SLVT share, placed logic cells  0.80%             13.72%
Hold buffers                    484               813
Leakage of the cells, TT        75.6 uW           127.6 uW
Leakage of the cells, SS        706.0 uW          998.0 uW
Power at the workload, TT       64.6 mW           68.4 mW
IR drop, worst rail             1.09%             1.18%
==============================  ================  ================

The SLVT cells cost 52 uW of leakage at TT (+69%) and 292 uW at SS (+41%),
measured by ``make grade-layout-reports`` on the standard cells alone. The
SRAMs add 1.29 mW at both corners in their typical view. The power rise is about
that of the clock rate, 6.7% faster (64.6 mW x 889 / 833 = 68.9 mW).

The hold buffers grew to 813: 218 at SRAM input pins (109 in 1.0), because
the SRAM clock branches are no longer fed early, and 557 between registers
(287), because the faster SLVT cells shorten the short paths too. Hold at FF
keeps 10.4 ps, above the 5 ps that the grade asks.

Sign-off and own checks
-----------------------

The whole sign-off command passed every group but three. Power failed at
first because the workload ran ``clk`` at the bench's default of 889 ps:

.. code-block:: text

   FAIL  power        3 of 4 items passed, 891 s
           fail period/clk: the workload test=workload runs clk at 0.889 ns, and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload

The grade's configuration now passes ``+period_ns=0.833`` to the workload run,
and power and IR drop then passed (68.4 mW, 1.18%). The third item was the
missing record row, written later with ``--record``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 124 s
   PASS  slack        36 of 36 items passed, 134 s
   PASS  drc          3 of 3 items passed, 780 s
   PASS  rtl          7 of 7 items passed, 861 s
   PASS  gatesim      24 of 24 items passed, 1040 s
   PASS  power        4 of 4 items passed, 628 s
   PASS  ir           2 of 2 items passed, 736 s

The frozen check holds the grade's ports, pins, pin order and outline to the
1.0 database.

Two own checks failed on this database at first and were mended in the
checks, not in the design:

- The scan shift check stopped at ``rebuffer5562``, a ``CKINVDCx20`` that
  repair had put on chain 8. The tracer knew only ``INVx`` cells as
  inverters, and now takes clock inverters too. All 16 chains then shifted
  with no wrong bit.
- The view comparison failed ``rec_tdata[8]`` hold by 10.49 ps at SS and
  5.84 ps at FF, with the model on the pessimistic side. Its worst flat path
  runs through ``u_ingress._329_``, an ``AO32x1`` with A2 and A3 on one net,
  the cause already listed for the ring inputs. The comparison now finds such
  a gate on each input's worst flat path and lists the cause for that input.

The other own checks passed: clock tree at SS and FF, layers, SLVT share,
slice check (4,112 registers within 1.0 um), four-state simulation, floorplan
and scan (16 chains, 11,477 flops, start outline as frozen, 54.81% starting
utilization on it), view read-back, and the equivalence proof of the routed
netlist against the revision 2 RTL.

While these ran, an own check was once started by hand with the grade's
layout folder and not its netlist, which rebuilt the folder from the 1.0
netlist. The grade was built again from its own targets, and its routed timing came
out as before, figure for figure. Only the grade targets of the Makefile are
used since.
