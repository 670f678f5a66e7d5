Hand-off views of marb, marb_eco, marb_meco, marb_1g and marb_1g_eco
====================================================================

``make handoff`` builds the views that chip integration takes for each
level, in ``build/handoff/LEVEL``, from the level's routed database.

Layouts with the read-hold mend, working build
----------------------------------------------

The views of the five levels laid out with the read-hold mend
(read_hold_layouts.rst) were written in the working build from the
databases of their recorded sign-off runs. ``make -j2 handoff
FLOW_THREADS=4 HANDOFF_THREADS=2`` first failed one read-back: on
marb_1g_eco at FF the standalone SDC's port report showed the falling path
from ``dsp1_rready`` to ``u_rob_dsp1.stage[0][140]/D`` and the sourced
SDC's the rising one, both with 395.210 ps of slack, whose arrival and
required times differ by 7.19 ps. The read-back now compares rising and
falling starts and ends apart (``66f11d8``), and with it every read-back of
the five levels passed, the standalone SDCs within 0.001 ps of the sourced
ones on 24,384 endpoint and transition pairs in the functional mode.
marb_1g_eco's views were written again after its ECO was built with the
spare leaves held to 54 register pins (``make handoff-marb_1g_eco``), and
``make handoff-bad`` then failed each read-back on its bad input, as it
must (exit 0, 3 min 42 s; the standalone SDC with a shifted reference differed on 12,090 endpoint and transition pairs).

.. list-table::
   :header-rows: 1

   * - Figure (hand-off netlist and SPEF)
     - marb
     - marb_eco
     - marb_meco
     - marb_1g
     - marb_1g_eco
   * - setup, func SS (ps)
     - +32.4
     - +17.7
     - +18.5
     - +36.0
     - +6.1
   * - hold, func FF (ps)
     - +12.6
     - +1.0
     - +1.0
     - +14.5
     - +13.4
   * - setup, shift SS (ps)
     - +868.9
     - +868.9
     - +868.0
     - +668.0
     - +665.7
   * - hold, shift FF (ps)
     - +13.3
     - +1.0
     - +1.0
     - +14.5
     - +13.4
   * - flat hold against alone, endpoints inside the block
     - 52,598, within 0.0 ps
     - 52,598, within 0.0 ps
     - 52,610, within 0.0 ps
     - 52,598, within 0.0 ps
     - 52,598, within 0.0 ps

These are OpenSTA's figures on the views, with the layout tool's
extraction; sign-off's stand in read_hold_layouts.rst. marb_meco's change
record: 470 nets routed again, segments changed on M1 to M7 and vias
``VIA12`` to ``VIA67`` only, and 275 of the 1,768 spare gates and flops
used for the logic (``marb_meco_change.txt``).

Release 1.3, release run
------------------------

The views of release 1.3 come from the databases of its release run
(release13.rst, ``e16b999``), in the same clean clone, while the run's
last sign-off runs went on; no stage of the flow, the ECOs or the
metal-only change ran again. ``time make -j2 handoff FLOW_THREADS=4
HANDOFF_THREADS=2`` wrote every view of the five levels in 31 min 26 s
(exit 0), and all 11 read-backs of each level passed. ``make handoff-bad``
then failed each read-back on its bad input, as it must, in 1 min 38 s
(exit 0).

Every view of marb_1g and marb_1g_eco is the same file as those written in
the working build (section below), apart from the GDS, whose dates differ,
so their figures are those below. The OpenSTA figures of marb, marb_eco and
marb_meco are those of release 1.1's release run (section Release 1.1,
release run): setup +56.8, +10.2 and +9.2 ps in the functional mode at SS,
hold +11.6, +9.2 and +9.2 ps at FF, and flat hold against alone at 52,598,
52,598 and 52,610 endpoints within 0.0 ps.

Release 1.3, working build
--------------------------

Release 1.3 lays ``marb_1g`` out again and adds ``marb_1g_eco``. Their views
were written in the working build from the recorded layouts, ``make
handoff-marb_1g`` from the layout of ``ed2078a`` (recorded at ``cef34f9``)
and ``make handoff-marb_1g_eco`` from the ECO recorded at ``909515b``, each
with ``HANDOFF_THREADS=4``, and every read-back passed. The release run's
views of these two levels are the same files (section above); release 1.2's
views of ``marb_1g`` are replaced by them and must not be mixed with them.

.. list-table::
   :header-rows: 1

   * - Figure (hand-off netlist and SPEF)
     - marb_1g (release 1.3)
     - marb_1g_eco
   * - setup, func SS (ps)
     - +66.6
     - +8.4
   * - hold, func FF (ps)
     - +7.4
     - +13.9
   * - setup, shift SS (ps)
     - +672.1
     - +672.1
   * - hold, shift FF (ps)
     - +7.8
     - +15.2
   * - flat hold against alone, endpoints inside the block
     - 52,598, within 0.0 ps
     - 52,598, within 0.0 ps
   * - ``clk`` reference, func SS, early and late (ps)
     - 229.3, 279.0
     - 230.5, 279.4
   * - clock-to-output arcs, func models, SS and FF (ps)
     - 254.7 to 703.1, 129.2 to 381.6
     - 254.8 to 704.7, 129.2 to 382.4
   * - ports standalone against sourced SDC, func and shift
     - 12,194 and 12,172 endpoints, within 0.001 ps
     - the same

These are OpenSTA's figures on the views, with the layout tool's
extraction; sign-off's are +71.7 and +2.5 ps for ``marb_1g`` and +12.4 and
+13.0 ps for ``marb_1g_eco``. ``make handoff-bad`` then failed each read-back on
its bad input, as it must, in the same build (exit 0, 3 min 50 s).

Release 1.2, release run
------------------------

The views of release 1.2 come from the databases of its release run
(release12.rst, ``7d76e05``), in the same clean clone once the run had
ended, so no stage of the flow ran again. ``time make -j4 handoff
FLOW_THREADS=4 HANDOFF_THREADS=2`` wrote every view of the four levels in
17 min 31 s, and every read-back passed. ``make handoff-bad`` then failed
each read-back on its bad input, as it must, in 2 min 14 s. The figures of
marb, marb_eco and marb_meco, and marb_meco's change record (449 nets
routed again, 259 of 1,768 spares), are those of release 1.1's release run
below, since their layouts are the same files.

marb_1g's views take the level's core period (1,000 ps) for ``clk`` and
for the one-period bounds of the reset and the crossing in the read-backs'
small tops, and its standalone shift SDC holds the crossing to 1,000 ps as
its shift constraints do. Its views are the same files as those first
written from its recorded layout in the working build, apart from the
GDS's dates.

.. list-table::
   :header-rows: 1

   * - Figure (hand-off netlist and SPEF)
     - marb_1g
   * - setup, func SS (ps)
     - +29.2
   * - hold, func FF (ps)
     - +6.3
   * - setup, shift SS (ps)
     - +681.1
   * - hold, shift FF (ps)
     - +6.8
   * - flat hold against alone, endpoints inside the block
     - 52,598, within 0.0 ps
   * - ``clk`` reference, func SS, early and late (ps)
     - 230.2, 279.8
   * - clock-to-output arcs, func models, SS and FF (ps)
     - 254.7 to 741.2, 129.1 to 381.3
   * - ports standalone against sourced SDC, func and shift
     - 12,194 and 12,172 endpoints, within 0.001 ps

These are OpenSTA's figures on marb_1g's views, with the layout tool's
extraction; sign-off's are +37.5 ps and +7.1 ps. The netlist has 100,297
instances and 3,176 ports, and its outline and 3,178 pin shapes match the
base's DEF.

Release 1.1, release run
------------------------

The views of release 1.1 come from the databases of its release run
(release11.rst, section Release run, ``06378e4``). Once that run had ended,
its build folder's base, ECO and metal-only builds were copied with their
dates into a clean clone of ``06378e4``, whose checked-out files were dated
before the copy. The flow's content stamps held, so no stage of the flow,
the ECO or the metal-only change ran again. ``time make -j2 handoff
FLOW_THREADS=4 HANDOFF_THREADS=1`` wrote every view of the three levels
in 24 min 27 s, beside the release run's last sign-off run, and every
read-back passed. ``make handoff-bad`` then failed each read-back on its
bad input, as it must, in 2 min 9 s.

marb_meco's change record from these databases::

   nets routed again: 449
   segments changed by layer: M1 2064, M2 7693, M3 5677, M4 2584, M5 1650, M6 581, M7 112, via VIA12 1724, via VIA23 3723, via VIA34 1965, via VIA45 878, via VIA56 462, via VIA67 215
   spares used: 259 of 1768

The record counts the spares that the patch is mapped onto, out of the
1,768 spare gates and flops (the 224 tie cells left out); the 15 spare
buffers that serve as repeaters come on top, as the metal-only ECO's log
gives them (274 spares used in all). The change re-spins M1 to M7 and V1 to V6. The clusters that
took most of the patch are left with 28 free spares (cfg), 13 (dsp0) and
10 (dsp1). The abstracts of marb_eco and marb_meco are the same file byte
for byte, and the two netlists have the same 99,599 instances.

.. list-table::
   :header-rows: 1

   * - Figure (hand-off netlist and SPEF)
     - marb
     - marb_eco
     - marb_meco
   * - setup, func SS (ps)
     - +56.8
     - +10.2
     - +9.2
   * - hold, func FF (ps)
     - +11.6
     - +9.2
     - +9.2
   * - setup, shift SS (ps)
     - +884.5
     - +884.5
     - +881.6
   * - hold, shift FF (ps)
     - +14.1
     - +8.2
     - +9.2
   * - flat hold against alone, endpoints inside the block
     - 52,598, within 0.0 ps
     - 52,598, within 0.0 ps
     - 52,610, within 0.0 ps
   * - ``clk`` reference, func SS, early and late (ps)
     - 236.9, 284.1
     - 237.2, 285.2
     - 236.4, 286.3
   * - clock-to-output arcs, func models, SS (ps)
     - 259.1 to 748.1
     - 259.1 to 757.6
     - 259.3 to 758.0
   * - clock-to-output arcs, func models, FF (ps)
     - 137.7 to 404.0
     - 137.7 to 410.3
     - 137.8 to 410.5
   * - netlist instances
     - 99,248
     - 99,599
     - 99,599
   * - unannotated drivers
     - 1,701
     - 1,701
     - 1,447

These are OpenSTA's figures on the hand-off netlist and SPEF with the
standalone SDCs, not sign-off's (release11.rst gives sign-off's). The
standalone SDCs timed the ports within 0.001 ps of the sourced ones at
12,194 endpoints in the functional mode and 12,166 in shift, and within
0.006 ps in shift at SS for one level. Every model's clock-to-output arcs
are faster at FF than at SS, each corner's model written in a session of
its own. The equivalence checker's proof of marb_meco's netlist
(``make equiv-meco``) ran in the release run and gave EQUIVALENT.

Not run here: sign-off's ``lvs`` and ``drc`` groups on these GDS files
(the release run's sign-off read the same layouts' GDS), and a comparison
of the marb_eco and marb_meco GDS files layer by layer, so the changed
layers rest on the DEFs.

Release 1.1, before the release run
-----------------------------------

This run built the views of the three levels of release 1.1 from the
layouts of commit ``7b1f77b``: the revised base, the ECO on it and the
metal-only change on the ECO, made by ``make flow-all``, ``make eco`` and
``make meco`` and copied with their dates into a build folder of their own.
The hand-off rules are those of commit ``38ea9e1``, which adds marb_meco as
a third level with marb_eco's constraints and every read-back of the other
two. ``time make -j2 handoff FLOW_THREADS=4 HANDOFF_THREADS=1`` wrote every
view of the three levels in 24 min 0 s, beside the sign-off runs of the
three levels, and every read-back passed. ``make handoff-bad`` then failed
each read-back on its bad input, as it must, in 2 min 10 s.

The flow's content stamps held on the copy, so no stage of the flow ran
again. The ECO and the metal-only change are remade by date, and the
checkout's files were newer than the copied layouts, so they were given the
dates of the checkout that built them, which holds the same content. The
fix to the change record below touches only the record step of
``eco/meco_patch.py``, so the run took that file as old (``make -o``)
rather than find and map the patch again.

**marb_meco's GDS.** The metal-only change's GDS rule kept the flow's merge
as it was, without taking out the placement blockages as the base's and the
ECO's rules do. The GDS in the copied build also predated its database,
since it had been merged from an earlier run of the change. The GDS
read-back fails that file::

   FAIL gds: 31/0 covers 11898.4 um2 of the notch

The rule now runs ``flow/remove_blockages.py`` after the merge, and make
merged marb_meco's GDS again from the present DEF. The base's GDS, which
the copied build lacked, was merged as well::

   GDS: 31/0 13 shapes before, 0 after
   PASS gds: removed 31/0, every other layer unchanged (46 layers, 317 cells)
   PASS gds: one top cell, an outline with a notch, and no shape in the notch on any of 46 layers

**The change record.** ``eco/meco_patch.py record`` compares the routed
DEFs of marb_eco and marb_meco and writes the nets routed again, the
segments changed on each layer and the spares used. ``make handoff`` now
writes it as ``marb_meco_change.txt`` with the views. It failed on a change
to the frozen layers only by the names M8, M9, V7 and V8, but the DEF names
a via by the two metals that it joins. On a copy of marb_meco's DEF with one
``VIA67`` of a signal net made a ``VIA78``, the record of commit
``7b1f77b`` printed ``via VIA78 1`` and exited 0. It now also fails on
``VIA78``, ``VIA89`` and ``VIA9Pad``, and ``make handoff-bad`` gives it that
copy::

   FAIL: the change touches via VIA78

marb_meco's own record::

   nets routed again: 431
   segments changed by layer: M1 1986, M2 7406, M3 5485, M4 2573, M5 1734, M6 689, M7 144, via VIA12 1661, via VIA23 3607, via VIA34 1911, via VIA45 887, via VIA56 493, via VIA67 274
   spares used: 259 of 1768

The change re-spins M1 to M7 and V1 to V6. The three clusters that took most of the
patch are left with 28 free spares (cfg), 13 (dsp0) and 10 (dsp1). The
abstracts of marb_eco and marb_meco are the same file byte for byte, and
the two netlists have the same 99,599 instances.

.. list-table::
   :header-rows: 1

   * - Figure (hand-off netlist and SPEF)
     - marb
     - marb_eco
     - marb_meco
     - Release 1.0 hand-off, marb and marb_eco
   * - setup, func SS (ps)
     - +56.8
     - +10.2
     - +10.1
     - +65.0 and +23.6
   * - hold, func FF (ps)
     - +11.6
     - +9.2
     - +9.2
     - +13.6 and +7.9
   * - setup, shift SS (ps)
     - +884.5
     - +884.5
     - +882.0
     - +884.8 and +884.8
   * - flat hold against alone, endpoints inside the block
     - 52,598, within 0.0 ps
     - 52,598, within 0.0 ps
     - 52,610, within 0.0 ps
     - 52,380, within 0.1 ps
   * - ``clk`` reference, func SS, early and late (ps)
     - 236.9, 284.1
     - 237.2, 285.2
     - 237.3, 285.3
     - 233.0, 283.0 and 232.7, 285.2
   * - clock-to-output arcs, func models, SS (ps)
     - 259.1 to 748.1
     - 259.1 to 757.6
     - 259.3 to 770.3
     - 216.1 to 797.8 and 216.1 to 798.6
   * - netlist instances
     - 99,248
     - 99,599
     - 99,599
     - 98,096 and 98,797
   * - unannotated drivers
     - 1,701
     - 1,701
     - 1,462
     - 29 and 30

The 218 more endpoints of the flat run are the spare flops, and marb_meco's
twelve more are the D pins of the spare flops that now hold the H fields.
Most of the unannotated drivers are spare gates, whose outputs drive
nothing until a change uses them. The standalone SDCs timed the ports
within 0.001 ps of the sourced ones at 12,194 endpoints in the functional
mode and 12,166 in shift, and within 0.006 ps in shift at SS for marb_eco
and marb_meco. marb_meco's reset and ``scan_en`` arcs are within 2 ps of
marb_eco's.

Not run or not passing here: sign-off's ``lvs`` and ``drc`` groups on the
new GDS files, and a comparison of the marb_eco and marb_meco GDS files
layer by layer, so the changed layers rest on the DEFs. The equivalence
proof of marb_meco's netlist against the patched RTL
(``make equiv-meco``) ended without a proof in the build that this run
copied, so marb_meco's netlist is not proved equivalent here. The sign-off
runs of the three levels read their own build, whose marb_meco GDS is the
older file with 31/0 until ``make meco`` merges it again.

Release 1.0
-----------

This run built both revisions from the layouts of the release run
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

Fixes to the release 1.0 views
------------------------------

Four faults of the release 1.0 views are fixed here, and the models are
held to one corner a session, as ``signoff help closing`` asks of a
partition's timing views. The fixes were run as
``make -k -j3 handoff HANDOFF_THREADS=1`` on a copy of the release build
(the base and ECO layouts of release1.rst, with only their GDS merged
again), then ``make handoff`` once more, which had nothing left to do, and
``make handoff-bad``. The whole hand-off of both revisions took 11 min 35 s
on three jobs. Every read-back passed for both revisions and both
``views.sha256`` were written.

**Standalone SDCs.** The hand-off SDCs sourced the sign-off command's SDC
procedures, which give each port budget a ``-reference_pin``, the register
whose clock arrival is nearest the mean of all registers. A chip that reads
the block's SDC may have neither that file nor the register. The hand-off
now has one SDC for each mode and corner (``LEVEL_MODE_CORNER.sdc``), in
which the reference points are numbers. For each mode and corner, sta reads
the hand-off netlist and SPEF with the sourced SDC, lets the procedures
choose the register and writes its early and late clock arrival
(``flow/handoff_reference.tcl``). ``flow/flatten_sdc.py`` then writes the
standalone SDC, with the late arrival added to each ``-max`` input delay
and taken off each ``-max`` output delay, and the early one for ``-min``.
That is how sta counts a reference pin: the first try took the early
arrival for output setup, and 2,426 output endpoints then differed by
49.9 ps. The timing read-back reads the standalone SDC and compares every
endpoint that an input reaches and every output (12,194 in the functional
mode, 12,162 in shift) with the sourced SDC's report::

   Reference clk: u_port_cam3.g_w_entry[5].entry_beat[114]$_DFF_P_/CLK, early 233.0 ps, late 283.0 ps
   Port timing func ss: 12194 endpoints from inputs or at outputs, standalone SDC within 0.001 ps of the sourced one

.. list-table::
   :header-rows: 1

   * - Level, mode
     - ``clk`` at SS, early and late (ps)
     - ``clk`` at FF (ps)
     - ``ring_clk`` at SS and FF (ps)
   * - marb, func
     - 233.0, 283.0
     - 139.7, 168.1
     - 80.1, 95.8 and 48.9, 57.6
   * - marb, shift
     - 230.1, 281.2
     - 141.5, 168.1
     - the same
   * - marb_eco, func
     - 232.7, 285.2
     - 141.8, 167.5
     - the same
   * - marb_eco, shift
     - 231.1, 282.3
     - 142.6, 169.0
     - the same

The register chosen differs between modes and corners, since each session
chooses its own. The project's constraints in ``constraints/`` still
source the procedures, because the flow and sign-off read them on a layout
whose tree changes.

**Placement blockages in the GDS.** The flow's KLayout merge wrote the
DEF's placement blockages on 31/0, one of them over the notch from
(108, 108). ``flow/remove_blockages.py`` now runs right after the merge in
the base's and the ECO's GDS rules. It finds the layer by its shapes (the
union of the DEF's placement blockages), deletes it, and fails on any other
layer that the kit does not name. It reads the written file back and
compares it with the layout in memory, and prints the shape count of every
layer. Only 31/0 changed, in both revisions, so the base's GDS that sign-off
reads is otherwise the same::

   GDS: 30/0 375187 shapes before, 375187 after
   GDS: 31/0 14 shapes before, 0 after
   PASS gds: removed 31/0, every other layer unchanged (46 layers, 264 cells)

The ECO's GDS had 13 blockages on 31/0, also removed. The GDS read-back
(``flow/handoff_gds.py``) now fails on any shape or label in the notch on
any layer, of the kit or not. On the release 1.0 hand-off GDS it gave
``FAIL gds: 31/0 covers 11898.4 um2 of the notch``.

**Resets and test controls.** In the netlist ``rst_n`` and ``ring_rst_n``
reach only the asynchronous clears (``RESETN``) of their synchronizers' two
flops, about 99 ps and 91 ps from the pin at SS, and the scan bypass, which
case analysis closes in both modes. A reset's release is synchronized
there, so no recovery or removal check is owed at the chip. The models'
setup arc on each reset is that synchronizer's recovery check seen from
the pin, and they have no hold arc. The integration notes now give the
chip's constraints for the four pins in each mode, and
``flow/handoff_interface_check.tcl`` applies them with each mode's two
models in a small top. The shift models are written with ``scan_en``
free, so that it has arcs. From marb's logs:

.. list-table::
   :header-rows: 1

   * - Pin, mode
     - Arcs at SS
     - Arcs at FF
   * - ``rst_n``, func
     - setup -131.8 ps from ``clk``
     - setup -94.6 ps
   * - ``ring_rst_n``, func
     - setup -5.4 ps from ``ring_clk``
     - setup -10.5 ps
   * - ``scan_en``, shift
     - setup 594.7 and 543.8 ps, hold -82.1 and -70.3 ps from ``clk``;
       setup 560.3 and 555.1 ps, hold -357.1 and -336.5 ps from ``ring_clk``
     - setup 322.9 and 321.9 ps, hold -46.7 and -45.4 ps; setup 303.4 and
       321.5 ps, hold -197.6 and -198.0 ps
   * - ``scan_en`` and ``scan_mode``, func; ``rst_n``, ``ring_rst_n`` and
       ``scan_mode``, shift
     - held, no path
     - held, no path

marb_eco's arcs are within 4 ps of these. Both resets' paths from the top's
flops reach the arcs with the stated ``set_max_delay`` (slack 1,221.5 ps
for ``rst_n`` at SS), and no path from the four pins is left unconstrained.
The clock-to-output range of the shift models did not change with
``scan_en`` free (216.1 to 662.4 ps at SS for marb).

**Flat timing.** README.rst said that flat timing at a chip's top reads hold
inside a block 4 to 6 ps worse than the block alone, a figure from no run of
this project. ``flow/handoff_flat.tcl`` now times each revision at FF twice
on the hand-off netlist and FF SPEF: alone with its standalone SDC, and
flat in a small top (``read_spef -path u_block``) with a flop at each end of
the dsp0 AR, cam0 AW and dn R/AR handshakes, the same clocks, derates,
uncertainty, case analysis and crossing bounds, and ``clk`` driven by the
block's driving cell. It compares the hold slack of every
register-to-register endpoint inside the block::

   Flat against alone: 52380 endpoints, worst hold 13.6 ps flat and 13.6 ps alone, endpoint slack changed by -0.1 to 0.0 ps (u_port_cam1.b_valid_q$_DFFE_PP_/D at the low end)
   Flat against alone: 52380 endpoints, worst hold 7.9 ps flat and 7.9 ps alone, endpoint slack changed by -0.1 to 0.0 ps (u_port_cam1.b_valid_q$_DFFE_PP_/D at the low end)

The first line is marb's, the second marb_eco's. The small top has no wire
of its own, so a chip clock tree with another slew at ``clk`` is not
covered.

**One corner per session.** ``flow/handoff_timing.tcl`` already ran each
model in a session with one corner's libraries, and the model read-back
fails a fast model that carries slow delays. The script now also stops if
its libraries name two corners or the session holds more than one scene.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 hand-off
     - This run
   * - SDC
     - one per mode, sources the sign-off command's procedures
     - one per mode and corner, standalone, port timing within 0.001 ps of
       the sourced SDC at 12,194 and 12,162 endpoints
   * - GDS over the notch
     - 31/0, 11,898.4 um2
     - nothing on any of 46 layers
   * - ``rst_n``, ``ring_rst_n``
     - plain setup arcs, no stated constraints
     - the same arcs, stated constraints checked with the models
   * - ``scan_en``
     - no arcs
     - setup and hold arcs in the shift models
   * - Flat hold
     - "4 to 6 ps worse", from no run
     - within 0.1 ps of the block alone, both revisions

``make handoff-bad`` fails each read-back on its bad input, now also::

   FAIL gds: 30/0 covers 100.0 um2 of the notch
   FAIL interface: scan_en has no setup arc from clk in the shift models
   FAIL standalone SDC: 6045 endpoints differ, {max_delay/setup clk u_rob_cam1.stage[1][71]$_DFFE_PP_/D: 1360.860 1286.481 74.380 against 1360.860 1287.481 73.380} ...

The first comes from a copy of the GDS with an M3 box in the notch
(``tests/cases/gds_notch_shape.py``), the second from the functional
models read as shift models, the third from a standalone SDC whose ``clk``
late arrival is 1 ps too large.

Sign-off's ``lvs`` group, which first holds the GDS to the database, was
run alone on both new GDS files (``signoff run ... --only lvs``) and passed
7 of 7 items for marb and for marb_eco. Not run: sign-off's ``drc`` on
them, another reader of the models, and the standalone SDC at a chip's
top. The run record below is that of the release 1.0 hand-off.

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
- The register file cell (fakeregfile_128x64) is empty in the GDS, as in the
  flow's own.
- Each model arc comes twice, the early delays in the group with an
  ``sdf_cond``. sta times both, so setup sees the later and hold the
  earlier. Another reader of the models has not been tried.
- ``dn_arlen[7:3]`` and ``dn_awlen[7:3]`` are constant and have no arcs.
  A capture cycle, in which ``scan_en`` falls at functional speed, is not
  timed.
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
- The flat run's top has no clock wire of its own.
- The pins carry no antenna areas.

Closed by the fixes above: the placement blockages on 31/0, the sourced
procedures in the hand-off SDCs, and the missing reset constraints and
``scan_en`` arcs.
