Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner with ideal clocks until a clock tree exists. DRC is not counted before
routing.

====  =====================================  ==================  =========  ========  =========  =========  =====  ===========  =========
Run   Record                                 Stage reached       WNS (ps)   TNS (ns)  Hold (ps)  Overflow   DRC    Area (um²)   Commit
====  =====================================  ==================  =========  ========  =========  =========  =====  ===========  =========
001   Power grid with M8 and M9 straps       power grid          n/a        n/a       n/a        n/a        n/a    n/a          before
                                                                                                                                 first
                                                                                                                                 landing
002   First placement of the full netlist    detailed placement  -78.8      -8.54     -5.3       0.099      n/a    13,680       abb4428
003   Slice register list and bit pitch      detailed placement  -78.8      -8.54     -5.3       0.099      n/a    13,680       abb4428
004   Floorplan and scan checks              global placement    n/a        n/a       n/a        n/a        n/a    n/a          abb4428
005   Retimed datapath placed                detailed placement  +33.2      0         -2.0       0.0996     n/a    14,360       d01ec32
====  =====================================  ==================  =========  ========  =========  =========  =====  ===========  =========

Area is the placed design area (cells and macros) that the placer reports.
The synthesis cell counts by unit are in the record of the first synthesis.
