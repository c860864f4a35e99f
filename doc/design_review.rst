=========================
Molokai-SRH design review
=========================

The plan was reviewed before design work by working concrete cases through
it. Findings R1 to R16 come from the review of the plan. S1 to S5 come from a
second review of the fixed plan. Every finding below is fixed in *Molokai-SRH
specification* and *Molokai-SRH ports and registers*. The last column names
the testbench run or flow run that covers it. No run has been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One-beat packets A and B back to back, advance low for one cycle while
       A is in stage 3. The protection capture register loads anyway and A is
       decided with B's entry. The repair and adjacency captures fail the same
       way.
     - serious
     - A read is issued only when its stage advances, its data is taken in the
       data cycle or from a hold register loaded then, and ring reads have
       their own register.
     - ``test=stalls``
   * - R2
     - The kit's SRAM models OR each write into the old word and start
       unknown, so an entry cannot clear a bit and a shadow list {A, B, C}
       rewritten as {D, 0, 0} reads back {A|D, B, C}.
     - serious
     - The project's own macro models overwrite and read unknown when not
       enabled, in RTL and netlist runs. Tables are undefined at power-up and
       written by the control plane before use.
     - ``test=tables``
   * - R3
     - With free space and advance both registered, a skid write depends on
       occupancy three edges back. Depth 4 never advances after reset and
       depth 6 runs near 250 Gb/s.
     - serious
     - Advance is computed from the occupancy after this cycle's writes,
       ignoring this cycle's read. The headroom is two entries and every depth
       from 4 to 12 keeps the output busy.
     - ``test=backpressure``, ``test=workload``
   * - R4
     - Next hop 37 is reported down, then ``rst_n`` pulses. Events sent during
       the reset are lost and the vector returns all up, so packets leave on a
       dead next hop.
     - serious
     - ``fail_ready`` comes from a flop and is low in reset until the vector
       can be written. The detection engine resends every down next hop when
       it rises.
     - ``test=core_reset``
   * - R5
     - The core raises the acknowledge with read data and is reset, and the
       ring takes the cleared reply as a good read of 0. A ring reset clears
       the payload while the core still samples it and writes an arbitrary
       entry.
     - serious
     - Payload and reply registers have no reset. The core captures the
       payload once at the synchronized request edge and accepts only an edge
       seen after its own reset. The ring node fails a pending request when the
       core is in reset and waits for the acknowledge low after its own reset.
     - ``test=crossing``, ``test=core_reset``, ``test=ring_reset``
   * - R6
     - Untagged packet, primary down, list {R1, R2}, SRH with Last Entry 1 and
       Segments Left 2. The SIDs land 16 bytes into the transport header and
       the original active segment is never visited.
     - serious
     - A reduced SRH (Segments Left = Last Entry + 1) gets the destination
       written as entry SL and the SIDs above it, growth 16(k+1). Larger
       Segments Left values are unsupported. Tagged and untagged packets are
       handled alike.
     - ``test=outcomes``
   * - R7
     - Port hold at the fast corner with a minimum input delay of 0 counted
       the whole clock tree, about 3,600 cells of padding.
     - minor
     - Budgets count from the mean clock arrival, so only local skew and hold
       time count. Padding at the port flops is in the cell estimate.
     - fast-corner hold of the first full pass
   * - R8
     - First-beat latency is 13 cycles, not 12, because ``m_axis`` is driven
       from a flop after the skid.
     - minor
     - Stated as 13. At most two transport registers may be added, for 15
       against the limit of 16.
     - ``test=workload`` (``latency_cycles``)
   * - R9
     - The new SRH was described as k SIDs plus the destination in 8+16k
       bytes, which does not add up.
     - minor
     - Restated as a reduced SRH with the list [destination, SID k, ...,
       SID 2], Segments Left k and Last Entry k-1.
     - ``test=outcomes``
   * - R10
     - The byte selector had no source for the second output beat of a new
       SRH, because the copied destination lies ahead of the insertion point.
     - minor
     - The carry holds the whole previous beat, and the inserted block holds
       the destination (S3).
     - ``test=outcomes``
   * - R11
     - A new SRH inserted ahead of a Hop-by-Hop header breaks the IPv6 header
       order.
     - minor
     - A new SRH goes only before an upper-layer header. Other next headers
       are unsupported.
     - ``test=outcomes``
   * - R12
     - The protection read took the destination from the port's sideband,
       which already carries the next beat.
     - minor
     - The destination comes from the ingress register.
     - ``test=stalls``
   * - R13
     - Malformed SRHs (Segments Left far above Last Entry, an insertion beyond
       the last valid byte) reach the rewrite.
     - minor
     - They are unsupported, with every check on first-beat fields and the
       insertion point checked against the payload length (S4).
     - ``test=outcomes``
   * - R14
     - The cell area was too low, since about 19,000 scan flops alone take
       7,000 um2.
     - minor
     - The outline starts from about 10,000 um2 of cells and is recomputed
       from the first synthesis.
     - first synthesis
   * - R15
     - SRAM inputs need about 50 ps of hold delay at the fast corner, from a
       single typical view.
     - minor
     - The pin channels leave room for a few buffers an input, and SRAM
       figures are marked as estimates.
     - fast-corner hold of the first full pass
   * - R16
     - The south strip fits only with halos under about 3.6 um in a 218 um
       core and has no halo toward the band.
     - minor
     - The outline grows with R14 to about 225 um, and the strip is rounded
       to whole rows with a halo.
     - first synthesis
   * - S1
     - One capture register per SRAM read. A stall in the data cycle of
       packet B, while packet A still waits in the next stage, replaces A's
       entry with B's.
     - serious
     - The next stage's register loads on advance, from ``rd_out`` in the data
       cycle and otherwise from a hold register loaded in the data cycle.
     - ``test=stalls``
   * - S2
     - A core reset alone returns the epoch register to 0, so a half-written
       shadow epoch becomes active.
     - serious
     - The epoch register has no reset. The control plane writes it once
       after power-up.
     - ``test=core_reset``
   * - S3
     - Reduced SRH with Last Entry 4 and Segments Left 5, insertion at byte 142
       in the third beat. The byte selector cannot reach the original
       destination, which lies two beats back.
     - serious
     - The inserted block carries the original destination.
     - ``test=outcomes``
   * - S4
     - A packet found short only at ``tlast``, with gaps between its beats,
       has its first beat already rewritten and sent.
     - serious
     - The outcome is decided from the IPv6 payload length on the first beat.
       A repaired packet that ends before its insertion point keeps its field
       changes, gets nothing inserted and is counted as truncated.
     - ``test=outcomes``
   * - S5
     - After a core reset in mid-packet the framing is undefined, so the rest
       of a cut packet could be parsed as a new one.
     - minor
     - ``rst_n`` also makes the classifier and the traffic manager abandon
       partial packets, and the first beat after the reset starts a packet.
     - ``test=core_reset``

Late change
===========

The specification of the late change (*Molokai-SRH ports and registers*,
section Punt in the ECO database, and *Molokai-SRH specification*, section
Late change) was reviewed in the same way, from the requirements and the two
documents. Findings P1 to P8 are fixed in those documents, and P3 and P4 in
the ECO script as well.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The ports document gave ``SKID_DEPTH`` a default of 8, and the plan
       said 8 in the RTL and 5 grown packets at that depth, while the RTL and
       both databases use 4. A testbench written from them expects 5 grown
       packets back to back before the first stall and 11 new ECO flops. The
       design stalls after 2 from an empty skid and the ECO adds 7.
     - moderate
     - The default, 4, is given once, in the ports document, as the depth of
       both databases. The plan drops the figures at 8 and derives the
       counts at 4: one grown packet in a steady stream and two from an
       empty skid before the first stall.
     - ``test=backpressure`` (output busy and input stalled at depth 4, the
       cycle of the first ``s_axis_tready`` drop not checked), the added
       flops in the ECO run record
   * - P2
     - Three single-beat grown packets are taken in cycles 0 to 2, PRIMARY
       one-beat packets in 3 to 6, and a rule-6 packet X at c0 = 7, with
       ``m_axis_tready`` high, ``ingress`` empty and no bubble. The growth
       stall moves X's recheck to c0 + 9, so a down event taken at c0 + 6 is
       seen and X is PUNTED, where the table under the old meaning of
       nothing stalls gave REPAIRED. The rule for stalled packets had no
       upper bound.
     - moderate
     - The rule is stated in what the ports show. With u the first cycle X's
       first beat is offered on ``m_axis``, the recheck lies from c0 + 8 to
       u - 5, an event taken at c0 + 5 or earlier is seen, one taken at
       u - 7 or later is not, and the order is free in between. Nothing
       stalls now means u = c0 + 13, where the table holds. The bounds agree
       with the pipeline table (recheck in stage 8, beat on ``m_axis`` in
       stage 13, an event seen from three cycles after it is taken).
     - ``test=punt`` (event from c0 + 3 to c0 + 7 with u = c0 + 13). No test
       moves the recheck with stalls, so the bounds and the free window are
       not tested.
   * - P3
     - The ECO copied the new registers from the patched netlist, but flops
       become scan flops and join chains only in later steps of the frozen
       flow. The 7 new flops, among them the head bit that drives
       ``m_axis_tuser[10:9]``, would enter the ECO database on no chain and
       miss full scan.
     - serious
     - The ECO script creates each new register as its scan twin
       (``SDFHx1``), takes its scan enable from the nearest frozen scan flop
       on the same clock net and splices it into that flop's chain just
       ahead of it, with an inverter after it on the scan path. Without the
       inverter the own scan shift check failed on the ECO layout, where
       chain 10 took one new flop and so inverted.
     - the ECO sign-off's scan shift check on the ECO layout
   * - P4
     - The free area beside the adjacency macro gets no new bit, because the
       punt flag is the frozen recheck register. The new flops go to the
       rewrite region and the egress column, which have no reserved room,
       and the plan had no step for fill, clocks or hold. A skid bit
       legalized far from its group would stretch the head's gated clock
       and the port registers would no longer line up.
     - moderate
     - The plan states what is built: fill taken out and put back, each new
       register started on the frozen register whose clock net it shares and
       the other new cells at the centre of their neighbours, all legalized
       with every frozen cell locked, new flops on the clock net of a frozen
       register of the same gate (no new gate or tree buffer), and timing
       repair only on nets that reach a new cell. The registers land with
       the rewrite control's, the realigner's and the skid's own, 4 to 37 um
       from their leaf buffers as their siblings are. The free area is left
       as it is, since nothing of the change needed it.
     - ECO run record, placement, and the ECO sign-off's clock and slack
       checks. No check bounds a new flop's distance from its group.
   * - P5
     - The plan's Rewrite section said that only REPAIRED packets are
       rewritten, and Truncated packets spoke of REPAIRED packets only. A
       model built from them sends a punted packet out unchanged, with no
       growth and no truncated count.
     - minor
     - Both sections now say REPAIRED, and in the ECO database PUNTED.
     - ``test=punt`` (punted packets of every class and three punted
       truncated ones against the model, counters after each phase)
   * - P6
     - Counters 2 and 4 both read 100, and 10 punted packets pass between the
       ring read of counter 2 and that of counter 4, which then reads 110.
       The relations among the counters did not hold among values read
       during traffic.
     - minor
     - The relations hold among the counters in every cycle and among ring
       reads only while no packet is in flight. Counter 4 read before counter
       2 never reads above it. With traffic stopped, counter 4 gives the
       punted packets.
     - ``test=punt`` reads the counters after the pipeline drains. No test
       reads them during traffic.
   * - P7
     - Next hops 7 (the primary of D) and 300 (D's egress next hop) are down
       before a core reset. After the release the detection engine resends 7
       at t0 and 300 at t0 + 10. A packet for D taken at t0 is rechecked at
       t0 + 8 and leaves REPAIRED toward the down next hop 300, unmarked and
       not counted by counter 4. The documents implied this but did not say
       it.
     - minor
     - *Molokai-SRH ports and registers*, section After a core reset, says
       that the mark follows the vector, that the window lasts until the
       egress next hop's down state is resent (up to 512 cycles), and that
       the engine should resend the egress next hops first or the classifier
       hold traffic. No RTL change.
     - ``test=punt`` (primary and egress next hop resent before a packet
       taken in the first cycle after the reset, which is punted). The late
       resend is not tested.
   * - P8
     - The recheck rule stood three times in the ports document, and the
       punt encoding and the counters' meaning in both documents. P1 shows
       such copies drifting apart.
     - minor
     - Each rule is given once in *Molokai-SRH ports and registers*: event
       timing in Failure events, the sideband in Punt in the ECO database,
       the counters in Counters. The plan's Late change refers to them and
       keeps the structure.
     - none, a document check only
