Clean-checkout sign-off of the four configurations
==================================================

``make signoff`` ran on a fresh clone of ``30f36b3`` with an empty HOME. It
built every database from the committed files (1.0, the ECO of release 1.1,
the 1.2 GHz grade and the two-channel derivative), printed the layout reports,
ran the project's own checks on all four databases and then the whole
sign-off command on the four configurations, two at a time on 7 cores each.
It took 114 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS alofi_tie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_2ch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on the four databases: clock tree at SS and FF, layers,
SLVT share, slice check, scan shift through all 16 chains, four-state
simulation, the bench at two and three channels (four-channel parts),
floorplan and scan checks, view read-back and the comparison of the timing
models with flat timing, the equivalence proofs of the routed ECO, grade and
derivative netlists, and the grade's LEF against that of 1.0.

Byte identity
-------------

The netlists and DEFs of 1.0, 1.1 and 1.2 equal the SHA-256 digests of run
018 (``build/synth/alofi_tie.v``, ``build/pnr/7_place.def``,
``build/pnr/final.def``, ``build/pnr/final.v``, the ECO's synthesized and
final netlists and final DEF, the grade's synthesized netlist, placed and
final DEFs and final netlist). The derivative's netlist and final DEF equal
those of run 021:

.. code-block:: text

   2a3d90de58e1a94f...  build/2ch/synth/alofi_tie_2ch.v
   1c423bec72b84144...  build/2ch/pnr/final.def
   588205e1e403fdaa...  build/2ch/pnr/final.v

The figures of all four configurations lie within the sign-off command's
record of ``runs/signoff.csv``, and the layout reports equal those of runs 017
and 021 (hold buffers 484, 813 and 955; global-route overflow 156, 168 and 33
tracks; leakage of the standard cells 75.5, 127.6 and 59.0 uW at TT).

After this run
--------------

The derivative's bench gained a readback during the drain of a START
(commit after ``30f36b3``), which catches one more mutant. That bench was
judged by the sign-off command's lock, design, bench, coverage and mutant
checks (all passed, 28 of 30 and 19 of 20 mutants caught) and by its gatesim
check on both netlists (24 of 24 runs passed), not by a second whole run.
