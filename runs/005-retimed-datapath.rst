Retimed datapath placed
=======================

The first placement (the record of the first placement) missed 889 ps by
78.8 ps on three multiplier stages. This run places the netlist of commit
``d01ec32`` with ``make place``: the same flow, on RTL with the stages cut
and synthesis aiming at 85% of the period.

Cause and fix
-------------

Each failing stage held a whole multiplier in one cycle, about 30 gate outputs
with eight full-adder outputs, so neither placement nor sizing could close it.

- The interval multiply went back to three stages: four 40 by 8 byte products
  at edge 3, carry-save levels with the rounding half at edge 4, one add at
  edge 5 and saturation at edge 6. The reciprocal is registered in the unit.
- The clock model's step count is zeroed and sign-selected at edge 6, and the
  channel's period is selected one edge early, so stage 7 starts from
  registers.
- The least-squares products take two stages ahead of the 80-bit adds.
- Synthesis spent every picosecond that its estimate showed on area, so the
  netlist reached placement with no margin. It now aims at 85% of the period.

Results
-------

Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, wires
estimated from placement, 27 ps uncertainty and 5% derates, with every flop
swapped to ``SDFHx1``, the chains stitched and all clock gates in.

==============================  ===================  ===============================
Figure                          Run 002              This run
==============================  ===================  ===============================
Synthesized cells               32,946               37,478
Registers                       9,626                10,635
SLVT share at synthesis         14.7%                18.5%
Core                            216.00 x 108.00 um   221.40 x 110.70 um
Placed standard cells           not counted          40,213 (and 2,145 taps)
Setup WNS                       -78.8 ps             +33.2 ps
Setup TNS                       -8.54 ns             0
Hold WNS (ideal clocks)         -5.3 ps              -2.0 ps
Placed utilization              58.8%                59%
Global placement overflow       0.099                0.0996
Slice registers within 1 um     4,079 of 4,079       4,081 of 4,081 (worst 0.81 um)
==============================  ===================  ===============================

.. code-block:: text

   worst slack max 33.22
   worst slack min -2.02
   u_lsq.index_q[8][14] -> u_lsq.square_part_q[3][36]   slack 33.2 (MET)
   u_interval.partial_q[3][37]                           slack 40.8 (MET)

The worst path is now a least-squares partial product, with 33 ps to spare.
The clock model's state loop is no longer among the five worst paths.

Size and channel count
----------------------

``NUM_CHANNELS`` stays at 4, the largest value accepted. At 4 the placed
netlist holds 40,213 standard cells before the clock tree and hold repair,
which is the nearest of the three choices to the planned 48,000. The per-unit
counts of the first synthesis show that the channel-dependent state (DDJ sums,
least-squares sums, clock model state, result credits) is about half of the
logic, so two channels would give roughly 20,000 to 25,000 cells and half the
throughput.

Not checked here: the clock tree, hold after the tree and at the fast corner,
routing, parasitics and IR drop. The hold figure is with ideal clocks, on
scan paths, and is left to the clock tree stage.
