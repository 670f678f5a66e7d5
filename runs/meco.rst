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

Trial 2 is where the patch did not fit the spares: the port clusters held
34 cells against the 36 to 40 that each port's part of the patch took on the
spare mix, with 10 to 13 inverters and 6 to 12 NAND2 where a cluster had 5
and 6. The spare plan was revised as a plan (doc/spec.rst, section "Spare
cells") before trial 3.
