Release 1.5 attempt, and the fault it found
===========================================

``make release`` ran on a fresh clone of ``bd2aa8c`` with an empty build
folder and an empty HOME. It built all six databases from the committed
files, printed the layout reports, ran the project's own checks on each and
then the whole sign-off command under its release bars, two configurations at
a time on 7 cores each. It took 195 minutes and ended with exit 2, from the sign-off of 1.1 alone.

.. code-block:: text

   SIGNOFF PASS alofi_tie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL alofi_tie_eco (not signed off): 26 passed; failed: frozen, clocks, goals, record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_2ch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_2ch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sram power: PASS on the release power run of the low-power build

Every database came out byte for byte as before: the synthesized and routed
netlists and DEFs of 1.0, 1.1 and 1.2 equal run 018's digests, the
derivative's run 024's, revision 3's run 026's, and the low-power build's
those of run 028 (synthesis ``f505ffdaa594...``, final DEF
``77ba69cb6be8...``, final netlist ``43b125a426a2...``). Every own check
passed on the six databases, among them the floorplan check's failures on
revision 3 with one more spare cluster taken and on the low-power build with
bank 0's gate moved 20 um, as they must.

The fault
---------

The sign-off of 1.1 then failed on frozen, clocks, goals and record: 8,740
cells added against at most 72, a synthesized netlist of 43,160 cells against
42,120, and a port-register skew of 51.7 ps. It judged a database that was no
longer 1.1's. The low-power build's own checks ran its LEF comparison inside
the loop that passes the build's variables (``PNR_DIR``, ``SYNTH_DIR``,
``RTL_FILES``) on make's command line. That comparison makes the views of
1.1 first, and the command line reached the targets of 1.1 as well, so make
saw new inputs for the ECO of 1.1, synthesized revision 2 from the build's
RTL and ran the ECO again on the build's database, over ``build/eco``. The
own checks of 1.1 had run before that, on the right database. The same had
happened once in the working tree while run 028 was made, where ``make eco``
restored the run 018 digests.

The fix (``901161e``) runs the LEF comparison after the loop without the
build's variables, as the 1.2 GHz grade's own checks do. In the working tree
the fixed target left the 1.1 digests as they were. A fresh clone of
``901161e`` with an empty HOME built 1.0 and 1.1 and ran the sign-off command
on 1.1 under its release bars beside the release run:

.. code-block:: text

   SIGNOFF PASS alofi_tie_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its synthesized netlist and final DEF and netlist equal run 018's digests
(final DEF ``3dd75f443580...``). The run took 45 minutes.

A whole ``make release`` of the fixed commit was not run, since it takes
about three hours and would not end in the time left. Release 1.5 is
therefore not made: the clean run that it needs, one checkout giving SIGNOFF
PASS for all six configurations, is the next step; run 030 is that run.
