Low-power build signed off, and its power
=========================================

The whole sign-off command ran with ``--record`` on layout D of run 027
(``signoff/alofi_tie_lp.toml``, ``make lp`` at ``e1dabc4``, final DEF
``77ba69cb6be8...``), on 8 cores, in 38 minutes. Its figures are the
build's rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS alofi_tie_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup slack is +31.8 ps at SS and hold slack +25.3 ps at SS and +10.1 ps at
FF, the port-register skew 11.8 ps. The locked revision 2 bench passed on the
RTL, the synthesized netlist and the routed netlist (gate-level simulation 24
of 24), with 250 edges per 1,000 cycles per channel. Coverage is 100% of lines
and 99.3% of branches, and 29 of 30 mutants and 19 of 20 control mutants were
caught. The two survivors are revision 2's (the hold tag of bank 5 and the
reset value of ``armed_q``, ``tb/README.rst``), and neither touches an SRAM
gate. Global routing ended 105 tracks over adjusted capacity, with no router,
DRC or LVS marker.

Power by group
--------------

The workload is the same 25,864 ``clk`` cycles (22,993 ns) in both runs. The
1.1 figures come from the whole sign-off run on the 1.1 database, whose final
DEF equals run 018's digest (``3dd75f443580...``).

.. list-table:: Power at the workload, TT, mW (estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 1.1
     - Low-power build
     - Change
   * - Clock network
     - 3.21
     - 3.02
     - -0.19
   * - Sequential
     - 8.07
     - 8.04
     - -0.03
   * - Combinational
     - 6.69
     - 6.74
     - +0.05
   * - SRAMs, with 1.5 mW assumed for each
     - 46.65
     - 21.14
     - -25.51
   * - Block (``power_mw``)
     - 64.62
     - 38.94
     - -25.68
   * - Of that, leakage
     - 1.38
     - 1.38
     - 0.00
   * - Static IR drop, VDD
     - 1.09%
     - 0.84%
     -

The block's figure is 7.1 mW under the goal of 46.0 mW. The plan expected
about 42 mW from 1.5 bank accesses and 1.0 histogram accesses per cycle, and
the workload takes fewer: an RTL run of it counts 3,072 enabled cycles for
each bank (11.9%) and 8,192 for each histogram SRAM (31.7%), 0.95 and 0.63
accesses per cycle. The clock network draws 0.19 mW less, although it now
holds ten gates, because the tree builder's extra buffers beside the gates
were taken out. The hold buffers (766 against 484, run 027) did not show a
saving worth a further layout, and no clock branch without a register load
was found in the tree. No further saving was taken.

SRAM power check
----------------

``make lp-power-check`` on this run's power output held each SRAM to its
Liberty leakage, 2 x 1.345 pJ for each enabled cycle and its own output
switching, with a tolerance of 0.1001 mW:

.. code-block:: text

   u_replay.u_bank0.u_ram	3072	25864	22993.217
   u_replay.u_bank1.u_ram	3072	25864	22993.217
   u_replay.u_bank2.u_ram	3072	25864	22993.217
   u_replay.u_bank3.u_ram	3072	25864	22993.217
   u_replay.u_bank4.u_ram	3072	25864	22993.217
   u_replay.u_bank5.u_ram	3072	25864	22993.217
   u_replay.u_bank6.u_ram	3072	25864	22993.217
   u_replay.u_bank7.u_ram	3072	25864	22993.217
   u_stats.u_hist_a.u_ram	8192	25864	22993.217
   u_stats.u_hist_b.u_ram	8192	25864	22993.217
   u_replay.u_bank0.u_ram  accesses   3072 ( 11.9%)  expected 0.4896 mW  reported 0.4942 mW  difference +0.0046 mW  PASS
   u_replay.u_bank1.u_ram  accesses   3072 ( 11.9%)  expected 0.4894 mW  reported 0.4940 mW  difference +0.0046 mW  PASS
   u_replay.u_bank2.u_ram  accesses   3072 ( 11.9%)  expected 0.4891 mW  reported 0.4937 mW  difference +0.0046 mW  PASS
   u_replay.u_bank3.u_ram  accesses   3072 ( 11.9%)  expected 0.4894 mW  reported 0.4940 mW  difference +0.0046 mW  PASS
   u_replay.u_bank4.u_ram  accesses   3072 ( 11.9%)  expected 0.4896 mW  reported 0.4942 mW  difference +0.0046 mW  PASS
   u_replay.u_bank5.u_ram  accesses   3072 ( 11.9%)  expected 0.4894 mW  reported 0.4940 mW  difference +0.0046 mW  PASS
   u_replay.u_bank6.u_ram  accesses   3072 ( 11.9%)  expected 0.4912 mW  reported 0.4958 mW  difference +0.0046 mW  PASS
   u_replay.u_bank7.u_ram  accesses   3072 ( 11.9%)  expected 0.4927 mW  reported 0.4973 mW  difference +0.0046 mW  PASS
   u_stats.u_hist_a.u_ram  accesses   8192 ( 31.7%)  expected 1.0880 mW  reported 1.0927 mW  difference +0.0047 mW  PASS
   u_stats.u_hist_b.u_ram  accesses   8192 ( 31.7%)  expected 1.0881 mW  reported 1.0928 mW  difference +0.0047 mW  PASS
   macro_power_mw          expected 21.1427 mW  reported 21.1427 mW  difference +0.0000 mW  PASS
   PASS

Each SRAM draws 4.6 to 4.7 uW more than expected, the internal energy of its
other input pins, which the tolerance covers. ``make lp-power-fault`` moved
the clock pin of bank 0's SRAM from its gate's output to the gate's clock
input in a copy of the routed DEF, and ran the sign-off power check on it
(11 minutes on 4 cores). The block drew 41.62 mW, and the check failed on that
bank alone:

.. code-block:: text

   u_replay.u_bank0.u_ram  accesses   3072 ( 11.9%)  expected 0.4933 mW  reported 3.1644 mW  difference +2.6711 mW  FAIL
   power fault: the check fails on u_replay.u_bank0.u_ram alone, as it must

Own checks
----------

``make lp-own-checks`` passed on the database after one fault of its own
was fixed: the four-state simulation first took the ICG models of the
project's root, which lack the build's ``ICGx5``, and now takes the copy's.
The checks are the clock tree at SS and FF through the gates (run 027), the
routing layers, an SLVT share of 0.85%, the slice check, scan shift through
all 16 chains, the four-state simulation (288 results, no unknown value), the
bench at two and three channels, the floorplan check with the ten gates (2.81
to 44.46 um from their pins, each within 2.59 um of the nearest row site's
distance) and its failure on a copy with bank 0's gate moved 20 um (63.80
um), view read-back, the timing models against flat timing at SS and FF, the
equivalence proof of the routed netlist against the build's RTL, and the LEF
against 1.1's (outline 230.04 x 116.1 um, all 279 pins equal).
