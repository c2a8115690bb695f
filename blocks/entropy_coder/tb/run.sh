#!/usr/bin/env bash
# Entropy coder bench runs

set -u

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"

block=blocks/entropy_coder
top=entropy_coder_tb
out=${BENCH_OUT:-build/rtl/entropy_coder_bench}
cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell
simulators=${SIMULATORS:-verilator icarus}
mkdir -p "$out"

rtl=$(ls ${BENCH_RTL:-$block/rtl}/*.sv)
models="$block/model/fakeram7_256x32.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
models="$models $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
bench="$block/tb/coder_bench.sv $block/tb/$top.sv"

# Take the runs and the coder period from the design file
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $block/design.json)
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $block/design.json)
[ ${#runs[@]} -gt 0 ] && [ -n "$period" ] || { echo "no bench runs or period found in $block/design.json"; exit 1; }

failed=0

build() {
    local simulator=$1
    echo "== build $top with $simulator"
    case $simulator in
        verilator)
            verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
                -O2 --top-module "$top" --Mdir "$out/$top.verilator" -o "$top" \
                $rtl $models $bench >"$out/$top.verilator.log" 2>&1
            ;;
        icarus)
            iverilog -g2012 -o "$out/$top.vvp" -s "$top" $rtl $models $bench >"$out/$top.icarus.log" 2>&1
            ;;
        *)
            echo "   unknown simulator $simulator"
            false
            ;;
    esac || { echo "   build failed, see $out/$top.$simulator.log"; failed=1; return 1; }
}

run() {
    local simulator=$1 args=$2 log last start
    log="$out/$top.$simulator.$(echo "$args" | tr -d '+' | tr ' =' '_-').log"
    start=$EPOCHREALTIME
    case $simulator in
        verilator) timeout 300 "$out/$top.verilator/$top" $args +period_ns=$period >"$log" 2>&1 ;;
        icarus)    timeout 300 vvp -n "$out/$top.vvp" $args +period_ns=$period >"$log" 2>&1 ;;
    esac
    last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | grep -v '\$finish' | tail -1)
    printf '   %-9s %-45s %5.1f s  %s\n' "$simulator" "$args" \
        "$(python3 -c "print($EPOCHREALTIME - $start)")" "$last"
    if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
        failed=1
    fi
}

for simulator in $simulators; do
    build "$simulator" || continue
    for args in "${runs[@]}"; do
        run "$simulator" "$args"
    done
done

if [ "$failed" -ne 0 ]; then
    echo "entropy coder bench runs FAILED"
    exit 1
fi
echo "entropy coder bench runs passed"
