Release 1.2 ECO
===============

Release 1.2 adds the class counters to release 1.1's routed database (run 17) as a functional ECO (specification,
Release 1.2 ECO). The runs below were made on that database with the patch of commit 0fbfb3d (1,023 cells, 218 of
them registers, 8 register inputs rewired) and decided the ECO stages. Each row's figures are the flow's own, from
its extracted parasitics at SS with 5% OCV, clk group, and hold at FF over the three modes. Run 17's own figures in
the same reports are setup +3.80 ps and hold +6.76 ps.

===== ======= ============================================ ============== ============== ==============================
Run   Commit  Change                                        Setup (ps)     Hold (ps)      Outcome
===== ======= ============================================ ============== ============== ==============================
e1    none    new gates at the mean of every connected      not routed     not routed     72 new nets of 82 to 107 um,
              cell, existing signals' roots included                                      a snapshot multiplexer in a
                                                                                          region-table channel
e2    none    gates placed by new cells and changed          -96.4          +6.76          the counters' carry paths
              registers only; setup repair at placement                                   miss after routing
e3    none    post-route sizing of the new cells on the      -26.6          +6.27          11 counter bits miss
              extracted parasitics
e4    none    counter bits 23:8 one buffer later             -0.16          +6.76          one counter bit misses
e5    none    two buffers later; hold margin of the ECO's    +3.88          +4.07          met; one scan link padded
              ends 4 ps
e6    f888502 a scan link buffer that also drives logic      +3.86          +6.76          met, flow's proof passed
              stays with the register before it
===== ======= ============================================ ============== ============== ==============================

e1. The first placement pulled every new gate to the mean of what it connects to, an existing signal's root
included. A reset or an enable read from the far end of its buffer tree drew the snapshot registers' multiplexers to
x 229 to 232, y 135, into the channel beside the region table, and 72 nets of 82 to 107 um followed. Existing signals
now do not pull. Each load takes its signal from the net of the buffer tree nearest to it, and the new gates sit among
the new registers and the changed ring registers. The longest new net is then 126.7 um (an existing net with new
loads), and no new net crosses the band.

e2 to e5. Each class counter is a 24-bit incrementer of about 15 gate levels, the structure that synthesis gives
``cnt_blocks``. Repair at placement reads placement estimates, which put release 1.1's own worst ends about 36 ps
short where its extraction has them met, and it left the counters' carry paths 96 ps short after routing
(``u_output.cnt_text[23]``, 15 levels of 40 to 60 ps). Sizing of the new cells on the extracted parasitics after
routing gained 70 ps. The carry paths end in the upper bits, whose own launch paths are short, so bits 23:8 of each
counter take their leaves behind two more BUFx4 and capture about 30 ps later. The ECO's hold ends under 4 ps get a
buffer each.

e6. The flow's proof of e5's netlist against the patched synthesis failed at ``u_labeler.u_queue.storage[*][36]``:
the scan stitching had moved the input of ``rebuffer30942``, a buffer on a chain link that also drives the collector's
station logic, onto a new counter's output. A link's buffer now moves with the link only while it drives the link
alone. The proof then passed in 51 s (``make eco-equiv``: three paired jobs and the main job).

========================================= =====================
ECO run e6 (f888502)                       Figure
========================================= =====================
cells of the patch                         1,023 (218 registers)
buffers of repair on new nets              85
clock leaf and delay buffers               16
cells added (repair took out 5 buffers)    1,119
cells of release 1.1 removed (dead logic)  105
largest legalization move                  15.2 um
nets routed again                          1,305
chains                                     16, 1,699 to 1,754
setup at SS, clk                           +3.86 ps (run 17's own path)
hold at FF                                 +6.76 ps (run 17's own path)
router DRC, unrouted nets                  0, 0
========================================= =====================

Not checked in these runs: the views check of release 1.2's views, and sign-off's own reading of the ECO, which the
record below gives.
