.. ------------------------------------------------------------------
.. r17_split_flits.rst   Run r17: split flits, RTL to placement
.. ------------------------------------------------------------------

==================================================================
Run r17: split flits, from the failing test to the placed design
==================================================================

Release 1.0.1 lost slot 7 of a B flit with data in slot 7 bytes 12 to 15
(review case S3, listed as ``slot7_format``). The specification now sends
such a flit whole as two A flits in order (split flits, sections 3.3 and
5.7). This run records the test that failed on release 1.0.1's RTL, the
RTL change that it justified, the bench and coverage on the new RTL, and
the synthesized and placed design.

Tools: Verilator 5.046, Yosys 0.69+post (v0.69), OpenROAD 26Q2 and the
sign-off command 1.6d, on a machine of 15 cores and 48 GiB.

Failing test on release 1.0.1
=============================

The directed test ``split_line`` (a 64-byte line in B slots 4 to 7, with
non-zero bytes 12 to 15 of slot 7) was written from the specification
before the RTL changed, and run on release 1.0.1's RTL (rtl/ as at
1aed6f7) with the bench of commit 3a78bbb, built with the sign-off
bench's Verilator flags (``+test=split_line +period_ns=1``)::

   138000 ERROR split line: port A carried 1 payload flits for one split B flit, expected 2
   138000 ERROR split line, first A flit: A slot 8 wrong, 16 bytes differ, first at byte 130 (got b1, expected 00)
   ...
   138000 ERROR split line, first A flit: A credit field wrong, 2 bytes differ, first at byte 242 (got c2, expected 00)
   193000 ERROR B_FORMAT_ERRORS after a split flit: register 005c reads 00000001, expected 00000000
   BENCH FAIL

This failure lifted the RTL freeze. The seven further split tests
(``split_strand``, ``split_fix``, ``split_burst``, ``split_all``,
``split_errors``, ``split_stall`` and ``split_random``) also failed on
release 1.0.1's RTL.

RTL change
==========

One change set, commit d356573, which is the RTL freeze of release 1.1:

* ``flc_rx_std`` keeps its slot 7 test of bytes 124 to 127 on corrected
  bytes at the ingress, now as the split flag of each queued flit, and
  counts only reserved header types in B_FORMAT_ERRORS.
* ``flc_tx_lo`` issues a split flit twice from its staging slot. The first
  A flit keeps rows 0 to 3 up to A byte 111 and blanks the rest. The
  second blanks rows 0 to 2, moves B bytes 112 to 127 into A bytes 96 to
  111 and keeps rows 4 to 7 without slot 7's last two bytes. The queue
  head is taken, and the staging slot freed, only with the second A flit.
  Both A flits load the same correction.

The bench on commit ef264e8 (``signoff run signoff/vervet_flc.toml --only
design,bench``) passed every run, and the sign-off coverage and mutant
checks on the same RTL and bench gave the figures below.

==============================  ===============  ===============================
Figure                          Release 1.0.1    Release 1.1 RTL (d356573)
==============================  ===============  ===============================
ab_latency_cycles               12               12
ba_latency_cycles               15               15
ab and ba beats per kcycle      1,000 and 1,000  1,000 and 1,000
split_first_latency_cycles      --               15
split_moved_latency_cycles      --               23
split_behind_latency_cycles     --               23
split_b_beats_per_kcycle        --               1,000
split_all_b_beats_per_kcycle    --               500 (A to B stays at 1,000)
line and branch coverage        99.4%, 99.4%     100% (949 lines), 100% (489)
mutants, all and control        28/30, 19/20     28/30, 19/20
==============================  ===============  ===============================

Mutant 5 of the draw lies in the new logic (the staging slot release of
``flc_tx_lo``) and was caught by the split tests. The bench still has
twelve runs, about 4 s in all. The run ``errors_b`` keeps its stimulus
and now expects B_FORMAT_ERRORS to read 2, not 4, because the
specification no longer counts a slot 7 with data as a format error, and
``registers`` counts reserved-type flits where it counted slot 7 flits.

Synthesis and placement
=======================

``make synth`` gave 92,118 cells, 511 more than release 1.0.1's 91,607,
and 34.4 um2 more area with the macros (19,351.6 against 19,317.2 um2).
The port A egress took 454 cells, the port B ingress 44 and its FEC
decoder 13. The design was placed at 4 threads with the flow of release
1.0.1, whose floorplan still derived the core from the synthesized area
(178.90 x 223.83 um, against the fixed 178.74 x 223.56 um that release
1.1 will use), so its figures judge the new logic's timing only::

   placed cells                 91800
   flops (scan)                 6782 (6778)
   utilization                  50.4%
   setup WNS (ps)               6.9
   hold WNS (ps)                6.9

The worst path at placement ends in the port A egress's row register
(``u_tx_a/retry_write_data[165]``), from ``rd_beat`` through the
correction's row compare and the layout mux. The new masks sit on this
path, and its slack is positive with the placement estimate, so no RTL
change was made for timing. Release 1.0.1's placed database, timed by
the same script, reads -13.6 ps at ``u_tx_b/tx_data[29]``, which the
tree repair closed.

Global route in the fixed core
==============================

The new netlist was then taken to the global route three times in one
build folder at 8 threads, each time from the stage that the flow's
change reached: r17c with the fixed core (commit de47b03) and release
1.0.1's flow otherwise, r17d with the mirroring kept to the route and
made repeatable (58d1601, runs/r17_mirroring.rst), and r17e with the
staging macros' own M7 straps (a377950, runs/r17_grid_margin.rst). The
floorplan read 50.56% utilization on the fixed core (release 1.0.1:
50.48%), so the split flit logic took 0.08 point of the one-point
tolerance.

=================================  ============  ============  ============  ==============
Global route                       r17c          r17d          r17e          Release 1.0.1
=================================  ============  ============  ============  ==============
setup WNS, slow (ps)               +3.0          +8.6          +7.3          +7.4
hold WNS, fast (ps)                -4.7          +9.5          +8.9          +10.0
overflow                           0             0             0             0
net without its clock rule         clk_free      clk_free      clock_pad     clock_trunk
                                                               _22_out       _19_4_out
east column M6 use of 17,542       11,899        11,931        11,424        11,703
east column M6 gcells at capacity  119           189           158           141
placed cells                       97,310        97,161        97,024        96,232
cells mirrored, tree stage         --            41,095        40,713        40,337
route with 0.20 of M6 and M7       --            settled       settled       settled
held back                                        (clk_free)    (no rule
                                                               dropped)
=================================  ============  ============  ============  ==============

r17c's negative hold came from the full legalization, which threw away
the mirroring after the repair had judged it. With the mirroring kept
(r17d and r17e) the route is 1.3% shorter in net box length and hold
keeps its margin. With 0.25 of M6 and M7 held back, r17d's first route
stopped with three gcells over, as release 1.0.1's placements did in run
r16, so the margin over the east column is still under one track a
gcell. r17e's was not tried at 0.25. Its global route database is
53e0783 (tree 9ad988a, placement 2455f14).

.. figure:: r17e_groute.png
   :width: 400

   r17e's placement after the global route (``make layout-png`` on
   6_groute.odb): staging columns on the midline, retry macros on the
   east edge.

The margin report counts 14 gcells over its estimated M6 capacity over
the east column in r17d and r17e, where the router itself reports no
overflow. The report's capacity estimate is therefore short by up to one
track in some gcells of the new placements. This was not looked into.

The drop estimate on r17e's placement (``make ir-estimate``) reads 2.09%
(VDD, ``u_stage_ab/u_macro_3``) and 2.15% (VSS, ``u_stage_ba/u_macro_0``)
at the staging macros. Its worst points, 2.64% and 2.37%, lie on core
cells, where the timer's default activity reads about twice the
workload's power (runs/r17_grid_margin.rst), so they are not
comparable with sign-off's figure.

Not run here: gate-level simulation, the detailed route, the ECO stage
and any layout check. The four-state reset bench passed on the new RTL (174
state registers known after reset, its faulty twin detected).
