# Molokai-SRH

Molokai-SRH imposes SRv6 TI-LFA repair lists on the packets of one 400 Gb/s host port of a DPU. It takes
a 512-bit AXI4-Stream with an 11-bit destination index, looks up the protection table (2,048 entries in
eight 256x32 SRAMs) and a 512-entry liveness vector, and when the primary next hop is down it inserts up to
three repair SIDs from a two-epoch repair table (six 256x128 SRAMs) into the packet's SRH, or adds a new
SRH, relooks up the egress next hop in a 256x64 adjacency table, and sends the rewritten packet east with
the egress next hop in its sideband. Tables, the epoch flip and the counters sit on a 16-bit register ring
on its own 200 MHz clock. The block is one flat ASAP7 layout, `molokai`, at 1.0 GHz with 15 SRAM macros.

![Routed layout: the packet band above, the SRAM strip along the south edge](doc/images/molokai_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), what the ports and registers show is
[doc/interface.rst](doc/interface.rst), and the plan's review is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures are sign-off's, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and extracted parasitics unless
noted. Each names the commit and the run in [runs/](runs/index.rst) that made it. R4 was the first sign-off
pass; R6, `make signoff` from a clean checkout of commit 96c0c7f, passed again with every main figure
unchanged.

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock, setup | 1.0 GHz | +92.5 ps (func, SS); +683 ps in shift | 93f35dd, R4 |
| hold, 8 ps uncertainty | at SS and FF | +18.6 ps (SS), +5.9 ps (FF) | 93f35dd, R4 |
| ring clock | 200 MHz, 150 ps uncertainty | met within the slack figures above | 93f35dd, R4 |
| clock insertion, skew | at most 350 ps, 80 ps | 230.8 ps mean, 279.3 ps at the latest pin; skew 29.9 ps (39.5 ps with the SRAM pins) | 93f35dd, R4 and own check |
| port budgets | in 400, out 450, events 550, ring 2,000 ps | met (sdc, slack and clocks checks) | 93f35dd, R4 |
| SLVT share | at most 28% of cells | 0.43% | 93f35dd, own check |
| outline | 1.25:1 at 54% | 214.326 x 171.450 um die, 53.95% at the floorplan, 60.89% routed | 93f35dd, R4 |
| static IR drop | 2% per rail | 0.57% at SS | 93f35dd, R4 |
| routing, DRC, LVS | clean, signals on M1 to M7, power on M8 and M9 | 0 router and 0 DRC violations, LVS clean, signals on M2 to M7 | 93f35dd, R4 |
| ingress throughput | at least 400 Gb/s | 487.8 Gb/s on the workload run | 93f35dd, R4 |
| first beat in to first beat out | at most 16 cycles | 13 cycles | 93f35dd, R4 |
| placed cells | about 50,000 (estimate) | 60,941; 50,060 before the tree and hold padding | 93f35dd, R4 |
| SKID_DEPTH | 4 to 12 | 4, the depth nearest 50,000 cells | f9ea200, R1 |

The block is flat, so flat timing across a hierarchy does not apply. The SRAM macros have typical timing
views only, so every path through them is an estimate.

## Status

Signed off: `make signoff` from a clean checkout of commit 96c0c7f gave SIGNOFF PASS (29 checks) and every
own check passed (run R6). The figures above come from R4 (commit 93f35dd) and are reproduced exactly by
R5 and R6.

Done: the specification, reference model, RTL and testbench; constraints for both modes; the flow from
synthesis through scan, placement, clock tree and routing to GDS and the hand-off views; the full sign-off;
RTL and outline freeze at commit c019f0a (runs/rtl_freeze.rst); the cases of the second review of the
plan, each in doc/design_review.rst with the run that covers it.

Open, in [signoff/pending](signoff/pending): two control mutants survive that change nothing at the
ports; the placed cell count is 22% above the plan's estimate of about 50,000, mostly hold padding; the
locked limits plan 100,000 cells against the requirements' 50,000. The plan's M8 mesh over the macros was
not built (doc/integration.rst says why), and the late change that marks packets for punt has not been
started.

## Building and testing

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, place and
route, simulation, equivalence), OpenROAD, Yosys, Verilator and KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
`build/` may be a link to a folder outside the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks, the model's self-check, synthesis through legal placement, the floorplan and scan check, the equivalence proof of the placed netlist, and the early sign-off |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make place_report` | floorplan, power grid, taps, scan swap, placement and stitching, with a timing summary |
| `make equivalence_placed` | the placed netlist with its scan chains proved equal to the RTL |
| `make gds` | clock tree, routing, fill and the GDS in `build/layout/` |
| `make views` | the hand-off views: SPEF, Liberty for the slow and fast corners, abstract LEF and SDC |
| `make signoff` | the whole block to GDS, the `signoff` command and the project's own checks (scan shift, four-state reset, SLVT share, outline, clock tree) |

`.ci/run` installs what it needs and calls `make ci`.
