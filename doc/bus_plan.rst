Modra-SCC bus plan
==================

The long buses of Modra-SCC run from the input link at the top edge of the tall leg down to the eight engine tiles,
from the engines to the collector and the labeler core above the band right of the inner corner, down into the
label-map macros of the bottom band, and out at the right edge of the lower leg. Each bus is pipelined by registers
whose count is fixed in the RTL, so its latency in cycles does not depend on the layout. The layout only has to close
each station-to-station segment within one cycle at 709 ps. The floorplan is described in the specification
(doc/specification.rst, section Floorplan) and shown in doc/images/scc_routed.png.

The plan of record is the set of three tables in ``doc/bus_plan/``: the regions of the outline, the stations of each
path, and the segments between them. The regions are the specification's, and every station takes the region that
the specification gives its unit. The layout holds each register station in its region, so the plan directs the
placement. ``make bus-plan-check`` checks the routed database against the tables, and ``make bus-plan`` writes the
routed figures of every segment from the same tables.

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

The regions are the specification's (doc/specification.rst, section Floorplan, Regions), where each is derived from
the outline, the floorplan quantities and the macro edges. ``doc/bus_plan/regions.tsv`` is written from that table by
``make bus-regions``. The bus plan's scripts refuse a copy that differs from it, and ``make bus-regions-check-bad``
shows the refusal of a copy with the labeler core's left edge at x 160.16. A station or corridor that names several
regions takes their union. A region name ending in ``#`` stands for a family of regions, and each member takes the one
numbered by the first index in its name, so ``engine[5].u_engine.rec_data[3]`` takes ``engine_tile_5`` and
``u_input.column[1].station_data[0]`` takes ``engine_column_1``.

The layout holds every register station in its region from global placement on (``flow/station_regions.tcl``, sourced
by ``flow/place.tcl``). A first timing-driven global placement shows where each station register wants to be. Each
register then takes the free site inside its region nearest to that place and is fixed there, and a second global
placement places the other cells around the fixed stations. Detailed placement, repair, scan stitching, the clock tree
and the ECO stage do not move fixed cells.

Placement regions and groups (``odb::dbRegion_create`` with ``dbGroup_create``) are not used. The placer and the
legalizer of the layout tool both keep every cell outside a group out of its region, also when the region is typed
inclusive or suggested. With the station regions as groups, global placement counted the rest of the design at 85% of
the free area left outside them and raised its target density from 0.45 to 0.85. Legalizing run 12's global placement
with the regions as groups (the column and slot-state stations put into regions that do not overlap, for the trial)
moved the cells by 92 um on average and nearly tripled their wire length, from 994,119 to 2,863,027 um. The legalizer
also gives each site to one region only, so it fails (DPL-0036) where regions overlap, as the engine tiles, columns and
the engines do.

``make station-regions`` counts the station registers outside their regions in the DEF of every stage that has one,
and with ``STATIONS_BEFORE`` set to another DEF, how far each station's registers moved from it.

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
is the regions of its two stations, and in addition the regions that the box between the two stations crosses. A family
of engine tiles or columns counts as the engines there. Only the record segment crosses other regions: from the engine
tiles to the labeler core it passes the inner corner and the band. Four corridors take one region more, because the
layout routes part of their wire there: the trunk's repeaters and the beat-acceptance logic between the port and trunk
valid bits lie just below the input strip (the engines), the slot flags' wire runs along the right edge of the engines
(the band), and the label map's address wire between channels runs along the foot of the labeler core. The wire must
stay within the corridor and on the listed layers, which are the flow's signal layers. The specification's bus plan
named M6 and M7 for the broadcast and the records. The flow does not steer these nets to those layers, and the table
does not require them.

A segment may carry up to four repeaters (buffers, inverters and hold buffers) for each capture pin. This allows the
inverter that the flops' inverted output calls for, two buffers over the stage's span of at most 150 um, and one hold
buffer. The record segment spans up to 300 um, from the tile of engine 0 to the collector, and takes eight a pin. At
about 50 ps per 100 um of buffered wire at SS the span costs some 150 ps of the cycle, and the segment met setup by
72.6 ps. The budget is a rule of this plan, and timing does not derive it.

.. csv-table::
   :file: bus_plan/segments.tsv
   :delim: tab
   :header-rows: 1

Stations against run 12
-----------------------

Every station keeps the specification's region, and none departs from it. The first layout with the stations fixed in
their regions (the flow of commit 9f9fd8c on branch ``regions``, run from global placement on) has no station register
outside its region at any stage from global placement to the ECO stage (``make station-regions``), and no station
register moved between the global placement and the ECO stage. The same plan on run 12's database finds 840 of the 4,256
registers outside their regions, in 19 stations.

The table gives, for each group of stations, how many registers run 12 places outside the regions and how far the
registers moved between the two global-routed databases, measured between cell centres along x plus along y.

=================================== ========= ============== ============ ==========
Stations                            Registers Run 12 outside Median move  Most
=================================== ========= ============== ============ ==========
Input port and credit registers     200       8              0.1 um       118.4 um
Trunk                               192       45             0.1 um       83.3 um
Column stations                     386       182            1.4 um       45.1 um
Engine write registers              1,536     43             0.1 um       11.8 um
Engine record registers             320       320            198.2 um     288.1 um
Slot flags and slot-state stations  48        36             48.6 um      136.9 um
Collector and record queue          680       0              0.1 um       1.4 um
Label-map word, request and return  145       60             0.4 um       166.5 um
Label-map stations                  300       1              0.0 um       43.7 um
Output record and pass register     254       145            3.4 um       55.0 um
Skid buffer and port registers      195       0              0.1 um       1.0 um
=================================== ========= ============== ============ ==========

The record registers moved most, from beside the collector back into the tiles of their engines, and the return
registers from the foot of the band up into the labeler core. The credit control and the second slot-state station
moved from the right engine column up into the input strip.

The timing of both layouts, as the global route and ECO stages report it:

======================================= ==================== ====================
Figure                                  Run 12               9f9fd8c
======================================= ==================== ====================
Global route, first route, setup func   -27.3 ps             +0.7 ps
Global route, first route, hold         +4.5 ps              -8.5 ps
Global route, setup func SS             +5.2 ps              +7.6 ps
Global route, hold FF, every mode       +15.8 ps             +6.6 ps
ECO, setup func SS                      +10.4 ps             +0.6 ps
ECO, hold FF, func                      +3.4 ps              +8.0 ps
ECO, hold FF, shift and capture         +5.7 ps              +8.0 ps
Hold buffers, clock tree stage          4,194                3,022
Hold buffers, global route stage        350                  5,949
======================================= ==================== ====================

The segments whose stations moved most, routed (``make bus-plan`` figures of the ECO database, setup at SS):

================================================ =============== =============== ================= ==================
Segment                                          Setup, run 12   Setup, 9f9fd8c  Repeaters, run 12 Repeaters, 9f9fd8c
================================================ =============== =============== ================= ==================
feature records ``record`` -> ``collect``        +124.7 ps       +72.6 ps        0                 296
credit return ``column_valid`` -> ``pending``    +47.5 ps        +70.8 ps        1                 4
slot state ``busy_station`` -> ``busy_seen``     +231.6 ps       +200.9 ps       6                 29
label map read ``map_read`` -> ``return``        +129.0 ps       +113.4 ps       0                 39
output ``record`` -> ``pass``                    +71.1 ps        +100.6 ps       75                77
input broadcast ``link_data`` -> ``port_data``   +23.4 ps        -0.3 ps         595               668
================================================ =============== =============== ================= ==================

Holding the records in their tiles costs the record segment 52 ps of its slack, and the segment still meets setup by
72.6 ps, so no region was changed for timing. The clock tree stage's hold repair ran out of setup slack (with
the worst setup slack taken from 13.8 to 0.2 ps by the cells that it moved) and ended at +0.04 ps against its margin of
5 ps, so the global route stage padded the many endpoints that met hold narrowly. Those hold buffers lie in every tile,
the input strip and the labeler core, not at one station, and the worst hold endpoints are the block buffers' write data
pins. The ECO stage's worst setup path is an input pin (``in_data[186]``) through four hold buffers to its port
register.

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

The plan refuses a regions table that differs from the specification's. On run 12's database the check fails
with 19 lines on stations, the 840 registers counted above, and 15 on corridors. On the first layout with the stations
fixed (branch ``regions``) every station and corridor passes, and the check fails with three lines::

    FAIL setup input_broadcast link_data -> port_data: -0.3 ps at SS
    FAIL repeaters label_map_write station -> map_write: 1024 (234 inverters, 8 buffers, 782 hold buffers), the plan allows 936
    FAIL repeaters label_map_read station -> map_address: 321 (66 inverters, 5 buffers, 250 hold buffers), the plan allows 264

The port registers and the label map's stations stand where run 12 placed them (median move 0.1 and 0.0 um), so these
come from the hold repair described above and not from the regions. The input paths carry up to four hold buffers in
series, which take the setup slack of the worst input pin from +23.4 to -0.3 ps.

``make bus-plan-check-bad`` shows that the check refuses three bad inputs, each with FAIL lines that the plan and the
routed design do not give. The first is the plan with the output port registers moved into the engine columns
(``tests/cases/bus_plan_station_moved.tsv``)::

    FAIL station output port_data: 65 of 65 registers outside engines, up to 266.4 um (u_output.port_data[63]$_DFFE_PP_ at 426.6, 186.7, outside engines)

The second is the routed design with one station register left free: ``tests/cases/bus_station_free.py`` copies the
ECO stage's DEF into the build folder with the first record register of engine 5 moved to (300, 190), in the labeler
core, and the check reads the station registers' places from that copy (``--placement``)::

    FAIL station feature_records record: 1 of 320 registers outside engine_tile_#, up to 140.5 um (engine[5].u_engine.rec_data[0]$_DFFE_PP_ at 300.7, 190.1, outside engine_tile_5)

``make station-regions-bad`` shows that the count of registers outside their regions refuses the same DEF.

The third is the routed netlist with one register added in front of the D pin of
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

The figures below come from the database of run 17 (commit 5afae3e), the layout of release 1.1; runs/14_signoff_of_run_17.rst
sets them beside run 12's, which the paragraph after the table describes.

.. include:: bus_plan_figures.rst

In run 17 every segment meets setup and hold; the tightest setup is the output skid buffer to the port registers
(+6.5 ps) and the tightest hold the write data into the block buffers (+18.0 ps).

Every segment met setup and hold in run 12. The tightest were the input pins to the port registers (+23.4 ps) and the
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
