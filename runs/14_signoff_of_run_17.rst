Run 17: a buffer at every input pin, and its sign-off
=====================================================

Run 17 is run 16 with one change to the ECO stage (commit 5afae3e): every input pin but the clocks whose net reaches a
cell more than 15 um away gets a BUFx2 at the pin, in the same incremental round as the ECO's hold buffers. The cause
is in runs/13_route_hold_padding.rst ("The views check fails on run 16"): setup repair had replaced 19 of the pin
buffers that the detailed placement stage puts at the input pins by a buffer beside the port register, so that
in_pos[0] drove 93 um of wire from its pin, and the timing model read that input's hold 5.1 ps later than the flat
timing. The stages before the ECO stage are run 16's, unchanged.

The ECO stage of run 17
-----------------------

============================================ ================= =================
Figure (the flow's own timing)               Run 16            Run 17
============================================ ================= =================
RVT to LVT swaps                             1                 1
input pins buffered                          0                 19 (18 to 93 um)
ECO hold buffers                             3                 3 (u_input.port_pos[4], [6], [9])
setup at SS, clk (ps)                        +3.80             +3.80
hold at FF, func clk / ring_clk (ps)         +2.11 / +4.70     +6.76 / +16.34
hold at FF, shift and capture (ps)           +1.92             +6.76
router DRC markers                           0                 0
============================================ ================= =================

The buffered pins are in_pos[0], [1], [2], [4] and [6] to [9] (85 to 93 um), in_valid (75 um), ring_in_data[0] to
[5] and [7] and ring_in_valid (29 to 67 um), scan_en (42 um) and rst_n (18 um), as build/scc/eco/port_buffers.txt
lists them. The route checks, the frozen outline and pins, the flow's equivalence proof (both paired proofs and the main
proof conclusive), the bus plan check (34 stations, 26 segments) and the clock check (a listed miss, with run 16's
figures: 526.3 ps, 55.6 ps, 1,079 hold buffers) passed on it. ``.ci/run`` in a clean clone of commit ad6bcb6 with an
empty HOME ended with exit 0 in 32 min, beside a sign-off run, and rebuilt run 17 to the same final DEF.

``make views-check`` on run 17's views passed: every model figure lies within 0.2 ps of the flat timing on the inputs
(run 16: 5.1 ps at in_pos[0]; run 15: 3.3 ps at in_pos[1]) and within 1.3 ps on the outputs and the clock tree paths.
doc/integration.rst gives the tables.

Sign-off of run 17
------------------

Run record17 was the whole sign-off of run 17, ``signoff run signoff/scc.toml --record`` at commit ad6bcb6, in the
clone where run 17 was first built (a clean clone of 6017507 after CI's steps, with the ECO stage of 5afae3e), after
``make final views``. It took 75 min, its first half hour beside another clone's CI run. Lines from its report:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 689 s
   PASS  rtl          7 of 7 items passed, 1051 s
   PASS  gatesim      22 of 22 items passed, 1468 s
   PASS  drc          3 of 3 items passed, 1680 s
   PASS  lvs          7 of 7 items passed, 1965 s
   PASS  electrical   19 of 19 items passed, 2153 s
   PASS  slack        57 of 57 items passed, 2163 s
   PASS  ir           2 of 2 items passed, 3717 s
   PASS  clocks       18 of 18 items passed, 3887 s
   PASS  routing      6 of 6 items passed, 4474 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scc: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func/SS        0.011925 ns (at least 0), out_tready to u_output.skid_read$_DFFE_PP_/D
   hold/func/FF         0.006783 ns, engine[5].u_engine.u_reader.written_1[5]$_DFFE_PP_/QN to ...written_1[0]$_DFFE_PP_/SI
   hold/shift/FF        0.006783 ns, the same path
   setup/shift/FF       4.9928 ns, scan_en to u_labeler.u_label_map.g_macro[5].u_sram.u_clock_gate.u_icg/SE
   port_skew/func/SS/clk  0.030535 ns (at most 0.03545), u_input.port_data[111]$_DFF_P_/CLK at 0.4756, mean 0.5061
   slew/func/SS         0 pins over; worst a memory clock pin of engine 2, 0.2134 ns (at most 0.32)
   drop/VDD             1.6868 % (at most 2), 10.6 mV at _130739_ (69.201, 206.55)
   drop/VSS             1.7057 % (at most 2), 10.7 mV at clkbuf_6_2__f__033015_ (64.422, 72.9)

The other 17 checks passed as well (29 in all). The worst hold is no longer at an input port: it is a scan input
inside engine 5's block reader, timed in every mode at +6.8 ps at FF.

Figures against run 12 and run 15
---------------------------------

================================ ================ ================= ================= =============================
Figure (sign-off)                Run 12 (full4)   Run 15 (record15) Run 17 (record17) Note
================================ ================ ================= ================= =============================
setup at SS                      +11.2 ps         +8.9 ps           +11.9 ps          2% of the period is 14.2 ps
hold at FF, func                 +6.9 ps          +7.4 ps           +6.8 ps           run 16: +2.0 ps
hold at FF, shift and capture    +7.6 ps          +6.9 ps           +6.8 ps           scan_en timed from run 15 on
clock arrival, clk at SS (mean)  481.5 ps         504.7 ps          506.1 ps          clock check: 503.4 ps
clock skew at SS (sign-off)      n/a              56.8 ps           56.6 ps           clock check: 55.6 ps
port registers, clk at SS        11.6 ps          31.0 ps           30.5 ps           limit 35.5 ps
worst clock slew                 28.2 ps          28.8 ps           29.3 ps           limit 60 ps
power at the workload            178.5 mW         180.9 mW          180.9 mW          estimates; memories 135.9 mW
drop VDD / VSS                   1.33% / 1.65%    1.67% / 1.69%     1.69% / 1.71%     estimates
cell area                        17,186 um2       17,255 um2        17,125 um2
placed cells                     107,244          106,755           104,613
wire length                      987,678 um       1,084,321 um      1,083,011 um      M2 to M7
timed endpoints                  176,876          204,942           204,942
hold buffers (tree, route, ECO)  4,194            3,243             1,082             clock check target 2,272
================================ ================ ================= ================= =============================

Run 17 has 2,142 fewer placed cells than run 15: 2,161 fewer hold buffers (runs/13_route_hold_padding.rst) and 19
port buffers more. The wire is still 9.7% above run 12's; it was not traced further. The figures of the memories rest
on their typical-only views and on the limits' estimates, so power, drop and the SRAM paths' slack are estimates.

Recording
---------

record17 wrote its 21 figures to runs/signoff.csv (commit 628eeba). Against record15's, five differ: setup slack
(+8.926 to +11.925 ps), hold slack (+6.937 to +6.783 ps), cell area (17,255 to 17,125.4 um2), power (180.908 to
180.887 mW) and wire length (1,084,320 to 1,083,010 um). The other 16 are unchanged.

Release run and make signoff
----------------------------

The release run release17 (``signoff run signoff/scc.toml --release``) and ``make signoff`` each ran in a clean clone
of ad6bcb6 whose database had been built from the checkout (the first by ``.ci/run``, ``make final`` and ``make
views``, the second by ``make final views``), fast-forwarded to 628eeba, whose only new file is runs/signoff.csv. They
ran side by side. Lines from their reports:

.. code-block:: text

   release17:
   PASS  routing      6 of 6 items passed, 6092 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS scc: 30 passed; not applicable: frozen, antenna, levels, faults

   make signoff, whole run:
   PASS  routing      6 of 6 items passed, 5891 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS scc: 30 passed; not applicable: frozen, antenna, levels, faults
   make signoff, own checks:
   PASS route checks
   scan shift passed: 16 chains, 8500 cycles
   XCHECK PASS
   bus plan check passed: 34 stations and 26 segments
   views timing: models, SDC and trial agree with the flat timing within 5 ps

release17's figures equal record17's to the last digit (setup +0.011925 ns, hold +0.006783 ns, 180.887 mW, 1,083,011
um of wire, 104,613 placed cells). ``make signoff`` also ran the placement and outline checks and the flow's
equivalence proof (all passed), and the clock check, which failed on its insertion and skew targets and passed as
the miss that signoff/pending lists; the target ended with exit 0 after 114 min.

Bus segments, run 12 and run 17
-------------------------------

Each segment of the bus plan on run 12 and run 17, from ``make bus-plan`` on each routed database; each cell gives run
12's figure, then run 17's; write and read are the label map's two buses. The repeater column ends with the number
that release 1.1's plan allows (run 12's allowed 160 on the record segment), and doc/bus_plan_figures.rst
(generated on run 17, commit 5afae3e) gives the layers. The bus plan check passed on run 17.

================================== ================ =============== ============ ======================== =================
Segment                            Setup SS (ps)    Hold FF (ps)    Slew SS (ps) Repeaters                Wire (um)
================================== ================ =============== ============ ======================== =================
link_data -> port_data             +23.4 / +12.4    +25.0 / +20.0   40 / 38      595 / 614 of 768         1,229 / 1,241
port_data -> trunk_data            +376.1 / +387.8  +20.6 / +21.5   126 / 156    286 / 192 of 768         1,586 / 1,345
trunk_data -> column_data          +306.4 / +261.7  +22.1 / +32.0   159 / 172    218 / 240 of 1,536       9,154 / 13,974
column_data -> write_data          +93.9 / +106.2   +25.0 / +21.0   183 / 194    1,058 / 970 of 6,144     80,003 / 76,508
write_data -> buffer_write         +274.3 / +248.7  +24.7 / +18.0   169 / 200    3,241 / 1,842 of 6,144   21,251 / 20,043
link_valid -> port_valid           +96.6 / +58.2    +17.7 / +32.6   63 / 67      2 / 3 of 4               144 / 94
port_valid -> trunk_valid          +311.4 / +306.5  +65.2 / +106.3  80 / 109     1 / 1 of 4               68 / 71
trunk_valid -> column_valid        +275.8 / +161.3  +26.0 / +45.2   142 / 112    1 / 1 of 8               20 / 162
column_valid -> pending            +47.5 / +59.7    +46.6 / +47.4   85 / 113     1 / 3 of 20              32 / 160
pending -> credit                  +137.1 / +86.3   +93.6 / +83.0   95 / 95      1 / 1 of 4               77 / 91
credit -> link_credit              +80.4 / +125.4   +81.4 / +39.3   98 / 98      2 / 2 of 4               177 / 58
slot_busy -> busy_station          +221.2 / +223.4  +33.7 / +27.4   109 / 125    7 / 14 of 64             354 / 840
busy_station -> busy_seen          +231.6 / +163.8  +35.5 / +83.4   178 / 168    6 / 30 of 64             411 / 2,169
record -> collect                  +124.7 / +70.2   +37.5 / +36.5   163 / 192    0 / 307 of 320           5,879 / 32,145
collect -> queue                   +103.9 / +140.2  +35.1 / +33.2   148 / 156    59 / 55 of 2,560         3,499 / 3,414
write word -> request              +124.8 / +156.3  +25.5 / +28.2   88 / 108     2 / 2 of 156             167 / 95
write request -> station           +122.6 / +116.6  +43.1 / +51.7   156 / 110    122 / 118 of 936         8,758 / 8,930
write station -> map_write         +260.8 / +189.8  +18.3 / +42.4   133 / 162    536 / 238 of 936         4,086 / 3,988
read pass_word -> request          +75.7 / +115.4   +39.8 / +27.8   106 / 130    16 / 17 of 56            310 / 287
read request -> station            +145.1 / +136.7  +44.0 / +60.4   119 / 154    42 / 44 of 264           2,343 / 2,449
read station -> map_address        +338.5 / +302.8  +28.3 / +43.1   133 / 158    132 / 66 of 264          419 / 443
read map_read -> return            +129.0 / +147.5  +58.1 / +98.5   158 / 154    0 / 39 of 156            14,372 / 20,161
record -> pass                     +71.1 / +62.6    +31.7 / +29.5   143 / 174    75 / 78 of 260           3,239 / 2,796
pass -> skid                       +160.3 / +177.4  +22.8 / +31.7   134 / 166    47 / 40 of 520           3,799 / 4,099
skid -> port_data                  +67.3 / +6.5     +22.1 / +25.7   142 / 147    14 / 15 of 260           809 / 821
port_data -> stream_data           +104.3 / +110.5  +36.1 / +54.9   166 / 123    131 / 133 of 260         3,686 / 3,694
================================== ================ =============== ============ ======================== =================

The record segment (record -> collect) now runs from the records held in their engine tiles to the collector and
carries 307 repeaters of the 320 allowed for 32,145 um of wire, where run 12's records stood beside the collector
(runs/11_release_1_1_layout.rst). The slot-state and label-map return segments also grew with their stations held in
the specification's regions. The tightest setup among the segments is the output stream's skid to port register at
+6.5 ps (run 12: +67.3 ps), inside the slack that sign-off gives the whole block; the tightest hold is the write data
into the block buffers at +18.0 ps.
