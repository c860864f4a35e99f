R20: release 1.5
================

Commit 2c7fc90 is release 1.5. It adds the 1.2 GHz grade ``molokai_fast`` (runs R17 to R19): the metal
configuration's function synthesized and laid out afresh at 833 ps in the frozen block's die, pins and
macro places, with its configuration, patches, own checks, CI steps and documents. The frozen sources,
constraints and layout scripts, and the late changes' patches, are those of release 1.4 (3591a58), so
the three 1.0 GHz databases had to come out as 1.4's.

From a fresh clone of the commit, ``make signoff SIGNOFF_ARGS=--release`` built the four databases to GDS
with their views, ran the sign-off on the four configurations with the release bars, and ran the own
checks on the four layouts.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 39 steps passed, 2 failed (``fast_signoff`` and ``fast_sram_gates``, below), in 118 minutes
   * - ``signoff run signoff/molokai.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 29 checks; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``signoff run signoff/molokai_eco.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 30 checks; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff run signoff/molokai_metal_eco.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 30 checks; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff run signoff/molokai_fast.toml --release`` (in ``make signoff``)
     - SIGNOFF FAIL: 26 checks passed, ``record`` and ``frozen`` among them; failed: ``bench``, ``gatesim``,
       ``coverage`` and ``mutants``, every failing item on the pending list, which the release bars do not
       let stand open; not applicable: antenna, rebuilt, levels, faults
   * - own checks on the four layouts
     - all pass on the three 1.0 GHz layouts, as in release 1.4; on the grade all pass (floorplan against the
       frozen routed DEF, pin fault, scan shift, floorplan and scan, spare fault, four-state, SLVT share,
       outline, clock tree, SRAM gate fault) but ``fast_sram_gates``, whose gate checks pass and whose
       bench runs fail as listed
   * - CI dry run, ``.ci/run`` with an empty ``HOME`` on another clean clone of 2c7fc90
     - 14 steps passed, 0 failed, in 16.5 minutes (990 s) beside the release run; the grade's four steps
       (function checks, placement, placed equivalence, early sign-off) passed in its background chain,
       its bench check OPEN on the four listed runs

Lines from the logs::

  SIGNOFF PASS molokai: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS molokai_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS molokai_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL molokai_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s   (molokai_fast)
  signoff: failed: fast_signoff fast_sram_gates
  39 passed, 2 failed
  ci exit 0 in 990 s

The three 1.0 GHz databases against release 1.4
-----------------------------------------------

The routed DEFs of the frozen block, the punt change and the metal change are byte for byte those of
release 1.4's release run (R16). Their GDS files are equal to 1.4's record by record apart from the dates
in the library and structure headers (``scripts/gds_compare.py``: 12,466,326, 12,475,375 and 12,487,082
records, 214, 215 and 215 header dates not compared). Of the sign-off figures (97 for the frozen block, 102 for each late change) only the RTL simulation's run
time differs from 1.4's, so every figure of the README's 1.0 GHz columns stands as R14 measured it.

The 1.2 GHz grade
-----------------

The release run's routed DEF of the grade is byte for byte that of run R19, so every figure of R19 holds
(*R17 to R19: the 1.2 GHz speed grade*):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - release 1.5
   * - timing at 833 ps, every corner, both modes
     - setup +42.6 ps in func at SS (+545.3 ps in shift), hold +6.8 ps at FF (+26.3 ps at SS)
   * - power on the 833 ps workload, at most 70 mW
     - 61.8 mW
   * - insertion, skew at SS, at most 350 and 80 ps
     - mean 213.9 ps, skew 37.6 ps; latest register pin 261.1 ps, skew 40.1 ps with the SRAM pins (own
       check)
   * - port skew against the 41.7 ps window
     - 29.4 ps
   * - SLVT share, at most 28%
     - 0.96%
   * - static IR drop, at most 2%
     - 0.82%
   * - latency, ingress figure
     - 13 cycles, 487.4 bits a cycle (584.9 Gb/s at 1.2 GHz)
   * - design cells, at most 11,000 um2
     - 9,335.0 um2, 53,457 cells with the spares apart
   * - pins and die as released
     - equal (sign-off's ``frozen`` check and the floorplan check against the frozen DEF)

What failed or went unchecked
-----------------------------

- ``molokai_fast`` is not signed off. Four of the released bench's twelve runs fail at 833 ps against the
  5 ns ring clock on lengths that the bench counts in core cycles: ``test=stalls`` (two ring reads in a
  112 ns stall phase where it asks for four) and one bubble window in each of ``test=events``, ``punt`` and
  ``no_repair`` (100 packets end before the ring read's bubble). Their gate simulations fail with them on
  both netlists, and coverage and mutants, which need every run to pass, were not measured. With the
  phases and the stream twice as long in a copy of the bench, all four pass at 833 ps
  (``make fast_bench_probe``); the released bench was not changed. Without ``--release`` the same run
  reads SIGNOFF OPEN (R19).
- ``fast_sram_gates``: the SRAM gate checks pass in all three runs at 833 ps, but the runs' bench verdicts
  fail, ``test=stalls`` as above and ``test=workload``, whose stream forwards 99 repaired packets in the
  simulator where the bench asks for 100.
- The grade's coverage and mutant draw are therefore unmeasured; its RTL is the metal configuration's,
  whose figures at 1.0 GHz stand (99.182% of lines, 97.794% of branches, 30 of 30 and 18 of 20 mutants).
- At placement the grade's scan outputs in the functional mode are at -57.7 ps, beyond the plan's bar of
  -42 ps; the tree stage's repair mends them, and the routed layout meets timing.
