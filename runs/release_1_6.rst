R23: release 1.6
================

Commit e83935e is release 1.6. It changes the bench only: every wait for ring traffic is sized in ring
time, the late changes' workload bounds the churn of its background events, and the metal bench runs at a
third clock ratio in ``make signoff`` and CI (record R21, *R21 and R22: the bench's waits in ring time*). The
design, constraints, layout scripts and the late changes' RTL and model patches are those of release 1.5
(2c7fc90), so the four databases had to come out as 1.5's, and the 1.2 GHz grade had to be signed off.

From a fresh clone of the commit, ``make signoff SIGNOFF_ARGS=--release`` built the four databases to GDS
with their views, ran the sign-off on the four configurations with the release bars, ran the own checks
on the four layouts and the metal bench at 0.9 ns.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 42 steps passed, 0 failed, in 125 minutes
   * - ``signoff run signoff/molokai.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 29 checks; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``signoff run signoff/molokai_eco.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 30 checks; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff run signoff/molokai_metal_eco.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 30 checks; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff run signoff/molokai_fast.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 30 checks, bench, gate simulations, coverage, mutants, frozen
       and record among them; not applicable: antenna, rebuilt, levels, faults
   * - own checks on the four layouts
     - all pass: on the three 1.0 GHz layouts as in release 1.5; on the grade the floorplan check against
       the frozen routed DEF, the pin fault, scan shift, floorplan and scan, spare fault, four-state, SLVT
       share, outline, clock tree, and the SRAM gate checks (now with their bench verdicts) and their fault
   * - ``make bench_ratio`` (in ``make signoff``)
     - every run of the metal bench passes at 0.9 ns against 5 ns, 12 of 12
   * - CI dry run, ``.ci/run`` with an empty ``HOME`` on another clean clone of e83935e
     - 15 steps passed, 0 failed, in 18.0 minutes (1,082 s) beside the release run; the grade's bench check
       now passes (16 of 16 items, SIGNOFF PARTIAL for the checks left out), and so does the new step
       ``bench_ratio``

Lines from the logs::

  SIGNOFF PASS molokai: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS molokai_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS molokai_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS molokai_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  bench        16 of 16 items passed, 588 s      (molokai_fast)
  PASS  gatesim      24 of 24 items passed, 1778 s     (molokai_fast)
  PASS  mutants      2 of 2 items passed, 1863 s       (molokai_fast)
  bench at 0.9 ns: 0 of 12 runs failed
  signoff: failed: none
  42 passed, 0 failed
  ci exit 0 in 1082 s

The four databases against release 1.5
--------------------------------------

The routed DEFs of the frozen block, the punt change, the metal change and the 1.2 GHz grade are byte for
byte those of release 1.5's release run (R20). Their GDS files are equal to 1.5's record by record apart
from the dates in the library and structure headers (``scripts/gds_compare.py``: 12,466,326, 12,475,375,
12,487,082 and 12,423,222 records; 214, 215, 215 and 241 header dates not compared).

Sign-off's figures against R20's (``report.json`` of each configuration):

.. list-table::
   :header-rows: 1

   * - configuration
     - figures equal to R20's
     - figures that differ
   * - ``molokai``
     - 96 of 97
     - the RTL simulation's run time
   * - ``molokai_eco``
     - 93 of 102
     - power on the workload 57.7734 against 57.7737 mW, with its six parts and the workload's energy
       (1,519.601 against 1,519.610 nJ), from the workload's bounded churn; the RTL simulation's run time
   * - ``molokai_metal_eco``
     - 93 of 102
     - power 57.7913 against 57.7916 mW, its parts and energy, from the same cause; the RTL simulation's
       run time
   * - ``molokai_fast``
     - 87 of 98, and 4 new
     - coverage (99.182% of lines, 97.794% of branches) and mutants (100% and 90%), which R20 could not
       measure; the bench's shortest and longest run (12,899 and 177,808 against 12,725 and 153,785
       cycles); power 61.8223 against 61.8224 mW, its parts and energy; the RTL simulation's run time.
       Against R22 only the RTL simulation's run time differs

The bench, coverage and mutant figures of the three 1.0 GHz configurations equal R20's, and so R16's
(whose bench shortest run has differed from R14's since release 1.4's tests): their runs drive the same
port values as release 1.5's but the late changes' workload, whose churn now differs and whose bench
figures are still equal. So every figure of the README's four columns stands as R14 and R19 measured it,
with the grade's power as R22 recorded it.

What failed or went unchecked
-----------------------------

- Nothing failed in the release run.
- The late changes' workload at 1.0 GHz is not release 1.5's stimulus: its background events keep at most
  two of the six egress next hops down (review row B2), which moves power on ``molokai_eco`` and
  ``molokai_metal_eco`` by 0.0003 mW. Every other 1.0 GHz run drives release 1.5's port values (R21).
- The cause of the two simulators' different draws at 833 ps rests on the edge arithmetic and the runs,
  not on a draw-by-draw trace in both simulators (R21). The runs at 0.9 ns are made in the project's
  simulator only.
- Carried from release 1.5: two control mutants (104 and 105) survive on every configuration; the spares
  take 2.96% of the placed cells by count and 2.38% by area against 2%; the M8 mesh over the macros was
  not built; the router's extraction gap of 3.7 ps; the hold margins from one database; at placement the
  grade's scan outputs at -57.7 ps in func, mended by the tree stage.
