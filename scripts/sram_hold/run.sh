#!/bin/sh
# Usage: run.sh [MACRO ...]   (default: both macros, corners tt, ss and ff)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/sram_hold
macros=${*:-"sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"}
corners="tt ss ff"

# One thread per simulation, three at a time
export OMP_NUM_THREADS=1

# DECKS
runs=""
for macro in $macros; do
    for corner in $corners; do
        out=$build/$macro.$corner
        rm -rf "$out"
        python3 "$root/scripts/sram_hold/make_deck.py" --macro "$macro" --corner "$corner" --out "$out"
        runs="$runs $out"
    done
done

# SIMULATION
for macro in $macros; do
    for corner in $corners; do
        out=$build/$macro.$corner
        (cd "$out" && timeout 3600 ngspice -b deck.spice > ngspice.log 2>&1 || echo "ngspice failed: $out" >> ngspice.log) &
    done
    wait
done

# FIGURES
python3 "$root/scripts/sram_hold/measure.py" --csv "$build/results.csv" $runs
