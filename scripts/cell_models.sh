#!/bin/bash
set -euo pipefail
models=$1
out=$2
mkdir -p "$out"

# The kit models RVT cells only. The copies for the other thresholds leave
# out the primitives, which the RVT files already define.
for threshold in L SL; do
    for file in "$models"/asap7sc7p5t_*_RVT_*.v; do
        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file" |
            sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${threshold}/g" > "$out/$(basename "$file" .v)_$threshold.v"
    done
done

# Tap, filler and decap cells have no model
for threshold in R L SL; do
    for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
        echo "module ${cell}_ASAP7_75t_$threshold; endmodule"
    done
done > "$out/tap_cells.v"

ls "$models"/asap7sc7p5t_*_RVT_*.v "$out"/*.v > "$out/files.f"
