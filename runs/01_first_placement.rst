First synthesis and placement
=============================

The first full-size synthesis of ``scc`` at ENGINES = 8 gave 93,396 cells, 27,191 of them registers, and 14,134 um2 of
standard cells beside the 48,784 um2 of macros. That is 20% above the 78,000-cell estimate. Six engines would come
nearest the estimate (about 75,000 cells), but at six engines the block takes a block every 42.7 cycles, and the
sustained run must hold one block per 32 cycles without a credit stall. The count at eight engines also stays below the
110,000 synthesized cells at which the sign-off machine is known to fit one ASAP7 level. ENGINES stays at 8.

The outline follows from 62% utilization of cells, taps and macros over the L-shaped core:

=========================== ==========================
Item                        Value
=========================== ==========================
Bounding box of the core    419.688 x 279.720 um
Notch                       209.844 x 69.930 um
L-shaped core               102,721 um2
Utilization after placement 64.1% (with taps and macros)
Scan chains                 16 of 1,699 to 1,700 flops
SLVT share                  0 of 102,272 cells
=========================== ==========================

Run 1 missed setup by 79.5 ps over 215 endpoints (TNS -4,352 ps). The worst path ran from the read data of region-table
macro 0 through an 11-bit compare and a select into the find address, which then fed the macro's address pins: the find
loop of the labeler, which the plan fixes at one cycle. The find unit was changed so that the region-table address is
registered and the loop passes only one multiplexer ahead of the macro, the statistics adder starts from registered
operands, and the column and row vectors are cleared at the frame handover instead of at a frame's first block.

Run 2, with that RTL, met setup at placement with +13.6 ps of worst slack and no negative endpoint. The ten worst paths
lie between +13.6 and +26.7 ps: in the labeler's find unit (``record6`` to ``state``, ``link_index`` to
``request_address``) and in the engines' Sobel stage (``u_reader.pixel`` to ``u_sobel.luma``, ``luma`` to
``column_sum``). Placement repair inserted one hold buffer. The early sign-off of the placed design
(``make early``) passed its constraint, exception and tap checks in both modes and every corner.

Not run yet: clock trees, routing, static IR drop and the whole sign-off. Shift-mode hold with ideal clocks misses by
about 8 ps at the in_data port registers, which is left to hold repair after the clock tree.
