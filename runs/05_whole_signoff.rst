Whole sign-off of run 9
=======================

Run 9 is the flow of commit 427300b from synthesis to the ECO stage and the GDS: the frozen RTL on the frozen outline,
the scan-enable tree of run 7, the memory grid and bump-pad feed points of run 8, and the ECO stage, which moved 14
cells of three input port paths from RVT to LVT. The flow's figures after the ECO stage are setup +1.1 ps at SS,
hold +12.7 ps (func) and +1.6 ps (shift) at FF, 4,855 hold buffers and 110,614 cells without fill and taps, with no
overflow, no router DRC marker and no unrouted net. Runs 8 and 9 had the same database up to routing, which shows
that the flow repeats exactly with its pinned thread counts.

Run full3 was the whole sign-off of run 9, ``signoff run signoff/scc.toml -j 6``. Lines from its report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  structure    7 of 7 items passed, 121 s
   PASS  bench        16 of 16 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  placement    4 of 4 items passed, 358 s
   PASS  equiv        6 of 6 items passed, 455 s
   PASS  crossings    10 of 10 items passed, 486 s
   PASS  rtl          6 of 6 items passed, 1060 s
   PASS  grid         7 of 7 items passed, 2251 s
   PASS  gatesim      22 of 22 items passed, 2860 s
   PASS  lvs          7 of 7 items passed, 3120 s
   PASS  mutants      2 of 2 items passed, 3937 s
   PASS  power        5 of 5 items passed, 4246 s
   ERROR ir           0 of 2 items passed, 4250 s
           error drop/VDD: power.sources: ['M9', 215.76, 241.36] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 37.56, 287.16] lies on no wire of VSS
   PASS  macros       23 of 23 items passed, 4420 s
   FAIL  electrical   16 of 19 items passed, 4613 s
           fail slew/func/SS: 156 pins over; worst u_ring.in_data[2]$_DFF_P_/SE 0.4572 ns (at most 0.32), ...
   PASS  parasitics   3 of 3 items passed, 4621 s
   PASS  slack        57 of 57 items passed, 4638 s
   PASS  corners      14 of 14 items passed, 4642 s
   PASS  drc          3 of 3 items passed, 5415 s
   PASS  exceptions   3 of 3 items passed, 7403 s
   PASS  clocks       18 of 18 items passed, 7406 s
   PASS  constrained  26 of 26 items passed, 7407 s
   PASS  sdc          31 of 31 items passed, 7407 s
   PASS  routing      6 of 6 items passed, 8304 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for scc: run once with --record, and commit it
   SIGNOFF FAIL scc (not signed off): 26 passed; failed: ir, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 2 h 18 min beside other work on the machine. Its figures include 93,372 synthesized cells as it counts
them, a die bounding box of 124,140 um2 (the L itself covers 109,004 um2), 254.5 mW at the workload, and a block
interval of 256 (32 cycles at eight engines) for the goals. The record check needs a row in runs/signoff.csv, which
only a whole run with ``--record`` writes; that run is left for the design that passes the other checks.

The worst slack in its timing reports is +6.0 ps for setup at SS (func), +11.0 ps for hold at FF (func) and +10.1 ps
for hold at FF in shift and capture. The clocks check, which judges the registers on port paths against the mean
arrival, passed in every mode and corner, as the project's clock check had shown (at most 14.8 ps from the mean).

IR drop
-------

The IR check stopped on two feed points. The pads of the power grid stage spanned two straps, and the points on the
second strap ran past its end where that strap stops at the notch or at the core's top edge. The stage now keeps each
point on its own strap (commit e247f30 onward), and ``signoff run --only power,ir`` on run 9 with those points read:

.. code-block:: text

   PASS  power        5 of 5 items passed, 1256 s
   FAIL  ir           0 of 2 items passed, 2074 s
           fail drop/VDD: 2.0698 % (at most 2), 13 mV at clkbuf_6_0_0__047415_ (124.308, 196.29)
           fail drop/VSS: 2.3763 % (at most 2), 15 mV at engine[2].u_engine.bank[1].u_bank.u_macro (76, 141.36)
   figures: power_mw=254.47

The memory grid and the pads took the drop from 7.8% and 7.5% (run full2) to 2.07% and 2.38%, both still over the
2% limit. The block draws 254 mW at the workload, 211 mW of it in the memories. A trial that moved the VSS pads half a
pitch off the VDD pads, as a checkerboard bump map, made the bank's VSS drop worse in the layout tool's analysis
(13.7 against 12.8 mV). That analysis also read less drop than sign-off here (12.8 against 15 mV at the same bank),
since it gives the logic almost no power, while sign-off finds the VDD maximum at a clock buffer. The next step is
more metal in the core's own grid, where the clock buffers and the banks draw, and a finer bump pitch only if the
chip's package allows one.

Scan-enable slew
----------------

The new scan-enable tree of run 7 removed the placer's buffers, but 156 pins were still over the limit, now on the
leaf and trunk nets (leaf buffers' inputs and SE pins, up to 457 ps against 320 ps). Case analysis holds scan_en
constant in every mode, and a constant net carries no transition in the flow's timer, so repair never saw these
slews; the flow's own slew report was empty for the same database. With the case lifted, the flow's timer read 212
pins over, up to 484 ps. The next fix lifts the case analysis on scan_en for the design-rule repair only, in the
detailed placement and global routing stages (run 10).

Run 10 takes that fix (commit a27e71d). Repair at detailed placement found 114 slew violations and inserted 425
buffers, and sign-off's electrical check passed all 19 items, with no pin over the slew limit in any mode or corner.

================================== =============== ===============
Figure                             Run 9 (427300b) Run 10 (a27e71d)
================================== =============== ===============
Setup WNS, func, SS (flow)         +1.1 ps         +19.2 ps
Hold WNS, func, FF (flow)          +12.7 ps        +7.0 ps
Hold WNS, shift, FF (flow)         +1.6 ps         +4.6 ps
Hold buffers                       4,855           4,331
Cells swapped by the ECO stage     14              0
Setup, func, SS (sign-off)         +6.0 ps         +25.5 ps
Hold, func, FF (sign-off)          +11.0 ps        +8.6 ps
Hold, capture and shift, FF        +10.1 ps        +4.6 ps
Pins over the slew limit           156             0
clk insertion at SS (clock check)  538 to 567 ps   530 to 560 ps
clk skew at SS, registers          29.0 ps         30.6 ps
================================== =============== ===============

The sign-off figures of run 10 are read from the timing reports of its electrical run; its slack check was not run.
The equivalence proof, the scan shift simulation, the clock check (at most 15.8 ps from the mean) and the placement
check passed on run 10, and the bus plan's figures are run 10's. ``signoff run --only power,ir`` on run 10 read
254.1 mW and a drop of 2.0148% on VDD (12.7 mV at the clock buffer clkbuf_memory_7) and 2.3733% on VSS (15 mV at the
bank of engine 2), both still over 2%. No whole sign-off run has judged run 10.

Weaknesses found beside the runs
--------------------------------

In an OpenROAD session with the shift constraints, 25,546 of the 27,226 scan_clk clock pins get only the falling
edge of scan_clk. With scan_en held at 1 the timer disables the clock gates' default CLK to GCLK arc, and the arc
that stays enabled carries the falling edge alone, so that session leaves most shift paths untimed (check_setup
reports 50,099 unconstrained endpoints). The flow's own shift-mode hold repair and its shift figures therefore rest
on a small part of the flops. Sign-off times these registers itself: its constrained check passed and its shift hold
is +10.1 ps at FF on run 9. The flow's shift timing is not yet corrected for this.

On run 4 an OpenROAD session that read the parasitics before the constraints, as sign-off does, put the hold of
in_valid to its port register at -0.2 ps at FF, where the flow had read +0.07 ps, because the reference pin of the
port budget is chosen when the constraints are read. Runs 9 and 10 keep more hold margin there (+11.0 ps and
+8.6 ps in sign-off's reports), but the flow still reads its constraints before the parasitics.

