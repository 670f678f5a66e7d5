The top-level ECO
=================

The ECO follows the SoC floorplan rework, which pushes the NoC router away
from the block's south edge. Camera ports 2 and 3 (``cam2_*`` and ``cam3_*``, fill
inputs included) move from the north half of the west edge to the north edge
west of the notch, and the downstream input and output delays rise from 470
to 588 ps. The RTL, the register file placement, the power grid and the
clock tree stay frozen.

No RTL patch is needed. The change is physical, so the ECO's netlist is
proved against the frozen RTL as it stands, and the ECO uses the same
synthesized netlist for the sign-off's equivalence check.

How it works
------------

``eco/marb_eco.tcl`` runs on the routed database of a level, which it only
reads: ``marb``'s (``build/flow/orfs/results/asap7/marb/base/6_final.odb``)
for ``marb_eco``, and ``marb_1g``'s
(``build/marb_1g/flow/orfs/results/asap7/marb/base/6_final.odb``) for
``marb_1g_eco``, the ECO of the 1.0 GHz grade. ``tools/eco.mk`` gives it the
level's database, constraints and build folder as the flow does, and the
script reads no setting that differs between the two. It finds every
object by name, pin or position:

#. The fill cells and the placement band that the base keeps along the
   north edge west of the notch are removed, and global routing starts in
   incremental mode. The spare cells are locked until the end, since the
   repairs legalize their buffers by shifting placed neighbours.
#. The 888 cam2 and cam3 pins go onto the north edge between 2 um from the
   west corner and 2 um from the notch, alternating between M5 and M7 on
   tracks clear of the straps' ends. They keep the base's order, so the
   west edge from south to north becomes the north edge from west to east,
   with cam2 first.
#. Each port's boundary flop, its port buffer and any inverters between
   them move into the band behind the new pin. The other buffers on that
   path served the wire to the west edge and its hold, and are removed. A
   gate on the way (the AND of a ready or valid output with the reset) stays
   where it is. Every other cell is locked while the placer legalizes the
   moved ones.
#. Each moved flop's clock pin joins a spare leaf of the base that has
   room. The input flops go first and take the nearest spare, with every
   picosecond that it comes later than the earliest spare counted as 2 um
   of distance, since their short input paths need hold delay for every
   picosecond of clock. The output flops then take the nearest spare with
   room. A leaf has room while it drives fewer register pins than the
   fullest leaf of the base, and never more than 54, since a spare leaf
   spreads its sinks along the band and its clock edge must stay within
   sign-off's 60 ps. The scan connections are not touched, so every chain
   keeps its order.
#. The moved flops' SE pins get scan enable leaves of their own, built as
   the base builds its tree: runs of at most 24 pins in tiles of 10 um,
   each buffer a copy of the nearest standing leaf on its parent net. A
   base enable buffer that drove only moved flops is then removed, with
   any buffer above it that this leaves without a load, and the net above
   it is routed again.
#. The input flops, which now drive the long nets from the band to the
   camera logic, become SDFHx3. Its clock pin loads no more than SDFHx1's.
#. Slew, capacitance and hold are repaired at SS and FF on the global
   routes. The case analysis on scan_en and scan_mode is lifted while
   repair_design runs, so that the scan links and enables of the moved
   flops get buffers too. Hold repair uses only the slowest delay cell
   (HB4xp67), which the layout otherwise leaves out.
#. The moved, added and resized cells are legalized with every other cell
   locked, the wires of every changed net are taken up, global routing ends,
   and the detailed router wires them again.
#. Slew and capacitance, setup, and hold where they miss, are then
   repaired on extracted parasitics, in up to three rounds that each route
   only their own changes. Setup waits for this step because the global routes of the long
   nets to the north edge misjudge it, and a repair on them resized over
   2,000 cells.
#. Fill goes back in and the supplies are connected.

The constraints are ``constraints/marb_func_eco.sdc`` (the functional mode
with the downstream budget at 588 ps) and ``constraints/marb_shift.sdc``,
which names ports only and needs no change; for ``marb_1g_eco``
``constraints/marb_1g_func_eco.sdc`` (500 ps) and
``constraints/marb_1g_shift.sdc``. Before its repairs and at the end, the
script prints the worst setup path at SS of each kind, the clock window of
``clk`` with its earliest and latest register, and each spare leaf's loads,
edge and latest sink (lines ``eco: moved ...`` and ``eco: final ...``).

Running it
----------

``make eco`` builds the base if needed, runs the script into
``build/eco/`` and merges the GDS. ``make eco-checks`` runs the ECO's own
checks (core skew in both modes at SS and FF, the downstream margin at
588 ps, pins and changed cells against the base), and ``make equiv-eco``
proves the netlist against the RTL. ``make signoff-marb_eco`` runs all of these
and then the sign-off of the level ``marb_eco`` (``signoff/marb_eco.toml``).
The trial on the present base is recorded in ``runs/eco_trial.rst``.

``make 1g-eco`` runs the same script on ``marb_1g`` into ``build/marb_1g/eco/``,
``make 1g-eco-checks`` and ``make 1g-equiv-eco`` run its checks, and ``make
signoff-1g-eco`` builds it afresh and runs its own checks (those of
``marb_eco``, the scan shift through every chain, the four-state run and the
random-start resets at 1.0 ns, and the bad copy of the proof, ``make
1g-equiv-eco-bad``) and the sign-off of ``marb_1g_eco``
(``signoff/marb_1g_eco.toml``). Its trial and record are in
``runs/marb_1g_eco.rst``.
