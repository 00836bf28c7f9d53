# Modra-SCC

Modra-SCC is the screen-content region classifier of a screen-sharing encoder chip. It takes the changed 16x16 blocks
of up to 16 remote desktops on a credit link, measures each block in one of eight feature engines (colour histogram,
distinct colours, dominant colour and its coverage, Sobel edge statistics), votes it text, graphics or video, joins
agreeing blocks of a frame into regions with a union-find labeler, and sends mode decision one 64-bit record per changed
block on AXI4-Stream. Thresholds and counters sit on the chip's 8-bit register ring. It is one flat ASAP7 block, `scc`,
with 35 SRAM macros, closed at 1.41 GHz (709 ps) at the slow corner.

<img src="doc/images/scc_routed.png" width="480" alt="routed scc: engines and block buffers in the tall leg, region table and label map along the bottom band">

The picture is the routed design of run 17 (release 1.1, flow of commit 5afae3e), as `make final` draws it: the
L-shaped core with the notch at top right, the input link on the tall leg's top edge, the output stream on the lower
leg's right edge, and the ring, clocks, resets and scan at bottom left.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Flat sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (frozen, antenna, levels, faults and record not applicable); release run SIGNOFF PASS, 30 checks passed (record against runs/signoff.csv) | record17 on run 17, ad6bcb6; release17 on run 17, 628eeba |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, routed | 709 ps | setup +11.9 ps in sign-off (output stream, out_tready to the skid buffer's read register); met in the flow's extraction (+3.8 ps) | record17 on run 17 |
| Setup and hold, every mode and corner | met | slack check passed in all 57 items, scan_en timed in shift; hold +6.8 ps at FF in every mode (a scan input in engine 5's block reader) | record17 on run 17 |
| Static IR drop per rail, at SS with the memories' estimated powers | 2% | VDD 1.69% (10.6 mV), VSS 1.71% (10.7 mV) at the feed points of doc/integration.rst; 180.9 mW (estimates) | record17 on run 17 |
| Slew, capacitance, clock slew | Liberty's, the SDC's, 60 ps at clock pins | electrical check passed, 19 of 19; worst slew 213 ps of 320 (a memory clock pin), clock 29.3 ps of 60 | record17 on run 17 |
| Sustained throughput (cycles per block) | at most 32 at eight engines | 32 (goal bench_cycles_per_block) | record17 |
| Credit stall in the sustained run | 0 cycles | 0 | record17 |
| Credit latency, capture to in_credit | at most 9 cycles | 5 on every beat of the sustained runs | bench |
| Record and output latencies (bus plan) | 2 cycles; 3 cycles | 2 edges on every record without back-pressure; 2 edges from the output pass register to the port (the first of the 3 stages not simulated) | latency bench, seed 1 |
| Output pass cost | 344 + 2b cycles a touched row of b blocks, 344R + 2B + (144 - R) a frame | worst row 850 of 856, worst frame 16 cycles under its bound | bench, run sparse |
| Die area (bounding box of the L) | at most 124,136 um2 | 124,135.5 um2 (430.488 x 288.360 um), outline and pins frozen in flow/outline.json | record17 on run 17 |
| Utilization of the L-shaped core | 62% at the outline | 61.6% of the frozen L at the floorplan (synthesized cells with the flops at their scan twins' size, taps and memories); 62.1% at placement (placement check, every placed cell) | run 17 (placement of run 15) |
| Engines | 4 to 8, planned 8 | 8 | |
| Cells | estimate 78,000, ceiling 156,000 | 92,499 synthesized cells and 92,316 logic cells in sign-off's design check (synthesis's own count, 92,534, takes in the 35 memories); 104,613 placed cells in sign-off's count | record17 on run 17 |
| SLVT share of cells | at most 25% | 0% | run 17 |
| Scan chains | 16 | 16 of 1,699 to 1,700 flops, each shifted in simulation | run 17 |
| Port registers from the mean clock arrival | 5% of the period or 30 ps | at most 30.5 ps (clk, SS; limit 35.5 ps); sign-off clocks check passed | record17 on run 17 |
| Clock distribution (release 1.1) | latest clk register 430 ps, skew 40 ps at SS; hold buffers at most 2,272 | 526.3 ps and 55.6 ps missed (clock check, listed in signoff/pending); 1,079 hold buffers met (run 15: 524.6 ps, 55.5 ps, 3,243) | run 17 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply straps M5 to M9; no overflow, no router DRC | run 17 |
| Coverage of lines and branches | 90% | 98.4% and 98.1% | record17 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | record17 |
| DRC and LVS | clean | passed | record17 on run 17 |
| Equivalence, final netlist to RTL | proved | sign-off equiv and rtl passed; the flow's own proof passed | record17; run 17 |
| No control output unknown after reset (four-state simulation) | none | none from the fourth edge after each reset | xcheck |
| Bus plan against the routed database | matches | passed: 34 stations in their regions, 26 segments in their budgets | run 17 |
| Hand-off views | usable at chip level | views check passed: models within 0.2 ps of the flat timing on every input and 1.3 ps on outputs and clock paths, trial top met, scan_en's hold at zero or more | run 17, ad6bcb6 |

Timing figures rest on the memories' typical-only views, derated by 10%, and are estimates for the SRAM paths, and so
are the power and IR drop figures, which take the memories' power from those views plus the limits' estimates. The
level is flat, so its timing is the flat timing of the block. `runs/` holds the table of runs and a record of each,
with excerpts of the sign-off reports, and runs/signoff.csv the figures of the recorded run.

## Status

Release 1.1 re-spins the layout so that the plan directs it, without a change to the RTL, the outline, the pins, the
memories' places or the grid. Run 17 (flow of commit 5afae3e) is its layout and the design of record. The whole
sign-off run record17, `signoff run signoff/scc.toml --record` at commit ad6bcb6, ended SIGNOFF PASS with 29 checks
passed, and runs/signoff.csv holds its figures (runs/14_signoff_of_run_17.rst). The release run
release17, `signoff run signoff/scc.toml --release` in a clean clone after CI's steps had rebuilt run 17 from
synthesis, ended SIGNOFF PASS with 30 checks passed and record17's figures, and `make signoff` in another clean clone
passed: its whole run SIGNOFF PASS with 30 checks, then every own check, the clock check as its listed miss
(doc/release.rst).
Release 1.0 (run 12) builds from commit 4d62402, and run 15, an earlier build of release 1.1 signed off by record15
and release11, from commit 5902cc1, as doc/release.rst says.

What release 1.1 changed:

* Every station of the bus plan is fixed in its region from global placement on. The regions come from the outline and
  the floorplan's quantities and are stated once, in the specification's Regions table, which doc/bus_plan/regions.tsv
  copies; the bus plan check compares the routed design with them and refuses a layout with one station moved out.
* scan_en is free in the shift mode, so sign-off times its net at every SE pin and clock gate, and the chip may change
  it at the reference arrival of scan_clk. On run 12's database the new constraints show the miss that 1.0 carried:
  hold at FF -16.4 ps on five SE pins. Run 17 meets it (+6.8 ps of hold in shift at FF in record17).
* The clock tree stage places the clk and ring_clk multiplexers at their pins, copies every register gate by region
  and places each copy at the centre of its registers, clocks each memory ahead of the registers by an amount planned
  for its memory group, and orders each scan chain's clock leaves from the latest to the earliest. Of run 12's 4,544
  hold buffers of the clock tree and global route stages, 2,428 padded memory inputs; in run 17, 311 do. The planned
  two-arm tree was tried three times and is not used (runs/10_clock_distribution.rst).
* The global route stage's hold repair pads only the ends under its margin (run 16, runs/13_route_hold_padding.rst):
  the clock tree and global route stages insert 1,079 hold buffers, where run 15's inserted 3,243 and run 12's 4,544.
* The ECO stage puts a buffer at every input pin whose net runs more than 15 um from it (run 17), since setup repair
  had moved 19 pin buffers beside their port registers and the timing model of in_pos[0] then read its hold 5.1 ps
  later than the flat timing; it mends the hold misses left after routing, and any endpoint within 1 ps of one, with a
  buffer at the endpoint, all in one incremental route.
* The flow's equivalence proof leads from the routed netlist through two paired proofs, which take each clock gate
  copy back to its gate, to the main proof against the RTL (tools/README.rst), and refuses a copy planted with another
  gate's enable (`make equiv-bad`).
* The views in views/ come from run 17; the LEF and the pin order are unchanged, and `make views-check` passed on
  them. doc/integration.rst gives release 1.1's clock arrivals and what changed for the chip.
* The specification's changed sections were reviewed by a reader with no part in them; the findings and their fixes
  are rows 1.1-1 to 1.1-17 of doc/design_review.rst.

Closed: the interface specification, the specification with its derived budgets, the design review table, the
reference model with its generated cases, the full-size RTL at eight engines, the self-checking testbench with
coverage and mutants and the output pass cost, the four-state check after reset, the latency bench of the record and
output paths, the constraints of the modes func, shift (scan_en free) and capture, the flow from synthesis through
scan stitching, clock trees, detailed routing, the ECO stage and GDS, with its own timing of all three modes, the
frozen outline and pins, the scan shift simulation of every chain, the clock check with its breakdown of the insertion
by stage and its hold buffers by class, the equivalence proof of the final netlist, the bus plan with its regions
stated in the specification and its stations held in them, the whole sign-off of run 17 with its record, its
release run and `make signoff` from a clean clone, and the hand-off views of release 1.1 with their chip-level trial and the integration notes (doc/integration.rst).

Open, with their figures (signoff/pending lists the project's own misses):

* Clock targets of release 1.1: the latest clk register arrives 526.3 ps after the pin at SS in run 17 (target 430;
  run 12 510.1), and the skew is 55.6 ps (target 40; run 12 40.7). The insertion floor of the planned arms is 430 to
  495 ps by placement estimates, since the furthest registers are about 615 um from the pin along them; three
  attempts are recorded in runs/10_clock_distribution.rst. The hold-buffer target of the same check (2,272) is met
  with 1,079.
* The wire length of run 17 is 9.7% above run 12's (1,083,011 um against 987,678 um), with the stations held and the
  gate copies; no run has traced it further.
* The layout tool and OpenSTA differ by up to 79 ps on output slack (doc/integration.rst); the models agree with the
  layout tool's flat timing.
* The bench of the top cannot see the record and output latencies from the ports. The latency bench measures them on
  the modules of the two paths (`make latency`): 2 edges from an engine's record register to the record queue, and
  2 edges from the output pass register to the port register. The output path's first stage, inside the output
  pass, is counted only on the netlist by the bus plan check.
* The memories' views are typical-only and their power is estimated, so the SRAM path slack, the power and the drop
  are estimates.

The targets table and the picture come from run 17 (flow of 5afae3e, views of ad6bcb6), its sign-off run record17,
and from the bench at the same commit, as each row names.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks, the flow at full size through
detailed routing and the ECO stage with the route checks (`make check-route`), the frozen outline and pins
(`make check-outline`), the equivalence proof of the ECO's netlist against the RTL (`make equiv`) with its bad input (`make equiv-bad`), the early sign-off
of the placed design, the placement check, and the project's own checks, each with its bad input: the scan shift
simulation (`make scan-sim`), the four-state check after reset (`make xcheck`), the latency bench of the record and
output paths (`make latency`), the clock check (`make clock-check`, whose miss passes only while signoff/pending
lists it), the hold buffers by class (`make hold-classes`), the station regions (`make station-regions`) and the bus
plan check (`make bus-plan-check`). `.ci/run` in a clean clone with an empty HOME ended with exit 0 in 22 minutes
at dd9a66e (run 15), in 25 minutes at 98935d6 (run 16), in 32 minutes at ad6bcb6 (run 17) beside other runs, and
in 24 minutes at b3cc87b (run 17, the same ECO database); later commits change documents and generated figures.

`make place` builds the layout through detailed placement into `build/`, `make route` through detailed routing,
`make eco` through the ECO stage and `make final` writes the GDS and the routed picture. `make views` writes the
hand-off views for chip integration (doc/integration.rst) into `build/scc/views/`, `make views-update` copies the
small ones into `views/`, and `make views-check` reads them in a trial top and compares them with the block's flat
timing. `make route-hold-trace` counts the ends under the hold margin before the global route stage's hold repair.
`make bus-plan` writes the routed figures of the bus plan (doc/bus_plan.rst), `make ir-bumps` the IR drop with
bumps at twice the feed points' pitch, and `make signoff` the whole sign-off run of the final database with the
project's own checks, which took 1 h 54 min from a clean clone of run 17 with its database built, beside another
sign-off run, and runs outside CI.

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
