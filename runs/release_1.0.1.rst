.. ------------------------------------------------------------------
.. release_1.0.1.rst   Release 1.0.1: one make from a fresh clone
.. ------------------------------------------------------------------

==========================================================
Release 1.0.1: one make from a fresh clone, SIGNOFF PASS
==========================================================

Release 1.0.1 is commit 1aed6f7, built by one make from a fresh clone in
a new, empty build folder, with no commit taken into the clone between
its parts, and judged by ``make signoff``. Its flow differs from release
1.0's in the macro grid (M6 straps every 5.4 um and M5 every 0.54 um over
the macros, commit 71afd3a), in the mirroring, which runs in a session of
its own at one thread after the placement and after the tree repair
(71afd3a, 48ed347), and in the global route stage's margin report over
the staging columns (63526fd, edb4132). Run r16's record gives the
reasons. The RTL, the constraints, the trunk and every other stage are
release 1.0's.

Tools: OpenROAD 26Q2, Yosys 0.69+post (v0.69), KLayout 0.30.8, and the
sign-off command 1.6d, on a machine of 15 cores and 48 GiB.

How it ran
==========

The clone was made at 1aed6f7, and its ``build`` was a link to a new,
empty folder. One shell script ran, in that clone, in one working
window::

   make droute NUM_THREADS=12
   make signoff NUM_THREADS=10 SIGNOFF_ARGS=--record

The first line builds every stage to the detailed route and the second
every stage after it, the views and sign-off; the split only fixes the
thread counts, which are release 1.0's. Both commands ended with exit
status 0. Nothing else ran on the machine during the detailed route
and the ECO routes. A CI check of the same commit (``.ci/run`` on
another fresh clone, with an empty HOME: 6 passed, 0 failed) ran beside
synthesis and global placement, and three single-thread queries (the
bump feed points, the trunk nets and the layout picture, below) ran
beside the final stages and sign-off. The first part peaked at 39.9 GB
resident (the detailed route) and the second at 40.5 GB (an ECO route),
of 47 GB. The first part took 1 h 43 min, the second 2 h 58 min.

An earlier attempt at this release, from a clone at 48ed347 (whose
flow inputs equal 1aed6f7's except the margin report), did not finish:
its detailed route was stopped by the out-of-memory killer while other
runs shared the machine, and its restart was ended with its working
window (run r16's record). The machine was then replaced, and this build
started anew.

Stages
======

Times are wall-clock seconds from each stage's own log line.

===================  ========  ================================================
Stage                Time (s)  Note
===================  ========  ================================================
synthesis            83
floorplan, grid      25
global placement     1,034     beside the CI check
placement            149       repair, legalization (139 s), mirroring (10 s)
clock tree           273       trunk, copies, trees, padding (71 s), repair
                               (193 s) and mirroring (9 s)
global route         706       setup +7.4 ps, hold +10.0 ps, 0 overflow, one
                               trunk net without its rule
detailed route       3,885     30,614 markers to none in six passes; the
                               antenna check found no violation
ECO, first round     4,050     repair 232 s, route 3,658 s in two attempts
                               (the first stopped after 1,121 s), report 160 s
ECO, second round    3,774     repair 240 s, route 3,399 s in two attempts
                               (the first stopped after 997 s), report 135 s
ECO, swaps           243       swap 135 s, report 108 s
final                229       fill, extraction, GDS, reports
views                292       one session a Liberty corner and a mode
sign-off             about     command and scripts side by side (the
                     2,090     command's last check ended at 1,530 s; the
                               idle-power model took 1,252 s to build)
===================  ========  ================================================

Databases
=========

SHA-1 of each stage database, first seven digits:

=====================  ========  ==============================================
Database               SHA-1     Against earlier builds
=====================  ========  ==============================================
1_synth.v              b70743e   equal to run r16's builds and the failing
                                 rebuild of release 1.0's inputs
2_floorplan.odb        1db9cb4   equal to run r16's builds
3_pdn.odb              ec77a9a   new grid
4_gplace.odb           a4fb188
4_place.odb            ec2499f
5_cts_tree.odb         535d295
5_cts_legal.odb        e854e28   equal to the earlier release attempt's and
                                 r16f8's, both at 48ed347
5_cts.odb              fbaddd7   40,337 cells mirrored, as in the earlier
                                 release attempt (r16f8: 40,339)
6_groute.odb           39c2e5e   equal to the earlier release attempt's and
                                 r16f8's
7_droute.odb           becfcc8
8_eco.odb              9204746
8_eco_2.odb            8ae3982
8_eco_vt.odb           cb418b0
9_final.odb            b5872a5
9_final.v              59aee0b
9_final.spef           43d89aa
Liberty, slow          0e58f6a
Liberty, typical       58d866e
Liberty, fast          b9f56e7
LEF abstract           a0f185e
=====================  ========  ==============================================

So on a replaced machine of the same kind, at 12 threads, the build
wrote the same synthesis, legalized tree and global-route databases as
the earlier release attempt, and its mirroring took as many
cells; the hashes of that attempt's other databases were not kept, and
it wrote nothing after the global route. Release 1.0's databases were
compared with run r15's in its record, but their hashes were not kept; this release is compared
with release 1.0 by its figures (below). The supply bump feed points
that the drop analysis reads, regenerated from this build's grid
database (``make bump-sources`` to a scratch file), equal the committed
ones: the new macro grid changed no M9 strap.

Setup and hold through the ECO
==============================

Each figure is the stage's own report on its extracted database, setup
at the slow corner and hold at the fast:

=====================  ========  ==========  ==========  ==========  ==========
Item                   Global    Detailed    ECO round   ECO round   Swaps
                       route     route       one         two
=====================  ========  ==========  ==========  ==========  ==========
setup WNS, slow (ps)   +7.4      -36.9       -0.7        -3.0        +9.8
setup TNS, slow (ps)   0         -565.2      -0.7        -3.0        0
hold WNS, fast (ps)    +10.0     -23.3       -3.7        +3.0        +3.0
slew violations        0         5           0           0           0
=====================  ========  ==========  ==========  ==========  ==========

The global-route figures are from the placement estimate and the
router's guides, the others from the extraction. The first round found
93 setup and 630 hold endpoints; it resized 41 cells (29 to another
threshold voltage), swapped pins on 20, inserted 24 buffers for setup,
2 for slew and 47 for hold, and its route of 2,433 changed nets ended
with no marker. The second round found 39 setup and 4 hold endpoints;
it resized 16 cells (13 to another threshold voltage), swapped pins on
6 and inserted one hold buffer, and made setup 2.3 ps worse, as the
rounds of runs r14 and r15 had, because the repair times a changed net
with the placement estimate. The swap stage took 13 cells to SLVT on the
paths to ``u_tx_a/tx_data[225]``, ``[245]`` and ``[252]`` (six XNOR2x2,
an AOI211x1, an AND2x2, a NAND2x1, three buffers and the flop
``u_tx_a/retry_write_data[116]``) in one pass, and took none back for
hold.

In each round the first route attempt stopped with DRT-1231: the scan
enable pin of ``u_tx_b/fifo_data[23]`` had no access point. The flow's
restart (since 9a95823) unrouted that cell's five nets and started the
route again, and the second attempt ended with no marker each time.
Release 1.0's rounds had needed one attempt each. The two stopped
attempts cost 2,118 s of this build. Why the same pin lost its access in
both rounds was not looked into.

Sign-off
========

``signoff run signoff/vervet_flc.toml -j 8 --out build/signoff/full
--record`` (signoff 1.6d), started by ``make signoff``, gave::

   SIGNOFF PASS vervet_flc: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

============  ========  ======================================================
Check         Result    Figure or first item
============  ========  ======================================================
slack         pass      setup func SS +9.78 ps (``u_tx_b/beat_index[0]`` to
                        ``u_tx_b/tx_data[237]``), TT +147.7, FF +202.1;
                        hold func and shift +3.03 ps FF, +13.6 TT, +28.1
                        SS; shift setup +4.68 ns SS
ir            pass      VDD 2.73% (19.1 mV at u_stage_ab/u_macro_3), VSS
                        2.92% (20.4 mV at u_stage_ba/u_macro_2), limit 3%
drc           pass      0 judged markers, 258 rules run; 95,616 markers in 17
                        rules that stock blocks break too, not judged
lvs           pass      7 of 7 (the kit has no device deck: metal and vias
                        traced to the cells' pins); 0 of 98,937 nets open
routing       pass      0 open of 98,935 signal nets, 0 shorts, none above
                        M7; 952,301 um of wire, 1,160,323 vias
electrical    pass      worst slew 310.5 ps against 320 ps, SS; worst load
                        11.9 fF against 23.0 fF, FF
clocks        pass      port skew 17.9 ps SS (limit 50 ps), clock slew
                        52.6 ps TT (limit 60 ps)
mutants       pass      93% (28 of 30) and 95% (19 of 20)
coverage      pass      99.4% of lines (927 of 933), 99.4% of branches
                        (476 of 479)
bench         pass      16 of 16; 12 cycles A to B, 15 cycles B to A,
                        1,000 beats per kcycle each way
goals         pass      die 40,833 um2 (at most 40,833)
============  ========  ======================================================

The other checks (lock, design, gatesim, equiv, rtl, structure,
crossings, placement, macros, grid, power, corners, parasitics,
exceptions, constrained, sdc, size) passed. Its notes say, among
others, that paths touching ``fakeram_256x128`` and ``fakeregfile_64x64``
rest on typical-only timing views, and that their power and the drop
rest on what their Liberty and the configuration state: those figures
are estimates. The deck ran on 88 of the die's 437 windows. The
``--record`` option wrote its 21 figures to runs/signoff.csv, which this
release commits in place of release 1.0's (setup, hold, cell area,
power and wire length changed).

The drop
--------

The drop is the figure that this release moved most: both rails' worst
points lie on staging macros, 0.27 and 0.08 points under the limit,
where release 1.0 read 2.19% (VDD, at u_stage_ab/u_macro_3) and 2.04%
(VSS). Run r16's estimate at placement (``scripts/ir_estimate.tcl``,
typical SRAM power) had put the new macro grid at 2.08% and 2.01%,
against 2.07% and 1.72% for release 1.0's grid. So the estimate
foresaw a rise on VSS at the staging macros but read about a third of
it (0.29 points against 0.88), and almost none on VDD (0.01 against
0.54); sign-off's analysis, with the workload's activity on the routed
layout, is the one that counts. The margin left on VSS is 0.6 mV.
Release 1.0's grid, with M6 straps twice as close over the macros, gave
the lower drop and took the M6 tracks over the columns that run r16
found short; a grid that gives both margins was not looked for in this
release.

The project's scripts, run by the same make:

=======================  ========  ============================================
Script                   Result    Figure
=======================  ========  ============================================
scan-shift               pass      16 chains, 6,775 scan flops, 584 shift
                                   cycles
scan-shift-bad           pass      the cut chain (chain 1) is reported
reset-x                  pass      6 control outputs known over 490 cycles,
                                   171 state registers known after reset
reset-x-bad              pass      954 unknown samples reported
clock-insertion          pass      slow 339.8 ps, skew 49.6 ps; typical 272.1
                                   and 43.9 ps; fast 238.3 and 44.0 ps
clock-insertion-bad      pass      planted delay chain reported (628.0 ps)
idle-power               pass      3.7% (idle 2.543 mW against 67.867 mW of
                                   standard cells, extracted parasitics)
idle-power-bad           pass      23.2% with every gate held open
slvt-share               pass      22.0% SLVT of 97,387 cells (limit 35%)
slvt-share-bad           pass      40.0% reported as a miss
utilization              pass      50.48% at the floorplan; 51.85% final
utilization-bad          pass      the cut core is reported (52.58%)
=======================  ========  ============================================

Sign-off's timing of the 18 gate enables (its ``timing/func`` tables):

   SS  setup  +31.1 ps  u_gate_ba/u_icg_clone5/ENA from b_rx_valid
   TT  setup  +168.8 ps u_gate_ab/u_icg_clone7/ENA from a_rx_valid
   FF  setup  +241.0 ps u_gate_ba/u_icg_clone2/ENA from b_rx_valid
   FF  hold   +116.1 ps u_gate_retry_a/u_icg/ENA

Clock tree and gating checks
============================

``make clock-insertion`` on the final SPEF, slow corner, against the
trunk plan's budgets:

======================  ===========  =================  =================
Segment                 Budget (ps)  Release 1.0.1      Release 1.0
======================  ===========  =================  =================
root                    25           52.9               55.4
trunk with pads         140          138.7 to 211.2     127.2 to 207.7
gate                    45           15.0 to 38.4       15.0 to 38.4
tree below the gate     120          10.9 to 115.0      11.5 to 110.3
all sinks               350          290.2 to 339.8     279.3 to 329.4
======================  ===========  =================  =================

The latest sinks are the clock pins of staging macro
``u_stage_ab/u_macro_1`` (339.8 ps at ``wclk``), under the A-to-B gate;
in release 1.0 they were those of ``u_stage_ab/u_macro_3``. The typical
corner reads 272.1 ps with 43.9 ps of skew and the fast corner 238.3 ps
with 44.0 ps, over 6,691 flops and 20 macro clock pins.

The final stage's own list (``9_final_gating.txt``) reads 16.1 ps at
``u_gate_ba/u_icg_clone5``, the worst of its 18 gate enables.

The trunk rule that the global route dropped
--------------------------------------------

The global route dropped the rule of one trunk net,
``clock_trunk_19_4_out``, the last hop of chain 19, which drives
``u_gate_ab/u_icg_clone7`` directly (the chain has four hops and no
pad). The trunk itself is release 1.0's. Its cost was read on the final
database and SPEF: each trunk net's span from driver to sink (half
perimeter of its pins), and the total and coupling capacitance of the
extraction (a one-off query, not a flow script):

=============================  ==========  ==========  =========  ============
Trunk nets                     Span (um)   Total       fF per um  Coupling
                                           (fF)                   share
=============================  ==========  ==========  =========  ============
``clock_trunk_19_4_out``,      35.9        6.8         0.189      50.0%
without its rule
the 42 with the rule and a     28 to 106   4.0 to      0.115 to   0.7 to 32.4%
span over 25 um                            15.8        0.159      (median 9.1%)
                                                       (median
                                                       0.134)
=============================  ==========  ==========  =========  ============

At the median density of the nets that kept the rule it would carry
about 4.8 fF, so losing the double spacing added about 2 fF, all of it
coupling to its neighbours, on the output of a BUFx12f. Its gate's trunk
delay is 154.7 ps, within the spread of the A-to-B copies that kept the
rule (138.7 to 183.7 ps), and the branch's sinks meet insertion and skew
with the rest. No build of this placement with that rule kept exists,
so the delay that the 2 fF cost was not measured apart from the rest;
static timing takes coupling as grounded capacitance, and no noise
analysis was run.

Margin over the staging columns
===============================

The global route stage's report (``6_groute_margin.txt``) on this
build, the same database as the earlier release attempt and r16f8:

======  ======  =====================  ===========  ===========  =====
Column  Layer   Use of capacity        Worst gcell  At capacity  Over
======  ======  =====================  ===========  ===========  =====
west    M6      10,530 / 17,542        7 of 7       56           0
east    M6      11,703 / 17,542        7 of 7       141          0
west    M7      300 / 16,632           0 of 3       0            0
east    M7      2,446 / 16,434         6 of 7       0            0
======  ======  =====================  ===========  ===========  =====

Run r16's record gives the reserve margin: the route settles with 0.20 of
M6 and M7 held back on two other placements and not with 0.25.

Compared with release 1.0
=========================

==================================  =================  =================
Item                                Release 1.0        Release 1.0.1
==================================  =================  =================
global route setup; rules dropped   -5.6 ps; three     +7.4 ps; one
detailed route: markers, passes     30,972; 6          30,614; 6
ECO route attempts, rounds 1 and 2  1 and 1            2 and 2
setup, slow (sign-off)              +3.3 ps            +9.8 ps
hold, fast (sign-off)               +5.0 ps            +3.0 ps
cells swapped to SLVT at the end    6                  13
drop, VDD / VSS                     2.19% / 2.04%      2.73% / 2.92%
pclk insertion, skew, slow          329.4 / 50.2 ps    339.8 / 49.6 ps
clock slew, typical                 43.9 ps            52.6 ps
worst gate enable (final list)      16.2 ps            16.1 ps
idle power ratio                    3.7%               3.7%
SLVT share                          22.1% of 97,146    22.0% of 97,387
utilization, final                  51.82%             51.85%
cell area (sign-off)                13,033 um2         13,045 um2
wire length (sign-off)              955,599 um         952,301 um
power, workload, typical            188.5 mW           188.5 mW
==================================  =================  =================

The RTL, the bench figures, the coverage and the mutants are release
1.0's. The layout gained setup margin from the global route on, and gave
up 2 ps of hold, 10 ps of insertion delay (still 10.2 ps under the
limit), 8.7 ps of clock slew (still 7.4 ps under the limit) and most of
the drop margin.

Hand-off views
==============

``make views`` wrote the views from the final database, in a session of
its own for each Liberty corner and each mode, into
``build/vervet_flc/views``. They are build results and are not
committed.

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
typical, fast                  corner a session, on the final SPEF, with
                               pclk and cfg_clk driven with zero slew
vervet_flc_func.sdc, shift     the constraints of each mode as read on the
                               final database with its SPEF
=============================  ================================================

The clock-to-output arc of ``a_tx_valid`` at the smallest table point
reads 627.7 ps slow, 465.6 ps typical and 377.3 ps fast (release 1.0:
634.4, 464.6 and 371.7 ps).

The layout picture runs/release_1.0.1_routed.png was rendered from the
final database with ``make layout-png``.

Open
====

``signoff run --release`` was not run, because ``slot7_format`` stays
pending in ``signoff/pending``: a standard flit with data in bytes 12 to
15 of slot 7 loses that slot, a listed miss of this release (the
specification's open items).

Not done in this release, and listed: a macro grid that keeps both the
route margin over the staging columns and the drop margin; the reason
that one scan enable pin lost its access point in both ECO rounds; a
mirroring session started at one thread, which gave one result in every
run seen (run r16) and which the flow does not use; and the delay cost
of the dropped trunk rule apart from its capacitance.
