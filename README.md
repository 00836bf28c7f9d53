# Modra-SCC

Modra-SCC is the screen-content region classifier of a screen-sharing encoder chip. It takes the changed 16x16 blocks
of up to 16 remote desktops on a credit link, measures each block in one of eight feature engines (colour histogram,
distinct colours, dominant colour and its coverage, Sobel edge statistics), votes it text, graphics or video, joins
agreeing blocks of a frame into regions with a union-find labeler, and sends mode decision one 64-bit record per changed
block on AXI4-Stream. Thresholds and counters sit on the chip's 8-bit register ring. It is one flat ASAP7 block, `scc`,
with 35 SRAM macros, closed at 1.41 GHz (709 ps) at the slow corner.

<img src="doc/images/scc_routed.png" width="480" alt="routed scc: engines and block buffers in the tall leg, region table and label map along the bottom band">

The picture is the routed design of run 10 (commit a27e71d): the L-shaped core with the notch at top right, the input
link on the tall leg's top edge, the output stream on the lower leg's right edge, and the ring, clocks, resets and scan
at bottom left.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, routed | 709 ps | setup WNS +19.2 ps (flow's extraction); +25.5 ps in sign-off's timing reports | run 10, a27e71d |
| Setup and hold, every mode and corner, sign-off | met | slack check passed in all 57 items: func setup at SS +6.0 ps, func hold at FF +11.0 ps, shift and capture hold at FF +10.1 ps (run 10's electrical run reports hold at FF +8.6 ps func, +4.6 ps capture; its slack check was not run) | full3 on run 9, 427300b |
| Hold at FF, func and shift, routed | met | func +7.0 ps, shift +4.6 ps (flow's extraction), 4,331 hold buffers | run 10, a27e71d |
| Static IR drop per rail, at SS with the memories' estimated powers | 2% | VDD 2.01%, VSS 2.37% (estimates); not met | run 10, sign-off power and ir checks |
| Sustained throughput (cycles per block x engines) | at most 256 | 32 x 8 = 256 | bench workload, full3 |
| Credit stall in the sustained run | 0 cycles | 0 | bench workload, full3 |
| Credit latency, capture to in_credit | at most 9 cycles | 5 on every beat of the sustained runs | bench |
| Engines | 4 to 8, planned 8 | 8 | |
| Cells | estimate 78,000, ceiling 156,000 | 93,407 synthesized, 109,797 routed without fill and taps | run 10, a27e71d |
| Utilization of the L-shaped core at the outline | 62% | 61.9% at the frozen outline, 62.2% placed | run 9, 427300b |
| SLVT share of cells | at most 25% | 0% | run 10, a27e71d |
| Scan chains | 16 | 16 of 1,699 to 1,700 flops, each shifted in simulation | run 10, a27e71d |
| Port registers from the mean clock arrival | 5% of the period or 30 ps | at most 15.8 ps (clk, SS); sign-off clocks check passed | run 10, a27e71d; full3 on run 9 |
| Routing layers | signals M1 to M7, power M8 and M9 | as limited; no overflow, no router DRC | run 10, a27e71d |
| Coverage of lines and branches | 90% | passed (above 90%) | full3 on run 9, 427300b |
| Mutants caught | 85% of 30, 70% of 20 in control | passed | full3 on run 9, 427300b |
| DRC and LVS | clean | passed | full3 on run 9, 427300b |
| Equivalence, final netlist to RTL | proved | sign-off equiv and rtl passed (run 9); the flow's own proof passed on runs 9 and 10 | full3 on run 9; run 10 |
| No control output unknown after reset (four-state simulation) | none | none from the fourth edge after each reset | c515de7 |
| Slew, capacitance and port buffers | Liberty's and the SDC's limits | electrical check passed, 19 of 19 items (156 scan_en pins over 320 ps in run 9) | run 10, a27e71d |
| Flat sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; electrical (scan_en slew), IR drop and record failed | full3 on run 9, 427300b |

Timing figures rest on the memories' typical-only views, derated by 10%, and are estimates for the SRAM paths, and so
are the IR drop figures, which take the memories' power from those views plus the specification's estimates. The
level is flat, so its timing is the flat timing of the block. `runs/` holds the table of runs and a record of each,
with excerpts of the sign-off reports.

## Status

The design is not signed off. The last whole sign-off run, full3 on run 9 (commit 427300b), ended SIGNOFF FAIL with 26
checks passed and three failed: record, because no run has yet written runs/signoff.csv with `--record`, electrical,
where 156 pins of the scan_en tree were over the 320 ps slew limit (up to 457 ps), and the IR drop. Run 10 (commit
a27e71d) lifts the case analysis on scan_en for the design-rule repair, and sign-off's electrical check passed on it;
no whole run has judged run 10 yet. The IR drop, with the feed points corrected, is 2.01% on VDD and 2.37% on VSS
against 2% (run 10). The misses stand in `signoff/pending` with their figures and causes, and runs/ gives the reports'
lines.

Closed: the interface specification, the specification with its derived budgets, the design review table, the
reference model with its generated cases, the full-size RTL at eight engines, frozen at c515de7, the outline fixed at
62% on the frozen netlist, the self-checking testbench with coverage and mutants, the four-state check after reset,
the constraints of the modes func, shift and capture, the flow from synthesis through scan stitching, clock trees,
detailed routing, the ECO stage and GDS, the scan shift simulation of every chain, the clock check, the equivalence
proof of the final netlist, the bus plan with routed figures (doc/bus_plan.rst), and the hand-off views with the
integration notes (doc/integration.rst).

Open:

* the static IR drop, over the limit by 0.01 and 0.37 points in run 10, which needs more metal in the core's grid where
  the clock buffers and the histogram banks draw (the memories take 211 of the block's 254 mW at the workload, an
  estimate);
* a whole sign-off run of the design that meets the IR limit, with `--record`;
* the flow's own shift-mode timing, in which the clock gates held open by scan_en pass only the falling edge of
  scan_clk, so most shift paths go untimed there (sign-off times them; runs/05_whole_signoff.rst);
* the output pass, which spends a cycle on each empty label-map entry (344 cycles a touched row, as the specification
  states).

The figures of this README come from run 10 (commit a27e71d) and from run 9 (commit 427300b) with its sign-off run
full3, as each row names.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks, the flow at full size through
detailed routing and the ECO stage with the route checks (`make check-route`), the equivalence proof of the ECO's
netlist against the RTL (`make equiv`), the early sign-off of the placed design, the placement check, and the
project's own checks, each with its bad input: the scan shift simulation (`make scan-sim`), the four-state check
after reset (`make xcheck`), the clock check (`make clock-check`) and the bus figures (`make bus-plan-bad`).

`make place` builds the layout through detailed placement into `build/`, `make route` through detailed routing,
`make eco` through the ECO stage and `make final` writes the GDS and the routed picture. `make views` writes the
hand-off views for chip integration (doc/integration.rst), `make bus-plan` the routed figures of the bus plan
(doc/bus_plan.rst), and `make signoff` the whole sign-off run of the final database with the project's own checks,
which takes about two hours and runs outside CI.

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
| `doc/` | specification, interface, design review, bus plan, integration notes |
| `runs/` | table of runs and run records |
| `tools/` | synthesis script, make include and tool notes |
