.. ------------------------------------------------------------------
.. r14_routed_signoff.rst   Routed run r14 with the ECO on estimated nets
.. ------------------------------------------------------------------

=====================================================
Run r14: routed layout, ECO with estimated nets
=====================================================

Run r14 ran from a clean clone at e0671f3 in a new build folder on a
replaced machine, synthesis to the detailed route at 12 threads and the
ECO stage and everything after it at 10. Its ECO stage ran three times,
and the clone was brought forward to a3221fe and f9256ce for the second
and third (see ECO below). Those commits changed only flow/eco.tcl, so
every stage before the ECO kept its stamp.

Stages
======

The stages up to the detailed route gave the same reports as run r13:
global route setup +27.2 ps and hold +10.0 ps with no overflow, and a
detailed route from 31,052 markers to none in six passes.

===================  ========  ==========================================
Stage                Time (s)  Note
===================  ========  ==========================================
synthesis            88
floorplan, grid      24
global placement     851
placement            136
clock tree           236       trunk, copies, trees, padding and repair
global route         819       setup +27.2 ps, hold +10.0 ps, 0 overflow
detailed route       4,330     six passes to no marker
ECO, first round     2,820     repair 221 s, route 2,310 s (see below)
ECO, second round    2,591     repair 186 s, route 2,269 s, report 136 s
===================  ========  ==========================================

ECO on wire load models
=======================

The first try of the ECO stage, at e0671f3, repaired the detailed route
at both corners in one go and met both before its route, but its
extracted layout read 41 ps worse setup than the detailed route::

   setup WNS (ps)                      -22.7        -63.7
   hold WNS (ps)                       -33.8          1.4

The repair log gave the cause. Every net that the repair changed had
lost its extracted values, and with no estimate loaded the tool fell
back to wire load models::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

So the 1,239 hold buffers and every net that they split were timed with
no wire, and the setup repair judged its moves on them. The second
round's repair on that layout showed the size of the error: it read
-19.2 ps before its first move where the SPEF of the same database read
-63.7 ps. The worst path after the route ran from
``u_link_a/next_seq[0]`` to port A's ``tx_data[224]``, with 191 ps in
one stage behind a BUFx10 that drives nine loads over 45 fF.

The repair now loads the placement estimate first and the SPEF over it,
so that only the nets that it changes fall back to the estimate, and
repairs setup with 15 ps of margin for the detours that the estimate
cannot see (commit a3221fe). On the same layout the second round then
started from -33.4 ps. The run was stopped and the ECO begun again from
the detailed route.

ECO, first round
================

=====================  ==========  ==========  ==========
Item                   Before      Repaired    Routed
=====================  ==========  ==========  ==========
setup WNS, slow (ps)   -22.7       +15.1       -16.6
setup TNS, slow (ps)   -249.4                  -309.5
hold WNS, fast (ps)    -33.8                   +4.5
slew violations        5                       0
=====================  ==========  ==========  ==========

The repair resized 48 cells (34 of them to a faster threshold voltage),
inserted 26 buffers and 1,152 hold buffers, and moved no cell by more
than 4.6 um. The route of the 2,482 changed nets went from 2,402
markers after its first pass to none after six, in one attempt. Setup
came out 31.7 ps worse than the repair's estimate, against 64 ps on wire
load models. The worst endpoints are port B's ``tx_data`` and FIFO
registers behind ``u_tx_b/beat_index[1]``, and the regional gate copy
``u_gate_ba/u_icg_clone2``, whose enable from ``b_rx_valid`` now passes
a hold buffer::

   b_rx_valid (in)                            733.48
   hold17628/Y (BUFx2_ASAP7_75t_R)     30.32   763.80
   ...
   u_gate_ba/u_icg_clone2/ENA (ICGx8DC)       1095.79   -16.12 (VIOLATED)

The second round's first try stopped in its setup repair, on a global
route that no longer reached every pin of a net that the first round
had changed::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_link_a\/nak_pending$_SDFF_PP0_/QN' and net '_000026_' at grid
   (66975, 86355): found route to 1 pins, expected 2

The second round now sizes cells and swaps pins only (commit f9256ce).
That commit changed flow/eco.tcl in a line that the first round does
not run, so the first round's stamp was written anew without running it
again, and its database and reports are those of a3221fe.

ECO, second round
=================

=====================  ==========  ==========  ==========
Item                   Before      Repaired    Routed
=====================  ==========  ==========  ==========
setup WNS, slow (ps)   -16.6       +15.2       -10.1
setup TNS, slow (ps)   -309.5                  -75.8
hold WNS, fast (ps)    +4.5                    +5.0
slew violations        0                       0
=====================  ==========  ==========  ==========

The repair resized 16 cells (13 of them to a faster threshold voltage),
swapped pins on 7 and inserted 4 hold buffers. The route of the 53
changed nets went from 377 markers after its first pass to none after
six, in one attempt. Two causes keep setup open.

The worst endpoint is the gate copy ``u_gate_ba/u_icg_clone2``, at
-10.1 ps, whose path the repair did not change. Its enable from
``b_rx_valid`` passes the hold buffer of the first round (30 ps), and
reaches the gate's enable pin with 76 ps of slew through 24 ps of wire,
so the gate's own setup time is 62.6 ps. The repair's endpoint list held
only register and port endpoints, and it reported +15.2 ps while this
check stood at about -10 ps, so the repair does not see clock-gating
checks.

That reading rests on the ECO stage's report session, which loads the
slow and fast corners together. Sign-off's timing of this run, one
corner a session, read the same enable at +2.7 ps at the slow corner
(``timing/func/SS/sta.tsv`` of its build folder, read after run r15)::

   slack  max  setup  0.002650  u_gate_ba/u_icg_clone2/ENA  b_rx_valid

so the check was met at sign-off, and the repair's +15.2 ps stood
12.5 ps above sign-off's figure, as on the data paths behind changed
long nets. Whether the repair counts clock-gating checks was not read
from its own reports; the statement above is not borne out by
sign-off's figures.

The second is port B's ``tx_data[188]`` at -9.8 ps, which the repair had
reported met with 15 ps to spare. Its path still spends 132 ps in the
stage behind a BUFx10 that drives 40 fF. A cell that the repair resizes
or swaps to another threshold voltage changes its nets, which then lose
their extracted values to the placement estimate and are routed again.
On such a long net the estimate reads far less wire delay than the
extraction, so the repair takes the net's stage for faster than it is.
The two rounds came from -63.7 ps on wire load models to -16.6 and
-10.1 ps, and each further round costs about 45 minutes.

The next fixes follow from these two causes. The gate enables need
their own repair (the early gate clock that the specification names as
a risk), and the hold margin of the stream valid inputs should not be
bought on the gate enable path. A threshold voltage swap keeps every
pin shape in this library, so it should keep its nets' wires and
extracted values.

Sign-off
========

``make signoff`` (``SIGNOFF_ARGS=--record``, 10 threads) ran the command
and the project's scripts on the final database of f9256ce's ECO, in 31
minutes. The verdict was::

   SIGNOFF OPEN vervet_flc (not signed off): 27 passed; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but slack passed, with no pending row under it. Slack missed
one item of 39::

   fail setup/func/SS: -0.00983 ns (at least 0), u_tx_b/beat_index[1]$_DFF_P_/QN
   to u_tx_b/tx_data[188]$_DFFE_PP_/D; 18 of 14746 endpoints miss, by 0.06568 ns in all

============  ========  ======================================================
Check         Result    Figure or first miss
============  ========  ======================================================
slack         open      setup func SS -9.8 ps (18 endpoints); hold func and
                        shift met at every corner, worst +5.0 ps FF; shift
                        setup +4.69 ns SS
ir            pass      VDD 2.19% (15.3 mV), VSS 2.04% (14.3 mV), limit 3%
drc           pass      0 judged markers; 95,463 in 18 rules that stock
                        blocks break too (88 of 437 windows)
lvs           pass      7 of 7
routing       pass      5 of 5
electrical    pass      worst slew 318.8 ps against 320 ps, SS
clocks        pass      port skew 17.0 ps, clock slew 51.9 ps TT
sdc           pass      21 of 21
constrained   pass      19 of 19
mutants       pass      93% and 95%, survivors 8, 9 and 90 as before
coverage      pass      99.4% lines, 99.4% branches
============  ========  ======================================================

The other checks (lock, design, bench, gatesim, equiv, rtl, structure,
crossings, placement, macros, grid, power, corners, parasitics,
exceptions, size) passed. The hold of the stream inputs in shift mode,
-17.3 ps in run r13, is met with the 25 ps that the ECO keeps on them.

The project's scripts gave:

=======================  ========  ============================================
Script                   Result    Figure
=======================  ========  ============================================
scan-shift               pass      16 chains, 6,775 scan flops
scan-shift-bad           pass      the cut chain is reported
reset-x                  pass      6 control outputs known over 490 cycles
reset-x-bad              pass      954 unknown samples reported
clock-insertion          pass      slow 338.1 ps, skew 48.8 ps; typical 273.0
                                   and 44.8 ps; fast 242.5 and 48.8 ps
clock-insertion-bad      pass      planted delay chain reported
idle-power               pass      3.7% (idle 2.543 mW against 68.099 mW of
                                   standard cells, extracted parasitics)
idle-power-bad           pass      23.2% with every gate held open
slvt-share               pass      22.1% SLVT of 97,549 cells (limit 35%)
slvt-share-bad           pass      40.0% reported as a miss
utilization              pass      50.48% at the floorplan; 51.89% final
utilization-bad          pass      the cut core is reported
=======================  ========  ============================================

Clock tree
==========

``make clock-insertion`` read the segments below at the slow corner on
the final SPEF, against the trunk plan's budgets. The root buffer still
drives the first cells of all 20 trunk chains.

======================  ===========  ===================
Segment                 Budget (ps)  Routed layout (ps)
======================  ===========  ===================
root                    25           53.1
trunk with pads         140          140.4 to 210.1
gate                    45           15.1 to 37.1
tree below the gate     120          12.8 to 115.7
all sinks               350          289.3 to 338.1
======================  ===========  ===================

The latest sinks are the staging macro ``u_stage_ab/u_macro_1`` clock
pins (338.1 ps) under the A-to-B gate.

Not run
=======

The release run was not made, because ``vervet_flc:slack`` and
``slot7_format`` stay pending. The views were built from this run's
final database as in run r13, and are not release views. The ECO's own
report of the gate copy's enable (-10.1 ps) was not read again in the
sign-off's reports, which list the worst setup paths only.
