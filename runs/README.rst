Runs
====

Every layout run of marb that decided something is listed here, failed ones
too, with a record of its own. Slacks are at SS for setup and the worse of SS
and FF for hold, in ps. Before sign-off they are the flow's own figures
(placement estimates, then the layout tool's extraction); sign-off runs give
sign-off's. Overflow is that of global routing, DRC the count of the router's
markers on the routed database, area the standard cells and macros in um2,
and cells the placed instances without fill and taps. The routed layout of
the last run of marb is in marb_routed.png (``make picture-routed``), its placement
by unit in marb_units.png (``flow/unit_picture.py``), marb_1g's routed
layout in marb_1g_routed.png (``make 1g-picture-routed``), marb_1g_eco's
in marb_1g_eco_routed.png (``make 1g-eco-picture``, with the 888 moved
pins on the north edge west of the notch), all of the layouts with the
read-hold mend, and the figures of
the last whole sign-off of each level in signoff.csv, which
``signoff run --record`` writes.

Since release 1.3 the records, the earlier ones included, name the
equivalence targets by their new names, ``make equivalence``,
``make equiv-eco``, ``make equiv-meco`` and ``make equiv-meco-bad``,
where each one's old name had the equivalence checker's name in place of
``equivalence`` or ``equiv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
     - ``QUEUE_DEPTH``
   * - sizing.rst
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 16,065
     - 78,039
     - 2 (of 2, 3, 4, 8)
   * - sizing.rst (placement)
     - timing repair after placement
     - +55.0
     - 0
     - +20.3
     - 
     - 
     - 18,682 (taps included)
     - 87,145
     - 2
   * - pin_access.rst
     - global routing, stopped in pin access
     - 
     - 
     - 
     - not reached
     - 
     - 
     - 
     - 2
   * - macro_pin_spacing.rst
     - detailed routing
     - +86.6 (global route)
     - 0
     - +15.0 (global route)
     - 12 tracks on 12 edges, free tracks left
     - 4,789
     - 
     - 
     - 2
   * - notch_markers.rst
     - detailed routing, sign-off routing check
     - +59.5
     - 0
     - +9.1
     - 12 tracks on 12 edges, free tracks left
     - 1,776 (sign-off: 0)
     - 20,339 (taps included)
     - 
     - 2
   * - clock_skew.rst
     - GDS, skew check failed at SS (130.5 ps)
     - +59.5
     - 0
     - +9.1
     - 11 tracks on 11 edges, free tracks left
     - 1,776 (sign-off: 0)
     - 20,339 (taps included)
     - 
     - 2
   * - signoff1.rst
     - GDS and whole sign-off: SIGNOFF FAIL
     - +62.0
     - 0
     - +7.7
     - 11 tracks on 11 edges, free tracks left
     - 1,776 (sign-off: 0; DRC deck 3,194)
     - 20,109
     - 104,837
     - 2
   * - signoff2.rst
     - GDS and whole sign-off: SIGNOFF FAIL (structure, electrical, ir)
     - +70.4
     - 0
     - +5.1
     - not kept (its log was overwritten)
     - 1,776 (sign-off: 0; DRC deck 0)
     - 20,136
     - 104,641
     - 2
   * - signoff2.rst (after the fixes)
     - GDS, sign-off of the changed checks: all passed but ir (VDD 5.11%, VSS 9.40%)
     - +86.6
     - 0
     - +10.7
     - 16 tracks on 16 edges, free tracks left
     - 1,776 (sign-off: 0; DRC deck 0)
     - 20,325
     - 
     - 2
   * - signoff3.rst
     - GDS from an empty build folder and whole sign-off: all passed but ir (VDD 5.11%, VSS 9.40%)
     - +86.6
     - 0
     - +10.7
     - 16 tracks on 16 edges, free tracks left
     - 1,776 (sign-off: 0; DRC deck 0)
     - 20,325
     - 106,685
     - 2
   * - hold_repair.rst (chains along the clock leaves, 353ad48)
     - routed layout, hold census
     - +83.5
     - 
     - +7.8
     - 
     - 
     - 
     - 97,052
     - 2
   * - hold_repair.rst (the same on eca6c2d, with the ECO band and spare leaves)
     - routed layout, hold census
     - +85.7
     - 
     - +11.4
     - 
     - 
     - 
     - 96,361
     - 2
   * - ir_drop.rst
     - GDS, sign-off's grid, drc and ir checks passed (VDD 1.93%, VSS 1.60%)
     - +86.2
     - 
     - 
     - 19
     - 1,776 (sign-off drc passed)
     - 
     - 
     - 2
   * - signoff4.rst
     - GDS of 528f7c8 and whole sign-off: all passed that finished, the timing audit timed out (SIGNOFF FAIL)
     - +81.2
     - 0
     - +13.5
     - 44
     - 1,776 (sign-off: 0; DRC deck passed)
     - 19,640
     - 98,084
     - 2
   * - eco_trial.rst
     - ECO on the routed base of 6b0304b, its own checks, proof equivalent
     - +17.5
     - 
     - +7.9
     - 
     - 1,776 (the base's notch markers)
     - 
     - 2,204 added, 2,182 moved, 1,503 removed (4.47% of 98,096)
     - 2
   * - release1.rst (marb)
     - GDS of bcb2a6a from an empty build folder, ``make release``: SIGNOFF PASS, recorded, and PASS under the release bars
     - +81.2
     - 0
     - +13.5
     - 44
     - 1,776 (sign-off: 0; DRC deck passed)
     - 19,640
     - 98,084
     - 2
   * - release1.rst (marb_eco)
     - the ECO on that base, ``make release``: SIGNOFF PASS, recorded, and PASS under the release bars
     - +25.2
     - 0
     - +6.4
     - 
     - 1,776 (the base's notch markers; sign-off: 0)
     - 19,741
     - 98,785 (2,204 added, 2,182 moved: 4.47%)
     - 2
   * - handoff.rst
     - hand-off views of both revisions of release1.rst, every read-back passed
     - +65.0 and +23.6 (hand-off netlist and SPEF)
     - 
     - +13.6 and +7.9 (hand-off netlist and SPEF)
     - 
     - 
     - 
     - 
     - 2
   * - spares.rst (``d17315d``)
     - GDS with 1,774 spare cells, own checks and the ECO's own checks passed; no sign-off run
     - +69.5
     - 0
     - +5.4
     - 32
     - 1,776 (the notch markers)
     - 19,824
     - 97,798 (1,774 spares)
     - 2
   * - clock_fixes.rst (marb)
     - GDS of 024efc9 from the clock tree stage, sign-off's slack check: passed
     - +97.6
     - 0
     - +2.2
     - 
     - 
     - 
     - 97,689
     - 2
   * - clock_fixes.rst (marb_eco)
     - the ECO on that base, sign-off's slack check: passed
     - +16.6
     - 0
     - +8.2
     - 
     - 
     - 
     - 98,965 (2,541 added, 2,173 moved: 4.83%)
     - 2
   * - spares.rst (revised plan, ``3f894ad``)
     - GDS with 1,992 spare cells after the merge of main, own checks, the ECO's own checks and sign-off's structure and electrical groups passed
     - +59.3
     - 0
     - +8.0
     - 16
     - 1,776 (the notch markers)
     - 19,877
     - 99,836 (1,992 spares)
     - 2
   * - handoff.rst (release 1.1, ``7b1f77b`` layouts)
     - hand-off views of marb, marb_eco and marb_meco, every read-back passed
     - +56.8, +10.2 and +10.1 (hand-off netlist and SPEF)
     - 
     - +11.6, +9.2 and +9.2 (hand-off netlist and SPEF)
     - 
     - 
     - 
     - 99,248, 99,599 and 99,599 (hand-off netlists)
     - 2
   * - meco.rst (trial 1, ``6e8e5b8``)
     - metal-only ECO on a trial base, no sign-off
     - -1,219
     -
     -
     -
     -
     -
     - 360 spares used
     -
   * - meco.rst (trial 2, ``6e8e5b8``)
     - metal-only ECO, read term after its cut point, groups in turns
     - -936
     -
     -
     -
     -
     -
     - 298 spares used
     -
   * - meco.rst (trial 3, ``dbdc728``)
     - metal-only ECO on the revised spare plan
     - -422
     -
     -
     -
     -
     -
     - 298 spares used
     -
   * - meco.rst (trial 4, ``30757fd``)
     - metal-only ECO, cells as chains of neighbours
     - -97
     -
     -
     -
     -
     -
     - 314 spares used
     -
   * - meco.rst (trial 5, ``805610c``)
     - metal-only ECO, LVT spares, groups built to the base's timing
     - +6.1
     - 0
     -
     -
     -
     -
     - 272 spares used
     -
   * - release11.rst (marb, ``b5c37ff``)
     - GDS, own checks, SIGNOFF PASS, recorded, and PASS under the release bars
     - +62.8
     - 0
     - +12.1
     -
     - 0 (sign-off)
     - 16,456
     - 99,236 (1,992 spares)
     - 2
   * - release11.rst (marb_eco, ``a77cba9``)
     - GDS, own checks, SIGNOFF PASS, recorded
     - +17.3
     - 0
     - +9.0
     -
     - 0 (sign-off)
     - 16,517
     - 99,587
     - 2
   * - release11.rst (marb_meco, ``a77cba9``)
     - GDS, own checks, SIGNOFF PASS (run alone after the first was killed for memory), recorded
     - +14.9
     - 0
     - +8.2
     -
     -
     -
     - 99,587 (274 spares used)
     - 2
   * - release11.rst (release run, marb, ``06378e4``)
     - GDS, own checks, SIGNOFF PASS, recorded, and PASS under the release bars
     - +62.8
     - 0
     - +12.1
     -
     - 0 (sign-off)
     - 16,456
     - 99,236 (1,992 spares)
     - 2
   * - release11.rst (release run, marb_eco, ``06378e4``)
     - GDS, own checks, SIGNOFF PASS, recorded, and PASS under the release bars
     - +17.3
     - 0
     - +9.0
     -
     - 0 (sign-off)
     - 16,517
     - 99,587
     - 2
   * - release11.rst (release run, marb_meco, ``06378e4``)
     - GDS, own checks, SIGNOFF PASS, recorded, and PASS under the release bars
     - +14.9
     - 0
     - +8.2
     -
     - 0 (sign-off)
     - 16,517
     - 99,587 (274 spares used)
     - 2
   * - meco.rst (trial 6, ``b5c37ff``)
     - metal-only ECO; sign-off failed electrical, 8 pins over the slew limit
     -
     -
     -
     -
     -
     -
     - 259 spares used
     - 2
   * - marb_1g_layout.rst (marb_1g attempt 1, ``368c4b7``)
     - GDS, own checks passed; sign-off stopped after equiv and rtl failed on 8 registers (scan restitch)
     - +30.2
     - 0
     - +7.1
     - 0
     - 1,776 (notch)
     -
     - 99,971
     - 2
   * - marb_1g_layout.rst (marb_1g attempt 2, ``d1f224f``)
     - GDS, own checks, SIGNOFF PASS, recorded
     - +37.5
     - 0
     - +7.1
     - 0
     - 0 (sign-off)
     - 16,481
     - 100,285 (1,992 spares)
     - 2
   * - release12.rst (release run, marb, ``7d76e05``)
     - GDS, own checks, PASS under the release bars, records matched
     - +62.8
     - 0
     - +12.1
     -
     - 0 (sign-off)
     - 16,456
     - 99,236 (1,992 spares)
     - 2
   * - release12.rst (release run, marb_eco, ``7d76e05``)
     - GDS, own checks, PASS under the release bars, records matched
     - +17.3
     - 0
     - +9.0
     -
     - 0 (sign-off)
     - 16,517
     - 99,587
     - 2
   * - release12.rst (release run, marb_meco, ``7d76e05``)
     - GDS, own checks, PASS under the release bars, records matched
     - +14.9
     - 0
     - +8.2
     -
     - 0 (sign-off)
     - 16,517
     - 99,587 (274 spares used)
     - 2
   * - release12.rst (release run, marb_1g, ``7d76e05``)
     - GDS, own checks, PASS under the release bars, records matched
     - +37.5
     - 0
     - +7.1
     -
     - 0 (sign-off)
     - 16,481
     - 100,285 (1,992 spares)
     - 2
   * - marb_1g_eco.rst (trial of the ECO on release 1.2's marb_1g, ``e5e704e``)
     - ECO, own skew check failed (89.9 ps at SS); sign-off, not recorded, failed clocks (port skew 55.3 ps, clock edge 87.1 ps at TT)
     - +7.4
     - 0
     - +6.4
     -
     - 0 (sign-off)
     - 16,600
     - 101,203
     - 2
   * - marb_1g_layout.rst (marb_1g release 1.3, attempts A and B)
     - GDS, skew read: 68.2 and 81.8 ps at SS
     -
     -
     -
     -
     -
     -
     -
     - 2
   * - marb_1g_layout.rst (marb_1g release 1.3, attempt C, ``ed2078a``)
     - GDS, own checks, SIGNOFF PASS, recorded (skew 62.7 ps at SS)
     - +71.7
     - 0
     - +2.5
     - 0
     - 0 (sign-off)
     - 16,446
     - 99,770 (1,992 spares)
     - 2
   * - marb_1g_eco.rst (marb_1g_eco on release 1.3's marb_1g, recorded at ``909515b``)
     - ECO, own checks, SIGNOFF PASS, recorded
     - +12.4
     - 0
     - +13.0
     -
     - 0 (sign-off)
     - 16,534
     - 100,386 (1,992 spares, none used)
     - 2
   * - release13.rst (release run, marb, ``e16b999``)
     - GDS, own checks, PASS under the release bars, records matched
     - +62.8
     - 0
     - +12.1
     -
     - 0 (sign-off)
     - 16,456
     - 99,236 (1,992 spares)
     - 2
   * - release13.rst (release run, marb_eco, ``e16b999``)
     - GDS, own checks, PASS under the release bars, records matched
     - +17.3
     - 0
     - +9.0
     -
     - 0 (sign-off)
     - 16,517
     - 99,587
     - 2
   * - release13.rst (release run, marb_meco, ``e16b999``)
     - GDS, own checks, PASS under the release bars, records matched
     - +14.9
     - 0
     - +8.2
     -
     - 0 (sign-off)
     - 16,517
     - 99,587 (274 spares used)
     - 2
   * - release13.rst (release run, marb_1g, ``e16b999``)
     - GDS, own checks, PASS under the release bars, records matched
     - +71.7
     - 0
     - +2.5
     -
     - 0 (sign-off)
     - 16,446
     - 99,770 (1,992 spares)
     - 2
   * - release13.rst (release run, marb_1g_eco, ``e16b999``)
     - GDS, own checks, PASS under the release bars, records matched
     - +12.4
     - 0
     - +13.0
     -
     - 0 (sign-off)
     - 16,534
     - 100,386
     - 2
   * - read_hold_layouts.rst (build 1, marb_eco on the mended RTL, ``566aed6``)
     - ECO, own checks: skew 84.7 ps at SS, over 80
     - +12.1
     - 0
     - +7.1
     -
     -
     -
     -
     - 2
   * - read_hold_layouts.rst (build 2, leaf drivers in the base, ``f1f8fda``)
     - ECO, own checks: a spare moved by the ECO's repair
     - +7.5
     - 0
     - +3.3
     -
     -
     -
     -
     - 2
   * - read_hold_layouts.rst (marb, recorded at ``dece000``)
     - GDS, own checks, SIGNOFF PASS, recorded
     - +37.5
     - 0
     - +12.4
     -
     - 0 (sign-off)
     - 16,401
     - 98,982 (1,992 spares)
     - 2
   * - read_hold_layouts.rst (marb_eco, recorded at ``dece000``)
     - ECO, own checks, SIGNOFF PASS, recorded
     - +15.9
     - 0
     - +1.7
     -
     - 0 (sign-off)
     - 16,461
     - 99,216 (1,992 spares, none used)
     - 2
   * - read_hold_layouts.rst (marb_meco, recorded at ``dece000``)
     - metal-only ECO, own checks, SIGNOFF PASS, recorded
     - +16.4
     - 0
     - +1.7
     -
     - 0 (sign-off)
     - 16,461
     - 99,216 (296 spares used)
     - 2
   * - read_hold_layouts.rst (marb_1g, recorded at ``dece000``)
     - GDS, own checks, SIGNOFF PASS, recorded
     - +46.1
     - 0
     - +13.0
     -
     - 0 (sign-off)
     - 16,547
     - 99,831 (1,992 spares)
     - 2
   * - read_hold_layouts.rst (marb_1g_eco, spare leaves up to 64, ``dece000``)
     - ECO, own checks, SIGNOFF FAIL on clock slew at TT (60.658 ps)
     - +13.7
     - 0
     - +7.3
     -
     - 0 (sign-off)
     - 16,600
     - 100,040 (1,992 spares, none used)
     - 2
   * - read_hold_layouts.rst (marb_1g_eco, spare leaves up to 54, ``6e433e7``)
     - ECO, own checks, SIGNOFF PASS, recorded
     - +0.4
     - 0
     - +12.7
     -
     - 0 (sign-off)
     - 16,599
     - 100,039 (1,992 spares, none used)
     - 2

Checks of every landing
-----------------------

``make ci`` runs the checks of every landing, in six chains side by side
(``tests/ci.sh``): the sign-off command's lock, design, bench, coverage and
mutant checks on marb, on marb_meco's patched copy and on marb_1g (whose
bench runs at 1.0 ns); the early sign-off of marb_eco and marb_meco on their
synthesized netlists, and of marb_1g and marb_1g_eco on marb_1g's synthesis
at 1.0 ns, side by side; synthesis
and the flow through placement with its own checks (unconstrained
endpoints, unclocked registers, combinational loops, generated clocks
without a master, constraints that match nothing, macro legality, supply
connections, and a copy with an unclocked spare flop, which must fail), the equivalence proof of the placed netlist against the RTL,
the early sign-off run on the placed DEF, the floorplan check (and its run
on a bad input, which must fail), the four-state simulation of the control
outputs, the scan shift through every chain (and a broken chain, which must
fail), and the request queue's state search (and a caught mutant, which it
must find). CI calls it from ``.ci/run``. It ends with a line
``N passed, N failed``. In a clean clone of ``c6c98e4`` with an empty HOME,
``.ci/run`` passed all 19 steps in 9 min 19 s, beside two sign-off runs of
release 1.3's release run of ``e16b999``; in a clean clone of ``dece000``,
with the bad case of the placed-stage checks added, it passed all 20 steps
in 13 min 40 s beside two sign-off runs, the longest chains being the
sign-off command's checks of marb, marb_1g and marb_meco (621, 629 and
635 s), and in a clean clone of ``a472129`` in 10 min 2 s. In the run of ``c6c98e4`` the longest chains were marb's
bench, coverage and mutants (497 s), marb_1g's (495 s) and marb_meco's
with its early sign-off (429 and 130 s). In a clean clone of ``909515b``
it had passed the same 19 steps in 8 min 44 s; the longest chain was marb_meco's bench, coverage and
mutants with its early sign-off (389 and 134 s), then marb's (464 s) and
marb_1g's (456 s), and marb_1g_eco's early sign-off took 175 s beside
marb_1g's. Release 1.2's CI (``7d76e05``) passed 18 steps in
11 min 28 s, beside the start of its release run and a sign-off run, with
the longest chains marb_1g's bench, coverage and mutants (613 s) and
marb's (621 s).

Targets
-------

The other targets of the Makefile:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make place``, ``make route``, ``make gds``
     - the base through detailed placement, detailed routing, the merged GDS
   * - ``make eco``
     - the ECO script on the routed base, into build/eco, with its GDS
   * - ``make eco-checks``, ``make equiv-eco``
     - the ECO's own checks (skew, downstream margin, pins and changed
       cells, spares, unloaded buffers) and the equivalence proof of its
       netlist
   * - ``make meco``, ``make meco-checks``, ``make equiv-meco``
     - the metal-only revision on marb_eco's routed database, into
       build/meco, with its GDS and the record of the spares used; its own
       checks (skew, downstream margin, the metal-only floorplan check,
       scan shift, four-state run, VERSION bit proof) and the equivalence
       proof against the patched RTL (``make equiv-meco-bad`` must fail)
   * - ``make check-spares``, ``make check-unloaded``
     - every spare of the plan there, free and tied, its flops on ungated
       clk leaves; no buffer without a load (each with a ``-bad`` run that
       must fail)
   * - ``make check-skew``, ``make check-eco-ports``, ``make check-eco-flops``
     - the base's own timing checks: core skew, the downstream margin at
       the ECO's 50% (588 ps, 500 ps for marb_1g), and the 150 ps provision
       at the cam2 and cam3 port flops (``make check-eco-flops-bad`` must
       fail)
   * - ``make signoff``
     - every level from an empty build folder: the flow, the ECO, the
       metal-only ECO, marb_1g's flow and marb_1g's ECO, then each level's
       own checks and sign-off, each recorded in runs/signoff.csv
   * - ``make release``
     - every level built again from an empty build folder, then each
       level's own checks and sign-off once under the release bars, where
       an open item fails and every figure must match the record of an
       earlier ``make signoff`` of the same commit. Three sign-off runs side
       by side ran out of 47 GB of memory twice: give
       ``SIGNOFF_JOBS=-j2 SIGNOFF_CORES="-j 4"``
   * - ``make 1g-TARGET``, ``make signoff-1g``
     - any flow or check target for marb_1g, the 1.0 GHz speed grade, in
       build/marb_1g (``make 1g-flow-all``, ``make 1g-check-skew`` and so
       on); ``make signoff-1g`` builds it from an empty folder and signs it
       off alone
   * - ``make 1g-eco``, ``make signoff-1g-eco``, ``make early-signoff-1g-eco``
     - marb_1g_eco, the top-level ECO of marb_1g, in build/marb_1g/eco
       (``make 1g-eco-checks``, ``make 1g-equiv-eco`` and so on);
       ``make signoff-1g-eco`` builds it afresh, runs its own checks (those
       of marb_eco, ``make 1g-eco-scan``, ``make 1g-eco-xprop``,
       ``make 1g-eco-random-start`` and ``make 1g-equiv-eco-bad``, which
       must find the difference) and signs it off, recorded;
       ``make early-signoff-1g-eco`` runs its early sign-off on marb_1g's
       synthesized netlist
   * - ``make eco-hold-trace``, ``make 1g-eco-hold-trace``
     - the ECO's first hold repair on the level's base, stopped after it:
       each added delay cell filed by the hold slack that its loads had
       before (missed the margin, met it, or behind another added cell);
       writes no database (runs/marb_1g_eco.rst)
   * - ``make path-kinds``, ``make 1g-path-kinds``
     - the worst setup path of each kind (grant loop, camera read ready,
       the inputs of cam2 and cam3, downstream, register files, ports) at
       the stage ``PATH_STAGE``
   * - ``make handoff``
     - the hand-off views of all five levels in build/handoff (GDS, LEF
       abstract, netlist, SPEF and timing models at SS and FF, standalone
       SDC of each mode and corner, the routed database), each read back
       once
   * - ``make model``
     - the two Murphi models of the reorder protocol (outside CI)
   * - ``make queue-states``
     - the proof that the two surviving request-queue mutants never change
       what the arbiter sees, over every state that the port's credits
       allow (about 25 s, also in CI)
   * - ``make hold-census``
     - the hold buffers of the routed base by kind of path and by stage
