Release 1.1 sign-off
====================

Release 1.1 revises the base (spare cells, cut points, metal-programmable
VERSION bits, the clock tree's and the ECO's fixes), rebuilds marb and
marb_eco on it, and adds marb_meco, the metal-only revision with pressure
hysteresis. This record follows the sign-off runs of the three levels on
2026-12-24. It is not the release: ``make release`` has not yet run whole
from a clean clone.

First run, ``b5c37ff``
----------------------

``make release SIGNOFF_JOBS=-j3 SIGNOFF_CORES="-j 4"`` ran in a clean clone
of ``b5c37ff`` with an empty build folder. The flow took the base to GDS in
about 4 minutes and the ECO and the metal-only ECO followed. The three
levels' own checks and sign-off runs then went side by side.

* marb: every own check passed and ``SIGNOFF PASS marb: 28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record``, recorded
  in runs/signoff.csv.
* marb_meco: electrical failed, with eight pins over the 320 ps slew limit
  at SS (worst ``spare_dsp1_inv_7/A``, 398 ps); every other group that had
  finished passed. The cause and fix are in runs/meco.rst (trial 6), and the
  run was stopped.
* marb_eco: its sign-off run was killed by the kernel's out-of-memory
  handler after 17 minutes, with every group that had finished passing (a
  fourth sign-off run of marb_meco's electrical group had started beside the
  three). It was run again below.

``make signoff`` therefore failed, and ``make release`` stopped before the
release bars, as it must.

Second run, ``a77cba9``
-----------------------

The same clone, moved to ``a77cba9``, which changes only the metal-only ECO
script and documents, so the base's and the ECO's layouts stayed as built.
``make -k -j3 signoff-eco signoff-meco release-marb`` rebuilt marb_meco and
ran the two revisions' own checks and sign-off runs with ``--record``, and
marb under the release bars.

::

   SIGNOFF PASS marb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS marb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

marb_eco's own checks all passed: skew 66.0 ps at SS and 39.5 ps at FF in
both modes, the downstream margin at 588 ps +49.1 ps, 888 of 888 pins on
the north edge in the base's order, 1,614 cells added and 2,149 moved
(3.79% of 99,248), every spare unmoved, no unloaded buffer, and the
equivalence checker's proof EQUIVALENT. Its sign-off figures: setup +17.3 ps
at SS, hold +9.0 ps at FF, drop VDD 2.01% and VSS 1.64%, 106.3 mW on the
workload; the frozen check found no change outside the listed exceptions.
marb's run under the release bars passed with every recorded figure
matching.

marb_meco was rebuilt with 274 spares (259 for the patch, 15 as
repeaters), and its own checks all passed: skew 66.0 and 39.5 ps, the
margin at 588 ps +49.7 ps, 0 of 212,150 cells added, removed, moved or
resized and 0 pins changed (the metal-only floorplan check, with its bad
run failing as it must), scan shift through all 17 chains with the used
spare flops in place, the four-state run with no unknown control output,
the equivalence checker's proof EQUIVALENT (its bad copy NOT-EQUIVALENT, as
it must be), and the VERSION bit proof with its bad run. Its sign-off
run was killed by the kernel's out-of-memory handler after about eight
minutes (three sign-off runs side by side, marb's under the release bars
among them), with the groups that had finished (lock, size, design,
structure, lvs, grid, placement, rtl, crossings, frozen) passing. marb_meco's sign-off was then run alone on the same build
(``signoff run signoff/marb_meco.toml -j 6 --record``, 57 minutes)::

   SIGNOFF PASS marb_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and recorded in runs/signoff.csv: setup +14.9 ps at SS, hold +8.2 ps at FF,
drop VDD 2.01% and VSS 1.64%, 106.3 mW, 13.605 GB/s on the workload, 100%
lines and 99.67% branches covered, 27 of 30 and 19 of 20 mutants caught,
equiv against the synthesized patched RTL and rtl against the patched RTL
passed, and the frozen check found no change to any cell, fill, the clock
tree, the pins, the outline or V7 to M9. marb_meco has not yet run under
the release bars.

marb_eco's release-bar run (``make release-marb_eco``) then passed::

   SIGNOFF PASS marb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with all 17 record items matching.

Figures of marb, from its recorded run: setup +62.8 ps at SS, hold +12.1 ps
at FF, drop VDD 1.91% and VSS 1.64%, 105.9 mW, 99,236 placed cells of
which 1,992 spares, 57.22% of the L used, skew 62.8 and 35.3 ps, margin at
588 ps +50.7 ps, SLVT 0.22%, the port flop provision at 392.8 and 404.8 ps.
