#!/usr/bin/env bash
# Own simulation checks in Icarus: reset_xcheck, west_east, scan_shift
#   scripts/sim_check.sh BENCH OUT_DIR [rtl|DESIGN_JSON|NETLIST] [PLUSARG]
set -euo pipefail

bench="$1"
out="$2"
design="${3:-rtl}"
plusarg="${4:-}"
platform="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
test -f "tests/${bench}_tb.v" || { echo "$bench: no bench tests/${bench}_tb.v" >&2; exit 1; }
mkdir -p "$out"

# Collect the design and its cell models
models="$platform/verilog/stdcell/asap7sc7p5t_*.v"
if [ "$design" = "rtl" ] || [[ "$design" == *.json ]]; then
    design_file=design.json
    [ "$design" = "rtl" ] || design_file="$design"
    test -f "$design_file" || { echo "$bench: design file $design_file is missing" >&2; exit 1; }
    sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")
    cells="$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
else
    test -f "$design" || { echo "$bench: netlist $design is missing" >&2; exit 1; }
    sources="$design"

    # Derive LVT and SLVT cell models from the kit's RVT ones, without their primitives
    for flavor in L SL; do
        cat $models "$platform/verilog/stdcell/empty.v" | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
            | sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavor/g" >"$out/cells_$flavor.v"
    done
    cells="$models $platform/verilog/stdcell/empty.v $out/cells_L.v $out/cells_SL.v"
fi

# Compile with the project's macro models
echo "$bench: compiling $(echo $sources | wc -w) design files"
iverilog -g2012 -o "$out/$bench.vvp" -s "${bench}_tb" \
    "tests/${bench}_tb.v" rtl/models/*.v $cells $sources 2>"$out/compile.log" || {
    tail -20 "$out/compile.log" >&2
    echo "$bench: compile failed" >&2
    exit 1
}

# Run and read the verdict
timeout 1800 vvp -n "$out/$bench.vvp" $plusarg | tee "$out/run.log"
grep -q "^$bench: PASS" "$out/run.log" || { echo "$bench: no PASS line" >&2; exit 1; }

# Every scan flop but the spares must be on a chain
if [ "$bench" = "scan_shift" ]; then
    flops=$(awk '$1 ~ /^SDFH/ && $2 !~ /^spare_/ {count++} END {print count + 0}' "$design")
    spares=$(awk '$1 ~ /^SDFH/ && $2 ~ /^spare_/ {count++} END {print count + 0}' "$design")
    chained=$(awk '/^scan_shift: chain [0-9]+ length/ {sum += $5} END {print sum + 0}' "$out/run.log")
    echo "scan_shift: $chained flops on the chains, $flops scan flops in the netlist besides $spares spare flops"
    if [ "$flops" -eq 0 ] || [ "$chained" -ne "$flops" ]; then
        echo "scan_shift: FAIL, the chains do not hold every scan flop" >&2
        exit 1
    fi
fi
