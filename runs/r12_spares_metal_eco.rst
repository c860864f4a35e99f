R12: spare islands, the punt change again and the change made in metal
=======================================================================

Commit 3b4c69e, ``make gds views eco metal_eco``, then ``signoff run --record`` on the three
configurations and the own checks on the three layouts. Release 1.2 adds spare-cell islands to the frozen
layout, makes the punt change again on that base, and makes a second change, reason 2 for packets with no
repair path, in metal alone from the spares on the punt change's routed database. The RTL stays frozen at
8f63ab9, and ``tb/`` and the model stay as released. The verdicts were SIGNOFF PASS on ``molokai`` (28
checks), ``molokai_eco`` (29) and ``molokai_metal_eco`` (29), each writing its figures to
``runs/signoff.csv``, and every own check passed on the three layouts.

Spare islands
-------------

``flow/spares.tcl`` runs in the placement stage after global placement and the scan stitch. Every island
holds the same 17 cells (section Spare cells of the specification) and is fixed at the free rows nearest
its grid point before legal placement. The script reports::

  islands 93
  grid_points 130
  pitch_um 16.2
  islands_of_2_rows 87 width_um 4.428
  islands_of_3_rows 6 width_um 2.970
  spare_cells 1581
  spare_area_um2 221.02
  farthest_site_um 18.87
  reach_um 20

Three layouts of the grid were tried, each placed and measured:

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - rule
     - islands
     - area (um2)
     - share of cell area
     - farthest site (um)
   * - an island at every 16.2 um grid point with two free rows within half a pitch
     - 113
     - 268.5
     - 2.88%
     - 19.6
   * - the same, open rows first and the strip only where the reach needs it (used)
     - 93
     - 221.0
     - 2.37%
     - 18.9
   * - the second rule at a pitch of 18.9 um
     - 78
     - 185.4
     - 1.99%
     - 19.7

The budget of 2% of placed cells is missed at the pitch of about 16 um that the layout asks for, by count
(1,581 spares against 53,936 design cells, 2.93%) and by area (2.37%). The 65 islands of the open rows
alone take 1.66%, and the macro strip's channels need 28 more whatever the pitch, since an island reaches
only about 40 um of a channel 85 um long. The row stands in ``signoff/pending``.

The first run of the script stopped on its own reach check, at a site in the channel between the
protection banks that the two-row island (4.43 um) could not enter. Narrower layouts of three and four rows
were added for the channels, and the check is the one that the layout now passes.

Against release 1.1 the islands cost 13.6 ps of setup at SS. The worst path is the same, from
``m_axis_tready`` into the skid's occupancy register ``u_egress.stored[3]``, and its input's hold cell is
now an ``HB2xp67`` of 63.7 ps where it was an ``HB1xp67`` of 48.0 ps, since the tree built around the
islands clocks the port's earliest register a little earlier. Setup stays above the +80 ps that the
release asks for. With the spares counted apart, the design has 49,510 cells after placement as before,
53,361 after the tree (1.1: 52,635), 53,833 after global routing (53,651) and 53,936 after the finish stage
(53,719).

The punt change again
---------------------

``make eco`` on the spared base gives the same patch as before (7 registers, 24 cone cells) and the ECO
stage adds 41 cells and removes the same two tie buffers, ``_075749_`` and ``_075750_``, so the
configuration's ``[frozen]`` exceptions stand unchanged. The stage uses no spare cell: every spare is free
in its database, and the stage now gives the spare gates and tie nets back the dont_touch that its repair
lifts. Sign-off counts 41 cells added, 2 removed, none moved or resized, and 79 nets routed again,
within the goals of 54 and 162.

The second change
-----------------

The metal change and its figures are recorded in run E2 (``runs/eco_metal.rst``). Its trials found three
faults of the metal stages, each mended before this run:

- The stage moved the input of ``m_axis_tuser[9]``'s port buffer to the new logic while the punt change's
  buffers to ``m_axis_tuser[10]`` still read that port's net, so reason 2 would have read as 3. Found by
  the design review (M8); other readers of a port net now move to the buffer's old input first.
- The hold stage matched the timer's pin names against the database's escaped names and left every
  indexed register out, two of which had fallen under the margin (M7). It now matches by object.
- The patch first ended each cone at the first net of the punt database that had the same random words.
  For the stage-7 repair bit it took the relookup term, which differs from the stage-6 repair bit only when
  all 128 bits of SID 1 are zero, which random words never give. The equivalence check stayed
  inconclusive, and sign-off's gate-level runs failed ``test=outcomes``, ``test=punt`` and
  ``test=no_repair`` on the routed netlist, with sideband 0000 where the model gave 0101. The cones are
  now copied whole; the equivalence check then passed and all 24 gate-level runs passed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (sign-off, SS unless noted)
     - frozen 1.1 (R11)
     - frozen 1.2
     - punt 1.2
     - metal 1.2
   * - setup, func
     - +103.4 ps
     - +89.8 ps
     - +88.1 ps
     - +85.9 ps
   * - setup, shift
     - +683.6 ps
     - +701.1 ps
     - +701.1 ps
     - +701.1 ps
   * - hold at SS, at FF (both modes)
     - +25.7, +7.0 ps
     - +26.4, +7.6 ps
     - +26.4, +7.6 ps
     - +26.9, +7.6 ps
   * - clock insertion (mean), skew, port skew
     - 231.8, 24.4, 17.9 ps
     - 217.0, 36.5, 25.6 ps
     - 217.0, 36.5, 25.6 ps
     - 217.0, 36.5, 25.6 ps
   * - latest clock pin, skew with the SRAM pins (own check)
     - 266.1, 37.0 ps
     - 260.3, 45.6 ps
     - 260.3, 45.6 ps
     - 260.3, 45.6 ps
   * - design cells placed, with the free spares apart
     - 53,719
     - 53,936
     - 53,975
     - 53,975 and 58 spares
   * - free spare cells
     - none
     - 1,581
     - 1,581
     - 1,523
   * - hold cells (scan, other register, port register, SRAM inputs)
     - 2,474 (26, 787, 1,337, 324)
     - 2,673 (25, 1,382, 912, 354)
     - 2,674
     - 2,674 and 2 spare pads
   * - cell area, spares included
     - 9,327.6 um2
     - 9,557.0 um2
     - 9,562.0 um2
     - 9,562.0 um2
   * - wire length
     - 498,753 um
     - 499,602 um
     - 500,429 um
     - 501,888 um
   * - power on the workload
     - 97.9 mW
     - 97.9 mW
     - 98.0 mW
     - 98.0 mW
   * - static IR drop
     - 0.92%
     - 0.66%
     - 0.66%
     - 0.66%
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - SLVT share (own check)
     - 0.60%
     - 0.67%
     - 0.67%
     - 0.67%

The hold-cell classes of release 1.1 were counted by an earlier form of ``scripts/hold_cells.tcl``, which
put registers fed from input ports in their own class; the 1.2 figures use its present classes, with the
free spares left out. The worst drop is now at SRAM clock buffers, 4.17 mV on VSS at
``clkbuf_macro_u_protection_u_prot_bank_4_u_macro`` and 4.12 mV on VDD at the repair bank's, where 1.1
had it at a tree buffer that fed the protection banks' clock buffers (5.8 mV); the run did not trace why the
new tree spreads that load.

The own checks passed on the three layouts: scan shift through all 16 chains, the floorplan and scan check
with its spares (and the spare fault on the frozen layout: the check fails the copy with
``spare_00_00_ao0`` pin A1 untied and passes the layout as it is), four-state reset, SLVT share, outline
and clock tree.

What failed or went unchecked
-----------------------------

- The spare budget of 2% of placed cells is missed (above).
- Mutants 104 and 105 still survive on all three designs.
- No test moves the recheck or the primary check with stalls.
- The reach is measured to an island, not to a free spare of each master, and a change that uses up an
  island's cells of one master reaches further for the next.
