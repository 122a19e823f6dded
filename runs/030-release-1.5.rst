Release 1.5
===========

``make release`` ran on a fresh clone of ``4cd2fdf`` with an empty build
folder and an empty HOME, and no change was taken into the clone while it
ran. ``4cd2fdf`` holds the Makefile fix ``901161e`` of run 029 and, after it,
only the record of run 029 and the runs table. The run built all six
databases from the committed files (1.0, the ECO of release 1.1, the 1.2 GHz
grade, the two-channel derivative, its revision 3 and the low-power build),
printed the layout reports, ran the project's own checks on each and then the
whole sign-off command under its release bars, two configurations at a time
on 7 cores each, and last the SRAM power check on the low-power build's
release power run. It took 180 minutes (10,785 s) and ended with exit 0. It
is also the first whole clean run of the Makefile that release 1.4 took while
its run was going (``0215be2``), and of the fix ``901161e``.

.. code-block:: text

   SIGNOFF PASS alofi_tie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_2ch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_2ch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off figures equal those of runs 026 and 028: for the low-power build
setup +31.8 ps at SS, hold +10.1 ps at FF, 38.944 mW at the workload
(``clock_power_mw`` 3.0217, ``macro_power_mw`` 21.143), 41,880 synthesized
cells; for 1.1 setup +26.3 ps, hold +8.8 ps and 64.62 mW.

Own checks
----------

Every own check passed on the six databases, and the two fault runs among
them failed as they must: the floorplan check of revision 3 with cluster
10's gates taken as well (21.84 um against 20.0) and that of the low-power
build with bank 0's gate moved 20 um east (63.80 um against 46.41). The views
of all six parts name ``4cd2fdf`` in their manifests, and the low-power
build's LEF equals 1.1's (outline 230.04 x 116.1 um, all 279 pins). For the
low-power build:

.. code-block:: text

   PASS insertion delay        251.8 ps ... corner slow, limit 350 ps
   PASS skew                   54.2 ps from u_replay.u_bank7.u_ram/clk ... corner slow
   PASS insertion delay        146.9 ps ... corner fast, limit 350 ps
   PASS skew                   32.1 ps from u_replay.u_bank7.u_ram/clk ... corner fast
   four-state: 6925 clk and 617 ring_clk edges checked, 288 results, 0 unknown values
   eqcheck: exit 0   (routed netlist against the build's RTL)
   hold buffers: 766 (221 at SRAM input pins)

Gating slack of the ten gates (flow extraction, func constraints): setup at
least 117.2 ps at SS (``u_stats.u_hist_b``), 467.4 ps at FF; hold at least
177.0 ps at SS and 91.9 ps at FF (``u_replay.u_bank4``), as in run 028.

The SRAM power check on the release power run:

.. code-block:: text

   sram power: tolerance 0.1001 mW: 0.1000 for the other pins, 0.0001 for the window
   u_replay.u_bank0.u_ram  accesses   3072 ( 11.9%)  expected 0.4896 mW  reported 0.4942 mW  difference +0.0046 mW  PASS
   u_stats.u_hist_a.u_ram  accesses   8192 ( 31.7%)  expected 1.0880 mW  reported 1.0927 mW  difference +0.0047 mW  PASS
   macro_power_mw          expected 21.1427 mW  reported 21.1427 mW  difference +0.0000 mW  PASS

(the other seven banks and ``u_hist_b`` lie within +0.0046 to +0.0047 mW).

Byte identity
-------------

The synthesized netlists, routed netlists and DEFs of 1.0, 1.1 and 1.2 (and
the placed DEFs of 1.0 and 1.2) equal the SHA-256 digests of run 018, the
derivative's equal run 024's, revision 3's run 026's, and the low-power
build's run 028's:

.. code-block:: text

   f505ffdaa594d185340f56c7b4f58bb391ddaf80e7ef43d4234701230b49af9b  build/lp/synth/alofi_tie.v
   77ba69cb6be886c0070615468a221ed9205772fdc962b0f164442e31fb1d8fd8  build/lp/pnr/final.def
   43b125a426a2773db46944e42f553def5b4985d3eab2a1a832dc796666887dce  build/lp/pnr/final.v

The streamed GDS files carry the time they were written, so their digests
differ from earlier runs' (the derivative's GDS digest differs from run 024's,
as in run 026); the GDS files were not compared shape by shape in this run.

The layout reports gave 484, 813, 642, 642 and 766 hold buffers and 75.5,
127.6, 62.6, 62.6 and 75.5 uW of standard-cell leakage at TT for 1.0, the
grade, the derivative, revision 3 and the low-power build.
