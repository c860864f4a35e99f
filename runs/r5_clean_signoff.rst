R5: make signoff from a clean checkout
======================================

Commit 01ff21e, a fresh clone with an empty ``build/``, ``make signoff``: synthesis, every layout stage to
GDS, the whole sign-off command and the project's own checks, in 27 minutes on 8 threads. The verdict was
SIGNOFF PASS with 29 checks passed, including record: every main figure came out equal to R4's
(``runs/signoff.csv``), so the flow rebuilds the signed-off layout exactly from committed files. The own
checks all passed (7 passed, 0 failed in the script's count, with the layout and sign-off steps).

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - setup slack, func, SS
     - +92.5 ps
     - +92.5 ps
   * - hold slack, func, FF
     - +5.9 ps
     - +5.9 ps
   * - clock insertion (mean), skew
     - 230.8 ps, 29.9 ps
     - 230.8 ps, 29.9 ps
   * - IR drop at SS
     - 0.57%
     - 0.57%
   * - placed cells
     - 60,941
     - 60,941
   * - clock insertion and skew by the own check
     - 279.3 ps, 39.5 ps
     - 279.3 ps, 39.5 ps
   * - SLVT share
     - 0.43%
     - 0.43%
