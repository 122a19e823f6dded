===========================
Alofi-TIE integration notes
===========================

Alofi-TIE is a flat hard block in ASAP7 that sits between the deep-memory
controller, which streams edge records into its west edge, and the
result-stream block, which takes TIE results from its east edge. Firmware
reaches it over the register ring on its north edge. The block holds ten
SRAMs. Its outline was fixed at RTL freeze. The die is 230.04 x 116.10 um, and
the core is 227.88 x 113.94 um, set in by 1.08 um on each side. Positions in
these notes are in um from the lower left corner of the die, as in the LEF
abstract. The ports and registers are specified in the Alofi-TIE interface
specification.

These notes describe release 1.1, which is revision 2 of the block. Figures
that depend on the layout come from run 014, the release 1.1 run, in which the
routed databases of releases 1.0 and 1.1 both passed the whole sign-off under
its release bars. They stand in the tables of ports, figures and scan chains
below. Release 1.2 adds the 1.2 GHz grade, and release 1.3 the two-channel
derivative with its spare cells, each in a section of its own. The
four-channel databases are the same in all three releases.


Release 1.1
===========

Release 1.1 adds one readback word to release 1.0, the TIE saturation flags
(status readback index 2), and sets the ID register's revision field to 0x02.
Firmware reads that field to learn whether the flags exist. The change was
made as an ECO on the routed 1.0 database, so for the chip the block differs
from 1.0 only as follows.

* Outline, pins, pin order, the M9 supply straps and the LEF abstract are
  unchanged. Every 1.0 cell keeps its place, and the clock tree its cells.
  The ECO added 38 cells, 5 of them flops, near the clock model and the
  configuration agent, and moved or removed none.
* The timing models were written again from the ECO database and compared
  with flat timing once more (section Hand-off views). Setup slack, hold
  slack at FF, the clock figures and the port skew are those of 1.0 within
  0.1 ps, and hold slack at SS is 0.8 ps lower (+26.5 ps). Time the chip
  with the new models all the same, since their tables are sampled at other
  points.
* Scan chain 5 holds the five new flops, so it is 737 flops long and now
  delivers ``scan_in`` inverted at ``scan_out`` (section Test). The other
  chains are unchanged.
* The netlist, SPEF, GDS and manifest are new. ``make views`` writes the
  views of 1.1, and ``make views-1.0`` those of 1.0.


Release 1.2
===========

Release 1.2 adds a faster speed grade of revision 2, with ``clk`` at 1.2 GHz
(833 ps). Its function, register map, ID value (revision 0x02) and readback
are those of release 1.1, and it drops into the same place in the chip.

* Outline, pins, pin order and the M9 supply straps are those of 1.0, so one
  LEF abstract serves both grades. The grade's LEF equals the 1.0 LEF in its
  outline and in every one of its 279 pins (``make grade-own-checks``).
* It has its own netlist, SPEF, GDS, Liberty models and boundary SDCs, which
  ``make grade-views`` writes into ``build/grade_1200/pnr/views/``. Its
  models are written at 833 ps, and its ``func`` SDCs create ``clk`` at
  833 ps. The ``shift`` SDCs are those of the other grade's mode.
* Its models are pessimistic against flat timing by up to 12.7 ps at the
  ring inputs (10.6 ps in release 1.1) and by 10.5 ps in the hold arc of
  ``rec_tdata[8]`` at SS. The worst flat path of each runs through a gate
  with two inputs on one net (run 016).
* Its port delays are the same absolute figures as in release 1.1 (400 ps
  into the block, 355 ps out of it), so the neighbours keep their budgets
  and the block keeps 56 ps less of each port path.
* The scan chains hold the same 11,477 flops in 16 chains, cut anew from the
  grade's own clock tree, so their lengths and order differ from release 1.1
  (section Test). The grade's order stands in
  ``build/grade_1200/pnr/scan_chains_cts.txt``.

.. list-table:: Figures of the 1.2 GHz grade (run 016)
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Limit
   * - Insertion delay of ``clk``, latest arrival at any sink
     - 260.7 ps at SS, 149.7 ps at FF
     - 350 ps
   * - Skew of ``clk`` over every sink
     - 36.7 ps at SS, 19.5 ps at FF
     - 80 ps
   * - Static IR drop (estimate)
     - 1.18% (8.3 mV) on the worse rail
     - 3% on each rail
   * - Power at the workload (estimate)
     - 68.4 mW at 1.2 GHz, of which 48.7 mW in the SRAMs
     -
   * - Leakage of the standard cells
     - 127.6 uW at TT, 998.0 uW at SS
     -

In the grade the SRAM clock pins are not fed early, so they are no longer the
earliest sinks, and the skew over every sink is close to that among the
registers. Balance the chip's tree to the grade's ``clk`` pin with the mean
arrival that its Liberty models give.

Two-channel derivative
======================

The two-channel derivative ``alofi_tie_2ch`` is revision 2 built for channels
0 and 1, as a block of its own for the lower-cost instrument. Its ports,
register map, clocks, modes and port budgets are those of release 1.1, and
its ID register reads revision 0x02 with a channel count of 2. What differs at
its ports and registers is given in the Alofi-TIE interface specification,
section Two-channel derivative. It does not drop into the place of the
four-channel block: its outline, pins and views are its own, and its cell
name differs, so that a library cannot mix the two.

* The die is 186.84 x 94.50 um (17,656.4 um²), and the core 184.68 x 92.34 um,
  set in by 1.08 um on each side. The outline was fixed from the synthesis at
  the derivative's RTL freeze (run 019).
* It holds six SRAMs: four ``fakeram_256x64`` edge banks in one row along
  the south edge of the west half (x 1.08 to 85.96 um, y 1.08 to 43.08 um),
  and two ``fakeram7_128x64`` histogram SRAMs in the south-east corner.
* ``make 2ch-views`` writes its GDS, LEF abstract, SS and FF Liberty models,
  netlist, SPEF, the boundary SDCs of both modes and corners, the slice
  script with its register list (``slice_registers_2ch.tsv``) and a manifest
  into ``build/2ch/pnr/views/``. Every file and cell in them is named
  ``alofi_tie_2ch``.

.. list-table:: Pins of the derivative, in um from the die's lower left corner
   :header-rows: 1
   :widths: 34 14 26 26

   * - Interface
     - Side, layer
     - Position (um)
     - Budget in ``func``
   * - Record input, ``rec_*`` (69 pins)
     - west, M4
     - y 45.13 to 92.75
     - as in release 1.1
   * - Result output, ``res_*`` (69 pins)
     - east, M4
     - y 67.98 to 91.50
     - as in release 1.1
   * - Register ring, ``ring_*`` with ``ring_clk`` and ``ring_rst_n``
       (104 pins)
     - north, M5
     - x 122.89 to 136.62
     - 4.0 ns in and out
   * - ``clk``, ``rst_n``
     - south, M5
     - at x 92.3, the centre of the edge
     -
   * - Scan, ``scan_en``, ``scan_in``, ``scan_out`` (33 pins)
     - south, M5
     - x 89.20 to 127.21
     - 4.0 ns in ``shift``
   * - ``VDD``, ``VSS``
     - M9 straps
     - 17 straps each, 0.8 um wide at a 10.8 um pitch
     -

.. list-table:: Figures of the derivative at release 1.3 (run 024)
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Limit
   * - Insertion delay of ``clk``, latest arrival at any sink
     - 244.4 ps at SS, 145.3 ps at FF
     - 350 ps
   * - Skew of ``clk`` over every sink, six SRAM clock pins included
     - 50.4 ps at SS, 29.8 ps at FF
     - 80 ps
   * - Static IR drop (estimate)
     - 1.54% (10.8 mV) on the worse rail
     - 3% on each rail
   * - Power at the workload (estimate)
     - 45.8 mW at 1.125 GHz, of which 28.0 mW in the SRAMs
     -
   * - Scan chains
     - 16 chains of 8,587 flops, 30 spare flops among them: chains 0 to 14
       of ``clk`` flops, 539 or 540 long, and chain 15 of the 499
       ``ring_clk`` flops
     - lengths within a clock within 10%

The edge banks' clock pins are not fed early in the derivative, because a
one-level lift took them 80 ps ahead of the latest register. The histogram
SRAMs' pins are fed one level early, as in the four-channel part. Balance
the chip's tree to the derivative's ``clk`` pin with the mean arrival that its
Liberty models give. The scan chains are cut from the
derivative's own clock tree, and their order stands in
``build/2ch/pnr/scan_chains_cts.txt``. The IR drop is fed over all M9 strap
pins, as for the other parts (section Power), with 1.5 mW assumed for each
SRAM of either size.


Spare cells and metal-only changes
----------------------------------

The derivative holds 30 spare clusters of 15 cells (specification, section
Spare cells of the derivative). Clusters ``spare_17`` and ``spare_19``, at
about (122, 87) and (128, 87) um under the ring pins, have their flop on
``ring_clk``. The other 28 are on ``clk``. Every row site lies within 20 um of
a cluster's centre, so pick the cluster nearest the logic that the change
touches.

To make a change in the metal layers alone:

* For a gate, disconnect the inputs that you use from ``spare_NN_low`` or
  ``spare_NN_high`` and connect them to the logic's nets, then connect the
  output to its loads. Leave unused inputs tied. The tie cells stay, and a
  tie net must never be split or buffered.
* For a state bit, connect the spare flop's D to the new logic in place of
  ``spare_NN_low``. The flop has only QN, whose net already carries the scan
  chain to the next SI: add the new loads to that net, through a spare
  inverter where the true polarity is needed, and keep the chain link.
* For a bit that holds its value, connect the spare gate's ENA to the load
  enable in place of ``spare_NN_high``. The gate and flop are already sinks of
  the tree, so the tree's cells and sinks stay as they are.
* A configuration bit of the register ring must use a ``ring_clk`` cluster
  and be written under the ring node's handshake.

Such a change is judged by the sign-off command's frozen check with the base
layers kept, its equivalence of the changed netlist with the changed RTL, and
every timing, structure and layout check. The change lists the spare cells
that it took, and the project's floorplan check reads that list (revision 3
below). The scan check then shifts through every chain, the used spare flops
included.


Revision 3 of the derivative
----------------------------

Revision 3 (release 1.4) is the derivative with a rising-edge mode, CTRL[5]
RISE, and ID 0x71E00302 (interface specification, section Revision 3 of the
derivative). Its footprint, pins, abstract, clocks, budgets, scan chains and
clock tree are those of release 1.3, so you can drop its views in place of
the derivative's. Read the ID register to tell the two apart.

The change is made in the metal layers alone. Its GDS differs from the 1.3
GDS only on these layers, so only their masks need to be made again:

.. list-table:: Layers that differ from the 1.3 GDS (run 025)
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Content
   * - M2 to M7
     - Wires of the 47 changed nets
   * - V1 to V6
     - Their vias

Every cell, filler and tap cell keeps its master and place, so the layers up
to M1 and V0 are unchanged, as are M8, M9 and their vias. The grid's straps
and vias are not touched.

RISE crosses from ``ring_clk`` to ``clk`` with the rest of the configuration
snapshot, held until the acknowledge returns. The registers that capture
across that crossing are the applied configuration registers of
``u_clk_ctrl`` and the spare flop ``spare_01_flop``, which holds the ``clk``
copy of RISE beside the intake. The snapshot bit that launches it is
``spare_17_flop``, and CTRL[5] itself is ``spare_19_flop``. If you mask
registers for a capture cycle across the crossing, mask ``spare_01_flop`` with
the applied configuration registers.

.. list-table:: Spare cells after revision 3
   :header-rows: 1
   :widths: 34 22 22 22

   * - Master
     - At release 1.3
     - Taken by revision 3
     - Free
   * - ``SDFHx1`` with its ``ICGx2``, on ``clk``
     - 28
     - 1
     - 27
   * - ``SDFHx1`` with its ``ICGx2``, on ``ring_clk``
     - 2
     - 2
     - 0
   * - ``INVx1``
     - 60
     - 6
     - 54
   * - ``BUFx2``
     - 60
     - 0
     - 60
   * - ``NAND2x1``
     - 60
     - 2
     - 58
   * - ``NOR2x1``
     - 60
     - 3
     - 57
   * - ``AOI22x1``
     - 30
     - 1
     - 29
   * - ``OAI22x1``
     - 30
     - 3
     - 27
   * - ``XOR2x2``
     - 30
     - 0
     - 30

No ``ring_clk`` spare flop is left, so a further configuration bit of the
register ring can no longer be made in metal alone. The cells taken, with the
pin and net of each, stand in ``flow/alofi_tie_2ch_eco_spares.tsv``.

Low-power build
===============

The low-power build (release 1.5) is release 1.1's function with each SRAM's
clock gated by its chip enable (specification, section Low-power build of
the 1.125 GHz part). Its top cell is ``alofi_tie``, and its LEF abstract
equals 1.1's in outline and in every pin, layer, shape and direction (make
``lp-footprint-check``), so you can put its views in place of 1.1's. Ports,
budgets, registers, the ID register (0x71E00204), resets and scan are 1.1's,
and firmware cannot tell the two apart. The views' manifest names the build
folder, ``build/lp/pnr``, from which they were written (``make lp-views``).

What changes for the chip:

* Power at the workload (TT, estimate) falls from 64.6 mW to 38.9 mW, of
  which the ten SRAMs draw 21.1 mW with the 1.5 mW that the limits assume for
  each, against 46.6 mW (run 028). The SRAM clock pins toggle only in the
  cycles in which their macro is accessed, and stand still from ``rst_n``
  until the first access. In ``shift`` mode they toggle every cycle as in
  1.1.
* Static IR drop falls from 1.09% to 0.84% of VDD at that power, fed over all
  M9 straps as in section Power.
* The layout is new: cells, clock tree, scan chain order, netlist, SPEF, GDS
  and timing models all differ from 1.1's. Time the chip with the build's own
  Liberty views. Setup slack at SS is +31.8 ps and hold slack +10.1 ps inside
  the block (run 028), and the timing models are compared with flat timing as
  for 1.1 (section Hand-off views).
* The clock-tree figures change a little: insertion delay 251.8 ps at SS and
  146.9 ps at FF, skew 54.2 ps and 32.1 ps with the SRAM pins counted through
  their gates (1.1: 256.8 and 148.8 ps, 69.1 and 40.1 ps).

Release 1.6
===========

Release 1.6 repairs the command handshake between the ring node and the
``clk`` domain in the 1.125 GHz part, the 1.2 GHz grade, the low-power build
and revision 3 of the derivative (specification, section Command-handshake
repair). A CLEAR or START written while a ``clk`` reset begins is now applied
after the reset, whenever the ring node sampled it. Ports, budgets, register
map, the ID register and scan are those of each part's earlier release, and
firmware can tell the two apart only by that behaviour.

Each part keeps its signed-off layout, and its LEF abstract equals the earlier
one in outline and in every pin:

.. list-table:: Change to each part's database (run 031)
   :header-rows: 1
   :widths: 24 18 58

   * - Part
     - Start
     - Change
   * - 1.125 GHz part
     - release 1.1
     - Functional ECO: 7 cells added and 3 removed in the ring node, 25 nets
       routed again
   * - 1.2 GHz grade
     - release 1.2
     - Functional ECO: 7 cells added and 2 removed, 24 nets routed again
   * - Low-power build
     - release 1.5
     - Functional ECO: 7 cells added and 3 removed, 27 nets routed again
   * - Revision 3
     - release 1.4
     - Metal only: 7 spare gates taken, 18 nets routed again, only M2 to
       M7 and V1 to V6 differ from the 1.4 GDS

What changes for the chip:

* No other cell moves, and the clock trees, scan chains and supply straps are
  untouched. The new cells stand beside the ring node's pending-command
  flags, in the ``ring_clk`` domain.
* The netlist, SPEF, GDS and timing models are new. Setup and hold slack at
  FF, port skew and power equal those of the earlier release in the sign-off
  runs of release 1.6 (runs 031 to 033), so the figures in these notes
  stand. Time
  the chip with the new models all the same.
* The views are written into ``build/eco2/pnr/views/``,
  ``build/grade_1200_eco/pnr/views/``, ``build/lp_eco/pnr/views/`` and
  ``build/2ch_eco2/pnr/views/`` (``make hs-views``, ``hs-grade-views``,
  ``hs-lp-views`` and ``hs-2ch-views``).


Ports and pins
==============

.. list-table:: Ports and pin positions (run 014)
   :header-rows: 1
   :widths: 26 12 18 14 30

   * - Interface
     - Side, layer
     - Position (um)
     - Clock
     - Budget in ``func``
   * - Record input: ``rec_tvalid``, ``rec_tready``, ``rec_tlast``,
       ``rec_tid[1:0]``, ``rec_tdata[63:0]``
     - west, M4
     - y 45.12 to 70.97
     - ``clk``
     - Input delay 400 ps, output delay 355 ps (``rec_tready``)
   * - Result output: ``res_tvalid``, ``res_tready``, ``res_tlast``,
       ``res_tid[1:0]``, ``res_tdata[63:0]``
     - east, M4
     - y 84.86 to 102.94
     - ``clk``
     - Output delay 355 ps, input delay 400 ps (``res_tready``)
   * - Register ring: ``ring_in_*``, ``ring_out_*``
     - north, M5
     - x 152.16 to 162.07
     - ``ring_clk``
     - Input and output delay 4.0 ns
   * - ``ring_clk``, ``ring_rst_n``
     - north, M5
     - x 153.04, x 157.93
     -
     - Reset asynchronous
   * - ``clk``, ``rst_n``
     - south, M5
     - x 116.94, x 113.10
     -
     - Reset asynchronous
   * - Scan chains: ``scan_in[15:0]``, ``scan_out[15:0]``
     - south, M5
     - x 89.57 to 92.57
     - ``clk``, ``ring_clk`` for chain 15
     - Input delay 400 ps, output delay 355 ps
   * - ``scan_en``
     - south, M5
     - x 151.79
     -
     - Held at 0
   * - ``VDD``, ``VSS``
     - M9
     - over the core
     -
     - See section Power

Each signal pin is a 0.024 x 0.084 um shape on the die edge. A range gives
the extent of an interface's pins along the edge, and a single value gives a
pin's centre. The ``scan_in`` and ``scan_out`` pins of each chain lie side by
side. The LEF abstract holds the shape of each pin.

Every budget counts from the mean clock arrival at the block's registers
(section Clocks). The budgets assume a ``BUFx4_ASAP7_75t_R`` driver at each
input and a 5 fF load on each output. Each ``clk`` port is registered next to
its pin except ``res_tready``, which drives the result register's load enable
and the FIFO pop directly. The reset pins have no port budget. Each is bounded
to one ``clk`` period (889 ps in ``func``, 10 ns in ``shift``) from the pin to
its first synchronizer stage.

The block uses M1 to M7 for signals and M8 and M9 for its grid. The LEF
abstract covers M1 to M8 over the whole outline and leaves them open only
within one track pitch of each signal pin, so your router reaches the pins
from the die edge and crosses the block only on M9.


Figures
=======

.. list-table:: Figures of run 014
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Limit
   * - Insertion delay of ``clk``, latest arrival at any sink
     - 256.8 ps at SS, 148.8 ps at FF
     - 350 ps
   * - Skew of ``clk`` over every sink
     - 69.1 ps at SS, 40.1 ps at FF, of which 30.3 ps and 18.8 ps among
       the registers
     - 80 ps
   * - Mean arrival of ``clk`` at the registers
     - 238.9 ps at SS, 136.6 ps at FF
     -
   * - Mean arrival of ``ring_clk`` at the registers
     - 132.6 ps at SS, 75.9 ps at FF
     -
   * - Static IR drop (estimate)
     - 1.09% (7.7 mV) on VDD, 0.64% (4.5 mV) on VSS
     - 3% on each rail
   * - Power at the workload (estimate)
     - 64.6 mW, of which 46.6 mW in the SRAMs
     -

The project's clock-tree check measures insertion delay and skew from the
``clk`` pin to all registers and SRAM clock pins, on the routed and extracted
design without derates. The mean arrivals are the sign-off command's, taken
with 5% OCV midway between early and late arrival. They are the reference of
the port budgets.

The power is the sign-off command's figure at the typical corner (TT, 0.70 V,
25 C), with the activity of the testbench's sustained workload run in
``func``, at 1.125 GHz on ``clk`` and 100 MHz on ``ring_clk``. Each SRAM
counts with the power of its view plus the 1.5 mW that the specification
assumes for it. The activity comes from a simulation without cell delays, so
glitch power is left out. The IR drop is taken at the same corner and power,
and its percentages are of 0.70 V.

The SRAM views are typical only, so these figures rest on them and are
estimates:

* The slack of the paths that start or end at an SRAM, at SS and at FF. The
  constraints derate the SRAMs' own arcs by 10% each way.
* The skew, wherever an SRAM clock pin is the earliest or the latest sink,
  because that pin's load comes from the typical view. In run 014 an SRAM
  clock pin is the earliest sink at both corners.
* The power and the IR drop, in which the SRAMs take the larger part.


Clocks
======

``clk`` runs at 1.125 GHz (889 ps) and ``ring_clk`` at 100 MHz, with no phase
relation between them. In ``shift`` both run at 10 ns. The ``clk`` tree starts
at the ``clk`` pin in the middle of the south edge and serves all ``clk``
registers and the ten SRAM clock pins. The SRAM clock pins are fed one buffer
level above the registers on purpose, so that they arrive about 35 ps earlier
at SS and their inputs need few hold buffers. They are therefore the earliest
sinks of the tree. ``ring_clk`` has a small tree of its own from its pin on
the north edge and no insertion target.

The block's insertion delay is capped to match the single-cycle deep-memory
controller and result-stream block. Balance the chip's ``clk`` tree to the
block's ``clk`` pin as you would to one of their clock pins, and take the mean
arrival of section Figures as the latency behind the pin. Because the port
budgets count from that arrival, a neighbour whose registers are clocked at
the same time as the block's mean sees the budgets as stated. The latest
arrival and the skew show how far any sink of the block lies from the mean.
Treat ``ring_clk`` in the same way with its mean arrival. The Liberty models
also carry each clock's latency, as minimum and maximum clock-tree path arcs.


Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, and you may assert and release them
asynchronously, because each passes a two-flop synchronizer and a reset
register inside the block. No flop has an asynchronous reset. Each pin must
stay low for at least 8 cycles of ``clk`` and at least 4 cycles of
``ring_clk``, whichever takes longer. That is 40 ns in ``func`` and 80 ns in
``shift``. Both clocks must run during either reset, because the other domain
must also see it.

.. list-table:: Reset timeline at the ports
   :header-rows: 1
   :widths: 20 40 40

   * - Edge of the domain's clock
     - ``rst_n``
     - ``ring_rst_n``
   * - 3 (4) after the pin falls
     - ``rec_tready`` and ``res_tvalid`` are low.
     - Beats sampled up to this edge are still served.
   * - 4 (5) after the pin falls
     - First edge of reset. The records accepted before it and the results in
       the FIFO are discarded.
     - First edge of reset. Beats sampled from this edge on are lost, and
       ``ring_out_valid`` is 0 for them.
   * - 4 (5) after the pin rises
     - First edge of normal operation. ``rec_tready`` stays low until the
       ``clk`` domain has its configuration again, has cleared the channel
       state and RUN is set. ``res_tvalid`` stays low until a new result is
       ready.
     - First edge of normal operation. The ring registers read 0.

The figure in brackets applies when the first synchronizer stage goes
metastable and settles to the old level.

Either reset may be applied alone. After ``rst_n`` the block reloads its
configuration from the ring node by itself and resumes, but its histogram
counts are undefined until firmware writes the CLEAR command, and STATUS bit 5
(CLK_RESET) tells firmware that this happened. After ``ring_rst_n`` the
``clk`` domain keeps running with the configuration it holds, and firmware
must rewrite the configuration and write the START command. The Alofi-TIE
interface specification gives the full rules in section Resets at the ports.


Ring node address
=================

The block serves ring beats whose address bits [15:12] equal its
``RING_NODE`` parameter (1 unless the chip's ring map sets another value). The
ID register at offset 0x000 reads 0x71E0 in [31:16], the revision in [15:8]
(0x02 in release 1.1, 0x01 in release 1.0) and ``NUM_CHANNELS`` in [7:0],
which lets firmware find the node. A served beat
leaves the block one ``ring_clk`` cycle later with ``ring_out_ack`` set.


Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's vertical M9 straps, and
the chip's grid connects to them from above. Below them the block's grid has
M8 straps and M1 and M2 rails.

.. list-table:: M9 supply straps
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``VSS``
     - ``VDD``
   * - Straps
     - 21
     - 21
   * - Width
     - 0.8 um
     - 0.8 um
   * - Pitch
     - 10.8 um
     - 10.8 um
   * - Centre of the westmost strap
     - x 3.08
     - x 8.48
   * - Centre of the eastmost strap
     - x 219.08
     - x 224.48
   * - Extent
     - the core height, y 1.04 to 115.06
     - the core height, y 1.07 to 115.03

The westmost strap lies 2.0 um east of the core's west edge. Neighbouring
``VSS`` and ``VDD`` straps are 4.6 um apart, so a strap of one net or the other
lies every 5.4 um.

The static IR drop of section Figures stays within the specification's limit
on each rail. The analysis held each rail at its ideal supply over all 21 of
its M9 strap shapes, so the figure assumes that every strap is fed along its
whole length. Connect all 42 straps, each at points closely spaced along it,
for example with a horizontal grid on the Pad layer that crosses them all. The
limit is the block's share of the chip's budget. The drop in your grid and at
the bumps, which depends on where the bumps are placed, adds to the block's
drop and must fit in the rest of the chip's budget.


Test
====

Scan chains
-----------

The block has full scan with 16 chains. Chains 0 to 14 hold the ``clk`` flops
and chain 15 the ``ring_clk`` flops, so no chain crosses a clock. Every flop is
an SDFH cell, whose only output is QN, so each flop inverts the data that
passes it. The buffers and inverter pairs that timing repair put into the
chains keep that parity. A chain of *L* flops therefore delivers ``scan_in`` at
``scan_out`` after *L* shift cycles, inverted when *L* is odd.

.. list-table:: Scan chains (run 014)
   :header-rows: 1
   :widths: 34 14 18 34

   * - Chains
     - Clock
     - Flops in each
     - ``scan_out`` after *L* cycles
   * - 0, 1, 6, 7, 11, 12, 14
     - ``clk``
     - 732
     - ``scan_in``
   * - 2, 3, 4, 8, 9, 10, 13
     - ``clk``
     - 731
     - ``scan_in`` inverted
   * - 5
     - ``clk``
     - 737 (732 in release 1.0, where it delivered ``scan_in``)
     - ``scan_in`` inverted
   * - 15
     - ``ring_clk``
     - 499
     - ``scan_in`` inverted

.. list-table:: Scan chains of the 1.2 GHz grade (run 016)
   :header-rows: 1
   :widths: 34 14 18 34

   * - Chains
     - Clock
     - Flops in each
     - ``scan_out`` after *L* cycles
   * - 0, 2, 4 to 14
     - ``clk``
     - 732
     - ``scan_in``
   * - 1, 3
     - ``clk``
     - 731
     - ``scan_in`` inverted
   * - 15
     - ``ring_clk``
     - 499
     - ``scan_in`` inverted

The chains hold all 11,477 flops of the routed netlist, so no flop is left
off a chain. The nine first stages of the synchronizers are on the chains too,
but none of them ends a chain, so no ``scan_out`` pin is driven by a flop that
can go metastable. The clock gates hold no scan state. Their test enable is
``scan_en``, so all registers are clocked while ``scan_en`` is 1. The flow
records the order of each chain in ``scan_chains_cts.txt`` beside the layout,
and the netlist gives the same order.

Shift and capture
-----------------

In ``shift`` both clocks run at 10 ns (100 MHz) and ``scan_en`` is held at 1.
The shift constraints give each port a 4.0 ns input or output delay against
the mean arrival of its clock. The ring ports, ``scan_in[15]`` and
``scan_out[15]`` count from ``ring_clk``, and the other ports from ``clk``.
Driver, load, uncertainty and OCV are as in ``func``. The clocks need no phase
relation, because no chain crosses between them. A load takes as many shift
cycles as the longest chain, so pad the patterns of the shorter chains,
chain 15 most of all, when both clocks shift together.

Both signed-off modes hold ``scan_en`` constant, so no path from ``scan_en``
is timed at sign-off. Change it only while both clocks are stopped, or time
its network yourself from the netlist and SPEF. With ``scan_en`` at 0 the
capture paths are the functional paths, which ``func`` times at its clock
periods. A capture pulse no faster than 1.125 GHz on ``clk`` and 100 MHz on
``ring_clk`` is therefore covered within each clock domain. The clocks are
asynchronous in every mode, so pulse only one of them in a capture cycle, or
mask the flops that capture across the crossing.

In normal operation hold ``scan_en`` at 0. The ``scan_out`` pins then follow
the last flop of each chain, which is a functional register, so they toggle.

SRAMs
-----

The ten SRAMs are not covered by scan. Their clock is ``clk`` and their
enables and addresses come from scan flops, so they are read and written at
random while the chains shift, and their contents do not survive a scan load.
In a capture cycle their read data enters the read mux and the histogram
pipeline with values that the patterns do not control. Treat the SRAM outputs
as unknown and mask the flops that capture them. Logic that only feeds the
SRAM inputs is not observed by scan.

The block has no memory self-test and no test access to the SRAMs beyond
their functional use. Firmware can clear the histogram SRAMs and read their
words back over the ring, while the edge banks are seen only through the
results that they feed.


Hand-off views
==============

``make views`` writes the hand-off views of release 1.1 into
``build/eco/pnr/views/`` from the ECO database, and ``make views-1.0`` those
of release 1.0 into ``build/pnr/views/``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - The routed block, merged with the standard-cell layouts. Each SRAM
       stands in it as an empty cell, ``fakeram_256x64``, because the kit's
       SRAM has abstract views only. Merge the memory's layout in its place
       at the chip.
   * - LEF abstract
     - Outline, signal pins, the M9 supply pins, and obstructions over M1 to
       M8 but for the pin openings
   * - Liberty, SS and FF
     - Port timing at the slow corner (0.63 V, 100 C) and the fast corner
       (0.77 V, 0 C)
   * - Netlist and SPEF
     - The signed-off netlist with its scan chains, and its extracted
       parasitics
   * - SDC
     - Boundary constraints of ``func`` and ``shift``, one file for each mode
       and corner (``alofi_tie_func_SS.sdc`` and so on), with ports and clocks
       only
   * - Slice script and register list
     - The placement of the bit-sliced datapath registers, needed only to
       rebuild the block
   * - Manifest
     - ``MANIFEST.tsv``, each file with the commit it was built from and its
       SHA-256

The Liberty models are written with the ``func`` constraints but without
their driving cell and load, and with a 20 ps transition at every input, so
that your design counts its own drivers and loads once. Their tables reach
312 ps of input transition and 92 fF of load. The setup and hold arcs include
the block's 5% OCV derates, while the clock-to-output and clock-tree arcs are
nominal, so derate the model as you derate other cells. Against flat timing
of the netlist and SPEF the models agree within 2 ps at every port but the
ring inputs, whose setup and hold arcs are up to 10.6 ps pessimistic, because
the tool that writes the models switches the tied inputs of some gates
together (run 009). The models of release 1.1 were compared in the same way
(run 014), with the same outcome.

The port budgets count from the clock arrival at a reference register inside
the block, which your design cannot see. The boundary SDCs therefore give each
port delay against the clock port, with that arrival at the file's corner
added to an input delay or taken off an output delay. At the outputs they lose
the common clock path between the launching and the reference register, so
they are pessimistic by up to 16 ps at ``rec_tready`` and about 5 ps at the
result and ring outputs. To time the boundary without that pessimism, time
the block flat from its netlist and SPEF.

Sign-off ran DRC and LVS on the GDS with the SRAMs taken as black boxes, each
given by its LEF pins, so the SRAM areas were not checked.


What the block expects of its neighbours
========================================

Deep-memory controller
  Follows the AXI4-Stream rules and holds a record until it is taken. Sends
  each channel's records in time order and marks the last record of each
  channel's acquisition with ``rec_tlast``. The block takes one record per
  cycle while the records' channels have free banks, which matches the
  controller's peak rate, and ``rec_tready`` then throttles the stream to
  about one record per two cycles with four channels.

Result-stream block
  Captures ``res_*`` in registers and drives ``res_tready`` from a register,
  because the block uses ``res_tready`` without a pin register. Accepts
  ``res_tvalid`` falling without a transfer while ``rst_n`` resets the block.

Register ring
  The ring master sends beats with ``ring_in_ack`` at 0 and gives up on a beat
  that does not return, because beats that reach the block while its ring
  domain is in reset are dropped. No other node uses the same ``RING_NODE``.

Test controller
  Drives ``scan_en`` and the chains as section Test describes, with chains 0
  to 14 on ``clk`` and chain 15 on ``ring_clk``.

Firmware
  Writes the configuration before START and changes it only between
  acquisitions. Writes the CLEAR command after each ``rst_n``. Starts a new
  acquisition before the least-squares sums can wrap, which at a UI of 100 ps
  is after 569,254 UI (56.9 us of data), as derived in the Alofi-TIE
  specification, section Least-squares sums.
