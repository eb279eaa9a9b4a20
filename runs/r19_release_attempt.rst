.. ------------------------------------------------------------------
.. r19_release_attempt.rst   Run r19: second release 1.1 build
.. ------------------------------------------------------------------

=====================================================================
Run r19: the second release 1.1 build, SIGNOFF FAIL on four checks
=====================================================================

Run r19 was the release 1.1 build from commit 154cea0 (the fix of run
r18's misoriented repair cells included), in a fresh clone with
``build`` linked to a new, empty folder, with release 1.0.1's script::

   make droute NUM_THREADS=12
   make signoff NUM_THREADS=10 SIGNOFF_ARGS=--record

The first command ended with exit status 0 after 1 h 49 min; the
detailed route peaked at 39.7 GB resident. The second built every later
stage, the final database and the hand-off views, and ran sign-off and
the project's scripts. Nothing else heavy ran during the detailed route
and the ECO routes; the timing queries of ``make eco-gap`` (below) ran
on run r18's databases before the detailed route and on this build's
after the second ECO route.

Sign-off gave SIGNOFF FAIL: ``electrical``, ``clocks``, ``equiv`` and
``rtl`` did not pass (24 passed; frozen, antenna, rebuilt, levels,
faults and record not applicable). Each is a fault of this layout or of
this netlist that the flow did not see, and none is on the pending list,
so release 1.1 is not signed off and ``signoff run --release`` was not
run. The second command ended with exit status 2 after 2 h 42 min; it
peaked at 40.3 GB resident.

Stages
======

Times are wall-clock seconds from each stage's own log line.

===================  ========  ================================================
Stage                Time (s)  Note
===================  ========  ================================================
synthesis            78
floorplan, grid      25
global placement     927
placement            169       repair and legalization 142, mirroring 27
clock tree           300       tree 74, repair 202, mirroring 24
global route         722       setup +7.3 ps, hold +8.9 ps, no overflow, the
                               rule of ``clock_pad_22_out`` dropped
detailed route       4,297     29,503 markers to none in six passes; no
                               antenna violation
ECO, first round     3,295     repair 240, route 2,886 in one attempt,
                               report 169
ECO, second round    3,055     repair 263, route 2,644 in one attempt,
                               report 148
ECO, swaps           230       swap 136, report 94
final                227
views                299       one session a Liberty corner and a mode
===================  ========  ================================================

Databases
=========

=====================  ========  ==============================================
Database               SHA-1     Against earlier builds
=====================  ========  ==============================================
1_synth.v              1d9245e   equal to run r18's
2_floorplan.odb        952e49a   equal to run r18's
3_pdn.odb              07ffdba   equal to run r18's
4_gplace.odb           5155112   equal to run r18's
4_place.odb            2455f14   equal to runs r17e and r18
5_cts_tree.odb         28ec8e8   equal to run r18's
5_cts_legal.odb        0a1f47e   equal to run r18's
5_cts.odb              9ad988a   equal to runs r17e and r18
6_groute.odb           53830ca   equal to the global route with the fix on
                                 r17e's tree database (run r18's record)
7_droute.odb           1d411a2
8_eco.odb              fd47929
8_eco_2.odb            244b844
8_eco_vt.odb           9f166ed
9_final.odb            2cf67f9
9_final.v              ddb5c1a
9_final.spef           bcae88c
Liberty, slow          ec4fd03
Liberty, typical       029c927
Liberty, fast          48b87a9
LEF abstract           62be4f8
=====================  ========  ==============================================

So every database up to the tree repeats run r18's at the same thread
counts, and the global route repeats the fixed stage's rerun. The global
route's report and its margin report over the staging columns are those
given in run r18's record for the fixed stage: east column M6 use 11,424
of 17,542, 158 gcells at capacity, 14 over the report's estimate by at
most one track, and the router's overflow none.

Setup and hold through the ECO
==============================

Each figure is the stage's own report on its extracted database, setup
at the slow corner and hold at the fast:

=====================  ==========  ==========  ==========  ==========
Item                   Detailed    ECO round   ECO round   Swaps
                       route       one         two
=====================  ==========  ==========  ==========  ==========
setup WNS, slow (ps)   -35.0       -22.4       -17.2       +8.2
setup TNS, slow (ps)   -381.2      -174.2      -54.7       0
hold WNS, fast (ps)    -35.9       +1.5        +4.4        +4.4
slew violations        8           0           18          18
=====================  ==========  ==========  ==========  ==========

- Round one found 2 slew violations, 60 setup and 615 hold endpoints:
  2 slew buffers, 12 cells resized (6 to another threshold voltage),
  9 pin swaps, 6 setup buffers and 1,505 hold buffers. Its route of
  3,075 changed nets, five of them unrouted first because an earlier
  route had cut their wire on their own pin, ended in one attempt with
  no marker.
- Round two found 115 setup and 3 hold endpoints: 39 cells resized (34
  to another threshold voltage), 16 pin swaps and 3 hold buffers. Its
  route of 122 nets ended in one attempt with no marker, and its report
  counted 18 slew violations (below).
- The swap stage took 17 cells to SLVT on the paths to
  ``u_rx_b/u_fec_dec/error_byte[16]`` and ``[17]`` and ``[20]`` to
  ``[23]`` in one pass, and took none back for hold.
- The final stage, after fill, reads setup +4.9 ps at the slow corner
  (the gate enable ``u_gate_ab/u_icg_clone7/ENA``), hold +25.6 ps at
  the slow corner, and no slew violation at the slow corner; its report
  times the slow corner alone.

The gap between repair and extraction
-------------------------------------

``make eco-gap`` (commit after 154cea0) times each round's routed
database in three views of its parasitics, with both corners loaded as
the ECO stage loads them: as the repair saw it when it stopped (the
placement estimate for each net that the round made or changed, the
repair's extraction for every other net), with the nets that the round
made, changed or rerouted at their extracted values and every other
net at the repair's extraction, and fully extracted. The first and last
views reproduce the repair's own figure and the stage report's:

=====================  ==========  ==========  ==========  ==========
Round                  Repair's    Repair      Changed     Extracted
                       table       view        nets        (stage
                                               extracted   report)
=====================  ==========  ==========  ==========  ==========
one, WNS (ps)          +15.6       +15.6       -22.4       -22.4
one, TNS (ps)                      0           -171.0      -174.2
two, WNS (ps)          +15.8       +4.9        -17.0       -17.2
two, TNS (ps)                      0           -53.5       -54.7
=====================  ==========  ==========  ==========  ==========

In round one the script sorted 100,080 nets: 1,513 new, 1,562 changed
by the repair (other pins or other cells on them), 325 rerouted with
the same pins, 26,269 with the same wire and other coupling, and
70,411 the same. In round two: 3, 119, 55, 11,217 and 88,689.

So the whole gap lies in the nets that each round changed, which the
repair times with the placement estimate, and rerouted neighbours'
coupling moves the worst slack by 0.2 ps at most:

- Round one's worst endpoint, ``u_tx_b/fec_sums[33]``, reads +32.9 ps
  in the repair view and -22.4 ps extracted. Its path runs through the
  XNOR ``_169265_``, which the round resized (XNOR2x1 SLVT to XNOR2x2
  LVT); the two nets on its pins lost their extraction and were timed
  at the estimate. Extracted they carry 31.7 and 23.5 fF. In run r18's
  first round, which resized the same cell the same way, the estimate
  gave them 23.8 and 16.4 fF against 32.5 and 23.6 fF extracted, and
  the two stages' delays differed by 47 ps.
- ``u_tx_b/tx_data[209]`` reads above +60 ps in the repair view and
  -13.0 ps with the changed nets extracted. The net from the input
  buffer ``input1055`` after ``b_tx_ready``, whose sinks the hold repair
  changed, reads 2.0 fF at the estimate and 16.9 fF extracted (13.6 fF
  of wire in the repair's extraction), and the next stage's delay goes
  from 52.7 to 103.9 ps.
- Round two's worst endpoint, ``u_rx_b/u_fec_dec/error_byte[16]``,
  reads +35.2 ps in the repair view and -17.2 ps extracted. Extracted,
  its worst path runs through the 105-sink net of ``place9606`` (BUFx10,
  SLVT, 90 fF), whose sinks the round resized, and the NAND after it
  (``_136851_``, swapped to SLVT by the round) takes 179.8 ps; in the
  repair view the worst path to that endpoint does not pass that net.
- In round two the repair's table read +15.8 ps while its own view
  reads +4.9 ps at ``u_gate_ba/u_icg_clone2/ENA``, the same in all three
  views: the table's figure leaves that clock-gating check out.

The estimate reads far less than the routed wire on these nets, and a
resize of any one pin of a net sends the whole net back to the
estimate. The swap stage, which times every net at its extraction,
closes what is left (+8.2 ps here, +7.9 ps in run r18). How the repair
could keep the extraction of a net whose wire stays was not tried.

With the slow corner alone loaded, the same views read the input paths
about 12 ps later than the stage (``u_tx_b/tx_data[209]``: -25.5 ps
against -13.1 ps); the constraints place the stream inputs' external
delay at the sinks' mean clock arrival. The script therefore loads both
corners.

Sign-off
========

``signoff run signoff/vervet_flc.toml -j 8 --out build/signoff/full
--record`` (signoff 1.6d), started by ``make signoff``, gave SIGNOFF
FAIL. The four checks that did not pass:

============  ========  ======================================================
Check         Result    Items
============  ========  ======================================================
electrical    fail      18 pins over the 320 ps slew limit at the fast
                        corner in both modes, worst ``_137332_/A1`` at
                        326.2 ps; all are sinks of the 105-sink net of
                        ``place9606``, whose sinks round two upsized (an
                        AND2x2 to AND2x4) and swapped to SLVT. The slow
                        corner reads 315.3 ps at worst, under the limit.
clocks        fail      clock slew 73.3 ps at the typical corner (limit 60
                        ps) on 2 of 6,782 pins, worst ``u_rx_a/start_q``,
                        in both modes. Its leaf net
                        ``clknet_leaf_15_clk_free`` of the free tree has
                        its buffer and nine sinks at about y = 176 to 206
                        um, and two flops, ``u_rx_a/start_q`` and
                        ``u_rx_a/valid_q``, at y = 65 and 87 um, 90 to
                        110 um away.
equiv         error     6 of 6,796 registers' next states undecided:
                        ``u_rx_b.raw_accept``, ``raw_duplicate``,
                        ``raw_header_valid``, ``raw_overflow``,
                        ``raw_reserved`` and ``raw_seq_error``, all
                        loaded with ``last_beat && raw_pass && ...``, the
                        port B ingress's CRC verdict. Release 1.0.1's
                        check ran its solver with a conflict limit of
                        1,000 and left nothing undecided; this run's ran
                        it with 50,000 and left these six.
rtl           fail      611 of 6,784 registers' next states and 58 of
                        1,708 macro inputs differ from the RTL. Five
                        registers of the RTL have no partner in the
                        netlist (``u_tx_a.rd_replay``, ``u_tx_a.rd_staged``
                        and ``u_rx_b.u_fec_dec.half_2[0]`` to ``[2]``), and
                        six of the netlist none in the RTL (``_156015_``,
                        ``_156016_`` and four gate copies); the check says
                        every difference comes through those registers;
                        RTL and netlist come from one commit, so
                        synthesis moved or recoded them. Release 1.0.1's
                        check passed.
============  ========  ======================================================

Each of the four is new in release 1.1's layout or netlist. The flow
did not stop on any of them:

- The ECO stage counts slew violations at both corners in its reports
  (18 after round two and after the swaps) but does not stop on them,
  and no stage after the last ECO route repairs slew. The final stage's
  report times the slow corner alone.
- No flow stage checks clock slew against the 60 ps limit at the
  typical corner.
- Equivalence with the synthesized netlist and with the RTL runs only
  in sign-off. Release 1.1's RTL had not been through either before this
  build, since every earlier release 1.1 run stopped before the final
  netlist.

Checks that passed, with their figures from the run's report:

- slack: setup +6.4 ps at the slow corner, +141.9 typical, +192.3 fast;
  hold +4.4 ps at the fast corner in both modes, +14.8 typical, +25.6
  slow; shift setup +4.69 ns;
- ir: VDD 2.08% (14.6 mV at u_stage_ab/u_macro_3), VSS 2.12% (14.8 mV
  at u_stage_ba/u_macro_0), against 2.73% and 2.92% in release 1.0.1:
  the staging macros' own M7 straps give each rail 0.88 points or more
  under the 3% limit (estimate, typical SRAM power);
- clocks, the items that passed: port skew 21.1 ps at the slow corner
  (limit 50 ps);
- drc: 0 judged markers; 95,825 markers in 19 rules that stock blocks
  break too, not judged; 88 of the die's 437 windows;
- lvs 7 of 7, routing 5 of 5 (940,572 um of wire, 1,155,290 vias),
  bench 16 of 16 (12 cycles A to B, 15 B to A, 1,000 beats per kcycle
  each way), coverage (100% of lines and branches), mutants (93% and
  95%, the same three survivors as release 1.0.1), gatesim 24 of 24,
  goals (die 40,833 um2), power (188.4 mW at the workload), and
  placement, macros, grid, structure, crossings, design, constrained,
  exceptions, sdc, corners, parasitics, size and lock.

``--record`` wrote 27 figures to runs/signoff.csv in the build's clone;
that file is not committed, since the run signs nothing off.

The project's scripts, run by the same make after sign-off:

=======================  ========  ============================================
Script                   Result    Figure
=======================  ========  ============================================
scan-shift               pass      16 chains, 6,778 scan flops
scan-shift-bad           pass      the cut chain (chain 1) is reported
reset-x                  pass      6 control outputs known over 490 cycles,
                                   174 state registers known after reset
reset-x-bad              pass      954 unknown samples reported
clock-insertion          pass      slow 335.3 ps, skew 55.2 ps; typical 266.9
                                   and 48.3 ps; fast 232.3 and 45.1 ps, over
                                   6,694 flops and 20 macro clock pins
clock-insertion-bad      pass      planted delay chain reported (627.3 ps)
idle-power               pass      3.7% (idle 2.5 mW against 67.8 mW of
                                   standard cells, extracted parasitics)
idle-power-bad           pass      23.3% with every gate held open
slvt-share               pass      20.9% SLVT of 98,540 cells (limit 35%)
slvt-share-bad           pass      40.0% reported as a miss
utilization              pass      50.56% at the floorplan; 52.04% final
utilization-bad          pass      the cut core is reported (52.67%)
=======================  ========  ============================================

The trunk against its budgets at the slow corner (``make
clock-insertion`` on the final SPEF):

======================  ===========  =================  =================
Segment                 Budget (ps)  Run r19            Release 1.0.1
======================  ===========  =================  =================
root                    25           54.6               52.9
trunk with pads         140          129.2 to 201.1     138.7 to 211.2
gate                    45           14.9 to 38.1       15.0 to 38.4
tree below the gate     120          11.2 to 113.6      10.9 to 115.0
all sinks               350          280.1 to 335.3     290.2 to 339.8
======================  ===========  =================  =================

The latest sinks are again the clock pins of staging macro
``u_stage_ab/u_macro_1`` (335.3 ps at ``wclk``).

``make trunk-nets`` on the final database and SPEF: 105 trunk nets, one
without its rule, ``clock_pad_22_out``, a pad-to-pad hop of 0.6 um span
carrying 0.08 fF, against 0.07 fF for the 48 nets with the rule at spans
under 10 um. So the dropped rule costs about 0.01 fF here, and its delay
was not timed apart.

The clock-to-output arc of ``a_tx_valid`` at the smallest table point of
the hand-off Liberty reads 600.5 ps slow, 440.9 ps typical and 353.9 ps
fast (release 1.0.1: 627.7, 465.6 and 377.3 ps).

.. figure:: r19_trunk.png
   :width: 450

   The pclk trunk on run r19's final database (``make layout-png
   LAYOUT_VIEW=trunk LAYOUT_WIDTH=900``): the root at the pclk pin in the
   south-west corner, the trunk and pad buffers with their nets (red) to
   the 20 gate copies, the two staging columns of four macros each on the
   midline and the retry macros on the east edge.

Open
====

Release 1.1 needs, before its next build:

- a slew repair after the last ECO route at both corners, or a slew
  margin in the repair, and a stop in the ECO and final stages on any
  slew violation at any corner;
- a clock tree whose leaf clusters keep to the 60 ps clock slew at the
  typical corner, with a stage check of it;
- the six undecided registers of the equivalence check: why the port B
  ingress's CRC verdict is hard to prove on this netlist and not on
  release 1.0.1's was not looked into;
- registers that keep their RTL names through synthesis, or a listed
  reason where synthesis moves them, so that the RTL check pairs every
  register.
