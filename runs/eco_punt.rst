E1: the punt change as an ECO on the frozen database
=====================================================

Commit 0449122, ``make eco``, then ``signoff run signoff/molokai_eco.toml --record``. The late change marks a packet for punt when its relooked-up egress next hop is also
down at the recheck (*Molokai-SRH ports and registers*, section Punt in the ECO database). It lands as an
ECO on the routed database of the frozen design (commit 8f63ab9, run R7). The frozen RTL,
testbench, model and scripts stay as they are, and ``make`` applies the three patches in ``eco/`` to a copy
under ``build/eco/src``. The verdict was SIGNOFF PASS
with 29 checks passed (antenna, rebuilt, levels and faults had nothing to judge, and record wrote the
configuration's figures to ``runs/signoff.csv`` for later runs to compare). The own checks passed on the
ECO layout too: scan shift through all 16 chains, four-state reset, SLVT share (0.43%), outline and clock
tree (insertion 280.1 ps, skew 39.2 ps with the SRAM pins).

::

  PASS  frozen       6 of 6 items passed, 258 s
  PASS  slack        36 of 36 items passed, 259 s
  PASS  mutants      2 of 2 items passed, 1758 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS molokai_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant draw on the patched design caught 30 of 30 mutants of all kinds and 18 of 20 control ones;
the two survivors are 104 and 105 again, the frozen design's (``signoff/pending``).

Patch
-----

The punt flag is the frozen recheck register ``s9_egress_down``. The RTL patch carries it with the
packet's next hop through ``rewrite_control`` (1 flop), ``byte_realigner`` (2) and the skid (one bit in
each of the three ring entries and in the head entry) to ``m_axis_tuser[9]``, and the reason code's low
bit ``m_axis_tuser[10]`` is the same bit. The patched RTL synthesizes with the frozen script to 46,093
cells against the frozen 45,951, but most of that difference is synthesis mapping the same functions
another way. ``scripts/eco_cones.py`` simulates both netlists on the same random words at every register,
clock gate and macro output and every input port, and finds 16 endpoints whose logic differs:

- the D and CLK pins of 7 new registers (``packet_punt``, ``middle_punt``, ``out_punt``, the three
  ``entry[i].word[586]`` and ``head[585]``)
- the output ports ``m_axis_tuser[9]`` and ``m_axis_tuser[10]``.

Their cones hold 24 cells, among them a copy of the skid's read select for the new bit, so the patch is 31
synthesized cells. The layout adds two port buffers, seven scan inverters and the hold cells that repair
needs. The equivalence check of the result proves what the random words only sample.

ECO stage
---------

``flow/eco.tcl`` runs on the frozen ``final.odb``:

- the fill cells are taken out and global routing starts in incremental mode
- the patch's 31 cells are created, each new register as its scan twin, and wired to the frozen nets
  found by instance and pin; each new register's clock pin joins the clock net of the frozen register
  that the patched netlist clocks from the same gate
- the two buffers that tied ``m_axis_tuser[9]`` and ``[10]`` to 0 lose their load and are removed, and
  each of the two ports gets a port buffer of its own
- each new register starts on its clock sibling, the other new cells at the centre of their neighbours,
  and the new cells are legalized with every frozen cell locked
- each new scan flop takes its scan enable from the nearest frozen scan flop on its clock net and is
  spliced into that flop's chain just ahead of it, with an inverter after it on the scan path
- setup and hold are repaired, in functional and shift mode, on the nets that reach a new cell only;
  every other net and every frozen cell is held, with the frozen nets' extracted parasitics read from the
  frozen hand-off SPEF
- the changed nets lose their wires, and incremental global routing, detailed routing and fill follow.

The stage takes about 30 s. ``make eco`` then writes the GDS, the pictures, the views and the
equivalence proof of the routed ECO netlist against the patched RTL (functional mode, scan enable held
at 0): EQUIVALENT.

.. image:: ../doc/images/molokai_eco_east.png
   :width: 400

The east half of the packet band with the added cells drawn in green (``make eco_image``), from this run.

What the first runs found
-------------------------

Five faults of the stage showed up in its first runs and were mended in the script, each before the run
that this record reports:

- Repair held every frozen net, the supply nets among them, so the fill placed after it stayed off VDD
  and VSS: the router warned of 915,670 supply pins on no net. The hold is lifted once repair is done.
- The new registers were created with plain brackets in their names, where the database escapes them,
  so the parasitics written from the ECO database named them apart from the netlist, and sign-off's
  parasitics check found 19 nets with no or partial parasitics. New names now take the escaped form.
- The own scan shift check failed on chain 10, which had taken one new flop and so inverted from
  ``scan_in`` to ``scan_out``. Each new flop now drives its chain's next SI through an inverter.
- A scan inverter and its net had one name, which stopped sign-off's netlist reader. They are named
  apart.
- Placed on their flops after legalization, the scan inverters made the second legalization shift a
  frozen cell (``_047588_``) by one site, which sign-off's ``frozen`` check failed. The chains are now
  spliced before the new cells are legalized, and the inverters are placed with them.

Placement
---------

A first run placed every new cell at the centre of its data neighbours. That put ``packet_punt`` and
``middle_punt`` beside the recheck register at the adjacency macro's top edge, about 65 um from the leaf
buffers of their clock nets, and gave +4.6 ps of hold at FF. The stage now starts each new register on its
clock sibling:

.. list-table::
   :header-rows: 1

   * - register
     - place (um)
     - leaf buffer of its clock net, distance (um)
   * - ``u_rewrite_control.packet_punt``
     - (139.8, 134.7)
     - ``clkbuf_leaf_4__017630_``, 9.6
   * - ``u_byte_realigner.middle_punt``
     - (143.0, 155.5)
     - ``clkbuf_leaf_13__017627_``, 10.6
   * - ``u_byte_realigner.out_punt``
     - (146.0, 155.0)
     - ``clkbuf_leaf_10__017623_``, 10.1
   * - ``u_egress.entry[0].word[586]``
     - (142.6, 102.1)
     - ``clkbuf_leaf_1__017626_``, 4.2
   * - ``u_egress.entry[1].word[586]``
     - (142.2, 105.6)
     - ``clkbuf_leaf_5__017625_``, 36.6
   * - ``u_egress.entry[2].word[586]``
     - (148.4, 104.8)
     - ``clkbuf_leaf_1__017624_``, 12.1
   * - ``u_egress.head[585]``
     - (153.7, 107.5)
     - ``clkbuf_leaf_3__017622_``, 8.0

``entry[1].word[586]`` lies 36.6 um from its leaf buffer, as its frozen siblings of the same entry do. The
24 cone cells sit between their neighbours: the copy of the skid's read select beside the skid's entries
(x 149, y 111 to 123) and its occupancy registers in the east (x 184 to 198, y 145 to 156), and the
inverter from the recheck register to ``packet_punt`` at (87.3, 98.8), just above the free area. The two
port buffers and the reason bit's buffer stand at the east pins. Legalization moved three cells by up to
10.5 um, among them ``entry[0].word[586]``.

The free area beside the adjacency macro stays as it is. The decision is the frozen recheck register
beside the macro, and the change only carries its value through stages placed above the repair block and
in the east.

Changes
-------

The sign-off's ``frozen`` check compares the ECO layout with the frozen DEF. It keeps the ports, pins,
pin order, outline and the placement of every frozen cell, with the two removed tie buffers listed under
``except``:

.. list-table::
   :header-rows: 1

   * - figure
     - count
     - bound (ECO goal)
   * - cells added
     - 44: 31 of the patch, 2 port buffers, 7 scan inverters, 4 hold cells
     - 54
   * - cells removed
     - 2, the tie buffers of ``m_axis_tuser[9]`` and ``[10]`` (listed under ``except``)
     -
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     -
   * - nets rerouted
     - 84 (the stage's own count of nets whose wires it destroyed is 72)
     - 162

::

  PASS  frozen       6 of 6 items passed, 258 s
          note: placement: frozen.except allows 2 changes

Figures before and after
------------------------

From the sign-off reports of R7 and E1:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (R7)
     - ECO (E1)
   * - setup slack, func SS (ps)
     - +91.0
     - +90.8
   * - setup slack, func TT (ps)
     - +223.2
     - +221.8
   * - setup slack, func FF (ps)
     - +291.7
     - +291.5
   * - setup slack, shift SS (ps)
     - +680.8
     - +680.8
   * - setup slack, shift TT (ps)
     - +774.6
     - +774.3
   * - setup slack, shift FF (ps)
     - +822.1
     - +821.9
   * - hold slack, func SS (ps)
     - +16.6
     - +18.2
   * - hold slack, func TT (ps)
     - +13.8
     - +13.5
   * - hold slack, func FF (ps)
     - +6.6
     - +6.6
   * - hold slack, shift SS (ps)
     - +16.6
     - +18.2
   * - hold slack, shift TT (ps)
     - +13.8
     - +13.5
   * - hold slack, shift FF (ps)
     - +6.6
     - +6.6
   * - placed cells
     - 60944
     - 60986
   * - cell area (um2)
     - 9746.6
     - 9751.8
   * - utilization (%)
     - 60.89
     - 60.91
   * - power at SS (mW)
     - 98.2
     - 98.3
   * - leakage (mW)
     - 2.42
     - 2.42
   * - IR drop (%)
     - 0.57
     - 0.57
   * - DRC violations
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - clock insertion, SS mean (ps)
     - 230.6
     - 230.6
   * - clock skew (ps)
     - 30.0
     - 30.0
   * - port skew (ps)
     - 23.5
     - 23.5
   * - ingress (Gb/s)
     - 487.8
     - 487.6
   * - latency (cycles)
     - 13
     - 13
   * - registers
     - 16533
     - 16540
   * - wire length (um)
     - 513106
     - 514016

The ECO costs 0.2 ps of setup at SS and nothing of hold at FF. Its 44 cells add 5 um2 of cell area and
0.1 mW at SS.

Not run or not checked
----------------------

- No check bounds a new register's distance from its clock leaf; the table above gives it.
- The SRAM timing views are typical only, so every figure through a macro is an estimate.
