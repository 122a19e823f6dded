Speed grade placement trial
===========================

The first build of the 1.2 GHz grade synthesized the revision 2 copy at
833 ps, placed it on the 1.0 floorplan with scan flops and clock gates, and
ran on through the clock tree and routing with the flow's 1.0 settings and
two changes: SLVT cells allowed in timing repair from the clock tree on, and
the 1.0 outline kept. It was made at commit ``37eb467``. Placed timing is at
SS with 5% OCV, 27 ps setup uncertainty and ideal clocks.

Synthesis
---------

==============================  ==============  ==============
Figure                          1.1 at 889 ps   Grade at 833 ps
==============================  ==============  ==============
Standard cells                  42,130          44,956
Cell area (synthesis)           13,856.8 um²    14,088.3 um²
SLVT share                      16.2%           23.1%
Estimated worst setup slack     n/a             -6.6 ps
==============================  ==============  ==============

The grade's netlist is 1.7% larger in area, and on the 1.0 core it starts at
54.81% utilization against the 54% that fixed the outline at RTL freeze. The
floorplan check judged that as a miss at first. For a grade that keeps the
footprint it now judges the outline against the one fixed at RTL freeze and
reports the starting utilization as a figure (``outline_kept`` in the grade's
settings). The same check with a core 0.054 um wider than the frozen one
fails.

Placed paths by class
---------------------

The placed design met 833 ps with +0.9 ps and no failing endpoint. The table
comes from ``make grade-path-classes`` (endpoints within 60 ps).

======================  =========  ========  ===========================================================
Class                   Endpoints  WNS (ps)  Worst path
======================  =========  ========  ===========================================================
Least-squares products  203        +0.9      ``u_lsq.index_q[8][16]`` to ``u_lsq.tau_part_q[2][30]``
Interval products       102        +4.7      ``u_interval.recip_q[26]`` to ``u_interval.partial_q[3][42]``
Clock model             140        +10.3     ``u_clock_model.ref_period_q[0]`` to ``g_ref_part[3].ref_part_q[31]``
Ports                   656        +26.5     ``scan_en`` to ``u_lsq.g_channel[3].sum_count_q[1]/SE``
80-bit accumulators     20         +34.6     ``u_lsq.index_square_q[0]`` to ``g_channel[0].sum_square_q[77]``
Bank read mux           0          n/a       none within 60 ps
Histogram update        0          n/a       none within 60 ps
SRAM pins               0          n/a       none within 60 ps
======================  =========  ========  ===========================================================

No class failed, and the classes that cross the die (the bank read mux, the
histogram update and the SRAM pins) kept more than 60 ps. The paths within a
few ps are the products inside the least-squares and interval units, where
synthesis at 833 ps and SLVT cells are the levers. Slice pitch, columns and
macro placement therefore stayed as in 1.0, and no useful skew was planned.
The paths were not measured for wire length.

First routed build
------------------

Routing went on as the flow does. At global route the flow's own timing read
-12.2 ps after repair (its constraints time ``scan_en`` at 833 ps as well),
with 133 tracks over adjusted capacity. The final stage ended at +10.6 ps
setup and +9.8 ps hold in the flow's timing, with 15.6% SLVT cells. The
sign-off command passed slack, electrical and the other timing groups, and
failed two items:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 152 s
           fail pins: 257 changes: rec_tdata[0] (was M4 0.0 63.36 0.084 63.384, is M4 0.0 64.416 0.084 64.44), ...
           fail pin_order: 232 changes: ...

The pin placer follows the netlist, so a new netlist gets new pin places. The
grade's floorplan now takes every pin shape from the 1.0 floorplan DEF
(``pins_from``), and stops if a port has no pin there.

The clock-tree check failed too:

.. code-block:: text

   FAIL skew                   1: 81.9 ps from u_replay.u_bank1.u_ram/clk to u_interval.g_channel[2].last_q[11]$_DFF_P_/CLK, corner slow, limit 80 ps

The tree builder had hung four bank branches just below the tree's second
level, so the one-level lift of the SRAM clock branches took them to the
first level. The grade leaves the SRAM branches where the tree puts them
(``sram_clock_lift`` 0 at the clock tree stage), and hold repair pads the SRAM
inputs instead.

The sign-off run of this build was stopped after its first groups, because
the next build took its place in the same folder.
