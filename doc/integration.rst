Integration notes
=================

These notes are for the chip team that places ``molokai`` between the classifier (west) and the egress
traffic manager (east). The block is flat, with one power domain, two clocks and no analog pins. Its
ports, registers and reset behaviour are specified in *Molokai-SRH ports and registers*; this page covers
what the layout and the run records add.

Views
-----

Three databases are handed over: the frozen block, which is the frozen routed layout with the ring bubble
fix made on it as an ECO, the late change (punt on a down egress next hop), which is an ECO on the frozen
block's database, and the second late change (punt with reason 2 when no repair path exists), which is made
in metal alone from spare cells on the ECO's routed database. All three have the same outline, pins and macro
placements, and each change keeps every cell of the database before it but those that it names. ``make
views`` builds the three sets and the grade's below, and ``make signoff`` rebuilds them from the sources.
Views are built, not kept in the repository. The file names are the same in every folder,
``build/bubble/layout/`` for the frozen block, ``build/eco/layout/`` for the ECO and
``build/metal_eco/layout/`` for the metal database. ``build/layout/`` holds the frozen layout without the
fix, from which the fix starts; it is not handed over.

.. list-table::
   :header-rows: 1

   * - view
     - file, under each layout folder
     - what the top does with it
   * - GDS, standard cells as instances, SRAM macros empty
     - ``final.gds``
     - merges it, with the chip's own SRAM layouts in place of the empty macros
   * - routed database and DEF
     - ``final.odb``, ``final.def``
     - reference only; the top needs neither to place the block
   * - netlist with the scan chains
     - ``views/molokai.v``
     - top-level simulation, equivalence and LVS
   * - abstract
     - ``views/molokai.lef``
     - places and routes around the block; its obstructions cover every layer that the block uses
   * - timing views, slow and fast
     - ``views/molokai_slow.lib``, ``views/molokai_fast.lib``
     - top-level timing at each corner; each was written in a session of its own from constraints
       without the port drivers, so a view carries its own corner's delays and no driver delay
   * - parasitics, slow and fast
     - ``views/molokai_slow.spef``, ``views/molokai_fast.spef``
     - flat timing of the top with the block's netlist
   * - constraints, functional and shift
     - ``views/molokai_func.sdc``, ``views/molokai_shift.sdc``
     - the block's constraints as the timer read them, one file a mode; the source is
       ``constraints/molokai.sdc`` with ``MOLOKAI_MODE`` set to ``func`` or ``shift``
   * - scan chain order
     - ``views/molokai_scan_chains.txt``
     - pattern generation for the tester: chain, position from ``scan_in``, instance, clock, and the
       flop's polarity against ``scan_in``, traced from the routed netlist by ``scripts/scan_chains.py``
   * - spare cells
     - ``views/molokai_spares.txt``
     - later changes in metal alone: each spare's instance, master, lower-left corner in um and whether
       it is free or used, written from the routed DEF by ``scripts/spare_list.py``

The frozen block's database differs from the frozen layout in the fix's two cells, the two that it removes
and 11 nets. The frozen and ECO databases differ only in the late change's cells and nets (the ECO run record
counts them), and in ``m_axis_tuser[9]`` and ``[10]``, which the ECO drives and the frozen block ties to 0. The
metal database has the ECO's cells, fill included, in the same places. Only spares change their nets,
and ``m_axis_tuser[11]`` is driven as well (its run record lists the spares used and the nets routed
again). The SRAM macros
are the kit's fakeram models. Their LEF and Liberty come from the platform, and their layout is a black
box, so the chip's own SRAM views must replace them at the top.

The 1.2 GHz grade
-----------------

The grade ``molokai_fast`` is a fourth database with the metal database's function, laid out afresh at
833 ps and given the ring bubble fix by the same ECO: ``make fast`` builds it and its views in
``build/fast/bubble/layout/`` (the layout without the fix is in ``build/fast/layout/``), with the same
file names as the table above (``final.gds``, ``final.odb`` and ``final.def``, and under ``views/`` the netlist with scan,
the abstract, the timing views and parasitics at the slow and fast corners, the SDC of each mode, the scan
chain order and the spare list). Its die, core, pins (name, layer, shape, place and order) and macros are
the frozen block's, as sign-off's ``[frozen]`` table and the floorplan check compare them, so the top
places either block in the same slot with the same abstract outline and pins. Its cells, nets, clock tree
and chain order are its own, and of its 93 spare islands 92 stand where the frozen block's do and one
(``spare_01_02``) a little apart, so its chain order file, spare list and timing views must be taken from
its folder. Its SDC is ``build/fast/src/constraints/molokai.sdc``: the frozen one
with ``clk`` and the crossing bound (section Clocks) at 833 ps. Its 15 chains on ``clk`` have 1,089 or 1,090
flops, chain 15 has 209, and all 1,581 spares are free. The grade is signed off from release 1.6, whose
bench holds at its 6:1 clock ratio (run R22); in release 1.5 four of its bench runs were open.

Clocks
------

- ``clk`` enters at the north centre and ``ring_clk`` at the south. Each has its own LVT tree.
- The core tree is built to an insertion delay of at most 350 ps and a skew of at most 80 ps at the slow
  corner, the same figure to which both neighbours build. The port registers on ``s_axis`` and ``m_axis``
  therefore line up with the classifier's and the traffic manager's. The measured figures are in the
  README's results table.
- Port budgets count from the mean clock arrival at the block's registers. A neighbour that times its
  side against the clock pin must add the block's insertion delay.
- The two clocks are asynchronous, but the constraints declare no clock groups. Every path from either
  clock's registers to the other clock, and every path from ``rst_n`` and ``ring_rst_n``, is bounded to 1 ns
  (833 ps in the 1.2 GHz grade) with the clock latencies ignored, and only hold is removed. These paths end
  at the synchronizers' first stages and at the crossing's payload and reply registers, which load only once
  the synchronized ``req`` or ``ack`` has risen. The block was signed off with this bound, so the top must
  keep it and must not declare the two clocks as asynchronous groups, which would drop it.
- Each SRAM macro's clock pin is driven by a clock gate of its own (``u_gate.u_icg`` inside each SRAM
  wrapper), enabled by exactly the macro's chip enable and opened by ``scan_en``. The macro's clock
  therefore runs only in the cycles in which it is read or written, and in every cycle of scan shift.
  The gates were placed and sized for the macros' clock arrivals of release 1.2, so a chip SRAM view that
  replaces the kit's model at the top keeps its gate and its clock budget. A compiled SRAM that gates its
  own clock on chip enable makes the gate's saving small, but not the gate wrong.

Resets
------

- ``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is synchronized inside the block.
  Both must be held low for at least 20 ns with both clocks running.
- A core reset discards the packets in flight. The classifier and the traffic manager must abandon their
  partial packets on the same reset.
- The liveness vector resets to all up, so after a core reset a packet can be repaired toward an egress
  next hop that is still down until the detection engine has resent that next hop's state. In the ECO
  database such a packet leaves repaired, not punted. The detection engine should resend the egress next
  hops first, or the classifier should hold traffic until the resend has ended.
- The tables and the active-epoch register keep their contents through either reset and are undefined
  at power-up. The control plane must write the active epoch and every table entry that traffic will use
  before it enables traffic.

Power
-----

- The supply pins are the M9 straps, VDD and VSS in pairs across the whole width of the die. The top must
  strap every one of them. The block's own grid is sized to a static drop of at most 2% per rail when it
  is fed over all its M9 pins, and a feed from sparse bumps straight onto the block's M9 would drop far
  more.
- The M8 straps run along the cell rows and stop at the macros, where via stacks from M9 reach the
  macros' M4 supply pins directly. The plan's mesh on M8 over the macros was given up for routing room in
  the macro channels.
- Signals use M2 to M7 (M1 holds the cell pins and rails). The top may route over the block on M8 and
  M9 only where it leaves the block's straps in place.

Pins
----

- Packet in on the west edge and packet out on the east edge, with each data bit at the same height on
  both edges, so that a bus runs straight across.
- Every packet pin is on M4, one every 0.096 um (every second M4 track) from y = 99.612 um to
  y = 158.172 um above the die's south edge. On both edges ``tdata[0]`` is the lowest, followed upward by
  the rest of ``tdata``, then ``tkeep``, ``tlast``, ``tuser``, ``tvalid`` and ``tready``, each bus in
  ascending bit order. The neighbours' abutting pins must be built to this layer and pitch.
- Failure events on the north edge, above the liveness vector, on M5.
- Ring, scan, ``ring_clk`` and ``ring_rst_n`` on the south edge, on M5, in the ring corner west of the
  macros.

Spare cells
-----------

- Every database carries 93 islands of 17 spare cells each (3 scan flops, inverters, buffers, a delay
  cell, NAND2, NOR2, AOI22, OAI22, AO22, XNOR2 and a tie-low cell), on a 16.2 um grid, with no site more
  than 20 um from an island. Their names start with ``spare_``, and a free spare has every input on its
  island's tie net ``spare_CC_LL_tie_lo`` and its output open.
- A free spare flop is on no chain and no clock net. Spare cells other than flops and tie cells carry
  dont_touch in the database, and the tie nets do too, so that the top's tools leave them alone.
- A change in metal alone takes free spares from the spare list of the database it starts from. A used
  spare flop must join its stage's clock net and a chain, with a spare inverter for polarity, as the
  metal database's flops do.

Test
----

- Full scan, 16 chains: 15 on ``clk`` of 1,088 or 1,089 flops and one (chain 15) of 209 flops on
  ``ring_clk``. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, and an odd chain ends in an
  inverter, so every chain shifts its input to its output unchanged in polarity.
- The chains are laid along the clock tree after it is built, so the order of flops on a chain follows
  the tree and not the RTL or the floorplan. It changes whenever the layout is rebuilt, so patterns must
  be generated from the chain order file of the database that is taped out.
- ``scan_en`` selects shift in every scan flop and opens every clock gate. The shift mode is timed at
  100 MHz on both clocks, and ``scan_en`` is a timed input in it: the tester may change it up to 2.0 ns
  after either clock's edge and must hold it through that cycle. Its tree starts with a port buffer and a
  delay cell, so that the SE pins beside the pin still meet hold when it changes right at the edge.
- The ECO's seven new flops are scan flops, each spliced into the chain of its nearest frozen neighbour
  with an inverter after it on the scan path, so those chains keep their polarity and grow by one flop for
  each new flop. In the ECO database chains 3, 4, 6, 7 and 9 have one flop more and chain 5 two, so the
  longest chain has 1,090 flops.
- The metal database's ten flops are spare flops, spliced the same way with a spare inverter each. Against
  the ECO database, chains 2, 4, 6, 7 and 9 gain one flop, chain 5 two and chain 3 three, so chain 3 has
  1,093 flops, the longest, and chain 15 keeps its 209.
- Free spare flops are on no chain. Patterns need no change for them, since their clocks and inputs are
  tied low.
