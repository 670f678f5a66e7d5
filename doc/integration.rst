Orchha-MARB integration notes
=============================

Orchha-MARB is delivered as a hard block, ``marb``, in three revisions and
a speed grade. The
base revision (``marb``) has its downstream port on the south edge, for a NoC
router placed right next to it. The ECO revision (``marb_eco``) is for the
floorplan in which the ISP moves north and pushes the router away. It moves
cam2 and cam3 to the north edge west of the notch and leaves the downstream
port half of the period outside the block. The metal-only revision
(``marb_meco``) is ``marb_eco`` with hysteresis on every port's pressure
flag, made by changing only wires and vias. The register file placement,
the power grid and the clock tree are the same in all three. The 1.0 GHz
speed grade (``marb_1g``) is the base laid out again for the faster part's
clock, with the base's outline, pins and grid (section The 1.0 GHz speed
grade). Every abstract names the macro ``marb``, so a chip takes exactly
one of them.

The signals, register map, ring frames and reset behaviour are given in the
Orchha-MARB interface document, and the design in the Orchha-MARB
specification. The figures of the latest runs and the open items are kept in
README.rst and in runs/, not here.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Made from
     - Pins
     - Downstream budget
     - ``VERSION``
   * - ``marb``
     - the RTL, by the whole flow
     - base pin map
     - 470 ps
     - ``0x0100``
   * - ``marb_eco``
     - ``marb``'s routed database, by the top-level ECO
     - cam2 and cam3 on the north edge
     - 588 ps
     - ``0x0100``
   * - ``marb_meco``
     - ``marb_eco``'s routed database, by a metal-only change
     - as ``marb_eco``
     - 588 ps
     - ``0x0101``
   * - ``marb_1g``
     - the RTL, by the whole flow, for a 1.0 GHz core clock
     - base pin map
     - 400 ps
     - ``0x0100``
   * - ``marb_1g_eco``
     - ``marb_1g``'s routed database, by the top-level ECO
     - as ``marb_eco``
     - 500 ps
     - ``0x0100``

Every level is now laid out on the RTL with the reorder buffer's read-hold
mend (the interface document, section Read return): a port in read hold
gets no read grant until its backlog is gone, and ``rready`` held low no
longer puts it into read hold. The pins, outline, supply feed array and
``VERSION`` of each level are unchanged, but its cells, scan chain order,
clock tree and timing are new, so its views replace those of release 1.3
and must not be mixed with them.

Release 1.1 is built on a revised base, which adds spare cells, cut points
where a later change can join the logic, and ``VERSION`` bits that a change
in metal can tie the other way. The revised base keeps release 1.0's
function, and ``marb`` and ``marb_eco`` are built on it again and proved
equivalent to the 1.0 RTL. Their release 1.1 databases and views replace
those of release 1.0 in the hand-off. Views of the two releases must not
be mixed, because the cells, the scan chains and the timing differ.

``marb_meco`` adds pressure hysteresis, a new field ``PRESSURE[6:5]`` of
every port, with which a port stays under pressure until its fill level is
more than H levels back on the safe side of the threshold. The interface
document gives the rule and the register (sections "Priority and pressure"
and "Configuration registers"). In ``marb`` and ``marb_eco`` the field reads
0 and ignores writes, so the same software runs on every revision and can
read ``VERSION`` to find out whether hysteresis is there. ``marb`` and
``marb_eco`` both read ``0x0100``, since they differ only in their pin map.

The metal-only revision
~~~~~~~~~~~~~~~~~~~~~~~

``marb_meco`` differs from ``marb_eco`` in signal wires and vias alone. No
cell is added, removed, moved or resized, and the pins, the outline, the
clock tree and the supply grid are ``marb_eco``'s. The new logic is built
from spare cells that the base already holds, and ``VERSION`` bit 0 is
moved from its tie-low cell to its tie-high cell.

``make handoff`` compares the routed DEFs of the two revisions and writes
the result with the views (``marb_meco_change.txt``). In the hand-off of
the layouts with the read-hold mend (runs/handoff.rst) the change routed
470 signal nets again, with changed
segments on M1 to M7 and changed vias from V1 to V6 (``VIA12`` to
``VIA67`` in the DEF):

.. list-table::
   :header-rows: 1

   * - Layers
     - Changed by ``marb_meco``
   * - wells, implants, active, gate, local interconnect and V0 (inside
       the cells)
     - no
   * - M1 to M7, V1 to V6
     - yes
   * - V7, M8, V8, M9 (the supply mesh and the supply pins)
     - no

A chip that has taped out with ``marb_eco`` therefore takes ``marb_meco``
by new masks of M1 to M7 and V1 to V6 only. The record fails if any
segment or via of V7 to M9 changes. Another metal-only revision will
change its own set of layers, which its record gives.

Outline
-------

The block is an L inside a 218.16 um square. The north-east quarter of the
square, above x = 109.08 um and y = 109.08 um, is the notch for the display
engine's line-buffer partition. All coordinates here are in micrometres from
the lower-left corner of the square.

A LEF macro is a rectangle, so the abstract's SIZE is the whole square. A
rectilinear block is normally declared with an OVERLAP layer, but the kit's
technology LEF has none (runs/handoff.rst), so the abstract has no OVERLAP
shapes. Instead its obstructions cover exactly the L on M1 to M8, and nothing
lies over the notch on any layer. A placer that reads the abstract still sees
the bounding box, so the chip floorplan must let the line-buffer partition
overlap marb's bounding box in the notch. M9 over the L carries the block's
supply straps, which are the abstract's supply pins, so no chip signal may
cross the block.

Pins
----

Pins on the vertical edges use M4 and M6, and pins on the horizontal edges M5
and M7, alternating pin by pin. The stretches below are rounded to the
micrometre. The exact places come with each revision's LEF and DEF.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Edge
     - Layers
     - Base revision
     - ECO revision
   * - West (x = 0)
     - M4, M6
     - cam0 (y 2 to 54), cam1 (55 to 109), cam2 (110 to 163) and cam3
       (164 to 216), 1,776 pins
     - cam0 and cam1 as in the base, 888 pins
   * - North, west of the notch (y = 218.16)
     - M5, M7
     - none
     - cam2 (x 2 to 54) and cam3 (55 to 107), 888 pins
   * - Notch west (x = 109.08)
     - M4, M6
     - dsp0 (y 111 to 216), 444 pins
     - as in the base
   * - Notch south (y = 109.08)
     - M5, M7
     - dsp1 (x 111 to 216), 444 pins
     - as in the base
   * - East, below the notch (x = 218.16)
     - M4, M6
     - scan (y 3 to 53), 36 pins, and the ring with ``ring_clk`` and
       ``ring_rst_n`` (56 to 106), 22 pins
     - as in the base
   * - South (y = 0)
     - M5, M7
     - dn (x 55 to 163), 452 pins, with ``clk`` (x 108.6) and ``rst_n``
       (109.6) in the middle
     - as in the base

``marb_meco`` has exactly ``marb_eco``'s pins, ``marb_1g`` the base
revision's, and ``marb_1g_eco`` the ECO revision's (the same script moves
them to the same places). Every revision has 3,176
signal pins, and ``VDD`` and ``VSS`` on their M9 straps. A slave port has
444 pins, fill level included. The ECO keeps the base's pin order, so the
west edge read from south to north becomes the north edge read from west to
east, with cam2 first.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Scan shift mode
   * - ``clk``
     - south edge, middle
     - 1.176 ns (850 MHz)
     - 10 ns (100 MHz)
   * - ``ring_clk``
     - east edge
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz)

Every AXI signal and every fill level is synchronous to ``clk``, and every
ring pin to ``ring_clk``. The only crossing between the two clocks is inside
the block, so the chip needs no relation between them. The constraints take
35 ps of setup and 8 ps of hold uncertainty on both, and the core skew inside
the block is at most 80 ps in every revision.

Resets
------

``rst_n`` must be the ARESETn of the six display and camera masters and of
the NoC port that the block drives, because AXI has both ends of an
interface share one reset. A core reset of the block alone, with the NoC
still running, would let stale responses come back on reused IDs.
``ring_rst_n`` is the reset of the whole configuration ring, common to every
station on it.

Both are active low, may be asserted at any time and in any order, and are
released through synchronizers inside the block, so the reset controller
needs no timing against either clock. The controller must hold ``rst_n`` low
for at least 32 ``clk`` cycles and 4 ``ring_clk`` cycles, whichever is
longer, and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles, each with the
other clock running. What each reset clears, and what a ring access sees when
a reset meets it, are given in the interface document, section "Resets".
Note that a core reset returns every configuration register to its reset
value, so software must program them again afterwards.

Each reset pin reaches only the asynchronous clears of the two flops of its
own synchronizer, and in scan mode the bypass. The release is synchronized
there, so the chip needs no recovery or removal check on the pin. The
block's constraints hold the path from each pin to its synchronizer to one
period of its own clock, without a hold check, and the chip bounds its own
part in the same way (see Resets and test controls at the top).

AXI use
-------

* Exclusive access is not supported. The ports have no lock, region or user
  signals, because a master's reads and writes leave with unrelated IDs.
* Bursts are at most 8 beats. ``awlen[7:3]`` and ``arlen[7:3]`` must be 0,
  and a longer burst corrupts later writes.
* A master sends exactly ``awlen + 1`` W beats for each AW, in AW order.
* The downstream port uses 9-bit IDs. The NoC must keep R beats and B
  responses in order per ID and may interleave R beats of different IDs.
* ``dn_rready`` and ``dn_bready`` are high whenever the block is out of reset.
* A port under pressure raises the ``AxQOS`` of its requests to its urgent
  QoS, 15 at reset.

Fill levels
-----------

Each master drives a 4-bit fill level, which the block samples like any other
input of that port, with the same budget. It must therefore be synchronous to
``clk``. A master whose buffer runs on another clock must bring the level into
the ``clk`` domain before the pin. The block uses a fill level at most three
cycles after it appears at the pin. At reset a display port is under pressure
at fill levels of 2 and below, and a camera port at 14 and above.

Port budgets
------------

Each port path is split between the chip and the block. The chip must meet
the input and output delays below, which the block's constraints take for
the logic outside it. They count from the mean arrival of the port's clock at
the block's registers, not from the clock pin, so the chip side is best timed
against the timing models, which carry the block's insertion delay. Minimum
delays are 0 on every port. Every input is taken to be driven by a
``BUFx2_ASAP7_75t_R`` and every output to drive 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Base revision
     - ECO revision
   * - dsp0, dsp1 and their fill levels
     - ``clk``
     - 412 ps (35%)
     - 412 ps
   * - cam0 to cam3 and their fill levels
     - ``clk``
     - 529 ps (45%)
     - 529 ps
   * - dn
     - ``clk``
     - 470 ps (40%)
     - 588 ps (50%)
   * - ring
     - ``ring_clk``
     - 2.25 ns (45%)
     - 2.25 ns
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, functional mode
     - ``clk``
     - 588 ps (50%)
     - 588 ps
   * - ``scan_in[16]``, ``scan_out[16]``, functional mode
     - ``ring_clk``
     - 2.5 ns (50%)
     - 2.5 ns
   * - every port, scan shift mode
     - both
     - 5 ns (50%)
     - 5 ns

The base layout is built against the ECO's downstream budget, because the
frozen tree could not lend the downstream flops any skew later. The base
revision's sign-off holds the downstream port to 470 ps, and ``make
check-eco-ports`` measures its margin at 588 ps.

Scan
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``scan_en``
     - shift enable, 0 in functional mode
   * - ``scan_mode``
     - test mode, 0 in functional mode. At 1 it bypasses the reset
       synchronizers.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chains 0 to 15, on ``clk``
   * - ``scan_in[16]``, ``scan_out[16]``
     - chain 16, on ``ring_clk``

Every flop but those of the reset synchronizers is a scan flop, in 17
chains. The chains are stitched by location after global placement and
stitched again along the clock leaves once the clock tree stands, so that
most links join two flops on one leaf and need no hold buffer. Each chain
keeps its flops through the second stitch. In release 1.1 that gives 1,675
or 1,676 flops on each ``clk`` chain, spare flops included, and 43 on the
``ring_clk`` chain (1,662 or 1,663 and 43 in release 1.0). The order within
a chain comes only with each revision's netlist. Both ECOs keep every flop
in its place in its chain, but the logic between the flops differs, so
test patterns must be made from the netlist of the revision that the chip
takes.

Shift runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1
and both resets held high. With ``scan_mode`` at 1 the reset pins act
directly, so the tester drives the resets. The block is timed in two modes,
functional and shift. A capture cycle (``scan_mode`` at 1, ``scan_en`` at 0)
is not a timed mode of its own.

Supply
------

The block's grid has rails on M1 and M2, straps of each rail on M5 and M6
every 5.4 um, and a mesh on M8 and M9 that takes the supply from above. The M9 straps run
north to south, 1.5 um wide, alternating between VDD and VSS every 2.5 um.
The M8 straps run east to west, 2.0 um wide, alternating every 5 um. M7
joins M8 to M6 with a strap of each rail every 6.25 um, and each register
file has M5 straps of its own every 1.2 um.

The static drop was analysed with the feed array below, one bump per rail on
a 50 um grid on M9, and the chip must provide exactly this array. The drop was closed
in the grid rather than by moving the bumps, so a different array
needs the analysis to be run again.

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Bumps
   * - VDD
     - 18.58 + 50i
     - 18.58 + 50j
     - 12
   * - VSS
     - 31.08 + 50i
     - 43.58 + 50j
     - 12

Here i and j run from 0 to 3, and every site over the notch is left out, so
no bump lies over it. VSS thus sits 12.5 um east and 25 um north of VDD.
Each bump lands on an M9 strap of its own rail where it crosses an M8 strap
of that rail. A bump's pad covers about 16 um of its strap, which the
analysis takes as three feed points 7 um apart along the strap.

The limit is 3% of the supply per rail, with 2.0 mW taken for each of the
twelve register files. That 3% is the block's share, and the chip's own
drop down to the block's M9 adds to it. The drop figures are in
runs/ir_drop.rst and README.rst.

Register file views
-------------------

The register file, ``fakeregfile_128x64``, has only a typical timing view.
Both corners use it, with a 10% derate on its cell delays in the block's
constraints. Its power in the drop analysis is its Liberty power at the
workload's activity plus the specification's 2.0 mW. Timing through the
register files and the power they draw are therefore estimates, in the
block's own figures and in its timing models alike. The register file has no
layout of its own, so its cell is empty in the GDS.

Spare cells
-----------

Release 1.1's base holds 1,992 spare cells for later metal-only changes: a
small group about every 20 um over the L, and larger clusters at the
configuration registers, the hub and each port's pressure logic. They are
ordinary cells of the kit, named ``spare_*``, as follows:

* 1,550 gates (LVT inverters, buffers, hold delay cells, NAND2, NOR2,
  AOI22, OAI22 and AO22) with every input tied low;
* 218 scan flops, clocked by ``clk`` from ungated leaves and placed in the
  scan chains, with D tied low;
* 224 tie-high and tie-low cells, a few in each group.

Until a change uses them, the spares are unused logic. Their outputs drive
nothing but the scan chain, so they do not change the function or the
timing at the ports. A chip tool that reads the netlist (flat timing,
power, test) must keep them, because a later revision will rely on them.
The gates and ties are dont_touch in the block's own database for the
same reason. A spare flop shifts like any other flop and captures 0.

``marb_meco`` uses 275 of the 1,768 spare gates and flops for its logic,
among them twelve flops for the new H fields, and 21 spare buffers as
repeaters on long patch nets, and leaves 1,472 free. A spare flop that
a change uses keeps its place in its scan chain. Another metal-only change
may use the free spares. The chip then takes new metal masks, as above, and
new netlist, SPEF and timing models, while the abstract stays the same.

Timing models
-------------

Each revision has four Liberty models of the block, one for each corner (SS
and FF) and mode (functional and shift). Each is written from the routed
layout, on its extracted parasitics and the built clock tree, in a session
that has only its own corner's libraries loaded. The models include the 5%
OCV and the register files' 10%, so the chip must not derate the marb
instance again.

``dn_arlen[7:3]`` and ``dn_awlen[7:3]`` are constant and have no arcs.
``scan_mode`` has none in either mode and ``scan_en`` none in the
functional models, since the chip holds them constant there. The shift
models are written with ``scan_en`` left free, where the block's own shift
constraints hold it at 1, so that they carry its setup and hold arcs
against both clocks. A shift model therefore also times the functional
paths, at the shift clock. Each model session stops if its libraries are of
two corners.

The models have been read back by OpenSTA only. Each arc comes twice, once
with an ``sdf_cond`` for the early delays, and another reader should be
checked on that. runs/handoff.rst describes the models and their
read-backs.

Resets and test controls at the top
-----------------------------------

The four pins below are not ordinary synchronous inputs. The chip times
them with these constraints, written here for an instance ``u_marb``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Scan shift mode
   * - ``rst_n``
     - ``set_max_delay 1176 -ignore_clock_latency -to [get_pins u_marb/rst_n]``
       and ``set_false_path -hold -to [get_pins u_marb/rst_n]``
     - ``set_case_analysis 1``
   * - ``ring_rst_n``
     - ``set_max_delay 5000 -ignore_clock_latency -to [get_pins u_marb/ring_rst_n]``
       and ``set_false_path -hold -to [get_pins u_marb/ring_rst_n]``
     - ``set_case_analysis 1``
   * - ``scan_en``
     - ``set_case_analysis 0``
     - timed by the models' setup and hold arcs against ``clk`` and
       ``ring_clk``
   * - ``scan_mode``
     - ``set_case_analysis 0``
     - ``set_case_analysis 1``

In the functional models ``rst_n`` has a setup arc against ``clk`` and
``ring_rst_n`` one against ``ring_clk``. Each is the recovery check of the
synchronizer's two flops seen from the pin, counted from the block's clock
pin like every other arc of the model, so it is negative where the clock
reaches the synchronizer later than the reset. The ``set_max_delay`` above
ends on that arc. There is no removal arc, because the block checks no hold
from its reset pins.

``make handoff`` checks these constraints on each revision's models in a
small top, in which a flop drives each of ``rst_n``, ``ring_rst_n`` and
``scan_en`` and a port drives ``scan_mode``. In each mode every one of the
four pins is either held constant or reaches a check of the model at both
corners, and none is left unconstrained (runs/handoff.rst gives the arcs).
A capture cycle, in which ``scan_en`` falls at functional speed, is not
timed.

Flat timing
-----------

The block can be timed flat at the chip's top, with its netlist and SPEF
read under the instance (``read_spef -path``). ``make handoff`` does so for
each revision at FF in a small top, which has a flop at each end of three
ports' handshakes and drives ``clk`` through the same buffer that the
block's constraints take. There the hold slack of each of the 52,598
register-to-register endpoints inside the block (52,610 in marb_meco)
moved by at most 0.1 ps against the block timed alone, and the worst
stayed +12.6 ps for marb and +1.0 ps for marb_eco and marb_meco on the
hand-off parasitics of the layouts with the read-hold mend
(runs/handoff.rst). That top has no wire of its own on
the clock, so a chip whose tree reaches ``clk`` with another slew has not
been tried. marb_eco and marb_meco have the smaller hold margin, so their
hold is best checked flat in the chip.

Hand-off
--------

``make handoff`` writes each revision's views into ``build/handoff/LEVEL``
from its routed database. The layout tool writes the abstract, the netlist,
the parasitics and the models, and each view is read back by another tool.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - the merged layout of the block, with nothing over the notch on any
       layer
   * - LEF
     - ``LEVEL.lef``
     - the abstract, with pins, supply straps and obstructions over the L
   * - Netlist
     - ``LEVEL.v``
     - the final Verilog netlist with the scan chains, without taps, fill
       and decaps
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_ff.spef``
     - parasitics of the final layout. The kit has one set of RC rules, so
       both hold the same extraction.
   * - Liberty
     - ``LEVEL_MODE_CORNER.lib``
     - the four timing models
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of each mode at one corner, with the port budgets
       above. Each stands alone: the port budgets' reference points, the
       clocks' early and late arrival at one register, are written as
       numbers measured on that revision's netlist and SPEF.
   * - Database
     - ``LEVEL.odb``, ``LEVEL.def``
     - the routed database and its DEF
   * - Checksums
     - ``views.sha256``
     - written only once every read-back has passed

For ``marb_meco`` the hand-off also holds the record of the metal-only
change, ``marb_meco_change.txt``, generated by ``eco/meco_patch.py record``
from the routed DEFs of ``marb_eco`` and ``marb_meco``. It gives the nets
routed again, the segments changed on each layer and the spares used and
left in each group.

The hand-off also holds both ECO scripts (eco/marb_eco.tcl, and
eco/marb_meco.tcl with the patches in eco/marb_meco/) and the sign-off
configurations of the three revisions, the speed grade and its ECO
(signoff/marb.toml, signoff/marb_eco.toml, signoff/marb_meco.toml,
signoff/marb_1g.toml and signoff/marb_1g_eco.toml). The one top-level ECO
script makes both ``marb_eco`` and ``marb_1g_eco``.

The flow's GDS step takes the placement blockages out of the merged GDS,
so it carries no layer beyond the kit's. The abstract's pins carry no
antenna areas.

The 1.0 GHz speed grade
-----------------------

The chip's faster part runs the core clock at 1.0 GHz and takes
``marb_1g``, the base revision laid out again for that clock. It is made
from the same RTL by the whole flow, with constraints of its own, and
reads ``VERSION`` as ``0x0100`` like ``marb``. Its outline, pin map and
supply feed array are the base's, so the sections Outline, Pins and Supply
hold for it as written, and its abstract names the macro ``marb`` too. The
cells, the clock tree, the order within the scan chains and the timing
come from its own layout, so its views must not be mixed with those of
another revision.

``make handoff`` writes ``marb_1g``'s views into ``build/handoff/marb_1g``
with every read-back of the other revisions, and ``make handoff-marb_1g``
writes them alone. They are the views of the Hand-off section, named after the
level:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS, LEF, netlist
     - ``marb_1g.gds``, ``marb_1g.lef``, ``marb_1g.v``
   * - SPEF
     - ``marb_1g_ss.spef``, ``marb_1g_ff.spef``
   * - Liberty
     - ``marb_1g_func_ss.lib``, ``marb_1g_func_ff.lib``,
       ``marb_1g_shift_ss.lib``, ``marb_1g_shift_ff.lib``
   * - SDC
     - ``marb_1g_func_ss.sdc``, ``marb_1g_func_ff.sdc``,
       ``marb_1g_shift_ss.sdc``, ``marb_1g_shift_ff.sdc``
   * - Database
     - ``marb_1g.odb``, ``marb_1g.def``
   * - Checksums
     - ``views.sha256``

In the functional mode ``clk`` has a period of 1,000 ps. The uncertainty
stays at 35 ps for setup and 8 ps for hold, because jitter does not shrink
with the period, and the core skew is held within 80 ps as in the base.
``ring_clk`` and the scan shift mode keep their periods, and the shift
constraints are the base's with the ring crossing held to one 1,000 ps
period. Each port keeps its share of the period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``marb_1g``
   * - dsp0, dsp1 and their fill levels
     - ``clk``
     - 350 ps (35%)
   * - cam0 to cam3 and their fill levels
     - ``clk``
     - 450 ps (45%)
   * - dn
     - ``clk``
     - 400 ps (40%)
   * - ring
     - ``ring_clk``
     - 2.25 ns (45%)
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, functional mode
     - ``clk``
     - 500 ps (50%)
   * - ``scan_in[16]``, ``scan_out[16]``, functional mode
     - ``ring_clk``
     - 2.5 ns (50%)
   * - every port, scan shift mode
     - both
     - 5 ns (50%)

The reset bounds follow the period. At the top, ``rst_n`` takes
``set_max_delay 1000 -ignore_clock_latency -to [get_pins u_marb/rst_n]``,
and the other three pins take the constraints of the section Resets and
test controls at the top. The minimum reset lengths are counted in cycles,
so ``rst_n`` must be held low for at least 32 ns and 4 ``ring_clk`` cycles,
whichever is longer. The small tops of the interface and flat read-backs
use the same 1,000 ps.

The faster part is the same chip, so the SoC floorplan rework that
``marb_eco`` answers reaches it as well. On the reworked floorplan the
1 GHz part takes ``marb_1g_eco``, the top-level ECO of ``marb_1g``, which
moves cam2 and cam3 to the north edge and gives the downstream port 50% of
the period (500 ps); see the section The 1.0 GHz part on the reworked
floorplan. ``marb_1g`` is laid out ready for it, as the base is for
``marb_eco``: its layout is timed with the downstream port at 500 ps, its
downstream flops get no useful skew, and it keeps the north band, the spare
clock leaves and 150 ps of slack at the cam2 and cam3 port flops, each
described in the specification, section ECO provisions.

``marb_1g``'s register file and spare clock leaves have drivers of their
own, as every level's do (the specification, section Clocks and modes), so
that its core skew leaves the ECO room: 55.1 ps at SS against the 65
ps that the ECO may start from.

The figures below come from ``marb_1g``'s recorded sign-off run of the
layouts with the read-hold mend (runs/read_hold_layouts.rst), on the
workload at TT. The drop analysis takes 2.4 mW for each register file, the
specification's 2.0 mW at 850 MHz scaled with the clock, so the power and
the drop are estimates in the same way as the base's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``marb_1g``
     - Limit
   * - power on the workload, TT
     - 125.8 mW
     -
   * - of which leakage
     - 1.58 mW
     -
   * - SLVT cells
     - 0.53% of 99,831 cells (533)
     - 28%
   * - core skew, SS / FF
     - 55.1 / 40.5 ps
     - 80 ps

The 1.0 GHz part on the reworked floorplan
------------------------------------------

``marb_1g_eco`` is ``marb_1g`` after the top-level ECO, made by the same
script as ``marb_eco`` on ``marb_1g``'s routed database. Its pins are those
of the ECO revision in the section Pins: cam2 (x 2 to 54) and cam3 (55 to
107) on the north edge west of the notch on M5 and M7, in the base's order,
and every other pin where ``marb_1g`` has it. Its outline, supply feed
array, scan chains (in the base's order) and ``VERSION`` (``0x0100``) are
``marb_1g``'s. ``make handoff`` writes its views into
``build/handoff/marb_1g_eco`` under the names of the Hand-off section with
the level's name, and ``make handoff-marb_1g_eco`` writes them alone.

In the functional mode ``clk`` has a period of 1,000 ps with the
uncertainties of ``marb_1g``, and the ports keep these budgets:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``marb_1g_eco``
   * - dsp0, dsp1 and their fill levels
     - ``clk``
     - 350 ps (35%)
   * - cam0 to cam3 and their fill levels
     - ``clk``
     - 450 ps (45%), cam2 and cam3 from the north edge
   * - dn
     - ``clk``
     - 500 ps (50%)
   * - ring
     - ``ring_clk``
     - 2.25 ns (45%)

The scan ports, the reset bounds and the shift mode are ``marb_1g``'s.
The figures below come from ``marb_1g_eco``'s recorded sign-off run of the
layouts with the read-hold mend (runs/read_hold_layouts.rst), on the
workload at TT, with 2.4 mW for each register file as for ``marb_1g``, and
from the ECO's own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``marb_1g_eco``
     - Limit
   * - power on the workload, TT
     - 126.2 mW
     -
   * - of which leakage
     - 1.58 mW
     -
   * - core skew, SS / FF, both modes
     - 66.6 / 45.8 ps
     - 80 ps
   * - cells added and moved by the ECO
     - 1,833 added and 2,176 moved, 4.02% of ``marb_1g``'s 99,843
     - 5%
   * - of the added, hold delay cells
     - 1,286
     -
   * - setup at SS / hold at FF
     - +0.4 ps / +12.7 ps
     - 0 ps, after 35 and 8 ps of uncertainty
   * - downstream margin at 500 ps
     - +42.3 ps
     -
   * - SLVT cells
     - 0.9% of 100,039 cells (911)
     - 28%
   * - static drop, VDD / VSS
     - 2.36% / 1.93%
     - 3%

``marb_1g``'s 1,992 spare cells are all present, free and unmoved in
``marb_1g_eco``, so a metal-only revision of the 1 GHz part stays possible.
The thinnest figure is setup, +0.4 ps: the worst path runs from
``cam2_rready``, now on the north edge, through the read-ready fan-out that
stays in the old band, to a moved reorder output stage.

Rebuilding the views
--------------------

Everything is built from the repository and the installed tools. The
commands are listed in tools/README.rst with the tool that runs each step.

.. list-table::
   :header-rows: 1

   * - Command
     - What it builds
   * - ``make gds``
     - the base revision from synthesis to its routed database and merged
       GDS, in ``build/flow``
   * - ``make eco``
     - the ECO script on the routed base and the ECO's merged GDS, in
       ``build/eco``, building the base first if needed
   * - ``make meco``
     - the metal-only change on ``marb_eco``'s routed database and its
       merged GDS, in ``build/meco``, building ``marb_eco`` first if needed
   * - ``make handoff-marb``, ``make handoff-marb_eco``,
       ``make handoff-marb_meco``, ``make handoff-marb_1g``,
       ``make handoff-marb_1g_eco``
     - the views of one level. The second runs the ECO first if needed,
       and the third the metal-only change. The fourth needs
       ``marb_1g``'s routed database, which ``make 1g-flow-all`` builds in
       ``build/marb_1g/flow``, and the fifth ``marb_1g_eco``'s, which
       ``make 1g-eco`` builds in ``build/marb_1g/eco``.
   * - ``make handoff``
     - the views of every level in ``HANDOFF_LEVELS``, which is all five
       levels unless set. A level in ``HANDOFF_PENDING`` is left out;
       ``marb_1g`` and ``marb_1g_eco`` were, until they passed sign-off.
   * - ``make handoff-bad``
     - the read-backs on an abstract that blocks the notch, a GDS with a
       shape in the notch, a fast model with slow delays, a standalone SDC
       with a reference time 1 ps off and shift models without the
       ``scan_en`` arcs, the SDC flattener on a source it cannot inline,
       and the record of the metal-only change on a DEF with a V7 via,
       all of which must fail
   * - ``make signoff``
     - every level from an empty build folder to GDS, then each level's
       own checks (the equivalence proofs of the ECOs among them) and its
       sign-off, for ``marb``, ``marb_eco``, ``marb_meco``, ``marb_1g``
       and ``marb_1g_eco``, with the figures recorded in runs/signoff.csv
   * - ``make release``
     - as ``make signoff``, with each level's sign-off under the release
       bars, under which any open item fails, and its figures compared
       with the recorded ones

``make signoff`` does not write the hand-off views, so ``make handoff`` is
run after it on the same databases. A view is signed off only once
README.rst reports its level as passing.
