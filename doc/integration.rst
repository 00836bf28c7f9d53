Modra-SCC integration
=====================

Modra-SCC (``scc``) is the screen-content region classifier of the screen-sharing encoder chip. It is one flat ASAP7
block with 35 SRAM macros, closed at 1.41 GHz (709 ps) at the slow corner. Blocks arrive on the input link at its top
edge, records leave for mode decision at its right edge, and thresholds and counters are reached over the chip's
register ring. The ports and their protocols are defined in doc/interface.rst.

The figures here are those of run 10 (commit a27e71d), on the outline fixed at RTL freeze.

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

The die covers 109,004 um2 and the core 105,918 um2.

The kit's technology LEF defines no OVERLAP layer, so the abstract gives only the bounding box as its size. Its
obstructions follow the L and leave the notch free on every layer. A placer that checks overlap by the bounding box will
still report the PCIe controller in the notch, and that overlap must be allowed at chip level.

Pins
----

Every signal pin sits on one of three outer edges. The west edge and both notch edges carry none. A pin is 0.024 um wide
along its edge and 0.084 um deep, on M5 on the south and north edges and on M4 on the east edge.

============ ===== ===== ============================================================ ========================
Edge         Layer Pins  Order along the edge                                         Span (um)
============ ===== ===== ============================================================ ========================
south (y 0)  M5    5     clk, rst_n, scan_clk, scan_mode, scan_en, left to right       x 7.452 to 17.676
south (y 0)  M5    32    scan_in[i] and scan_out[i] in pairs, i = 0 to 15               x 20.268 to 99.660
south (y 0)  M5    20    ring_clk, ring_rst_n, ring_in_valid, ring_in_data[7:0],        x 102.204 to 150.876
                         ring_out_valid, ring_out_data[7:0], low bits first
east         M4    67    out_tready, out_tvalid, out_tlast, out_tdata[63:0], upward,    y 7.644 to 206.460
(x 424.008)              low bits first
north        M5    226   in_valid, in_pos[31:0], in_data[191:0], in_credit, left to     x 6.588 to 207.564
(y 284.040)              right, low bits first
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
scan_mode is 1, so in shift and capture every register runs on scan_clk.

============ ========= ========================== ======================= =======================
Clock        Period    Registers                  Insertion delay at SS   Insertion delay at FF
============ ========= ========================== ======================= =======================
clk          709 ps    core                       489.9 to 632.2 ps       295.6 to 386.0 ps
ring_clk     5 ns      register ring and bank     244.5 to 312.1 ps       144.8 to 190.1 ps
scan_clk     10 ns     all, in shift and capture  485.3 to 629.3 ps       292.5 to 384.1 ps
============ ========= ========================== ======================= =======================

Insertion delays are the rising-edge latencies from the pin to the register and memory clock pins in the flow's clock
report, with the 5% early and late derates. The latest clk sinks are memory clock pins. Each timing model carries its
own corner's clock tree paths.

Port budgets
------------

The block's constraints assume that every input is driven by a BUFx2_ASAP7_75t_R and every output drives 5 fF. The
outside budgets below are maximum delays, counted from the mean clock arrival at the block's registers. The chip's tree
must therefore clock the registers at the other end of each port at about that mean insertion delay. Every minimum
delay is 0.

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
leg's right edge. In shift and capture every port has 4 ns (40% of the scan_clk period) outside. The resets have no budget
outside, and the wire from each reset pin to its synchronizer is bounded at one period of its clock (709 ps and 5 ns).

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

The 16 chains run from scan_in[i] to scan_out[i]. The ASAP7 scan flops have only a QN output, so every stage inverts, and
the buffers and inverters between the flops add an even number of inversions on every chain. In run 10, chains 5, 10 and
15 hold 1,700 flops and deliver scan_in true at scan_out, and the other 13 hold 1,699 flops and deliver it inverted.
``make scan-sim`` traces the chains of the routed netlist into build/scc/scan/chains.rpt (length, inversion, first and
last flop of each) and shifts patterns through all of them. The layout flow stitches and reorders the chains in every
run, so the report of the delivered run is the one that counts.

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at SS, 0.70 V at TT and 0.77 V at FF. The grid has rails on M1 and
M2 and straps from M5 up. The top straps are 1.6 um wide, horizontal on M8 and vertical on M9, at a 10.8 um pitch for
each net, with VDD and VSS alternating 5.4 um apart. The abstract gives the 39 M9 straps of each net as its supply pins,
and the pad layer above the block stays free for the chip's bumps.

The grid is judged with the block fed through bump pads on M9 (``[power]`` sources in signoff/scc.toml, written by
the power grid stage). Each supply has one 16 um pad for every fourth pair of its M9 straps, 43.2 um apart along the
straps, and a pad spans the two straps of its pair. One column of pads of each supply stands over the inner edge of the
engine columns (x about 81 um), where the histogram banks meet and draw the most current. The pads of VDD straddle the
straps at x 75.36 and 86.16 um, those of VSS the straps at x 80.76 and 91.56 um, and the columns repeat every 43.2 um
from there. The lowest row of VDD pads is centered at y 31.36 um and that of VSS at y 25.96 um. Sign-off gives each pad
as four points on each of its two straps, 4 um apart. The chip must place a bump of the right supply at every pad, or
feed the block more densely, or the block's drop figure does not hold.

Static IR drop is budgeted at 2% of 0.63 V (12.6 mV) on each rail, measured from the M9 feed points, with the macros at
their estimated 70.2 mW (111 mA at 0.63 V) and the logic at the activity of the sustained workload. The drop of the
chip's grid down to those points is budgeted at chip level and adds to the block's own.

Views
-----

``make views`` writes the hand-off views into ``build/scc/views/`` from the final stage's database. flow/views.tcl writes
the abstract, the netlists and the parasitics in one layout session, and each timing model in a session of its own with
only that corner's libraries loaded, because a model written with several corners loaded can take the slow corner's
clock-to-output. The tools that run these steps are listed in tools/README.rst.

============== ============================================================================ ==============
File           Contents                                                                     Run 9 size
============== ============================================================================ ==============
scc.lef        abstract: bounding box, 350 signal pins, VDD and VSS on the M9 straps,        60 kB
               M1 to M8 obstructed over the L, notch and pad layer free
scc.v          routed netlist without fill and tap cells                                    15.4 MB
scc_power.v    the same netlist with VDD and VSS as ports and on every cell                 18.8 MB
scc.spef       parasitics of every net at the platform's one RC corner                      152 MB
scc_SS.lib     timing model at SS (0.63 V, 100 C), library scc_SS, cell scc                 0.94 MB
scc_TT.lib     timing model at TT (0.70 V, 25 C)                                            0.94 MB
scc_FF.lib     timing model at FF (0.77 V, 0 C)                                             0.93 MB
scc.sdc        copy of constraints/scc_func.sdc                                             5 kB
scc.gds        copy of the final GDS, with the memories merged                              216 MB
pins.csv       pin order, one row a pin                                                     17 kB
============== ============================================================================ ==============

The timing models are written from the func constraints without their set_driving_cell line, with propagated clocks
and the SPEF of the views. Their setup and hold checks and the minimum period include the block's derates
(5%, and 10% on the memories). Their clock-to-output arcs and clock tree paths do not, so the chip's own derates apply
to those. The test controls are held by case analysis in func, so scan_clk, scan_mode and scan_en have no arcs, and
shift and capture are timed only inside the block. The models leave out the path exceptions that end on a clock. These
are the crossings between clk and ring_clk, which concern only paths inside the block. The memories have a typical view only, so every
model times their paths from that view and the figures there are estimates.

scc.sdc is the block's func constraints as the flow uses them. It sources the sign-off command's sdc.tcl to place the
port budgets at the mean clock arrival, so it reads only where that command is installed. At chip level its port budgets
give way to the real paths. The shift and capture constraints are constraints/scc_shift.sdc and
constraints/scc_capture.sdc.

What is not signed off
----------------------

The block is not signed off, and its views inherit that. The last whole sign-off run, on run 9, failed on the slew of
the scan_en tree, which run 10 repairs (its electrical check passed), on the static IR drop, which is 2.01% on VDD and 2.37%
on VSS against 2% in run 10 with the bump pads described above, and on its record. Every other check passed, setup and hold in
every mode and corner among them. No whole sign-off run has judged run 10.

The views were read back by OpenROAD and OpenSTA in run 4, but no chip top has used them yet. The SPEF and the models
rest on one RC corner.
