Static drop: the grid above M6
==============================

The third whole sign-off (signoff3.rst) left the static drop open at 5.11%
on VDD (35.8 mV at the lower cam3 register file) and 9.40% on VSS (65.8 mV
at the upper cam0 register file), against 3% per rail. The drop analysis of
sign-off (``signoff run signoff/marb.toml --only ir``, out folder ir0) on
the same layout, rebuilt from commit ``aa91f87``, gave the same figures.
Sign-off takes the power of the workload run, and each register file counts
its Liberty power at that activity (4.7 mW) plus the specification's 2.0 mW,
so 6.7 mW. The total is 105 mW, of which the twelve register files draw
80.6 mW. The drop figures are therefore conservative against the
specification's 2.0 mW per macro.

Where the drop accumulates
--------------------------

To split the worst drop by layer, the record runs the flow's own drop analysis
(OpenROAD ``analyze_power_grid``) on the same layout, with sign-off's
instance power, its sheet resistances and its 36 feed points per rail. It
gave exactly sign-off's figures. Each run then made one group of layers ideal at a
time and read the new worst drop. The figures do not add up, since the
current finds other paths, but they show which layers matter.

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - VDD worst drop (mV)
     - VSS worst drop (mV)
   * - none
     - 35.8
     - 65.8
   * - M9 (feed point spreading)
     - 23.5
     - 21.9
   * - M8
     - 28.9
     - 43.5
   * - M7 (joins from M8 to M6)
     - 15.7
     - 36.0
   * - M6 straps
     - 22.3
     - 33.0
   * - M5 straps (core and register file)
     - 22.6
     - 46.3
   * - M4 (register file rails)
     - 34.3
     - 64.1
   * - M1 and M2 rails
     - 34.3
     - 51.0
   * - V1 to V4 (stacks down to M2)
     - 33.6
     - 53.2
   * - V5 to V8
     - 33.2
     - 63.4

M9 alone explains 44 mV of the VSS drop but only 12 mV of the VDD drop. The
grid and the two bump arrays look symmetric, but they are not aligned in the
same way. The mesh had a strap of each rail every 25 um on M8 and on M9,
with VSS 12.5 um from VDD in both directions. The VSS bumps sit 12.5 um east
and 25 um north of the VDD bumps. Each VDD bump therefore stood on a
crossing of a VDD M9 strap and a VDD M8 strap, while each VSS bump stood on
its M9 strap halfway between two VSS M8 straps (y = 43.58 um, between 31.08
and 56.08 um). All the current of a VSS bump ran 5.5 to 12.5 um along a
1.6 um M9 strap before it reached M8. The M7 joins stood only under the M9
straps, so the nearest VSS path down to M6 from the upper cam0 register
file was 4 to 12 um of thin M6 away.

The fix
-------

The bumps stay where the chip puts them, a regular array per rail every
50 um on M9 (integration notes). M8 and M9 carry no signals, so they were
made as dense as their rules allow, and spaced so that both arrays land on
crossings of their own rail:

* M9 alternates VDD and VSS every 2.5 um, with 1.5 um straps and the 1.0 um
  spacing of wide metal. 12.5 um is five such steps, so both arrays stand on
  straps of their rail.
* M8 alternates every 5 um with 2.0 um straps, the widest the rules allow.
  The VDD rows (y = 18.58 um) and the VSS rows (43.58 um) both land on M8
  straps of their rail.
* M7 has a strap of each rail every 6.25 um instead of every 25 um, so no
  point is more than about 3 um of M6 from a join.

Variants were first compared with the flow's analysis on the old placement,
the grid rebuilt each time:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as in signoff3
     - 5.11%
     - 9.40%
   * - dense M8, M9 straps of 2.0 um every 25 um
     - 3.44%
     - 3.39%
   * - dense M8 and M9
     - 3.16%
     - 2.98%
   * - dense M8 and M9, M7 every 12.5 um
     - 2.74%
     - 2.34%
   * - dense M8 and M9, M7 every 6.25 um (chosen)
     - 2.50%
     - 1.76%
   * - the same, M6 straps of 0.544 um
     - 2.45%
     - 1.66%

The wider M6 straps gain little for VDD and take signal tracks, so they
were left out. M5 straps wider than 0.12 um are refused by the grid
generator (PDN-0114).

Result
------

The whole flow was rerun with the new grid (commit ``7117cd7`` with
flow/pdn.tcl as committed in ``6b0304b``). Global routing kept its
overflow low (19 against 27 before, with M7 capacity down from 622,377 to
518,637), setup slack stayed at +86.2 ps and the router left the same 1,776
notch markers as before (notch_markers.rst). Sign-off's grid, drc and ir
checks on that layout:

::

   PASS  grid         7 of 7 items passed, 111 s
   PASS  drc          3 of 3 items passed, 600 s
   pass drop/VDD: 1.933 % (at most 3), 13.5 mV at u_rob_cam3_u_sram_low_u_macro_clock_leaf (41.364, 204.93)
   pass drop/VSS: 1.6009 % (at most 3), 11.2 mV at clkbuf_leaf_30_clk (4.482, 5.94)

.. list-table::
   :header-rows: 1

   * - Rail
     - Before (ir0)
     - After (ir1)
   * - VDD
     - 5.11%, 35.8 mV
     - 1.93%, 13.5 mV
   * - VSS
     - 9.40%, 65.8 mV
     - 1.60%, 11.2 mV

The drop maps below are drawn by flow/drop_map.py from sign-off's voltage
files, white at no drop through yellow to red at 10% of the supply. The
register files show as grey boxes with their pin points.

.. list-table::

   * - .. image:: drop_vdd_before.png
          :width: 220
     - .. image:: drop_vdd_after.png
          :width: 220
   * - .. image:: drop_vss_before.png
          :width: 220
     - .. image:: drop_vss_after.png
          :width: 220

The drc run read 97 of the die's 484 windows, as sign-off samples them. The
final figures of the signed-off layout are in the last sign-off record.
