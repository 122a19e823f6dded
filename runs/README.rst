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
006   First routed pass and whole sign-off   sign-off            +26.8      0         +5.9       516 (a)    0      15,102       4e4625c
007   RTL freeze, routed and signed off      sign-off            +28.7      0         +4.0       697 (a)    0      16,034       b9d7044
008   Scan chains restitched by clock leaf   sign-off            +34.7      0         +9.0       220 (a)    0      15,777       3da8c4c
009   Hand-off views against flat timing     views of run 008    n/a        n/a       n/a        n/a        n/a    n/a          274ce2e
010   Hold buffers by cause                  sign-off (b)        +26.2      0         +8.8       156 (a)    0      15,636       949257f
011   Clean-checkout sign-off, recorded      sign-off            +26.2      0         +8.8       156 (a)    0      15,636       a214d68
012   Release 1.0                            sign-off, release   +26.2      0         +8.8       156 (a)    0      15,636       582d5d2
013   Functional ECO of revision 2           sign-off (c)        +26.3      0         +8.8       n/a (d)    0      15,640       e4b8c7f
014   Release 1.1                            sign-off, release   +26.3      0         +8.8       n/a (d)    0      15,640       d9d3704
015   Speed grade placement trial, 833 ps    sign-off (e)        +10.6 (e)  0         +9.8 (e)   133 (a)    0      15,639       37eb467
016   Speed grade routed and signed off      sign-off (f)        +48.1      0         +10.4      168 (a)    0      15,650       630331d
017   Release 1.2                            sign-off, release   +48.1      0         +10.4      168 (a)    0      15,650       2857988
018   Release 1.2 rebuilt                    sign-off, release   +48.1      0         +10.4      168 (a)    0      15,650       289e2d5
019   Two-channel derivative: synthesis at   synthesis           +89.6 (g)  0         n/a        n/a        n/a    n/a          e93bfba
      RTL freeze
020   Two-channel derivative: placement      detailed placement  +6.3       0         +12.9      33 (a)     n/a    10,094       bfdca24
      trial
021   Two-channel derivative routed and      sign-off            +35.1      0         +10.4      33 (a)     0      10,391       c219629
      signed off
022   Clean-checkout sign-off of the four    sign-off (h)        +35.1      0         +10.4      33 (a)     0      10,391       30f36b3
      configurations
023   Two-channel derivative with spare      sign-off            +39.8      0         +11.1      104 (a)    0      10,525       a589fa9
      cells, and its hold buffers
024   Release 1.3                            sign-off, release   +39.8 (h)  0         +11.1 (h)  104 (a)    0      10,525       777f849
025   Revision 3 of the derivative, a        sign-off            +39.8      0         +11.1      n/a (d)    0      10,525       c2abaf7
      metal-only change
026   Release 1.4                            sign-off, release   +39.8 (h)  0         +11.1 (h)  n/a (d)    0      10,525       0215be2
027   Low-power build: SRAM clock gates and  sign-off (i)        +31.8      0         +10.1      105 (a)    0      15,642       e1dabc4
      the clock tree
028   Low-power build signed off, and its    sign-off            +31.8      0         +10.1      105 (a)    0      15,642       e1dabc4
      power
029   Release 1.5 attempt: the low-power     sign-off, release   +31.8      0         +10.1      105 (a)    0      15,642       bd2aa8c
      build's own checks changed 1.1
030   Release 1.5                            sign-off, release   +31.8      0         +10.1      105 (a)    0      15,642       4cd2fdf
031   Command-handshake repair of the four   sign-off (j)        +26.3      0         +8.8       n/a (d)    0      15,640       525129e
      parts
032   Release 1.6 run: three repaired parts  sign-off, release   +26.3      0         +8.8       n/a (d)    0      15,640       0c047f2
      under the release bars (j)
033   Release 1.6: record of revision 3's    sign-off, release   +26.3      0         +8.8       n/a (d)    0      15,640       11c4dea
      repair, four repaired parts (j)
====  =====================================  ==================  =========  ========  =========  =========  =====  ===========  =========

Area is the placed design area (cells and macros) that the placer reports.
From run 006 on, timing is sign-off's on extracted wires (setup at SS, hold at
the worse of SS and FF) and DRC counts the router's markers.

(a) Tracks over the global router's adjusted capacity, all with free tracks
below the real capacity.

(b) The logic, layout, decks and timing groups of the sign-off command only.

(c) The ECO's configuration, in the working tree, before its figures were
recorded. Area is that of run 012 plus the 4.2 um² of the ECO's cells.

(d) The ECO routes its changed nets incrementally, so no whole global route
gives an overflow figure. Detailed routing of the changed nets ends with no
marker.

(e) The flow's own timing of the final stage. The sign-off run of that
build was stopped after its first groups, with frozen pins and pin order
failed.

(f) In the working tree, with the power workload at 833 ps from a later
commit.

(g) Synthesis' own estimate of the layout.

(h) Figures of the derivative in run 024 and of revision 3 in run 026, which
are equal. Those of 1.0, 1.1 and 1.2 equal runs 017 and 018.

(i) Every check of the sign-off command but the record, on the layout that
run 028 then recorded.

(j) Figures of the 1.125 GHz part. The grade, the low-power build and
revision 3 give those of runs 018, 028 and 026.

The synthesis cell counts by unit are in the record of the first synthesis,
and those of the derivative in run 019.
