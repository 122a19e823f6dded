===========================
Alofi-TIE integration notes
===========================

Alofi-TIE is a flat hard block in ASAP7 that sits between the deep-memory
controller, which streams edge records into it from the west, and the
result-stream block, which takes TIE results from its east edge. Firmware
reaches it over the register ring on its north edge. It holds ten SRAMs, and
its outline comes from the synthesized area at 54% starting utilization. With
the first full netlist the die is 218.16 x 110.16 um around a 216 x 108 um
core. The outline is fixed at RTL freeze, which has not yet happened, so plan
for a few microns of change until then. These notes give what you need to place
and connect it. The ports and registers are specified in the Alofi-TIE
interface specification.


Ports and budgets
=================

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 52

   * - Interface
     - Edge
     - Clock
     - Budget
   * - Record input (``rec_*``)
     - west
     - ``clk``
     - Input delay 400 ps, output delay 355 ps (``rec_tready``)
   * - Result output (``res_*``)
     - east
     - ``clk``
     - Output delay 355 ps, input delay 400 ps (``res_tready``)
   * - Register ring (``ring_in_*``, ``ring_out_*``)
     - north
     - ``ring_clk``
     - Input and output delay 4.0 ns
   * - ``clk``, ``rst_n``
     - south, centre
     -
     - Reset asynchronous
   * - ``ring_clk``, ``ring_rst_n``
     - north
     -
     - Reset asynchronous
   * - Scan (``scan_en``, ``scan_in``, ``scan_out``)
     - south
     - ``clk``, chain 15 on ``ring_clk``
     - Input and output delay 4.0 ns in ``shift``

The budgets assume a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. The record
pins lie within a band of about 20 um in the middle of the west edge, between
the block's two rows of edge banks. The result pins lie on the upper part of
the east edge, above the histogram SRAMs. Pins on the east and west edges are
on M4, and pins on the north and south edges on M5. ``res_tready`` is the only
``clk`` input that the block uses without a pin register.


Clocks
======

``clk`` runs at 1.125 GHz (889 ps) and ``ring_clk`` at 100 MHz, with no phase
relation between them. In ``shift`` mode both run at 10 ns and ``scan_en`` is
held at 1. Inside the block the ``clk`` tree has an insertion delay of at most
350 ps and a skew of at most 80 ps at each corner, measured from the ``clk``
pin. This matches the single-cycle deep-memory controller and result-stream
block, so you should balance the chip's ``clk`` tree to this pin as you would
to one of their clock pins.


Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, and both may be asserted and released
asynchronously, because each passes its own synchronizer inside the block.
Each pin must stay low for at least 8 cycles of ``clk`` and at least 4 cycles
of ``ring_clk``, whichever is longer, which is 40 ns in ``func`` and 80 ns in
``shift``.

Either reset may be applied alone. After ``rst_n`` the block reloads its
configuration from the ring node by itself and resumes, but its histogram
counts are undefined until firmware issues CLEAR, and STATUS bit 5 tells
firmware that this happened. After ``ring_rst_n`` the ring registers read 0
and firmware must rewrite them and issue START. While either reset is in
force, no port of that domain completes a transfer.


Ring node address
=================

The block serves ring beats whose address bits [15:12] equal its
``RING_NODE`` parameter (1 unless the chip's ring map sets another value). The
ID register at offset 0x000 reads 0x71E0 in [31:16], 0x01 in [15:8] and
``NUM_CHANNELS`` in [7:0], which lets firmware find the node. A served beat
leaves the block one ``ring_clk`` cycle later with ``ring_out_ack`` set.


Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's vertical M9 straps,
0.8 um wide at a 10.8 um pitch, and the chip's grid connects to them. The
block uses M1 to M7 for signals and M8 and M9 for its grid, so route chip
signals around it.

The block's static IR drop must stay within 3% on each rail, with 1.5 mW
assumed for each of its ten SRAMs and the cells' power taken from the
sustained workload. That 3% is the block's own share. The drop in the chip's
grid down to the M9 pins adds to it and must fit in the chip's remaining
budget. No IR analysis of the block has run yet.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - The routed block, merged with the standard-cell and SRAM layouts
   * - LEF abstract
     - Outline, pins, M9 supply pins and routing obstructions
   * - Liberty, SS and FF
     - Port timing at the slow corner (0.63 V, 100 C) and the fast corner
   * - Netlist and SPEF
     - The signed-off netlist with its scan chains, and its extracted
       parasitics
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes
   * - Slice script and register list
     - The placement of the bit-sliced datapath registers, needed only to
       rebuild the block

Figures that involve the SRAMs rest on a typical-only SRAM model and are
estimates.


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
  Drives ``scan_en`` and shifts chains 0 to 14 with ``clk`` and chain 15 with
  ``ring_clk``, both at 100 MHz. Each flop of a chain inverts the data that
  passes through it.

Firmware
  Writes the configuration before START and changes it only between
  acquisitions. Issues CLEAR after each ``rst_n``. Starts a new acquisition
  before the least-squares sums can wrap, which at a UI of 100 ps is after
  569,254 UI (56.9 us of data), as derived in the Alofi-TIE specification,
  section Least-squares sums.
