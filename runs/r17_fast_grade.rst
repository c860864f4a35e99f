R17 to R19: the 1.2 GHz speed grade
===================================

The grade ``molokai_fast`` is the released function (the frozen base with the punt and the no-repair
changes) laid out afresh at 833 ps in the frozen block's die and pin slot. ``fast/fast.mk`` copies the
project into ``build/fast/src``, applies the late changes' patches and the grade's own, and runs the
project's make in the copy with its build folder at ``build/fast``. Each run below went from synthesis to
the routed database with ``make fast`` (under two minutes a run), then ``signoff run
signoff/molokai_fast.toml`` on the whole layout. Figures are at SS with the constraints' 5% OCV, from
the router's extraction unless a row names sign-off.

No RTL timing fix was made: no placed or routed path report at 833 ps showed the need for one. The
``m_axis_tready`` paths that miss by 34.4 ps on the released 1.0 GHz layout meet with +42.6 ps once
synthesis and placement work at 833 ps. Behind the ports' paths (``m_axis_tready`` +42.6 ps, ``fail_ready``
+59.3 ps, the failure events' port registers from +80.6 ps), the paths that the plan named come next on
the routed layout: the rewrite control's ``packet_block`` from +87.9 ps, the liveness choice
``u_lookup.s4_repair`` +93.3 ps and a counter's increment (``g_counter[4].value[31]``) +96.0 ps.

R17: the copy as it stands
--------------------------

The copy with the late changes' patches and the SDC at 833 ps (``fast/sdc.patch``: the period and the
crossing bound of one core period), made before the commits of the grade (it is b21fced without
``fast/floorplan.patch`` and ``fast/port_registers.patch``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - figures
   * - synthesis
     - 45,996 cells, 7,502.4 um2 (the metal configuration's netlist at 1.0 GHz: 46,030 cells, 7,445.9 um2)
   * - placement
     - 56,264 cells, 9,157.0 um2; WNS -63.3 ps on ``scan_out[14]`` in the functional mode, from a chain's
       last flop at the east edge (``u_egress.entry[2].word[567]``, 466 ps of wire and buffers against
       403 ps); worst register path -20.6 ps, ``u_protection.read_bank[2]`` to ``u_lookup.s3_entry[1]``
   * - global route
     - after its repair +27.8 ps setup, +7.2 ps hold; 473 tracks over the adjusted capacity on 438 gcell
       edges, all with real tracks free (the frozen block: 483 on 450)
   * - routed
     - 53,756 cells, 9,352.7 um2; setup +33.7 ps, hold +9.0 ps at FF; 0 router and 0 DRC violations
   * - sign-off
     - setup +40.1 ps, hold +7.1 ps at FF, power 62.4 mW; FAIL on ``frozen`` (below), ``electrical`` (one
       hold cell, ``hold8562/Y``, at 335.8 ps of slew against 320), and the bench runs below

The ``frozen`` check failed on the pins: ``clk`` and ``rst_n`` lay 0.144 um east of the frozen block's.
The floorplan script places the north clock pins at the middle of a die computed from the netlist's area,
which for the frozen netlist is the frozen die and for the grade's larger netlist is 214.650 um wide. The
grade's ``fast/floorplan.patch`` takes the die's size from the frozen outline before the pins are placed.
The same failure is the pin check of review finding F4 seen failing once on a moved pin.

R18: pins from the frozen die
-----------------------------

Every pin now equals the frozen layout's (sign-off's ``frozen`` check passed in R19, and so does the
floorplan check's comparison with the frozen DEF). The layout moved enough to give a different repair:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - figures
   * - routed
     - 53,258 cells, 9,323.2 um2; setup -5.7 ps, hold +8.3 ps at FF; 0 DRC violations

The failing path, ``fail_up`` into ``u_liveness.port_up``::

   243.1  243.1   clock network delay (propagated)
   550.0  793.1 ^ input external delay
   110.8  904.7 ^ input4608/Y (HB1xp67_ASAP7_75t_R)     8.9 fF, 205.7 ps slew
   102.1 1006.7 ^ hold7516/Y (HB2xp67_ASAP7_75t_R)
         1006.8   data arrival time
   224.2 1057.2   clock network delay (propagated)
   -30.0 1027.2   clock uncertainty
   -26.1 1001.1   library setup time
           -5.7   slack (VIOLATED)

The port register sits 66 um below its pin, beside the liveness vector that it feeds, so the input
buffer drives the whole wire, and the hold repair at FF (which needs about 45 ps there, with the
register's clock 32 ps after the mean arrival that the budget counts from) put in 213 ps at SS. The same
path had +37.3 ps of hold at FF. At 1.0 GHz the 450 ps inside the block hid this; at 833 ps the failure
events leave 253 ps. The specification plans these registers beside the north pins (review finding F2).
``fast/port_registers.patch`` moves the eleven registers that take a failure-event port into their D pin,
through at most three gates (``u_liveness.port_valid``, ``port_index[*]``, ``port_up``), to the second row
below their pins after global placement; legal placement takes them to the nearest free sites, and the
transport registers behind them keep a whole cycle for the wire.

R19: port registers beside their pins
-------------------------------------

Commit b21fced (the sign-off run that follows is ``build/so_fast2``; the figures recorded in
``runs/signoff.csv`` come from a second whole run of the same layout with ``--record``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - figures
   * - synthesis
     - 45,996 cells, 7,502.4 um2
   * - placement
     - 56,075 cells, 9,146.4 um2, 59.32%; WNS -57.7 ps and -48.8 ps on ``scan_out[2]`` and ``[9]`` in the
       functional mode (chain ends far from the south pins, which the tree stage's repair buffers), then
       +10.5 ps on ``scan_out[11]``; worst register and port path +20.3 ps
       (``u_byte_realigner.out_valid`` to ``u_egress.write_slot[0]``), ``m_axis_tready`` +28.8 ps. The
       scan outputs miss the plan's bar for placement (-42 ps, 5% of the period); they carry no traffic in
       the functional mode, where the constraints give them the packet input's 400 ps so that they are
       timed, and every other path meets the bar
   * - global route
     - after its repair +42.0 ps setup, +7.1 ps hold; 449 tracks over the adjusted capacity on 418 gcell
       edges, all with real tracks free
   * - routed
     - 53,457 cells, 9,335.0 um2, 59.84% routed; setup +42.6 ps (``m_axis_tready`` to
       ``u_egress.stored[3]``), then +59.3 ps (``u_liveness.ready`` to ``fail_ready``), +61.1 ps
       (``m_axis_tready`` to the head gate), +80.6 ps (``fail_index[6]``); hold +9.1 ps at FF; 0 router
       and 0 DRC violations
   * - sign-off, whole run
     - setup +42.6 ps in func at SS, +545.3 ps in shift; hold +6.8 ps at FF, +26.3 ps at SS; power
       61.8 mW; IR drop 0.82%; port skew 29.4 ps against a window of 41.7 ps; mean insertion 213.9 ps,
       skew 37.6 ps; 497,819 um of wire; 0 DRC violations, LVS clean; 25 checks passed, FAIL on
       ``bench``, ``gatesim``, ``coverage`` and ``mutants`` (below) and ``record`` (no row yet)

The own checks of the frozen block on this layout, in the copy (``make fast_check_NAME``): scan shift
through all 16 chains, floorplan and scan (16 chains within one flop, every spare free and tied), the
spare fault, four-state reset, SLVT share (0.96%), outline (59.75% routed, 60.36% with the spares), clock
tree (latest register pin 261.1 ps, skew 40.1 ps with the SRAM pins, against 350 and 80) all pass. The
floorplan check against the frozen routed DEF passes (die, core, 1,309 pins and 15 macros equal), and
fails with ``clk`` moved by one track in a copy (``make fast_check_pin_fault``).

Power on the 833 ps workload
----------------------------

Every bench run of the grade, the workload that gives sign-off's power included, runs with
``+period_ns=0.833`` against the 5 ns ring clock (``fast/design.json``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class (mW)
     - 1.0 GHz (R14)
     - 1.2 GHz (R19)
     - change
   * - macros
     - 31.80
     - 31.83
     - +0.03
   * - sequential
     - 16.74
     - 19.50
     - +2.76
   * - clock network
     - 5.57
     - 6.34
     - +0.77
   * - combinational
     - 3.60
     - 4.15
     - +0.55
   * - total
     - 57.7
     - 61.8
     - +4.1

The specification scales 25.9 mW by 1.2 to about 31 mW; the logic and tree draw 30.0 mW.

The bench at 833 ps
-------------------

Sign-off's bench runs at 833 ps against the 5 ns ring clock, a ratio of 6:1 where every earlier run had
5:1. Eight of the twelve runs pass, ``test=core_reset``, ``ring_reset`` and ``crossing`` among them (the
resets and the crossing at the grade's ratio, review finding F3), with a latency of 13 cycles and 487.4
bits a cycle. Four fail on lengths that the bench counts in core cycles:

- ``test=stalls``: phases 1, 3 and 4 (135 cycles of ``s_axis_tready`` low, 112 ns) hold two ring reads,
  and the bench asks for four; at 1.0 GHz the same phases last 135 ns.
- ``test=events``, ``test=punt`` and ``test=no_repair``: each has one window in which 100 back-to-back
  packets must meet a ring read's bubble. The read's frame, synchronizers and 32-cycle wait take more core
  cycles at 833 ps, the bubble comes after the 100th packet, and the bench reports "no packet held by a
  bubble". Every other window of the three runs passes.

The design is the metal configuration's, which passes all twelve runs at 1.0 GHz, and no rule of the
specification counts ring time in core cycles. ``make fast_bench_probe`` runs the four on a copy of the
grade's sources whose bench has 300 packets a stall phase (150) and 200 in the bubble stream (100): all four
pass at 833 ps, with four to six ring reads a phase and two packets held by each bubble, the first 103
cycles after its stream started. The released bench may not change here, so the four runs, the gate
simulations of them, and the coverage and mutant draws that need every run to pass stay in
``signoff/pending``. The project's SRAM clock gate checks pass in all three of their runs at 833 ps, but
their runs' bench verdicts fail: ``test=stalls`` as above, and ``test=workload`` in the simulator forwards
99 repaired packets in its stream where the bench asks for 100 (122 in sign-off's run of the same test,
111 in the simulator at 1.0 GHz); that step stays listed too.
