Modra-SCC bus plan
==================

The long buses of Modra-SCC run from the input link at the top edge of the tall leg down to the eight engine tiles,
from the engines to the collector and the labeler core above the band right of the inner corner, down into the
label-map macros of the bottom band, and out at the right edge of the lower leg. Each bus is pipelined by registers
whose count is fixed in the RTL, so its latency in cycles does not depend on the layout. The layout only has to close
each station-to-station segment within one cycle at 709 ps. The floorplan is described in the specification
(doc/specification.rst, section Floorplan) and shown in doc/images/scc_routed.png.

The plan of record is the set of three tables in ``doc/bus_plan/``: the regions of the outline, the stations of each
path, and the segments between them. The tables describe the floorplan as implemented in run 12, the design of record.
Where run 12 places a station outside the region that the specification gives it, the table follows the layout, and the
departure is listed in the section Departures from the specification. ``make bus-plan-check`` checks the routed database
against the tables, and ``make bus-plan`` writes the routed figures of every segment from the same tables.

Paths
-----

================ ================================================ ============================================ ==========
Path             Route                                            Stations                                     Latency
================ ================================================ ============================================ ==========
Input broadcast  input pins on the top edge of the tall leg, the  port register (``u_input.port_data``),       4
                 trunk down the middle between the two engine     trunk (``trunk_data``), one station a column
                 columns, then across into each tile              (``column[c].station_data``), engine write
                                                                  register (``u_reader.write_data``)
Credit return    input pin down to the credit control in the      valid bits of the port register, trunk and   5
                 right engine column, and back up to the          columns, pending count, credit register
                 ``in_credit`` pin on the top edge                (``u_input.in_credit``)
Slot state       each tile's slot-busy flags to the credit        two (``busy_station``, ``busy_seen``)        2
                 control
Feature records  each engine's record register, along the top of  record register (``u_engine.rec_data``),     2
                 the band, to the collector above the band and    one station (``u_collect.station_data``)
                 into the labeler's record queue
Label map write  labeler core above the band down to the six      request, one station at the macros           2
                 label-map macros
Label map read   labeler core to the macros and back              request, one station at the macros, the      4
                                                                  macro, return register
                                                                  (``u_label_map.return_data``)
Output           output pass above the band to the skid buffer    output pass register, skid buffer, port      3
                 and port registers at the right edge             register (``u_output.port_data``)
================ ================================================ ============================================ ==========

The latency is the number of register stages between a path's first and last station, and the RTL holds it. A beat is
captured in the port register at edge 0 and written into its block buffer at edge 4. Its credit leaves the credit
register after edge 4 and is sampled by the sender at edge 5. The testbench measures that credit latency at 5 cycles
on every beat of the sustained runs, within the limit of 9. The latency bench (tb/README.rst, ``make latency``)
measures the feature records at 2 edges from an engine's record register into the record queue, and the output at 2
edges from the output pass register to the port register, on every record that meets no back-pressure. The output
path's first stage lies inside the output pass and is counted on the netlist by the check below.

Regions
-------

Stations and segments are placed in regions of the outline. Each region is a box in um from the die's lower-left
corner. Boxes may overlap, and a station or corridor that names several regions takes their union.

Seven regions follow from ``flow/floorplan.tcl`` and ``flow/settings.tcl``: the core inset of 2.16 um, the input strip
of 11 um below the core top, the two engine columns of 79 um above the control height of 60 um, the output strip of
18 um at the right edge, and the band of 166.6 um macros from the engines to the output strip. A region that meets the
die edge reaches it. The band ends at the edge of the last label-map macro, 0.206 um into the output strip, because
the macros stand on the site grid. These are the specification's regions. A station keeps the specification's region
where its members lie in it, and names a fitted region in addition or instead where some or all of them lie elsewhere.

The region ``labeler_core_above_band`` is the lower leg above the band right of the inner corner, which the
specification assigns to no unit. It holds the collector and most of the labeler core in runs 10 and 12, and reaches
10 um down into the band so that registers in the top of the band's channels are also inside.

The other seven regions are fitted to the placement. Each is the box of its stations' member centres, and of their
segments' wire outside the specification's regions, widened by 10 um on every side and cut at the core's top and right
edges. The region ``trunk_crossing`` holds no station and is the box of one segment's wire only. The regions
``trunk_station``, ``engine_record_stage`` and ``output_pass`` were fitted to run 10 and still hold run 12. The others
were fitted to run 12:

==================== ================================ ================================
Region               Run 10 (x0, y0, x1, y1 in um)    Run 12 (x0, y0, x1, y1 in um)
==================== ================================ ================================
credit_control       79.8, 112.9, 145.9, 230.2        70.1, 130.2, 163.7, 228.1
band_left_edge       160.16, 87.8, 176.8, 159.0       160.16, 112.3, 181.1, 173.8
inner_corner_flags   not used                         171.4, 159.9, 231.3, 222.4
trunk_crossing       not used                         150.2, 155.4, 217.7, 178.8
==================== ================================ ================================

The regions follow the placement of the design of record. They must be fitted again when a floorplan or clock tree
change moves it, because the flow does not hold the stations in their regions. Runs 10 and 12 differ in the memories'
clock gating and in the core's M5 straps, and the 10 um margin did not hold between them. The median register of a
station moved by 2 to 44 um along x plus along y, depending on the station, and the slot-state registers of engine 4 by
up to 149 um.

.. csv-table::
   :file: bus_plan/regions.tsv
   :delim: tab
   :header-rows: 1

Stations
--------

A station is a set of ports, registers or memory pins, given as patterns of the netlist's instance and pin names in
which ``*`` and ``?`` are wildcards and brackets are literal. The count is that of the routed netlist. Synthesis
removes register bits that nothing reads, so the record station holds 320 of the RTL's 344 bits (the top three bits of
each engine's position), and the output record holds 104 of the 128 bits of the resolved-class word. The block
buffers' write station counts the 1,536 data pins that the path drives, not the 512 tied low.

The stage of a station is the cycle in which it holds the path's data, counted from the path's first station. A
register station is one stage after the station that feeds it. The pins of an output port or of a memory input share
the stage of the register that drives them, and a memory's read pins are one stage after its address pins. A path's
latency is the stage of its last station.

.. csv-table::
   :file: bus_plan/stations.tsv
   :delim: tab
   :header-rows: 1

Segments
--------

A segment runs from the outputs of one station to the inputs of the next, and holds every pin that lies both in the
fan-out of the first and in the fan-in of the second. Scan branches and side loads are therefore left out. Its corridor
is the regions of its two stations, and in addition the regions that the box between the two stations crosses. Only the
two credit segments that reach the top edge cross other regions, the input strip and the engine columns. The
``in_credit`` pin stands above the inner corner, so the segment to it also crosses the inner corner. The trunk register
of bit 182 sits in the inner corner, and its wire to the two column stations runs along the top of the band, so that
segment also takes ``trunk_crossing``. The wire must stay within the corridor and on the listed layers, which are the
flow's signal layers. The specification's bus plan named M6 and M7 for the broadcast and the records. The flow does not
steer these nets to those layers, and the table does not require them.

A segment may carry up to four repeaters (buffers, inverters and hold buffers) for each capture pin. This allows the
inverter that the flops' inverted output calls for, two buffers over the stage's span of at most 150 um, and one hold
buffer. The budget is a rule of this plan, and timing does not derive it.

.. csv-table::
   :file: bus_plan/segments.tsv
   :delim: tab
   :header-rows: 1

Departures from the specification
---------------------------------

Run 12 places 18 stations outside the regions that the specification gives them. The table lists them with the
spread of their member centres and the largest distance of a centre from the specification's region, measured along
x plus along y. The wire of 17 segments leaves the corridors that those regions would give. Stage counts, latencies,
layers, repeaters, slack and transition are as planned.

================================= =================== ============================ ================ ==========
Station                           Specification       Run 12 (um)                  Outside          Distance
================================= =================== ============================ ================ ==========
input broadcast ``trunk_data``    input strip         x 43 to 208, y 193 to 285    45 of 192        82.6 um
credit return ``port_valid``      input strip         x 80, y 218                  1 of 1           57.2 um
credit return ``trunk_valid``     input strip         x 92, y 165                  1 of 1           110.6 um
credit return ``pending``         input strip         x 93 to 94, y 158 to 160     5 of 5           117.1 um
credit return ``credit``          input strip         x 154, y 168                 1 of 1           106.9 um
slot state ``slot_busy``          engines             x 69 to 221, y 101 to 214    8 of 16          60.4 um
slot state ``busy_station``       engines             x 89 to 220, y 118 to 210    8 of 16          59.4 um
slot state ``busy_seen``          input strip         x 93 to 186, y 140 to 187    16 of 16         134.9 um
feature records ``record``        engines             x 183 to 337, y 171 to 203   320 of 320       177.0 um
feature records ``collect``       inner corner        x 224 to 342, y 173 to 200   40 of 40         124.1 um
feature records ``queue``         inner corner, band  x 342 to 380, y 184 to 215   640 of 640       45.8 um
label map write ``word``          inner corner, band  x 335 to 353, y 148 to 175   30 of 39         6.6 um
label map write ``request``       inner corner, band  x 335 to 357, y 138 to 176   30 of 39         6.9 um
label map read ``pass_word``      inner corner, band  x 365 to 371, y 172 to 180   14 of 14         11.7 um
label map read ``request``        inner corner, band  x 334 to 370, y 164 to 175   11 of 14         6.1 um
label map read ``station``        band                x 282 to 387, y 141 to 172   1 of 66          2.8 um
output ``record``                 inner corner, band  x 208 to 402, y 121 to 199   43 of 189        10.4 um
output ``pass``                   band                x 215 to 423, y 158 to 191   64 of 65         28.1 um
================================= =================== ============================ ================ ==========

The reports of run 12 show the following about each group. Where they show no cause, none is given.

Credit control
  The valid bits, the pending count and the credit register sit in the right engine column by the tiles of engines 5
  and 6, 57 to 117 um below the input strip, with nine of the ``busy_seen`` registers. The worst path into the pending
  count and into the credit register starts at ``u_input.target_slot`` beside them. Every segment of the credit return
  meets setup at SS by 47.5 ps or more, the least from the column valid bits to the pending count. The credit
  register's 177 um of wire to ``in_credit`` meets setup by 80.4 ps.

Trunk
  44 trunk registers sit up to 6.7 um below the input strip. The register of bit 182 sits in the inner corner at
  (208.4, 192.6), between its port register on the top edge and its two column stations at y 165. The segment from the
  port registers meets setup by 376.1 ps, and the segment to the column stations by 306.4 ps.

Slot flags
  The slot flags of engines 6 and 7, ``busy_station`` 12 to 15 and ``busy_seen`` 12 to 14 sit up to 11 um right of the
  engine columns at the left edge of the band. The slot flags of engines 4 and 5 and ``busy_station`` and ``busy_seen``
  8 to 11 sit at the foot of the inner corner and in the lower leg beside it, up to 60 um right of the engine columns.
  Run 10 placed those inside the engine columns. The worst path into every ``busy_station`` and ``busy_seen`` register
  starts at the core reset register ``u_clock_reset.rst``, which run 12 places in the inner corner at (209.1, 172.4) and
  run 10 in the band at (280.9, 41.7). Both slot-state segments meet setup by 221.2 ps or more.

Records
  The engines' logic is spread well beyond the tiles, and only 2,904 of its 7,862 um2 of standard cells lie in the
  engine columns. The stage registers that feed each record lie above the band (for example 229 of the 232
  ``stage_pos`` registers and all eight ``stage_ready``), and the record registers sit beside them, near the
  collector. The path into a record register from the engine's own registers spans at most 123 um from start to end
  and meets setup by 185.9 ps. The worst path into every record register starts at the collector's handshake
  (``u_collect.station_valid`` and ``u_collect.turn``), with 81.6 ps. The record-to-collect segment runs from the inner
  corner into the lower leg and meets setup by 124.7 ps.

Labeler core
  The labeler core lies mostly above the band right of the inner corner: 1,303 of the 1,603 cells of
  ``u_region_find``, all 653 of ``u_queue`` and all 49 of the collector. The record queue, the pass word and most of
  the label map's request registers sit with it. Eight ``word_data`` and eight ``request_data`` registers sit in the
  band below it, at x 335 and y 138 to 156. The segments of the labeler core meet setup by 75.7 ps or more, the least
  from the pass word to the read request.

Output pass
  The output record spreads from the inner corner to the output strip. 58 of the 65 pass registers sit above the band,
  and 20 sit in the output strip beside the skid buffer. Record to pass meets setup by 71.1 ps and pass to skid by
  160.3 ps.

The check
---------

``make bus-plan-check`` reads the ECO database ``build/scc/eco/scc.odb`` with its SPEF through
``scripts/bus_figures.tcl`` at SS and FF, and the netlist ``build/scc/eco/scc.v``, then runs
``scripts/bus_plan_check.py``. It takes about 40 s. It prints a line starting ``FAIL`` and exits 1 when any of the
following holds:

* a station has more or fewer members than its count, or a member lies outside its regions;
* a segment crosses a number of register stages other than the difference of its stations' stages, or a path's
  latency differs from the plan's;
* a segment's wire leaves its corridor or uses a layer that the plan does not list;
* a segment carries more repeaters than the plan allows;
* a segment's worst setup slack at SS or hold slack at FF at its capture pins is negative;
* the worst transition at SS on any pin of a segment is over its limit.

The register stages are counted in the netlist from each capture pin back through combinational cells to the launch
station. A capture pin driven only by a tie cell (the block buffers' 512 unused data pins) is listed
and not counted. A member counts as inside its region when its centre lies within one row
(0.27 um) of it, and wire within two rows of its corridor, because region edges need not fall on row boundaries. The
wire of a net shared with a scan branch is cut back to the tree that joins the segment's own pins.

``constraints/scc_func.sdc`` sets no maximum transition, so the limit is the Liberty default: 320 ps on the standard
cells and ports, and 227 ps on the pins of the memories.

On run 12 the check passes::

    bus plan check passed: 34 stations and 26 segments

The same check with the regions fitted to run 10 failed on run 12 with 15 lines, eight on stations and seven on
corridors, and on nothing else. A layout whose floorplan or clock tree changes can fail in the same way. Its regions are
then fitted again, and each new departure is stated here.

``make bus-plan-check-bad`` shows that the check refuses two bad inputs, each with FAIL lines that the plan and the
routed design do not give. The first is the plan with the output port registers moved into the engine columns
(``tests/cases/bus_plan_station_moved.tsv``)::

    FAIL station output port_data: 65 of 65 registers outside engines, up to 266.5 um (u_output.port_data[63]$_DFFE_PP_ at 426.6, 186.7)

The second is the routed netlist with one register added in front of the D pin of
``u_input.column[0].station_data[5]``, written by ``tests/cases/bus_extra_stage.py`` into the build folder::

    FAIL stages input_broadcast trunk_data -> column_data: u_input.column[0].station_data[5]$_DFF_P_ is 2 register stages after trunk_data, the plan gives 1
    FAIL latency input_broadcast: 5 stages from link_data to buffer_write, the plan gives 4

``make bus-plan-bad`` shows that the figures stop on a station that the netlist does not hold
(``tests/cases/bus_missing_stage.tsv``).

Routed figures
--------------

``make bus-plan`` times every segment of the plan on the ECO database at SS and at FF and reads its wires, and writes
the table below. For each segment it gives the capture pins, the worst setup slack at SS and hold slack at FF at those
pins, the worst transition at SS on the segment's pins, the repeaters against the plan's budget, and the routed wire of
the segment with the share of each metal layer. The slack at a capture pin is its worst over every path into it, so a
segment's figure can come from a path that does not start at the station before. Figures of the segments into and out
of the memories rest on their typical-only views, derated by 10%, and are estimates.

The figures below come from the database of run 12 (commit 0b891d7).

.. include:: bus_plan_figures.rst

Every segment meets setup and hold in run 12. The tightest are the input pins to the port registers (+23.4 ps) and the
column valid bits to the pending count (+47.5 ps). The first budget outside the block, 320 ps, counts from the mean
clock arrival at the registers. 593 of the 595 repeaters of that first segment are hold buffers, which the shift and
capture modes call for on these inputs, whose outside budget there starts at 0 ps. The broadcast into the tiles is the
largest bus, 1,536 bits to the eight engine write registers, and runs mostly on M5, then M3 and M7. The label map's
return from the macros runs on M6 and M5 over the band.

What is not measured
--------------------

Crosstalk is not part of the figures, since the extraction has one RC corner and no coupling analysis is run.
Sign-off's electrical check judges every pin of the design against the slew limit, and sign-off's timing reports every
path.
