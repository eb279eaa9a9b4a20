.. ------------------------------------------------------------------
.. r10_routed_signoff.rst   First routed database and complete sign-off
.. ------------------------------------------------------------------

====================================================
Run r10: first routed database and complete sign-off
====================================================

Run r10 took run r08's build folder on from its global route to a
detailed-routed database, fill, extraction, GDS, views and the first
complete ``make signoff``, with the ``signoff`` command and every
project script on the final database. It ran on 10 threads in the
persistent build folder of run r08, which held synthesis to global route
from commit 92dafc8 (recorded in run r08's record).

Commits and build folder
========================

The clone was laid at 8b716c8, whose flow inputs equal 92dafc8's, and
every stamp from synthesis to global route was recomputed and found
equal before the route began. The stages ran from these commits:

===================  ==========  =============================================
Stage                Commit      Note
===================  ==========  =============================================
detailed route       84a14d7     pass limit 10
ECO, first attempt   3119b1f     stopped before its route by a Tcl error (the
                                 router command given to tee as a string)
ECO, second attempt  3163122     route failed, see below
ECO to sign-off      3163122     eco.tcl and route.mk from bdb710a,
                                 ECO_REPAIR=0
===================  ==========  =============================================

Pulling 3163122 into the folder's clone also brought the port-buffer
change of f4daac5, so make restamped global placement and began it. It
was stopped within seconds with the database untouched. flow/gplace.tcl
and flow/groute.tcl were set back to their 3119b1f content, the
placement stamp was restored from its copy with its date, and every
stamp from synthesis to detailed route was recomputed and found equal
before the run went on.

Detailed route
==============

The route ended by itself after its fifth pass with no marker and no
antenna violation, well inside the pass limit of 10. Pass times include
the load of a 3-thread placement run beside it during the first passes.

====  ========  ========  =========
Pass  Markers   Pass min  Total min
====  ========  ========  =========
0     25,936    44.6      44.6
1     4,435     51.7      96.3
2     3,603     34.4      130.7
3     102       16.3      147.0
4     0         1.9       148.9
====  ========  ========  =========

Pin access took 10.2 min and the stage 9,699 s (2.7 h), with a peak of
34.9 GB. Run r08's route on the same placement, with the trunk's double
width, still had 437 markers after eleven passes, so the default width
with double spacing on M6 and M7 removed the whole Rect Only class. The
routed clock wires by layer (``make clock-layers`` on the final DEF)
put 3,662 um of the trunk's 3,728 um on M6 and M7.

============  ====  =======  =======  =====  =====  =======  =======  =======
Clock nets    Nets  M2       M3       M4     M5     M6       M7       Total
============  ====  =======  =======  =====  =====  =======  =======  =======
root          3     6.7      6.8      1.6    0.2    10.9     7.1      33.3
trunk         63    7.4      12.6     13.2   32.7   1,424.7  2,237.6  3,728.4
pads          43    9.3      9.9      10.1   1.4    23.7     0.0      54.4
gate outputs  20    5.3      10.6     3.0    10.9   102.7    6.1      138.7
tree upper    54    19.8     47.3     201.1  437.6  1,794.6  1,459.6  3,960.0
tree leaves   427   3,555.3  4,434.7  877.8  67.8   98.4     0.0      9,034.0
============  ====  =======  =======  =====  =====  =======  =======  =======

Lengths are in um.

ECO
===

On the extracted routed layout, with both corners loaded, the ECO stage
read setup -39.1 ps (TNS -1.35 ns) at the slow corner, hold -12.1 ps at
the fast corner (246 endpoints) and 51 slew misses, against -1.9 ps,
+5.0 ps and 3 pins at the global route. Its repair met setup, inserted
260 hold buffers and resized 27 cells, and legalized 290 cells with at
most 3.3 um of movement. The bounded incremental route of the changed
nets then ran for about 45 minutes at up to 42 GB and ended with
connectivity breaks on thousands of nets, including nets that the repair
had not touched (pclk, gate_ba_enable, clk_retry_b), with degenerate
segments (``Error2: bp.y() >= ep.y()``) in the router's view of the
existing wires. The stage failed, so no repaired database exists. The
router's own pass lines were lost, because the first version passed its
output through ``tee -quiet`` (the stage now keeps it).

To judge the routed layout itself, the stage was run again with
ECO_REPAIR=0, which passes the routed database on with a report only
(197 s). Fill, extraction and GDS took 282 s, the views about 8 minutes.

Sign-off
========

``make signoff`` ran the ``signoff`` command (``-j 8 --record``) beside
the project's scripts on the final database, which is run r10's
detailed route with fill and no ECO repair. The command's checks ended
as listed below.

============  ========  ===================================================
Check         Result    Figure or first miss
============  ========  ===================================================
lock          pass      2 of 2
design        pass      14 of 14
bench         pass      16 of 16
coverage      pass      3 of 3
mutants       pass      survivors 8, 9 and 90, as before
gatesim       pass      24 of 24, synthesised and final netlists
size          pass      2 of 2
equiv         pass      6 of 6
rtl           pass      7 of 7
structure     pass      7 of 7
crossings     pass      8 of 8
placement     pass      4 of 4
macros        pass      11 of 11
grid          pass      7 of 7
antenna       n/a       the kit has no antenna rules
power         pass      4 of 4
ir            fail      VDD 7.21% (50.5 mV at u_stage_ba/u_macro_3),
                        VSS 7.35% (51.4 mV at u_stage_ba/u_macro_0)
drc           fail      V1.M2.EN.2 29,099, M3.S.6 2,170, M2.S.6 350,
                        M4.S.2 6, V1.S.3 3 (88 of 437 windows);
                        9 database wires or vias on M2 missing from the GDS
lvs           fail      6 of 7, the same 9 shapes missing from the GDS
corners       pass      11 of 11
parasitics    pass      3 of 3
slack         fail      29 of 39, see below
electrical    fail      slew: 14 pins at SS (0.340 ns), 37 at FF (0.334 ns)
clocks        pass      13 of 13
sdc           pass      21 of 21
constrained   pass      19 of 19
exceptions    pass      3 of 3
============  ========  ===================================================

The slack misses group into three classes:

============================  ======================================================
Item                          Worst and count
============================  ======================================================
setup, func, SS               -39.1 ps, 123 endpoints (FEC syndrome sums of
                              u_rx_b into its decoder, a BUFx6f net of fanout 80)
hold, func, SS/TT/FF          -9.0/-13.2/-19.2 ps, 1/3/208 endpoints (scan_in[1]
                              into a staging write register's SI, and fast-corner
                              paths that the ECO would have repaired)
hold, shift, SS/TT/FF         -312/-261/-237 ps, 65/386/622 endpoints (cfg_clk
                              register holds into pclk access registers, now both
                              on scan_clk)
output hold, shift            -226 ps, 35 of 566 (reg_* outputs launched on the
                              cfg_clk tree, referred to scan_clk's mean arrival)
============================  ======================================================

The project's scripts gave:

=======================  ========  ============================================
Script                   Result    Figure
=======================  ========  ============================================
scan-shift               pass      16 chains, 6,775 scan flops, 584 shift
                                   cycles; pclk chains 445 to 446
scan-shift-bad           pass      the cut chain is reported
reset-x                  pass      6 control outputs known over 490 cycles
reset-x-bad              pass      954 unknown samples reported
clock-insertion          fail      slow 381.2 ps, skew 95.0 ps; typical 299.0
                                   and 73.3 ps; fast 256.8 and 65.2 ps
clock-insertion-bad      pass      planted delay chain reported
=======================  ========  ============================================

The scripts that ran after the command gave:

=======================  ========  ============================================
Script                   Result    Figure
=======================  ========  ============================================
idle-power               fail      did not run to a figure: the power session
                                   stopped with ``Error: stoll`` while reading
                                   the activity of the final netlist (1.2 GB
                                   workload VCD); not yet diagnosed
idle-power-bad           fail      stopped on the same error, so the planted
                                   fault was not judged
slvt-share               pass      22.2% SLVT of 96,097 cells (limit 35%)
slvt-share-bad           pass      40.0% reported as a miss
utilization              pass      50.48% at the floorplan; 51.56% final
                                   (report only)
utilization-bad          pass      52.58% reported as a miss
=======================  ========  ============================================

The verdict of the command was::

   SIGNOFF FAIL vervet_flc (not signed off): 22 passed; failed: routing,
   ir, drc, lvs, slack, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Causes
======

Routing, DRC and LVS. The routing check noted that no wire of the final
database carried a patch. Extraction drops the detailed router's patches
from the database in memory, and the ECO stage extracted and then wrote
8_eco.odb, so every patch of the clean route was lost before fill. The
corner-spacing, end-of-line and via-enclosure markers are the shapes
those patches covered. The ECO stage now extracts in a session of its
own on a written database (flow/extract.tcl), as the final stage already
wrote its database before extracting. The 9 missing GDS shapes on M2 were
not traced and are checked again on the next run.

Setup and slew. Extraction of the routed wires gave 37 ps less setup
slack, 17 ps less hold slack and 48 more slew misses than the global-route
estimate. The worst path runs from u_rx_b's FEC syndrome sums through a
BUFx6f net of fanout 80 and 65 fF (112 ps of slew, then 199 ps in one
NAND2)::

   80   65.67  112.58   54.30  507.28 v place9546/Y (BUFx6f_ASAP7_75t_L)
    9    8.29  155.77  199.12  706.40 ^ _133365_/Y (NAND2x1_ASAP7_75t_SL)
   ...
                                -39.14   slack (VIOLATED)

The ECO's own repair reached these targets before its route failed, and
the global route now keeps 35 ps of setup, 20 ps of hold and 20% of slew
in hand so that the ECO has less to change.

Shift-mode hold. In shift mode scan_clk reaches the cfg_clk tree through
its root mux at once and the pclk trunk through two placement buffers
and the trunk, so the cfg_clk registers are clocked about 400 ps before
the pclk registers::

   0.1252 ^ u_regs/hold_wdata[16]$_DFFE_PP_/CLK     (cfg_clk tree)
   0.5303 ^ u_regs/access_wdata[16]$_DFFE_PP_/CLK   (pclk tree)
   -0.312  slack (VIOLATED), SS

These paths end at the D pins of scan flops, which shift mode never
captures because scan_en holds every flop on SI. The reg_* output holds
are the same skew seen at the ports. Both are constraint work for the
shift mode, with the reason that the scan flop's function proves.

Drop. The static drop of 7.2% peaks at the staging macros, each drawn at
5 mW, in the middle of the die, so the grid must be strengthened there.

Clock insertion. At the slow corner the flops lie between 286 and 331 ps
(skew 44 ps), and only the macros' clock pins are late. Each macro's
BUFx4 leaf buffer drives about 50 fF (two clock pins and their stubs) and
took 80 to 85 ps with 143 ps of slew::

    2   50.4  143.1   79.7 1316.1 ^ clock_macro_6/Y (BUFx4_ASAP7_75t_SL)
              108.5    7.9 1324.1 ^ u_stage_ab/u_macro_1/wclk (fakeregfile_64x64)

The segments against the trunk plan's budgets, at the slow corner:

==========================  =====  ======  =====  ========  ========  ====  ====
Gate clock pin              Root   Trunk   Gate   Tree min  Tree max  Hops  Pads
==========================  =====  ======  =====  ========  ========  ====  ====
budget (ps)                 25     140     45               120
u_gate_ab/u_icg             52.8   169.9   15.1   74.9      84.8      2     4
u_gate_ab/u_icg_clone3      52.8   135.4   15.8   82.1      151.8     3     1
u_gate_ab/u_icg_clone7      52.8   152.3   15.2   85.2      98.9      4     0
u_gate_ba/u_icg_clone4      52.8   185.5   15.2   70.5      77.1      3     3
u_gate_free/u_buffer        52.8   145.4   16.3   79.9      102.9     4     0
u_gate_retry_b/u_icg        52.8   209.2   38.0   12.3      13.3      4     3
==========================  =====  ======  =====  ========  ========  ====  ====

The macro buffers are BUFx16f from commit c424460 (25 ps at 50 fF, like
the root buffer). The root and the padded trunk stay over their own
budgets while the total is met at the flops. clknet_0_clk_ba ran
without its spacing rule, and its tree's flops (293 to 331 ps) show no
cost of that beyond the spread of the others.

Not run or not judged
=====================

- No repaired database exists, so slack and slew are those of the route
  before repair.
- The DRC deck ran on 88 of the die's 437 windows, as the command
  draws them.
- The ECO's route failure was not reproduced. Whether the dropped
  patches caused it as well is open.
- The views were written from the unrepaired database and are not a
  hand-off.
- The idle power ratio has no figure on the routed netlist (see above).
