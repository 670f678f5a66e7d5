Open items
==========

Release 1.3 is signed off at ``e16b999`` (runs/release13.rst), with the
old read hold. The reorder buffer's read-hold mend changed the RTL of every
level, and all five were laid out again and signed off in recorded runs of
``make signoff-LEVEL`` (runs/read_hold_layouts.rst), every own check
passing. There is no signoff/pending file. CI (``.ci/run``) in a clean
clone of ``a472129`` with an empty HOME passed 20 of 20 steps in 10 min 2
s. What stays open, and the weaknesses that the runs show:

* No ``make release`` run has been made of the layouts with the read-hold
  mend, so no run under the release bars stands for them, and the hand-off
  views come from the working build's databases (runs/handoff.rst).
* marb_1g_eco passes with +0.4 ps of setup at SS, on ``cam2_rready`` on the
  north edge through the read-ready fan-out, which stays in the old band, to
  a moved cam2 reorder output stage, and +12.7 ps of hold at FF. The router
  gave +5.3 ps on the same layout. A repair of that path on the routed
  database was not tried in this round.
* marb_eco and marb_meco pass with thin margins: +15.9 and +16.4 ps of setup
  at SS, +1.7 ps of hold at FF. The worst setup paths run from
  ``cam3_rready`` through the read-ready fan-out to a moved cam3 reorder
  output stage, and the worst hold path is a scan link between two of
  cam2's write input flops, which the ECO moves to the band
  (runs/read_hold_layouts.rst).
* The ECO's hold repair also pads paths that meet its 5 ps margin narrowly:
  154 of marb_1g_eco's 1,286 delay cells and 466 of marb_eco's 1,583 went
  in front of loads that had met it (``make 1g-eco-hold-trace``, ``make
  eco-hold-trace``). A trial on release 1.3's marb_1g_eco with the repair
  held to the paths that miss gave 3.62% changed instead of 4.21%
  (runs/marb_1g_eco.rst); the ECO script keeps the padding.
* Closed with the new layouts: release 1.3's marb_1g had +2.5 ps of hold
  at FF, and marb_1g now has +13.0 ps; marb_meco's record was release
  1.1's, and it now has a recorded run of its own
  (runs/read_hold_layouts.rst).
* Sign-off's own core skew figure differs from the project's skew check:
  78.0 ps against the own check's 89.9 ps on the ECO's trial, and 46.1 ps
  against 62.7 ps on release 1.3's marb_1g. The own check, which counts
  every register and register file clock pin of ``clk``, is the one that
  the 80 ps limit and the 65 ps budget are held to (runs/marb_1g_eco.rst).
  On marb_eco laid out with the read-hold mend sign-off gives 67.2 ps
  against the own check's 73.5 ps.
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
* The ``read_hold`` case of every level's bench puts the backlog in the
  reorder slot that allocation gives it, one slot of each port; the slot
  sweep over all 96 slots stands only in marb_meco's patched bench
  (eco/marb_meco/README.rst). The read-hold mutant of the mended RTL (107,
  the not-picked term of one slot's wait in dsp1's reorder buffer) is caught
  on every level. The three survivors, 0, 11 and 20, are the request
  queue's two, which ``make queue-states`` proves, and a select of a
  ``VERSION`` bit tied low, which ``make version-bits`` proves.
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
and the 1.1 function stands only in the patches of eco/marb_meco/. The
read-hold mend (``566aed6``) changed the reorder buffer's function in every
level.
