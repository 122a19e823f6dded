First full synthesis
====================

This is the first synthesis of the whole design at full size, with four
channels and ten ``fakeram_256x64`` macros. It was made by ``make synth`` from
commit ``2a5ac37`` together with the working-tree ``interval``, ``pattern``,
``clock_model`` and ``lsq_accum`` sources of the same moment. The SHA-256 over
the 18 RTL files, in the order of ``design.json``, begins with ``585da6b0c3ec``.
The synthesis ran at the slow corner (SS, 0.63 V, 100 C) with the LVT and SLVT
libraries and the functional constraints, as ``tools/README.rst`` describes.
Two runs from the same sources gave the same netlist, byte for byte.

Cells by unit
-------------

Cells are standard cells of the netlist, buffers and ties included, and the
SRAM macros are counted apart. The units are the instances of the top level.

===================  ======  =====
Unit                 Cells   SLVT 
===================  ======  =====
``u_lsq``             8,432  1,983
``u_stats``           5,874    101
``u_interval``        4,533    657
``u_clock_model``     4,120    550
``u_clk_ctrl``        2,970     67
``u_egress``          1,822     25
``u_replay``          1,826     84
``u_ring_node``       1,113     11
``u_pattern``           933    143
``u_ingress``           373     13
``u_rst_sync``            3      0
``u_ring_rst_sync``       3      0
top level               437     46
**Total**            32,439  3,680
===================  ======  =====

=========================  ===========
Figure                     Value
=========================  ===========
Registers                  9,803
Clock gates                122 (91 from the RTL, 31 inferred)
Standard cell area         5,628 um²
SRAM area                  6,880 um²
SLVT share                 11.3%
=========================  ===========

The register count is 7% above the estimate of the specification (about
9,200), and the cell count is 68% of the planned 48,000 placed cells, before
scan, clock tree and repair buffers.

Timing at the slow corner
-------------------------

Synthesis reports the clock met by its estimate of the layout, which counts
wires, a clock tree and the buffers that layout will put on heavy nets: 32,449
cells, 9,803 of them registers, an area of 12,507.6 um², and the clock of
889 ps met with 0 ps to spare. The log line is quoted in ``tools/README.rst``.

The same netlist timed with ideal clocks and no buffering of heavy nets gives a
worst setup slack of -78.9 ps and a total of -15.9 ns over 602 endpoints. The
worst path of each group of registers is listed below. Most of the loss sits in
the last cell, which drives every register of the group before layout buffers
the net. The DDJ sum, for example, reaches all 32 ``ddj_sum_q`` words through
one NOR2 gate (168 ps for a fan-out of 32).

=======  =========  ========================================  ========================================
Slack    Endpoints  Start                                     End
=======  =========  ========================================  ========================================
-78.9      224      ``u_stats/ddj_tie_q``                      ``u_stats/ddj_sum_q``
-60.8       84      ``u_lsq/channel_q``                        ``u_lsq/sum_index_tau_q``
-53.2       40      ``u_interval/delta_q``                     ``u_interval/partial_q``
-52.8       77      ``u_pattern/pattern_index_q``              ``u_lsq/tau_part_q``
-51.9       35      ``u_clk_ctrl/recip_q``                     ``u_interval/partial_q``
-51.3       24      ``u_interval/count_q``                     ``u_clock_model/step_q``
-43.5       40      ``u_lsq/channel_q``                        ``u_lsq/sum_square_q``
-42.9       28      ``u_pattern/pattern_index_q``              ``u_lsq/square_part_q``
-41.7        5      ``u_interval/tag_q``                       ``u_clock_model/step_q``
-29.9        6      ``u_lsq/square_part_q``                    ``u_lsq/index_square_q``
=======  =========  ========================================  ========================================

Other results
-------------

The netlist was proved equal to the RTL by ``make equivalence`` in about half a
minute, with ``scan_en`` held at 0 and the scan outputs left out. The early
sign-off run on this netlist passed ``lock``, ``sdc``, ``constrained`` and
``exceptions`` for both modes.

Synthesis removed 32 register bits that nothing reads. They are
``u_interval/pair_q[0]`` (16 bits), ``u_interval/partial_q[0][7:0]``, five bits
of ``u_interval/tag_q``, ``u_clock_model/error_q[0]`` and
``u_clk_ctrl/u_cfg_answer.kept_q``. The 31 inferred clock gates have their SE
pin tied low in the netlist, and the layout flow must connect it to
``scan_en``.

Not checked here: hold (synthesis does not time it), timing with placed wires,
and the fast corner.
