Release 1.6
===========

Release 1.6 is the command-handshake repair of the four parts
(specification, section Command-handshake repair). Run 032 judged the three
functional ECOs under the release bars, but the sign-off command refuses
``--release`` and ``--record`` in one run, and revision 3's repair,
``alofi_tie_2ch_eco2``, had no record. This run wrote that record and then
judged the four repaired parts at one commit.

Record of revision 3's repair
-----------------------------

In the working checkout at ``b8db376``, with a clean tree, on the build
folder that make had built from the committed files in runs 031 and 032:

.. code-block:: text

   signoff run signoff/alofi_tie_2ch_eco2.toml --record -j 8 --out build/signoff/rec_2ch_eco2

It ran alone for 65 minutes and gave:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_edges_per_kcycle_per_channel=250 synth_cells=36673 die_area_um2=17656 core_area_um2=17053 cell_area_um2=6945.7 wire_length_um=3.3426e+05 power_mw=45.817 period_ns=0.889 setup_slack_ns=0.039848 hold_slack_ns=0.011124 timed_endpoints=35492 exceptions=18 excepted_endpoints=1108 max_delays_ns=10.889 nets_rerouted_estimate=18
   SIGNOFF PASS alofi_tie_2ch_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup, hold and power (45.82 mW) equal those of revision 3 (run 026). The bench,
coverage and mutant groups ran with the repair's bench cases: 100% of lines,
307 of 308 branches, 29 of 30 and 19 of 20 mutants. The 15 rows were
committed as ``11c4dea``, which changes nothing else.

Release run
-----------

``make release-repair`` ran in the same checkout at ``11c4dea``, with a clean
tree, from 23:09. It printed the layout reports of the four parts, started
the four sign-off runs under the release bars at once on 3 cores each, ran
the own checks of the four parts beside them, and last the SRAM power check
of the repaired low-power build on its release power run.

.. code-block:: text

   SIGNOFF PASS alofi_tie_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_1200mhz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_2ch_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_lp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   macro_power_mw          expected 21.1427 mW  reported 21.1427 mW  difference +0.0000 mW  PASS

Revision 3's record check compared its figures with the rows of ``11c4dea``
(``PASS record 17 of 17 items passed``), and each report gives ``release:
true`` and nothing not run. The DEFs judged begin ``4dffdb94`` (1.125 GHz),
``c48e1099`` (grade), ``19c88421`` (low-power) and ``9a28475c`` (revision
3), in SHA-256. The make run ended with exit 0 at 01:09, after about 120
minutes. The three functional ECOs ended at 00:41 to 00:44 and revision 3 at
01:09. In the SRAM power check every macro lies within +0.0047 mW of its
expected figure, as in run 032.

Every own check of the four parts passed in it:

.. code-block:: text

   clock tree    1.125 GHz 256.8/148.8 ps, skew 69.1/40.1; grade 260.7/149.7, 36.7/19.5;
                 low-power 251.8/146.9, 54.2/32.1; revision 3 244.4/145.3, 50.4/29.8 (SS/FF)
   layers, SLVT share, slice, scan shift, four-state, floorplan,
   views check and comparison, footprint against 1.1 or 1.3: PASS on all four
   routed-netlist equivalence: EQUIVALENT, exit 0, for the three functional ECOs
   spare list: flow/alofi_tie_2ch_eco2_spares.tsv equals the list that the change wrote
   handshake bench: HANDSHAKE PASS on the three repaired copies
   channel bench at 2 and 3 channels: passed
   hold buffers: 484, 813, 766, 642

The views' manifests name ``0c047f2``, where run 032 wrote them. No input of
the views changed after it, so make did not write them again.

.. list-table:: Sign-off figures under the release bars
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - 1.125 GHz part
     - 1.2 GHz grade
     - Low-power build
     - Revision 3
   * - Setup at SS (ps)
     - +26.3
     - +48.1
     - +31.8
     - +39.8
   * - Hold at FF (ps)
     - +8.8
     - +10.4
     - +10.1
     - +11.1
   * - Power at the workload, TT (mW)
     - 64.62
     - 68.42
     - 38.94
     - 45.82
   * - Cells synthesized
     - 41,862
     - 44,553
     - 43,015
     - 36,673
   * - Nets routed again
     - 25
     - 24
     - 27
     - 18

Each figure equals that of the part's earlier release (1.1, 1.2, 1.5 and
1.4).

Not run
-------

* ``make release`` of all ten configurations. The six earlier configurations
  were last judged under the release bars in run 030. Their databases, rebuilt
  in this checkout, equal the digests of runs 018, 024, 026 and 028, and no
  input of theirs changed after release 1.5.
* The release run was made in the working checkout on its built folder, not
  on a fresh clone. A fresh clone builds every database again, which took
  about three hours in run 030 before the sign-off runs.
* The own equivalence proof of revision 3's changed netlist gives no answer,
  as before (run 031); it is not among the own checks.
