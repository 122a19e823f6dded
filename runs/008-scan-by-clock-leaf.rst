Scan chains restitched by clock leaf
====================================

Run 007 signed off, but hold repair had put 6,414 buffers into the design,
and 5,108 of them drove a scan input directly. Counting the scan links of run
007 by the leaf buffer that clocks each end showed the cause.

==============================  ======  ========================
Scan link                       Links   Links with a hold buffer
==============================  ======  ========================
Both flops under one leaf       2,449   0
Flops under different leaves    9,007   5,101
==============================  ======  ========================

The chains had been stitched by location before the tree existed, so four in
five links crossed between leaf clusters, whose clocks differ by up to 40 ps.
The clock tree stage (``flow/cts.tcl``, commit ``3da8c4c``) now restitches
each chain right after the tree is built, before any repair. A chain keeps its
flops and its last flop, and visits the flops of each leaf together in their
old order. Buffers that served only the old links are removed (216 of them).
The new order goes to ``scan_chains_cts.txt``, which the shift check of the
routed netlist reads. RTL, constraints and every other stage are as in run
007, and the outline is the frozen one.

.. code-block:: text

   scan chains restitched by leaf: 9504 links under one leaf buffer, 216 old link buffers removed
   SIGNOFF PASS alofi_tie: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ====================  ====================
Figure                          Run 007               This run
==============================  ====================  ====================
Hold buffers after the tree     5,595                 1,478
Hold buffers in the final       6,414                 2,613
Placed cells (no fill or tap)   54,658                51,189
Utilization                     61.8%                 60.8%
Global-route tracks over the    697 on 686 edges      220 on 217 edges
adjusted capacity
Tightest gcell                  105%                  101%
Router markers                  0                     0
Setup WNS, func, SS             +28.7 ps              +34.7 ps
Hold WNS, func, FF              +4.0 ps               +9.0 ps
clk insertion SS / FF           280.5 / 162.1 ps      275.3 / 159.0 ps
clk skew SS / FF                40.6 / 20.9 ps        39.7 / 19.4 ps
Clock-pin slew at TT            27.9 ps               28.1 ps
Wire length                     463,259 um            444,116 um
IR drop VDD / VSS               1.26% / 0.64%         1.26% / 0.64%
Power (workload, TT)            64.9 mW               64.8 mW
Sign-off                        PASS                  PASS
==============================  ====================  ====================

The whole sign-off command ran with ``--record`` on this database, so
``runs/signoff.csv`` now holds its figures. Every own check passed: clock
tree at SS and FF, layers, SLVT share (0.81%), slice check (4,112 of 4,112
within 0.76 um), the shift of all 16 chains through the routed netlist, the
four-state simulation and the floorplan check.

The IR drop reads the same to four digits as in run 007, at the same clock
buffer. The workload's power moved by 0.1%, and the drop is fed over the same
M9 pin shapes. Nothing beyond the report was looked at.

Still open: the global router reports 220 tracks over its adjusted capacity
(all below the real capacity), and the IR drop is fed over every M9 pin shape
rather than over bumps.
