.. ------------------------------------------------------------------
.. r17_mirroring.rst   Run r17: cell mirroring kept and made repeatable
.. ------------------------------------------------------------------

===========================================================
Run r17: cell mirroring kept to the route and made repeatable
===========================================================

The flow mirrors cells about their vertical axis where that shortens
their nets, in a session of its own after the placement and after the
tree repair (flow/mirror.tcl). Run r16 found the tree stage's mirroring
not repeatable: release 1.0.1 mirrored 40,337 cells (5_cts.odb fbaddd7)
and run r16's build at 8 threads 40,339, from one legalized tree
database (e854e28), and yet both builds wrote the same global-route
database (39c2e5e). This run found why the two tree databases gave one
global route, kept the mirroring through the global route, and made the
mirroring give one database for one input.

All runs below used release 1.0.1's databases, copied into new build
folders, and OpenROAD 26Q2 at 4 threads unless a table says otherwise.

Where the mirroring went
========================

Every cell's master, location and orientation was read from release
1.0.1's stage databases. The table counts the cells of one database that
have another orientation or another location in the next.

=========================  ===================  ==========
Databases                  Other orientation    Moved
=========================  ===================  ==========
4_place_legal, 4_place     37,900               0
4_place, 5_cts_tree        38,336               1,434
5_cts_legal, 5_cts         40,337               0
5_cts, 6_groute            40,696               2,039
5_cts_legal, 6_groute      1,024                2,039
=========================  ===================  ==========

None of the 40,337 cells mirrored in 5_cts.odb is mirrored in
6_groute.odb. The only cells there in MY or R180 are 2,341 tap cells,
which are fixed, and the 1,024 cells whose orientation differs from the
unmirrored 5_cts_legal.odb all moved to a row of the other orientation.
So the global route stage threw the tree stage's mirroring away, and two
tree databases that differed only in it gave one global-route database.

The first legalization of the global route stage shows it in its own
lines, where 103 um of movement cost 10,180 um of wire length, the
mirroring's gain::

   total displacement        103.2 u
   original HPWL          795521.6 u
   legalized HPWL         805701.1 u

A full ``detailed_placement`` puts every movable cell in its row's
orientation, whether it moves or not. On 5_cts.odb it turned 21,268 MY
and 21,410 R180 cells into 1,170 and 1,171 (the taps) with a total
displacement of 0.0 um, while ``detailed_placement -incremental`` left
every orientation as it was. The tree stage's first legalization undoes
the placement stage's mirroring in the same way (original HPWL 781,469.7
um, legalized 790,873.8 um, 161 um of movement).

Global route keeps the mirroring
================================

Both legalizations of the global route stage (flow/groute.tcl) are now
incremental, so that they place the repair's new and resized cells and
leave every legal cell as it is. The stage was run with the change on
release 1.0.1's 5_cts.odb, on the unmirrored 5_cts_legal.odb for
comparison, and, as the flow now builds it, on the tree database that
the new mirroring writes (f4ee708, below). The table sets them against
release 1.0.1's own stage.

=================================  ===========  ===========  ===========  ===========
Global route stage                 Release      Kept,        Not          Kept,
                                   1.0.1        fbaddd7      mirrored     f4ee708
=================================  ===========  ===========  ===========  ===========
first global route (um)            1,113,206    1,113,206    1,129,887    1,112,845
HPWL after first legalization      805,701      795,545      805,436      795,637
HPWL at the end (um)               807,947      796,075      806,161      796,177
setup WNS, slow (ps)               +7.4         +10.3        +2.9         +9.9
hold WNS, fast (ps)                +10.0        +8.9         +10.0        +7.1
overflow                           0            0            0            0
trunk or tree net without rule     clock_trunk  clock_trunk  clk_ab       clock_trunk
                                   _19_4_out    _19_4_out    _clone7      _19_4_out
east column M6 use                 11,703       11,653       11,484       11,677
east column M6 gcells at capacity  141          156          172          163
=================================  ===========  ===========  ===========  ===========

Kept to the end of the stage, the mirroring saves 11,871 um of HPWL
(1.5%) against release 1.0.1's stage on the same tree database, and the
router's first wire length is 16,681 um (1.5%) shorter than on the
unmirrored placement. No gcell overflowed over the staging columns, and
the trunk rule dropped is release 1.0.1's. Setup came out 2.5 to 2.9 ps
better than release 1.0.1's. Hold ended 1.1 and 2.9 ps under the stage's
10 ps margin, still positive; its repair reached +10.0 ps, and the last
electrical repair and route took it down, to +7.1 ps on flop-to-flop
paths in u_rx_a (``slot_byte``).

One result for one input
========================

The Makefile now starts the mirroring sessions at one thread
(``MIRROR_OPENROAD``, ``openroad -threads 1`` with NUM_THREADS=1). With
``optimize_mirroring`` that was not enough. From e854e28, sessions started
at one thread gave one database when run twice the same way, but another
one as soon as their process changed in any way, as the table shows.

==================================================  =======  =========
Session at one thread on e854e28                    Cells    5_cts.odb
==================================================  =======  =========
started by make (relative paths)                    40,339   d67214a
by hand, absolute input path (three runs)           40,340   8ac816a
the same with an empty extra environment variable   40,341   94d70e2
the same with a one-character variable              40,340   f091aae
by hand, relative input path (two runs)             40,336   --
empty environment, this clone (three runs)          40,341   94d70e2
empty environment, a clone in a longer folder       40,337   fbaddd7
==================================================  =======  =========

OpenROAD's source of ``optimize_mirroring`` (dpl, OptMirror) keeps the
nets in an ``unordered_map`` keyed by their addresses, copies them out in
the map's order and sorts them by length with ``std::sort``, which does
not keep the order of equal elements. Nets of equal length are therefore
taken in an order set by where the program's allocator put them, and the
cells are mirrored in turn, each against the boxes that the earlier ones
left. The thread count that a session starts with, its environment and
its paths all move those addresses, which explains run r16's results at
8 and 12 threads as well. The installed build's source was not read.

flow/mirror.tcl now applies the tool's rule itself: the cells at the
edge of each net's box are taken longest net first, nets of more than 100
pins are not counted, and a mirrored cell keeps its orientation unless
the summed box length of its nets grows. Nets of equal length keep their
database order (``lsort`` is stable). On e854e28 it mirrored 40,340 of
92,287 candidate cells and took the box length from 803,822.3 um to
793,654.4 um, as the tool did (793,653.8 um in release 1.0.1), in 25 s
instead of 9 s. It wrote f4ee708 in every session tried: at 1, 2 and 4
threads, with an extra environment variable, with absolute and relative
paths, and from a clone in another folder.

The tree and placement stages were then built by make at two thread
counts, the tree stage from release 1.0.1's 4_place.odb
(``make cts NUM_THREADS=4`` and ``NUM_THREADS=2``, with ``-o`` on
4_place.odb) and the placement stage from its 4_gplace.odb. The table
gives the databases written.

===============  ================  ================  =======================
Database         NUM_THREADS=4     NUM_THREADS=2     Release 1.0.1 (12)
===============  ================  ================  =======================
4_place_legal    4ac502c           4ac502c           4ac502c
4_place          ec2499f           ec2499f           ec2499f (37,900 cells)
5_cts_tree       535d295           535d295           535d295
5_cts_legal      e854e28           e854e28           e854e28
5_cts            f4ee708           f4ee708           fbaddd7 (40,337 cells)
===============  ================  ================  =======================

The placement stage's mirroring took the same 37,900 cells as the tool
did in release 1.0.1 and wrote the same database. The tree stage's took
40,340 cells where the tool had taken 40,337.

The placement stage's mirroring
===============================

The tree stage's first legalization still turns every cell back, so the
placement stage's mirroring now serves only the placement report; the
scan stitching and the trunk, which run before it, place by cell
outlines and not by pins. Keeping it through the tree stage was tried
with all five of its legalizations incremental, built like the first
column of the table below.

===========================================  ===============  ===============
Tree stage (4 threads, release 4_place.odb)  As built         Incremental
===========================================  ===============  ===============
sink arrivals at the end of padding (ps)     289.8 to 332.2   288.8 to 333.8
largest move of a legalization (um)          7.0              21.8
hold buffers of the repair                   1,433            1,422
setup worst slack after the repair (ps)      +0.11            +0.69
box length of 5_cts.odb (um)                 793,654          792,102
===========================================  ===============  ===============

It gained 0.2% of wire length and moved new cells up to three times as
far, and the latest sink came 1.6 ps later, where release 1.0.1 left
10.2 ps of the 350 ps insertion limit. It was not adopted.

Not run
=======

No detailed route was run on a placement that keeps the mirroring, so
its effect on routed wire length, markers and extracted timing is not
known; the figures above are placement boxes and global routes. The
global routes of the kept mirroring left hold up to 2.9 ps under the
stage's own margin. The mirroring of the tool and of flow/mirror.tcl were compared
on one tree database only, and the global route stage on f4ee708 was run
once, so its repeatability after the tree stage was not shown.
