Modra-SCC bus plan
==================

The long buses of Modra-SCC run from the input link at the top edge of the tall leg down to the eight engine tiles,
from the engines to the collector and the labeler core above the band right of the inner corner, down into the
label-map macros of the bottom band, and out at the right edge of the lower leg. Each bus is pipelined by registers
whose count is fixed in the RTL, so its latency in cycles does not depend on the layout. The layout only has to close
each station-to-station segment within one cycle at 709 ps. The floorplan is described in the specification
(doc/specification.rst, section Floorplan) and shown in doc/images/scc_routed.png.

The plan of record is the set of three tables in ``doc/bus_plan/``: the regions of the outline, the stations of each
path, and the segments between them. The tables describe the floorplan as implemented in run 10. Where run 10 placed a
station outside the region that the specification gives it, the table follows the layout, and the departure is listed
in the section Departures from the specification. ``make bus-plan-check`` checks the routed database against the
tables, and ``make bus-plan`` writes the routed figures of every segment from the same tables.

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

The latency is the number of register stages between a path's first and last station, and the RTL holds it. A beat
is captured in the port register at edge 0 and written into its block buffer at edge 4. Its credit leaves the credit
register after edge 4 and is sampled by the sender at edge 5. The testbench measures that credit latency at 5 cycles on
every beat of the sustained runs, within the limit of 9.

Regions
-------

Stations and segments are placed in regions of the outline. Each region is a box in um from the die's lower-left
corner. Boxes may overlap, and a station or corridor that names several regions takes their union.

Seven regions follow from ``flow/floorplan.tcl`` and ``flow/settings.tcl``: the core inset of 2.16 um, the input strip
of 11 um below the core top, the two engine columns of 79 um above the control height of 60 um, the output strip of
18 um at the right edge, and the band of 166.6 um macros from the engines to the output strip. A region that meets the
die edge reaches it. The band ends at the edge of the last label-map macro, 0.206 um into the output strip, because
the macros stand on the site grid. These are the specification's regions, and a station keeps its region where every
member of run 10 lies in it.

The region ``labeler_core_above_band`` is the lower leg above the band right of the inner corner, which the
specification assigns to no unit. It holds the collector and most of the labeler core in run 10, and reaches 10 um
down into the band so that registers in the top of the band's channels are also inside.

The other five regions are fitted to run 10: each is the box of its stations' member centres, and of their segments'
wire outside the specification's regions, widened by 10 um on every side and cut at the core's top and right edges.
The margin is meant to hold a layout of the same flow with small netlist changes.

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
fan-out of the first and in the fan-in of the second. Scan branches and side loads are therefore left out. Its
corridor is the regions of its two stations, and in addition the regions that the box between the two stations
crosses. Only the two credit segments that reach the top edge cross other regions, the input strip and the engine
columns. The ``in_credit`` pin stands above the inner corner, so the segment to it also crosses the inner corner. The
wire must stay within the corridor and on the listed layers, which are the flow's signal layers. The specification's
bus plan named M6 and M7 for the broadcast and the records. The flow does not steer these nets to those layers, and
the table does not require them.

A segment may carry up to four repeaters (buffers, inverters and hold buffers) for each capture pin. This allows the
inverter that the flops' inverted output calls for, two buffers over the stage's span of at most 150 um, and one hold
buffer. The budget is a rule of this plan, and timing does not derive it.

.. csv-table::
   :file: bus_plan/segments.tsv
   :delim: tab
   :header-rows: 1

Departures from the specification
---------------------------------

Run 10 places 17 stations outside the regions that the specification gives them. The table lists them with the
spread of their member centres and the largest distance of a centre from the specification's region, measured along
x plus along y. The wire of 16 segments leaves the corridors that those regions would give. Stage counts, latencies, layers,
repeaters, slack and transition are as planned.

================================= =================== ============================ ================ ==========
Station                           Specification       Run 10 (um)                  Outside          Distance
================================= =================== ============================ ================ ==========
input broadcast ``trunk_data``    input strip         x 48 to 206, y 268 to 286    51 of 192        7.0 um
credit return ``port_valid``      input strip         x 90, y 218                  1 of 1           57.7 um
credit return ``trunk_valid``     input strip         x 102, y 174                 1 of 1           100.9 um
credit return ``pending``         input strip         x 98 to 101, y 161 to 163    5 of 5           114.4 um
credit return ``credit``          input strip         x 136, y 166                 1 of 1           109.6 um
slot state ``slot_busy``          engines             x 69 to 166, y 102 to 274    4 of 16          6.0 um
slot state ``busy_station``       engines             x 91 to 165, y 98 to 244     3 of 16          4.4 um
slot state ``busy_seen``          input strip         x 98 to 163, y 123 to 220    16 of 16         152.2 um
feature records ``record``        engines             x 180 to 348, y 130 to 218   320 of 320       188.0 um
feature records ``collect``       inner corner        x 260 to 354, y 183 to 205   40 of 40         136.5 um
feature records ``queue``         inner corner, band  x 348 to 388, y 183 to 215   640 of 640       46.0 um
label map write ``word``          inner corner, band  x 339 to 347, y 177 to 188   39 of 39         19.0 um
label map write ``request``       inner corner, band  x 338 to 349, y 174 to 188   39 of 39         19.0 um
label map read ``pass_word``      inner corner, band  x 361 to 369, y 173 to 179   14 of 14         10.4 um
label map read ``request``        inner corner, band  x 338 to 371, y 171 to 175   14 of 14         6.6 um
output ``record``                 inner corner, band  x 209 to 415, y 114 to 195   54 of 189        12.5 um
output ``pass``                   band                x 226 to 424, y 137 to 190   45 of 65         21.2 um
================================= =================== ============================ ================ ==========

The reports of run 10 show the following about each group. Where they show no cause, none is given.

Credit control
  The valid bits, the pending count, the credit register and ``busy_seen`` sit together in the right engine column by
  the tiles of engines 5 and 6, 58 to 152 um below the input strip. Their inputs come from the ``in_valid`` pin on the
  top edge, the slot-state stations of all eight tiles, and the start-up credit counter (``u_input.startup_count``) in
  the control region at y 36 um, where the worst path into the credit register starts. Every segment of the credit
  return meets setup at SS by 47.0 ps or more, the least on the 154 um path from ``in_valid`` to the port valid bit.
  The credit register's 198 um of wire to ``in_credit`` meets setup by 134.1 ps.

Trunk
  51 trunk registers sit up to 7 um below the input strip, and the segment from the port registers meets setup by
  421.3 ps. The reports show no cause.

Slot flags
  The slot flags of engines 6 and 7 and three ``busy_station`` registers sit up to 6 um right of the engine columns,
  beside those two tiles. Both slot-state segments meet setup by 158.1 ps or more.

Records
  The engines' logic is spread well beyond the tiles, and only 2,833 of its 7,839 um2 of standard cells lie in the
  engine columns. The stage registers that feed each record lie above the band (for example 217 of the 232
  ``stage_pos`` registers and all eight ``stage_ready``), and the record registers sit beside them, near the
  collector. The path into a record register from the engine's own registers spans at most 129 um from start to end
  and meets setup by 186.7 ps. The worst path into every record register starts at the collector's handshake
  (``u_collect.station_valid`` and ``u_collect.turn``), with 154.6 ps. The record-to-collect segment therefore stays
  in the lower leg and meets setup by 97.3 ps.

Labeler core
  The labeler core lies mostly above the band right of the inner corner: 1,265 of the 1,602 cells of
  ``u_region_find``, all 653 of ``u_queue`` and all 49 of the collector. The record queue, the label map's request
  registers and the pass word sit with it. Their segments meet setup by 108.3 ps or more.

Output pass
  The output record spreads from the inner corner to the output strip, and 32 of the 65 pass registers sit in the
  output strip beside the skid buffer. Record to pass meets setup by 83.0 ps and pass to skid by 198.6 ps.

The check
---------

``make bus-plan-check`` reads the ECO database ``build/scc/eco/scc.odb`` with its SPEF through
``scripts/bus_figures.tcl`` at SS and FF, and the netlist ``build/scc/eco/scc.v``, then runs
``scripts/bus_plan_check.py``. It takes about a minute. It prints a line starting ``FAIL`` and exits 1 when any of the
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

On run 10 the check passes::

    bus plan check passed: 34 stations and 26 segments

The fitted regions hold run 10's placement with 10 um to spare. A layout whose floorplan or clock tree changes can
move stations further than that, and the check then fails on their regions and corridors. The regions must then be
fitted again to that layout, and each new departure stated here.

``make bus-plan-check-bad`` shows that the check refuses two bad inputs, each with FAIL lines that the plan and the
routed design do not give. The first is the plan with the output port registers moved into the engine columns
(``tests/cases/bus_plan_station_moved.tsv``)::

    FAIL station output port_data: 65 of 65 registers outside engines, up to 295.8 um (u_output.port_last$_DFFE_PP_ at 415.0, 21.2)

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

The figures below come from the database of run 10 (commit a27e71d).

.. include:: bus_plan_figures.rst

Every segment meets setup and hold in run 10. The tightest are the input pins to the port registers (+24.0 ps) and the
output stream's skid buffer to its port registers (+26.7 ps). The first budget outside the block, 320 ps, counts from
the mean clock arrival at the registers. The 697 repeaters of that first segment are mostly the hold buffers that the
shift and capture modes call for on these inputs, whose outside budget there starts at 0 ps. The broadcast into the
tiles is the largest bus, 1,536 bits to the eight engine write registers, and runs mostly on M5, then M3 and M7. The
label map's return from the macros runs on M5 and M6 over the band.

What is not measured
--------------------

Crosstalk is not part of the figures, since the extraction has one RC corner and no coupling analysis is run.
Sign-off's electrical check judges every pin of the design against the slew limit, and sign-off's timing reports every
path.
