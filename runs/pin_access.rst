Pin access at global routing
============================

The first two attempts at global routing stopped in pin access, before any
net was routed.

Register file pins off the M4 tracks
------------------------------------

The router found no access point for 2,206 pins, 2,204 of them register
file pins that lay on no M4 track (tools/logs/pin_access.txt).

The register file's signal pins are 24 nm squares on M4 at one edge of the
macro, every 144 nm. The macros were placed on the row grid (0.27 um), which
leaves the pins between M4 tracks (pitch 48 nm). Rows and the M4 tracks meet
every 2.16 um, and a macro whose y is a multiple of that has every pin on a
track, so the floorplan script now snaps the macros' y to 2.16 um. They moved
by at most 1.08 um, and the pin-access gaps and keep-outs stayed as they
were.

Display pins at the ends of the M6 straps
-----------------------------------------

The router found no access point for two display pins, dsp0_awaddr[13]
among them, shut in by fixed metal (tools/logs/pin_access.txt).

The M6 straps of the grid run to x = 108.912 um, 0.17 um short of the notch's
west edge at 109.08 um. dsp0_awaddr[13] sat on the track at the end of the
strap at y = 131.19 um, and dsp0_rdata[87] 15 nm above another one. A new
step after the grid (``flow/pins_clear.tcl``) finds every signal pin within
0.2 um of a strap of its layer and moves it along its edge to the nearest
clear track, at least two tracks from the other pins of its layer. It moved
22 pins, all on the notch edges. The first version moved the supply pins
too, which took the VDD and VSS ports off their straps and left two "Port Not
Drawn" markers on M9 after routing. Supply pins are now left alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Register file pins without access
     - 2,206
     - 0
   * - Ports without access
     - 2
     - 0
   * - Global route overflow
     - not reached
     - 12 tracks on 12 gcell edges, all with free tracks

The grid later gained M7 straps (runs/signoff1.rst), after which the M6
straps end at x = 106.35 um, and the step moves no pin in the present
layout. It stays in the flow as a guard for the notch edges.
