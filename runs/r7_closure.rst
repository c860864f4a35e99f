R7: closure before the design freeze
====================================

Commit 8f63ab9, a fresh clone, ``make signoff``. Before the design froze we reread the signed-off
layout, its constraints and run records as a block owner would, and settled what was open: the scan
enable was timed in neither mode, no run backed the records' account of the hold padding, the records gave
slack figures only, and two rows of ``signoff/pending`` were out of date. The verdict was SIGNOFF PASS with 28 checks passed, and the
project's own checks passed (7 passed, 0 failed). Lock, frozen, antenna, rebuilt, levels and faults had
nothing to judge; a clone has no locked files beside it, and the lock check passes in the working checkout.
The design is frozen at this commit: its RTL, constraints and scripts stay as they are, so that ``make``
rebuilds this database, and the late change is made only as an ECO on it.

From the sign-off log::

  PASS  slack        36 of 36 items passed, 477 s
  PASS  constrained  19 of 19 items passed, 1578 s
  PASS  mutants      2 of 2 items passed, 1635 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_latency_cycles=13 bench_ingress_gbps=487.8 ... cell_area_um2=9746.6 ... power_mw=98.207
  period_ns=1 setup_slack_ns=0.091011 hold_slack_ns=0.0066 timed_endpoints=86518 exceptions=7 excepted_endpoints=17702
  SIGNOFF PASS molokai: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - R6
     - R7
   * - placed cells
     - 60,941
     - 60,944
   * - setup, func SS / shift SS
     - +92.5 / +683.0 ps
     - +91.0 / +680.8 ps
   * - hold, FF / SS
     - +5.9 / +18.6 ps
     - +6.6 / +16.6 ps
   * - timed endpoints, excepted endpoints
     - not recorded, 1,124
     - 86,518, 17,702
   * - clock insertion (mean, SS), skew, port skew
     - 230.8, 29.9 ps
     - 230.6, 30.0, 23.5 ps
   * - power, IR drop
     - 98.2 mW, 0.57%
     - 98.2 mW, 0.57%

The excepted endpoints grew because the SE pins are now timed in shift and fall under the hold false
paths between the clocks.

Scan enable in shift mode
-------------------------

Until R6 the constraints held ``scan_en`` by case analysis in both modes, so the path from its pin through
its buffer tree to the SE pin of every scan flop and clock gate was timed nowhere. It now stays constant
in functional mode and is a timed input in shift, at the shift budget of 2.0 ns against the 10 ns period,
referred to each clock since it reaches the SE pins of both. The crossing bounds between the clocks now
start at each clock's registers, so ``scan_en`` referred to one clock and reaching the other's pins is
timed at the shift period like any path between them, with no hold check.

Timed at first on the R6 layout (own scan enable report, FF, shift), the SE pins next to the pin missed
hold by 11.7 ps, because ``scan_en`` drove them straight from the port, which case analysis had kept out
of the port buffers::

  SCAN ENABLE fast scan_flop: latest arrival 2849.5 ps at u_egress.head\[241\]$_DFF_P_/SE, worst setup slack 7211.8 ps, worst hold slack -11.7 ps

Hold repair under the shift constraints at global route fixed that with 2,250 hold cells, most of them on
paths that the functional repair had already met. We took that out again. The global-route stage now puts
a port buffer, one HB4 delay cell and a BUFx4 at the root of the scan enable tree, which delays every SE
pin alike (the BUFx4 came in after a sign-off timing run found 11 pins at 0.365 ns against the 0.32 ns
slew limit behind the delay cell alone). The routed layout gained 3 cells. A first constraint set that
cut the two cross pairings of ``scan_en`` with false paths failed the sign-off's ``constrained`` check,
which wants every path between the clocks bounded; a bound of one shift period would break the locked
longest ``set_max_delay`` of 1 ns, hence the register-based crossing bounds above.

Arrivals in shift on the final layout, in ps from the clock's ideal edge, so including the 2,000 ps input
budget (own scan enable report):

.. list-table::
   :header-rows: 1

   * - corner
     - pins
     - latest arrival
     - at
     - worst setup slack
     - worst hold slack
   * - SS
     - 16,533 scan-flop SE
     - 3,807.0
     - ``u_egress.head[241]``
     - +6,326.8
     - +123.8
   * - SS
     - 45 clock-gate SE
     - 3,709.3
     - ``u_egress.entry[0].u_gate``
     - +6,291.2
     - +533.3
   * - FF
     - 16,533 scan-flop SE
     - 2,927.2
     - ``u_egress.head[241]``
     - +7,134.3
     - +56.1
   * - FF
     - 45 clock-gate SE
     - 2,861.7
     - ``u_egress.entry[0].u_gate``
     - +7,132.3
     - +265.5

The tree has 345 buffers and 597 inverters. The sign-off's ``slack`` check times the same pins in shift
at SS, TT and FF.

Hold cells by endpoint
----------------------

The routed block holds 9,787 hold cells (``hold<N>``): 6,449 from the repair after the clock tree and
3,338 from the repair at global route. The own ``hold_cells`` report traces each one forward to the
endpoints it pads, at FF in functional mode with the hand-off SPEF. A cell that feeds endpoints of several
classes (726) counts once, in the class of its worst endpoint. Times in ps; launch is the early clock
arrival at the start of each padded endpoint's worst hold path, capture the late arrival at the endpoint.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - padded / all endpoints
     - hold requirement
     - launch mean / latest
     - capture mean / latest
     - worst slack, all endpoints
   * - scan inputs (SI)
     - 6,216
     - 5,438 / 16,533
     - 4.0 to 8.4
     - 124.7 / 135.6
     - 146.4 / 160.6
     - +7.6
   * - other register inputs
     - 1,906
     - 1,803 / 15,441
     - 3.8 to 7.1
     - 124.3 / 132.5
     - 146.7 / 160.4
     - +8.6
   * - registers fed from input ports
     - 1,223
     - 929 / 942
     - -5.0 to 7.1
     - 123.7 / 124.4
     - 147.8 / 154.4
     - +14.3
   * - protection banks, address and write data
     - 36
     - 136 / 336
     - 50
     - 127.1 / 127.9
     - 163.1 / 167.7
     - +10.2
   * - repair epoch 0, address, write data, control
     - 211
     - 309 / 414
     - 50
     - 128.2 / 135.6
     - 167.1 / 171.9
     - +8.2
   * - repair epoch 1, address, write data, control
     - 122
     - 309 / 414
     - 50
     - 128.2 / 135.6
     - 168.0 / 173.6
     - +11.4
   * - adjacency, address, write data, control
     - 73
     - 60 / 74
     - 50
     - 126.4 / 132.3
     - 158.6 / 158.6
     - +9.5
   * - total
     - 9,787
     - 8,984 / 34,819
     -
     -
     -
     -

No hold cell pads a clock-gate enable (42, worst +66.3 ps) or an output port (623, worst +30.4 ps). The
macros have no write-mask pins. Two thirds of the padding is on the scan inputs: the repair times SI
pins in functional mode too, since case analysis on SE does not disable the library's SI checks, and a
chain stitched by location joins neighbours with short wires. The registers fed from the input ports take
an eighth, because their launch is the reference register's early arrival with no reconvergence credit,
so the early and late derates on the whole insertion count against hold. The SRAM inputs take 442 cells
(4.5%) on 814 of their 1,238 pins, where the macros' 50 ps hold time and a capture clock about 40 ps after
the launch make the requirement. Earlier records and the plan said that the padding sat mostly at the
input ports and on the scan paths, and the plan's results table put about 9,800 hold cells at the SRAM
inputs; those texts now give this table's figures.

Lines from the report::

  class                          cells   pad   all hold_min hold_avg hold_max launch_avg launch_max capt_avg capt_max  crpr  cell worst_pad worst_all
  scan_in                         6216  5438 16533   4.0   7.2   8.4  124.7  135.6  146.4  160.6  -8.1  15.4   12.2    7.6
  port_register                   1223   929   942  -5.0   6.4   7.1  123.7  124.4  147.8  154.4   0.0  20.4   16.7   14.3
  sram_repair_epoch0_write_data    195   284   384  50.0  50.0  50.0  128.2  129.3  167.1  171.9  -4.3  25.4    9.9    8.2
  HOLD 726 cells feed endpoints of more than one class; each counts once, in the class of its worst endpoint

SRAM clocks for a later revision
--------------------------------

Each SRAM's clock pin hangs on the register tree through a buffer of its own, placed on the branch net of
the nearest leaf buffer after the registers were balanced. The macros therefore arrive after their
drivers: 266.5 to 281.8 ps at SS against 250.1 ps mean at the 16,324 register clock pins, and at FF a
capture of 160 to 176 ps against a launch of about 129 ps at the SRAM inputs. That works against the
macros' 50 ps hold time and for the read paths, which do not need it (worst read path +369.7 ps).

In a later revision we would take each macro's clock from one level earlier in the tree, the input net of
its branch driver. From today's arrivals and cell delays (not from a run of the flow) we expect:

.. list-table::
   :header-rows: 1

   * - figure
     - now
     - one level earlier (estimate)
   * - insertion, SS, latest pin
     - 281.8 ps, an SRAM
     - 273.8 ps, a register
   * - skew, SS, all pins
     - 38.9 ps
     - 45.1 ps
   * - worst read path, SS
     - +369.7 ps
     - +393.2 ps
   * - worst setup into an SRAM, SS
     - +140.4 ps
     - +103.3 ps
   * - worst hold into an SRAM, FF
     - +5.8 ps
     - +20.5 ps
   * - hold cells at SRAM inputs
     - 442
     - about 330 to 355

Both stay within the 350 ps insertion and 80 ps skew targets. The gain is about 1% of the padding; the
lever on it is the scan paths, where ordering the chains against the clock tree's leaves would let each
SI see a later launch. We did not change the layout for either: the design freezes here.

Worst paths
-----------

From the sign-off reports of this run (``scripts/path_summary.py``). Clock is the launch clock's arrival,
and the reports give no inner input pins, so each cell's delay holds the wire before it and the wire
column is the endpoint's net alone. Times in ps.

.. list-table::
   :header-rows: 1

   * - report
     - slack
     - depth
     - launch clock
     - start (input delay or clock to output)
     - cells
     - endpoint wire
     - path
   * - func SS setup
     - +91.0
     - 8
     - 250.8
     - input 450.9
     - 373.0
     - 0.1
     - ``m_axis_tready`` to ``u_egress.stored[3]``
   * - func SS setup
     - +105.6
     - 16
     - 246.2
     - register 111.1
     - 700.9
     - 0.0
     - ``u_lookup.s9_parse[14]`` to ``u_rewrite_control.patched_data[183]``
   * - func SS setup
     - +106.6
     - 16
     - 246.2
     - register 111.1
     - 699.7
     - 0.0
     - ``u_lookup.s9_parse[14]`` to ``u_rewrite_control.patched_data[151]``
   * - func SS setup
     - +119.2
     - 21
     - 249.2
     - register 77.7
     - 748.5
     - 0.0
     - ``u_counters.g_counter[5].value[0]`` to ``value[31]``
   * - func SS setup
     - +122.1
     - 7
     - 250.8
     - input 450.9
     - 342.7
     - 0.1
     - ``m_axis_tready`` to ``u_egress.stored[2]``
   * - func FF hold
     - +6.6
     - 2
     - 128.0
     - register 32.1
     - 44.0
     - 18.1
     - ``u_table_access.request_data[58]`` to ``u_repair_epoch0[0]``
   * - func FF hold
     - +7.3
     - 2
     - 128.0
     - register 31.5
     - 39.4
     - 24.0
     - ``u_table_access.request_data[30]`` to ``u_repair_epoch0[0]``
   * - func FF hold
     - +7.6
     - 0
     - 124.5
     - register 39.0
     - 0.0
     - 0.4
     - ``u_byte_realigner.extra_data[262]`` to ``u_egress.entry[2].word[98]``
   * - func FF hold
     - +8.1
     - 0
     - 129.8
     - register 34.2
     - 0.0
     - 0.2
     - ``u_table_access.request_data[37]`` to ``reply_data[32]``
   * - func FF hold
     - +8.2
     - 1
     - 129.3
     - register 47.3
     - 18.0
     - 21.6
     - ``u_table_access.request_data[48]`` to ``u_adjacency``
   * - shift SS setup
     - +680.8
     - 1
     - 0.0
     - register 116.1
     - 147.5
     - 10.6
     - ``u_ring_node.request_data[95]`` to ``u_table_access.request_data[95]``, the 1 ns crossing bound
   * - shift FF hold
     - +6.6
     - 2
     - 128.0
     - register 32.1
     - 44.0
     - 18.1
     - as the worst functional hold path

No path among them starts at an SRAM. The worst SRAM read path, from our own SS report of the R6 layout
(the frozen layout differs from it by the three scan enable cells), starts at ``u_prot_bank[4]`` with
+369.7 ps: 239.8 ps of macro clock to output and 302.0 ps in four cells after a 275.4 ps launch clock.
In shift mode the paths through ``scan_en`` have over 6 ns of setup slack, so the worst shift setup path
is the ring-to-core crossing bound, and the worst shift hold path is the functional one, because SE pins
start at +56.1 ps.

The worst setup path, from the func SS report (ns)::

  Startpoint: m_axis_tready (input port clocked by clk)
  Endpoint: u_egress.stored[3]$_DFF_P_
                    0.0388    0.0023    0.2509 ^ u_ingress.spare[172]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.4500    0.7009 ^ input external delay
       1    3.2873    0.0788    0.0561    0.7579 ^ input4745/Y (HB1xp67_ASAP7_75t_R)
       2    2.1946    0.1089    0.1133    0.9222 v _073391_/SN (FAx1_ASAP7_75t_R)
                      0.0271    0.0001    1.0750 ^ u_egress.stored[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

``m_axis_tready`` counts from the reference register's clock arrival (250.8 ps), and its port buffer is a
hold cell, since the input's minimum delay of 0 needs hold padding at that register.

Global route
------------

The global route leaves no gcell edge short of real tracks, but 537 edges exceed the capacity that the
layer adjustment of 0.25 leaves by 594 tracks in all, 568 of them on M6. The runs table counts overflow
against the real tracks, so it shows 0. From the stage's congestion report:

.. list-table::
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
     - over the adjusted capacity (max H / max V / total)
   * - M2
     - 548,106
     - 91,100
     - 16.62%
     - 1 / 0 / 13
   * - M3
     - 808,725
     - 185,572
     - 22.95%
     - 0 / 1 / 6
   * - M4
     - 634,958
     - 218,367
     - 34.39%
     - 1 / 0 / 5
   * - M5
     - 876,468
     - 112,905
     - 12.88%
     - 0 / 1 / 1
   * - M6
     - 610,233
     - 208,373
     - 34.15%
     - 2 / 0 / 568
   * - M7
     - 596,277
     - 76,564
     - 12.84%
     - 0 / 1 / 1
   * - total
     - 4,074,767
     - 892,881
     - 21.91%
     - 4 / 3 / 594

The tightest area, (151.6, 12.5) to (153.9, 14.8) um, is at 106% of what detailed routing can fill, and
0.1% of the die is above 100%.

Of the 530 gcells in the congestion report, 457 lie over the repair macros (x 110 to 150 um, mostly below
y = 25 um), 33 in the SID 1 and SID 2 repair channels, 34 along the south edge and 6 at the rewrite stage.
The nets there are mostly the repair macros' read data on their way up to the realigner. The plan named
the rewrite stage among the macros as the congestion risk; the rewrite stage is placed above the repair
block (y 101 to 151 um), not among the macros, and its worst gcell is at 106%. The hot spot is the repair
block's read data instead, and it routed with no violation.

Open rows
---------

- ``limits_planned_cells`` is gone. The locked ``cells`` is a ceiling, set at twice the block's estimate
  because synthesis settings alone move the count by half, so it does not misstate the requirements.
- ``placed_cells_estimate`` stays with the measured size: 45,951 synthesized, 49,510 placed before the
  tree, 57,601 after the tree and its hold repair, 60,944 routed, of which 9,787 are hold cells as above.
  The specification now gives these figures in place of the planned ones.
- ``mutant_survivors`` stays. The new ``back_to_back`` run aims at each survivor (a ring read straight
  after a shadow-epoch repair write, of the same and of another address; protection reads issued around
  five core resets with packets and events waiting), passes on the RTL and fails on two planted faults,
  but catches neither 104 nor 105, since neither changes what the ports show. It catches mutants 103, 106
  and 108 of the draw.
- The plan said that the frozen design leaves spare cells beside the adjacency macro. The flow places
  none; it holds the channel at half density during global placement only. The plan now says so.

Release bars
------------

``signoff run signoff/molokai.toml --release`` ran once on R7's layout, in the same clone (run R8). Its
verdict was SIGNOFF PASS with 28 checks passed and the release flag set; it held no item open, so no new
work or row came from it. The same six checks had nothing to judge (lock, as the clone has no locked files
beside it; frozen; antenna, as the kit has no antenna rules; rebuilt; levels; faults). Its notes say what
the checks leave out, and we list them here as the release's limits:

- ASAP7 has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts no device.
- 71,841 DRC markers lie in 17 rules that stock blocks break too, and are not judged.
- The SRAM macros are black boxes taken as their LEF pins, and every path through them is an estimate
  from a typical-only view.
- One set of RC rules serves the slow and the fast corner.
- Power comes from a run without cell delays, so glitch power is left out.
- Equivalence compares with ``scan_en`` = 0 and leaves the scan outputs out; the chains are the own scan
  shift check's.

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS molokai: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Not run or not checked
----------------------

- The SRAM clock estimate is arithmetic on this layout's arrivals, not a run of the flow.
- Shift mode was not classified by hold cell. Its worst hold path is the functional one.
- The SRAM timing views are typical only, so every figure through a macro is an estimate.
