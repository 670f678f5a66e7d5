Router markers at the notch pins
================================

The die is the six-cornered L. After detailed routing, the router keeps
two markers at each of the 888 display pins on the notch edges, one
end-of-line spacing marker and one short, both against the outside of the
polygon, which it counts as an obstruction (the router's words are in
tools/logs/notch_markers.txt):

::

   Markers   M4   M5   M6   M7
   EOL      222  222  222  222
   Short    222  222  222  222

The plan's fallback for a tool that fails on the outline is the bounding box
with the notch blocked on every layer. It was taken only if sign-off confirmed
the markers, so the routed block went to sign-off's routing check, which runs
OpenROAD's checker afresh with the technology LEF's rules:

::

   PASS  routing      5 of 5 items passed, 446 s
   figures: wire_length_um=8.0524e+05

It found no marker at the notch or anywhere else, so the L stays and no
fallback was made. Every other marker of that route had been cleared first
(runs/pin_access.rst, runs/macro_pin_spacing.rst), so the 1,776 notch
markers are now the router's whole count. They are listed in the run table
as the router's count, with sign-off's count beside them.

.. list-table::
   :header-rows: 1

   * - Checker
     - Markers at the notch pins
     - Markers elsewhere
   * - The detailed router
     - 1,776
     - 0
   * - Sign-off routing check
     - 0
     - 0

The DRC deck on the GDS is a separate check and was not part of this run.
