.. ------------------------------------------------------------------
.. r17_fixed_core.rst   Run r17: core fixed at release 1.0.1's size
.. ------------------------------------------------------------------

==================================================
Run r17: the core fixed at release 1.0.1's outline
==================================================

The floorplan script sized the core from the synthesized cell and macro
area, for 50% utilization at a height of 1.25 times the width. Any change
of the netlist therefore moved the die edge, the rows, the pin map and the
macro positions that chip integration has taken from release 1.0.1. The
next release must keep that outline while the RTL changes, so the core is
now a fixed setting of the floorplan stage (``core_width`` and
``core_height`` in flow/settings.tcl), and the utilization target has
become a check on it.

The change
==========

The floorplan stage places the core at 178.74 um by 223.56 um with the
margin of 1.08 um as before, and stops (FLW-0131) if either side is not a
whole number of sites or rows. After the taps and ties it counts standard
cells and macros over the core, as ``make utilization`` does, reports the
figure and stops (FLW-0132) if it lies more than one point from 50%. The
floorplan check of CI still holds the settings to 50% and to the aspect
of 1.25 (223.56 / 178.74 = 1.2508).

Run on release 1.0.1's netlist
==============================

Release 1.0.1's ``1_synth.v`` (b70743e) was copied into a new build folder
and the floorplan stage ran on it at 4 threads
(``make floorplan NUM_THREADS=4 -o build/vervet_flc/1_synth.v``). Its log
reads::

   Cell area 12679.6 um2, macro area 7490.6 um2, core 178.74 x 223.56 um, utilization 50.48%

The databases and the pin map compare with release 1.0.1's as follows.

======================  ===============  ===============
Item                    Release 1.0.1    This run
======================  ===============  ===============
2_floorplan.odb         1db9cb4          1db9cb4
core (um)               178.74 x 223.56  178.74 x 223.56
die (um)                180.90 x 225.72  180.90 x 225.72
utilization             50.48%           50.48%
``make pin-map``        1,036 west,      equal line for
                        121 north        line
======================  ===============  ===============

The floorplan database is equal byte for byte, so the rows, pins, macro
placements, taps and ties are as before. The pin map was written from
both databases and the two differ only in the file name of their title
line. A later ``make pin-map`` in the same folder ran synthesis again,
because flow/settings.tcl is an input of that stage; it wrote the same
netlist (b70743e), and the floorplan stamp then found its inputs
unchanged.

Not run
=======

The floorplan was not run on a netlist of the changed RTL, which was not
in this branch, so how far that netlist moves the utilization is not
known. A netlist that moves it past 51% stops the floorplan stage, and
the core size then needs a decision. The stops FLW-0131 and FLW-0132
were not provoked.
