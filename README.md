# Vervet-FLC

Vervet-FLC is the CXL 3 flit converter of one switch port pair. It joins
port A, which carries latency-optimized 256-byte flits with a CRC per
128-byte half, to port B, which carries standard 256-byte flits with one
CRC. Each direction corrects a flit with its interleaved FEC, checks its
CRC, moves the slots into the other layout, builds a new header, CRC and
FEC, and sends it through the output port's retry buffer. The block is one
flat level in ASAP7, clocked at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C), with twelve SRAM macros.

![Routed layout, release 1.1.1](runs/release_1.1.1_routed.png)

Layout of release 1.1.1 (run r22: RTL of commit 09a3d86, flow of commit
8e02f7f) after detailed routing, the ECO rounds and the threshold-voltage
stage, rendered from its final database (`make layout-png`). Port logic
is on the west, staging macros on the midline, retry macros on the east
edge (port A south, port B north).

## Targets and results

The table gives each target of the specification with the figure that
release 1.1.1 measured, and the run that made it. Run r22 was built from
a fresh clone in an empty build folder, from synthesis to a complete
`make signoff` with the hand-off views, and gave SIGNOFF PASS (record
runs/release_1.1.1.rst). Its layout figures come from the extracted
routed database after the ECO stage. Figures on paths that touch an
SRAM rest on the typical-only SRAM views and are estimates, and so are
the drop and the power, which rest on the SRAM power that their Liberty
states.

| Target | Specification | Measured | Run |
|---|---|---|---|
| A to B latency, error free | at most 13 cycles | 12 cycles | bench `workload`, r22 |
| B to A latency, error free | at most 18 cycles | 15 cycles | bench `workload`, r22 |
| Throughput each way | 1,000 beats per kcycle | 1,000 and 1,000 | bench `workload`, r22 |
| pclk setup, slow corner | slack at least 0 | +4.0 ps (typical +131.8, fast +194.0) | r22 |
| Clock-gating checks, slow corner | slack at least 0 | +12.7 ps, worst of 18 gates (u_gate_ba/u_icg_clone2), flow's final report | r22 |
| Hold, every corner, func | 10 ps uncertainty, slack at least 0 | +4.6 ps fast | r22 |
| Hold, shift mode | slack at least 0 | +4.6 ps fast, with the stream ports' hold kept | r22 |
| pclk insertion from the pin | at most 350 ps | 337.4 ps slow; 271.3 typical; 238.0 fast | r22 |
| pclk skew | at most 80 ps | 54.6 ps slow; 50.1 typical; 48.2 fast | r22 |
| Clock slew, typical corner | at most 60 ps | 36.5 ps, worst of 6,823 clock pins | r22 |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation at any corner | r22 |
| Static IR drop | at most 3% per rail | 2.08% VDD, 2.12% VSS, both at staging macros (estimate, typical SRAM power) | r22 |
| DRC and LVS | clean | 0 judged markers; LVS clean (no deck for devices in the kit) | r22 |
| Idle power ratio | at most 15% | 3.8% on the routed netlist with its parasitics | r22 |
| SLVT share | at most 35% | 21.4% of 98,001 cells | r22 |
| Utilization at the floorplan | 50% | 50.69% (51.99% final) | r22 |
| Core aspect | height 1.25 x width | 178.74 x 223.56 um | r22 |
| Die within the frozen outline | at most 40,833 um2 | 40,833 um2 | r22 |
| Placed cells | about 50,000 (plan) | 98,001 | r22 |
| Scan chains | 16, none across a domain | 15 x 448 to 449 pclk flops, 84 cfg_clk flops; shift simulation on the final netlist passes | r22 |
| Coverage | 90% of lines and branches | 100% lines, 99.8% branches | r22 |
| Mutants caught | 85% of 30, 70% of 20 control | 93% (28 of 30) and 95% (19 of 20) | r22 |

## Status

Release 1.1.1 is signed off: SIGNOFF PASS with 28 checks passed,
every own script passed, and `signoff run --release` passed
(record runs/release_1.1.1.rst). `signoff/pending` is empty. Its RTL is
release 1.1's with two repairs of the ingress units (RTL freeze, below).

Each release stays buildable from its commit, in a fresh clone with
`build` linked to an empty folder, by `make droute NUM_THREADS=12` and
then `make signoff NUM_THREADS=10 SIGNOFF_ARGS=--record`:

| Release | RTL | Build from | Record |
|---|---|---|---|
| 1.1.1 | 09a3d86 | 80fa338 | runs/release_1.1.1.rst (run r22) |
| 1.1 | df40e35 | ecff728 | runs/release_1.1.rst (run r20) |
| 1.0.1 | 583e4e6 | 1aed6f7 | runs/release_1.0.1.rst |
| 1.0 | 583e4e6 | 7c4f78d | runs/release_1.0.rst |

The drop reads 2.08% on VDD and 2.12% on VSS, both at staging macros,
against 3%. The global route stage reports the use of M6 and M7 over
each staging column (`6_groute_margin.txt`), where under one track a
gcell is left over the east column (runs/r16_groute_margin.rst).

The global route dropped the double-spacing rule of one clock net,
`clknet_0_cfg_clk_root`, the root net of the cfg_clk tree
(`6_groute_report.txt`); every other clock net kept its rule. What that
costs the net was not measured.

The specification gives each segment of the pclk insertion a ceiling
(section 7.3). In release 1.1.1 the tree below `u_gate_ba/u_icg_clone7`
reads 123.9 ps against its ceiling of 120 ps, while every sink stays
within the insertion target (337.4 ps against 350). Its cause has not
been looked at.

Builds repeat at one thread count: run r22's databases from synthesis
to placement equal run r21's byte for byte, from the same RTL. The tree
stage's mirroring is the flow's own pass with a fixed order
(runs/r17_mirroring.rst).

The bench runs `reset_pclk,reset_pclk_access,reset_cfg` and
`registers,reset_pclk_brief` sweep a pclk reset over a register access at
two points of every pclk cycle, reads and writes, with resets from 0.25 ns
to 40 pclk cycles long. No reg_ack may come while the reset is active,
every write acknowledged after the reset must take effect, and every read
acknowledged after it must return the reset value.

Three mutants survive the bench. Two only hold a clock gate open (a test
enable stuck at 1, and an ingress busy term stuck at 1 in a gate enable),
which costs power and changes no output. A bench check that counts the
gated clock edges of each branch in the idle run caught both when it was
run by hand against the two mutated copies, but the sign-off rules forbid
a bench to reach inside the design, and the gate outputs are not ports, so
the check is not in the bench and both stay listed. The third holds at 1
the load enable of the even-half drop bit alone, in the port B egress
unit (rtl/flc_tx_std.sv, `if (load_even)`), so the bit is reloaded every
cycle. The slot table sets a slot's drop bit on the same edge as its go
bit, before the flit can start, and clears it only at release or reset,
so every beat that leaves with tx_valid reads the same bit. A failed
induction step of an output miter of the egress unit against the mutant
shows one case that differs: a new flit's beat 0 waiting for a credit is
shaped with the drop bit of the flit before it, and a pclk reset in that
window lets the output register take that beat while tx_valid is low.
b_tx_data can then differ while b_tx_valid is low. The interface leaves
tx_data undefined without tx_valid, so a bench check there would test a
value that the specification does not give. The case
was found by reasoning from the miter and has not been seen in a
simulation from reset. A proof that the mutant changes nothing that the
interface defines (tx_data with tx_valid, the control outputs in every
cycle) did not finish: property-directed reachability did not converge
in 25 minutes without explicit slot-table invariants. A second attempt
split the proof in two and gave the induction invariants of the port A
ingress slot table and the egress head. Its control half, with the data
paths cut to free inputs, proved every control output of the two copies
equal by k-induction at depth 2, and came back undecided on a mutant that
loads the drop bit late. Its output half, b_tx_data under b_tx_valid,
did not answer its first induction step in 10 minutes with z3 or in 5
with yices. The mutant stays listed as a survivor with this reason, and
neither miter is in the repository.

## RTL freeze

The RTL is frozen at commit 09a3d86. It carries the
split flit change of commit d356573, whose reason is the bench test
`split_line`, which failed on release 1.0.1's RTL (run r17,
runs/r17_split_flits.rst), seven repairs whose reasons are the bench
tests `nak_replay_start`, `timeout_zero`, `reset_pclk_access`,
`reset_pclk_brief`, `odd_replay_latency`, `staging_discard`, `cut_flits`
and `failing_duplicates`, each of which fails on the RTL of d356573,
and two repairs of the cut flit's report whose reasons are the bench
tests `held_cut_nak` and `held_cut_twice`, both of which fail on release
1.1's RTL (df40e35). Release 1.1 was frozen at df40e35.
Releases 1.0 and 1.0.1 were frozen at commit 583e4e6. The outline that 50% utilization gave
at the floorplan of release 1.0 is below. The flow keeps it fixed
(flow/settings.tcl) and checks that the utilization on it stays within one
point of 50%:

| Outline | Width | Height | Area |
|---|---|---|---|
| Core | 178.74 um | 223.56 um | 39,959 um2 |
| Die | 180.90 um | 225.72 um | 40,833 um2 |

After freeze, an RTL change needs a reason from a report, a review or a
failing test.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: every check of RTL, netlist, layout and decks |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, placement, clock tree, routing, ECO, own timing scripts |
| KLayout (Python module in `$PYTHON_EXE`) | GDS from the routed database |
| Verilator, Icarus Verilog | testbench, scan shift, four-state reset and idle power simulations |
| Python 3 with pytest | reference model and its tests (`.ci/run` installs pytest) |
| rumur (Debian package) | Murphi protocol models, `make model`, outside CI |

The ASAP7 platform is read at run time from `$FLOW_HOME/platforms/asap7`.
None of its files are copied into the repository.

## Use

The test command is `.ci/run`, which installs pytest and runs `make ci`:
the reference model tests, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through global placement (`make gplace`, which fails on an
unconstrained endpoint, a constraint that matches nothing or an open supply
pin), the floorplan check and its planted-fault case, the floorplan's
stops on a wrong core (`make floorplan-stops-bad`), and `signoff run
--early` on the globally placed database. Its last line counts the checks
that passed and names those that did not. The die-area goal of the limits
needs a layout, so it is judged by `make signoff`, not by CI.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis, `build/vervet_flc/1_synth.v` |
| `make floorplan` | core, macros, pins, taps, scan flops, `2_floorplan.odb` |
| `make pdn` | power grid, `3_pdn.odb` |
| `make gplace` | port buffers and global placement, `4_gplace.odb` (where CI stops) |
| `make place` | repair and detailed placement and its report, `4_place.odb` |
| `make cts` | scan chains, pclk trunk and gate copies, trees, padding, repair, `5_cts.odb` |
| `make groute`, `make droute` | global route with repair, detailed route, `6_groute.odb`, `7_droute.odb` |
| `make eco` | post-route repair at the slow and fast corners in two rounds, `8_eco.odb` and `8_eco_2.odb`, then threshold-voltage swaps on the paths that still miss setup, `8_eco_vt.odb` |
| `make finish` | fill, final database, netlist, SPEF, SDC and GDS, `9_final.*` |
| `make views` | hand-off views in `build/vervet_flc/views`: GDS, netlist, SPEF, LEF abstract, Liberty model at each corner, SDC of each mode |
| `make signoff` | everything above, then `signoff run` and every own script below |
| `make scan-shift` | shift simulation through every chain of the final netlist |
| `make reset-x` | four-state Icarus simulation: no control output unknown after reset |
| `make clock-insertion` | pclk insertion and skew at every sink, per branch (CORNER=slow, typical, fast) |
| `make trunk-nets` | each pclk trunk net's rule, span and extracted capacitance; the nets that lost their rule against those that kept it, and a SPEF copy with their capacitance scaled to the others' for timing the difference |
| `make eco-gap` | where an ECO round's setup gap comes from: the round's routed netlist timed as its repair saw it, with the nets that it changed extracted, and fully extracted (ECO_ROUND=8_eco or 8_eco_2; GAP_TO names endpoints to compare) |
| `make idle-power` | idle against full-load standard-cell power on the routed netlist |
| `make slvt-share`, `make utilization` | SLVT share of cells, utilization at the floorplan and after |
| `make bump-sources` | regenerates the supply bump feed points of the drop analysis |
| `make check-floorplan` | floorplan and scan targets on the globally placed design |
| `make row-orientation-bad` | two cells of the legalized placement turned the wrong way for their rows: the orientation check of the global route and final stages must stop (FLW-0153) and the global route's repair must turn both back |
| `make floorplan-stops-bad` | the floorplan on a core off the site grid and on one 19.98 um wider, from scratch copies of the flow: each must stop with its own message (FLW-0131, FLW-0132) |
| `make pin-map` | pin map by edge and layer from the floorplan database (interface notes, section 5.1) |
| `make test-model`, `make vectors` | reference model tests, test vectors |
| `make model` | both Murphi models (about six minutes) |
| `make layout-png` | layout picture of a database for a run record (pngquant); LAYOUT_VIEW=trunk highlights the clock trunk and gates, LAYOUT_VIEW=density draws the placement density, LAYOUT_WIDTH sets the width |
| `make ci` | the checks that CI runs |

Each own script that `make signoff` runs has a `-bad` twin that plants a fault and passes only if
the script fails on it.

Each stage saves a database and is redone when the content of its inputs
changes. `build/` is a working folder, normally a link to a cache folder.

## Documents

- `doc/specification.rst`: the block specification, with the floorplan and
  clocking plan.
- `doc/interface.rst`: ports, stream and register protocols, register map
  and integration notes.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/`: the run table and a record of each run that decided something.
