# Modra-SCC

Modra-SCC is the screen-content region classifier of a screen-sharing encoder chip. It takes the changed 16x16 blocks
of up to 16 remote desktops on a credit link, measures each block in one of eight feature engines (colour histogram,
distinct colours, dominant colour and its coverage, Sobel edge statistics), votes it text, graphics or video, joins
agreeing blocks of a frame into regions with a union-find labeler, and sends mode decision one 64-bit record per changed
block on AXI4-Stream. Thresholds and counters sit on the chip's 8-bit register ring. It is one flat ASAP7 block, `scc`,
with 35 SRAM macros, closed at 1.41 GHz (709 ps) at the slow corner.

<img src="doc/images/scc_routed.png" width="480" alt="routed scc: engines and block buffers in the tall leg, region table and label map along the bottom band">

The picture is the routed design of run 15 (release 1.1, flow of commit b79dd3b), as `make final` draws it: the
L-shaped core with the notch at top right, the input link on the tall leg's top edge, the output stream on the lower
leg's right edge, and the ring, clocks, resets and scan at bottom left.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Flat sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (frozen, antenna, levels, faults and record not applicable); release run SIGNOFF PASS, 30 checks passed (record against runs/signoff.csv) | record15 on run 15, 89e64ad; release11 on run 15, dd9a66e |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, routed | 709 ps | setup +8.9 ps in sign-off (input link, in_data[40] to its port register); met in the flow's extraction | record15 on run 15 |
| Setup and hold, every mode and corner | met | slack check passed in all 57 items, scan_en timed in shift; hold +7.4 ps (func, FF, ring input), +6.9 ps (shift and capture, FF) | record15 on run 15 |
| Static IR drop per rail, at SS with the memories' estimated powers | 2% | VDD 1.67% (10.5 mV), VSS 1.69% (10.7 mV) at the feed points of doc/integration.rst; 180.9 mW (estimates) | record15 on run 15 |
| Slew, capacitance, clock slew | Liberty's, the SDC's, 60 ps at clock pins | electrical check passed, 19 of 19; worst slew 208 ps of 320 (a memory clock pin), clock 28.8 ps of 60 | record15 on run 15 |
| Sustained throughput (cycles per block) | at most 32 at eight engines | 32 (goal bench_cycles_per_block) | record15 |
| Credit stall in the sustained run | 0 cycles | 0 | record15 |
| Credit latency, capture to in_credit | at most 9 cycles | 5 on every beat of the sustained runs | bench |
| Record and output latencies (bus plan) | 2 cycles; 3 cycles | 2 edges on every record without back-pressure; 2 edges from the output pass register to the port (the first of the 3 stages not simulated) | latency bench, seed 1 |
| Output pass cost | 344 + 2b cycles a touched row of b blocks, 344R + 2B + (144 - R) a frame | worst row 850 of 856, worst frame 16 cycles under its bound | bench, run sparse |
| Die area (bounding box of the L) | at most 124,136 um2 | 124,135.5 um2 (430.488 x 288.360 um), outline and pins frozen in flow/outline.json | record15 on run 15 |
| Utilization of the L-shaped core | 62% at the outline | 61.6% of the frozen L at the floorplan (synthesized cells with the flops at their scan twins' size, taps and memories); 62.1% at placement (placement check, every placed cell) | run 15 |
| Engines | 4 to 8, planned 8 | 8 | |
| Cells | estimate 78,000, ceiling 156,000 | 92,499 synthesized cells and 92,316 logic cells in sign-off's design check (synthesis's own count, 92,534, takes in the 35 memories); 106,755 placed cells in sign-off's count | record15 on run 15 |
| SLVT share of cells | at most 25% | 0% | run 15 |
| Scan chains | 16 | 16 of 1,699 to 1,700 flops, each shifted in simulation | run 15 |
| Port registers from the mean clock arrival | 5% of the period or 30 ps | at most 31.0 ps (clk, SS; limit 35.5 ps); sign-off clocks check passed | record15 on run 15 |
| Clock distribution (release 1.1) | latest clk register 430 ps, skew 40 ps at SS; hold buffers at most 2,272 | missed: 524.6 ps, 55.5 ps, 3,243 (clock check, listed in signoff/pending); run 16: 526.3 ps and 55.6 ps missed, 1,079 hold buffers met | run 15; run 16, 3cf0911 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply straps M5 to M9; no overflow, no router DRC | run 15 |
| Coverage of lines and branches | 90% | 98.4% and 98.1% | record15 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | record15 |
| DRC and LVS | clean | passed | record15 on run 15 |
| Equivalence, final netlist to RTL | proved | sign-off equiv and rtl passed; the flow's own proof passed (52 s) | record15; run 15 |
| No control output unknown after reset (four-state simulation) | none | none from the fourth edge after each reset | xcheck |
| Bus plan against the routed database | matches | every station in its region; the credit segment takes 5 repeaters against 4 (run 15); passed on run 16, every segment in its budget | run 15; run 16, 3cf0911 |
| Hand-off views | usable at chip level | views check passed: models, SDC and trial agree with the flat timing within 5 ps, scan_en's hold at zero or more | run 15, 89e64ad |

Timing figures rest on the memories' typical-only views, derated by 10%, and are estimates for the SRAM paths, and so
are the power and IR drop figures, which take the memories' power from those views plus the limits' estimates. The
level is flat, so its timing is the flat timing of the block. `runs/` holds the table of runs and a record of each,
with excerpts of the sign-off reports, and runs/signoff.csv the figures of the recorded run.

## Status

Release 1.1 re-spins the layout so that the plan directs it, without a change to the RTL, the outline, the pins, the
memories' places or the grid. Run 15 (flow of commit b79dd3b) is its layout and the design of record. The whole
sign-off run record15, `signoff run signoff/scc.toml --record` at commit 89e64ad, ended SIGNOFF PASS with 29 checks
passed, and runs/signoff.csv holds its figures (runs/12_signoff_of_run_15.rst). The release run release11,
`signoff run signoff/scc.toml --release` in a clean clone of dd9a66e after CI's steps had rebuilt run 15 from
synthesis, ended SIGNOFF PASS with 30 checks passed and the same figures, and `make signoff` in the same clone
passed: its whole run SIGNOFF PASS with 30 checks in 70 minutes, then every own check (doc/release.rst). Release 1.1
builds from commit 5902cc1, the last whose flow gives run 15, and release 1.0 (run 12) from commit 4d62402, as
doc/release.rst says.

After release 1.1, the global route stage's hold repair pads only the ends under its margin (commit 3cf0911), and
the flow now builds run 16 (runs/13_route_hold_padding.rst): the clock tree and global route stages insert 1,079 hold
buffers where run 15's inserted 3,243, which meets release 1.1's hold-buffer target, and the bus plan check passes.
Run 16 has passed sign-off's slack and electrical checks only (setup +11.9 ps at SS, hold +2.0 ps at FF); its whole sign-off, its views and its
record are still to run, so views/ and runs/signoff.csv hold release 1.1's, and `make signoff` at this commit would
compare run 16 with them.

What release 1.1 changed:

* Every station of the bus plan is fixed in its region from global placement on. The regions come from the outline and
  the floorplan's quantities and are stated once, in the specification's Regions table, which doc/bus_plan/regions.tsv
  copies; the bus plan check compares the routed design with them and refuses a layout with one station moved out.
* scan_en is free in the shift mode, so sign-off times its net at every SE pin and clock gate, and the chip may change
  it at the reference arrival of scan_clk. On run 12's database the new constraints show the miss that 1.0 carried:
  hold at FF -16.4 ps on five SE pins. Run 15 meets it (+6.9 ps of hold in shift at FF in record15).
* The clock tree stage places the clk and ring_clk multiplexers at their pins, copies every register gate by region
  and places each copy at the centre of its registers, clocks each memory ahead of the registers by an amount planned
  for its memory group, and orders each scan chain's clock leaves from the latest to the earliest. Of run 12's 4,544
  hold buffers of the clock tree and global route stages, 2,428 padded memory inputs; in run 15, 334 do. The planned
  two-arm tree was tried three times and is not used (runs/10_clock_distribution.rst).
* The ECO stage mends the hold misses left after routing, and any endpoint within 1 ps of one, with a buffer at the
  endpoint and an incremental route.
* The flow's equivalence proof leads from the routed netlist through two paired proofs, which take each clock gate
  copy back to its gate, to the main proof against the RTL (tools/README.rst). It proves run 15 in 52 s and refuses a
  copy planted with another gate's enable (`make equiv-bad`).
* The views in views/ come from run 15; the LEF and the pin order are unchanged, and `make views-check` and
  `make views-check-bad` passed on them. doc/integration.rst gives release 1.1's clock arrivals and what changed for
  the chip.
* The specification's changed sections were reviewed by a reader with no part in them; the findings and their fixes
  are rows 1.1-1 to 1.1-17 of doc/design_review.rst.

Closed: the interface specification, the specification with its derived budgets, the design review table, the
reference model with its generated cases, the full-size RTL at eight engines, the self-checking testbench with
coverage and mutants and the output pass cost, the four-state check after reset, the latency bench of the record and
output paths, the constraints of the modes func, shift (scan_en free) and capture, the flow from synthesis through
scan stitching, clock trees, detailed routing, the ECO stage and GDS, with its own timing of all three modes, the
frozen outline and pins, the scan shift simulation of every chain, the clock check with its breakdown of the insertion
by stage and its hold buffers by class, the equivalence proof of the final netlist, the bus plan with its regions
stated in the specification and its stations held in them, the whole sign-off of run 15 with its release run and
`make signoff` from a clean checkout, and the hand-off views of release 1.1 with their chip-level trial and the
integration notes (doc/integration.rst).

Open, with their figures (signoff/pending lists the project's own misses):

* Clock targets of release 1.1: the latest clk register arrives 524.6 ps after the pin at SS in run 15 and 526.3 ps
  in run 16 (target 430; run 12 510.1), and the skew is 55.5 and 55.6 ps (target 40; run 12 40.7). The insertion
  floor of the planned arms is 430 to 495 ps by placement estimates, since the furthest registers are about 615 um
  from the pin along them; three attempts are recorded in runs/10_clock_distribution.rst. The hold-buffer target
  (2,272, half of run 12's 4,544) was missed by run 15 with 3,243: `make route-hold-trace` showed that the global
  route stage's hold repair started from 11 ends under its 2 ps margin, none missing, and padded 788 ends that already
  met it with 2,178 buffers, 526 of the ends scan inputs (runs/11_release_1_1_layout.rst). Run 16 turns that padding
  off and meets the target with 1,079.
* Run 16 has no whole sign-off yet (slack and electrical passed, runs/13_route_hold_padding.rst), and no views or
  record of its own; its hold at FF keeps +2.0 ps at an input port register, where run 15 kept +7.4 ps.
* Bus plan check: on run 15 the credit segment took 5 repeaters, 3 of them hold buffers, where the plan allows 4;
  release 1.1 carries that miss. Run 16 passes the check.
* The wire length of run 15 is 9.8% above run 12's (1,084,321 um against 987,678 um), with the stations held and the
  gate copies; no run has traced it further.
* The layout tool and OpenSTA differ by up to 77 ps on output slack (doc/integration.rst); the models agree with the
  layout tool's flat timing.
* The bench of the top cannot see the record and output latencies from the ports. The latency bench measures them on
  the modules of the two paths (`make latency`): 2 edges from an engine's record register to the record queue, and
  2 edges from the output pass register to the port register. The output path's first stage, inside the output
  pass, is counted only on the netlist by the bus plan check.
* The memories' views are typical-only and their power is estimated, so the SRAM path slack, the power and the drop
  are estimates.

The targets table and the picture come from run 15 (flow of b79dd3b, views of 89e64ad), run 16 (3cf0911) where a row names it, its sign-off run record15
and its release run release11 (dd9a66e), and from the bench at the same commits, as each row names.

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
at dd9a66e (run 15) and in 25 minutes at 98935d6 (run 16), beside other runs.

`make place` builds the layout through detailed placement into `build/`, `make route` through detailed routing,
`make eco` through the ECO stage and `make final` writes the GDS and the routed picture. `make views` writes the
hand-off views for chip integration (doc/integration.rst) into `build/scc/views/`, `make views-update` copies the
small ones into `views/`, and `make views-check` reads them in a trial top and compares them with the block's flat
timing. `make route-hold-trace` counts the ends under the hold margin before the global route stage's hold repair.
`make bus-plan` writes the routed figures of the bus plan (doc/bus_plan.rst), `make ir-bumps` the IR drop with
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
