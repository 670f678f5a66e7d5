Orchha-MARB interface
=====================

Orchha-MARB (top module ``marb``) connects two display and four camera AXI4
masters to one AXI4 port of the system NoC. This document gives what can be
seen at its pins and registers, fully enough to build a testbench from it.
Latencies are counted in rising edges of ``clk``. "Edge 0" is the edge at
which a handshake completes (valid and ready both high).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1.176 ns). Every AXI signal and every fill level is
       synchronous to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released
       synchronously inside the block. It is the ARESETn of all seven AXI
       interfaces.
   * - ``ring_clk``
     - in
     - Configuration ring clock, 200 MHz (5.0 ns) at most, asynchronous to
       ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asserted asynchronously, released synchronously.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_mode``
     - in
     - Test mode. Held at 0 in functional operation. At 1 the reset
       synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n`` act
       directly.
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - Scan chains 0 to 15 are clocked by ``clk``, chain 16 by ``ring_clk``.
       ``scan_out`` is driven low in the RTL. The chains are stitched after
       placement and stitched again along the clock leaves once the clock
       tree stands.

Slave ports
-----------

There are six AXI4 slave ports. Port index, prefix and kind are:

.. list-table::
   :header-rows: 1

   * - Index
     - Prefix
     - Kind
   * - 0
     - ``dsp0_``
     - display
   * - 1
     - ``dsp1_``
     - display
   * - 2
     - ``cam0_``
     - camera
   * - 3
     - ``cam1_``
     - camera
   * - 4
     - ``cam2_``
     - camera
   * - 5
     - ``cam3_``
     - camera

Each port has the signals below, named with its prefix (for example
``cam0_awaddr``). Directions are seen from the block.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
   * - AW (in)
     - ``awvalid``, ``awid[5:0]``, ``awaddr[39:0]``, ``awlen[7:0]``,
       ``awsize[2:0]``, ``awburst[1:0]``, ``awcache[3:0]``, ``awprot[2:0]``,
       ``awqos[3:0]``; ``awready`` out
   * - W (in)
     - ``wvalid``, ``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``; ``wready`` out
   * - B (out)
     - ``bvalid``, ``bid[5:0]``, ``bresp[1:0]``; ``bready`` in
   * - AR (in)
     - ``arvalid``, ``arid[5:0]``, ``araddr[39:0]``, ``arlen[7:0]``,
       ``arsize[2:0]``, ``arburst[1:0]``, ``arcache[3:0]``, ``arprot[2:0]``,
       ``arqos[3:0]``; ``arready`` out
   * - R (out)
     - ``rvalid``, ``rid[5:0]``, ``rdata[127:0]``, ``rresp[1:0]``, ``rlast``;
       ``rready`` in
   * - Fill level (in)
     - ``fill[3:0]``, the master's buffer fill level, synchronous to ``clk``

There are no lock, region or user signals. Exclusive access is not supported,
because a read and a write of one master leave the block with unrelated IDs,
so no NoC monitor could pair them.

Bursts are at most 8 beats. ``awlen[7:3]`` and ``arlen[7:3]`` must be 0. The
block ignores those bits, so a longer burst is taken as ``len[2:0] + 1`` beats
and its further W beats corrupt later writes. A master must send exactly
``awlen + 1`` W beats for each AW, with ``wlast`` on the last, in AW order
(AXI4 has no write interleaving). W beats may come before, with or after
their AW.

Downstream port
---------------

The downstream port ``dn_`` is an AXI4 master with the same channels and
widths, but 9-bit IDs (``dn_awid``, ``dn_bid``, ``dn_arid``, ``dn_rid``) and no
fill level. ``dn_rready`` and ``dn_bready`` are high whenever the block is out
of reset, so the NoC never sees back-pressure on R or B.

Request fields pass through unchanged, with these exceptions:

.. list-table::
   :header-rows: 1

   * - Field
     - Downstream value
   * - ``dn_arid``
     - ``{port[2:0], 2'b00, slot[3:0]}``, where slot is the reorder slot the
       read holds
   * - ``dn_awid``
     - ``{port[2:0], awid[5:0]}``
   * - ``dn_arlen``, ``dn_awlen``
     - ``{5'b0, len[2:0]}``
   * - ``dn_arqos``, ``dn_awqos``
     - the larger of the master's QoS and the port's urgent QoS while the
       port is under pressure at the grant, else the master's QoS

The NoC must return R beats of one ARID in order and B responses of one AWID
in order, as AXI4 requires, and may interleave R beats of different ARIDs. It
must only return IDs that the block has issued and not yet completed. R and B
responses are passed to the master with their ``rresp`` and ``bresp``
unchanged, so SLVERR and DECERR reach the master that caused them.

Ring port
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``ring_in[7:0]``, ``ring_in_valid``
     - in
     - Byte from the previous station
   * - ``ring_in_ready``
     - out
     - The station takes ``ring_in`` at a rising edge of ``ring_clk`` where
       ``ring_in_valid`` and ``ring_in_ready`` are both high
   * - ``ring_out[7:0]``, ``ring_out_valid``
     - out
     - Byte to the next station
   * - ``ring_out_ready``
     - in
     - The next station takes ``ring_out`` where ``ring_out_valid`` and
       ``ring_out_ready`` are both high

A sender holds a byte and its valid until the byte is taken. All ring pins
are synchronous to ``ring_clk``.

Request path and arbitration
----------------------------

Each slave port has an AR queue and an AW queue, each ``QUEUE_DEPTH`` entries
deep (a top parameter, 2 to 8). The twelve queues are numbered ``2p`` for the
AR queue of port ``p`` and ``2p+1`` for its AW queue. ``arready`` and
``awready`` are high while the queue has room for a request that is not yet
counted, so a port may deassert ready even when the queue has one entry
free. A port accepts up to ``QUEUE_DEPTH`` requests of one kind before the
first is granted.

The block grants at most one request per cycle over all twelve queues. Only
the oldest request of a queue (its head) can be granted, so requests of one
queue leave in the order they were accepted. A head is eligible when all of
the following hold:

* its class has fewer transactions outstanding than its class limit
  (``CLASS_LIMIT``), counting reads until their last beat reaches the block
  and writes until their B response reaches the block;
* its queue is not changing class (see below);
* for a read: the port has a free reorder slot (16 per port), and the port is
  not in read hold (see Read return);
* for a write: the port has fewer than 8 writes whose B response has not yet
  been taken by its master, and every W beat of the burst, up to ``wlast``,
  is held in the port's write buffer.

The upstream handshake of a read's last R beat frees its reorder slot, that
of a B response frees the write's place among the 8, and that of a ``wlast``
beat completes a burst. Each counts for the grant three edges after the
handshake.

Of the eligible heads, the one with the highest priority wins. Among equal
priority, the one with the largest age wins, and among equal age the first
queue at or after a rotating pointer, which moves to one past the granted
queue after each grant. After a core reset the pointer is at queue 0. A
request's age counts the cycles since it entered its queue and stops at 63.

With the downstream port always ready, a request taken at a slave port at edge
0 is presented on ``dn_arvalid`` or ``dn_awvalid`` after edge 4 when its
queue was empty and nothing else competes. The latency from the upstream
handshake to the downstream valid is at most 5 cycles in that case. A single
queue sustains ``QUEUE_DEPTH / 5`` grants per cycle, so one grant per cycle
needs two or more busy queues at ``QUEUE_DEPTH = 4``.

Priority and pressure
~~~~~~~~~~~~~~~~~~~~~

Each port's priority comes from its table (``PRIO_LO``, ``PRIO_HI``): the
2-bit entry indexed by its current ``fill`` value. While the port is under
pressure, every queued request of the port, reads and writes, takes the
urgent priority instead, which is above every table value, and its
downstream QoS is raised as given above. Pressure applies to all requests of
the port, including those already queued.

Whether a port is under pressure is held in a flag of the port. At every
edge the port compares the fill level that it sampled at the edge before with
its ``PRESSURE`` settings, and the flag takes the value

    enable AND (entry OR (flag AND hold))

where ``enable`` is ``PRESSURE.enable`` and entry and hold are the compares
below, with T the threshold and H the hysteresis (``PRESSURE.threshold`` and
``PRESSURE.hysteresis``).

.. list-table::
   :header-rows: 1

   * - Port kind
     - Entry
     - Hold
   * - display (index 0 and 1), which drains its buffer
     - ``fill <= T``
     - ``fill <= min(T + H, 14)``
   * - camera (index 2 to 5), which fills its buffer
     - ``fill >= T``
     - ``fill >= max(T - H, 1)``

A port therefore enters pressure when its fill level reaches the threshold,
and once there it stays under pressure until the fill level is more than H
levels back on the safe side. The hold bound stops one level short of the
end of the range, so pressure always ends once the buffer recovers fully. A
threshold of 15 on a display port, or of 0 on a camera port, still puts the
port under pressure at every fill level while ``enable`` is 1. With H = 0
the hold never reaches past the entry level, and the flag is simply entry
while enabled.

``PRESSURE.hysteresis`` exists only in ``marb_meco``, the release 1.1
revision. In ``marb`` and ``marb_eco`` the field reads 0 and ignores writes,
so they behave as ``marb_meco`` with H = 0.

For example, take dsp0 with threshold 5 and H 2. Its fill levels and the
flag after each are: 8 off, 6 off, 5 on, 6 on, 7 on, 8 off, 7 off, 5 on. A
camera port with threshold 10 and H 2 enters at 10 and holds down to 8. A
fill level that moves between 5 and 6 every few cycles turns the dsp0 flag
on and off with H = 0, but leaves it on with H = 1 or more.

The flag is updated at the edge after the port samples ``fill``, and the
arbiter samples it at the edge after that, so a grant uses pressure and
priority at most three cycles behind ``fill``.

A ``PRESSURE`` write changes threshold, enable, H and urgent QoS at one
edge, edge W, which is the edge at which the acknowledge rises (see Ring
access time). The flag computed at edge W + 1 uses the new values, and
grants made after edge W + 2 see the result. Writes to ``PRIO_LO``,
``PRIO_HI`` and ``CLASS_LIMIT`` also land at edge W, and grants made after
edge W + 2 see them. All of this happens before the station offers the
write's response, so a request sent after the response never sees the old
setting. While the port is under pressure:

* clearing ``enable`` ends pressure at edge W + 1, at any fill level. The
  flag is then off, and setting ``enable`` again turns it on only at an
  entry level, not at a level in the hold band;
* a new threshold or H is applied at edge W + 1 like any fill level change.
  If the fill level is outside the new hold band, pressure ends there. If it
  is inside the band, pressure stays on, and a fill level at the new entry
  level turns pressure on whatever it was.

A core reset returns ``PRESSURE`` to its reset value at the first ``clk``
edge of the reset, so H is 0 and from the second edge on the flag follows
the entry compare at the reset threshold. The flag itself has no reset
value.

Classes
~~~~~~~

There are three traffic classes, 0 to 2. Each queue has a class
(``QUEUE_CLASS``), and each class has an outstanding limit (``CLASS_LIMIT``)
and a count (``CLASS_COUNT``). A grant adds one to its class count; a
read's last beat arriving on ``dn_r`` and a write response arriving on
``dn_b`` take one away. A completion on ``dn_r`` or ``dn_b`` at edge c is
counted out of its class for the grant at edge c + 4. A class limit of 0
stops every queue of that class.

A write to ``QUEUE_CLASS`` that changes a queue's class takes effect once the
queue has nothing outstanding. Until then its head is not granted, so the
change completes even under constant traffic, and every completion is
credited to the class that its grant was counted in. With W the edge at
which the write lands, as for ``PRESSURE``, the queue gets no grant after
edge W + 1. Its head can be granted again from edge c + 5, where c is the
edge of its last completion, or from W + 3, whichever is later.
Reading ``QUEUE_CLASS`` returns the requested class at once.

Write path
----------

``wready`` is high while the port's write buffer has room. The buffer holds
8 beats, one longest burst. An AW is only granted once its whole burst is in
the buffer, so a master that sends its W beats slowly delays only its own
writes. The beats of a granted write leave on ``dn_w`` in the order of the
grants, with no interleaving, and may reach ``dn_w`` before or after the AW
reaches ``dn_aw``. The B response is returned to the master that issued the
write, with its own ``bid``, within the order that the NoC returns it.

Read return
-----------

Read data is put back in order per ID at each port. Beats of different IDs of
one port may interleave on its R channel. With ``rready`` held high, a beat
that arrives on ``dn_r`` at edge 0 and is due for its ID (every earlier beat
of that ID has been sent) is presented on the port's ``rvalid`` after edge 5,
within the 6-cycle limit, whether or not other IDs have beats waiting.

A due beat that has arrived before the cycle it could be sent in is backlog,
whether it waited for an earlier beat of its ID, lost the read port to a
fresher beat or was held back by ``rready``. If a due backlog beat has waited
32 cycles since it became due, not counting cycles in which ``rready`` stalls
the port's return, the port goes into read hold. Its reads are then not
granted until it has no due backlog beat left, and the gaps that follow in
its returning data let the backlog drain.

Configuration registers
-----------------------

The registers are 16 bits wide, reset by ``rst_n``, and reached over the
ring. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``VERSION``
     - read
     - ``0x0100`` in ``marb`` and ``marb_eco``, ``0x0101`` in ``marb_meco``
     - block version
   * - ``0x10 + 4p``
     - ``PRIO_LO`` of port p
     - read/write
     - ``0x0000``
     - bits ``2k+1:2k`` give the priority at fill level k, k = 0 to 7
   * - ``0x11 + 4p``
     - ``PRIO_HI`` of port p
     - read/write
     - ``0x0000``
     - bits ``2k+1:2k`` give the priority at fill level 8 + k
   * - ``0x12 + 4p``
     - ``PRESSURE`` of port p
     - read/write
     - display ``0x0F12``, camera ``0x0F1E``
     - ``[3:0]`` threshold, ``[4]`` enable, ``[6:5]`` hysteresis (``marb_meco``
       only, unused in ``marb`` and ``marb_eco``), ``[11:8]`` urgent QoS
   * - ``0x13 + 4p``
     - ``QUEUE_CLASS`` of port p
     - read/write
     - see below
     - ``[1:0]`` class of the AR queue, ``[5:4]`` class of the AW queue
   * - ``0x30 + c``
     - ``CLASS_LIMIT`` of class c
     - read/write
     - ``0x00FF``
     - ``[7:0]`` outstanding limit
   * - ``0x38 + c``
     - ``CLASS_COUNT`` of class c
     - read
     - ``0x0000``
     - ``[7:0]`` outstanding transactions

``QUEUE_CLASS`` resets to ``0x0000`` on the display ports (reads and writes
in class 0) and to ``0x0012`` on the camera ports (reads in class 2, writes in
class 1). A class field written with 3 is stored as 2. Any other address, and
a write to a read-only register, is refused with the status ``error`` and
changes nothing.

Ring frames
-----------

A frame is four bytes, sent in this order:

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - ``[7]`` response, ``[6]`` write, ``[5:4]`` status, ``[3:0]`` hop count
   * - 1
     - register address
   * - 2
     - data ``[7:0]``
   * - 3
     - data ``[15:8]``

A request (bit 7 at 0) with a hop count of 0 is addressed to this station.
The station performs it and sends the frame on as a response: bit 7 at 1,
bit 6 kept, the status set, and for a read the data replaced by the register
value. A request with a non-zero hop count is sent on with the count one
lower. A response is sent on unchanged. The station holds one frame at a
time, so it takes byte 0 of the next frame at the earliest one edge after
the next station takes byte 3 of the present one.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - ``00``
     - done
   * - ``01``
     - error: no such register, or a write to a read-only one
   * - ``10``
     - error: the core was in reset, or the access met a core reset; the
       access may or may not have been performed, and the core reset has
       returned every register to its reset value

With status ``01`` or ``10`` the data bytes of a read carry no value.

Ring access time
~~~~~~~~~~~~~~~~

The time of a frame through the station is counted in rising edges of
``ring_clk``. Edge 0 is the edge at which the station takes byte 3 of the
frame, and the time ends at the edge after which ``ring_out_valid`` is high
with byte 0 of the frame that the station sends on. ``ring_out_ready`` only
decides when that byte is taken, so it does not count.

.. list-table::
   :header-rows: 1

   * - Frame
     - Byte 0 offered after edge
   * - Request for a later station, or a response
     - 1
   * - Request for this station, no core reset before its response
     - 4 at the latest
   * - Request for this station, ``rst_n`` low at some time before its
       response
     - 4 at the latest

These bounds hold for any phase of the two clocks and any ``ring_clk``
within its range, with ``clk`` faster than 800 MHz. At edge 1 the station
decodes the frame and raises its request. The request synchronizer on the
``clk`` side passes it at the second ``clk`` edge after it rose, the held
address and data are copied at the third, and at the fourth the register is
read or written and the acknowledge rises. Four ``clk`` periods (4.7 ns at
850 MHz) are shorter than one ``ring_clk`` period, so the acknowledge is high
before edge 2. The acknowledge synchronizer on the ring side takes it at edge
2 and passes it at edge 3, and at edge 4 the station loads the status and the
read data into the frame and raises ``ring_out_valid``. The request falls at
edge 4 and the synchronized acknowledge is low again after edge 6, well
before the next frame can be decoded at edge 13, so a new access never waits
for the last one's handshake to finish.

``rst_n`` clears the core side's reset synchronizer at once, and the ring
side passes the core's reset state through its own synchronizer. If
``rst_n`` falls after edge 2, the acknowledge has already been taken and the
response is offered after edge 4 as usual. If it falls before edge 2, the
ring side passes the reset by edge 3 and the station answers with status
``10`` at edge 4 at the latest. This relies on the minimum length of
``rst_n`` (see Resets), which the ring side always sees. After a core reset
the registers take no request until they have seen the request low, so a
reset too short for the ring side to notice would leave the access without
a response.

The counts take each synchronizer's input at the first edge after it
changes, as RTL simulation does. In silicon a first synchronizer flop that
goes metastable can pass its input one edge late. An access crosses twice
(the request and then the acknowledge or the core's reset state), so each
late crossing can add one edge and a request for this station is answered
after edge 6 at the latest.

Resets
------

Both resets are asserted asynchronously. Every ready and valid output of the
domain goes low within the cycle that its reset is asserted in, without
waiting for a clock edge, so no handshake completes at or after the edge at
which the reset is taken. Each reset is released through a two-stage
synchronizer, so the logic leaves reset on the second or third rising edge of
its clock after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``ring_clk`` cycles, whichever is longer,
       with ``ring_clk`` running
     - every queue, reorder buffer, counter and configuration register; the
       clock side of the ring crossing
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles, with ``clk`` running
     - the ring station and the ring side of the crossing

Both minima let the other clock domain see the reset through its own
two-stage synchronizer. Resets may be asserted alone or together, in any
order, at any time.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` is the ARESETn of the six slave interfaces and of the downstream
interface, so the masters and the NoC port are reset with the block, as AXI
requires. Nothing from before the reset appears after it: no R beat, B
response, W beat or credit. After the reset every ready output rises within
4 cycles, and a request presented in the first cycle after the release is
taken once ready is high. The ring station keeps running. A ring request
addressed to the station while the core is in reset is answered with status
``10``, and one that is in the crossing when the reset is asserted is either
performed once and answered ``00``, or answered ``10``; it is never performed
twice.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` is the reset of the whole ring, so the previous and next
stations are reset with this one. The frame that the station holds is
dropped, ``ring_in_ready`` stays low until the station has left reset, and
``ring_out_valid`` is low during reset. The configuration registers keep
their values, and AXI traffic goes on. A write that had already reached the
core side of the crossing is performed exactly once; none is performed after
the reset unless a new frame asks for it.
