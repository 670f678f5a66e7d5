Fourth whole sign-off
=====================

The fourth run signed off the base built from commit ``528f7c8`` with
``make flow-all``: the dense grid above M6 (ir_drop.rst), the scan chains
restitched along the clock leaves (hold_repair.rst), and the band along the
north edge with the 22 spare clock leaves for the ECO (eco_trial.rst). It
ran as ``signoff run signoff/marb.toml -j 8 --out build/signoff/full4``,
without --record, while the ECO trial and the hold experiments ran beside
it on the same machine.

Every check that finished passed, the static drop among them. The timing
audit of the functional and shift modes at SS, which the clocks, sdc,
constrained and exceptions checks share, did not finish within the
command's 60 minute time-out. It reads the paths of each of the 3,176 ports
on its own, and in the third run it had finished in about 55 minutes on a
quieter machine. The record check failed too, on the four figures that the
audit gives and on the cell area, which the hold fix lowered by 4%.

::

   PASS  slack        39 of 39 items passed, 491 s
   PASS  ir           drop/VDD 1.8707 % (at most 3), 13.1 mV; drop/VSS 1.6324 % (at most 3), 11.4 mV
   PASS  drc          3 of 3 items passed, 1612 s
   PASS  mutants      2 of 2 items passed, 1704 s
   ERROR clocks       openroad had not finished after 60 minutes (timing/func/SS/audit.log)
   FAIL  record       11 of 13 items passed
   SIGNOFF FAIL marb (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record

Both configurations now set ``patience = 2``, which doubles every time-out
of the command, and the next whole run records its figures.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack (ps)
     - Start and end
   * - func SS
     - setup
     - +81.2
     - g_queue[3].u_queue.age[0][1] to u_arbiter.issue_req[44] (the grant loop)
   * - func SS
     - hold
     - +33.0
     - u_rob_dsp0.wait_count[16] to the scan input of
       u_port_cam3.g_w_entry[4].entry_beat[133]
   * - func FF
     - setup
     - +337.9
     - cam1_rready to u_rob_cam1.stage[1][71]
   * - func FF
     - hold
     - +13.5
     - u_rob_cam3.stage[2][53] to u_rob_cam3.stage[2][60]
   * - shift SS
     - setup
     - +892.9
     - u_cfg.u_station.frame[11] to u_cfg.u_regs.address_q[3]
   * - shift SS
     - hold
     - +33.0
     - as func SS
   * - shift FF
     - setup
     - +1,044.8
     - as shift SS
   * - shift FF
     - hold
     - +13.5
     - as func FF

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - Fourth run
   * - Placed cells (fill, decap and taps aside)
     - 106,685
     - 98,084
   * - Cell area (um2)
     - 16,954
     - 16,270
   * - Setup at SS, hold at FF (ps)
     - +86.6, +10.7
     - +81.2, +13.5
   * - Static drop, VDD and VSS
     - 5.11%, 9.40%
     - 1.87%, 1.63%
   * - Power on the workload (mW)
     - 105
     - 105.4, of which the register files 80.5
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20

The project's own checks on the same layout all passed: scan shift through
17 chains (26,637 flops), the four-state simulation, SLVT 0.04% of 98,084
cells, core skew 50.7 ps at SS and 43.5 ps at FF in both modes, the
downstream margin at 588 ps +88.0 ps, and the floorplan rules.
