===================================
Molokai-SRH ports and registers
===================================

This document gives what is seen at the ports of ``molokai`` and in its
registers, in enough detail to verify the block from its ports. Packets cross
the block on two AXI4-Stream buses on ``clk``. A failure-event port on ``clk``
writes the liveness vector. The tables, the epoch flip and the counters are
reached over a register ring on ``ring_clk``. The packet outcomes and the
rewrite are defined in *Molokai-SRH specification*, section Packet outcomes.

The top module has one parameter, ``SKID_DEPTH`` (output skid entries, 4 to
12, default 4). The frozen, the ECO and the metal database are all built at
the default.

The 1.2 GHz grade
-----------------

The grade ``molokai_fast`` has the metal database's function, ports, pins
and registers, and this document holds for it as for that database. For an
integrator only the core clock differs: ``clk`` runs at 833 ps in the
functional mode, with the same port budgets in picoseconds (section Timing)
and the same clocks and budgets in ``shift``. Everything counted in ``clk``
cycles stays as written, the 13-cycle latency included, so each such time is
a sixth shorter in nanoseconds. ``ring_clk`` keeps its 5 ns, and everything
counted in ring cycles stays too. A ring request reaches the core and is
answered in the same number of core cycles, which are fewer ring cycles, so a
counter read over the ring lands on a different core cycle than at 1.0 GHz.
The reset minimums stay 20 ns on either pin, 24.01 ``clk`` periods at 833 ps,
so 25 whole cycles.

Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 14 48

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low

Packet in
---------

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 14 48

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``s_axis_tdata``
     - in
     - 512
     - clk
     - beat data, byte b in bits [8b+7:8b] (lane b)
   * - ``s_axis_tkeep``
     - in
     - 64
     - clk
     - bit b set when lane b holds a packet byte
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of the packet
   * - ``s_axis_tuser``
     - in
     - 32
     - clk
     - [10:0] destination index on the first beat, other bits and later
       beats ignored
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - beat taken at the rising edge where both are high, from a flop

Packet out
----------

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 14 48

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``m_axis_tdata``
     - out
     - 512
     - clk
     - beat data, lanes as on ``s_axis``
   * - ``m_axis_tkeep``
     - out
     - 64
     - clk
     - valid lanes
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last beat of the packet
   * - ``m_axis_tuser``
     - out
     - 32
     - clk
     - [8:0] next hop on every beat of the packet. [31:9] zero in the frozen
       database. In the ECO database [31:9] are given in section Punt in the
       ECO database, and in the metal database in section Punt in the metal
       database
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - beat offered, from a flop
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - beat taken at the rising edge where both are high

Failure events
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 14 48

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``fail_valid``
     - in
     - 1
     - clk
     - event offered
   * - ``fail_index``
     - in
     - 9
     - clk
     - next hop 0 to 511
   * - ``fail_up``
     - in
     - 1
     - clk
     - new state of the next hop, 1 up and 0 down
   * - ``fail_ready``
     - out
     - 1
     - clk
     - event taken at the rising edge where both are high, from a flop

Register ring
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 14 48

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a ring word is present
   * - ``ring_in_first``
     - in
     - 1
     - ring_clk
     - the word is word 0 of a frame
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a ring word is present
   * - ``ring_out_first``
     - out
     - 1
     - ring_clk
     - the word is word 0 of a frame
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - ring word

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 14 48

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``scan_en``
     - in
     - 1
     - both
     - shift enable, also the test enable of every clock gate, 0 in
       functional operation
   * - ``scan_in``
     - in
     - 16
     - both
     - chain inputs, chain 15 on ``ring_clk``, chains 0 to 14 on ``clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - chain outputs, tied low in the RTL until the chains are stitched

Packet streams
==============

Both streams follow AXI4-Stream. A beat moves at a rising edge of ``clk`` at
which ``tvalid`` and ``tready`` are both high. The block takes no notice of
``s_axis`` inputs in any other cycle and asks nothing more of the classifier.
Once ``m_axis_tvalid`` is high, it and the beat on ``m_axis`` stay unchanged
until the beat is taken. While ``m_axis_tvalid`` is low the other ``m_axis``
outputs carry no meaning.

Lanes and packets
-----------------

* Byte 0 of a packet is lane 0 of its first beat, and packet byte q lies in
  beat q/64 (beat 0 is the first), lane q mod 64.
* Every beat but the last has all 64 ``tkeep`` bits set. The last beat has a
  contiguous prefix of n lanes, ``tkeep`` = 2^n - 1 with n from 1 to 64.
  Other patterns are not supported. Such a packet still leaves as one packet
  ending with ``tlast``, but its bytes and ``tkeep`` are undefined.
* The first beat taken after a core reset starts a packet, and so does every
  beat taken after a beat with ``tlast``.
* The destination index is ``s_axis_tuser[10:0]`` of the first beat.
* The input may pause between the beats of a packet. No outcome depends on
  those gaps or on when ``tlast`` arrives.
* A packet may have any number of beats.

Output
------

* Every packet taken leaves exactly once, in arrival order, unless a core
  reset discards it in flight.
* A PRIMARY or UNSUPPORTED packet leaves with its bytes unchanged. A REPAIRED
  packet, and in the ECO and metal databases a PUNTED one, leaves with the
  rewrite of
  *Molokai-SRH specification*, section Rewrite, and is up to 64 bytes, so at
  most one beat, longer.
* ``m_axis_tkeep`` follows the input rules for the output length.
* ``m_axis_tuser[8:0]`` carries the packet's next hop on every beat.
* ``m_axis_tvalid`` can drop between the beats of one packet, after a gap at
  the input or a bubble made for a ring access.

Timing
------

We call u the cycle in which a packet's first beat is first offered on
``m_axis``. For a first beat taken in cycle c0, u is c0 + 13 or later. It is
later when an earlier beat still waits in ``ingress`` ahead of it, when the
pipeline stalls while the beat is in ``ingress`` or in stages 1 to 12, when a
bubble is inserted while the beat waits in ``ingress``, or when earlier beats
still wait in the skid. A bubble enters at stage 1 and delays only the beats
behind it. The
pipeline stalls on a full skid, which follows from ``m_axis_tready`` low and
also from the extra beats of grown packets ahead, even while
``m_axis_tready`` stays high. *Nothing stalls* for a packet when
u = c0 + 13, and the cycle counts given for that case assume it.
Later beats follow one a cycle, and the extra beat of a grown packet takes
one more cycle.

``s_axis_tready`` does not depend on ``s_axis_tvalid``. It is high in a cycle
when ``ingress`` held at most one beat at the end of the previous cycle and
the core is out of reset. Each cycle in which the pipeline stalls (a full
skid or a ring bubble) while a beat is taken leaves ``s_axis_tready`` low in
the next cycle. How many grown packets pass back to back before the first
stall follows from ``SKID_DEPTH`` and is derived in *Molokai-SRH
specification*, section Flow control and the skid.

Failure events
==============

An event is taken at a rising edge at which ``fail_valid`` and ``fail_ready``
are both high, and every event taken is applied, one a cycle. It sets the
liveness bit of ``fail_index`` to ``fail_up``.

* ``fail_ready`` is high whenever the core is out of reset, and low in reset
  and until the vector can be written.
* An event taken at the edge that ends cycle t is written at the end of cycle
  t + 2. A liveness read in cycle t + 3 or later sees it, and a read in cycle
  t + 2 or earlier sees the old value.
* The primary check reads the primary's bit in the cycle in which stage 3
  advances, and the egress recheck reads the bit of ``A[8:0]`` in the cycle in
  which stage 8 advances. For a packet with its first beat taken in cycle c0
  and first offered in cycle u (section Timing), the primary check falls in
  a cycle from c0 + 3 to u - 10 and the recheck in a cycle from c0 + 8 to
  u - 5.
* An event is therefore seen by the primary check when it is taken in cycle
  c0 or earlier, and not seen when it is taken in cycle u - 12 or later. It
  is seen by the recheck when it is taken in cycle c0 + 5 or earlier, and not
  seen when it is taken in cycle u - 7 or later. In between, the order is
  free.
* When nothing stalls (u = c0 + 13) the bounds meet. The event then decides
  the primary choice of packets taken in cycle t or later, and the recheck of
  packets taken in cycle t - 5 or later.
* Events for one next hop are applied in the order they are taken, so the
  last one holds.
* The vector resets to all up. When ``fail_ready`` rises after a core reset,
  the detection engine must resend the state of every next hop that is down.

Punt in the ECO database
========================

The late change lands as an ECO on the frozen database. In the ECO database a
packet that would be REPAIRED with its egress next hop down at the recheck is
PUNTED instead: it leaves marked for the slow path in ``m_axis_tuser[12:9]``.
The frozen database has no PUNTED outcome, and its ``m_axis_tuser[12:9]``
reads 0 on every beat. Everything else in this document holds for both
databases. Section Punt in the metal database gives what the second late
change adds.

Outcome
-------

* A packet is PUNTED when decision rule 6 of *Molokai-SRH specification*,
  section Decision, applies and the egress next hop ``A[8:0]`` is down at the
  recheck. The rule's other packets stay REPAIRED.
* In the ECO database PRIMARY and UNSUPPORTED packets are never punted,
  whatever the liveness of any next hop. This covers a packet whose primary
  is up while its backup's egress next hop is down, and an invalid adjacency
  entry whose [8:0] names a down next hop.
* A PUNTED packet leaves rewritten exactly as a REPAIRED packet would: the
  same bytes, the same growth and the same truncation rule.
* The counters keep the logic of the frozen database. Section Counters
  gives how they count a PUNTED packet.
* The punt mark is a data bit that travels with the packet. There is no new
  reset state, and a core reset discards punted packets in flight like any
  other.

Sideband
--------

The sideband is the same on every beat of the packet, the extra beat of a
grown packet included.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``m_axis_tuser``
     - PRIMARY, UNSUPPORTED
     - REPAIRED
     - PUNTED
   * - [8:0]
     - next hop
     - ``A[8:0]``
     - ``A[8:0]``, the next hop found down
   * - [9]
     - 0
     - 0
     - 1, punt flag
   * - [12:10]
     - 0
     - 0
     - 1, reason code
   * - [31:13]
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reason
     - meaning
   * - 0
     - not punted
   * - 1
     - egress next hop down at the recheck
   * - 2 to 7
     - reserved, never produced in the ECO database. The metal database
       uses 2.

Liveness around the recheck
---------------------------

The recheck reads the liveness bit of ``A[8:0]`` once. A down bit gives
PUNTED and an up bit REPAIRED. Which events the read sees, and where the
order is free, is given in section Failure events.

The table works one event on ``A[8:0]`` through those rules for packets for
which nothing stalls (u = c0 + 13, so the recheck is in cycle c0 + 8). There
is no other event on that next hop, and ``A[8:0]`` is not the packet's
primary.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20 19 19

   * - event taken
     - first beat taken
     - recheck read
     - value read
     - outcome, down event
     - outcome, up event
   * - t
     - t - 7
     - t + 1
     - old
     - REPAIRED
     - PUNTED
   * - t
     - t - 6
     - t + 2
     - old, written in the same cycle
     - REPAIRED
     - PUNTED
   * - t
     - t - 5
     - t + 3
     - new
     - PUNTED
     - REPAIRED
   * - t
     - t - 4
     - t + 4
     - new
     - PUNTED
     - REPAIRED
   * - t + 1
     - t - 5
     - t + 3
     - old, written in the same cycle
     - REPAIRED
     - PUNTED

An up event here means that ``A[8:0]`` was down before it. When u is later
than c0 + 13, the outcome is free for an event taken from cycle c0 + 6 to
u - 8. For example, with u = c0 + 14 an event taken in cycle c0 + 6 may or
may not decide the packet, because its recheck can be in cycle c0 + 8 or
c0 + 9.

After a core reset
------------------

The punt mark follows the liveness vector, not the state of the network. A
core reset sets the vector to all up, and the detection engine then resends
every down next hop, one event a cycle, which can take up to 512 cycles
(section Failure events). Until the down state of a packet's egress next hop
has been resent early enough for that packet's recheck, the packet leaves
REPAIRED toward the down next hop with ``m_axis_tuser[12:9]`` = 0, and
counter 4 does not count it. No logic closes this window. To keep it short,
the detection engine should resend the down egress next hops of the repair
lists first, or the classifier should hold traffic until the resend has
ended.

Punt in the metal database
==========================

The second late change is made in metal alone, from spare cells, on the
routed ECO database. In this metal database a packet to which decision rule 4
(empty list) or rule 5 (invalid adjacency entry) of *Molokai-SRH
specification*, section Decision, applies is marked for punt with reason 2, no
repair path. Its primary is down and no repair is possible. It stays an
UNSUPPORTED packet in every other respect. Everything in section Punt in the
ECO database holds for the metal database, except its sideband and reason
tables and its statement that UNSUPPORTED packets are never marked, which
this section replaces. A mark alone does not make a packet PUNTED: PUNTED
stays the outcome of rule 6 with the egress next hop down at the recheck.

Outcome
-------

A packet is marked when ``m_axis_tuser[9]`` is 1. In the metal database the
PUNTED packets (reason 1) and the UNSUPPORTED packets of rules 4 and 5
(reason 2) are marked.

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 16 10 18

   * - decision
     - outcome
     - bytes
     - ``m_axis_tuser[8:0]``
     - reason
     - counters
   * - rule 1, ``P.valid`` 0
     - UNSUPPORTED
     - unchanged
     - ``P[8:0]``
     - 0
     - 0, 3
   * - rule 2, primary up
     - PRIMARY
     - unchanged
     - ``P.primary``
     - 0
     - 0, 1
   * - rule 3, unsupported class
     - UNSUPPORTED
     - unchanged
     - ``P.primary``
     - 0
     - 0, 3
   * - rule 4, empty list
     - UNSUPPORTED
     - unchanged
     - ``P.primary``
     - 2
     - 0, 3
   * - rule 5, invalid adjacency entry
     - UNSUPPORTED
     - unchanged
     - ``P.primary``
     - 2
     - 0, 3
   * - rule 6, egress next hop up at the recheck
     - REPAIRED
     - rewritten
     - ``A[8:0]``
     - 0
     - 0, 2
   * - rule 6, egress next hop down at the recheck
     - PUNTED
     - rewritten
     - ``A[8:0]``
     - 1
     - 0, 2, 4

A rewritten packet that ends before its insertion point is also counted by
counter 5, punted or not.

* Rules 4 and 5 apply only when the primary check (stage 3) reads the primary
  down, so the events that decide a reason 2 mark are those that section
  Failure events gives for the primary check. A packet whose primary is read
  up is PRIMARY and leaves unmarked. The recheck plays no part in reason 2.
* Rule 3 comes first. A packet of an unsupported class leaves unmarked even
  when its list is empty or its adjacency entry is invalid. Rule 1 packets
  stay unmarked whatever the liveness of ``P[8:0]``.
* A reason 2 packet leaves with every byte unchanged and its down primary in
  ``m_axis_tuser[8:0]``. It does not grow, and it is never truncated.
* The mark is a data bit that travels with the packet, as for reason 1, and a
  core reset discards marked packets in flight like any other.

Sideband
--------

The sideband is the same on every beat of the packet.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ``m_axis_tuser``
     - PRIMARY, UNSUPPORTED by rules 1 and 3
     - REPAIRED
     - PUNTED
     - UNSUPPORTED by rules 4 and 5
   * - [8:0]
     - next hop
     - ``A[8:0]``
     - ``A[8:0]``, the next hop found down
     - ``P.primary``, the down primary
   * - [9]
     - 0
     - 0
     - 1, punt flag
     - 1, punt flag
   * - [12:10]
     - 0
     - 0
     - 1, reason code
     - 2, reason code
   * - [31:13]
     - 0
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reason
     - meaning
   * - 0
     - not punted
   * - 1
     - egress next hop down at the recheck
   * - 2
     - no repair path, the primary down with an empty list or an invalid
       adjacency entry
   * - 3 to 7
     - reserved, never produced

The punt flag [9] is 1 for both reasons, and [12:10] is 0 exactly when [9]
is 0.

Counters
--------

The counter logic is unchanged, so a reason 2 packet is counted as the
UNSUPPORTED packet that it is (section Counters gives each counter in the
three databases). With traffic stopped, counter 0 is the sum of counters 1
to 3, counter 4 is the number of reason 1 punts, counter 2 less counter 4
the number of REPAIRED packets, and counter 3 the number of UNSUPPORTED
packets, reason 2 included. No counter gives the number of reason 2 packets
alone.

After a core reset
------------------

The reason 2 mark follows the liveness vector, as the reason 1 mark does.
After a core reset the vector is all up. Until the down state of a packet's
primary has been resent early enough for that packet's primary check, a
rule 4 or rule 5 packet leaves PRIMARY toward its down primary, unmarked, and
counter 1 counts it.

Register ring
=============

Frames
------

A frame is exactly 10 words of 16 bits. Word 0 has ``ring_in_first`` high, and
``ring_in_valid`` marks every word. Idle cycles may fall between words and
between frames. While ``ring_in_valid`` is low, ``ring_in_first`` and
``ring_in_data`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - word
     - contents
   * - 0
     - [15:8] hop count, [7:4] opcode, [3:0] status
   * - 1
     - address, [15:12] table and [11:0] index
   * - 2 to 9
     - data[127:0], word 2 holding data[15:0] and word 9 data[127:112]

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - opcode
     - name
     - use
   * - 1
     - READ
     - read one table entry
   * - 2
     - WRITE
     - write one table entry with the frame's data
   * - 3
     - RESULT
     - report the last accepted request

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - status
     - name
     - meaning
   * - 0
     - NEW
     - as sent by the ring controller
   * - 1
     - ACCEPTED
     - READ or WRITE taken as the outstanding request
   * - 2
     - BUSY
     - READ or WRITE refused, a request is outstanding
   * - 3
     - CORE_RESET
     - READ or WRITE refused, the core is in reset
   * - 4
     - PENDING
     - the last accepted request is still outstanding
   * - 5
     - DONE
     - the last accepted request finished
   * - 6
     - FAILED
     - the last accepted request failed, by its address or a core reset
   * - 7
     - NONE
     - no request accepted since the ring reset
   * - 8
     - BAD_OPCODE
     - the opcode is not 1, 2 or 3

Ring node
---------

The node passes every word from ``ring_in`` to ``ring_out`` two ``ring_clk``
cycles later (valid, first and data alike) and changes only the frames it
claims. While ``ring_out_valid`` is low, ``ring_out_first`` and
``ring_out_data`` carry no meaning.

* A frame whose status is not 0 passes unchanged.
* A frame with status 0 and a hop count above 0 passes with its hop count
  decreased by one.
* A frame with status 0 and hop count 0 is claimed. Its hop count stays 0, its
  status is set as below, and it passes on with the rest of the ring.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - claimed opcode
     - result
   * - READ, WRITE
     - CORE_RESET if the node sees the core in reset, else BUSY if a request
       is outstanding, else ACCEPTED. Words 1 to 9 pass unchanged. An
       ACCEPTED request (opcode, address from word 1, data from words 2 to 9)
       is sent to the core once word 9 has arrived.
   * - RESULT
     - PENDING, DONE, FAILED or NONE for the last accepted request. Word 1
       becomes that request's address, and words 2 to 9 its read data for a
       READ that is DONE. In every other case words 2 to 9 are 0, and with
       NONE word 1 is 0 too.
   * - any other
     - BAD_OPCODE. Words 1 to 9 pass unchanged.

A request is outstanding from the cycle its frame is claimed until it is DONE
or FAILED. The status and contents of a RESULT frame are fixed by the state at
the cycle its word 0 is claimed.

Frames must be exactly 10 words long. A word that arrives after word 9 without
``ring_in_first`` passes unchanged. A frame cut short by a new word 0 is not
supported, and a ring reset returns the node to idle.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 18 34 18 22

   * - table
     - name
     - index
     - data
     - access
   * - 0
     - protection
     - [10:0] destination, [11] = 0
     - [31:0] entry
     - read, write
   * - 1
     - adjacency
     - [7:0] key, [11:8] = 0
     - [63:0] entry
     - read, write
   * - 2
     - repair, shadow epoch
     - [9:8] slot 0 to 2 (SID 1 to 3), [7:0] list, [11:10] = 0
     - [127:0] SID
     - read, write
   * - 3
     - control
     - 0, the active epoch
     - [0] epoch
     - read, and write to flip the epoch
   * - 4
     - counters
     - 0 to 6
     - [31:0] count
     - read only

Any other access finishes FAILED, which covers tables 5 to 15, an index out of
range (including repair slot 3 and a nonzero index bit marked 0 above), a
control index other than 0 and a write to the counters. On a write the data
bits beyond the entry's width are ignored, and on a read they are 0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - entry
     - fields
   * - protection
     - [8:0] primary next hop, [16:9] backup-set ID (the repair list number),
       [17] valid, [31:18] stored and unused
   * - adjacency
     - [8:0] egress next hop, [9] valid, [63:10] stored and unused. The key is
       byte 5 of SID 1 on the wire, ``SID1[87:80]``.
   * - repair
     - one SID, with its first byte on the wire in [127:120] and its last in
       [7:0]. Slot i of list j is SID i+1 of list j. An all-zero SID ends the
       list.
   * - control
     - [0] active epoch. A write sets the active epoch to data[0].

The datapath reads only the active epoch and the ring reaches only the other
one, the shadow epoch. A write to the control register takes effect at once,
so packets whose repair read is issued after it use the new epoch, and its
DONE is reported only after the register is written.

Table contents and the epoch register are undefined at power-up and are never
cleared by either reset. The control plane must write the epoch register once
before any repair-table access or traffic, and write every table entry before
traffic uses it. Until then ``m_axis_tuser`` and the rewritten bytes can be
unknown in a four-state simulation.

Crossing as seen from the ring
------------------------------

Only one request is outstanding at a time. While neither domain is reset, a
RESULT frame whose word 0 arrives 20 ``ring_clk`` cycles or more after the
request's word 9 reports DONE or FAILED. For the first request after a ring
reset the 20 cycles count instead from the later of its word 9 and the end of
the wait given in section Ring reset alone. An earlier RESULT may report
PENDING. A READ's data comes back in the RESULT frame, never in the READ
frame.

Counters
--------

Seven counters of 32 bits wrap at 2^32 and are cleared by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - index
     - counts
   * - 0
     - packets decided (every first beat leaving the decision)
   * - 1
     - PRIMARY packets
   * - 2
     - rewritten packets. In the frozen database these are the REPAIRED
       packets, including those with the egress next hop down at the
       recheck, and in the ECO and metal databases the REPAIRED and PUNTED
       packets.
   * - 3
     - UNSUPPORTED packets, in the metal database those marked with reason
       2 included
   * - 4
     - packets whose egress next hop was down at the recheck. In the frozen
       database these are REPAIRED packets, and in the ECO and metal
       databases exactly the PUNTED packets, which carry reason 1.
   * - 5
     - truncated packets (rewritten and ending before the insertion point),
       punted or not
   * - 6
     - failure events taken at the port

The counter logic is the same in the three databases, so for the same
traffic and liveness they count the same packets. A packet is counted four cycles before
its first beat appears on ``m_axis`` when nothing stalls, and a truncated
packet once its last beat has been seen. A failure event taken at the edge
that ends cycle t is counted by counter 6 at the end of cycle t + 1. When no
packet is in flight, the counters match the packets seen on ``m_axis`` since
the last core reset.

In every cycle counter 0 is the sum of counters 1 to 3 (modulo 2^32), and
counter 2 has already counted every packet that counter 4 or counter 5
counts. The ring reads one counter a request, and packets go on being counted
between two requests, so values read one after another hold these relations
only when no packet is in flight from the first read to the last. During
traffic, a value of counter 4 is never above a value of counter 2 read after
it, unless counter 2 wrapped in between. With traffic stopped, counter 4 is
the number of PUNTED packets and counter 2 less counter 4 the number of
REPAIRED packets in the ECO and metal databases.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a failure event and a liveness read of the same next hop in one cycle
     - the read sees the old value (the write lands at the end of the cycle)
   * - two failure events for one next hop
     - applied in the order taken, the later one holds
   * - a failure event on a packet's egress next hop and that packet's
       recheck in one cycle
     - the recheck sees the old value, as any liveness read. Which rechecks
       see an event, and where the order is free, is given in section Failure
       events, and the outcomes in section Liveness around the recheck. In the
       frozen database the value read decides only whether counter 4 counts
       the packet.
   * - a ring access and a lookup on the protection or adjacency table
     - never in the same cycle. The ring access waits for a cycle without a
       read to that table, and after 32 cycles a bubble makes one. Each packet
       reads its entry once. After a ring write, a packet whose first beat is
       taken after the write's DONE is seen on the ring uses the new entry,
       and one whose first beat left on ``m_axis`` before the write's word 9
       arrived used the old entry. For packets in between the order is free.
       DONE is seen when the node claims word 0 of a RESULT frame that
       reports it.
       A ring read returns the entry as it was in the cycle of its access.
   * - a ring access to the repair table and a lookup
     - never meet, the ring reaches only the shadow epoch's macros
   * - an epoch flip and the packets in flight
     - a packet reads all its SIDs from one epoch, the one active when its
       repair read is issued. Packets in flight keep the SIDs they read, and
       the next ring request reaches the core long after the flip. The same
       port rule as for a table write tells old from new.
   * - a counter read and an increment of that counter
     - the order is free, and every increment is counted once
   * - a READ or WRITE while the core is in reset
     - CORE_RESET. In the 4 ``ring_clk`` cycles after ``rst_n`` falls the
       node may not yet see the reset, and the frame can be ACCEPTED and then
       finish FAILED. In the 4 ``ring_clk`` cycles after ``rst_n`` rises it can
       still get CORE_RESET.
   * - a request outstanding when the core is reset
     - finishes FAILED. It may already have been performed, at most once. If
       the node sees the core's acknowledge before it sees the core in reset,
       the request finishes DONE, and if it sees both in one cycle it finishes
       FAILED.
   * - a request outstanding when the ring is reset
     - abandoned, and RESULT reports NONE until a new request is accepted.
       The core may still perform it once.
   * - a second READ or WRITE while one is outstanding
     - BUSY, and the outstanding request is not affected
   * - a RESULT while a request is outstanding
     - PENDING, fixed at the frame's word 0

Resets
======

No port accepts a transfer while the logic behind it is in reset. Each reset
acts on its own domain, and the other domain runs on. Both clocks must run
during either reset. The minimum lengths are derived in
*Molokai-SRH specification*, section Resets and their lengths.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum low time
     - clocks
   * - ``rst_n``
     - 20 ns
     - 20 ``clk`` cycles, 4 ``ring_clk`` cycles
   * - ``ring_rst_n``
     - 20 ns
     - 4 ``ring_clk`` cycles

Edges are counted in the reset's own domain. Edge 1 is the first rising edge
that samples the pin at its new level, one edge later if that sample resolves
late.

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - during
     - after
   * - ``s_axis_tready``
     - low after edge 3, so no beat is taken at edge 4 or later
     - high after edge 3 of the release, the first beat can be taken at
       edge 4 and starts a packet
   * - ``m_axis_tvalid``
     - low after edge 4, a beat offered before may still be taken at edge 4
     - low until the first new packet comes through
   * - ``fail_ready``
     - low after edge 3
     - high after edge 3 of the release
   * - ``ring_out_*``
     - the ring runs on, frames are claimed as in Register ring, READ and
       WRITE get CORE_RESET, an outstanding request finishes FAILED
     - READ and WRITE accepted again once the node sees the core out of
       reset, within 4 ``ring_clk`` cycles
   * - state
     - every packet in flight is discarded, including one partly sent on
       ``m_axis``, whose beats taken at edge 4 or earlier are those of the
       packet's outcome
     - liveness all up, counters 0, tables and epoch kept

The classifier and the traffic manager must abandon their partial packets on
the same reset, because a packet cut by the reset never gets its ``tlast``.

Ring reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - during
     - after
   * - ``ring_out_valid``
     - low after edge 4. Words sampled at edges 1 and 2 still pass.
     - high again two cycles after the first word taken
   * - ``ring_in_*``
     - words sampled at edge 3 or later are dropped
     - words are taken from edge 4 of the release. Words of a frame whose
       word 0 was dropped pass unchanged.
   * - packet and failure-event ports
     - unaffected
     - unaffected
   * - state
     - the outstanding request is abandoned
     - node idle, no outstanding request, RESULT reports NONE. A READ or
       WRITE is accepted as usual, but it reaches the core only after the
       core's acknowledge has been low for 31 ``ring_clk`` cycles, and RESULT
       reads PENDING until then. The core may still be serving a request that
       the reset abandoned, and this wait keeps its late acknowledge from
       being taken as the new request's reply. The wait ends at edge 34 of
       the release, or later when that acknowledge is seen after the
       release and restarts the count, at edge 42 at the latest.

Both resets together
--------------------

Each domain behaves as if reset alone. When both have ended there is no
request, the ring side waits for the acknowledge to be low and the core
waits for the request to be low, so the first request after both resets
starts a clean handshake.
