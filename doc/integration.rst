Modra-SCC integration
=====================

Modra-SCC (``scc``) is the screen-content region classifier of the screen-sharing encoder chip. It is one flat ASAP7
block with 35 SRAM macros, closed at 1.41 GHz (709 ps) at the slow corner. Blocks arrive on the input link at its top
edge, records leave for mode decision at its right edge, and thresholds and counters are reached over the chip's
register ring. The ports and their protocols are defined in doc/interface.rst.

These notes describe release 1.1 and, in the section below, what release 1.2 changes. Release 1.1's figures are those
of run 17 (flow of commit 5afae3e,
runs/14_signoff_of_run_17.rst) and of the views built from it at commit ad6bcb6, which views/ holds. The outline and
pins are those fixed at RTL freeze and are the same as in release 1.0. The power, IR drop and sign-off figures come from
the whole sign-off run record17 of run 17 (runs/14_signoff_of_run_17.rst).

Outline
-------

The die is an L. It is a 430.488 x 288.360 um box whose top-right corner, 213.084 x 71.010 um, is notched out for the
PCIe controller. The core is the die inset by 2.16 um on every side. Coordinates are in um from the die's lower-left
corner, as the views script prints them.

=================== ==================== ====================
Vertex              Die                  Core
=================== ==================== ====================
lower left          (0.000, 0.000)       (2.160, 2.160)
upper left          (0.000, 288.360)     (2.160, 286.200)
top of the notch    (217.404, 288.360)   (215.244, 286.200)
inner corner        (217.404, 217.350)   (215.244, 215.190)
right of the notch  (430.488, 217.350)   (428.328, 215.190)
lower right         (430.488, 0.000)     (428.328, 2.160)
=================== ==================== ====================

The die covers 109,004 um2 and the core 105,918 um2. The die and core polygons, the rows and every pin are data in
flow/outline.json, which the floorplan reads, and the placement check fails on a DEF that differs from it (``make
check-outline``), so a netlist change cannot move them.

The kit's technology LEF defines no OVERLAP layer, so the abstract gives only the bounding box as its size. Its
obstructions follow the L and leave the notch free on every layer. A placer that checks overlap by the bounding box will
still report the PCIe controller in the notch, and that overlap must be allowed at chip level.

Pins
----

Every signal pin sits on one of three outer edges. The west edge and both notch edges carry none. A pin is 0.024 um wide
along its edge and 0.084 um deep, on M5 on the south and north edges and on M4 on the east edge, and it touches the
die edge, so its centre lies 0.042 um inside it. Spans below are pin centres.

============ ===== ===== ============================================================ ========================
Edge         Layer Pins  Order along the edge                                         Span (um)
============ ===== ===== ============================================================ ========================
south (y 0)  M5    5     clk, rst_n, scan_clk, scan_mode, scan_en, left to right       x 7.452 to 17.676
south (y 0)  M5    32    scan_in[i] and scan_out[i] in pairs, i = 0 to 15               x 20.268 to 99.660
south (y 0)  M5    20    ring_clk, ring_rst_n, ring_in_valid, ring_in_data[7:0],        x 102.204 to 150.876
                         ring_out_valid, ring_out_data[7:0], low bits first
east         M4    67    out_tready, out_tvalid, out_tlast, out_tdata[63:0], upward,    y 7.692 to 209.676
(x 430.488)              low bits first
north        M5    226   in_valid, in_pos[31:0], in_data[191:0], in_credit, left to     x 6.636 to 210.780
(y 288.360)              right, low bits first
============ ===== ===== ============================================================ ========================

The exact place of every pin is in ``pins.csv`` among the views. It has one row a pin, ordered counterclockwise from the
die's lower-left corner (the south edge left to right, the east edge upward, the north edge right to left).

========== ==========================================================================
Column     Meaning
========== ==========================================================================
port       port name with its bit, as in the netlist
direction  input or output
width      metal width of the pin along its edge, um
edge       south, east or north (notch_north, notch_east and west hold no pins)
layer      metal layer of the pin
x, y       centre of the pin shape, um
========== ==========================================================================

Clocks
------

The three clocks are asynchronous to each other. Each domain root has a clock multiplexer that selects scan_clk when
scan_mode is 1, so in shift and capture every register runs on scan_clk. The multiplexers of clk and ring_clk stand
at their pins (2.3 um away), and scan_clk reaches both.

============ ====== ========================= ====== =========================== ========
Clock        Period Registers                 Corner Insertion (skew)            Mean
============ ====== ========================= ====== =========================== ========
clk          709 ps core                      SS     470.7 to 526.3 ps (55.6 ps) 503.4 ps
\                                             TT     353.2 to 399.6 ps (46.4 ps) 378.8 ps
\                                             FF     284.9 to 329.3 ps (44.4 ps) 309.3 ps
ring_clk     5 ns   register ring and bank    SS     304.1 to 310.5 ps (6.4 ps)  305.9 ps
\                                             TT     228.5 to 233.7 ps (5.2 ps)  231.9 ps
\                                             FF     185.1 to 191.7 ps (6.7 ps)  190.1 ps
scan_clk     10 ns  all, in shift and capture SS     468.5 to 524.0 ps (55.6 ps) 501.0 ps
\                                             TT     351.0 to 397.4 ps (46.4 ps) 376.5 ps
\                                             FF     282.6 to 327.0 ps (44.4 ps) 306.9 ps
============ ====== ========================= ====== =========================== ========

Insertion delays are the rising-edge arrivals from the pin at every register clock pin, midway between the early and
late derated arrival, as the clock check (``make clock-check``, build/scc/clock/) measures them on the routed database
of run 17 with its parasitics, one session a mode and corner.

The 35 memories are clocked ahead of the registers, each through its own clock gate, by an amount planned for its memory
group. Their clock pins see clk at 369.2 to 484.2 ps at SS, 280.5 to 362.0 ps at TT and 230.2 to 293.6 ps at FF.
Every clk port register lies within 30.9 ps of the mean arrival at SS (u_input.port_data[111], clocked early), 24.4 ps
at TT and 21.6 ps at FF, against a limit of 35.5 ps, and every ring_clk port register lies within 5.0 ps of its mean. The chip balances the registers at
the other end of each port to the mean arrival, and each timing model carries its own corner's clock tree paths.

Port budgets
------------

The block's constraints assume that every input is driven by a BUFx2_ASAP7_75t_R and every output drives 5 fF. The
outside budgets below are maximum delays, counted from the mean clock arrival at the block's registers. The chip's tree
must therefore clock the registers at the other end of each port at about that mean insertion delay. Every minimum
delay is 0, so every input may change at the reference arrival of its clock.

============================================== ========= ========= =====================================
Ports                                          Dir       Clock     Outside budget
============================================== ========= ========= =====================================
in_valid, in_data, in_pos                      in        clk       320 ps
in_credit                                      out       clk       320 ps
out_tready                                     in        clk       285 ps
out_tvalid, out_tdata, out_tlast               out       clk       285 ps
ring_in_valid, ring_in_data                    in        ring_clk  2.5 ns
ring_out_valid, ring_out_data                  out       ring_clk  2.5 ns
scan_clk, scan_mode, scan_en, scan_in          in        clk       283.6 ps (40% of the period) in func
scan_out                                       out       clk       283.6 ps in func
============================================== ========= ========= =====================================

Every data port is registered at the edge where it enters, so the block keeps about 340 ps from pin to port register and
about 360 ps from port register to pin. The 285 ps budget of the output stream assumes that mode decision abuts the lower
leg's right edge. In shift and capture every port has 4 ns (40% of the scan_clk period) outside, scan_en included. The
resets have no budget outside, and the wire from each reset pin to its synchronizer is bounded at one period of its
clock (709 ps and 5 ns).

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in their own domain.
Each clock must run while its reset is low. Either reset may be asserted at any time, alone or with the other.

============ ========= ======================================
Reset        Domain    Minimum low time
============ ========= ======================================
rst_n        clk       20 ns (28 clk and 4 ring_clk cycles)
ring_rst_n   ring_clk  20 ns (4 ring_clk cycles)
============ ========= ======================================

A core reset voids the credits that the sender holds, so the link partner must be reset with it. scan_mode = 1 holds
both synchronizers released, and the resets then have no effect.

Register ring
-------------

The block is node 0x53 on the chip's register ring. A packet is four bytes on consecutive ring_clk cycles, and every
byte leaves the node two ring_clk edges after it entered, so the node adds two cycles to the ring's latency. The
registers are defined in doc/interface.rst.

============ ========================================================================
Addresses    Registers
============ ========================================================================
0x00 to 0x03 ENGINES, VERSION (0x01), STATUS and SNAPSHOT
0x08 to 0x10 the nine thresholds, read and write, in the ring's own register bank
0x18 to 0x1E snapshot of the records, frames and unlabeled records sent
============ ========================================================================

Other addresses answer with status 0x02.

Scan
----

============ ========= ======= =========================== ==================
Mode         scan_mode scan_en Running clocks              Held low
============ ========= ======= =========================== ==================
func         0         0       clk, ring_clk               scan_clk
shift        1         1       scan_clk, up to 100 MHz     clk, ring_clk
capture      1         0       scan_clk                    clk, ring_clk
============ ========= ======= =========================== ==================

The clock multiplexers are mapped with a consensus term, so a running clock on the unused input would be timed as a
clock gating check against the selected one. The constraints therefore hold the unused clocks at 0, and the chip must
keep scan_clk low in functional use and clk and ring_clk low in test.

scan_en is a timed input of the shift mode against scan_clk, like scan_in, and the chip changes it between shift and
capture as a register clocked by scan_clk would. Its net reaches every scan flop's SE pin and every clock gate's test
enable. The layout repairs its hold at FF against the zero minimum budget, so the chip may change scan_en at the
reference arrival of scan_clk. In run 17 its worst hold slack against that budget is 67.7 ps at SS and 24.9 ps at FF
in the scan models (scan_en, below).

The 16 chains run from scan_in[i] to scan_out[i]. The ASAP7 scan flops have only a QN output, so every stage inverts, and
the buffers and inverters between the flops add an even number of inversions on every chain. In run 17, as in run 12,
chains 5, 10 and 15 hold 1,700 flops and deliver scan_in true at scan_out, and the other 13 hold 1,699 flops and deliver
it inverted. ``make scan-sim`` traces the chains of the routed netlist into build/scc/scan/chains.rpt (length,
inversion, first and last flop of each) and shifts patterns through all of them. The layout flow stitches and reorders
the chains in every run, so the report of the delivered run is the one that counts.

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at SS, 0.70 V at TT and 0.77 V at FF. The grid has rails on M1 and
M2 under every row edge and straps on M5 to M9. The top straps are 1.6 um wide, horizontal on M8 and vertical on M9, at
a 10.8 um pitch for each net, with VDD and VSS alternating 5.4 um apart. The abstract gives the M9 straps as the supply
pins (39 of VDD and 40 of VSS), and the pad layer above the block stays free for the chip's bumps.

=========== =========== ==================== ========== ===========================================================
Layer       Width (um)  Pitch per net (um)   Tracks     Why it is there
=========== =========== ==================== ========== ===========================================================
M1, M2      0.018       0.54 (every row)     1 of 7 M2  the cells' supply pins
M5          0.12        5.4                  7%         crosses the rails and takes their current through via
                                                        stacks; at 10.8 um the worst VDD drop was 1.86%, at 5.4 um
                                                        1.33% (runs/06_memory_clock_gates.rst)
M6          0.288       10.8                 7%         joins the vertical M5 and M7, which never cross, and carries
                                                        the memories' grids
M7          0.544       10.8                 12%        joins M6 to M8; the memories' and banks' grids reach M8 only
                                                        through it, and a grid without core M6 and M7 left them cut
                                                        off from the core
M8, M9      1.6         10.8                 31%        top straps, fed from the chip's bumps
=========== =========== ==================== ========== ===========================================================

Tracks is the share of the layer's signal tracks that the straps of both nets take, with spacing. Over the memories
the grid has M5 (0.12 um) and M6 (0.288 um) straps at 2.16 um that join the macros' M4 pins, and over the histogram
banks a denser grid of M5 (0.216 um at 1.08 um), M6 (0.576 um at 2.16 um) and M7 (0.544 um at 2.16 um), because four
banks stand side by side at the engine columns' inner edge. Signals use M2 to M7.

The grid is judged with the block fed through bump pads on M9 (``[power]`` sources in signoff/scc.toml, written by
the power grid stage). Each supply has one 16 um pad for every fourth pair of its M9 straps, 43.2 um apart along the
straps, and a pad spans the two straps of its pair. One column of pads of each supply stands over the inner edge of the
engine columns (x about 81 um), where the histogram banks meet and draw the most current. The pads of VDD straddle the
straps at x 75.36 and 86.16 um, those of VSS the straps at x 80.76 and 91.56 um, and the columns repeat every 43.2 um
from there. The lowest row of VDD pads is centered at y 31.36 um and that of VSS at y 25.96 um. Sign-off gives each pad
as four points on each of its two straps, 4 um apart. The chip must place a bump of the right supply at every pad, or
feed the block more densely, or the block's drop figure does not hold.

Static IR drop is budgeted at 2% of 0.63 V (12.6 mV) on each rail at SS, measured from the M9 feed points, with the
logic at the activity of the sustained workload and each memory at its Liberty view's power plus the estimate that the
limits give it (3.0 mW for a 2048x39, 2.5 mW for a 64x256 or 256x128, 1.5 mW for the 256x64 and 1.2 mW for a 64x64, 70.2
mW for the 35). In run 17 (sign-off run record17) the block draws 180.9 mW: 65.7 mW from the memories' views, 70.2 mW
of estimates and 45.0 mW in the standard cells (run 12: 178.5 mW, 42.6 mW in the standard cells). The memories' views charge each edge of a clock pin, and every memory
clock pin is gated by its own access. The drop of the chip's grid down to the feed points is budgeted at chip level and
adds to the block's own.

======================================= ================================ ================================
Feed points                             VDD                              VSS
======================================= ================================ ================================
pads as above (run 17, sign-off run     1.69% (10.6 mV) at a cell at     1.71% (10.7 mV) at a clk tree
record17)                               (69.2, 206.6)                    buffer at (64.4, 72.9)
pads at twice the pitch (run 12)        5.70% (35.9 mV) at bank          4.46% (28.1 mV) at bank
                                        engine[0].bank[1]                engine[4].bank[1]
======================================= ================================ ================================

The second row, from ``make ir-bumps``, keeps every other pad column and every other pad row, so the bumps stand 86.4 um
apart, twice the pitch above, and tells the chip's bump plan how much margin the pitch of the feed points leaves: none,
since the drop then exceeds the 2% limit on both rails, so the chip must keep the pitch of the pads above. These figures
rest on the memories' typical-only views and on the estimates, so they are estimates. The second row was measured on
run 12 only; run 17 draws 2.4 mW more, so its drop at twice the pitch is no better.

Views
-----

``make views`` writes the hand-off views into ``build/scc/views/`` from the final stage's database. flow/views.tcl
writes the abstract, the netlists and the parasitics in one layout session. Each timing model is written with its
constraints in a session of its own, for one mode at one corner with only that corner's libraries loaded, because a
model written with several corners loaded can take the slow corner's clock-to-output. The tools that run these steps
are listed in tools/README.rst.

================ ======================================================================= ===========
File             Contents                                                                Run 17 size
================ ======================================================================= ===========
scc.lef          abstract: bounding box, 350 signal pins, VDD and VSS on the M9 straps,  60 kB
                 M1 to M8 obstructed over the L, notch and pad layer free
scc.v            routed netlist without fill and tap cells                               15.5 MB
scc_power.v      the same netlist with VDD and VSS as ports and on every cell            18.7 MB
scc.spef         parasitics of every net at the platform's one RC corner                 160 MB
scc_SS.lib       functional timing model at SS (0.63 V, 100 C), library scc_SS, cell scc 0.93 MB
scc_TT.lib       the same at TT (0.70 V, 25 C)                                           0.93 MB
scc_FF.lib       the same at FF (0.77 V, 0 C)                                            0.93 MB
scc_shift_SS.lib scan model at SS, library scc_shift_SS, cell scc                        0.93 MB
scc_shift_TT.lib the same at TT                                                          0.93 MB
scc_shift_FF.lib the same at FF                                                          0.93 MB
scc_SS.sdc       self-contained functional constraints of scc_SS.lib, and so on          5 kB
scc_shift_SS.sdc self-contained shift constraints of scc_shift_SS.lib, and so on         2 kB
scc.gds          copy of the final GDS, with the memories merged                         224 MB
pins.csv         pin order, one row a pin                                                17 kB
================ ======================================================================= ===========

The abstract, the models, their constraints and the pin order are also committed in ``views/`` (views/README.rst).
``make views-update`` copies them there from the build, and sign-off's rebuilt check compares the committed copies
with the views built from the signed-off database. The GDS, the netlists and the parasitics stay build products.
The committed views are run 17's, built at commit ad6bcb6, and release 1.0's views (run 12) stand in commit 4d62402.

Timing models
~~~~~~~~~~~~~

The chip uses one model and its constraints for each analysis, at the corner of its libraries.

===================================== ======================== ==================================================
Chip analysis                         Model and constraints    Pins with checks and arcs
===================================== ======================== ==================================================
functional timing                     scc_CORNER.lib,          every data port against clk or ring_clk, the
                                      scc_CORNER.sdc           resets included; scan_in and scan_out against clk
scan shift and capture                scc_shift_CORNER.lib,    every data port, scan_in, scan_out and scan_en
                                      scc_shift_CORNER.sdc     against scan_clk
===================================== ======================== ==================================================

The functional models hold scan_mode, scan_en and scan_clk at 0, as the block's func constraints do, so these three
pins have no arcs there. The scan models are written from the shift constraints, which leave scan_en free, so scan_en
has setup and hold checks against scan_clk at every scan flop and clock gate, and each data input is checked at its
capture register as in capture. clk and ring_clk are held at 0 and scan_mode at 1. scan_mode has no arcs in any model,
because it selects the clock at the multiplexers and holds both reset synchronizers released. It must be set while
every clock is stopped and held through the whole test, and the chip holds it by case analysis. rst_n and ring_rst_n
have no arcs in the scan models, since scan_mode holds their synchronizers released. In the functional models they are
checked against clk and ring_clk like data inputs. Their asynchronous assertion has no arc, and the bound from each
reset pin to its synchronizer (709 ps and 5 ns, ignoring the clock trees) holds only in the block's own timing.

The models are written from the mode's constraints without their set_driving_cell line, because a driver on the clock
port would be counted into every arc. Their setup and hold checks and the minimum period include the block's derates
(5%, and 10% on the memories). Their clock-to-output arcs and clock tree paths do not, so the chip's own derates apply
to those, and the 5% of the constraints below reproduce the block's flat clock-to-output. Each output has two arcs
from its clock pin. The one under the condition 1'b1 holds the earliest clock-to-output and the other the latest, and a
timer that reads both takes the later for setup and the earlier for hold. The memories have a typical view only, so
every model times their paths from that view and the figures there are estimates.

The clock tree paths of each clock pin give the earliest and the latest register or memory clock pin, without derates
and without an input driver. The values below are those of run 17's models at a clock slew of 0.

========== ==================== ==================== ====================
Clock      SS                   TT                   FF
========== ==================== ==================== ====================
clk        339.6 to 530.2 ps    260.0 to 401.4 ps    214.8 to 331.7 ps
ring_clk   276.9 to 306.6 ps    210.6 to 232.1 ps    171.9 to 191.6 ps
scan_clk   337.8 to 522.6 ps    258.4 to 395.6 ps    213.3 to 326.9 ps
========== ==================== ==================== ====================

Constraints
~~~~~~~~~~~

Each model comes with its own constraint file, written in the same session from constraints/scc_func.sdc or
constraints/scc_shift.sdc. It holds the clocks, their uncertainty, the case analysis of the mode, the BUFx2 drivers
and 5 fF loads that the block was closed with, the 5% derates on cells and nets, and the exceptions on the resets and
the crossings. The memories' derates are left out, because they are inside the model's checks. The port budgets count
from the mean clock arrival at the block's registers, and the file resolves them to plain numbers at its corner: an
input delay is the budget plus the clock arrival at the register nearest that mean, late for -max and early for -min,
and an output delay is the budget less that arrival. The register and its arrival are stated in a comment above the
delays. The scan constraints leave scan_en free, with the same 4 ns budget as the other inputs.

=========== ====================================== =================== =================== ===================
Clock       Register nearest the mean at SS        SS, early to late   TT, early to late   FF, early to late
=========== ====================================== =================== =================== ===================
clk         engine[2].u_engine.stage_class[0]      459.4 to 547.2 ps   346.4 to 411.1 ps   283.7 to 334.7 ps
ring_clk    u_regs.bank_hold[23]                   277.0 to 334.9 ps   210.4 to 253.4 ps   173.1 to 207.1 ps
scan_clk    engine[5].u_engine.u_reader.           458.8 to 543.1 ps   346.4 to 406.5 ps   283.2 to 330.5 ps
            write_data[65]
=========== ====================================== =================== =================== ===================

The figures are those stated in run 17's constraint files. The register is chosen again at each corner, so the TT
and FF files may name another one. A constraint file fits only the model of its own corner, and at chip level its port
budgets give way to the real paths.

Chip-level trial
~~~~~~~~~~~~~~~~

``make views-check`` reads the views as a chip would and compares them with the block itself.

* The abstract's pins must agree with pins.csv and with the frozen outline (flow/outline.json) in layer, edge,
  centre and size, its obstructions on M1 to M7 must cover the L and leave the notch open, and the GDS must have one
  top cell of the DEF's name, the DEF's die outline and the routing layers that the DEF uses.
* Each model is timed alone with its constraints at SS and FF, and so is the flat block (the routed netlist, the
  views' parasitics and constraints/scc_func.sdc or constraints/scc_shift.sdc). Both run in the
  timer of the layout tool, which writes the models, so that their difference is what the abstraction loses. Each
  input is compared on its setup and hold slack and on the latest and earliest arrival that it accepts from the clock
  edge at its source, and each output on its latest and earliest clock-to-output.
* The clock tree paths of each model are set against the flat timing's earliest and latest clock pin, the reference
  arrivals stated in the constraints against the flat timing's, and the flat register insertion against the clock
  check (``make clock-check``).
* No model slack may be negative against the budgets of its constraints, and every scan model must carry setup and
  hold checks on scan_en.
* A small top places the block in a die 30 um larger on every side, keeps the notch free with a placement blockage,
  and connects every port but the clocks to a register outside it. The outside registers are clocked at the
  reference arrival of the constraints, and the top is timed in OpenSTA with the LEF and the models at SS, TT and FF,
  as a chip would time it. Every pin with an arc must be timed, and every path through a block pin must meet.
* The flat block is also timed in OpenSTA, and its difference from the layout tool's flat timing is printed as a
  correlation table. It is a figure for the chip and has no verdict.

A difference over 5 ps (``VIEWS_TOLERANCE``) in either direction prints a line starting FAIL, and so do a failing
path, a missed budget and a missing table. ``make views-check-bad`` plants a fault in a copy of the small views for
each file tests/cases/views_*.fault, among them a scan model whose hold checks on scan_en are 40 ps longer, and runs
the comparisons on a reduced outline, the DEF of another design, a die too small for the block and no OpenSTA timing.
Each of them must be refused.

``make views-check`` passed on run 17's views. Every comparison was within 5 ps, no model slack was negative, and
both scan models carry scan_en's checks with slack of zero or more (scan_en, below). The clock check that it runs first
missed its targets and passed as a listed miss of signoff/pending (Sign-off and open items). ``make views-check-bad``
refused all 14 of its bad inputs on these views at commit 64d28de, and ``make eco-views-check-bad`` the same 14 on
release 1.2's views. The models differ from the layout tool's flat timing as below, the model less the flat
timing. For an input the figures are the latest and the earliest arrival that it accepts from the clock edge at its
source, and its slack; for an output its latest and earliest clock-to-output. A negative latest input arrival and a
positive latest clock-to-output are on the safe side for the chip, and so are a positive earliest input arrival and a
negative earliest clock-to-output.

================================ ================ ================ ================ ================
Pins, figure (run 17)            func SS          func FF          shift SS         shift FF
================================ ================ ================ ================ ================
inputs, latest arrival           -0.1 to +0.1 ps  -0.1 to +0.1 ps  -0.1 to +0.1 ps  -0.1 to +0.1 ps
inputs, earliest arrival         -0.1 to +0.1 ps  +0.0 to +0.1 ps  -0.0 to +0.1 ps  +0.0 to +0.2 ps
inputs, largest slack difference 0.1 ps           0.2 ps           0.1 ps           0.2 ps
outputs, latest clock-to-output  +0.2 to +0.8 ps  +0.2 to +0.6 ps  +0.2 to +1.3 ps  +0.3 to +0.9 ps
outputs, earliest                -0.5 to +0.0 ps  -0.4 to -0.1 ps  -0.8 to +0.1 ps  -0.3 to -0.1 ps
clock tree paths                 +0.4 to +1.1 ps  +0.3 to +0.5 ps  +0.6 to +1.3 ps  +0.7 to +0.8 ps
================================ ================ ================ ================ ================

Every input pin drives one cell of the block near the pin, so the model's pin capacitance is that cell's and the
model carries the wire behind it. Run 16, whose setup repair had left in_pos[0] to drive 93 um of wire from its pin,
failed this check: its model read that input's hold 5.1 ps later than the flat timing (runs/13_route_hold_padding.rst).
The ECO stage now puts a buffer at every input pin whose net runs more than 15 um from it (19 pins in run 17).

The reference arrivals stated in the constraints agree with the flat timing within 0.1 ps, and so does the flat register
insertion with the clock check. Output slack is not compared, because the layout tool reads an output delay's reference
register differently from the constraints (see below), and the clock-to-output carries the model's part of it.

On run 17's views the trial top timed every pin with an arc (342 in func, 341 in shift), placed nothing in the notch
and met every path. Its smallest margins were these.

=========== ========================== ==========================
Trial       Worst setup slack          Worst hold slack
=========== ========================== ==========================
func SS     236.5 ps at out_tready     37.4 ps at out_tdata[54]
func TT     377.0 ps at out_tready     17.5 ps at out_tdata[54]
func FF     447.6 ps at out_tready     2.8 ps at out_tdata[54]
shift SS    8204.3 ps at scan_en       42.5 ps at out_tdata[54]
shift TT    8688.5 ps at scan_en       22.3 ps at out_tdata[54]
shift FF    8959.2 ps at scan_en       6.8 ps at out_tdata[54]
=========== ========================== ==========================

The outside registers of the trial are clocked at the reference arrival of the constraints, so the hold margin of the
output stream at FF (2.8 ps) holds only while the chip clocks the register that takes out_tdata no later than that.

Correlation with OpenSTA
~~~~~~~~~~~~~~~~~~~~~~~~

The layout tool and OpenSTA time the same flat block differently, and a chip timed in either should expect the
same. The tables give the layout tool's flat timing less OpenSTA's on the layout of run 17, as the largest
difference in each port class. A negative slack difference means that the layout tool is the more pessimistic.

=============== ================ ================ ================ ================
Slack, ps       func SS          func FF          shift SS         shift FF
(setup / hold)
=============== ================ ================ ================ ================
in_valid        -1.2 / -1.1      -1.4 / -1.4      -3.0 / -2.9      -1.7 / -1.7
in_data         -1.2 / -1.3      -1.4 / -1.5      -3.1 / -3.1      -1.7 / -1.8
in_pos          -1.3 / -1.2      -1.4 / -1.5      -3.1 / -3.0      -1.7 / -1.8
in_credit       -45.2 / -45.4    -25.2 / -25.1    -36.3 / -36.4    -24.8 / -24.7
out_tready      -1.5 / -1.1      -1.5 / -1.8      -3.3 / -2.9      -1.8 / -2.1
out_tvalid      -38.3 / -38.4    -10.6 / -10.4    -45.6 / -45.8    -10.1 / -10.0
out_tdata       -38.4 / -38.5    -10.6 / -10.4    -45.8 / -45.8    -10.2 / -10.0
out_tlast       -38.4 / -38.4    -10.6 / -10.4    -45.8 / -45.8    -10.2 / -10.0
ring_in_valid   -2.8 / -2.9      -1.7 / -1.7      -3.0 / -4.0      -1.8 / -2.4
ring_in_data    -2.9 / -2.9      -1.9 / -1.8      -3.1 / -4.0      -2.0 / -2.4
ring_out_valid  -19.0 / -19.1    -11.8 / -11.7    -79.0 / -78.2    -45.1 / -44.4
ring_out_data   -19.1 / -19.1    -12.0 / -11.8    -79.2 / -78.2    -45.2 / -44.5
scan_in         -1.1 / -1.5      -1.4 / -1.5      -2.9 / -3.3      -1.7 / -1.8
scan_en         held             held             -6.1 / -3.3      -4.2 / -1.7
scan_out        -45.7 / -45.2    -25.2 / -25.1    -46.1 / -45.7    -24.8 / -24.7
=============== ================ ================ ================ ================

For the figures below, an input's is the latest and the earliest arrival that it accepts from the clock edge at its
source, and an output's is its latest and earliest clock-to-output.

=============== ================ ================ ================ ================
Figures, ps     func SS          func FF          shift SS         shift FF
(latest /
earliest)
=============== ================ ================ ================ ================
in_valid        +0.3 / +3.2      +0.1 / +1.8      +0.3 / +3.0      +0.1 / +1.7
in_data         +0.5 / +3.3      +0.2 / +1.9      +0.4 / +3.1      +0.2 / +1.8
in_pos          +0.4 / +3.2      +0.2 / +1.9      +0.4 / +3.1      +0.2 / +1.8
in_credit       +3.2 / +0.3      +1.9 / +0.1      +3.0 / +0.2      +1.8 / +0.1
out_tready      +0.1 / +3.2      +0.0 / +2.2      +0.0 / +3.0      +0.0 / +2.1
out_tvalid      +3.1 / +0.3      +1.9 / +0.2      +2.9 / +0.3      +1.8 / +0.2
out_tdata       +3.2 / +0.4      +1.9 / +0.2      +3.1 / +0.3      +1.9 / +0.2
out_tlast       +3.2 / +0.4      +1.9 / +0.2      +3.1 / +0.3      +1.8 / +0.2
ring_in_valid   +0.4 / +3.3      +0.1 / +1.8      +0.3 / +4.1      +0.0 / +2.4
ring_in_data    +0.5 / +3.3      +0.1 / +1.9      +0.4 / +4.1      -0.2 / +2.4
ring_out_valid  +3.2 / +0.3      +1.9 / +0.2      +4.0 / +0.2      +2.4 / +0.1
ring_out_data   +3.3 / +0.6      +2.0 / +0.2      +4.1 / +0.5      +2.5 / +0.2
scan_in         +0.6 / +3.6      +0.2 / +1.9      +0.5 / +3.4      +0.2 / +1.8
scan_en         held             held             -2.8 / +3.4      -2.4 / +1.7
scan_out        +3.6 / +0.6      +1.9 / +0.2      +3.4 / +0.5      +1.8 / +0.2
=============== ================ ================ ================ ================

The largest differences are in output slack, up to 79.2 ps at ring_out_data[3] in shift at SS and 45.7 ps at
scan_out[7] in func at SS. The layout tool reads the reference register of an output delay as the capturing clock,
with its early arrival for setup and its late arrival for hold, and removes the pessimism of the clock path that this
register shares with the launching one. OpenSTA adds the register's late arrival for setup and its early arrival for
hold, and the hand-off constraints follow that reading, which is also sign-off's. An output's slack therefore differs
by about the spread between the early and late arrival of the reference register (84 ps for scan_clk and 88 ps for
clk at SS) less the credit on the shared clock path, which is small for the ring outputs in shift. At chip level the
outside register's own clock takes the place of the reference register, so the difference does not carry over to a
chip timed with the models.

Apart from that, the layout tool reads delays slightly later than OpenSTA. Clock-to-output is up to 4.1 ps later at
SS (ring_out_data[3] in shift) and 2.5 ps at FF (ring_out_data[1] in shift), and the register insertion 1.6 to 2.0 ps
later at SS and 0.9 to 1.0 ps at FF. The inputs keep 1.1 to 4.0 ps less slack in the layout tool. scan_en keeps 6.1 ps
less setup slack at SS. The earliest arrival of scan_in[13] differs most among the inputs, 3.6 ps at SS.

scan_en
~~~~~~~

The shift constraints leave scan_en free, so its setup and hold at every scan flop and clock gate are timed in
sign-off, and the layout repairs its hold at FF against the zero minimum budget with the other paths of the mode. The
chip may therefore change scan_en at the reference arrival of scan_clk, as it may change scan_in. ``make views-check``
holds scan_en's setup and hold slack in every scan model to zero or more, and fails on a scan model without those
checks.

On run 17 the scan models give scan_en the slack below against its budgets (4 ns maximum, zero minimum), and the
layout tool's flat timing agrees within 0.1 ps. Sign-off's slack check on run 17 (record17) times the same net at every
SE pin and clock gate and passed in shift and capture. The TT models are checked only in the trial top.

====== =========== ==========
Corner Setup slack Hold slack
====== =========== ==========
SS     4265.2 ps   67.7 ps
FF     4987.4 ps   24.9 ps
====== =========== ==========

Run 12 was closed while every mode held scan_en constant, and it misses this hold budget by up to 16.4 ps at FF.

Changes in release 1.2
----------------------

Release 1.2 adds the class counters of the register ring, and the ring node's handling of a run under way at a ring
reset, as a functional ECO on release 1.1's routed database (specification, Release 1.2 ECO). For the chip:

================== ================================================================================================
Item               Release 1.2
================== ================================================================================================
registers          TEXT_0 to TEXT_2 (0x20 to 0x22), GRAPHICS_0 to GRAPHICS_2 (0x23 to 0x25), VIDEO_0 to VIDEO_2
                   (0x26 to 0x28), read-only, in the counter snapshot; VERSION reads 0x02 (doc/interface.rst)
ring               a run already under way at the fifth ring_clk edge after a ring reset is forwarded unchanged
                   and not interpreted; release 1.1 takes its first byte taken as byte 0 of a packet
pins and outline   unchanged: scc.lef and pins.csv of views_eco/ equal those of views/ but for the LEF's first
                   line, which names its database
ports              no change in the record, the latencies, the credits, the throughput or the port budgets
views              views_eco/, built from the ECO's database; the models carry its cells and wires, and release
                   1.1's stay in views/
clock              the new registers hang on new leaf buffers beside existing leaves of the ungated branches of
                   scc_output and scc_regs, and the ring node's two new registers beside a ring_clk leaf; the upper
                   bits of the class counters capture about 30 ps later, so the latest clk register arrives at
                   576.4 ps at SS (release 1.1: 526.3 ps); the mean arrival is 503.8 ps at SS (release 1.1: 503.4
                   ps) and the port registers stay within 31.3 ps of it
scan               the 220 new registers join four of the 16 chains, which grow to 1,753 and 1,754 registers
================== ================================================================================================

A chip that reads release 1.1 at 0x20 to 0x28 gets 0x00 with status 0x02, and VERSION tells the releases apart.

Changes from release 1.0
------------------------

Release 1.1 changes only the layout. The RTL, the outline, the pins, the memories' places and the power grid are
those of release 1.0, and scc.lef and pins.csv in views/ are the same as at commit 4d62402, which holds release 1.0's
views. The chip's floorplan, pin plan and bump plan therefore stay as they are.

The clock trees are new, and every clock reaches its registers later on average. The table gives the mean arrival at
the registers from the clock check on the databases of run 12 and run 17. The clock check of run 12 had no TT corner,
so run 12's TT row of each clock is the midway arrival of the register that its TT constraints name as nearest the
mean, a figure that lies within 0.1 ps of the mean at SS and FF.

========= ====== ================ ================ ========
Clock     Corner Run 12 (1.0)     Run 17 (1.1)     Change
========= ====== ================ ================ ========
clk       SS     481.5 ps         503.4 ps         +21.9 ps
clk       TT     358.8 ps         378.8 ps         +20.0 ps
clk       FF     290.1 ps         309.3 ps         +19.2 ps
ring_clk  SS     291.2 ps         305.9 ps         +14.7 ps
ring_clk  TT     218.3 ps         231.9 ps         +13.6 ps
ring_clk  FF     177.1 ps         190.1 ps         +13.0 ps
scan_clk  SS     472.7 ps         501.0 ps         +28.3 ps
scan_clk  TT     352.4 ps         376.5 ps         +24.1 ps
scan_clk  FF     284.9 ps         306.9 ps         +22.0 ps
========= ====== ================ ================ ========

The skew of clk at SS grew from 40.7 to 55.6 ps, and the port register furthest from its mean moved from 11.6 to
30.9 ps away. The memories, which release 1.0 clocked at 482.7 to 514.2 ps at SS, are now clocked ahead of the
registers, at 369.2 to 484.2 ps. The chip balances the registers at the other end of each port to the new mean.

Release 1.0 asked the chip to change scan_en at least 20 ps after the reference arrival of scan_clk. In release 1.1 the
chip may change scan_en at that edge (scan_en, above).

The constraint files name other reference registers, at the arrivals given under Constraints, and every input and
output delay in them moves with those arrivals. In scc_SS.sdc, for example, the clk input delays grow by 19.9 ps on
the minimum and 23.8 ps on the maximum, and the output delays fall by the same amounts. The shift files describe
scan_en in new comments as free and timed at every SE pin and clock gate. Their clocks, uncertainty, case analysis,
drivers, loads, derates and exceptions are unchanged.

The timing models have the same pins with the same kinds of arcs and checks, and their delays, checks and clock tree
paths follow the new trees. Some input pin capacitances changed. At SS, clk fell from 5.6 to 2.5 fF with its multiplexer
now at the pin, and scan_clk from 4.8 to 3.1 fF. Every data input now drives one cell near its pin, so in_valid fell
from 7.5 to 0.8 fF, scan_en from 5.0 to 0.8 fF and the ring inputs from between 2.0 and 6.1 fF to 0.8 fF; no data
input is above 2.2 fF. The lowest input transition limit at SS is now 318.8 ps at scan_clk, where it was 311.9 ps at
in_valid. The area that the models state fell from 65,243.3 to 65,182.6 um2, and the outputs' capacitance limit is
still 23.04 fF.

Sign-off and open items
-----------------------

The whole sign-off run record17, ``signoff run signoff/scc.toml --record`` at commit ad6bcb6, ended SIGNOFF PASS with
29 checks passed (runs/14_signoff_of_run_17.rst). Its worst slack is +11.9 ps for setup at SS and +6.8 ps for hold at
FF, the port registers of clk lie within 30.5 ps of the mean arrival (limit 35.5 ps), and the drop is 1.69% on VDD and
1.71% on VSS. doc/release.rst gives the state of the release run of release 1.1.

These items of run 17 stay open:

* The clock targets of release 1.1 are missed. The latest clk register arrives 526.3 ps after the pin at SS against a
  target of 430 ps, and the skew is 55.6 ps against 40 ps. The planned arms of repeaters were tried three times and
  are not in the block (runs/10_clock_distribution.rst). For the chip this shows as the later mean arrival and the
  port register offsets above.
* The memories have typical-only views, derated by 10% in timing, and their power is the views' plus the estimates of
  the limits, so the memory paths' slack, the power and the drop are estimates.
* The SPEF and the models rest on the platform's one RC corner.

The chip must also share two assumptions. The drop holds only with a bump of the right supply at every feed point
above, and the drop table's second row shows it at twice the pitch. The layout tool and OpenSTA differ by up to 79 ps on
the block's output slack (Correlation, above), and the models agree with the layout tool's flat timing, in which the
block was closed.

Every figure in these notes comes from run 17 (flow of commit 5afae3e, views of commit ad6bcb6) unless a line names
another run.
