Modra-SCC releases
==================

Release 1.2 is the current release of ``scc``: release 1.1 with the class counters and the ring node's handling of a
run under way at a ring reset, made as a functional ECO on release 1.1's database. Releases 1.0 and 1.1 stay
buildable.

Release 1.0
-----------

Release 1.0 hands the screen-content region classifier ``scc`` to chip integration as one flat ASAP7 block with 35
SRAM macros, closed at 1.41 GHz (709 ps) at SS. It is run 12 of the flow, built from commit 0b891d7, and signed off by
the whole sign-off run full4 (SIGNOFF PASS, runs/07_signoff_of_run_12.rst).

Delivered views
~~~~~~~~~~~~~~~

================================ ====================================================== ==============================
View                             File                                                   Where
================================ ====================================================== ==============================
LEF abstract                     scc.lef                                                views/ and build/scc/views/
timing models, func and shift    scc_SS.lib to scc_FF.lib, scc_shift_SS.lib to ...FF    views/ and build/scc/views/
self-contained constraints       scc_SS.sdc to scc_shift_FF.sdc, one for each model     views/ and build/scc/views/
pin order                        pins.csv                                               views/ and build/scc/views/
GDS with the memories merged     scc.gds                                                build/scc/views/
netlists                         scc.v, scc_power.v                                     build/scc/views/
parasitics                       scc.spef                                               build/scc/views/
================================ ====================================================== ==============================

``make views`` builds them from a checkout, and sign-off's rebuilt check holds the committed copies equal to what the
signed-off database builds. doc/integration.rst describes the outline, pins, clocks, resets, register ring, scan
chains, power grid and feed points, and which model serves which analysis.

Targets
~~~~~~~

================================ ==================================== ============================================
Target                           Limit                                Run 12 (sign-off run full4 unless named)
================================ ==================================== ============================================
core clock at SS                 709 ps                               setup +11.2 ps
hold, every mode, FF             met                                  +6.9 ps (func), +7.6 ps (shift, capture)
static IR drop per rail          2%                                   VDD 1.33%, VSS 1.65% (estimates)
throughput                       one block per 32 cycles              32 cycles, no credit stall (bench)
credit latency                   at most 9 cycles                     5 cycles on every beat (bench)
die area                         at most 124,136 um2                  124,135.5 um2, outline and pins frozen
SLVT share                       at most 25%                          0%
scan                             16 chains                            16 of 1,699 to 1,700 flops, shifted in
                                                                      simulation
coverage and mutants             90%; 85% and 70%                     98.4% lines, 98.1% branches; 26 of 30,
                                                                      19 of 20
DRC, LVS, equivalence            clean, proved                        passed
bus plan                         matches the routed database          34 stations and 26 segments passed
================================ ==================================== ============================================

Known limits
~~~~~~~~~~~~

* The memories have typical-only views. Their paths are derated by 10% in every corner, and their slack is an
  estimate.
* The memories' power is their views' plus the estimates that the limits give each macro (70.2 mW for the 35), so the
  block's 178.5 mW and its IR drop are estimates.
* The drop holds only with a bump of the right supply at every feed point of doc/integration.rst; the notes give the
  drop at twice their pitch too.
* scan_en must change at least 20 ps after scan_clk's reference arrival, a path that sign-off does not time.
* The models agree with the layout tool's flat timing within 2.1 ps; OpenSTA reads the block's output slack up to
  41 ps higher than the layout tool.
* clk reaches the registers 469 to 510 ps after the pin at SS; the chip balances its port registers to that.
* The SPEF and the models rest on the platform's one RC corner.

Release run
~~~~~~~~~~~

The release run release1, ``signoff run signoff/scc.toml --release`` on the same database, started at commit 6fb0d48,
ended SIGNOFF PASS with 30 checks passed, its record check among them (every main figure within 2% of runs/signoff.csv),
and frozen, antenna, levels and faults not applicable. Nothing was open.

``make signoff`` from a clean checkout of commit 1eb48bd (run full5), which rebuilds the database and the views and runs
the project's own checks after the sign-off run, ended with SIGNOFF PASS, 30 checks passed, the record among them, and
every own check passed, in 2 h 52 min. 116 of its 117 figures equal full4's; the other is the wall time of the RTL
simulation (runs/09_clean_checkout_signoff.rst).

The release run release2, ``signoff run signoff/scc.toml --release`` in that clone at commit de9d238, the commit that
records full5, ended SIGNOFF PASS with 30 checks passed, the record among them, in 2 h 1 min. The later commits add
the latency bench of the record and output paths (``make latency``, outside the sign-off run) and documents.

Building release 1.0 again
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 stays buildable from its own commits. ``git checkout 4d62402`` gives the flow, constraints and scripts that
built run 12 and ran release2, and ``make signoff`` there rebuilds the database, the views and the whole sign-off
from the checkout, as run full5 did at 1eb48bd. Later commits change the flow for release 1.1 (stations held in
their regions, scan_en timed in shift, a new clock tree and an ECO stage that mends hold), so they no longer build run
12.

Release 1.1
-----------

Release 1.1 re-spins the layout of the same RTL, outline, pins, memory places and grid so that the plan directs it. It
is run 17 of the flow (commit 5afae3e), with its views built at commit ad6bcb6, and is signed off by the whole
sign-off run record17 (SIGNOFF PASS, 29 checks, runs/14_signoff_of_run_17.rst), whose figures runs/signoff.csv holds
from commit 628eeba.

============================ ====================================================================================
Change                       For the chip
============================ ====================================================================================
stations held in regions     none at the pins; every bus station of doc/bus_plan/stations.tsv stands in the
                             specification's region
clock tree                   clk arrives later: mean 503.4 ps at SS and 309.3 ps at FF (release 1.0: 481.5 and
                             290.1 ps); the chip balances its port registers to the new means in the views
scan_en                      timed in the shift mode, so the chip may change it at scan_clk's reference arrival
                             (release 1.0 asked for 20 ps after it)
input pins                   every data input drives one buffer at its pin: at most 2.2 fF of pin capacitance
                             at SS (release 1.0: up to 7.5 fF at in_valid)
ECO stage                    none; hold mended after routing
views                        scc.lef and pins.csv unchanged; models and SDC carry the new arrivals
============================ ====================================================================================

================================ ==================================== ============================================
Target                           Limit                                Run 17 (sign-off run record17 unless named)
================================ ==================================== ============================================
core clock at SS                 709 ps                               setup +11.9 ps
hold, every mode, FF             met                                  +6.8 ps (func, shift, capture)
static IR drop per rail          2%                                   VDD 1.69%, VSS 1.71% (estimates)
port registers, clk at SS        35.5 ps from the mean                30.5 ps
throughput                       one block per 32 cycles              32 cycles, no credit stall (bench)
die area                         at most 124,136 um2                  124,135.5 um2, outline and pins frozen
clock distribution               430 ps latest register, 40 ps skew,  526.3 ps and 55.6 ps missed (listed in
                                 2,272 hold buffers                   signoff/pending); 1,079 hold buffers met
bus plan                         matches the routed database          passed: 34 stations, 26 segments
hand-off views                   within 5 ps of the flat timing       passed; inputs within 0.2 ps
DRC, LVS, equivalence            clean, proved                        passed
================================ ==================================== ============================================

The clock insertion and skew targets were missed after three attempts at the planned arms
(runs/10_clock_distribution.rst) and stay in signoff/pending with their figures. The memories' typical-only views make
the SRAM paths' slack, the power and the drop estimates, as in release 1.0.

Release runs of 1.1
~~~~~~~~~~~~~~~~~~~

The release run release17 is ``signoff run signoff/scc.toml --release`` on run 17, in a clean clone of commit ad6bcb6
that had run CI's steps (``.ci/run``, exit 0 in 32 min, which rebuilt run 17 to the same final DEF as record17's),
``make final`` and ``make views``, then was fast-forwarded to commit 628eeba, whose only new file is runs/signoff.csv.
It ended SIGNOFF PASS with 30 checks passed, its record check among them (23 of 23 items against runs/signoff.csv), and
frozen, antenna, levels and faults not applicable, in 102 min beside the run below. Its figures equal record17's
(setup +0.011925 ns at SS, hold +0.006783 ns at FF, 180.89 mW, drop 1.706%, 1,083,011 um of wire, 104,613 placed
cells, 204,942 timed endpoints).

``make signoff`` ran at the same time in a second clean clone of ad6bcb6, which had built the database and views from
the checkout (``make final views``, 15 min) and was fast-forwarded to 628eeba in the same way, so that the target found
them up to date. Its whole run ended SIGNOFF PASS with 30 checks passed, the record among them, in 98 min, and then the
placement, outline, route, scan shift, four-state, equivalence, bus plan and views checks passed, and the clock check
failed on its insertion and skew targets and passed as the miss that signoff/pending lists; exit 0 after 114 min.
The project's own miss (clock_check) is not a check of sign-off, and the release is signed off with it listed.

Release 1.1 builds from commit 5afae3e or any later commit that leaves the flow as it is: ``make final views``, or
``make signoff`` for the database, the views and the whole sign-off.

Earlier builds of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 15 (flow of b79dd3b) was the first layout of release 1.1. It was signed off by record15
(runs/12_signoff_of_run_15.rst) and by the release run release11, ``signoff run signoff/scc.toml --release`` in a clean
clone of dd9a66e after CI's steps, ``make final`` and ``make views`` (SIGNOFF PASS, 30 checks, the record among them, in
61 min, figures equal to record15's), and ``make signoff`` in the same clone passed (whole run SIGNOFF PASS with 30
checks in 70 min, then every own check, the clock and bus plan checks as listed misses). It missed the clock check's
hold-buffer target with 3,243 and the bus plan's credit segment took one repeater more than the plan allows. It builds
from commit 5902cc1 (``git checkout 5902cc1``, then ``make final views``).

Run 16 (commit 3cf0911) turned off the global route stage's padding of ends that met its margin and met both; its
whole sign-off record16 ended SIGNOFF PASS, but ``make views-check`` refused its views, whose model read the hold of
in_pos[0] 5.1 ps later than the flat timing (runs/13_route_hold_padding.rst). Run 17 mends that in the ECO stage.

Release 1.2
-----------

Release 1.2 adds the TEXT, GRAPHICS and VIDEO counters and registers 0x20 to 0x28 of doc/interface.rst, reads 0x02 from
VERSION, and forwards a run already under way at a ring reset unchanged instead of taking its first byte after the
release as byte 0 of a packet. It is made as a functional ECO on release 1.1's routed database (specification, Release
1.2 ECO): ``make eco-final`` rebuilds release 1.1 if needed, applies the patches of ``eco/`` to a copy of the design,
synthesizes it with release 1.1's script, compares it with release 1.1's netlist register by register and applies the
change to run 17's database with every cell of release 1.1 locked. Its layout is ECO run e8 (commit 38df037,
runs/17_ring_node_mend.rst), and its views stand in views_eco/ (commit 5ec7bc2). ECO run e6 (commit f888502,
runs/16_release_1_2_eco.rst), the same ECO without the ring node's mend, builds from that commit, where its sign-off
runs record_eco and release_eco passed.

================================ ==================================== ============================================
Target                           Limit                                ECO run e8 (sign-off run record_ring)
================================ ==================================== ============================================
core clock at SS                 709 ps                               setup +12.6 ps
hold, every mode, FF             met                                  +6.8 ps (func, shift, capture)
static IR drop per rail          2%                                   1.71% on the worst rail (estimates)
port registers, clk at SS        35.5 ps from the mean                31.3 ps
cells added                      under 2% (2,092)                     1,127
cells of release 1.1 moved       0                                    0 (108 removed as dead logic, listed)
nets rerouted                    under 2% (2,204)                     1,896
equivalence                      proved                               sign-off equiv and rtl passed; the flow's
                                                                      own proof passed
hand-off views                   within 5 ps of the flat timing       views check passed on views_eco/
================================ ==================================== ============================================

The whole sign-off run record_ring, ``signoff run signoff/scc_eco.toml --record`` at commit 5ec7bc2 on run e8's
database, ended SIGNOFF PASS with 30 checks passed, and runs/signoff.csv holds its figures under ``scc-eco``
beside release 1.1's. ``.ci/run`` passed in a clean clone of bc37e94 with an empty HOME (43 min, beside that sign-off
run). The ECO's outline, route, scan shift, four-state and views checks, the [frozen] table check and the flow's proof
passed on run e8, the clock check as its listed miss.

``make signoff`` in a clean clone of f18389b (run full8), with an empty build folder and an empty HOME, rebuilt release
1.1 from synthesis and the ECO on it, ran both configurations' whole sign-off side by side (release 1.2's SIGNOFF PASS
with 31 checks, its record among them, and release 1.1's SIGNOFF PASS with 30), then every own check of both
databases, and exited 0 after 2 h 33 min. The release run release_ring, ``signoff run signoff/scc_eco.toml
--release`` on the database that run had built, ended SIGNOFF PASS with 31 checks in 77 min, with record_ring's
figures (runs/17_ring_node_mend.rst).

The clock check's insertion and skew targets, missed in release 1.1, are missed further by the delayed counter bits
(576.4 ps, 105.7 ps) and stay listed; the listed miss takes only those two FAIL lines of func at SS.

Release 1.1 stays buildable at any later commit, since the ECO changes no file that builds it: ``make final views``
gives run 17 and its views, and ``signoff run signoff/scc.toml`` judges them. Release 1.1 takes the first byte after a
ring reset as byte 0 of a packet even inside a run already under way. Release 1.0 builds from commit 4d62402.
