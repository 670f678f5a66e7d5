marb_meco: the metal-only ECO
=============================

marb_meco adds pressure hysteresis to every port by a metal-only change of
marb_eco's routed database: the patched RTL is synthesized, compared with
marb_eco's routed netlist at the registers and cut points, and the logic
that differs goes onto spare cells of the base (doc/spec.rst, sections
"Spare cells" and "Metal-only changes"). This record follows the trials
that decided the spare plan and the ECO's method, then gives the result.

Trials
------

Each trial ran ``make meco`` on a base built from the commit named, with the
ECO script's own timing on extracted parasitics at SS and FF. None of them
was signed off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares and patch
     - Cells on spares
     - Setup at SS
     - What it showed
   * - 1 (``6e8e5b8``, trial base)
     - first spare plan (34 gates a port cluster, RVT); the read term of
       the new field inside the read multiplexer; one patch module built
       for area
     - 360
     - -1,219 ps
     - the patch spread over nine clusters and grid groups; the path from
       an H register to dsp1's flag passed 20 cells
   * - 2 (``6e8e5b8``, trial base)
     - the same, with the read term joined after the read data cut points
       and one module for each port and for the configuration registers,
       placed in turns
     - 298
     - -936 ps
     - the configuration part fell from 131 to 68 cells; the six port
       clusters, which share one area beside the hub, ran out, so each
       port's 36 to 40 cells spread over 60 um
   * - 3 (``dbdc728``)
     - port clusters of 62 and a configuration cluster of 82 logic cells
     - 298
     - -422 ps
     - every group within about 10 um of its points (median), but up to 17
       levels of two-input gates
   * - 4 (``30757fd``)
     - each cell on the spare nearest the cells that it drives; no loads
       added to the base's xp33 to xp67 cells
     - 314
     - -97 ps
     - one base inverter (INVxp33) loaded 13 fF far off had cost 277 ps;
       the worst path was now the read data bit
   * - 5 (``805610c``)
     - spares in LVT; each group synthesized to the base's arrival and
       required times where it joins
     - 272
     - +6.1 ps
     - the late read data bit now meets its OR at the last gate

Trial 6 came in the first whole sign-off of marb_meco, at ``b5c37ff``:
every group passed but electrical, with eight pins over the 320 ps slew
limit at SS (worst ``spare_dsp1_inv_7/A``, 398 ps). The patch read the fill
levels of cam2 and cam3 at their flops, which the top-level ECO had moved to
the north edge, so each of those nets gained a wire of about 190 um to the
hub, and two of them carried scan links of the base too. The ECO script now
takes the copy of a signal that the base has nearest each patch input, past
its buffers, which left two pins 1 to 3 ps over; and where every copy stands
over 50 um from the input, it puts a free spare buffer beside the net's load
nearest the input and reads the signal from that buffer. Fifteen spare
buffers became such repeaters (trial 7).

Trial 2 is where the patch did not fit the spares: the port clusters held
34 cells against the 36 to 40 that each port's part of the patch took on the
spare mix, with 10 to 13 inverters and 6 to 12 NAND2 where a cluster had 5
and 6. The spare plan was revised as a plan (doc/spec.rst, section "Spare
cells") before trial 3.

Equivalence proof
-----------------

marb_meco's routed netlist is proved against the patched RTL as marb_eco's
is against the unchanged RTL: the same mode and assumptions (scan_en held at
0, scan outputs off both sides, the RTL powering up in any state, an x of
the RTL taking any value, no check of glitches), guided by the stages of the
patched RTL's synthesis. Its first runs ended without an answer (exit 2),
with 306 to 316 registers left without a partner. Besides the spare flops
these were the 12 hysteresis bits and the registers that depend on them,
such as the arbiter's copies of the class requests and the class thresholds.

The cause was in the register map that synthesis writes for the proof, which
names the flop that holds each register bit. Where a row names a flop that
the netlist lacks, the map's last step, from the synthesized to the routed
netlist, fails, the checker goes on without the map, and its own search then
pairs no register that moved to another flop. In marb_meco 20 rows did: the 12 hysteresis
bits, which the patch puts on spare flops (``spare_g005_sdfh_0`` holds
``hysteresis[0]``), and bits 0 and 1 of ``prio`` in dsp0, dsp1, cam1 and
cam2. The patched RTL's synthesis gave those priority flops a synchronous
clear in dsp0 and dsp1 and the base's synthesis in cam1 and cam2, so the
flops in the layout carry other names than the map's. With only the
hysteresis rows corrected, the map still failed on the arbiter's copies of
the six priority bits.

Before each proof of marb_eco and marb_meco the map is now written over to
the netlist's own flops, taking the new registers' spare flops from the
patch's bindings and spare record. marb_eco's map needs no change. The map
only guides the search, so a wrong row can cost an answer but cannot make a
proof pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Hints
     - Result
     - Time
   * - marb_meco, before
     - patched RTL's synthesis, map as written
     - no answer (exit 2), 306 registers without a partner
     - 3 min 42 s
   * - marb_meco
     - the same, hysteresis rows on the spare flops
     - no answer (exit 2), 316 registers without a partner
     - 4 min 50 s
   * - marb_meco, after
     - the same, all 20 rows on the netlist's flops
     - equivalent (exit 0)
     - 20 s
   * - marb_eco
     - base's synthesis, map unchanged (0 rows)
     - equivalent (exit 0)
     - 19 s
   * - marb_meco, faulty copy
     - as after
     - not equivalent (exit 1), trace of 12 cycles to ``dn_arqos[0]``
     - 3 min 8 s

The faulty copy trades the two pins of the patch cell that reads fill bits
1 and 2 of dsp0 (``spare_cfg_aoi22_1``, A2 and B2) in the hold compare, and
the make target of the proof's bad case passes only when the checker finds
that difference. A second faulty copy, with the D pins of the two spare
flops that hold dsp0's hysteresis bits traded, ended without an answer
(exit 2) after 5 minutes. That is not a pass, but it gives no trace, since
the difference shows only after a write and a read over the ring, so the
bad case uses the first copy.

The proof of marb's placed netlist was not run again here, and its rule is
unchanged. The reset was not named in any run, so the claim holds from every
power-up state, as for marb_eco.
