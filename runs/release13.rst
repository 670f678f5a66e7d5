Release 1.3 sign-off
====================

Release 1.3 lays ``marb_1g`` out again, so that the top-level ECO of the
1.0 GHz grade fits its clock window, and adds that ECO, ``marb_1g_eco``,
beside the three levels of release 1.1, whose layouts it leaves as they
were. As in release 1.2, the records come from earlier recorded sign-off
runs, and the release run runs each level once under the release bars.

This record is written while the release run is in progress; it says what
had been run and read when it was written, and the release is not signed
off until the run has ended with SIGNOFF PASS for all five levels.

Records
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Recorded run
     - Verdict
   * - marb
     - release 1.2's record (runs/release12.rst); the layout is the same
       file
     - SIGNOFF PASS, 28 passed
   * - marb_eco
     - release 1.2's record, under the 588 ps limits; the layout is the
       same file
     - SIGNOFF PASS, 29 passed
   * - marb_meco
     - release 1.1's release run (``06378e4``, runs/release11.rst); the
       layout is the same file
     - SIGNOFF PASS, 29 passed
   * - marb_1g
     - ``make signoff-marb_1g SIGNOFF_CORES="-j 4"`` in the working build
       on the layout of ``ed2078a``, recorded at ``cef34f9``
     - SIGNOFF PASS, 28 passed
   * - marb_1g_eco
     - ``make signoff-1g-eco SIGNOFF_CORES="-j 4"`` in the working build at
       ``cef34f9`` (the ECO built afresh on that layout), recorded at
       ``909515b``
     - SIGNOFF PASS, 29 passed

Release run, ``909515b``
------------------------

``make release SIGNOFF_JOBS=-j2 SIGNOFF_CORES="-j 4" FLOW_THREADS=4
CHECK_THREADS=4`` started at 17:54 on 2026-12-25 in a clean clone of
``909515b`` with an empty build folder, beside the CI run of the same
commit. It built every level from nothing in about 20 minutes, and the five
final DEFs are byte for byte those of the recorded layouts (first sha1
digits):

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
     - As
   * - marb
     - ``82e1abfbf750``
     - releases 1.1 and 1.2
   * - marb_eco
     - ``a1fe93a86735``
     - releases 1.1 and 1.2
   * - marb_meco
     - ``79cfa1dca604``
     - releases 1.1 and 1.2
   * - marb_1g
     - ``e13428ba54d1``
     - the recorded layout of ``ed2078a`` (release 1.2's was
       ``d46691658144``)
   * - marb_1g_eco
     - ``e59d53bdc4ef``
     - the recorded ECO

Each level's own checks, then ``signoff run --release``, two levels at a
time. Verdicts read when this record was last written:

.. list-table::
   :header-rows: 1

   * - Level
     - Own checks
     - Under the release bars
   * - marb
     - all passed
     - SIGNOFF PASS, 29 passed, record 17 of 17 items matched (setup
       +62.8 ps, hold +12.1 ps), about 55 min at ``-j 4``
   * - marb_eco
     - all passed
     - SIGNOFF PASS, 30 passed, record 17 of 17 items matched (setup
       +17.3 ps, hold +9.0 ps), about 54 min
   * - marb_meco
     - all passed
     - SIGNOFF PASS, 30 passed, record 19 of 19 items matched (setup
       +14.9 ps, hold +8.2 ps), about 50 min
   * - marb_1g
     - all passed
     - SIGNOFF PASS, 29 passed, record 17 of 17 items matched (setup
       +71.7 ps, hold +2.5 ps), about 66 min
   * - marb_1g_eco
     - all passed: skew 63.0 / 45.7 ps, the downstream margin +64.3 ps,
       4.21% changed, spares, unloaded buffers, the proof EQUIVALENT and its
       bad copy NOT-EQUIVALENT, scan shift, four-state run and random
       starts
     - started at about 20:00; running when this record was last written
       (20:12), so its verdict is not here

Four of the five levels have passed under the release bars, each with every
record item matching. Release 1.3 is signed off only once marb_1g_eco has
too; until then the release run is not complete.
