Release 1.0
===========

Release 1.0 of both revisions was built and signed off from a clean clone
of commit ``bcb2a6a`` with an empty build folder, by ``make release
SIGNOFF_JOBS=-j2 SIGNOFF_CORES="-j 4"`` on 2026-12-24. That target runs
``make signoff``, which builds and records both levels, and then
``signoff run --release`` for each level, in a run of its own since the
release bars refuse to record.

``make signoff``
----------------

The flow took the base from synthesis (06:30 UTC) to its routed database
and merged GDS (06:32), and the ECO script took that database to its own
(06:34). The project's own checks of each level ran next, and then the two
sign-off runs side by side on 4 cores each, marb in 4,491 s and marb_eco in
4,257 s. The timing audit that the clocks, sdc, constrained and exceptions
checks share took about 50 minutes of that, on one core each, within
the doubled time-out.

::

   SIGNOFF PASS marb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS marb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each run wrote its 15 figures to runs/signoff.csv (``record`` is N/A in a
run that records). The other checks that did not apply: the kit has no
antenna rules, no view is listed as rebuilt, no macro is a hardened block,
no fault is listed, and marb freezes nothing. marb_eco's ``frozen`` check
passed: the clock tree, the logic, the outline, the pin order, the pins and
V7 to M9 are unchanged from the base but for the listed exceptions, and
every exception matches a change.

The project's own checks, all passed (the port flop check was added after
the run):

.. list-table::
   :header-rows: 1

   * - Check
     - marb
     - marb_eco
   * - Scan shift through every chain (``check-scan``)
     - 17 chains, 26,637 flops
     - 17 chains in the base's order (``eco-checks``)
   * - Four-state simulation of the control outputs (``check-xprop``)
     - 0 unknown of 44 outputs in and after reset
     - the same RTL and netlist logic (equivalence below)
   * - SLVT share (at most 28%)
     - 0.04%: 38 of 98,084 cells
     - 0.3%: 322 of 98,785 cells
   * - Core clock skew, SS and FF, both modes (80 ps)
     - 50.7 and 43.5 ps
     - 65.5 and 49.7 ps
   * - Downstream margin at 588 ps
     - +88.0 ps
     - +74.9 ps
   * - Pins
     - floorplan rules: outline, notch, macros, pin-access gaps
     - 888 of 888 cam2 and cam3 pins on the north edge west of the notch,
       on M5 or M7, in the base's order; 0 other pins moved
   * - Utilization over the L (final)
     - 56.51%
     - 56.80%
   * - Cells added and moved (at most 5% of the base's 98,096)
     -
     - 2,204 added and 2,182 moved, 4.47%
   * - cam2 and cam3 port flops, 150 ps at SS (``check-eco-flops``,
       added at ``8406df0`` and run afterwards on a copy of these layouts)
     - 224.2 ps on the paths leaving the 558 capture flops, 419.9 ps on
       those reaching the 288 launch flops
     - the flops moved
   * - Equivalence of the netlist with the unchanged RTL
     - sign-off's equiv check
     - equivalence checker: EQUIVALENT, and sign-off's equiv check

Worst paths
-----------

Sign-off's slack check, in ps. The shift mode's worst hold path is the
functional mode's, as both hold the same scan paths.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode, corner
     - Setup
     - Setup path
     - Hold
     - Hold path
   * - marb
     - func SS
     - +81.2
     - ``g_queue[3].u_queue.age[0][1]`` to ``u_arbiter.issue_req[44]``
       (the grant loop)
     - +33.0
     - ``u_rob_dsp0.wait_count[16]`` to the scan input of
       ``u_port_cam3.g_w_entry[4].entry_beat[133]``
   * - marb
     - func FF
     - +337.9
     - ``cam1_rready`` to ``u_rob_cam1.stage[1][71]``
     - +13.5
     - ``u_rob_cam3.stage[2][53]`` to the scan input of
       ``u_rob_cam3.stage[2][60]``
   * - marb
     - shift SS
     - +892.9
     - ``u_cfg.u_station.frame[11]`` to ``u_cfg.u_regs.address_q[3]``
     - +33.0
     - as func SS
   * - marb
     - shift FF
     - +1,044.8
     - as shift SS
     - +13.5
     - as func FF
   * - marb_eco
     - func SS
     - +25.2
     - ``cam2_bready`` to ``u_port_cam2.bid[1]``
     - +26.8
     - ``g_queue[9].u_queue.in_req[37]`` to
       ``g_queue[9].u_queue.g_entry[1].entry_req[37]``
   * - marb_eco
     - func FF
     - +291.9
     - ``cam3_bready`` to ``u_port_cam3.bid[3]``
     - +6.4
     - as func SS
   * - marb_eco
     - shift SS
     - +892.9
     - as marb
     - +26.8
     - as func SS
   * - marb_eco
     - shift FF
     - +1,044.8
     - as marb
     - +6.4
     - as func SS

marb_eco's worst setup path runs from ``cam2_bready`` at the north edge to
the B channel's load logic, which stayed in the cam2 band, and back to the
moved ``bid`` register. Its worst hold path at FF, +6.4 ps, joins two flops
of request queue 9 in the hub, neither of which the ECO moved. The base's worst hold
at FF is +13.5 ps, so that path lost at least 7 ps in the ECO. Its launching
flop hangs on the clock leaf ``clkbuf_leaf_67_clk``, which drove 55 sinks in
the base, 45 of them port flops of cam2 (43, ``u_port_cam2.ar_push_req``
among them) and cam3 (2). The ECO
moved those onto the spare leaves, as the frozen tree requires, so the leaf
drives 10 sinks and launches earlier (0.133 ns at FF in marb_eco), while
the capturing flop behind its clock gate keeps its arrival. Counted in the
two hand-off netlists.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - marb
     - marb_eco
   * - Placed cells (fill, decap and taps aside)
     - 98,084
     - 98,785
   * - Cell area (um2)
     - 16,270
     - 16,370
   * - Wire length (um)
     - 801,051
     - 937,806
   * - Power on the workload, TT (mW)
     - 105.4, of which the register files 80.5
     - 105.7, of which the register files 80.6
   * - Static drop, VDD and VSS (at most 3%)
     - 1.87%, 1.63%
     - 2.00%, 1.63%
   * - Clock latency and skew, SS (sign-off's figures)
     - 258.6 ps, 45.2 ps
     - 259.1 ps, 56.1 ps
   * - Timed endpoints, exceptions
     - 111,228; 17 covering 188 endpoints
     - the same
   * - Lines, branches, mutants and control mutants
     - 100%, 99.66%, 93.3%, 100%
     - the same RTL and bench

Notes that sign-off printed
---------------------------

These are the command's own notes, not misses. They say what it left out
or estimated:

- ``drc``: the deck ran on 97 of the die's 484 windows, drawn by seed, and
  117,615 (marb) and 119,732 (marb_eco) markers in 14 rules that stock
  blocks break too were not judged. The register file is a black box taken
  as its LEF pins.
- ``slack`` and ``power``: paths through the register file and its power
  are estimates, since its views are typical only.
- ``power``: the activity comes from a run without cell delays, so glitch
  power is left out.
- ``routing``: nets with a non-default rule were held to the LEF's spacing.
- ``corners``: one set of RC rules serves the slow and the fast corner.
- ``constrained``: ``rst_n`` and ``ring_rst_n`` are timed by
  ``set_max_delay`` alone.
- ``sdc`` (marb_eco): the flow's SDC names constraints/marb_func.sdc, which
  the ECO's functional mode does not list: that mode lists
  constraints/marb_func_eco.sdc, which sets the downstream budget to 588 ps
  and then sources constraints/marb_func.sdc.
- ``mutants``: the two surviving request-queue mutants are those that
  ``make queue-states`` shows never change what the arbiter sees.

Release bars
------------

``make release`` then ran ``signoff run signoff/LEVEL.toml -j 4 --release
--out build/signoff/release/LEVEL`` for both levels side by side, on the
same layouts, marb in 3,685 s and marb_eco in 3,401 s:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS marb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS marb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars the record check compares every figure with
runs/signoff.csv, and all matched; both reports carry ``"release": true``.
The slacks, drop, power and notes were those of ``make signoff`` above.
Release 1.0 is signed off at commit ``bcb2a6a``.
