Modra-SCC specification
=======================

Modra-SCC is the screen-content region classifier of the screen-sharing encoder chip. It receives the changed 16x16
blocks of up to 16 remote desktops on a credit link, classifies each block as text, graphics or video, joins agreeing
blocks of a frame into regions, and sends mode decision one 64-bit record per changed block on an AXI4-Stream port. It is
one flat ASAP7 block with the top module ``scc``, signed off at 1.41 GHz (709 ps) at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV.

The ports, the registers and every rule that predicts the records, the credits and the ring responses are given in
*Modra-SCC interface* (doc/interface.rst). This document describes how the block implements them and derives its sizes,
budgets and margins. Figures called planned are design targets, and figures that depend on the SRAM timing or power are
estimates, because the kit's SRAM models exist for the typical corner only and are derated by 10%. Measured figures are
in the README and in runs/, each with its run.

The RTL is frozen at commit c515de7, and the outline below was fixed on its netlist. A later RTL change needs a reason
from a sign-off report, the design review or a failing test, and is recorded in runs/ with it. One such change has been
made: every memory clock pin got a clock gate of its own (runs/06_memory_clock_gates.rst), because the power report of
run 10 charged the memories 211 of the block's 254 mW, most of it on clock edges of cycles without an access. The
outline and the pins did not move with it, since they are data (flow/outline.json).

Throughput
----------

Each feature engine processes one pixel a cycle, so a block occupies an engine for 256 cycles. Block n since reset goes
to engine n mod ENGINES, and the block accepts one block every 256/ENGINES cycles. The input link carries eight pixels a
beat, so at eight engines the link and the engines are both fully loaded.

======= ================ ========== ==========================================
ENGINES Cycles per block Gpixel/s   4K60 desktops with every block changed
======= ================ ========== ==========================================
4       64               5.64       11
5       51.2             7.05       14
6       42.7             8.46       17
7       36.6             9.87       19
8       32               11.28      22
======= ================ ========== ==========================================

A 4K60 desktop with every block changed carries 3840 x 2160 x 60 = 0.498 Gpixel/s, so 16 desktops need 7.96 Gpixel/s.
Eight engines give 8 x 1.41 GHz = 11.28 Gpixel/s, which is 42% above that need. ENGINES is planned at 8 and accepted from
4 to 8. Below six engines the block no longer covers 16 fully changed desktops. At every count below eight a sender at
one beat a cycle outruns the engines, and the credits pace it to one block per 256/ENGINES cycles.

Units
-----

============================= ============================================================================================
Unit                          Contents
============================= ============================================================================================
``scc_input``                 port registers, beat and block counters, engine selection, broadcast stations, credit control
``scc_engine`` x ENGINES      block buffer writer and reader, histogram counter, histogram scan and clear, Sobel
                              statistics, class vote, feature record (parameter INDEX)
``scc_collect``               feature-record station, collection in block order into the labeler's record queue
``scc_labeler``               find and union on the region table, region statistics, previous-row buffer, label map,
                              frame-end resolve, output pass
``scc_output``                two-entry skid buffer, AXI4-Stream port registers, core counters
``scc_ring``                  ring node (ring domain)
``scc_regs``                  register bank, STATUS, snapshot, crossings between the core and ring domains
``scc_clock_reset``           clock multiplexers, reset synchronizers, the plain flops that drive the synchronous resets
wrappers                      ``scc_sram_*`` and ``scc_regfile_64x64`` (one per macro type), ``scc_clock_gate``,
                              ``scc_clock_mux``, ``scc_sync``
============================= ============================================================================================

Data flows from the input link at the top of the tall leg, through the engines, to the labeler at the inner corner, and
along the bottom band to the output at the right edge (see Floorplan).

Input and credits
~~~~~~~~~~~~~~~~~

``scc_input`` registers each beat at the pin and broadcasts it through a trunk station and a column station to the
engine write registers. Only the selected engine writes the beat. The write has priority over the engine's own reads, so
every beat reaches its block buffer at the fourth edge after capture.

The credit for beat j is returned once beat j is written and the buffer slot of beat j+12 is free. Slot state comes back
from the engines through two stations and is taken conservatively. A slot counts as busy from the capture of its first
beat until the engine's own busy flag has come back, so a stale free flag is never taken for a new block. The initial
credits are timed by ``scc_input``'s own counter from the release of ``rst``, and are given only once ``init_done`` (the
AND of every unit's post-reset clear) is high.

Feature engine
~~~~~~~~~~~~~~

Each engine double-buffers blocks in one 64x256 single-port SRAM, one beat a word and 32 words a slot. A write burst can
hold the port for 32 cycles, while the engine consumes four words of the other slot at eight pixels a word. The reader
therefore keeps at least four words read ahead and reads only in cycles without a write.

Each pixel's 9-bit colour bin selects a word (bits 8:3) and a byte lane (bits 2:0) of a 64x64 bank holding eight 8-bit
counts a word. The count is a read-modify-write at one pixel a cycle. A pixel's word is read at edge t, incremented with
saturation and registered at t+1, and written with the lane's write mask at t+2. The two younger pixels read the word
before that write has landed, so each takes the newer count from the increment or write register when bank and word
match. Two banks alternate by block. While one counts, the other is scanned for distinct, the dominant bin and coverage
and is cleared behind the scan, 64 cycles of the 256 available. The scan of a bank starts only after the last update of
its block has been written.

The Sobel unit computes luma per pixel and forms the 3x3 window from two 16-entry line buffers, so the 196 interior
magnitudes are ready as the block streams in. The vote applies the class rule of the interface with the thresholds held
in the core. The engine holds its record (position, own class, dominant bin) until ``scc_collect`` takes it.

Output and ring
~~~~~~~~~~~~~~~

``scc_output`` drives the AXI4-Stream port registers from a two-entry skid buffer, which absorbs the cycle that the
registered ``out_tready`` adds to the ready path. The core counters count at the port handshake and are reset by ``rst``.

``scc_ring`` forwards bytes at a fixed latency and executes the accesses to address 0x53 on the bank in ``scc_regs``.
Every signal that crosses between the domains goes through ``scc_sync`` or is data held stable and qualified by a
synchronized handshake.

======================== ============== =================================================================================
Crossing                 Direction      Method
======================== ============== =================================================================================
threshold bank (72 bits) ring to core   holding register, stable from request to acknowledge, four-phase handshake
counter snapshot         core to ring   copied at one clk edge into a register, held until the ring has read it,
                                        four-phase handshake
core reset indication    core to ring   ``rst`` through ``scc_sync`` (reset value 1). The ring abandons a pending
                                        snapshot and marks the bank for transfer.
======================== ============== =================================================================================

Class counters of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds the TEXT, GRAPHICS and VIDEO counters of the interface and reads 0x02 from VERSION. The counters join
the core counters in ``scc_output``. ``sent_class`` takes ``port_data[31:30]`` in the cycle of the port handshake, as
``sent_unlabeled`` takes bit 43, and the counter of that class counts at the next edge together with ``cnt_blocks``.
The new flops load only from the port registers and from ``sent``, so nothing is added to the path of ``out_tready`` or
to the skid buffer's ready path.

The sum rule rests on the region class of a record, which is never 3. A labeled block takes the class that the resolve
decided for its root, and the resolve writes only 0, 1 or 2. An unlabeled block takes its own class from the vote, which
is 0, 1 or 2 as well and is kept in the label field of its label-map entry. Class code 3 marks an empty or unlabeled
entry in the label map and never reaches bits 31:30 of a record. Every counted record therefore advances exactly one
class counter with ``cnt_blocks``, and TEXT + GRAPHICS + VIDEO equals BLOCKS modulo 2^24 at every clk edge.

================================================ ============== ======== ====== ==========
Register                                         Module         Clock    Bits   Reset
================================================ ============== ======== ====== ==========
``cnt_text``, ``cnt_graphics``, ``cnt_video``    ``scc_output`` clk      3 x 24 ``rst``
``sent_class``                                   ``scc_output`` clk      2      ``rst``
``snap_hold[127:56]``                            ``scc_regs``   clk      72     none
``snap_text``, ``snap_graphics``, ``snap_video`` ``scc_regs``   ring_clk 3 x 24 ``ring_rst``
================================================ ============== ======== ====== ==========

The held copy ``snap_hold`` grows from 56 to 128 bits and is still loaded from every counter at the one clk edge of
``snap_capture``. Release 1.1's fields keep their bits, and the new ones lie above them:

============== ==================
Bits           Counter
============== ==================
15:0           ``cnt_unlabeled``
31:16          ``cnt_frames``
55:32          ``cnt_blocks``
79:56          ``cnt_text``
103:80         ``cnt_graphics``
127:104        ``cnt_video``
============== ==================

The ring loads all six snapshot registers from ``snap_hold`` at ``snap_done``, so the crossing is unchanged: the held
bits are stable from the capture until the ring has read them, and the four-phase snapshot handshake qualifies them.
The read multiplexer of ``scc_regs`` answers 0x20 to 0x28 with the bytes of the new snapshot registers and marks them
as existing and read-only. The counters add 218 flops: 74 in ``scc_output`` and 144 in ``scc_regs``.

Ring node of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The ring reset clears ``in_valid`` and ``mid_valid``, and a byte is indexed 0 when ``mid_valid`` is 0, so without more
state the first byte taken after the release would always start a packet. Release 1.2 adds ``in_sampled`` and
``mid_sampled``, which follow ring_in_valid at every ring_clk edge and have no reset. When ``mid_valid`` is 0 and
``mid_sampled`` is 1, the sample before the byte was valid, so the byte continues a run and is indexed 4: it is forwarded
unchanged and not interpreted. Outside a ring reset ``mid_sampled`` equals ``mid_valid`` and the index is as before.

Memories
--------

Every SRAM sits behind a wrapper. All macros have their pins on one long edge on M4 and obstruct M1 to M4.

===================== ================== ===== ================ =========== ===========
Use                   Macro              Count Size (um)        Area (um2)  Power (mW)
===================== ================== ===== ================ =========== ===========
Block buffer          fakeram7_64x256    8     33.25 x 46.8     12,449      20.0
Histogram bank        fakeregfile_64x64  16    8.36 x 28.0      3,745       19.2
Region table          fakeram7_2048x39   3     20.33 x 166.6    10,161      9.0
Label map             fakeram7_2048x39   6     20.33 x 166.6    20,322      18.0
Previous-row buffer   fakeram_256x64     1     16.72 x 42.0     702         1.5
Resolved-class table  fakeram_256x128    1     16.72 x 84.0     1,404       2.5
Total                                    35                     48,784      70.2
===================== ================== ===== ================ =========== ===========

The powers are estimates (3.0 mW for each 2048x39, 2.5 mW for each 64x256 and 256x128, 1.5 mW for the 256x64 and 1.2 mW
for each 64x64). A read returns its word after the edge that samples it, and the design uses ``rd_out`` only in the
cycle after a read that it issued.

Labeling
--------

The labeler forms regions by raster connected-component labeling with union-find. Frames are told apart by an internal
frame count that advances at every end-of-frame block, never by the frame number in ``in_pos``. A 256-bit column valid
vector, cleared at the first block of each frame, marks the previous-row entries written in the current frame.

Union-find
~~~~~~~~~~

A block without an agreeing neighbour takes the next label and becomes its own root. A block that agrees with one
neighbour joins that neighbour's root. When the left and up roots differ, the larger root is pointed at the smaller one,
so every parent is smaller than its child and the root of a region is its smallest label. Labels are given in block
order, so a block's label never exceeds the number of changed blocks before it in the frame, and a region's root is its
first block in raster order.

The region table holds, for each of the 2,048 labels, its parent (11 bits), its votes for each class (16 bits each,
because a frame holds up to 36,864 blocks) and its extent (first and last column and row, 8 bits each). These 91 bits
fit in the 117 bits of the three 2048x39 macros, which share one address. A union adds the votes and widens the extent
of the surviving root.

Run labels and path compression
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The previous-row buffer holds one entry a column: run label, own class, dominant bin and row. The run label is the label
of the block's horizontal run of agreeing blocks, and every union made within a run also points the run label at the new
root. A find from the next row therefore ends in one step, unless a later union merged the region again. A find of more
than one step rewrites every label it met to the root, so a link is followed as an intermediate step at most once before
it is short-cut.

Each find step, from the region-table address to the next parent address, takes one cycle (see Timing budget).

Label map
~~~~~~~~~

The label map holds the label (11 bits) and own class (2 bits) of each block of the frame, three 13-bit entries to a
39-bit word. A block's position is row x 256 + column (0 to 36,863), its word is position / 3 and its entry position mod
3. The 12,288 words fill six 2048x39 macros, word w lying in macro w / 2048 at address w mod 2048. A row spans 86 words,
and words at row boundaries hold entries of two rows.

================ ============ =====================================================
Class code       Label field  Meaning
================ ============ =====================================================
0, 1, 2          label        labeled block with that own class
3                2047         no block (the cleared value, all 39 bits set)
3                own class    changed block left unlabeled, all 2,048 labels used
================ ============ =====================================================

The labeler assembles a word in a register and writes it once, as it leaves the word. Entries without a block keep the
cleared value.

Frame end
---------

Resolve
~~~~~~~

After the end-of-frame block of frame F is labeled, the resolve sweep visits labels 0 to N-1 of F in increasing order at
about one label a cycle. A root's class is decided from its votes and extent by the rule of the interface. Every other
label copies its parent's result, which is already resolved because the parent is smaller. The result of label l is the
pair (root label, region class).

The resolved-class table (256x128) holds eight labels of 16 bits to a word. Each entry holds the root label in bits 10:0
and the region class in bits 12:11. The root label must be sent so that all blocks of a region carry one label, and with
16 bits a label the table holds exactly one frame. The resolve of F therefore starts only after every record of F-1 has
been sent. Otherwise two short frames after a large one would resolve into entries that the large frame's pass still
reads. The table has no write mask, so results are collected a word at a time and written once. A parent read that hits
the open word or a write in flight is taken from the register instead of the table.

Output pass
~~~~~~~~~~~

The output pass starts with the resolve and trails its pointer. It visits only the rows that a 144-bit row vector marks
as touched by F, reads each label-map word in them, sends one record for each changed block and clears each word that
held a block. The pass seldom waits for the resolve. A block's label is at most its index among the frame's blocks,
which is the number of records sent before it, and the resolve passes about one label a cycle while the pass sends at
most one record a cycle. The resolve and the pass share the table's single port, the closing write taking precedence and
the two reads alternating.

Interlocks
~~~~~~~~~~

Labeling of F+1 runs during F's resolve and pass, under two interlocks:

* F+1 takes a new label only once F's resolve has passed it. Its finds touch only smaller labels and never meet the
  resolve.
* F+1 writes a label-map word that F's pass visits only after the pass has read and cleared it.

The resolve of F+1 waits for the last record of F. After a core reset the label map is cleared (all 12,288 words, the six
macros in parallel in 2,048 cycles) before the first credit.

Pass cost
~~~~~~~~~

Let F have B changed blocks in R touched rows and use N labels. The pass as built gives each label-map word of a touched
row one read, one clearing write and one cycle for each of its three entries, whether or not the entry holds a block, so
with ``out_tready`` high it takes four cycles a word, 344 cycles for the 86 words of a row. A record whose label lies in
another resolved-class word than the one read before waits two cycles for that word, and each untouched row costs one
cycle. For a touched row of b blocks, timed from its first word's first record to its last word's last, and for the
whole frame from its first record to its last:

    C_row  <=  344 + 2 b  cycles,

    C      <=  344 R + 2 B + (144 - R)  cycles.

Both hold while the label map and the resolved-class table are free. The resolve takes at most 9N/8 further cycles of the
table port (N parent reads and N/8 word writes), N being at most min(B, 2,048), and the next frame's labeling takes the
label-map port ahead of the pass, so either adds to C when it meets the pass. A full frame (B = 36,864, R = 144) costs at
most 123,264 cycles, about 10% of the 1,179,648 cycles in which the next full frame arrives. A frame of two blocks in rows
0 and 143 costs at most 834 cycles. A pass that skips empty entries and sends one record a cycle would bring a full frame
down to about 36,864 cycles; it is not built.

Back-to-back full frames never wait. Block k of frame F+1 reaches the labeler about 32(k+1) cycles after F's last block,
while F's pass clears word k/3 after at most about 4k/3 + 10 cycles, and F's resolve passes label k in about 9k/8 cycles.
A frame after a large one waits when its blocks lie in rows that the large frame's pass has not reached. Its first block
at position p waits for the pass cost of F up to word p/3, which is bounded by F's record count plus its empty words. Two
short frames after a large one wait longer, because the resolve of the first waits for the large frame's last record and
the second then needs labels behind that resolve. A wait beyond about 1,000 cycles (see Labeler load) withholds credits,
as the interface allows.

Clocks and modes
----------------

========== ========== ======== ============== ============ ========================================
Clock      Port       Period   Setup margin   Hold margin  Drives
========== ========== ======== ============== ============ ========================================
core       clk        709 ps   21.3 ps (3%)   10 ps        input, engines, labeler, output, SRAMs
ring       ring_clk   5 ns     150 ps (3%)    10 ps        ring node and register bank
scan       scan_clk   10 ns    300 ps (3%)    10 ps        every register in scan mode
========== ========== ======== ============== ============ ========================================

The three clocks are asynchronous. Each domain root has a clock multiplexer (``scc_clock_mux``) that selects ``scan_clk``
when ``scan_mode`` is 1, so all registers shift on one clock and chains may cross domains.

======== ========= ======= ================================ =====================================================
Mode     scan_mode scan_en Clocks                           Timed for
======== ========= ======= ================================ =====================================================
func     0         0       clk, ring_clk                    every functional path, the domains asynchronous
shift    1         free    scan_clk on both trees           the scan chains, the scan_en net and the capture paths
capture  1         0       scan_clk on both trees           hold between the core and ring trees
======== ========= ======= ================================ =====================================================

In capture the core and ring registers are clocked by one clock through two trees of very different insertion delay, and
the paths between the domains, which are asynchronous in func, become timed paths. Setup at 10 ns is easy, but hold
between the large core tree and the small ring tree needs its own timing run at every corner. Capture is therefore a
sign-off mode of its own, with the shift mode's clock and port limits.

The shift mode leaves scan_en free, because the chip changes it between shift and capture and its net is timed in no
other mode. The mode therefore times every scan flop's SE pin and every clock gate's test enable against scan_clk, with
the same 40% port budget and a minimum input delay of 0, so the chip may change scan_en at the reference arrival of
scan_clk. The layout repairs the net's hold at FF with the other paths of the mode. A clock gate's enable is then ENA
or SE, checked at the gate's clock pin, and the gated clock passes both edges. The capture paths are timed in shift as
well, since every scan flop may take its D input.

Clock distribution
~~~~~~~~~~~~~~~~~~

clk enters on the bottom edge at x 7.45 um. Its multiplexer is placed at the pin in low Vt, so the pin net is a few
microns long and carries no buffer. ring_clk's multiplexer stands at the ring_clk pin (x 102.2 um) the same way. The
tree builder grows the tree below each multiplexer, balanced with a skew limit of 25 ps. Three things are set by the
flow before it does:

* Every clock gate of registers is copied once for each clock region in which it has registers, and a region's share of
  more than 250 registers is cut at the median of its longer side, again and again until no part holds more. Each copy
  is placed at the centre of its registers and drives only them. The clock regions tile the core without overlap: the
  two halves of the input strip, the control region, the eight engine tiles, the inner corner, the two halves of the
  labeler core, the output strip, and the band from the engines' right edge to the output strip cut into one section
  around each of its five channels. A register belongs to the region that contains it, or else to the nearest one. The copies of a
  gate share its enable and test enable, so they are equivalent to the one gate, and the equivalence proof of the
  routed netlist covers them. In run 12 an engine's single gate drove 2,675 registers spread over 200 to 300 um.
* The 51 memory clock gates are held off the tree while it is built, as before.
* Gates and multiplexers are sized for the clock path (ICGx4 for register gates, low Vt for the multiplexers).

Each memory is then clocked ahead of the registers by an amount planned for its memory group. Its clock gate is placed
at its clock pin, clocks that pin alone, and takes its clock from the tree of its unit's gate, starting on the leaf
nearest to it. Where the level lies above the unit's gate, a copy of that gate is placed beside the memory gate. The flow moves each
memory gate one level at a time until its clock arrives within 5 ps of the planned amount ahead of the registers'
mean at the fast corner, with placement estimates. The three region-table macros take one clock, that of the first,
because the find loop runs between them.

================ ========================================== ======================= =========================
Memory group     Slack of paths from registers into it,     Planned ahead at FF     Cost at SS (about twice)
                 run 12, SS
================ ========================================== ======================= =========================
block buffer     +125.8 ps                                  50 ps                   100 ps
histogram bank   +64.0 ps                                   25 ps                   50 ps
region table     +87.7 ps                                   35 ps                   70 ps
label map        +260.8 ps                                  65 ps                   130 ps
previous row     +141.7 ps                                  55 ps                   110 ps
resolved class   +87.2 ps                                   35 ps                   70 ps
================ ========================================== ======================= =========================

An SRAM input needs 55 ps of hold after its 10% derate and the 10 ps hold margin, and a register at FF gives about 30
ps of clock-to-output and wire, so about 35 ps ahead at FF removes the hold buffers on most memory inputs. The memory
clock pins arrive at about 265 ps at FF and 530 ps at SS in run 12, so an amount at FF costs about twice as much at SS.
The early clock takes that from every path from a register into the memory, the enable of its clock gate included,
and gives it to every path out of the memory into a register. In run 12 the memory clock pins arrived 5 to 12 ps after the registers around
them, so the SS cost is about twice the amount plus that much. The planned amounts keep it below run 12's slack into
each group, and the histogram bank, whose counter writes back into the bank it read, gets the smallest. Where the
level that meets an amount lies above the unit's gate, the copy of the gate checks the unit's enable earlier by the
same amount, which the layout's slack check covers with the other gating checks.
scripts/memory_paths.tcl reports the slack of each class of memory path and the memory clock arrivals of a layout.

The plan of the re-spin set a tree of two arms: a north arm up the channel between the engine columns to the input
strip and an east arm low across the band to the output strip, each tapped once a region, on M6 and M7. Three layouts
of that tree at the clock tree stage (runs/10_clock_distribution.rst) came out later and with more hold buffers than
the builder's tree, and it is not used. The floor of its insertion follows from the distances along the arms. The
furthest registers are at the top of the output strip and at the right end of the labeler core, about 615 um from the
pin along the arms (410 um east and 205 um up), not the 450 to 470 um that the plan assumed, and the input strip's right
end is about 485 um away. On the arms of BUFx24 repeaters 150 to 200 um apart on M6 and M7 at double width, the
placement estimate at SS gave 41 to 51 ps per 100 um. With about 90 ps for the multiplexer and the first buffer, 35 ps
for a gate and 55 ps for two leaf levels, the floor is about 430 to 495 ps by the same estimate, against the target of
430 ps for the latest register.

Resets
------

The ASAP7 scan flops have no asynchronous reset, so every register except the reset synchronizers uses a synchronous
reset or none. Each reset is built as follows:

* The pin asserts a two-stage synchronizer asynchronously, and the synchronizer releases on the second edge of its own
  clock.
* Two plain flops follow the synchronizer. The second drives every synchronous reset of the domain (``rst`` in the core,
  active high), so both edges of every unit's reset are clocked and timed.
* Every clock gate of registers is held open while its domain's reset is high, so a reset can never leave a gated unit
  half cleared. The memories have no reset, and their gates follow their accesses only.
* ``scan_mode`` = 1 holds both synchronizers released.

With this structure ``rst`` is high from the second clk edge after ``rst_n`` falls, and every core register is reset at
the third edge. After ``rst_n`` rises, ``rst`` falls after the fourth edge, so edge 5 is the first with ``rst`` low. The
ring domain behaves the same way on ``ring_clk``, which is why the node takes the byte sampled at the fifth ring edge
after release. These counts hold when the pin changes outside the synchronizer's setup and hold window, and otherwise
move by one edge.

Minimum lengths
~~~~~~~~~~~~~~~

The core itself needs only three clk edges (2.1 ns) of ``rst_n``. The minimum of 20 ns is set by the ring domain, which
must see the core reset and drop its requests before ``rst`` falls. ``rst`` is high within two clk edges of the fall of
``rst_n``. The ring's synchronizer samples it within one ring_clk period, the second stage follows one period later, and
at the next edge the ring abandons a pending snapshot, marks the bank for transfer and drops its requests. Three periods
(15 ns) plus 1.4 ns for the two clk edges leave 3.6 ns of the 20 ns, and ``rst`` falls four clk edges (2.8 ns) after
``rst_n`` rises, so the dropped request has settled before the core samples it again.

``ring_rst_n`` needs at most three ring_clk edges (15 ns) to reset the node and the bank from an assertion at any phase,
``ring_out_valid`` included. The minimum of 20 ns (four periods) also covers the core side. The core sees the ring's
request fall through its two-flop synchronizer and returns its acknowledge to 0 within about four clk cycles (3 ns), long
before the ring's synchronizers release.

Both clocks must run while either reset is low. What each reset alone does is stated in the interface (section Resets).
In the core, a core reset clears every pipeline, the counters and the threshold copy. After release the labeler clears
the label map, each engine clears its histogram banks, and the frame state and valid vectors are reset. The label map
clear occupies edges 5 to 2,052, and ``scc_input`` raises the 12 initial credits from its own count of edges, which
leaves eleven edges before edge 2,064 for the ``init_done`` registers.

Floorplan
---------

Outline
~~~~~~~

The outline is an L, a 3:2 box of width W and height H with its top-right corner (W/2 by H/4) notched out for the PCIe
controller. The core is therefore 7/8 of the box. Utilization counts standard cells, taps and macros over the L, and is
62% at RTL freeze.

The outline was fixed at RTL freeze from the frozen netlist, which summed the synthesized cells with every flop counted
at the size of its scan twin, the macros and an estimate of the taps, divided by 0.62, and rounded the height up to four
rows and the width to two sites. The die, the core, the rows and every pin are now data in flow/outline.json, written
by scripts/freeze_outline.py from the final DEF of run 10, and the floorplan stage reads them and reports the
utilization that the netlist of the run gives over the frozen L. The placement check fails on a DEF whose die, rows or
pins differ from that file. With the memory clock gates (the only RTL change after the freeze) and the taps actually
inserted, the utilization is 61.6%.

========================= ============= ==================
Quantity                  Plan estimate At RTL freeze
========================= ============= ==================
Macros                    48,784 um2    48,784 um2
Standard cells            12,000 um2    16,098 um2
of which scan flops' size               1,982 um2
Taps                                    640 um2
Core at 62%               98,040 um2    105,918 um2 (61.9%)
Box W x H                 410 x 273 um  426.168 x 284.040 um
Notch W/2 x H/4                         213.084 x 71.010 um
========================= ============= ==================

The core is inset 2.16 um (eight rows) from the die on every side. Coordinates are in um from the die's lower-left
corner.

=================== ==================== ====================
Vertex              Die                  Core
=================== ==================== ====================
lower left          (0, 0)               (2.160, 2.160)
upper left          (0, 288.360)         (2.160, 286.200)
top of the notch    (217.404, 288.360)   (215.244, 286.200)
inner corner        (217.404, 217.350)   (215.244, 215.190)
right of the notch  (430.488, 217.350)   (428.328, 215.190)
lower right         (430.488, 0)         (428.328, 2.160)
=================== ==================== ====================

The die covers 109,004 um2 and the core 105,918 um2. Hold buffers, repair and the clock trees come on top of the
synthesized cells, so the placed utilization is higher than 62%.

Regions
~~~~~~~

Every region is derived from the frozen outline (flow/outline.json), the floorplan quantities of flow/settings.tcl and
the macro edges that flow/floorplan.tcl computes from them. Coordinates are in um from the die's lower-left corner.
The table below is the regions' record. ``doc/bus_plan/regions.tsv`` is written from it by ``make bus-regions``, and the
bus plan's tools refuse a copy that differs.

The floorplan quantities are the core inset (2.16 um), ``top_strip`` (11 um), ``control_height`` (60 um),
``engine_width`` (79 um), ``engine_columns`` (2), ``engines_per_column`` (4), ``channel`` (10 um), ``back_to_back_gap``
(0.432 um), ``output_strip`` (18 um) and ``upper_memories_x`` and ``upper_memories_y`` (160 and 170 um from the core's
lower-left corner). An engine tile is (284.04 - 11 - 60) / 4 = 53.26 um tall, counted down from the input strip. The
band's macros stand on the core's bottom edge and are 166.6 um tall, so the band top is at y 168.76. The band is laid
from its left end, which is the core's right edge less the output strip and the band's width (nine macros of 20.33
um, five channels and four gaps), and each macro is moved right onto the site grid. A label-map pair faces its channel
with the pin edges of its two macros, the even macro mirrored so that its pins are on its right edge.

=================== ======== ======== ======== ======== ===============================================================
Region              x0       y0       x1       y1       Edges
=================== ======== ======== ======== ======== ===============================================================
link_edge           0.000    286.200  217.404  288.360  Die's left edge to the notch, core's top edge to the die's top
                                                        edge. Only the input link's pins lie here.
input_strip         2.160    275.200  215.244  286.200  Core's left edge to the notch, ``top_strip`` below the core's
                                                        top edge up to that edge.
engines             2.160    62.160   160.160  275.200  Core's left edge to ``engine_columns`` x ``engine_width``
                                                        right of it, ``control_height`` above the core's bottom edge
                                                        up to the input strip.
engine_column_0     2.160    62.160   81.160   275.200  The first ``engine_width`` of the engines, full height.
engine_column_1     81.160   62.160   160.160  275.200  The second ``engine_width`` of the engines, full height.
engine_tile_0       2.160    221.940  81.160   275.200  Column 0, the first tile height below the input strip.
engine_tile_1       2.160    168.680  81.160   221.940  Column 0, the second tile height.
engine_tile_2       2.160    115.420  81.160   168.680  Column 0, the third tile height.
engine_tile_3       2.160    62.160   81.160   115.420  Column 0, the fourth tile height, down to ``control_height``.
engine_tile_4       81.160   221.940  160.160  275.200  Column 1, the first tile height below the input strip.
engine_tile_5       81.160   168.680  160.160  221.940  Column 1, the second tile height.
engine_tile_6       81.160   115.420  160.160  168.680  Column 1, the third tile height.
engine_tile_7       81.160   62.160   160.160  115.420  Column 1, the fourth tile height, down to ``control_height``.
control             2.160    2.160    160.160  62.160   Core's left edge to the engines' right edge, core's bottom
                                                        edge up to ``control_height``.
inner_corner        160.160  168.760  215.244  275.200  Engines' right edge to the notch, band top up to the input
                                                        strip. The two upper memories stand at ``upper_memories_x``
                                                        and ``upper_memories_y``, ``channel`` apart.
band                160.160  2.160    410.534  168.760  Engines' right edge to the right edge of label_map 5, core's
                                                        bottom edge up to the band top. It reaches 0.206 um into the
                                                        output strip, because the macros stand on the site grid.
label_map_channel_0 277.910  2.160    287.928  168.760  Pin edges of label_map 0 and 1, core's bottom edge up to the
                                                        band top.
label_map_channel_1 329.048  2.160    339.066  168.760  Pin edges of label_map 2 and 3, as above.
label_map_channel_2 380.186  2.160    390.204  168.760  Pin edges of label_map 4 and 5, as above.
labeler_core        215.244  168.760  410.328  215.190  Inner corner (the notch's left edge) to the output strip, band
                                                        top up to the notch's lower edge.
output_strip        410.328  2.160    428.328  215.190  ``output_strip`` left of the core's right edge, core's bottom
                                                        edge up to the notch's lower edge.
stream_edge         428.328  0.000    430.488  217.350  Core's right edge to the die's right edge, die's bottom edge up
                                                        to the notch. Only the output stream's pins lie here.
=================== ======== ======== ======== ======== ===============================================================

The units take the regions as follows.

======================= ===================================================================================================
Region                  Contents
======================= ===================================================================================================
input_strip             input port registers, trunk station, credit control (pending count, credit register) and the
                        second slot-state station
engine tiles            each engine's block memory, histogram banks, write register, record register and slot flags, in
                        the tile of its own index
engine columns          the column stations of the broadcast, one in each column
engines                 the first slot-state station, with the broadcast trunk down the middle
inner_corner            previous-row buffer and resolved-class table
band                    region-table macros at the inner-corner end, the label map in three pairs
label-map channels      the label map's write and address stations, each beside its pair
labeler_core            collector, record queue, find, union and resolve, the label map's request and return
                        registers, and the output pass
output_strip            skid buffer and output port registers
control                 ring node, register bank, clock multiplexers, reset synchronizers
======================= ===================================================================================================

The layout fixes every station register of the bus plan (doc/bus_plan.rst) in its region from global placement on,
so the plan directs the placement and is not fitted to it. The input link takes the tall leg's top edge and the output
stream the lower leg's right edge. Clocks, resets, ring and scan pins sit on the bottom edge at left, and the notch
edges carry no pins. The nine 166.6 um tall memories fit beside the engines in neither leg, so they form the bottom
band, flush with the core edge.

Channels in the labeler band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From left to right the band holds the third region-table macro with its pin edge facing the first channel, then the
first and second region-table macros, whose pin edges face the second channel, then three
label-map pairs whose pin edges face a common channel each. The other macro edges stand back to back, 0.432 um apart,
because their M4 edge shapes break the spacing rule when they abut. The band is 234.7 um wide, nine macros of 20.33 um,
five channels of 10 um and four gaps.

A 10 um channel offers about 270 vertical tracks on M3, 200 on M5 and 150 on M7. A label-map pair brings 2 x 92 signal
pins (address, write data, read data, enables and clock), so the pins take about a third of the vertical tracks and the
rest carry the channel's stations and repeaters. The find logic holds no station of the bus plan, so it has no
region of its own: placement puts it between the region-table pins and the labeler core, and the find loop's slack in
each run shows where it went. Its address reaches the third macro across two macro widths (about 40 um).

Timing budget
-------------

Path budgets at SS (planned, with the kit's scan flop at about 90 ps clock-to-output and 30 ps setup, and the SRAMs at
240 ps clock-to-output and 55 ps setup after their 10% derate):

====================== ========== =========== ========== ============= =====================
Path                   Period     Launch      Capture    Uncertainty   Logic, after 5% OCV
====================== ========== =========== ========== ============= =====================
flop to flop           709 ps     90 ps       30 ps      21.3 ps       about 530 ps
SRAM to flop           709 ps     240 ps      30 ps      21.3 ps       about 400 ps
flop to SRAM           709 ps     90 ps       55 ps      21.3 ps       about 520 ps
SRAM to SRAM           709 ps     240 ps      55 ps      21.3 ps       393 ps, about 375 ps
====================== ========== =========== ========== ============= =====================

The memories are clocked ahead of the registers by the amounts of the Clock distribution section, so an SRAM-to-flop
path gains and a flop-to-SRAM path loses about twice the planned amount at SS: 50 to 130 ps by memory group. The
only SRAM-to-SRAM path is the find loop between the region-table macros, which share one clock, so its budget does not
move. The histogram counter's read and write of one bank pass through the increment register. A direct path from one
memory group into another would lose twice the difference of their amounts, and ``scripts/memory_paths.tcl`` reports
every path between memories of a layout.

The flop-to-flop figure includes about 10 ps of OCV on the clock branches not common to launch and capture. At 35 to 40
ps for a loaded gate at SS it allows about 13 gate levels, roughly a 16-bit adder and a multiplexer. SLVT cells are
capped at 25% of all cells, so long paths are cut in the RTL rather than bought with threshold voltage. Fan-out from one
flop to several engines goes through pipeline stations.

Find loop
~~~~~~~~~

One find step is an SRAM-to-SRAM path through the region table. The parent leaves ``rd_out`` at 240 ps, is compared with
the label just read (an 11-bit equality, four levels), and selects through a two-level multiplexer either itself or the
next request as the address for the next edge. Six levels and the wire to the three macros take about 280 ps of the
375 ps, leaving about 95 ps. The same compare decides each region-table macro's access, which enables its clock gate,
and that gate's enable is checked at the gate's clock pin, one gate delay (about 35 ps at SS) ahead of the macro's clock.
The enable therefore has about 60 ps to spare. The three macros share one clock, so the early memory clock moves
neither check.

Histogram read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The count's longest step runs from the bank's ``rdata_out`` through the lane select (three levels), the bypass select
(two levels, its controls registered a cycle earlier from the address compares) and the saturating 8-bit increment (about
four levels) into the increment register. Nine levels take about 340 ps of the 400 ps SRAM-to-flop budget. The write
then leaves a register, so the write port sees a flop-to-SRAM path, which the bank's early clock shortens by about
twice its planned amount at SS.

Ports
~~~~~

======================== ========== =========================================================================
Port path                Outside    Inside
======================== ========== =========================================================================
pin to port register     320 ps     about 340 ps, including the register's setup
port register to pin     285 ps     about 360 ps, including the register's clock-to-output
ring pins                2.5 ns     more than 2 ns
======================== ========== =========================================================================

The outside budgets count from the mean clock arrival at the block's registers, in every mode, and the hand-off
views carry that arrival as the clock's latency (doc/integration.rst). The inside figures are 709 ps less the outside
budget and the 21.3 ps uncertainty, after the 5% derate on the inside path and on the clock branch to the port
register, which assumes the port register within a few ps of the mean; the clock check holds it within 5% of the
period or 30 ps. Every data port is registered at the edge where it enters, so only
the pin wire and its buffers use this time.

Bus plan
--------

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 12 14

   * - Path
     - Route (planned)
     - Stations
     - Layers
     - Latency
   * - Input broadcast
     - top strip, down the engine trunk, across to each tile
     - port register, trunk, column, engine write register
     - M6, M7
     - SRAM write at edge 4
   * - Credit return
     - credit control to ``in_credit`` in the top strip
     - credit register
     - M2 to M4
     - credit at edge 5 to 9
   * - Slot state
     - engine tiles up the trunk to credit control
     - two
     - M7
     - 2 cycles
   * - Feature records
     - tile to the collector at the inner corner
     - tile register, one station
     - M6, M7
     - 2 cycles
   * - Label map
     - labeler core along the bottom band
     - one each way
     - M6 over the macros
     - write 2, read 4
   * - Output
     - output pass to the right edge
     - one station, skid buffer, port register
     - M6 over the macros
     - 3 cycles

Latencies count edges after the capturing or issuing edge. Repeaters are placed by the router. Each path's worst routed
slack and transition will come from the routed database, and none is available yet. Each stage spans at most about 150 um,
which a buffered M6 or M7 wire crosses well within a cycle.

Credit loop
~~~~~~~~~~~

A beat launched by the sender after edge e is captured at edge e+1. Its credit is sampled high 5 edges later, at edge e+6,
where the sender counts it, so a credit returns for reuse after 6 cycles. A sender at one beat a cycle
therefore needs 6 credits in the loop. The other 6 of the 12 absorb a slot that frees late by up to 6 cycles and a
credit that a late slot holds back, up to the link's bound of 9 cycles.

Beat credits take the in_credit cycle ahead of the initial credits. If the 12 initial credits went out first in 12
consecutive cycles, a sender that starts at full rate would have its first beat credits queued behind them, and every
later credit would leave 11 cycles after its beat, above the bound of 9, until the sender paused.

Block-buffer slots
~~~~~~~~~~~~~~~~~~

At eight engines and one beat a cycle, block m is captured in cycles 32m to 32m+31 and engine m mod 8 processes it from
about 32m+38 to 32m+293, once the block's write burst has left the buffer port. Its slot is reused by block m+16, and the
credit that first needs that slot is the credit of beat 32(m+16) - 12, due at about 32m+505. The engine's reader frees the
slot when it reads the slot's last word, about 45 cycles before processing ends, and credit control sees it free two
cycles later, at about 32m+248. That leaves about 255 cycles of slack, the time that the engines may be held up before a
credit is late.

Labeler load
------------

At eight engines the labeler receives one record every 32 cycles. A block costs about two cycles of fixed work
(previous-row read and write, label-map entry) and, on the region table's single port, s cycles for a find of s steps,
up to s-1 rewrites, two writes for a union (the link and the run-label relink) and one write for a new label.

The worst row known is the staircase-and-baseline row. Bars one block wide stand on even columns, each ending on the row
above a two-row baseline of the same colour and each starting one row lower than the bar to its right, so the rightmost
bar holds the smallest label. At most 128 bars fit in 256 columns. In the first baseline row every bar is joined to the
baseline, 128 unions that chain the bar roots from the leftmost down to the rightmost.

=============================== ================================== ===================================
Second baseline row             Find steps                         Labeler cycles for the row
=============================== ================================== ===================================
plain union-find                8,256 (128 - i from bar i, summed) about 8,800, more than the 8,192
                                                                   cycles of input
run labels and compression      256, one a block                   about 800
=============================== ================================== ===================================

With run labels the first baseline row is the costlier one, about 128 x 3 + 128 region-table cycles and 512 cycles of
fixed work, some 1,000 cycles against 8,192. Its costliest block takes a one-step find and two writes, well under the
32 cycles between records.

In general, every intermediate label of a find from a run label is a former root demoted by a union made after that run
label was last relinked, that is by a block of the current or the previous row, and compression short-cuts each such
label at its first visit. The record queue of 16 records hides 16 x 32 = 512 cycles of labeler lag, a single block of
about 250 find steps with its rewrites. Behind the queue, each engine can hold one finished record (256 cycles) and the
block buffers add their 255 cycles of slot slack, so the labeler can fall about 1,000 cycles behind before a credit is
late. The queue also absorbs the few cycles by which a frame's first block can wait for the previous frame's resolve.

Power and IR drop
-----------------

Static IR drop is judged at the slow corner with the macros at their estimated powers (70.2 mW, 111 mA at 0.63 V) and the
logic at the activity of the sustained workload run. The limit is 2% of 0.63 V, 12.6 mV, on each of VDD and VSS,
measured from the block's M9 straps, where the block is fed. The chip grid's own drop to those straps is budgeted at chip
level and adds to it. The grid has rails on M1 and M2, straps on M8 and M9, and via stacks down to the rails and to the
macros' M4 supply pins. The macro powers are estimates and the logic power is not measured yet.

Scan and clock gating
---------------------

Full scan runs in 16 chains of about equal length, stitched by placement after the first global placement. Synthesis maps
only QN flops (DFFHQNx*), and each is swapped one for one with a scan flop (SDFHx*) after the floorplan. Both have only a
QN output, so every flop inverts the shifted data. A chain of n flops delivers scan_in inverted n times at scan_out, and
the scan shift simulation must expect the parity of each chain. The reset synchronizer flops are not scan flops and are
held released by ``scan_mode``. Shift runs at 100 MHz with the scan ports budgeted at 40% of the period outside. Once
the clock tree is built, each chain is reordered by clock leaf, keeping its flops and its two ends, with the leaves in
order of falling clock arrival, so that a step from one leaf to the next never captures on a later clock than it
launches on.

Clock gates are ICG cells behind ``scc_clock_gate``. They gate each engine while it has no block, the broadcast and record
stations by their valid bits, and the labeler while it is idle. Every gate is forced open by ``test_enable`` (``scan_en``)
in shift, and every gate of registers also by the domain's reset. At eight engines and the sustained rate the engines
never idle, so their gates save power only at lighter load.

Each memory clock pin has a gate of its own inside the memory's wrapper, enabled by exactly the access that the macro
takes at that edge: the chip enable of a single-port SRAM, and the write and the read enable of each histogram bank's
two ports. The macros' views charge about 1.3 pJ on each edge of a clock pin whether the macro is accessed or not, so an
ungated memory costs about 3.8 mW a clock pin at 1.41 GHz. The label map and region table macros are accessed in a small
share of cycles, and an engine's resting histogram bank and its block buffer between writes need no clock at all. A
memory holds its read data while it is not enabled, so the gate changes nothing at the ports. The gate's enable is timed
against the gate's clock pin, which the layout places beside the memory's clock pin and drives from the level of its
unit's tree that clocks the memory ahead by its group's amount (Clock distribution).

Release 1.2 ECO
---------------

Release 1.2 adds the class counters of the interface (Class counters of release 1.2) and the ring node's two sample
registers (Ring node of release 1.2) to release 1.1's routed database as a functional ECO, so that the signed-off placement, clock tree and routing stay where the change does not reach
them. Release 1.1's RTL, bench, model, constraints and flow are unchanged and still build its database. The change
stands as patches in ``eco/`` (RTL, model, bench and cases), which ``make eco-source`` applies to a copy under
``build/scc_eco/src``.

Patch
~~~~~

The patched copy is synthesized with release 1.1's script and settings (94,163 cells and 27,411 registers, against
92,534 and 27,191). ``scripts/eco_compare.py`` pairs the registers of the two netlists by name and compares each
register's next-state function over named inputs. Synthesis remaps most of the design when any part changes (73% of
the registers have another gate structure), so every register whose structure differs is judged by function: after
merging nets proved equal, exhaustively up to 16 inputs, or by a SAT proof. The result:

================================================================= =======
Registers                                                         Count
================================================================= =======
added (counters, class flags, held bits, snapshot registers)      218
added (``u_ring.in_sampled``, ``u_ring.mid_sampled``)             2
changed (``u_ring.ring_out_data[7:0]``)                           8
changed (``u_ring.mid_index[2]``, ``u_ring.packet_ours``)         2
unchanged, each proved                                            27,181
removed                                                           0
================================================================= =======

The eight ring output registers change because the register bank's read multiplexer answers the new addresses, and the
two ring index registers because a byte that continues a run is indexed 4. The comparison fails on a register added,
removed or changed outside ``u_output``, ``u_regs`` and ``u_ring``, or on a changed clock. It writes the patch: the 220
registers and the 834 gates of the added and changed cones, 1,229 nets, the 174 existing register outputs that the
cones read, and the ten register inputs that move to new cones.

Change
~~~~~~

``flow/eco_change.tcl`` applies the patch to release 1.1's routed database after its fill is removed. Every cell of
release 1.1 is LOCKED through every legalization and out of the repairs' reach, so only new cells are placed, sized or
buffered, and only new nets and the nets that gain or lose a pin are routed again.

* Dead logic: the gates of the old read multiplexer and of the old index decode, which nothing reads once the ring
  registers take their new cones, are removed (108 cells). They are the only cells of release 1.1 that the ECO removes, and the [frozen] table lists them.
* Cones: an existing signal is taken from the net of its buffer tree nearest to the load, so a reset or an enable
  gains loads at the leaves of its tree, not at its root.
* Placement: the new registers stand beside the registers that they extend (the counters beside ``cnt_blocks``, the
  class flags beside ``sent_unlabeled``, the held bits beside ``snap_hold``, the snapshot registers beside
  ``snap_blocks``, the ring samples beside ``in_valid``), and each new gate at the mean of the new cells and changed registers that it connects to. In
  release 1.1, ``scc_output``'s counters stand at x 269 to 280, y 188 to 193, beside the held copy of ``scc_regs``
  (x 266 to 280, y 175 to 190) above the first label-map macro, and not in the output strip, so the counters' 72 nets
  to the held copy are short and none crosses the band. Legalization moved no new cell more than 18.3 um.
* Repeaters and repair: slew, capacitance, fanout and setup are repaired on the new cells and nets alone (70 buffers).
  After routing, sizing of the new cells on the extracted parasitics closes the last setup misses. Each hold end of an
  ECO net under 4 ps gets buffers at the end, one for each 12 ps of its miss and margin, since a routed BUFx2 gains
  about 14 ps there.

Clocks of the new registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scc_output`` and ``scc_regs`` have no clock gate of their own. A copy of a unit's gate would stop the new registers
while that unit idles, and a gate with its enable tied high would not be timed, so each group of new registers hangs
on new leaf buffers (the same cell) beside an existing leaf of its siblings, on the same parent net:

=================================== =============================== ================================== =========
Registers                           Beside leaf                     Parent net                         Leaves
=================================== =============================== ================================== =========
counter bits 7:0                    ``clkbuf_leaf_161__033015_``    ``clknet_10_3__f__033015_``        2
counter bits 23:8                   ``clkbuf_leaf_161__033015_``    the same, behind two BUFx4         3
class flags                         ``clkbuf_leaf_197__033015_``    ``clknet_10_7__f__033015_``        1
held bits 127:56                    ``clkbuf_leaf_160__033015_``    ``clknet_10_3__f__033015_``        4
snapshot registers (ring_clk)       ``clkbuf_leaf_10__033130_``     ``clknet_6_3__f__033130_``         4
ring samples (ring_clk)             ``clkbuf_leaf_21__033130_``     ``clknet_6_6__f__033130_``         1
=================================== =============================== ================================== =========

Each counter is a 24-bit incrementer of about 15 gate levels, as synthesis builds ``cnt_blocks``. With x1 gates on the
new nets its carry into the upper bits missed by 53 ps after routing, so bits 23:8 of each class counter take their
leaves behind two more buffers and capture about 30 ps later (useful skew). Their own launch paths, into the held
copy and into their own upper bits, are short and keep their slack, and the carry paths into them gain the delay.

Scan
~~~~

Release 1.1 orders each chain by falling clock arrival. Each new register is stitched in right after a chained
register below the same clock parent net, so that it takes its neighbour's place in that order, on the chain that
is shortest so far; where those chains are already the longest, a register one or two levels further up the tree is
taken. Only four chains pass through the region of the new registers, so they take them all: the chains grow from
1,699 to 1,700 registers to at most 1,754 (55 more on the longest). The scan shift simulation runs through all 16
chains of the ECO's netlist (``make eco-scan-sim``).

Targets
~~~~~~~

The ECO's own targets stand as goals of ``signoff/scc_eco.toml``, beside every limit of release 1.1:

======================================= ================================================================
Target                                  Limit
======================================= ================================================================
cells added                             at most 2,092, 2% of release 1.1's 104,613 placed cells
cells of release 1.1 moved              0
nets rerouted                           at most 2,204, 2% of release 1.1's 110,219 nets
======================================= ================================================================

The [frozen] table keeps ports, pins, pin order, outline and placement against release 1.1's routed database before
fill (``build/scc_eco/start/scc.def``), so that fill removed around new cells does not count as a moved cell, and lists
the 108 removed cells under except. ``make eco-frozen`` writes that list from the change stage, and
``make eco-frozen-check`` refuses a table that differs from the build.
