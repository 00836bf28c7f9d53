Whole sign-off of run 4, the scan-enable tree and the memory grid
=================================================================

Run full2 was the second whole sign-off run, on the routed design of run 4 (commit cbe89f9), with
``signoff run signoff/scc.toml -j 4``. It was stopped after 2 h 10 min, during the DRC windows, once its results
had set the next run. The checks drc, routing, clocks, sdc, constrained, exceptions, goals and record had not
reported by then. These lines are from its report:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  lvs          7 of 7 items passed, 1017 s
   FAIL  equiv        6 of 7 items passed, 1207 s
           fail pending/registers: nothing fails under the pending row scc:equiv:registers: remove the row
   PASS  crossings    10 of 10 items passed, 1249 s
   FAIL  rtl          6 of 7 items passed, 1249 s
           fail pending/registers: nothing fails under the pending row scc:rtl:registers: remove the row
   PASS  grid         7 of 7 items passed, 2857 s
   PASS  power        5 of 5 items passed, 4267 s
   PASS  gatesim      22 of 22 items passed, 5084 s
   FAIL  electrical   16 of 20 items passed, 5473 s
           fail slew/func/SS: 159 pins over; worst rebuffer1863/A 0.3961 ns (at most 0.32), ...
           fail pending/port_buffers: nothing fails under the pending row scc:electrical:port_buffers: remove the row
   PASS  slack        57 of 57 items passed, 5491 s
   PASS  corners      14 of 14 items passed, 5492 s
   FAIL  ir           0 of 2 items passed, 5786 s
           fail drop/VDD: 7.8029 % (at most 2), 49.2 mV at engine[0].u_engine.bank[1].u_bank.u_macro (76, 242.88)
           fail drop/VSS: 7.4767 % (at most 2), 47.1 mV at engine[2].u_engine.bank[1].u_bank.u_macro (76, 139.2)
   PASS  macros       23 of 23 items passed, 7407 s

The fixes of run 4 for the tie cells on scan_out and the port buffers held: equiv, rtl and structure found nothing
under their pending rows. The worst slack read from its timing reports was +7.9 ps for setup at SS and +0.9 ps for
hold (shift and capture at TT), with func hold at FF +4.7 ps.

Scan-enable slew
----------------

The 159 pins over the slew limit were all on the scan_en net. Timing-driven global placement had buffered that
net on its own with 1,985 buffers, so the stitching stage, which builds the scan-enable tree, found three loads on
the port net and built two leaf buffers. The SE pins stayed behind the placer's buffers, and repair later chained
more onto them. The stitching stage now takes those buffers out, puts the 27,199 loads back on scan_en and builds
909 leaf buffers (one for up to 32 loads in a 30 um tile) under 10 trunk buffers (one for each 120 um region).
The flow's own slew report did not show the misses of run 6, so only sign-off judges this fix.

IR drop
-------

The drop sat at the histogram banks. Sign-off's power check gave each bank about 5.3 mW from its Liberty at the
workload's activity, and the IR check adds the specification's 1.2 mW, so each 8.36 x 28 um bank draws 6.5 mW, and
four of them stand side by side at the inner edge of the engine columns. The memories took their M4 supply pins
from the core's M5 straps, which are 0.12 um wide at a 10.8 um pitch, so one strap of each supply crossed a bank,
and some banks got only the strap that the grid generator adds for a macro that none crosses.

Trials of the power grid analysis in the layout tool, on the routed database of run 7 with sign-off's power figures
for the memories, compared grids and feed points. The trial reads about a quarter more drop than sign-off did on
the old grid (62 mV against 49 mV).

============================================================== ============ ============
Grid and feed points                                           VDD, worst   VSS, worst
============================================================== ============ ============
old grid, one 1.6 um point a bump                              61.7 mV
memory straps on M5 and M6 (2.16 um pitch)                     20.7 mV
banks with straps up to M7 joined to M8                        16.9 mV
the same, a point every second strap (twice the bumps)         11.6 mV
the same, 16 um pads over two straps, as now                   10.5 mV      14.0 mV
as now, with a pad column over the banks' edge                 8.3 mV       12.8 mV
============================================================== ============ ============

Denser straps over the banks alone stopped helping near 17 mV, and the feed was the larger part. The grid stage
now gives every memory straps of its own on M5 and M6 joined to the core's M7, gives the banks a dense grid up to
M7 joined to M8, and states the feed points as 16 um bump pads at the same 43.2 um pitch, each over two M9 straps
of its supply, with one column of pads over the banks' edge. doc/integration.rst gives the pads to the chip.

Runs 7 and 8
------------

=================================== =============== =============== ===============
Figure                              Run 6 (3e3b78b) Run 7           Run 8 (9fcfe33)
=================================== =============== =============== ===============
Setup WNS, func, SS (flow)          +16.5 ps        0 ps or better  -1.2 ps
Hold WNS, func, FF (flow)           +8.3 ps                         +12.7 ps
Hold WNS, shift, FF (flow)          +0.9 ps         +10.4 ps        +1.6 ps
Hold buffers                        5,420           4,370           4,855
Clock tree cells                    1,606           1,462           1,791
Scan-enable buffers                 3 and repair    909 and 10      909 and 10
=================================== =============== =============== ===============

Run 7 is run 6 with the new scan-enable tree, and run 8 adds the memory grid and the pad feed points. In run 8 the
flow's extraction leaves three input port paths (in_data bits 39, 6 and 59 to their port registers) short by up to
1.2 ps at SS. Global routing had no overflow in either run, and detailed routing no DRC marker and no unrouted
net.
