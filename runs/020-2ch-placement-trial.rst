Two-channel derivative: placement trial
=======================================

The first layout of the two-channel derivative placed the netlist of run 019
on the outline that it gives, with the floorplan of the specification's
section Two-channel derivative: one south row of four banks as two facing
pairs, the histogram pair south-east, the interval and clock-model slice
columns above the bank row and the least-squares and DDJ columns east of it.
It was made at commit ``bfdca24`` by ``make 2ch-place``, and the run went
on through the clock tree and global routing to judge the floorplan before
detailed routing. Placed timing is at SS with 5% OCV, 27 ps setup
uncertainty and ideal clocks.

Placed timing
-------------

The placed design met 889 ps with +6.3 ps worst setup slack and no failing
endpoint (TNS 0), and +12.9 ps hold. Its design area was 10,094 um² (59%),
6,515 um² of it standard cells. The slice check found all 2,176 listed
registers within 1 um of their slots (worst 0.70 um).

The worst path of each class comes from ``make 2ch-path-classes
PATHS_SLACK_MAX=400``, over the endpoints within 400 ps:

======================  =========  ========  ===========================================================
Class                   Endpoints  WNS (ps)  Worst path
======================  =========  ========  ===========================================================
Interval products       291        +6.3      ``u_interval.recip_q[9]`` to ``u_interval.partial_q[1][41]``
Least-squares products  571        +54.2     ``u_lsq.index_q[8][11]`` to ``u_lsq.square_part_q[0][39]``
Clock model             710        +55.1     ``u_interval.ref_count_q[20]`` to ``u_clock_model.g_ref_part[2].ref_part_q[39]``
80-bit accumulators     588        +66.9     ``u_lsq.prior_square_q[2]`` to ``u_lsq.g_channel[0].sum_square_q[77]``
Histogram update        130        +143.1    ``u_clk_ctrl.shift_q[4]`` to ``u_stats.update_addr_q[0]``
Ports                   163        +216.3    ``u_replay.address_q[2][1]`` to ``scan_out[11]``
SRAM pins               14         +262.4    ``u_stats.update_valid_q`` to ``u_stats.g_words128.u_hist_b.u_ram/addr_in[4]``
Bank read mux           0          n/a       no endpoint whose worst path starts at a bank within 400 ps
======================  =========  ========  ===========================================================

The closest paths are the products inside the interval unit, as in the
four-channel part. The classes that the floorplan changes keep wide margins:
the read mux across four banks has no endpoint within 400 ps, the histogram
update 143 ps and the histogram SRAM pins 262 ps. With scan_en held at 0 in
the layout constraints, no scan enable path stands among the ports.

Density and congestion
----------------------

Cell density after detailed placement, in percent of the row area of each
10 um bin, north up (``make 2ch-maps``). A dot is a bin with almost no
rows (the banks and the histogram SRAMs):

.. code-block:: text

   density: build/2ch/pnr/7_place.def, 6515 um2 of standard cells, 10.0 um bins, percent of row area
     91.1 |   0  24  53  59  64  58  63  67  45  64  15   0  28  74   0   0   8   3   .
     81.1 |   9  60  62  59  61  62  60  61  62  69  63  69  45  58  15  27  60  58  28
     71.1 |   6  63  63  52  61  59  60  64  66  71  63  79  59  59  38  25  55  56  48
     61.1 |   3  61  61  58  54  63  62  58  68  70  63  79  60  60  54  35  53  50  57
     51.1 |  20  56  62  60  62  67  28  58  68  71  63  79  60  59  58  59  59  59  47
     41.1 |  64  50  60  55  50  61  24  43  61  72  59  78  61  61  56  61  53   4   2
     31.1 |   .   .   .   .   .   .   .   .  60  75  62  79  62  62  61  44   4   0   0
     21.1 |   .   .   .   .   .   .   .   .  59  75  61  76  61  59  59  45   2   0   0
     11.1 |   .   .   .   .   .   .   .   .  31  71  61  78  61   .   .  60  33   .   .
      1.1 |   .   .   .   .   .   .   .   .  10  32  57  68  60   .   .  20   0   .   .
          1       21      41      61      81      101     121     141     161     181     

Above the bank row (x 1 to 86 um, y 45 to 93 um) most bins are 50 to 67%
full, with less along the west and north edges, the middle strip from the
bank block to the histogram pair 58 to 79%, and the east strip 48 to 60%. The densest column of bins, at x 111 to
121 um, holds the DDJ slice column and the least-squares sums beside it.

Global-route overflow after repair, in tracks over the adjusted capacity
per 10 um bin:

.. code-block:: text

   congestion: overflow tracks in 10 um bins, north up, a dot for none
     90.0 |   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .
     80.0 |   .   .   .   .   .   .   .   .   .   .   .   2   .   .   .   .   .   .   .
     70.0 |   .   .   .   .   .   .   .   .   .   .   .  13   .   .   .   .   .   .   .
     60.0 |   .   .   .   .   .   .   .   .   .   .   .   3   .   .   .   .   .   .   .
     50.0 |   .   .   .   .   .   .   .   .   .   .   .   5   .   .   .   .   .   .   .
     40.0 |   .   .   .   .   .   .   .   .   .   .   .   9   .   .   .   .   .   .   .
     30.0 |   .   .   .   .   .   .   .   .   .   .   .   .   .   1   .   .   .   .   .
     20.0 |   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .
     10.0 |   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .
      0.0 |   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .
          0       20      40      60      80      100     120     140     160     180     

The router ended 33 tracks over the adjusted capacity on 32 gcell edges, 31
of them within 2 um of a slice lane, all with free tracks below the real
capacity. The four-channel part ends 156 tracks over on 110 edges.

Floorplan choices
-----------------

The datapath span and the DDJ pitch were chosen at global route on this
netlist, with the clock tree built. Overflow in tracks over adjusted
capacity:

==============  ================  ================
Span start      DDJ pitch 1.08    DDJ pitch 1.35
==============  ================  ================
20% of width    311               112
22% of width    415               49
24% of width    219               116
==============  ================  ================

Timing after the clock tree was about the same in all six, and placed WNS
scattered from -1.7 to +55 ps over these small changes, so the overflow
decided: a span from 22% of the core width and a DDJ pitch of five rows
(1.35 um, 86.4 um for 64 bits). The least-squares sums keep four rows
(1.08 um, 86.4 um for 80 bits), and the interval and clock-model columns
above the bank row take two (0.54 um, 34.6 um for 64 bits in 48.3 um). A
span from 26% put a clock-model lane on a tap cell, beyond the slot search's
reach, and the slice stage stopped with an error.

Clock tree
----------

With the SRAM clock branches lifted by one level, as in 1.0, the bank clocks
came 80.0 ps ahead of the latest register at SS, and the clock-tree check
failed on skew (limit 80 ps). The derivative leaves the SRAM branches where
the tree builder puts them (``sram_clock_lift`` 0 in its settings, as the
1.2 GHz grade does), which gave 38.8 ps at SS and 18.8 ps at FF and 229.9 ps
of insertion, for about 1,000 hold delay cells against 740.

Decision
--------

Placed timing met the period and global routing stayed well below the 1.0
pattern, so the derivative was routed with these settings (run 021). The
trials of the table above were run in a scratch folder and are not kept.
