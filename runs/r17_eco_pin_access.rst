.. ------------------------------------------------------------------
.. r17_eco_pin_access.rst   Run r17: ECO route stops on a cut wire
.. ------------------------------------------------------------------

==========================================================
Run r17: the ECO route stopped on a wire cut on its pin
==========================================================

In both ECO rounds of release 1.0.1 the first route attempt stopped
with DRT-1231 on the scan enable pin (SE) of ``u_tx_b/fifo_data[23]``,
after 1,121 s and 997 s, and the flow's restart, which unrouted that
cell's five nets, ended each round with no marker. The two stopped
attempts cost 2,118 s. This run found why the same pin stopped both
rounds, changed the ECO route so that it does not meet the cause, and
ran the first round's route with and without the change on one repaired
database.

Tools: OpenROAD 26Q2, at 4 threads, on copies of release 1.0.1's
databases.

The cell and its pin
====================

``u_tx_b/fifo_data[23]`` is an SDFHx1_ASAP7_75t_L at (82.566, 177.120) um
in R0, in the same place and orientation in 6_groute.odb, 7_droute.odb,
8_eco.odb and 8_eco_2.odb. Neither repair added, resized or moved a cell
within 6 um east and west and 3 um north and south of it. Its SE pin is
an M2 bar from x 82.777 to 83.795 um at y 177.156 to 177.174 um, with M1
at both ends. The nearest supply via stack (VDD, M2 to M5 under an M5
strap) stands at x 82.52 to 82.63 um, west of the bar, and the VSS M2
rail runs 27 nm below it. The pin has access points along the whole bar:
``pin_access`` on 7_droute.odb found every standard-cell pin accessible::

   #stdCellPinNoAp        = 0

as both rounds' routes did before they stopped. Across the 56 access
points that it made for this pin of SDFHx1_ASAP7_75t_L, in every
orientation and track offset, the easternmost lies at x 1.215 um in the
cell, 83.781 um here, where the route took it.

The cut wire
============

The scan enable net (``net12443``, 43 pins) leaves the pin through a via
at (83.781, 177.165) and runs east on M2 along the bar to a via at
x 84.105. The detailed route wrote that wire as two segments that meet
at x 83.790 um, and the eastern one begins there without an extension::

   seg M2 from 83781 177165 to 83790 177165 box 83781 177156 83799 177174
   seg M2 from 83790 177165 to 84105 177165 box 83790 177156 84114 177174

The gcells are 0.570 um wide from the die origin, and x 83.790 is the
147th gcell edge, an edge of the windows of 7 by 7 gcells in which every
detailed route starts its first pass. The router cuts a wire where it
crosses a window edge. 7_droute.odb holds six cut ends at gcell edges in
all, and each of them lies on a pin of its net.

In an incremental route the router finds a routed net's pins in a window
from the wire ends that lie inside it, and keeps only the pin's access
points that lie inside the window (OpenROAD's source, FlexDR_init; the
installed build's source was not read).
The first pass of the ECO route puts its window edge at x 83.790 again.
The window east of it holds the cut end, which lies on the bar (to
83.795 um), and none of the pin's access points, which all lie west of
83.790, so the route stopped::

   [ERROR DRT-1231] Pin u_tx_b\/fifo_data\[23\]$_DFFE_PP_/SE does not have access point

The cause is the wire's cut, not the pin's placement, its neighbours or
the grid. The second attempt routed the net again from its guides, and
its first pass cut it again at 83.790 (8_eco.odb holds the same cut),
so the second round stopped on the same pin.

The six cuts on a pin
=====================

The flow's check (below) lists the cut ends that lie on a pin of their
net at a gcell edge in release 1.0.1's databases.

==============================================  ======  =======  =======  ========
Pin                                             Cut x   7_droute 8_eco    8_eco_2
                                                (um)
==============================================  ======  =======  =======  ========
u_tx_b/fifo_data[23]/SE                         83.790  yes      yes      no
u_rx_a/slot_value[18]/SI                        49.020  yes      yes      yes
_146151_/A                                      88.920  yes      yes      yes
_163272_/B                                      92.910  yes      yes      yes
u_rx_b/queue_fix_value[163]/SI                  57.000  yes      yes      yes
u_tx_a/fifo_data[1][132]/SI                     53.010  yes      yes      yes
==============================================  ======  =======  =======  ========

The SE cut lies on an edge of the first pass (gcell 147, a multiple of
7). The other five lie on edges of the third pass (gcells 86, 93, 100,
156 and 163, each 2 more than a multiple of 7). For ``_163272_/B`` too
every access point lies west of the cut, so a third pass that had taken
in its window would have stopped the same way; the third passes of both
rounds did not.

The change
==========

The ECO route (flow/eco_route.tcl) now reads every routed net's wire
before it routes, and unroutes each net that has a segment end without
extension at a gcell edge on one of its own pins. The route then routes
those nets from their guides, as it routes the nets that the repair
changed, and the round's report gives their number. The scan takes
about 20 s. The restart after a stop stays for the other kind of stop,
in which a fresh pin access moves a pin's access points (run r13).

A placement rule would not reach the cause: the cell was placed by the
global and detailed placement before the tree stage, neither repair
touched it or its neighbours, and any pin that crosses a window edge
can be cut there.

Before and after on one database
================================

The first round's repair was run again on release 1.0.1's 7_droute.odb
(``ECO_PHASE=repair``, 4 threads). It made the release's changes to the
count (24 buffers for setup, 47 for hold, 41 cells resized, pins swapped
on 20, 2,433 changed nets) and wrote 8_eco_repaired.odb (72ba3e8). The
check finds the same six cuts in it. The route then ran on that database
twice, with release 1.0.1's eco_route.tcl and with the changed one. The
table gives both attempts.

==================================  ===================  ===================
First route attempt, round one      Release 1.0.1's      Changed
                                    script               eco_route.tcl
==================================  ===================  ===================
nets unrouted before the route      none                 6 (cut on a pin)
pins without access point (PA)      0                    0
first pass                          stopped at 60%       2,477 markers
                                    (1,653 markers)
result                              DRT-1231 on SE of    0 markers after 5
                                    fifo_data[23]        passes, no antenna
wall time at 4 threads              38 min 51 s          1 h 38 min 47 s
peak memory                         36.0 GB              37.3 GB
==================================  ===================  ===================

The release script stopped where release 1.0.1's own attempt had, with
the same marker count at 60% of the first pass. The changed route passed
that point and ended in one attempt, with passes of 2,477, 270, 197, 4
and 0 markers, against release 1.0.1's second attempt with 2,480, 267,
197, 13 and 0. Its wire length is 952,302 um with 1,160,312 vias
(release 1.0.1's second attempt 952,300 um and 1,160,299). The first
attempt of the changed route therefore takes the time of release 1.0.1's
second, and the stopped attempt is saved, 1,121 s at 10 threads in that
release and 2,331 s at 4 threads here.

The check on the routed database (8e41a37) finds one cut on a pin
again, on ``_163272_/B`` at x 92.910 um, where the route's third pass
cut that net anew; the SE wire is no longer cut. The second round's
route unroutes it before it starts.

Not run
=======

The second ECO round, the report phase and sign-off were not run on the
routed database, so the extracted timing of this route is not known;
the repair, and so the changed nets, matched release 1.0.1's first
round to the count. The first attempt with the changed script ran once
more in full after the machine's out-of-memory killer had stopped it at
19 min, while other work shared the machine. The detailed route stage's
antenna round (flow/droute.tcl), also a route on routed wires, has no
such check; it has never run, because the kit's LEF has no antenna
rules. Stops of the other kind, where a fresh pin access moves a pin's
access points, still cost an attempt each.
