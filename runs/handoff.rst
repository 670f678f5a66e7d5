Hand-off views of marb
======================

``make handoff`` builds the views that chip integration takes for each
level, in ``build/handoff/LEVEL``, from the level's routed database. This
run built marb from the flow run of 03:15 to 03:19 UTC on 2026-12-24, whose
sources are those of commit 41035f5 (``6_final.odb`` with its DEF and merged
GDS). Sign-off has not been run on that database, and the last whole
sign-off is still open on the static drop (runs/signoff3.rst), so these
views are not signed off. The ECO revision, marb_eco, is not built yet.

``time make handoff`` took 9 min 43 s on one job, with the layout tool on 4
threads. The four read-back sessions of the netlist in sta take about 110 s
each and are most of that time. The writers themselves need about 2 minutes.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/marb``
     - Made by
     - Size
   * - GDS
     - ``marb.gds``
     - copy of the flow's merged GDS
     - 145.3 MB
   * - Abstract
     - ``marb.lef``
     - ``flow/handoff_abstract.tcl``
     - 0.64 MB
   * - Netlist
     - ``marb.v``
     - ``flow/handoff_abstract.tcl``, without taps, fill and decaps
     - 14.3 MB
   * - Timing models
     - ``marb_func_ss.lib``, ``marb_func_ff.lib``, ``marb_shift_ss.lib``,
       ``marb_shift_ff.lib``
     - ``flow/handoff_timing.tcl``, one session each
     - 8.1 to 8.2 MB each
   * - Parasitics
     - ``marb_ss.spef``, ``marb_ff.spef``
     - ``flow/handoff_timing.tcl``, in the functional session
     - 129.7 MB each
   * - Constraints
     - ``marb_func.sdc``, ``marb_shift.sdc``
     - copies of ``constraints/``
     - 4.9 and 3.1 kB
   * - Routed database
     - ``marb.odb``, ``marb.def``
     - copies of the flow's
     - 230.5 and 126.6 MB

``views.sha256`` lists the checksums, and is written only after every
read-back has passed.

The abstract
------------

The macro's SIZE is the bounding box, 218.16 um square, because a LEF macro
is a rectangle. The usual way to declare a rectilinear block is an OVERLAP
layer, but the ASAP7 technology LEF has that layer commented out, and
openroad drops a layer that a cell library tries to add (``undefined layer
(OVERLAP) referenced``, tried on a small macro). So the abstract has no
OVERLAP shapes. Instead the obstructions cover exactly the L on M1 to M8,
and nothing at all lies over the notch, on any layer. M8 is blocked as well
because it carries the grid's mesh. The 3,176 signal pins keep cut-outs of
one spacing around each pin, to the pin's depth plus that spacing, and VDD
and VSS are pins on their M9 straps (8 and 9 straps). A placer that reads
this abstract still sees the bounding box, so the top must allow the line
buffers to overlap marb's bounding box in the notch.

Extraction and models
---------------------

The parasitics come from the layout tool's own extraction with the ASAP7
platform's RC rules (``rcx_patterns.rules``), run once for each corner in
that corner's session. ASAP7 has one set of rules, so the SS and FF files
hold the same extraction. They differ only in the sixth digit of about 40
coupling values.

Each timing model is written in a session that has only its own corner's
Liberty loaded, from the mode's SDC with the ``set_driving_cell`` line
removed, on the built tree with propagated clocks and the SPEF read back.
The models therefore carry the SDC's 5% derates and the register files'
10%, so the top should not derate the marb cell a second time.

Read-back
---------

Every view was read back by another tool than the one that wrote it.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - ``marb.lef``, ``marb.def``
     - openroad: ``read_lef``, ``read_def`` (``flow/handoff_layout_check.tcl``)
     - Pins and sizes match the DEF, supplies on M9, M1 to M8 blocked over
       99.96% to 100% of the L and nowhere outside it
   * - ``marb.gds``
     - KLayout (``flow/handoff_gds.py``)
     - One top cell, the L outline, no layer of the kit in the notch
   * - ``marb_*_*.lib``
     - sta: both models of a mode as two corners of one instance
       (``flow/handoff_model_check.tcl``)
     - 3,176 pins, every clock-to-output arc faster at FF
   * - ``marb.v``, ``marb_*.spef``, ``marb_*.sdc``
     - sta: ``read_verilog``, ``link_design``, ``read_spef``, ``read_sdc``
       (``flow/handoff_timing_check.tcl``), each mode at each corner
     - Linked, every loaded net annotated, model pins equal to the ports
   * - ``marb.odb``
     - the layout tool, which writes the abstract and the models from the
       copy
     - 219,791 instances, 109,515 nets, 3,178 pins

From the logs::

   DEF: marb, 219791 instances, 109515 nets, 3178 pins, outline 7 corners
   LEF: macro marb BLOCK, 218.160 x 218.160 um, 3178 pins, 3204 obstructions
   LEF: M6 blocked over 99.96% of the outline
   PASS abstract: outline, pins and obstructions agree with the DEF, the notch is free
   GDS: outline 6 corners, bounding box (0,0;218.16,218.16), notch 11898.4 um2
   PASS gds: one top cell, an outline with a notch, and no layer of the kit in the notch
   Model slow: 3176 pins, 1953 inputs, 1213 outputs with a clock arc, 179.5 to 760.9 ps
   Model fast: 3176 pins, 1953 inputs, 1213 outputs with a clock arc, 95.3 to 402.7 ps
   PASS models: every clock-to-output arc is faster at the fast corner
   Netlist: 106697 instances, 109513 nets, 3176 ports
   Found 26 unannotated drivers.

The sta sessions also give the slack of the hand-off netlist on the
hand-off SPEF and SDC. The last sign-off, on an earlier layout, read 86.6 ps
of setup and 10.7 ps of hold.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +84.4
     - +30.8
   * - func FF
     - +346.2
     - +9.2
   * - shift SS
     - +894.9
     - +39.2
   * - shift FF
     - +1046.6
     - +9.2

Each read-back was seen to fail once on a bad input. ``make handoff-bad``
gives the layout check an abstract with an M3 obstruction in the notch, and
the model check a slow model renamed as the fast one. By hand, the GDS check
got a copy of the GDS with an M3 box in the notch, and the netlist check a
model with one pin renamed::

   FAIL abstract: obstruction on M3 at (150.000, 150.000, 160.000, 160.000) covers 100.000 um2 outside the outline
   FAIL models: u_block/scan_out[0] 537.9 ps at the fast corner, 537.9 ps at the slow one
   FAIL gds: 30/0 covers 100.0 um2 of the notch
   FAIL model pins: missing dn_arvalid, extra dn_arvalid_renamed

Open
----

- No OVERLAP layer, as above. The integration notes must say that the notch
  lies inside marb's bounding box and is free on every layer.
- The merged GDS carries the flow's placement blockages on 31/0, a number
  that KLayout gave them and not a layer of the kit. One of them covers the
  notch from (108, 108), so a GDS merge at the top takes it along. The fix
  belongs to the flow's GDS step.
- The register file cell (fakeregfile_128x64) is empty in the GDS, as in the
  flow's own.
- The model writer leaves out exceptions with ``-to``, so ``rst_n`` and
  ``ring_rst_n`` get plain setup arcs instead of the SDC's bound of one
  period.
- ``scan_en`` and ``scan_mode`` have no arcs in either model, since both
  modes hold them by case analysis. ``dn_arlen[7:3]`` and ``dn_awlen[7:3]``
  are constant and have none either.
- Each model arc comes twice, the early delays in the group with an
  ``sdf_cond``. sta times both, so setup sees the later and hold the
  earlier. Another reader of the models has not been tried.
- The 26 unannotated drivers are unused carry outputs (CON) of adders.
- In shift mode sta leaves 12,762 endpoints behind the clock gates untimed,
  because a gate whose test enable is held at 1 passes no edge there. The
  sign-off command times them. The shift slack above covers the rest.
- In the functional mode sta lists ``rst_n`` and ``ring_rst_n`` as inputs
  without an input delay. They are bounded by ``set_max_delay`` only.
- The hand-off SDCs source the sign-off command's SDC procedures
  (``/opt/signoff/sdc.tcl``) for the port budgets' reference registers, so
  a reader needs that file too.
- The pins carry no antenna areas.
