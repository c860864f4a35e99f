Runs
====

One row for each run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) with the
constraints' 5% OCV and uncertainty unless a row says otherwise. WNS and TNS are setup slack in ps, hold
is the worst hold slack in ps, overflow is the global route's overflow in tracks against the real
capacity after the router's own iterations (R7's global route leaves 594 tracks over the capacity that the
layer adjustment of 0.25 leaves, all with real tracks free), and area is standard-cell area in um2 (macros add 11,938 um2).

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 9 9 9 9 8 10 12

   * - run
     - commit
     - stage reached
     - cells
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - R1
     - f9ea200
     - synthesis, depths 4 to 12
     - 45,724 to 58,828
     - see record
     - 
     - 
     - 
     - 
     - 
   * - R2
     - 75e9eaf
     - legal placement
     - 56,420
     - +45.4
     - 0
     - -8.0 (ideal clocks)
     - 0
     - not run
     - 9,121.5
   * - R3
     - 43f2190
     - GDS and full sign-off
     - 60,941
     - +92.5
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 9,746.3
   * - R4
     - 93f35dd
     - sign-off PASS
     - 60,941
     - +92.5
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 9,746.3

   * - R5
     - 01ff21e
     - clean ``make signoff``, PASS
     - 60,941
     - +92.5
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 9,746.3

   * - R6
     - 96c0c7f
     - clean ``make signoff``, PASS
     - 60,941
     - +92.5
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 9,746.3

   * - R7
     - 8f63ab9
     - clean ``make signoff``, PASS; design frozen
     - 60,944
     - +91.0
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 9,746.6
   * - R8
     - 8f63ab9
     - ``signoff --release`` on R7's layout, PASS
     - 60,944
     - +91.0
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 9,746.6
   * - E1
     - 0449122
     - ECO on R7's database, sign-off PASS
     - 60,986
     - +90.8
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 9,751.8
   * - R9
     - 92371f6
     - release 1.0: clean ``make signoff`` of both, PASS; ``--release`` on both
     - 60,944 and 60,986
     - +91.0 and +90.8
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 9,746.6 and 9,751.8
   * - R10
     - ba1b9f0
     - layout flow of release 1.1 (chains on the tree, SRAM taps, derived hold margins, finish stage);
       sign-off PASS on both with ``--record``
     - 53,719 and 53,758
     - +103.4 and +101.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 9,327.6 and 9,332.5

   * - R11
     - f42677d
     - release 1.1: clean ``make signoff`` of both, PASS; ``--release`` on both
     - 53,719 and 53,758
     - +103.4 and +101.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 9,327.6 and 9,332.5
   * - R12
     - 3b4c69e
     - release 1.2 flow: spare islands, the punt change again, the reason-2 change in metal (E2); sign-off
       PASS on the three with ``--record``
     - 53,936, 53,975 and 53,975 (spares apart)
     - +89.8, +88.1 and +85.9
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 9,557.0, 9,562.0 and 9,562.0 (spares included)

   * - R13
     - bd2b6d0
     - release 1.2: clean ``make signoff`` of the three with ``--release``, PASS
     - 53,936, 53,975 and 53,975 (spares apart)
     - +89.8, +88.1 and +85.9
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 9,557.0, 9,562.0 and 9,562.0 (spares included)
   * - R14
     - 48a2180
     - release 1.3 flow: SRAM clock gates on the frozen base (eight trials of the gates' place and tap),
       the punt change and the reason-2 change made again; sign-off PASS on the three with ``--record``,
       57.7 to 57.8 mW
     - 53,357, 53,394 and 53,394 (spares apart)
     - +132.6, +132.2 and +131.4
     - 0
     - +7.2, +7.3 and +7.3 (FF)
     - 0
     - 0
     - 9,523.6, 9,528.5 and 9,528.5 (spares included)
   * - R15
     - a584e0a
     - release 1.3: clean ``make signoff`` of the three with ``--release``, PASS
     - 53,357, 53,394 and 53,394 (spares apart)
     - +132.6, +132.2 and +131.4
     - 0
     - +7.2, +7.3 and +7.3 (FF)
     - 0
     - 0
     - 9,523.6, 9,528.5 and 9,528.5 (spares included)
   * - R16
     - 3591a58
     - release 1.4: tests for the liveness windows with stalls, counters in traffic, the late resend and
       the first input stall; clean ``make signoff`` of the three with ``--release``, PASS, DEFs equal to
       R15's
     - 53,357, 53,394 and 53,394 (spares apart)
     - +132.6, +132.2 and +131.4
     - 0
     - +7.2, +7.3 and +7.3 (FF)
     - 0
     - 0
     - 9,523.6, 9,528.5 and 9,528.5 (spares included)
   * - R17
     - b21fced without the floorplan and port register patches
     - 1.2 GHz grade: routed, whole sign-off; pins 0.144 um off, one slew miss, four bench runs fail at 6:1
     - 53,756
     - +33.7 (router), +40.1 (sign-off)
     - 0
     - +9.0 (router), +7.1 (sign-off, FF)
     - 0
     - 0
     - 9,352.7
   * - R18
     - b21fced without the port register patch
     - 1.2 GHz grade: routed with the frozen pins; ``fail_up`` misses with its register 66 um from its pin
     - 53,258
     - -5.7 (router)
     - -5.7
     - +8.3 (router, FF)
     - 0
     - 0
     - 9,323.2
   * - R19
     - b21fced
     - 1.2 GHz grade: failure-event port registers beside their pins; whole sign-off, every own check, and
       ``--record``; FAIL only on the four bench runs that the bench's lengths fail at 6:1 and what needs
       them
     - 53,457 (spares apart)
     - +42.6
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 9,335.0
   * - R20
     - 2c7fc90
     - release 1.5: the 1.2 GHz grade; clean ``make signoff`` of the four with ``--release``: PASS on the three
       1.0 GHz databases (DEFs equal to R16's), FAIL on the grade on the bench's four 6:1 runs and what
       needs them (its DEF equal to R19's)
     - 53,357, 53,394, 53,394 and 53,457 (spares apart)
     - +132.6, +132.2, +131.4 and +42.6
     - 0
     - +7.2, +7.3, +7.3 and +6.8 (FF)
     - 0
     - 0
     - 9,523.6, 9,528.5, 9,528.5 and 9,556.0 (spares included)

   * - R21
     - 7fc3ba7 to 4e5a230
     - bench only: waits for ring traffic sized in ring time, the late changes' workload churn bounded; every
       run of the three benches at 1.0 ns, 833 ps and 0.9 ns (33 of 33 at each; 33, 22 and 30 before), the
       1.0 ns port traces equal to release 1.5's but the late changes' workloads; sign-off's function checks
       pass on the grade at 833 ps
     - unchanged
     - 
     - 
     - 
     - 
     - 
     - 
   * - R22
     - 4989c51
     - 1.2 GHz grade: whole sign-off on the new bench with ``--record``, on R19's layout
     - 53,457 (spares apart)
     - +42.6
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 9,335.0

   * - R23
     - e83935e
     - release 1.6: the bench's waits in ring time; clean ``make signoff`` of the four with ``--release``:
       SIGNOFF PASS on all four, 42 steps passed, every routed DEF equal to R20's
     - 53,357, 53,394, 53,394 and 53,457 (spares apart)
     - +132.6, +132.2, +131.4 and +42.6
     - 0
     - +7.2, +7.3, +7.3 and +6.8 (FF)
     - 0
     - 0
     - 9,523.6, 9,528.5, 9,528.5 and 9,556.0 (spares included)

   * - R24
     - 3ec505d to 518e531
     - ring bubble fix: the ring bubble trials (``test=ring_bubble``, run in ``test=tables``) fail on the frozen RTL at three periods (24 errors) and
       passes on the mended RTL; the ECO on the four routed databases (2 cells added and 2 removed on the
       frozen layout and the grade, the punt and metal changes again on the mended database), each proved
       equivalent to its RTL; sign-off's layout, logic, timing and deck checks pass on all four
     - 53,357, 53,394, 53,394 and 53,457 (spares apart)
     - +133.2, +133.1, +130.9 and +42.6
     - 0
     - +7.2, +7.2, +7.2 and +6.8 (FF)
     - 0
     - 0
     - 9,523.6, 9,528.6, 9,528.6 and 9,556.0 (spares included)
   * - R25
     - 98730e3
     - ``--only bench,size --record`` on the four: bench figures unchanged, synthesized counts of the
       mended netlists recorded
     - 45,730, 45,630, 45,969 and 47,127 synthesized
     - 
     - 
     - 
     - 
     - 
     - 
   * - R26
     - 518e531
     - release 1.7: clean ``make signoff`` of the four with ``--release``: SIGNOFF PASS on all four (the
       frozen block's step signed off again with its own output folder, which a stopped run had taken), 42
       of 43 steps, every own check passed, the six routed DEFs equal to R24's
     - 53,357, 53,394, 53,394 and 53,457 (spares apart)
     - +133.2, +133.1, +130.9 and +42.6
     - 0
     - +7.2, +7.2, +7.2 and +6.8 (FF)
     - 0
     - 0
     - 9,523.6, 9,528.6, 9,528.6 and 9,556.0 (spares included)

``signoff.csv`` holds the figures that the sign-off command's ``--record`` option wrote: the bench and
synthesis figures from R25 on the four mended databases, and the others from R14's layouts of the three
1.0 GHz configurations and R19's layout of the 1.2 GHz grade (recorded in R22), which R26 meets within 2%.

Records
-------

.. toctree::

   r1_skid_depth
   r2_first_placement
   r3_first_full_pass
   rtl_freeze
   r4_signoff_pass
   r5_clean_signoff
   r6_final_signoff
   r7_closure
   eco_punt
   release_1_0
   r10_hold_recovery
   release_1_1
   r12_spares_metal_eco
   eco_metal
   release_1_2
   r14_sram_clock_gating
   release_1_3
   release_1_4
   r17_fast_grade
   release_1_5
   r21_bench_ring_time
   release_1_6
   r24_ring_bubble
