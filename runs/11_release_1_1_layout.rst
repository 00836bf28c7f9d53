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

Bus segments
------------

Each segment of the bus plan on run 12 and run 13, from ``make bus-plan`` on each routed database (the wire is summed
over the segment's nets, the layers are in doc/bus_plan_figures.rst of each run's commit):

=========================== =============== ============== ============ ============= ===============
Segment (run 12 / run 13)   Setup SS (ps)   Hold FF (ps)   Slew SS (ps) Repeaters     Wire (um)
=========================== =============== ============== ============ ============= ===============
link_data to port_data      +23.4 / +20.8   +25.0 / +22.2  40 / 39      595 / 609     1,229 / 1,233
port_data to trunk_data     +376.1 / +385.6 +20.6 / +22.3  126 / 110    286 / 192     1,586 / 1,345
trunk_data to column_data   +306.4 / +292.6 +22.1 / +31.9  159 / 176    218 / 241     9,154 / 13,973
column_data to write_data   +93.9 / +35.9   +25.0 / +17.0  183 / 199    1,058 / 999   80,003 / 76,985
write_data to buffer_write  +274.3 / +131.4 +24.7 / +18.1  169 / 199    3,241 / 2,282 21,251 / 21,075
link_valid to port_valid    +96.6 / +112.8  +17.7 / +7.4   63 / 77      2 / 1         144 / 87
port_valid to trunk_valid   +311.4 / +185.5 +65.2 / +110.3 80 / 118     1 / 1         68 / 72
trunk_valid to column_valid +275.8 / +81.8  +26.0 / +39.6  142 / 112    1 / 5         20 / 166
column_valid to pending     +47.5 / +59.7   +46.6 / +47.3  85 / 82      1 / 3         32 / 162
pending to credit           +137.1 / +114.5 +93.6 / +73.5  95 / 95      1 / 1         77 / 91
credit to link_credit       +80.4 / +37.2   +81.4 / +75.8  98 / 103     2 / 5         177 / 59
slot_busy to busy_station   +221.2 / +124.8 +33.7 / +43.0  109 / 158    7 / 30        354 / 867
busy_station to busy_seen   +231.6 / +156.3 +35.5 / +83.8  178 / 186    6 / 28        411 / 2,175
record to collect           +124.7 / +63.7  +37.5 / +36.3  163 / 186    0 / 288       5,879 / 32,099
collect to queue            +103.9 / +84.8  +35.1 / +34.1  148 / 146    59 / 53       3,499 / 3,425
word to request             +124.8 / +131.8 +25.5 / +26.4  88 / 79      2 / 2         167 / 96
request to station          +122.6 / +120.8 +43.1 / +40.4  156 / 135    122 / 113     8,758 / 8,892
station to map_write        +260.8 / +185.5 +18.3 / +41.3  133 / 158    536 / 240     4,086 / 3,989
pass_word to request        +75.7 / +103.7  +39.8 / +23.8  106 / 103    16 / 15       310 / 285
request to station          +145.1 / +143.3 +44.0 / +35.7  119 / 135    42 / 53       2,343 / 2,447
station to map_address      +338.5 / +257.5 +28.3 / +42.9  133 / 159    132 / 66      419 / 443
map_read to return          +129.0 / +126.7 +58.1 / +97.1  158 / 137    0 / 39        14,372 / 20,188
record to pass              +71.1 / +73.1   +31.7 / +27.4  143 / 152    75 / 82       3,239 / 2,888
pass to skid                +160.3 / +186.5 +22.8 / +32.1  134 / 161    47 / 39       3,799 / 4,097
skid to port_data           +67.3 / +38.4   +22.1 / +36.1  142 / 154    14 / 24       809 / 823
port_data to stream_data    +104.3 / +19.9  +36.1 / +37.1  166 / 124    131 / 267     3,686 / 3,733
=========================== =============== ============== ============ ============= ===============

Holding the records in their tiles lengthened the record segment's wire from 5,879 to 32,099 um and cost it 61 ps of
setup, which it still meets. The write data of the block buffers lost 143 ps to the buffers' early clock, the price
planned for it. The output ports' segment took 199 hold buffers, which break the plan's repeater budget (bus plan
check above).

Sign-off's checks on run 15
---------------------------

``signoff run --only equiv,slack,clocks,electrical,parasitics`` on run 15's final database (out folder r15_timing):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 221 s
   PASS  electrical   19 of 19 items passed, 3226 s
   PASS  parasitics   3 of 3 items passed, 3229 s
   PASS  slack        57 of 57 items passed, 3240 s

The worst slacks in its reports are +8.9 ps of setup (func, SS) and +7.4 ps of hold (func, FF), +6.9 ps of hold in
shift and capture at FF, with scan_en timed at every SE pin. The clocks check had not reported when this record was
written. No other check of the sign-off command has run on release 1.1.

Memory paths
------------

``scripts/memory_paths.tcl`` on run 12 and run 15 (worst slack in ps at SS of the paths from registers into each memory
group, from the group into registers, and from the group into memories, with the groups' clock arrival):

============== ================= ================ ==================== =============================
Memory group   Into, run 12 / 15 Out, run 12 / 15 Between, run 12 / 15 Clock at SS, run 12 / 15 (ps)
============== ================= ================ ==================== =============================
histogram bank +64.0 / +28.3     +195.9 / +234.0  -                    535.9-559.5 / 462.5-525.8
block buffer   +125.8 / +77.4    +286.5 / +227.4  -                    526.9-549.2 / 428.1-494.4
label map      +260.8 / +188.7   +145.3 / +203.9  -                    524.1-529.6 / 401.5-432.5
previous row   +141.7 / +132.5   +260.8 / +368.9  -                    547.1 / 471.6
region table   +87.7 / +56.6     +12.2 / +68.2    +76.6 / +118.7       546.9-552.0 / 484.9-493.5
resolved class +87.2 / +48.7     +100.4 / +160.7  -                    551.6 / 472.9
============== ================= ================ ==================== =============================

Every class of memory path keeps positive slack. The paths into the memories lost 9 to 72 ps, inside the slack that the
planned amounts were taken from, and the paths out of them gained, among them the find step from the region table's
read data, whose 12.2 ps was run 12's worst setup slack. At FF the paths into the memories keep +19.0 to +41.7 ps of
hold.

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
stopped its hold repair short of its 5 ps margin, and the first route left hold at -3.31 ps (func) and
-6.76 ps (shift and capture), where run 12 was positive. The global route stage then padded 5,044 endpoints, 3,668 of
them scan inputs. A run with the stations held and run 12's clock tree (in a build of its own, before this record)
showed the same: 3,022 at the clock tree stage and 5,949 at global route. So the held stations, not the new tree, set
off the global route stage's padding. Its cause is not found; the next step is the scan chains, which are stitched
by location after the first global placement, while the stations then move up to 288 um.

Sign-off's timing checks on run 13
----------------------------------

``signoff run --only timing`` on run 13's final database was stopped after four of its checks had reported, since its
faults were already mended in run 14:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 2646 s
           fail slew/func/SS: 9 pins over; worst engine_6__u_engine_u_clock_gate_u_icg_tile_1_2_engine_6__u_engine_
           bank_0__u_bank_u_macro_rclk/CLK 0.3519 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed, 2652 s
           fail SS: 41 of 114651 loaded nets have no or partial parasitics (unrouted or open?): engine_0__u_engine_
           u_clock_gate_u_icg_tile_0_0_2_engine_0__u_engine_u_reader_u_buffer_u_macro_clk, ...
   FAIL  slack        56 of 57 items passed, 2661 s
           fail hold/func/FF: -0.000144 ns (at least 0), scan_in[13] to engine[3].u_engine.u_reader.entries[497]$_DFFE_PP_/SI
   PASS  corners      14 of 14 items passed, 2661 s

The clock tree stage had given each copy of a unit's gate that feeds a memory gate a net of the copy's own name, which
the netlist reader of sign-off's equiv check refused ("a signal with the same name was already created") and which left
the 41 nets without parasitics. The copies also kept the unit's ICGx1, too weak for the wire to the memory gate at the
macro's pin (9 clock pins over the 320 ps slew limit). The hold miss of 0.14 ps is one the flow read as met. The flow's
own equivalence proof of run 13 ended without an answer when its 600 s ran out.

Runs 14 and 15
--------------

Run 14 (d01c885) names those nets apart and orders each scan chain's clock leaves from the latest clock to the earliest,
so that a step between leaves never captures on a later clock than it launches on. It starts from run 13's placement.
Run 15 (b79dd3b) sizes the memories' unit copies as register gates (ICGx4) and lets the ECO stage mend hold within 1 ps
of a miss as well.

========================================= ================= ================= =================
Figure                                    Run 13            Run 14            Run 15
========================================= ================= ================= =================
hold buffers, clock tree stage            2,425             2,058             1,065
hold buffers, global route stage          5,044             5,060             2,178
first route hold, func / shift (ps)       -3.31 / -6.76     -8.96 / -11.92    -15.92 / -20.29
global route setup after repair (ps)      -38.77            -46.81            0
ECO: swaps, hold buffers                  3, 5              17, 1             1, 0
ECO setup, every mode                     met               met               met
ECO hold, func / shift and capture (ps)   +0.20 / +3.62     +0.29 / +3.80     +6.69 / +2.35
clk insertion at SS (ps)                  470.7 to 544.5    469.0 to 545.3    469.1 to 524.6
skew at SS (ps)                           73.8              76.4              55.5
port register furthest from the mean (ps) -38.0             -40.0             -31.2
hold buffers by the clock check           7,469             7,118             3,243
of which scan shift                       4,139             3,540             1,649
bus plan check                            2 segments over   passed            1 segment over
scan shift simulation                     passed            passed            passed
flow's equivalence proof                  no answer, 600 s  no answer, 600 s  no answer, 600 s
sign-off equiv check                      netlist refused   passed, 6 of 6    passed, 6 of 6
========================================= ================= ================= =================

The order of the leaves took 600 buffers off scan shift, and the bus plan check passed on run 14, its repeater
budgets met. Run 15's stronger unit copies halved the hold buffers again: the clock tree stage now repaired every
hold check within its margin, which it had failed to do since the stations were held, and the global route stage
padded 2,178 endpoints where it had padded about 5,000. Its tree is also the most even of the three (55.5 ps), and its
port registers are within their limit. Its credit segment took one hold buffer past the plan's budget of four
repeaters. Sign-off's equiv check proves the final netlists of runs 14 and 15 in 234 and 221 s (``signoff run --only equiv``), while the
flow's own proof of the ECO netlist has no answer after 600 s, against 36 s on run 12. A proof of run 14 with 2,400 s
also ended without one ("no relation between the registers was found"), so its cause is not found, and it is a listed
miss in CI.

The CI rehearsal, ``.ci/run`` in a clean clone of b79dd3b with an empty HOME, built the layout from synthesis and
gave run 15's figures to the last digit (insertion 469.1 to 524.6 ps, skew 55.5 ps, 3,243 hold buffers), although run
15 had started from run 13's placement. It ended with exit 0 in 57 minutes, the clock check, the bus plan check and the
equivalence proof passing as listed misses.

Run 15's hold buffers by class, from the clock check:

====================================== ======== ======== ========
Class                                  Run 12   Run 15   of which
                                       total    total    global
                                                         route
====================================== ======== ======== ========
SRAM block buffer                      1,709    310      4
SRAM histogram bank                    198      24       19
other SRAM groups                      521      0        0
scan shift                             1,472    1,649    1,572
input ports                            423      515      72
between gated groups                   114      394      285
between the clk and ring_clk trees     63       176      51
between ungated registers              2        136      136
within one gated group                 42       24       24
output ports                           0        15       15
total                                  4,544    3,243    2,178
====================================== ======== ======== ========

Where the global route stage's hold buffers come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make route-hold-trace`` (scripts/route_hold_trace.tcl) runs the global route stage's steps again from run 15's
clock tree checkpoint, rebuilt from synthesis in a clean clone of dd9a66e, and counts by scene the ends whose hold
slack is under the stage's 2 ps margin, after each step that comes before its hold repair:

=============================== ======== ======== ======== ======== ======== ========
Ends under the 2 ps margin      func FF  shift FF capture  distinct of them  of them
                                                  FF       ends     missing  at scan
                                                                    hold     inputs
=============================== ======== ======== ======== ======== ======== ========
after the first global route    23       85       85       91       76       9
after the design-rule repair    23       85       85       91       76       9
after the setup repair          3        11       11       11       0        2
=============================== ======== ======== ======== ======== ======== ========

No SS scene has an end under the margin after the setup repair, which already pads the few misses of the first route
(99 hold buffers in its own steps). The hold repair that follows starts from 11 ends under the margin, none missing,
and inserts 2,178 buffers on 788 ends (clock check's list of the stage's buffers), 526 of them scan inputs, the
shortest paths of the block, which mostly take three buffers each: the layout
tool's hold repair keeps slack in hand at ends that already meet its margin unless told not to (tools/README.rst). The
scan shift class of the clock check (1,572 of its 1,649 at this stage) comes from that padding. A run that turns the padding off at the global route stage, and lets the ECO stage mend what detailed
routing leaves, is the next step for the hold-buffer target of release 1.1; it has not been run.

.. image:: ../doc/images/scc_run15_routed.png
   :width: 480

The picture is run 15's routed design, drawn by flow/picture.tcl from its final DEF.

Not run on runs 13 and 14: a whole sign-off run, the views and the views check. Run 15's whole sign-off run record15,
its views and their check followed (runs/12_signoff_of_run_15.rst).
