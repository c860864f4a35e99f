R24 to R26: the ring bubble after a found free cycle
====================================================

A ring access to the protection or adjacency table that found its free table cycle in the 31st or 32nd
cycle of its wait was performed in that cycle, and a bubble still came at the end of the wait: stage 1 got
an empty slot, ``s_axis_tready`` dropped for a cycle, and every packet behind it came a cycle late. The
rule is in *Molokai-SRH specification*, sections Throughput and Register ring and crossing, and in
*Molokai-SRH ports and registers*, section Where requests meet. R24 is the new test, run before and after
the fix, and the fix's ECO on the four databases; R25 records the figures that moved; R26 is release 1.7,
the whole sign-off of the four from a clean checkout with ``--release``.

Cause and fix
-------------

``table_access`` loaded the bubble register when ``wait_count`` reached 31 unless ``table_done`` was
high. ``table_done`` is the tables' ``ring_done``, a pulse two cycles after the cycle in which the table
issues the access, so an access issued at ``wait_count`` 30 or 31 had not raised it yet. Each shared table
now reports ``ring_wait`` (its request held, none of the access's own cycles in flight, and a datapath read
taking the cycle), and the bubble is loaded from it. A free cycle made by a stall is covered by the same
term, since no read is issued while advance is low. The patch is ``eco/bubble_rtl.patch`` (commit 3ec505d),
applied to a copy of the frozen sources ahead of the late changes' patches.

The earlier test of this rule, ``ring_access_against_lookups`` of ``test=tables``, sent a read against a
lookup in every cycle and in every other cycle, so its free cycles never fell in the last two cycles of a
wait. The new ``test=ring_bubble`` (commit a93ed7f) does, for both tables: a trial with no free cycle
measures the bubble cycle B, then one free cycle (a packet that issues no read of the table) is swept over
B-36 to B+3 for a write, B-3 to B for a read, and a one-cycle stall is placed at B-3, B-2, B-1 and B+1.
Each trial checks that a bubble comes only after 32 cycles without a free cycle, that a free cycle in the
32 before B prevents it, that every ``s_axis_tready`` drop and output gap belongs to a bubble or the stall,
that every packet's latency is 13 cycles plus the slots it waited in ingress, and that the write is seen
by the packets after DONE and by a read-back. The bench counts w from its own drive of word 9, so B is
w + 49 at 1.0 ns (w + 50 at 0.9 ns, w + 51 at 833 ps).

Sign-off's design check allows at most 12 bench runs, and the metal and grade benches had 13 with the new
test on its own (a first CI trial of commit 5ea4c5d failed their function checks on it). Since commit
518e531 ``test=tables`` ends with a core reset, a wait of 100 cycles stretched to ring time, and the same
trials, so every configuration keeps its runs (10, 11, 12 and 12); ``test=ring_bubble`` stays selectable
alone. The part of ``test=tables`` before the trials is unchanged.

Before and after
----------------

``test=ring_bubble`` in the project's simulator, on the frozen bench (commit a93ed7f):

.. list-table::
   :header-rows: 1
   :widths: 24 22 14 40

   * - RTL
     - periods
     - seeds
     - result
   * - frozen (``rtl/``)
     - 1.0, 0.9 and 0.833 ns
     - 1 to 5
     - BENCH FAIL, 24 errors in every run: the gap, the read and the stall at B-2 and B-1, in both
       tables, two errors a trial
   * - mended (``build/bubble/src``)
     - 1.0, 0.9 and 0.833 ns
     - 1 to 5
     - BENCH PASS, 0 errors
   * - punt and metal sources, mended
     - 1.0 ns
     - 1
     - BENCH PASS
   * - the grade's sources, mended
     - 0.833 ns
     - 1
     - BENCH PASS
   * - ``test=tables`` (commit 518e531), frozen
     - 1.0, 0.9 and 0.833 ns
     - 1
     - BENCH FAIL, the trials' 24 errors
   * - ``test=tables``, mended: frozen bench; punt and metal benches; the grade's
     - 1.0, 0.9 and 0.833 ns; 1.0 and 0.9 ns; 0.833 ns
     - 1
     - BENCH PASS

From the frozen RTL's run at 1.0 ns::

  ERROR cycle 22727: bubble trial 35, protection write, gap at B0-2: bubble in cycle 22559 with a free cycle in the 32 before it, at 22557 (B-2)
  ERROR cycle 23162: bubble trial 36, protection write, gap at B0-1: bubble in cycle 22994 with a free cycle in the 32 before it, at 22993 (B-1)
  ERROR cycle 27197: bubble trial 47, protection write, stall at B0-2: bubble in cycle 27029 with a free cycle in the 32 before it, at 27027 (B-2)
  ERROR cycle 42977: bubble trial 36, adjacency write, gap at B0-1: free cycle in the wait, yet a bubble in cycle 42809 (B0 42809)
  SUMMARY ring_bubble: 42700 checks, 17274 packets checked, 585 ring frames, 259 ring accesses, 12 events, 24 errors
  BENCH FAIL

From the mended RTL's run at 1.0 ns (the offsets B-35 to B-30 and B-28 to B-4 cut here)::

  CHECK ring bubble protection: B = w + 49 without a free cycle (write one bubble, read one bubble, write one bubble);
    free cycle, write: B-36 bubble ... B-33 bubble B-32 none ... B-3 none B-2 none B-1 none B+1 bubble B+2 bubble
    B+3 bubble B+4 bubble; read: B-3 none B-2 none B-1 none B+1 bubble; stall: B-3 none B-2 none B-1 none
    B+1 bubble; reached B-3 B-2 B-1 and 4 at B or later, stall B-2 B-1
  CHECK ring bubble adjacency: B = w + 49 without a free cycle (write one bubble, read one bubble, write one bubble);
    free cycle, write: B-36 bubble ... B-33 bubble B-32 none ... B-1 none B bubble B+1 bubble B+2 bubble B+3 bubble;
    read: B-3 none B-2 none B-1 none B bubble; stall: B-3 none B-2 none B-1 none B+1 bubble; reached B-3 B-2 B-1
    and 4 at B or later, stall B-2 B-1
  SUMMARY ring_bubble: 42708 checks, 17286 packets checked, 585 ring frames, 259 ring accesses, 12 events, 0 errors

Two timing mutants of the mended RTL, made in a scratch copy, fail the run: a bubble after a wait of 31
cycles (caught by the half of the rule that needs no B) and one after 33 (caught by the other half). The
ten other runs of the frozen bench give logs equal to those of the bench before the test was added, at
1.0 ns on both RTLs, and pass on the mended RTL at all three periods. The test also passes at the three
periods when the bench is built by sign-off's simulator, with the same CHECK and SUMMARY lines.

The ECO
-------

The fix is an ECO on each routed database, with the late change's stage (``flow/eco.tcl``). The cone of
the bubble register's input is cut wherever a logic net of the routed database has the same simulated
function (``scripts/eco_cones.py --reuse``), so the ECO takes the tables' read and issue logic from the
database. From ``build/bubble/patch/cones.txt``::

  changed endpoints 1
    u_table_access.bubble$_DFF_P_/D
  frozen logic nets taken 7
  cone cells 2
    _073404_ AND4x1_ASAP7_75t_R
    _073403_ AO32x1_ASAP7_75t_R

Without ``--reuse`` the cone would copy the adjacency read condition, a zero test of 128 SID bits among it.

.. list-table::
   :header-rows: 1
   :widths: 26 26 12 12 12 12

   * - database
     - start
     - added
     - removed
     - nets routed again
     - proof against its RTL
   * - frozen block
     - frozen routed layout
     - 2
     - 2 (``_073996_``, ``rebuffer4891``)
     - 11
     - equivalent
   * - punt change
     - the mended frozen block
     - 39
     - 2 (the tie buffers of ``m_axis_tuser[9]`` and ``[10]``)
     - 68 (76 on the unmended base)
     - equivalent
   * - metal change
     - the punt database
     - 0 (58 spares used)
     - 0
     - 121 (129 on the unmended base)
     - equivalent
   * - 1.2 GHz grade
     - its own routed layout
     - 2
     - 2
     - 11
     - equivalent

No hold cell was needed on the frozen block or the grade. The router's summary of the mended frozen block
equals the frozen layout's (setup +133.7 ps slow, hold +9.2 ps fast), and the grade's reads +41.9 ps
against +42.6 ps.

R24: sign-off before the record
-------------------------------

``signoff run --only logic,layout,timing,decks,goals,frozen`` on each of the four mended databases, built in
the working tree of commit f4edb64 with the configurations of 98730e3. Every check passed but the goals on
the bench's figures, which these runs do not measure. The frozen block's ``[frozen]`` table (ports, pins,
order, outline and every cell's place but the two removed cells) passed against the frozen routed layout.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - frozen block
     - punt change
     - metal change
     - 1.2 GHz grade
   * - setup, func SS (R23)
     - +133.2 ps (+132.6)
     - +133.1 ps (+132.2)
     - +130.9 ps (+131.4)
     - +42.6 ps (+42.6)
   * - hold, FF (R23)
     - +7.2 ps (+7.2)
     - +7.2 ps (+7.3)
     - +7.2 ps (+7.3)
     - +6.8 ps (+6.8)
   * - power on the workload
     - 57.70 mW
     - 57.77 mW
     - 57.79 mW
     - 61.82 mW
   * - cells added, removed, nets rerouted (sign-off's count)
     - 2, 2, 13
     - 39, 2, 78
     - 0, 0, 126
     - not applicable (a new layout)

The project's own checks (scan shift, floorplan and scan, the spare fault, four-state reset, SLVT share,
outline, clock tree and the SRAM gate checks with their fault) passed on the four mended layouts, 32 of 32.

R25: the record
---------------

``signoff run --only bench,size --record`` on each configuration (commit 98730e3). The bench figures
equal the record (487.8, 487.6, 487.6 and 487.4 bits a cycle, 13 cycles), and the synthesized counts of the
mended netlists, which the layouts do not use, are recorded: 45,730, 45,630, 45,969 and 47,127 (the
grade's at 833 ps, 2.5% above the layout's netlist). The other figures of ``runs/signoff.csv`` stay those of
R14 and R22.

R26: release 1.7
----------------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 518e531, with its build folder empty at
the start (script outside the project; 8 threads for every stage). Every layout was built from nothing; the
six routed DEFs (the frozen layout, the mended frozen block, the punt and metal changes, and the grade
before and after its fix) are byte for byte those of the working tree's build from which R24 was read.

A run of the previous commit, stopped when its record option was refused, left its sign-off of ``molokai``
running into the same build folder, and the new run's ``molokai`` step found that folder occupied
(``SIGNOFF ERROR: ... holds files that signoff did not write``). That configuration was signed off again in
the same clone and build with its own ``--out`` (``signoff run signoff/molokai.toml -j 4 --release --out
build/signoff/molokai_again``). The other steps ran as the script has them.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - frozen block
     - punt change
     - metal change
     - 1.2 GHz grade
   * - verdict with ``--release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup, func SS; shift
     - +133.2 ps; +688.6 ps
     - +133.1 ps; +688.6 ps
     - +130.9 ps; +688.6 ps
     - +42.6 ps; +545.3 ps
   * - hold, SS; FF
     - +23.9 ps; +7.2 ps
     - +23.7 ps; +7.2 ps
     - +24.2 ps; +7.2 ps
     - +26.3 ps; +6.8 ps
   * - power, IR drop
     - 57.70 mW, 0.59%
     - 57.77 mW, 0.59%
     - 57.79 mW, 0.59%
     - 61.82 mW, 0.82%
   * - insertion, skew, port skew
     - 219.4, 37.0, 25.9 ps
     - 219.4, 36.6, 25.9 ps
     - 219.4, 36.8, 26.6 ps
     - 213.9, 37.7, 29.5 ps
   * - cells added, removed; nets rerouted
     - 2, 2; 13
     - 39, 2; 78
     - 0, 0; 126
     - a new layout
   * - lines, branches covered; mutants caught (all, control)
     - 99.17%, 97.79%; 100%, 90%
     - 99.17%, 97.79%; 100%, 90%
     - 99.18%, 97.79%; 100%, 90%
     - 99.18%, 97.79%; 100%, 90%
   * - bench
     - 487.8 bits a cycle, 13 cycles
     - 487.6, 13
     - 487.6, 13
     - 487.4, 13

The surviving control mutants are 104 and 105 in every configuration, as before. The lock check was N/A,
since the clone lay outside the workplace that holds the locked files; ``signoff run --only lock,design`` in
the working tree passed on all four.

The run's count line reads ``42 passed, 1 failed`` (108 minutes), the one failure being the ``molokai``
step above. Every own check passed on the four layouts (scan shift, floorplan and scan with the spares,
the spare fault, four-state reset, SLVT share, outline, clock tree, the SRAM gate checks with their fault,
the grade's floorplan check against the frozen block with its pin fault), and so did the metal bench at
0.9 ns. The run's log also holds lines of the stopped run, which kept writing to it until its own clone
was removed; only the 518e531 run's steps and count line are read here.

A CI dry run of commit 518e531 (``.ci/run`` in a clean clone with an empty ``HOME``) beside R26 passed 15
of 15 steps in 1,406 s.

Not run or open
---------------

- The test reconstructs the datapath reads from the ports, since the bench looks only at them. A probe copy
  of the bench that read the design's own read, bubble and advance signals agreed on every one of the 102
  trials, on both RTLs; that probe is not kept.
- "No free cycle, so the bubble comes at B" rests on B measured in the first trial and on every trial
  starting at the same phase of the two clocks. The other half of the rule (a bubble only after 32 cycles
  without a free cycle) needs no B.
- A stall exactly at B falls on the bubble's own slot and cannot be told from it, so the stall after the
  wait is placed at B+1. A protection gap planned at B lands at B+1, because the bubble holds the beat.
- In the stall trials a packet's latency is only bounded (13 plus the lost slots), and output gaps are
  counted but not placed.
- The seeds change packet contents only, so the five seeds run the same trials at the same cycles.
- The repeated bubble every further 32 cycles is not reached: the first bubble's slot is itself a free
  cycle for either table (section Register ring and crossing), so the test cannot make a wait of 64
  cycles. The fix covers it by the same term.
