Clock tree insertion, broken down
=================================

clk reached its registers 530 to 560 ps after the pin at SS in run 10, three quarters of the period, so the chip must
balance to a long latency, and the 5% derate on its unshared part costs setup and hold buffers. The clock check now
breaks the insertion down by stage from the routed database (commit 5fd979b). clk at SS, arrival at the end of each
stage (first / mean / last, ps) and the buffers in it:

================================= ===================== ===================== =====================
Stage                             Run 10                Run 12                Trial (run 10 RTL)
================================= ===================== ===================== =====================
pin to multiplexer                59.3 (2 buffers)      62.4 (2 buffers)      4.3 (none)
multiplexer                       99.7                  103.4                 52.2
root buffer                       121.6                 126.2                 78.4
trunk to the first gates          293.8 / 354.6 / 397.8 264.8 / 308.5 / 349.5 223.5 / 271.0 / 316.0
first gates                       323.3 / 378.3 / 423.0 290.8 / 331.0 / 372.5 248.0 / 294.6 / 343.3
registers below the gates         529.8 / 542.3 / 560.4 470.6 / 481.7 / 510.1 431.8 / 443.1 / 462.1
memory clock pins                 553.3 / 574.6 / 588.5 482.7 / 499.9 / 514.2 453.8 / 474.5 / 488.9
================================= ===================== ===================== =====================

Where the time goes
-------------------

* The tree builder puts a root buffer and a buffer for each multiplexer input on the clk and ring_clk pin nets, about
  55 ps on clk (45 on ring_clk) for 33 um of wire from the pin to the multiplexer.
* With a skew target of 25 ps the builder balances every branch with chains of single-load buffers, about 45 ps.
* Each gated domain's registers spread over 200 to 300 um, and the builder places each gate near the trunk, so the gate
  whose subtree is slowest sets the insertion (engine 3's, 109 um from its registers in run 10).
* Run 12 is 60 ps earlier than run 10 with the same tree settings, most of it in the trunk. Run 10 hung 35 memory clock
  buffers on the nets above the leaves and run 12 hangs 51 gates there instead; the cause was not isolated further.

Trial
-----

A trial on run 10's RTL moved the clock multiplexers beside their pins before the tree, kept the pin nets free of
buffers while the tree was built, raised the skew target to 60 ps and held the nets above the leaves on M6 and M7.
Fixing the gates at their registers' centre (+40 to +55 ps), cloning the gates (14 ps), other buffers and clustering,
and a double-width rule on the trunk (the flow's extraction gave those nets the default resistance) gained nothing and
were left out.

=================================== ================ ================
Figure                              Run 10           Trial
=================================== ================ ================
clk insertion at SS (skew)          529.8 to 560.4   425.6 to 462.1
                                    (30.6 ps)        (36.5 ps)
clk insertion at FF (skew)          318.5 to 345.1   258.0 to 290.3
scan_clk insertion at SS (skew)     40.2 ps          59.6 ps
clock tree cells                    1,693            1,215
hold buffers, clock tree / global   4,331 / 1,256    4,496 / 6,818
route
routed setup at SS                  +19.2 ps         +8.8 ps
routed hold at FF, func / shift     +7.0 / +4.6 ps   +10.2 / +7.5 ps
=================================== ================ ================

The trial cut 100 ps of insertion, but the global route's hold repair then padded 6,818 paths with 18 to 20 ps of
slack for coupling and variation, and setup fell to +8.8 ps on the input link, whose hold margin swung by 10 ps from
trial to trial. It was not taken into the design of record, because a whole sign-off run of it would not have
finished in the time left; it stays open with these figures. An RTL change would gain little: an AO22x2 multiplexer
saves about 5 ps, and splitting the engine and labeler gates about 15 to 20 ps.
