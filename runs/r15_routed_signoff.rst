.. ------------------------------------------------------------------
.. r15_routed_signoff.rst   Run r15: routed layout signed off
.. ------------------------------------------------------------------

==================================================
Run r15: threshold-voltage ECO stage, SIGNOFF PASS
==================================================

Run r15 ran from a clean clone in a new, empty build folder, synthesis
to the detailed route at 12 threads and the ECO stage and everything
after it at 10. It is the first run whose ``make signoff`` gave SIGNOFF
PASS. It is not release 1.0: the clone was brought forward three times
between stages (see Commits), while the release is one make with no
commit between its parts.

Commits
=======

=====================  ========  ==================================================
Stages                 Commit    Note
=====================  ========  ==================================================
synthesis to the tree  55059ec   first global route stopped on congestion
both routes            c9036c6   M6 and M7 keep 0.12 of their tracks (see below);
                                 every earlier stamp recomputed equal
ECO, final, views      e034920   new threshold-voltage stage and gating report;
                                 every earlier stamp recomputed equal
sign-off               7c4f78d   ``signoff/pending`` only; no stage ran again
=====================  ========  ==================================================

Each pull changed only the inputs of stages that had not run yet, so
each later make recomputed the stamps of the stages before and ran none
of them again.

Stages
======

===================  ========  ================================================
Stage                Time (s)  Note
===================  ========  ================================================
synthesis            64
floorplan, grid      20
global placement     693
placement            119
clock tree           219       trunk, copies, trees, padding and repair
global route         788       second try; setup -5.6 ps, hold +8.3 ps, 0
                               overflow, three trunk nets without their rule
detailed route       4,042     30,972 markers to none in six passes
ECO, first round     2,657     repair 225 s, route 2,283 s, report 149 s
ECO, second round    2,785     repair 209 s, route 2,420 s, report 156 s
ECO, swaps           228       swap 139 s, report 89 s
final                219       fill, extraction, GDS, reports
views                288       one session a Liberty corner and a mode
sign-off             2,476     command and scripts side by side
===================  ========  ================================================

The tree stage's legalization mirrored 40,238 cells where run r14's had
mirrored 40,237 from the same tree database, and the global route then
took another course: run r14's settled after dropping one trunk rule,
while this run's first try dropped two and still ended with 130
overflowing tracks::

   M4              880322        322039           36.58%             1 /  0 / 15
   M6              743141        163245           21.97%             1 /  1 / 22
   M7              764770        106880           13.98%             0 /  1 / 93
   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 12%
   [ERROR GRT-0116] Global routing finished with congestion.

Fourteen of the 16 congested gcells, each one track over, lay in one
row at y = 107.7 um over x = 98 to 105 um, across the top of staging
macro ``u_stage_ab/u_macro_3`` in the east staging column, where the
macro leaves only M5 to M7; most of the overflowing tracks were on M6
and M7, which were 22% and 14% used. With 0.12 for M6 and M7 (commit
c9036c6, the figure that the router gave) the second try settled after
dropping the rule of three trunk nets, and the detailed route needed no
more passes than run r14's (six).

A rebuild is therefore not exact to the cell at 12 threads: the tree
stage's legalization, whose inputs were equal, gave one mirroring more.

Setup and hold through the ECO
==============================

=====================  ==========  ==========  ==========  ==========
Item                   Detailed    ECO round   ECO round   Swaps
                       route       one         two
=====================  ==========  ==========  ==========  ==========
setup WNS, slow (ps)   -35.7       -20.3       -21.7       +3.3
setup TNS, slow (ps)   -102.0      -20.3       -21.7       0
hold WNS, fast (ps)    -25.0       +2.5        +5.0        +5.0
slew violations        4           0           0           0
=====================  ==========  ==========  ==========  ==========

The first round resized 44 cells (36 of them to another threshold
voltage), swapped pins on 14, and inserted 33 buffers and 858 hold
buffers; its route of 1,901 changed nets went from 2,388 markers to none
in five passes. The second round resized 5 cells, swapped pins on 8 and
inserted 2 hold buffers, and made setup 1.4 ps worse, as run r14's
rounds had shown the repair's estimate to be optimistic on changed long
nets. One endpoint was left, ``u_tx_a/tx_data[193]``, with three RVT
XNOR2x2 cells, a NOR2x1, an LVT buffer and an LVT launch flop on its path.

The swap stage took six cells to SLVT: the three XNOR2x2, the NOR2x1,
the buffer ``place6533`` and the flop ``u_tx_a/retry_write_data[88]``,
none taken back for hold. Its report session read setup +3.3 ps and
hold +5.0 ps, and sign-off's slack check on the final database,
before the full run, read the same::

   fail pending/*: nothing fails under the pending row vervet_flc:slack: remove the row
   figures: period_ns=1 setup_slack_ns=0.00329 hold_slack_ns=0.00503

so the row was removed (commit 7c4f78d) before ``make signoff``.

Threshold-voltage stage, trial on run r14
=========================================

Run r14's two repair rounds came from -63.7 ps to -16.6 and -10.1 ps,
because a cell that the repair resizes or swaps gives its nets the
placement estimate, which reads far less wire delay than the extraction
on long nets. A cell and its twin of another threshold voltage in this
library have the same size and the same pin shapes (their LEF macros
differ only in the implant layer of the obstruction), so a swap keeps
every wire and every extracted value. The new last stage of the ECO
(``flow/eco_vt.tcl``, commit a6e11ae) swaps the cells that drive the
data part of each path under +3 ps of setup slack to SLVT on the
extracted routed database, flops included and clock cells not, takes
back any swap that leaves hold below 5 ps on a pin of its cell, and
reports from a new session on the written database.

Its first form read the timer's worst slack in the session that had
swapped flops, and that figure was -1,611.6 ps where the session's own
path reports and a new session on the written database read +4.0 ps.
The stage therefore swaps in one session and reports in another.

On a copy of run r14's second-round database (both sessions, then the
final stage, at 3 threads)::

                                      before        after
   setup WNS (ps)                      -10.1          4.0
   setup TNS (ps)                      -75.8          0.0
   hold WNS (ps)                         5.0          5.0
   slew violations (pins)                  0            0
   cells swapped                62
   swaps taken back for hold    0

The 62 swaps were 58 logic cells, the launch flop
``u_tx_b/beat_index[1]`` (70.0 to 54.6 ps from clock to output) and the
three cells on the enable of gate copy ``u_gate_ba/u_icg_clone2``. The
sign-off command on that copy's final database (``--only
slack,electrical,clocks``, then ``--only gatesim,equiv,lvs``) passed all
six checks but for the pending row of slack, with setup +3.99 ps and
hold +4.99 ps; ``make scan-shift`` on its netlist passed. That copy is
not a run of the flow: its earlier stages were run r14's, and it served
only to judge the stage.

Clock-gating checks
===================

The ECO stage times both corners in one session, and there it read the
enable of ``u_gate_ba/u_icg_clone2`` on run r14's final database at
-10.1 ps. Sign-off times one corner at a time. Its timing report of
this run gives the worst gate enable at each corner::

   SS  setup  +23.3 ps  u_gate_ab/u_icg/ENA from a_rx_valid
   TT  setup  +162.4 ps u_gate_ab/u_icg/ENA from a_rx_valid
   FF  setup  +241.1 ps u_gate_ab/u_icg/ENA from a_rx_valid
   FF  hold   +104.5 ps u_gate_retry_a/u_icg/ENA

The final stage now lists every gate enable at the slow corner
(``9_final_gating.txt``, commit e034920). For this run it read 16.2 ps
at ``u_gate_ab/u_icg`` and 23.9 to 281.6 ps at the other 17 copies and
gates, 7 ps below sign-off's figure at the same gate.

Sign-off
========

``make signoff NUM_THREADS=10 SIGNOFF_ARGS=--record`` ran the command
and the project's scripts on the final database in 46 minutes, views included::

   SIGNOFF PASS vervet_flc: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

============  ========  ======================================================
Check         Result    Figure or first item
============  ========  ======================================================
slack         pass      setup func SS +3.3 ps, TT +128.6, FF +177.9; hold
                        func and shift +5.0 ps FF, +29.7 SS; shift setup
                        +4.68 ns SS
ir            pass      VDD 2.19% (15.3 mV at u_stage_ab/u_macro_3), VSS
                        2.04% (14.3 mV), limit 3%
drc           pass      0 judged markers; 95,888 in the rules that stock
                        blocks break too
lvs           pass      7 of 7 (the kit has no device deck: metal and vias
                        traced to the cells' pins)
routing       pass      0 open of 98,693 signal nets, 0 shorts
electrical    pass      worst slew 308.6 ps against 320 ps, SS
clocks        pass      port skew 18.0 ps SS, clock slew 43.9 ps TT
mutants       pass      93% (28 of 30) and 95% (19 of 20)
coverage      pass      99.4% of lines, 99.4% of branches
bench         pass      16 of 16; 12 cycles A to B, 15 cycles B to A,
                        1,000 beats per kcycle each way
============  ========  ======================================================

The other checks (lock, design, gatesim, equiv, rtl, structure,
crossings, placement, macros, grid, power, corners, parasitics,
exceptions, constrained, sdc, size, goals) passed. Sign-off's figures
rest on the typical-only SRAM views for every path that touches a
macro, and its note says so; those figures are estimates.

The project's scripts gave:

=======================  ========  ============================================
Script                   Result    Figure
=======================  ========  ============================================
scan-shift               pass      16 chains, 6,775 scan flops
scan-shift-bad           pass      the cut chain is reported
reset-x                  pass      6 control outputs known over 490 cycles
reset-x-bad              pass      954 unknown samples reported
clock-insertion          pass      slow 329.4 ps, skew 50.2 ps; typical 261.2
                                   and 39.2 ps; fast 228.2 and 34.6 ps
clock-insertion-bad      pass      planted delay chain reported
idle-power               pass      3.7% (idle 2.544 mW against 67.898 mW of
                                   standard cells, extracted parasitics)
idle-power-bad           pass      23.2% with every gate held open
slvt-share               pass      22.1% SLVT of 97,146 cells (limit 35%)
slvt-share-bad           pass      40.0% reported as a miss
utilization              pass      50.48% at the floorplan; 51.82% final
utilization-bad          pass      the cut core is reported
=======================  ========  ============================================

Clock tree
==========

``make clock-insertion`` read the segments below at the slow corner on
the final SPEF, against the trunk plan's budgets. The latest sinks are
the clock pins of staging macro ``u_stage_ab/u_macro_3`` (329.4 ps).

======================  ===========  ===================
Segment                 Budget (ps)  Routed layout (ps)
======================  ===========  ===================
root                    25           55.4
trunk with pads         140          127.2 to 207.7
gate                    45           15.0 to 38.4
tree below the gate     120          11.5 to 110.3
all sinks               350          279.3 to 329.4
======================  ===========  ===================

The global route dropped the spacing rule of three trunk nets. They feed
``u_gate_ab/u_icg`` (trunk 156.9 ps), ``u_gate_ab/u_icg_clone3``
(147.9 ps) and ``u_gate_retry_a/u_icg`` (207.7 ps), against 136.7 to
164.0 ps for the other copies of the A-to-B gate and 205.3 ps for the
other retry gate, whose trunk kept its rule. The dropped rule shows no
cost beyond the spread of the branches that kept it.

Hand-off views
==============

``make views`` wrote the views from the final database, in a session of
its own for each Liberty corner and each mode:

=============================  ================================================
View                           Built from
=============================  ================================================
vervet_flc.gds                 the final GDS with fill, copied
vervet_flc.lef                 abstract of the final database
vervet_flc.v                   the final netlist, copied
vervet_flc.spef                the final extraction, copied; the kit has one
                               set of extraction rules, so it serves every
                               corner
vervet_flc_slow.lib and        timing model of the block in func mode, one
typical, fast                  corner a session, on the final SPEF
vervet_flc_func.sdc, shift     the constraints of each mode as read on the
                               final database with its SPEF
=============================  ================================================

The clock-to-output arc of ``a_tx_valid`` at the smallest table point
reads 634.4 ps slow, 464.6 ps typical and 371.7 ps fast, so each corner's
model carries its own clock arrivals.

Floorplan
=========

The floorplan was read against the routed figures. The global route's
first try overflowed by one track a gcell in a row across the top of one
east staging macro, and the second, with 3% more of M6 and M7, had no
overflow; the detailed route, both ECO routes and the sign-off deck left
no marker; and the worst setup paths run inside port A's and port B's
transmit logic, from retry write data and beat counters to ``tx_data``,
not across the midline. The arrangement stands, since none of these
clusters in the corridor east of the staging columns, and splitting the
staging columns by direction was not tried. The overflow of the first
try shows that the global route over the east staging column has little
in hand on M6 and M7.

Not run
=======

``signoff run --release`` was not run, because ``slot7_format`` stays
pending as a listed miss of the design (specification, open items).
Release 1.0 is the same flow in one make from a fresh clone at 7c4f78d
with no commit between its parts; it was started after this run.
