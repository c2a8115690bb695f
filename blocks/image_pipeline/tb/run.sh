#!/usr/bin/env bash
# Image pipeline bench runs

set -u

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"

block=blocks/image_pipeline
out=${BENCH_OUT:-build/rtl/bench}
cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell
simulators=${SIMULATORS:-verilator icarus}
mkdir -p "$out"

rtl=$(ls ${BENCH_RTL:-$block/rtl}/*.sv)
models="$block/model/fakeram7_256x32.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

# One bench build for each design file: the full top, the reduced top and
# the netlist drop, which is the full top with the design file's defines
configurations=${BENCH_CONFIGURATIONS:-image_pipeline:design image_pipeline_lite:design_lite image_pipeline_drop:design_drop}

# Take the runs, the bench top and the defines from the design file
design_field() {
    python3 - "$1" "$2" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
field = sys.argv[2]
if field == "runs":
    print("\n".join(design["bench"]["plusargs"]))
elif field == "top":
    print(design["bench"]["top"])
elif field == "defines":
    print(" ".join("%s=%s" % item for item in (design.get("defines") or {}).items()))
elif field == "period":
    # The first clock's period is added last, as the sign-off bench does
    print(design["clocks"][0]["period_ns"])
PY
}

failed=0

build() {
    local simulator=$1 name=$2 top=$3 defines=$4 flags=() define
    echo "== build $name with $simulator${defines:+ ($defines)}"
    for define in $defines; do
        case $simulator in
            verilator) flags+=("+define+$define") ;;
            icarus)    flags+=("-D$define") ;;
        esac
    done
    case $simulator in
        verilator)
            verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
                -O2 --top-module "$top" --Mdir "$out/$name.verilator" -o "$top" "${flags[@]}" \
                $rtl $models $block/tb/pipeline_bench.sv $block/tb/$top.sv >"$out/$name.verilator.log" 2>&1
            ;;
        icarus)
            iverilog -g2012 -o "$out/$name.vvp" -s "$top" "${flags[@]}" \
                $rtl $models $block/tb/pipeline_bench.sv $block/tb/$top.sv >"$out/$name.icarus.log" 2>&1
            ;;
        *)
            echo "   unknown simulator $simulator" >"$out/$name.$simulator.log"
            false
            ;;
    esac || { echo "   build failed, see $out/$name.$simulator.log"; failed=1; return 1; }
}

run() {
    local simulator=$1 name=$2 top=$3 args=$4 period=$5 log last start
    log="$out/$name.$simulator.$(echo "$args" | tr -d '+' | tr ' =' '_-').log"
    start=$EPOCHREALTIME
    case $simulator in
        verilator) timeout 300 "$out/$name.verilator/$top" $args +period_ns=$period >"$log" 2>&1 ;;
        icarus)    timeout 300 vvp -n "$out/$name.vvp" $args +period_ns=$period >"$log" 2>&1 ;;
    esac
    last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | grep -v '\$finish' | tail -1)
    printf '   %-9s %-20s %-45s %5.1f s  %s\n' "$simulator" "$name" "$args" \
        "$(python3 -c "print($EPOCHREALTIME - $start)")" "$last"
    if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
        failed=1
    fi
}

for simulator in $simulators; do
    for configuration in $configurations; do
        name=${configuration%%:*}
        design=$block/${configuration#*:}.json
        top=$(design_field "$design" top)
        defines=$(design_field "$design" defines)
        period=$(design_field "$design" period)
        mapfile -t runs < <(design_field "$design" runs)
        if [ -z "$top" ] || [ -z "$period" ] || [ ${#runs[@]} -eq 0 ] || [ -z "${runs[0]}" ]; then
            echo "== $name: no bench top, clock or runs in $design"
            failed=1
            continue
        fi
        build "$simulator" "$name" "$top" "$defines" || continue
        for args in "${runs[@]}"; do
            run "$simulator" "$name" "$top" "$args" "$period"
        done
    done
done

if [ "$failed" -ne 0 ]; then
    echo "image pipeline bench runs FAILED"
    exit 1
fi
echo "image pipeline bench runs passed"
