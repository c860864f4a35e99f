R21 and R22: the bench's waits in ring time
===========================================

Release 1.5's grade ran the bench at 833 ps against the 5 ns ring clock, and four of its twelve runs failed
on lengths that the bench counted in core cycles (run R19). R21 is the change of the bench that sizes
those waits in ring time, with its runs at three clock ratios before and after; R22 is the grade's whole
sign-off on the new bench, with ``--record``. The design, the constraints and the four layouts are
unchanged. The review rows are B1 to B3 (*Molokai-SRH design review*, section Waits for ring traffic), and
the rule is in *Molokai-SRH specification*, section Verification.

The change
----------

Commit 7fc3ba7 changes ``tb/molokai_tb.sv`` and regenerates the late changes' bench patches against it;
commits aedcfcf, 7534940 and 4e5a230 add the project's steps ``make bench_ratio`` and ``make bench_trace``.
The diff of ``tb/`` and the five bench patches against release 1.5 (2c7fc90) is
``runs/r21_bench.diff``, written by ``git diff 2c7fc90 7fc3ba7 -- tb eco/punt_tb.patch
eco/punt_windows_tb.patch eco/punt_resend_tb.patch eco/no_repair_tb.patch eco/no_repair_windows_tb.patch``.
In it:

* ``ring_span(n)``: *n* core cycles as written for 1 ns against 5 ns, stretched to
  max(*n*, ceil(*n* x (*T*\ :sub:`ring` / *T*\ :sub:`core`) / 5)) with both periods in whole
  picoseconds; ``+ring_period_ns`` gives the ring period (5 ns unless given).
* ``event_background`` takes a bound on how many of the six lists' egress next hops may be down at once
  (0, no bound, by default); the punt bench's workload passes 2 (B2). It makes the same draws.
* ``result_around_read_end`` sends its first read again after a CORE_RESET answer within 40 ns of the
  release, with that bound checked (B3).
* The five bench patches are the same changes with exact line numbers; only ``eco/punt_tb.patch`` changes
  a line, the workload's ``event_background(64)`` to ``event_background(64, 2)``, with its comment.

Every length that was changed, with the rule that it serves and its value at the three ratios (core
cycles, or packets where a stream is counted in packets of one or more beats):

.. list-table::
   :header-rows: 1
   :widths: 38 32 10 10 10

   * - length
     - rule that it serves
     - 5:1 (1 ns, release 1.4)
     - 6:1 (833 ps)
     - 5.56:1 (0.9 ns)
   * - ``test=stalls``: packets in each stall phase
     - a phase holds at least four ring reads
     - 150
     - 181
     - 167
   * - bubble window: packets in the stream
     - one packet is held by the ring read's bubble
     - 100
     - 121
     - 112
   * - bubble window, first pass: the event after the stream
     - the first pass's event falls after the stream
     - 120
     - 145
     - 134
   * - ring reads against lookups: gap before the first read, gap after each
     - the stream is full before word 9 and still flowing after DONE
     - 60, 40
     - 73, 49
     - 67, 45
   * - table writes against a packet in every cycle: gap before the write, after it
     - packets within 8 cycles of word 9 and of DONE
     - 60, 60
     - 73, 73
     - 67, 67
   * - epoch flips: packets in each stream
     - the flip's word 9 (about 12 ring cycles after it starts) falls inside the traffic
     - 100
     - 121
     - 112
   * - epoch flips: offset of each flip into its stream
     - the flips start at four points of the stream
     - 10, 33, 56, 79
     - 13, 40, 68, 95
     - 12, 37, 63, 88
   * - shadow writes in mid-traffic: packets kept queued, lead before the write
     - traffic lasts until the write's DONE
     - 200, 20
     - 241, 25
     - 223, 23
   * - protection and adjacency writes in mid-traffic: packets, gap before each write
     - both writes land inside the traffic
     - 60; 150, 50
     - 73; 181, 61
     - 67; 167, 56
   * - ``test=ring_reset``: packets in the stream across the eight resets
     - traffic across the ring resets
     - 300
     - 361
     - 334
   * - ``test=crossing``: core reset offsets after a request's last word; both-reset offsets
     - a core reset in every core cycle of a request and its acknowledge
     - 0 to 71; 0 to 63 by 7
     - 0 to 86; 0 to 76 by 7
     - 0 to 79; 0 to 71 by 7
   * - ``test=core_reset``: the long reset, and the window in which its read is checked
     - a ring read's word 0 falls inside the reset
     - 300
     - 361
     - 334
   * - ``test=back_to_back``: the longer resets at a release; the reset at a request's claim
     - the release's reads, and claims up to 40 ns after the fall, fall inside the reset
     - 100; 100
     - 121; 121
     - 112; 112

Lengths that wait on core events alone stay in core cycles: latencies, skid depths, event offsets around
the primary check and the recheck, ``m_axis_tready`` scripts, the spacing of the background events (64 and
80 cycles), and the time-outs that bound a drain (3,000 cycles for a bubble window's pass of a few hundred at
6:1, 200,000 for the workload's stream of about 16,000).

R21: the bench at three ratios, before and after
------------------------------------------------

Each run below is ``make bench_ratio BENCH_RATIO_BENCH=B BENCH_RATIO_PERIOD=P`` with the ring clock at 5 ns
and seed 1, on this commit ("after") and on the same checkout with ``tb/`` and the five bench patches of
2c7fc90 ("before", by ``git checkout 2c7fc90 -- tb eco/*_tb.patch``). ``frozen`` is the frozen block's
bench (10 runs), ``eco`` the punt change's (11), ``metal`` the metal change's (12), which is also the
grade's.

.. list-table::
   :header-rows: 1

   * - bench
     - 1.0 ns, before
     - 1.0 ns, after
     - 833 ps, before
     - 833 ps, after
     - 0.9 ns, before
     - 0.9 ns, after
   * - frozen
     - 10 of 10
     - 10 of 10
     - 8 of 10: ``stalls``, ``events`` fail
     - 10 of 10
     - 9 of 10: ``stalls`` fails
     - 10 of 10
   * - eco
     - 11 of 11
     - 11 of 11
     - 7 of 11: ``workload``, ``stalls``, ``events``, ``punt`` fail
     - 11 of 11
     - 10 of 11: ``stalls`` fails
     - 11 of 11
   * - metal
     - 12 of 12
     - 12 of 12
     - 7 of 12: ``workload``, ``stalls``, ``events``, ``punt``, ``no_repair`` fail
     - 12 of 12
     - 11 of 12: ``stalls`` fails
     - 12 of 12

Before, ``test=stalls`` failed at 0.9 ns on phases 1, 3, 4 and 5 (two ring reads each), which is how the
new step ``make bench_ratio`` was seen to fail on a bench that does not hold at 5.56:1. After, every stall
phase holds four ring reads at each ratio, and each bubble window holds two packets, the first taken 91,
103 and 97 or 98 cycles after its stream starts at 1.0 ns, 833 ps and 0.9 ns.

At 1.0 ns the new bench drives what release 1.5's drove. ``make bench_trace BENCH_RATIO_BENCH=B
BENCH_RATIO_PERIOD=1.0`` dumps every port of the design in each run and digests the value changes: on the
two checkouts the digests of all 31 runs but the two late changes' ``test=workload`` are equal, and the logs
of those 31 runs are equal line for line. The two workloads differ only in the churn of their background
events (below): their throughput, cycle count and every other line of their logs are equal.

A probe beyond the three ratios: the metal bench at 0.75, 0.8 and 1.25 ns passes every run. Seeds 2 to 21
of the metal bench at the three ratios (``BENCH_RATIO_SEED``): all 720 runs pass.

B3 came up on the way: with the reset at a request's claim at 121 cycles, ``test=back_to_back`` at 833 ps
sent its next read so soon after the release that the ring still saw the reset and answered CORE_RESET,
which the ports document allows for 40 ns, and the bench took it for a failed read (3 errors). It now sends
the read again; at 1.0 ns the first read is accepted as before.

No run at any ratio showed a fault of the design.

The workload's repaired count
-----------------------------

The late changes' workload asks for at least 100 repaired and forwarded packets, and at least 30 punted,
in its stream of 1,200 packets. A packet to one of the six standard lists with a down primary (about 225 of
the 1,200) is forwarded when its list's egress next hop is up at the recheck, and the stream's background
events toggle those six hops at random, so the count follows their random walk: about half are down at a
time.

Why the count differed: every thread of the bench draws from one random sequence, and the ring's
background thread and the event thread take turns by time. At another ratio the ring accesses end on
other core cycles, so the toggles get other draws (111 at 1.0 ns, 99 at 833 ps and 115 at 0.9 ns in the
project's simulator). Between the two simulators at the same period: both put the half period of 833 ps at
417 ps (measured with a one-line clock in each), so the edges fall on the same picoseconds in both, but
once in every 1,250 core cycles a core drive point, where the bench draws the idle lanes' words, falls on
the picosecond of a ring edge, where the ring's threads draw, and which thread runs first in that time
step is each simulator's choice; after the first such step the draws part (99 in the project's simulator,
122 in sign-off's). At 1 ns those points never meet, which is why the two simulators agree there. This is
the cause that the edge arithmetic and the runs point to; the draws were not traced one by one in both
simulators.

How often the check failed: over 60 seeds at each ratio (``make bench_ratio BENCH_RATIO_RUNS=workload
BENCH_RATIO_SEED=S``, seeds 1 to 60):

.. list-table::
   :header-rows: 1

   * - metal bench's ``test=workload``
     - 1.0 ns
     - 833 ps
     - 0.9 ns
   * - before: repaired and forwarded, min to max (mean, spread)
     - 88 to 149 (114.8, 14.1)
     - 82 to 144 (113.3, 13.7)
     - 79 to 146 (113.2, 12.7)
   * - before: seeds under 100
     - 9 of 60
     - 9 of 60
     - 8 of 60
   * - after: repaired and forwarded
     - 146 to 214 (178.8, 12.4)
     - 151 to 203 (176.6, 11.2)
     - 151 to 206 (175.8, 11.9)
   * - after: seeds under 100
     - 0 of 60
     - 0 of 60
     - 0 of 60

After, the workload keeps at most two of the six egress next hops down at a time, with the same draws: a
toggle that would take a third down brings the first down hop up instead. The lists' packets are drawn
before the stream and independently of the toggles, so at least four sixths of them are forwarded in any
draw, about 150 of 225, by construction; the punted count, from lists 6 and 10 and the toggles, lies
between 92 and 150 after. Seed 1 gives 168 repaired and forwarded at 1.0 ns, 179 at 833 ps and 180 at
0.9 ns. The frozen block's workload has no such check and is unchanged. The spacing of the background
events, 64 core cycles, does not set the count: the stream takes about the same core cycles at each ratio
(15,808 at 833 ps) and about 260 events, so it stays in core cycles.

This changes the late changes' workload at 1.0 ns as well, in the churn of its background events and
nothing else: sign-off's bench, coverage and mutant figures of ``molokai_eco`` and ``molokai_metal_eco``
equal R20's, and their power moves in the fourth decimal (below). It is the one place where the 1.0 GHz
stimulus is not release 1.5's, and the one line of the late changes' bench patches that changes.

Sign-off on the new bench
-------------------------

``signoff run --only design,bench,gatesim,coverage,mutants,power,record`` on this bench (each with its own
``--out``), before the release run:

.. list-table::
   :header-rows: 1

   * - configuration
     - result
   * - ``molokai_fast`` at 833 ps
     - every item passed; the only failures were the pending rows of release 1.5's four bench runs, their
       gate simulations, coverage and mutants, which sign-off asked to remove ("nothing fails under the
       pending row"), and they are removed. Coverage 99.182% of lines and 97.794% of branches; mutants
       100% and 90% (survivors 104 and 105, as at 1.0 GHz); power 61.822 mW
   * - ``molokai_eco`` at 1.0 ns
     - every item passed; bench, coverage and mutant figures equal to release 1.5's run (R20); power
       57.7734 mW against 57.7737 mW, from the workload's other churn
   * - ``molokai_metal_eco`` at 1.0 ns
     - every item passed; bench, coverage and mutant figures equal to R20's; power 57.7913 mW against
       57.7916 mW

The project's SRAM clock gate checks on the grade's RTL at 833 ps (``make fast_check_sram_gates``) now pass
with their bench verdicts: BENCH PASS and SRAM GATES PASS in the workload and stall runs.

R22: the grade's sign-off with ``--record``
-------------------------------------------

``signoff run signoff/molokai_fast.toml -j 8 --record`` on the sources of commit 4989c51 (the bench above, the pending
rows removed), on the grade's routed layout of R19, whose DEF is byte for byte R19's and R20's:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/molokai_fast.toml --record``
     - SIGNOFF PASS, 29 checks passed, bench, gate simulations, coverage and mutants among them; not
       applicable: antenna, rebuilt, levels, faults, and record (16 figures written to ``runs/signoff.csv``)

Lines from the log::

  PASS  bench        16 of 16 items passed, 1053 s
  PASS  coverage     3 of 3 items passed, 1271 s
  PASS  gatesim      24 of 24 items passed, 1678 s
  PASS  mutants      2 of 2 items passed, 1743 s
  SIGNOFF PASS molokai_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against the grade's sign-off in release 1.5's run R20, of its 98 figures all but these are equal, and R22
adds the four that the failing runs left out:

.. list-table::
   :header-rows: 1

   * - figure
     - R20
     - R22
   * - power on the 833 ps workload
     - 61.8224 mW
     - 61.8223 mW (the workload's other churn; 1457.942 against 1457.946 nJ)
   * - the bench's shortest and longest run
     - 12,725 and 153,785 cycles
     - 12,899 and 177,808 cycles (the crossing sweeps and streams in ring time)
   * - coverage
     - not measured
     - 99.182% of lines, 97.794% of branches
   * - mutants
     - not drawn
     - 100% of 30, 90% of 20 in control logic (survivors 104 and 105, as on the metal configuration)

So the record's rows for the grade in ``runs/signoff.csv`` change only in power, by 0.0001 mW. Setup
+42.6 ps (func, SS), hold +6.8 ps (FF), port skew, insertion, IR drop, area and every other figure of R19
stand.
