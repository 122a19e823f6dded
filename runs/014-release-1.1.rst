Release 1.1
===========

A fresh clone of commit ``d9d3704``, which holds the recorded figures of both
configurations in ``runs/signoff.csv``, was built with an empty ``build/`` and
a new, empty HOME by ``make release``. It rebuilt the 1.0 database, built the
revision 2 copy, its synthesis and the ECO on the routed 1.0 database, ran
the project's own checks on both databases and the sign-off command on both
configurations under their release bars. It took 45 minutes, with a CI run of
the same commit beside it (16 minutes, exit 0). The 1.0 DEF and the ECO DEF
equal those of the working tree, byte for byte, so the figures of runs 012
and 013 stand.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 149 s
   PASS  slack        36 of 36 items passed, 156 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alofi_tie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  slack        36 of 36 items passed, 148 s
   PASS  frozen       7 of 7 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 438 s
   PASS  goals        5 of 5 items passed, 0 s
           note: cells_moved = 0, with no bound
           note: cells_resized = 0, with no bound
           note: nets_rerouted = 82, with no bound
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alofi_tie_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks of both runs passed too. The ECO's configuration counts one
check more, because its frozen check has something to judge.

Own checks
----------

No own check failed on either database. On the ECO database:

.. code-block:: text

   PASS slvt share             0.80 % of 48922 logic cells are SLVT (389), limit 28 %
   PASS scan chains            16 chains, 11477 flops, clk chains 731 to 737 (0.8 %), ring_clk chain 499
   scan-shift: chain 5, 737 flops, 0 of 128 bits wrong
   channel bench: NUM_CHANNELS = 2 passed
   channel bench: NUM_CHANNELS = 3 passed
   floorplan check PASS
   views check PASS
   compare PASS at corner SS, every difference within 2.0 ps or listed
   compare PASS at corner FF, every difference within 2.0 ps or listed

The equivalence checker proved the routed ECO netlist equal to the revision 2
RTL in the same run. Its exit line stands with the log excerpts in the tools
notes.

The views of release 1.1 (``build/eco/pnr/views/``, 14 files) carry commit
``d9d3704`` in their manifest.

Figures
-------

==============================  ==============  ==============
Figure                          Release 1.0     Release 1.1
==============================  ==============  ==============
Setup WNS, func, SS             +26.2 ps        +26.3 ps
Hold, func, SS and FF           +27.3, +8.8 ps  +26.5, +8.8 ps
Placed standard cells           48,884          48,922
Flops                           11,472          11,477
Power at the workload, TT       64.6 mW         64.6 mW
Cells added, removed, moved     n/a             38, 0, 0
==============================  ==============  ==============

What was not run: the DRC deck covered 58 of the die's 288 windows in each
run, as the sign-off command draws them.
