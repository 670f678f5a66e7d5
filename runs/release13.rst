Release 1.3 sign-off
====================

Release 1.3 lays ``marb_1g`` out again, so that the top-level ECO of the
1.0 GHz grade fits its clock window, and adds that ECO, ``marb_1g_eco``,
beside the three levels of release 1.1, whose layouts it leaves as they
were. As in release 1.2, the records come from earlier recorded sign-off
runs, and the release run runs each level once under the release bars.

The release run of ``e16b999`` (section below) is the release's. A first
release run, of ``909515b``, was ended by a stop of the machine's session
during its last sign-off run; it is kept at the end of this record.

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

Release run, ``e16b999``
------------------------

``make release SIGNOFF_JOBS=-j2 SIGNOFF_CORES="-j 4" FLOW_THREADS=4
CHECK_THREADS=4`` started at 21:17 on 2026-12-25 in a clean clone of
``e16b999`` with an empty build folder, the lock beside it. ``e16b999``
differs from ``909515b`` in records and notes only (runs/, the README,
doc/integration.rst, tools/README.rst). The run built every level from
nothing in 10 min 40 s, and the five final DEFs are byte for byte those of
the recorded layouts and of the first release run (first sha1 digits):
marb ``82e1abfbf750``, marb_eco ``a1fe93a86735``, marb_meco
``79cfa1dca604`` (all three as in releases 1.1 and 1.2), marb_1g
``e13428ba54d1`` and marb_1g_eco ``e59d53bdc4ef``.

Each level's own checks, then ``signoff run --release``, two levels at a
time:

.. list-table::
   :header-rows: 1

   * - Level
     - Own checks
     - Under the release bars
   * - marb
     - all passed
     - SIGNOFF PASS, 29 passed, record 17 of 17 items matched (setup
       +62.8 ps, hold +12.1 ps); ended 22:23
   * - marb_eco
     - all passed
     - SIGNOFF PASS, 30 passed, record 17 of 17 items matched (setup
       +17.3 ps, hold +9.0 ps); ended 22:24
   * - marb_meco
     - all passed
     - SIGNOFF PASS, 30 passed, record 19 of 19 items matched (setup
       +14.9 ps, hold +8.2 ps); ended 23:20
   * - marb_1g
     - all passed
     - SIGNOFF PASS, 29 passed, record 17 of 17 items matched (setup
       +71.7 ps, hold +2.5 ps); ended 23:27
   * - marb_1g_eco
     - all passed: skew 63.0 / 45.7 ps at SS / FF in both modes, the
       downstream margin, 4.21% changed, pins, spares, unloaded buffers,
       the proof EQUIVALENT and its bad copy NOT-EQUIVALENT, scan shift,
       four-state run and random starts
     - SIGNOFF PASS, 30 passed, record 17 of 17 items matched (setup
       +12.4 ps, hold +13.0 ps); ended 00:27 on 2026-12-26

The run ended at 00:27 on 2026-12-26 with exit 0, after 3 h 10 min: all
five levels gave SIGNOFF PASS under the release bars, every own check
passed, every bad copy failed as it must, and every record item matched.
No level was left out and no group was skipped; sign-off marked antenna,
rebuilt, levels and faults not applicable to each level, and frozen to
marb and marb_1g, which have no frozen start. Release 1.3 is signed off
at ``e16b999``.

The verdict lines of the run's log, in order of ending::

    SIGNOFF PASS marb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS marb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS marb_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS marb_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS marb_1g_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

marb_1g_eco's routed layout from this run is runs/marb_1g_eco_routed.png
(``make 1g-eco-picture`` in the same clone).

The hand-off views of all five levels were written from this run's
databases in the same clone, and every read-back passed; ``make
handoff-bad`` failed each read-back as it must (handoff.rst, section
Release 1.3, release run). In a clean clone of ``c6c98e4`` with an empty
HOME, ``.ci/run`` passed 19 of 19 steps in 9 min 19 s, beside the release
run's sign-off runs.

First release run, ``909515b``, not completed
---------------------------------------------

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
     - started at about 20:00; its DRC group had passed (2,590 s) when the
       machine's session stopped at about 20:44 and ended the run

Four of the five levels passed under the release bars, each with every
record item matching. In the next session ``make release-marb_1g_eco`` was
started again in the same clone and build at 20:54; its own checks passed
again, and its sign-off run was stopped at 21:31, by process id, once the
release run of ``e16b999`` had reached its sign-off runs, since three
sign-off runs side by side do not fit in memory. This run therefore gives
no verdict for marb_1g_eco; the release run above replaces it.
