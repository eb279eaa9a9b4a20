.. ------------------------------------------------------------------
.. release_1.0.rst   Release 1.0: one make from a fresh clone
.. ------------------------------------------------------------------

======================================================
Release 1.0: one make from a fresh clone, SIGNOFF PASS
======================================================

Release 1.0 is commit 7c4f78d, built by one make from a fresh clone in a
new, empty build folder, with no commit taken into the clone between its
parts, and signed off by ``make signoff``: SIGNOFF PASS, with every own
script passing and the hand-off views written from the final database.

How it ran
==========

The clone was made at 7c4f78d, and its ``build`` was a link to a new,
empty folder. One shell script ran, in that clone::

   make droute NUM_THREADS=12
   make signoff NUM_THREADS=10 SIGNOFF_ARGS=--record

The first line builds every stage to the detailed route and the second
every stage after it, the views and sign-off; the split only fixes the
thread counts, which are those of runs r14 and r15. ``make signoff``
alone would have built the same stages in the same order.

The release spans two working windows:

=========  ===================  ===================  ==========================
Part       Started              Ended                Stages
=========  ===================  ===================  ==========================
one        2026-12-23 07:22:37  08:04, by the stop   synthesis to global route;
                                of the window        the detailed route was
                                                     stopped two minutes in
two        2026-12-23 08:24:02  2026-12-23 11:26:00  detailed route to sign-off
=========  ===================  ===================  ==========================

The second part ran the same script in the same clone and build folder,
with the clone still at 7c4f78d and no file of it changed. The make
recomputed the content stamps of every stage before the detailed route,
found them all equal (it printed no changed stamp), and ran none of them
again; the detailed route, whose database had not been written, started
anew. Both commands ended with exit status 0.

Stages
======

===================  ========  ================================================
Stage                Time (s)  Note
===================  ========  ================================================
synthesis            92
floorplan, grid      26
global placement     959
placement            148
clock tree           264       trunk, copies, trees, padding (70 s) and
                               repair (194 s)
global route         887       setup -5.6 ps, 0 overflow, three trunk nets
                               without their rule
detailed route       3,583     30,972 markers to none in six passes; the
                               antenna check found no violation
ECO, first round     2,447     repair 205 s, route 2,103 s, report 139 s
ECO, second round    2,552     repair 210 s, route 2,216 s, report 126 s
ECO, swaps           210       swap 125 s, report 85 s
final                193       fill, extraction, GDS, reports
views                225       one session a Liberty corner and a mode
sign-off             about     command and scripts side by side (the
                     1,740     command's last check ended at 1,233 s)
===================  ========  ================================================

Same result as run r15
======================

Run r15 ran the same inputs from a clone that was brought forward
between stages, each time only in inputs of stages not yet run. Every
database of this release is byte for byte that of run r15 (SHA-1
compared): the tree, the global and the detailed route, both ECO rounds,
the swap stage, the final database and netlist, and the three Liberty
views. The final GDS differs from run r15's only in its date records:
a record-by-record comparison found 227 records that differ, the
library's BGNLIB and 226 BGNSTR, and no other record.

So every figure below equals run r15's, and the layout picture rendered
from this release's final database (``make layout-png``) is byte for
byte runs/r15_routed.png, which the README shows; it is not committed a
second time. Run r15's record holds the reasoning that this release
inherits: the global-route setting of M6 and M7, the threshold-voltage
stage, the clock-gating readings and the floorplan reading.

Run r15's tree stage had mirrored one cell more than run r14's from an
equal input at 12 threads. This release matched run r15, so the build
was exact here, but one rebuild does not show that it always is.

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

The swap stage took six cells on the path to ``u_tx_a/tx_data[193]`` to
SLVT (three XNOR2x2, a NOR2x1, the buffer ``place6533`` and the flop
``u_tx_a/retry_write_data[88]``) and took none back for hold.

Sign-off
========

``signoff run signoff/vervet_flc.toml -j 8 --out build/signoff/full
--record`` (signoff 1.6d), started by ``make signoff``, gave::

   SIGNOFF PASS vervet_flc: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

============  ========  ======================================================
Check         Result    Figure or first item
============  ========  ======================================================
slack         pass      setup func SS +3.29 ps (``u_tx_a/retry_write_data[28]``
                        to ``u_tx_a/tx_data[193]``), TT +128.6, FF +177.9;
                        hold func and shift +5.03 ps FF, +29.7 SS; shift
                        setup +4.68 ns SS
ir            pass      VDD 2.19% (15.3 mV at u_stage_ab/u_macro_3), VSS
                        2.04% (14.3 mV at u_stage_ba/u_macro_2), limit 3%
drc           pass      0 judged markers, 258 rules run; 95,888 markers in 18
                        rules that stock blocks break too, not judged
lvs           pass      7 of 7 (the kit has no device deck: metal and vias
                        traced to the cells' pins); 0 of 98,695 nets open
routing       pass      0 open of 98,693 signal nets, 0 shorts, none above M7
electrical    pass      worst slew 308.6 ps against 320 ps, SS; worst load
                        10.9 fF against 23.0 fF
clocks        pass      port skew 18.0 ps SS (limit 50 ps), clock slew
                        43.9 ps TT (limit 60 ps)
mutants       pass      93% (28 of 30) and 95% (19 of 20)
coverage      pass      99.4% of lines (927 of 933), 99.4% of branches
                        (476 of 479)
bench         pass      16 of 16; 12 cycles A to B, 15 cycles B to A,
                        1,000 beats per kcycle each way
============  ========  ======================================================

The other checks (lock, design, gatesim, equiv, rtl, structure,
crossings, placement, macros, grid, power, corners, parasitics,
exceptions, constrained, sdc, size, goals) passed. Its notes say, among
others, that paths touching ``fakeram_256x128`` and ``fakeregfile_64x64``
rest on typical-only timing views, and that their power and the drop
rest on what their Liberty and the configuration state: those figures
are estimates. The deck ran on 88 of the die's 437 windows. The
``--record`` option wrote its 21 figures to runs/signoff.csv; they equal
the committed file's, which run r15 wrote.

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
clock-insertion          pass      slow 329.4 ps, skew 50.2 ps; typical 261.2
                                   and 39.2 ps; fast 228.2 and 34.6 ps
clock-insertion-bad      pass      planted delay chain reported (612.3 ps)
idle-power               pass      3.7% (idle 2.544 mW against 67.898 mW of
                                   standard cells, extracted parasitics)
idle-power-bad           pass      23.2% with every gate held open
slvt-share               pass      22.1% SLVT of 97,146 cells (limit 35%)
slvt-share-bad           pass      40.0% reported as a miss
utilization              pass      50.48% at the floorplan; 51.82% final
utilization-bad          pass      the cut core is reported (52.58%)
=======================  ========  ============================================

Clock tree and gating checks
============================

``make clock-insertion`` on the final SPEF, slow corner, against the
trunk plan's budgets (the latest sinks are the clock pins of staging
macro ``u_stage_ab/u_macro_3``):

======================  ===========  ===================
Segment                 Budget (ps)  Release 1.0 (ps)
======================  ===========  ===================
root                    25           55.4
trunk with pads         140          127.2 to 207.7
gate                    45           15.0 to 38.4
tree below the gate     120          11.5 to 110.3
all sinks               350          279.3 to 329.4
======================  ===========  ===================

Sign-off's timing of the 18 gate enables (its ``timing/func`` tables):

   SS  setup  +23.3 ps  u_gate_ab/u_icg/ENA from a_rx_valid
   TT  setup  +162.4 ps u_gate_ab/u_icg/ENA from a_rx_valid
   FF  setup  +241.1 ps u_gate_ab/u_icg/ENA from a_rx_valid
   FF  hold   +104.5 ps u_gate_retry_a/u_icg/ENA

The final stage's own list (``9_final_gating.txt``) reads 16.2 ps at
``u_gate_ab/u_icg``, the worst of its 18 gates.

Hand-off views
==============

``make views`` wrote the views from the final database, in a session of
its own for each Liberty corner and each mode. They are build results
and are not committed.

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

The three Liberty files are byte for byte run r15's, whose record gives
the clock-to-output arc of ``a_tx_valid`` at the smallest table point:
634.4 ps slow, 464.6 ps typical and 371.7 ps fast.

Open
====

``signoff run --release`` was not run, because ``slot7_format`` stays
pending in ``signoff/pending``: a standard flit with data in bytes 12 to
15 of slot 7 loses that slot, a listed miss of this release (the
specification's open items).
