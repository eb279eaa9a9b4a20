.. ------------------------------------------------------------------
.. r17_grid_margin.rst   Run r17: drop estimate and staging grid
.. ------------------------------------------------------------------

=======================================================
Run r17: a staging grid that keeps both margins
=======================================================

Release 1.0.1's macro grid gave the M6 tracks over the east staging
column back to the router, and its static drop rose to 2.73% (VDD, at
``u_stage_ab/u_macro_3``) and 2.92% (VSS, at ``u_stage_ba/u_macro_2``)
against the specification's 3%, where release 1.0 had read 2.19% and
2.04%. Run r16's estimate at placement had read about a third of that
rise. This run found why the estimate read low, made it count the
macros as sign-off does, found where the drop at the staging macros
lies, and gave the staging macros M7 straps of their own. The grid was
judged by sign-off's drop check on release 1.0.1's routed layout and at
the global route on two placements.

Tools: OpenROAD 26Q2, Yosys 0.69+post (v0.69) and the sign-off command
1.6d, at 4 threads, with release 1.0.1's build (commit 1aed6f7) as the
starting point.

The estimate against sign-off
=============================

Sign-off's drop check solves each rail with the instance powers of its
power check (``power/instances.tsv``), to which it adds the
specification's 5 and 7 mW for each staging and retry macro. In release
1.0.1's workload a staging macro's Liberty power is 5.36 to 5.46 mW,
both of its clocks toggling at 1.92 transitions per ns, so it is
counted at 10.36 to 10.46 mW; a retry macro is counted at 9.70 mW.

The estimate set 5 and 7 mW on the macros in the timer's own session.
OpenROAD's solver adds the timer's power of an instance to any power set
for it, and reports only the power that was set, so each staging macro
was in fact counted at about 7 mW (about 2 mW from the timer with
default activity, plus 5 mW), and the log's 146 mW left out 20 mW of
macro power. The two regional gates, ``u_gate_ab/u_icg`` and
``u_gate_ba/u_icg``, drive their whole branch on one ideal net at
placement, so each held about 0.4 mW of clock switching in one cell,
and the second was the estimate's worst VDD point.

The grid side of the estimate matches sign-off. Given sign-off's own
instance powers (``IR_POWER``) on release 1.0.1's final database, the
estimate's solve gives 2.73% and 2.91% at the same two macros. The feed
points, the sheet resistances, the macros' M4 supply bars and the vias
onto them are therefore modelled alike. Both tools place a macro's
current on a pin node at its centre, tied to its 18 bars of each net,
which is why both report the worst voltage at (102.19, 98.448) for
``u_stage_ab/u_macro_3``.

The estimate now writes the instance powers from the timer (typical
corner, default activity, placement parasitics) and solves the grid in a
session of its own without Liberty views, as sign-off does. Each macro
takes the specification's figure plus its Liberty clock energy for both
pclk edges of every cycle and its leakage (10.51 and 9.82 mW). The
timer is not used for the macros. On the placed database a staging
macro's two clock pins share the gate's ideal net, and the timer gave
3.3 mW with both pins annotated at pclk's rate, where the routed
database gives 5.4 mW. A clock gate's net switching power is spread
over the cells that the net drives.

The table compares each form of the estimate with sign-off. All rows
use release 1.0.1's grid.

=========================  ==============  =================================  =================================
Estimate                   Database        VDD                                VSS
=========================  ==============  =================================  =================================
run r16's form             4_place         2.06%, ``u_gate_ba/u_icg``         2.01%, ``u_stage_ba/u_macro_2``
this run's form            4_place         2.75%, ``u_stage_ab/u_macro_3``    2.91%, ``u_stage_ba/u_macro_2``
with sign-off's powers     9_final         2.73%, ``u_stage_ab/u_macro_3``    2.91%, ``u_stage_ba/u_macro_2``
this run's form            9_final         6.92%, a cell at (116.7, 216.3)    5.45%, a cell at (126.9, 214.9)
sign-off                   9_final         2.73%, ``u_stage_ab/u_macro_3``    2.92%, ``u_stage_ba/u_macro_2``
=========================  ==============  =================================  =================================

So the estimate at placement now reads sign-off's figure at the staging
macros to within 0.02 points, a ratio of 1.00 on the worse rail, and its
own limit is the specification's 3%. The agreement rests on the macros,
which draw two thirds of the power. The timer's default activity gives
120 mW of standard cells on the placement and 253 mW on the routed
netlist (171 mW of it in XNOR2 cells of the CRC and FEC trees), against
66 mW in the workload. So away from the macros the estimate reads high,
and on a routed database it serves only with ``IR_POWER``.

Where the drop at the staging macros lies
=========================================

With the new estimate on release 1.0.1's placement, the resistance of
one level at a time was set near zero. The table gives the drop at the
two worst macro pins in each case (the levels overlap, so the savings do
not add up).

=============================  ======================  ======================
Level set near zero            VDD at ``stage_ab/3``   VSS at ``stage_ba/2``
=============================  ======================  ======================
none                           19.3 mV                 20.4 mV
M1 to M3, V1 to V3             19.1 mV                 20.2 mV
V4 and V5                      17.5 mV                 19.1 mV
M5                             18.5 mV                 19.6 mV
M6                             16.5 mV                 16.2 mV
V6                             14.1 mV                 15.1 mV
M7                             15.1 mV                 14.3 mV
V7                             18.5 mV                 19.8 mV
M8, M9 and V8                  11.9 mV                 14.8 mV
=============================  ======================  ======================

The macro grid's M6 straps over a staging macro reached one core M7
strap of each net, at x 100.0 um (VSS) and 100.8 um (VDD) over the east
column, through four V6 arrays of six cuts (about 1.4 ohm each). About
15 mA of each macro climbed through those four arrays, and then along
up to 2.6 um of M7 to the nearest M8 strap of the net, since the M6
straps (5.4 um apart) and the M8 straps (6 um apart) drift in and out of
line. The feed through M8 and M9 is common to the whole block.

The change
==========

The macro grid is split in two (``flow/pdn_grid.tcl``, commit 518c22a).
The retry grid is the old one. The staging grid adds M7 straps of the
core's width and spacing, 5.4 um apart, with vias down to its M6 straps
and up to the core M8 straps. pdngen replaces the core M7 strap over
each staging macro with two straps of each net, at x 98.1 and 103.5 um
(VSS) and 98.9 and 104.3 um (VDD) over the east column, so each macro
and net has eight V6 arrays and half the M7 run. The M5 and M6 straps,
and with them the M6 tracks over the columns, are as before. The M9
straps are unchanged, and the bump feed points regenerated from the new
grid database equal the committed ones.

Straps 4.05 and 2.7 um apart were also tried with the estimate, and
took the worst macro pin from 2.16% to 2.12% and 1.82% (VSS). Neither
gain was needed, and both were left.

Sign-off's drop check before the final stage
============================================

``signoff run signoff/vervet_flc.toml --only ir -D stage=6_groute -j 4
--out build/signoff/ir_rel101_groute`` on release 1.0.1's global-route
database stopped::

   ERROR ir           0 of 1 items passed, 209 s
           error run: extraction found no routed net; see .../parasitics/SS.log
   [WARNING RCX-0107] Nothing is extracted out of 97780 nets!

The power check needs extracted wires, so sign-off cannot judge the drop
of a database without a detailed route. The new grid was therefore
rebuilt on a copy of release 1.0.1's final database, in a session that
removed both supply nets' wires and pins and ran pdngen with the grid
file (``9_final_g1.odb``). Its signal wires were not routed again
around the new straps, so that copy is not a legal layout, but the
power check extracts the same wires and the solver sees the new grid.
The same rebuild with release 1.0.1's grid file gave 2.73% and 2.91%
with the estimate on sign-off's instance powers, as on the final
database itself. ``signoff run signoff/vervet_flc.toml --only ir -D
stage=9_final_g1 -j 4 --out build/signoff/ir_g1_graft`` then gave::

   PASS  ir           2 of 2 items passed, 592 s
   drop/VDD  2.0826 % (at most 3), 14.6 mV at u_stage_ab/u_macro_3 (102.19, 98.448)
   drop/VSS  2.1191 % (at most 3), 14.8 mV at u_stage_ba/u_macro_0 (78.646, 127.224)

The drop is compared before and after the change in the table below.
The placements are release 1.0.1's (``4_place.odb``, ec2499f, with the
grid rebuilt for the new rows) and this run's own rebuild (a723d25).

===================================  ==================  ==================  ==================
Figure                               Database            Release 1.0.1 grid  New grid
===================================  ==================  ==================  ==================
sign-off, VDD                        1.0.1 final         2.73%               2.08%
sign-off, VSS                        1.0.1 final         2.92%               2.12%
estimate, worst staging macro, VDD   1.0.1 placement     2.75%               2.09%
estimate, worst staging macro, VSS   1.0.1 placement     2.91%               2.16%
estimate, worst staging macro, VDD   rebuild placement   --                  2.09%
estimate, worst staging macro, VSS   rebuild placement   --                  2.16%
estimate, worst point, VDD           rebuild placement   --                  2.55% (a cell)
estimate, worst point, VSS           rebuild placement   --                  2.42% (a cell)
===================================  ==================  ==================  ==================

With the new grid the estimate's worst points on both placements are
standard cells at the north edge and west of the columns, where its
default activity reads about twice the workload's power. Sign-off, with
the workload's power, puts both worst points on staging macros. Both
rails stand 0.9 points under the limit in sign-off's check.

Judged at the global route
==========================

The flow was rebuilt from release 1.0.1's floorplan database with ``make
groute NUM_THREADS=4`` in this run's own build folder (clone at
a52c650 with the new ``flow/pdn_grid.tcl``; the committed file differs
from it in comments only, and gives the same grid database, fe31cea).
The new grid database changed the global placement, so this is a
second placement (5_cts.odb d862d98, against release 1.0.1's fbaddd7).
The global route stage also ran unchanged on release 1.0.1's tree
database with its grid rebuilt. The first global route alone (no
repair) was then run with more of M6 and M7 held back, as in run r16.

The table gives the route on each placement.

====================  =========  ==========  ============================  ==========
Placement             Reserve    Route       Rules dropped                 Setup (ps)
====================  =========  ==========  ============================  ==========
release 1.0.1         0.12       settled     ``clock_pad_21_out``          +7.9
release 1.0.1         0.20       settled     ``clknet_0_clk_ba_clone1``    --
release 1.0.1         0.25       stopped     five; 10 of 19 gcells over    --
                                             lie over the east column,
                                             at y 107.73
rebuild               0.12       settled     ``clock_trunk_15_2_out``      -10.0
rebuild               0.20       settled     none                          --
rebuild               0.25       stopped     two; 9 of 33 gcells over      --
                                             lie over the east column,
                                             at y 107.73
====================  =========  ==========  ============================  ==========

Both placements settle with 0.20 held back and neither with 0.25, as
with release 1.0.1's grid in run r16: the route margin over the east
column is kept, and is still under one track a gcell. On the same
placement the stage's setup was +7.9 ps against release 1.0.1's +7.4 ps,
and hold +10.0 ps in both. The rebuild's -10.0 ps (TNS -76.5 ps) lies
on paths from ``b_tx_ready`` to ``u_tx_b/tx_data[207]`` and its
neighbours, in the port B egress on the west side, away from the
columns, and comes with the new placement.

The stage's margin report (``6_groute_margin.txt``) at the flow's
reserve of 0.12 reads as follows on the two placements:

================  ======  ======  =====================  ===========  ===========  =====
Placement         Column  Layer   Use of capacity        Worst gcell  At capacity  Over
================  ======  ======  =====================  ===========  ===========  =====
release 1.0.1     east    M6      12,041 / 17,542        7 of 7       219          0
release 1.0.1     east    M7      1,830 / 14,674         2 of 3       0            0
rebuild           west    M6      10,194 / 17,542        7 of 7       56           0
rebuild           east    M6      11,475 / 17,542        7 of 7       141          0
rebuild           east    M7      2,040 / 14,674         2 of 3       0            0
================  ======  ======  =====================  ===========  ===========  =====

M6 keeps release 1.0.1's capacity of 17,542 over each column, and M7's
falls from 16,434 to 14,674 over the east column, 12 to 14% used. At a
reserve of 0.20 the report on release 1.0.1's placement counted one M7
gcell over, at (104.31, 137.94), where 0.54 of its 0.57 um lies under
the new VDD strap and the report finds no free track; the router counted
no overflow there or anywhere.

On the rebuild's global-route database, ``signoff run
signoff/vervet_flc.toml --only grid,macros -D stage=6_groute -j 4 --out
build/signoff/grid_g1_groute`` passed both checks (7 and 11 items):
every supply pin reaches the new grid, and each net is in one piece.

Not run
=======

No detailed route, DRC or full sign-off was run with the new grid, so
the new V6 and V7 arrays have not been through the deck, and the drop
figure of a routed layout of this grid rests on the rebuilt copy of
release 1.0.1's final database. The rebuild's setup miss at the global
route was not followed up; it lies outside the columns, and the ECO
stage has closed misses of that size before. The estimate's own power
for standard cells reads about twice the workload's, and the agreement
at the macros was seen on one release only. The supply grid of run
r16's other placements (ce564cb, 7df720f) was not tried, as those
databases are not kept.
