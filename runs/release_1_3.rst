R15: release 1.3
================

Commit a584e0a is release 1.3. It gates each SRAM macro's clock with its chip enable, the one change of
the RTL since its freeze at 8f63ab9, made for power on the reason that release 1.2's sign-off power report
gives (run R14). The gated base places, hangs and sizes each macro's gate for release 1.2's macro clock
arrivals, and the punt change and the reason 2 change are made again on it by their scripts. The testbench,
reference model, constraints, outline, pins, macro placements and spare islands are those of release 1.2,
and the late changes' patches are unchanged.

From a fresh clone of the commit, ``make signoff SIGNOFF_ARGS=--release`` built the three databases to
GDS with their views, ran the sign-off on the three configurations with the release bars, and ran the own
checks on the three layouts. The release flag was given to the sign-off runs of ``make signoff`` itself,
so that each configuration's whole run is also its release run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 28 steps passed, 0 failed, in 77 minutes: the three layouts and their views built, the sign-off of
       the three configurations, and the own checks on the three layouts
   * - ``signoff run signoff/molokai.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 29 checks; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``signoff run signoff/molokai_eco.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 30 checks; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff run signoff/molokai_metal_eco.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 30 checks; not applicable: antenna, rebuilt, levels, faults
   * - own checks, frozen layout
     - scan shift through 16 chains, floorplan and scan with the spares, the spare fault, four-state
       reset, SLVT share, outline, clock tree, the SRAM clock gate checks on the workload, stall and shift
       runs and their fault (the check fails the copy with the protection banks' enable tied high): all pass (scan shift 2,186 cycles)
   * - own checks, punt layout
     - scan shift, floorplan and scan, four-state reset, SLVT share, outline, clock tree: all pass (scan shift 2,190 cycles)
   * - own checks, metal layout
     - scan shift, floorplan and scan with 58 used and 1,523 free spares, four-state reset on the
       twice-patched netlist, SLVT share, outline, clock tree: all pass (scan shift 2,194 cycles)
   * - CI dry run, ``.ci/run`` with an empty ``HOME`` on another clean clone
     - 11 steps passed, 0 failed, in 14.0 minutes beside the release run

Lines from the logs::

  SIGNOFF PASS molokai: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS molokai_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS molokai_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s   (each configuration)
  PASS  lock         3 of 3 items passed, 0 s     (each configuration)
  SRAM GATES PASS workload: 15 wrapper, 3 table and 6 capture checkers, 941322 checks
  SRAM GATES PASS stalls: 15 wrapper, 3 table and 6 capture checkers, 513462 checks
  SRAM GATES PASS shift: 15 wrapper, 3 table and 6 capture checkers, 3786 checks
  failing wrapper molokai_tb.dut.u_protection.u_prot_bank[0]   (to [7], in the fault's copy)
  CLOCK insertion 263.4 ps, limit 350 ps
  CLOCK skew 42.5 ps, limit 80 ps
  28 passed, 0 failed

The clone stood where the lock check could reach the locked files, so it compared them and passed. The
record check of each configuration passed against ``runs/signoff.csv`` as R14 wrote it, and every figure
of the three reports equals R14's but the RTL simulation's run time. The routed DEFs of the three databases
are byte for byte those of R14, and their GDS files are equal to R14's apart from the dates in the library
and structure headers, compared record by record.

Release 1.2 against 1.3
-----------------------

Sign-off's figures of the three databases, from the release runs of 1.2 (R13) and 1.3 (this run). Slack
is the worst of its mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - figure
     - frozen 1.2
     - frozen 1.3
     - punt 1.2
     - punt 1.3
     - metal 1.2
     - metal 1.3
   * - power, workload at SS
     - 97.9 mW
     - 57.7 mW
     - 98.0 mW
     - 57.8 mW
     - 98.0 mW
     - 57.8 mW
   * - of which macros
     - 71.9 mW
     - 31.8 mW
     - 71.9 mW
     - 31.8 mW
     - 71.9 mW
     - 31.8 mW
   * - setup, func, SS
     - +89.8 ps
     - +132.6 ps
     - +88.1 ps
     - +132.2 ps
     - +85.9 ps
     - +131.4 ps
   * - setup, shift, SS
     - +701.0 ps
     - +688.6 ps
     - +701.0 ps
     - +688.6 ps
     - +701.0 ps
     - +688.6 ps
   * - hold, both modes, FF
     - +7.6 ps
     - +7.2 ps
     - +7.6 ps
     - +7.3 ps
     - +7.6 ps
     - +7.3 ps
   * - hold, both modes, SS
     - +26.4 ps
     - +23.3 ps
     - +26.4 ps
     - +23.3 ps
     - +26.9 ps
     - +24.7 ps
   * - cell area with spares
     - 9,557.0 um2
     - 9,523.6 um2
     - 9,562.0 um2
     - 9,528.5 um2
     - 9,562.0 um2
     - 9,528.5 um2
   * - clock insertion, skew
     - 217.0, 36.5 ps
     - 219.4, 36.9 ps
     - 217.0, 36.5 ps
     - 219.4, 36.9 ps
     - 217.0, 36.5 ps
     - 219.5, 36.5 ps
   * - port skew
     - 25.6 ps
     - 25.9 ps
     - 25.6 ps
     - 26.0 ps
     - 25.6 ps
     - 26.1 ps
   * - wire length
     - 499,602 um
     - 507,431 um
     - 500,429 um
     - 508,231 um
     - 501,888 um
     - 509,586 um
   * - IR drop, worse rail
     - 0.66%
     - 0.59%
     - 0.66%
     - 0.59%
     - 0.66%
     - 0.59%
   * - ingress, latency
     - 487.8 Gb/s, 13 cycles
     - 487.8 Gb/s, 13 cycles
     - 487.6 Gb/s, 13 cycles
     - 487.6 Gb/s, 13 cycles
     - 487.6 Gb/s, 13 cycles
     - 487.6 Gb/s, 13 cycles

The power figures are estimates of the kit's macro model, which charges a clock edge with the macro
disabled: a compiled SRAM that gates its clock inside on chip enable would save most of the 40 mW by
itself. Run R14 gives the macros' clock arrivals against 1.2, the hold cells by class and the worst SRAM
paths.

What failed or went unchecked
-----------------------------

- Nothing failed. The CI dry run and the release run shared the machine for their first 14 minutes.
- Mutants 104 and 105 survive, as in release 1.2, and are listed in ``signoff/pending`` with the spare
  budget and the placed-cell estimate. They are project rows, not sign-off items, and the release runs
  passed with them listed.
- The SRAM gate checks run on the RTL. The enable's timing to each gate is judged by sign-off's timing
  checks alone.
