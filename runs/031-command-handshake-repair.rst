Command-handshake repair of the four parts
==========================================

A CLEAR that the ring node samples in the first ring cycles of a ``clk``
reset was lost. The node still saw ``clk_alive`` high for two ``ring_clk``
edges, launched a configuration snapshot with the command, and dropped the
request once it saw the reset, while nothing returned the snapshot's commands
to the pending set. The reload after the reset then carried no CLEAR, and the
histograms kept their counts. The repair gives the snapshot's START and CLEAR
back to the pending flags in the ring cycle in which the request is high and
the node sees ``clk_alive`` low. The same study showed that the assertion in
``cdc_answer`` could fail on a legal input, since a request can outlast a
reset of minimum length when the synchronizer's first stage settles late. It
now states that such a request is not taken before it has been seen low.

The patches are in ``handshake/``. The 1.125 GHz part, the 1.2 GHz grade and
the low-power build took the change as functional ECOs (``make hs``,
``hs-grade``, ``hs-lp``), and revision 3 in metal alone (``make hs-2ch``). The
start databases, rebuilt by make in an empty build folder, equal the digests
of runs 018, 026 and 028. All runs below were made in the working tree between
``5a27fdd`` and ``525129e``.

Changes
-------

.. code-block:: text

   hs:      netlist difference: 7 cells added, 2 removed
            eco cells: 7 new, 3 removed
            eco placement: 0 start cells moved or resized, 19 nets to route again
   hs-grade: netlist difference: 8 cells added, 2 removed
            eco cells: 7 new, 2 removed
   hs-lp:   netlist difference: 7 cells added, 3 removed
            eco cells: 7 new, 3 removed
   hs-2ch:  spare cells in use in the start database: 21
            eco spare abandon_raw_n: spare_21_nand2_0, cluster 21, 11.65 um from its logic
            eco spare start_return: spare_21_oai22_0, cluster 21, 3.20 um from its logic
            eco rewire: 2 pins of start cells moved to new nets
            eco route: 18 nets changed and routed again
            eco base layers: 0 cells added, 0 removed, 0 moved or resized

In the functional ECOs the cells removed are the two AO32 next-state gates of
the pending flags and, in the 1.125 GHz part and the low-power build, an
inverter. Each configuration lists them as excepted from its frozen
placement. The grade's netlist difference counts one cell in the clock model
whose master differs in the new synthesis; the layout keeps the start cell,
and the equivalence check of the sign-off command proves the routed netlist
equal to the new synthesis. Revision 3 took seven spares in clusters 21 and
22: a NAND2 and a NOR2 for the abandon term, three inverters and two OAI22.
Only M2 to M7 and V1 to V6 differ from the 1.4 GDS. ``flow/metal_eco.tcl``
was changed to serve both metal changes, and ``make 2ch-eco`` still gives run
026's DEF (``ee1d5f1f...``) and spare list.

Sign-off
--------

Each functional ECO was judged whole with ``--record``, and revision 3 whole
without it:

.. code-block:: text

   SIGNOFF PASS alofi_tie_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS alofi_tie_1200mhz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS alofi_tie_lp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL alofi_tie_2ch_eco2 (not signed off): 29 passed; failed: record

Revision 3's record check failed because ``runs/signoff.csv`` had no row for
it. The record runs of the three functional ECOs used the copies before the
bench cases were added, so their bench, coverage and mutant figures are those
of the earlier bench. The bench, coverage and mutant groups were then run on
the copies with the new cases (below).

.. list-table:: Before (earlier release) and after the repair, sign-off figures
   :header-rows: 1
   :widths: 22 26 26 26

   * - Part
     - Setup SS, hold FF (ps)
     - Power (mW)
     - Cells added, nets routed again
   * - 1.125 GHz part
     - +26.3, +8.8 and +26.3, +8.8
     - 64.62 and 64.62
     - 7, 25
   * - 1.2 GHz grade
     - +48.1, +10.4 and +48.1, +10.4
     - 68.42 and 68.42
     - 7, 24
   * - Low-power build
     - +31.8, +10.1 and +31.8, +10.1
     - 38.94 and 38.94
     - 7, 27
   * - Revision 3
     - +39.8, +11.1 and +39.8, +11.1
     - 45.82 and 45.82
     - 0, 18

Hold at SS moved by under 1 ps in the low-power build (+25.3 to +26.1 ps).
The SRAM power check of the low-power build passes on the repaired build's
power run, each macro within +0.0047 mW of its expected figure.

Bench
-----

The new case of ``test=reset_clk`` fails on each part without the repair:

.. code-block:: text

   ERROR 198269.4 ns: histogram readback 003e reads 00000000 00000003 00000003 after a CLEAR in the first ring cycle of rst_n
   BENCH FAIL

and passes with it (``CLEAR taken 12.452 ns after rst_n fell and 9.781 ns
after the first clk edge of reset``, ``4 of 4 histogram readbacks cleared by
the reload``; 13.341 ns and 2 of 2 in the derivative). The bench, coverage
and mutant groups of the sign-off command then gave 100% of lines, 302 of 304
branches (307 of 308 in revision 3) and 29 of 30 and 19 of 20 mutants on the
three copies. The unit bench gives ``HANDSHAKE PASS`` on the three repaired
copies and ``HANDSHAKE FAIL`` on the copies without the repair, where the
earlier assertion fires in 13 of 160 rounds and every CLEAR is lost.

Not met or not run
------------------

* The own equivalence proof of revision 3's changed netlist gives no answer
  (exit 2, no relation found between the registers), as revision 3's did in
  run 025. The sign-off command's equivalence and RTL checks pass, the latter
  with 854 of 26,258 compare points on random cycles.
* The ``armed_q`` reset mutant still survives. The ``clk`` side serves no
  readback until the reload, and the ring node drops the stale request
  before it sends it.
* The metal change's queries of the two flags' D nets have no guard.
