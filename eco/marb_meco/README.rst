Pressure hysteresis (marb_meco)
===============================

``marb_meco`` is release 1.1 of the block. It adds hysteresis to every
port's pressure flag, as ``PRESSURE[6:5]``, and reads ``VERSION`` as
``0x0101``. Its layout is made from marb_eco's routed database by a
metal-only change. The behaviour at the pins and registers is given in the
interface document (sections Priority and pressure, and Configuration
registers), and the logic in the specification (section Priority and
pressure).

The RTL, reference model and testbench in ``rtl/``, ``model/`` and ``tb/``
stay at the 1.0 function, which ``marb`` and ``marb_eco`` are built from.
The 1.1 changes stand here as three patches against them:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - ``port_cfg_t`` gains ``hysteresis``. ``marb_cfg_regs`` holds two H
       bits per port, written from ``data_q[6:5]`` on
       ``port_write_cut[p][2]``, reset to 0 and read into bits 6:5.
       ``marb_port`` adds the hold compare and the next value
       ``enable && (entry || (pressure && hold))`` between ``u_entry_cut``
       and ``u_next_cut``. ``marb`` wires the field to each port, and
       ``VERSION`` bit 0 takes its tie-high cell.
   * - ``model.patch``
     - The reference model keeps each port's pressure flag as a set of the
       values that it may hold, updated every cycle under both register
       views of a write in flight, and reads ``VERSION`` as ``0x0101``.
   * - ``tb.patch``
     - Priority rounds take each port's level from the model's settled
       flag, and ``+hysteresis`` runs the hysteresis cases after the chosen
       test. The order run puts a due backlog in each reorder slot of every
       port, against a fresh stream that leaves no gap on ``dn_r``, so only
       read hold lets the backlog drain.

``make meco-sources`` copies ``rtl/``, ``model/`` and ``tb/`` to
``build/meco/src`` and applies the patches without fuzz, so a base file that
has moved under a hunk stops the build. It runs again whenever a patch or a
base file changes. ``design_meco.json`` names the copied files, and
``signoff/marb_meco.toml`` names ``design_meco.json``, so build the copy
before a sign-off run of ``marb_meco``::

    make meco-sources
    signoff run signoff/marb_meco.toml --only lock,design,bench,coverage,mutants

To change a patch, apply all three to the working tree, edit, and write them
again with ``git diff -- rtl``, ``git diff -- model`` and ``git diff -- tb``.
Then restore the tree with ``git checkout -- rtl model tb``, so that nothing
of 1.1 is committed there.

Testbench cases
---------------

The bench takes at most twelve runs, so ``design_meco.json`` runs the
hysteresis cases after the priority test, as ``+test=priority
+hysteresis``. A probe sends one read with QoS 0 on every port while the
urgent QoS is 15, so ``dn_arqos`` shows each port's flag at its grant, and
compares it with the rule of the interface document and with the model.
The cases are:

* every port walked from the safe end of the fill range to the danger end
  and back, one level at a time, at thresholds 0, 1, 13, 14 and 15 with H
  from 0 to 3, so entry, hold and exit are probed at each level;
* H and the threshold written while the port holds pressure, and enable
  cleared there and set again inside the hold band;
* priority rounds in which half the ports hold pressure inside the band
  and the other half reach the same fill level from outside it, and reads
  whose QoS is above and below the urgent QoS;
* a core reset while the ports hold pressure with H = 3, after which the
  flag follows the reset threshold with H = 0;
* a fill level that hovers between the threshold and one level outside it
  on dsp0 and cam0 for 1,500 cycles with reads streaming, at each H. The
  run prints the changes of the reads' QoS as ``FIGURE pressure_changes_h0``
  and ``FIGURE pressure_changes_h1``.

The order run's read-hold case, which release 1.0 runs on cam1's slots
alone, runs here on all 96 reorder slots of the six ports, because a due
backlog beat in any slot must bring read hold (interface document, section
Read return). A short read holds the chosen slot while fifteen others fill
the rest, so once it is freed the backlog read can only take that slot.
Two-beat reads of the stream's ID among the fifteen start the fresh stream,
and the feeder then issues eight-beat reads while fewer than 24 of the
stream's beats are still owed on ``dn_r``. A read takes about ten cycles
from the master to ``dn_r``, so the stream has no gap until read hold stops
its grants, and the backlog drains only in the gap that follows. Once a
backlog beat has waited 40 cycles, the reference model reports an error for
any read of that port that is granted while the backlog is still there.
Each slot takes about 210 cycles, and the sweep about 20,000 cycles of the
order run.

Each case checks that the backlog read took the chosen slot. If it landed
in any other, the case fails the run and names the port, the chosen slot
and the slot taken. The order run passes only when the sweep covers all 96
slots, and a change in slot allocation cannot narrow it unnoticed. The check
is part of the patch, and release 1.0's sweep over cam1's slots still only
counts them.

The four-state check of the control outputs runs on the patched RTL and on
marb_meco's netlist with ``make check-xprop-meco``, which takes the netlist
from ``MECO_NETLIST``.

Results
-------

The figures come from marb_meco's recorded sign-off run of the layouts with
the read-hold mend (``make signoff-marb_meco`` at ``dece000``,
runs/read_hold_layouts.rst), on the patched copy. The layout checks of
marb_meco stand in the top-level README.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - bench
     - every run passes
     - 12 of 12 runs
   * - coverage
     - 90% of lines and branches
     - 100% of 710 lines, 99.67% of 305 branches (the ring station's
       wait for an earlier acknowledge to fall is not reached, as in 1.0)
   * - mutants, all
     - 26 of 30
     - 27 of 30, and 1 set aside by rule
   * - mutants, control
     - 14 of 20
     - 20 of 20
   * - read hold with the backlog in each reorder slot
     - 96 of 96, else the order run fails
     - 96 of 96 slots over the six ports
   * - pressure changes hovering at the threshold
     - (no bar)
     - 278 with H = 0, 2 with H = 1 (``FIGURE pressure_changes_h0`` and
       ``_h1``, dsp0 and cam0 together over 1,500 cycles)

Of the three survivors, 0 and 20 are the request queue's two from release
1.0, in ``marb_req_queue``, which the patches leave as it is, and
``make queue-states`` proves them. Survivor 11 inverts the select at the
read term of ``VERSION`` bit 5, which is tied low in every revision, so it
reads 0 either way. ``make version-bits`` proves that for every select
value, and ``make version-bits-bad`` must find the difference on a bit tied
high.

The slot sweep puts a due backlog in each of the 96 reorder slots in turn
and fails when a read of the port is granted before the backlog has been
sent. The read-hold mutant of the mended RTL, 107 (``'!read_pick[s]'``
inverted in the wait of one slot of dsp1's reorder buffer), is caught by
the order run, which on every level now also holds the ``read_hold`` and
``rready_stall`` cases.

The slot check was seen to fail once, on a scratch copy of the patched
bench that was not committed. In that copy the case for cam0's slot 6 put
its one-beat filler in slot 7 instead of slot 6, so slot 7 was the one
freed and the backlog read took it. The order run alone
(``+test=order``) in the simulator, with ``marb`` starting from random
two-state values as in the sign-off bench, ended in BENCH FAIL with one
error::

    ERROR cycle 8961: cam0 read hold case for slot 6: the backlog read of ID 2 took slot 7
    order: read hold taken with the backlog in 95 of 96 slots over the six ports
    BENCH FAIL 1 errors in order

The same run on the copy that ``make meco-sources`` builds at ``f68164c``
ended in BENCH PASS with 96 of 96 slots. The same edit made to the bench
of ``3400e15``, which has no slot check, printed 95 of 96 slots and ended in
BENCH PASS.
