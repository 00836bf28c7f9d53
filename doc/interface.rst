Modra-SCC interface
===================

Modra-SCC takes changed 16x16 blocks on a credit link, classifies each block as text, graphics or video, groups agreeing
blocks of a frame into regions and sends one 64-bit record per changed block on an AXI4-Stream port. Thresholds and
counters are reached over the chip's 8-bit register ring. Every rule needed to predict the records, the credits and the
ring responses from the ports is given here. How the block computes them is in the specification.

Ports
-----

All data ports are registered at the block edge. Inputs are sampled and outputs change on the rising edge of their clock.

============== ===== ===== ========== ===================================================================
Port           Dir   Width Clock      Meaning
============== ===== ===== ========== ===================================================================
clk            in    1                core clock, 1.41 GHz
rst_n          in    1     async      core reset, active low
ring_clk       in    1                register ring clock, 200 MHz, asynchronous to clk
ring_rst_n     in    1     async      ring reset, active low
scan_clk       in    1                scan shift clock, 100 MHz
scan_mode      in    1     static     1 selects scan_clk for every register and holds both reset synchronizers released
scan_en        in    1     scan_clk   1 shifts the scan chains
scan_in        in    16    scan_clk   scan chain inputs
scan_out       out   16    scan_clk   scan chain outputs
in_valid       in    1     clk        a beat is offered in this cycle
in_data        in    192   clk        eight pixels, pixel i in bits 24i+23:24i (R in 24i+23:24i+16, G, B in 24i+7:24i)
in_pos         in    32    clk        block position and frame tag, see below
in_credit      out   1     clk        one credit returned in this cycle
out_tvalid     out   1     clk        AXI4-Stream TVALID
out_tdata      out   64    clk        AXI4-Stream TDATA, one record
out_tlast      out   1     clk        AXI4-Stream TLAST, last record of a frame
out_tready     in    1     clk        AXI4-Stream TREADY
ring_in_valid  in    1     ring_clk   ring byte valid
ring_in_data   in    8     ring_clk   ring byte
ring_out_valid out   1     ring_clk   ring byte valid
ring_out_data  out   8     ring_clk   ring byte
============== ===== ===== ========== ===================================================================

In functional use scan_mode and scan_en are 0. The RTL ties scan_out low; the chains are stitched in the layout.

Input link
----------

A block is 32 beats of eight pixels, pixel rows in order and two beats a row: beat 2y holds pixels x = 0 to 7 of row y and
beat 2y+1 holds x = 8 to 15, pixel x in lane x mod 8. The beats of a block need not be in consecutive cycles, but the 32
beats of one block are sent before any beat of the next. in_pos is equal on all 32 beats of a block.

========= =====================================================================
in_pos    Field
========= =====================================================================
7:0       block column, 0 to 255
15:8      block row, 0 to 143
23:16     frame number
27:24     desktop
28        last changed block of the frame (end of frame)
31:29     zero
========= =====================================================================

Blocks of a frame arrive in raster order (row, then column, strictly increasing), frames one after another. The last changed
block of every frame has bit 28 set. All blocks of a frame carry the same frame number and desktop. A frame has at least one
block. The frame number is only carried to the records and is never used to tell frames apart.

Credits
~~~~~~~

The sender holds a credit count that is 0 after reset. It may drive in_valid high only while its count is above zero, and
every beat costs one credit. Each cycle with in_credit high returns one credit. in_credit is low from the fourth rising
edge of clk after rst_n falls until the first initial credit.

After the core reset is released the block owes the sender 12 initial credits, and then one credit for each beat it
captures. Counting the first rising edge of clk after rst_n rises as edge 1, where rst_n rises clear of the setup and hold
window of that edge (otherwise every count here moves by one edge), the first initial credit is high at edge 2,064.
in_valid is ignored while the core is in reset and until that credit, so a sender that obeys the credits never loses a
beat.

The credit for a beat is due once the beat is written to its block buffer and the buffer slot of the beat sent 12 beats
later is free. With the slot free, it is high on in_credit exactly 5 rising edges after the edge that captured the beat.
Each cycle carries at most one credit. A due beat credit always takes the cycle, and an initial credit still owed takes
the next cycle that no beat credit needs. A sender that sends nothing before edge 2,076 therefore sees in_credit high at
edges 2,064 to 2,075, and a sender at full rate gets the initial credits that it has not yet received whenever it pauses.

At eight engines the slot is late only when the engines are held up, by back-pressure on out_tready or by the frame-end
interlocks below. Below eight engines a sender at one beat a cycle outruns the engines, and the credits pace it to one
block per 256/ENGINES cycles. Due credits whose slots are late wait in beat order until their slots free, and leave one a
cycle. At eight engines and the sustained rate of one beat a cycle with out_tready high no credit waits, every beat's
credit leaves 5 edges after its capture, within the 9 that the link allows, and a sender that sends whenever it holds a
credit never waits.

Output stream
-------------

out_tvalid, out_tdata and out_tlast follow AXI4-Stream: a record is transferred at a rising edge where out_tvalid and
out_tready are both high, and once out_tvalid is high it stays high with the same record until transferred. out_tready
may change in any cycle. out_tvalid is low from the fourth rising edge of clk after rst_n falls until records of a new frame
follow the release. In AXI4-Stream terms the stream's reset is rst_n synchronized to clk, in effect at the third rising
edge after rst_n falls.

Records leave in the order of the blocks: frame by frame, and within a frame in raster order. Every changed block gives
exactly one record. out_tlast is high on the record of the end-of-frame block, and only there.

=========== ================================================================================
out_tdata   Field
=========== ================================================================================
7:0         block column
15:8        block row
23:16       frame number, from the frame's first block
27:24       desktop, from the frame's first block
29:28       own class of the block (0 text, 1 graphics, 2 video)
31:30       region class
42:32       region label, the smallest label of the region; 0 for an unlabeled block
43          1 for an unlabeled block
63:44       zero
=========== ================================================================================

Block class
-----------

For each block, with pixel (x, y) of the block and its R, G and B values:

* The colour bin is {R[7:5], G[7:5], B[7:5]}, 9 bits. The histogram counts each bin, saturating at 255.
* distinct is the number of non-zero bins (0 to 256). The dominant bin is the smallest bin holding the largest count, and
  coverage is that count (at most 255).
* Luma is Y = (2R + 5G + B) >> 3.
* For each interior pixel (x and y from 1 to 14), with Y(x, y):

  * gx = [Y(x+1, y-1) + 2Y(x+1, y) + Y(x+1, y+1)] - [Y(x-1, y-1) + 2Y(x-1, y) + Y(x-1, y+1)]
  * gy = [Y(x-1, y+1) + 2Y(x, y+1) + Y(x+1, y+1)] - [Y(x-1, y-1) + 2Y(x, y-1) + Y(x+1, y-1)]
  * magnitude = \|gx\| + \|gy\|, 0 to 2,040.

  edges counts the interior pixels with magnitude >= 8 x EDGE_LEVEL and sharp those with magnitude >= 8 x SHARP_LEVEL
  (0 to 196 each).
* With colours = min(distinct, 255), the own class is:

  * video (2) if colours >= VIDEO_COLORS and edges <= VIDEO_EDGES,
  * otherwise text (0) if colours <= TEXT_COLORS, sharp >= TEXT_SHARP and coverage >= TEXT_COVERAGE,
  * otherwise graphics (1).

Regions
-------

Regions are formed within one frame, over changed blocks only. A block's left neighbour is the changed block at
(column - 1, row) of the same frame, and its up neighbour the changed block at (column, row - 1) of the same frame. Two
neighbours agree when both are labeled and their dominant bins are equal or both own classes are video.

Labels are given in block order. A block with no agreeing neighbour takes the next label of the frame, starting from 0,
while labels 0 to 2,047 last. A block with an agreeing neighbour joins that neighbour's region, and a block that agrees with
two neighbours of different regions joins them into one. When a frame has used all 2,048 labels, a block that would need a
new label is left unlabeled. An unlabeled block belongs to no region and never agrees with a neighbour.

The region label in a record is the smallest label given to any block of the region. The region class is decided from all
blocks of the region at the end of the frame:

* The class with the most blocks wins, ties going to the lower class code.
* A region that wins as video but is fewer than VIDEO_WIDTH columns wide or fewer than VIDEO_HEIGHT rows tall, counting
  from its leftmost to its rightmost column and its top to its bottom row, is graphics.

An unlabeled block gets its own class as region class, region label 0 and bit 43 set.

The own class takes the thresholds that the core holds when the block's engine starts it, and the region class those that
it holds when the resolve decides the region's root. A change made while the block is idle, and seen complete in STATUS,
applies to every later block.

Frame end
~~~~~~~~~

After the end-of-frame block of frame F is labeled, frame F is resolved and its records are sent, while the labeling of
frame F+1 goes on. The resolve of F starts only once every record of frame F-1 has been sent. The pass that sends F's
records covers only the rows that hold a changed block of F, and follows the resolve. Labeling of F+1 waits in two cases:
a block needs a new label that F's resolve has not yet passed, or a block's label-map word has not yet been read by F's
pass. Waits that outlast the record queue and the block buffers withhold credits. Back-to-back full frames never wait. A
small frame after a large one waits for the large frame's records, whose count bounds the wait.

Register ring
-------------

The ring carries packets of four bytes on consecutive ring_clk cycles with ring_in_valid high, separated by at least one
cycle with ring_in_valid low. Bytes are counted from the first valid byte after an idle cycle. Bytes beyond the fourth of a
run are forwarded unchanged and not interpreted.

====== ============================================================================================
Byte   Meaning
====== ============================================================================================
0      node address. Modra-SCC answers to 0x53.
1      bit 7: 1 read, 0 write. Bits 6:0: register address.
2      write data, or for a read the register value returned by the node
3      status. The addressed node ORs in 0x01 when it executed the access, or 0x02 when the register
       does not exist or a write targets a read-only register.
====== ============================================================================================

Every byte is forwarded: a byte sampled at rising edge t of ring_clk is driven on ring_out_valid and ring_out_data after
rising edge t+2, for one cycle. Packets to other addresses pass unchanged. For a packet to 0x53, byte 2 of a read is
replaced by the register value and byte 3 carries the status. A write takes effect in the ring's register bank by the time
its byte 3 leaves the node.

From the fourth rising edge of ring_clk after ring_rst_n falls, the node drives ring_out_valid low and ignores the ring. After ring_rst_n rises, bytes sampled at
the first four rising edges of ring_clk are dropped, and the byte sampled at the fifth is the first one taken. A run
already under way at the fifth edge is forwarded unchanged and not interpreted.

Registers
~~~~~~~~~

======= ============== ====== ======= ===================================================================
Address Name           Access Reset   Meaning
======= ============== ====== ======= ===================================================================
0x00    ENGINES        R      8       number of feature engines
0x01    VERSION        R      0x02    design version, 0x01 in release 1.1
0x02    STATUS         R      0x00    bit 0 threshold transfer pending, bit 1 snapshot pending, bit 2
                                      snapshot valid, bit 3 snapshot abandoned by a core reset. Bit 2
                                      stays set while a later snapshot is pending. Bit 3 is cleared by
                                      the next accepted request.
0x03    SNAPSHOT       W      0x00    writing with bit 0 set requests a counter snapshot; ignored while one
                                      is pending. Reads 0.
0x08    VIDEO_COLORS   RW     64      video needs colours >= this
0x09    VIDEO_EDGES    RW     40      video needs edges <= this
0x0A    TEXT_COLORS    RW     8       text needs colours <= this
0x0B    TEXT_SHARP     RW     16      text needs sharp >= this
0x0C    TEXT_COVERAGE  RW     128     text needs coverage >= this
0x0D    EDGE_LEVEL     RW     12      edge pixel: magnitude >= 8 x this
0x0E    SHARP_LEVEL    RW     48      sharp pixel: magnitude >= 8 x this
0x0F    VIDEO_WIDTH    RW     2       least width of a video region, in blocks
0x10    VIDEO_HEIGHT   RW     2       least height of a video region, in blocks
0x18    BLOCKS_0       R      0x00    snapshot of records sent, bits 7:0
0x19    BLOCKS_1       R      0x00    bits 15:8
0x1A    BLOCKS_2       R      0x00    bits 23:16
0x1B    FRAMES_0       R      0x00    snapshot of frames sent (records with out_tlast), bits 7:0
0x1C    FRAMES_1       R      0x00    bits 15:8
0x1D    UNLABELED_0    R      0x00    snapshot of unlabeled records sent, bits 7:0
0x1E    UNLABELED_1    R      0x00    bits 15:8
0x20    TEXT_0         R      0x00    snapshot of text records sent, bits 7:0 (release 1.2)
0x21    TEXT_1         R      0x00    bits 15:8 (release 1.2)
0x22    TEXT_2         R      0x00    bits 23:16 (release 1.2)
0x23    GRAPHICS_0     R      0x00    snapshot of graphics records sent, bits 7:0 (release 1.2)
0x24    GRAPHICS_1     R      0x00    bits 15:8 (release 1.2)
0x25    GRAPHICS_2     R      0x00    bits 23:16 (release 1.2)
0x26    VIDEO_0        R      0x00    snapshot of video records sent, bits 7:0 (release 1.2)
0x27    VIDEO_1        R      0x00    bits 15:8 (release 1.2)
0x28    VIDEO_2        R      0x00    bits 23:16 (release 1.2)
======= ============== ====== ======= ===================================================================

Other addresses do not exist. A read of an address that does not exist returns 0x00 in byte 2 with status 0x02. A write
to such an address or to a read-only register changes nothing and reports 0x02.

Release 1.2 adds the class registers 0x20 to 0x28 and reads 0x02 from VERSION. Release 1.1 reads 0x01 from VERSION and
has no register at 0x20 to 0x28, so a read there returns 0x00 with status 0x02. A write to 0x20 to 0x28 reports 0x02 in
both releases. Release 1.1 takes the first byte after a ring reset as byte 0 of a packet even when it continues a run
already under way. The two releases answer every other access alike.

Thresholds are held in the ring's register bank and copied to the core as a whole. A write to any threshold marks the bank
for transfer. A transfer copies the bank to a holding register, which stays unchanged until the core has loaded it, so the
core never sees a mixture of two banks. A write during a transfer is copied by a further transfer. STATUS bit 0 is 1 from
the write until the core holds a bank containing it. Thresholds are written only with the core out of reset and the block
idle if the new values must apply to exactly known blocks.

Counters
~~~~~~~~

The core counts the records transferred on the output stream, each at the rising edge of clk where out_tvalid and
out_tready are both high. The class counters are new in release 1.2.

========= ===== =====================================================
Counter   Width Counts a transferred record
========= ===== =====================================================
BLOCKS    24    always
FRAMES    16    with out_tlast high
UNLABELED 16    with out_tdata bit 43 set
TEXT      24    with region class 0 (out_tdata bits 31:30)
GRAPHICS  24    with region class 1
VIDEO     24    with region class 2
========= ===== =====================================================

Every counter is 0 after a core reset and wraps to 0 after its largest value. An unlabeled record counts under its
region class, which is its own class. No record carries region class 3, so every record counts under exactly one class.

A snapshot copies every counter at one clk edge, which lies after the write to SNAPSHOT that requests it and before the
first read of STATUS that shows bit 1 clear and bit 2 set. The edge lies after the ring edge that samples byte 3 of the
SNAPSHOT write and before the ring edge that drives byte 2 of that STATUS read. The snapshot therefore contains every
record transferred before that write and none transferred after that read, and it is exact when no record is transferred
in between. A request written while the core is in reset, or within a few ring_clk cycles of its release, is abandoned or
completed with the counts since the release. STATUS shows which. In
every completed snapshot TEXT + GRAPHICS + VIDEO equals BLOCKS modulo 2^24. The snapshot registers hold the copy until
the next snapshot completes. Each register is read on its own, so a snapshot that completes between the reads of two
bytes mixes two copies.

Resets
------

Both resets are asserted asynchronously and released through synchronizers, so each clock must run while its reset is
low. rst_n must stay low for at least 20 ns (28 clk and 4 ring_clk cycles) and ring_rst_n for at least 20 ns (4 ring_clk
cycles). Both may be asserted at any time, alone or together, in any order.

A core reset alone:

* discards every block in flight, in the engines, the labeler and the output stage. The link partner must be reset with
  it, because the credits it holds are void, and it starts again with beat 0 of a block. A frame whose records were
  leaving ends without out_tlast, so mode decision must be reset with the core.
* returns every counter to 0 and the core's threshold copy to the reset values. After release the ring's current bank is
  transferred again, so STATUS bit 0 is 1 until the core holds it. For up to three ring_clk cycles after rst_n falls,
  until the ring sees the core reset, STATUS bit 0 can read 0 while the core already holds the reset values.
* abandons a snapshot that is pending: STATUS shows bit 1 clear, bit 2 clear and bit 3 set. With no snapshot pending, a
  core reset leaves STATUS bits 2 and 3 unchanged.
* leaves the snapshot registers (0x18 to 0x1E and 0x20 to 0x28) unchanged. After an abandoned snapshot they still hold
  the last completed snapshot, or 0x00 if none has completed since the last ring reset.
* after release clears the label map, the histogram banks and the frame state, then gives the 12 initial credits at the
  cycle stated above. The first frame after a core reset starts with label 0.

A ring reset alone:

* returns every ring register to its reset value and aborts a packet in progress (its remaining bytes are dropped). The
  snapshot registers read 0x00.
* transfers the reset bank to the core after release, so STATUS bit 0 is 1 until the core holds it.
* leaves the core's traffic and the counters running, so the next snapshot holds the counts since the last core reset. A
  snapshot that was pending is dropped without being reported.

scan_mode = 1 holds both synchronizers released, so the resets have no effect on the registers in scan mode.

Ordering where requests meet
----------------------------

* A beat's write to its block buffer always wins over the engine's own reads, at a fixed latency.
* Histogram updates of one block are counted in pixel order, and an update to a word still being written reads the
  younger value. The scan of a bank starts only after its last update of the block is written.
* The labeler and the resolve of the previous frame share the region table. The labeler takes only labels that the resolve
  has passed, so their accesses never meet on one label. Their order on the shared port is free.
* The output pass reads and clears each label-map word of the previous frame before the labeler writes it for the next.
  After a core reset every word is cleared before the first credit.
* The resolved-class table holds one frame. The sweep of frame F starts only after the records of frame F-1 are sent.
* A ring write that meets a transfer in flight is transferred after it. A snapshot that meets a core reset is abandoned.
