#!/bin/bash
# ==========================================================================
# run_queue_depths.sh : four-slot batches at queue depths 2 to 6
# ==========================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/tb/queue_depth
mkdir -p "$out"

# Sources
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
    echo "FAIL: design.json cannot be read"
    exit 1
}
sources="tests/queue_depth/cell_models.v rtl/macros/*.v $rtl
         tb/mps_model.sv tb/mps_bench_pkg.sv tests/queue_depth/queue_depth_tb.sv"

# One build and run per depth
failed=0
for depth in 2 3 4 5 6; do
    build="$out/depth_$depth"
    log="$out/depth_$depth.log"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module queue_depth_tb -GQUEUE_DEPTH=$depth --Mdir "$build" -o queue_depth_tb \
            -j 8 -CFLAGS -O0 $sources > "$log" 2>&1; then
        echo "FAIL  depth $depth: the simulation does not build (see $log)"
        failed=1
        continue
    fi
    timeout 120 "$build/queue_depth_tb" >> "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
        echo "FAIL  depth $depth: $last (exit $status, see $log)"
        failed=1
    else
        echo "PASS  depth $depth: $(grep '^NOTE  queue depth' "$log")"
    fi
done

exit $failed
