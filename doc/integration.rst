Integration notes
=================

These notes are for the chip team that places ``molokai`` between the classifier (west) and the egress
traffic manager (east). The block is flat, with one power domain, two clocks and no analog pins. Its
ports, registers and reset behaviour are specified in *Molokai-SRH ports and registers*; this page covers
what the layout and the run records add.

Views
-----

``make signoff`` rebuilds the block from its sources and leaves the hand-off views under ``build/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS, standard cells as instances, SRAM macros empty
     - ``build/layout/final.gds``
   * - routed database and DEF
     - ``build/layout/final.odb``, ``build/layout/final.def``
   * - netlist with scan chains
     - ``build/layout/final.v``
   * - constraints, both modes
     - ``constraints/molokai.sdc`` (``MOLOKAI_MODE`` = ``func`` or ``shift``)

The SRAM macros are the kit's fakeram models. Their LEF and Liberty come from the platform, and their
layout is a black box, so the chip's own SRAM views must replace them at the top.

Clocks
------

- ``clk`` enters at the north centre and ``ring_clk`` at the south. Each has its own LVT tree.
- The core tree is built to an insertion delay of at most 350 ps and a skew of at most 80 ps at the slow
  corner, the same figure to which both neighbours build. The port registers on ``s_axis`` and ``m_axis``
  therefore line up with the classifier's and the traffic manager's. The measured figures are in the
  README's results table.
- Port budgets count from the mean clock arrival at the block's registers. A neighbour that times its
  side against the clock pin must add the block's insertion delay.
- The two clocks are asynchronous. Every path between them is bounded to 1 ns and has no hold check. The
  top must not add a timing relation between them.

Resets
------

- ``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is synchronized inside the block.
  Both must be held low for at least 20 ns with both clocks running.
- A core reset discards the packets in flight. The classifier and the traffic manager must abandon their
  partial packets on the same reset.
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
- Failure events on the north edge, above the liveness vector.
- Ring, scan, ``ring_clk`` and ``ring_rst_n`` on the south edge, in the ring corner west of the macros.

Test
----

- Full scan, 16 chains: 15 on ``clk`` of 1,088 or 1,089 flops and one (chain 15) of 209 flops on
  ``ring_clk``. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, and an odd chain ends in an
  inverter, so every chain shifts its input to its output unchanged in polarity.
- ``scan_en`` selects shift in every scan flop and opens every clock gate. The shift mode is timed at
  100 MHz on both clocks.
