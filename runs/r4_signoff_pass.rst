R4: sign-off pass
=================

Commit 93f35dd, ``signoff run signoff/molokai.toml --record`` on the layout of R3 (the netlist and the
routed database are unchanged since 43f2190), with the nine-run testbench of a2c97cf. The verdict was
SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to
judge (the kit has no antenna rules, and the block has no hardened level, listed views or faults). The
figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack, func
     - setup +92.5 / +223.2 / +292.6 ps and hold +18.6 / +13.9 / +5.9 ps at SS / TT / FF
   * - slack, shift
     - setup +683.0 ps at SS, hold +5.9 ps at FF
   * - clocks
     - insertion 230.8 ps (mean), skew 29.9 ps, clock slew 34.3 ps at TT, port-register skew 12.2 ps
   * - ir (slow corner)
     - 0.57% (3.6 mV) on the worse rail, fed over the 31 M9 pin pairs
   * - power (workload, typical corner)
     - 98.2 mW, of which 71.9 mW in the macros and 2.4 mW leakage
   * - routing, drc, lvs
     - 0 router violations, 0 DRC violations outside the 17 rules that stock blocks break, LVS clean
   * - bench, gatesim
     - nine runs pass on the RTL, on the synthesized netlist and on the final netlist, from three random
       starts and from all ones
   * - coverage, mutants
     - at least 90% of lines and branches; mutant bars met, with five control mutants surviving
   * - goals
     - ``bench_ingress_gbps`` 487.8 (at least 400), ``bench_latency_cycles`` 13 (at most 16)

The project's own checks then ran on the final layout: the scan shift through all 16 chains (2,186
cycles, no mismatch), the four-state reset run (no control output unknown after reset), the SLVT share
(0.43% of 60,941 cells), the frozen outline (60.89% utilization) and the clock tree at the slow corner
with the router's extraction (insertion 279.3 ps at the latest pin, an SRAM clock pin, and 39.5 ps of skew
between the earliest and latest pins, registers and SRAMs together). All passed.

Not met, and not a sign-off check: the plan's estimate of about 50,000 placed cells. The block has 60,941,
because hold padding (9,787 cells, 6,218 of them on scan inputs, 1,282 at registers fed from the input
ports and 443 at SRAM inputs, as run R7 measured on this layout) came on top of
the 50,060 placed before the tree, at the smallest skid depth. Also left open: the five surviving control
mutants, which are to be answered with better tests.
