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

Not run here: gate-level simulation, the flow after placement and any
layout check. The four-state reset bench passed on the new RTL (174
state registers known after reset, its faulty twin detected).
