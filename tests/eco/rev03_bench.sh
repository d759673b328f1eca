#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
name=${1:-}
out=${OUT:-$root/build/eco_rev03_bench}/$name
copy=$out/source

case $name in
  good | old_rtl | uninverted) ;;
  *)
    echo "usage: $0 good|old_rtl|uninverted"
    exit 2
    ;;
esac

# SOURCE COPY
# old_rtl is the bench of revision 0x03 on the RTL of revision 0x02, and
# uninverted is revision 0x03 with bit 31 written without its inverter.
rm -rf "$out"
mkdir -p "$copy/tests"
cp -rL "$root/rtl" "$root/tb" "$copy/"
cp -rL "$root/tests/unit" "$copy/tests/"
apply() {
  patch -s -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$copy" < "$1" || exit 2
}
apply "$root/eco/rev02/rtl.patch"
case $name in
  good)
    apply "$root/eco/rev03/rtl.patch"
    ;;
  old_rtl)
    cp "$copy/rtl/cfg_regs.sv" "$out/cfg_regs_rev02.sv"
    apply "$root/eco/rev03/rtl.patch"
    cp "$out/cfg_regs_rev02.sv" "$copy/rtl/cfg_regs.sv"
    ;;
  uninverted)
    apply "$root/tests/cases/eco/rev03_uninverted.patch"
    ;;
esac

# REGISTER UNIT BENCH
# The unit bench stops at its first failed check. It is run once more with a
# high error limit, so that the list names every check that fails.
bash "$copy/tests/unit/front/run.sh" registers_tb > "$out/unit.txt" 2>&1
unit=$?
unit_binary=$copy/build/front/registers_tb/Vregisters_tb
if [ -x "$unit_binary" ]; then
  "$unit_binary" +verilator+seed+1 +verilator+rand+reset+2 +verilator+error+limit+1000 > "$out/unit_all.log" 2>&1
fi
grep -h "registers: " "$out/unit_all.log" | sed 's/.*Assertion failed in [^ ]*: registers: /unit: /' > "$out/unit_failures.txt"

# TOP BENCH
# Every run of design.json through the simulator of the tools include. Each
# run stops at its first failure.
rtl=$(cd "$root" && python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f for f in json.load(open("design.json"))["files"]))' "$copy/")
make -s --no-print-directory -C "$root" bench-collision BENCH_DIR="$out/bench" RTL="$rtl" \
  BENCH_FILES="$copy/tb/camas_mud_tb.sv" > "$out/top.txt" 2>&1
top=$?

cat "$out/unit.txt" "$out/unit_failures.txt" "$out/top.txt"

# VERDICT
expect_line() {
  if ! grep -qF "$2" "$1"; then
    echo "FAIL expected line missing from $1: $2"
    failed=1
  fi
}
failed=0
case $name in
  good)
    [ $unit -eq 0 ] || failed=1
    [ $top -eq 0 ] || failed=1
    ;;
  old_rtl)
    [ $unit -ne 0 ] && [ $top -ne 0 ] || failed=1
    expect_line "$out/unit_failures.txt" "0x01 driver: seventeen enables in one full word: interrupt 0 want 1"
    expect_line "$out/unit_failures.txt" "all ones mask the block: interrupt 1 want 0"
    expect_line "$out/top.txt" "BENCH FAIL 000 reads 4d554402, expected 4d554403"
    ;;
  uninverted)
    [ $unit -ne 0 ] && [ $top -ne 0 ] || failed=1
    expect_line "$out/unit_failures.txt" "0x01 driver: seventeen enables in one full word: interrupt 0 want 1"
    expect_line "$out/unit_failures.txt" "IRQ_ENABLE with the mask set: read 00000008 want 80000008"
    expect_line "$out/top.txt" "BENCH FAIL 0x01 driver: seventeen enables in one full word: cfg_irq 0 after writing 0001ffff with strobes 1111"
    expect_line "$out/top.txt" "BENCH FAIL cfg_irq high while IRQ_ENABLE bit 31 is set"
    ;;
esac
if [ $failed -eq 0 ]; then
  echo "rev03 bench $name: as expected"
else
  echo "rev03 bench $name: NOT as expected"
fi
exit $failed
