Release 1.1 sign-off
====================

Release 1.1 revises the base (spare cells, cut points, metal-programmable
VERSION bits, the clock tree's and the ECO's fixes), rebuilds marb and
marb_eco on it, and adds marb_meco, the metal-only revision with pressure
hysteresis. This record follows the sign-off runs of the three levels on
2026-12-24 and the release run that came after them on 2026-12-24 and 25
(the last section), which is the release.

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
which 1,992 spares, 57.04% of the L used (57.22%, which this record
first gave here, is marb_eco's figure), skew 62.8 and 35.3 ps, margin at
588 ps +50.7 ps, SLVT 0.22%, the port flop provision at 392.8 and 404.8 ps.

Release run, ``06378e4``
------------------------

``make release SIGNOFF_JOBS=-j2 SIGNOFF_CORES="-j 4"`` ran in a clean clone
of ``06378e4`` with an empty build folder, with nothing else heavy on the
machine, from 22:42 on 2026-12-24 to 03:06 on 2026-12-25 (UTC), 4 h 24 min.

``make signoff`` removed the build folders, ran the flow to marb's GDS, the
ECO to marb_eco's and the metal-only ECO to marb_meco's, then each level's
own checks and sign-off run with ``--record``, two levels at a time. Every
own check passed:

* marb: scan shift through all 17 chains; the four-state run of the
  control outputs on the RTL and the netlist; SLVT 0.2% of 99,236 cells;
  skew 62.8 ps at SS and 35.3 ps at FF in both modes; the downstream margin
  at 588 ps +50.7 ps; the cam2 and cam3 port flop provision at 392.8 and
  404.8 ps; the floorplan check (57.04% of the L, 0 cells in the notch or
  the pin-access gaps, 3,178 pins on their edges, none on the north edge);
  the spare check (1,992 of 1,992 spares in place and unchanged, 3,559
  inputs tied, 218 flops on 97 ungated leaves and on the chains), with its
  bad copy failing as it must; no unloaded buffer among 35,504, with its
  bad copy failing.
* marb_eco: skew 66.0 and 39.5 ps, the margin at 588 ps +49.1 ps, 888 of
  888 pins on the north edge in the base's order and 0 others moved, 1,614
  cells added and 2,149 moved (3.79% of 99,248), the 17 chains in the
  base's order, SLVT 0.5%, and the equivalence checker's proof
  EQUIVALENT.
* marb_meco: 274 spares used, 9 points of the base rewired and 423 nets
  touched; the margin at 588 ps +49.7 ps; 0 of 212,150 cells added,
  removed, moved or resized; the equivalence checker's proof EQUIVALENT
  and its bad copy NOT-EQUIVALENT; the VERSION bit proof and its bad run.

::

   SIGNOFF PASS marb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS marb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS marb_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each run wrote the same figures to runs/signoff.csv as the earlier
recorded runs above, so the record file did not change. The three runs
under the release bars followed, marb and marb_eco side by side and then
marb_meco::

   SIGNOFF PASS marb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS marb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS marb_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every record item matching (17 of 17 for marb and marb_eco, 19 of 19
for marb_meco). ``make release`` exited 0. Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - marb
     - marb_eco
     - marb_meco
   * - setup at SS, ps
     - +62.8
     - +17.3
     - +14.9
   * - hold at FF, ps
     - +12.1
     - +9.0
     - +8.2
   * - static drop, VDD and VSS
     - 1.91%, 1.64%
     - 2.01%, 1.64%
     - 2.01%, 1.64%
   * - power on the workload, TT
     - 105.9 mW
     - 106.3 mW
     - 106.3 mW
   * - placed cells
     - 99,236
     - 99,587
     - 99,587
   * - synthesized cells
     - 78,306
     - 78,306
     - 78,520
   * - wire length
     - 784,698 um
     - 913,543 um
     - 917,765 um
   * - bench, coverage
     - 16 of 16 items, 100% lines, 99.66% branches
     - the same
     - 16 of 16 items, 100% lines, 99.67% branches
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - read throughput on the workload
     - 13.605 GB/s
     - 13.605 GB/s
     - 13.605 GB/s

marb_meco's bench here is that of ``06378e4``. Its patch changed after the
release (eco/marb_meco/README.rst), so that the order run sweeps read hold
over every reorder slot; on that bench marb_meco's mutants are 27 of 30 and
20 of 20, from a run of the bench, coverage and mutant checks alone at
``3400e15``, and the release run's mutant figure is not its figure any more.

The hand-off views of the three levels were then built from this run's
databases (handoff.rst, section Release 1.1, release run).
