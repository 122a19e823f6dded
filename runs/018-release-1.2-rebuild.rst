Release 1.2 rebuilt from a clean checkout
=========================================

A fresh clone of commit ``289e2d5``, which differs from release 1.2
(``2857988``) only in run records, the README and the tools notes, was built
again with an empty ``build/`` and a new, empty HOME by ``make release``, later
than run 017 and with nothing kept from it. A CI run
(``.ci/run``) of the same commit ran beside it on a second fresh clone. No
design, flow, constraint or configuration file changed.

Outcome
-------

.. code-block:: text

   SIGNOFF PASS alofi_tie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alofi_tie_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make release`` took 92 minutes (exit 0) and the CI run 19 minutes
(exit 0). No own check failed on any database.

Every figure that ``runs/signoff.csv`` records for the three configurations
came out equal, to the digits recorded, and the sign-off slacks, power, IR
drop, skew and cell counts in each configuration's report equal those that
run 017 gives. The synthesized netlists of 1.0, the ECO and the grade from the
CI clone equal those from the release clone.

Digests
-------

SHA-256 of the databases' netlists and DEFs from this run, for comparison by
later builds (``sha256sum`` in the build folder's parent):

.. code-block:: text

   dbb913f9d3c2b557617e81e216f39ee71417d1f7a87c51fcb8a5880c4f0f1b31  build/synth/alofi_tie.v
   3acd0d4ae19461086fc5e26fba91382719909d8f4071fa260a74788b07b7508a  build/pnr/7_place.def
   1b852eae4b66ca260f5eac245503368a6da8ef21dcc9f4d67918219589a10945  build/pnr/final.def
   19020bdb8af427d88d016c5f36768b377e00967b8427aec9527362416dcb2aa5  build/pnr/final.v
   3509469296244e9d4e5a0642ebdda86d04c37c3a11cc12991953615275b9b188  build/eco/synth/alofi_tie.v
   3dd75f4435807426aae61caf6a7e94be4481d47d6745cda51836fb4e36f95648  build/eco/pnr/final.def
   51db1b3184c7805e4aac9c0418528e5695fc5516af33542f0833390e5dc818f6  build/eco/pnr/final.v
   3199c9a8c80cda0ef3fed6c833977d2ce8f56ec65f6fe636941eb9f3b48f1dc6  build/grade_1200/synth/alofi_tie.v
   a2d22807c29d3c9fd7129d371d6036563a72944e7e3849b48093254296fd80a9  build/grade_1200/pnr/7_place.def
   afa710dd931bed0fe38c51bd8106069b558b9349ed4fd108f8b04b13270ccf6b  build/grade_1200/pnr/final.def
   83f0cbdc1bf6538a79241d9c2dced808141239c215aed2d1c65fee71c25e72c1  build/grade_1200/pnr/final.v

The digests of run 017 were not kept in the repository, so these files are
not compared with that run's byte for byte; the equal figures are the
comparison. The GDS files are not listed, since they are not compared here.

Views
-----

The views are written one corner per session (``flow/views.tcl``), so the FF
Liberty carries the fast corner's clock tree delays, and from constraints
without the ports' driving cell and load. ``make release`` compared the SS and
FF views of each database with flat timing at their own corner, as in run 017.
