Layouts with the read-hold mend
===============================

The reorder buffer's read hold had two faults. The hold fell at the first
backlog beat read out, although the rest of that slot and any later slot of
the same ID were still due backlog, so fresh beats starved the backlog
again. And the wait counters and the hold's set term counted cycles in which
``rready`` stalled the output stage, so a master that held ``rready`` low
put its port into read hold after 32 cycles, and its reads stopped long
before its 16 slots were taken. The mend (``566aed6``) keeps the hold while
a due beat not written at the previous edge remains, and counts a wait only
in a cycle in which the output stage has room. The testbench's
``read_hold`` and ``rready_stall`` cases fail on the old RTL (2 reads
granted in the hold on each port, and 2 of 16 reads issued under the stall)
and pass on the new one (``dece000``).

The change reaches every level, so each was built again from synthesis with
the flow, the ECO and the metal-only ECO, at 4 threads, in the working build,
and signed off in a recorded run. The faults in the ECO scripts that the new
layouts showed are below, each with its mend.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - What it showed
     - Mend
   * - 1: the mended RTL with the settings of release 1.3
     - marb: setup +66.3 ps, hold +10.4 ps by the router's timing, core skew
       71.6 ps at SS (own check). marb_eco: core skew 84.7 ps at SS, over
       the 80 ps limit, the latest pin a moved cam3 output-stage flop on a
       spare leaf (342.2 ps). marb_1g: setup +31.6 ps, hold +2.8 ps, skew
       55.1 ps at SS.
     - The base's settings give the added register-file and spare leaves
       drivers of their own, the spare leaves 15 ps early, as marb_1g's
       did (``f1f8fda``). marb_1g's layout did not change (its DEF is the
       same file).
   * - 2: those settings in every level
     - marb: setup +31.7 ps, hold +12.6 ps by the router's timing, skew 72.8
       ps at SS and 51.6 ps at FF. marb_eco: skew 73.3 ps at SS, but its
       spare check failed: ``spare_g071_tiehi_0`` had moved one site west.
     - A copy of the ECO script that printed the spare's place after each
       step showed that ``repair_design``, run with the scan controls' case
       analysis lifted, moved it outside the locked detailed placement. The
       spares stay locked through the whole ECO (``9b35c08``).
   * - 3: spares locked in the ECO
     - Every spare of both ECOs in place. marb_meco's bad proof found no
       patch cell that reads dsp0's fill bits 1 and 2, which the new patch
       mapping puts on two cells; trades of two pins of one cell (dsp0 bits
       2 and 3, dsp1 bits 0 and 1) ended without an answer, since with the
       reset threshold of 2 they change nothing before a ring write.
     - The bad proof trades the first pin that reads bit 1 with the first
       that reads bit 2 (``db311c3``): NOT-EQUIVALENT in about 4 minutes.
   * - 4: recorded sign-off of marb_eco and marb_1g_eco at ``dece000``
     - marb_eco: SIGNOFF PASS. marb_1g_eco: SIGNOFF FAIL on clocks, its
       clock slew at TT 60.658 ps against 60 ps on
       ``u_port_cam2.w_in_beat[15]/CLK``, 17 pins over. Its spare leaves
       took up to 64 register pins, as many as marb_1g's fullest leaf, and
       four of them had clock edges of 60.7 to 63.2 ps at SS in the ECO's
       own report, where marb_eco's, held to 54 by its base, stayed at 53.1
       ps or less.
     - A spare leaf takes at most 54 register pins (``6e433e7``). marb_1g_eco
       then uses all 22 spare leaves, with a worst edge of 57.4 ps at SS.
       marb_eco's limit was 54 already.

The router's timing of the final layouts, at the end of each level's flow or
ECO:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF (sha256)
     - Setup at SS
     - Hold at FF
     - Changed
   * - marb
     - ``f1d900276989``
     - +31.7 ps
     - +12.6 ps
     -
   * - marb_eco
     - ``3fc449aa5d95``
     - +14.6 ps
     - +1.1 ps
     - 2,126 added and 2,165 moved, 4.33% of 98,994
   * - marb_meco
     - ``5f36ac753c22``
     - +13.6 ps
     - +1.1 ps
     - 296 spares used, 442 nets routed again
   * - marb_1g
     - ``12fac4093c19``
     - +31.6 ps
     - +2.8 ps
     -
   * - marb_1g_eco
     - ``e288e4efc567``
     - +5.3 ps
     - +13.4 ps
     - 1,833 added and 2,176 moved, 4.02% of 99,843

The ECOs' hold repair again pads paths that meet its 5 ps margin (``make
eco-hold-trace``, ``make 1g-eco-hold-trace``): of marb_eco's 1,583 delay
cells 559 stand in front of loads that missed the margin, 466 in front of
loads that met it with 5.0 to 24.2 ps, and 558 behind other delay cells; of
marb_1g_eco's 1,286, 558, 154 (7.4 to 24.5 ps) and 574.

Hold buffers of the bases (``make hold-census``, ``make 1g-hold-census``):
marb 8,659, of which 5,132 on port inputs and 2,095 on register file inputs;
marb_1g 8,959, of which 5,167 and 2,442.

Sign-off
--------

Each level's own checks, then ``signoff run --record``, by ``make -k -j2
signoff-marb_eco signoff-marb_1g_eco signoff-marb_meco signoff-marb
signoff-marb_1g SIGNOFF_CORES="-j 4" FLOW_THREADS=4 CHECK_THREADS=4`` at
``dece000`` from 11:19, two runs at a time, about 75 minutes each; marb_1g_eco
again by ``make signoff-marb_1g_eco`` on its rebuilt ECO (``6e433e7``) from
13:51. Every own check passed in every run, each bad copy failing as it must.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Own checks (skew at SS / FF, downstream margin)
   * - marb
     - SIGNOFF PASS, 28 passed
     - +37.5 ps, ``cam2_bready`` to a cam2 B counter flop
     - +12.4 ps, a scan link in cam1's write buffer
     - 72.8 / 51.6 ps, +65.4 ps at 588 ps
   * - marb_eco
     - SIGNOFF PASS, 29 passed
     - +15.9 ps, ``cam3_rready`` to a moved cam3 reorder output stage
     - +1.7 ps, a scan link between two of cam2's write input flops
     - 73.5 / 56.4 ps, +46.9 ps
   * - marb_meco
     - SIGNOFF PASS, 29 passed
     - +16.4 ps, the same path
     - +1.7 ps, the same path
     - 73.5 / 56.2 ps, +46.8 ps
   * - marb_1g
     - SIGNOFF PASS, 28 passed
     - +46.1 ps, a queue's age to the arbiter's issue register
     - +13.0 ps, a cam0 reorder write address to its register file
     - 55.1 / 40.5 ps, +36.3 ps at 500 ps
   * - marb_1g_eco, spare leaves up to 64
     - SIGNOFF FAIL, 28 passed, clocks failed (slew 60.658 ps at TT)
     - +13.7 ps
     - +7.3 ps
     - 69.3 / 47.4 ps, +41.9 ps
   * - marb_1g_eco, spare leaves up to 54
     - SIGNOFF PASS, 29 passed
     - +0.4 ps, ``cam2_rready`` to a moved cam2 reorder output stage
     - +12.7 ps, a scan link in dsp0's reorder buffer
     - 66.6 / 45.8 ps, +42.3 ps

The verdict lines::

    SIGNOFF PASS marb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL marb_1g_eco (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS marb_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS marb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS marb_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS marb_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each run wrote its figures to signoff.csv. In every level the bench passed
16 of 16 items (12 runs, the order run with the ``read_hold`` and
``rready_stall`` cases), with 100% of lines and 99.66% of branches (99.67%
on marb_meco's patched copy) and 27 of 30 and 20 of 20 mutants; the
survivors are 0, 11 and 20, and the read-hold mutant 107 is caught by the
order run. Static drop: marb VDD 1.86% and VSS 1.60%, marb_eco and
marb_meco 2.00% and 1.60%, marb_1g 2.25% and 1.93%, marb_1g_eco 2.36% and
1.93%. Power on the workload at TT: marb 106.0 mW, marb_eco and marb_meco
106.4 mW, marb_1g 125.8 mW, marb_1g_eco 126.2 mW. marb_meco used 296
spares, 275 of them for its logic; its frozen check passed with only M1 to
M7 and V1 to V6 changed.

marb_1g_eco passes setup by 0.4 ps. The router's timing of the same layout
gave +5.3 ps, and the worst path is the one that release 1.3's marb_1g_eco
had at +12.4 ps: ``cam2_rready``, now on the north edge, through the
read-ready fan-out that stays in the old band, to a moved output stage. A
repair of that path on the routed database was not tried in this round.

marb_eco's and marb_meco's final DEFs were built again in a clean clone of
``6e433e7``, where the spare leaves are held to 54 register pins, and are
byte for byte the recorded ones (the base's fullest leaf already had 54).
Every ECO script and patch in the tree is run by the build of some level,
so none is kept outside it.

CI
--

In a clean clone of ``dece000`` with an empty HOME and no other environment
than PATH, ``.ci/run`` passed 20 of 20 steps in 13 min 40 s, beside two of
the sign-off runs above. The new step, ``ci-checks-bad``, passed: the
placed-stage checks fail on a copy of the placed base with an unclocked
spare flop (``CI FAIL: 1 unclocked register/latch pin``). The longest
chains were the sign-off command's lock, design, bench, coverage and mutant
checks of marb, marb_1g and marb_meco's patched copy (621, 629 and 635 s).
In a clean clone of ``a472129``, which holds these records, it passed 20 of
20 steps in 10 min 2 s with the machine otherwise idle.

Not run
-------

No ``make release`` run was made of these layouts, so no run under the
release bars stands for them, and their records come from the recorded runs
above alone.
