Revision 3 of the derivative, a metal-only change
=================================================

Revision 3 adds the rising-edge mode (CTRL[5] RISE, ID 0x71E00302) to the
released 1.3 database of the derivative, in the metal layers alone. The change
was made by ``make 2ch-eco`` (``flow/metal_eco.tcl``) on the 1.3 database as
rebuilt by make, whose netlist and DEF equal run 024's digests. It was judged
by the sign-off command under ``signoff/alofi_tie_2ch_eco.toml``, in groups
while the bench was written and then whole with ``--record`` (section
Sign-off). Timing slacks below are in ps. ``runs/2ch-eco-layout.png`` shows the taken spare cells in green and
the rewired nets in yellow.

Spare cells taken
-----------------

The script finds each net that the change joins by a query on the 1.3
database and takes each spare from the cluster nearest the logic that it
joins:

.. code-block:: text

   eco spare rise: spare_19_flop, cluster 19, 12.61 um from its logic
   eco spare rise_snap: spare_17_flop, cluster 17, 16.30 um from its logic
   eco spare ctrl_read: spare_19_oai22_0, cluster 19, 8.16 um from its logic
   eco spare id_read: spare_19_nand2_0, cluster 19, 10.44 um from its logic
   eco spare rise_copy: spare_01_flop, cluster 01, 4.02 um from its logic
   eco spare keep_n: spare_01_aoi22_0, cluster 01, 3.24 um from its logic
   eco spare drain1: spare_04_oai22_0, cluster 04, 18.65 um from its logic
   eco spare close1: spare_04_nor2_0, cluster 04, 20.82 um from its logic
   eco rewire: 18 pins of start cells moved to new nets
   eco route: 47 nets changed and routed again
   eco base layers: 0 cells added, 0 removed, 0 moved or resized

21 of the 450 spare cells were taken: 3 flops with their 3 clock gates (both
``ring_clk`` flops, and the ``clk`` flop of cluster 01 beside the intake) and
15 gates (6 ``INVx1``, 2 ``NAND2x1``, 3 ``NOR2x1``, 1 ``AOI22x1``, 3
``OAI22x1``) in clusters 00, 01, 04, 17 and 19. The list of each cell, pin and
net is ``flow/alofi_tie_2ch_eco_spares.tsv``. 18 pins of existing cells moved
to new nets: the 4 loads of the intake's "not valid" net, the last inverter of
the bit 5 and bit 8 read muxes, and 12 loads of the drain. The 47 changed
nets (the 15 new outputs, the nets that gained or lost a pin, and the tie nets
of the taken cells) were routed again, and the router ended with no
violation and no antenna fault.

The drain cannot be split at one net. Synthesis merged it with the record's
last flag in one AND gate that feeds the banks of both channels. The script
follows the drain's repeater tree and sorts every load by the replay
registers that it reaches:

.. code-block:: text

   eco drain: u_replay._1987_/D on net601 -> drain 1
   eco drain: u_replay._1974_/B3 on net601 -> drain 0
   eco drain: u_replay._2015_/A2 on net1847 -> intake 0
   eco drain: u_replay._1964_/B2 on net1847 -> intake 0
   eco drain: shared gate u_replay._1457_ (AND2x2_ASAP7_75t_L) on net1847
   eco drain: u_ingress._416_/B on net1847 keeps the shared drain (other)
   eco drain: u_replay._1978_/A on net1847 -> intake 1
   eco drain: u_replay._2018_/A2 on _3586_ -> drain 0

The intake's ready register and the drain counter keep the shared drain. The
shared gate takes channel 0's drain, and its 5 loads of channel 1 moved to a
copy built from an inverter and a NOR gate in cluster 04.

Three faults of the first builds were found and fixed. The loads of the "not
valid" net were taken over after the keep gate had joined that net, so the
keep gate drove its own input (a loop, cut by the timer with a warning). The
takeover now leaves the change's own pins alone. The tie nets are
do-not-touch, so the first rewiring stopped (ODB-0372), and the script now
clears the mark on the nets and cells that it rewires. In the first choice the
keep term took a ``NOR2x1`` of cluster 04, 18.9 um away, because cluster 01's
two were taken by the edge and last-record terms. The keep term lies on the
intake's ready path, so it now takes cluster 01's ``AOI22x1`` as a NOR gate.

Timing of the touched paths
---------------------------

Slack from the script's own timing of the extracted layout, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - Setup at SS, before
     - Setup at SS, after
     - Hold at FF, before
     - Hold at FF, after
   * - Intake keep and ready, into replay
     - 195.3
     - 132.4
     - 71.5
     - 73.9
   * - Drain into the banks (channel 0, channel 1 after)
     - 238.1
     - 197.6, 177.0
     - 156.5
     - 74.5, 85.5
   * - RISE into the intake
     - n/a
     - 210.7
     - n/a
     - 73.9
   * - Ring read mux, bit 5
     - 5,238.9
     - 5,196.3
     - 32.1
     - 34.2
   * - Ring read mux, bit 8
     - 5,229.9
     - 5,198.9
     - 18.3
     - 18.5
   * - Crossing leg, snapshot bit to the ``clk`` copy (limit one ``clk``
       period)
     - n/a
     - 628.4
     - n/a
     - false path
   * - Load enable of the ``clk`` copy's clock gate
     - n/a
     - 506.1
     - n/a
     - 107.8

The crossing leg runs about 140 um from the ring node to the intake, from a
spare ``INVx1`` in cluster 17, and needs no spare buffer. The worst paths of
the block are not among the touched ones. The script's own timing gives
+30.3 ps of setup and +11.4 ps of hold at FF after the change, and sign-off
gives the worst slacks of run 023 (section Sign-off).

Sign-off
--------

The whole sign-off command with ``--record`` on the changed database, at
commit ``c2abaf7`` with the bench of that commit:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 140 s
   PASS  crossings    6 of 6 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 1201 s
   PASS  rtl          7 of 7 items passed, 2059 s
   PASS  slack        36 of 36 items passed, 185 s
   PASS  bench        16 of 16 items passed, 1557 s
   PASS  coverage     3 of 3 items passed, 1305 s
   PASS  mutants      2 of 2 items passed, 2140 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS alofi_tie_2ch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures are 0 cells added, removed, resized and moved,
and 49 nets routed again, against the 47 of the change list. A comparison of
the two DEF files' nets finds the same 49. The two beyond the estimate,
``u_clock_model._01496_`` and ``u_egress._1325_``, are nets that the change
did not touch. The router moved their wires, most likely while it cleared
the 5 violations of its first iteration, which the log does not name. Setup is +39.8 ps at SS and hold +29.9 ps
at SS and +11.1 ps at FF, as on the 1.3 database, because the worst paths lie
elsewhere. Port-register skew is 14.3 ps, IR drop 1.54% and power 45.8 mW.
Lines are 100% covered (807 of 807) and branches 307 of 308, and 28 of 30
mutants and 19 of 20 control mutants are caught, 1 proved equivalent. The
three survivors are those of the derivative. A first draw left a fourth, a
close on any record with ``rec_tlast``, which the bench case of a disabled
channel's ``rec_tlast`` now catches.

The first run of the rtl check failed, with 245 registers' next states
differing from the RTL, among them ``u_ring_node.snapshot_q[156]`` to
``[158]`` and the ``clk`` domain's enables. The RTL patch had put RISE into the
snapshot below CTRL's other bits, so those bits moved up by one, while the
changed netlist keeps the 1.3 registers' names and the check pairs registers
by name. RISE now stands at the top of the snapshot, every old bit keeps its
index, and the check passes.

Checks
------

The floorplan check reads the list of taken cells, checks their pins against
it and the untaken cells' ties as before, and counts the free cells:

.. code-block:: text

   PASS spare clusters  30 clusters of 15 cells (450 cells), 28 on clk and 2 on ring_clk, 21 cells taken, 30 clusters with free gates, largest distance from a row site to one 18.56 um at (105.3, 93.3), limit 20.0 um
     free flops on clk: 27, largest distance from a row site to a cluster with a free flop 34.60 um at (123.0, 93.3), not judged
     free flops on ring_clk: none left

With the 11 gates of cluster 10 also listed as taken, ``make
2ch-eco-spare-fault`` sees it fail, as it must (21.84 um at (88.0, 1.2)). The
scan check shifts every chain, with the taken flops on theirs (``spare_01_flop``
on chain 0, ``spare_17_flop`` and ``spare_19_flop`` on chain 15), and the clock
tree check finds the three among their clocks' sinks, ``spare_01_flop`` at
219.5 ps at SS. The four-state check of revision 3 reads ID and CTRL after
each reset, and reads CTRL as 0 after ``ring_rst_n`` alone from RISE = 1.

The GDS differs from the 1.3 GDS on M2 to M7 and V1 to V6 only (``make
2ch-eco-layers``), so the base layers, M1 and V0 keep their masks.

The project's own equivalence proof of the changed netlist against the RTL,
``make 2ch-eco-equivalence``, gave no answer (exit 2). Its search is guided by
the stages of the revision 3 synthesis, which do not lead to a netlist built
from the 1.3 synthesis with spare flops in place of the new registers. The
sign-off command's equiv check (the changed netlist against the revision 3
synthesis) and rtl check (against the RTL) judge the change. The own proof is
not among the own checks, and its miss is listed in the README.
