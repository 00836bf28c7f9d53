# Modra-SCC

Modra-SCC is the screen-content region classifier of a screen-sharing encoder chip. It takes the changed 16x16 blocks
of up to 16 remote desktops on a credit link, measures each block in one of eight feature engines (colour histogram,
distinct colours, dominant colour and its coverage, Sobel edge statistics), votes it text, graphics or video, joins
agreeing blocks of a frame into regions with a union-find labeler, and sends mode decision one 64-bit record per changed
block on AXI4-Stream. Thresholds and counters sit on the chip's 8-bit register ring. It is one flat ASAP7 block, `scc`,
with 35 SRAM macros, closed at 1.41 GHz (709 ps) at the slow corner.

<img src="doc/images/scc_routed.png" width="480" alt="routed scc: engines and block buffers in the tall leg, region table and label map along the bottom band">

The picture is the routed design of run 12 (commit 0b891d7): the L-shaped core with the notch at top right, the input
link on the tall leg's top edge, the output stream on the lower leg's right edge, and the ring, clocks, resets and scan
at bottom left.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Flat sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (frozen, antenna, levels, faults and record not applicable) | full4 on run 12, 0b891d7 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, routed | 709 ps | setup +11.2 ps in sign-off (find step from region-table macro 0); +10.4 ps in the flow's extraction | full4 on run 12 |
| Setup and hold, every mode and corner | met | slack check passed in all 57 items; hold +6.9 ps (func, FF, input port), +7.6 ps (shift and capture, FF) | full4 on run 12 |
| Static IR drop per rail, at SS with the memories' estimated powers | 2% | VDD 1.33% (8.4 mV), VSS 1.65% (10.4 mV) at the feed points of doc/integration.rst; 178.5 mW (estimates) | full4 on run 12 |
| Slew, capacitance, clock slew | Liberty's, the SDC's, 60 ps at clock pins | electrical check passed, 19 of 19; worst signal slew 252 ps of 320, clock 28 ps of 60 | full4 on run 12 |
| Sustained throughput (cycles per block) | at most 32 at eight engines | 32 (goal bench_cycles_per_block) | full4 on run 12 |
| Credit stall in the sustained run | 0 cycles | 0 | full4 on run 12 |
| Credit latency, capture to in_credit | at most 9 cycles | 5 on every beat of the sustained runs | bench |
| Record and output latencies (bus plan) | 2 cycles; 3 cycles | 2 edges on every record without back-pressure; 2 edges from the output pass register to the port (the first of the 3 stages not simulated) | latency bench, seed 1 |
| Output pass cost | 344 + 2b cycles a touched row of b blocks, 344R + 2B + (144 - R) a frame | worst row 850 of 856, worst frame 16 cycles under its bound | bench, run sparse |
| Die area (bounding box of the L) | at most 124,136 um2 | 124,135.5 um2 (430.488 x 288.360 um), outline and pins frozen in flow/outline.json | full4 on run 12 |
| Utilization of the L-shaped core | 62% at the outline | 61.6% of the frozen L at the floorplan (synthesized cells with the flops at their scan twins' size, taps and memories); 62.1% at placement (placement check, every placed cell) | run 12 |
| Engines | 4 to 8, planned 8 | 8 | |
| Cells | estimate 78,000, ceiling 156,000 | 92,499 synthesized cells and 92,316 logic cells in sign-off's design check (synthesis's own count, 92,534, takes in the 35 memories); 107,244 routed instances without fill and taps | run 12, full4 |
| SLVT share of cells | at most 25% | 0% | run 12 |
| Scan chains | 16 | 16 of 1,699 to 1,700 flops, each shifted in simulation | run 12 |
| Port registers from the mean clock arrival | 5% of the period or 30 ps | at most 11.6 ps (clk, SS); sign-off clocks check passed | run 12, full4 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply straps M5 to M9; no overflow, no router DRC | run 12 |
| Coverage of lines and branches | 90% | 98.4% and 98.1% | full4 on run 12 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | full4 on run 12 |
| DRC and LVS | clean | passed | full4 on run 12 |
| Equivalence, final netlist to RTL | proved | sign-off equiv and rtl passed; the flow's own proof passed | full4 on run 12 |
| No control output unknown after reset (four-state simulation) | none | none from the fourth edge after each reset | xcheck |
| Bus plan against the routed database | matches | bus plan check passed, 34 stations and 26 segments | run 12 |
| Hand-off views | usable at chip level | views check passed: models within 2.1 ps of the flat timing, trial top met every path at SS, TT and FF | run 12 |

Timing figures rest on the memories' typical-only views, derated by 10%, and are estimates for the SRAM paths, and so
are the power and IR drop figures, which take the memories' power from those views plus the limits' estimates. The
level is flat, so its timing is the flat timing of the block. `runs/` holds the table of runs and a record of each,
with excerpts of the sign-off reports, and runs/signoff.csv the figures of the recorded run.

## Status

Run 12 is signed off and is the design of record: release 1.0 (doc/release.rst). The whole sign-off run full4,
`signoff run signoff/scc.toml --record` on commit 0b891d7, ended SIGNOFF PASS, and runs/signoff.csv holds its figures.
The release runs release1 and release2 and `make signoff` from a clean checkout of 1eb48bd (run full5) ended SIGNOFF
PASS too (runs/09_clean_checkout_signoff.rst). The RTL was frozen at c515de7 and changed once since, at 6b16683, to
gate each memory's clock by its own access. Commit 4d62402 is the last whose flow builds run 12, and
doc/release.rst says how to build release 1.0 again.

Release 1.1 re-spins the layout so that the plan directs it, without a change to the RTL, the outline, the pins, the
memories' places or the grid. Its flow is on the main line. Run 13 was its first full layout, and run 15 (commit
b79dd3b, from run 13's placement) is its best (runs/11_release_1_1_layout.rst). It is not signed off, and no whole
sign-off run has judged it. What it changed:

* Every station of the bus plan is fixed in its region from global placement on. The regions come from the outline and
  the floorplan's quantities and are stated once, in the specification's Regions table, which doc/bus_plan/regions.tsv
  copies; the bus plan check compares the routed design with them and refuses a layout with one station moved out.
* scan_en is free in the shift mode, so sign-off times its net at every SE pin and clock gate, and the chip no longer
  needs to change it 20 ps after scan_clk. On run 12's database the new constraints show the miss that 1.0 carried:
  hold at FF -16.4 ps on five SE pins (`signoff run --only timing`, 54 of 57 items passed).
* The clock tree stage places the clk and ring_clk multiplexers at their pins, copies every register gate by region
  and places each copy at the centre of its registers, clocks each memory ahead of the registers by an amount planned
  for its memory group, and orders each scan chain's clock leaves from the latest to the earliest. The hold buffers of
  run 12 were sorted by the class of path they pad first: 2,428 of 4,544 padded memory inputs, and 334 do in run 15.
  The planned two-arm tree was tried three times and is not used (runs/10_clock_distribution.rst).
* The ECO stage mends the hold misses left after routing, and any endpoint within 1 ps of one, with a buffer at the
  endpoint and an incremental route.
* The specification's changed sections were reviewed by a reader with no part in them; the findings and their fixes
  are rows 1.1-1 to 1.1-17 of doc/design_review.rst.

Run 15 routed with no DRC and no unrouted net, met setup in every mode and hold by +6.69 ps (func) and +2.35 ps (shift
and capture) in the flow's own extraction, passed the placement, outline, route, station-region and scan shift checks,
and passed sign-off's equiv, slack (57 of 57 items, +8.9 ps of setup at SS and +7.4 ps of hold at FF in func, +6.9 ps
of hold in shift and capture, scan_en timed), electrical and parasitics checks (`signoff run --only
equiv,slack,clocks,electrical,parasitics`; its clocks check had not reported when this was written).

Closed: the interface specification, the specification with its derived budgets, the design review table, the
reference model with its generated cases, the full-size RTL at eight engines, the self-checking testbench with
coverage and mutants and the output pass cost, the four-state check after reset, the latency bench of the record and
output paths, the constraints of the modes func, shift (scan_en free) and capture, the flow from synthesis through
scan stitching, clock trees, detailed routing, the ECO stage and GDS, with its own timing of all three modes, the
frozen outline and pins, the scan shift simulation of every chain, the clock check with its breakdown of the insertion
by stage and its hold buffers by class, the equivalence proof of the final netlist, the bus plan with its regions
stated in the specification and its stations held in them, and the hand-off views of release 1.0 with their chip-level
trial and the integration notes (doc/integration.rst).

Open, with their figures (signoff/pending lists the project's own misses):

* Clock targets of release 1.1, from the clock check on run 15: the latest clk register arrives 524.6 ps after the pin
  at SS (target 430; run 12 510.1), the skew is 55.5 ps (target 40; run 12 40.7), and the clock tree and global route
  stages inserted 3,243 hold buffers (target 2,272, half of run 12's 4,544). The memory inputs took 334 where run
  12's took 2,428, but scan shift took 1,649, nearly all at the global route stage. The insertion floor of the planned
  arms is 430 to 495 ps by placement estimates, since the furthest registers are about 615 um from the pin along them.
* Bus plan check on run 15: the credit segment took 5 repeaters, 3 of them hold buffers, where the plan allows 4.
* The flow's own equivalence proof of the ECO netlist ends without an answer after 600 s (36 s on run 12), and after
  2,400 s on run 14; sign-off's equiv check proves runs 14 and 15. It is a listed miss in CI.
* Release 1.1 has no whole sign-off run, no `make signoff` from a clean checkout and no release run; its views are not
  built, and views/ holds release 1.0's, so sign-off's rebuilt check fails on the main line until they are.
  doc/integration.rst already describes scan_en as 1.1 times it, while the scan models in views/ are 1.0's, whose
  scan_en hold misses by 15.6 ps at FF.
* The layout tool and OpenSTA differ by up to 41 ps on output slack (tools/README.rst); the models agree with the
  layout tool's flat timing.
* The bench of the top cannot see the record and output latencies from the ports. The latency bench measures them on
  the modules of the two paths (`make latency`): 2 edges from an engine's record register to the record queue, and
  2 edges from the output pass register to the port register. The output path's first stage, inside the output
  pass, is counted only on the netlist by the bus plan check.
* The memories' views are typical-only and their power is estimated, so the SRAM path slack, the power and the drop
  are estimates.

The targets table and the picture come from run 12 (commit 0b891d7) and its sign-off run full4, and from the bench at
the same commit, as each row names; the figures of release 1.1 come from run 15 (b79dd3b) and are in its run record
and in the list above.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks, the flow at full size through
detailed routing and the ECO stage with the route checks (`make check-route`), the frozen outline and pins
(`make check-outline`), the equivalence proof of the ECO's netlist against the RTL (`make equiv`), the early sign-off
of the placed design, the placement check, and the project's own checks, each with its bad input: the scan shift
simulation (`make scan-sim`), the four-state check after reset (`make xcheck`), the latency bench of the record and
output paths (`make latency`), the clock check (`make clock-check`, whose miss passes only while signoff/pending
lists it), the hold buffers by class (`make hold-classes`), the station regions (`make station-regions`) and the bus
plan check (`make bus-plan-check`). A clean run took 57 minutes at b79dd3b.

`make place` builds the layout through detailed placement into `build/`, `make route` through detailed routing,
`make eco` through the ECO stage and `make final` writes the GDS and the routed picture. `make views` writes the
hand-off views for chip integration (doc/integration.rst) into `build/scc/views/`, `make views-update` copies the
small ones into `views/`, and `make views-check` reads them in a trial top and compares them with the block's flat
timing. `make bus-plan` writes the routed figures of the bus plan (doc/bus_plan.rst), `make ir-bumps` the IR drop with
bumps at twice the feed points' pitch, and `make signoff` the whole sign-off run of the final database with the
project's own checks, which took 2 h 52 min from a clean checkout (full5) and runs outside CI.

The project needs the sign-off command `signoff` (read `signoff help`), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator and Python 3. The tools that synthesize, place and route, simulate and prove
equivalence, with their versions and the steps each runs, are described in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `scc` |
| `tb/` | testbench, macro simulation models, clock-gate cell model |
| `model/` | reference model and case generator |
| `tests/cases/` | generated cases and the bad inputs of the project's own checks |
| `constraints/` | SDC of the modes func, shift and capture |
| `flow/` | one script per stage of the layout |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, bus plan, integration notes, release note |
| `views/` | hand-off views, generated by `make views-update` |
| `runs/` | table of runs and run records |
| `tools/` | synthesis script, make include and tool notes |
