#!/bin/sh
# Usage: run.sh [MACRO ...]   (default: both macros, corners tt, ss and ff)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SRAM_HOLD_BUILD:-$root/build/sram_hold2}
macros=${*:-"sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"}
corners="tt ss ff"
limit=${SRAM_HOLD_LIMIT:-2400}

# One thread per simulation
export OMP_NUM_THREADS=1

# CELL WIRING
# With SRAM_HOLD_WIRES=1 the bit and word lines also carry the wiring
# capacitance extracted from the kit's bit cell layout.
options=""
if [ "${SRAM_HOLD_WIRES:-0}" = 1 ]; then
    python3 "$root/scripts/sram_hold/cell_caps.py" --out "$build/cell_caps"
    options="--cell-caps $build/cell_caps/cell_caps.txt"
fi

# DECKS
runs=""
for macro in $macros; do
    for corner in $corners; do
        out=$build/$macro.$corner
        rm -rf "$out"
        python3 "$root/scripts/sram_hold/make_deck.py" --macro "$macro" --corner "$corner" --out "$out" $options
        runs="$runs $out"
    done
done

# SIMULATION
# Every run is bounded, and a run that times out or fails leaves no waveform,
# which the measurement then reports.
pids=""
for out in $runs; do
    (
        cd "$out"
        start=$(date +%s)
        status=0
        timeout "$limit" ngspice -b deck.spice > ngspice.log 2>&1 || status=$?
        echo "exit $status after $(( $(date +%s) - start )) s" > status.txt
        if [ "$status" -ne 0 ]; then
            rm -f waves.txt
        fi
    ) &
    pids="$pids $!"
done
for pid in $pids; do
    wait "$pid"
done

# FIGURES
python3 "$root/scripts/sram_hold/measure.py" --csv "$build/results.csv" $runs
