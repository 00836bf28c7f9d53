Ring node mend in release 1.2
=============================

The ring node took the first byte after a ring reset as byte 0 of a packet even when another node's run was under
way, so a run such as 10 53 0A 77 0A from edge 4 wrote 0x77 into TEXT_COLORS and ORed status into the other node's
byte. The ring reset cleared ``in_valid`` and ``mid_valid``, and the index was 0 whenever ``mid_valid`` was 0. The
bench's ring_reset run now drives runs across the release (commit 271aef9) and failed with ten errors at ENGINES 4, 5
and 8 on the node as it was. The mend adds ``in_sampled`` and ``mid_sampled``, copies of ring_in_valid without reset,
to release 1.2's RTL patch (38df037, specification, Ring node of release 1.2), and ring_reset then passes.

Release 1.2 is the ECO of release 1.1's routed database, made by make from the patches in ``eco/``. The mend goes into
the same patch, and the ECO is built again from release 1.1's database rather than stacked as a second ECO on release
1.2's. The result differs from release 1.1 by one ECO with one register comparison, one [frozen] table against
release 1.1's database and one proof chain, as release 1.2 did, and the targets of the ECO stay those of the
specification. A second ECO on release 1.2's database would have needed a second base for the comparison, the frozen
table and the proof, for two registers and about 30 gates. The ECO's new cells of release 1.2 are placed again by the
same scripts, so their places can differ from run e6's, while no cell of release 1.1 moves.

Both runs start from release 1.1's run 17, rebuilt in this build folder from synthesis (its clock check gives run 17's
526.3 ps, 55.6 ps and 1,079 hold buffers, and its picture is unchanged), and use the
patch of 38df037 (1,054 cells, 220 of them registers, 10 register inputs rewired). Figures are the flow's own, at SS
with 5% OCV for setup (clk group) and at FF over the three modes for hold.

===== ======= ============================================ ============== ============== ==============================
Run   Commit  Change                                        Setup (ps)     Hold (ps)      Outcome
===== ======= ============================================ ============== ============== ==============================
e7    none    the ring mend in the patch, the ECO stages    +3.82          -1.81          two scan links of the later
              of e6                                                                       counter bits miss hold
e8    38df037 hold buffers in proportion to the miss        +3.82          +6.76          met, flow's proof passed
===== ======= ============================================ ============== ============== ==============================

e7. The two ring registers take places in the chains, and four counter bits of the later-clocked upper half were
stitched behind low bits of another counter, about 93 ps of clock skew apart at FF. Their SI hold missed by 13.8 to
15.8 ps after routing. The repair put one BUFx2 at each end, which gained about 14 ps once routed, so
``u_output.cnt_graphics[14]`` and ``[9]`` still missed by 1.81 and 0.31 ps.

e8. The repair now puts one buffer for each 12 ps of the miss and the 4 ps margin at an end, seven buffers at the four
ends, and hold is met with the same worst path as run 17's own.

========================================= =====================
ECO run e8 (38df037)                      Figure
========================================= =====================
cells of the patch                        1,054 (220 registers)
buffers of repair on new nets             70
clock leaf and delay buffers              17
cells added                               1,120
cells of release 1.1 removed (dead logic) 108
largest legalization move                 18.3 um
nets routed again                         1,321
chains                                    16, 1,699 to 1,754
setup at SS, clk                          +3.82 ps
hold at FF                                +6.76 ps (run 17's own path)
router DRC, unrouted nets                 0, 0
clk latest register and skew at SS        576.4 ps, 105.7 ps (e6: 574.8, 104.1)
========================================= =====================

The flow's proof (``make eco-equiv``) passed, and so did the scan shift of all 16 chains, the four-state check on the
patched RTL, the route and outline checks and the [frozen] table check.

Sign-off
--------

The whole sign-off run record_ring, ``signoff run signoff/scc_eco.toml --record`` at commit 5ec7bc2 on run e8's
database and views_eco/, ended SIGNOFF PASS in 87 minutes and wrote its 21 main figures to runs/signoff.csv. The bench
check's 17 items include the ring_reset run with the runs across the ring reset.

::

    PASS  bench        17 of 17 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 383 s
    PASS  mutants      2 of 2 items passed, 424 s
    PASS  frozen       6 of 6 items passed, 555 s
            note: placement: frozen.except allows 108 changes
    PASS  equiv        6 of 6 items passed, 1179 s
    PASS  slack        57 of 57 items passed, 2491 s
    PASS  ir           2 of 2 items passed, 3784 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scc-eco: 30 passed; not applicable: antenna, levels, faults, record

================================ ============================ ============================
Figure                           record_eco (run e6, 89dc290) record_ring (run e8, 5ec7bc2)
================================ ============================ ============================
setup slack, worst corner        +11.6 ps                     +12.6 ps
hold slack, worst corner         +6.8 ps                      +6.8 ps
power                            181.25 mW                    181.25 mW
IR drop, worst rail              1.71%                        1.71%
cells added                      1,120                        1,127
cells removed, moved             105, 0                       108, 0
nets rerouted                    1,809                        1,896
placed cells                     105,628                      105,632
clock slew                       33.1 ps                      37.5 ps
lines, branches                  98.4%, 98.1%                 98.4%, 98.1%
mutants, in control              86.7%, 95%                   86.7%, 95%
================================ ============================ ============================

Power, IR drop and the SRAM paths' slack rest on the memories' typical-only views and are estimates.

Clean checkout
--------------

``make signoff`` in a clean clone of f18389b (run full8), with an empty build folder and an empty HOME, rebuilt run 17
from synthesis and the ECO on it, built both views, ran both configurations' whole sign-off side by side and then every
own check of both databases, and exited 0 after 2 h 33 min (9,208 s). f18389b differs from 33f1913 only in documents and
records. Nothing else ran on the machine until the two sign-off runs had ended; the release run below started beside the
last own checks. Lines from its log:

.. code-block:: text

   release 1.1 (signoff/scc.toml):
   PASS  routing      6 of 6 items passed, 5569 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS scc: 30 passed; not applicable: frozen, antenna, levels, faults

   release 1.2 (signoff/scc_eco.toml):
   PASS  frozen       6 of 6 items passed, 588 s
   PASS  slack        57 of 57 items passed, 3307 s
   PASS  routing      6 of 6 items passed, 5616 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS scc-eco: 31 passed; not applicable: antenna, levels, faults

   own checks, release 1.2's database:
   pass outline pins: 350 frozen pins, 0 differ in build/scc_eco/final/scc.def
   PASS route checks
   eco frozen: signoff/scc_eco_frozen.toml lists the 108 removed cells
   scan shift passed: 16 chains, 8770 cycles
   XCHECK PASS
   listed miss: FAIL func ss clk: latest register u_output.cnt_graphics[9]$_DFFE_PP_ at 576.4 ps after the pin (limit 430.0 ps)
   listed miss: FAIL func ss clk: skew 105.7 ps (limit 40.0 ps)
   bus plan check passed: 34 stations and 26 segments
   views geometry: the LEF agrees with pins.csv, the outline, the DEF and the GDS
   views timing: models, SDC and trial agree with the flat timing within 5 ps

Release 1.2's figures equal record_ring's as the report prints them (setup +0.012619 ns, hold +0.006783 ns, 181.25 mW,
1.1034e6 um of wire), and release 1.1's equal record17's (setup +0.011925 ns, hold +0.006783 ns, 180.89 mW, 1.083e6
um). The own checks of release 1.1's database passed the same way (placement, outline and route checks, scan shift of
16 chains in 8,500 cycles, four-state check, clock check as its listed miss at 526.3 ps and 55.6 ps, bus plan check,
views check within 5 ps), both flow proofs ended equivalent, and the long bench run passed (81 s).

Two earlier clean runs did not exit 0. full6, at 117cd2d, stopped at the ECO's synthesis, which did not yet depend on
the patched copy (fixed in 33f1913). full7, at 33f1913, ran a CI rehearsal beside the two sign-off runs for its first
hour; each sign-off process held about 13 GB, and the kernel killed release 1.1's for memory, so make signoff exited 2
after 2 h 38 min, while release 1.2's ended SIGNOFF PASS with 31 checks and every own check passed when run target by
target in the same clone. In full8, with nothing beside it, the two sign-off processes held 12 and 13 GB, and the
machine's used memory read 34 to 38 of 47 GB when sampled during their runs.

Release run
-----------

The release run release_ring, ``signoff run signoff/scc_eco.toml --release``, ran in full8's clone on the database
that make signoff had built there, beside make signoff's last own checks for its first 25 minutes and alone after
them, and ended with exit 0 after 77 min (4,623 s):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 518 s
   PASS  slack        57 of 57 items passed, 2318 s
   PASS  routing      6 of 6 items passed, 4614 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS scc-eco: 31 passed; not applicable: antenna, levels, faults

Its figures equal record_ring's as the report prints them (setup +0.012619 ns, hold +0.006783 ns, 181.25 mW,
1.1034e6 um of wire).
