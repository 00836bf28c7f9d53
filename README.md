# Modra-SCC

Modra-SCC is the screen-content region classifier of a screen-sharing encoder chip. It takes the changed 16x16 blocks
of up to 16 remote desktops on a credit link, measures each block in one of eight feature engines (colour histogram,
distinct colours, dominant colour and its coverage, Sobel edge statistics), votes it text, graphics or video, joins
agreeing blocks of a frame into regions with a union-find labeler, and sends mode decision one 64-bit record per changed
block on AXI4-Stream. Thresholds and counters sit on the chip's 8-bit register ring. It is one flat ASAP7 block, `scc`,
with 35 SRAM macros, closed at 1.41 GHz (709 ps) at the slow corner. Release 1.2 adds counters of the records sent by
region class (text, graphics, video) and forwards a ring run already under way at a ring reset untouched, made as a
functional ECO on release 1.1's signed-off layout.

<img src="doc/images/scc_eco_routed.png" width="480" alt="routed scc of release 1.2: engines and block buffers in the tall leg, region table and label map along the bottom band">
<img src="doc/images/scc_eco_cells.png" width="480" alt="the cells that release 1.2's ECO added, with the macros">

The first picture is the routed design of release 1.2 (ECO run e8, commit 38df037, on release 1.1's run 17), as
`make eco-final` draws it: the L-shaped core with the notch at top right, the input link on the tall leg's top edge,
the output stream on the lower leg's right edge, and the ring, clocks, resets and scan at bottom left. The second
shows only the 1,120 cells that the ECO's change stage added (its repair adds seven hold buffers), most of them above
the first label-map macro beside the counters and the held copy of release 1.1, and a few along the region table's
channel to the ring's port registers.

## Targets and results

| Target | Limit | Release 1.1 (run 17) | Release 1.2 (ECO run e8) |
|---|---|---|---|
| Flat sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (record17, ad6bcb6); release run SIGNOFF PASS, 30 checks (release17, 628eeba) | SIGNOFF PASS, 30 checks (record_ring, 5ec7bc2, `signoff/scc_eco.toml --record`); `make signoff` in a clean clone of f18389b (full8) exited 0: SIGNOFF PASS, 31 checks with the record, then every own check passed; release run SIGNOFF PASS, 31 checks (release_ring, f18389b) |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, routed | 709 ps | setup +11.9 ps in sign-off; +3.8 ps in the flow's extraction | setup +12.6 ps in sign-off; +3.8 ps in the flow's extraction |
| Setup and hold, every mode and corner | met | 57 of 57; hold +6.8 ps at FF | 57 of 57; hold +6.8 ps at FF |
| Static IR drop per rail, at SS with the memories' estimated powers | 2% | VDD 1.69%, VSS 1.71%; 180.9 mW (estimates) | 1.71% worst rail; 181.2 mW (estimates) |
| Slew, capacitance, clock slew | Liberty's, the SDC's, 60 ps at clock pins | 19 of 19; clock 29.3 ps | 19 of 19; clock 37.5 ps |
| ECO: cells added | under 2% of 104,613 | | 1,127 (frozen check) |
| ECO: cells of release 1.1 moved | 0 | | 0; 108 removed as dead logic, each listed under [frozen] except |
| ECO: nets rerouted | under 2% of 110,219 | | 1,896 |
| Sustained throughput (cycles per block) | at most 32 at eight engines | 32 | 32 |
| Credit stall in the sustained run | 0 cycles | 0 | 0 |
| Class counts, sum rule, resets, long run past 2^16, ring runs across a ring reset | as doc/interface.rst | | patched bench passes 12 runs (ring_reset with runs across the release among them); `make eco-bench-long` passes (80 s) |
| Credit latency, capture to in_credit | at most 9 cycles | 5 on every beat (bench) | unchanged RTL path |
| Record and output latencies (bus plan) | 2 cycles; 3 cycles | 2 edges on every record without back-pressure; 2 edges from the output pass register to the port (latency bench, seed 1) | unchanged RTL path |
| Die area (bounding box of the L) | at most 124,136 um2 | 124,135.5 um2, outline and pins frozen in flow/outline.json | the same outline and pins |
| Utilization of the L-shaped core | 62% at the outline | 61.6% at the floorplan, 62.1% at placement | the ECO adds 150 um2 of cells |
| Cells | estimate 78,000, ceiling 156,000 | 92,499 synthesized, 104,613 placed | 94,128 synthesized, 105,632 placed |
| SLVT share of cells | at most 25% | 0% | 0% |
| Scan chains | 16 | 16 of 1,699 to 1,700 flops, each shifted in simulation | 16 of 1,699 to 1,754 flops, each shifted in simulation |
| Port registers from the mean clock arrival | 5% of the period or 30 ps | at most 30.5 ps (limit 35.5 ps) | at most 31.3 ps |
| Clock distribution (release 1.1) | latest clk register 430 ps, skew 40 ps at SS; hold buffers at most 2,272 | 526.3 ps and 55.6 ps missed (listed in signoff/pending); 1,079 hold buffers met | 576.4 ps and 105.7 ps missed (upper counter bits clocked later, listed) |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply straps M5 to M9; no overflow, no router DRC | the same; no router DRC |
| Coverage of lines and branches | 90% | 98.4% and 98.1% | 98.4% and 98.1% |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | 86.7%, 95% in control |
| DRC and LVS | clean | passed | passed |
| Equivalence, final netlist to RTL | proved | sign-off equiv and rtl passed; the flow's own proof passed | sign-off equiv (against the patched synthesis) and rtl passed; the flow's own proof passed |
| No control output unknown after reset (four-state simulation) | none | none from the fourth edge after each reset | the same on the patched RTL |
| Bus plan against the routed database | matches | passed: 34 stations, 26 segments | passed: 34 stations, 26 segments (`make eco-bus-plan-check`) |
| Hand-off views | usable at chip level | views check passed (ad6bcb6) | views check passed on views_eco/ (5ec7bc2) |

Timing figures rest on the memories' typical-only views, derated by 10%, and are estimates for the SRAM paths, and so
are the power and IR drop figures, which take the memories' power from those views plus the limits' estimates. The
level is flat, so its timing is the flat timing of the block. `runs/` holds the table of runs and a record of each,
with excerpts of the sign-off reports, and runs/signoff.csv the figures of the recorded run.

## Status

Release 1.2 adds the TEXT, GRAPHICS and VIDEO counters and registers 0x20 to 0x28 (doc/interface.rst), and takes a byte
as byte 0 of a packet only when the sample of ring_in_valid before it was idle, so a ring run already under way at a
ring reset passes the node unchanged. Both changes are one functional ECO on release 1.1's routed database. Its patches
stand in `eco/` and leave rtl/, tb/, model/ and the flow building release 1.1. The ECO (specification, Release 1.2 ECO;
runs/16_release_1_2_eco.rst and runs/17_ring_node_mend.rst) synthesizes the patched copy with release 1.1's script,
compares it register by register with release 1.1's netlist (220 registers added, 10 changed, 27,181 proved unchanged),
applies the cones to the routed database with every cell of release 1.1 locked, routes incrementally and repairs only
its own cells and nets. Its layout is ECO run e8 (commit 38df037). Its whole sign-off record_ring, `signoff run
signoff/scc_eco.toml --record` at commit 5ec7bc2, ended SIGNOFF PASS with 30 checks passed and no cell of release 1.1
moved, and runs/signoff.csv holds its figures under `scc-eco` beside release 1.1's. `make signoff` in a clean clone of
f18389b (run full8, empty build folder, empty HOME) rebuilt release 1.1 and the ECO from synthesis and ran both
configurations' whole sign-off side by side: release 1.2's ended SIGNOFF PASS with 31 checks, its record among them (23
of 23 items), and release 1.1's SIGNOFF PASS with 30. Every own check of both databases then passed, and make signoff
exited 0 after 2 h 33 min. The release run release_ring, `signoff run signoff/scc_eco.toml --release` on the database
that run had built, ended SIGNOFF PASS with 31 checks and record_ring's figures (runs/17_ring_node_mend.rst). Release
1.2 is the released design. Release 1.2 as first laid out (ECO run e6, without the ring node's mend) builds from commit
f888502; its sign-off runs record_eco and release_eco passed there (runs/16_release_1_2_eco.rst).

Release 1.1 re-spins the layout so that the plan directs it, without a change to the RTL, the outline, the pins, the
memories' places or the grid. Run 17 (flow of commit 5afae3e) is its layout. The whole
sign-off run record17, `signoff run signoff/scc.toml --record` at commit ad6bcb6, ended SIGNOFF PASS with 29 checks
passed, and runs/signoff.csv holds its figures (runs/14_signoff_of_run_17.rst). The release run
release17, `signoff run signoff/scc.toml --release` in a clean clone after CI's steps had rebuilt run 17 from
synthesis, ended SIGNOFF PASS with 30 checks passed and record17's figures, and `make signoff` in another clean clone
passed: its whole run SIGNOFF PASS with 30 checks, then every own check, the clock check as its listed miss
(doc/release.rst). Release 1.1 takes
the first byte after a ring reset as byte 0 of a packet even inside a run already under way.
Release 1.0 (run 12) builds from commit 4d62402, and run 15, an earlier build of release 1.1 signed off by record15
and release11, from commit 5902cc1, as doc/release.rst says.

What release 1.2 added:

* The class counters in `scc_output`, the 128-bit held copy and nine snapshot registers in `scc_regs`, VERSION 0x02,
  and the ring node's two sample registers in `scc_ring`, as patches to the RTL, the model, the bench and the cases in
  `eco/`, applied by `make eco-source` to a copy.
* The patched bench tests per-class counts, the sum rule in every snapshot, snapshots in bursts and with the link idle,
  each reset alone and both together with a read of a new register right after, writes to the new addresses, and in
  a long run (`make eco-bench-long`) a count past 2^16 between two snapshots. Its ring master counts every sample of a
  run, dropped or taken, and ring_reset sends runs across the release of a ring reset (another node's packet from
  edge 4, runs with 0x53 at edge 5, a run from inside the reset with records leaving); the node before the mend fails
  it with ten errors at ENGINES 4, 5 and 8.
* `scripts/eco_compare.py`, the register comparison that writes the patch and refuses a change outside the allowed
  units; the ECO stages `flow/eco_*.tcl`; the ECO's own proof through the patched synthesis; `signoff/scc_eco.toml`
  with its [frozen] table (written and checked by `make eco-frozen`, `make eco-frozen-check`) and goals; release 1.2's
  views in views_eco/ with their own rebuilt pairs, and `make eco-views-check`, which passed.
* The new registers hang on new leaf buffers beside existing leaves of the ungated branches; the upper bits of the class
  counters capture two buffers later for their carry paths. The new registers join four scan chains, which grow to
  1,754 registers at most. The ECO's hold repair puts one buffer at an end for each 12 ps of its miss and margin. In
  release 1.1's layout the counters stand beside the held copy, so no new net crosses the band, where the plan
  expected 72.
* The runs table gives the flow's worst setup slack, cells and area of runs 13 to 17, and run 17's 9.7% more wire than
  run 12 is traced by net class (runs/15_wire_length_by_class.rst): bus segments +34,646 um with the stations held,
  scan links +59,059 um from the chains ordered by clock leaf.
* Design review rows 1.2-1 to 1.2-12 with their covering runs (doc/design_review.rst).
* The listed miss of the clock check and the bus plan check reads the check's whole log and passes only FAIL lines that
  a `KEY.covers` row of signoff/pending names (for the clock check the insertion and skew lines of func at SS). It
  refuses a missing or cut log, a session without its report and any other FAIL line, and `make listed-miss-bad`
  shows it doing so in CI.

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

Closed: the interface specification, the specification with its derived budgets, the design review table, the reference
model with its generated cases, the full-size RTL at eight engines, the self-checking testbench with coverage and
mutants and the output pass cost, the four-state check after reset, the latency bench of the record and output paths,
the constraints of the modes func, shift (scan_en free) and capture, the flow from synthesis through scan stitching,
clock trees, detailed routing, the ECO stage and GDS, with its own timing of all three modes, the frozen outline and
pins, the scan shift simulation of every chain, the clock check with its breakdown of the insertion by stage and its
hold buffers by class, the equivalence proof of the final netlist, the bus plan with its regions stated in the
specification and its stations held in them, the whole sign-off of run 17 with its record, its release run and `make
signoff` from a clean clone, the hand-off views of release 1.1 with their chip-level trial and the integration notes
(doc/integration.rst); for release 1.2 the specification and interface, the patches, the patched bench with coverage and
mutants, the register comparison, the ECO built by make from release 1.1's database, its proof, the ECO's whole sign-off
with its record, `make signoff` of both configurations from a clean checkout, the release run, its views and their
check, the trace of run 17's wire by net class, the ring node's handling of a run under way at a ring reset with its
bench runs, and the listed misses judged line by line from the checks' logs.

Open, with their figures (signoff/pending lists the project's own misses):

* Clock targets of release 1.1: the latest clk register arrives 526.3 ps after the pin at SS in run 17 (target 430;
  run 12 510.1), and the skew is 55.6 ps (target 40; run 12 40.7). The insertion floor of the planned arms is 430 to
  495 ps by placement estimates, since the furthest registers are about 615 um from the pin along them; three attempts
  are recorded in runs/10_clock_distribution.rst. The hold-buffer target of the same check (2,272) is met with 1,079.
  The clock check on the ECO misses the same targets further (576.4 ps, skew 105.7 ps), since the delayed counter bits
  are the latest registers; it stands in the same pending row.
* The covers rows of signoff/pending match the insertion and skew lines with any figure, so a worse insertion or skew
  at func SS still passes the gate, and one pair of rows serves both configurations.
* The ECO's patched bench reaches no class count beyond 2,985 in its 40 s runs, and no run sets bits 17 to 23 of a
  class counter or its 2^24 wrap; the mutants that survive there are caught only by the long run, which sign-off's
  mutant runs do not use.
* The bench instantiates `scc` with its default of eight engines and cannot change ENGINES. The ring runs across a
  ring reset were run at four and five engines only in copies of the RTL with another default, outside the
  repository. The ring master does not check the value that a read returns in byte 2, and no run starts a run before
  ring_rst_n falls or cuts a taken packet with a second ring reset.
* The layout tool and OpenSTA differ by up to 79 ps on output slack (doc/integration.rst); the models agree with the
  layout tool's flat timing.
* The bench of the top cannot see the record and output latencies from the ports. The latency bench measures them on
  the modules of the two paths (`make latency`): 2 edges from an engine's record register to the record queue, and 2
  edges from the output pass register to the port register. The output path's first stage, inside the output pass, is
  counted only on the netlist by the bus plan check.
* The memories' views are typical-only and their power is estimated, so the SRAM path slack, the power and the drop
  are estimates.

The targets table's release 1.1 column comes from run 17 (flow of 5afae3e, views of ad6bcb6) and its sign-off run
record17, and its release 1.2 column and the pictures from ECO run e8 (flow and patches of 38df037) and its sign-off
run record_ring at 5ec7bc2, with the bench at the same commits; run full8 (`make signoff` at f18389b) rebuilt both
and gave the same sign-off figures, and so did release 1.2's release run release_ring there.

## Use

The test command, which CI runs:

    make ci

It runs, for release 1.1 (`signoff/scc.toml`) and release 1.2 (`signoff/scc_eco.toml`) side by side with the flow, the
sign-off command's lock, design, bench, coverage and mutation checks; the flow at full size through detailed routing and
release 1.1's ECO stage, and release 1.2's ECO through its incremental route and post-route repair; the route checks of
both (`make check-route`, `make eco-check-route`), the frozen outline and pins (`make check-outline`), the equivalence
proofs of both netlists (`make equiv`, `make eco-equiv`) with the bad input of the first (`make equiv-bad`), the early
sign-off of the placed design, the placement check, and the project's own checks, each with its bad input: the scan
shift simulation of both netlists (`make scan-sim`, `make eco-scan-sim`), the four-state check after reset on both RTLs
(`make xcheck`, `make eco-xcheck`), the latency bench of the record and output paths (`make latency`), the clock check
(`make clock-check`, whose misses pass only while signoff/pending covers each of their FAIL lines, with the bad inputs
of that rule in `make listed-miss-bad`), the hold buffers by class (`make hold-classes`), the station regions (`make
station-regions`), the bus plan check (`make bus-plan-check`), the wire classes (`make wire-classes-bad`), the register
comparison (`make eco-compare-bad`) and the ECO's [frozen] table (`make eco-frozen-check`). Only in `make signoff`,
because each takes from 5 minutes to over an hour: the whole sign-off runs of both configurations, the ECO's clock
check, bus plan check, views check, outline check and long bench run (`make eco-bench-long`), and release 1.1's views
check. `.ci/run` in a clean clone with an empty HOME ended with exit 0 in 24 minutes at b3cc87b (release 1.1 alone), and
with release 1.2 in 44 minutes at f888502, beside ECO sign-off and views-check runs that took most of the machine, in 32
minutes at e1620ac beside one bus-figure session, and in 43 minutes at bc37e94, with the ring node's mend and the new
listed-miss gate, beside the sign-off run record_ring, and in 90 minutes at 33f1913 beside two whole sign-off runs, and
in 32 minutes at 66488a5, with nothing beside it; commits after 33f1913 change documents and records.

`make place` builds the layout through detailed placement into `build/`, `make route` through detailed routing, `make
eco` through the ECO stage and `make final` writes the GDS and the routed picture. `make views` writes the hand-off
views for chip integration (doc/integration.rst) into `build/scc/views/`, `make views-update` copies the small ones into
`views/`, and `make views-check` reads them in a trial top and compares them with the block's flat timing. `make
route-hold-trace` counts the ends under the hold margin before the global route stage's hold repair. `make bus-plan`
writes the routed figures of the bus plan (doc/bus_plan.rst), `make ir-bumps` the IR drop with bumps at twice the feed
points' pitch, and `make signoff` the whole sign-off runs of both configurations side by side with the project's own
checks on each database, outside CI (2 h 33 min in a clean clone of f18389b with nothing large beside it; each whole run
holds about 13 GB, and in an earlier clean run with a CI run beside the two, release 1.1's was killed for memory). `make
eco-source` applies the patches of `eco/` to a copy in `build/scc_eco/src`, `make eco-final` builds release 1.2's ECO on
release 1.1's database through its GDS and pictures, and `make eco-views`, `make eco-views-update` and `make
eco-views-check` do for views_eco/ what the views targets do for views/.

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
| `views/` | release 1.1's hand-off views, generated by `make views-update` |
| `views_eco/` | release 1.2's hand-off views, generated by `make eco-views-update` |
| `eco/` | release 1.2's patches to the RTL, model, bench and cases |
| `runs/` | table of runs and run records |
| `tools/` | synthesis script, make include and tool notes |
