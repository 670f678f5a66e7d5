Open items
==========

Release 1.3 is signed off at ``e16b999``: one ``make release`` in a clean
clone with an empty build folder built all five levels in 10 min 40 s,
every final DEF equal to its record's, and gave SIGNOFF PASS for marb,
marb_eco, marb_meco, marb_1g and marb_1g_eco under the release bars, with
every own check passing and every record item matching, in 3 h 10 min
(runs/release13.rst). The hand-off views of all five levels come from that
run's databases (runs/handoff.rst). There is no signoff/pending file. CI
(``.ci/run``) in a clean clone of ``c6c98e4`` with an empty HOME passed 19
of 19 steps in 9 min 19 s. What stays open, and the weaknesses that the
runs show:

* marb_1g_eco passes with +12.4 ps of setup at SS, on ``cam2_rready`` to a
  moved cam2 reorder output stage: the ready pins now stand on the north
  edge while the fan-out's first stages stay in the old band, and the ECO
  may not move them (the spare leaves have no room for them). Its display
  ports fell from +83.3 to +15.9 ps by the router's timing, since the
  ECO's hold repair put a 137 ps delay cell into ``dsp0_rready``'s fan-out,
  on a path whose base hold was +15.9 ps at FF. ``make 1g-eco-hold-trace``
  traced why: the router's hold repair also pads paths that meet its margin
  narrowly, and 416 of marb_1g_eco's 1,529 delay cells (143 of marb_eco's
  1,111) went in front of loads that had 8 to 25 ps of hold before it. A
  trial with the repair held to the paths that miss (not committed, not
  signed off) gave 951 delay cells, 3.62% changed, setup +13.7 ps and the
  display ports +79.4 ps by the router's timing, with hold +6.8 ps at FF;
  the released ECOs keep the padding. Hold is +13.0 ps at FF in both modes,
  and 4.21% of marb_1g's cells were added or moved (runs/marb_1g_eco.rst).
* Release 1.3's marb_1g has +2.5 ps of hold at FF (+7.1 ps in release
  1.2's layout), on ``cam3_wdata[95]`` to its capture flop, which the ECO
  moves; its setup rose from +37.5 to +71.7 ps (runs/marb_1g_layout.rst).
* Sign-off's own core skew figure differs from the project's skew check:
  78.0 ps against the own check's 89.9 ps on the ECO's trial, and 46.1 ps
  against 62.7 ps on release 1.3's marb_1g. The own check, which counts
  every register and register file clock pin of ``clk``, is the one that
  the 80 ps limit and the 65 ps budget are held to (runs/marb_1g_eco.rst).
* marb_meco's record is release 1.1's; three sign-off runs side by side do
  not fit in memory, so it was not recorded again beside the release run.
  Its layout is the same file byte for byte, and its run under the release
  bars matched every recorded figure.
* The locked limits of marb_eco and marb_meco now hold the downstream
  port at 588 ps, the requirement's budget after the ECO, where they kept
  the base's 470 ps as a floor before. Their constraints already used
  588 ps, so no layout changed, and their sign-off runs under the release
  bars judge them against it. That open item is closed.
* Closed in release 1.3: release 1.2's marb_1g had 75.8 ps of core skew
  at SS of the 80 ps allowed, and the ECO of the 1 GHz part was not part
  of release 1.2. The trial of that ECO on it gave 89.9 ps; release 1.3's
  marb_1g has 62.7 ps, and marb_1g_eco 63.0 ps (runs/marb_1g_eco.rst).
* The first layout of marb_1g failed sign-off's equivalence on eight
  registers: the scan restitch moved a buffer that a placement repair had
  shared between a scan output and functional loads. The restitch is
  mended and marb's layout is unchanged by it (runs/marb_1g_layout.rst).
  The project's own equivalence proof runs on the placed netlist only, so
  it did not see the fault, which arose at the clock tree stage;
  sign-off's equivalence of the final netlist is what caught it.
* The clock-leaf walk stands in both eco/marb_eco.tcl and
  flow/cts_finish.tcl. marb_1g runs the shared flow scripts and needed no
  walk of its own, so it adds no third copy; the two released copies stay,
  since merging them changes released scripts.
* marb_eco and marb_meco keep thin setup and hold margins: +17.3 and
  +14.9 ps at SS, +9.0 and +8.2 ps at FF. The worst setup
  paths run from a camera input through logic to a port flop, which lies
  outside the 150 ps provision of the cam2 and cam3 port flops (a
  register-to-register rule).
* The register file has only a typical timing view, and its power is
  Liberty's at the workload plus the specification's 2.0 mW (2.4 mW for
  marb_1g), so paths through it and the drop figures are estimates.
* Sign-off's DRC runs its deck on 97 of the die's 484 windows, drawn by
  seed, and leaves markers in rules that stock blocks break too unjudged.
  The register file is a black box there.
* The router of the layout tool keeps 1,776 markers at the notch-edge pins
  that sign-off's routing check does not find (runs/notch_markers.rst).
* A capture cycle of scan (``scan_mode`` 1, ``scan_en`` 0) is not a timed
  mode of its own.
* The spare flops can't be dont_touch, since the tree builder stops on such
  a flop, so the flow's repairs size them or swap their threshold like any
  other flop; 216 of the 218 end as RVT ``SDFHx1`` where the plan makes
  them LVT. A patch takes a spare flop as it stands.
* The unpatched bench, which marb, marb_eco, marb_1g and marb_1g_eco run,
  tests read hold on dsp0 and on each reorder slot of cam1 only, so a fault in one
  slot of another port would pass it; such a fault survives as mutant 108
  (``u_rob_cam0.unread_due``, one slot of cam0 that never brings read
  hold) in marb's, marb_1g's and marb_1g_eco's runs. The patched bench of marb_meco tests
  read hold in each of the 96 slots of the six ports, fails when a case
  misses its slot, and catches 108 (eco/marb_meco/README.rst). The
  testbench is locked for release 1.2, so that the function cannot drift
  while marb_1g's timing is closed, and the slot sweep reaches the base's
  bench only when a later functional release renews the lock.
* In a four-state simulation of the RTL, every port's ``bvalid`` and what
  follows from it go unknown when the NoC drives ``dn_bid`` unknown while
  ``dn_bvalid`` is low, as the AXI4 rules allow: the south-edge unit routes
  a B response by shifting the valid bit by the ID, and a shift by an
  unknown amount is unknown even for a 0. The routed netlist stays known
  in the same run (runs/xprop_idle_ids.rst). The four-state check drives
  known IDs and sign-off's bench runs in two states, so neither sees it; a
  chip's own four-state simulation of the RTL would.
* The hand-off views (runs/handoff.rst): the abstract has no OVERLAP shape,
  since the kit's technology LEF has no such layer; the models were read
  back by OpenSTA only; the register file cell is empty in the GDS. Timed
  flat at FF in a small top with the hand-off netlist and SPEF, hold at
  each register-to-register endpoint of every level moved by at most
  0.1 ps against the block alone (runs/handoff.rst); that top drives
  ``clk`` as the block's constraints do and has no clock wire of its own,
  so the chip should still time the block's hold flat.
  Release 1.2's views of all four levels were written from its release
  run's databases, with every read-back passing and ``make handoff-bad``
  failing each one on its bad input (runs/handoff.rst).
* The branch of the ring station that waits for an earlier acknowledge to
  fall (rtl/marb_ring_station.sv line 88) is not covered, and cannot be
  reached at the specified clock frequencies.

The RTL of the 1.0 function was frozen at commit ``5da0be0``. Release 1.1
changed it structurally at ``fdab7da`` (cut points and metal-programmable
VERSION bits, which the equivalence checks prove keep the 1.0 function),
and the 1.1 function stands only in the patches of eco/marb_meco/.
