# Vervet-FLC

Vervet-FLC is the CXL 3 flit converter of one switch port pair. It joins
port A, which carries latency-optimized 256-byte flits with a CRC per
128-byte half, to port B, which carries standard 256-byte flits with one
CRC. Each direction corrects a flit with its interleaved FEC, checks its
CRC, moves the slots into the other layout, builds a new header, CRC and
FEC, and sends it through the output port's retry buffer. The block is one
flat level in ASAP7, clocked at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C), with twelve SRAM macros.

![Routed layout, run r21](runs/r21_routed.png)

Layout of run r21 (RTL of commit 09a3d86, flow of commit 12795ee)
after detailed routing, the ECO rounds and the threshold-voltage stage,
rendered from its final database (`make layout-png`). Port logic is on
the west, staging macros on the midline, retry macros on the east edge
(port A south, port B north).

## Targets and results

The table gives each target of the specification with the figure
measured on the current RTL (commit 09a3d86) and the run that made it.
Run r21 was built from a fresh clone in an empty build folder, from
synthesis to a complete `make signoff` with the hand-off views (record
runs/r21_release_attempt.rst). Its layout figures come from the
extracted routed database after the ECO stage. The verdict was SIGNOFF
FAIL on one item, the clock slew of one flop at the typical corner,
which stands in `signoff/pending`. Every other target was met. Release
1.1 (run r20, record runs/release_1.1.rst) met every target with
SIGNOFF PASS. Figures on paths that touch an SRAM
rest on the typical-only SRAM views and are estimates, and so are the
drop and the power, which rest on the SRAM power that their Liberty
states.

| Target | Specification | Measured | Run |
|---|---|---|---|
| A to B latency, error free | at most 13 cycles | 12 cycles | bench `workload`, r21 |
| B to A latency, error free | at most 18 cycles | 15 cycles | bench `workload`, r21 |
| Throughput each way | 1,000 beats per kcycle | 1,000 and 1,000 | bench `workload`, r21 |
| pclk setup, slow corner | slack at least 0 | +5.8 ps (typical +116.3, fast +171.9) | r21 |
| Clock-gating checks, slow corner | slack at least 0 | +26.4 ps, worst of 18 gates (u_gate_ba/u_icg_clone2), flow's final report | r21 |
| Hold, every corner, func | 10 ps uncertainty, slack at least 0 | +5.1 ps fast | r21 |
| Hold, shift mode | slack at least 0 | +5.1 ps fast, with the stream ports' hold kept | r21 |
| pclk insertion from the pin | at most 350 ps | 338.6 ps slow; 272.6 typical; 239.4 fast | r21 |
| pclk skew | at most 80 ps | 54.9 ps slow; 49.7 typical; 48.5 fast | r21 |
| Clock slew, typical corner | at most 60 ps | 70.0 ps at one flop (u_rx_a/slot_byte[134]), missed; release 1.1 37.5 ps | r21, r20 |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation at any corner | r21 |
| Static IR drop | at most 3% per rail | 2.08% VDD, 2.12% VSS, both at staging macros (estimate, typical SRAM power) | r21 |
| DRC and LVS | clean | 0 judged markers; LVS clean (no deck for devices in the kit) | r21 |
| Idle power ratio | at most 15% | 3.8% on the routed netlist with its parasitics | r21 |
| SLVT share | at most 35% | 21.3% of 98,460 cells | r21 |
| Utilization at the floorplan | 50% | 50.69% (52.07% final) | r21 |
| Core aspect | height 1.25 x width | 178.74 x 223.56 um | r21 |
| Die within the frozen outline | at most 40,833 um2 | 40,833 um2 | r21 |
| Placed cells | about 50,000 (plan) | 98,460 | r21 |
| Scan chains | 16, none across a domain | 15 x 448 to 449 pclk flops, 84 cfg_clk flops; shift simulation on the final netlist passes | r21 |
| Coverage | 90% of lines and branches | 100% lines, 99.8% branches | r21 |
| Mutants caught | 85% of 30, 70% of 20 control | 93% (28 of 30) and 95% (19 of 20) | r21 |

## Status

Release 1.1 is the last signed-off release (RTL df40e35, flow e6d84c6,
run r20, record runs/release_1.1.rst). It stays buildable from commit
ecff728, with the two commands that its record gives.

The current RTL, frozen at commit 09a3d86, is release 1.1's with two
repairs of the ingress units: on port B the reject of a flit cut short
by a new start waits until the flit before it has its final verdict, so
one lost flit raises one NAK, and on both ports cuts that wait together
are each counted in CRC_ERRORS. It is not signed off yet. Run r21 laid
it out from a fresh clone with an empty build folder (record
runs/r21_release_attempt.rst). Its first sign-off failed on five
b_tx_ready paths (-6.6 ps), because the threshold-voltage stage chose
the port budgets' reference register before it read the parasitics.
With that fixed (commit 12795ee), the second gave SIGNOFF FAIL with 27
checks passed and one failure, the clock slew of one flop at the
typical corner (70.0 ps against 60). The tree builder had hung the flop
on a first-level net beside nine leaf buffers and three macro clock
buffers. The tree stage now gives such flops a leaf buffer of their own
(commit 8ecabab). That change was tried on r21's placement at the tree
stage only, and the layout has to be built again from the tree stage
on. Until then the miss stands in `signoff/pending`.

Run r19's four sign-off failures were fixed at their causes. Synthesis
now keeps every register's RTL name and stops on a generated one; the
tree stage gives flops more than 40 um from their leaf buffer a buffer
of their own and stops on any flop more than 50 um from its clock
driver; the first ECO round repairs slew again after its timing repair,
the second repairs slew alone, and the threshold-voltage stage takes
back swaps that raise slew and stops on any slew violation at either
corner. With register names kept, equivalence proved every register.

Release 1.0.1, commit 1aed6f7, was signed off the same way
(record runs/release_1.0.1.rst) and stays buildable from that commit (RTL
freeze, below).

Release 1.0.1 differs from release 1.0 (commit 7c4f78d, signed off the
same way, record runs/release_1.0.rst) in the layout flow alone: the
macro grid, the mirroring in sessions of its own, and the global route's
margin report. The RTL, the constraints and the trunk are release 1.0's.

The drop is the tightest margin: run r21 and release 1.1 read 2.08% on
VDD and 2.12% on VSS, both at staging macros, against 3%. Release 1.0.1 read
2.73% and 2.92%. Run r17 (runs/r17_grid_margin.rst) made the placement
estimate count the macros as sign-off does and gave the staging macros
M7 straps of their own, and the global route still settles with 0.20 of
M6 and M7 held back over the staging columns.

In both ECO rounds of release 1.0.1 the first route attempt stopped
because the scan enable pin of `u_tx_b/fifo_data[23]` had no access
point; the flow's restart unrouted that cell's nets and the second
attempt ended with no marker, at a cost of 2,118 s. Run r17
(runs/r17_eco_pin_access.rst) found that the detailed route had cut that
net's wire at the edge of one of the router's windows, 5 nm inside the
end of the pin, and every route starts on the same window edges, so the
window beyond the cut held the wire's end but none of the pin's access
points. The ECO route now unroutes every net cut on its own pin before
it starts, and on the first round's repaired database it ended in one
attempt with no marker.

Releases 1.0 and 1.0.1 carry the listed miss `slot7_format`, so
`signoff run --release` was not run for them. Release 1.1 carries split
flits in its place, its pending list was empty, and its release run
passed.

In release 1.0 the last step to the pass was the ECO stage's new
threshold-voltage swaps. The repair rounds judge a resized cell's
nets with the placement estimate, which reads far less delay than the extraction on
long nets, so they left run r14 at -10.1 ps and run r15 at -21.7 ps,
each with a repair report of about +15 ps. A cell and its twin of
another threshold voltage in this library have the same pin shapes, so
the last stage swaps the cells on each path that still misses to SLVT
without touching a wire, and times the result on the exact extracted
values: 62 swaps took r14's database to +4.0 ps, and 6 took r15's to
+3.3 ps, with hold kept at +5.0 ps. In release 1.0.1 the stage took 13
cells to SLVT and setup from -3.0 ps to +9.8 ps, with hold kept at
+3.0 ps, and in release 1.1 it took 13 cells to SLVT and setup from
-12.3 ps to +11.9 ps. In run r21 it took 26 cells to SLVT and setup
from -6.0 ps to +6.4 ps (sign-off +5.8 ps), once it read the
constraints after the parasitics, so that the stream ports' budgets
count from the register that sign-off takes as reference. `make eco-gap` splits the gap between a repair's reading and the
extraction of its route: in run r19 all of it (38 ps in the first
round, 22 ps in the second) lies in the nets that the round made or
changed, which the repair times with the placement estimate, and a
resized pin sends its whole net back to the estimate; the coupling of
rerouted neighbours moved the worst slack by 0.2 ps at most.

A clean rebuild of release 1.0's inputs stopped at the global route,
one track over in four gcells above the east staging column (run r16,
runs/r16_groute_margin.rst). Over a staging macro M6 is the only
horizontal layer, the staging read data of both directions crosses the
east column on it, and the macro grid took a quarter of its tracks
there. Since commit 71afd3a the macro grid has M6 straps every 5.4 um
(as the core) and M5 straps every 0.54 um; the route then settled on
the failing placement and on two others, and on the first two still settled with 0.20 of
M6 and M7 held back, but not with 0.25: the margin over the east column
is under one track a gcell. The global route stage reports the use of M6
and M7 over each staging column (`6_groute_margin.txt`). Release 1.0
was built with the earlier grid; release 1.0.1 is the build of the new
grid. Its global route settled with no overflow and setup +7.4 ps, and
dropped the rule of one trunk net, `clock_trunk_19_4_out`, the last hop
to `u_gate_ab/u_icg_clone7`. On the routed layout that net carries about
2 fF more than the nets that kept the rule would at its span, half of
its 6.8 fF being coupling, and its gate's trunk delay (154.7 ps) lies
within the spread of the A-to-B copies that kept the rule.

Rebuild exactness, as seen: synthesis and global placement gave equal
databases in every rebuild on this machine kind, at 12 threads twice and
at 8 and 12 threads alike, and at 48ed347 the placement stage too (one
build at 12 and one at 8 threads). The tree stage's mirroring
(`optimize_mirroring`) did not repeat: at 12 threads two tree repairs
from one database wrote different databases, one of them the failing
one, and at 8 threads the mirroring of one database gave 40,338 and
40,339 cells in different runs; only sessions started at one thread
gave one result every time, which release 1.0.1 did not use. Release 1.0
matched run r15 byte for byte; the release build of 48ed347 and a build
of the same commit at 8 threads differed in the tree stage and wrote the
same global-route database. Release 1.0.1, built at 12 threads on a
replaced machine of the same kind, wrote the same synthesis, floorplan,
legalized tree and global-route databases as the earlier attempt at the
same flow inputs (48ed347, 12 threads), and its mirroring took as many
cells (40,337); the hashes of that attempt's other databases were not
kept, and it wrote nothing after the global route.

Run r17 (runs/r17_mirroring.rst) found why two tree databases gave one
global-route database: the global route stage's full legalization put
every cell back in its row's orientation, so none of the tree stage's
mirroring reached the router. That stage now legalizes incrementally and
keeps it, for 1.5% less wire length at the global route. The mirroring
is now the flow's own pass with a fixed order, because `optimize_mirroring`
orders nets by their addresses in memory and its result moved with the
thread count, the environment and the folder of the clone even at one
thread. With it the placement and tree stages wrote the same databases
at 4 and 2 threads. Since the mirroring now reaches the route, a change
in it reaches every later database.

Earlier runs chose the floorplan and the trunk. Run r09 judged each
direction's staging beside its reader at the global route and was not
adopted (runs/r09_staging_swap.rst). Run r10's route showed that the
trunk's rule must keep the default width (runs/r10_routed_signoff.rst).
The trunk runs to 20 gate copies, and its nets carry the clock signal
type and a rule of double spacing at the default width on M6 and M7.

Open items are listed in `signoff/pending`, with their figures; it
holds the clock slew of run r21. Up to release 1.0.1 a standard flit with
data in bytes 12 to 15 of slot 7 lost that slot. The RTL of commit
d356573 sends such a flit whole, as two latency-optimized flits in order
(split flits, specification sections 3.3 and 5.7). Port A's partner then
sees two payload flits with consecutive sequence numbers, the flits
behind a split flit in a full-rate burst leave eight cycles late until a
gap on port B, and traffic in which every flit is split is carried at
half rate (500 accepted B beats per kcycle in the bench run `split_all`).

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

Release 1.0.1 stays buildable from its commit: `git checkout 1aed6f7`
in a fresh clone, then `make droute NUM_THREADS=12` and
`make signoff NUM_THREADS=10 SIGNOFF_ARGS=--record`, as its record gives.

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
