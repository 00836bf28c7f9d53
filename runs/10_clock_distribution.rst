Clock distribution for the re-spin
==================================

Release 1.1 set out to replace the tree builder's clk tree with a distribution planned from the floorplan: the
multiplexer and a root buffer at the pin, two arms of repeaters on M6 and M7 (north up the channel between the engine
columns, east low across the band), one tap a region, register gates copied by region and placed at the centre of their
registers, and memories clocked ahead of the registers by a planned amount. Before any layout, the hold buffers of run
12 were sorted by the class of path they pad (``make hold-classes``, table in hold_buffers_run12.tsv).

Hold buffers of run 12
----------------------

====================================== =========== ============= ======= ==========
Class                                  Clock tree  Global route  Total   Endpoints
====================================== =========== ============= ======= ==========
SRAM block buffer                      1,678       31            1,709   1,542
SRAM histogram bank                    114         84            198     196
SRAM region table                      38          5             43      41
SRAM label map                         351         12            363     304
SRAM previous row                      1           6             7       4
SRAM resolved class                    108         0             108     108
scan shift                             1,341       131           1,472   1,329
input ports                            413         10            423     203
between gated groups                   71          43            114     74
between the clk and ring_clk trees     60          3             63      59
between ungated registers              2           0             2       1
within one gated group                 17          25            42      24
total                                  4,194       350           4,544   3,885
====================================== =========== ============= ======= ==========

The memory inputs take 2,428 of the 4,544, the block buffers' write data 1,709 of them, and scan shift 1,472. The
clock plan was checked against this count: clocking the memories ahead removes the first class, and a tree whose
neighbouring registers share more of their clock path removes part of the second. The re-spin's limit is half of the
total, 2,272.

Trials of the planned tree
--------------------------

Each trial ran the clock tree stage on run 12's placement (commit 0b891d7, rebuilt at 4d62402), with the stage's
setup and hold repair. Figures are the stage's own, from placement estimates. Insertion is the clk arrival at the
registers at SS, from ``scripts/clock_estimate.tcl`` where it was run. The estimate reads high: on run 12's clock tree
stage it gives 567.5 to 605.4 ps, where sign-off of the routed run 12 gives 469.4 to 510.1 ps.

================================================ ========= ========== ============= ==================== =========
Trial (commit of the stage script)               WNS (ps)  TNS (ps)   Hold buffers  Insertion at SS (ps) Skew (ps)
================================================ ========= ========== ============= ==================== =========
run 12's tree (0b891d7)                          -39.95    -6,785     4,194         567.5 to 605.4       37.9
arms, taps, a delay chain a gate copy (not kept) -77.4     -4,317     5,412         517.5 to 556.2       38.7
arms, regions balanced by chains (ab40bb9)       -87.6     -13,770    2,539         not read             not read
one tree a region below the arms (b6278c7)       stopped   n/a        n/a           n/a                  n/a
builder's tree, gate copies, no memory change    -29.3     -4,100     3,406         558.6 to 632.6       74.0
builder's tree, copies, memories ahead (55f9533) -2.4      -37        1,141         562.7 to 627.1       64.4
the same with a BUFx24 root and tree repair      -37.1     -184       1,773         597.4 to 655.3       58.0
================================================ ========= ========== ============= ==================== =========

The first trial gave the lowest insertion, about 50 ps under run 12's tree by the same estimate, but the wrong
distribution of delay. Every gate copy had a chain of delay cells sized to meet the latest group at SS. Near the pin
that chain is all cells, while the far groups' path is a third wire, and cells speed up at FF while wire does not.
At FF the control region arrived 33 ps before the labeler core, the skew grew from 38.7 to 52.5 ps, and every gate copy
had its own clock path below the arm, so OCV counted on nearly the whole tree between neighbours. Scan shift took 2,867
hold buffers and paths between gate copies 1,435; the memory inputs took none. The chains also drove the gates' enable
nets to every copy, which repair had to buffer.

The second trial moved the delay ahead of each region as a whole, with cells placed 30 um apart so that the chain's
wire grew with its cells, and trimmed the copies within a region. Hold buffers fell to 2,539, but setup lost 87.6 ps.
Memories were ahead of their own region's registers, not of the registers that read them: a region-table macro in the
channel of region-table macro 1 was clocked 75 ps after the labeler core's registers that take its data. The ring tree,
about 270 ps at SS against the core's 560, turned capture into 374 hold buffers between the two trees, which then
broke the crossings' 709 ps data-path limit in func.

The third trial let the tree builder grow one tree a region below the taps and balanced the ring tree with the regions.
Its balancing did not converge: the first delay cell of a region cost 130 to 170 ps where 30 to 100 were expected, and
the latest region moved from 651 to 745 ps in the balancing's own view over four rounds, so it was stopped before
repair.

The insertion floor of the arms explains why the latest register did not come near 430 ps. The furthest registers lie
at the top of the output strip and at the labeler core's right end, about 615 um from the pin along the arms, and the
arms of BUFx24 repeaters 150 to 200 um apart on M6 and M7 at double width gave 41 to 51 ps per 100 um by the estimate.
With the multiplexer and first buffer (about 90 ps), one gate (35 ps) and two leaf levels (55 ps), the floor is about
430 to 495 ps in the same estimate, which reads run 12's routed tree 95 ps high.

The tree of the design
----------------------

The layout keeps the parts of the plan that paid and lets the tree builder grow the tree: the multiplexer stands at
the pin in low Vt with nothing on the pin net, every register gate is copied by region and placed at the centre of its
registers (12 gates in 175 copies, a copy serving at most 250 registers), and each memory gate takes its clock from its
unit's tree on the level that puts it nearest the amount planned for its memory group at FF, through a copy of the
unit's gate where that level is above the gate. At the clock tree stage this gave -2.4 ps of setup where run 12 had
-39.95, and 1,141 hold buffers where it had 4,194:

====================================== ======== ===========
Class                                  Run 12   This tree
====================================== ======== ===========
SRAM inputs, every group               2,290    0
scan shift                             1,341    404
input ports                            413      481
between gated groups                   71       171
between the clk and ring_clk trees     60       77
other                                  19       0
total at the clock tree stage          4,194    1,133
====================================== ======== ===========

(The stage also inserted 8 buffers during its setup repair, which the hold buffer list of the stage does not hold.)
Its estimated insertion is 22 ps above run 12's and its skew 64.4 ps against 37.9, because the copies give the builder
more gated branches to balance, and it balances those coarsely; a root buffer at the pin and the builder's own tree
repair made both worse. The memories came within 5 ps of their planned amounts for the median memory (from 14 ps short
to 39 ps over). Run 13 (11_release_1_1_layout.rst) is this tree on the re-spin's placement.

Not done: the arms are not in the design, so the insertion and skew targets of the re-spin rest on the builder's tree,
and the trials ran on run 12's placement, not on the placement with the stations held in their regions.
