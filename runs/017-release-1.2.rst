Release 1.2
===========

A fresh clone of commit ``2857988``, which holds the recorded figures of all
three configurations in ``runs/signoff.csv``, was built with an empty
``build/`` and a new, empty HOME by ``make release``. It rebuilt the 1.0
database, the ECO of release 1.1 on it and the 1.2 GHz grade, ran the
project's own checks on the three databases and the sign-off command on the
three configurations under their release bars. It took 94
minutes, with a CI run of the same commit beside it (20 minutes, exit 0).

The 1.0 netlist and DEFs and the ECO's netlist and DEF equal those of release
1.1, byte for byte, so the scripts and constraints that the grade shares
leave both earlier releases as they were. The grade's netlist and DEF equal
those of the working tree, so the figures of run 016 stand.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS alofi_tie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

No own check failed on any database. On the grade's database:

.. code-block:: text

   PASS slvt share             13.72 % of 49763 logic cells are SLVT (6827), limit 28 %
   scan-shift: PASS
   four-state: PASS
   PASS start outline          227.880 x 113.940 um core, fixed at RTL freeze at 227.880 x 113.940 um for 54 %; this netlist starts at 54.81 % on it
   views check PASS
   compare PASS at corner SS, every difference within 2.0 ps or listed
   compare PASS at corner FF, every difference within 2.0 ps or listed
   lef-footprint: PASS pins: all 279 equal in layer, shape and direction
   leakage standard cells 127.6 uW, SRAMs 1290.0 uW at corner TT
   leakage standard cells 998.0 uW, SRAMs 1290.0 uW at corner SS

The equivalence checker proved the routed netlists of the ECO and of the grade
equal to the revision 2 RTL in the same run. Its exit lines stand with the log
excerpts in the tools notes.

Figures
-------

==============================  ==============  ==============  ==============
Figure                          Release 1.0     Release 1.1     1.2 GHz grade
==============================  ==============  ==============  ==============
Period of ``clk``               889 ps          889 ps          833 ps
Setup WNS, func, SS             +26.2 ps        +26.3 ps        +48.1 ps
Hold, func, SS and FF           +27.3, +8.8 ps  +26.5, +8.8 ps  +27.4, +10.4 ps
Placed standard cells           48,884          48,922          49,763
SLVT share                      0.80%           0.80%           13.72%
Hold buffers                    484             484             813
Power at the workload, TT       64.6 mW         64.6 mW         68.4 mW
IR drop, worst rail             1.09%           1.09%           1.18%
==============================  ==============  ==============  ==============

What was not checked here: the grade's bench is that of revision 2, so the
bench at two and three channels ran on the ECO's copy only, and the DRC deck
ran on 58 of the die's 288 windows, as in the earlier releases.
