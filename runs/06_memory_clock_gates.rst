Memory clock gates and the static IR drop
=========================================

Run 10 (commit a27e71d) missed the static IR limit of 2% on both rails, with VDD at 2.01% (12.7 mV at the memory clock
buffer clkbuf_memory_7) and VSS at 2.37% (15 mV at histogram bank engine[2].bank[1]). Sign-off's power check gave the
block 254.1 mW at the workload, and its instance table (power/instances.tsv) split it as follows:

================= ===== =================== ============ =================== ==========
Instances         Count Internal (mW)       Leakage (mW) Estimate added (mW) Total (mW)
================= ===== =================== ============ =================== ==========
fakeregfile_64x64 16    82.9                2.1          19.2                104.2
fakeram7_2048x39  9     26.5                1.2          27.0                54.6
fakeram7_64x256   8     20.7 (+0.2 switch)  1.0          20.0                42.0
fakeram_256x128   1     2.9                 0.1          2.5                 5.6
fakeram_256x64    1     2.9                 0.1          1.5                 4.6
standard cells          31.6 (+11.2 switch) 0.4                              43.1
================= ===== =================== ============ =================== ==========

The memories took 211 of the 254 mW: 140.7 mW from their Liberty views and 70.2 mW of the estimates that the limits
add for each macro (``power.macro_mw``). The views charge 1.345 pJ on each edge of each clock pin, about 3.8 mW a pin
at 1.41 GHz, whether the macro is accessed or not, and every memory's clock ran whenever its engine's or the labeler's
gate was open. The internal power of the label map and region table macros was the same 2.94 mW each, although each is
accessed in a small share of cycles, and each bank drew 5.2 mW over its two clock pins.

Cause and fix
-------------

Each memory clock pin now has a clock gate of its own in its wrapper (commit 6b16683), enabled by exactly the access
that the macro takes at that edge, with ``scan_en`` holding it open in shift. The clock tree stage holds the 51 gates
off the tree, places each at its memory's clock pin and drives it from the net above the nearest leaf (commit 1c94bd0).
The first run gave the gates the ICGx2 that repair had chosen, which drove the 25 fF memory pin with 160 ps of slew and
clocked the memories 147 ps after their registers (setup -75 ps after the tree); an ICGx8DC clocks them 517 to 550 ps
after the pin at SS against 497 to 537 ps for the registers.

The IR map of run 11 then showed the VDD drop spread over the engine columns, up to 11.7 mV at clock buffers and dense
logic between the pad columns, and the VSS drop at the banks. The core's M5 straps are the layer that crosses the M1
and M2 rails, and at 10.8 um a cell's current ran up to 5.4 um along an 18 nm rail to a via stack. Trial grid1 halved
their pitch (commit d581126).

===================== ========== ========== ============== ===================================================
Run                   Power (mW) VDD drop   VSS drop       Worst points
===================== ========== ========== ============== ===================================================
run 10, a27e71d       254.1      2.0148%    2.3733%        clkbuf_memory_7; engine[2].bank[1]
run 11, 1c94bd0       178.7      1.8616%    1.6611%        clkbuf_4_5__f__030820_ (50.8, 186.0); engine[2].bank[1]
trial grid1           178.5      1.3327%    1.6535%        _145497_ (93.2, 126.1); engine[2].bank[1]
===================== ========== ========== ============== ===================================================

The memories' Liberty power fell from 140.7 to 65.6 mW in run 11: the label map and region table macros to 0.5 mW each,
the block buffers to 0.6 mW, the resolved-class table to 0.02 mW and the banks to 3.2 mW each. The estimates of the
limits stay at 70.2 mW. The figures are sign-off's power and ir checks (``--only power,ir``) and rest on the memories'
typical-only views and the estimates, so they are estimates.

Strap layers below M8
---------------------

A trial without the core's M6 and M7 straps, with M5 joined to M8 by via stacks, left the memories' grids cut off from
the core (PSM-9098: 19 parts with only block pins), because the macro grids' M5 and M6 reach M8 only through M7. Each
strap layer joins the one above it where they cross, so the vertical M5 and M7 need the horizontal M6 between them.
That trial went no further than the grid stage.

Flow figures
------------

Run 11 routed with setup +15.2 ps at SS and 5,229 hold buffers. Its flow reported hold misses of -8.4 ps (func, SS)
and -19.6 ps (shift, SS) on two input ports, because the route stage's constraints had chosen the port budgets'
reference pin before the parasitics were read; the flow now reads them again after extraction (commit 2bfeff4).
