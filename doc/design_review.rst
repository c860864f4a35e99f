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
