# Molokai-SRH

Molokai-SRH imposes SRv6 TI-LFA repair lists on the packets of one 400 Gb/s host port of a DPU. It takes
a 512-bit AXI4-Stream with an 11-bit destination index, looks up the protection table (2,048 entries in
eight 256x32 SRAMs) and a 512-entry liveness vector, and when the primary next hop is down it inserts up to
three repair SIDs from a two-epoch repair table (six 256x128 SRAMs) into the packet's SRH, or adds a new
SRH, relooks up the egress next hop in a 256x64 adjacency table, and sends the rewritten packet east with
the egress next hop in its sideband. Tables, the epoch flip and the counters sit on a 16-bit register ring
on its own 200 MHz clock. The block is one flat ASAP7 layout, `molokai`, at 1.0 GHz with 15 SRAM macros.

The RTL is frozen at commit 8f63ab9. Release 1.1 changes the layout flow only: the scan chains are laid
along the clock tree, the SRAM clocks are tapped one tree level earlier and hold is repaired to margins
measured on release 1.0. The late change, which marks a packet for punt in `m_axis_tuser[12:9]` when its
egress next hop is also down at the recheck, is an ECO on the frozen routed database: the frozen sources
stay as they are and `make` applies the patches in `eco/` to a copy.

![Routed layout: the packet band above, the SRAM strip along the south edge](doc/images/molokai_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), what the ports and registers show is
[doc/interface.rst](doc/interface.rst), the reviews are in [doc/design_review.rst](doc/design_review.rst),
and [doc/integration.rst](doc/integration.rst) lists the hand-off views of both databases.

## Targets and results

Figures are sign-off's, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and extracted parasitics unless
noted. They come from run R11, the release run of release 1.1 (commit f42677d,
[runs/release_1_1.rst](runs/release_1_1.rst)), and equal those of run R10 on the same flow.

| target | limit | frozen | ECO |
|---|---|---|---|
| core clock, setup | 1.0 GHz | +103.4 ps (func, SS); +683.6 ps in shift | +101.9 ps (func, SS); +683.6 ps in shift |
| hold, 8 ps uncertainty | at SS and FF | +25.7 ps (SS), +7.0 ps (FF), both modes | +25.7 ps (SS), +7.1 ps (FF), both modes |
| ring clock | 200 MHz, 150 ps uncertainty | met within the slack figures above | met within the slack figures |
| clock insertion, skew | at most 350 ps, 80 ps | 231.8 ps mean, skew 24.4 ps, port skew 17.9 ps; latest pin 266.1 ps, skew 37.0 ps with the SRAM pins (own check) | 231.9 ps mean, skew 24.4 ps, port skew 17.9 ps |
| port budgets | in 400, out 450, events 550, ring 2,000 ps; 2,000 ps in shift | met (sdc, slack and clocks checks) | met |
| scan enable in shift | settles within the shift period | latest SE pin 3,732 ps after the edge at SS (2,000 ps of it the input budget), hold +54.7 ps at FF (own report) | latest SE pin 3,732 ps at SS, hold +54.7 ps at FF (own report) |
| SLVT share | at most 28% of cells | 0.60% (own check) | 0.60% (own check) |
| outline | 1.25:1 at 54%, fixed at RTL freeze | 214.326 x 171.450 um die (36,746 um2), 53.95% at the floorplan, 59.73% routed | same outline, 59.74% routed |
| static IR drop | 2% per rail | 0.92% at SS | 0.92% at SS |
| routing, DRC, LVS | clean, signals on M1 to M7, power on M8 and M9 | 0 router and 0 DRC violations, LVS clean, signals on M2 to M7 | 0 router and 0 DRC violations, LVS clean |
| power | estimate | 97.9 mW at SS on the workload (release 1.0: 98.2 mW) | 98.0 mW at SS, workload with punted packets (1.0: 98.3 mW) |
| ingress throughput | at least 400 Gb/s | 487.8 Gb/s on the workload run | 487.6 Gb/s, punted packets included |
| first beat in to first beat out | at most 16 cycles | 13 cycles | 13 cycles |
| placed cells | about 50,000 (estimate) | 53,719: 45,951 synthesized, 49,510 placed before the tree, 2,474 hold cells (release 1.0: 60,944 and 9,787) | 53,758: the frozen cells, 41 added, 2 removed |
| SKID_DEPTH | 4 to 12 | 4, the depth nearest 50,000 cells (R1, f9ea200) | 4 |
| ECO size | cells_added at most 54, nets_rerouted at most 162 (the ECO configuration's goals) | not applicable | 41 cells added, 2 removed, 0 resized, 0 moved, 80 nets rerouted |

The block is flat, so flat timing across a hierarchy does not apply. The SRAM macros have typical timing
views only, so every path through them is an estimate. The power figure is the sign-off report's, at its
configured corner (SS).

## Status

Release 1.1 is commit f42677d. `make signoff` from a clean checkout of it gave SIGNOFF PASS on both
configurations and every own check passed on both layouts (17 steps passed, 0 failed), with every figure
equal to R10's, and `signoff run --release` passed on both with nothing held open (run R11,
[runs/release_1_1.rst](runs/release_1_1.rst)). Of the frozen block's 53,719 placed cells, 2,474 are hold
cells, against 9,787 in release 1.0; run R10 ([runs/r10_hold_recovery.rst](runs/r10_hold_recovery.rst))
gives the three changes that took them off and the derivation of the hold margins.

Release 1.0 is commit 92371f6, and `make signoff` from a clean checkout of it rebuilds that release (run
R9, [runs/release_1_0.rst](runs/release_1_0.rst)). Its RTL froze at commit 8f63ab9 (run R7), and its ECO
was first signed off at commit 0449122 (run E1).

Done: the specification, reference model, RTL and testbench; constraints for both modes, with the scan
enable timed in shift; the flow from synthesis through scan, placement, clock tree, chains ordered on the
tree, routing and a finish stage for hold to GDS and the hand-off views of both databases, the scan chain
order included; the full sign-off of both; the late change's specification, its review, patches, ECO stage
and records; every case of the design reviews in doc/design_review.rst with the test or run that covers it.

Open, in [signoff/pending](signoff/pending) with their figures: two control mutants (104 and 105) survive
and change nothing at the ports; the block has 53,719 placed cells against the plan's estimate of about
50,000. Also open: the plan's M8 mesh over the macros was not built (doc/integration.rst says why). No
check bounds a new ECO register's distance from its clock leaf, and no test moves the recheck with stalls.
The ECO places its new cells beside the registers that they travel with, not in the free area beside the
adjacency macro: the punt decision is the frozen recheck register there, and the bits that the change adds
belong to the rewrite, realigner and skid stages (runs/eco_punt.rst, placement). The router's extraction
reads hold up to 3.7 ps better than sign-off's, so the finish stage keeps 4 ps for it; the hold margins rest
on one database's measurements (run R10).

## Building and testing

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, place and
route, simulation, equivalence), OpenROAD, Yosys, Verilator and KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
`build/` may be a link to a folder outside the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks of both configurations, the model's self-check, synthesis through legal placement, the floorplan and scan check, the equivalence proof of the placed netlist, and the early sign-off |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make place_report` | floorplan, power grid, taps, scan swap, placement and stitching, with a timing summary |
| `make equivalence_placed` | the placed netlist with its scan chains proved equal to the RTL |
| `make gds` | clock tree, chains laid along it, routing, the finish stage (hold, fill) and the GDS of the frozen block in `build/layout/` |
| `make eco` | the late change: patched sources, their synthesis, the ECO on the frozen routed database, its GDS, pictures, views and equivalence proof, in `build/eco/` |
| `make views` | the hand-off views of both databases: netlist with scan, abstract LEF, Liberty and SPEF for the slow and fast corners, SDC for each mode, and the scan chain order |
| `make signoff` | both databases from the sources to GDS and views, the `signoff` command on both configurations and the project's own checks on both layouts (scan shift, floorplan and scan on the routed layout, four-state reset, SLVT share, outline, clock tree) |
| `make hold_margin` | the hold slack lost from the repair's estimates to sign-off's extraction, by endpoint class, and the margins that follow |
| `make hold_cells`, `make sram_paths`, `make scan_enable_report` | reports on the routed layout: hold cells by endpoint class, the worst paths at the SRAMs, the scan enable's arrivals |

`.ci/run` installs what it needs and calls `make ci`, which took about 12 minutes on a clean clone here,
the late change's function checks included.
