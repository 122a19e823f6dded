Clean-checkout sign-off with the closure flow
=============================================

A fresh clone of commit ``a214d68`` (closure flow of runs 009 and 010, the
bench cases of the open review rows, the RTL assertions and the views) was
built with an empty ``build/`` and a new, empty HOME by ``make signoff
SIGNOFF_FLAGS=--record``. It took 28 minutes. Synthesis gave the netlist of
the freeze again, byte for byte, and the layout gave the database of run 010.
The sign-off command renewed ``runs/signoff.csv`` from this run, so its own
record check had nothing to compare here.

.. code-block:: text

   hold buffer classes: 484 buffers counted
   congestion: 110 edges over adjusted capacity by 156 tracks, 110 within 2.0 um of a slice lane (23 lanes)
   clock tree check PASS at corner slow
   clock tree check PASS at corner fast
   layer check PASS
   PASS slvt share             0.80 % of 48884 logic cells are SLVT (389), limit 28 %
   slice check PASS
   scan-shift: PASS
   channel bench: NUM_CHANNELS = 2 passed
   channel bench: NUM_CHANNELS = 3 passed
   floorplan check PASS
   views check PASS
   compare PASS at corner SS, every difference within 2.0 ps or listed
   compare PASS at corner FF, every difference within 2.0 ps or listed
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS alofi_tie: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four-state simulation passed too. The die-area goal of the limits was
judged with the other two goals (26,707.6 um² against 26,707 to 26,708).

==============================  ====================  ====================
Figure                          Run 008               This run
==============================  ====================  ====================
Setup WNS, func, SS             +34.7 ps              +26.2 ps
Hold WNS, func, FF / SS         +9.0 / +27.4 ps       +8.8 / +27.3 ps
Hold cells                      2,613                 484
Placed cells                    51,189                48,884
Cell area                       8,688 um²             8,548 um²
Power (workload, TT)            64.8 mW               64.6 mW
IR drop VDD / VSS               1.26% / 0.64%         1.09% / 0.64%
Wire length                     444,116 um            445,361 um
Coverage, lines / branches      100% / 99.3%          100% / 99.3%
Mutants, all / control          29 of 30, 19 of 20    29 of 30, 19 of 20
==============================  ====================  ====================

The sign-off notes are those of run 008: paths through the SRAMs and the
power rest on typical-only SRAM views, the drop is fed over the 21 M9 pin
shapes of each rail, the DRC deck ran on 58 of 288 windows, and 860 of 35,286
compare points of the rtl check rest on random simulation.
