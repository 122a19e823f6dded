Slice register list and bit pitch
=================================

The slice script places the listed registers in fixed columns after the first
global placement, and the rest of the design is then placed round them. The
list decides how much that costs, so it was tried in four forms on one netlist
(SHA-256 beginning ``b23bb6a8b57f``), each from the same stitched placement and
each carried through repair and detailed placement.

The first list held, beside the registers that the specification names, the
pipeline registers between them: the partial products of the interval
multiply, the clock model's step, shifted-term and TIE registers, the
least-squares products and the DDJ read register. The idea was to pull the
whole datapath into bit order. Those registers sit in the middle of multiplier
stages that already miss, and fixing them in a column stretches the stage's
wires, so that list did worse than the specification's in every figure.

==================================  =========  ==========  =========  ============
List and bit pitch                  Registers  WNS (ps)    TNS (ns)   HPWL (um)
==================================  =========  ==========  =========  ============
No slice placement                  0          -78.5       -7.14      230,742
Specification's list, 1.08 um       4,079      -78.8       -8.54      302,284
Specification's list, 0.81 um       4,079      -115.3      -10.25     304,192
Specification's list, 1.35 um       4,079      -79.4       -8.26      313,099
Wider list, 1.08 um                 4,664      -101.9      -11.89     315,654
==================================  =========  ==========  =========  ============

Timing is at the slow corner with ideal clocks after detailed placement.
Placements of the same netlist with other settings scattered WNS by up to
25 ps and TNS by up to 3 ns, so the 23 ps and 3.3 ns between the two lists
are at the edge of the scatter, and only the 0.81 um pitch is clearly worse.

Decision
--------

The list in ``flow/slice_registers.tsv`` is the specification's, which was
worse in no figure and leaves the placer more freedom: the interval
difference, product and count, the clock model's phase, period, prediction and
error, the least-squares sums and the DDJ sums. Every column has a bit pitch of
1.08 um (four rows), which keeps bit 0 of all columns on one row and stacks the
registers of one bit in three rows. The 0.81 um pitch lost 36 ps of WNS
with no gain in wire length, and 1.35 um gave nothing over 1.08 um while its
80-bit columns need the whole 108 um of the core's height.

The slice columns cost 31% more wire length and 1.4 ns of TNS, and no WNS.
The extra wire is spread over the datapath and will be judged again at global
routing.

Not checked
-----------

Congestion and routed timing with the columns have not been measured, and each
setting ran once, with one placement seed.
