R2: first placement
===================

Commit 75e9eaf, ``make place_report check_floorplan``. Synthesis gave 46,245 cells (7,451.6 um2; 16,533
flops, 45 clock gates; LVT 36.5%, RVT 62.9%, SLVT 0.6%). The floorplan took 54% utilization at 1.25:1:
(7,451.6 + 11,938.1) / 0.54 = 35,907 um2 of core, a die of 214.3 x 171.5 um.

After the scan swap, stitching (15 chains of 1,088 or 1,089 core flops and one of 209 ring flops),
placement and design repair:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, taps included
     - 56,420
   * - cells without taps
     - 50,060
   * - cell area
     - 9,121.5 um2
   * - utilization
     - 58.63%
   * - worst setup slack, placement parasitics
     - +45.4 ps
   * - worst setup slack, global-route parasitics
     - +38.0 ps
   * - worst hold slack, ideal clocks
     - -8.0 ps
   * - global-route overflow left
     - 0 (21,401 after the first pass)

The worst setup path is the carry chain of one 32-bit counter, then ``m_axis_tready`` into the skid's
stored-entry control. Placed timing is within 5% of the period, so no RTL change was needed for it. The
tightest global-route spot is 117% in the first repair channel, and 1.1% of the die is above 100%.

Unchecked here: clock tree, routing, DRC and IR drop. A first own grid analysis at this stage, before the
tree and with the macros' Liberty power, read 2.5% drop, over the 2% target; the grid is being reworked.
