Runs
====

One row for each run of the flow that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
the 21.3 ps setup uncertainty and ideal clocks before the clock tree. Area is the standard-cell area without macros.
Figures that rest on the SRAM timing are estimates, since the memories have a typical view only, derated by 10%.

===== ======= ============ ======== ========== ======= ========= ===== ========== ======= ===== ===========================
Run   Commit  Stage        WNS (ps) TNS (ps)   Hold    Overflow  DRC   Area (um2) Cells   SLVT  Record
===== ======= ============ ======== ========== ======= ========= ===== ========== ======= ===== ===========================
1     none    placement    -79.5    -4,352     n/a     n/a       n/a   n/a        n/a     0%    `first placement`_
2     defe938 placement    +13.6    0          1 buf   n/a       n/a   14,134     93,396  0%    `first placement`_
3     none    route        +3.6     0          13,050  0         0     n/a        n/a     0%    `first route`_
4     cbe89f9 route        +1.1     0          8,077   0         0     n/a        112,643 0%    `first route`_
5     none    route        +5.4     0          5,069   0         0     n/a        n/a     0%    `outline at freeze`_
6     3e3b78b route        +16.5    0          5,420   0         0     14,116     110,164 0%    `outline at freeze`_
7     none    route        0        0          4,370   0         0     14,116     n/a     0%    `scan enable and grid`_
8     9fcfe33 route        -1.2     -2.1       4,855   0         0     14,116     110,614 0%    `scan enable and grid`_
9     427300b eco          +1.1     0          4,855   0         0     14,116     110,614 0%    `whole sign-off`_
10    a27e71d eco          +19.2    0          4,331   0         0     14,116     109,797 0%    `whole sign-off`_
11    1c94bd0 eco          +15.2    0          5,229   0         0     14,080     n/a     0%    `memory clock gates`_
12    0b891d7 eco          +10.4    0          4,194   0         0     14,080     107,244 0%    `sign-off of run 12`_
clock  none    eco          +8.8     0          11,314  0         0     14,116     n/a     0%    `clock tree trial`_
arms1 none    cts          -77.4    -4,317     5,412   n/a       n/a   n/a        n/a     0%    `clock distribution`_
arms2 ab40bb9 cts          -87.6    -13,770    2,539   n/a       n/a   n/a        n/a     0%    `clock distribution`_
arms3 b6278c7 cts          stopped  n/a        n/a     n/a       n/a   n/a        n/a     0%    `clock distribution`_
copy  55f9533 cts          -2.4     -37        1,141   n/a       n/a   n/a        n/a     0%    `clock distribution`_
hold  none    eco          +0.6     0          8,971   0         0     n/a        n/a     0%    `release 1.1 layout`_
13    55f9533 eco          +1.4     0          7,474   0         0     14,080     110,676 0%    `release 1.1 layout`_
14    d01c885 eco          +1.2     0          7,119   0         0     14,080     110,559 0%    `release 1.1 layout`_
15    b79dd3b eco          +3.2     0          3,243   0         0     14,080     106,755 0%    `release 1.1 layout`_
16    3cf0911 eco          +3.8     0          1,082   0         0     14,080     104,594 0%    `route hold padding`_
17    5afae3e eco          +3.8     0          1,082   0         0     14,080     104,613 0%    `signoff of run 17`_
e1    none    eco change   n/a      n/a        0       n/a       n/a   n/a        n/a     0%    `release 1.2 ECO`_
e2    none    eco route    -96.4    n/a        0       0         0     n/a        n/a     0%    `release 1.2 ECO`_
e3    none    eco repair   -26.6    n/a        0       0         0     n/a        n/a     0%    `release 1.2 ECO`_
e4    none    eco repair   -0.2     -0.2       0       0         0     n/a        n/a     0%    `release 1.2 ECO`_
e5    none    eco repair   +3.9     0          2       0         0     n/a        n/a     0%    `release 1.2 ECO`_
e6    f888502 eco repair   +3.9     0          0       0         0     n/a        105,627 0%    `release 1.2 ECO`_
e7    none    eco repair   +3.8     0          4       0         0     n/a        n/a     0%    `ring node mend`_
e8    38df037 eco repair   +3.8     0          7       0         0     n/a        105,632 0%    `ring node mend`_
===== ======= ============ ======== ========== ======= ========= ===== ========== ======= ===== ===========================

Run 1 used a working copy of the labeler before its first commit, run 3 a working copy of the flow between c2cd77d
and cbe89f9, run 5 the RTL of 0bb5ce5 with the outline of 3e3b78b, and run 7 the flow of 0adef01 with the grid of 3e3b78b. The clock tree trial used run 10's RTL and a working
copy of the clock tree stage, and its hold column counts the buffers of the tree and global route stages. Cells and area are the synthesized netlist's at placement, and the routed netlist's instances at routing (run 6: area
of the synthesized cells, instances without fill and taps).
The arms and copy rows are trials of the clock tree stage alone on run 12's placement, with the stage's own
figures. The hold row is the station regions with run 12's clock tree, in a build of its own from a working copy of
the flow between a1cda48 and 8199081. Run 13's ECO stage is that of 6fdf8b8, runs 14 and 15 start from run 13's placement, and from run 13 on the hold column
counts the buffers of the clock tree, global route and ECO stages. WNS at routing is the flow's own, from its extracted
parasitics. From run 12 on it is the worst slack of the clk group at SS in the ECO stage's slack report
(slack_func_ss_max.rpt), since the stage's WNS report stops at zero. Hold is the number of hold buffers inserted, and
overflow and DRC are counted from global and detailed routing on. From run 11 on, area is the synthesized standard-cell
area without the scan flops' growth, as the floorplan log gives it, and cells are the ECO stage's instances without
fill, taps, decaps and the 35 memories. Runs 12 to 17 share one synthesis (the same RTL, synthesis script and
constraints), so their area is the same.

.. _first placement: 01_first_placement.rst
.. _first route: 02_first_route.rst
.. _outline at freeze: 03_outline_at_freeze.rst
.. _scan enable and grid: 04_scan_enable_and_grid.rst
.. _whole sign-off: 05_whole_signoff.rst
.. _memory clock gates: 06_memory_clock_gates.rst
.. _sign-off of run 12: 07_signoff_of_run_12.rst
.. _clock tree trial: 08_clock_tree_trial.rst
.. _clock distribution: 10_clock_distribution.rst
.. _release 1.1 layout: 11_release_1_1_layout.rst
.. _sign-off of run 15: 12_signoff_of_run_15.rst
.. _route hold padding: 13_route_hold_padding.rst
.. _signoff of run 17: 14_signoff_of_run_17.rst
.. _wire length by class: 15_wire_length_by_class.rst
.. _release 1.2 ECO: 16_release_1_2_eco.rst
.. _ring node mend: 17_ring_node_mend.rst

Run record15, the whole sign-off of run 15 with ``--record``, and the release run release11 are in `sign-off of run 15`_.
Run record16, the whole sign-off of run 16, is in `route hold padding`_, and run record17, the whole sign-off of run 17
with ``--record``, with the release run release17 and ``make signoff`` from a clean clone, in `signoff of run 17`_.
Runs 13 to 15 were rebuilt from their commits for their WNS and cells, run 16 takes its WNS from runs/14 and its cells
from record16, and run 17 its figures from its own database. The cell count equals sign-off's count of placed cells
wherever both were taken (runs 12, 15 and 17). The wire of run 17 against run 12 is traced by net class in
`wire length by class`_.

Run full5 (09_clean_checkout_signoff.rst) is ``make signoff`` from a clean checkout of 1eb48bd: it rebuilt run 12
with every figure of sign-off but the wall time of its RTL simulation equal, so it has no row of its own.

Runs e1 to e6 are release 1.2's ECO on run 17's database (16_release_1_2_eco.rst), and e7 and e8 the same ECO with
the ring node's mend in its patch (17_ring_node_mend.rst), where the sign-off run record_ring of e8, ``make signoff``
from a clean clone of f18389b (full8, both configurations rebuilt from synthesis with record_ring's and record17's
figures) and the release run release_ring are recorded. Their hold column counts the ECO's own hold buffers, their
cells are run 17's less the cells removed and with those added (e6: 105 and 1,119, e8: 108 and 1,127), and their
area is not given, since the ECO is not synthesized into a floorplan.
