Release 1.4
===========

``make release`` ran on a fresh clone of ``5eb11b1`` with an empty build
folder and an empty HOME. It built every database from the committed files
(1.0, the ECO of release 1.1, the 1.2 GHz grade, the two-channel derivative
and revision 3 of the derivative as a metal-only change on it), printed the
layout reports, ran the project's own checks on all five databases and then
the whole sign-off command under its release bars on the five
configurations, the first four two at a time on 7 cores each and revision 3
alone on 14. It took 155 minutes and ended with exit 0.

The run found one fault of the Makefile. At ``5eb11b1`` the target
``2ch-eco`` made the changed layout but not the revision 3 copy of the sources
and its synthesis, which the own checks and the sign-off configuration of
revision 3 read, so a clean checkout would have reached them without either.
The fix, ``0215be2``, adds that copy and synthesis as prerequisites of
``2ch-eco`` and changes nothing else that builds. It was checked out in the
clone while the run was at the own checks of release 1.1, before any step of
revision 3's own checks or sign-off, and every later step read its Makefile,
which each make called from the release reads afresh. The databases of all
five parts had been built by then, and 0215be2 leaves their inputs as they
were. The views of the derivative and of revision 3 record ``0215be2`` in
their manifests. A whole clean run of ``0215be2`` was not made, because it
would not have ended in the time left.

.. code-block:: text

   SIGNOFF PASS alofi_tie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_2ch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_2ch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on the five databases. On revision 3 these are the
clock tree check at SS and FF (the three taken spare flops among their
clocks' sinks), layers, SLVT share (2.11%), slice check, scan shift through
all 16 chains, the four-state simulation with ID and CTRL read after each
reset, the floorplan check with the taken spare cells (18.56 um to the
clusters with free gates) and its failure with cluster 10's gates taken as
well (21.84 um), the committed list of taken spares against the one that
the change wrote, view read-back, the comparison of the timing models with
flat timing, and its LEF against the derivative's (outline 186.84 x 94.5 um
and all 279 pins equal in layer, shape and direction). The layout report
compares the revision 3 GDS with the 1.3 GDS:

.. code-block:: text

   gds diff: 12 of 43 layers differ: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0), V6 drawing (65/0), M7 drawing (70/0)

The change kept its spare cells, nets and timing exactly as in run 025 (the
script's lines in the run's log are the same).

Byte identity
-------------

The synthesized netlists and the routed netlists and DEFs of 1.0, 1.1 and 1.2
equal the SHA-256 digests of run 018, and the derivative's equal those of run
024. The derivative's GDS differs from run 024's file, as the streamed GDS
carries the time it was written. Revision 3's files:

.. code-block:: text

   5883fb003ce8e3fb868502ec4485083c5f338a70a1088cf20530cec252015196  build/2ch_eco/synth/alofi_tie_2ch.v
   ee1d5f1fbf7f7719a2fa157178e9a568fe977d87e08d300f72a27626e36b890c  build/2ch_eco/pnr/final.def
   3acfb3a40c8d9fb5ba2b43942c5f019c6ce1110c16d9c84d9d84d33bb580c003  build/2ch_eco/pnr/final.v

The layout reports gave 484, 813, 642 and 642 hold buffers and 75.5, 127.6,
62.6 and 62.6 uW of standard-cell leakage at TT for 1.0, the grade, the
derivative and revision 3.

CI
--

On a fresh clone of ``5eb11b1`` with an empty HOME, CI passed in 20 minutes
44 seconds, beside this run, with the revision 3 steps (model tests, bench,
coverage, mutants and the equivalence proof of its synthesis) in their own
lane. An earlier CI run on ``c2abaf7`` failed, because the revision 3
synthesis read the derivative's operator choices, which the derivative's lane
had not yet written; ``5eb11b1`` builds it without them, and the netlist is
the same byte for byte.
