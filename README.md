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
| Utilization of the L-shaped core | 62% at the outline | 61.6% of the frozen L | run 12 |
| Engines | 4 to 8, planned 8 | 8 | |
| Cells | estimate 78,000, ceiling 156,000 | 92,534 synthesized, 107,244 routed without fill and taps | run 12 |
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

Run 12 is signed off. The whole sign-off run full4, `signoff run signoff/scc.toml --record` on commit 0b891d7, ended
SIGNOFF PASS, and runs/signoff.csv holds its figures. The RTL was frozen at c515de7 and changed once since, to gate
each memory's clock by its own access (commit 6b16683), because run 10's power report charged the memories 211 of the
block's 254 mW; the IR drop then met its limit (runs/06_memory_clock_gates.rst). The outline and pins are frozen as
data and did not move. The pending list is empty. This is release 1.0 (doc/release.rst): the release run release1,
`signoff run signoff/scc.toml --release` on the same database, ended SIGNOFF PASS with 30 checks passed, the record
among them. `make signoff` from a clean checkout of 1eb48bd (run full5) rebuilt the database and the views, ended
SIGNOFF PASS with 30 checks passed, the record among them, and every own check passed; 116 of its 117 figures equal
full4's, the wall time of the RTL simulation being the other (runs/09_clean_checkout_signoff.rst). The release run
release2, `--release` on that rebuilt database at de9d238, ended SIGNOFF PASS with 30 checks passed.

Closed: the interface specification, the specification with its derived budgets, the design review table, the
reference model with its generated cases, the full-size RTL at eight engines, the self-checking testbench with
coverage and mutants and the output pass cost, the four-state check after reset, the latency bench of the record and
output paths, the constraints of the modes func, shift and capture, the flow from synthesis through scan stitching,
clock trees, detailed routing, the ECO stage and GDS, with its own timing of all three modes, the frozen outline and
pins, the scan shift simulation of every chain, the clock check with its breakdown of the insertion by stage, the
equivalence proof of the final netlist, the bus plan as a table checked against the routed database
(doc/bus_plan.rst), and the hand-off views with their chip-level trial and the integration notes
(doc/integration.rst).

Open, with their figures:

* clk reaches the registers 469 to 510 ps after the pin at SS. A trial that keeps the pin nets free of buffers cut
  about 100 ps but added 5,700 hold buffers and lost 10 ps of setup, and it is not in the signed-off design
  (runs/08_clock_tree_trial.rst).
* scan_en's hold misses its zero budget by 15.6 ps at FF in the scan models of run 12, whose sign-off held scan_en
  constant in every mode. The shift mode now leaves scan_en free, so sign-off times the net at every SE pin and the
  flow repairs its hold, and the chip may change scan_en at scan_clk's reference arrival. The next database must
  show that hold met in sign-off and in `make views-check`.
* The layout tool and OpenSTA differ by up to 41 ps on output slack (tools/README.rst); the models agree with the
  layout tool's flat timing.
* The bus plan's regions follow the placement of run 12 and must be fitted again when the floorplan or the clock tree
  moves it, since the flow does not hold the stations in them.
* The bench of the top cannot see the record and output latencies from the ports. The latency bench measures them on
  the modules of the two paths (`make latency`): 2 edges from an engine's record register to the record queue, and
  2 edges from the output pass register to the port register. The output path's first stage, inside the output
  pass, is counted only on the netlist by the bus plan check.
* The memories' views are typical-only and their power is estimated, so the SRAM path slack, the power and the drop
  are estimates.

The figures of this README come from run 12 (commit 0b891d7) and its sign-off run full4, and from the bench at the
same commit, as each row names; run full5, `make signoff` from a clean checkout of 1eb48bd, gave the same figures.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks, the flow at full size through
detailed routing and the ECO stage with the route checks (`make check-route`), the frozen outline and pins
(`make check-outline`), the equivalence proof of the ECO's netlist against the RTL (`make equiv`), the early sign-off
of the placed design, the placement check, and the project's own checks, each with its bad input: the scan shift
simulation (`make scan-sim`), the four-state check after reset (`make xcheck`), the latency bench of the record and
output paths (`make latency`), the clock check (`make clock-check`)
and the bus plan check (`make bus-plan-check`). A clean run takes about 30 minutes.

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
