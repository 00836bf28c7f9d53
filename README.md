# Modra-SCC

Modra-SCC is the screen-content region classifier of a screen-sharing encoder chip. It takes the changed 16x16 blocks
of up to 16 remote desktops on a credit link, measures each block in one of eight feature engines (colour histogram,
distinct colours, dominant colour and its coverage, Sobel edge statistics), votes it text, graphics or video, joins
agreeing blocks of a frame into regions with a union-find labeler, and sends mode decision one 64-bit record per changed
block on AXI4-Stream. Thresholds and counters sit on the chip's 8-bit register ring. It is one flat ASAP7 block, `scc`,
with 35 SRAM macros, closed at 1.41 GHz (709 ps) at the slow corner.

<img src="doc/images/scc_routed.png" width="480" alt="routed scc: engines and block buffers in the tall leg, region table and label map along the bottom band">

The picture is the routed design of run 4 (commit cbe89f9): the L-shaped core with the notch at top right, the input link on the tall
leg's top edge, the output stream on the lower leg's right edge, and the ring, clocks, resets and scan at bottom left.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, routed | 709 ps | setup WNS +1.1 ps (flow's extraction) | run 4, cbe89f9 |
| Setup and hold, every mode and corner, sign-off | met | slack check passed: func SS setup +8.4 ps, hold +16.1 ps, shift FF hold +4.1 ps | run 3 (full1) |
| Hold at FF, func, routed | met | +0.07 ps (flow's extraction) | run 4, cbe89f9 |
| Sustained throughput (cycles per block x engines) | at most 256 | 32 x 8 = 256 | bench workload, f1059eb |
| Credit stall in the sustained run | 0 cycles | 0 | bench workload, f1059eb |
| Credit latency, capture to in_credit | at most 9 cycles | 5 on every beat of the sustained runs | bench, f1059eb |
| Engines | 4 to 8, planned 8 | 8 | |
| Cells | estimate 78,000, ceiling 156,000 | 93,396 synthesized, 112,643 routed | run 4, cbe89f9 |
| Utilization of the L-shaped core at the outline | 62% | 62% at floorplan, 64.1% placed | run 2, defe938 |
| SLVT share of cells | at most 25% | 0% | run 4, cbe89f9 |
| Scan chains | 16 | 16 of 1,699 to 1,700 flops | run 4, cbe89f9 |
| Routing layers | signals M1 to M7, power M8 and M9 | as limited; no overflow, no router DRC | run 4, cbe89f9 |
| Coverage of lines and branches | 90% | 96% and 95% | run 3 (full1) |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | run 3 (full1) |
| DRC and LVS | clean | passed | run 3 (full1) |
| Static IR drop per rail | 2% | not measured (full1 ended before it) | |
| Equivalence, routed netlist to RTL | proved | sign-off check failed in full1 (11 registers, tie cells on scan_out; fix not yet judged); the flow's own proof was inconclusive in run 4 (registers not paired by name) | run 3 (full1), run 4 |
| Flat sign-off | SIGNOFF PASS | not reached | |

Timing figures rest on the memories' typical-only views, derated by 10%, and are estimates for the SRAM paths. The
level is flat, so its timing is the flat timing of the block. `runs/` holds the table of runs and a record of each, with
excerpts of the sign-off report.

## Status

The design is not signed off. Closed: the interface specification, the specification with its derived budgets, the
design review table, the reference model with its generated cases, the full-size RTL at eight engines, the
self-checking testbench with coverage and mutants, the constraints of the modes func, shift and capture, and the flow
from synthesis through scan stitching, clock trees, detailed routing and GDS.

Open, each with its figure in `signoff/pending`:

* a whole sign-off run to its verdict: run full1 ended before clocks, power, IR drop, routing, sdc and goals reported;
* the fixes of run 4 for the tie cells on scan_out (structure, equivalence), the scan_en slew and the port buffers,
  which no sign-off run has judged yet;
* the flow's own equivalence proof, inconclusive because the RTL reference and the netlist name their registers
  differently;
* two labeler paths that close only after repair (the find from region-table macro 0, the resolve's class decision);
* the output pass, which spends a cycle on each empty label-map entry (344 cycles a touched row, as the specification
  states);
* the scan shift simulation through every chain, the four-state simulation after reset, the bus plan with routed
  figures, the RTL freeze and the final outline, and the hand-off views.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks, the flow at full size through
detailed routing with the route checks (`make check-route`), the equivalence check of the routed netlist with the RTL
(`make equiv`), the early sign-off of the placed design and the placement check. `make place` builds the layout through
detailed placement into `build/`, `make route` through detailed routing and `make final` writes the GDS and the routed
picture. `make early`, `make check` and `make picture` run the single steps.

The project needs the sign-off command `signoff` (read `signoff help`), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator and Python 3. The tools that synthesize, place and route, simulate and prove
equivalence, with their versions and the steps each runs, are described in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `scc` |
| `tb/` | testbench, macro simulation models, clock-gate cell model |
| `model/` | reference model and case generator |
| `tests/cases/` | generated cases and the placement check's bad inputs |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | one script per stage of the layout |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and run records |
| `tools/` | synthesis script, make include and tool notes |
