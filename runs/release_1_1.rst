R11: release 1.1
==================

Commit f42677d is release 1.1. It changes the layout flow of release 1.0 (commit 92371f6) and nothing
else: the chains are laid along the clock tree, the SRAM clocks are tapped one level earlier, hold is
repaired to margins measured on release 1.0 and only where it misses them, and a finish stage after
detailed routing keeps 5 ps of hold at sign-off (run R10). The RTL, testbench, reference model,
constraints, port budgets, outline, pins, macro placements and the late change's patches are those of
release 1.0, and the punt ECO was made again on the new frozen database.

From a fresh clone of the commit, ``make signoff`` built the frozen block to GDS, the ECO database from it
and the hand-off views of both, ran the sign-off on both configurations and the own checks on both
layouts. ``signoff run --release`` then ran on each configuration in the same clone.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff``
     - 17 steps passed, 0 failed, in 49 minutes: both layouts and both sets of views built, the sign-off
       of both configurations, and the own checks on both layouts
   * - ``signoff run signoff/molokai.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 28 checks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/molokai_eco.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 29 checks; not applicable: lock, antenna, rebuilt, levels, faults
   * - own checks, frozen layout
     - scan shift through 16 chains (2,186 cycles), floorplan and scan on the routed DEF (chains of 1,088
       or 1,089 flops on ``clk``), four-state reset, SLVT share 0.60%, outline as frozen, clock tree
       (insertion 266.1 ps at the latest pin, skew 37.0 ps with the SRAM pins): all pass
   * - own checks, ECO layout
     - scan shift through 16 chains (2,190 cycles), floorplan and scan on the routed DEF (chains of up to
       1,091 flops), four-state reset on the patched netlist, SLVT share 0.60%, outline as frozen, clock
       tree (266.1 ps, 37.1 ps): all pass
   * - ``signoff run signoff/molokai.toml --release``
     - SIGNOFF PASS with the release flag, 28 checks, nothing held open
   * - ``signoff run signoff/molokai_eco.toml --release``
     - SIGNOFF PASS with the release flag, 29 checks, nothing held open

Lines from the logs::

  SIGNOFF PASS molokai: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS molokai_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  17 passed, 0 failed
  PASS  record       18 of 18 items passed, 0 s
  PASS  frozen       6 of 6 items passed
  SIGNOFF PASS molokai: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (--release)
  SIGNOFF PASS molokai_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults      (--release)

The two release runs ran beside the sign-off runs of ``make signoff`` and beside each other, with
four jobs each. The record check of both configurations passed (18 items each) against ``runs/signoff.csv`` as
R10 wrote it, and every figure of this run equals R10's exactly, since every tool of the flow is
deterministic. The ECO's ``frozen`` check gave 41 cells added, 2 removed, 0 resized, 0 moved and 80 nets
rerouted, within the goals of 54 and 162, and its ``goals`` check passed.

Release 1.0 against 1.1
-----------------------

Sign-off's figures of both releases' runs (R9 and this run), and hold cells from the own ``hold_cells``
report (FF, functional mode, hand-off SPEF, with the constraints read again on it, so R7's table of 1.0
differs from these by a few cells between classes).

.. list-table::
   :header-rows: 1

   * - figure
     - frozen 1.0 (R9)
     - frozen 1.1 (R11)
     - ECO 1.0 (R9)
     - ECO 1.1 (R11)
   * - setup, func SS (ps)
     - +91.0
     - +103.4
     - +90.8
     - +101.9
   * - setup, func TT (ps)
     - +223.2
     - +229.6
     - +221.8
     - +229.0
   * - setup, func FF (ps)
     - +291.7
     - +298.9
     - +291.5
     - +298.5
   * - setup, shift SS (ps)
     - +680.8
     - +683.6
     - +680.8
     - +683.6
   * - setup, shift TT (ps)
     - +774.6
     - +773.3
     - +774.3
     - +773.4
   * - setup, shift FF (ps)
     - +822.1
     - +821.2
     - +821.9
     - +821.3
   * - hold, func SS (ps)
     - +16.6
     - +25.7
     - +18.2
     - +25.7
   * - hold, func TT (ps)
     - +13.8
     - +15.0
     - +13.5
     - +15.0
   * - hold, func FF (ps)
     - +6.6
     - +7.0
     - +6.6
     - +7.1
   * - hold, shift SS (ps)
     - +16.6
     - +25.7
     - +18.2
     - +25.7
   * - hold, shift TT (ps)
     - +13.8
     - +15.0
     - +13.5
     - +15.0
   * - hold, shift FF (ps)
     - +6.6
     - +7.0
     - +6.6
     - +7.1
   * - hold cells, scan inputs
     - 6,216
     - 26
     - 6,217
     - 26
   * - hold cells, other register inputs
     - 1,945
     - 787
     - 1,958
     - 788
   * - hold cells, registers fed from input ports
     - 1,184
     - 1,337
     - 1,174
     - 1,337
   * - hold cells, SRAM inputs
     - 442
     - 324
     - 442
     - 324
   * - hold cells, total
     - 9,787
     - 2,474
     - 9,791
     - 2,475
   * - placed cells
     - 60,944
     - 53,719
     - 60,986
     - 53,758
   * - cell area (um2)
     - 9,746.6
     - 9,327.6
     - 9,751.8
     - 9,332.5
   * - utilization (%)
     - 60.89
     - 59.73
     - 60.91
     - 59.74
   * - power at SS, workload (mW)
     - 98.2
     - 97.9
     - 98.3
     - 98.0
   * - clock power (mW)
     - 5.62
     - 5.63
     - 5.63
     - 5.63
   * - insertion, mean at SS (ps)
     - 230.6
     - 231.8
     - 230.6
     - 231.9
   * - skew, port skew (ps)
     - 30.0, 23.5
     - 24.4, 17.9
     - 30.0, 23.5
     - 24.4, 17.9
   * - wire length (um)
     - 513,106
     - 498,753
     - 514,016
     - 499,581
   * - vias
     - 626,451
     - 592,619
     - 627,090
     - 593,288
   * - router, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - IR drop (%)
     - 0.57
     - 0.92
     - 0.57
     - 0.92
   * - ingress (Gb/s), latency (cycles)
     - 487.8, 13
     - 487.8, 13
     - 487.6, 13
     - 487.6, 13

Release 1.0 repaired every end 10 ps past the uncertainty and a little further; release 1.1 repairs to the
derived margins, only where an end misses them, and then lifts the few ends below 9 ps by the router's
extraction after routing, which left +7.0 ps of hold at FF at sign-off against 1.0's +6.6 ps. Hold at SS
rose to +25.7 ps, because the finish stage pads by the fast corner. Setup gained 12.4 ps at SS; we did not trace
the worst path's change, though the worst path into an SRAM lost a hold cell of 99.8 ps (run R10). Power
at SS fell by 0.3 mW with the 7,225 cells that went.

Not run or not checked
----------------------

- Shift-mode hold was not classified by hold cell; its worst hold is the functional one, as in 1.0.
- The SRAM timing views are typical only, so every figure through a macro is an estimate.
- The hold margins rest on one database's measurements, and sign-off's extraction has one RC corner.
- The static drop rose from 0.57% to 0.92% on VSS, at the tree buffer that now feeds the eight protection
  banks' clock buffers (run R10); it stays under half of the 2% limit.
- Sign-off's own figures cover both releases; the hold cells by class come from the own report, and the
  1.0 columns of that row were measured again with this release's script.
- The CI run (``.ci/run`` on a clean clone of this commit, empty ``HOME``) passed its 7 steps in 11 minutes.
