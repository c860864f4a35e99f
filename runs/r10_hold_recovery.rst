R10: hold padding recovered
===========================

Release 1.0 met every target, but 9,787 of its 60,944 placed cells were hold cells (R7): 6,216 on scan
inputs, 1,906 on other register inputs, 1,223 at registers fed from input ports and 442 at SRAM inputs.
This revision changes the layout flow only. The RTL, the constraints, the port budgets, the outline, the
pins and the macro placements stay as released, and the late change is made again on the new frozen
database with the same patches. We made three changes, each measured on the frozen layout with the
own ``hold_cells`` report (FF, functional mode, the hand-off SPEF) before the next.

.. list-table::
   :header-rows: 1

   * - hold cells by class
     - 1.0 (R7, 8f63ab9)
     - chains on the tree, SRAM taps (c56aadf)
     - derived margins (90ada3f)
     - pad only what misses (bdfe606)
     - finish stage to 5 ps at sign-off (ba1b9f0)
   * - scan inputs (SI)
     - 6,216
     - 52
     - 30
     - 17
     - 26
   * - other register inputs
     - 1,906
     - 2,791
     - 2,432
     - 776
     - 787
   * - registers fed from input ports
     - 1,223
     - 1,295
     - 1,541
     - 1,289
     - 1,337
   * - SRAM inputs
     - 442
     - 319
     - 364
     - 324
     - 324
   * - total
     - 9,787
     - 4,457
     - 4,367
     - 2,406
     - 2,474
   * - placed cells
     - 60,944
     - 55,704
     - 55,615
     - 53,651
     - 53,719

A cell that pads endpoints of several classes counts once, in the class of its worst endpoint, so cells
move between classes from one layout to the next when a repair pads a shared driver instead of each
endpoint.

Scan chains ordered on the clock tree
-------------------------------------

The chains are stitched after global placement as a serpentine through placement bands. Neighbours on a
chain then hang on different leaf buffers, and each SI path pays the early derate on the launch clock and
the late derate on the capture clock over nearly the whole insertion: at FF in R7 the padded SI pins saw a
launch of 124.7 ps, a capture of 146.4 ps and only 8.1 ps of common-path credit.

``flow/scan_restitch.tcl`` now lays every chain again once the tree is built and before its hold repair.
It walks each clock's tree from the clock port down. At every clock net it visits the flops on that net
and the subtrees of its buffers and gates nearest first from where the walk stands, and finishes a subtree
before it starts the next. The flops of one leaf buffer therefore follow each other, and the walk leaves a
leaf's group for the nearest group under the same parent. The core clock's walk is cut into 15 chains of
equal length (1,088 or 1,089 flops) and the ring clock's walk is chain 15. The rules of the placement
stitch stay: each chain keeps its clock and scan ports, no chain ends on a synchronizer's first stage, and
a chain of odd length gets an inverter before its scan output. Repeaters that served only the old scan
nets are removed (11 on this layout). The placement stitch is unchanged and is the starting order, so the
flow through global placement and its equivalence proof give the same placed DEF as release 1.0.

From ``reports/scan_restitch.txt`` (whole design)::

  SCAN RESTITCH leaves 1015 before, 454 after; leaf changes 8155 before, 438 after; SI wire 45467 um before, 37715 um after
  SCAN RESTITCH 11 old scan repeaters removed, 5 output inverters, 0 chain ends moved off synchronizer first stages

The SI padding fell from 6,216 cells to 52. The other register inputs rose from 1,906 to 2,791, because
the serpentine's SI padding had often sat on a flop's QN net and so also padded that flop's functional
loads, which now need cells of their own.

SRAM clock taps
---------------

Each macro's clock buffer used to hang on the branch net that feeds the leaf buffer of the nearest
register, so the macro's own buffer and wire put it one level behind its drivers. The buffer now takes the
input net of that branch's driver, one level earlier, as R7 proposed. The protection banks hang on a
level-5 net of the core tree and the repair and adjacency macros on leaf-level branch nets.

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - R7's estimate for the change
     - this layout
   * - insertion at SS, latest pin
     - 281.8 ps (an SRAM)
     - 273.8 ps (a register)
     - 266.1 ps (an SRAM; registers 265.8 ps)
   * - skew at SS, all pins
     - 38.9 ps
     - 45.1 ps
     - 37.0 ps
   * - worst read path, SS
     - +369.7 ps
     - +393.2 ps
     - +383.4 ps
   * - worst setup into an SRAM, SS
     - +140.4 ps
     - +103.3 ps
     - +189.6 ps
   * - worst hold into an SRAM, FF
     - +5.8 ps
     - +20.5 ps
     - +9.6 ps
   * - hold cells at SRAM inputs
     - 442
     - about 330 to 355
     - 324

Insertion and skew come from the own clock tree check (latest and earliest arrival at every register and
SRAM clock pin, SS, functional mode). The three path figures come from ``make sram_paths`` on sign-off's
extraction of each layout; on the 1.0 layout that report gives +364.2, +138.6 and +6.6 ps, within a few
picoseconds of R7's figures, which came from other reports. The macros now see their clock at 229.1 to
266.1 ps against 241.7 to 265.8 ps at the registers, so they no longer trail their drivers. The SRAM read
paths kept their slack. The setup into the macros gained instead of losing as R7 estimated: its worst path,
from ``u_lookup.s6_sids[34]`` to the adjacency macro's ``addr_in[0]``, carried a hold cell of 99.8 ps at SS
in 1.0 and carries none now, which outweighs the macro clock's arrival 29.5 ps earlier. The hold cells at SRAM inputs fell to 324, within
R7's estimate, although their margin rose from 10 to 13 ps.

Hold margin
-----------

Release 1.0 repaired hold to 10 ps over the constraints' 8 ps uncertainty, a figure set without
measurement. ``make hold_margin`` now measures, endpoint by endpoint at FF in functional mode, the hold
slack of a database under the estimates that the two repairs use (the clock tree stage's placement
estimate and the global-route estimate) and under sign-off's own extraction of the routed layout. It ran
on the 1.0 database (34,819 timed endpoints) with::

  make hold_margin THREADS=4 \
      HOLD_MARGIN_DB=<1.0 build>/layout/final.odb \
      HOLD_MARGIN_GLOBAL_DB=<1.0 build>/layout/7_global_route.odb \
      HOLD_MARGIN_SPEF=<1.0 build>/signoff/molokai/parasitics/FF.spef

Its worst routed slack, +6.56 ps, equals sign-off's +6.6 ps. The repair at global route sets the final
hold, so the margin follows from what the global-route estimate misses. After that repair an endpoint that
needed padding sits just above the margin with a hold cell beside it, and what such endpoints lose on the
way to the routed extraction is what the margin must hold. In 1.0 those are the endpoints with 10 to 14 ps
of global-route slack:

.. list-table::
   :header-rows: 1

   * - group
     - band of global-route slack
     - endpoints
     - worst loss
     - 0.1th percentile
     - 1st percentile
     - median
     - margin
   * - registers and ports
     - 10 to 14 ps
     - 1,119
     - 4.2 ps
     - 3.9 ps
     - 3.5 ps
     - 0.4 ps
     - 7 ps
   * - SRAM inputs
     - 10 to 20 ps
     - 50
     - 10.4 ps
     - 10.4 ps
     - 10.2 ps
     - 5.0 ps
     - 13 ps

Each margin is the worst loss in its band plus a reserve of 2 ps, rounded up to a whole picosecond. The
reserve is for a new layout's tail, since the band's worst loss lies only 0.3 ps below its 0.1th
percentile. Only one SRAM pin sits in the registers' band, so the SRAM band is widened to 20 ps. The SRAM
write-data nets run to several macros on long wires that the router puts on faster layers than the
estimate assumes, so their data arrives earlier than estimated (one address net to eight protection
banks: 33.7 ps estimated, 22.4 ps routed). Over all endpoints the losses reach 23 ps, but an endpoint that
loses that much has ample slack to start with and is never padded.

The clock tree stage's estimate misses by far more (up to 66 ps on SRAM write data and 62 ps on a scan
input from a port), because the placement estimate prices long wires at the lower layers' resistance.
That error is corrected by the repair at global route, so the clock tree stage takes the same margins.

``flow/settings.tcl`` now sets ``hold_margin`` to 7 ps and ``sram_hold_margin`` to 13 ps. The router's
repair takes one margin, so during each hold repair the macros' clock pins carry 6 ps more hold
uncertainty (14 ps in place of 8) and the constraints are restored after it.

Padding only what misses
------------------------

With the derived margins the count fell only to 4,367. The repair's log at global route showed why: it
found 646 endpoints below the margin and inserted 2,641 hold cells (the log lines are in
``tools/README.rst``). The router's hold repair pads ends that already meet the margin a little further unless told not to, so
2,641 cells went to 646 endpoints below the margin and about 1,800 that met it. The margin already holds
the loss to routing with its reserve, so the extra padding bought nothing. The router's option that pads
only ends below the margin sits in ``tools/pnr_hooks.tcl`` with the other tool-specific settings. On the
same clock tree database the repair at global route then inserted 553 cells.

Padding exactly to the margin leaves more endpoints at it. On that layout sign-off's slack check gave
+2.3 ps of hold at FF, below release 1.0's +6.6 ps, at a port register. A finish stage
(``flow/finish.tcl``) now follows detailed routing. It reads the route stage's extraction, repairs the ends
below a margin of its own, routes their nets again, and then fills and writes the final database as the
route stage did before. Two findings set how it works:

- The port budgets count from the register nearest the mean clock arrival, which the constraints pick when
  they are read, over the corners loaded. Sign-off times each corner alone, on extracted wires. The stage
  therefore loads the fast corner alone and reads the constraints again after the parasitics, and the
  hold-cell, SRAM-path and scan-enable reports, the routed summary and the hand-off timing views now read
  them again after their SPEF too.
- The router's extraction has about 14% more wire capacitance than sign-off's, and at the 2,736 endpoints
  within 15 ps of hold it reads up to 3.7 ps more slack (0.1th percentile 3.0 ps). We keep release 1.0's
  floor of 5 ps at sign-off and add 4 ps for this, so the stage repairs to 9 ps.

With the fast corner alone loaded, the repair's first run turned a long wire's BUFx16f into a delay cell,
and at SS that wire's slew broke the limit at sign-off (0.355 ns against 0.32 at ``u_egress.head[5]/SI``).
The stage now holds the cells in place during its repair, so it only inserts hold cells beside the ends, on
short wires. On this layout it found 68 ends below 9 ps and added 68 cells, and sign-off's slack and
electrical checks then passed with +7.0 ps of hold at FF. Setting the platform's via resistances in the
technology before extraction, as sign-off does, changed nothing in the router's extraction and was taken
out again.

Results
-------

At commit ba1b9f0 ``signoff run --record`` gave SIGNOFF PASS on both configurations in the working
checkout, and wrote ``runs/signoff.csv``, against which the release run's record check compares. The own
checks passed on both layouts: scan shift through all 16 chains, the floorplan and scan check on the routed
DEF (chains of 1,088 or 1,089 flops on ``clk``; the ECO's of up to 1,091), four-state reset, SLVT share
0.60%, the outline, and the clock tree (266.1 ps at the latest pin, 37.0 ps of skew with the SRAM pins).

::

  SIGNOFF PASS molokai: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS molokai_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       6 of 6 items passed, 175 s
  PASS  goals        6 of 6 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - frozen 1.0 (R9)
     - frozen (R10)
     - ECO 1.0 (R9)
     - ECO (R10)
   * - setup, func SS
     - +91.0 ps
     - +103.4 ps
     - +90.8 ps
     - +101.9 ps
   * - hold, FF / SS
     - +6.6 / +16.6 ps
     - +7.0 / +25.7 ps
     - +6.6 / +18.2 ps
     - +7.1 / +25.7 ps
   * - hold cells
     - 9,787
     - 2,474
     - 9,791
     - 2,475
   * - placed cells
     - 60,944
     - 53,719
     - 60,986
     - 53,758
   * - power at SS, workload
     - 98.2 mW
     - 97.9 mW
     - 98.3 mW
     - 98.0 mW
   * - mean insertion, skew, port skew at SS
     - 230.6, 30.0, 23.5 ps
     - 231.8, 24.4, 17.9 ps
     - 230.6, 30.0, 23.5 ps
     - 231.9, 24.4, 17.9 ps
   * - static IR drop, worse rail
     - 0.57%
     - 0.92%
     - 0.57%
     - 0.92%

The ECO made again on the new frozen database added 41 cells, removed the same two tie buffers
(``_075749_`` and ``_075750_``, so the ``[frozen]`` exceptions stand unchanged), moved and resized none, and
routed 80 nets again, within its goals of 54 and 162.

The static drop rose on VSS from 3.6 to 5.8 mV, still under a third of the 2% limit. Its worst point is now
``clkbuf_5_0_0_clk`` at (59.2, 72.9) um, the tree buffer whose net now feeds the eight protection banks'
clock buffers, so it switches a larger load every cycle.

Not run or not checked
----------------------

- The margins rest on one database's losses. The sign-off command's FF, TT and SS parasitics are one
  extraction, so there is no spread of RC corners behind them.
- The SRAM timing views are typical only, so every figure through a macro is an estimate.
- The restitch keeps each chain within its clock, but the tester's pattern files are not generated here;
  ``make views`` writes the chain order that they need.
