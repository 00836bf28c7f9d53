# Modra-SCC

Modra-SCC is the screen-content region classifier of a screen-sharing encoder chip. It takes the changed 16x16 blocks
of up to 16 remote desktops on a credit link, measures each block in one of eight feature engines (colour histogram,
distinct colours, dominant colour and its coverage, Sobel edge statistics), votes it text, graphics or video, joins
agreeing blocks of a frame into regions with a union-find labeler, and sends mode decision one 64-bit record per changed
block on AXI4-Stream. Thresholds and counters sit on the chip's 8-bit register ring. It is one flat ASAP7 block, `scc`,
with 35 SRAM macros, closed at 1.41 GHz (709 ps) at the slow corner.

<img src="doc/images/scc_placed.png" width="480" alt="placed scc: engines and block buffers in the tall leg, region table and label map along the bottom band">

The picture is the placed design of run 2 (commit defe938): the L-shaped core with the PCIe notch at top right, the
input pins on the tall leg's top edge, the output stream on the lower leg's right edge, and the ring, clocks, resets and
scan at bottom left.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 709 ps | WNS +13.6 ps at placement, ideal clocks | run 2, defe938 |
| Sustained throughput (cycles per block x engines) | at most 256 | 32 x 8 = 256 | bench workload, fe446a3 |
| Credit stall in the sustained run | 0 cycles | 0 | bench workload, fe446a3 |
| Credit latency, capture to in_credit | at most 9 cycles | 5 at the sustained rate | bench workload, fe446a3 |
| Engines | 4 to 8, planned 8 | 8 | |
| Cells (synthesized) | estimate 78,000, ceiling 156,000 | 93,396 | run 2, defe938 |
| Utilization of the L-shaped core at the outline | 62% | 62% at floorplan, 64.1% placed | run 2, defe938 |
| SLVT share of cells | at most 25% | 0% | run 2, defe938 |
| Scan chains | 16 | 16 of 1,699 to 1,700 flops | run 2, defe938 |
| Setup and hold in func and shift, SS and FF, routed | met | not routed yet | |
| Static IR drop per rail | 2% | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |
| Flat sign-off | SIGNOFF PASS | not run yet | |

The timing figures rest on the memories' typical-only views, derated by 10%, and are estimates for the SRAM paths.
`runs/` holds the table of runs and a record of each.

## Status

The design is not signed off. Closed: the interface specification, the specification with its derived budgets, the
design review table, the reference model with its generated cases, the full-size RTL at eight engines, the self-checking
testbench, the constraints of both modes, and the flow from synthesis through scan stitching and detailed placement,
with the early sign-off of the placed design and the placement check.

Open:

* clock trees, routing, GDS and the whole sign-off run, with equivalence and static IR drop;
* the mutation check, whose unmutated run disagrees with the simulation of the RTL as written (a labeler record);
* the capture-mode timing run between the core and ring trees (design review row 15);
* the output pass, which spends a cycle per empty label-map entry, so a small frame after a large one waits longer
  than one cycle a record;
* the RTL freeze and the final outline.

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
