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
       test. The order run also drives a fresh stream against a due backlog
       on every port, where read hold decides whether the backlog drains.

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

The four-state check of the control outputs runs on the patched RTL and on
marb_meco's netlist with ``make check-xprop-meco``, which takes the netlist
from ``MECO_NETLIST``.

Results
-------

``signoff run signoff/marb_meco.toml --only lock,design,bench,coverage,mutants``
at ``cfc1688`` on the patched copy (the layout checks wait for the metal-only
ECO):

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - bench
     - every run passes
     - 12 of 12 runs, 14.6 s of simulation in all
   * - coverage
     - 90% of lines and branches
     - 100% of 704 lines, 99.67% of 303 branches (the ring station's
       wait for an earlier acknowledge to fall is not reached, as in 1.0)
   * - mutants, all
     - 26 of 30
     - 27 of 30
   * - mutants, control
     - 14 of 20
     - 19 of 20
   * - pressure changes hovering at the threshold
     - (no bar)
     - 278 with H = 0, 2 with H = 1 (``FIGURE pressure_changes_h0`` and
       ``_h1``, dsp0 and cam0 together over 1,500 cycles)

Of the four survivors, 0 and 20 are the request queue's two from release
1.0, in ``marb_req_queue``, which the patches leave as it is, and
``make queue-states`` proves them. Survivor 11 inverts the select at the
read term of ``VERSION`` bit 5, which is tied low in every revision, so it
reads 0 either way. ``make version-bits`` proves that for every select
value, and ``make version-bits-bad`` must find the difference on a bit tied
high. Survivor 108 keeps cam0's reorder buffer from counting the wait of a
due beat, so cam0 never goes into read hold. It is outside the 1.1 logic and
still survives the order run's stream against a due backlog on every port,
because the stream's own gaps let the backlog drain without read hold. A
test that keeps the stream free of gaps is still needed for it.
