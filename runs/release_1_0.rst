R9: release 1.0
===============

Commit 92371f6 is release 1.0. From a fresh clone of it, ``make signoff`` built the frozen block to GDS,
the ECO database from it and the hand-off views of both, ran the sign-off on both configurations and the
own checks on both layouts. ``signoff run --release`` then ran on each configuration in the same clone.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff``
     - 15 steps passed, 0 failed: both layouts and both sets of views built, the sign-off of both
       configurations, and the own checks on both layouts
   * - ``signoff run signoff/molokai.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 28 checks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/molokai_eco.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 29 checks; not applicable: lock, antenna, rebuilt, levels, faults
   * - own checks, frozen layout
     - scan shift through 16 chains (2,186 cycles), four-state reset, SLVT share 0.43%, outline as
       frozen, clock tree (insertion 280.1 ps at the latest pin, skew 39.2 ps with the SRAM pins): all pass
   * - own checks, ECO layout
     - scan shift through 16 chains (2,192 cycles), four-state reset on the patched netlist, SLVT share
       0.43%, outline as frozen, clock tree: all pass
   * - ``signoff run signoff/molokai.toml --release``
     - SIGNOFF PASS with the release flag, 28 checks, nothing held open
   * - ``signoff run signoff/molokai_eco.toml --release``
     - SIGNOFF PASS with the release flag, 29 checks, nothing held open

Lines from the logs::

  SIGNOFF PASS molokai: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS molokai_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  15 passed, 0 failed

The two release runs ran beside each other and beside the ECO sign-off of ``make signoff``, with four jobs
each, and gave the same lines with the release flag set.

The record check of both configurations passed (18 items each): every main figure is within 2% of
``runs/signoff.csv``, and the figures below equal those of R7 and E1 exactly, since every tool of the flow
is deterministic. The ECO's ``frozen`` check gave 44 cells added, 2 removed, 0 resized, 0 moved and 84
nets rerouted, as in E1.

Figures of both databases
-------------------------

From the sign-off reports of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (R9)
     - ECO (R9)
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


What failed or went unchecked
-----------------------------

Nothing failed. What the checks leave out, from their notes, and what stays open:

- Lock had nothing to compare in the clone, which has no locked files beside it; it passes in the
  working checkout.
- ASAP7 has no LVS deck: LVS traces the GDS's metal and vias to the cells' pins and extracts no device.
  71,841 DRC markers in 17 rules that stock blocks break too are not judged.
- The SRAM macros are black boxes with typical-only timing views, so every figure through them is an
  estimate. One set of RC rules serves the slow and the fast corner, and power leaves glitches out.
- Equivalence and the RTL comparison hold ``scan_en`` at 0; the chains are the own scan shift check's.
- Control mutants 104 and 105 survive on both designs and change nothing at the ports
  (``signoff/pending``).
- The placed cell count, 60,944 frozen and 60,986 with the ECO, stays above the plan's estimate of about
  50,000 (``signoff/pending``).
- The ECO's cells stand beside their register groups, not in the free area beside the adjacency macro
  (runs/eco_punt.rst). No check bounds a new register's distance from its clock leaf, and no test moves
  the recheck with stalls.
- The plan's M8 mesh over the macros was not built (doc/integration.rst).
