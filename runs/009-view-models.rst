Hand-off views checked against flat timing
==========================================

This run writes the hand-off views of the run-008 database (flow commit
``3da8c4c``) again, with the view scripts of this change on top of commit
``949257f``, and checks them. Nothing in the layout was rebuilt, and every
figure below comes from the run-008 database.

Views
-----

The SS and FF models are written from ``constraints/view.sdc``, which reads
the mode's constraints with ``set_driving_cell`` and ``set_load`` left out and
gives every input a slew of 20 ps. Each corner and mode has a session of its
own. The port budgets count from the clock arrival at a reference register,
which a chip cannot see, so the SDC of ``func`` and of ``shift`` is written for
each corner with every delay resolved against the clock port. At SS the
``rec_tdata`` budgets of 400 and 0 ps become input delays of 656.29 and
220.80 ps. The LEF abstract covers M1 to M8 over the whole outline and is open
only within one track pitch of each signal pin. ``make views`` also copies the
slice script, its register list and the routed slot record, and lists every
file with its commit and sha256 in ``MANIFEST.tsv``.

With the layout tool the driving cell does not reach the models. A model
written from ``constraints/func.sdc`` as it stands is byte for byte the one
written from the view constraints, and the run-008 models agree with the new
ones to 0.02 ps wherever their tables share index points. The models' setup
and hold arcs hold the 5% OCV derates (written without derates they move by
6 to 43 ps), while their clock-to-output and clock-tree arcs are nominal. A
chip therefore derates the model like any other cell, and the boundary SDC
carries the derates for that.

Comparison with flat timing
---------------------------

``scripts/compare_views.tcl`` (OpenSTA's ``sta``, ``make views-compare``)
times the boundary twice at each corner under the ``func`` SDC of that corner
and a 5 fF load on every output, once with the model as the only cell of a
chip and once with the netlist and SPEF as the top design. Setup and hold
count from the clock pin, as the model's check arcs do. Clock-to-output is the
arrival at the port. The table gives the worst difference, model less flat,
of each group. The 15 reserved bits ``rec_tdata[63:49]`` have no timed path.

======================  ===================  =======================  =======================
Group                   Figure               SS (ps)                  FF (ps)
======================  ===================  =======================  =======================
Record inputs           setup                -0.03 rec_tdata[30]      +0.02 rec_tvalid
Record inputs           hold                 +0.03 rec_tdata[27]      +0.01 rec_tdata[44]
``rec_tready``          clock-to-output max  +0.07                    +0.16
``rec_tready``          clock-to-output min  -0.23                    -0.08
Result outputs          clock-to-output max  +0.09 res_tdata[53]      +0.20 res_tdata[57]
Result outputs          clock-to-output min  -0.54 res_tvalid         -0.15 res_tvalid
``res_tready``          setup                -0.01                    +0.12
``res_tready``          hold                 -0.01                    0.00
Ring inputs             setup                +10.49 ring_in_valid     +6.31 ring_in_addr[5]
Ring inputs             hold                 +6.39 ring_in_data[12]   +3.22 ring_in_data[12]
Ring outputs            clock-to-output max  +0.05 ring_out_data[16]  +0.18 ring_out_data[30]
Ring outputs            clock-to-output min  -0.08 ring_out_data[8]   -0.11 ring_out_data[13]
``clk``                 latency min / max    +10.54 / -12.89          +6.44 / -7.63
``ring_clk``            latency min / max    +5.34 / -6.48            +3.15 / -3.87
======================  ===================  =======================  =======================

Two causes account for every difference over 2 ps. The clock latencies differ
because the timer reports the model's clock-tree arcs without derates, while
the flat latencies carry them. Scaled by 0.95 and 1.05, the model's latencies
meet the flat ones within 0.05 ps at both corners, and the script checks that
figure instead. The ring inputs differ because their paths pass gates with two
inputs on one net, such as A2 and A3 of ``u_ring_node._1304_`` (OA332x1). The
layout tool's timer, which writes the models, switches such inputs together
and takes 76.32 ps for that gate, where ``sta`` takes them one by one and
66.33 ps. With that behaviour turned off for a trial, models of both corners
met the flat figures within 0.6 ps at every port. The script lists this cause
for setup and hold at the ring inputs, and only where the model is the more
pessimistic side, as it is in each of the 22 figures at SS and 18 at FF.

The flat side has no chip around it for a reason. With the netlist one level
down and ``read_spef -path``, ``sta`` loses the RC of the block's port nets,
whose drivers lie outside the SPEF, and reads every figure 4 to 5 ps fast
(``clk`` latency 196.09 ps at SS against 200.11 ps). A chip that times the
block flat will see the same loss.

The resolved SDC is pessimistic against sign-off at the outputs, because it
loses the clock reconvergence credit between the launching register and the
reference register. Timed flat in the layout tool at SS, output slacks read
16.07 ps lower at ``rec_tready``, 4.68 ps at the result outputs and 4.63 ps at
the ring outputs, and input slacks are the same.

Read-back
---------

``make views-check`` (``scripts/check_views.tcl``, ``openroad``) read in one
session the kit's technology LEF, its three cell LEFs and the SRAM LEF, the
block's LEF abstract, both models, the kit's SS libraries, the netlist with
its SPEF and then the four SDC files, and passed all 14 checks. It warned 30
times that a timing group starts at an output port, in the kit's SIMPLE
libraries, and 15 times that a fill, decap or tap master has no Liberty cell,
because the netlist holds the fill and tap cells. The SPEF leaves 335 drivers
without parasitics, and every one of them drives no load (unused carry
outputs and SRAM read bits). Nothing that the views hold gave a warning. In
the comparison the model side warns that ``current_design`` names a cell below
the top and that library ``fakeram_256x64`` is missing for the two SRAM derate
lines, which is expected, because the model carries the SRAM arcs. The layout
tool warned in both model sessions that the models leave out path exceptions
with ``-through`` or ``-to``, which here are the bounds on the clock crossings.
No port figure showed an effect of them.

.. code-block:: text

   PASS obstructions           M1 to M8 covered but within one track pitch of a pin, 0.00 um2 open elsewhere
   PASS pin access             no obstruction on the 277 signal pins
   PASS supply pins            VDD 21 and VSS 21 straps on M9, 0.8 um wide at a 10.8 um pitch
   compare PASS at corner SS, every difference within 2.0 ps or listed
   compare PASS at corner FF, every difference within 2.0 ps or listed

Both checks were seen to fail. The comparison failed (exit 1) on a copy of the
SS model with the delay tables of ``res_tvalid`` raised by 3 ps, and passed on
the run-008 SS model as on the new one. The read-back failed on the folder
with the run-008 LEF abstract, and again with the run-008 SDC in place of the
``func`` SS file.

.. code-block:: text

   FAIL res_tvalid clock-to-output max differs by 3.20 ps with no listed cause on the pessimistic side
   FAIL obstructions           10128: M1 to M8 covered but within one track pitch of a pin, 82361.22 um2 open elsewhere
   FAIL pin access             262: no obstruction on the 277 signal pins
   FAIL func SS SDC            2: 2 clocks, 273 port delays, scan_en at 0, ports only

==========================================  ==========================  ==========================
Figure                                      Run-008 views               This run
==========================================  ==========================  ==========================
Port environment of the models              sign-off driver and load    none, 20 ps input slew
Open area on M1 to M8 away from pins        82,361 um2                  0
Signal pins under an obstruction            262 of 277                  0
SDC files                                   ``func``, one corner        ``func`` and ``shift`` at
                                                                        SS and FF
Port delays on an inner reference pin       546                         0
Manifest                                    none                        14 files
==========================================  ==========================  ==========================

Commands
--------

.. code-block:: text

   make -o <copy>/final.odb -o <copy>/final.gds views views-check views-compare PNR_DIR=<copy>
   COMPARE_CORNER=slow COMPARE_MODEL=<SS model with res_tvalid + 3 ps> VIEW_DIR=<views> \
     COMPARE_DIR=<work> sta -no_splash -exit scripts/compare_views.tcl
   VIEW_DIR=<views with the run-008 LEF> openroad -exit -no_splash scripts/check_views.tcl

``<copy>`` is a copy of the run-008 layout folder, and the ``-o`` options keep
make from rebuilding its database and GDS.

Open and unchecked
------------------

- The GDS is copied and listed but not read back.
- ``shift`` has no timing model, only its SDC.
- The views come from the run-008 database, and the release run will write
  them again from its own.
