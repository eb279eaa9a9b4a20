.. ------------------------------------------------------------------
.. release_1.1.1.rst   Release 1.1.1: build from a fresh clone (run r22)
.. ------------------------------------------------------------------

=====================================================================
Release 1.1.1: build from a fresh clone (run r22), SIGNOFF PASS
=====================================================================

Release 1.1.1 is the RTL of commit 09a3d86, release 1.1's with two
repairs of the cut flit's report in the ingress units (README section
RTL freeze), laid out by the flow of commit 8e02f7f in a fresh clone with
``build`` linked to a new, empty folder, and judged by ``make signoff``
at commit 80fa338. Sign-off gave SIGNOFF PASS with 28 checks passed
(frozen, antenna, rebuilt, levels, faults and record not applicable),
every own script passed, and ``signoff run --release`` passed.

Tools: OpenROAD 26Q2, Yosys 0.69+post (v0.69), KLayout 0.30.8, and the
sign-off command 1.6d, on a machine of 15 cores and 48 GiB.

What the flow changed
=====================

Run r21 laid out the same RTL and failed sign-off on the clock slew of
one flop at the typical corner (record r21_release_attempt.rst). The
flow of this build mends both causes that r21 found:

- The tree stage gives every flop that the tree builder hangs on a net
  beside leaf buffers a leaf buffer of its own, on every branch and gate
  copy (commit 8ecabab), and the tree and final stages stop on any such
  flop that remains (commit 8e02f7f). Run r21's tree database holds five
  such flops and stops that check; this build's holds none.
- Every stage that times the port budgets after the tree reads its
  parasitics before the constraints, as sign-off does, so that the
  budgets take their reference register on the same parasitics: the
  tree's repair and the global route on their estimates, both sessions
  of each ECO round and the final stage on the extracted SPEF (commit
  8e02f7f), and the threshold-voltage stage (commit 12795ee). Run on
  run r21's database after the swaps, the final stage read setup +5.8
  ps where it had read +8.8; sign-off read +5.8 on that layout.

How it ran
==========

The clone was made at 8e02f7f and ran release 1.1's two commands::

   make droute NUM_THREADS=12
   make signoff NUM_THREADS=10 SIGNOFF_ARGS=--record

Commit 80fa338, which empties ``signoff/pending`` and changes nothing
else, was pulled into the clone during the global route, so the whole
build ran one make per command with no stop. The first command took 89
minutes and peaked at 39.7 GB resident, the second 97 minutes and 40.0
GB. A CI check (``.ci/run`` on another fresh clone at 8e02f7f, empty
HOME, pinned to three cores: 7 passed, 0 failed) ran beside the
placement, tree and global route.

Stages
======

Times are wall-clock seconds from each stage's own log line.

===================  ========  ================================================
Stage                Time (s)  Note
===================  ========  ================================================
synthesis            64        92,496 cells before flattening
floorplan, grid      21        utilization 50.69%
global placement     802
placement            167       repair and legalization 142, mirroring 25
clock tree           262       tree 66, repair 172, mirroring 24; five flops
                               moved off nets with leaf buffers, five buffers
                               for distant flops on four leaves; farthest
                               flop 35.8 um from its clock driver
global route         556       setup +27.5 ps, hold +9.6 ps, no overflow; one
                               clock net without its rule
                               (``clknet_0_cfg_clk_root``)
detailed route       3,457     no marker
ECO, first round     2,524     repair 267, route 2,082 in one attempt, report
                               175
ECO, second round    350       nothing to repair
ECO, swaps           314       swap 173, report 141
final                228
views                224       one session a Liberty corner and a mode
===================  ========  ================================================

Databases
=========

Synthesis to placement wrote the same databases as run r21, byte for
byte. Those stages ran again, because a script that they share had
changed (its read of the constraints moved to ``flow/constraints.tcl``).

=====================  ========
Database               SHA-1
=====================  ========
1_synth.v              399a5bc
2_floorplan.odb        c1af5bb
3_pdn.odb              acfff43
4_gplace.odb           7fd92de
4_place.odb            a3498f2
5_cts_tree.odb         50f30a2
5_cts_legal.odb        cfe4d65
5_cts.odb              ad80eb1
6_groute.odb           98491d3
7_droute.odb           71c7c6f
8_eco.odb              0306abb
8_eco_2.odb            0306abb
8_eco_vt.odb           72b037f
9_final.odb            4c558ea
9_final.v              fde4bca
9_final.spef           6d279fe
GDS                    422079f
LEF abstract           a91ec77
Liberty, slow          18e0e44
Liberty, typical       6418df5
Liberty, fast          367e1dc
SDC, func and shift    0ce24fb, 2c6f199
=====================  ========

Setup and hold through the ECO
==============================

Each figure is the stage's own report on its extracted database, setup
at the slow corner and hold at the fast:

=====================  ==========  ==========  ==========
Item                   Detailed    ECO round   Swaps
                       route       one
=====================  ==========  ==========  ==========
setup WNS, slow (ps)   -15.7       -6.0        +4.0
setup TNS, slow (ps)   -87.0       -18.8       0
hold WNS, fast (ps)    -35.2       +4.3        +4.3
slew violations        49          0           0
=====================  ==========  ==========  ==========

- Round one repaired 2 slew nets (2 buffers), 48 setup endpoints (7
  cells resized, 6 of them to another threshold voltage, 9 pin swaps,
  13 buffers) and 586 hold endpoints (1,255 hold buffers), then 7 nets
  over the slew limit with its 10% margin (8 buffers). Its route of
  2,581 changed nets, four of them unrouted first because the detailed
  route had cut their wire on their own pin, ended in one attempt with
  no marker.
- Round two found no slew, capacitance or fanout violation at either
  corner and passed the database on.
- The swap stage took 28 cells to SLVT in one pass, on the paths to
  ``u_rx_a/u_fec_dec/error_byte[9]`` and ``[15]``,
  ``u_tx_a/tx_data[246]`` and the gate enable
  ``u_gate_ab/u_icg_clone7/ENA``, and took none back for hold or slew.
- The final stage read setup +4.0 ps at the slow corner, as the swap
  stage did and as sign-off did, and the clock-gating checks +12.7 ps
  at worst (``u_gate_ba/u_icg_clone2/ENA``); no slew, capacitance or
  fanout violation, and no flop beside leaf buffers.

Sign-off
========

``signoff run signoff/vervet_flc.toml -j 8 --out build/signoff/full
--record`` (signoff 1.6d), started by ``make signoff``, gave::

   SIGNOFF PASS vervet_flc: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its figures:

- slack: setup +4.0 ps at the slow corner (``u_tx_a/retry_write_data[78]``
  to ``u_tx_a/fec_sums[36]``), +131.8 typical, +194.0 fast; hold +4.6 ps
  at the fast corner in both modes, +13.8 typical, +28.0 slow; shift
  setup +4.68 ns.
- clocks: clock slew 36.5 ps at the typical corner (limit 60; run r21
  read 70.0), worst at ``u_rx_b/u_fec_dec/term_2[118]``; clock skew
  50.1 ps; port skew 21.6 ps on pclk (limit 50).
- electrical: no pin over a limit at any corner or mode; the worst slew
  is 286.4 ps at the slow corner and 277.5 ps at the fast (limit 320).
- equiv: 6 of 6 items; every register's next state proved.
- rtl: 7 of 7 items; 1,333 of 22,740 compare points (the CRC and FEC
  remainders of port A's ingress) rest on 20,000 random cycles.
- ir: VDD 2.08% (14.6 mV at ``u_stage_ab/u_macro_3``), VSS 2.12%
  (14.8 mV at ``u_stage_ba/u_macro_0``), estimates on the SRAMs' stated
  power.
- drc: 0 judged markers (95,320 in 18 rules that stock blocks break
  too); lvs 7 of 7 (no device deck in the kit).
- bench 16 of 16; coverage 100% of lines and 99.8% of branches;
  mutants 93% (28 of 30) and 95% (19 of 20 in control logic); gatesim
  24 of 24; crossings 8 of 8 (88 crossings).
- power 188.1 mW in the workload (122.1 mW in the macros, an
  estimate); wire 930,310 um; 98,001 placed cells, 13,101.0 um2.

The project's scripts all passed, and each ``-bad`` twin failed on its
planted fault:

================  ==========================================================
Script            Result
================  ==========================================================
scan-shift        16 chains carry the pattern, 6,817 scan flops; the chains
                  are run r21's (scan_chains.txt equal)
reset-x           6 control outputs known over 490 pclk cycles, 174 state
                  registers known after reset
clock-insertion   337.4 ps with 54.6 ps of skew (slow), 271.3 ps with 50.1
                  ps (typical), 238.0 ps with 48.2 ps (fast); limits 350 and
                  80 ps
idle-power        3.8% of full load (limit 15%)
slvt-share        21.4% of 98,001 standard cells (limit 35%)
utilization       50.69% at the floorplan, 51.99% final
================  ==========================================================

Clock segments at the slow corner, from ``make clock-insertion``: root
54.0 ps, trunk with pads 132.4 to 202.2 ps, gate 15.0 to 38.0 ps, tree
12.3 to 123.9 ps. The tree below ``u_gate_ba/u_icg_clone7`` (123.9 ps)
is over the specification's ceiling of 120 ps for that segment, as in
run r21 (124.6 ps); its cause was not looked at. No check judges the
segment ceilings.

Release
=======

``signoff run signoff/vervet_flc.toml --release -j 10 --out
build/signoff/release`` on the same build, with its own output folder,
ran every check again and compared the figures with runs/signoff.csv::

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS vervet_flc: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The record's figures are in runs/signoff.csv, which ``--record`` wrote
in the build's clone.
