Modra-SCC bus plan
==================

The long buses of Modra-SCC run from the input link at the top edge of the tall leg down to the eight engine tiles,
from the tiles to the labeler at the inner corner, along the labeler band at the bottom of the lower leg, and out at
its right edge. Each bus is pipelined by registers whose count is fixed in the RTL, so its latency in cycles does not
depend on the layout. The layout only has to close each station-to-station segment within one cycle at 709 ps. The
floorplan is described in the specification (doc/specification.rst, section Floorplan) and shown in
doc/images/scc_routed.png.

Paths
-----

================ ================================================ ============================================ ==========================
Path             Route                                            Stations                                     Latency
================ ================================================ ============================================ ==========================
Input broadcast  input pins on the top edge of the tall leg, the  port register (``u_input.port_data``),       SRAM write issued at edge 4
                 trunk down the middle between the two engine     trunk (``trunk_data``), one station a column  after capture
                 columns, then across into each tile              (``column[c].station_data``), engine write
                                                                  register (``u_reader.write_data``)
Credit return    credit control beside the input port registers   credit register (``u_input.in_credit``)      credit at edge 5 after
                 to the ``in_credit`` pin on the top edge                                                      capture
Slot state       each tile's slot-busy flags up the trunk to the  two (``busy_station``, ``busy_seen``)         2 cycles
                 credit control
Feature records  each tile to the collector at the inner corner   tile register (``u_engine.rec_data``), one    2 cycles
                 and into the labeler's record queue              station (``u_collect.station_data``)
Label map        labeler core along the bottom band to the six    request, one station each way, return        write 2, read 4 cycles
                 label-map macros and back                        register (``u_label_map.return_data``)
Output           output pass in the labeler band to the skid      output pass register, skid buffer, port      3 cycles
                 buffer and port registers at the right edge      register (``u_output.port_data``)
================ ================================================ ============================================ ==========================

These are the latencies of the plan, and the RTL holds them. The credit latency is measured in the testbench at 5
cycles on every beat of the sustained runs, within the limit of 9.

Routed figures
--------------

``make bus-plan`` times every segment of the table below on the ECO database at SS and at FF and reads its wires, and
writes the table. A segment runs from the outputs of one stage (ports, register outputs or memory pins) to the inputs
of the next. For each segment the table gives the number of capturing pins, the worst setup slack at SS and hold slack
at FF at those pins, the worst transition at those pins at SS, the buffers, inverters and hold buffers in the cone
between the stages, and the routed wire of the cone's nets with the share of each metal layer. The slack at a
capturing pin is its worst over every path into it, so a segment's figure can come from a path that does not start at
the stage before. Figures of the segments into and out of the memories rest on their typical-only views, derated by
10%, and are estimates.

.. include:: bus_plan_figures.rst

Every segment meets setup and hold in run 10. The tightest are the output stream's skid buffer to its port registers
(+26.7 ps) and the input pins to the port registers (+24.0 ps), whose 320 ps budget outside the block counts from the
mean clock arrival at the registers. The 697 repeaters of that first segment are mostly the hold buffers that the
shift and capture modes call for on these inputs, whose outside budget there starts at 0 ps. The broadcast into the
tiles is the largest bus, 1,536 bits to the eight engine write registers, and runs mostly on M5, then M3 and M7.
The label map's return from the macros runs on M5 and M6 over the band.

What is not measured
--------------------

The script does not check the route against the plan: it reports where the wires went. Crosstalk is not part of the
figures, since the extraction has one RC corner and no coupling analysis is run. The transition is read at the
capturing pins only, and sign-off's electrical check judges every pin of the design against the slew limit.
