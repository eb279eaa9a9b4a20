# ------------------------------------------------------------------
# pdn_grid.tcl   Grid definition of vervet_flc
# ------------------------------------------------------------------

# Sourced by pdn.tcl after the supply nets and the voltage domain are
# set, and by the drop estimate (scripts/ir_estimate.tcl), which builds a
# grid variant on a placed database.

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# M8 and M9 straps are the block's supply pins. M7 straps stand 10.8 um
# apart, which leaves the clock trunk its double-width tracks between
# them.
#
# Run r10's layout dropped 7.21% (VDD) and 7.35% (VSS) at sign-off with
# M8 and M9 straps of 1.6 um every 21.6 um and M5 straps every 5.4 um,
# worst at the staging macros. The drop estimate at placement split the
# drop by level (each level's resistance set near zero in turn): M8 and
# M9 carried the bumps' current too thinly (the kit's sheet resistance
# there is M7's), the 0.018 um rails between M5 straps 5.4 um apart
# carried a third of the rest, and each 8.4 um staging macro was reached
# by only one or two M5 straps. M8 and M9 straps are now 1.8 um every
# 6 um (below the 2 um maximum width, and below the width at which the
# kit wants two cuts), M5 straps stand 2.7 um apart, and the macro grid
# below adds M5 and M6 straps over each macro. The estimate went from
# 5.60% to 1.96% (VDD) and from 5.69% to 1.78% (VSS) on run r11's
# placement; M5 loses about 6% more of its tracks to the grid.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 1.2   -pitch 6.0  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8   -spacing 1.2   -pitch 6.0  -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array stands 34 nm apart where the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the cut spacing too.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------

# The macros' supply pins are M4 bars across their whole width. The
# core M5 straps pass over the macros, and these grids add M5 straps
# 0.54 um apart and M6 straps 5.4 um apart over each macro, with vias
# onto the bars and up to M7: a staging macro (5 mW on 8.4 um by 28 um)
# otherwise met one or two M5 straps.
#
# Over a macro M1 to M4 are obstructed, so M6 is the only horizontal
# layer that crosses the staging columns, and every wire from the
# staging read pins to the egress logic east of the columns crosses the
# east column on it (run r16: 362 of the 686 nets over the east column
# were staging read data). With M6 straps 2.7 um apart, a quarter of M6
# over the macros was supply, twice the core's share, and a rebuild of
# release 1.0 overflowed there by one track in four gcells (run r16).
# M6 straps 5.4 um apart, as in the core, give that back, and the M5
# straps, which carry the current between M6 straps, stand twice as
# close.
#
# A staging macro draws about 15 mA in sign-off's workload (its Liberty
# power and the specification's 5 mW), which with one core M7 strap of
# each net over a column climbed through four V6 arrays of six cuts and
# up to 2.6 um of M7 to the nearest M8 strap. On release 1.0.1's
# placement those two steps took 5.3 and 6.1 mV of the 20.4 mV at
# u_stage_ba/u_macro_2. The staging grid therefore has M7 straps of its
# own, two of each net over each macro, in place of the core strap; M7
# over the east column was 15% used in release 1.0.1. On that release's
# routed layout with this grid, sign-off read 2.08% (VDD) and 2.12%
# (VSS) against 2.73% and 2.92% (run r17).
define_pdn_grid -name staging -voltage_domains CORE -macro \
  -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0} \
  -orient {R0 MX MY R180}
add_pdn_stripe -grid staging -layer M5 -width 0.12  -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_stripe -grid staging -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.5
add_pdn_stripe -grid staging -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4  -offset 0.4
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}
add_pdn_connect -grid staging -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid staging -layers {M7 M8}

define_pdn_grid -name retry -voltage_domains CORE -macro \
  -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0} \
  -orient {R0 MX MY R180}
add_pdn_stripe -grid retry -layer M5 -width 0.12  -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_stripe -grid retry -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.5
add_pdn_connect -grid retry -layers {M4 M5}
add_pdn_connect -grid retry -layers {M5 M6}
add_pdn_connect -grid retry -layers {M6 M7} -cut_pitch {0.34 0.08}
