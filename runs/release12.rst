Release 1.2 sign-off
====================

Release 1.2 adds ``marb_1g``, the base laid out again for the 1.0 GHz speed
grade, beside the three levels of release 1.1, whose layouts it leaves as
they were. A release now takes its records from earlier recorded sign-off
runs of the same design and runs each level once under the release bars, so
this record names both.

Records
-------

Each level's figures in runs/signoff.csv come from a recorded run
(``signoff run --record`` after the level's own checks) on the layouts that
the release run then built again:

.. list-table::
   :header-rows: 1

   * - Level
     - Recorded run
     - Verdict
   * - marb
     - ``make signoff-marb`` in the working build, on the layout of
       ``368c4b7`` (the same DEF as release 1.1's), 70 min at ``-j 4``
     - SIGNOFF PASS, 28 passed, figures equal to the record
   * - marb_eco
     - ``make signoff-marb_eco`` in the working build after the base was
       built again from the clock tree with the mended scan restitch
       (``e6d35e1``), 66 min at ``-j 4``, under the new limits with the
       downstream port at 588 ps
     - SIGNOFF PASS, 29 passed, figures equal to the record
   * - marb_meco
     - release 1.1's release run (``06378e4``, runs/release11.rst); not
       recorded again, since three sign-off runs side by side do not fit in
       memory and the release run held two
     - SIGNOFF PASS, 29 passed
   * - marb_1g
     - ``signoff run signoff/marb_1g.toml -j 8 --record`` in the working
       build on the layout of ``d1f224f``, 56 min, with every own check of
       the level passing on the same layout (runs/marb_1g_layout.rst)
     - SIGNOFF PASS, 28 passed, first record

Between those runs and the release commit ``7d76e05`` no file that a
level's layout or sign-off reads changed, apart from the Makefile rules
that put marb_1g into ``make signoff`` and ``make release``. The release
run's final DEFs are byte for byte those of the recorded runs (first sha1
digits: marb ``82e1abfbf750``, marb_eco ``a1fe93a86735``, marb_meco
``79cfa1dca604``, marb_1g ``d46691658144``), and the first three are also
release 1.1's.

Release run, ``7d76e05``
------------------------

``make release SIGNOFF_JOBS=-j2 SIGNOFF_CORES="-j 4" FLOW_THREADS=4
CHECK_THREADS=4`` ran in a clean clone of ``7d76e05`` with an empty build
folder, from 08:21 to 11:03 on 2026-12-25, 2 h 42 min on 15 cores, beside
the CI run of the same commit and marb_eco's recorded run for its first
25 minutes. It built every level from nothing (the base, the ECO, the
metal-only ECO and marb_1g, about 14 minutes), then ran each level's own
checks and ``signoff run --release``, two levels at a time. Make exited 0.

::

   SIGNOFF PASS marb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS marb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS marb_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS marb_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every record item matched: 17 of 17 for marb, marb_eco and marb_1g, and 19
of 19 for marb_meco. marb_eco and marb_meco passed under their new limits,
which hold the downstream port at 588 ps.

Every own check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - marb
     - marb_eco
     - marb_meco
     - marb_1g
   * - core skew, SS and FF, both modes
     - 62.8, 35.3 ps
     - 66.0, 39.5 ps
     - 66.0, 39.5 ps
     - 75.8, 56.3 ps
   * - downstream margin at 50% of the period
     - +50.7 ps at 588 ps
     - +49.1 ps at 588 ps
     - +49.7 ps at 588 ps
     - +48.2 ps at 500 ps
   * - cam2 and cam3 port flops, 150 ps
     - 392.8, 404.8 ps
     - 888 of 888 pins moved in order
     - every pin and cell as in marb_eco
     - 236.2, 165.5 ps
   * - scan shift, four-state run
     - pass, pass
     - 
     - pass, pass
     - pass, pass (core clock at 1.0 ns)
   * - random starts
     - 
     - 
     - 
     - pass, seeds 1 to 3
   * - SLVT share
     - 0.22%
     - 0.5%
     - 0.5%
     - 0.76%
   * - utilization, final
     - 57.04%
     - 57.22%
     - 57.22%
     - 57.12%
   * - spares, unloaded buffers (with their bad runs)
     - pass
     - pass, every spare unmoved
     - 0 of 212,150 cells changed
     - pass
   * - equivalence checker
     - 
     - EQUIVALENT
     - EQUIVALENT, bad copy NOT-EQUIVALENT, VERSION bit proofs
     - 

Sign-off's figures, equal to the records:

.. list-table::
   :header-rows: 1

   * - Figure
     - marb
     - marb_eco
     - marb_meco
     - marb_1g
   * - setup at SS
     - +62.8 ps
     - +17.3 ps
     - +14.9 ps
     - +37.5 ps
   * - hold at FF
     - +12.1 ps
     - +9.0 ps
     - +8.2 ps
     - +7.1 ps
   * - static drop VDD, VSS
     - 1.91%, 1.64%
     - 2.01%, 1.64%
     - 2.01%, 1.64%
     - 2.29%, 1.89%
   * - power on the workload, TT
     - 105.9 mW
     - 106.3 mW
     - 106.3 mW
     - 125.0 mW
   * - read throughput, grants
     - 13.605 GB/s, 1.0
     - 13.605 GB/s, 1.0
     - 13.605 GB/s, 1.0
     - 16.0 GB/s, 1.0

CI (``.ci/run``) in a clean clone of ``7d76e05`` with an empty HOME passed
18 of 18 steps in 11 min 28 s, beside the start of this run.

Once the run had ended, ``make handoff`` wrote the views of all four
levels from its databases in the same clone in 17 min 31 s, with every
read-back passing, and ``make handoff-bad`` failed each read-back on its
bad input, as it must (handoff.rst, section Release 1.2, release run).
