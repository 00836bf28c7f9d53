First layout of release 1.1
===========================

Run 13 is the first full layout of the release 1.1 flow: the stations of the bus plan fixed in the specification's
regions, scan_en free in the shift mode, the clock tree of runs/10_clock_distribution.rst (multiplexers at their pins,
register gates copied by region, memories clocked ahead by group) and the ECO stage that mends hold. It ran from
synthesis to GDS on commit 55f9533, with the ECO stage of 6fdf8b8, in a build folder of its own. The RTL, the outline,
the pins, the memories' places and the grid are those of run 12.

Stage by stage
--------------

============== ============================================== ================================================
Stage          Run 12                                         Run 13
============== ============================================== ================================================
global place   one placement                                  4,256 station registers fixed in their regions,
                                                              855 of them more than 1 um from the first
                                                              placement, up to 287.9 um
clock tree     setup -39.95 ps, 4,194 hold buffers            setup +0.73 ps, hold -2.78 ps (repair stopped
                                                              short of its margin), 2,425 hold buffers
first route    func setup -27.26, hold +8.57; shift and       func setup -41.29, hold -3.31; shift and
               capture hold +4.50 ps                          capture hold -6.76 ps
global route   350 hold buffers                               5,044 hold buffers, setup -38.77 ps after repair
route          setup and hold from extraction                 setup -5.49 ps, hold -4.00 ps (func, FF)
ECO            RVT to LVT swaps                               3 swaps; 5 hold misses mended with a buffer each
                                                              and an incremental route; setup met in every
                                                              mode, hold +0.20 ps (func), +3.62 ps (shift and
                                                              capture); no router DRC, no unrouted net
============== ============================================== ================================================

The five hold misses after routing were all scan inputs to the first flops of their chains in engine 3, timed in
func against the link budget: scan_in[5], [11], [12] and [14] and one more, from -4.0 to -0.2 ps. A delay cell
(HB1xp67) on each mended hold but broke the setup of two of them by up to 0.97 ps after extraction, so the stage puts a
BUFx2 there.

Own checks on run 13
--------------------

========================= ========================================================================================
Check                     Result
========================= ========================================================================================
check-route               passed: every net routed, no DRC marker, no negative slack
check-outline             passed: die, rows and 350 pins as frozen
placement check           passed
station-regions           passed: no station register outside its region at any stage
bus-plan-check            failed on two segments: credit -> link_credit 5 repeaters against 4, output port_data ->
                          stream_data 267 against 260 (199 of them hold buffers)
clock-check               failed: latest register 544.5 ps after the pin at SS (target 430), skew 73.8 ps (target
                          40), u_input.port_data[111] 38.0 ps before the mean (limit 35.5), 7,469 hold buffers
                          (target 2,272)
========================= ========================================================================================

Clock
-----

======================================= ================= =================
Figure at SS, func                      Run 12 (full4)    Run 13
======================================= ================= =================
insertion of the registers              469.4 to 510.1 ps 470.7 to 544.5 ps
skew                                    40.7 ps           73.8 ps
pin to multiplexer                      62 ps             46.3 ps
memory clock pins                       5 to 12 ps after  357.4 to 492.0 ps
                                        the registers     (mean 446.9)
port register furthest from the mean    11.6 ps           38.0 ps
======================================= ================= =================

The multiplexer at the pin saved 16 ps on the pin net, but the tree below it spreads over 74 ps. The first level of
gates holds 216 (the register gates' copies and the memories' copies of their unit gates) where run 12's held 12, and
the tree builder balances gated branches coarsely. The same tree on run
12's placement had read 64.4 ps of skew in the placement estimate, so the held stations are not its cause.

Hold buffers
------------

====================================== ======== ======== ========
Class                                  Run 12   Run 13   of which
                                       total    total    global
                                                         route
====================================== ======== ======== ========
SRAM block buffer                      1,709    752      4
SRAM histogram bank                    198      102      9
SRAM region table                      43       4        4
SRAM label map                         363      0        0
SRAM previous row                      7        0        0
SRAM resolved class                    108      0        0
scan shift                             1,472    4,139    3,668
input ports                            423      437      11
between gated groups                   114      1,231    698
between the clk and ring_clk trees     63       345      202
output ports                           0        129      129
within one gated group                 42       288      284
between ungated registers              2        35       35
removed by a later stage               0        7        0
total                                  4,544    7,469    5,044
====================================== ======== ======== ========

The early memory clocks removed most memory-input buffers: none on the label map, the previous row and the resolved
class, 858 in all against 2,428. The block buffers of engines 2 and 3 did not reach their planned 50 ps at the clock
tree stage (-13.6 and 13.0 ps ahead): their level search had reached the top of the path. The rest grew. The clock tree stage
stopped its hold repair short of its 5 ps margin (RSZ-0064), and the first route left hold at -3.31 ps (func) and
-6.76 ps (shift and capture), where run 12 was positive. The global route stage then padded 5,044 endpoints, 3,668 of
them scan inputs. A run with the stations held and run 12's clock tree (in a build of its own, before this record)
showed the same: 3,022 at the clock tree stage and 5,949 at global route. So the held stations, not the new tree, set
off the global route stage's padding. Its cause is not found; the next step is the scan chains, which are stitched
by location after the first global placement, while the stations then move up to 288 um.

Not run: a whole sign-off run, the views, the views check, ``make signoff`` from a clean checkout. The sign-off
command's timing checks ran on run 13 (``--only timing``), and their result is in the README.
