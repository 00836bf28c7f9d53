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

Sign-off of run e6
------------------

record_eco is ``signoff run signoff/scc_eco.toml --record`` at commit 89dc290, on run e6's database and the views in
views_eco/. It ended SIGNOFF PASS with 30 checks passed (antenna, levels, faults and record not applicable; record
wrote 21 figures under ``scc-eco`` into runs/signoff.csv) in 85 min, beside a CI rehearsal and the views check.

::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        57 of 57 items passed
    PASS  clocks       18 of 18 items passed
    PASS  goals        7 of 7 items passed
    figures: cells_added=1120 cells_removed=105 cells_resized=0 cells_moved=0 nets_rerouted=1809
    SIGNOFF PASS scc-eco: 30 passed; not applicable: antenna, levels, faults, record

================================ ====================== ======================
Figure (sign-off)                 Release 1.1, record17  Release 1.2, record_eco
================================ ====================== ======================
setup at SS, func                 +11.9 ps               +11.6 ps
hold at FF, every mode            +6.8 ps                +6.8 ps
IR drop, worst rail               1.71%                  1.71%
power (estimates)                 180.89 mW              181.25 mW
wire length                       1,083,011 um           1,103,511 um
placed cells                      104,613                105,628
clk port registers from the mean  30.5 ps                30.9 ps (limit 35.45)
clock slew                        29.3 ps                33.1 ps (a delayed counter bit)
mutants caught                    86.7%, control 95%     86.7%, control 95%
================================ ====================== ======================

The wire grew by 20,500 um (1.9%), of which the router's own figure for the ECO's rerouted nets is not separated. In
shift mode every register counts as a port register, and the delayed counter bits lie 70.0 ps from the mean there,
within the 500 ps of the shift budget. The views check (``make eco-views-check``) passed on views_eco/, the clock
check as its listed miss (latest register 574.8 ps, skew 104.1 ps at SS). ``make eco-views-check-bad`` refused all 14 bad inputs on
views_eco/. Not run on release 1.2 at this record: ``make signoff`` from a clean checkout.
