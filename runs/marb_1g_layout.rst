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
