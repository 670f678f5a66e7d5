Hand-off views of marb and marb_eco
===================================

``make handoff`` builds the views that chip integration takes for each
level, in ``build/handoff/LEVEL``, from the level's routed database. This
run built both revisions from the layouts of the release run
(release1.rst): the base and the ECO that ``make signoff`` built in a clean
clone of commit ``bcb2a6a`` from an empty build folder, copied into a build
folder of their own so that the sign-off runs beside it read untouched
files. The hand-off rules themselves are those of commit ``7fda474`` and,
for ``make handoff-bad``, the commit after it.

The first ``time make handoff`` built marb in 10 min 0 s on one job, with
the layout tool on 4 threads, and stopped at marb_eco: the ECO's SDC sources
the base's from its own folder, and the hand-off folder's copy could not
find it. The hand-off SDCs are now flattened (``flow/flatten_sdc.py``); the
second ``time make handoff`` wrote marb's four models again and all of
marb_eco's views in 15 min 4 s. Both ran beside the two sign-off runs of
the release on the same machine. The four read-back sessions of the netlist
in sta take about 110 s each and are most of the time.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/LEVEL``
     - Made by
     - Size, marb and marb_eco (MB)
   * - GDS
     - ``LEVEL.gds``
     - copy of the flow's merged GDS (the ECO's own for marb_eco)
     - 139.2, 145.3
   * - Abstract
     - ``LEVEL.lef``
     - ``flow/handoff_abstract.tcl``
     - 0.64, 0.64
   * - Netlist
     - ``LEVEL.v``
     - ``flow/handoff_abstract.tcl``, without taps, fill and decaps
     - 13.6, 13.7
   * - Timing models
     - ``LEVEL_func_ss.lib``, ``LEVEL_func_ff.lib``,
       ``LEVEL_shift_ss.lib``, ``LEVEL_shift_ff.lib``
     - ``flow/handoff_timing.tcl``, one session each
     - 7.9 to 8.2 each
   * - Parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_ff.spef``
     - ``flow/handoff_timing.tcl``, in the functional session
     - 126.5, 145.4 each
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``flow/flatten_sdc.py`` from ``constraints/``: marb_eco's functional
       SDC with the base's inlined after its downstream budget of 588 ps
     - 0.005 and 0.003
   * - Routed database
     - ``LEVEL.odb``, ``LEVEL.def``
     - copies of the flow's (the ECO's for marb_eco)
     - 222.0 and 121.5, 229.3 and 126.1

``views.sha256`` lists the checksums, and is written only after every
read-back has passed. The macro in both abstracts is named ``marb``, the
module's name: the revisions differ in their pin map, not in their
function.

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
hold the same extraction, apart from the last digits of a few coupling
values.

Each timing model is written in a session that has only its own corner's
Liberty loaded, from the mode's SDC with the ``set_driving_cell`` line
removed, on the built tree with propagated clocks and the SPEF read back.
The models therefore carry the SDC's 5% derates and the register files'
10%, so the top should not derate the marb cell a second time.

Read-back
---------

Every view was read back by another tool than the one that wrote it, for
both revisions.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - ``LEVEL.lef``, ``LEVEL.def``
     - openroad: ``read_lef``, ``read_def`` (``flow/handoff_layout_check.tcl``)
     - Pins and sizes match the DEF, supplies on M9, M1 to M8 blocked over
       99.96% to 100% of the L and nowhere outside it
   * - ``LEVEL.gds``
     - KLayout (``flow/handoff_gds.py``)
     - One top cell, the L outline, no layer of the kit in the notch
   * - ``LEVEL_*_*.lib``
     - sta: both models of a mode as two corners of one instance
       (``flow/handoff_model_check.tcl``)
     - 3,176 pins, every clock-to-output arc faster at FF
   * - ``LEVEL.v``, ``LEVEL_*.spef``, ``LEVEL_*.sdc``
     - sta: ``read_verilog``, ``link_design``, ``read_spef``, ``read_sdc``
       (``flow/handoff_timing_check.tcl``), each mode at each corner
     - Linked, every loaded net annotated, model pins equal to the ports
   * - ``LEVEL.odb``
     - the layout tool, which writes the abstract and the models from the
       copy
     - as the DEF

From the logs of marb::

   DEF: marb, 210293 instances, 100918 nets, 3178 pins, outline 7 corners
   LEF: macro marb BLOCK, 218.160 x 218.160 um, 3178 pins, 3204 obstructions
   LEF: supply pin VDD POWER, 42 straps on M9
   LEF: supply pin VSS GROUND, 43 straps on M9
   LEF: M6 blocked over 99.96% of the outline
   PASS abstract: outline, pins and obstructions agree with the DEF, the notch is free
   GDS: outline 6 corners, bounding box (0,0;218.16,218.16), notch 11898.4 um2
   PASS gds: one top cell, an outline with a notch, and no layer of the kit in the notch
   Model slow: 3176 pins, 1953 inputs, 1213 outputs with a clock arc, 216.1 to 797.8 ps
   Model fast: 3176 pins, 1953 inputs, 1213 outputs with a clock arc, 113.2 to 423.2 ps
   PASS models: every clock-to-output arc is faster at the fast corner
   Netlist: 98096 instances, 100916 nets, 3176 ports
   Found 29 unannotated drivers.

and of marb_eco::

   DEF: marb, 212634 instances, 101619 nets, 3178 pins, outline 7 corners
   LEF: macro marb BLOCK, 218.160 x 218.160 um, 3178 pins, 3118 obstructions
   PASS abstract: outline, pins and obstructions agree with the DEF, the notch is free
   PASS gds: one top cell, an outline with a notch, and no layer of the kit in the notch
   Model slow: 3176 pins, 1953 inputs, 1213 outputs with a clock arc, 216.1 to 798.6 ps
   Model fast: 3176 pins, 1953 inputs, 1213 outputs with a clock arc, 113.2 to 428.2 ps
   PASS models: every clock-to-output arc is faster at the fast corner
   Netlist: 98797 instances, 101617 nets, 3176 ports
   Found 30 unannotated drivers.

The sta sessions also give the slack of the hand-off netlist on the
hand-off SPEF and SDC, that is on the layout tool's extraction. Sign-off's
own figures (release1.rst) are +81.2 ps setup at SS and +13.5 ps hold at FF
for marb, and +25.2 and +6.4 ps for marb_eco: the hand-off sessions read
marb's setup 16 ps worse and marb_eco's 1.6 ps worse, and hold within
1.5 ps.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - marb setup (ps)
     - marb hold (ps)
     - marb_eco setup (ps)
     - marb_eco hold (ps)
   * - func SS
     - +65.0
     - +29.7
     - +23.6
     - +30.6
   * - func FF
     - +332.6
     - +13.6
     - +301.2
     - +7.9
   * - shift SS
     - +884.8
     - +36.2
     - +884.8
     - +34.7
   * - shift FF
     - +1,040.1
     - +13.6
     - +1,040.1
     - +7.9

marb_eco's functional setup is at the downstream budget of 588 ps, the
base's at 470 ps.

Each read-back was seen to fail once on a bad input. ``make handoff-bad``
gives the layout check an abstract with an M3 obstruction in the notch, the
model check a slow model renamed as the fast one, and the SDC flattener a
source from its own folder that it cannot inline. By hand, in an earlier
run, the GDS check got a copy of the GDS with an M3 box in the notch, and
the netlist check a model with one pin renamed::

   FAIL abstract: obstruction on M3 at (150.000, 150.000, 160.000, 160.000) covers 100.000 um2 outside the outline
   FAIL models: u_block/scan_out[0] 550.3 ps at the fast corner, 550.3 ps at the slow one
   flatten_sdc: still sources by [info script]: source [file join [file dirname [info script]] constraints marb_func.sdc]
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
- The unannotated drivers are unused carry outputs (CON) of adders, 28 in
  each revision, and outputs that drive no load at all: the clock leaf
  buffer ``clkbuf_leaf_103_clk`` in both revisions, and in marb_eco the
  scan-enable buffer ``scan_enable_buffer_0_21``, which drives 24 pins in
  the base and none after the ECO. Neither cell is needed; they are left in
  place, since the tree and the ECO's cell count are frozen.
- In shift mode sta leaves 12,762 endpoints behind the clock gates untimed,
  because a gate whose test enable is held at 1 passes no edge there. The
  sign-off command times them. The shift slack above covers the rest.
- In the functional mode sta lists ``rst_n`` and ``ring_rst_n`` as inputs
  without an input delay. They are bounded by ``set_max_delay`` only.
- The hand-off SDCs source the sign-off command's SDC procedures
  (``/opt/signoff/sdc.tcl``) for the port budgets' reference registers, so
  a reader needs that file too.
- The pins carry no antenna areas.
