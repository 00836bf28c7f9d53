Outline at RTL freeze
=====================

Runs 1 to 4 sized the core from the synthesized cells, whose flops are the plain DFFHQN cells. The scan swap after the
floorplan replaces each of them with an SDFH flop of the same drive, which is wider, so the placed utilization came out
at 64.1% on a core sized for 62%. The floorplan stage now counts every flop at the size of its scan twin before it
divides by 0.62. The 27,187 flops add 1,982 um2 to the 14,116 um2 of synthesized cells.

=========================== ======================= =========================
Item                        Runs 2 to 4             Runs 5 and 6
=========================== ======================= =========================
Cells counted for the core  14,105 um2              16,098 um2 (run 6)
Box W x H                   419.688 x 279.720 um    426.168 x 284.040 um
Notch                       209.844 x 69.930 um     213.084 x 71.010 um
L-shaped core               102,721 um2             105,918 um2
Utilization after placement 64.1% (run 2)           62.2% (run 6)
=========================== ======================= =========================

Run 5 kept the RTL of run 4 and changed only the outline. The four-state check then showed out_tlast unknown after
reset until the first record, because its port register had no reset, and the RTL was changed and frozen at c515de7.
Run 6 is that RTL on the new outline. Both runs went through detailed routing with no overflow, no router DRC marker
and no unrouted net. Slack is the flow's, from its own extraction.

=================================== =============== =============== ===============
Figure                              Run 4 (cbe89f9) Run 5           Run 6 (3e3b78b)
=================================== =============== =============== ===============
Setup WNS, func, SS                 +1.1 ps         +5.4 ps         +16.5 ps
Hold WNS, func, FF                  +0.07 ps        +7.4 ps         +8.3 ps
Hold WNS, shift, FF                 +5.6 ps         +3.9 ps         +0.9 ps
Hold buffers                        8,077           5,069           5,420
Clock tree cells                    1,708           1,516           1,606
clk insertion delay at SS           472 to 624 ps                   450 to 587 ps
clk skew at SS, derated             152 ps                          137 ps
=================================== =============== =============== ===============

The wider core gave the placer room around the memories of the engine tiles and the labeler band, and the hold buffers
on the SRAM inputs fell by a third. The worst setup paths of run 4 were the input link's port registers, whose budget
counts from the mean clock arrival; in run 6 they have 16.5 ps to spare. Run 6 has 110,164 cells without fill and
taps, and no SLVT cell.

Run 5 used the working tree of commit 0bb5ce5 with the outline change, and its databases were replaced by run 6.
