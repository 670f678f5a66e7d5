Clock skew after routing
========================

The clk tree is built by the tree builder with its skew bounded
(``-max_skew 50``), on BUFx12f trunks estimated on M5, and then completed by
``flow/cts_finish.tcl``: each register file gets a leaf of its own, copied
from a nearby register leaf, and thirteen spare leaves along the north edge
take four register clock pins each for the ECO. The tree builder reported
latencies of 261 to 285 ps at SS and a skew of 24 ps. The project's skew
check on the first routed layout failed at the slow corner:

::

   func slow clk: 26608 clock pins, latency 206.3 to 336.7 ps, skew 130.5 ps
     earliest u_rob_cam3.beat_valid[41]$_DFFE_PP_/CLK
     latest u_rob_cam3.g_resp[4].resp_entry[4]$_DFFE_PP_/CLK
   FAIL clock skew func slow: 130.5 ps, over 80 ps
   func fast clk: 26608 clock pins, latency 129.9 to 200.9 ps, skew 70.9 ps

Both ends were the project's own additions. The latest pins hang behind the clock gate
u_rob_cam3.g_resp[4].u_resp_clock_gate, whose clock pin the spare leaf
clock_spare_leaf_4 had taken over as one of its "four nearest register
pins". The gate then sat a full level deeper than the tree builder had put
it, and its 224 registers arrived 40 to 60 ps after the rest. The earliest
pins were on spare leaves that had copied a buffer from high in the tree,
because the script took any buffer whose net reached a register or a clock
gate for a leaf. The register file of cam2 (213 ps) had the same fault.

The script now counts as a leaf only a buffer whose every load is a register
clock pin, and the spare leaves take register pins only, never a clock gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clk latency at SS (func and shift)
     - 206.3 to 336.7 ps
     - 250.4 to 301.5 ps
   * - Core skew at SS
     - 130.5 ps
     - 51.1 ps
   * - Core skew at FF
     - 70.9 ps
     - 29.3 ps
   * - ring_clk skew at SS
     - 0.9 ps
     - 1.0 ps

The check takes the late arrival at every register and register file clock
pin, on parasitics that the layout tool extracts, one corner a session. Clock gates
are no sinks. After the fix the two ends are again the project's own leaves, but
within the limit: the spare leaves, with four loads each, reach their
registers at 250 to 253 ps, about 25 ps before the mean of 277 ps, and the
register file leaves, with 50 fF each, at up to 301 ps. The loads that the
ECO adds will bring the spare leaves nearer the mean.
