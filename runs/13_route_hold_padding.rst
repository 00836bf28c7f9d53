Run 16: hold padding at global route
====================================

Run 16 is run 15's design with one change to the global route stage (commit 3cf0911): its hold repair pads only the
ends under the stage's 2 ps margin and leaves alone the ends that already meet it. Run 15's global route stage had
padded 788 such ends with 2,178 buffers, 526 of them scan inputs (runs/11_release_1_1_layout.rst, "Where the global
route stage's hold buffers come from"); detailed routing moves little on the shortest paths, and the ECO stage mends
the ends that it leaves under zero.

The run was built from run 15's clock tree checkpoint with the changed stage scripts before their comments were
written (the stages up to the clock tree gave run 15's files again, the tree stage 1,065 hold buffers as before).

============================================ ================= =================
Figure                                       Run 15            Run 16
============================================ ================= =================
hold buffers, clock tree stage               1,065             1,065
hold buffers, global route stage             2,178             14
first route hold, func / shift (ps)          -15.92 / -20.29   -5.11 / -1.47
ECO: swaps, hold buffers                     1, 0              1, 3
ECO setup, every mode                        met               met
ECO hold, func / shift and capture (ps)      +6.69 / +2.35     +2.11 / +1.92
clk insertion at SS (ps)                     469.1 to 524.6    470.7 to 526.3
skew at SS (ps)                              55.5              55.6
port register furthest from the mean (ps)    -31.2             -30.9
hold buffers by the clock check              3,243             1,079
of which scan shift                          1,649             79
bus plan check                               1 segment over    passed, 34 stations, 26 segments
============================================ ================= =================

The clock check's hold-buffer target (at most 2,272, half of run 12's 4,544) is met with 1,079, and the bus plan's
credit segment keeps its budget of four repeaters, since its three hold buffers were part of the padding. The
insertion and skew targets stay missed: the tree is the same as run 15's. The hold buffers by class:

====================================== ======== ======== ========
Class                                  Run 12   Run 15   Run 16
====================================== ======== ======== ========
SRAM block buffer                      1,709    310      306
SRAM histogram bank                    198      24       5
other SRAM groups                      521      0        0
scan shift                             1,472    1,649    79
input ports                            423      515      444
between gated groups                   114      394      111
between the clk and ring_clk trees     63       176      134
between ungated registers              2        136      0
within one gated group                 42       24       0
output ports                           0        15       0
total                                  4,544    3,243    1,079
====================================== ======== ======== ========

Sign-off on run 16
------------------

Run run16_timing was ``signoff run signoff/scc.toml --only slack,electrical,clocks,routing`` on run 16's final
database; its slack and electrical checks passed (lines below), and it was stopped before its clocks and routing checks
reported. Run record16 was then the whole sign-off of run 16, ``signoff run signoff/scc.toml --record`` in a clean
clone of commit 98935d6 that had run CI's steps (``.ci/run``, exit 0 in 25 min), fast-forwarded to commit 6017507,
whose new files are run 16's views and picture, and had run ``make final views``. It took 78 min, half of it beside
another clone's CI run. Lines from its report:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1297 s
   PASS  gatesim      22 of 22 items passed, 1497 s
   PASS  drc          3 of 3 items passed, 1727 s
   PASS  lvs          7 of 7 items passed, 2010 s
   PASS  electrical   19 of 19 items passed, 2291 s
   PASS  slack        57 of 57 items passed, 2302 s
   PASS  ir           2 of 2 items passed, 3502 s
   PASS  clocks       18 of 18 items passed, 4132 s
   PASS  routing      6 of 6 items passed, 4682 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scc: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func/SS    0.011925 ns (at least 0), out_tready to u_output.skid_read$_DFFE_PP_/D
   hold/func/FF     0.002038 ns, in_pos[2] to u_input.port_pos[2]$_DFF_P_/D
   hold/shift/FF    0.006124 ns, in_pos[2] to u_input.port_pos[2]$_DFF_P_/D
   port_skew/func/SS/clk  0.030535 ns (at most 0.03545), u_input.port_data[111]$_DFF_P_/CLK at 0.4756, mean 0.5061
   drop/VDD         1.6868 % (at most 2), 10.6 mV at _130739_ (69.201, 206.55)
   drop/VSS         1.7057 % (at most 2), 10.7 mV at clkbuf_6_2__f__033015_ (64.422, 72.9)

The other checks passed as in record15 (29 in all). Against run 15 (record15), setup at SS is 3 ps better (+11.9
against +8.9 ps), hold at FF has less in hand (+2.0 ps in func at the input port register of in_pos[2], where run 15
kept +7.4 ps), the cells' area fell from 17,255 to 17,124 um2 and the placed cells from 106,755 to 104,594 with the
2,161 fewer hold buffers, the wire from 1,084,321 to 1,082,911 um, and the power from 180.91 to 180.88 mW (estimates).
record16 wrote these figures to runs/signoff.csv in its clone; that file was not committed, since run 17 took its
place (below).

The views check fails on run 16
-------------------------------

``make views-check`` on run 16's views (in the same clone) failed on one input and passed everything else:

.. code-block:: text

   FAIL func SS in_pos[0] hold slack, model against flat: 21.5 against 16.4 ps (the model is the less safe)
   FAIL func SS in_pos[0] earliest arrival, model against flat: 437.9 against 442.9 ps (the model is the less safe)
   FAIL shift SS in_pos[0] earliest arrival, model against flat: 432.7 against 437.7 ps (the model is the less safe)
   views timing: 3 differences over 5 ps or failed judgements

The pin of in_pos[0] (x 7.5 um on the north edge) drove one wire of 93 um to a buffer beside its port register, with
no cell at the pin. The flow's detailed placement stage puts a buffer at every input pin (buffer_ports), and the setup
repair that follows had replaced 19 of them by a buffer at the far end of the wire: in_pos[0], [1], [2], [4] and [6] to
[9] at 85 to 93 um, in_valid at 75 um, the ring inputs at 29 to 67 um, scan_en at 42 um and rst_n at 18 um, as a
query of the final database showed. A timing model takes such a wire as the pin's capacitance (11.4 fF at in_pos[0])
driven by the chip's cell, so it reads the input's delay later than the flat timing, which sees the wire's resistance
shield part of it: 5.1 ps of hold at SS for in_pos[0], against 3.3 ps at in_pos[1] in run 15, whose pins had the same
wires. The model is then the less safe on hold, which the check must refuse.

Run 17 (commit 5afae3e) mends the cause in the ECO stage: every input pin but the clocks whose net reaches a cell more
than 15 um away gets a buffer at the pin (19 pins), in the same incremental round as the hold buffers. runs/14_signoff_of_run_17.rst
records it.
