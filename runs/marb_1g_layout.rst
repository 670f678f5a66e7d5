marb_1g layouts
===============

``marb_1g`` is the base laid out again for a 1.0 GHz core clock. The plan
for closing it listed five levers in order: synthesis at the new period,
threshold voltage chosen by slack, the capture flops of the ready inputs on
early clock leaves, a compact hub, and as the last resort a restructure of
the grant loop in the RTL. Each layout was judged at placement, after the
clock tree and at global routing, and its worst path of each kind read with
``make 1g-path-kinds PATH_STAGE=...`` (``flow/path_kinds.tcl``, slow corner,
the ECO's downstream budget of 500 ps, placement estimates of the wires
before routing and extracted wires after it).

Both layouts below are lever 1 alone: the base's synthesis script at
1.0 ns, then the base's flow, settings and hooks with ``marb_1g``'s
constraints (``make 1g-flow-all FLOW_THREADS=8``, about two and a half
minutes). The flow's repairs already choose among LVT, RVT and SLVT by
slack, which is lever 2. The paths showed no need for levers 3 to 5, so none
was tried and the RTL is unchanged.

Synthesis
---------

At 1.0 ns synthesis gave 78,375 cells, of which 26,641 registers, against
78,318 at 1.176 ns for the base, and estimated the clock met with 7 ps to
spare. The grant loop, which the plan expected to need about 115 ps, was not
among the worst paths of the placed design.

Attempt 1: the base's flow (commit 368c4b7)
-------------------------------------------

Placement closed at +53.2 ps with ideal clocks, the tree at +6.6 ps after its
repair, and global routing left 25 edges over their adjusted capacity, each
with free tracks. The routed database gave +30.2 ps of setup and +7.1 ps of
hold by the router's extraction, and every own check passed (skew 74.6 ps at
SS, the downstream margin at 500 ps +37.7 ps, the port flops 236.2 and
172.0 ps).

Sign-off's equivalence failed. Eight registers,
``u_port_dsp0.g_w_entry[0..7].entry_beat[8]``, had another next state than
in the synthesized netlist and the RTL:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 699 s
         fail registers: 8 of 26828 registers' next states differ from the
         synthesised netlist: u_port_dsp0.g_w_entry[0].entry_beat[8], ...

Traced stage by stage, the placed netlist was still right: the eight D pins
hang on an inverter behind ``rebuffer13927``, a buffer that the placement
repair put on the net of ``u_port_dsp0.w_in_beat[8]``, and that buffer also
led to a scan output. After the clock tree its input was the net of
``u_rob_dsp0.wait_count[14]``. The restitch of the scan chains along the
clock leaves moves the scan output's path to a chain's new last flop, and it
moved the buffer next to the old last flop without asking whether the
buffer fed anything else. In the base no such buffer is shared, so the fault
never showed there. The sign-off run was stopped after those checks.

``flow/scan_restitch.tcl`` now moves the path only below the buffers that
feed nothing but the scan output. marb rebuilt from the clock tree with the
changed script gave a final DEF byte for byte equal to release 1.1's (first
sha1 digits ``82e1abfbf750``), so the released levels' layouts and figures
are unchanged.

Attempt 2: with the restitch fix (commit e6d35e1)
-------------------------------------------------

The same netlist and placement. The restitch now joins the chains with
1,757 links between leaves (16,936 before), the tree's repair leaves
+2.2 ps, and the routed database +29.5 ps of setup and +6.9 ps of hold by
the router's extraction.

.. list-table:: Worst setup slack by kind of path, SS, in ps
   :header-rows: 1

   * - Kind
     - marb at 1.176 ns, final
     - marb_1g placed
     - marb_1g after the tree
     - marb_1g final
     - Worst path of marb_1g, final
   * - grant loop
     - +55.9
     - +93.9
     - +48.4
     - +37.3
     - ``g_queue[8].u_queue.age[0][0]`` to ``u_arbiter.issue_req[35]``
   * - camera read ready
     - +38.9
     - +136.1
     - +30.8
     - +37.2
     - ``cam3_rready`` to ``u_rob_cam3.stage[2][132]``
   * - downstream inputs
     - +50.7
     - +117.2
     - +44.9
     - +52.8
     - ``dn_awready`` to ``u_dn.aw_balance[3]``
   * - downstream outputs
     - +124.9
     - +106.1
     - +28.7
     - +48.2
     - ``u_rst_sync.stage2`` to ``dn_bready``
   * - register files
     - +67.8
     - +62.6
     - +2.2
     - +29.0
     - ``u_rob_cam3.slot_live[2]`` to ``u_rob_cam3.u_sram_low`` ``raddr_in[0]``
   * - display ports
     - +99.9
     - +77.4
     - +61.1
     - +47.7
     - ``u_rst_sync.stage2`` to ``dsp0_bvalid``
   * - whole design
     - +38.9
     - +53.2
     - +2.2
     - +29.0
     -

marb's column is the release 1.1 layout timed the same way, with the ECO's
downstream budget of 588 ps. At 1.0 ns the loop's cells are mostly RVT and
LVT, and its 37 ps of slack leave the RTL restructure unused. The camera
read-ready fan-out keeps about the base's slack, so its capture flops stay
where the tree put them. The tightest paths are the register file read
addresses, whose macro timing is a typical view with a 10% derate.

Hold buffers (``make 1g-hold-census``, FF, functional mode): 9,002 in all,
4,563 on port inputs, 2,985 on register file inputs, 1,209 on scan links and
245 between registers. The worst hold slack is +13.8 ps at FF and +21.4 ps
at SS by the router's extraction. SLVT is 761 of 100,285 cells (0.76%).

Sign-off of attempt 2
---------------------

After the shift constraints took marb_1g's own period for the ring crossing
(commit d1f224f, no layout change), ``signoff run signoff/marb_1g.toml -j 8
--record`` gave SIGNOFF PASS with 28 checks passed in 55 min 44 s, recorded
in runs/signoff.csv, and the own checks all passed on the same layout.

.. code-block:: text

   setup/func/SS  0.037496 ns  cam3_rready to u_rob_cam3.stage[2][132]$_DFFE_PP_/D
   hold/func/FF   0.00711 ns   dn_rdata[92] to u_dn.r_data_q[92]$_DFF_P_/D
   drop/VDD       2.2929 %     16.1 mV at u_rob_cam3_u_sram_low_u_macro_clock_leaf
   drop/VSS       1.8896 %     13.2 mV at clkbuf_leaf_92_clk
   total          125 mW on the run test=workload,seed=14, mode func, corner TT
   SIGNOFF PASS marb_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the 125.0 mW, the twelve register files are taken at 2.4 mW each
(28.8 mW), and leakage is 1.58 mW. The skew is 75.8 ps at SS and 56.3 ps at
FF in both modes, the downstream margin at 500 ps +48.2 ps, and the port
flops keep 236.2 ps after the capture flops and 165.5 ps into the launch
flops.

The own checks that simulate take marb_1g's design file: the four-state
run and the three random starts (seeds 1 to 3, each also setting the ring
clock's phase) run the core clock at 1.0 ns, and both passed. The scan
shift check simulates the shift mode, whose clock is 10 ns at every level,
and shifted 256 bits through all 17 chains (26,855 flops) without a
mismatch.

What was not tried
------------------

Lever 3 (the ready inputs' capture flops on early leaves) and lever 4 (a
compact hub) were not needed, since neither the camera read-ready paths nor
the loop showed wire as their limit. Lever 5, the loop's restructure, was
not written.

Release 1.3: the layout laid out again for the ECO
--------------------------------------------------

The trial of the top-level ECO on release 1.2's layout (``runs/marb_1g_eco.rst``)
gave 89.9 ps of core skew at SS against 80 ps, and named the cause in this
layout: the tree's hooks hang the register file and spare leaves on the
parent nets of the nearest standing leaves, and one such net,
``clknet_5_0__f_clk``, carried 29 loads with a 108 ps edge. The
specification's route for that case is a new ``marb_1g`` from the same RTL
with the cause fixed in its own settings and a base skew of at most 65 ps
at SS, so that the recorded worst shift of the move (+14.8 ps) still fits.

The fix is one hook in ``flow/cts_finish.tcl``, off unless the level's
settings name it (``MARB_ADDED_LEAF_DRIVERS`` and ``MARB_SPARE_LEAF_ADVANCE``
in ``flow/config_1g.mk``): the added leaves of the named kinds on each parent
net get a driver of their own, so the standing leaves keep the load that the
tree was built for and the ECO's load on a spare leaf no longer reaches
them. ``marb``'s settings name none, and its final DEF is still
``82e1abfbf750``. Each attempt was a full ``make 1g-flow-all`` in a folder
of its own (about three and a half minutes), read with the skew of every
register clock pin of ``clk`` at SS on extracted wires (the own check's
measure):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Drivers
     - Core skew at SS
     - What limited it
   * - A
     - register file and spare leaves, each group on a copy of its parent's
       buffer on the net above the parent
     - 68.2 ps, 235.9 to 304.1 ps
     - the register file leaves of ``u_rob_dsp1`` and ``u_rob_cam1``, each
       pair on a driver of its own, now came first (235.9 to 238.3 ps), and
       the spare leaves of ``clknet_leaf_16_clk`` at 241 ps
   * - B
     - spare leaves alone, as in A
     - 81.8 ps, 233.9 to 315.7 ps
     - the spare leaves of ``clknet_leaf_16_clk`` came at 234 ps, while the
       register files of ``u_rob_cam3`` stayed on the slow parent net
       (313.9 and 315.8 ps)
   * - C (kept)
     - register file and spare leaves, each driver placed on the parent net
       or the net above it and given the clock buffer (BUFx4f to BUFx16f)
       whose mean sink arrival, timed on the propagated tree with estimated
       wires, lies nearest the median register arrival, or 15 ps ahead of
       it for spare leaves
     - **62.7 ps** at SS, 251.3 to 314.0 ps; 42.2 ps at FF
     - the gated branches' leaves (251 to 253 ps, as in release 1.2) and
       the register files of ``u_rob_cam1`` (313.4 and 314.1 ps), whose
       driver stayed on the parent net since the net above gave an earlier
       arrival still further from the median

The 15 ps advance of the spare leaves follows from the trial: a spare leaf
with 60 sinks came 11 ps later than with 12, and its sinks spread over up
to 16 ps more. Attempt C's hook report (``4_1_cts.log``)::

   clock tree: register clock pins at 241.3 to 314.6 ps at SS on estimated wires, median 284.8 ps
   clock tree: clock_added_leaf_driver_7 drives 9 spare leaves taken off clknet_5_0__f_clk, on clknet_leaf_20_clk as BUFx12f_ASAP7_75t_L, sinks at 281.3 ps against 269.8 ps
   clock tree: clock_added_leaf_driver_8 drives 6 spare leaves taken off clknet_5_1__f_clk, on clknet_leaf_20_clk as BUFx12f_ASAP7_75t_L, sinks at 279.6 ps against 269.8 ps
   clock tree: clock_added_leaf_driver_9 drives 7 spare leaves taken off clknet_leaf_16_clk, on clknet_leaf_9_clk as BUFx4f_ASAP7_75t_L, sinks at 266.2 ps against 269.8 ps

``make 1g-flow-all`` at commit ``ed2078a`` (FLOW_THREADS=4) gave the same
final DEF as attempt C at 8 threads (``e13428ba54d1``). Setup by kind at SS
on the final database (``make 1g-path-kinds``), against release 1.2's:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.2
     - Release 1.3
   * - Grant loop
     - +37.3 ps
     - +86.1 ps
   * - Camera read ready
     - +37.2 ps
     - +72.2 ps, ``cam3_rready`` to ``u_rob_cam3.stage[2][40]``
   * - Downstream inputs / outputs, at 500 ps
     - +52.8 / +48.2 ps
     - +62.9 / +74.2 ps
   * - Register files
     - +29.0 ps
     - +70.7 ps
   * - Whole design
     - +29.0 ps
     - +62.9 ps, ``dn_awready`` to ``u_dn.u_aw_fifo.count[1]``

The register files and the read-ready stages of ``u_rob_cam3`` were late
clocks in release 1.2, which set both the skew and the worst setup paths;
with their clocks in the window, every kind gained 10 to 50 ps. The own
checks on the new layout: skew 62.7 / 42.2 ps at SS / FF in both modes, the
downstream margin at 500 ps +62.9 ps, the port flops 243.0 ps after the
capture flops and 159.6 ps into the launch flops (150 ps asked), SLVT
1.97%, utilization 57.01%, and the scan shift and four-state run passed.
