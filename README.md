# Molokai-SRH

Molokai-SRH imposes SRv6 TI-LFA repair lists on the packets of one 400 Gb/s host port of a DPU. It takes
a 512-bit AXI4-Stream with an 11-bit destination index, looks up the protection table (2,048 entries in
eight 256x32 SRAMs) and a 512-entry liveness vector, and when the primary next hop is down it inserts up to
three repair SIDs from a two-epoch repair table (six 256x128 SRAMs) into the packet's SRH, or adds a new
SRH, relooks up the egress next hop in a 256x64 adjacency table, and sends the rewritten packet east with
the egress next hop in its sideband. Tables, the epoch flip and the counters sit on a 16-bit register ring
on its own 200 MHz clock. The block is one flat ASAP7 layout, `molokai`, at 1.0 GHz with 15 SRAM macros.

The RTL was frozen at commit 8f63ab9 and has changed once in place since, in release 1.3, for the SRAM
clock gates, with release 1.2's sign-off power report as the reason: 40.4 of its 97.9 mW were the macros'
clock pins, which the kit's model charges on every edge, enabled or not. Each SRAM wrapper now clocks its
macro through a clock gate enabled by exactly the macro's chip enable. The release 1.3 commit of the gated
wrappers, 4778503, is the frozen base.

Release 1.7 mends the ring bubble: a ring access to the protection or adjacency table that found its free
table cycle in the last two cycles of its 32-cycle wait was performed there and still raised a bubble, so
every packet behind it came a cycle late. The fix is a patch, `eco/bubble_rtl.patch`, that make applies to
a copy of the frozen sources ahead of the late changes' patches, and an ECO on every routed database (two
cells added and two removed on the frozen layout). Four databases are built and signed off:

- `molokai`, the frozen block: the frozen routed layout with 93 islands of spare cells and the ring bubble
  ECO, in `build/bubble/layout/` (the layout without the fix, from which the ECO starts, is in
  `build/layout/`)
- `molokai_eco`, the late change (punt with reason 1 when a packet's egress next hop is also down at the
  recheck), an ECO on the frozen block's database, in `build/eco/layout/`
- `molokai_metal_eco`, the second late change (reason 2 for a packet with no repair path), made in metal on
  the punt change's routed database from the spares, with no cell added, removed, moved or resized, in
  `build/metal_eco/layout/`
- `molokai_fast`, added in release 1.5: the metal configuration's function synthesized and laid out afresh
  at 1.2 GHz (833 ps) in the frozen block's die, pins and macro places, so that the DPU floorplan takes
  either block, with the same ring bubble ECO on its layout, in `build/fast/bubble/layout/`. The ring clock
  stays at 200 MHz.

![The 1.2 GHz grade's routed layout, from the release 1.5 run: the same die, pins and SRAM strip](doc/images/molokai_fast_routed.png)

The frozen sources stay as they are, and `make` applies the patches in `eco/` to copies of them. The
grade is built by the project's own make in a copy of the project under `build/fast/src`, with the late
changes' patches and the grade's own in `fast/` (the SDC's period and crossing bound, pins placed from the
frozen die, the failure events' port registers beside their pins); the copy's bubble stages then make the
fix on its layout.

![The frozen block's mended routed layout, drawn by flow/route_image.tcl in run R24: the packet band above, the SRAM strip along the south edge](doc/images/molokai_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), what the ports and registers show is
[doc/interface.rst](doc/interface.rst), the reviews are in [doc/design_review.rst](doc/design_review.rst),
and [doc/integration.rst](doc/integration.rst) lists the hand-off views of the four databases.

## Targets and results

Figures are sign-off's, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and extracted parasitics unless
noted, on the four mended databases. They come from the release 1.7 run R26 of commit 518e531
([runs/r24_ring_bubble.rst](runs/r24_ring_bubble.rst)), whose layouts are built from nothing in a clean
checkout; the bench and synthesis figures of `runs/signoff.csv` are R25's, and its other figures R14's
(the 1.0 GHz databases) and R22's (the grade), which R26 meets within the record's 2%. The own checks'
figures come from the same run. The grade's clock and every bench run of it are at 833 ps, and its rate in
Gb/s is 1.2 times the bench's bits-per-cycle figure.

| target | limit | frozen | punt ECO | metal ECO | 1.2 GHz grade |
|---|---|---|---|---|---|
| power | at most 62 mW on the workload at SS (70 mW for the grade at 833 ps) | 57.7 mW (97.9 mW in 1.2); the macros' share is an estimate of the kit's model | 57.8 mW | 57.8 mW | 61.8 mW on the 833 ps workload (goal at most 70 mW) |
| core clock, setup | 1.0 GHz, at least +80 ps kept; the grade at 1.2 GHz | +133.2 ps (func); +688.6 ps in shift | +133.1 ps (func); +688.6 ps in shift | +130.9 ps (func); +688.6 ps in shift | 1.2 GHz: +42.6 ps (func); +545.3 ps in shift |
| hold, 8 ps uncertainty | at least +5 ps at FF | +23.9 ps (SS), +7.2 ps (FF), both modes | +23.7 ps (SS), +7.2 ps (FF) | +24.2 ps (SS), +7.2 ps (FF) | +26.3 ps (SS), +6.8 ps (FF), both modes |
| clock insertion, skew | at most 350 ps at every sink, 80 ps | 219.4 ps mean, skew 37.0 ps, port skew 25.9 ps; latest pin 263.4 ps, skew 42.5 ps with the SRAM pins (own check) | 219.4 ps, skew 36.6 ps, port skew 25.9 ps; latest pin 263.6 ps | 219.4 ps, skew 36.8 ps, port skew 26.6 ps; latest pin 264.2 ps | 213.9 ps mean, skew 37.7 ps, port skew 29.5 ps (window 41.7 ps); latest pin 261.1 ps, skew 40.2 ps with the SRAM pins (own check) |
| SRAM clock arrival | within 10 ps of release 1.2's at every macro pin | -6.4 to +7.3 ps (own check, R14); the ECOs leave the tree as it is, and the macro pins' arrivals (220.9 to 249.2 ps) are R14's | the same | the same | not a target of the grade; 221.0 to 249.2 ps at the macro pins |
| port budgets | in 400, out 450, events 550, ring 2,000 ps; 2,000 ps in shift | met (sdc, slack and clocks checks) | met | met | met at 833 ps with the same picosecond budgets |
| SLVT share | at most 28% of cells | 0.54% (own check) | met | met | 0.96% (own check) |
| outline | 1.25:1 at 54%, fixed at RTL freeze | 214.326 x 171.450 um die (36,746 um2), 59.75% routed with the spares | same outline, 59.77% | same outline and cells, 59.77% | the frozen die, pins and macros (frozen check and own check), 59.84% routed |
| spare cells | at most 2% of placed cells, no site over 20 um from an island | 93 islands, 1,581 cells, 221.0 um2: 2.96% of the design cells, 2.38% of their area (missed); farthest site 18.9 um | all 1,581 free | 58 used, 1,523 free | 93 islands, 1,581 cells, all free |
| static IR drop | 2% per rail | 0.59% at SS | 0.59% | 0.59% | 0.82% at SS |
| routing, DRC, LVS | clean, signals on M1 to M7, power on M8 and M9 | 0 router and 0 DRC violations, LVS clean, signals on M2 to M7 | clean | clean | clean |
| ingress throughput, first beat latency | at least 400 Gb/s, at most 16 cycles | 487.8 Gb/s, 13 cycles | 487.6 Gb/s, 13 cycles | 487.6 Gb/s, 13 cycles | 487.4 bits a cycle, 584.9 Gb/s at 1.2 GHz; 13 cycles |
| placed cells | about 50,000 (first estimate), planned at about 53,400 with the skid at its smallest depth | 53,357 with the spares apart: 46,030 synthesized for the layout (the mended RTL alone gives 45,730), 49,935 placed before the tree, 1,872 hold cells; the ring bubble fix adds 2 and removes 2 | 53,394: 39 added, 2 removed | 53,394 and 58 used spares | 53,457 with the spares apart: 45,996 synthesized for the layout (47,127 for the mended RTL at 833 ps) |
| ECO size | ring bubble fix: at most 3 cells added and 15 nets rerouted; punt: at most 54 cells added and 162 nets rerouted; metal: no cell added, at most 228 nets rerouted | ring bubble fix: 2 added, 2 removed, 0 moved or resized, 13 nets rerouted | 39 added, 2 removed, 0 moved or resized, 78 nets rerouted | 0 added, removed, moved or resized; 58 spares used, 126 nets rerouted | ring bubble fix on its own layout: 2 added, 2 removed, 11 nets routed again (router's count) |
| design cell area, spares apart (used spares counted) | the grade: at most 11,000 um2 | 9,302.6 um2 | 9,307.5 um2 | 9,314.4 um2 | 9,335.0 um2 |
| bench at the grade's period | every run passes | all 10 runs at 1.0 GHz, the ring bubble trials in `test=tables` | all 11 | all 12; all 12 at 0.9 ns as well | all 12 at 833 ps |

The power figures are estimates: the kit's macro model charges a clock edge with the macro disabled, so the
40 mW saved is a figure of that model, and a compiled SRAM that gates its clock inside on chip enable would
save most of it by itself. The setup gain against 1.2 comes from this placement of the `m_axis_tready`
paths, not from the gates (run R14). The block is flat, so flat timing across a hierarchy does not apply.
The SRAM macros have typical timing views only, so every path through them is an estimate.

## Status

Release 1.7 is commit 518e531. It mends the ring bubble in every database, as an ECO on each routed
layout, and adds the ring bubble trials to every bench, at the end of `test=tables` (also selectable alone
as `test=ring_bubble`): one free table cycle swept over the 32-cycle wait of a ring access, for both
shared tables, which fails on the frozen RTL at 1.0 ns, 0.9 ns and 833 ps and passes
on the mended RTL (record R24, [runs/r24_ring_bubble.rst](runs/r24_ring_bubble.rst)). The documents also
give the stall count of grown packets by the skid's rule, the crossing bound and the pin plan as built, and
six points that the ports document left open. `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of it (run R26) gave SIGNOFF PASS with the release bars on all
four configurations and passed every own check and the metal bench at 0.9 ns. The frozen block's step was
run a second time in the same checkout with an output folder of its own, because a stopped run had left
files in the first (42 of 43 steps passed, and that one on its own). The six routed DEFs equal those of
the working build that R24 was read from. Against R23, setup moves by -0.5 to +0.9 ps and hold at FF by at
most 0.1 ps, the punt and metal changes route 78 and 126 nets again (76 and 129 on the unmended base), and
coverage and mutant figures are unchanged (survivors 104 and 105).

Release 1.6 is commit e83935e. It changes only the bench: its waits for ring traffic are sized in ring
time, so that it holds at any ratio of the two clocks, and the late changes' workload bounds its churn
so that its count of repaired packets holds by construction (record R21,
[runs/r21_bench_ring_time.rst](runs/r21_bench_ring_time.rst)). `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of it (run R23, [runs/release_1_6.rst](runs/release_1_6.rst)) gave SIGNOFF PASS with the
release bars on all four configurations, the 1.2 GHz grade included, nothing held open, and every own
check and the metal bench at 0.9 ns passed (42 steps passed, 0 failed). The four routed DEFs are byte for
byte release 1.5's and the GDS files equal apart from header dates. Against R20 the 1.0 GHz sign-off
figures are equal but for the RTL simulation's run time and, on the two late changes, power in its fourth
decimal from their workload's churn; the grade adds its coverage and mutant figures.

Release 1.5 is commit 2c7fc90, with the 1.2 GHz grade. `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of it (run R20, [runs/release_1_5.rst](runs/release_1_5.rst)) gave SIGNOFF PASS with the release
bars on the three 1.0 GHz configurations, whose routed DEFs are byte for byte release 1.4's and GDS files
equal apart from header dates; the grade was not signed off then, since four of that bench's twelve runs
failed at 833 ps against the 5 ns ring clock on lengths that it counted in core cycles (39 steps passed,
2 failed).

Release 1.4 is commit 3591a58. It added tests for the rules of the ports document that no test reached,
and changes neither the RTL nor the layout. `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of it gave SIGNOFF PASS with the release bars on the three configurations, nothing held open, and every
own check passed on the three layouts (28 steps passed, 0 failed). The three routed DEFs are byte for byte
release 1.3's and the GDS files equal apart from header dates, and every sign-off figure but the bench's
shortest run and the RTL simulation's run time equals R14's (run R16,
[runs/release_1_4.rst](runs/release_1_4.rst), with each window test's event counts). Release 1.3 is commit
a584e0a (run R15, [runs/release_1_3.rst](runs/release_1_3.rst)), release 1.2 is commit
bd2b6d0 (run R13, [runs/release_1_2.rst](runs/release_1_2.rst)), release 1.1 is commit f42677d (run R11,
[runs/release_1_1.rst](runs/release_1_1.rst)) and release 1.0 is commit 92371f6 (run R9,
[runs/release_1_0.rst](runs/release_1_0.rst)); `make signoff` from a clean checkout of any of them
rebuilds it.

Done: the specification, reference model, RTL and testbench; the SRAM clock gates with their power
derivation, review (G1 to G4) and the project's own gate checks, seen to fail on a wrapper whose enable is
tied high; constraints for both modes, with the scan enable timed in shift; the flow from synthesis through
scan, placement, the macros' clock gates, spare islands, clock tree, chains ordered on the tree, routing and
a finish stage for hold to GDS and the hand-off views of the three databases, scan chain order and spare
list included; the full sign-off of the three; the two late changes' specifications, reviews, patches,
layout stages and records; every case of the design reviews in doc/design_review.rst with the test or run
that covers it. Release 1.4 adds tests for the rules that none reached: the primary check's and the
recheck's windows with stalls from every source before and after the check, the reason 2 mark with the
primary check moved, counters read during traffic, the late resend after a core reset, the cycle of the
first `s_axis_tready` drop, and every row of the ports document's section Where requests meet. Release
1.5 adds the 1.2 GHz grade: its configuration and patches, its layout in the frozen die, pins and macro
places with no RTL change, the own checks of the frozen block on it, its floorplan check against the frozen
layout with a pin fault, its CI steps, its specification section, review rows F1 to F9 and run records. Release 1.6 sizes the
bench's waits for ring traffic in ring time (every length unchanged at 5:1, so the 1.0 GHz runs drive the
same port values), bounds the late changes' workload churn so that its repaired count holds by
construction, runs the metal bench at a third ratio in `make signoff` and CI (`make bench_ratio`), and adds
the specification's Verification section, review rows B1 to B3 and record R21. Release 1.7 adds the ring bubble fix: its
patch, its ECO stage on the frozen routed database with cones cut at frozen logic of the same function, the
punt and metal changes on the mended database, the same ECO on the grade's layout, `test=ring_bubble`, the
specification's section Ring bubble fix, review finding W1 and records R24 to R26.

Open, in [signoff/pending](signoff/pending) with their figures, and below. The ring bubble test has limits, listed in
its record: it finds the free cycles from the ports, its "a bubble at B" half rests on B measured in its
first trial, a stall at B itself cannot be told from the bubble, and the repeated bubble after a second
32 cycles is not reached, since the first bubble's slot is itself a free cycle. The last ring reset's wait
of the ports document (edge 42 at the latest) is derived, not simulated. R26's lock check had nothing to compare, since its clean
checkout lay outside the folder that holds the locked limits; the lock passed on all four configurations in
the working tree. On the 1.2 GHz grade: at placement the scan
outputs in the functional mode miss the plan's bar of -42 ps (-57.7 ps), which the tree stage's repair
mends. On the 1.0 GHz databases: the spares take 2.96% of the placed cells
by count and 2.38% by area against a budget of 2%; two control mutants (104 and 105) survive and change
nothing at the ports (the grade's draw leaves the same two). The bench's threads draw from one random
sequence: at 833 ps and 0.9 ns, where a core drive point and a ring edge fall on the same picosecond once
in 1,250 and once in 25 core cycles, the order of the two threads is the simulator's, so the project's
simulator and sign-off's drive different draws at those periods after the first such step (every run
passes in both, and the workload's repaired count no longer rests on its draws; this cause comes from the
edge arithmetic and the runs, not from a draw-by-draw trace, run R21). The late changes' workload at
1.0 GHz is not release 1.5's stimulus, since its churn is now bounded; every other 1.0 GHz run drives
release 1.5's port values, and the two late changes' power moves by 0.0003 mW (run R23). Also
open: the plan's M8 mesh over the macros was not built (doc/integration.rst says why). The liveness window
tests move u by grown packets ahead of the primary check by 1 to 4 cycles only (one stall for each grown
packet, and the check is in stage 3), and by grown packets after the recheck by 1 to 5; a ring bubble
delays only the beats behind it, so it moves each check by one cycle and only from before it; the reason 2
windows for an invalid adjacency entry run at a delay of 3 only; and no test asserts where a stall fell,
which the free events' outcomes only show. Two rules of the ports document cannot be seen at the ports
(a repair-table access never meets a lookup; the node sees the acknowledge and the core reset in one
cycle). The spares' reach is measured to an island, not to a free spare
of each master. The router's extraction reads hold up to 3.7 ps better than sign-off's, so the finish and
metal hold stages keep 4 ps for it; the hold margins rest on one database's measurements (run R10). The
macros' clock budget is release 1.2's measured arrivals, and the flow reaches it through offsets measured on
this base's trials (run R14), which a large change of the layout would have to measure again. The SRAM gate
checks run on the RTL; the gates' enable timing is left to sign-off's timing checks.

## Building and testing

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, place and
route, simulation, equivalence), OpenROAD, Yosys, Verilator and KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
`build/` may be a link to a folder outside the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks of the three configurations and the grade's lock, design and bench checks, the metal bench at 0.9 ns, the grade's placement, placed equivalence, early sign-off and floorplan check with its pin fault, the model's self-check, the SRAM clock gate checks and their fault, synthesis through legal placement, the floorplan and scan check, its spare fault, the equivalence proof of the placed netlist, and the early sign-off |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make place_report` | floorplan, power grid, taps, scan swap, placement, stitching, the macros' clock gates and the spare islands, with a timing summary |
| `make equivalence_placed` | the placed netlist with its scan chains proved equal to the RTL |
| `make gds` | clock tree, chains laid along it, routing, the finish stage (hold, fill) and the GDS of the frozen layout in `build/layout/`, from which the ring bubble fix starts |
| `make bubble` | the ring bubble fix: mended sources, their synthesis, the cone patch against the frozen routed netlist, the ECO on the frozen routed database, its GDS, picture, views and equivalence proof, in `build/bubble/` |
| `make eco` | the late change: patched sources, their synthesis, the ECO on the mended routed database, its GDS, pictures, views and equivalence proof, in `build/eco/` |
| `make metal_eco` | the second late change: twice-patched sources, their synthesis onto the spares and as usual, the metal stage and its hold stage on the punt database, GDS, picture, views and equivalence proof, in `build/metal_eco/` |
| `make fast` | the 1.2 GHz grade: its patched copy of the project, synthesis at 833 ps, the whole flow to GDS, picture and views, and the ring bubble fix on that layout, in `build/fast/` (`make fast_bubble` makes the fix alone; `make fast_place`, `fast_equivalence_placed` and `fast_route` stop earlier) |
| `make fast_check_NAME`, `make fast_check_floorplan`, `make fast_check_pin_fault` | an own check of the frozen block run in the grade's copy on its layout; the floorplan and scan check against the frozen layout's die, pins and macros, and its fault with `clk` moved one track |
| `make bench_ratio` | every run of the metal database's bench on its RTL at 0.9 ns against the 5 ns ring clock; `BENCH_RATIO_BENCH` (frozen, eco or metal), `BENCH_RATIO_PERIOD` and `BENCH_RATIO_SEED` run another bench, period or seed |
| `make bench_trace` | the same runs with every port dumped, one digest of the port values per run, to compare two checkouts |
| `make views` | the hand-off views of the four databases: netlist with scan, abstract LEF, Liberty and SPEF for the slow and fast corners, SDC for each mode, the scan chain order and the spare list |
| `make signoff` | the four databases from the sources to GDS and views, the `signoff` command on the four configurations and the project's own checks on the four layouts (scan shift, floorplan and scan with the spares on the routed layout, the spare fault, four-state reset, SLVT share, outline, clock tree, and the SRAM clock gate checks with their fault), and the metal bench at 0.9 ns |
| `make hold_margin` | the hold slack lost from the repair's estimates to sign-off's extraction, by endpoint class, and the margins that follow |
| `make check_sram_gates`, `make check_sram_gates_fault` | the SRAM clock gate checks on the RTL (workload, stall and shift runs), and their fault on a copy with one wrapper's enable tied high |
| `make hold_cells`, `make sram_paths`, `make scan_enable_report` | reports on the routed layout: hold cells by endpoint class, the worst paths at the SRAMs and their gates' enables, the scan enable's arrivals |

`.ci/run` installs what it needs and calls `make ci`, which took 23.4 minutes (1,406 s, 15 steps passed) on
a clean clone of release 1.7 here with an empty `HOME`, the grade's steps and the bench at 0.9 ns included,
beside the release run.