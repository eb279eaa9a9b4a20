#!/bin/bash
# ------------------------------------------------------------------
# floorplan_stops.sh   The fixed-core floorplan stops on a wrong core
# ------------------------------------------------------------------
# The floorplan stage runs on the synthesized netlist twice, each time
# from a scratch copy of the flow whose settings change the core only:
#   off-grid   the core 0.01 um wider, not a whole number of sites, which
#              must stop with FLW-0131
#   too-large  the core 19.98 um (370 sites) wider, which takes utilization more than
#              one point under its target and must stop with FLW-0132
# Each run must end with an error and name its own message; a run that
# ends without error, or stops for another reason, fails the check.
# Usage: floorplan_stops.sh SYNTH_NETLIST WORK_DIR OPENROAD_COMMAND...
set -u
synth=$(realpath "$1"); work=$2; shift 2
[ -f "$synth" ] || { echo "floorplan-stops-bad: netlist $synth not found"; exit 1; }
rm -rf "$work"; mkdir -p "$work"
work=$(realpath "$work")
base_width=$(sed -n 's/^set core_width  *\([0-9.]*\)$/\1/p' flow/settings.tcl)
[ -n "$base_width" ] || { echo "floorplan-stops-bad: no core_width line in flow/settings.tcl"; exit 1; }

status=0
for case in off-grid:0.01:FLW-0131 too-large:19.98:FLW-0132; do
  IFS=: read -r name add code <<< "$case"
  dir=$work/$name
  mkdir -p "$dir/build"
  cp -r flow constraints "$dir/"
  ln -s "$synth" "$dir/build/1_synth.v"
  width=$(awk -v w="$base_width" -v a="$add" 'BEGIN { printf "%.2f", w + a }')
  sed -i "s/^set core_width  *$base_width\$/set core_width            $width/" "$dir/flow/settings.tcl"
  if ! grep -q "^set core_width  *$width\$" "$dir/flow/settings.tcl"; then
    echo "floorplan-stops-bad: $name: core width not changed in the copy"; status=1; continue
  fi
  if (cd "$dir" && BUILD_DIR=build "$@" flow/floorplan.tcl) > "$dir/floorplan.log" 2>&1; then
    echo "floorplan-stops-bad: $name: the floorplan ran through with a core $width um wide"; status=1
  elif grep -q "\[ERROR $code\]" "$dir/floorplan.log"; then
    echo "floorplan-stops-bad: $name: stopped with $code: $(grep "\[ERROR $code\]" "$dir/floorplan.log" | head -1)"
  else
    echo "floorplan-stops-bad: $name: stopped without $code:"; tail -5 "$dir/floorplan.log"; status=1
  fi
done
exit $status
