E2: reason 2 made in metal on the punt database
================================================

Commit 3b4c69e, ``make metal_eco``, then ``signoff run signoff/molokai_metal_eco.toml --record`` (run R12).
The second late change marks a packet of decision rule 4 or 5 for punt with reason 2 (*Molokai-SRH ports
and registers*, section Punt in the metal database). It is made from the spare cells of the punt change's
routed database, with only metal changes: the cells, their places and the fill are the punt database's.
The verdict was SIGNOFF PASS with 29 checks passed, and every own check passed on the metal
layout: scan shift through all 16 chains, the floorplan and scan check with its spares, four-state reset,
SLVT share (0.67%), outline and clock tree (insertion 260.3 ps, skew 45.6 ps with the SRAM pins).

::

  PASS  frozen       6 of 6 items passed, 160 s
  PASS  equiv        6 of 6 items passed, 527 s
  PASS  gatesim      24 of 24 items passed
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS molokai_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Patch
-----

The RTL patch carries the frozen repair-needed bit ``s6_repair`` through stages 7 and 8 and registers
``s8_repair & ~repaired``, then carries that bit with the punt bit to the head (section Second late change
of the specification). Synthesized onto the spares' logic masters and compared with the punt database's
netlist, it changes 22 endpoints: the D and CLK pins of 10 new registers and the ports
``m_axis_tuser[9]`` and ``[11]``. Their cones hold 36 gates: 11 inverters, 8 buffers, 7 NAND2, 8 NOR2 and
2 OAI22.

Spares used
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - master
     - used
     - for
   * - ``SDFHx1_ASAP7_75t_L``
     - 10
     - the new registers
   * - ``INVx1_ASAP7_75t_L``
     - 21
     - 11 of the cones, 10 on the spliced flops' scan paths
   * - ``BUFx2_ASAP7_75t_L``
     - 8
     - the cones
   * - ``NAND2x1_ASAP7_75t_L``
     - 7
     - the cones, the punt flag's OR of the two head bits among them
   * - ``NOR2x1_ASAP7_75t_L``
     - 8
     - the cones
   * - ``OAI22x1_ASAP7_75t_L``
     - 2
     - the cones
   * - ``HB1xp67_ASAP7_75t_L``
     - 2
     - hold pads on ``u_byte_realigner.extra_data[67]`` (8.3 ps) and ``middle_next_hop[0]`` (8.6 ps), two
       registers on leaf nets that gained a spare flop

That is 58 of the 1,581 spares, on 19 islands; 1,523 stay free. The metal stage routed 117 nets again and
the hold stage 6 more. Sign-off counts 122 nets routed again against the goal of 228, and no cell
added, removed, moved or resized. The frozen check's lines::

  ports        pass  0 changes
  pins         pass  0 changes
  pin_order    pass  0 changes
  outline      pass  0 changes
  placement    pass  0 changes
  base_layers  pass  0 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 122

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - punt database
     - metal database
   * - setup, func, SS
     - +88.1 ps
     - +85.9 ps
   * - hold, FF and SS
     - +7.6, +26.4 ps
     - +7.6, +26.9 ps
   * - clock insertion (mean), skew
     - 217.0, 36.5 ps
     - 217.0, 36.5 ps
   * - port skew
     - 25.6 ps
     - 25.6 ps
   * - latest clock pin, skew with the SRAM pins (own check)
     - 260.3, 45.6 ps
     - 260.3, 45.6 ps
   * - wire length
     - 500,429 um
     - 501,888 um
   * - power on the workload
     - 98.0 mW
     - 98.0 mW

Hold
----

The hold stage timed the metal stage's routed extraction at the fast corner alone. Two registers on leaf
nets that gained a spare flop had fallen under the routed hold margin of 9 ps, from 9.6 and 9.1 ps in the
punt database to 8.3 and 8.6 ps, and each took the nearest free spare delay cell. The second pass found
every patch end at 9.2 ps or more on the padded layout's extraction, in both modes. No cell was added.

What failed or went unchecked
-----------------------------

- Mutants 104 and 105 survive, as on the other two designs.
- No test moves the primary check with stalls (review row M12).
- The island that held the skid's new bits (09_07) is used up; the next change there reaches further.
