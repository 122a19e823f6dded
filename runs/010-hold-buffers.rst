Hold buffers by cause
=====================

Run 008 signed off with 2,613 hold buffers, about 5% of its placed cells, and
hold at FF (+9.0 ps) was the block's thinnest margin. This run counts them by
the pin that each chain of buffers serves, removes the classes that a change
of cause can remove, and keeps the rest with its reason. RTL, constraints and
outline are those of run 008. ``make layout-reports`` prints both tables below
from ``final.def`` (``scripts/hold_buffer_classes.tcl``) and from the global
router's congestion report (``scripts/congestion_summary.py``).

Classes in run 008
------------------

=========================  =======  ============================================
Class                      Buffers  Cause
=========================  =======  ============================================
Scan link (SI pin)         1,326    chain links between two leaf buffers
Register to register       643      short paths between leaves of a 40 ps tree
SRAM input pin             535      the SRAM view's 50 ps hold on every input
Input port to register     104      the budget's 0 ps minimum input delay
Scan input port            4
Synchronizer               1
=========================  =======  ============================================

Changes
-------

Each trial ran the layout stages from the frozen netlist to the routed
database. The figures are the flow's own on extracted wires at the end of the
routed repair.

- SRAM clock one level up. The clock tree stage now feeds each SRAM's own
  branch from the node above the one that the tree builder chose. At SS the
  SRAM clocks arrive at 188 to 219 ps against 226 to 257 ps for the
  registers, and the SRAM inputs and read data keep more than 230 ps of setup
  slack (238 ps at ``ce_in`` of the first histogram SRAM). A second level would take the skew past 80 ps.
- Chains cut from the tree. Ordering each chain's leaf groups by clock arrival
  (first trial) left 499 buffers, and cutting the chains again from leaves
  taken whole in columns left 525. Both left a cross-leaf link every six
  flops, and those links carried 15 to 30 ps of late-capture variation on the
  tree branches that they do not share. The chains now follow the leaves in
  depth-first order of the tree, so neighbouring leaves share all but their
  last buffers. 10,657 of 11,456 links stay under one leaf.
- Delay cells. Hold repair may use the kit's HB1 to HB4 delay cells, which the
  placement's list of barred cells also covers. 454 of the 484 hold cells are
  delay cells now.
- Skew bound 25 ps. The layout tool's tree builder bounds skew at 25 ps in
  place of 40 ps. At 20 ps it built a tree that missed setup by 27 ps.

============================  =====  ====  ======  ====  =====  ======  ========
Trial (cumulative)            Total  Scan  SRAM    Reg   Port   Setup   Hold
                                     link  input   reg   input  (ps)    (ps)
============================  =====  ====  ======  ====  =====  ======  ========
Run 008                       2,613  1,326  535    643   104    +22.3   +8.4
SRAM up, chains by arrival    1,544  499   180     854   3      +13.3   +10.8
and delay cells               1,413  521   127     754   6      +20.7   +9.8
and skew bound 25 ps          1,043  488   97      449   3      +21.0   +9.7
column chains, bound 40 ps    1,428  525   139     757   6      -10.3   +10.5
column chains, bound 25 ps    963    500   107     269   80     +25.8   +9.9
tree chains, bound 40 ps      825    18    110     679   13     +16.6   +9.3
tree chains, bound 25 ps      489    11    109     288   76     +22.0   +10.7
tree chains, bound 20 ps      1,342  15    50      1,251 17     -26.5   +9.7
tree chains, 25 ps, margin 7  523    10    102     398   7      +18.0   +6.3
============================  =====  ====  ======  ====  =====  ======  ========

The row "tree chains, bound 25 ps" is the flow of commit ``9faee31``. A lower
hold margin (7 ps in place of 10 ps) saved nothing and thinned the hold slack,
so the margin stays. The first build of that flow in ``build/`` failed the
sign-off equivalence check: 328 registers' next states differed from the
synthesized netlist. The walk back from each ``scan_out`` pin had passed
through the inverter that gives a swapped flop its Q and moved its input to
the chain's new last flop. The walk now passes only buffers that serve the
port alone (commit ``949257f``), and equivalence passed.

Classes after
-------------

The flow of commit ``949257f`` gave 484 hold cells:

.. code-block:: text

   class                     buffers   chains   end pins
   SRAM input pin                109      100        115
   scan link                       9        8          8
   scan input port                 3        3          3
   input port to register         76       41         41
   register to register          287      234        259
   total                         484

   top               110  scan input port 3, input port to register 76, register to register 31
   u_clock_model      47  scan link 1, register to register 46
   u_egress            3  scan link 1, register to register 2
   u_ingress         118  scan link 1, register to register 117
   u_interval          2  scan link 2
   u_lsq              53  register to register 53
   u_replay          106  SRAM input pin 95, register to register 11
   u_ring_node        29  scan link 3, register to register 26
   u_stats            16  SRAM input pin 14, scan link 1, register to register 1

No buffer serves a crossing, because the constraints take hold off every path
between ``clk`` and ``ring_clk``. The rest stays for these reasons:

- SRAM inputs (109). The view's 50 ps hold is its own at every corner, and the
  SRAM clocks already lead the registers by one buffer, which uses 69 of the
  80 ps of skew at SS.
- Register to register (287). Short paths between leaves that part near the
  root, with 25 ps of bounded skew and 5% OCV on the branches that they do not
  share. 117 of them lie in the intake's skid buffer, whose main and skid
  registers sit in different leaves beside the west pins.
- Input ports (76). The budgets allow a minimum input delay of 0 ps from the
  mean clock arrival, and the port registers of the record and ring inputs
  are clocked after the mean.

Figures before and after
------------------------

The layout, logic, decks and timing groups of the sign-off command ran on the
database of commit ``949257f`` (``--only logic,layout,decks,timing``): 21
passed, with antenna and frozen not applicable.

==============================  ====================  ====================
Figure                          Run 008               Commit ``949257f``
==============================  ====================  ====================
Hold cells in the final         2,613                 484
Placed cells (no fill or tap)   51,189                48,884
Utilization                     60.8%                 60.2%
Setup WNS, func, SS             +34.7 ps              +26.2 ps
Hold WNS, func, FF              +9.0 ps               +8.8 ps
Hold WNS, func, SS              +27.4 ps              +27.3 ps
clk insertion SS / FF           275.3 / 159.0 ps      256.7 / 148.7 ps
clk skew SS / FF, all sinks     39.7 / 19.4 ps        69.0 / 40.1 ps
clk skew SS, registers only     32.3 ps               30.3 ps
Port-register skew              15.9 ps               18.5 ps
Power (workload, TT)            64.8 mW               64.6 mW
Leakage at TT                   1.38 mW               1.38 mW
IR drop, worst rail             1.26%                 1.09%
Wire length                     444,116 um            445,361 um
Global-route overflow           220 tracks            156 tracks
==============================  ====================  ====================

The skew over all sinks now comes from the SRAM clock pins, which lead on
purpose. Among the registers it is 30 ps at SS.

Global routing
--------------

The global router still ends with 156 tracks over its adjusted capacity, on
110 gcell edges, and reports that all have free tracks below the real
capacity. Every one of them lies within 2 um of a slice lane, in the columns
of the least-squares sums and the DDJ sums, where the lanes stack a register
every 1.08 um and the horizontal layers keep 15 to 30% of their tracks for
the router's adjustment:

.. code-block:: text

   direction                    x um  edges  tracks  y from    y to  worst  lane um
   Horizontal congestion      132.53     50      88   36.19   96.05   125%   132.03
   Horizontal congestion      137.66     25      31   47.59   86.92   113%   137.21
   Horizontal congestion      165.01     13      15   35.06   68.12   115%   164.86
   Horizontal congestion      135.94     11      11   72.10   84.08   106%   135.49
   Horizontal congestion      135.38      5       5   75.53   81.22   106%   135.49
   Horizontal congestion      164.44      4       4   41.33   62.98   100%   164.86
   Horizontal congestion      134.24      1       1   74.95   74.95   105%   133.76
   Vertical congestion        132.53      1       1   52.72   52.72   100%   132.03
   congestion: 110 edges over adjusted capacity by 156 tracks, 110 within 2.0 um of a slice lane (23 lanes)

They are the adjustment's and not a hotspot's: the tightest area fills 100% of
what detailed routing can use, no area is above that, and detailed routing
ends with no marker. Zero would take either a smaller adjustment on the
horizontal layers, which the rest of the die does not need, or a wider bit
pitch in the slice lanes, which the slice targets fix.

Not checked
-----------

The trials were judged on the flow's own routed timing, not by the sign-off
command. Only the chosen flow ran through sign-off, and only its layout,
logic, decks and timing groups.
