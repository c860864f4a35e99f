=========================
Molokai-SRH design review
=========================

The plan was reviewed before design work by working concrete cases through
it. Findings R1 to R16 come from the review of the plan. S1 to S5 come from a
second review of the fixed plan. Every finding below is fixed in *Molokai-SRH
specification* and *Molokai-SRH ports and registers*. The last column names
the testbench run or flow run that covers it. Every run named there is part
of the current bench or flow and passes in the latest release run.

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
     - ``test=backpressure`` (output busy and input stalled at depth 4, and
       the cycle of the first ``s_axis_tready`` drop after two grown packets
       from an empty skid and after one in a steady stream), the added flops
       in the ECO run record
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
     - ``test=punt`` (event from c0 + 3 to c0 + 7 with u = c0 + 13), and
       its recheck windows in the ECO and metal databases: u moved out by 1
       to 6 cycles by ``m_axis_tready`` low before and after the recheck, by
       grown packets ahead before it (1 to 6) and after it (1 to 5), and by
       an adjacency read's bubble (1 cycle, before it), with a down and an up
       event at every cycle from c0 + 4 to u - 6. Each test has 4 seen, 2d
       free and 4 not-seen events (the bubble 8, 4 and 6), and every seen
       and not-seen one gave the outcome its bound requires.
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
     - ``test=stalls`` reads every counter during traffic with punted (in the
       frozen database egress-down) and truncated packets, checks the
       relations that hold across reads and the counts at rest. ``test=punt``
       reads the counters after the pipeline drains.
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
       taken in the first cycle after the reset, which is punted, and egress
       next hops resent at c0 + 4, c0 + 5, c0 + 6 and c0 + 20 with nothing
       stalled: punted, punted, REPAIRED unmarked, REPAIRED unmarked, with
       counter 4 at 2)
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

Second late change
==================

The specification of the second late change (*Molokai-SRH ports and
registers*, section Punt in the metal database, and *Molokai-SRH
specification*, section Second late change) was reviewed in the same way,
together with its patches, the metal flow and the reports of a trial build of
the metal database, which is not yet a recorded run. Timing figures marked as
the router's come from that trial database with the router's own extraction,
not from sign-off. M8 is a fault of the trial database. M2, M7 and M9 stop or
weaken its checks, and the other rows are document faults or cases that hold.
M1, M2, M7, M8 and M10 are fixed as their fix column says, in the documents,
the sign-off script and the metal stages. M9 is answered in its row. A later
trial found one more fault that no row names: the metal patch then ended its
cones at nets of equal random words and took a wrong one (run R12), so the
cones are now copied whole.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A reason 2 packet against the punt database's statements. Counter 4
       counts ``repaired & egress_down`` as before, so it never counts a
       reason 2 packet, and reason 2 packets are never rewritten. Section
       Punt in the ECO database still says that a marked packet is PUNTED
       and that UNSUPPORTED packets are never punted. The metal section
       inherits that section "except where this section says otherwise"
       without naming what it replaces. A testbench that reads
       ``m_axis_tuser[9]`` = 1 as PUNTED expects a rewrite and counts in
       counters 2 and 4 for an unchanged packet. The plan's Decision rules 4
       and 5 and its Unsupported packets say nothing of the mark.
     - minor
     - The metal section names the statements that it replaces (the
       never-punted bullet, the sideband and the reason table) and says that
       a mark alone does not make a packet PUNTED. The plan's rules 4 and 5
       refer to the metal section.
     - ``test=no_repair`` (counters after the back-to-back mix) for the
       logic. The wording is a document check only.
   * - M2
     - Free spares in the floorplan and scan check. On the trial DEF the check
       finds 1,549 free spares (269 flops) and 32 used, every input of a free
       spare on its island's tie net and every spare fixed, and the chains
       pass with a spread of 18. The check as the sign-off script calls it
       still fails, because it takes its utilization from the netlist
       synthesized onto the spares: (8,365.6 + 11,938.1) / 35,917.6 um2 =
       56.53 % against 54 % with 0.5 % tolerance. With the punt netlist the
       same DEF passes every check.
     - moderate
     - The metal layout's floorplan and scan check reads the punt change's
       synthesized netlist, since the metal change adds no cell.
     - the floorplan and scan check, run by hand on the trial DEF with both
       netlists. ``make signoff`` has not run it.
   * - M3
     - A master that the kit lacks. The spare step looks up every master of
       the mix and stops before it places an island, so the frozen flow
       stops and no metal build can start. A master that the kit has but
       the mix lacks (a tie-high cell for a constant, a clock gate, another
       flop) can still come out of synthesis, which keeps tie cells and clock
       gates. The metal stage then stops when it claims that master ("no free
       spare ... is left"), and the hold stage stops when neither a delay
       cell nor a buffer is left.
     - none
     - None needed: holds because every missing master stops a stage before
       the database is written.
     - not run with a missing master. Read from the spare, metal and hold
       scripts.
   * - M4
     - Rule 4 looks like rule 1 at stage 9. The RTL carries the frozen
       ``s6_repair`` (valid entry, primary read down, supported class) in
       ``s7_repair`` and ``s8_repair``, and ``s9_no_repair`` is
       ``s8_repair & ~repaired``. That is 1 for rules 4 and 5 only, because
       rule 1 has no valid entry, rule 2 an up primary, rule 3 an unsupported
       class, and rule 6 is repaired. The new registers load on the same
       stage clocks as their neighbours, so a stall keeps them with their
       packet. In the layout they hang on the leaves of ``s7_relookup``,
       ``s8_relookup`` and ``s9_next_hop``.
     - none
     - None needed: holds because ``s6_repair`` already holds rules 1 to 3
       out.
     - ``test=no_repair`` (both rules in every class, tagged and untagged,
       and rules 1 and 3 on the same entries unmarked)
   * - M5
     - Island pitch against the 20 um bound. The spare step sweeps every
       site of every row against the islands' boxes and stops if one lies out
       of reach. It reports 93 islands and the farthest site 18.87 um from an
       island. The bound is to an island, not to a spare of a given master,
       which can lie up to 4.4 um further inside a two-row island. The change
       uses two of the three flops on each of islands 05_05, 06_05, 06_06 and
       09_07, and nothing measures the reach of the spares that are left.
     - none
     - None needed: holds because the pitch leaves 1.1 um of margin and the
       step stops on a miss. The next change should measure the reach of the
       free spares of each master.
     - the spare step of the frozen flow (R12)
   * - M6
     - The head bit that drives ``m_axis_tuser[11]`` is spare
       ``spare_09_06_flop1`` at (153.5, 109.9) um. It joins the head gate's
       leaf net ``clknet_leaf_1__017622_`` 8 um from its buffer. At SS its
       clock arrives at 236.7 ps against 237.0 ps at ``head[584]``, and
       ``m_axis_tuser[11]`` has 223.9 ps of setup slack at SS and 98.0 ps of
       hold at FF (the router's figures). The port registers still line up.
     - none
     - None needed: holds because the flop shares the head's leaf net and
       lies nearer its buffer than ``head[584]`` does (10 um).
     - the trial database, timed with the router's extraction. Sign-off's
       port-skew check has not run on the metal database.
   * - M7
     - Hold met without new cells. No cell is added, removed or moved, and
       hold at FF is 8.4 ps. But the hold stage compares the timer's pin
       names, with plain brackets, against the database's instance names,
       whose brackets are escaped. Every register with an index therefore
       drops out of the end set. ``u_byte_realigner.extra_data[67]`` and
       ``middle_next_hop[0]`` sit on the two leaf nets that gained
       ``out_no_repair`` and ``middle_no_repair``. Their hold falls from
       9.6 ps and 9.1 ps in the punt database to 8.4 ps and 8.7 ps, under the
       9 ps routed margin. The log calls them "no patch end", and they get no
       pad. The record gives the worst patch end as 13.1 ps at
       ``spare_05_05_flop0/D`` (the router's figures).
     - moderate
     - The hold stage matches ends by the database's own objects, or strips
       the escapes before it compares. It pads both ends from spare delay
       cells and stops if a patch end stays under the margin. The record is
       made again.
     - the metal stage's hold record (run R12: two spare delay cells pad
       ``extra_data[67]`` and ``middle_next_hop[0]``, and the second pass
       finds every patch end at 9 ps or more) and sign-off's hold check on
       the metal database
   * - M8
     - ``m_axis_tuser[10]`` follows ``[9]``. The punt change drives ``[10]``
       through two buffers from the ``m_axis_tuser[9]`` port net. The metal
       stage moves only the input of ``[9]``'s port buffer to the NAND of the
       two head bits, so a reason 2 packet leaves with ``[12:9]`` = 0111,
       reason 3, not 0101. The timer shows the path from
       ``spare_09_06_flop1`` through ``spare_10_06_nand0`` and
       ``eco_output_m_axis_tuser_9_9401`` to ``m_axis_tuser[10]``. The cone
       finder sees ``[10]`` unchanged in function, because the shared port
       net lies beyond what it compares.
     - serious
     - Before the metal stage moves a port buffer's input, it moves every
       other load on that buffer's output net to the buffer's old input net,
       so that ``[10]`` reads the reason 1 bit again. Equivalence and a
       netlist run of ``test=no_repair`` on the routed metal netlist must
       pass before the database is recorded.
     - the equivalence of the routed metal netlist with the patched RTL,
       and sign-off's gate-level runs of the bench, ``test=no_repair`` and
       ``test=punt`` among them, on the routed metal netlist (run R12)
   * - M9
     - The metal sign-off configuration names as its netlist the RTL
       synthesized onto the spares' masters: 57,521 cells, the whole design
       with unscanned flops. The sign-off script's four-state check also
       reads that netlist. The metal database holds the punt netlist and 32
       spares instead, so netlist runs, equivalence and the four-state
       check would judge a netlist that is not in it. The ten used spares
       also keep their spare names (``spare_09_06_flop1`` holds
       ``u_egress.head[586]``). The tool notes rely on register names for
       sign-off's register-by-register pairing.
     - moderate
     - The twice-patched RTL is synthesized twice: with the frozen script,
       as for the punt change, which the configuration names and the
       four-state check reads, and onto the spares' masters, which only
       makes the patch. Sign-off proves the routed netlist equal to the first
       and runs the bench on both. The project's own equivalence step proves
       the routed metal netlist against the RTL, with each used spare flop
       given its register's name from the patch record in the checker's
       copy.
     - not run. The equivalence target of the metal change was not built in
       the trial.
   * - M10
     - The metal section gives the counters a table and relations of its own,
       and a counters column in its outcome table, beside Counters in
       Register ring, which already names the metal database. P8 removed
       such copies because they drift apart.
     - minor
     - The metal section drops its counter table and refers to Counters for
       each counter. It keeps the relations with traffic stopped, which the
       change's statement asks for, and the outcome table keeps its column.
     - none, a document check only
   * - M11
     - Rule 5 whose adjacency entry names a down or an up next hop (305).
       The recheck reads 305's bit, but ``repaired`` is 0, so neither reason
       1 nor counter 4 follows. The mark is reason 2 either way.
     - none
     - None needed: holds because the recheck acts only through
       ``repaired``.
     - ``test=punt`` (305 down, reason 2), ``test=no_repair`` (305 up)
   * - M12
     - A failure event on ``P.primary`` near the primary check. The reason 2
       mark follows the primary check's rule in Failure events. An event
       taken in cycle c0 or earlier is seen and one taken in u - 12 or later
       is not. With nothing stalled the bounds meet at c0 and c0 + 1.
     - none
     - None needed: holds because the mark is the stage-3 decision carried
       on.
     - ``test=no_repair`` (up and down events from c0 - 1 to c0 + 2, no
       stall), and its reason 2 windows: for an empty list, u moved out by 1
       to 6 cycles by ``m_axis_tready`` low before and after the primary
       check and by grown packets after it, by 1 to 4 by grown packets
       before it, and by 1 by a protection read's bubble; for an invalid
       adjacency entry, 3 cycles by each stall source before and after.
       Events run from c0 - 1 to u - 11, with 4 seen, 2d free and 4
       not-seen events a test (the bubble 8, 4 and 6). ``test=events`` runs
       the same windows on a rule-6 packet in all three databases.
   * - M13
     - Reason 1 and reason 2 back to back under backpressure, with the extra
       beats of grown packets in the skid. Every skid entry carries the new
       bit, and an extra beat takes its packet's bit, which is 0 because only
       rewritten packets grow.
     - none
     - None needed: holds because the bit travels with the next hop.
     - ``test=no_repair`` (three phases of 24 packets, the output held
       half the time, for long stretches and at random, with the sideband
       checked on every beat)
   * - M14
     - A core reset while a reason 2 packet leaves, and packets in the first
       cycle after it. The cut packet is discarded, the new flops have no
       reset and need none, and a packet whose primary has not yet been
       resent leaves PRIMARY and unmarked, as section After a core reset
       states.
     - none
     - None needed: holds because the mark is data and the valid bits are
       reset.
     - ``test=no_repair`` (packet cut by the reset, a marked packet taken
       in the first cycle after it, then a PRIMARY one whose primary was not
       resent)

SRAM clock gating
=================

The plan's release 1.3 section (*Molokai-SRH specification*, section SRAM
clock gating) was reviewed in the same way, from the requirements and the
whole plan. The power derivation was recomputed and holds: 40.35 mW of macro
clock-pin energy on the workload, of which the gates leave 0.26 mW at the
enable duty that the workload shows (run R14). G1 and G2 are fixed in the
flow and by a check of the project's own. G3 is covered by the same check and
G4 by the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The gate's clock pin becomes the tree's sink at the latency that the
       macro pin had in 1.2, so the macro pin lands one gate delay later.
       That delay counts against skew and the 350 ps cap, raises the hold
       need of every SRAM input at FF in channels sized for a few buffers an
       input, and comes off every SRAM read path at SS. The first trial, a
       gate of the RTL's size at the macro pin, showed it: the macro pins at
       SS came 36 to 62 ps later than in 1.2.
     - high
     - The gate takes the place of the macro's own clock buffer: it stands
       among the registers nearest the macro and drives the macro's wire, is
       hung on the tap of the nearest leaf branches that brings the macro
       pin nearest its 1.2 arrival, and is sized again on the global routes.
     - The own clock tree check's arrivals at each macro pin against 1.2's,
       the SRAM input hold cells and the worst SRAM read and enable paths
       (run R14)
   * - G2
     - One protection bank's enable tied high runs that macro as in 1.2. The
       locked testbench passes, and power rises by about 2.7 mW, which is
       inside the 62 mW goal.
     - medium
     - A check of the project's own, beside the testbench and in CI, checks
       that each gated clock pulses exactly in the cycles with ``ce`` high
       in ``func`` and in every cycle in ``shift``, and that each macro's
       pulses equal its reads and writes on the workload.
     - ``check_sram_gates`` on the workload, stall and shift runs, and
       ``check_sram_gates_fault``, which ties the protection banks' enable
       high in a copy of the RTL and passes only when the check fails there
   * - G3
     - With the gate closed the macro model keeps its last word instead of
       driving X, so a capture register that loads a cycle late is no longer
       caught by the data.
     - minor
     - The same check binds into each capture register and fails when one
       takes macro data in any cycle but the one after a read of that macro.
     - ``check_sram_gates`` on the workload and stall runs
   * - G4
     - The change breaks the stated freeze of the RTL at 8f63ab9.
     - minor
     - The release 1.3 commit of the gated wrappers is the new frozen base.
       The late changes' patches and both ``[frozen]`` tables apply from it,
       and the README and the specification say so.
     - The two late changes made again on the new base (run R14)

Where requests meet
===================

For release 1.4 every row of *Molokai-SRH ports and registers*, section
Where requests meet, was checked for a test that reaches its rule on both
sides. Where none did, a case was added to an existing run. Two rows keep a
part that the ports cannot show.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - requests
     - tests
     - what is reached on each side
   * - a failure event and a liveness read of the same next hop in one cycle
     - ``test=events``, ``test=punt``
     - With nothing stalled, the primary check sees an event taken at c0
       and not one at c0 + 1, and the recheck one at c0 + 5 and not one at
       c0 + 6, each judged on its packet's outcome.
   * - two failure events for one next hop
     - ``test=events``
     - A down and an up event in consecutive cycles swept from c0 - 2 to
       c0 + 6, so that a recheck falls before, between and after the two
       writes, judged by the scoreboard (counter 4 in the frozen database,
       the mark in the late changes).
   * - a failure event on a packet's egress next hop and its recheck
     - ``test=punt`` (ECO and metal), ``test=events``
     - The recheck windows with stalls from every source (finding P2), and
       with nothing stalled c0 + 5 seen and c0 + 6 not, by counter 4 in the
       frozen database.
   * - a ring access and a lookup on the protection or adjacency table
     - ``test=stalls``, ``test=tables``, ``test=ring_bubble``
     - With a lookup every cycle each ring read costs exactly one input
       stall, after the 32-cycle wait. With a lookup every other cycle it
       costs none. One free cycle, from a gap in the reads or a stall, at
       every cycle of the wait and a few either side, for both tables
       (finding W1). A protection and an adjacency write and an epoch flip
       with packets on both sides of the port rule: the last packet on the
       old entry leaves 2 cycles before word 9 arrives and the first taken
       after DONE uses the new entry.
   * - a ring access to the repair table and a lookup
     - ``test=tables``, ``test=back_to_back``
     - Shadow writes and reads during repaired traffic, checked on both the
       packets and the ring. That they never meet cannot be seen at the
       ports, so nothing bounds it.
   * - an epoch flip and the packets in flight
     - ``test=tables``
     - A flip with packets on both sides of the port rule, as for a table
       write above. Every packet reads all its SIDs from one epoch.
   * - a counter read and an increment of that counter
     - ``test=stalls``
     - Reads of every counter during traffic (finding P6): each value lies
       between the scoreboard's counts at the request and at the result,
       and every increment is counted once at rest.
   * - a READ or WRITE while the core is in reset
     - ``test=back_to_back``, ``test=core_reset``
     - READ frames claimed from 6.2 ns before the fall of ``rst_n`` to
       42.8 ns after it: ACCEPTED and then FAILED near the fall, CORE_RESET
       from the fifth ``ring_clk`` edge. At the release the existing cases
       reach both sides of the 4-cycle rule.
   * - a request outstanding when the core is reset
     - ``test=crossing``
     - Core resets from 0 to 71 core cycles after the request's word 9
       arrives: FAILED up to 20 cycles and DONE from 21 on, the write
       performed at most once in either case. Open: the case in which
       the node sees the acknowledge and the reset in one cycle cannot be
       told apart at the ports.
   * - a request outstanding when the ring is reset
     - ``test=crossing``, ``test=ring_reset``
     - Requests abandoned after they reached the core, and a WRITE cut
       inside its frame, which reads NONE and leaves the entry as it was.
   * - a second READ or WRITE while one is outstanding
     - ``test=tables``, ``test=back_to_back``
     - BUSY, then ACCEPTED once the first has finished.
   * - a RESULT while a request is outstanding
     - ``test=back_to_back``
     - RESULT frames sent 0 to 24 ``ring_clk`` cycles after the READ frame
       came back round the ring: PENDING with no data at 0 and 2, DONE with
       the entry from 4 on. PENDING 20 cycles or more after the READ's word
       9 fails the run, and so does a run in which neither answer occurs.

1.2 GHz speed grade
===================

The plan's release 1.5 section (*Molokai-SRH specification*, section 1.2 GHz
speed grade) was reviewed from the requirements and the whole plan, with the
grade's draft limits. The limits were found to say what the plan said, and
the plan's budgets, power scaling and path slacks at 833 ps were recomputed
and hold. The faults were in the plan's premises. F1 to F5 are fixed in the
grade's configuration, constraints and flow; F6 to F9 in the documents. The
runs that cover them are R17 to R19 (*R17 to R19: the 1.2 GHz speed grade*) and the
release 1.5 run. The bench runs named here pass at 833 ps; four of them
failed in release 1.5 on the bench's own lengths, until the bench sized its
waits for ring traffic in ring time (B1, release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The grade runs the metal bench at its default 1 ns clock, so the
       workload's toggles per nanosecond are 1.0 GHz rates. A grade whose
       logic and tree draw 40 mW at 1.2 GHz would be reported at 31.8 + 40 /
       1.2 = 65.1 mW and pass a 70 mW goal that it misses at 71.8 mW. IR
       drop would be understated the same way.
     - serious
     - Every bench run of the grade is at 833 ps: the grade's design file
       gives sign-off ``clk`` at 0.833 ns, which reaches the bench as its
       ``period_ns`` plusarg, with ``ring_clk`` at 5 ns. The project's SRAM
       gate checks on the grade run at 833 ps too.
     - Sign-off's power (61.8 mW) and IR drop (0.82%) on the 833 ps
       workload, ``period_ns`` 0.833 in its report (run R19)
   * - F2
     - Port budgets as 40, 45 and 55% of 833 ps would hand 67, 75 and 92 ps
       to neighbours whose clock-to-output and abutment wire do not shrink;
       ``m_axis_tready`` would pass sign-off at 375 ps and fail at
       integration.
     - serious
     - The grade keeps 400, 450 and 550 ps. The failure events' port
       registers are placed beside the north pins. The late select planned
       for ``m_axis_tready`` was not needed: the path meets at 833 ps once
       synthesis and placement work at that period.
     - Sign-off's port budgets at 833 ps with the locked picosecond limits:
       ``m_axis_tready`` +42.6 ps, ``fail_index`` +80.6 ps (run R19; R18
       shows ``fail_up`` at -5.7 ps with its register 66 um from its pin)
   * - F3
     - At 1 ns against 5 ns every reset-length case and every case in each
       cycle of a transfer runs at 5:1. A length counted in core cycles
       covers a sixth less ring time at 833 ps, and a pulse that a ring edge
       always samples at 1.0 GHz could fall between two ring edges.
     - serious
     - The bench runs at 833 ps (F1), and the specification rechecks each
       reset's minimum and each crossing rule at 833 ps against the 5 ns
       ring clock: the minimums stay 20 ns (25 core cycles), and no pulse
       crosses, since every crossing signal is a level held until the other
       side answers.
     - ``test=core_reset``, ``test=ring_reset`` and ``test=crossing`` at
       833 ps (runs R17 to R19, and R21 with their sweeps and resets sized in
       ring time); the four runs that failed at 6:1 in release 1.5 did so on
       lengths of the bench's (B1)
   * - F4
     - An east pin moved one track no longer meets the traffic manager's
       pin, and a floorplan check that holds pin sides only would pass it.
     - medium
     - Pins keep positions, layers, sizes and order exactly; the floorplan
       script takes the die's size from the frozen outline before placing
       them. Only macros may move, with a report as the reason, and none
       did.
     - Sign-off's ``[frozen]`` table (ports, pins, pin order, outline)
       against the frozen routed layout, which failed in R17 on ``clk`` and
       ``rst_n`` 0.144 um off and passed in R19; the floorplan check's
       comparison of die, core, pins and macros with the frozen DEF, and its
       fault, ``make fast_check_pin_fault``, with ``clk`` moved one track
   * - F5
     - Editing the frozen SDC and scripts to take the period would break the
       frozen rule, and a byte comparison afterwards trips on GDS header
       dates.
     - medium
     - The frozen sources, constraints and scripts stay as they are. The
       grade is a copy of the project with patches of its own (``fast/``).
       The 1.0 GHz routed DEFs are compared byte for byte and the GDS record
       by record apart from the header dates.
     - The release 1.5 record's comparison of the three 1.0 GHz databases
       with release 1.4's
   * - F6
     - Routed utilization at 11,000 um2 of cells is 63.8%, not 63%.
     - minor
     - The plan says 63.8%; the grade's floorplan check holds die, pins and
       macros and reports the utilization instead of holding it to 54%.
     - The floorplan check on the grade (54.13% starting, 59.84% routed,
       run R19)
   * - F7
     - The port registers' window narrows with the period (41.7 ps at
       833 ps).
     - minor
     - The released spread of 25.9 ps is measured again on the grade.
     - Sign-off's port skew on the grade, 29.4 ps (run R19)
   * - F8
     - "A counter read returns what it returns at 1.0 GHz" holds only at the
       same clock ratio.
     - minor
     - The plan and the ports document say that the core side behaves cycle
       for cycle as before and a ring access lands on another core cycle.
     - The documents
   * - F9
     - The outline comment of the limits described the 1.0 GHz block.
     - minor
     - It names the frozen block's die.
     - The locked limits

Waits for ring traffic
======================

Release 1.5's grade was the first configuration whose bench runs at another
ratio of ``clk`` to ``ring_clk`` than 5:1, and four of its runs failed at
6:1 (run R19). For release 1.6 the bench was read for every length that
waits for ring traffic, and for every check whose outcome rests on the order
in which the bench's threads draw their random numbers. B1 to B3 are fixed
in the bench (``tb/``) and in the late changes' bench patch, and covered by
the runs of record R21 (*R21: the bench's waits in ring time*) at 5:1, 6:1
and 5.56:1. None of them is a fault of the design: at no ratio did a longer
wait show one.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The bench counted its waits for ring traffic in core cycles. At 833 ps
       against 5 ns a stall phase of ``test=stalls`` (150 packets, 135 cycles
       of ``s_axis_tready`` low) lasts 112 ns and holds two ring reads where
       it asks for four, and the bubble window of ``test=events``, ``punt``
       and ``no_repair`` sends 100 packets that end before the ring read's
       bubble, which comes 103 cycles after the stream starts. Four runs
       failed at 6:1 and ``test=stalls`` at 5.56:1.
     - serious
     - Every such length (stall phases, bubble-window streams, gaps around
       ring accesses, mid-traffic table writes, the ring-reset stream, the
       crossing sweeps, resets that a ring access falls inside) is written
       for 1 ns against 5 ns and stretched to the same ring time at the
       run's two periods, never below the number written, so that at 5:1
       each is release 1.4's. No check was removed or loosened.
     - Sign-off's bench check of ``molokai_fast`` at 833 ps, every run;
       ``make bench_ratio`` at 0.9 ns, every run of the metal bench; the
       1.0 GHz runs, whose logs are unchanged
   * - B2
     - The late changes' workload asks for at least 100 repaired and
       forwarded packets in its stream, but the count follows the random
       toggles of the six lists' egress next hops: 111 at 1.0 GHz, 99 at
       833 ps in the project's simulator and 122 in sign-off's, and 26 of
       180 seeds over three ratios below 100. The bench's threads draw from
       one random sequence and take turns by time, so another ratio, or
       another order of two threads woken in the same time step, gives the
       toggles other draws.
     - medium
     - The workload's background events keep at most two of the six egress
       next hops down at a time, with the same draws, so that most of those
       lists' packets are forwarded by the stream's construction.
     - ``test=workload`` of the punt and metal benches at the three ratios
       and over 60 seeds at each (146 to 214 forwarded, run R21)
   * - B3
     - With the reset at a request's claim stretched to the same ring time
       (121 cycles at 833 ps), the next read of ``test=back_to_back`` left
       so soon after the release that the ring still saw the reset and
       answered CORE_RESET, which the ports document allows for 40 ns; the
       bench took it for a failed read.
     - minor
     - That read is sent again after a CORE_RESET answer, with the check
       that the answer came within 40 ns of the release.
     - ``test=back_to_back`` at 833 ps and 0.9 ns; at 1.0 GHz the first
       read is accepted as before

Ring bubble after a found free cycle
====================================

The fault below was found at the ports in every database after release
1.6: the earlier tests placed no free cycle in the last cycles of a wait.
It is fixed in the RTL as a patch, carried into every database by an ECO,
and covered by ``test=ring_bubble`` in every configuration's bench (record
R24, *R24 and R25: the ring bubble after a found free cycle*).

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A ring access to the protection or adjacency table that finds its
       free cycle in the 31st or 32nd cycle of its wait is performed in it,
       and a bubble still comes at the end of the wait, so every packet
       behind it is one cycle late. ``table_access`` cancelled the bubble
       only on the tables' done pulse, which comes two cycles after the
       access is issued.
     - medium
     - The bubble is loaded only while the table reports the request still
       waiting (``ring_wait``: request held, none of its own cycles in
       flight, a datapath read taking the cycle).
     - ``test=ring_bubble``, failing on the frozen RTL at 1.0 ns, 0.9 ns
       and 833 ps and passing on the mended RTL of every database
