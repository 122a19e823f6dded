Two-channel derivative with spare cells, and its hold buffers
=============================================================

The derivative gained its spare cells in a new flow stage, ``4_spare_cells``,
and was routed and closed again on the outline fixed at its RTL freeze. Its
hold buffers were traced to two settings, which were changed. The layout was
built by ``make 2ch`` at commit ``a589fa9`` and judged by the whole sign-off
command with ``--record``. ``runs/2ch-layout.png`` shows the routed layout
with the 30 clusters marked in yellow.

Spare cell stage
----------------

The stage runs after the first global placement and before the scan stitch.
It reads the rows, the macros and their halos, the slice lanes that the slice
stage will fill and the port-register strips from the database, places two
``ring_clk`` clusters under the ring pins and then ``clk`` clusters until every
sampled row point is within 18 um of a cluster's centre:

.. code-block:: text

   spare cells: 2176 slice slots in 5 columns kept clear
   spare cells: west strip of 53 registers on rec_* at (1.1 44.5) to (7.8 54.9) um
   spare cells: east strip of 68 registers on res_* at (179.2 64.6) to (185.8 92.4) um
   spare cells: north strip of 55 registers on ring_[io]* at (121.6 88.9) to (137.8 93.4) um
   spare cells: 5485 row points to cover, 2493 clear spots
   spare cells: 28 clusters on clk, 2 on ring_clk, 450 cells
   spare cells: 52.9 um2 of cells, utilization from 58.36 % to 58.67 % of the core

The floorplan check then measures the distance exactly along every row:

.. code-block:: text

   PASS scan chains            16 chains, 8587 flops, clk chains 539 to 540 (0.2 %), ring_clk chain 499, spare flops on chains 28 on clk and 2 on ring_clk
   PASS spare clusters         30 clusters of 15 cells (450 cells), 28 on clk and 2 on ring_clk, largest distance from a row site 18.56 um at (105.3, 93.3), limit 20.0 um

The first trial put the port-register strips round all of each group's
registers. The east strip then reached x 159 um, and the north-east corner
lay beyond every clear spot. Each strip now runs along its edge as deep as
the nearest nine tenths of its registers. A first aim of 19 um gave 28
clusters and 19.94 um exactly, because the stage sampled every seventh row
and missed the rows at the edges of the regions. The stage now samples every
row where the row spans change, and aims at 18 um.

With cluster 10 removed from the placed layout, ``make 2ch-spare-fault``
sees the floorplan check fail, as it must:

.. code-block:: text

   FAIL spare clusters         1: 29 clusters of 15 cells (435 cells), 27 on clk and 2 on ring_clk, largest distance from a row site 21.84 um at (88.0, 1.2), limit 20.0 um

Removing cluster 3 or 15 gave 21.19 and 22.28 um. Removing cluster 22 left
every row site within 20 um, because clusters 21 and 22 stand 2.5 um apart.

The 450 cells raise the starting utilization of the frozen outline from
54.14% to 54.45% (52.9 um² on 17,053 um² of core). At the spare stage the
placed netlist fills 58.36% of the core, and 58.67% with the spare cells.

Two faults of the first build
-----------------------------

The first sign-off run on the routed layout stopped in every check that reads
the netlist, because the tie cells were named as their nets
(``spare_00_high``) and the netlist reader refuses a cell and a net of one
name. The parasitics check also counted the 60 tie nets as partly annotated,
for the same reason. The tie cells are now ``spare_NN_tielo`` and
``spare_NN_tiehi``, and the nets ``spare_NN_low`` and ``spare_NN_high``.

The project's clock tree check found no arrival at the 28 spare flops on
``clk``. The timer passes no rising edge through a clock gate whose enable a
tie cell holds at 1. The check now lifts the spare gates' enables off their
tie nets in its own session, which writes nothing back, and then finds the
spare gates and flops among the sinks. The sign-off command times them
without that step.

Hold buffers
------------

Run 021 left 955 hold buffers in the derivative, 698 of them counted as
register to register, where 1.0 has 484. Each stage's hold repair was rerun
with every end point's slack dumped before it, in every scene, and each
buffer chain was attributed to the stage that inserted it, to its timed path
and to the scene that missed.

=========================  ===========  ===========  =====
Stage that inserted them   Run 021      This run     1.0
=========================  ===========  ===========  =====
Clock tree                 493          436          226
Global route               462          31           258
Routed repair              0            175          0
**Total**                  955          642          484
=========================  ===========  ===========  =====

The counts of this run are the ``hold*`` cells in each stage's database.

No mode or scene of the flow gives hold away. The ``shift`` scenes see the
same hold slack as the ``func`` scenes on every end point, and a flow that
timed ``func`` alone saved 6 to 8 buffers a stage. Two settings did:

- At global route, 24 ends were under the 10 ps margin, the worst at +4.9 ps,
  and the repair added 437 buffers. It raised 528 ends at FF, of which 447
  already had 12 ps or more, mostly pairs whose clocks part near the root
  with the capture leaf 25 to 30 ps late (the intake's ``main_q`` into the
  bank write data, and the least-squares sums into their ``prior_*_q``
  registers). The margin did not change this: repairs at 0, 5, 7 and 10 ps
  added 441 to 458 buffers. The routed repair then padded on extracted wires
  again. 1.0 pays the same way (252 buffers for 19 ends), but has fewer such
  pairs. The derivative's global route now repairs only the ends that miss
  hold (a layout hook), which took 22 buffers in the trial.
- ``sram_clock_lift 0`` held back all six SRAM clock branches, although its
  reason (80 ps of skew at SS) holds only for the edge banks. The histogram
  SRAM clock came 13.4 ps after its write-data register at FF, and the two
  histogram SRAMs' inputs took 91 buffers, against 14 in 1.0. The histogram
  pair is now fed one level up, as in 1.0.

A third trial also repaired only missed ends at the clock tree. It left 414
hold buffers, but sign-off read +4.1 ps of hold at FF, under the 5 ps that
the derivative keeps, so it was dropped.

========================  =========  ===================  ==========
Class                     Run 021    Spare cells alone    This run
========================  =========  ===================  ==========
SRAM input pin            189        285                  173
Scan link                 33         29                   29
Input port to register    31         21                   17
Scan input port           3          3                    3
Synchronizer              1          0                    0
Register to register      698        556                  420
**Total**                 955        894                  642
========================  =========  ===================  ==========

Two causes stay open. The flow times both corners in one session, in which
``at_mean_arrival`` gives one reference register for both. That register is
early at both corners, so about 120 input end points read 6.2 ps worse at FF
and 9.7 ps worse at SS than sign-off sees them, which cost about 60 buffers
at the clock tree in the trial. The class script counts a chain behind a
port's input buffer as register to register (135 of run 021's 698). The edge
banks' inputs still take most of the SRAM class, because their clock
branches are not fed early.

Flow
----

=============================  ==============  ==============
Flow figure                    Run 021         This run
=============================  ==============  ==============
Placed worst slack (ideal)     +6.3 ps (b)     +44.7 ps
Global route overflow          33 tracks       104 tracks
Final, setup at SS             +26.7 ps        +30.3 ps
Final, hold at SS and FF       +26.7, +10.9    +30.4, +11.4
=============================  ==============  ==============

(b) Run 020, the placement trial.

The global router ended 104 tracks over the adjusted capacity, at the slice
lanes of the DDJ and least-squares columns, as before, and detailed routing
left no marker.

Sign-off
--------

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 1062 s
   PASS  mutants      2 of 2 items passed, 1064 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alofi_tie_2ch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 18 minutes. Every check passed with the spare cells in place,
structure, equivalence with the RTL, constrained end points and the
electrical limits among them, with no entry added to the configuration. The
goals check judged the die area of 17,656.38 um² against the outline goal.
``make 2ch-own-checks`` passed every own check on the same database.

================================  =====================  =====================
Figure                            Run 021                This run
================================  =====================  =====================
Setup slack at SS                 +35.1 ps               +39.8 ps
Hold slack (SS, FF)               +29.0 ps, +10.4 ps     +29.9 ps, +11.1 ps
``clk`` insertion (SS, FF) (c)    229.9 ps, 134.3 ps     244.4 ps, 145.3 ps
``clk`` skew, SRAM pins (c)       38.8 ps, 18.8 ps       50.4 ps, 29.8 ps
Port-register skew at SS          16.5 ps                14.3 ps
Placed cells                      42,171                 42,623
Hold buffers                      955                    642
SLVT share of logic cells (c)     1.35%                  2.11%
Static IR drop, worse rail        1.50%                  1.54%
Power at the workload, TT         45.4 mW                45.8 mW
Mutants caught, all and control   28 of 30, 18 of 20     28 of 30, 19 of 20
================================  =====================  =====================

(c) The project's own checks.

The skew rose by 11.6 ps at SS because the histogram SRAMs' clock pins now
come one level early, and it stays within the 80 ps limit. The clock-tree
stage cut the scan chains again from the tree, leaf by leaf, and put 26 of
the 28 ``clk`` spare flops on chain 0, one after another, because each stands
under its own gate. The chains stay 539 or 540 long, and the shift and hold
checks pass with the longer links between clusters.

The four-channel parts were built again after the shared scripts changed
(scan stitch, clock tree, global route, hooks). Their netlists and DEFs equal
the SHA-256 digests of run 018.
