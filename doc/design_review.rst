Orchha-MARB design review
=========================

The plan was reviewed before design work began, by working concrete cases
through it. Every fault that could be shown with a failing case is listed
below with its fix. Rows 1 to 15 come from the review of the plan, rows 16
to 19 from a second review, rows 20 to 26 from the review of the plan for
release 1.1 (spare cells and the metal-only revision ``marb_meco``), and rows
27 to 31 from the review of the plan for release 1.2 (``marb_1g``, the
1.0 GHz speed grade). Where a later row changed an earlier fix, the earlier
row gives the fix as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Single-beat reads with ``dn_arready`` high. A freed downstream entry
       reaches the grant loop four cycles after the grant, and only two
       registers hold requests, so grants come at half the rate.
     - serious
     - AR and AW issue FIFOs of six entries at the south edge, bypassed when
       empty, with their free entries counted in the hub.
     - ``grant_rate`` run, ``FIGURE grants_per_cycle`` at least 1.0
   * - 2
     - dsp0 has reads A and B of ID 1 and C of ID 2, returned B, A, C. With
       B's backlog served first, C's first beat leaves 13 cycles after it
       arrived, against a limit of 6.
     - serious
     - A due beat written in the previous cycle takes the read port first,
       and the backlog uses the free cycles.
     - ``order`` run, this sequence, with the 6-cycle check on every beat
   * - 3
     - A head waits longer than half the range of a free-running time stamp.
       The modular compare then calls it the youngest, and later requests of
       its priority win.
     - serious
     - Per-entry ages that start at 0 and stop at 63, with rotation among
       equal ages.
     - ``age`` run, a head held for over 2,000 cycles behind a full class
   * - 4
     - ``rst_n`` pulses in mid-traffic while the NoC runs on. Stale R beats
       come back on reused IDs, a half-sent W burst takes the next write's
       beats, and a stale completion wraps a class count.
     - serious
     - ``rst_n`` is the ARESETn of all seven AXI interfaces, so the masters
       and the NoC port are reset with the block.
     - ``core_reset`` run, with the master and NoC models reset by ``rst_n``
   * - 5
     - A ring access is in flight when one reset pulses alone. The core side
       replays the last access or loses the new one while the ring reports
       it done.
     - serious
     - Each side sees the other's synchronized reset state. An access that
       meets a reset completes once or returns status ``10``.
     - ``core_reset``, ``ring_reset`` and ``both_resets`` runs, in each cycle
       of a transfer, from a random start state
   * - 6
     - ``rst_n`` falls just after an edge while ``cam0_awready`` and
       ``cam0_awvalid`` are high. The synchronously reset ready is still high
       at the next edge, so the master completes a transfer that is dropped.
     - serious
     - Every ready and valid output passes one AND gate with the
       asynchronously asserted reset.
     - ``core_reset`` and ``ring_reset`` runs, resets at random phases with
       handshakes pending
   * - 7
     - An exclusive read leaves as ARID ``{port, 00, slot}`` and its
       exclusive write as AWID ``{port, id}``. The NoC's monitor cannot pair
       them, so the write always fails and the master retries forever.
     - serious
     - No lock signals on any port. Exclusive access is not supported, as the
       interface document states.
     - none needed, the ports carry no lock signal
   * - 8
     - With the bounding box as the die, utilization is counted over the
       whole square, or the L runs at 69% when 52% is applied to the square,
       and the abstract covers the display partition.
     - serious
     - The die is the L outline, with utilization measured over the L. The
       fallback blocks the notch and draws it in the LEF.
     - floorplan check in CI, utilization over the L at 52%
   * - 9
     - The die is sized from plain flop areas, and the scan swap then raises
       starting utilization from 52% to about 57%.
     - serious
     - The L is sized with every flop at its scan flop's area.
     - floorplan check in CI, run after the scan swap
   * - 10
     - One queue alone is accepted at edge a, popped at a+3, and accepts again
       at a+5, so it gives 0.8 grants a cycle at depth 4 and 0.4 at depth 2.
     - minor
     - The rate of one queue is ``QUEUE_DEPTH / 5``, and one grant a cycle
       needs several busy queues, as the specification states.
     - ``grant_rate`` run, which names how many queues it drives
   * - 11
     - A 42 um camera band holds a 33.6 um macro with 8.4 um to spare, and a
       pair of macros facing one way hides one pin edge.
     - minor
     - Staggered pairs, buses over the macros on M5 to M7, and a 5 um
       pin-access gap in front of each pin edge.
     - floorplan check in CI (macro orientation and keep-outs) and the
       placement picture
   * - 12
     - The port budgets left out OCV and insertion. Display has about 650 ps
       inside the block, not 729 ps.
     - minor
     - The budget formula counts 5% OCV, insertion and port skew.
     - budget table of the specification, checked by sign-off timing from the
       first placed run
   * - 13
     - Two completions a cycle through two register stages let a class count
       read four transactions high, not two.
     - minor
     - None beyond stating four, because it only delays a grant.
     - none needed
   * - 14
     - A class change that waits for its queue to have nothing outstanding
       never applies under constant traffic.
     - minor
     - The queue gets no grants while it drains for a class change.
     - ``classes`` run, a change in mid-traffic
   * - 15
     - A master that sends its AW but holds back its W beats blocks the W
       channel for every port behind it.
     - minor
     - An AW is granted only once its whole burst is in the port's 8-beat
       write buffer (see row 18).
     - ``writes`` run, one slow W master with traffic on the other ports
   * - 16
     - A steady stream of fresh due beats on one port takes the read port
       every cycle, and a due backlog of another ID waits without limit.
     - serious
     - After a due backlog beat has waited 32 cycles the port enters read
       hold, and its reads are not granted until the backlog has drained.
     - ``order`` run, a fresh stream against a backlog
   * - 17
     - The pressure rule had no direction, but a display buffer is in danger
       when nearly empty and a camera buffer when nearly full.
     - serious
     - Display ports are under pressure when ``fill <= threshold``, camera
       ports when ``fill >= threshold``.
     - ``priority`` run, each side of the threshold on both kinds of port
   * - 18
     - With only the first W beat required, a master that stalls after that
       beat holds the W channel and blocks every port's writes.
     - serious
     - An 8-beat write buffer per port, and an AW is granted only once its
       whole burst is buffered.
     - ``writes`` run, a master that stalls after its first beat
   * - 19
     - The ring port had no ready, so it could not refuse bytes while its
       station was in reset, and those bytes were lost.
     - serious
     - ``ring_in_ready`` and ``ring_out_ready`` on the ring port.
       ``ring_in_ready`` is low while the station is in reset.
     - ``ring_reset`` run, bytes offered to the station in reset
   * - 20
     - The 1.1 function is put in ``rtl/`` behind a top-level parameter. The
       frozen levels' RTL must stay as it is, a design file can't set a
       parameter, so ``marb_meco``'s checks would run the 1.0 function, and
       the 1.0 bench's VERSION check would fail on the 1.1 netlist.
     - serious
     - ``rtl/``, ``model/`` and ``tb/`` stay at 1.0. The 1.1 changes are
       patches in ``eco/marb_meco/`` that make applies to a copy, and
       ``marb_meco`` has its own design file on that copy.
     - ``marb_meco``'s bench, coverage, mutants, rtl and equiv on the patched
       copy; ``marb`` and ``marb_eco`` pass on the unpatched sources
   * - 21
     - VERSION 0x0100 to 0x0101 "by re-tying" fails: VERSION is a constant,
       synthesis folds it into the read logic, and bit 0 has no pin to
       reconnect.
     - serious
     - VERSION is built from metal-programmable bits, a kept tie pair and an
       AND read term per bit (``marb_version_bit``).
     - the ECO's VERSION change by reconnecting ties, read back as 0x0101 by
       the patched bench on ``marb_meco``'s netlist and 0x0100 on
       ``marb_eco``'s
   * - 22
     - A sparse spare mix (about 2 flops and 8 gates per 400 um2) can't hold
       12 register bits with their write, reset and read terms and 20 to 25
       gates at each port, and copying whole cones would add the table
       select and the read multiplexer too.
     - serious
     - Denser clusters at the configuration registers, the hub and each
       port's pressure and priority logic beside the grid, and named cut
       points in the base so that only the new function is patched.
     - the ECO's record of every spare used, its place and distance, and the
       free spares left in each cluster
   * - 23
     - A spare flop beside a W skid buffer, a reorder buffer or a queue
       payload hangs on a gated leaf; used as an H bit it captures only while
       that gate is enabled.
     - serious
     - Spare flops only on ungated clk leaves, never on the ECO's spare
       leaves.
     - ``make check-spares`` and its bad case; the patched bench writing and
       reading H on ``marb_meco``'s netlist
   * - 24
     - A display port at threshold 13 with H = 2 holds while fill <= 15 and a
       camera port at threshold 2 with H = 2 while fill >= 0, so pressure
       never ends.
     - serious
     - The hold bound stops at 14 (display) and 1 (camera); thresholds 15
       and 0 keep their always-on meaning.
     - hysteresis cases of the patched ``priority`` run at thresholds 0, 1,
       13, 14 and 15 with H from 0 to 3 on both kinds of port
   * - 25
     - The flag fed back through a multiplexer with an unknown select and
       equal inputs stays unknown in a four-state simulation.
     - minor
     - The next value is written enable AND (entry OR (flag AND hold)).
     - the four-state run of ``marb_meco``'s control outputs
   * - 26
     - ``marb_meco``'s frozen table without the supply layers, no delay cell
       among the spares while ``marb_eco`` has under 8 ps of hold at FF,
       spare flops loading the ECO's spare leaves, no 588 ps margin run on
       ``marb_meco``, and spares in the macros' pin-access gaps.
     - minor
     - V7 to M9 frozen, a hold delay cell in every spare group, spare flops
       off the ECO's spare leaves, spares out of the gaps, and the margin run
       on ``marb_meco``.
     - ``marb_meco``'s frozen check, its FF hold slack, the skew and slew
       checks, the margin check and the floorplan check
   * - 27
     - The 1 GHz part is the same chip, so the SoC floorplan rework reaches
       it too, yet a plan that keeps the base's pin map with a 40%
       downstream budget leaves no room for its ECO. At 1.0 ns and 500 ps
       the base's downstream margin of +50.7 ps scales to about -37 ps, and
       ``marb_eco``'s ``cam3_rready`` path (+17.3 ps) to about -80 ps, behind
       a clock tree that the ECO cannot change.
     - serious
     - ``marb_1g`` is laid out ECO-ready as the base is: timed with the
       downstream budget at 50% (500 ps), no useful skew on the downstream
       flops, and the north band, the spare clock leaves and the 150 ps
       provision at the cam2 and cam3 port flops kept. Its ECO is a later
       release, and the integration notes say that the 1 GHz part on the
       reworked floorplan needs it.
     - ``make 1g-check-eco-ports`` (margin at 500 ps) and
       ``make 1g-check-eco-flops`` on ``marb_1g``'s layout
   * - 28
     - Continuous integration took 19 min 42 s with three levels, and a
       synthesis at 1.0 ns with an early sign-off of a 99,000-cell netlist
       with 3,176 ports alone would take it past 20 minutes.
     - serious
     - Integration runs steps that share no build product side by side,
       with ``marb_1g``'s synthesis and early sign-off among them.
     - the integration time of the release commit in a clean clone, in the
       README
   * - 29
     - The grant loop uses about 1,080 ps in the base and must lose about
       113 ps at 1.0 GHz. SLVT gains about 15% on a cell's delay and nothing
       on wire or on the flops' own arcs, so layout alone leaves no margin,
       and a plan that keeps the RTL fixed leaves no way out after a miss.
     - serious
     - A restructure of the loop is planned as the last lever: a patch that
       make applies to a copy of the RTL for ``marb_1g`` alone, keeping the
       one-cycle loop, every latency and the ports' behaviour. Until
       ``marb_1g`` passes sign-off it stays out of ``make signoff`` and
       ``make release``.
     - ``marb_1g``'s sign-off; the patch was not needed (see the record of
       the layout attempts)
   * - 30
     - At 1.0 ns the ring clock is exactly five core periods, and with no
       seed given every run starts the ring clock at 1.933 ns, so each ring
       edge falls 67 ps before every fifth core edge for the whole run and
       the crossing is seen at one alignment only.
     - minor
     - Each run of ``marb_1g``'s bench gets its own seed, which sets the
       ring clock's starting phase, spread over the core period.
     - the seeds of ``marb_1g``'s design file, and the random-start check,
       which passes each of its seeds to the bench
   * - 31
     - The random-start check takes the bench period from the base's design
       file, so ``marb_1g``'s reset runs would go at 850 MHz.
     - minor
     - Every own check that simulates the core clock takes its period from
       the level's design file (random starts and the four-state run).
     - ``make 1g-check-random-start`` and ``make 1g-check-xprop`` at 1.0 ns
   * - 32
     - The plan kept the ECO's skew in the window by choosing spare leaves
       whose arrival lies inside the base's sink window, but every spare
       leaf already drives base registers, so the rule rejects nothing.
       The recorded ECO runs on ``marb`` moved the skew at SS by -5.7 to
       +14.8 ps through the moved flops' load on the parent nets, and
       ``marb_1g`` had 4.2 ps of room.
     - serious
     - Leaf choices are judged by the propagated tree timed again with the
       new loads at SS and FF. The trial's skew after the move decides at
       once whether ``marb_1g`` must be laid out again, then with a base
       skew of at most 65 ps at SS.
     - ``marb_1g_eco``'s own skew check at SS and FF in both modes; the
       trial's record (``runs/marb_1g_eco.rst``): 89.9 ps at SS on release
       1.2's ``marb_1g``, so ``marb_1g`` was laid out again, at 62.7 ps
   * - 33
     - The ECO could move more of the read-ready fan-out (the stage flops,
       about 564 for cam2 and cam3), but the 22 spare leaves have room for
       about 35 flops beyond the port flops, and the frozen tree can't gain
       leaves; the rest would fall to late standing leaves and take most of
       the 5% budget.
     - serious
     - The ECO only sizes, buffers and clones on the new routes, within the
       frozen logic rule and the 5%. A fan-out miss goes to ``marb_1g``'s
       layout.
     - the trial's path record by kind; the ECO's change count check
   * - 34
     - A fix of ``marb_1g``'s layout in the shared flow scripts would build
       ``marb`` with another tree, so ``marb_eco``'s database would no
       longer match the released one.
     - serious
     - A ``marb_1g`` fix lives in its own settings (``flow/config_1g.mk``)
       and is off by default in the shared scripts; ``marb``'s and
       ``marb_eco``'s final DEFs must come out byte for byte as released. A
       new ``marb_1g`` replaces release 1.2's, is signed off, recorded and
       handed off anew.
     - ``marb``'s and ``marb_eco``'s final DEF digests against release
       1.2's, in the release record
   * - 35
     - The ECO reads only the functional constraints, so its hold repair
       never sees the shift mode, while each moved flop's scan links now
       join a spare leaf to base leaves across the clock window at FF.
     - minor
     - The trial reports hold in both modes; the ECO would repair the shift
       mode where it misses, as a setting of the level.
     - the trial's hold by mode (+6.4 ps at FF in both modes, so no shift
       repair was needed); sign-off's hold in shift at FF
