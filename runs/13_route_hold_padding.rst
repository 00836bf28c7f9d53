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

Run run16_timing is ``signoff run signoff/scc.toml --only slack,electrical,clocks,routing`` on run 16's final
database, in the build of the run. Lines from its report:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1557 s
   PASS  slack        57 of 57 items passed, 1560 s
   setup/func/SS    0.011925 ns, out_tready to u_output.skid_read$_DFFE_PP_/D
   hold/func/FF     0.002038 ns, in_pos[2] to u_input.port_pos[2]$_DFF_P_/D
   hold/shift/FF    0.006124 ns, in_pos[2] to u_input.port_pos[2]$_DFF_P_/D
   hold/capture/FF  0.006124 ns, in_pos[2] to u_input.port_pos[2]$_DFF_P_/D
   slew/func/SS     0 pins over; worst a memory clock pin of engine 2, 0.2134 ns (at most 0.32)

The clocks and routing checks of the same run had not reported 45 minutes in, when this was written, and have no
figures here.

Setup at SS is 3 ps better than run 15's (+11.9 against +8.9 ps). Hold at FF is met with less in hand: +2.0 ps in
func on the input port register of in_pos[2], where run 15 kept +7.4 ps (and +6.9 in shift and capture). That end is
an input port's, timed against the port budget that the views give the chip; the padding that run 15 had in hand
there came from the global route stage's repair, which now leaves ends that meet its margin alone.

Not run on run 16: the whole sign-off, the views and their check, and the release run. Release 1.1 stays run 15,
signed off by record15 and release11 (runs/12_signoff_of_run_15.rst); views/ and runs/signoff.csv hold run 15's
views and figures until run 16 has its whole sign-off.
