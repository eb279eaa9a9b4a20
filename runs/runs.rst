.. ------------------------------------------------------------------
.. runs.rst   Table of flow runs
.. ------------------------------------------------------------------

==========================
Vervet-FLC Flow Runs
==========================

Each run that decided something is listed below, with its record beside
this table. Timing is at the slow corner with 5% OCV and the specification's
uncertainty, with ideal clocks before the clock tree. Overflow and DRC
counts start with global and detailed routing.

=====  ==========  ===========  ===========  ==========  ==========  =========  ========  =====  ===========  ========
Run    Date        Commit       Stage        WNS (ps)    TNS (ns)    Hold (ps)  Overflow  DRC    Area (um2)   Cells
=====  ==========  ===========  ===========  ==========  ==========  =========  ========  =====  ===========  ========
r01    2026-12-20  c64b0f4+     placement    -140.2      -18.1       +6.9       --        --     12,503       91,298
r02    2026-12-20  c64b0f4+     placement    +0.6        0           +6.9       --        --     12,503       91,304
r03    2026-12-20  ea65ef5      placement    +2.0        0           +6.9       --        --     12,497       91,395
r04    2026-12-20  9a48193      placement    +2.0        0           +6.9       --        --     12,497       91,395
r05    2026-12-20  925cbc2+     global rt.   -1.7        -0.003      +5.0       0         --     --           94,219
r06    2026-12-21  0a45c7b..    det. route   +0.9        0           +5.2       0         3,876  12,784       94,146
r07    2026-12-21  e6a369f      clock tree   +0.3        0           +8.7 (f)   not set.  --     12,994       96,808
r08    2026-12-21  06d9feb..    det. route   +1.2        0           +4.5 (f)   0         437    12,924       96,055
r09    2026-12-21  06d9feb+     global rt.   -0.4        -0.0005     +4.8 (f)   0         --     12,899       95,817
r10    2026-12-21  84a14d7..    sign-off     -39.1       -1.353      -19.2 (f)  0         0      12,931       96,097
r11    2026-12-21  8300e42      global rt.   +7.6        0           +5.5 (f)   0         --     --           96,351
r13    2026-12-22  e516255..    sign-off     -51.6       -0.806      -3.9 (f)   0         0      12,986       96,520
r14    2026-12-22  e0671f3..    sign-off     -9.8        -0.066      +5.0 (f)   0         0      13,062       97,549
r15    2026-12-23  55059ec..    sign-off     +3.3        0           +5.0 (f)   0         0      13,033       97,146
1.0    2026-12-23  7c4f78d      sign-off     +3.3        0           +5.0 (f)   0         0      13,033       97,146
r16    2026-12-23  48ed347      global rt.   +7.4        0           +10.0 (f)  0         --     --           96,232
1.0.1  2026-12-23  1aed6f7      sign-off     +9.8        0           +3.0 (f)   0         0      13,045       97,387
r17a   2026-12-24  d356573      placement    +6.9        0           +6.9       --        --     12,522       91,800
r17b   2026-12-24  a52c650+     global rt.   -10.0       -0.077      +10.0 (f)  0         --     --           96,187
r17c   2026-12-24  de47b03      global rt.   +3.0        0           -4.7 (f)   0         --     --           97,310
r17d   2026-12-24  58d1601      global rt.   +8.6        0           +9.5 (f)   0         --     --           97,161
r17e   2026-12-24  a377950      global rt.   +7.3        0           +8.9 (f)   0         --     --           97,024
r17f   2026-12-24  d7aa02a+     global rt.   +9.9        0           +7.1 (f)   0         --     --           96,249
r18    2026-12-24  eee6695      swaps        +7.9        0           +5.2 (f)   0         --     13,123       98,564
r19    2026-12-24  154cea0      sign-off     +6.4        0           +4.4 (f)   0         0      13,122       98,540
r20    2026-12-25  df40e35..    sign-off     +15.5       0           +4.9 (f)   0         0      13,082       97,811
1.1    2026-12-25  e6d84c6      sign-off     +15.5       0           +4.9 (f)   0         0      13,082       97,811
r21    2026-12-25  09a3d86..    sign-off     +5.8        0           +5.1 (f)   0         0      13,134       98,460
r22    2026-12-25  8e02f7f..    sign-off     +4.0        0           +4.6 (f)   0         0      13,101       98,001
1.1.1  2026-12-25  80fa338      sign-off     +4.0        0           +4.6 (f)   0         0      13,101       98,001
=====  ==========  ===========  ===========  ==========  ==========  =========  ========  =====  ===========  ========

A commit with a plus sign had uncommitted flow scripts in the working tree
when it ran, and two dots mark a clean clone that was brought forward by
later commits between stages (run r06's record names them). From run r05
on, timing is with propagated clocks and global-route parasitics, and
hold is at the slow corner. Run r06's DRC figure is the detailed router's
marker count after its third pass; the route had not finished. Run r07
ran from a clean clone brought forward between stages (its record names
the commits); its hold figure is the fast corner's, on placement
parasitics after the tree, and its global route did not settle. Run r08
ran from a clean clone at 1b32f83, brought forward to 06d9feb before its
global route; its timing is from the global route, its hold at the fast
corner, and its DRC figure is the detailed router's marker count after
pass 10 (the eleventh), where it was stopped. Run r09 is a floorplan study on a
copy with one change to the macro placement, taken to the global route.

Run r04 repeated r03's flow on a later commit whose changes lie
in the bench and the documents, and gave the same placement to the cell,
so the flow to placement repeated exactly at 8 threads (run r16 found the tree stage's mirroring not repeatable). Area is the standard-cell area without taps and macros, and
cells are the placed standard cells without taps.

Run r10 resumed run r08's build folder from its global route (commit
92dafc8) and ran the detailed route at 84a14d7 and the rest at 3163122
(its record names the files taken from later commits). Its timing is
the sign-off command's on the extracted routed layout without ECO
repair, hold at the fast corner; its DRC figure is the detailed router's
final marker count, while the sign-off deck found the errors that its
record lists.

Run r11 ran from a clean clone at 8300e42 to its global route; its
detailed route was stopped in its second pass when the machine was
replaced, and its placement served the power grid study of its record.

Run r13 ran from a clean clone at e516255 in a new build folder, and its
ECO stage from 3384dc5 to 70e430d (its record names the commits). Its
timing is the sign-off command's on the extracted layout after the
first ECO round, hold at the fast corner; its DRC figure is the sign-off
deck's count of judged markers.

Run r14 ran from a clean clone at e0671f3 in a new build folder, and its
ECO stage at a3221fe and f9256ce (its record names the commits). Its
timing is the sign-off command's on the extracted layout after two ECO
rounds, hold at the fast corner; its DRC figure is the sign-off deck's
count of judged markers.

Run r15 ran from a clean clone at 55059ec in a new build folder, brought
forward to c9036c6 before its global route, to e034920 before its ECO
stage and to 7c4f78d before sign-off (its record names the changes). Its
timing is the sign-off command's on the extracted layout after two ECO
rounds and the threshold-voltage stage, hold at the fast corner; its DRC
figure is the sign-off deck's count of judged markers. Its ``make
signoff`` gave SIGNOFF PASS.

Release 1.0 (record release_1.0.rst) ran from a fresh clone at 7c4f78d
in a new, empty build folder as one make with no commit between its two
parts, which span two working windows: the second part resumed the same
make in the same folder and restarted the detailed route. Its databases
are byte for byte run r15's; its figures are taken as run r15's are.
Its ``make signoff`` gave SIGNOFF PASS.

Run r16 rebuilt release 1.0's inputs from fresh clones at 9deb13c (its
global route stopped on one placement), found why M6 was short over the
east staging column, and judged the new macro grid at the global route
on three placements; its row gives the global route of the release
build at 48ed347, whose database a build at 8 threads matched (its
record names every build and experiment). From run r16 on, each record
names the versions of OpenROAD, Yosys, KLayout and the sign-off command
that made it; the records before it do not, and those versions were not
kept.

Release 1.0.1 (record release_1.0.1.rst) ran from a fresh clone at
1aed6f7 in a new, empty build folder as one make with no commit between
its two parts, in one working window, on a machine that had replaced the
one of run r16. Its timing is the sign-off command's on the extracted
layout after two ECO rounds and the threshold-voltage stage, hold at the
fast corner; its DRC figure is the sign-off deck's count of judged
markers. Its ``make signoff`` gave SIGNOFF PASS.

Run r17 covers the release 1.1 work before its release build, in several
builds named by letter. r17a and r17c to r17e are the split flit netlist
(runs/r17_split_flits.rst). r17b gave the staging macros M7 straps of
their own; its row gives the global route of a rebuild from release
1.0.1's floorplan database with the new grid (commit 518c22a's grid, whose
file differed only in comments when it ran), and its record
(r17_grid_margin.rst) also judges the grid on release 1.0.1's placement
and with sign-off's drop check on release 1.0.1's routed layout. r17f ran
single stages on copies of release 1.0.1's databases at 4 threads, with
the flow of the commits that its records name, which were not yet
committed when the stages ran. Its row gives the global route of the tree
database that the new mirroring wrote from release 1.0.1's placement; its
records cover the fixed core (r17_fixed_core.rst), the mirroring
(r17_mirroring.rst) and the pin access of the ECO route
(r17_eco_pin_access.rst).

Run r18 (record r18_release_attempt.rst) was the first release 1.1
build, from a fresh clone at eee6695 in a new, empty build folder. Its
row gives the threshold-voltage stage's own report on the extracted
layout, and the cells and area of that database; the final stage then
stopped on 59 repair buffers in the wrong orientation for their rows, so
no sign-off ran. Its placement, tree and global route databases equal
run r17e's.

Run r19 (record r19_release_attempt.rst) was the second release 1.1
build, from a fresh clone at 154cea0 in a new, empty build folder. Its
row gives sign-off's figures on the extracted layout. Sign-off failed on
four checks (slew at the fast corner on one net's sinks, clock slew at
the typical corner on one leaf net, six undecided registers in the
equivalence check, and registers without a partner in the RTL
check), so the run signs nothing off. Its databases up to the global
route equal run r18's and the global route with the fix.

Run r20 (record release_1.1.rst) is the release 1.1 build, from a fresh
clone at df40e35 in a new, empty build folder, brought forward to
e6d84c6 by two flow fixes (the scan stitch and the second ECO round)
when the build stopped on them; each restart rebuilt only the stages
that its fix reached. Its row gives sign-off's figures on the extracted
layout. Sign-off gave SIGNOFF PASS, and ``signoff run --release``
passed.

Run r21 (record r21_release_attempt.rst) laid out the RTL of 09a3d86,
release 1.1's with two repairs of the cut flit's report, from a fresh
clone in a new, empty build folder. Its first sign-off failed on five
b_tx_ready paths (-6.6 ps), because the threshold-voltage stage chose
the port budgets' reference register before it read the parasitics.
The fix (12795ee) redid that stage and those after it. The second
sign-off failed on the clock slew of one flop at the typical corner
(70.0 ps against 60), which the tree stage's change of 8ecabab
addresses; that change was not built. Its row gives sign-off's
figures.

Run r22 (record release_1.1.1.rst) is the release 1.1.1 build of the
same RTL, from a fresh clone at 8e02f7f in a new, empty build folder,
with the tree stage's leaf buffers for flops beside leaf buffers and
every stage after the tree reading its parasitics before the
constraints. Commit 80fa338, which empties signoff/pending, was pulled
in during the global route. Its row gives sign-off's figures on the
extracted layout. Sign-off gave SIGNOFF PASS. Its databases up to the
placement equal run r21's.
