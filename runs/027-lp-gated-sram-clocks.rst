Low-power build: SRAM clock gates and the clock tree
====================================================

The low-power build (release 1.5) is revision 2 with a clock gate
(``ICGx5_ASAP7_75t_L``) in front of each SRAM's clock pin, laid out anew at
889 ps on the 1.0 floorplan and pins by ``make lp`` in ``build/lp``. Its
synthesis has 41,880 cells, 240 fewer than that of revision 2 alone, and
ends at -12.3 ps on its own estimate (revision 2: +39.6 ps with the 1.0
operator choices, which this build does not read). Four layouts decided the
clock tree. Each was judged with the clock-tree check at SS; slacks are the
flow's after routing, in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Layout
     - SRAM pins, SS
     - Registers, SS
     - Skew, SS
     - Setup, hold
   * - A: gates as the tree builder left them, lifted two levels
     - not measured
     - not measured
     - not measured
     - -0.4, n/a
   * - B: the same, lifted one level
     - 197 to 224 ps
     - 227 to 270 ps
     - 73.1 ps
     - +19.2, +8.2
   * - C: buffers beside the gates taken out, lifted one level
     - 173 to 217 ps
     - 227 to 267 ps
     - 94.7 ps (fail)
     - +26.3, +11.1
   * - D: buffers taken out, each gate fed from the net above the leaf
       buffers
     - 198 to 228 ps
     - 223 to 252 ps
     - 54.2 ps
     - +21.1, +10.8

In layout A the tree builder had hung every gate's ``CLK`` pin on a leaf net
like a register, and given the net behind each gate a ``BUFx12`` of its own,
so a bank pin saw its gate and a buffer. Four gates of isolated banks and the
histogram pair also got a leaf buffer of their own. A lift of two levels put
most gates on the root net, and the flow ended 0.4 ps short; the layout was
not judged further. Layout B kept the extra buffers and passed the
clock-tree check, but each pin had a buffer behind its gate, which the plan
does not allow (row L1 of the design review). Layout C took out the 14 extra
buffers (10 behind the gates, 4 leaf buffers of single gates) and lifted each
gate one level, which moved the histogram gates, already freed of their own
leaf buffers, a level above the leaf buffers: their pins came 40 ps early and
the skew reached 94.7 ps. Layout D, the build's, takes the same buffers out
and lifts a gate only while its ``CLK`` net drives registers, so each gate
joins the tree where the leaf buffers are fed (``flow/cts.tcl``, ``make lp``
at ``e1dabc4``).

Gates and arrivals
------------------

The gates stand at the row sites nearest to their pins outside the halo,
fixed before legalization:

.. code-block:: text

   sram gate u_replay.u_bank0.u_clock_gate at 17.172 45.090, 43.84 um from the clock pin of u_replay.u_bank0.u_ram
   sram gate u_replay.u_bank2.u_clock_gate at 88.074 1.350, 27.52 um from the clock pin of u_replay.u_bank2.u_ram
   sram gate u_replay.u_bank3.u_clock_gate at 88.074 1.080, 19.61 um from the clock pin of u_replay.u_bank3.u_ram
   sram gate u_stats.u_hist_a.u_clock_gate at 194.400 1.350, 2.85 um from the clock pin of u_stats.u_hist_a.u_ram
   sram gates placed: 10

Late arrival of each SRAM clock pin at SS, on the routed layouts with
extracted wires (clock-tree check):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pin
     - 1.1 (ps)
     - Low-power build (ps)
     - Change (ps)
   * - ``u_replay.u_bank0.u_ram/clk``
     - 218.2
     - 226.9
     - +8.7
   * - ``u_replay.u_bank1.u_ram/clk``
     - 218.8
     - 224.8
     - +6.0
   * - ``u_replay.u_bank2.u_ram/clk``
     - 189.8
     - 218.8
     - +29.0
   * - ``u_replay.u_bank3.u_ram/clk``
     - 187.7
     - 204.9
     - +17.2
   * - ``u_replay.u_bank4.u_ram/clk``
     - 203.9
     - 228.1
     - +24.2
   * - ``u_replay.u_bank5.u_ram/clk``
     - 204.8
     - 223.0
     - +18.2
   * - ``u_replay.u_bank6.u_ram/clk``
     - 197.9
     - 214.5
     - +16.6
   * - ``u_replay.u_bank7.u_ram/clk``
     - 196.4
     - 197.6
     - +1.2
   * - ``u_stats.u_hist_a.u_ram/clk``
     - 206.8
     - 206.7
     - -0.1
   * - ``u_stats.u_hist_b.u_ram/clk``
     - 207.4
     - 207.8
     - +0.4
   * - Registers (late, first to last)
     - 226.5 to 256.8
     - 223.0 to 251.8
     -

At FF the SRAM pins arrive at 114.9 to 136.7 ps and the registers at 129.7 to
146.9 ps. Insertion delay is 251.8 ps at SS and 146.9 ps at FF, skew 54.2 ps
and 32.1 ps (1.1: 256.8 and 148.8 ps, 69.1 and 40.1 ps).

The early window of 1.1 is held for six pins. Banks 0, 1, 4 and 5, whose
gates hang on one net beside leaf buffers of the register tree, arrive at the
start of the register spread, and banks 2 and 3 lead it by less than in 1.1.
That costs hold buffers at the SRAM inputs (layout reports):

.. code-block:: text

   class                     1.1      low-power build   1.2 GHz grade
   SRAM input pin            109      221               218
   scan link                  16       19                20
   input port to register     76        0                13
   register to register      287      524               557
   total                     484      766               813

The build's count at the SRAM inputs equals the grade's, whose SRAM pins are
balanced into the register spread, so the partial window saved nothing there.
Its register-to-register count is close to the grade's, which is also laid
out anew, and 1.1 keeps the 1.0 database's repair. Lifting the four late
gates one more level would move them about 35 ps earlier and keep the skew
near 62 ps by the table above; it was not tried in this release.

Enables
-------

Gating slack of the ten gates on the flow's extracted wires under the
``func`` constraints (``make lp-gate-slack``):

.. code-block:: text

   gate u_replay.u_bank0.u_clock_gate    corner slow setup   502.3 ps hold   262.7 ps
   gate u_replay.u_bank1.u_clock_gate    corner slow setup   591.1 ps hold   192.4 ps
   gate u_replay.u_bank2.u_clock_gate    corner slow setup   517.0 ps hold   242.5 ps
   gate u_replay.u_bank3.u_clock_gate    corner slow setup   542.6 ps hold   213.4 ps
   gate u_replay.u_bank4.u_clock_gate    corner slow setup   613.0 ps hold   177.0 ps
   gate u_replay.u_bank5.u_clock_gate    corner slow setup   593.6 ps hold   193.7 ps
   gate u_replay.u_bank6.u_clock_gate    corner slow setup   583.7 ps hold   190.8 ps
   gate u_replay.u_bank7.u_clock_gate    corner slow setup   533.1 ps hold   225.3 ps
   gate u_stats.u_hist_a.u_clock_gate    corner slow setup   128.0 ps hold   250.8 ps
   gate u_stats.u_hist_b.u_clock_gate    corner slow setup   117.2 ps hold   272.9 ps
   gate u_replay.u_bank0.u_clock_gate    corner fast setup   676.7 ps hold   139.0 ps
   gate u_replay.u_bank1.u_clock_gate    corner fast setup   717.9 ps hold   100.6 ps
   gate u_replay.u_bank2.u_clock_gate    corner fast setup   679.2 ps hold   130.2 ps
   gate u_replay.u_bank3.u_clock_gate    corner fast setup   688.9 ps hold   114.3 ps
   gate u_replay.u_bank4.u_clock_gate    corner fast setup   729.3 ps hold    91.9 ps
   gate u_replay.u_bank5.u_clock_gate    corner fast setup   719.0 ps hold   101.4 ps
   gate u_replay.u_bank6.u_clock_gate    corner fast setup   709.9 ps hold   103.3 ps
   gate u_replay.u_bank7.u_clock_gate    corner fast setup   685.9 ps hold   120.0 ps
   gate u_stats.u_hist_a.u_clock_gate    corner fast setup   472.8 ps hold   122.5 ps
   gate u_stats.u_hist_b.u_clock_gate    corner fast setup   467.4 ps hold   135.4 ps

The banks' enables come from ``enable_q`` and keep over 500 ps of setup at SS.
The histogram enables pass the read selection of the update pipeline and
keep 117 ps. Hold is at least 91.9 ps at FF.

Layout
------

The sign-off command on layout D (all checks but the record) passed with
setup +31.8 ps at SS and hold +10.1 ps, global routing ended 105 tracks over
adjusted capacity, and the placed design area is 15,642 um². The figures of
record are run 028's, on the same database.
