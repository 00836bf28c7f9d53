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
===== ======= ============ ======== ========== ======= ========= ===== ========== ======= ===== ===========================

Run 1 used a working copy of the labeler before its first commit, and run 3 a working copy of the flow between c2cd77d
and cbe89f9. Cells and area are the synthesized netlist's at placement, and the routed netlist's instances at routing.
WNS at routing is the flow's own, from its extracted parasitics. Hold is the number of hold buffers inserted, and
overflow and DRC are counted from global and detailed routing on.

.. _first placement: 01_first_placement.rst
.. _first route: 02_first_route.rst
