.. ------------------------------------------------------------------
.. r08_routed_layout.rst   First detailed route run to its end
.. ------------------------------------------------------------------

=========================================
Run r08: first detailed route to its end
=========================================

Run r08 took a fresh clone back to run r06's placement and global-route
settings, the only ones whose global route had settled and whose detailed
route had converged, and kept from run r07 only what adds no routing
demand. It ran from an empty build folder on 10 threads, with the
detailed route let run to its end.

Changes against runs r06 and r07
================================

The settings of the three runs are compared below.

=============================  ==============  ==============  ==============
Item                           Run r06         Run r07         Run r08
=============================  ==============  ==============  ==============
placement density              0.62            0.55            0.62
cell padding                   none            one site        none
global-route reserve M2, M3    0.50, 0.35      0.60, 0.50      0.50, 0.35
global-route reserve M4, M5    0.20, 0.20      0.30, 0.30      0.20, 0.20
global-route reserve M6, M7    0.15, 0.15      0.05, 0.05      0.15, 0.15
congestion iterations          50              50              10
non-leaf clock layers          M4 to M7        M6 and M7       M6 and M7
pin access                     both routers    detailed only   detailed only
detailed route layers          not given       M2 to M7        M2 to M7
antenna rounds after routing   up to three     one             one
hold repair before routing     slow corner     fast corner     fast corner
=============================  ==============  ==============  ==============

Global route
============

The clone was taken at commit 1b32f83. Its first global route ran the
tool's 50 congestion iterations a round, like run r07's, and was still in
its 12th extra iteration after 11 minutes, so it was stopped. A trial on
the same tree database with three iterations a round and a congestion
report after each iteration showed where the overflow lay:

=========  ==================  ======================================
Iteration  Overflowing gcells  Where
=========  ==================  ======================================
1          238                 196 in x 90-110, y 80-130 (the corridor
                               east of the east staging column)
2          108                 104 in the same corridor
3          7                   6 in the same corridor
=========  ==================  ======================================

The corridor's gcells hold the staging read data (ba_stage_read_data,
ab_entry_value) on their way to the retry pairs. Besides them, the root
net of the B-to-A tree (clknet_0_clk_ba) showed a demand of 200 tracks
against 14 or 15 in each gcell of a 10 um run at y = 28.5 um, near the
pclk corner. That figure points at the cost of the net's double-width
rule rather than at real crowding, and was not examined further. After
each round that left overflow, the router routed some clock nets without
their non-default rule (GRT-0273), four in the trial, and then settled:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_free
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_ba_clone1
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_ab_clone7
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_19_4_out

The global-route stage now runs 10 iterations a round, and a net whose
rule the router dropped loses it in the database too, so that the
detailed router follows the guides (commit 06d9feb). The stage was run
again from the same tree database. It dropped the rule of one net and
settled:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_ba
   Total          4899804       1605758           32.77%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:07:24

The non-leaf clock layer range of M6 and M7 therefore stays. The guides
of the global route put the clock nets on these layers (guide lengths in
um, a guide counted by its long side):

=========  =====  ======  ====  ====  =====  =====
Nets       M2     M3      M4    M5    M6     M7
=========  =====  ======  ====  ====  =====  =====
trunk      0      0       8     5     1,476  2,291
upper      0      0       130   484   2,023  1,550
leaf       4,632  5,352   891   117   198    7
=========  =====  ======  ====  ====  =====  =====

The 64 trunk nets now lie on M6 and M7, where run r06 put them on M4
and M5. The 103 upper tree nets and the 462 leaf nets are counted apart.

Stage times and results
=======================

The stages are listed below (10 threads).

===============  ==========  ==========================================================
Stage            Time        Result
===============  ==========  ==========================================================
synthesis        175 s       91,568 cells, 19,318 um2 with macros
floorplan, grid  35 s        core 178.74 x 223.56 um, 50.0% utilization
global place     1,621 s     port buffers, timing-driven global placement
placement        237 s       91,383 cells legalized
clock tree       113 s       20 gate copies, padding target 310.1 ps
tree repair      337 s       setup -2.7 ps slow, hold +6.3 ps fast
global route     919 s       setup +1.2 ps slow, hold +4.5 ps fast, no overflow
===============  ==========  ==========================================================

The design holds 96,055 standard cells after the global route. Every
figure in this table comes from placement or global-route parasitics.
The global-route database still breaks the slew limit at 90 pins, the
worst on the scan enable tree (413.9 ps against 320 ps at
u_tx_a/select_value[22]/SE).

Clock tree before routing
=========================

With clock wires estimated on M6, the tree stage read every branch's
sinks between 290.7 and 324.4 ps against its padding target of 310.1 ps.
The insertion script on the global-route database, which estimates the
wires from placement at the kit's default clock wire values (51 ohm/um),
reads much later:

.. code-block:: text

   insertion    460.5 ps
   skew         131.1 ps
   sinks        6711 (6691 flop and 20 macro clock pins)

Its segment table puts the root at 52.3 ps (budget 25) and the trunk with
its pads at 184.6 to 300.7 ps (budget 140), and the latest sinks are the
staging macros' clock pins of copy 3 of the A-to-B gate (460.5 ps). Both
readings are estimates, and the routed figures follow below.

Detailed route
==============

The detailed route started from the settled global route on 10 threads.
Pin access took 8.7 minutes. Each pass's marker count and time are listed
below (peak memory 35.3 GB).

====  =======  ==========  ==========
Pass  Markers  Pass (min)  Total (min)
====  =======  ==========  ==========
0     27,163   39.6        39.6
1     5,806    54.5        94.2
2     4,735    39.6        133.7
3     856      22.9        156.6
4     586      6.0         162.7
5     533      5.0         167.7
6     508      5.2         172.8
7     484      4.9         177.7
8     460      5.5         183.3
9     446      6.6         189.9
10    437      7.4         197.3
====  =======  ==========  ==========

The first three passes, which rip up every net, followed run r06's
course (27,105, 5,120 and 3,876). From the fourth pass on, the markers
were almost all of one kind:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 586.
   Viol/Layer          M1     M2     M3     M4     M5     M6
   Metal Spacing        1      0      0      0      4      3
   Rect Only            0      0      0    138    420     18
   Short                0      1      1      0      0      0

The marker report written after pass 10 puts 422 of its 437
markers on the trunk nets (clock_trunk_*) and 15 on the branch pads'
nets (clock_pad_*), all of them Rect Only but two M5 spacing markers:

.. code-block:: text

   violation type: Rect Only
           srcs: net:clock_trunk_14_1_out
           bbox = (11.6160, 10.3200) - (11.6400, 10.3470) on Layer M5

These are the only nets that carried the trunk rule, which doubled the
wire width on M4 to M7. The technology LEF gives M4 to M7 a width table
(0.024 or 0.12 um on M4 and M5, 0.032 or 0.16 um on M6 and M7) and marks
them rect-only, so a 0.048 um wire meeting a via enclosure on its way
down to a buffer pin forms a shape that the rule forbids. The markers
cluster where the trunk chains start (96 in the 20 um square at the pclk
corner) and at each hop and pad, and are not a floorplan finding. They
fell by about ten a pass, far too slowly to end within the working
window, so the route was stopped after pass 10. The detailed
router writes its database only at the end, so no routed database
exists.

Fixes for the next run
======================

- The trunk rule keeps the default width and doubles the spacing, on M6
  and M7 alone (flow/clock_trunk.tcl). The branch pads' nets take the
  same rule. After pass 4 above, only ten markers were of other
  kinds.
- The global-route stage repairs slew, capacitance and fanout again after
  its timing repair. On this run's global-route database that left 88
  pins over the slew limit, most on the scan enable tree (a BUFx3 driving
  26 SE pins spread over 85 um), and a second repair on the same database
  left one (an output port buffer, 338 ps against 320 ps). The ECO stage
  repairs them too before its timing repair.

Not run
=======

No routed database, ECO, fill, extraction, GDS, full ``signoff run`` or
own script on a final netlist exists from this run. Every timing, clock
and slew figure above comes from placement or global-route parasitics.

Tree and global route with the fixes
====================================

The same build folder then redid the tree and global route from run
r08's placement at commit 92dafc8, whose inputs to synthesis and
placement are unchanged (tree 146 s, tree repair 581 s, global route
about 16 minutes):

.. code-block:: text

   setup WNS (ps, slow)         -1.9
   setup TNS (ps, slow)         -4.3
   hold WNS (ps, fast)          5.0
   overflow (gcells)            0
   clock nets without NDR       1
     clknet_0_clk_ba
   placed cells                 96097

Three pins stay over the slew limit, all output port buffers (337.4 ps
at worst against 320 ps). This database is where the next detailed route
starts.
