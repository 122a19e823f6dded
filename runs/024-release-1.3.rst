Release 1.3
===========

``make release`` ran on a fresh clone of ``777f849`` with an empty build
folder and an empty HOME. It built every database from the committed files
(1.0, the ECO of release 1.1, the 1.2 GHz grade and the two-channel
derivative with its spare cells), printed the layout reports, ran the
project's own checks on all four databases and then the whole sign-off
command under its release bars on the four configurations, two at a time on
7 cores each. It took 108 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS alofi_tie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_2ch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed for all four against ``runs/signoff.csv``, the
derivative's rows being those of run 023, and the goals check held its die
area (17,656.38 um²) to the outline goal.

=============================  ==============  ==============  ==============
Figure                         1.125 GHz       1.2 GHz grade   Derivative
                               (release 1.1)
=============================  ==============  ==============  ==============
Setup slack at SS              +26.3 ps        +48.1 ps        +39.8 ps
Hold slack at SS and FF        +26.5, +8.8 ps  +27.4, +10.4    +29.9, +11.1
Port-register skew             18.4 ps         13.9 ps         14.3 ps
Static IR drop, worse rail     1.09%           1.18%           1.54%
Power at the workload, TT      64.6 mW         68.4 mW         45.8 mW
Placed cells                   48,922          49,763          42,623
Synthesized cells              42,120          44,956          36,394
=============================  ==============  ==============  ==============

Every own check passed on the four databases: clock tree at SS and FF (the
derivative's 28 ``clk`` spare gates and flops among the sinks), layers, SLVT
share, slice check, scan shift through all 16 chains (the derivative's 30
spare flops on their chains), four-state simulation, the bench at two and
three channels (four-channel parts), floorplan and scan checks (the
derivative's 30 spare clusters, 18.56 um from the farthest row site), view
read-back and the comparison of the timing models with flat timing, the
equivalence proofs of the routed ECO, grade and derivative netlists, and the
grade's LEF against that of 1.0.

The derivative's hand-off views hold the spare cells: its netlist names the
30 clusters' 450 cells, and its GDS places 30 ``TIEHIx1`` cells, which only
the spare clusters use. The views check read back the netlist, LEF, models
and SDCs.

Byte identity
-------------

The netlists and DEFs of 1.0, 1.1 and 1.2 equal the SHA-256 digests of run
018. The derivative's equal those of run 023, and stand here for later
comparison:

.. code-block:: text

   2a3d90de58e1a94fd4c7bfc8e76650ca51a293c42d22cd224c31c4bd70b07f38  build/2ch/synth/alofi_tie_2ch.v
   0ffa3edecfd66670c13f809dfd115196c85da8395a2c47337a7c7e0efbbd656a  build/2ch/pnr/final.def
   a6f5cf55709a64e3a1c5f44361bac59d870c0dd6baf5ffb3db1e30a6f8a48621  build/2ch/pnr/final.v

The layout reports gave 484, 813 and 642 hold buffers, 156, 168 and 104
tracks of global-route overflow, and 75.5, 127.6 and 62.6 uW of standard-cell
leakage at TT for 1.0, the grade and the derivative.

After this run
--------------

CI failed once on ``777f849``, beside this run, because two of its steps
checked the digest of the revision 2 copy at the same time and shared one
temporary file. One saw a change that was not there and rebuilt the copy
under the other. Each make now writes its digests to a file of its own
(``ca6013d``). On a fresh clone of ``ca6013d`` with an empty HOME, CI passed
in 20 minutes 35 seconds, beside this run. That change also changed the
synthesis stamp, and the four syntheses at ``ca6013d`` gave the same netlists
as this run, so every later stage was taken as it stood.
