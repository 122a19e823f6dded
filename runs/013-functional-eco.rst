Functional ECO of revision 2
============================

Revision 2 adds the TIE saturation flags (status readback index 2) and sets
the ID register's revision field to 0x02. It was made as a functional ECO on
the routed 1.0 database that make rebuilds from the frozen sources, with the
RTL, model and bench changes as patches in ``eco/``. This run built the ECO
at commit ``e4b8c7f`` with the bench patch of ``fe40709`` applied afterwards
(it touches only the copy's bench and cases), in the working tree, and judged
it with the sign-off command's logic, timing, layout and decks groups and
then its function group. ``runs/eco-layout.png`` shows the ECO's cells and
their nets.

Netlist difference
------------------

The revision 2 copy is synthesized like the 1.0 netlist, operator by
operator. Synthesized without that, the copy came out with 42,877 cells
against 41,996 and a different mapping in every unit, while the like build
gave 42,120 cells. The estimate is the difference that the layout tool's
netlist change makes when it takes the 1.0 synthesized netlist to the
revision 2 one (``build/eco/pnr/netlist_difference.tsv``). Of 24,215 inputs of
registers, blocks and output ports, 10 get another signal, and of 42,006 cells
none goes and 36 come. The router's own lines stand with the log excerpts in
the tools notes.

=================  ===========  =============
Unit               Cells added  Cells removed
=================  ===========  =============
``u_clock_model``  11           0
``u_clk_ctrl``     4            0
top level          21           0
total              36           0
=================  ===========  =============

The top-level cells are the inverters and tie cells by which the change
feeds 1.0 gates of the status mux and the ID constant with new inputs. The
goals of the ECO's configuration are set at twice this estimate, at most 72
cells added and none removed.

Layout change
-------------

The first try handed the synthesized revision 2 netlist to the netlist change
as it stands. The change paired all 11,472 registers by name but swapped every
scan flop back to the plain flop of the netlist and took the chains off
(12,554 cells gone and 11,561 new). The ECO stage therefore builds a scan
netlist of revision 2 first (``flow/eco_netlist.tcl``): the difference applied
to the 1.0 synthesized netlist, with every 1.0 register in the scan flop that
the routed database holds, linked as its chains are. The routed database then
takes that on. On it, 5 registers are new and none goes or changes its kind,
and of 51,160 cells none goes and 38 come. The router's own lines stand with
the other log excerpts in the tools notes.

.. code-block:: text

   eco flop u_clock_model.saturated_q\[0\]$_DFFE_PP_: chain 5 behind u_stats.modify_half_q$_DFF_P_, leaf clknet_leaf_167_clk, 6.56 um away
   eco flop u_clock_model.tie_over_q$_DFF_P_: chain 5 behind u_stats.capture_half_q$_DFF_P_, leaf clknet_leaf_167_clk, 1.60 um away
   eco placement: 0 start cells moved or resized, 67 nets to route again

Before and after
----------------

==============================  ==============  ==============
Figure                          1.0 (run 012)   ECO
==============================  ==============  ==============
Setup WNS, func, SS             +26.2 ps        +26.3 ps
Hold, func, FF                  +8.8 ps         +8.8 ps
Hold, func, SS                  +27.3 ps        +26.5 ps
Layout tool's timing, setup     +17.65 ps       +17.67 ps
Layout tool's timing, hold FF   +9.58 ps        +9.12 ps
Placed standard cells           48,884          48,922
Cell area                       8,547.8 um²     8,552.0 um²
Flops and chain 5               11,472, 732     11,477, 737
``clk`` insertion SS and FF     256.7, 148.7    256.8, 148.8 ps
``clk`` skew SS and FF          69.0, 40.1      69.1, 40.1 ps
Power at the workload, TT       64.6 mW         64.6 mW
IR drop VDD and VSS             1.09%, 0.64%    1.09%, 0.64%
Cells added, removed, moved     n/a             38, 0, 0
Nets routed again (sign-off)    n/a             82
==============================  ==============  ==============

The 38 cells of the ECO are 5 scan flops, 11 gates, 17 inverters and 5 tie
cells.

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 116 s
           note: clock_tree: frozen.except allows 5 changes
   PASS  slack        36 of 36 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 185 s
   PASS  drc          3 of 3 items passed, 404 s
   PASS  rtl          7 of 7 items passed, 684 s
   SIGNOFF PARTIAL alofi_tie_eco (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

   PASS  bench        16 of 16 items passed, 410 s
   PASS  coverage     3 of 3 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 529 s
   SIGNOFF PARTIAL alofi_tie_eco (not signed off): 5 passed; not run: gatesim, ...

The frozen check holds ports, pins, pin order, outline, placement and the
clock tree to the 1.0 database. Only the five new flops, which are new sinks
of the tree, are excepted.

Every own check passed on the ECO database: clock tree at SS and FF, layers,
SLVT share (0.80% of 48,922), slice check, scan shift through all 16 chains
at their new lengths, four-state, floorplan (clk chains 731 to 737), view
read-back and model comparison. The ring inputs' setup arcs stay the only
listed difference above 2 ps (10.6 ps at SS). The equivalence checker proved
the routed ECO netlist equal to the revision 2 RTL.
The two mutants that survive are the two of 1.0, listed in the bench notes.

What was not checked here: the bench patch's faults were planted in RTL copies
outside the repository (listed in the patched bench notes), and the ECO's
figures were recorded here and released in run 014.
