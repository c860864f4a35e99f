# Molokai-SRH

Molokai-SRH imposes SRv6 TI-LFA repair lists on the packets of one 400 Gb/s host port of a DPU. It takes
a 512-bit AXI4-Stream with an 11-bit destination index, looks up the protection table (2,048 entries in
eight 256x32 SRAMs) and a 512-entry liveness vector, and when the primary next hop is down it inserts up to
three repair SIDs from a two-epoch repair table (six 256x128 SRAMs) into the packet's SRH, or adds a new
SRH, relooks up the egress next hop in a 256x64 adjacency table, and sends the rewritten packet east with
the egress next hop in its sideband. Tables, the epoch flip and the counters sit on a 16-bit register ring
on its own 200 MHz clock. The block is one flat ASAP7 layout, `molokai`, at 1.0 GHz with 15 SRAM macros.

The RTL is frozen at commit 8f63ab9. Release 1.2 adds 93 islands of spare cells to the frozen layout, makes
the late change (punt with reason 1 when a packet's egress next hop is also down at the recheck) again on
that base, and makes a second late change in metal alone from the spares: a packet with no repair path
(decision rules 4 and 5) is marked for punt with reason 2. Three databases are built and signed off:

- `molokai`, the frozen block, in `build/layout/`
- `molokai_eco`, the punt change, an ECO on the frozen routed database, in `build/eco/layout/`
- `molokai_metal_eco`, the reason-2 change, made in metal on the punt change's routed database with no
  cell added, removed, moved or resized, in `build/metal_eco/layout/`.

The frozen sources stay as they are, and `make` applies the patches in `eco/` to copies of them.

![Routed layout: the packet band above, the SRAM strip along the south edge](doc/images/molokai_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), what the ports and registers show is
[doc/interface.rst](doc/interface.rst), the reviews are in [doc/design_review.rst](doc/design_review.rst),
and [doc/integration.rst](doc/integration.rst) lists the hand-off views of the three databases.

## Targets and results

Figures are sign-off's, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and extracted parasitics unless
noted. They come from run R12 at commit 3b4c69e
([runs/r12_spares_metal_eco.rst](runs/r12_spares_metal_eco.rst), and
[runs/eco_metal.rst](runs/eco_metal.rst) for the metal change), which the release run R13 of commit
bd2b6d0 reproduced exactly.

| target | limit | frozen | punt ECO | metal ECO |
|---|---|---|---|---|
| core clock, setup | 1.0 GHz, at least +80 ps kept | +89.8 ps (func); +701.1 ps in shift | +88.1 ps (func); +701.1 ps in shift | +85.9 ps (func); +701.1 ps in shift |
| hold, 8 ps uncertainty | at least +5 ps at FF | +26.4 ps (SS), +7.6 ps (FF), both modes | +26.4 ps (SS), +7.6 ps (FF) | +26.9 ps (SS), +7.6 ps (FF) |
| clock insertion, skew | at most 350 ps, 80 ps | 217.0 ps mean, skew 36.5 ps, port skew 25.6 ps; latest pin 260.3 ps, skew 45.6 ps with the SRAM pins (own check) | 217.0 ps, skew 36.5 ps, port skew 25.6 ps | 217.0 ps, skew 36.5 ps, port skew 25.6 ps; latest pin 260.3 ps, skew 45.6 ps with the SRAM pins (own check) |
| port budgets | in 400, out 450, events 550, ring 2,000 ps; 2,000 ps in shift | met (sdc, slack and clocks checks) | met | met |
| SLVT share | at most 28% of cells | 0.67% (own check) | 0.67% | 0.67% |
| outline | 1.25:1 at 54%, fixed at RTL freeze | 214.326 x 171.450 um die (36,746 um2), 59.85% routed with the spares | same outline, 59.86% | same outline and cells, 59.86% |
| spare cells | at most 2% of placed cells, no site over 20 um from an island | 93 islands, 1,581 cells, 221.0 um2: 2.93% of the design cells, 2.37% of their area (missed); farthest site 18.9 um | all 1,581 free | 58 used, 1,523 free |
| static IR drop | 2% per rail | 0.66% at SS | 0.66% | 0.66% |
| routing, DRC, LVS | clean, signals on M1 to M7, power on M8 and M9 | 0 router and 0 DRC violations, LVS clean, signals on M2 to M7 | clean | clean |
| power | estimate | 97.9 mW at SS on the workload | 98.0 mW | 98.0 mW |
| ingress throughput, first beat latency | at least 400 Gb/s, at most 16 cycles | 487.8 Gb/s, 13 cycles | 487.6 Gb/s, 13 cycles | 487.6 Gb/s, 13 cycles |
| placed cells | about 50,000 (estimate) | 53,936 with the spares apart: 45,951 synthesized, 49,510 placed before the tree, 2,673 hold cells | 53,975: 41 added, 2 removed | 53,975 and 58 used spares |
| ECO size | punt: at most 54 cells added and 162 nets rerouted; metal: no cell added, at most 228 nets rerouted | not applicable | 41 added, 2 removed, 0 moved or resized, 79 nets rerouted | 0 added, removed, moved or resized; 58 spares used, 122 nets rerouted |

Against release 1.1 the spares cost 13.6 ps of setup on the same worst path, from `m_axis_tready` into
the skid's occupancy, whose input hold cell grew by one size (run R12). The block is flat, so flat timing
across a hierarchy does not apply. The SRAM macros have typical timing views only, so every path through
them is an estimate.

## Status

Release 1.2 is commit bd2b6d0. `make signoff SIGNOFF_ARGS=--release` from a clean checkout of it gave
SIGNOFF PASS with the release bars on the three configurations, nothing held open, and every own check
passed on the three layouts (26 steps passed, 0 failed), with every figure equal to R12's (run R13,
[runs/release_1_2.rst](runs/release_1_2.rst)). Release 1.1 is commit f42677d (run R11,
[runs/release_1_1.rst](runs/release_1_1.rst)) and release 1.0 is commit 92371f6 (run R9,
[runs/release_1_0.rst](runs/release_1_0.rst)); `make signoff` from a clean checkout of either rebuilds it.

Done: the specification, reference model, RTL and testbench; constraints for both modes, with the scan
enable timed in shift; the flow from synthesis through scan, placement, spare islands, clock tree, chains
ordered on the tree, routing and a finish stage for hold to GDS and the hand-off views of the three
databases, scan chain order and spare list included; the full sign-off of the three; the two late
changes' specifications, reviews, patches, layout stages and records; every case of the design reviews in
doc/design_review.rst with the test or run that covers it.

Open, in [signoff/pending](signoff/pending) with their figures: the spares take 2.93% of the placed cells
by count and 2.37% by area against a budget of 2%; two control mutants (104 and 105) survive and change
nothing at the ports; the block has 53,936 placed cells against the plan's estimate of about 50,000. Also
open: the plan's M8 mesh over the macros was not built (doc/integration.rst says why). No test moves the
recheck or the primary check with stalls. The spares' reach is measured to an island, not to a free spare
of each master. The router's extraction reads hold up to 3.7 ps better than sign-off's, so the finish and
metal hold stages keep 4 ps for it; the hold margins rest on one database's measurements (run R10).

## Building and testing

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, place and
route, simulation, equivalence), OpenROAD, Yosys, Verilator and KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
`build/` may be a link to a folder outside the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks of the three configurations, the model's self-check, synthesis through legal placement, the floorplan and scan check, its spare fault, the equivalence proof of the placed netlist, and the early sign-off |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make place_report` | floorplan, power grid, taps, scan swap, placement, stitching and the spare islands, with a timing summary |
| `make equivalence_placed` | the placed netlist with its scan chains proved equal to the RTL |
| `make gds` | clock tree, chains laid along it, routing, the finish stage (hold, fill) and the GDS of the frozen block in `build/layout/` |
| `make eco` | the late change: patched sources, their synthesis, the ECO on the frozen routed database, its GDS, pictures, views and equivalence proof, in `build/eco/` |
| `make metal_eco` | the second late change: twice-patched sources, their synthesis onto the spares and as usual, the metal stage and its hold stage on the punt database, GDS, picture, views and equivalence proof, in `build/metal_eco/` |
| `make views` | the hand-off views of the three databases: netlist with scan, abstract LEF, Liberty and SPEF for the slow and fast corners, SDC for each mode, the scan chain order and the spare list |
| `make signoff` | the three databases from the sources to GDS and views, the `signoff` command on the three configurations and the project's own checks on the three layouts (scan shift, floorplan and scan with the spares on the routed layout, the spare fault, four-state reset, SLVT share, outline, clock tree) |
| `make hold_margin` | the hold slack lost from the repair's estimates to sign-off's extraction, by endpoint class, and the margins that follow |
| `make hold_cells`, `make sram_paths`, `make scan_enable_report` | reports on the routed layout: hold cells by endpoint class, the worst paths at the SRAMs, the scan enable's arrivals |

`.ci/run` installs what it needs and calls `make ci`, which took 13.7 minutes on a clean clone of release
1.2 here, both late changes' function checks included, beside the release run.
