.. ------------------------------------------------------------------
.. r18_release_attempt.rst   Run r18: first release 1.1 build
.. ------------------------------------------------------------------

=====================================================================
Run r18: the first release 1.1 build, stopped by the final grid check
=====================================================================

Run r18 was the release 1.1 build: commit eee6695 in a fresh clone, with
``build`` linked to a new, empty folder, and the release script of
release 1.0.1::

   make droute NUM_THREADS=12
   make signoff NUM_THREADS=10 SIGNOFF_ARGS=--record

The first command ended with exit status 0 after 1 h 43 min. The second
ran both ECO rounds and the threshold-voltage swaps, and the final stage
then stopped in its grid check (PSM-0069, ``Check connectivity failed on
VDD``) after 1 h 44 min. Nothing else heavy ran on the machine; the
detailed route peaked at 39.6 GB resident and an ECO route at 40.8 GB.
No sign-off ran, so this run signs nothing off.

Cause
=====

The grid check named 59 cells whose VDD pins touch no VDD shape: 29
``wire*``, 16 ``hold*``, 8 ``rebuffer*`` and 6 ``load_slew*`` cells. A
query of each stage database for standard cells whose orientation does
not match their row (R0 or MY on an R0 row, MX or R180 on an MX row)
found:

================  =======================  ==========================
Database          Single-height cells      Not in their row's
                                           orientation
================  =======================  ==========================
4_place.odb       98,080                   0
5_cts.odb         102,687                  0
6_groute.odb      103,321                  59
7_droute.odb      103,321                  59 (the same)
8_eco.odb         104,856                  59 (the same)
8_eco_vt.odb      104,861                  59 (the same)
================  =======================  ==========================

All 59 are cells that the global route stage's repairs created, left in
R0 on MX rows, so each one's VDD pin lies on the VSS rail and its VSS
pin on the VDD rail. The stage's legalization has been incremental
since commit a2da5d7 (run r17's record), so that the tree stage's
mirroring reaches the router; ``detailed_placement -incremental`` places
the new cells on legal sites but leaves them in the orientation that the
resizer gave them. The full legalization that it replaced turns every
cell to its row. Run r17e's global route database (53e0783) is the same
database and has the same 59 cells; its record did not look at
orientation. The ECO rounds legalize fully, and added no such cell.

The detailed route and both ECO routes ran without complaint on these
cells, and the stage reports read setup +7.9 ps and hold +5.2 ps after
the swaps; the fault showed only in the final stage's grid check, the
first check of this flow that reads the cells' supply pins against the
rails.

Fix
===

``flow/row_orient.tcl`` (commit after eee6695) holds three procedures:

- ``cells_off_row_orientation`` lists each single-height cell that is
  not in its row's orientation, or that stands on no row;
- ``orient_cells_to_rows`` turns each such cell about the horizontal
  axis (R0 and MX, MY and R180 trade places), so that a cell that the
  mirroring turned stays mirrored, and keeps its box where it was;
- ``check_row_orientation`` stops the stage (FLW-0153) when any cell is
  listed, and names the first five.

The global route stage turns the cells after each incremental
legalization and checks before its report; the final stage checks before
the fill, ahead of the grid check. On this build's 6_groute.odb the
check stops with FLW-0153 on the 59 cells (``wire16386`` first), and
after ``orient_cells_to_rows`` (59 turned) it passes and
``check_placement`` finds no fault. On 5_cts.odb and 4_place.odb it
passes. ``make row-orientation-bad`` plants one cell turned the wrong way
on each kind of row in the legalized placement: the check counts both
and stops with FLW-0153, and the repair turns exactly two back.

Figures up to the stop
======================

Stage times from each stage's own log line, in seconds: synthesis 80,
floorplan 11, grid 13, global placement 944, placement 133 and its
mirroring 23, tree 68, tree repair 176 and its mirroring 26, global
route 695, detailed route 3,993, first ECO round 224 + 2,542 + 154
(repair, route, report), second round 240 + 2,506 + 147, swaps 158 + 104.

=====================  ========  ==============================================
Database               SHA-1     Against earlier builds
=====================  ========  ==============================================
1_synth.v              1d9245e
2_floorplan.odb        952e49a
3_pdn.odb              07ffdba
4_gplace.odb           5155112
4_place.odb            2455f14   equal to run r17e's, built at 8 threads
5_cts_tree.odb         28ec8e8
5_cts_legal.odb        0a1f47e
5_cts.odb              9ad988a   equal to run r17e's; 40,713 cells mirrored
6_groute.odb           53e0783   equal to run r17e's
7_droute.odb           696028f
8_eco.odb              5cfc70a
8_eco_2.odb            1271620
8_eco_vt.odb           d3068bf
=====================  ========  ==============================================

So the placement, tree and global route databases repeat at 12 threads
what run r17e wrote at 8.

The detailed route went from 29,458 markers to none in six passes, with
936,000 um of wire and 1,143,129 vias (release 1.0.1's detailed route:
30,614 markers, six passes). Its antenna check found nothing.

Each figure below is the stage's own report on its extracted database,
setup at the slow corner and hold at the fast:

=====================  ==========  ==========  ==========  ==========
Item                   Detailed    ECO round   ECO round   Swaps
                       route       one         two
=====================  ==========  ==========  ==========  ==========
setup WNS, slow (ps)   -32.7       -19.9       -4.8        +7.9
setup TNS, slow (ps)   -328.5      -72.0       -6.9        0
hold WNS, fast (ps)    -36.0       -0.5        +5.2        +5.2
slew violations        5           0           0           0
=====================  ==========  ==========  ==========  ==========

Release 1.0.1 read -36.9, -0.7, -3.0 and +9.8 ps of setup and -23.3,
-3.7, +3.0 and +3.0 ps of hold at the same points.

- Round one found 59 setup and 613 hold endpoints. By the database it
  added 1,528 hold buffers (the ``hold*`` cells went from 4,228 to
  5,756; release 1.0.1's round one added 1,126, although its RSZ-0032
  line read 47), 6 buffers for setup and one for slew, and resized 13
  cells (8 to another threshold voltage). Its route of 3,122 changed
  nets, three of them unrouted first because an earlier route had cut
  their wire on their own pin, ended in one attempt with no marker.
- Round two found 74 setup and 5 hold endpoints, resized 63 cells (59
  to another threshold voltage), swapped pins on 10 and added 5 hold
  buffers. Its route of 186 nets ended in one attempt with no marker.
- The swap stage took 12 cells to SLVT on the paths to
  ``u_rx_b/u_fec_dec/error_byte[16]``, ``[20]`` and ``[22]`` in one pass,
  and took none back for hold.

Both ECO routes ended in one attempt, where release 1.0.1's first
attempts stopped on DRT-1231 and cost 2,118 s: commit fcf561b's
unrouting of nets cut on their own pin served in both rounds.

.. figure:: r18_trunk.png
   :width: 450

   The pclk trunk after the swaps (``make layout-png LAYOUT_VIEW=trunk
   LAYOUT_WIDTH=900`` on 8_eco_vt.odb): the root at the pclk pin in the
   south-west corner, 105 trunk and pad buffers with their nets (red) to
   the gate copies, the two staging columns of four macros each on the
   midline and the retry macros on the east edge.

.. figure:: r18_density.png
   :width: 450

   Placement density after the global route (``LAYOUT_VIEW=density`` on
   6_groute.odb), macros counted as full. The staging columns' channels
   and the strip between the retry macros stay nearly empty, and the
   logic reads 50 to 80% in most bins.

The gap between repair and extraction
-------------------------------------

Each round's repair reads its setup with the earlier extraction for
unchanged nets and the placement estimate for the nets that it changed.
Round one's repair ended at +15.3 ps by that reading and the extraction
of its route read -19.9 ps, a gap of 35 ps; round two's ended at +15.2
ps and read -4.8 ps, a gap of 20 ps (release 1.0.1: about 15 to 20 ps).
The path that round one left worst runs from
``u_tx_b/retry_write_data[203]`` through twelve cells of the port B
egress's FEC sums to ``u_tx_b/fec_sums[33]``, with 22 to 32 fF on three
of its nets (slews of 158 to 232 ps) and the launch clock 41.6 ps later
than the capture clock. Which of its nets round one's route changed, and
how much of the gap comes from rerouted neighbours' coupling, was not
measured in this run; the hold buffers of round one changed 3,122 nets,
against 186 in round two, which matches the larger gap.

Not run
=======

The final stage, the views, the project's scripts and sign-off. The
release build is to be made again from the commit that holds the fix.

The global route with the fix
=============================

The global route stage with the fix ran on run r17e's tree database
(9ad988a, the same as this build's) at 12 threads in 557 s. It turned 35
cells after the first legalization and 24 after the second, 59 in all,
and its check passed. Every figure of its report and of the margin
report equals run r18's: setup +7.3 ps, hold +8.9 ps, no overflow, the
rule of ``clock_pad_22_out`` dropped, 97,024 placed cells, 4,228 hold
buffers, and east column M6 use 11,424 of 17,542 with 158 gcells at
capacity. Its database is 53830ca.

The margin report's 14 M6 gcells over its estimate over the east
column are, as in run r17e, each at most one over, since the worst
reads 3 of 2; the report's estimate was one track off the router's
capacity in 84 of 645 gcells in run r16, and the router reports no
overflow. Which of the two is right in these 14 gcells was not looked
into further.
