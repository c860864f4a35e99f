R13: release 1.2
================

Commit bd2b6d0 is release 1.2. It adds 93 spare-cell islands to the frozen layout, makes the punt change
again on that base, and makes a second late change, reason 2 for packets with no repair path, in metal
alone from the spares on the punt change's routed database (runs R12 and E2). The RTL, testbench, reference
model, constraints, outline, pins and macro placements are those of release 1.1, and the punt change's
patches are unchanged.

From a fresh clone of the commit, ``make signoff SIGNOFF_ARGS=--release`` built the three databases to
GDS with their views, ran the sign-off on the three configurations with the release bars, and ran the own
checks on the three layouts. The release flag was
given to the sign-off runs of ``make signoff`` itself, so that each configuration's whole run is also its
release run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 26 steps passed, 0 failed, in 75 minutes: the three layouts and their views built, the sign-off of
       the three configurations, and the own checks on the three layouts
   * - ``signoff run signoff/molokai.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 29 checks; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``signoff run signoff/molokai_eco.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 30 checks; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff run signoff/molokai_metal_eco.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 30 checks; not applicable: antenna, rebuilt, levels, faults
   * - own checks, frozen layout
     - scan shift through 16 chains (2,186 cycles), floorplan and scan with the spares, the spare fault
       (the check fails the copy with ``spare_00_00_ao0`` pin A1 untied), four-state reset, SLVT share,
       outline, clock tree: all pass
   * - own checks, punt layout
     - scan shift (2,188 cycles), floorplan and scan, four-state reset, SLVT share, outline, clock tree:
       all pass
   * - own checks, metal layout
     - scan shift (2,194 cycles), floorplan and scan with 58 used and 1,523 free spares, four-state reset
       on the twice-patched netlist, SLVT share, outline, clock tree: all pass
   * - CI dry run, ``.ci/run`` with an empty ``HOME`` on another clean clone
     - 9 steps passed, 0 failed, in 13.7 minutes beside the release run

Lines from the logs::

  SIGNOFF PASS molokai: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS molokai_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS molokai_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s   (each configuration)
  PASS  lock         3 of 3 items passed, 0 s     (each configuration)
  26 passed, 0 failed
  ci: failed: none

The clone stood where the lock check could reach the locked files, so it compared them and passed. The record check of each configuration passed against ``runs/signoff.csv`` as R12 wrote it, and
every figure equals R12's; the layouts, reports and DEFs of the three databases are byte for byte those of
R12, since every tool of the flow is deterministic.

Release 1.1 against 1.2
-----------------------

Sign-off's figures of the frozen and punt databases, from the release runs of 1.1 (R11) and 1.2 (this
run). Slack is the worst of its mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - frozen 1.1
     - frozen 1.2
     - punt 1.1
     - punt 1.2
   * - setup, func, SS
     - +103.4 ps
     - +89.8 ps
     - +101.9 ps
     - +88.1 ps
   * - setup, func, TT
     - +229.6 ps
     - +221.9 ps
     - +229.0 ps
     - +220.8 ps
   * - setup, func, FF
     - +298.9 ps
     - +291.3 ps
     - +298.5 ps
     - +291.0 ps
   * - hold, func, SS
     - +25.7 ps
     - +26.4 ps
     - +25.7 ps
     - +26.4 ps
   * - hold, func, TT
     - +15.0 ps
     - +15.0 ps
     - +15.0 ps
     - +15.0 ps
   * - hold, func, FF
     - +7.0 ps
     - +7.6 ps
     - +7.1 ps
     - +7.6 ps
   * - setup, shift, SS
     - +683.6 ps
     - +701.0 ps
     - +683.6 ps
     - +701.0 ps
   * - setup, shift, TT
     - +773.3 ps
     - +784.8 ps
     - +773.4 ps
     - +784.7 ps
   * - setup, shift, FF
     - +821.2 ps
     - +829.8 ps
     - +821.3 ps
     - +830.2 ps
   * - hold, shift, SS
     - +25.7 ps
     - +26.4 ps
     - +25.7 ps
     - +26.4 ps
   * - hold, shift, TT
     - +15.0 ps
     - +15.0 ps
     - +15.0 ps
     - +15.0 ps
   * - hold, shift, FF
     - +7.0 ps
     - +7.6 ps
     - +7.1 ps
     - +7.6 ps
   * - hold cells (scan, other register, port register, SRAM inputs), own report
     - 2,474 (26, 787, 1,337, 324)
     - 2,673 (25, 1,382, 912, 354)
     - not counted
     - 2,674 (25, 1,383, 912, 354)
   * - placed design cells, spares apart
     - 53,719
     - 53,936, and 1,581 spares
     - 53,758
     - 53,975, and 1,581 spares
   * - cell area, spares included
     - 9,327.6 um2
     - 9,557.0 um2
     - 9,332.5 um2
     - 9,562.0 um2
   * - power on the workload at SS
     - 97.9 mW
     - 97.9 mW
     - 98.0 mW
     - 98.0 mW
   * - clock insertion (mean), skew, port skew
     - 231.8, 24.4, 17.9 ps
     - 217.0, 36.5, 25.6 ps
     - 231.9, 24.4, 17.9 ps
     - 217.0, 36.5, 25.6 ps
   * - wire length
     - 498,753 um
     - 499,602 um
     - 499,581 um
     - 500,429 um
   * - static IR drop at SS
     - 0.92%
     - 0.66%
     - 0.92%
     - 0.66%
   * - DRC and router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The 1.1 hold-cell classes come from an earlier form of the hold-cell report, which kept registers fed from
input ports as a class of their own. The spares cost 13.6 ps of setup at SS on the frozen block's worst
path, from ``m_axis_tready`` into the skid's occupancy, whose input hold cell grew by one size (R12). The
frozen block keeps +89.8 ps, above the +80 ps that the release asks for, and 7.6 ps of hold at FF.

The metal database
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - metal 1.2
   * - setup, func, SS
     - +85.9 ps
   * - setup, func, TT
     - +219.5 ps
   * - setup, func, FF
     - +289.5 ps
   * - hold, func, SS
     - +26.9 ps
   * - hold, func, TT
     - +15.0 ps
   * - hold, func, FF
     - +7.6 ps
   * - setup, shift, SS
     - +701.0 ps
   * - setup, shift, TT
     - +784.7 ps
   * - setup, shift, FF
     - +829.7 ps
   * - hold, shift, SS
     - +26.9 ps
   * - hold, shift, TT
     - +15.0 ps
   * - hold, shift, FF
     - +7.6 ps
   * - spares used, free
     - 58 (10 flops, 21 inverters, 8 buffers, 7 NAND2, 8 NOR2, 2 OAI22, 2 delay cells), 1,523 free
   * - frozen check against the punt layout
     - ports, pins, pin order, outline, placement and base layers: 0 changes; 0 cells added, removed,
       moved or resized; 122 nets routed again (goal at most 228)
   * - clock insertion (mean), skew, port skew
     - 217.0, 36.5, 25.6 ps
   * - power on the workload at SS, IR drop, wire length
     - 98.0 mW, 0.66%, 501,888 um
   * - DRC and router violations
     - 0, 0

What failed or went unchecked
-----------------------------

- The spares take 2.93% of the placed cells by count and 2.37% by area, against a budget of 2%
  (``signoff/pending``, spare_budget).
- Mutants 104 and 105 survive on the three designs (``signoff/pending``).
- No test moves the recheck or the primary check with stalls.
- The reach of the spares is measured to an island, not to a free spare of each master.
- The 1.1 punt database's hold cells were not counted by class.
