R3: first full pass to GDS and sign-off
=======================================

Commit 43f2190, ``make gds`` then ``signoff run signoff/molokai.toml`` (both modes, slow, typical and fast
corners). The layout came through the clock tree, global and detailed routing, fill and the GDS merge in
about a minute of tool time. Two floorplan faults had to be fixed before detailed routing finished:

- The macro strip started on the first placement row, 24 nm off the M4 pin tracks, so the router found no
  access point on 2,041 macro pins (DRT-0073). The strip now starts on the first row that is on the macros'
  M4 pitch.
- Macros placed back to back stood 10 to 20 nm apart, which left 14 spacing markers on M1 to M4. They now
  keep 0.1 um.

The first sign-off of the routed block also found 282 ports without a buffer and 7 pins of the scan-enable
tree over the slew limit (365 ps against 320 ps). The clock-tree stage now buffers the ports, and the
repair after global route lifts the scan-enable case analysis, under which the flow's timer had not seen
those nets.

.. list-table:: sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - placed cells (no taps or fill)
     - 60,941, of which about 9,800 are hold padding
   * - cell area, utilization
     - 9,746.3 um2, 60.9%
   * - setup slack, func, SS / TT / FF
     - +92.5 / +223.2 / +292.6 ps
   * - hold slack, func, SS / TT / FF
     - +18.6 / +13.9 / +5.9 ps
   * - setup slack, shift, SS
     - +683.0 ps
   * - clock insertion (mean), skew, clock slew at TT
     - 230.8 ps, 29.9 ps, 34.3 ps
   * - port-register skew
     - 12.2 ps
   * - router violations, DRC violations
     - 0, 0 (71,749 markers in 17 rules that stock blocks break too)
   * - power on the workload (typical corner)
     - 94.1 mW, 71.9 mW of it in the macros
   * - static IR drop (typical corner)
     - 0.59% (4.1 mV)

Passed: lock, design, size, structure, crossings, equiv, rtl, grid, lvs, placement, parasitics,
electrical, slack, corners, macros, power, exceptions, clocks, constrained, sdc, ir, routing and drc.
Failed: bench, coverage, mutants and gatesim, all because the testbench does not yet pass on the RTL
(its reset-window check ends one cycle later than the interface allows, and other runs miss their own
coverage targets); goals, because the failing bench measured no figure; record, because no run had been
recorded. The IR drop of this run is at the typical corner; the configuration now names the slow corner,
where the specification states its limit.

The mutant check also showed that the RTL as the netlist writer prints it did not pass the workload: the
ring node's data capture wrote each 16-bit word through a shifted mask, which one simulator sizes to 16
bits after the netlist writer has printed it, so only the first data word of a ring write arrived. The
capture now selects each word's slot by a constant index.
