Orchha-MARB specification
=========================

Orchha-MARB is the QoS memory arbiter that sits between the display and camera
subsystems and the system NoC. Two display masters and four camera masters
reach it over AXI4 slave ports, and it sends their traffic on to the NoC over
a single AXI4 master port. Every cycle it grants at most one request, chosen
by priority and then by age, within outstanding limits for three traffic
classes. Reads leave tagged with their port and a reorder slot, so the NoC may
return them in any order, and each port puts its read data back in order per
ID in a reorder buffer of two SRAM macros. The block is built flat in ASAP7 at
850 MHz, with about 78,000 standard cells (first planned at 52,000) and
twelve ``fakeregfile_128x64`` macros, in an L-shaped outline whose north-east quarter is left to the
display engine's line buffers.

What is seen at the pins and registers (signal lists, ID forms, register map,
ring frames and reset behaviour) is given in the Orchha-MARB interface
document. This specification describes how the block produces that behaviour,
where its parts are placed and how its sizes and budgets are derived. Where
the two seem to differ, the interface document holds.

Units
-----

The design is one level, ``marb``, implemented flat. Each unit below is one
module. Ports are numbered 0 to 5 (dsp0, dsp1, cam0, cam1, cam2, cam3), and
queue ``2p`` is the AR queue of port ``p`` and ``2p+1`` its AW queue.

.. list-table::
   :header-rows: 1
   :widths: 18 8 22 52

   * - Unit
     - Copies
     - Placed
     - Contents
   * - ``marb_port``
     - 6
     - at its port's pins
     - AR and AW boundary registers and ready credit counters, fill-level
       register, priority lookup and pressure flag, 8-beat write buffer, W
       forwarding slice, B return buffer
   * - ``marb_req_queue``
     - 12
     - hub
     - one AR or AW request FIFO of ``QUEUE_DEPTH`` entries with per-entry
       age, head and next entry held in registers for the arbiter
   * - ``marb_arbiter``
     - 1
     - hub
     - the grant loop, class counters, reorder-slot allocation, downstream
       credit counts, issue register
   * - ``marb_dn``
     - 1
     - south edge
     - downstream boundary registers, AR and AW issue FIFOs, W order FIFO,
       W landing FIFO, R and B capture, completion and credit returns
   * - ``marb_rdist``
     - 1
     - hub
     - the R fan-out registers for the west arm, the north half and the
       east arm
   * - ``marb_rob``
     - 6
     - beside its port
     - slot table, per-ID order, beat valid and response flops, two macros,
       the port's R output register, read hold
   * - ``marb_cfg``
     - 1
     - east edge
     - ring station on ``ring_clk``, the handshake crossing, configuration
       registers on ``clk``

Every instantiated library cell sits behind a wrapper: ``marb_sram_128x64``
(the macro, with both of its clock pins on ``clk``), ``marb_clock_gate``
(``ICGx1``), ``marb_sync`` (a two-flop synchronizer for one bit) and
``marb_reset_sync`` (the reset synchronizer with its scan bypass).

The top has one parameter.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Parameter
     - Value
     - Range and effect
   * - ``QUEUE_DEPTH``
     - 2
     - 2 to 8. Entries in each of the twelve request queues. A queue entry
       is about 71 bits (the 65-bit request and a 6-bit age), so one step
       of depth moves the block by about 2,000 cells. The first synthesis
       counted 78,039 cells at depth 2, so the depth is 2, the legal depth
       nearest the first plan of 52,000, and the planned size is about
       78,000.

Request path
------------

A request moves one register stage per edge from its port to the downstream
port. The edges below are counted from the upstream handshake.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Edge
     - Register
     - What happens
   * - 0
     - port boundary register
     - The AR or AW handshake completes and the request is captured next to
       its pins.
   * - 1
     - queue input register
     - The request has crossed to the hub.
   * - 2
     - queue entry
     - The request is written into its queue, with age 0. If the queue was
       empty it is the head in the next cycle.
   * - 3
     - issue register
     - The head is granted, its queue pops, and the arbiter updates the
       class count, slot mask and credits in the same edge.
   * - 4
     - issue FIFO head (downstream boundary register)
     - ``dn_arvalid`` or ``dn_awvalid`` is high after this edge.

For example, a read taken on ``cam1_ar`` at edge 0 with every other queue
empty and ``dn_arready`` high is seen on ``dn_ar`` after edge 4 and completes
its downstream handshake at edge 5. That is four register stages, one under
the limit of five. The spare stage is kept for a repeater on the longest
camera route, should placement need it.

The ready of each port is a flop driven by a credit counter that starts at
``QUEUE_DEPTH``. The counter loses one on each accepted request and gains one
on the queue's registered pop, so ready learns of a pop at the edge after
the grant. Ready can therefore be low while the queue has a free entry
that the counter does not yet know of, as the interface document allows.

Grant loop
----------

The grant loop is the one path of the design that must close in a single
cycle, and it lives entirely in the hub. Every input to it is a register
there: each queue's head and next entry (valid, priority, age, class), each
port's priority and pressure, the three class counts and their limits, the
registered completions, each port's free reorder slots, outstanding writes
and complete write bursts, the read-hold flags, and the free entries of the
downstream issue FIFOs. In one cycle the arbiter masks every head that is not
eligible, picks the winner, and updates the class count, the slot mask, the
credit counts and the winning queue's head.

The eligibility rules and the order among eligible heads are given in the
Orchha-MARB interface document, section "Request path and arbitration".
Because each queue presents its next entry as well as its head, the same
queue can win on consecutive cycles.

The risk of the loop is its span. Its inputs come from twelve queues fed from
three sides of the L, and its completions are credited from the south edge.
It closes in one cycle by registering every input at the hub before the
loop reads it, so that the loop itself spans only the hub. The cost is
latency on the inputs, which the next sections count.

Priority and pressure
~~~~~~~~~~~~~~~~~~~~~

Each port looks up its priority in its 16-entry table (``PRIO_LO`` and
``PRIO_HI``) with its current fill level. The table gives 2-bit values 0 to
3. A port under pressure takes the urgent priority 4 instead, so the
effective priority is 3 bits wide. The fill level is registered at its pins,
priority and pressure are registered in the port at the next edge and again
at the hub at the edge after that, so a grant uses a fill level at most three
cycles old.

Pressure points in opposite directions for the two kinds of master. A
display engine's buffer is filled by its reads and emptied by the screen, so
the danger is an empty buffer. A camera's buffer is filled by the sensor and
emptied by its writes, so the danger is a full one.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Port kind
     - Its master's buffer
     - Enters pressure at
     - Holds it while (``marb_meco``)
   * - display (0, 1)
     - runs empty if reads fall behind
     - ``fill <= threshold``
     - ``fill <= min(threshold + H, 14)``
   * - camera (2 to 5)
     - overflows if writes fall behind
     - ``fill >= threshold``
     - ``fill >= max(threshold - H, 1)``

Pressure applies to every queued request of the port, reads and writes,
including those queued before it began. A request granted under pressure leaves
with ``AxQOS`` raised to the larger of its own QoS and the port's urgent QoS.
For example, dsp0 at fill level 1 with its reset settings (threshold 2, urgent
QoS 15) has every queued request at priority 4, and a read that asked for QoS 3
leaves with ``dn_arqos`` at 15.

In release 1.0 (``marb`` and ``marb_eco``) the port is under pressure exactly
when enable is set and the fill level is at the entry level. A level that
hovers at the threshold then turns pressure on and off every few cycles, and
each change moves the port's queued requests between priority 4 and the
table's value and toggles their raised QoS, so the NoC sees the port's QoS
flicker. Release 1.1 (``marb_meco``) adds hysteresis. The registered
pressure flag in ``marb_port`` is the state, and its next value is

    enable AND (entry OR (flag AND hold))

with the hold band H levels wider than the entry band, H being
``PRESSURE[6:5]``. We stop the hold bound at 14 (display) and 1 (camera),
because a bound of 15 or 0 would include every fill level, and a port that
entered pressure would then keep it until enable was cleared. Thresholds of
15 and 0 still enter at every level, as in release 1.0. With H = 0 the hold
band lies inside the entry band, so the rule is release 1.0's exactly.

The flag has no reset. During a core reset the configuration is held at its
defaults, so H is 0, the hold term adds nothing, and the flag follows the
entry compare from the second edge of the reset on. Because the flag only
enters an AND with the hold compare, an unknown flag in a four-state
simulation cannot make the next value unknown once the entry and hold
compares are known. A multiplexer with the flag as its select would stay
unknown even with equal inputs.

In ``marb_port`` the entry compare passes the kept cut point ``u_entry_cut``
and the next value passes ``u_next_cut``, which drives both the flag and the
select of the urgent priority. Release 1.1 adds only the hold compare
(``hold_sum``, ``hold_bound``, ``pressure_hold``) and the OR term between
those two cut points. In ``marb_cfg_regs`` the two H bits of each port are
written with the rest of ``PRESSURE`` through ``port_write_cut[p][2]``,
reset to 0, and read into bits 6:5 under ``port_select_cut[p][2]``.
``VERSION`` is sixteen ``marb_version_bit`` instances, and 1.1 moves bit 0 to
its tie-high cell, so it reads ``0x0101``. The 1.1 changes to the RTL, the
reference model and the testbench stand as patches in ``eco/marb_meco/``,
which ``make meco-sources`` applies to a copy in ``build/meco/src``, and
``design_meco.json`` names that copy, so ``rtl/`` keeps the 1.0 function that
``marb`` and ``marb_eco`` are built from.

A ``PRESSURE`` write lands in the register at the edge at which the
acknowledge rises, and the flag computed at the next edge uses it, as the
interface document gives. The testbench checks that a request sent after the
write's ring response is granted under the new setting, in every case of
a threshold, H or enable written while the port is under pressure.

Age and rotation
~~~~~~~~~~~~~~~~

Every queue entry carries its own 6-bit age. It is 0 when the entry is
written, counts up by one each cycle, and stops at 63. Ages are compared only
between heads of equal priority, and the older head wins. A free-running time
stamp compared modulo its range would be smaller, but a head held back for
longer than half that range (behind a full class, say) would then look like
the youngest request in the block. Saturating ages cannot invert.

Heads of equal priority and equal age, which in steady traffic means heads
that have all reached 63, are taken in rotation. A pointer names the queue
that is served first, and after each grant it moves to one past the granted
queue.

Traffic classes
~~~~~~~~~~~~~~~

There are three classes. Each queue belongs to one, each class has an
outstanding limit, and each class count rises on a grant and falls on a
completion (a read's last beat or a write's B response arriving at the
downstream port). Completions are registered at the south edge and again at
the hub before they reach the loop, and two of them can arrive in one cycle,
so a class count may read up to four transactions higher than the true
figure. This only delays a grant, never lets a class exceed its limit. The
counts are 8 bits wide. At most 96 reads (16 slots on each of six ports) and
48 writes (8 on each port) can be outstanding, so 144 in all, and a count
cannot wrap.

A class change needs care, because a completion must be credited to the class
that its grant was counted in. Each queue therefore has a requested class
(what ``QUEUE_CLASS`` reads back) and an effective class (what the loop
counts). The requested class becomes effective once the queue has nothing
outstanding. Until then the queue gets no grants, so it drains, and the change
completes even under constant traffic. A completion is credited to the
effective class of the queue it belongs to, which cannot change while that
queue has anything outstanding.

Write path
----------

Each port buffers its W beats in an 8-beat write buffer, one longest burst.
``wready`` is a flop that is high while the buffer has room for a beat not yet
counted. The port counts the complete bursts in its buffer (those whose
``wlast`` beat has been written) and passes the count to the hub, which
compares it with the AW grants it has made for that port. An AW head is only
eligible once its whole burst is buffered, so a master that stalls in the
middle of a burst delays only its own writes. With only the first beat
buffered, such a master would hold the W channel, and every port's writes
behind it, for as long as it stalled.

When an AW is granted, its port and length go into the W order FIFO at the
south edge. ``marb_dn`` pops the head burst's beats from that port's buffer
one a cycle, up to its last beat, and the beats come back on the port's
forwarding slice three cycles after each pop. They land in a FIFO in front of
``dn_w``, which has room for every beat in flight, so the pops stop when
``dn_wready`` is low and no beat is lost. W beats therefore leave in exactly
the AW grant order, without interleaving, and may reach ``dn_w`` before or
after their AW reaches ``dn_aw``.

The B response returns by the port field of ``dn_bid`` (bits 8:6) into the
port's 8-entry B return buffer and goes upstream with the master's own ID
(bits 5:0). The hub allows each port at most 8 writes whose B has not yet been
taken upstream, so the B buffer never overflows and ``dn_bready`` can stay
high.

A single port cannot keep ``dn_w`` busy by itself with 8-beat bursts, because
its buffer holds one burst, and the next burst can only enter as the pops
free room. By the specification's estimate one port alone reaches about half the W channel
with 8-beat bursts. Two or more writing ports can fill it.

Read return
-----------

A read beat moves from the south edge to its port in five register stages,
counted from the edge at which it arrives on ``dn_r``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register
     - What happens
   * - 0
     - downstream R register
     - The beat is captured at the south edge. ``dn_rready`` is high out of
       reset.
   * - 1
     - fan-out register at the hub
     - One register each for the west arm (cam0, cam1), the north half
       (dsp0, cam2, cam3) and the east arm (dsp1).
   * - 2
     - reorder write register
     - The beat is captured beside its port's macros.
   * - 3
     - macro write
     - Data goes into the macro pair at address ``{slot, beat}``. The beat's
       valid bit and ``rresp`` go into flops.
   * - 4
     - macro read
     - The beat is read when it is due and wins the read port.
   * - 5
     - port R register
     - ``rvalid`` is high after this edge.

That is five cycles, one under the limit of six. The macro's clock-to-output
(218 ps) and setup (50 ps) come from a typical-only model, so the stage
figures at edges 3 and 4 are estimates. Note that a fresh beat is read from
the macro at the edge right after the one that wrote it. Both macro clocks are
on ``clk`` and the macro's timing model has no check between them, so this is
taken as legal, and the simulation model of the macro must return the new
data.

A beat is due when every earlier beat of its ID has left upstream. A slot is
the head of its ID when no older live slot has the same ID. The reorder
buffer learns each slot's ID and length from the arbiter two cycles after the
grant, long before the first beat can come back. The slot is freed after its
last beat leaves upstream, and the free slot is reported to the hub.

The read port of the macro pair serves one beat a cycle. A due beat written in
the previous cycle takes it first, and older due beats (the backlog) use the
free cycles. Without this fresh-beat rule a backlog of one ID would hold a
fresh beat of another ID past six cycles. Take dsp0 with eight-beat reads A and
B of ID 1 and C of ID 2, and the NoC returning B, then A, then C. B's eight
beats wait for A. When A's beats arrive they are due and go out, and B becomes
a due backlog of eight beats. C's first beat arrives right behind A's last. If
the backlog were served first, C's beat would leave about 13 cycles after it
arrived. With the rule it leaves after five, ahead of B's backlog, which drains
in the free cycles that follow.

The fresh-beat rule alone can starve the backlog. A steady stream of fresh
due beats would take the read port every cycle, and the backlog would never
drain. Each slot therefore counts the cycles for which its due beat has
waited unread, counting only cycles in which the R output stage has room.
When a count reaches 32 the port enters read hold, and the hub grants none of
its reads until no due backlog beat is left. A backlog beat still counts at
the edge at which it is read, so the hold lasts through the rest of a partly
read slot and through any later slot of the same ID whose beats are already
in the buffer. The grants that stop leave gaps in the returning data, which
the backlog uses. Read hold is a level from each reorder buffer to the hub.

Beats are read only when the R output stage has room, so ``rready`` held low
by a master stalls that port's return without losing a beat. Its slots then
stay full, and its reads stop being granted once the 16 slots are taken.
Other ports are not affected.

Credit loop and issue FIFO depth
--------------------------------

The hub counts the free entries of each downstream issue FIFO and grants only
into a free one. A grant takes a credit at edge ``g``. The request enters the
FIFO at ``g+1`` and leaves on ``dn_ar`` at ``g+2`` at the earliest. The freed
entry is registered at the south edge at ``g+2`` and at the hub at ``g+3``, so
the grant at ``g+4`` is the first that can reuse it. A credit thus serves one
grant every four cycles, and ``N`` credits give at most ``N/4`` grants a
cycle. With only the issue register and the downstream register holding
requests, the rate would be one half.

One grant a cycle therefore needs at least four FIFO entries. The FIFOs have
six entries each (``DN_AR_SLOTS`` and ``DN_AW_SLOTS``), which keeps one grant
a cycle if placement adds a register to the credit return, and also absorbs
short stalls of ``dn_arready`` or ``dn_awready``. A FIFO is bypassed when it is
empty, so the latency of the request path stays at four stages.

An AW credit comes back only when the AW has left on ``dn_aw`` and its whole W
burst has been popped. The W order FIFO holds one entry per granted AW whose
beats are still to be popped, so its depth equals ``DN_AW_SLOTS`` and it
cannot overflow.

Throughput
----------

The block grants at most one request and returns at most one 128-bit read beat
per cycle downstream. One beat a cycle is 16 bytes x 850 MHz, or 13.6 GB/s.
Note that at the exact period of 1.176 ns this is 13.605 GB/s, so a measurement
that must reach 13.6 GB/s needs a beat on ``dn_r`` in all but 0.04% of its
cycles (at most four idle cycles in 10,000).

A single queue sustains ``QUEUE_DEPTH / 5`` grants a cycle. A request accepted
at edge ``a`` is popped at ``a+3``, the port's ready sees the returned credit
at ``a+4``, and the next request in that credit's place is accepted at
``a+5``. One grant a cycle therefore needs several busy queues.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Grants a cycle, one queue
     - Busy queues for one grant a cycle
   * - 2
     - 0.4
     - 3
   * - 3
     - 0.6
     - 2
   * - 4
     - 0.8
     - 2
   * - 5 to 8
     - 1.0
     - 1

Reorder slots also bound the read rate of each port. A slot is held from its
grant until its last beat has left upstream and the free slot is back at the
hub. With a NoC read latency of ``L`` cycles and single-beat reads, that is
about ``L + 10`` cycles, so a port sustains about ``16 / (L + 10)`` reads a
cycle (an estimate from the stage counts above). Eight-beat reads need only
one grant every eight cycles to keep ``dn_r`` busy, so slots rarely limit
them.

Configuration and the ring crossing
-----------------------------------

The configuration registers are 16-bit flops on ``clk``, reset by ``rst_n``.
Their map and the ring frame format are in the Orchha-MARB interface
document, sections "Configuration registers" and "Ring frames". The ring
station runs on ``ring_clk``. It takes the four bytes of a frame, passes on
frames for other stations with their hop count lowered, and performs the
frames addressed to it through the crossing.

The crossing is a four-phase handshake. The ring side holds the address, the
write data and the write flag, then raises its request level. The clock side
synchronizes the request in two flops, performs the access, holds the read
data and status, and raises its acknowledge, which the ring side synchronizes
in turn. Both levels then return to low in the same way. The held buses are
sampled only while the synchronized level that qualifies them is high, and
every crossing path is bounded by a maximum delay of one ``clk`` period
(1.176 ns), which is shorter than the earliest the synchronized level can be
used.

Each side also sees the other's reset state through a synchronizer of its own.
This is what makes an access that meets a reset complete once or fail cleanly.
The ring side answers status ``10`` to a request while it sees the core in
reset. A request in flight when the core reset arrives is answered either
``00``, if its acknowledge had already come back, or ``10``. The clock side,
after leaving reset, waits for the request level to be low before it takes a
new one, so a request that was already served is never replayed. An access that
reached the clock side before a ring reset is performed once, and its
acknowledge is dropped with the reset. The outcomes seen at the ring are listed
in the interface document, section "Resets".

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring station. Each
is asserted asynchronously at the output of its synchronizer, and released
through its two flops on the rising edges of its own clock. Every other flop
has a synchronous reset, or none if it holds only data, so that every flop
can become a scan flop. ASAP7 has no scan flop with an asynchronous reset.

Each ready and valid output passes one AND gate with its domain's
asynchronously asserted reset after its flop. The output falls within the
cycle in which the reset is asserted, so no handshake completes at the edge at
which the reset is taken. Without the gate, a reset that arrives just after
an edge would leave ``awready`` high at the next edge and let a master
complete a transfer that the resetting logic drops.

``rst_n`` is the ARESETn of all seven AXI interfaces, so the masters and the
NoC's port are reset with the block, as the AXI protocol expects of the two
ends of an interface. That is why a core reset alone never meets a stale R
beat, B response, W beat or credit after it. The ring station keeps running
through it. ``ring_rst_n`` is the reset of the whole ring, so the neighbouring
stations are reset together with ours, and AXI traffic and the configuration
registers are untouched by it.

The minimum lengths follow from what each reset must clear, including the
other domain's view of it.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``ring_clk`` cycles, whichever is longer
       (37.6 ns at 850 MHz and 200 MHz)
     - The ring side needs up to three ``ring_clk`` edges to see the core
       reset through its synchronizer and one more to drop its request, so
       4 ``ring_clk`` cycles, which at 200 MHz is 20 ns or 17 ``clk``
       cycles. The ``clk`` domain itself clears at its first edge in reset.
       At 850 MHz and 200 MHz the 32 ``clk`` cycles give almost twice the
       time needed, and with a slower ``ring_clk`` the 4 ``ring_clk``
       cycles decide.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (40 ns)
     - The ``clk`` side sees the ring reset within three ``clk`` edges
       (3.5 ns) and drops its acknowledge at the next, so the acknowledge
       is low well before the station leaves reset. The station clears at
       its first ``ring_clk`` edge in reset. Eight cycles cover both with a
       wide margin.

After release, every ready output rises within 4 cycles of its clock. A
request presented in the first cycle after the release is taken once ready is
high.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Scan shift mode
   * - ``clk``
     - ``clk``, middle of the south edge
     - 1.176 ns (850 MHz)
     - 10 ns (100 MHz)
   * - ``ring_clk``
     - ``ring_clk``, east edge
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz)

There are two modes. In functional mode ``scan_en`` and ``scan_mode`` are 0.
In scan shift mode both are held at 1 by case analysis. The uncertainty is
35 ps for setup and 8 ps for hold on every clock. Setup is timed at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, and hold at both the slow and fast
corners.

The ``clk`` tree starts at the clock pin in the middle of the south edge. The
macro clock pins hang on the register tree rather than on a tree of their
own, so their arrival matches the flops around them. The core skew is at most
80 ps, in the base and after the ECO. The register file leaves and the spare
leaves that the layout adds after the tree get drivers of their own, off the
parent nets of the tree builder, each placed on the parent net or the one
above it and sized so that its sinks arrive at the median arrival of the
register clock pins. The spare leaves aim 15 ps ahead of it, since the ECO's
moved flops make them later. Clock gates sit in each reorder buffer,
in each queue's payload and in each write buffer, and their test enable is
``scan_en``. The ``ring_clk`` tree is small and stays near the east edge.

Scan
----

Every flop except those of the reset synchronizers becomes an ``SDFHx1``
scan flop. The swap is made after the floorplan, and the chains are stitched
by location after global placement, so each chain runs through neighbouring
flops. There are seventeen chains, sixteen on ``clk`` and one on
``ring_clk``, with their pins on the east edge. The RTL drives ``scan_out``
low, and the stitching replaces that.

Once the clock tree stands, each chain is stitched again along the clock
leaves (``flow/scan_restitch.tcl``, before the repair that follows the
tree). It keeps its flops, scan input and scan output, and visits the leaves
in the order in which the first stitch reached them, taking the flops of one
leaf by nearest neighbour. The reason is hold. A link between flops on two
different leaves sees the unshared part of both clock paths with 5% OCV each
way, and with the placement order most links crossed leaves and needed a
hold buffer. Along the leaves only a few links cross, and the chain lengths
stay as they were.

The reset synchronizers stay out of the chains. In shift mode ``scan_mode``
selects the raw reset pins in place of both synchronizer outputs, so the
tester controls both resets directly.

Floorplan
---------

The die is the L itself. It is a six-cornered outline, so the abstract handed
to integration leaves the notch free for the display engine's line buffers.
Should a tool fail on the outline, the fallback is the bounding box with the
notch blocked for placement and routing on every layer and drawn as an
obstruction in the LEF. The bounding box is a square of side ``S`` with the
notch as its north-east quarter (x and y above ``S/2``). The drawing shows the
first estimate, ``S`` = 178 um.

.. code-block:: text

              north edge, cam2 and cam3 pins after the ECO
    178 +-----------------------------------+
        |                                   |
        |cam3           M rob M             |
        |                                   |       notch
        |.......                            |       (display line buffers)
        |                       M rob M     |
        |cam2   M rob M                     |
        |                               dsp0|  <- dsp0 pins (notch west edge)
        |                                   |
     89 |.......                            +--- dsp1 pins (notch south edge) --+
        |                        +-------+              dsp1                    |
        |cam1           M rob M  |  HUB  |                                      |
        |                        +-------+             M rob M                  |
        |                                                                       |
        |.......                                                     cfg  ring  | <- ring, scan
        |cam0   M rob M                                                         |
        |                                                                       |
        |                 dn               clk                                  |
      0 +-----------------------------------------------------------------------+
                          ^ dn pins        ^ clk, rst_n
        0                                   89                                  178 um

The camera pins are on the west edge, cam0 at the south. Each ``M rob M``
is one port's macro pair, both macros upright, with that port's reorder
logic between them. The dotted marks divide the camera bands. The hub holds
the request queues, the arbiter and the R fan-out registers.

The hub sits just south-west of the notch's corner, where the paths to the
west edge, both notch edges and the south edge are shortest. ``marb_dn`` lies
along the south edge, ``marb_cfg`` at the east edge, and each port's boundary
registers at its pins. The R fan-out runs from the south edge to the hub and
from there along both arms.

Die size
~~~~~~~~

Starting utilization is 52% over the L. The L is sized from the synthesized
netlist, counting every flop at the area of the scan flop it becomes
(``SDFHx1``, 0.365 um2, against 0.292 um2 for ``DFFHQNx1``), because the swap
comes after the floorplan and would otherwise raise the utilization by about
five points.

.. code-block:: text

   L area           = (standard cell area + macro area) / 0.52
   bounding box     = 4/3 x L area
   S                = square root of the bounding box

The macros are fixed at 12 x 8.36 um x 33.6 um, or 3,371 um2. The first
estimate, made before any synthesis, took ``S`` = 178 um, which by the
formula holds 8,990 um2 of standard cells. It is a planning figure, and ``S``
is recomputed from the first synthesis.

.. list-table::
   :header-rows: 1

   * - Quantity
     - First estimate
     - First synthesis, ``QUEUE_DEPTH`` = 2
   * - Standard cells, flops at scan flop area
     - 8,990 um2
     - 14,705 um2
   * - Macros
     - 3,371 um2
     - 3,371 um2
   * - L at 52%
     - 23,760 um2
     - 34,761 um2
   * - Bounding box
     - 31,680 um2, ``S`` = 178 um
     - 46,348 um2, ``S`` = 218.16 um

The estimate behind 178 um counted a two-beat W skid buffer per port. The
8-beat write buffers of the interface add about 5,200 flops (6 ports x 6
beats x 145 bits), about 1,900 um2 at the scan flop's area and a few hundred
more for their read multiplexers. By the same formula ``S`` would then be
about 195 um. The first synthesis counted 78,039 cells at ``QUEUE_DEPTH`` = 2
(80,004 at 3, 81,610 at 4 and 89,323 at 8), so depth 2 is the one nearest
52,000. The whole block is about 26,000 cells over the estimate at every
depth, most of it in registers: the 8-beat write buffers, the reorder
buffers' three-beat output stages and per-slot wait counters, and the issue
and landing FIFOs at the south edge. The die is therefore sized at
``S`` = 218.16 um, the nearest square on the 0.54 um row step whose L gives
52.00%. The sizing record in runs/ gives the figures. The utilization over the L is measured by the project's own floorplan
check, because the sign-off command's figure covers the bounding box.

Macros and bands
~~~~~~~~~~~~~~~~

Each port's two macros (bits 63:0 and 127:64) stand upright side by side in
that port's area, in orientation R0 or MY only. Their pins are on M4, a
horizontal layer, along one vertical edge, so a rotated macro would present
its pins across the preferred direction. Each pin edge faces the port's
reorder logic with a gap of at least 5 um for pin access, and never faces
another macro.

The four camera bands run cam0 to cam3 from south to north along the west
edge, each ``S/4`` tall, which is 54.5 um at 218.16 um. A macro is 33.6 um
tall, so a band has 20.9 um to spare, not enough for a wide channel between the
macros of adjacent bands. The pairs of adjacent bands are therefore staggered
in x, and the request and W buses cross the macros above their M1 to M4
blockage. M6 is the only horizontal signal layer there, and M5 and M7 carry
the vertical jogs. Four bands need ``S`` of at least 4 x 33.6 = 134.4 um, so
the outline has room in height at any size the synthesis can give. The
display pairs sit along their notch edges, dsp0's against the notch's west
edge and dsp1's below its south edge.

Pins
~~~~

Pins on vertical edges use M4 and M6, and pins on horizontal edges M5 and M7.
Pins stand on every second track, which gives 1/0.096 + 1/0.128, or 18.2,
slots per micrometre of edge. A slave port has 444 pins and the downstream
port 452.

.. list-table::
   :header-rows: 1

   * - Edge
     - Length at 218.16 um
     - Pins
     - Slots
     - Use
   * - west, base
     - 218.16 um
     - 1,776 (cam0 to cam3)
     - 3,977
     - 45%
   * - west, after the ECO
     - 218.16 um
     - 888 (cam0, cam1)
     - 3,977
     - 22%
   * - north west of the notch, after the ECO
     - 109.08 um
     - 888 (cam2, cam3)
     - 1,988
     - 45%
   * - notch west
     - 109.08 um
     - 444 (dsp0)
     - 1,988
     - 22%
   * - notch south
     - 109.08 um
     - 444 (dsp1)
     - 1,988
     - 22%
   * - south
     - 218.16 um
     - 454 (dn, ``clk``, ``rst_n``)
     - 3,977
     - 11%
   * - east, below the notch
     - 109.08 um
     - 58 (ring 22, scan 36)
     - 1,988
     - 3%

The west edge in the base and the north edge after the ECO are the densest,
at the same 45% (55% at the first estimate of 178 um). Both fall as ``S`` grows.

Power grid
~~~~~~~~~~

Signals use M1 to M7, so M8 and M9 carry only the supply. The grid has
rails on M1 and M2 and straps of each rail on M5 and M6 every 5.4 um. Above
them is a mesh as dense as the rules of its layers allow. M9 alternates
between VDD and VSS every 2.5 um (1.5 um straps) and M8 every 5 um (2.0 um
straps), and M7 joins M8 to M6 with a strap of each rail every 6.25 um. Each
register file gets M5 straps of its own every 1.2 um over its M4 rails.

The grid is fed at points that stand for the chip's bumps, one per rail on a
50 um grid on M9, never over the whole top layer. The VSS array sits 12.5 um
east and 25 um north of the VDD array, and the mesh is spaced so that every
bump of either rail lands where an M9 strap of its rail crosses an M8 strap
of the same rail. The array is the chip's, so the drop is closed in the grid
and no bump moves to suit the block. The integration notes give the
array. The static drop must stay within 3% on each rail, with 2.0 mW taken
for each macro (24 mW for the twelve).

Timing budgets
--------------

A register-to-register stage has the period less the setup uncertainty, the
core skew and the OCV on both clock paths, all over the 5% data derate. With
about 300 ps of insertion, whose 5% on each clock path is 30 ps in all, that
is (1,176 - 35 - 80 - 30) / 1.05, about 980 ps for clock-to-output, logic,
wire and setup.

Every port input goes straight into a flop next to its pin, and every output
comes straight from one, apart from the reset AND gate on ready and valid
outputs. When the external delays are referred to a clock that arrives with
the tree's insertion, the insertion cancels, and only its 5% OCV share and
the skew among the port flops remain. The time left inside the block for a port
path is

.. code-block:: text

   inside = (T - 35 ps - external - 0.05 x insertion - port skew) / 1.05

with ``T`` the period of the port's clock. With an estimated 300 ps of
insertion and 30 ps of port skew this gives the table below. The insertion
and skew are estimates until the clock tree is built, and sign-off checks the
real paths.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period
     - External delay
     - Inside the block
   * - display (dsp0, dsp1)
     - 1,176 ps
     - 412 ps (35%)
     - 651 ps
   * - camera (cam0 to cam3)
     - 1,176 ps
     - 529 ps (45%)
     - 540 ps
   * - downstream, base
     - 1,176 ps
     - 470 ps (40%)
     - 596 ps
   * - downstream, after the ECO
     - 1,176 ps
     - 588 ps (50%)
     - 484 ps
   * - ring
     - 5,000 ps
     - 2,250 ps (45%)
     - 2,543 ps
   * - scan, shift mode
     - 10,000 ps
     - 5,000 ps (50%)
     - 4,686 ps

The fill levels are synchronous to ``clk`` and budgeted with their port. The
downstream ports are built for the ECO's 484 ps from the start, and their
flops get no useful skew, because after the ECO the frozen clock tree cannot
lend any. The camera budget of 540 ps is the tightest in the base.

Speed grade marb_1g
-------------------

The chip's faster part runs the core clock at 1.0 GHz. ``marb_1g`` is the
base laid out again for that clock from the same RTL, outline, pin map, macro
placement, power grid and bumps, scan chains and spare plan, with its own
constraints, layout settings and sign-off configuration. The ring clock and
the shift clock keep their periods, and the uncertainty stays at 35 ps,
because jitter does not shrink with the period. Each port keeps its share of
the period, so the same formula gives the table below.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period
     - External delay
     - Inside the block
   * - display (dsp0, dsp1)
     - 1,000 ps
     - 350 ps (35%)
     - 543 ps
   * - camera (cam0 to cam3)
     - 1,000 ps
     - 450 ps (45%)
     - 448 ps
   * - downstream
     - 1,000 ps
     - 400 ps (40%)
     - 495 ps
   * - downstream, at the ECO's budget
     - 1,000 ps
     - 500 ps (50%)
     - 400 ps
   * - ring
     - 5,000 ps
     - 2,250 ps (45%)
     - 2,543 ps

A register-to-register stage has (1,000 - 35 - 80 - 30) / 1.05, about
815 ps. The SoC floorplan rework reaches the faster part too, so ``marb_1g``
is laid out ECO-ready as the base is. Its layout is timed with the downstream
budget at 500 ps, its downstream flops get no useful skew, and it keeps the
north band, the spare clock leaves and the 150 ps provision at the cam2 and
cam3 port flops. The reset and crossing bounds are one period of 1,000 ps,
and the scan ports take half of it.

Its ECO, ``marb_1g_eco`` (release 1.3), is made as ``marb_eco`` is made
from the base: the same script on ``marb_1g``'s routed database, with
``marb_1g``'s constraints and the downstream budget at 500 ps, the same pin
map, frozen items and 5% limit, and the locked limits of
``signoff/marb_1g_eco.limits.toml``. The move loads the spare clock leaves
with 846 flops, so ``marb_1g``'s core skew must leave room for it: at most
65 ps at SS in ``marb_1g``, against 80 ps after the ECO. The drivers of the
added leaves (section Clocks and modes) keep it there.

The register files are taken at 2.4 mW each for the drop (the base's 2.0 mW
scaled with the clock). The workload must give 16.0 GB/s, one 128-bit read
beat a cycle, and one grant a cycle. The testbench runs at 1.0 ns, and each
of its runs takes its own seed, which sets the ring clock's starting phase,
because at 1.0 ns the ring clock is exactly five core periods and one start
would try the crossing at one alignment only.

ECO provisions
--------------

The ECO moves the cam2 and cam3 pins, fill levels included, to the north edge
west of the notch and raises the downstream external delay from 470 to
588 ps. RTL, macro placement, power grid and clock tree are frozen. The
change is physical, so there is no RTL patch, and the ECO's netlist is
proved equivalent to the unchanged RTL. It is signed off again with its own
configuration, ``marb_eco``, at the same limits.

The ECO is a script (``eco/marb_eco.tcl``) on the routed base database,
which it only reads. It finds every object by name, pin or position, never
by a count of the base, and works in this order:

#. The fill and the placement band that the base keeps along the north edge
   west of the notch are removed.
#. The 888 pins go onto the north edge between 2 um from the west corner and
   2 um from the notch, alternating between M5 and M7 on tracks clear of the
   straps' ends. They keep the base's order, so the west edge from south to
   north becomes the north edge from west to east, cam2 first.
#. Each port's boundary flop, its port buffer and any inverters between them
   move into the band behind the new pin. The other buffers on those paths
   served the wire to the west edge and its hold, so they are removed. The
   AND gate of a ready or valid output with the reset stays where it is.
#. Each moved flop's clock pin joins a spare leaf with room. The input flops
   go first and take the nearest spare, where every picosecond that it comes
   later than the earliest spare counts as 2 um of distance, since their
   short input paths need hold delay for every picosecond of clock. The
   output flops then take the nearest spare with room. A base leaf whose
   every register would move keeps the moved flop nearest to it, so that the
   frozen tree loses no branch. The scan connections are not touched, so
   every chain keeps its order.
#. The moved flops' scan enable pins get leaves of the scan enable tree of
   their own, built the way the base builds that tree. A base enable buffer
   that drove only moved flops is removed, and so is any buffer above it
   that this leaves without a load.
#. The moved input flops, which now drive long nets from the band to the
   camera logic, are sized up to ``SDFHx3``, whose clock pin loads the
   spare leaves no more than ``SDFHx1``'s.
#. Slew, capacitance and hold are repaired at SS and FF on the global
   routes. The case analysis on ``scan_en`` and ``scan_mode`` is lifted
   while slew and capacitance are repaired, so that the moved flops' scan
   links and enables, now long, get buffers too. Hold repair may use only
   the slowest delay cell, which the layout otherwise leaves out.
#. The changed cells are legalized with every other cell locked, and their
   nets are routed again.
#. Slew, capacitance, setup, and hold where they miss, are then repaired
   on extracted parasitics, in up to three rounds that each route only
   their own changes. Setup waits for this step because the global routes of the long
   nets to the north edge misjudge it.
#. Fill goes back in and the supplies are connected.

The base keeps room for it in these ways:

* The cam2 and cam3 bands lie in the north half, next to the new pin edge,
  and no pin stands on the north edge.
* A band along the north edge west of the notch is kept free of cells in the
  base. Its depth is sized for one scan flop and about four buffers for
  each moved port, at a density of 0.6.
* A row of spare clock leaves stands just south of that band. Each drives
  register clock pins in the base too and keeps room for 40 moved flops,
  well under the 64 loads of a standing leaf, and the number of spares
  follows from the flops that the ECO moves. A spare takes the nearest
  register pins, but never more than half of those of one leaf, so no leaf
  is emptied.
* A leaf of the base that holds more than 8 of the flops that the ECO moves
  gets a BUFx16f. The move takes those sinks off it, and a strong buffer
  keeps the change in its delay small for the flops that stay.
* The cam2 and cam3 port flops keep at least 150 ps of slack to their next
  stage in the base, to pay for the longer wire after the move.
* The base layout is timed with the ECO's downstream budget, so the
  downstream ports already meet 484 ps inside the block.

The move touches the boundary flops of two camera ports, 846 flops, and the
buffers in front of them. At most 5% of the base's cells may be
added or moved, and the ECO's own floorplan check counts them against the
base's DEF. The ECO's other checks are the core skew in both modes at SS
and FF and the downstream margin at 588 ps (500 ps for ``marb_1g_eco``).

Spare cells
-----------

Release 1.1 changes the function by a metal-only ECO, in which no cell is
added, removed, moved or resized. Every gate and flop that such a change
needs must therefore already stand in the base, unused, near the logic that
it will join. We place spare cells on a general plan rather than for one
patch: a regular grid of small groups over the whole L, and denser clusters
where late changes to control logic land. The plan is fixed here, before any
patch is synthesized. If a patch does not fit, the plan is revised as a
plan, with its reason.

Mix
~~~

Every group and cluster holds the same kinds of cell, all made as LVT. A
spare takes late logic on a path that no repair will upsize later, so it
gets the faster threshold, and LVT does not count against the SLVT share.
The spare flops can't be dont_touch, since the tree builder stops on such a
flop, so the flow's repairs may size them or swap their threshold like any
other flop (216 of the 218 end as RVT ``SDFHx1``). A patch takes a spare
flop as it stands. The kit
has no MUX2, so a two-way select is an AO22 with an inverter, or an AOI22
or OAI22 where the polarity suits. The hold delay cell
is there because marb_eco has under 8 ps of hold slack at FF, so a short
patched path may need delay, and the layout's repairs bar that cell.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Grid group
     - Configuration cluster
     - Hub cluster
     - Each port's cluster
   * - inverter
     - ``INVx2``
     - 2
     - 20
     - 6
     - 16
   * - buffer
     - ``BUFx2``
     - 2
     - 4
     - 4
     - 2
   * - hold delay
     - ``HB1xp67``
     - 1
     - 4
     - 2
     - 2
   * - NAND2
     - ``NAND2x1``
     - 2
     - 14
     - 8
     - 14
   * - NOR2
     - ``NOR2x1``
     - 2
     - 14
     - 8
     - 14
   * - AOI22
     - ``AOI22x1``
     - 1
     - 8
     - 6
     - 4
   * - OAI22
     - ``OAI22x1``
     - 1
     - 6
     - 4
     - 6
   * - AO22
     - ``AO22x1``
     - 1
     - 20
     - 6
     - 8
   * - scan flop
     - ``SDFHx1``
     - 2
     - 16
     - 8
     - 4
   * - tie-high
     - ``TIEHIx1``
     - 1
     - 4
     - 2
     - 1
   * - tie-low
     - ``TIELOx1``
     - 1
     - 8
     - 4
     - 5

The table is kept in ``flow/spare_plan.txt``, which both the script that
makes the spares and their check read.

Clusters
~~~~~~~~

The clusters are sized from what a typical late change in control logic
needs. A new register field of about 12 bits, with its write enable, reset
and read term for each bit, takes about 12 flops and 40 to 50 gates (a
write select, a reset term and a read term per bit, and the address
decode). A change to one port's pressure compare and flag takes 20 to 25
gates as written, but more once it is mapped onto the few kinds of the
mix, since a compare or an add remapped onto it needs many inverters. The
first plan gave each cluster about one and a half times the written
estimate (34 gates a port). A trial of the
metal-only ECO on it ran out of spares at the ports, where each port's part
of the patch took 36 to 40 cells, 10 to 13 of them inverters and 6 to 12
NAND2. The six port clusters stand in one area beside the hub, so the
overflow spread over 60 um of grid groups and the trial missed setup by
936 ps. The clusters were therefore enlarged, with inverters and AO22 at
the share that a remapped compare or add takes:

* The configuration cluster, at the registers under ``u_cfg.u_regs``, has
  16 flops and 90 gates. The configuration part of the trial's patch took
  68 cells once its read terms joined the read data at the cut points.
* The hub cluster, at the request queues and the arbiter, has 8 flops and
  44 gates.
* Each port's cluster, at the ``pressure`` and ``prio`` registers of its
  ``u_port_*``, has 4 flops and 66 gates, about one and a half times the
  largest port patch of the trial. Two new bits of a port's configuration
  can sit there on spare flops, which saves two long nets from the
  configuration registers.

Note that the placer puts every port's ``pressure`` and ``prio`` registers
near the hub, not at the port's pins, because they feed the arbiter, so
the port clusters stand around the hub too. The configuration registers
drive all six ports and the hub, so they are placed in the east arm close
to the hub, not at the ring station on the east edge.

Placement
~~~~~~~~~

The spares are made after global placement, by ``flow/spares.tcl`` in the
flow's hook for that step, and the detailed placer then legalizes them
among the placed logic. A cluster stands at the mean position of the
registers that it serves. A grid group stands at each point of a 20 um grid
over the bounding box of the core, so that no logic is more than about
20 um of wire from a group. Each is moved to the nearest legal spot, within
30 um for a cluster and 8 um for a group, or left out where there is none.
A spot is legal when every row that it spans covers it and it keeps 2 um
clear of every placement blockage. The rows leave out the notch and the
macros with their cut rows, and the blockages are the notch, the macros'
pin-access gaps and the band along the north edge that the top-level ECO
fills, all found by query as the floorplan scripts find them. A group or
cluster also keeps four rows clear of those placed before it. At 218.16 um
this gives 85 groups, and 36 grid points, nearly all in the notch, have no
group.

Within a group the cells are laid out on every second row, a cell's width
apart, so that they add about a quarter to the local density and the
detailed placer moves them little.

Ties and flops
~~~~~~~~~~~~~~

Every input of a spare gate and the D input of every spare flop is tied low,
through the group's own tie-low cells with about 30 pins on each. The
tie-high cells are left free, so that the patch finds both values in every
group. Every spare must lie within 20 um of a tie-high and a tie-low cell of
its own group or cluster. The gates, the ties and the tie nets are set
dont_touch, which keeps them from the repairs.

The spare flops are scan flops in the chains. Their clock pins are joined
to ``clk`` before the tree is built and their scan enables to ``scan_en``,
and the scan chains are stitched after them, so each spare flop takes its
place in a chain like any other flop and keeps it when the chains are
stitched again along the leaves. A patch that uses a spare flop reconnects
only its D pin and its output, so the flop stays scannable in the same
position. The tree builder hangs the spare flops on leaves of the ungated
``clk`` tree, never behind a clock gate. The ECO's spare leaves take over
the nearest register clock pins when they are added, and spare flops are
left out of that, so the leaves keep their room for the moved port flops
and a spare flop never rides on one. The flops are not dont_touch, since
the tree builder stops on a dont_touch flop, but no step removes a flop
whose output drives a scan chain.

Names and check
~~~~~~~~~~~~~~~

Every spare is named ``spare_GROUP_KIND_N``, where ``GROUP`` is ``g000``
upward for the grid groups (from the south-west, row by row) or the
cluster's name (``cfg``, ``hub``, ``dsp0`` to ``cam3``), ``KIND`` is the
first column of the table above, and ``N`` counts from 0 within the group
(``spare_g017_nand2_0``, ``spare_cfg_sdfh_3``). A free spare is found by
that name and by its tied inputs. The spares as made are listed in
``3_3_spares.txt`` beside the flow's results.

``make check-spares`` holds the final layout to that list and to the plan:
every spare is still there, placed and free, its inputs tied, each group
has the plan's mix, no spare lies in the notch, on a macro, in a pin-access
gap or in a blockage, and every spare flop is on a ``clk`` scan chain, has
its scan enable and sits on an ungated ``clk`` leaf that is not one of the
ECO's spare leaves. ``make check-spares-bad`` runs it on a copy of the
layout with one spare taken out, one spare flop moved behind a clock gate
and one onto a spare leaf, and passes only if the check fails on all
three. The ECO's own checks run the same check on the ECO's layout against
the base's (``make eco-spares``), under which every spare must stay where
and as the base has it.

The spares cost 1,992 cells, 232.3 um2 (0.67 points of utilization over
the L) and 218 clock sinks. The layout's figures before and after, and the
ECO on the revised base, are in the run record runs/spares.rst.

Metal-only changes
------------------

A taped-out block takes a late functional change in metal alone, on spare
cells, so that only the signal masks re-spin. Release 1.1 adds what the base
needs for that, and ``marb_meco`` is the first such change, made on
``marb_eco``'s routed database. The revised base keeps release 1.0's
function, and ``marb`` and ``marb_eco`` are proved equivalent to the 1.0
RTL.

Cut points
~~~~~~~~~~

A patch should add only the new function and join the standing logic at
named places. Flat synthesis leaves no such places, and copying whole cones
back to registers would take the table select and the read multiplexer with
them. So the RTL puts a kept buffer (``marb_cut_point``, one ``BUFx2``) at
each place where a change in control logic joins:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cut point
     - Count
     - What a patch does there
   * - ``u_port_*.u_entry_cut``: a port's pressure entry compare
     - 6
     - reads the compare as it stands
   * - ``u_port_*.u_next_cut``: the pressure flag's next value, which is
       also the priority select
     - 6
     - drives a new next value into the buffer's input
   * - ``u_cfg.u_regs.g_port_decode[p].g_register[r].u_select_cut`` and
       ``u_write_cut``: each port register's address select and write
       enable
     - 48
     - reads them for a new field's write and read terms
   * - ``u_limit_select_cut``, ``u_limit_write_cut``,
       ``u_count_select_cut``, ``u_version_select_cut``: the same for the
       class registers and VERSION
     - 10
     - as above
   * - ``u_cfg.u_regs.g_read_data[b].u_read_cut``: each read data bit ahead
       of its register
     - 16
     - ORs a new field into the bit between the buffer and the register

The 86 buffers and the VERSION cells below are made ``dont_touch`` in the
floorplan, before the flow's tie repair and buffer removal, and the flow
keeps them to GDS. They add one buffer delay to paths inside the
configuration registers and the ports' pressure logic, none of which is
near critical.

VERSION
~~~~~~~

VERSION (0x0100 in ``marb`` and ``marb_eco``) is built from sixteen
``marb_version_bit`` instances. Each holds a kept tie-high cell, a kept
tie-low cell and an ``AND2`` read term whose inputs are the bit's tie and
the VERSION select. A new revision moves a bit's read term from one tie to
the other, which is one connection in metal. Written as a constant, VERSION
would fold into the read logic, and a change would need new gates.

The metal-only ECO
~~~~~~~~~~~~~~~~~~

The patch is found, not written by hand (``tools/meco_eco.mk``):

#. The patched RTL (``eco/marb_meco/``) is synthesized as the base is.
#. ``eco/meco_patch.py`` compares it with ``marb_eco``'s routed netlist at
   every register, cut point, VERSION read term, macro input and output
   port, by 2,048 random values of the sources that both share (registers,
   cut points, ports and ties). Points whose values differ, and new
   registers, are the patch. The logic behind them, back to those sources,
   is taken out as one module for each port and one for the configuration
   registers, and any net inside it that has the same values as a net of
   the base is read from the base instead.
#. Each module is synthesized onto the masters that the spares offer, with
   the plain flop standing for the spare scan flop.
#. Each cell goes onto the nearest free spare of its master, measured from
   its group's changed points, and the groups take turns so that none takes
   the spares beside another's points. A point whose patched driver is a
   kept tie of the base, as VERSION bit 0, is reconnected to that tie.
#. ``eco/marb_meco.tcl`` makes the connections on ``marb_eco``'s routed
   database, checks that no cell was added, removed, moved or resized, and
   routes the touched nets again on M2 to M7.

The comparison by random values only finds the points. The result is
proved by the equivalence checker against the patched RTL and by sign-off's
equivalence check against its synthesized netlist.

Verification
------------

The ordering of read data per ID is a main job of the block, so the reorder
protocol is model-checked before the reorder buffer's RTL is written. The
specification and a reference model come before the RTL, and the top-level
testbench is written from this specification and the interface document by
someone other than the RTL's author.

Reference model
~~~~~~~~~~~~~~~

The reference model takes the stimulus of the top testbench at the
transaction level. For every upstream port it predicts the data and response
of every read and write, and the order that must hold per ID. For the
downstream port it predicts each request's ID form, length and QoS. The
testbench checks the RTL against it on every transfer, and checks the
arbitration rules where the order is free to vary with timing.

Testbench runs
~~~~~~~~~~~~~~

The testbench is self-checking and selects its run with ``+test=NAME``, or
with a comma-separated list of names, which run in turn after one reset.
Sign-off runs it under Verilator. Its master and NoC models are reset with
``rst_n``. Every run checks the 6-cycle limit on each due beat that meets a
ready R channel, and the 5-cycle limit on each request that finds its queue
empty, no competing head and a ready downstream port.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it drives and checks
   * - ``traffic``
     - Random reads and writes on all six ports against the reference model,
       with random NoC return order and random ``rready`` and ``bready``.
   * - ``order``
     - The reorder cases, including dsp0's A, B, C sequence above. A fresh
       stream of one ID with a backlog of another, checking that read hold
       is taken after 32 cycles and that the backlog drains. ``rready`` held
       low with beats due, checking that the port's reads are still granted
       while it has free slots.
   * - ``read_hold``
     - On each port, a fresh stream of ID 2 returned in order and two reads
       of ID 1 returned younger first. Once the younger read's backlog is
       certain to have taken read hold, no read of the port may reach
       ``dn_ar`` until its last beat has left, and reads resume within 16
       cycles after that.
   * - ``rready_stall``
     - On each port, ``rready`` held low while 16 reads of distinct IDs are
       issued. All 16 reach ``dn_ar``, a 17th waits for a free slot, and all
       complete once ``rready`` rises.
   * - ``priority``
     - Table lookups at every fill level, pressure on each side of the
       threshold for display and camera ports, and the raised QoS.
   * - ``age``
     - A head held behind a full class for more than 2,000 cycles, then
       granted before any younger head of its priority. Rotation among
       saturated heads.
   * - ``classes``
     - Class limits, a class limit of 0, and a class change in mid-traffic
       that applies and credits every completion to the right class.
   * - ``writes``
     - Bursts of 1 to 8 beats, W before and after AW, a master that stalls
       after its first beat while other ports write, and B routing by ID.
   * - ``workload``
     - A sustained mixed workload. Prints ``FIGURE rd_gbps`` over a
       steady-state window (at least 13.6) and gives the activity for the
       power analysis.
   * - ``grant_rate``
     - Single-beat reads from at least ``5 / QUEUE_DEPTH`` queues, rounded
       up and never fewer than two, with a short NoC latency. Prints ``FIGURE
       grants_per_cycle`` (at least 1.0) and names the number of queues.
   * - ``core_reset``
     - ``rst_n`` at its minimum length in mid-traffic, at random phases with
       handshakes pending, and a request in the first cycle after release.
       Nothing from before the reset appears after it.
   * - ``ring_reset``
     - ``ring_rst_n`` at its minimum length in each cycle of a ring-to-core
       transfer and with bytes offered to the station in reset.
   * - ``both_resets``
     - Both resets at their minimum lengths, together and overlapping in
       either order, from a random start state.
   * - ``ring``
     - Register reads and writes over the ring, frames for other stations,
       error statuses, and reset values.

Model check
~~~~~~~~~~~

Two Murphi models cover the reorder protocol at the smallest size at which
reads collide, one port with two IDs and three reads in flight. The first
models the messages (grant with slot allocation, beat arrival in any order the
NoC may use, upstream return, slot free), and any message that a state does
not expect is an error. The second models the reorder pipeline cycle by cycle,
with its slot table, beat valid bits, the fresh-beat rule, the backlog, read
hold and ``rready`` back-pressure, and only the stalls and bypasses stated
here. Both check slot ownership, that each beat returned carries the data
written for it, per-ID order, and freedom from deadlock. ``make model`` runs
them outside CI. Each counterexample they give becomes a case of the ``order``
run.

Sign-off
~~~~~~~~

``make signoff`` rebuilds every level from a clean checkout to GDS (the
base, the ECO, the metal-only revision, ``marb_1g`` and, once it has passed
sign-off on targets of its own, ``marb_1g_eco``) and runs the
sign-off command on each, with the limits of this specification. The project's own scripts cover what the command does not measure.
The design is flat, so no timing across a hierarchy is needed.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - setup, hold, port budgets, OCV
     - as above
     - sign-off timing, every mode, slow and fast corners
   * - static IR drop
     - 3% per rail
     - sign-off power grid check
   * - read throughput
     - 13.6 GB/s (16.0 GB/s for ``marb_1g``)
     - ``workload`` run, ``FIGURE rd_gbps``
   * - grant rate
     - 1.0 a cycle
     - ``grant_rate`` run, ``FIGURE grants_per_cycle``
   * - starting utilization over the L
     - 52%
     - floorplan check (also macro orientation, keep-outs, pin edges, chains
       and routing layers)
   * - SLVT share
     - at most 28% of cells
     - own script on the final netlist
   * - core skew
     - 80 ps
     - own script on the final layout, base and ECO
   * - scan chains
     - all 17 shift
     - own scan shift simulation through every chain
   * - control outputs after reset
     - none unknown
     - own four-state simulation

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``5da0be0`` (QUEUE_DEPTH = 2). Line and branch
coverage are checked in CI from then on. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, named in its commit
message. The ECO changes no RTL.
