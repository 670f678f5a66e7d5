Read reorder protocol and its models
====================================

Each port returns its read data in order per ID, although the NoC returns the
beats of different reads in any order. A read takes one of the port's 16
reorder slots when it is granted, and it goes downstream with the ARID
``{port, 2'b00, slot}``. The slot's eight beats of macro space wait for its
data. The reorder buffer (marb_rob) writes every returning beat into its slot,
sends each beat upstream once every earlier beat of its ID has gone, and hands
the slot back to the hub after its last beat has left on R. Because this
ordering is a main job of the block, it was model-checked in Murphi before
marb_rob was written. This document gives the rules that the RTL must follow,
the two models that check them and what they found.

Protocol
--------

The grant and the reorder buffer meet only through the slot. The hub keeps a
free mask per port and grants a read only into a free slot while the port is
not in read hold. The grant tells the reorder buffer the slot's ID and length
over the allocation registers. The NoC returns beats of one ARID in order, so
beats of one read arrive in order, while beats of different reads interleave.
The reorder buffer sends upstream only the next beat of the oldest live read of
each ID. After the last beat of a read is taken on R, the reorder buffer pulses
``slot_free_valid`` with the slot and the hub marks it free.

Counted from the grant edge g, the timing is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Allocation path
     - Request and beat path
   * - g
     - grant into the issue register
     - grant into the issue register
   * - g+1
     - allocation register at the hub
     - dn AR register, ``dn_arvalid`` high
   * - g+2
     - ``alloc_valid`` register at the reorder buffer
     - earliest AR handshake
   * - g+3
     - slot table written
     - earliest beat in the dn R register (beat edge 0)
   * - g+5
     -
     - earliest beat in the reorder buffer's write register (beat edge 2)
   * - g+6
     -
     - earliest macro write (beat edge 3)

The slot table is therefore written two edges before the first beat can reach
the write register. The RTL must keep that order: the allocation path must
never be longer than the two registers above plus the table write, and a slot
is granted again only after its free pulse has passed the hub's input register.

Rules for marb_rob
------------------

The architecture leaves several choices open. They are decided as follows, and the
models check the design with these choices.

Slot state
  A slot is idle, live or drained. The allocation makes it live. When its last
  beat is read from the macro it becomes drained, which takes it out of the
  per-ID order. When that beat is taken on R it becomes idle, the free pulse
  is sent in the next cycle and the table entry is cleared. An allocation into
  a slot that is not idle cannot happen and is an error in both models.

Per-ID order
  The order is an age matrix over the 16 slots. At an allocation the new slot
  is marked younger than every slot that is not idle, and older than none. A
  live slot is the head of its ID when no older live slot has the same ID.
  The head moves on when the previous read's last beat is read from the macro,
  not when it leaves on R, so the next read of the ID can follow it with no gap.

Beat valid bits
  A beat's valid bit is set at its macro write and cleared at its macro read.
  A beat is due when its slot is the head of its ID and it is the slot's next
  beat. There is no bypass from the write register to the read port, so a beat
  can be read at the earliest in the cycle after its macro write.

Read-port choice
  A beat written at the previous edge that is due is read first. Otherwise the
  oldest slot with a due beat, by the age matrix, is read. Both wait when the
  output stage has no room.

Output stage
  The output stage holds three beats: the R register and two more behind it.
  ``rready`` enters a flop before it is used, so the read port cannot know
  whether the R register empties at the coming edge. A beat is read only when
  the output stage's occupancy plus the beat in flight from the macro is at
  most two. With ``rready`` high, one beat sits in the R register and one is in
  flight every cycle, so two entries would stall the read port in the third
  cycle of any burst (see the counterexamples below).

Read hold
  Each slot has a wait counter. It counts every cycle in which the slot has a
  due beat that is not read while the output stage has room, stops at
  ``HOLD_WAIT`` and clears when the beat is read. A cycle in which ``rready``
  stalls the output stage is not counted, so a master that holds ``rready``
  low does not put its port into read hold. ``read_hold`` is set at the edge
  at which a counter reaches ``HOLD_WAIT`` and stays set while the port has a
  due beat other than one written at the previous edge, the slot read at that
  edge included, since its next beat may be due as well. The hub registers
  ``read_hold`` once and grants no read of the port while its copy is high.
  The counters give the wait of each due backlog beat as the Orchha-MARB
  interface (section Read return) states it.

Latency bound
  A beat captured at edge 0 whose earlier beats of the same ID had all been
  read from the macro by edge 0 is loaded into the R register at edge 5, with
  an empty output stage ahead of it, provided ``rready`` is high at edges 1 to
  5. The testbench can use the narrower, observable form: when every earlier
  beat of the ID has been presented on ``rvalid`` at or before edge 0 and
  ``rready`` stays high, the beat is presented after edge 5. ``rready`` may
  have been low before edge 1, because the output stage drains within those
  five edges.

Models
------

Both models cover one port, because the ports share no reorder state. They run
with ``make model``, outside CI. The target generates each verifier, compiles
it with ``-O2 -mcx16``, runs it on four threads under a 300 s limit, and fails
when a model reports an error or does not finish. Idle fields are undefined
(a free slot, an empty register, a stage with no beat), so that states differ
only in what the hardware holds.

The messages model has the master, the port queue, the hub's free mask, the
allocation channel, the NoC, the reorder buffer and the free channel. Every
step is one message, in any interleaving. The master issues reads of either ID
and either length, the hub grants the queue head into any free slot, the NoC
returns the next beat of any read that it holds, and the reorder buffer sends
a due beat. A message that the receiving state does not expect is an error: a
beat for a slot that the reorder buffer does not hold or whose word is still
full, an allocation into a slot that holds a read, a second free of one slot,
and an R beat that the master was not waiting for. The NoC takes an AR only
after its allocation has reached the reorder buffer, which is how this model
states the timing in the table above.

The pipeline model takes one rule per clock edge. The rule's choices are
whether a read is granted (slot, ID and length), which slot the NoC returns a
beat of, and ``rready``. Inside the edge it updates every register as the RTL
will: the hub's free mask and its copy of ``read_hold``, the free pulse
registers, three allocation registers, the AR delay in the NoC, the dn R,
fan-out and write registers, the macro words and valid bits, the slot table,
the age matrix, the read-port choice, the beat in flight from the macro, the
output stage and the wait counters. It has only the stalls and the bypass-free
path that the architecture states.

.. list-table::
   :header-rows: 1

   * - Model
     - Slots
     - IDs
     - Beats per read
     - Other sizes
     - States
     - Rules fired
     - Run time
   * - messages
     - 3
     - 2
     - 1 or 2
     - 4 reads issued at most
     - 27,259
     - 103,724
     - 1 s
   * - pipeline
     - 3
     - 2
     - 1 or 2
     - ``HOLD_WAIT`` = 2, output stage 3
     - 374,169
     - 1,579,320
     - 33 s

The run times include the liveness pass and were measured on four threads.

This is the smallest size at which requests collide. Two IDs are needed so
that one ID's beats can overtake another's. Three slots let two reads of one
ID be outstanding together with a read of the other ID, which is the case in
which a backlog of one ID can delay a fresh beat of the other (the
three-read case of the design review). Reads of two beats put an order on
the beats of one read and let beats of different reads interleave, and
single-beat reads let a last beat follow a last beat. In the messages model
the master may issue four reads against three slots, so a granted read can wait
for a slot, and slots are reused with reads of the other ID still in flight.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
     - Model
   * - A slot is never held by two reads
     - error on an allocation into a slot that is not idle and on a grant of a
       slot that the NoC still holds, and an invariant that a free slot is in
       no table, register or channel
     - both
   * - A slot is never freed twice
     - error when the hub receives a free for a slot that is already free
     - both
   * - A slot is not reused before its last beat left
     - error on an allocation into a slot that is not idle, since a slot is
       idle only once its last beat has left on R, and the invariant that the
       reads outstanding match the slots held
     - both
   * - Every beat delivered is the beat of that slot and index
     - each macro word holds the read and index (messages) or the slot and
       index (pipeline) written to it and is cleared when read, and the master
       checks it against its oldest read of the beat's ID
     - both
   * - Order per ID in grant order, and in order within a read
     - the master keeps its reads in grant order and checks every R beat,
       including ``rlast``
     - both
   * - Every granted read completes
     - liveness: from every reachable state a state with no read outstanding
       can be reached
     - both
   * - No state without a successor
     - deadlock detection of the verifier
     - both
   * - A due fresh beat is presented within 6 cycles
     - the beat is marked at capture when due, the mark is dropped at any
       ``rready`` stall, and a marked beat that loses the read port, finds no
       room or enters the output stage behind another beat is an error
     - pipeline
   * - Backlog does not starve
     - every cycle in which a due beat waits while another beat is read counts
       as a loss for its slot, and a fourth loss is an error
     - pipeline

The loss limit of three is the exact maximum at this size. With a limit of two
the model finds a beat that loses three times.

Counterexamples
---------------

The models found no flaw in the protocol as the architecture and the
Orchha-MARB interface give it. Every counterexample came from a choice that
the architecture leaves open, and each shows why the other choice was taken. Each is a case for
the testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace
     - Choice taken
   * - Backlog read before a fresh beat
     - Reads A and B with ID 1 and C with ID 0 are granted. The NoC returns B,
       A and C on three consecutive edges. A is read, then B's beat is backlog
       and is read in the cycle in which C's beat is fresh, so C's beat misses
       edge 5. Error "due fresh beat lost the read port".
     - A due fresh beat takes the read port first, as the architecture states.
       Testbench: this exact sequence, with the 6-cycle check on every beat.
   * - Output stage of two beats
     - Reads A, B and C as above, returned A, B, C on consecutive edges with
       ``rready`` high. A and B fill the two entries as counted by the read
       port, so C's due beat finds no room. Error "due fresh beat found no
       room in the output stage".
     - Three entries. Testbench: three single-beat reads of two IDs returned
       back to back, with ``rready`` high and the 6-cycle check.
   * - ``rready`` low at the edge that would present the beat
     - A due beat leaves the macro while ``rready`` is low for one edge. It
       enters the output stage behind the beat that was not taken and is
       presented one edge late. Error "due beat queued behind others in the
       output stage".
     - The bound applies only while ``rready`` is high at edges 1 to 5, as
       stated above. Testbench: ``rready`` low for one cycle in a burst, and
       the bound not checked for the beats that were in flight.
   * - AR before the allocation
     - In the messages model without the timing rule, the NoC takes an AR and
       returns its beat before the allocation reaches the reorder buffer.
       Error "beat for a slot that the reorder buffer does not hold".
     - The allocation path keeps the table write at g+3. Testbench: a read
       answered by the NoC one cycle after its AR handshake.
   * - Head by slot order instead of age
     - With the head test removed, the reorder buffer sends a younger read of
       an ID first. Error "R beat out of order: data of another read".
     - The age matrix. Testbench: two reads of one ID returned in the reverse
       order.

The checks were also seen to catch what they should. With the hub's free
mask ignored, the pipeline model fails at once on a slot granted twice. With
the read hold removed, it finds a due beat that loses the read port four
times, in a trace of 49 edges in which the master stalls ``rready`` in some
cycles, older and fresher beats are read ahead of the waiting beat, and reads
granted into freed slots add the fourth loss. With the hold, the waiting
beat's counter reaches ``HOLD_WAIT`` in the cycles in which the output stage
has room, so those reads are not granted. Testbench: the ``read_hold`` case of
the ``order`` run (a due backlog behind a fresh beat every cycle, and no read
of the port granted until the backlog has been sent), and the
``rready_stall`` case (a stall alone does not stop the port's reads before
its slots are taken).

What the models leave out
-------------------------

The models leave out the other five ports, the class counters and credits,
``rresp`` (stored beside the valid bits like the data), the request queue and
the arbitration among queues, and resets. In the pipeline model the NoC may return
a read's first beat at any edge from g+3 on, and the master never has more
than three reads. The hub picks any free slot, so every policy of the
RTL for picking one is covered.

``HOLD_WAIT`` is 2 in the pipeline model instead of 32, and a port has 3 slots
of 2 beats instead of 16 slots of 8. At this size the NoC cannot keep a fresh
beat arriving every cycle. A slot can be granted again 13 edges after its
previous grant at the earliest, so the two slots left to the other ID deliver
at most four beats in that time and the read port always has free cycles. The
model bounds the losses of a due beat at three, and at four or more without
the hold, but it cannot show the case of a fresh beat every cycle. At full
size the same rule bounds the wait of a backlog beat, because after the hold
reaches the hub no read is granted, and only the beats owed to the other 15
slots (at most 120) can take the read port ahead of it. The
testbench must cover that case at full size: one ID with a due backlog beat,
another ID whose beats are due as they arrive, every cycle, and a check that
the port enters read hold and that the backlog beat is sent.
