First route and the first whole sign-off run
============================================

Run 3 took the placed design through the clock trees, global and detailed routing, the GDS merge and a whole sign-off
run (full1). The SRAM clock pins were joined to the register tree after it was built. Global routing had no overflow,
and detailed routing left no unrouted net and no router DRC marker.

================================= ======================== ========================
Figure                            Run 3                    Run 4 (cbe89f9)
================================= ======================== ========================
Setup WNS, func, SS               +3.6 ps (flow)           +1.1 ps (flow)
Hold WNS, func, FF                +1.3 ps (flow)           +0.07 ps (flow)
Hold WNS, shift, FF               +4.5 ps (flow)           +5.6 ps (flow)
Hold buffers                      13,050                   8,077
Clock tree cells                  2,029                    1,708
clk insertion delay at SS         473 to 614 ps            472 to 624 ps
clk skew at SS, derated           141 ps                   152 ps
Overflow, router DRC, unrouted    0, 0, 0                  0, 0, 0
================================= ======================== ========================

Insertion delay and skew include the memories' clock pins and the 5% early and late derates. The skew at the registers
on port paths is judged by the sign-off clocks check, which did not finish in run 3.

Sign-off run full1 (run 3) did not reach its verdict: the session that ran it ended after 66 minutes, before the checks
clocks, power, ir, routing, sdc, constrained, exceptions and goals had reported. These lines are from its report:

.. code-block:: text

   PASS  size         2 of 2 items passed, 75 s
   PASS  bench        16 of 16 items passed, 106 s
   PASS  design       14 of 14 items passed, 107 s
   FAIL  structure    4 of 6 items passed, 130 s
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": in_pos[29], in_pos[30], in_pos[31]
           fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   PASS  coverage     3 of 3 items passed, 339 s
   PASS  placement    4 of 4 items passed, 339 s
   FAIL  crossings    1 of 2 items passed, 455 s
           fail unlisted/func: 137 crossings with no [[crossing]] entry
   PASS  mutants      2 of 2 items passed, 499 s
   PASS  grid         7 of 7 items passed, 1268 s
   PASS  gatesim      22 of 22 items passed, 1394 s
   PASS  lvs          7 of 7 items passed, 1508 s
   FAIL  equiv        5 of 6 items passed, 1528 s
           fail registers: 11 of 27200 registers' next states differ from the synthesised netlist: engine[3].u_engine.u_reader.entries[1002], ...
   FAIL  electrical   10 of 13 items passed, 2331 s
           fail slew/func/SS: 61 pins over; worst rebuffer435/A 0.3574 ns (at most 0.32), rebuffer426/A 0.3574 ns (at most 0.32)
           fail port_buffers: 10 ports meet logic with no buffer or pad between: ring_rst_n, scan_out[1], ...
   PASS  parasitics   3 of 3 items passed, 2334 s
   PASS  slack        39 of 39 items passed, 2347 s
   PASS  corners      11 of 11 items passed, 2350 s
   PASS  drc          3 of 3 items passed, 2380 s
   FAIL  rtl          5 of 6 items passed, 2646 s

The sign-off slack check passed every mode and corner: func setup at SS +8.4 ps, func hold +16.1 ps, shift hold at FF
+4.1 ps. Paths that touch the memories are estimates, because their views are typical only.

Diagnosis and fixes, all in run 4 and not yet judged by a second whole run:

* structure and equiv: the buffered tie cell that held each scan_out port low in the RTL still drove the port's net
  after stitching, so it fought the last flop of the chain. The equivalence checks read that net as the tie and found
  the 11 registers fed by the chain-end flops in engine 3 different. The stitching stage now removes the tie cells.
  in_pos bits 31:29, zero by the interface, are listed as unread with that reason.
* crossings: the handshake synchronizers, the held bank and snapshot, and the reset synchronizers are listed with their
  schemes.
* electrical: the scan_en tree was left unrepaired because the net is under case analysis. Repair now includes it, and
  placement buffers every port.
* Hold buffers fell from 13,050 to 8,077 after the chains were reordered by clock leaf after the tree, since 6,234 of
  run 3's buffers sat on scan inputs.

Two labeler paths close only after repair and should be pipelined in the RTL: the find from region-table macro 0
(-27 ps at the clock tree in run 3) and the resolve's class decision (-34 ps). The flow's equivalence proof of run 3
gave no answer within 1,800 s; the job now pairs registers by name.
