.. ------------------------------------------------------------------
.. r21_release_attempt.rst   Run r21: release build of RTL 09a3d86
.. ------------------------------------------------------------------

=====================================================================
Run r21: release build of RTL 09a3d86, SIGNOFF FAIL on clock slew
=====================================================================

Run r21 laid out the RTL of commit 09a3d86 by the flow of commit
12795ee in a fresh clone with ``build`` linked to a new, empty folder,
and judged it by ``make signoff``. The RTL is release 1.1's with two
repairs of the ingress units:

- Port B: the reject and CRC error of a flit cut short by a new start
  wait until the flit before it has its final verdict. Before, a cut
  behind a flit held for correction was reported first, the held flit's
  accept then ended the NAK that the cut had raised, and the next flit's
  sequence error raised a second NAK with the same ack. The bench test
  ``held_cut_nak`` failed on release 1.1's RTL (two NAKs and
  B_NAKS_SENT +2 for cuts after one and two beats) and passes.
- Both ports: cuts that wait together are counted, and each gives its
  own reject and CRC error. The bench test ``held_cut_twice`` failed on
  port A with the one-bit flag (A_CRC_ERRORS +1 for two cuts behind a
  held flit) and passes.

Sign-off gave SIGNOFF FAIL with 27 checks passed. The one failure is
the clock slew at the typical corner on one flop's clock pin, 70.0 ps
against 60. The tree stage now gives that kind of flop a buffer of its
own (commit 8ecabab), but the layout has not been rebuilt with it, so
the run signs nothing off. The miss stands in signoff/pending.

Tools: OpenROAD 26Q2, Yosys 0.69+post (v0.69), KLayout 0.30.8, and the
sign-off command 1.6d, on a machine of 15 cores and 48 GiB.

How it ran
==========

The build ran release 1.1's two commands::

   make droute NUM_THREADS=12
   make signoff NUM_THREADS=10 SIGNOFF_ARGS=--record

==================  ==========  ==============================================
Part                Commit      End
==================  ==========  ==============================================
first clone         71001d9     port B repair only; global route setup +10.3
                                ps, hold +10.0 ps, no overflow; stopped in
                                the detailed route when the port A count
                                repair followed
synthesis to        09a3d86     new clone and empty build folder; detailed
detailed route                  route ended with no marker
ECO, final,         09a3d86     sign-off failed on slack (below) and was
sign-off                        stopped
swaps, final,       12795ee     the swap stage reads the constraints after
sign-off                        the parasitics; final, views and sign-off
                                done; sign-off failed on clock slew
==================  ==========  ==============================================

Commit 12795ee changes only the swap stage's script, so the RTL, the
bench and every other stage's script are 09a3d86's. Synthesis to detailed route took 93 minutes and
peaked at 39.5 GB resident. A CI check (``.ci/run`` on another fresh
clone at 09a3d86, empty HOME, pinned to three cores: 7 passed, 0 failed)
ran beside global placement and the tree.

The first sign-off was stopped once its slack check had failed, so the
checks still running then were not seen::

   fail setup/func/SS: -0.006565 ns (at least 0), b_tx_ready to
   u_tx_b/tx_data[70]$_DFFE_PP_/D; 5 of 14831 endpoints miss, by
   0.01355 ns in all

The stream ports' budgets count from the register nearest the mean
clock arrival, which the constraints choose when they are read.
Sign-off reads them on the extracted layout and took
``u_tx_b/tx_data[101]`` (312.6 ps at the slow corner). The swap stage
read them before its parasitics and took ``u_rx_a/stage_write_data[129]``
(293.7 ps), so it timed the b_tx_ready paths 19 ps more loosely than
sign-off and read +12.3 ps on the worst of them. In release 1.1 the two
choices lay 5 ps apart, the other way. The swap stage now reads the
parasitics first and then again after the constraints. On the same
database it then read -6.0 ps, took 26 cells to SLVT in one pass (13
on the b_tx_ready paths to ``u_tx_b/tx_data``, 5 on the gate enable
``u_gate_ab/u_icg_clone7/ENA``, 8 on other ``tx_data`` bits) and left
+6.4 ps with hold at +5.1 ps.

Stages
======

Times are wall-clock seconds from each stage's own log line.

===================  ========  ================================================
Stage                Time (s)  Note
===================  ========  ================================================
synthesis            96        92,457 cells (92,496 before flattening)
floorplan, grid      28        utilization 50.69%
global placement     951
placement            153       repair and legalization 128, mirroring 25
clock tree           246       tree 64, repair 157, mirroring 25; six free-tree
                               leaves split; farthest flop 35.8 um from its
                               clock driver
global route         570       setup +4.8 ps, hold +7.0 ps, no overflow; one
                               clock net without its rule
                               (``clknet_0_cfg_clk_root``)
detailed route       3,517     no marker
ECO, first round     2,430     repair 219, route 2,081 in one attempt, report
                               130
ECO, second round    248       nothing to repair
ECO, swaps           311       swap 177, report 134 (second attempt)
final                180       second attempt (the first took 185)
views                225       one session a Liberty corner and a mode
===================  ========  ================================================

Setup and hold through the ECO
==============================

Each figure is the stage's own report on its extracted database, setup
at the slow corner and hold at the fast. The swap column is the second
attempt, with the constraints read after the parasitics; the earlier
columns read the constraints before them.

=====================  ==========  ==========  ==========  ==========
Item                   Detailed    ECO round   Swaps,      Swaps,
                       route       one         before      after
=====================  ==========  ==========  ==========  ==========
setup WNS, slow (ps)   -18.9       +8.8        -6.0        +6.4
setup TNS, slow (ps)   -163.9      0           -11.1       0
hold WNS, fast (ps)    -20.9       +4.8        +5.1        +5.1
slew violations        0           0           0           0
=====================  ==========  ==========  ==========  ==========

- Round one found 1 slew violation, 44 setup and 576 hold endpoints: 1
  slew buffer, 26 cells resized (20 to another threshold voltage), 13
  pin swaps, 26 setup buffers and 947 hold buffers. Its slew repair
  after the timing repair put 11 buffers on 9 nets. Its route of 2,024
  changed nets, five of them unrouted first because the detailed route
  had cut their wire on their own pin, ended in one attempt with no
  marker.
- Round two found no slew, capacitance or fanout violation at either
  corner and passed the database on.

Sign-off
========

``signoff run signoff/vervet_flc.toml -j 8 --out build/signoff/full
--record`` (signoff 1.6d), started by ``make signoff``, gave::

   SIGNOFF FAIL vervet_flc (not signed off): 27 passed; failed: clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The failure::

   fail slew/func/TT: 69.992 ps (at most 60),
   u_rx_a/slot_byte[134]$_DFFE_PP_/CLK; 1 of 6823 pins over

The same pin fails in shift mode. The tree builder hung five flops on
first-level nets of the A-to-B gate copies, beside the leaf buffers
(release 1.1 had one). This flop shares
``clknet_1_0__leaf_clk_ab_clone3`` with nine leaf buffers, a dummy load
and the clock buffers of three staging macros, which the tree stage
hangs on after the tree is built. The leaf split looks only at
distance, and the flop lay within 40 um of the net's driver (the
farthest flop is 35.8 um from its clock driver). Commit 8ecabab gives
every flop on a net that drives leaf buffers a leaf buffer of its own on
that net. Run in a scratch folder on r21's placement database, the
tree stage moved exactly these five flops, and the sink spreads of the
gate copies ``u_gate_ab/u_icg_clone1``, ``2``, ``3``, ``5`` and ``6``
fell from up to 40 ps to at most 16 ps. Nothing after the tree stage
was built with it.

The other figures of sign-off:

- slack: setup +5.8 ps at the slow corner, +116.3 typical, +171.9
  fast; hold +5.1 ps at the fast corner in both modes, +13.6 typical,
  +28.0 slow; shift setup +4.69 ns.
- clocks, other items: clock skew 51.2 ps, port skew 26.9 ps on pclk
  (limit 50).
- electrical: no pin over a limit at any corner or mode; the worst slew
  is 283.3 ps at the slow corner (limit 320).
- equiv: 6 of 6 items; rtl: 7 of 7 items, 5,498 of 6,830 registers
  proved and the rest in 64 random runs of 20,000 cycles.
- ir: VDD 2.08% (14.6 mV at ``u_stage_ab/u_macro_3``), VSS 2.12%
  (14.8 mV at ``u_stage_ba/u_macro_0``), estimates on the SRAMs' stated
  power.
- drc: 0 judged markers (95,365 in the rules that stock blocks break
  too); lvs 7 of 7.
- bench 16 of 16 (the errors_b run holds ``held_cut_nak`` and
  ``held_cut_twice``); coverage 100% of lines and 99.8% of branches;
  mutants 93% (28 of 30) and 95% (19 of 20); gatesim 24 of 24;
  crossings 8 of 8 (88 crossings).
- power 188.2 mW in the workload (122.1 mW in the macros, an
  estimate); wire 931,256 um; 98,460 placed cells, 13,134.2 um2.

``--record`` wrote r21's figures to runs/signoff.csv in the build's
clone. They were not taken into the main tree, whose runs/signoff.csv
keeps release 1.1's record until a run passes. ``signoff run
--release`` was not run.

Own scripts
===========

The project's scripts, run by ``make signoff`` on r21's build:

================  ==========================================================
Script            Result
================  ==========================================================
scan-shift        16 chains carry the pattern, 6,817 scan flops (chains
                  of 448 and 449 pclk flops, 84 cfg_clk flops)
reset-x           failed to compile: the four-state bench named the
                  ingress units' old one-bit flags. With the bench fixed
                  (commit e4b63dd) it passed on the same RTL in the main
                  tree: 6 control outputs known over 490 pclk cycles, 174
                  state registers known after reset; reset-x-bad caught its
                  fault
clock-insertion   338.6 ps with 54.9 ps of skew (slow), 272.6 ps with 49.7
                  ps (typical), 239.4 ps with 48.5 ps (fast); limits 350
                  and 80 ps
idle-power        3.8% of full load (limit 15%)
slvt-share        21.3% of 98,460 standard cells (limit 35%)
utilization       50.69% at the floorplan, 52.07% final
================  ==========================================================

The ``-bad`` twins of scan-shift, clock-insertion, idle-power,
slvt-share and utilization each failed on their planted fault, as they
must; reset-x-bad stopped at the same compile error as reset-x.

Not checked
===========

- The layout with the tree stage's fix (commit 8ecabab) was not built.
- The final stage's report still reads the constraints before the
  parasitics, so its port-path figures use the unextracted reference
  register (it read +8.8 ps setup where sign-off read +5.8 ps).
- The global route dropped the rule of one clock net,
  ``clknet_0_cfg_clk_root``; release 1.1 had none without its rule. It
  was not looked into.

