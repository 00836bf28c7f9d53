Wire length by net class
========================

Run 17 (flow of 5afae3e, release 1.1) routes 1,083,011 um of signal wire on M2 to M7, and run 12 (commit 0b891d7,
release 1.0) routes 987,677 um, so release 1.1 has 9.7% more wire. Both lay out the same synthesized netlist (92,534
cells, 14,080 um2 without the scan flops' growth) in the same outline, which puts the difference in the layout flow.
scripts/wire_classes.tcl divides a routed database into four classes of nets and sums the routed length of each.

Classes
-------

========== =========================================================================================================
Class      Nets
========== =========================================================================================================
bus        the nets of the 26 segments in doc/bus_plan, found as the bus figures find them: the pins that lie both in
           the fanout of the launching station and in the fanin of the capturing one, within 40 pin levels, under the
           func constraints. A net of two segments counts once.
clock      the nets that the clock tree stage marks as clock nets
scan       the nets whose loads, through buffers and inverters, are only scan inputs and scan outputs (scan links) or
           only SE pins (the scan_en tree)
other      every other signal net
========== =========================================================================================================

A net is taken as a clock net first, then as a bus net, then as a scan net. Stitching connects each SI to the QN net
of the flop before it, so most scan links share a net with the function and fall in the other class. The script
counts those nets apart as "with scan loads". The bus class counts whole nets, with the branches to side loads and
scan inputs that the bus plan figures cut away, so it is larger than the segment wire of
runs/14_signoff_of_run_17.rst (165,872 um for run 12 and 200,078 um for run 17).

Measurement
-----------

The script runs in the layout tool on the ECO stage's database, in the way the Makefile runs ``scripts/*.tcl``, on one
thread and with the bus plan of the current checkout for every run:

.. code-block:: text

   WIRE_DATABASE=build/scc/eco/scc.odb WIRE_WORK=build/scc/wires WIRE_OUTPUT=build/scc/wires/nets.tsv \
     WIRE_ROUTER_LOGS="build/scc/route/route.log build/scc/eco/eco.log" $(LAYOUT) scripts/wire_classes.tcl

The length of a net is the sum of its routed paths from point to point, without vias and patches, which is the measure
of the router's own total. The classes must add up to the last total in the router logs, and to each layer's figure,
within 1 um. The script fails on any net that it cannot place in a class: a register, gate or memory clock pin on a
signal net, a clock net with other loads or with no clock net into its driver, a routed net with no load, an
unrouted net of two or more pins, a net of another type, or a wire opcode that it does not read. It also gives the
scan link distance, the Manhattan distance from the cell or pin that launches each link (through repeaters) to the
flop or scan output that the link reaches. Each database took about 15 s.

tests/cases/wire_classes_data_clock.tcl clocks one register of the region find step from rst_n, and the script
refused it with exit 1:

.. code-block:: text

   wire classes: 1 nets not classified
   FAIL net rst_n reaches a clock pin but is not a clock net

Run 17 is the release database in build/scc. Run 12 was rebuilt with ``make eco`` in a clean clone of 4d62402, the
commit that builds release 1.0, in 433 s. It gave the figures of its row to the last digit (clk +10.36 ps at SS, 4,194
hold buffers, 107,244 cells) and 987,677 um of wire, which sign-off records as 987,678 um. Runs 13 to 15 were rebuilt
in the same way (below).

Run 12 and run 17
-----------------

Lines from the script's report on run 17:

.. code-block:: text

   class        nets      wire_um   share         M2        M3        M4        M5        M6        M7
   bus         12528     213610.1  19.72%      14455     42039     32880     55121     36751     32365
   clock        2272      51971.5   4.80%      11175     14267      6824      5452      7415      6839
   scan         2540      65682.7   6.06%      10446     17109     12268      5473     17688      2697
   other       91865     751747.2  69.41%     106217    191236    150593    132354    113990     57358
   scan links: 27203, 139672.8 um from launch to scan input, longest 536.5 um
   total                1083011.5, router 1083011 um in build/scc/eco/eco.log

Wire in um, rounded to 1 um:

====================================== ================ ================ ===========
Class                                  Run 12 (0b891d7) Run 17 (5afae3e) Difference
====================================== ================ ================ ===========
bus                                    178,964          213,610          +34,646
clock                                  54,737           51,972           -2,766
scan                                   43,041           65,683           +22,642
other                                  710,935          751,747          +40,812
total                                  987,678          1,083,012        +95,334
====================================== ================ ================ ===========

The classes add up to 987,677.7 and 1,083,011.5 um, which the router reports as 987,677 and 1,083,011 um.

The parts of each class, with their nets:

====================================== ================ ================ ===========
Part                                   Run 12           Run 17           Difference
====================================== ================ ================ ===========
clock, register and memory gate nets   276 (63)         3,909 (267)      +3,633
clock, tree buffer nets                54,381 (1,603)   48,036 (2,000)   -6,345
clock, ports and multiplexers          80 (5)           27 (5)           -53
scan links                             9,371 (1,647)    29,429 (586)     +20,058
scan_en tree                           33,670 (1,934)   36,254 (1,954)   +2,584
other, with scan loads                 141,948 (23,776) 180,949 (23,809) +39,001
other, without scan loads              568,987 (68,762) 570,798 (68,056) +1,811
scan link distance                     89,445           139,673          +50,228
====================================== ================ ================ ===========

Three parts make the growth: the bus segments (+34,646 um), the scan links with the functional nets that carry them
(+59,059 um), and the scan_en tree (+2,584 um). The clock class fell, and the other nets without scan loads stay
within 0.3% of run 12.

Where the wire grew
-------------------

Runs 13, 14 and 15 were rebuilt from their commits to place each step. Run 13 was built from 55f9533 with the ECO stage
of 6fdf8b8 (731 s), run 14 from d01c885 (855 s) and run 15 from b79dd3b (621 s). Runs 14 and 15 started from run 13's
placement, and their rebuilds ran from synthesis, whose stages before the clock tree run the same scripts. Each gave
the hold buffers and ECO edits of its record (2,425, 2,058 and 1,065 at the clock tree stage), and run 15 its wire of
1,084,321 um. Run 16 was not rebuilt.

=== ======= ========= ======= ====== ====== ======= ======== ======== ========
Run Commit  Total     Bus     Clock  Scan   scan_en Other,   Other,   Scan link
                                     links  tree    with     without  distance
                                                    scan     scan
                                                    loads    loads
=== ======= ========= ======= ====== ====== ======= ======== ======== ========
12  0b891d7 987,678   178,964 54,737 9,371  33,670  141,948  568,987  89,445
13  55f9533 1,036,192 213,291 51,899 12,072 35,484  149,295  574,150  84,844
14  d01c885 1,080,955 215,802 51,991 23,610 35,646  179,146  574,761  130,864
15  b79dd3b 1,084,321 213,687 51,979 30,201 36,269  181,073  571,112  139,673
17  5afae3e 1,083,012 213,610 51,972 29,429 36,254  180,949  570,798  139,673
=== ======= ========= ======= ====== ====== ======= ======== ======== ========

The bus class grew at run 13, the first run with the stations held in the specification's regions
(runs/11_release_1_1_layout.rst), and has stayed within 2,600 um of run 13's figure since. The record segment (record
-> collect) took 32,976 um against 7,040 um in run 12, since the records now stand in their engine tiles and no
longer beside the collector. The label map's return (14,372 to 20,161 um), the trunk to the engine columns (9,590 to
14,718 um) and the two slot state segments (1,044 to 3,441 um) grew with their stations as well, while the column
and write data segments of the input broadcast lost 4,435 um.

The scan links grew at run 14. Its clock tree stage orders the leaves of each scan chain from the latest clock to the
earliest, where runs 12 and 13 kept the leaves in the order that the chain met them. The chains are stitched by
location after global placement, so neighbours on one leaf stay together, and run 13's links still spanned 84,844 um.
Ordered by arrival, a chain jumps between leaves across the area that it covers, and the link distance rose by 46,020
um to 130,864 um. The scan link nets and the nets with scan loads took 41,389 um more wire in run 14 than in run 13.
Run 15 changed the clock tree stage again (its memory unit copies are register gate cells), and with it the arrivals
that set the order, and the link distance rose by another 8,809 um. The order took 600
hold buffers off scan shift in run 14 (runs/11_release_1_1_layout.rst), at this price in wire. From run 15 to run
17 the link distance stayed the same, and the link nets fell from 2,160 to 586 with the scan shift hold buffers that
run 16 no longer inserts, for 772 um less wire.

The clock class fell by 2,766 um. Run 17 copies the register gates by region and gives the memories copies of their
unit gates (runs/10_clock_distribution.rst), so 267 clock gates drive 3,909 um of gate output nets, where run 12's 63
drove 276 um. Each register gate copy stands at the centre of its registers, and the buffered trees need 6,345 um less
wire on 397 more nets. The class has moved by less than 100 um since run 13. The memories clocked early take their
clock from higher in the tree, inside the tree buffer nets, and their share was not separated.

The scan_en tree grew by 2,584 um, most of it (1,814 um) at run 13, and the other nets without scan loads by 1,811
um. Neither was traced further.

Not checked
-----------

The wire of a net that carries both a scan link and functional loads was not divided between the two. Its growth is
put on the links by the link distance and by the run in which it appeared, not by a measure of each branch. Run 16
was not measured (its sign-off figure is 1,082,911 um). Vias, the memories' clock taps and the side branches of the
bus nets were not counted apart. The rebuilt databases were read with the flow's own reports and this script, and
sign-off was not run on them.

Figures for the runs table
--------------------------

The rebuilds also gave the runs table's setup slack and cells, from each ECO stage's slack report (clk at SS) and its
DEF (instances without fill, taps and the memories). Every build's floorplan log gave the same standard-cell area,
16,062 um2 with 1,982 um2 of scan flops' growth.

=== ======= ============ ========= ====================================================
Run Commit  clk at SS    Cells     Source
=== ======= ============ ========= ====================================================
12  0b891d7 +10.36 ps    107,244   rebuilt from 4d62402
13  55f9533 +1.43 ps     110,676   rebuilt, with the ECO stage of 6fdf8b8
14  d01c885 +1.18 ps     110,559   rebuilt
15  b79dd3b +3.24 ps     106,755   rebuilt, cells equal to record15's placed cells
16  3cf0911 +3.80 ps     104,594   runs/14_signoff_of_run_17.rst, record16's placed cells
17  5afae3e +3.80 ps     104,613   build/scc, equal to record17's placed cells
=== ======= ============ ========= ====================================================
