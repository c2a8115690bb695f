#!/usr/bin/env bash
# Synthesized netlist timing

set -eu

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"

# The block whose flow synthesis is timed, and its netlist
block=${1:-entropy_coder}
netlist=${2:-build/$block/common/results/asap7/$block/base/1_2_yosys.v}
config=blocks/$block/flow/config.mk
[ -f "$netlist" ] || { echo "no netlist $netlist; run the synthesis stage first"; exit 1; }
[ -f "$config" ] || { echo "no flow settings $config"; exit 1; }

# Take the slow corner's libraries and the SDC as the flow resolves them
values=$(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/$config" DESIGN_NAME="$block" \
    WORK_HOME=/tmp/synth_timing_$block print-SLOW_LIB_FILES print-FLOW_SDC)
libs=$(echo "$values" | sed -n 's/^SLOW_LIB_FILES: //p')
sdc=$(echo "$values" | sed -n 's/^FLOW_SDC: //p')
[ -n "$libs" ] && [ -n "$sdc" ] || { echo "make gave no libraries or SDC for $block"; exit 1; }

# Time the functional mode with ideal clocks and no wires
work=$(mktemp -d)
cat >"$work/timing.tcl" <<TCL
foreach lib {$libs} { read_liberty \$lib }
read_verilog $netlist
link_design $block
set ::env(SIGNOFF_MODE) func
source $sdc
report_checks -path_delay max -group_path_count 1 -format end
report_wns
TCL
echo "== time $netlist at the slow corner, functional mode, ideal clocks"
sta -no_splash -exit "$work/timing.tcl" 2>&1 | grep -v -e "^Warning" -e "STA-1111" | tee "$work/timing.log"
grep -q "^wns" "$work/timing.log" || { echo "no WNS in the timer's report"; exit 1; }
rm -rf "$work"
