==========================
Molokai-SRH specification
==========================

Design
======

Molokai-SRH imposes SRv6 TI-LFA repair lists on the packets of one 400 Gb/s
host port of the DPU. It is one flat ASAP7 block, ``molokai``, clocked at
1.0 GHz, with 15 SRAM macros and 53,357 placed cells, 1,872 of them hold
cells, and 1,581 spare cells besides (run R14, section Size). Packets enter on the
west edge and leave on the east edge on 512-bit AXI4-Stream buses,
one beat a cycle and in their arrival order.

For every packet we parse the first beat and read the protection entry of the
destination index that the upstream FIB puts in the input sideband. The entry
names a primary next hop and a backup set. While the primary is up in the
liveness vector, the packet leaves unchanged toward it. When the primary is
down, we read the backup set's repair list (up to three SIDs) from the active
epoch of the repair table, look up SID 1 in the adjacency table to find the
egress next hop, check that next hop's liveness again, and insert the SIDs
into the packet's segment routing header (SRH), or add a new SRH. The egress
next hop leaves in the output sideband on every beat of the packet.

Two side interfaces keep the tables current:

* a failure-event port from the detection engine writes the 512-bit liveness
  vector, one event a cycle
* a 16-bit daisy-chained register ring on its own 200 MHz clock reads and
  writes the tables, flips the repair epoch and reads the counters.

What each port does, the register ring's frames and the address map are
given in *Molokai-SRH ports and registers*.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - ``ingress``
     - registers ``s_axis`` in a 2-entry skid, so that ``s_axis_tready`` comes
       from a flop
   * - ``header_parser``
     - classifies the first beat and finds the insertion offset
       (combinational, stage 1)
   * - ``protection_table``
     - 8 x ``fakeram7_256x32``, bank = destination [10:8], row = [7:0]
   * - ``liveness_vector``
     - 512 flops, one write a cycle from the failure-event port, read ports
       for the primary check and the egress recheck
   * - ``repair_table``
     - 2 epochs x 3 ``fakeram_256x128`` and the epoch register
   * - ``adjacency_table``
     - 1 x ``fakeram_256x64``, keyed by byte 5 of SID 1
   * - ``lookup_pipeline``
     - sequences the three reads and the two liveness checks, carries the
       decision to stage 9
   * - ``beat_pipeline``
     - carries beats to stage 9 in lockstep with the lookups
   * - ``rewrite_control``
     - per packet insertion offset, growth, new field values and lane selects
   * - ``byte_realigner``
     - the 64-lane byte selector over the current beat, the previous beat and
       the inserted block
   * - ``egress_buffer``
     - the ``SKID_DEPTH`` output skid and the replicated advance enable
   * - ``table_access``
     - core side of the ring crossing, table accesses in free cycles, epoch
       flip, counter reads
   * - ``counters``
     - seven 32-bit counters
   * - ``ring_node``
     - ring side, frame pass-through and decode, one request outstanding

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_256x32``, ``sram_256x64``, ``sram_256x128``, ``clock_gate``,
``sync_cell`` and ``reset_sync``. The top holds the two reset synchronizers,
the reset tree registers and the ``core_in_reset`` flop, and wires the units.

Ports summary
=============

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 10 20

   * - interface
     - edge
     - ports
     - clock
     - delay budget
   * - packet in
     - west
     - ``s_axis_tdata[511:0]``, ``s_axis_tkeep[63:0]``, ``s_axis_tlast``,
       ``s_axis_tuser[31:0]``, ``s_axis_tvalid``, ``s_axis_tready``
     - clk
     - 400 ps
   * - packet out
     - east
     - ``m_axis_tdata[511:0]``, ``m_axis_tkeep[63:0]``, ``m_axis_tlast``,
       ``m_axis_tuser[31:0]``, ``m_axis_tvalid``, ``m_axis_tready``
     - clk
     - 450 ps
   * - failure events
     - north
     - ``fail_valid``, ``fail_index[8:0]``, ``fail_up``, ``fail_ready``
     - clk
     - 550 ps
   * - register ring
     - south
     - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data[15:0]``,
       ``ring_out_valid``, ``ring_out_first``, ``ring_out_data[15:0]``
     - ring_clk
     - 2.0 ns
   * - scan
     - south
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - both
     - 2.0 ns in shift
   * - clocks and resets
     - north centre, south
     - ``clk`` and ``rst_n`` at the north centre, ``ring_clk`` and
       ``ring_rst_n`` in the ring corner
     -
     -

The budget is the largest external delay at the interface's inputs and
outputs in the functional mode, with a minimum of zero. In scan shift every
port has 2.0 ns. The classifier
abuts the west edge and the egress traffic manager the east edge, while the
detection engine sits across the die, which is why the failure-event budget
is the largest of the core ports.

Pipeline
========

One advance enable moves every stage from 1 to 12 at once. Bubbles advance
like beats. The table counts cycles for the first beat of a packet accepted at
``s_axis`` in cycle 0 with nothing stalled. Later beats follow one a cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - 0
     - beat accepted at ``s_axis`` and registered in ``ingress``
   * - 1
     - parse the beat held at the head of ``ingress``, protection read issued
       with the destination index held there
   * - 2
     - protection entry taken from the macro, bank select
   * - 3
     - primary liveness read and primary or backup choice, in one cycle
   * - 4
     - repair read issued on the active epoch (the epoch is sampled here)
   * - 5
     - SIDs taken from the macros, epoch select, SID count
   * - 6
     - adjacency read issued with the key from SID 1
   * - 7
     - adjacency entry taken from the macro
   * - 8
     - egress liveness recheck, final decision
   * - 9
     - rewrite controls for the packet, counter pulses
   * - 10, 11
     - byte selection and merge with the previous beat
   * - 12
     - beat written to the skid
   * - 13
     - beat on ``m_axis``, from the skid's head entry beside the pins

The protection read uses the destination index from the ingress register, not
from the port, which already carries the next beat. The repair read is issued
only when the primary is down, the entry is valid and the packet class is
supported. The adjacency read is issued only when the list is not empty as
well.

SRAM reads and capture
----------------------

A macro's read data (``rd_out``) is valid only in the cycle after the read,
the data cycle, and must be treated as unknown in every other cycle. Since
release 1.3 the macro's clock stops while it is not enabled, so the project's
model keeps the last word there instead of driving unknowns, and the rule
below is checked by the project's gate check instead of by the data. We keep
packets and their entries together with the following rule, which holds for
the protection, repair and adjacency reads alike:

* a datapath read is issued only in a cycle in which its stage advances
* a registered read-issued bit marks the data cycle
* the next stage's register loads on advance, taking ``rd_out`` directly in
  the data cycle and otherwise a hold register that captured ``rd_out`` in
  the data cycle
* ring reads capture into a register of their own.

A stall in the data cycle therefore parks the entry in the hold register, and
a stall one cycle later leaves it in the packet's own stage register, so no
stall loses an entry or hands it to the next packet.

The project simulates every macro with its own model, in RTL and netlist runs
alike. It overwrites on a write, reads unknown on a clock edge with the macro
not enabled, and has the pins of the macro's abstract. The kit's model ORs each write into
the old word, which would leave a table unable to clear a bit or shorten a
list. Table contents and the epoch register are undefined at power-up and are
never cleared by a reset, so the control plane writes every entry and the
epoch before traffic uses them.

Packet outcomes
===============

Byte and lane numbering, the tkeep rules and the sideband bits are those of
*Molokai-SRH ports and registers*, section Packet streams. Multi-byte header
fields are in network order. In this section ``L`` is the packet length in
bytes, taken from ``tlast`` and ``tkeep``, and ``L1`` is the number of valid
bytes in the first beat (64 unless the first beat is also the last).

Parsing
-------

Only the first beat is parsed, in stage 1. The steps are applied in order, and
any step that fails makes the packet class UNSUPPORTED.

#. The ethertype is at bytes 12 and 13. If it is 0x8100 there is one 802.1Q
   tag, the inner ethertype is at bytes 16 and 17 and the IPv6 header starts
   at ``o = 18``. Otherwise ``o = 14``. An outer ethertype of 0x88A8, or an
   inner one of 0x8100 or 0x88A8, is unsupported.
#. The L3 ethertype must be 0x86DD and the high nibble of byte ``o`` must
   be 6.
#. The IPv6 fields are the payload length ``PL`` (bytes o+4 and o+5), the
   next header ``NH`` (byte o+6) and the destination ``DA`` (bytes o+24 to
   o+39). The IPv6 packet ends at ``E = o + 40 + PL`` as its header states.
#. If ``NH`` is 43, an SRH starts at ``s = o + 40`` with next header at s,
   Hdr Ext Len ``HEL`` at s+1, routing type ``RT`` at s+2, Segments Left
   ``SL`` at s+3, Last Entry ``LE`` at s+4, flags at s+5, tag at s+6 and s+7,
   and Segment List[i] at s+8+16i. It must have ``RT`` = 4, ``LE`` at most 6
   and ``HEL`` at least 2(LE+1). Then:

   * ``SL`` at most ``LE`` gives class SRH, with insertion offset
     ``I = s + 8 + 16(SL+1)``
   * ``SL = LE + 1`` gives class REDUCED (the active segment is only in the
     destination), with ``I = s + 8 + 16(LE+1)``, the end of the segment
     list
   * ``SL`` above ``LE + 1`` is unsupported.

#. If ``NH`` is an upper-layer header, the class is NEW and ``I = o + 40``.
   ``NH`` counts as upper-layer unless it is 0, 43, 44, 50, 51, 59, 60, 135,
   139, 140, 253 or 254. These extension headers, and no next header (59),
   make the packet unsupported, apart from 43 above. A new SRH therefore never
   lands ahead of a Hop-by-Hop or other extension header.
#. The last checks use first-beat fields only, never the timing of later
   beats. Each makes the packet unsupported:

   * the headers do not lie inside the first beat's valid bytes, which means
     ``L1 < o + 40`` without an SRH, or ``L1 < s + 5`` with one
   * the insertion point lies beyond the IPv6 packet (``I > E``)
   * there is no room to grow, which means ``PL > 65535 - 64``, or, for SRH
     and REDUCED, ``HEL > 255 - 8``.

The parse result is the class (UNSUPPORTED 0, SRH 1, REDUCED 2, NEW 3), the
tag flag, ``SL`` and ``LE`` (3 bits each) and ``I`` (8 bits). The largest
offset is 58 + 8 + 16 x 7 = 178, so an insertion lands in beat 0, 1 or 2.

Every SRH field that the rewrite reads ends with Last Entry at ``s + 4``, so
the check stops there. With a tag, ``s`` is 58 and Last Entry is byte 62 of the
first beat. The SRH's flags and tag may then lie in the second beat, which the
rewrite passes on unchanged.

Decision
--------

The protection entry ``P`` holds the primary next hop in [8:0], the
backup-set ID in [16:9] and a valid bit in [17]. The backup-set ID is the
repair list number. The liveness vector has one bit for each of the 512 next
hops, 1 meaning up. The decision takes the first rule that applies:

#. ``P.valid`` is 0. The outcome is UNSUPPORTED with next hop ``P[8:0]``.
#. The primary is up (read in stage 3). The outcome is PRIMARY with next hop
   ``P.primary``, and the packet is unchanged whatever its class.
#. The parse class is UNSUPPORTED. The outcome is UNSUPPORTED with next hop
   ``P.primary``.
#. The list is empty (``k`` = 0). The outcome is UNSUPPORTED with next hop
   ``P.primary``. In the metal database the packet is also marked for punt
   with reason 2 (section Second late change).
#. The adjacency entry ``A`` is invalid. The outcome is UNSUPPORTED with next
   hop ``P.primary``, marked with reason 2 in the metal database.
#. Otherwise the outcome is REPAIRED with next hop ``A[8:0]``, and the packet
   is rewritten. If the egress next hop is down at the recheck (stage 8), the
   packet still leaves on the repair path and is counted as egress-down. In
   the ECO database such a packet is PUNTED instead (section Late change).

The repair table holds SID i+1 of list j at address j of macro i (i = 0, 1,
2) of each epoch. The list length is ``k`` = 0 when SID 1 is zero, 1 when
SID 2 is zero, 2 when SID 3 is zero, and 3 otherwise. The adjacency key is
byte 5 of SID 1 on the wire (``SID1[87:80]``). The adjacency entry holds the
egress next hop in [8:0] and a valid bit in [9].

Rewrite
-------

Only REPAIRED packets, and in the ECO database PUNTED ones, are rewritten.
PRIMARY and UNSUPPORTED packets leave with every byte unchanged. ``S1`` to
``Sk`` are the SIDs of the list and ``DA`` is the original destination.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - class
     - inserted block ``N``, in wire order
     - growth ``G``
     - field changes
   * - SRH
     - ``Sk, ..., S1``
     - 16k
     - SL+k, LE+k, HEL+2k, PL+16k, destination = S1
   * - REDUCED
     - ``DA, Sk, ..., S1``
     - 16(k+1)
     - SL+k, LE+k+1, HEL+2(k+1), PL+G, destination = S1
   * - NEW
     - 8-byte SRH header ``NH, 2k, 4, k, k-1, 0, 0, 0``, then ``DA, Sk, ...,
       S2`` (only ``DA`` when k = 1)
     - 8+16k
     - IPv6 next header = 43, PL+G, destination = S1

In the SRH class the SIDs become Segment List[SL+1] to [SL+k] above the
active segment, and ``S1`` is active. In the REDUCED class the old
destination becomes Segment List[LE+1], so the original active segment is
still visited after the repair list. The NEW header is itself a reduced SRH
(Segments Left k, Last Entry k-1) whose list ends with the original
destination.

The output is built from the input ``P``, the input with the field changes
``P'`` and the block ``N``. For output byte ``q``:

* ``q < I`` gives ``P'[q]``
* ``I <= q < I + G`` gives ``N[q - I]``
* ``q >= I + G`` gives ``P[q - G]``.

The output is ``L + G`` bytes long. Every changed field lies before ``I``, in
the first beat. ``G`` is at most 64, so a packet grows by at most one beat,
and the rewrite writes that extra beat to the skid in the same cycle as its
neighbour.

The byte selector in stages 10 and 11 draws each output lane from the current
input beat, the whole previous input beat and the inserted block. ``DA`` is
part of the inserted block and does not come from the previous beat, because
in a long REDUCED list the insertion lies two beats after the destination
(with ``LE`` 4, ``SL`` 5 and no tag, ``I`` = 142 in beat 2).

Truncated packets
-----------------

A REPAIRED packet, and in the ECO database a PUNTED one, of class SRH or
REDUCED that ends before its insertion point (``L < I``) still gets its field
changes, but nothing is inserted and its length stays ``L``. It is counted as
truncated. ``L >= I`` inserts normally,
and ``L = I`` appends ``N`` at the end. A NEW packet cannot be truncated,
because ``I = o + 40`` lies inside its first beat. The outcome never depends
on ``tlast`` or on gaps between beats, so the first beat can leave before the
packet ends.

Unsupported packets
-------------------

An UNSUPPORTED packet leaves unchanged on the primary, or on ``P[8:0]`` when
the entry is invalid, and is counted. The causes are an invalid protection
entry, any failed parsing step (other L2 or L3 formats, two tags, an
extension header other than the SRH, ``RT`` other than 4, ``LE`` above 6,
``HEL`` too small, ``SL`` above ``LE + 1``, headers outside the first beat,
an insertion point beyond ``E``, no room to grow), an empty list and an
invalid adjacency entry. A packet whose primary is up is PRIMARY even if it
would be unsupported.

Flow control and the skid
=========================

The advance enable is a register, replicated (``ADVANCE_COPIES`` copies of
identical logic) so that no net drives thousands of clock-gate enables and
read-issue terms. ``egress_buffer`` computes it from the skid's occupancy
after this cycle's writes, not counting this cycle's read::

    advance_next = (occupancy + writes) <= SKID_DEPTH - 2

``m_axis_tready`` therefore never reaches the pipeline in the same cycle. The
skid has ``SKID_DEPTH`` entries, from 4 to 12, and the design is built at 4
(run R1). Its head entry is the ``m_axis`` output flop. It takes up to two
writes a cycle (the second only for the extra beat of a grown packet) and
gives one read a cycle when ``m_axis_tready`` is high.

``ingress`` holds a 2-entry skid whose head beat is the stage-1 beat. It
hands the head beat on when advance is high, unless ``insert_bubble`` is high,
in which case stage 1 gets an empty slot. ``s_axis_tready`` is a flop that is
high when the skid holds at most one beat after the cycle's transfers.

Why two entries of headroom
---------------------------

Advance reacts one cycle late, and in that cycle a grown packet can write two
beats. If advance is high in cycle t+1, the occupancy plus writes of cycle t
were at most ``SKID_DEPTH - 2``, and cycle t+1 adds at most two entries, so
the skid never overflows whatever ``m_axis_tready`` does. Less than two
entries could overflow, and more would only leave entries unused.

Why every depth from 4 to 12 keeps the output busy
--------------------------------------------------

Advance stops only when occupancy plus writes reached ``SKID_DEPTH - 1`` or
more, so the occupancy at the start of the stalled cycle is at least
``SKID_DEPTH - 2``. With ``m_axis_tready`` high, advance resumes as soon as
the occupancy is ``SKID_DEPTH - 2``, and the lowest occupancy before new
beats arrive is ``SKID_DEPTH - 3``. That is at least one entry from a depth of
4, so ``m_axis_tvalid`` stays high through every stall caused by growth. A
depth of 3 would idle the output for one cycle in every stall. The upper
bound of 12 is set by area. ``SKID_DEPTH`` was chosen within 4 to 12 after the
first synthesis to bring the placed cells nearest the first estimate of about
50,000, which gave the smallest depth (section Size).

Growing packets back to back
----------------------------

In a steady stream with ``m_axis_tready`` high, the skid holds one entry and
takes one write a cycle, so occupancy plus writes is 2. Each grown packet adds
one entry that the output never drains while the input runs at a beat a
cycle. The n-th grown packet raises occupancy plus writes to 2 + n, and
advance stops after the cycle in which that exceeds ``SKID_DEPTH - 2``. The
first stall therefore follows grown packet n = ``SKID_DEPTH - 3`` (the first
one at the built depth of 4). A stalled cycle reads an entry and writes none,
so from then on every grown packet costs one stalled cycle. N grown packets
in a row cost N - ``SKID_DEPTH`` + 4 stalled cycles once N reaches
``SKID_DEPTH - 3``, which is one for each grown packet at a depth of 4 and
N - 8 at a depth of 12. Each stalled cycle leaves a second beat in
``ingress``, and ``s_axis_tready`` is low in the following cycle. From an
empty skid the first grown packet is written without a read, so at a depth
of 4 two grown packets pass before the first stall, and that stall lasts two
cycles. These counts assume no other stall and no bubble.

When ``m_axis_tready`` is low, the skid fills until occupancy plus writes
exceed ``SKID_DEPTH - 2``, advance stops and the pipeline holds its beats. In
every case ``s_axis_tready`` falls in the cycle after a stalled cycle in which
``ingress`` accepted a beat.

Cycle budget
============

The limit from first beat in to first beat out, without contention, is 16
cycles. The pipeline needs 13:

* one cycle to register the beat in ``ingress``
* three reads that each need an issue cycle and a data cycle, with the
  protection read issued in the parse cycle (stages 1 to 7)
* the primary check and choice in one cycle (stage 3), and the egress
  recheck in one (stage 8)
* one cycle of rewrite controls, two of byte selection and merge, and one to
  write the skid (stages 9 to 12)
* the ``m_axis`` output flop (stage 13).

At most two transport registers may be added where the floorplan needs them,
for at most 15 cycles against the limit of 16. None is planned. Such a
register adds a stage to both the lookup and the beat pipeline. The figure is
measured as ``latency_cycles`` by ``test=workload``.

The three dependent reads are each given a whole data cycle. The macro's
clock-to-output time is 218 ps and its input setup and hold times are 50 ps,
all from the kit's typical view only. A data cycle then leaves about 750 ps
(1000 ps less 30 ps of uncertainty and 218 ps in the macro) for the wire, the
bank or epoch select and the capturing flop's setup. These SRAM figures are
estimates.

Throughput
==========

A 512-bit bus at 1.0 GHz carries 512 Gb/s. The port needs 400 Gb/s, which
takes 781 MHz on this bus, so the clock leaves 28% for the cycles that carry
no new input:

* a packet's last beat carries on average half a beat of idle lanes
* a repaired packet that crosses a beat boundary costs one output cycle
  (a four-beat packet under repair can take five)
* a bubble for a ring access costs one cycle, and only when a ring request
  has found no free table cycle for 32 cycles.

For the workload of ``test=workload`` (lengths uniform over 64 to 1518 bytes,
a quarter of the packets repaired, lists of 1, 2 and 3 SIDs equally, half with
an SRH), a packet takes 12.86 input beats on average and carries 791 bytes. A
repaired packet grows by 36 bytes on average and crosses a beat boundary with
a probability of 0.56, so growth adds 0.14 cycles a packet. With the input
and output always ready this gives an ingress rate of about 487 Gb/s, and
about 472 Gb/s if a bubble fell every 32 cycles. This is a first estimate from
the workload's distributions. The measured figure is ``ingress_gbps`` from
``test=workload``.

The headroom is sized for that mix, not for every stream. At the full line
rate of 400 Gb/s (with 20 bytes of preamble and gap a packet), packets of 65
to 129 bytes need more than one beat a cycle even without growth, and a
stream of short packets that all grow needs up to two. The block then holds
``s_axis_tready`` low and the classifier absorbs the excess.

Register ring and crossing
==========================

``ring_node`` runs on ``ring_clk``. It passes every ring word at a fixed
latency of two ``ring_clk`` cycles and changes only the frames addressed to
it by a hop count of zero, so the block needs no strap pins. It sends at most
one request at a time to ``table_access`` in the core by a four-phase
handshake:

* the ring side raises ``req`` with the opcode, address and data held
  stable, and the core captures them once, at the synchronized rising edge
  of ``req``
* the core raises ``ack`` with the reply held stable when the access is done,
  and lowers it when it sees ``req`` low
* ``req``, ``ack`` and ``core_in_reset`` each cross through a two-stage
  ``sync_cell`` in the receiving domain
* the payload and reply registers have no reset, so a reset on one side
  never changes data that the other side may still be sampling.

The core accepts only a rising edge of ``req`` seen after its own reset, so
after a core reset it must first see ``req`` low. The ring side raises
``req`` only while the synchronized ``ack`` is low, and after a ring reset it
waits for ``ack`` low before its first request.

The repair table is reached over the ring only in the shadow epoch, whose
macros the datapath never reads, so those accesses never wait. The protection
and adjacency tables serve both sides. A ring access to them takes a cycle in
which no datapath read of that table is issued, and when a request has waited
32 core cycles ``table_access`` raises ``insert_bubble`` for one cycle (again
every further 32 cycles). The bubble leaves the protection table free in the
same cycle and reaches the adjacency read stage five advancing cycles later. No
read is issued in a cycle in which advance is low, so such a cycle is free as
well.

The longest core access is therefore 44 core cycles from the rising edge of
``req``:

* up to 3 cycles in the ``req`` synchronizer
* up to 38 cycles waiting for a free cycle (32, then at most 5 until the
  bubble reaches stage 6, and the access cycle)
* 3 cycles to take the data, load the reply and raise ``ack``.

Seen from the ring, a request is raised at most three ``ring_clk`` cycles
after its last word arrives, and its acknowledge takes up to three
``ring_clk`` cycles to be seen, so a request ends about 16 ``ring_clk``
cycles after its last word. We give the ring a limit of 20 cycles, which
leaves four cycles of margin.

Resets and their lengths
========================

Each reset pin is asynchronous and active low. It is synchronized in its own
domain by ``reset_sync`` (two flops, synchronous assert and release) and
spread by a replicated register tree, one level of registers in the top with
one copy per unit or section. The tree is timed like data. Control flops reset
synchronously, because the kit's scan flops have no asynchronous reset, and
data registers do not reset. Both clocks run during either reset, and each
domain runs on while the other is in reset.

The core logic sees ``rst_n`` through three registers (two synchronizer flops
and the tree). Counting the first ``clk`` edge that samples the pin low as edge
1, the logic is reset at edge 4. The ready flops of ``s_axis`` and the
failure-event port take the synchronizer output, one register ahead of the
tree, so they are low in every cycle in which the logic behind them is in reset
and rise in the cycle in which it leaves reset. The ring side works the same
way on ``ring_clk``. The edge counts at the ports are given in *Molokai-SRH
ports and registers*, section Resets.

Core reset length
-----------------

Every control flop in the core clears in one cycle of reset, because flops
that move with the pipeline see the reset through their clock gate's enable
or sit on the free clock. The 13 stages clear in parallel and need no more.
The read-issued bits clear with them, so data left in hold registers is never
used.

The length is set by the crossing. If a request is outstanding when the core
is reset, only the ring side can end it (as FAILED, lowering ``req``), and it
does so when it sees ``core_in_reset``. If it never saw it, the core would
wait for ``req`` low and the ring side for ``ack`` high, for ever.
``core_in_reset`` is high for as long as ``rst_n`` is low, within one ``clk``
cycle. The ring-side synchronizer samples it every 5 ns, so it is sure to be
sampled cleanly at least once only if it lasts two ``ring_clk`` periods, which
gives 11 ns with the rounding. We set the minimum at four ``ring_clk``
periods, 20 ns (20 ``clk`` cycles), so that at least three ring edges sample
it and the ring side sees it in two successive cycles even if one sample
resolves late. The ring side may lower ``req`` after the core has left reset.
The rule that the core must first see ``req`` low covers that, so the
handshake adds nothing to the length.

Ring reset length
-----------------

The ring node's pass-through registers and its request state clear in one
cycle. While the ring side is in reset ``req`` is low, and a request the core
has already captured may still be performed once. That abandoned request must
not answer the first request after the reset. The first request cannot be
raised before a whole frame of 10 words has arrived after the reset, one word
a ``ring_clk`` cycle. With a ring reset of at least four ``ring_clk`` cycles
(at least three of them seen by the node after ``req`` falls), the first new
``req`` rises no earlier than 15 ns + 50 ns = 65 ns after the old one fell.
The abandoned request rose before that fall, its access ends within 44 ns and
its acknowledge is visible to the ring side within a further 15 ns, 59 ns in
all. Any acknowledge of the abandoned request has therefore come and gone, or
is still seen high and waited out, before the first new ``req``, with 6 ns to
spare. The reset also holds ``req`` low for at least 15 core cycles, so the
core sees it fall and takes the next rising edge as a new request. We set the
minimum at four ``ring_clk`` cycles, 20 ns.

Clocking and scan
=================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - clock
     - period
     - notes
   * - ``clk``
     - 1.000 ns
     - core, setup uncertainty 30 ps, hold 8 ps
   * - ``ring_clk``
     - 5.000 ns
     - ring, asynchronous to ``clk``, setup uncertainty 150 ps, hold 8 ps
   * - both in ``shift``
     - 10 ns
     - scan shift at 100 MHz with ``scan_en`` = 1

The timing corners are SS at 0.63 V and 100 C with OCV for setup and hold,
and FF for hold.

The constraints declare no clock groups. In both modes every path from the
registers of either clock to the other clock has a maximum delay of one
functional core period, 1 ns (833 ps in the 1.2 GHz grade), with the clock
latencies ignored, and only its hold check is removed. The reset pins take
the same bound and no hold check. The bounded paths end at three groups of
registers in the receiving domain:

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - registers
     - unit
     - loaded when
   * - first stages of the ``req``, ``ack`` and ``core_in_reset``
       synchronizers
     - ``table_access`` (``req``), ``ring_node`` (the other two)
     - every cycle
   * - payload: opcode, address and data
     - ``table_access``
     - the synchronized ``req`` is first seen high
   * - reply data and result status
     - ``ring_node``
     - the synchronized ``ack`` is seen high

The payload and the reply are loaded no later than ``req`` or ``ack`` rises
and held until the other side has answered, so the bound only keeps their
wires short against the two synchronizer cycles that pass before they are
sampled.

The ``clk`` tree has an insertion delay of at most 350 ps and a skew of at
most 80 ps at the slow corner. Both neighbours build their trees to the same
insertion, so the port registers on either side of the west and east edges
line up. Each SRAM macro is clocked through a clock gate of its own (see
SRAM clock gating below), which takes the place of the macro's own clock
buffer of release 1.1. The gate is fixed among the registers nearest the
macro before the tree is built, and it drives the macro's wire. After the
registers are balanced it is hung on a tap of the nearest leaf branches and
sized so that the macro pin keeps its release 1.2 arrival at SS, its clock
budget. The read paths have ample slack either way, and an earlier macro clock spares
hold cells at the SRAM inputs. ``clk`` enters at the north centre.
``ring_clk`` drives only the flops of the ring corner, so its tree is small.

Input and output budgets count from the mean clock arrival, so a minimum
external delay of zero costs local skew, the flop's hold time and the early
and late derates on the whole insertion, since a port path gets no
reconvergence credit. The registers fed from the input ports sit within a
few picoseconds of the mean and still take 1,337 hold cells (run R10).

Hold is repaired to a margin over the 8 ps uncertainty that covers what the
repair's estimate of the wires misses against the routed extraction: 7 ps at
register inputs and 13 ps at SRAM inputs, whose long write-data nets route
faster than estimated. Both come from the losses that release 1.0's endpoints
near the margin showed, each with 2 ps of reserve (run R10). Only ends below
the margin are padded, and a last repair after detailed routing pads the few
ends that routing took below 1 ps.

Clock gates (``clock_gate``, an ICG cell with its latch open while the clock
is low) sit on each skid entry, each pipeline section and each capture
register group. Their enable is a copy of advance, or advance ORed with the
reset for groups that hold control flops, because a flop that resets must see
the reset while advance is low. Every gate's test enable is ``scan_en``.

The block has full scan in 16 chains. Every flop is swapped to a scan flop
after the floorplan, and the chains are stitched by location after the first
global placement. Once the clock tree is built they are laid again along it,
so that the flops of one leaf buffer follow each other and a chain moves on to
the nearest leaf under the same parent. A scan path then shares its clock up
to the leaf, and the derates on the clock paths no longer cost it hold. Chains
never mix clocks. The ``ring_clk`` flops form chain 15 (209 flops) and the
``clk`` flops chains 0 to 14, of 1,088 or 1,089 flops. No chain ends on a
synchronizer's first stage. The scan outputs are tied low in the RTL until the
chains are stitched.

Flops and the tree use LVT cells, SLVT cells are at most 28% of all cells, and
RVT is free. Signals route on M1 to M7.

Floorplan
=========

Size
----

Before synthesis we estimated about 50,000 placed cells, from about 19,000
scan flops and 31,000 other cells. Synthesis gave fewer of both, but
placement, the clock tree and the repairs then added 7,327 cells, far more
than the estimate allowed for. With the skid at its smallest depth there
is no logic left to cut, so we plan the block at about 53,400 placed cells,
with the spares counted apart. The release 1.3 layout (run R14) has:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - step
     - cells
     - total
   * - synthesis, 16,530 flops and 29,500 other cells
     - 46,030
     - 46,030
   * - port buffers and repair in placement
     - 3,905
     - 49,935
   * - clock tree (598 buffers) and its hold repair
     - 3,008
     - 52,943
   * - repair at global route
     - 334
     - 53,277
   * - finish
     - 80
     - 53,357

Of the 53,357 cells, 1,872 are hold cells: 852 at register inputs, 845 at
port registers, 149 at SRAM inputs and 26 on scan inputs. The late change
adds 39 cells and removes 2, and the second late change uses 58 spares and
adds none.

Outline
-------

The core follows from 54% starting utilization (cells plus macros) at an
aspect of 1.25:1, wide to tall. The pipeline implies about 19,000 scan flops
(7,000 um2) and about 31,000 other cells. With hold padding we start from
about 10,000 um2 of cells. The 15 macros
take 11,938 um2:

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 34

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram7_256x32``
     - 8
     - 8.36 x 42
     - 2,809
   * - ``fakeram_256x64``
     - 1
     - 16.72 x 42
     - 702
   * - ``fakeram_256x128``
     - 6
     - 16.72 x 84
     - 8,427

So the core would be (10,000 + 11,938) / 0.54 = 40,626 um2, about 225.45 um
wide by 180.36 um tall at 1.25:1. The first synthesis gave 7,451.6 um2 of
cells (run R2), which made the core (7,451.6 + 11,938.1) / 0.54 = 35,907 um2.
Held to 1.25:1 on the die with a 1.08 um margin and rounded to whole sites and
rows, the frozen outline is a die of 214.326 x 171.450 um and a core of
212.166 x 169.290 um (3,929 sites by 627 rows). The slot widths below are
those of the first cut; the floorplan script derives the final ones from the
macros' pins, and the frozen channels are 4.8 um (protection) and 7.9 um
(repair).

South macro strip
-----------------

Every macro has its pins on M4 along one long edge (the west edge in R0), so
macros are placed in R0 or MY only. A facing pair puts the MY macro on the
left and the R0 macro on the right, so both pin edges face one channel, where
the capture flops, the selects and the SRAM input hold buffers sit. The strip
is the macros' 84 um plus a 2 um halo toward the band, rounded up to 319 rows
(86.13 um). From west to east:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - slot
     - contents
     - width (um)
   * - ring corner
     - ring and scan pins, ``ring_node``, ``table_access``, the ring reset
       synchronizer
     - 20.0
   * - halo
     -
     - 2.0
   * - protection block
     - two rows of two facing pairs of 256x32 macros (banks 0 to 3 in the
       lower row, 4 to 7 in the upper), 5 um channels, bank selects
     - 43.4
   * - halo
     -
     - 2.0
   * - adjacency slot
     - the 256x64 macro on the lower row, MY with its pins facing a 10 um
       channel on its east side that holds its capture register and the
       recheck result register. That channel, over the strip's full height,
       is the late change's free area.
     - 26.7
   * - halo
     -
     - 2.0
   * - repair block
     - three facing pairs of 256x128 macros, SID 1 westmost, epoch 0 mirrored
       on the left of each channel and epoch 1 unmirrored on the right, 6 um
       channels holding the epoch select and hold registers
     - 118.3
   * - east margin
     - cells of the egress column
     - 11.0

The slots add up to 225.45 um. The channel and corner widths are a first cut,
rechecked with the outline after the first synthesis. SID 1's pair sits next to
the adjacency slot because the adjacency key comes from SID 1. The pairs of the
repair block and of the protection rows stand back to back on their edges
without pins. The SRAM inputs need hold delay at the fast corner (50 ps in a
single typical view), so the channels leave room for a few buffers on every
input. The routed block needs 442 of them on 814 of the 1,238 SRAM inputs
(run R7).

Packet band
-----------

The band fills the core above the strip, 83.01 um from the strip top at
y = 87.36 um to the core top at 170.37 um. The strip top is that of the upper
protection row, whose 42 um macros start at 45.36 um, the first placement row
above the lower row that lies on the M4 pitch. The band holds:

* the ingress column, the parser and the start of the beat pipeline in the
  west, behind the west pins
* the liveness vector on the band's south edge, above the protection block and
  the adjacency slot, so the primary check and the recheck are short hops
  from the protection channels and the adjacency channel
* the rewrite (``rewrite_control`` and ``byte_realigner``) above the repair
  block, where the 64-lane byte selector was expected to be the most
  congested region. The global route puts its worst congestion over the
  repair macros instead, from their read data (run R7)
* the skid and the egress column in the east, behind the east pins.

Failure events are registered at the north edge and reach the vector through
one transport register, which is why an event is written two cycles after it
is accepted.

Pins
----

The packet ports put 611 pins on each side edge. West and east pins are
placed in the same bit order and at the same heights, so each bit runs
straight across the block. The frozen core is 169.29 um tall (627 rows), and
we keep the packet pins in front of the band:

* every west and east pin is on M4, on the M4 tracks (0.048 um pitch) between
  the strip top plus 1 um and the core top less 1 um, y = 88.36 to 169.37 um
* those 81.01 um hold 1,687 tracks, and the floorplan script spreads a side's
  pins on whole tracks, at most four apart, centred in the stretch
* the 611 pins therefore take every second track, one pin every 0.096 um
  from y = 99.612 to 158.172 um (58.56 um).

The failure-event pins sit on the north edge above the liveness vector, with
``clk`` and ``rst_n`` at the north centre. Every south pin (the ring pins,
``ring_clk``, ``ring_rst_n``, ``scan_en`` and all the scan inputs and
outputs) is placed in the ring corner west of the protection macros. The 71
south pins take every third M5 track, 0.144 um apart, from x = 2.556 to
12.636 um, centred between x = 1.58 um (the core edge plus 0.5 um) and
13.54 um (the protection block less 0.5 um). North pins are on M5 as well.
Once the chains follow the clock tree, a chain's ends can lie far from the
corner, and repair buffers those wires.

Power
=====

The rails are on M1 and M2. The M9 straps run in VDD and VSS pairs across the
whole core, macros included, and are the block's supply pins. The M8 straps
run along the cell rows and stop at the macros, where via stacks from M9 reach
the macros' M4 supply pins directly; an M8 layer over the macros cost routing
room in the macro channels and was left out. Signals use M2 to M7, and M1
holds the cell pins and the rails.

The static drop is limited to 2% of 0.63 V, 12.6 mV on each rail. The block is
flat, so the whole budget is this level's own. The macro powers are
estimates:

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - macro
     - count
     - power each
     - total
     - current at 0.63 V
   * - ``fakeram_256x128``
     - 6
     - 3 mW
     - 18.0 mW
     - 28.6 mA
   * - ``fakeram_256x64``
     - 1
     - 2 mW
     - 2.0 mW
     - 3.2 mA
   * - ``fakeram7_256x32``
     - 8
     - 1.2 mW
     - 9.6 mW
     - 15.2 mA
   * - all macros
     - 15
     -
     - 29.6 mW
     - 47.0 mA

The repair block draws the most current, 28.6 mA, and the 256x32 macros the
most per area (5.4 uA/um2 against 3.4 uA/um2 for the 256x128 macros). We share
each rail's 12.6 mV equally between the mesh with its via stacks and the M1 and
M2 rails. The rails' 6.3 mV sets the largest spacing of the via stacks over the
densest cells, and the mesh's 6.3 mV sets the strap width and pitch. On
the workload's activity the block draws 57.7 mW at the slow corner (SS),
31.8 mW of it in the macros by their Liberty power and the figures
above, and the static drop at the slow corner is 0.59% on the worse rail
(run R14). Before the SRAM clock gates it drew 97.9 mW (run R13).

SRAM clock gating
-----------------

The RTL was frozen at 8f63ab9 and has changed once since, for the SRAM clock
gates, with the power report as the reason. The release 1.3 commit of the
gated wrappers (4778503) is the frozen base from which the late changes are
made again and their frozen tables are compared.

Release 1.2 draws 97.9 mW on the workload at SS (run R13). The sign-off power
report splits it as follows, with leakage (2.4 mW in all) inside each class:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - class
     - power
     - of which
   * - macros
     - 71.9 mW
     - 40.35 mW clock pins, 1.93 mW leakage, 0.01 mW pin switching,
       29.6 mW fixed estimates
   * - sequential
     - 16.8 mW
     -
   * - clock network
     - 5.6 mW
     -
   * - combinational
     - 3.6 mW
     -

The kit's SRAM Liberty charges 1.345 pJ on each rise and each fall of a
macro's clock, 2.69 mW a macro at 1 GHz, whether or not ``ce_in`` is high, so
the 15 macros' clock pins draw 40.35 mW. The macros are enabled in few cycles
on the workload. Counted from the sign-off activity of run R13, as the share of
cycles with ``ce_in`` high:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - macros
     - enable duty
     - clock-pin power when gated
   * - protection banks 0 to 7
     - 0.44 to 0.74% each
     - 0.13 mW
   * - adjacency
     - 1.22%
     - 0.03 mW
   * - repair, active epoch (1)
     - 1.14 to 1.15% each
     - 0.09 mW
   * - repair, shadow epoch (0)
     - 0.02 to 0.07% each
     - 0.003 mW
   * - all 15
     -
     - 0.26 mW

The project's gate check counts about the same duties on the RTL's workload
run: 0.41 to 0.73% for the protection banks, 1.20% for the adjacency macro,
1.11 to 1.12% for the active epoch and 0.04 to 0.05% for the shadow epoch. Gating each macro's clock with its chip enable therefore
leaves 0.26 mW of the 40.35 mW, for about 57.8 mW in all, before the gates'
own power, which is a few microwatts each, and less the macro clock buffers
that the gates replace. The goal is 62 mW, the estimate plus the gates, the
enables and 5%. Sign-off measured 57.7 mW, with 0.26 mW left in the macros'
clock pins (run R14).

Each SRAM wrapper clocks its macro through ``clock_gate`` with the macro's
``ce`` as the enable and ``scan_en`` as the test enable, so in scan shift
every macro is clocked. The macro keeps its ``ce_in`` pin. With the gate
closed its outputs hold the last word read, where the project's model of
release 1.2 gave unknowns, and no register may depend on that: every capture
register loads macro data only in the cycle after a read of that macro, as
section Pipeline requires. The enable cone is flop-fed and short (the stage
valid and advance enable, the ring issue, the address mux and bank decode).
Its setup is to the gate's own clock pin, which is early, and no stage is
added.

The power figures are estimates of the kit's macro model, which charges a
clock edge with the macro disabled. A compiled SRAM that gates its clock
inside on chip enable would save most of this by itself. The gates still stop
the toggling of each macro's clock wire.

Spare cells
===========

The frozen layout carries islands of spare cells, so that a later change can
be made in the metal layers alone. The islands are placed after global
placement and before the clock tree, fixed, and the legal placement moves the
logic off them (flow/spares.tcl).

Mix
---

Every island holds the same 17 cells, at the smallest size that repair may
use:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - master
     - count
     - use
   * - ``SDFHx1_ASAP7_75t_L``, the design's own scan flop
     - 3
     - a register bit, clocked from the stage's gated clock net and spliced
       into its chain
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - polarity, and the scan inverter that a spliced flop needs, since every
       scan flop inverts
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - fanout, long wires, and hold where no delay cell is left
   * - ``HB1xp67_ASAP7_75t_L``
     - 1
     - hold padding
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any function, with the inverters
   * - ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - 1 each
     - selects and and-or terms; the kit has no two-input multiplexer, and an
       ``AO22`` with an inverter on the select serves as one
   * - ``XNOR2x1``
     - 1
     - compares and parity
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ties every input of the island's other cells low

The flops are the design's LVT scan flop, and the logic cells are LVT too, so
a spare is as fast as the frozen cells around it. A spare flop has D, SI, SE
and CLK tied low, so it is on no chain and no clock net. Its outputs are open.
The cells are 8.80 um wide in all, 2.38 um2 an island. Two stacked rows take
them in 4.43 um, three in 2.97 um and four in 2.27 um.

Pitch
-----

A change needs its spares near the logic that it extends. We bound the
distance from any standard-cell site to an island at 20 um (Manhattan), about
the span of a local net. On a square grid of pitch p the farthest site of
an open area lies p/2 from the nearest grid point in each direction, so p
less the island's own size, and a 16.2 um pitch (60 rows) keeps open areas
near 14 um, with room for islands pushed off their points by taps.

The grid is centred on the core, 13 columns by 10 lines. An island goes to
each point whose square is at least half rows, at the two free rows nearest
the point. That leaves the macro strip's channels, which are 4.3 to 9 um
wide, and the rows at its edges. A sweep from the bottom-left then finds the
first site more than 20 um from every island, and the unused grid point whose
island would reach it and lies farthest ahead takes one, in three or four
rows where two do not fit. It repeats until every site is in reach, and the
script stops if a site cannot be reached or a master is missing.

Area
----

The frozen layout has 93 islands: 65 on open rows and 28 in the strip, 87 in
two rows and 6 in three. That is 1,581 spare cells and 221.0 um2, with the
farthest site 18.9 um from an island (run R12). Against the design's own
cells it is 2.37% of the cell area (9,336 um2) and 2.93% of the count (53,936
placed cells), which misses the budget of 2% of placed cells (2.38% and
2.96% of the 53,357 cells of the gated base, run R14):

* one island on every grid point that has two free rows within half a pitch
  gave 113 islands, 268.5 um2 (2.88%)
* open rows first and the strip only where the reach needs it gives 93, the
  layout that we use
* a pitch of 18.9 um gives 78 islands and 185.4 um2, 1.99% of the area but
  2.47% of the count, at a pitch well beyond the 16 um that the layout asks
  for, with the open areas' farthest sites near 17 um.

The channels take 28 islands whatever the pitch, because an island reaches
only about 40 um of a channel 85 um long. The miss stands in signoff/pending.
Spares are counted apart in every figure: placed cells, hold cells, the
threshold share and utilization. Routed utilization is 59.85% with the spares
and 59.23% without them (R12), 59.75% and 59.13% on the gated base (R14).

Ring bubble fix
===============

The bubble register of ``table_access`` is loaded, at the 32nd cycle of a
wait, from ``ring_wait`` of the protection or the adjacency table. A table
raises ``ring_wait`` while its ring request is held, none of the access's own
cycles (issue, data, done) is in flight, and a datapath read takes the cycle.
An access that is issued in that cycle or before it therefore raises no
bubble, and one that has found no free cycle raises it as section Register
ring and crossing gives.

Every database carries the fix. It lands as an ECO on the routed frozen
database, with the flow of section ECO flow, and the mended database is the
frozen block that is signed off and handed over. The punt change is made on
the mended database, the metal change on the punt database, and the 1.2 GHz
grade gets the same ECO on its own routed layout. The frozen RTL stays as it
is, and the fix is a patch that make applies to a copy of the sources, ahead
of the late changes' patches.

The fix changes one register's input. Its cone is cut wherever a logic net
of the routed database already carries the same function, so the ECO reads
the tables' existing read and issue logic instead of copying it, down to two
cells. With at most one hold cell on the register's input, the ECO adds at
most three cells and routes at most 15 nets again (the frozen block's
configuration gives the count), and every other cell keeps its place.

Late change
===========

When the relooked-up egress next hop is also down, the late change marks the
packet for punt instead of forwarding it on the repair path. It lands as an
ECO on the mended routed database (section Ring bubble fix). The frozen RTL,
testbench, reference model and scripts stay as they are, so make still
rebuilds the frozen database, and the change is a set of patches that make
applies to a copy of the sources.

Punt decision
-------------

The PUNTED outcome, the sideband, the counters and the timing of liveness
events around the recheck are given once, in *Molokai-SRH ports and
registers*, sections Punt in the ECO database, Counters and Failure events.

The decision needs no new logic. The frozen recheck register is loaded with
``repaired & ~egress_up``, which is rule 6 of section Decision with the egress
next hop down, so a PRIMARY or UNSUPPORTED packet never sets it.

Structure
---------

The punt flag is the frozen recheck register, ``s9_egress_down`` in
``lookup_pipeline``, which sits in the channel beside the adjacency macro. In
the frozen design it drives only the pulse of counter 4. The change carries it
with the packet's next hop through ``rewrite_control``, ``byte_realigner``
and every skid entry to ``m_axis_tuser``:

.. list-table::
   :header-rows: 1
   :widths: 20 18 44 18

   * - unit
     - loaded at the end of stage
     - register
     - bits added
   * - ``lookup_pipeline``
     - 8
     - ``s9_egress_down``, the frozen recheck register
     - 0
   * - ``rewrite_control``
     - 9, on the packet's first beat
     - ``packet_punt``, beside ``packet_next_hop`` and held for the packet
     - 1
   * - ``byte_realigner``
     - 10
     - ``middle_punt``, beside ``middle_next_hop``
     - 1
   * - ``byte_realigner``
     - 11
     - ``out_punt``, beside ``out_next_hop``
     - 1
   * - ``egress_buffer``
     - 12
     - one bit above the next hop in each of the ``SKID_DEPTH - 1`` ring
       entries and in the head entry, for the extra beat of a grown packet
       as well
     - ``SKID_DEPTH``

This adds 3 + ``SKID_DEPTH`` flops, 7 at the built depth of 4. The head
entry's punt bit drives both ``m_axis_tuser[9]`` and ``m_axis_tuser[10]``,
and [12:11] and [31:13] stay tied low. The reference model and its
self-check get the same change as a patch.

ECO flow
--------

The ECO is a script on the routed database that it starts from. Outline,
pins, macro placements and the power grid stay, and every cell of that
database keeps its place and size. The script works in this order:

* the patched RTL is synthesized with the frozen settings
* the fill cells are taken out, and the changed registers and their fan-in
  cones are copied from the patched netlist into the routed database, each
  new register as its scan twin (``SDFHx1``)
* each new register starts on the frozen register whose clock net it shares,
  each other new cell at the centre of the placed cells that it shares nets
  with, and the new cells are legalized with every frozen cell locked
* each new flop hangs on the existing clock net of a frozen register of the
  same clock gate, so the change adds no clock gate and no tree buffer
* each new scan flop takes its scan enable from the nearest frozen scan flop
  on the same clock net and is spliced into that flop's chain just ahead of
  it, with an inverter of its own on the scan path, because every scan flop
  inverts and the frozen chain ends were set for each chain's polarity
* setup and hold are repaired only on nets that reach a new cell, hold in
  both the functional and the shift mode, and the cells that repair adds are
  legalized like the new ones
* the router reconnects only the nets whose pins changed, the other nets keep
  their routes, and the fill cells go back.

Chains keep their clocks, and each grows by the new flops spliced into it.
The ECO has its own sign-off configuration with the frozen limits, and its
scan shift check runs on the ECO layout as it does on the frozen one. The
ECO's record counts the instances added and changed.

Where the new cells are placed
------------------------------

The new registers land on the leaves of the clock nets that they share with
frozen registers, and the other new cells between their neighbours (ECO run
record, placement; the ECO of release 1.1 places them within about 2 um of
these positions):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - new cells
     - near (um)
     - beside
   * - ``packet_punt``, the per-packet register of ``rewrite_control``
     - (140, 135)
     - the rewrite control's packet registers, above the repair block
   * - ``middle_punt`` and ``out_punt``
     - (143 to 146, 155)
     - the realigner's middle and output registers
   * - the three ring entry bits and the head bit of the skid
     - (142 to 154, 102 to 108)
     - the skid's entries
   * - the new bit's copy of the skid's read select
     - (149, 111 to 123) and (184 to 198, 145 to 156)
     - the skid's entries and its occupancy registers in the east
   * - the two port buffers and the reason bit's buffer
     - (194 to 212, 139 to 156)
     - the east pins

A first ECO run placed every new cell at the centre of its data neighbours.
It put ``packet_punt`` and ``middle_punt`` beside the recheck register at the
adjacency macro's top edge, about 65 um from the leaf buffers of their clock
nets. Starting each register on its clock sibling keeps the tree as built, and
the flag travels with the next hop that it belongs to.

Free area beside the adjacency macro
------------------------------------

The floorplan keeps the area between the adjacency macro and the repair block
for the change. It is at least 8.64 um wide over the strip's full height, and
the floorplan stops if less is left. The floorplan holds the area at half
density with a partial placement blockage, during global placement only.
Placement removes the blockage after global placement, because the legal
placement checks count the fixed tap cells under it as faults, so the later
steps may use the area. Spare islands stand in it as in the strip's other
channels (section Spare cells).

The ECO leaves the free area as it is, because nothing of the change needed
it. The punt decision is the frozen recheck register, already in place beside
the macro, and the change only carries its value with the packet through
stages that are placed above the repair block and in the east. The area spans
x 74.2 to 88.7 um up to the strip top at 87.4 um. The nearest new cell, the
inverter between the recheck register and ``packet_punt``, sits at about
(98, 99) um in release 1.1 (87, 99 in E1), just above and east of it.

Second late change
==================

The second change marks the packets of decision rules 4 and 5 for punt with
reason 2, no repair path. It is made in metal alone, from the spare cells, on
the routed ECO database, and it is a second set of patches applied after the
punt's. The marked packets stay UNSUPPORTED otherwise. What the ports show is
given once, in *Molokai-SRH ports and registers*, section Punt in the metal
database.

Pipeline
--------

Rule 4 is known at stage 6, where the list length comes from SID 1, and rule
5 at stage 8, where the adjacency entry is captured. Neither survives its
stage in the frozen pipeline: at stage 9 a rule-4 packet has the record of a
rule-1 or rule-3 packet (UNSUPPORTED, no relookup, next hop ``P[8:0]``, list
length 0). The list's zero test is 128 bits wide and exists only inside the
relookup term, and a copy of it would take 127 two-input spare gates. The change
carries the frozen stage-3 bit ``s6_repair`` instead, which is ``P.valid`` and
a primary read down and a supported class, through stages 7 and 8. At stage 8
a packet with that bit and no repair (``s8_repair & ~repaired``) is exactly a
rule-4 or rule-5 packet. The new bit then follows the punt bit to the head:

.. list-table::
   :header-rows: 1
   :widths: 20 18 44 18

   * - unit
     - loaded at the end of stage
     - register
     - bits added
   * - ``lookup_pipeline``
     - 6 and 7
     - ``s7_repair`` and ``s8_repair``, the frozen ``s6_repair`` carried on
     - 2
   * - ``lookup_pipeline``
     - 8
     - ``s9_no_repair``, beside ``s9_egress_down``
     - 1
   * - ``rewrite_control``
     - 9, on the packet's first beat
     - ``packet_no_repair``, beside ``packet_punt``
     - 1
   * - ``byte_realigner``
     - 10 and 11
     - ``middle_no_repair`` and ``out_no_repair``
     - 2
   * - ``egress_buffer``
     - 12
     - one bit above the punt bit in each ring entry and the head entry
     - ``SKID_DEPTH``

That is 6 + ``SKID_DEPTH`` flops, 10 at the built depth. The head entry's two
bits give ``m_axis_tuser[9]`` (either), [10] (reason 1) and [11] (reason 2),
and [12] stays low.

Mapping onto the spares
-----------------------

The twice-patched RTL is synthesized with the frozen script onto the spares'
logic masters alone (inverter, buffer, NAND2, NOR2, AOI22, OAI22, AO22,
XNOR2) and the plain twin of the spare flop, and once more as usual for
sign-off and the equivalence check. The changed registers and ports are found
against the punt database's own netlist by simulating both on the same random
words, as for the punt change, and each is copied with its fan-in cone back
to the registers, ports and macros. The change comes to 10 registers and 36
gates (11 inverters, 8 buffers, 7 NAND2, 8 NOR2 and 2 OAI22), and the ten
spliced flops take a spare inverter each on their scan paths (run R12).

A first trial ended each cone instead at the first net of the punt database
with the same random words, to reuse the layout's logic. It took the relookup
term for the stage-6 repair bit, since the two differ only when all 128 bits
of SID 1 are zero, which random words never give, and the gate-level runs of
the testbench caught it. Random words can only find differences, so the cones
are copied whole.

The metal stage (flow/metal_eco.tcl) claims the spares in this order:

* each new register takes the free spare flop nearest the leaf buffer of the
  gated clock net that it shares with its stage, and joins that net, so it
  sees about the clock of the registers beside it; the head bit that drives
  ``m_axis_tuser[11]`` is the spare flop nearest the head's leaf buffer
* each other cell takes the free spare of its master nearest the centre of
  the placed pins that it joins
* each spare flop takes the scan enable of the nearest scan flop on its clock
  net and goes into that flop's chain just ahead of it, through the free
  spare inverter nearest the two
* an output port keeps its port buffer, whose input takes the new logic, so
  ``m_axis_tuser[11]`` reads the reason-2 bit through the buffer that tied it
  low and ``m_axis_tuser[9]`` the NAND of the two head bits; a cell that read
  the port's own net (the buffers to ``m_axis_tuser[10]``) moves to the
  buffer's old input first
* only the nets whose pins changed are routed again; no cell is added,
  removed, moved or resized, and the fill stays.

A second stage (flow/metal_hold.tcl) times the routed extraction at the fast
corner alone, in both modes, and pads each end of the patch under the routed
hold margin with the nearest free spare delay cell, or a spare buffer when
none is left. The ends are the pins of used spares, the pins on nets that
the patch routed again and the registers on the clock nets that gained a
flop. It adds no cell either.

Where the spares are
--------------------

The used spares lie on the stages that they extend, on 19 of the 93 islands
(run R12):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - cells
     - near (um)
     - islands
   * - ``s7_repair``, ``s8_repair``, ``s9_no_repair`` and their gates
     - (72 to 107, 77 to 110)
     - 04_04, 04_05, 05_05, 05_06, 06_04, 06_05, beside the lookup's stage
       registers
   * - ``packet_no_repair``, ``middle_no_repair``, ``out_no_repair``
     - (105 to 125, 93 to 110)
     - 06_05, 06_06, 07_05, 07_06
   * - the three ring entry bits, the head bit and the entry select
     - (137 to 158, 110 to 126)
     - 08_06, 08_07, 09_06, 09_07, the last one used up
   * - the copy of the skid's write and read slot terms, the punt flag's NAND
     - (170 to 206, 110 to 158)
     - 10_06, 10_07, 11_07, 11_08, 11_09, 12_09, beside the skid's occupancy
       registers and the east pins

1.2 GHz speed grade
===================

Release 1.5 adds a faster grade of the released function: ``molokai_fast``,
the frozen base with the punt and the no-repair changes, synthesized and laid
out afresh at 833 ps (1.2 GHz) in the frozen block's die and pin slot, so
that the DPU floorplan takes either block. The three 1.0 GHz databases stay as
released. The grade's sources are a copy of the project with the late
changes' patches and the grade's own applied (``fast/``), and it is built in
``build/fast/`` and signed off with ``signoff/molokai_fast.toml``. Its runs
are R17 to R19.

Function
--------

At every port the grade behaves cycle for cycle as the metal configuration,
whose RTL it is, and its latency stays 13 cycles. No RTL timing fix was made:
the plan allowed one only where a placed or routed path report at 833 ps
showed the need, and none did. The ``m_axis_tready`` paths, which miss by
34.4 ps when the released 1.0 GHz layout is timed at 833 ps, meet with
+42.6 ps once synthesis and placement work at 833 ps (run R19); the late
select planned for them was not needed. The liveness read and primary/backup
choice stay in one cycle (+93.3 ps).

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - clock
     - period
     - notes
   * - ``clk``
     - 0.833 ns
     - core, setup uncertainty 30 ps, hold 8 ps
   * - ``ring_clk``
     - 5.000 ns
     - ring, asynchronous to ``clk``, unchanged
   * - both in ``shift``
     - 10 ns
     - unchanged

The grade's SDC is the frozen one with two lines changed (``fast/sdc.patch``),
the functional period and the crossing bound of section Clocking and scan,
both 833 ps. Every exception keeps its comment and reason, and no exception
was added.

The port budgets stay the requirements' picosecond figures, since the
neighbours' clock-to-output and the abutment wire do not shrink with the
period. Each leaves the rest of the period inside the block, less the 30 ps
of setup uncertainty and the register's setup time:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - budget outside
     - inside at 1.0 GHz
     - inside at 1.2 GHz
   * - packet in, ``s_axis_*``
     - 400 ps
     - 570 ps
     - 403 ps
   * - packet out, ``m_axis_*``
     - 450 ps
     - 520 ps
     - 353 ps
   * - failure events, ``fail_*``
     - 550 ps
     - 420 ps
     - 253 ps
   * - ring, ``ring_*``
     - 2.0 ns
     - 2.85 ns
     - 2.85 ns (ring clock unchanged)
   * - every port in ``shift``
     - 2.0 ns
     - 7.97 ns on ``clk``, 7.85 ns on ``ring_clk``
     - the same (both clocks at 10 ns)

With 253 ps inside, the failure events' port registers (``u_liveness``'s
``port_valid``, ``port_index`` and ``port_up``) are placed beside the north
pins, in the second row below them (``fast/port_registers.patch``): where
placement left them beside the liveness vector, 66 um away, the wire and the
hold padding that the fast corner needs took 213 ps at SS (run R18). The
transport registers behind them keep a whole cycle for that wire.

Resets and crossings at 833 ps
------------------------------

The ring clock keeps its 5 ns, so the ratio of the clocks goes from 5:1 to
6:1. Each minimum and crossing rule of sections Register ring and crossing
and Resets and their lengths, checked again:

* core reset: the minimum stays four ``ring_clk`` periods, 20 ns, which is
  24.01 ``clk`` periods at 833 ps, so 25 whole cycles (20 at 1.0 GHz).
  ``core_in_reset`` lasts as long as ``rst_n`` is low, within one ``clk``
  cycle, so at least three ring edges still sample it; the core clears in
  one cycle of reset, so 25 cycles are more than it needs.
* ring reset: the minimum stays four ``ring_clk`` cycles, 20 ns. It holds
  ``req`` low for at least 15 ns, which is 18 core cycles at 833 ps (15 at
  1.0 GHz), so the core still sees ``req`` fall. An abandoned request's core
  access ends within 44 core cycles, now 36.7 ns, and its acknowledge is
  visible to the ring side within a further 15 ns, 51.7 ns in all, against
  the 65 ns before the first new ``req``: 13.3 ns to spare (6 ns at
  1.0 GHz).
* the four-phase handshake: every signal that crosses is a level held until
  the other side has answered (``req`` until the acknowledge, ``ack`` until
  ``req`` falls, ``core_in_reset`` for the whole reset), and the payload and
  reply are held while they are sampled. No pulse crosses, so no signal can
  fall between two edges of the slower ring clock at any ratio.
* the ring's limit of 20 ``ring_clk`` cycles for a request: the longest core
  access is still 44 core cycles (3 in the synchronizer, 38 waiting for a
  free cycle, 3 to reply), which is 36.7 ns, under 7.4 ring cycles, so a
  request ends about 14 ring cycles after its last word (16 at 1.0 GHz).
* counter and table reads over the ring return the same values as before
  only at the same clock ratio: the core side behaves cycle for cycle as
  before, but a ring access lands on a different core cycle.

Every bench run of the grade is at 833 ps with the ring clock at 5 ns
(``fast/design.json`` gives sign-off the period), so the workload's
activity, the reset lengths and the 6:1 ratio are the grade's. The reset and
crossing runs (``test=core_reset``, ``ring_reset`` and ``crossing``) passed
at 833 ps from the start. In release 1.5 four runs failed on lengths that the
bench counted in core cycles, not on the design: ``test=stalls`` asked for
four ring reads in a 135-cycle stall phase, which at 833 ps lasts 112 ns and
holds two, and one window each in ``test=events``, ``punt`` and
``no_repair`` sent 100 packets that ended before a ring read's bubble, which
comes some 103 cycles after the stream starts (run R19). From release 1.6 the
bench sizes those waits in ring time (section Verification), and every run
passes at 833 ps.

Floorplan
---------

The die, core, pins and macros are the frozen block's: the floorplan script
takes the die's size from the frozen outline before it places the pins
(``fast/floorplan.patch``; with the size computed from the grade's larger
netlist, ``clk`` and ``rst_n`` came 0.144 um east, run R17). No macro was
moved, since no path or congestion report gave a reason. The power grid and
the 93 spare islands (1,581 cells, all free) come from the frozen block's
scripts. Sign-off's ``[frozen]`` table holds ports, pins, pin order and
outline to the frozen block's routed layout, and the floorplan and scan check
holds die, core, every pin and every macro to it and reports the utilization
in place of the starting 54%.

Power and area
--------------

At 1.0 GHz 31.8 of the 57.7 mW on the workload are the macros' fixed
estimates and leakage, which do not scale with the clock, and 25.9 mW scale
with it, so about 63 mW at 1.2 GHz before any upsizing. The grade draws
61.8 mW at SS on the 833 ps workload (run R19): macros 31.8, sequential
19.5, clock network 6.3 and combinational 4.2 mW, against a goal of 70. The
design cells take 9,335.0 um2 (9,302.6 at 1.0 GHz) against the plan's 11,000,
59.84% of the core routed (59.75% at 1.0 GHz) and 60.36% in sign-off's count
with the spares, where the plan allowed about 63.8%.

Verification
============

The bench drives the ports cycle by cycle and checks every packet, ring
answer and counter against the reference model. Each configuration lists its
runs (``+test=`` ...); the sign-off command runs each with seed 1 at the
periods that the configuration's design file states, and a run passes only
with no error and at least one packet checked.

Waits for ring traffic
----------------------

``ring_clk`` is asynchronous to ``clk`` and keeps its own period, 5 ns, while
the core clock is 1 ns in the three 1.0 GHz databases and 833 ps in the
grade. A length that has to cover ring traffic therefore cannot be counted in
core cycles alone: at 833 ps a stall phase of 150 packets lasted 112 ns and
held two ring reads where it asks for four, and a stream of 100 packets ended
before a ring read's bubble (run R19). Each such length is written as its
core-cycle count at 1 ns against 5 ns, *n*, and the bench stretches it to

   max(*n*, ceil(*n* x (*T*\ :sub:`ring` / *T*\ :sub:`core`) / 5))

core cycles, with *T*\ :sub:`core` from ``+period_ns`` and
*T*\ :sub:`ring` from ``+ring_period_ns`` (5 ns unless given), both taken in
whole picoseconds. It spans at least the ring time that *n* spans at 5:1 and
never fewer core cycles than *n*, and at 5:1 it is *n*, so the 1.0 GHz runs
drive exactly the stimulus of release 1.5 (the late changes' workload aside,
below). The lengths stretched this way:

* a stall phase of ``test=stalls`` (150 packets; 181 at 833 ps, 167 at
  0.9 ns), which must hold at least four ring reads;
* the stream of a bubble window (100 packets; 121 and 112) and the first
  pass's event after it (120 cycles), which must meet a ring read's bubble;
* the gaps before and after a ring read against lookups (60 and 40 cycles)
  and around a table write against a packet in every cycle (60 and 60);
* the epoch flips' streams (100 packets) and their offsets (10 to 79
  cycles), the traffic kept queued across a shadow write (200 packets) and
  its lead (20), and the stream across the mid-traffic protection and
  adjacency writes (60 packets, 150 and 50 cycles);
* the stream across the eight ring resets of ``test=ring_reset`` (300
  packets);
* the sweeps of a core reset over every core cycle of a request and its
  acknowledge (72 offsets) and of both resets together (offsets below 64);
* the resets that a ring access has to fall inside: the long core reset of
  ``test=core_reset`` (300 cycles) with its check window, the longer resets
  at a release and the reset at a request's claim (100 cycles each).

Lengths that wait on core events alone (latencies, skid depths, event
offsets around a check, ``m_axis_tready`` scripts, spacing of the
background events) stay in core cycles. Time-outs that bound a drain stay as
they are, well above the waits that they bound at 6:1 (3,000 cycles for a
bubble window's pass of a few hundred, 200,000 for the workload's stream of
about 16,000).

Clock ratios
------------

The bench runs at three ratios of the two clocks:

* 5:1, the three 1.0 GHz configurations in sign-off;
* 6:1 (833 ps against 5 ns), the 1.2 GHz grade in sign-off, its gate
  simulations, coverage and mutant draw included;
* 5.56:1 (0.9 ns against 5 ns), a ratio that no release is built for:
  every run of the metal database's bench on its RTL, ``make bench_ratio``,
  a step of ``make signoff`` and of CI.

Repaired packets in the late changes' workload
----------------------------------------------

The late changes' workload asks for at least 30 punted and at least 100
repaired and forwarded packets in its stream of 1,200. Whether a packet to
one of the six standard lists with a down primary is forwarded depends on
its list's egress next hop at the recheck, which the stream's background
events toggle. Left to a random walk, about half of those hops are down at a
time and the count lies near 112 with a spread of about 15: 111 at 1.0 GHz,
99 at 833 ps in the project's simulator and 122 in sign-off's, and 26 of 180
seeds over the three ratios below 100 (run R21). The bench's threads draw
from one random sequence in turn, so another ratio, or another order of two
threads woken in the same picosecond, gives the toggles other draws. At
833 ps both simulators put the half period at 417 ps, and once in every
1,250 core cycles a core drive point, where the bench draws the idle lanes'
words, falls on the picosecond of a ring edge, where the ring's threads
draw; at 1 ns the two never meet (at 0.9 ns, once in 25 cycles).

The late changes' workload therefore keeps at most two of the six egress next
hops down at a time: a toggle that would take a third down brings the first
down hop up instead, with the same draws. Since the lists' packets are drawn
before the stream and independently of the toggles, at least two thirds of
them, about 150 of about 225, are forwarded whatever the draws; over the same
180 seeds the count lies between 146 and 214. The frozen block's bench, which
has no such check, keeps its workload unchanged.

Figures and their runs
======================

The figures above that runs have since measured:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - measured
     - run
   * - first-beat latency of 13 cycles
     - 13 cycles
     - R4, ``test=workload`` (``latency_cycles``)
   * - ingress rate of about 487 Gb/s
     - 487.8 Gb/s
     - R4, ``test=workload`` (``ingress_gbps``)
   * - grown packets before the first stall, no idle output at the chosen depth
     - output busy through every burst at depth 4; the first ``s_axis_tready``
       drop in cycle c0 + 14 of the second grown packet from an empty skid
       and of the first in a steady stream
     - ``test=backpressure`` (the drop from release 1.4 on)
   * - cell area, ``SKID_DEPTH``, outline
     - 7,451.6 um2, depth 4, die 214.326 x 171.450 um
     - R1 and R2
   * - SRAM data-cycle margin, input hold buffers
     - hold +7.2 ps at FF, 149 hold cells at SRAM inputs of 1,872 in all
       (SRAM figures stay estimates)
     - R14
   * - size, with the spares counted apart
     - 46,030 cells synthesized, 49,935 placed before the tree, 52,943 after
       the tree and its hold repair, 53,277 after the repair at global route
       and 53,357 routed; of the 1,872 hold cells 852 pad register inputs,
       845 port registers, 149 SRAM inputs and 26 scan inputs
     - R14
   * - spare islands at a 16.2 um pitch, no site over 20 um from one
     - 93 islands, 1,581 cells, 221.0 um2 (2.38% of the cell area, 2.96% of
       the count), farthest site 18.9 um
     - R12, R14
   * - hold margins, 7 ps at registers and 13 ps at SRAM inputs over the 8 ps
       uncertainty
     - worst loss from the global-route estimate to the routed extraction of
       endpoints near the margin: 4.2 ps at registers, 10.4 ps at SRAM inputs
     - R10, on release 1.0's database
   * - ring bubble fix, at most 3 cells and 15 nets
     - 2 cells added, 2 removed, none moved, 13 nets routed again; setup
       +133.2 ps at SS, hold +7.2 ps at FF; the same two cells on the grade
     - R24, R26
   * - late change, 3 + ``SKID_DEPTH`` flops beside their groups
     - 39 cells added, 2 removed, none moved, 78 nets routed again; setup
       +133.1 ps at SS, hold +7.2 ps at FF
     - R26 on the mended database (76 nets on the frozen one in R14; first
       made as E1 on release 1.0's database, then in R12)
   * - second late change, 6 + ``SKID_DEPTH`` flops from spares
     - 10 registers and 48 gates on 58 spares, no spare hold pad, no cell
       added, 126 nets routed again; setup +130.9 ps at SS, hold +7.2 ps at
       FF
     - R26 (129 nets in R14; first made as E2 in R12)
   * - power and IR drop
     - 57.7 mW, 0.59% at SS (97.9 mW before the SRAM clock gates, R13)
     - R14
   * - macro clock arrivals at SS within 10 ps of release 1.2's
     - -6.4 to +7.3 ps; registers 221.6 to 263.4 ps, skew 42.5 ps with the
       SRAM pins (own clock tree check)
     - R14