.. ------------------------------------------------------------------
.. r09_staging_swap.rst   Staging halves swapped, judged at global route
.. ------------------------------------------------------------------

===============================================
Run r09: staging halves swapped, global route
===============================================

Run r08's global route overflowed first in the corridor between the east
staging column and the retry macros (x 90 to 110 um, y 80 to 130 um),
on the staging read data. Run r09 is a floorplan study that changes only
the macro arrangement and judges it at the global route against run r08.
It ran on 2 threads beside run r08's detailed route, from a copy of
commit 06d9feb with one change to flow/macro_place.tcl. It was not
committed as the flow's floorplan.

.. image:: r09_groute.png

Data flow
=========

The RTL's top level gives each staging memory one writer and one reader:

==========  ==========  ==========  ===================================
Memory      Written by  Read by     Reader's other ends
==========  ==========  ==========  ===================================
u_stage_ab  u_rx_a      u_tx_b      u_retry_b (north-east), b_tx pins
u_stage_ba  u_rx_b      u_tx_a      u_retry_a (south-east), a_tx pins
==========  ==========  ==========  ===================================

The current floorplan puts A-to-B staging in the south half of both
columns, beside its writer, while its reader u_tx_b is pulled north-east
by the 512 wires of its retry pair. On run r08's global-route database,
83% of the 4,743 cells between the retry pairs are u_tx_b's, and 1,004
nets cross the corridor, of them 163 ab_stage_read_data, 143
ba_stage_read_data and about 260 buffered read-data nets. Both 256-bit
read buses therefore cross the midline east of the columns, where the
macros block M1 to M4.

The study puts each direction's staging on its reader's side: A-to-B in
the north half of both columns and B-to-A in the south half. Core size,
channels, soft blockages, orientations and the retry macros are
unchanged, and the floorplan check passed all nine of its checks.

Results
=======

Both runs' global-route stages ran 10 congestion iterations a round. The
overflow after each extra iteration of the first global route is listed
below (overflowing gcells, with those in the corridor in parentheses).

=========  ===============  ===============
Iteration  Run r08          Run r09
=========  ===============  ===============
1          not kept         119 (62)
2          not kept         33 (29)
4          330 (134)        3 (2)
5          306 (110)        0
7          260 (64)         --
9          11 (5)           --
11         1                --
12         0                --
=========  ===============  ===============

Run r08 dropped the double-width rule of clknet_0_clk_ba to settle, and
run r09 kept every rule. The figures of the whole stage are these:

=============================  ==============  ==============
Figure (global route)          Run r08         Run r09
=============================  ==============  ==============
setup WNS, TNS (slow)          +1.2, 0 ps      -0.4, -0.5 ps
hold WNS, TNS (fast)           +4.5, 0 ps      +4.8, 0 ps
clock nets without the rule    1               0
placed cells, hold buffers     96,055, 3,843   95,817, 3,900
wire length                    1,105,303 um    1,105,194 um
nets across x 70 to 160 um     1,475           974
=============================  ==============  ==============

Run r09's worst setup path lies inside u_rx_a's FEC decoder (fec_sums to
uncorrectable, about 20 logic stages) and is not a macro path. Its last
overflow before settling lay over the east column at y 112 to 114 um, in
the gap between the stacked staging macros at the midline, on
ab_stage_read_data heading for u_tx_b.

Cost
====

The receive units followed their staging. u_rx_a's named flops in the
north half rose from 3 to 1,282 of about 1,484, and u_rx_b's in the south
half from 22 to 1,209, so each port's receive stream now runs about
100 um from its own pins, against the placement rule of the
specification (section 8.2), and the A-to-B gate now clocks the north
half. Clock insertion, the trunk budget and the detailed route were not
checked.

The study shows that the corridor congestion comes from the staging read
buses crossing the midline east of the columns. Swapping the halves cures
it but moves the receive logic away from its pins. An arrangement that
keeps the receive logic at its pins and the read buses in their own
half, such as splitting each column by direction instead of by half, was
not tried.
