First routed pass and whole sign-off run
========================================

This run takes the trial netlist (RTL of commit ``dd19da6``) through the new
layout stages of commit ``4e4625c``: clock tree, global and detailed routing,
routed repair, fill and GDS. The whole ``signoff run signoff/alofi_tie.toml``
then ran on the routed database, in both modes and at SS, TT and FF. The
purpose was to find what is wrong while the RTL can still change.

Clock tree
----------

The first tree took the SRAM clock pins off the net, built the register tree
and hung each SRAM on the nearest leaf net afterwards. The nearest leaf
drivers stood 18 to 63 um from the SRAM pins, and an SRAM clock pin loads
25 fF, so the SRAMs were clocked 391 ps after the root at SS while the
registers saw 212 to 256 ps. Hold before repair was -107 ps on the SRAM
address pins.

The tree builder takes the SRAM pins as sinks of the same tree when they stay
on the net. Each SRAM then gets a leaf buffer of its own under the register
tree, and the SRAM pins land inside the register spread. That is the flow now
(``flow/cts.tcl``), with the tree's skew bounded at 40 ps and clock wires
valued as M5.

==============================  =====================  =====================
Figure (SS, before repair)      SRAMs hung afterwards  SRAMs as tree sinks
==============================  =====================  =====================
clk latency, registers          212 to 256 ps          216 to 275 ps
clk latency, SRAM pins          up to 391 ps           inside the register range
Hold WNS before repair          -107 ps                -43 ps
Hold TNS before repair          -33.5 ns               -4.7 ns
==============================  =====================  =====================

Routing
-------

The first detailed route ended with 900 cut-spacing markers on V8. The M8 mesh
grid put its own V8 array at every M8 and M9 crossing, where the rail stacks
below already had one, and the two arrays were offset by half a cut pitch.
The mesh's V8 array now takes the same two columns and single row as the
stacks, so the cuts coincide, and the route ended with no marker.

Global routing left 494 gcell edges over the adjusted capacity by 516 tracks,
all with free tracks below the real capacity, and the tightest area at 96%.
The congestion lies in a band at x = 153 to 160 um, y = 25 to 45 um, in
front of the histogram SRAMs' pin edge. Detailed routing closed there.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   ERROR rtl          read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  crossings    other/rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   port_buffers: 48 ports meet logic with no buffer or pad between
   ERROR record       runs/signoff.csv has no row for alofi_tie
   SIGNOFF FAIL alofi_tie (not signed off): 24 passed; failed: rtl, crossings, electrical, record

==============================  ==========================
Figure (sign-off)               This run
==============================  ==========================
Setup WNS, func, SS             +26.8 ps
Hold WNS, func, FF              +5.9 ps
Hold WNS, func, SS              +24.2 ps
clk mean arrival SS / FF        241 / 138 ps
clk skew (sign-off figure)      26 ps
Clock-pin slew at TT            24.4 ps (limit 60)
Port skew, clk, SS              14.9 ps (limit 44.5)
Placed cells                    48,585 (no fill, decap or tap)
Utilization                     61.6%
Wire length                     396,483 um, 536,395 vias
Router markers, DRC, LVS        0, 0, clean
IR drop VDD / VSS               1.96% / 1.52%
Power (workload, TT)            63.4 mW, 46.7 of it SRAMs
Coverage lines / branches       100% / 99.3%
Mutants                         28 of 30, 20 of 20
==============================  ==========================

Failures and what follows
-------------------------

``rtl``: the sign-off reader maps register arrays to memories, and refuses a
memory whose entries are written under several clocks. Every per-channel
array with a clock gate for each channel (the clock model's phase and period,
the least-squares sums, the pattern state, the interval's last timestamps, the
DDJ sums) stayed a memory. The RTL declares each channel's register inside a
generate block of its own instead. The second reader stopped on the package
import in a module header, which it does not parse. The first reader decides.

``crossings``: the shift-mode entry matched nothing, because the check does not
search a mode that only shifts chains. The entry was removed.

``electrical``: 48 record and result ports met a flop with no buffer. The
placement stage now runs ``buffer_ports`` before repair.

``record``: the figures row is written by the run that is committed with
``--record``.

Hold repair added 5,231 buffers after the tree and 1,293 more at global
routing, most of them on scan paths between flops under different leaf
buffers. Stitching the chains again by leaf after the tree would remove most
of them. That was not tried.
