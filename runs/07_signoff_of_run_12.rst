Sign-off of run 12
==================

Run 12 is the flow of commit d581126 from synthesis to the ECO stage and the GDS, taken as the design of record at
commit 0b891d7: the RTL with the memories' own clock gates, the frozen outline and pins of flow/outline.json, the flow
timing func, shift and capture with the parasitics read before the constraints, and the core's M5 straps at 5.4 um.
The flow's figures after the ECO stage, in its own extraction:

============================ ============ ============ ============ =========================================
Figure                       Run 10       Run 12       Limit        Note
============================ ============ ============ ============ =========================================
setup at SS (func)           +19.2 ps     +10.4 ps     0
hold at FF (func)            +7.0 ps      +3.4 ps      0            run 10's figure covered every scene
hold at FF (shift, capture)  +4.6 ps      +5.7 ps      0            capture was not timed in run 10
hold buffers (clock tree)    4,331        4,194
clock tree cells             1,693        1,617                     the memory clock buffers are gone
cells without fill and taps  109,762      107,244
clk insertion at SS          530 to 560   469 to 510                clock check, registers
clk skew at SS / FF          30.6 / 26.6  40.7 / 27.1
overflow, router DRC         0, 0         0, 0
============================ ============ ============ ============ =========================================

Run full4 was the whole sign-off of run 12, ``signoff run signoff/scc.toml -j 6 --record``, in 1 h 53 min beside the
flow of a CI rehearsal. Lines from its report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  bench        16 of 16 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 236 s
   PASS  placement    4 of 4 items passed, 410 s
   PASS  crossings    10 of 10 items passed, 457 s
   PASS  equiv        6 of 6 items passed, 504 s
   PASS  grid         7 of 7 items passed, 636 s
   PASS  rtl          6 of 6 items passed, 1556 s
   PASS  gatesim      22 of 22 items passed, 2520 s
   PASS  lvs          7 of 7 items passed, 2969 s
   PASS  electrical   19 of 19 items passed, 3452 s
   PASS  slack        57 of 57 items passed, 3467 s
   PASS  mutants      2 of 2 items passed, 3513 s
   PASS  drc          3 of 3 items passed, 4877 s
   PASS  power        5 of 5 items passed, 5479 s
   PASS  clocks       18 of 18 items passed, 5906 s
   PASS  ir           2 of 2 items passed, 6007 s
   PASS  routing      6 of 6 items passed, 6798 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst items of the slack, electrical and ir checks:

.. code-block:: text

   setup/func/SS     0.011235 ns, u_labeler.u_region_table.g_macro[0].u_sram.u_macro/rd_out[8] to
                     u_labeler.u_region_find.root_video[6]$_DFFE_PP_/D
   hold/func/FF      0.006909 ns, in_pos[25] to u_input.port_pos[25]$_DFF_P_/D
   hold/shift/FF     0.007571 ns, u_output.cnt_unlabeled[3]$_DFFE_PP_/QN to u_ring.mid_data[3]$_DFF_P_/SI
   slew/func/SS      0 pins over; worst rebuffer13952/A 0.252 ns (at most 0.32)
   slew/func/TT      28.152 ps (at most 60) at a clock pin; 0 of 27191 pins over
   drop/VDD          1.3327 % (at most 2), 8.4 mV at _145497_ (93.15, 126.09)
   drop/VSS          1.6535 % (at most 2), 10.4 mV at engine[2].u_engine.bank[1].u_bank.u_macro (76, 141.36)

The worst setup path is still the find step from region-table macro 0 through the parent compare, at +11.2 ps. Hold is
closest on the input link's port registers at FF, where the port budgets' reference pin sets the clock, and on the
scan path from the core counters to the ring's registers in shift.

Power
-----

Sign-off's power check gave 178.5 mW at the workload (run 10: 254.1 mW):

================= ===== =================== ============ =================== ==========
Instances         Count Internal (mW)       Leakage (mW) Estimate added (mW) Total (mW)
================= ===== =================== ============ =================== ==========
fakeregfile_64x64 16    50.8                2.1          19.2                72.1
fakeram7_2048x39  9     4.8                 1.2          27.0                33.0
fakeram7_64x256   8     5.1 (+0.2 switch)   1.0          20.0                26.3
fakeram_256x128   1     0.02                0.1          2.5                 2.6
fakeram_256x64    1     0.2                 0.1          1.5                 1.8
standard cells          31.4 (+10.9 switch) 0.3                              42.6
================= ===== =================== ============ =================== ==========

The histogram banks take most of what is left: each engine counts into one bank every cycle of a block, so its two
ports are clocked almost every cycle. The figures rest on the memories' typical-only views and the estimates of the
limits, so they are estimates.

Not run or open
---------------

Run full4 was not a release run: a release run compares its figures with runs/signoff.csv, which full4 wrote, so it
follows as a run of its own. The flow's own hold at FF (+3.4 ps) reads 3.5 ps below sign-off's (+6.9 ps) on the input
ports, where the flow chooses one reference pin for both corners and sign-off one for each.
