Sign-off of run 15
==================

Run 15 is the layout of release 1.1 (flow of commit b79dd3b, runs/11_release_1_1_layout.rst): the stations held in
the specification's regions, the clock tree stage with the multiplexers at their pins, register gates copied by region
and memories clocked ahead, scan_en free in the shift mode, and the ECO stage that mends hold after routing. Its views
were rebuilt at commit 89e64ad, and ``make views-check`` passed on them.

Run record15 was the whole sign-off of run 15, ``signoff run signoff/scc.toml --record`` at commit 89e64ad, in 2 h 16
min, for most of its first hour beside a CI rehearsal and the flow's equivalence work. Lines from its report:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  structure    7 of 7 items passed, 130 s
   PASS  bench        16 of 16 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 620 s
   PASS  placement    4 of 4 items passed, 626 s
   PASS  crossings    12 of 12 items passed, 839 s
   PASS  equiv        6 of 6 items passed, 1148 s
   PASS  rtl          7 of 7 items passed, 2745 s
   PASS  gatesim      22 of 22 items passed, 3397 s
   PASS  drc          3 of 3 items passed, 3757 s
   PASS  grid         7 of 7 items passed, 4321 s
   PASS  parasitics   3 of 3 items passed, 4362 s
   PASS  electrical   19 of 19 items passed, 4362 s
   PASS  slack        57 of 57 items passed, 4382 s
   PASS  corners      14 of 14 items passed, 4388 s
   PASS  lvs          7 of 7 items passed, 4480 s
   PASS  power        5 of 5 items passed, 6714 s
   PASS  macros       23 of 23 items passed, 6720 s
   PASS  exceptions   3 of 3 items passed, 7160 s
   PASS  constrained  26 of 26 items passed, 7162 s
   PASS  clocks       18 of 18 items passed, 7162 s
   PASS  sdc          31 of 31 items passed, 7163 s
   PASS  ir           2 of 2 items passed, 7240 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst items of the slack, clocks, electrical and ir checks:

.. code-block:: text

   setup/func/SS        0.008926 ns, in_data[40] to u_input.port_data[40]$_DFF_P_/D
   hold/func/FF         0.007435 ns, ring_in_data[4] to u_ring.in_data[4]$_DFF_P_/D
   hold/shift/FF        0.006937 ns, ring_in_data[4] to u_ring.in_data[4]$_DFF_P_/D
   setup/shift/FF       5.0061 ns, scan_en to u_labeler.u_label_map.g_macro[5].u_sram.u_clock_gate.u_icg/SE
   port_skew/func/SS/clk  0.031005 ns (at most 0.03545), u_input.port_data[111]$_DFF_P_/CLK at 0.4737, mean 0.5047
   slew/func/SS         0 pins over; worst ..._u_icg_tile_0_2_1_..._u_reader_u_buffer_u_macro_clk/CLK 0.208 ns (at most 0.32)
   drop/VDD             1.6737 % (at most 2), 10.5 mV at _130739_ (69.201, 206.55)
   drop/VSS             1.6924 % (at most 2), 10.7 mV at clkbuf_6_2__f__033015_ (64.422, 72.9)

The worst setup path moved from the find step of the labeler (+11.2 ps in run 12) to the input link's port registers,
whose budget counts from the later mean clock arrival. scan_en is timed in the shift mode and passes with 5 ns of
setup; its hold is not among the worst items.

Figures against run 12
----------------------

================================ ================ ================= ===========================================
Figure (sign-off)                Run 12 (full4)   Run 15 (record15) Note
================================ ================ ================= ===========================================
setup at SS                      +11.2 ps         +8.9 ps           2% of the period is 14.2 ps
hold at FF, func                 +6.9 ps          +7.4 ps
hold at FF, shift and capture    +7.6 ps          +6.9 ps           scan_en timed in shift from run 15 on
clock arrival, clk at SS (mean)  481.5 ps         504.7 ps          clock check: 502.0 ps, skew 55.5 ps
clock skew at SS (sign-off)      n/a              56.8 ps
port registers, clk at SS        11.6 ps          31.0 ps           limit 35.5 ps
worst clock slew                 28.2 ps          28.8 ps           limit 60 ps
power at the workload            178.5 mW         180.9 mW          estimates; memories 135.8 and 135.9 mW
drop VDD / VSS                   1.33% / 1.65%    1.67% / 1.69%     estimates
cell area                        17,186 um2       17,255 um2
placed cells                     107,244          106,755
wire length                      987,678 um       1,084,321 um      M2 to M7
timed endpoints                  176,876          204,942           the shift mode times scan_en
exceptions (excepted endpoints)  17 (358)         16 (306)
================================ ================ ================= ===========================================

The wire grew by a tenth. The stations held in their regions and the register gate copies, each at the centre of
its registers, pull wires that run 12's placement had shortened, and the copies add clock nets. The standard cells
draw 45.0 mW (clock tree 16.6 mW, registers 25.9 mW, logic 2.6 mW) against 42.6 mW in run 12. The worst drop lies at
a logic cell on VDD and at a clock buffer of clk's tree on VSS; where the drop rose was not traced further. Both rails
keep their 2% limit with the feed points of doc/integration.rst. The figures of the memories rest on their
typical-only views and on the limits' estimates, so power, drop and the SRAM paths' slack are estimates.

Recording
---------

record15 wrote its 21 figures to runs/signoff.csv (commit c4a3109). Eight of them differ from run 12's: setup and
hold slack, cell area (+0.4%), power (+1.4%), wire length (+9.8%), exceptions, excepted endpoints and timed endpoints.
The other 13 (bench figures, cells, areas, period and the maximum delays) are unchanged.

Release run
-----------

Run release11 is ``signoff run signoff/scc.toml --release`` on run 15, in a clean clone of commit dd9a66e after CI's
steps (``.ci/run``, exit 0 in 22 min, which rebuilt run 15 from synthesis with the clock check's figures to the last
digit), ``make final`` and ``make views``. It took 61 min with the machine to itself. Lines from its report:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  bench        16 of 16 items passed, 72 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 129 s
   PASS  placement    4 of 4 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  crossings    12 of 12 items passed, 313 s
   PASS  mutants      2 of 2 items passed, 357 s
   PASS  equiv        6 of 6 items passed, 586 s
   PASS  rtl          7 of 7 items passed, 818 s
   PASS  lvs          7 of 7 items passed, 1064 s
   PASS  grid         7 of 7 items passed, 1143 s
   PASS  gatesim      22 of 22 items passed, 1165 s
   PASS  drc          3 of 3 items passed, 1265 s
   PASS  power        5 of 5 items passed, 1619 s
   PASS  parasitics   3 of 3 items passed, 1843 s
   PASS  electrical   19 of 19 items passed, 1844 s
   PASS  corners      14 of 14 items passed, 1849 s
   PASS  slack        57 of 57 items passed, 1849 s
   PASS  ir           2 of 2 items passed, 1877 s
   PASS  macros       23 of 23 items passed, 2508 s
   PASS  exceptions   3 of 3 items passed, 3228 s
   PASS  constrained  26 of 26 items passed, 3228 s
   PASS  clocks       18 of 18 items passed, 3228 s
   PASS  sdc          31 of 31 items passed, 3229 s
   PASS  routing      6 of 6 items passed, 3686 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS scc: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal record15's (setup +0.008926 ns at SS, hold +0.006937 ns at FF, 180.91 mW, drop 1.692%,
1,084,321 um of wire, 106,755 placed cells, 204,942 timed endpoints), and its record check compared them with
runs/signoff.csv and passed. The release run passes with the project's own misses (clock_check, bus_plan_check)
listed in signoff/pending, since neither is a check of sign-off.
