marb_1g_eco: the top-level ECO of the 1.0 GHz grade
=====================================================

``marb_1g_eco`` is made from ``marb_1g`` as ``marb_eco`` is made from
``marb``: the same script (``eco/marb_eco.tcl``) on the level's routed
database, with the level's ECO constraints (``constraints/marb_1g_func_eco.sdc``,
the downstream port at 500 ps) and build folder (``build/marb_1g/eco``),
which ``tools/marb_1g.mk`` gives it (``make 1g-eco``). The script reads no
setting that differs between the two ECOs. ``marb_eco`` built with it comes
out byte for byte as released (final DEF ``a1fe93a86735``), and so do
``marb`` (``82e1abfbf750``) and ``marb_meco`` (``79cfa1dca604``), rebuilt on
commit ``e5e704e`` with ``make flow-all eco meco FLOW_THREADS=4``.

Since commit ``e5e704e`` the ECO prints, before its repairs (on the
estimates of the global routes) and at the end (on extracted wires), the
worst setup path at SS of each kind (``flow/path_kind_list.tcl``: grant
loop, camera read ready, the inputs of cam2 and cam3 that the move
stretches, downstream in and out at 500 ps, register files, display and
camera ports), the clock window of ``clk`` at SS with its earliest and
latest register, and each spare leaf's loads, edge and latest sink. The
skew at SS and FF in both modes is the own check ``make 1g-eco-skew``
(``flow/clock_skew.tcl``) on the ECO's database, and hold by mode comes from
sign-off.

Trial on release 1.2's ``marb_1g``
----------------------------------

The ECO ran on ``marb_1g`` as released (release 1.2, final DEF
``d46691658144``, copied from release 1.2's run), first with the script of
commit ``8f577d9`` and again with that of ``e5e704e``, which adds the
reports; both gave the final DEF ``693d7fd5583a``. Command::

   make LEVEL=marb_1g FLOW_BUILD=build/rel12_1g/flow ECO_BUILD=build/trial12/eco \
       FLOW_THREADS=4 -o <release 1.2's 6_final.odb> <the ECO's 6_final.odb>

Excerpts of ``build/trial12/eco/eco.log``::

   eco: 888 ports, 846 boundary flops, 1220 port buffers and inverters to move, 1501 buffers between them to remove
   eco: 846 flops on 21 of 22 spare leaves and 0 on other leaves, 0 kept on base leaves that would be left empty, leaves of up to 60 register pins
   eco: moved clock window at SS: 253.0 to 327.7 ps, skew 74.7 ps, earliest u_rob_cam1.g_resp[10].resp_entry[5]$_DFFE_PP_/CLK, latest u_rob_cam3.stage[0][102]$_DFFE_PP_/CLK
   eco: 2424 cells added, 2136 moved, 290 resized in place, 1506 removed: 4.55% of 100297 base cells added or moved
   eco: final slow: setup 13.6 ps (TNS 0.0 ps), hold 37.9 ps
   eco: final fast: setup 190.6 ps (TNS 0.0 ps), hold 7.5 ps
   eco: final clock window at SS: 252.1 to 342.0 ps, skew 89.9 ps, earliest u_rob_cam1.g_resp[10].resp_entry[11]$_DFFE_PP_/CLK, latest u_rob_cam3.stage[0][112]$_DFFE_PP_/CLK

.. list-table:: Setup at SS by kind of path, trial on release 1.2's layout
   :header-rows: 1

   * - Kind
     - Base (release 1.2, extracted)
     - Before the ECO's repairs (global routes)
     - After the ECO (extracted)
   * - Grant loop
     - +37.3 ps
     - +12.6 ps
     - +36.1 ps
   * - Camera read ready
     - +37.2 ps, ``cam3_rready`` to ``u_rob_cam3.stage[2][132]``
     - -200.6 ps, ``cam3_rready`` to ``u_rob_cam3.stage[0][3]``
     - +13.6 ps, ``cam2_rready`` to ``u_rob_cam2.stage[0][60]``
   * - cam2 and cam3 inputs to the moved flops
     - +37.2 ps (the read ready above)
     - -330.9 ps, ``cam2_bready`` to ``u_port_cam2.bid[4]``
     - +13.6 ps (the read ready above)
   * - Downstream inputs, at 500 ps
     - +52.8 ps
     - +37.3 ps
     - +47.7 ps
   * - Downstream outputs, at 500 ps
     - +48.2 ps
     - +46.1 ps
     - +43.9 ps
   * - Register files
     - +29.0 ps
     - -41.0 ps
     - +19.3 ps
   * - Whole design
     - +29.0 ps
     - -550.2 ps, ``u_port_cam2.bresp[0]`` to ``cam2_bresp[0]``
     - +13.6 ps

The base column is ``flow/path_kinds.tcl`` on release 1.2's final database;
the other two are the ECO's own reports. The figures are the router's timing
with the constraints' derates, not sign-off's.

.. list-table:: Skew, hold and changes, trial on release 1.2's layout
   :header-rows: 1

   * - Figure
     - Base (release 1.2)
     - After the ECO
   * - Core skew at SS, func and shift
     - 75.8 ps, 251.9 to 327.6 ps (``u_rob_cam1`` response register to
       ``u_rob_cam3``'s upper register file)
     - **89.9 ps**, 252.1 to 342.0 ps (``u_rob_cam1`` response register to
       ``u_rob_cam3.stage[0][112]``, a moved flop on spare leaf 8); limit 80
   * - Core skew at FF, func and shift
     - 56.3 ps
     - 72.0 ps, 148.9 to 220.9 ps (``u_rob_cam0`` response register to the
       same moved flop)
   * - Hold at SS / FF, func (sign-off)
     - +22.8 / +7.1 ps
     - +37.3 / +6.4 ps
   * - Hold at SS / FF, shift (sign-off)
     - as func
     - +37.3 / +6.4 ps
   * - Cells added and moved
     -
     - 2,424 and 2,136, 4.55% of 100,297 (limit 5%)

Hold in the shift mode, where each moved flop's scan links join a spare leaf
to base leaves, met at +6.4 ps at FF, the same as the functional mode, so the
ECO needs no hold repair in the shift mode and has no setting for one.

The spare leaves after the ECO, at SS (the ECO's report; input is the
arrival at the leaf buffer's input, edge its output slew):

.. list-table::
   :header-rows: 1

   * - Leaves
     - Parent net (its loads)
     - Register loads
     - Input
     - Edge
     - Latest sink
   * - 0 to 8
     - ``clknet_5_0__f_clk`` (29)
     - 9, 12, 11, 41, 47, 48, 47, 37, 60
     - 268.8 to 278.0 ps (base 262.2 to 269.8)
     - 17.5 to 66.1 ps
     - 314.9 to 342.0 ps
   * - 9 to 15
     - ``clknet_leaf_16_clk`` (27)
     - 60 each
     - 231.2 to 233.7 ps (base 227.4 to 229.9)
     - 57.8 to 65.3 ps
     - 291.3 to 304.7 ps
   * - 16 to 21
     - ``clknet_5_1__f_clk`` (22)
     - 60 each
     - 250.7 to 251.7 ps (base 246.0 to 247.0)
     - 52.6 to 57.6 ps
     - 303.8 to 308.0 ps

Sign-off of the trial (``signoff run signoff/marb_1g_eco.toml -j 4 --out
build/signoff/trial1``, 69 minutes, not recorded) gave SIGNOFF FAIL, with 28
groups passed (slack with 39 items, frozen with 10, equiv, lvs, drc, power,
ir and routing among them) and two failed:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 4160 s
           fail port_skew/func/SS/clk: 0.055343 ns (at most 0.05), u_rob_cam3.stage[0][112]$_DFFE_PP_/CLK at 0.3108, mean 0.2554; 48 of 4873 port registers over
           fail slew/func/TT: 87.133 ps (at most 60), u_port_cam2.ar_push_req[60]$_DFF_P_/CLK; 182 of 26859 pins over
           fail slew/shift/TT: 87.133 ps (at most 60), u_port_cam2.ar_push_req[60]$_DFF_P_/CLK; 182 of 26859 pins over
   ERROR record       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.007428 hold_slack_ns=0.006365 ...

The record error only says that ``marb_1g_eco`` had no recorded row yet.
Sign-off's own figure for the core skew was 78.0 ps (``clock_skew_ns``),
which its clocks group passed; the own check's 89.9 ps counts every register
and register file clock pin of ``clk``, clock gates aside, and is the one
that the specification's 80 ps is held to here.
The clock failures are the skew's cause seen from two more sides: the moved
flops on the late spare leaves stand 55 ps after the mean arrival of the
port registers (50 ps allowed), and the far sinks of the spare leaves that
the input flops chose for their early arrival (leaves 9 to 11 on
``clknet_leaf_16_clk``, with sinks up to 47 um from the leaf:
``u_port_cam2.ar_push_req[60]`` at x = 5.2 um hangs on leaf 10 at
x = 52.6 um) see an 87 ps edge at TT (60 ps allowed). Sign-off's
setup was +7.4 ps at SS (``cam2_bready`` to ``u_port_cam2.bid[0]``),
6 ps less than the ECO's own timing.

Cause
-----

The latest sinks after the move are moved flops on spare leaves 3 to 8,
which hang on ``clknet_5_0__f_clk``. Reading the base's tree
(``clkbuf_5_0__f_clk``, a BUFx12f at 27, 163 um) shows why: the tree's
hooks hang every spare leaf and register file leaf on the parent net of the
nearest standing leaf, and this net went to 29 loads across 55 um. Its
buffer takes 50 ps with a 108 ps edge, so its leaves arrive at 262 to
270 ps, the latest of the base, and the base's latest pins (the upper and
lower register files of ``u_rob_cam3``, 324 and 328 ps) hang there too. The
ECO then put 37 to 60 moved flops on each of these late spare leaves
(11 ps more from the load, and sinks spread over up to 16 ps more along
the band), and the parent's own arrival rose by 8 ps. The moved flops
themselves, not the siblings, set the new latest pin. The skew room of
4.2 ps in the base could not hold that, and the leaves of the other two
parents, which arrive 20 to 40 ps earlier, have no room left: each already
drives 60 registers, the fullest leaf of the base.

The ECO cannot gain leaves or retime the frozen tree, so the fix goes to
``marb_1g``'s layout (the specification's route for a base that leaves the
ECO no room): see ``runs/marb_1g_layout.rst``, section "Release 1.3".

The ECO on release 1.3's ``marb_1g``
------------------------------------

With ``marb_1g`` laid out again (commit ``ed2078a``, core skew 62.7 ps at
SS), the same script, unchanged and with no setting of its own, made
``marb_1g_eco``. ``make signoff-1g-eco SIGNOFF_CORES="-j 4"`` at commit
``cef34f9`` built it afresh in ``build/marb_1g/eco`` (final DEF
``e59d53bdc4ef``, the same as a run of the same script into another folder
before it), ran every own check and gave SIGNOFF PASS, recorded in
``runs/signoff.csv`` at ``909515b``.

.. code-block:: text

   eco: 846 flops on 21 of 22 spare leaves and 0 on other leaves, 0 kept on base leaves that would be left empty, leaves of up to 60 register pins
   eco: 2066 cells added, 2138 moved, 270 resized in place, 1450 removed: 4.21% of 99782 base cells added or moved
   eco: final clock window at SS: 251.4 to 314.5 ps, skew 63.0 ps, earliest u_rob_cam0.g_resp[14].resp_entry[13]$_DFFE_PP_/CLK, latest u_rob_cam1.u_sram_high.u_macro/rclk
   PASS clock skew func slow: 63.0 ps, limit 80 ps
   PASS clock skew func fast: 45.7 ps, limit 80 ps
   PASS downstream margin at 500 ps: 64.3 ps
   PASS eco/changes: 2066 cells added and 2138 moved, 4.21% of the base's 99782, limit 5% (270 resized in place, 1450 removed)
   check-spares: PASS spares/unmoved: 0 spares moved, resized or turned since the base
   Verdict: EQUIVALENT
   Verdict: NOT-EQUIVALENT        (the bad copy, cam3's B ID bits 0 and 1 with their D pins traded)
   SIGNOFF PASS marb_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Setup at SS by kind of path, on release 1.3's layout
   :header-rows: 1

   * - Kind
     - Base (``marb_1g``, extracted)
     - Before the ECO's repairs (global routes)
     - After the ECO (extracted)
   * - Grant loop
     - +86.1 ps
     - +64.2 ps
     - +81.8 ps
   * - Camera read ready
     - +72.2 ps
     - -254.8 ps, ``cam2_rready`` to ``u_rob_cam2.stage[0][124]``
     - +6.3 ps, ``cam3_rready`` to ``u_rob_cam3.stage[0][108]``
   * - cam2 and cam3 inputs to the moved flops
     - +72.2 ps
     - -337.5 ps, ``cam2_bready`` to ``u_port_cam2.bid[1]``
     - +6.3 ps (the read ready above)
   * - Downstream inputs, at 500 ps
     - +62.9 ps
     - +60.8 ps
     - +58.6 ps
   * - Downstream outputs, at 500 ps
     - +74.2 ps
     - +63.0 ps
     - +75.7 ps
   * - Register files
     - +70.7 ps
     - +53.4 ps
     - +56.8 ps
   * - Display ports
     - +83.3 ps
     - +71.2 ps
     - +15.9 ps, ``dsp0_rready`` to ``u_rob_dsp0.stage[1][100]``
   * - Whole design
     - +62.9 ps
     - -524.4 ps
     - +6.3 ps

Sign-off timed the same layout at +12.4 ps of setup at SS, on
``cam2_rready`` to ``u_rob_cam2.stage[0][97]``, so the camera read-ready
fan-out to the moved output stages stays the thinnest path, as the
specification expected: the ready pins now stand on the north edge while
the fan-out's first stages stay in the old band. The display ports fell
from +83.3 to +15.9 ps by the router's timing. Traced on
``dsp0_rready`` to ``u_rob_dsp0.stage[1][100]`` (``report_checks`` on both
databases with extracted wires), the path went from +142.8 to +21.6 ps:
the ECO's hold repair put one delay cell (``hold26641``, HB4xp67, 137.5 ps)
into the ready's fan-out tree, after the inverter that also drives five
other loads; the section "Where the hold repair put its delay cells"
below traces why. Sign-off puts every setup path of the ECO at +12.4 ps or
more.

.. list-table:: Skew, hold and changes, on release 1.3's layout
   :header-rows: 1

   * - Figure
     - Base (``marb_1g``)
     - After the ECO
   * - Core skew at SS, func and shift (own check)
     - 62.7 ps, 251.3 to 314.0 ps
     - 63.0 ps, 251.4 to 314.5 ps (``u_rob_cam0`` response register to
       ``u_rob_cam1``'s upper register file, neither moved)
   * - Core skew at FF, func and shift (own check)
     - 42.2 ps
     - 45.7 ps, 148.5 to 194.3 ps (the same register to
       ``u_rob_dsp0.stage[2][59]``)
   * - Port registers from their mean clock arrival, SS (sign-off)
     - 25.5 ps
     - 30.4 ps (50 ps allowed)
   * - Worst clock pin edge at TT (sign-off)
     - 45.6 ps
     - 47.0 ps (60 ps allowed)
   * - Hold at SS / FF, func (sign-off)
     - +27.5 / +2.5 ps
     - +34.7 / +13.0 ps
   * - Hold at SS / FF, shift (sign-off)
     - +27.5 / +2.5 ps
     - +34.7 / +13.0 ps
   * - Cells added and moved
     -
     - 2,066 (of which 1,529 hold delay cells) and 2,138, 4.21% of 99,782
       (limit 5%)
   * - Spares
     - 1,992
     - all 1,992 present, free and unmoved (own check)

The spare leaves after the ECO, at SS (the ECO's report):

.. list-table::
   :header-rows: 1

   * - Leaves
     - Parent (release 1.3)
     - Register loads
     - Input
     - Edge
     - Latest sink
   * - 0 to 8
     - a driver of their own on ``clknet_leaf_20_clk``
     - 57, 58, 47, 45, 48, 47, 47, 14, 12
     - 246.7 to 248.5 ps
     - 19.5 to 46.6 ps
     - 279.1 to 293.4 ps
   * - 9 to 15
     - a driver of their own on ``clknet_leaf_9_clk``
     - 60 each
     - 227.2 to 229.0 ps
     - 52.1 to 57.2 ps
     - 280.2 to 283.2 ps
   * - 16 to 21
     - a driver of their own on ``clknet_leaf_20_clk``
     - 60, 60, 60, 27, 53, 37
     - 249.8 to 251.3 ps
     - 24.1 to 53.7 ps
     - 280.8 to 297.8 ps

Every moved flop's clock now lies inside the base's window: the latest
spare-leaf sink, at 297.8 ps, comes 16 ps before the base's latest pin, and
the ECO's earliest and latest pins are registers and register files that it
did not move. The leaf choice is the script's, judged here by
the propagated tree timed again with the new loads at SS and FF (the own
skew check and sign-off's clocks group), not by the spare leaves' arrival
before the move. Hold in the shift mode met at +13.0 ps at FF, so the ECO
needs no shift-mode repair.

Figures of ``marb_1g_eco`` from its recorded run: power 125.4 mW at TT on
the workload, of which leakage 1.60 mW; SLVT 2.3% (2,307 of 100,386
cells); utilization 57.27% final on the base's die area (47,594 um2);
static drop VDD 2.36% and VSS 1.93% with 2.4 mW per register file;
16.0 GB/s and 1.0 grant a cycle; routing, DRC and LVS passed; equivalence
with the unchanged RTL by sign-off's equiv and rtl checks and by the own
proof. Its hand-off views are in ``runs/handoff.rst``.

Where the hold repair put its delay cells
-----------------------------------------

``make 1g-eco-hold-trace`` runs a copy of the ECO script, written by
``eco/hold_trace.py``, that stops after the first hold repair, on the same
base, constraints and global-route parasitics, and files each added cell by
the worst hold slack (both corners) that its loads had just before the
repair (``eco/hold_trace.tcl``). In the working build on release 1.3's
``marb_1g``, after the release run had started:

.. list-table::
   :header-rows: 1

   * - Delay cells added by the first hold repair
     - marb_1g_eco
     - marb_eco (``make eco-hold-trace``)
   * - in front of loads that missed the 5 ps margin
     - 558
     - 575
   * - in front of loads that met it
     - 416 (their loads had 9.4 to 24.1 ps)
     - 143 (8.1 to 24.5 ps)
   * - behind other added delay cells (chains)
     - 555
     - 393
   * - in all
     - 1,529
     - 1,111

So neither the global routes' estimates nor a path that the move changed
led the repair into ``dsp0_rready``'s fan-out: the router's hold repair
also pads paths that already meet its margin narrowly, unless an option of
its own turns that off (tools/README.rst names it). The cell before
``rebuffer8054/A`` is one of the 416; that path had +20.4 ps of hold at FF
just before the repair. Of the 416, by their first load, 181 stand on
the display ports' paths (``u_port_dsp0``, ``u_rob_dsp0``,
``u_port_dsp1``, ``u_rob_dsp1``) and 151 on cam0's and cam1's, which the
ECO does not move.

A trial in the same working build gave the ECO's hold repair that option,
in a copy of the script that is not committed, and its layout was not
signed off. By the router's timing it gave 951 delay cells,
3.62% of the base's cells added or moved (4.21% in the recorded ECO), setup
+13.7 ps at SS on ``cam3_rready`` (+6.3 ps), the display ports +79.4 ps
(+15.9 ps), the register files +40.3 ps (+56.8 ps), hold +6.8 ps at FF
(+13.9 ps) and core skew 62.6 ps at SS. The option is a candidate for the
next revision of the ECO; the released marb_eco and marb_1g_eco keep the
padding, since the option changes their layouts.
