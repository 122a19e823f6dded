Release 1.6 run of the repaired parts
=====================================

``make release-repair RELEASE_FLAGS="--release --record"`` ran in the working
checkout at ``0c047f2``, with a clean tree, on the build folder that make had
built from the committed files in run 031. A run on a fresh clone was started
first and stopped during the 1.0 layout, because with the sign-off runs it
would not have ended in the session. The run printed the layout reports of
the four parts and ran their own checks, but each sign-off run stopped at
once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release bars cannot write the record, and ``alofi_tie_2ch_eco2`` had no
row. The make run therefore ended with exit 2 after 3,541 s, its power check
failing for want of a power run. Every own check of the four parts passed in
it:

.. code-block:: text

   clock tree    1.125 GHz 256.8/148.8 ps, skew 69.1/40.1; grade 260.7/149.7, 36.7/19.5;
                 low-power 251.8/146.9, 54.2/32.1; revision 3 244.4/145.3, 50.4/29.8 (SS/FF)
   layers, SLVT share (0.80, 13.72, 0.85, 2.11%), slice, scan shift, four-state,
   floorplan, views check and comparison, footprint against 1.1 or 1.3: PASS on all four
   routed-netlist equivalence: exit 0 for the three functional ECOs
   spare list: flow/alofi_tie_2ch_eco2_spares.tsv equals the list that the change wrote
   handshake bench: HANDSHAKE PASS on the three repaired copies
   channel bench at 2 and 3 channels: passed
   hold buffers: 484, 813, 766, 642 (as in 1.1, 1.2, 1.5 and 1.3)

The views of the four parts were then written again with the tree clean, so
that their manifests name ``0c047f2``.

The three functional ECOs, which have their record from run 031, were then
judged under the release bars and revision 3 with ``--record``, each by hand
with the sign-off command on 3 cores, all four at once from 19:41:

.. code-block:: text

   signoff run signoff/alofi_tie_eco2.toml --release -j 3 --out build/signoff/r16_eco2
   signoff run signoff/alofi_tie_1200mhz_eco.toml --release -j 3 --out build/signoff/r16_1200_eco
   signoff run signoff/alofi_tie_lp_eco.toml --release -j 3 --out build/signoff/r16_lp_eco
   signoff run signoff/alofi_tie_2ch_eco2.toml --record -j 3 --out build/signoff/r16_2ch_rec

Results
-------

.. code-block:: text

   SIGNOFF PASS alofi_tie_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_1200mhz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_lp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three took about 90 minutes each beside one another. The run of revision
3 was stopped after 40 minutes with 9 checks done, because it would not have
ended in the session, so ``alofi_tie_2ch_eco2`` still has no record and no
run under the release bars. The SRAM power check passes on the low-power
build's release power run (``make hs-lp-power-check
HS_LP_POWER_RUN=build/signoff/r16_lp_eco``, every macro within +0.0047 mW,
``macro_power_mw`` 21.1427 mW as expected).

.. list-table:: Sign-off figures under the release bars
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 1.125 GHz part
     - 1.2 GHz grade
     - Low-power build
   * - Setup at SS (ps)
     - +26.3
     - +48.1
     - +31.8
   * - Hold at SS and FF (ps)
     - +27.0, +8.8
     - +27.4, +10.4
     - +26.1, +10.1
   * - Port skew (ps)
     - 18.4
     - 13.9
     - 11.8
   * - Power at the workload, TT (mW)
     - 64.62
     - 68.42
     - 38.94
   * - IR drop
     - 1.09%
     - 1.18%
     - 0.84%
   * - Cells synthesized, placed
     - 41,862, 48,926
     - 44,553, 49,768
     - 43,015, 48,874
   * - Cells added, removed, nets routed again
     - 7, 3, 25
     - 7, 2, 24
     - 7, 3, 27
   * - Mutants, all and control
     - 29/30, 19/20
     - 29/30, 19/20
     - 29/30, 19/20

Setup, hold at FF, port skew and power equal those of releases 1.1, 1.2 and
1.5. A fresh clone of ``0c047f2`` passed ``make ci`` with an empty HOME in
3,019 s (exit 0), beside these runs, with the repair's lane (unit bench and
its fault run, bench, coverage and mutants of the three copies).

Not run
-------

* The record and the release run of ``alofi_tie_2ch_eco2``. Its whole run
  of run 031 passed every other check.
* ``make release`` of all ten configurations. The databases of releases 1.0
  to 1.5 that this checkout builds equal the digests of runs 018, 024, 026
  and 028, and their release runs are those of run 030.
