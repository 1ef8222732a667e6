#!/bin/sh
# Four-state simulation (Icarus) of the control outputs after reset.
# Usage: tests/fourstate/run.sh [broken]
#   broken: runs on a copy of the RTL whose core reset is removed; the check must fail there.
set -u
cd "$(dirname "$0")/../.." || exit 2
mode=${1:-design}
work=build/fourstate/$mode
rm -rf "$work"
mkdir -p "$work"

command -v iverilog >/dev/null 2>&1 || { echo "FOURSTATE FAIL: iverilog not found"; exit 2; }
command -v vvp >/dev/null 2>&1 || { echo "FOURSTATE FAIL: vvp not found"; exit 2; }

rtl_dir=rtl
if [ "$mode" = broken ]; then
  echo "copying the RTL and removing the core reset"
  cp -r rtl "$work/rtl"
  sed -f tests/cases/fourstate_core_reset_removed.sed rtl/fea.sv > "$work/rtl/fea.sv"
  if cmp -s rtl/fea.sv "$work/rtl/fea.sv"; then
    echo "FOURSTATE FAIL: the broken copy is unchanged"
    exit 2
  fi
  rtl_dir=$work/rtl
elif [ "$mode" != design ]; then
  echo "unknown mode $mode"
  exit 2
fi

# the package first, once
files="$rtl_dir/fea_pkg.sv"
for f in "$rtl_dir"/*.sv; do
  [ "$(basename "$f")" = fea_pkg.sv ] || files="$files $f"
done
files="$files sram/fakeram_256x128.sv sram/fakeram_256x64.sv sram/fakeregfile_128x64.sv"
files="$files sim/ICGx1_ASAP7_75t_L.sv tests/fourstate/fea_fourstate_tb.sv"

echo "compiling with iverilog"
if ! iverilog -g2012 -o "$work/fourstate.vvp" -s fea_fourstate_tb $files > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log"
  echo "FOURSTATE FAIL: iverilog could not compile the design"
  exit 1
fi

echo "simulating"
vvp -n "$work/fourstate.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$work/sim.log"; then
  exit 1
fi
exit 0
