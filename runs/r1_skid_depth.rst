R1: skid depth from the first synthesis
=======================================

The first synthesis of the whole RTL ran at every output skid depth from 4 to 12, on one frozen copy of
the RTL (commit f9ea200), at the slow corner with LVT flops and every register kept. Each skid entry
costs about 1,640 cells, 586 of them flops.

.. list-table::
   :header-rows: 1

   * - SKID_DEPTH
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - synthesized cells
     - 45,724
     - 47,058
     - 48,358
     - 51,043
     - 52,070
     - 54,079
     - 55,129
     - 57,104
     - 58,828

Placement and repair were expected to add about 10%, so depth 4 (about 50,300 placed cells) comes nearest
the planned 50,000. Every depth from 4 to 12 keeps the output busy (the specification's flow-control
section), so depth 4 costs no throughput. We set ``SKID_DEPTH`` to 4.

The worst paths at synthesis were the 32-bit counter increments, the stage-9 record into the rewrite's
inserted block (a select with fanout 120), the rewrite controls into the realigner's lane selects, and
``m_axis_tready`` into the skid's occupancy adders. All met 1.0 ns by the synthesis estimate, with 6 ps to
spare at depth 8.
