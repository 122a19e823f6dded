Release 1.0
===========

A fresh clone of commit ``582d5d2``, which holds the figures of run 011 in
``runs/signoff.csv``, was built with an empty ``build/`` and a new, empty HOME
by ``make release``. That is ``make signoff`` with the sign-off command's
release bars (``--release``), under which nothing may be open. It took 29
minutes. The netlist and the routed database equal those of run 011, byte for
byte, so every figure of run 011 stands, and the record check now compared
them with ``runs/signoff.csv``.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 25 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  crossings    5 of 5 items passed, 98 s
   PASS  lvs          7 of 7 items passed, 179 s
   PASS  constrained  19 of 19 items passed, 525 s
   PASS  clocks       16 of 16 items passed, 525 s
   PASS  exceptions   3 of 3 items passed, 525 s
   PASS  sdc          21 of 21 items passed, 526 s
   PASS  bench        16 of 16 items passed, 564 s
   PASS  coverage     3 of 3 items passed, 678 s
   PASS  routing      6 of 6 items passed, 690 s
   PASS  drc          3 of 3 items passed, 728 s
   PASS  gatesim      24 of 24 items passed, 732 s
   PASS  power        4 of 4 items passed, 805 s
   PASS  mutants      2 of 2 items passed, 873 s
   PASS  ir           2 of 2 items passed, 873 s
   PASS  rtl          7 of 7 items passed, 1163 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alofi_tie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines of the equiv, slack, parasitics, macros, electrical and corners
checks, which also passed, are left out above. The checks not applicable had
nothing to judge, as they print: the configuration freezes nothing (no ECO),
the kit has no antenna rules, no committed view is listed under
``[[rebuilt]]``, no macro is a hardened block of its own, and no project
fault is listed.

Own checks
----------

.. code-block:: text

   hold buffer classes: 484 buffers counted
   congestion: 110 edges over adjusted capacity by 156 tracks, 110 within 2.0 um of a slice lane (23 lanes)
   clock tree check PASS at corner slow
   clock tree check PASS at corner fast
   layer check PASS
   PASS slvt share             0.80 % of 48884 logic cells are SLVT (389), limit 28 %
   slice check PASS
   scan-shift: PASS
   four-state: PASS
   channel bench: NUM_CHANNELS = 2 passed
   channel bench: NUM_CHANNELS = 3 passed
   floorplan check PASS
   views check PASS
   compare PASS at corner SS, every difference within 2.0 ps or listed
   compare PASS at corner FF, every difference within 2.0 ps or listed

The views of this run (``build/pnr/views/``, 14 files) carry commit
``582d5d2`` in their manifest. The layout picture ``doc/layout.png`` was
drawn from this run's database with ``make layout-picture``.

Figures
-------

==============================  ==========================
Figure                          Release 1.0
==============================  ==========================
Setup WNS, func, SS             +26.2 ps
Hold WNS, func, FF / SS         +8.8 / +27.3 ps
clk insertion SS / FF           256.7 / 148.7 ps
clk skew SS / FF, all sinks     69.0 / 40.1 ps
clk skew SS / FF, registers     30.3 / 18.8 ps
Port-register skew, clk, SS     18.5 ps of 44.5 ps
Placed cells                    48,884
Hold cells                      484
Power (workload, TT)            64.6 mW, 46.6 mW in SRAMs
IR drop VDD / VSS               1.09% / 0.64%
Die area                        26,707.6 um²
Coverage, lines / branches      100% / 99.3%
Mutants, all / control          29 of 30, 19 of 20
Throughput                      250 edges per 1,000 cycles
==============================  ==========================

Not judged by this run
----------------------

The bench at two and three channels ran as an own check and is outside the
sign-off command's coverage and mutants. The DRC deck ran on 58 of the die's
288 windows. Paths through the SRAMs, the power and the IR drop rest on the
typical-only SRAM views. The IR drop is fed over the M9 pin shapes, not over
bumps.
