#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
build=build/checks/four_state
faults=()

fail() {
  echo "FAIL four_state_reset $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --fault) faults+=("$2"); shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

# TOOLS AND INPUTS
for tool in iverilog vvp python3 sed patch timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done

kit_ram=${FLOW_HOME:-/missing}/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$kit_ram" ] || fail "missing $kit_ram"
[ -f checks/icg_model.v ] || fail "missing checks/icg_model.v"
[ -f checks/four_state_reset.sv ] || fail "missing checks/four_state_reset.sv"

files=$(python3 -c 'import json; print("\n".join(json.load(open("designs/fae_top.json"))["files"]))') \
  || fail "cannot read designs/fae_top.json"
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$build"
mkdir -p "$build"

# SRAM MODEL
# The kit model ORs write data into the old word, which keeps X in a four-state memory after the
# table clear, so the write is made plain. Its specify block is dropped because Icarus rejects
# the edge-sensitive path.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' "$kit_ram" > "$build/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x128.v" || fail "kit SRAM model not corrected"

# FAULTS
# Each patch goes to a copy of the RTL file that it names, and the copy replaces it in the list.
for fault in "${faults[@]}"; do
  [ -f "$fault" ] || fail "missing fault $fault"
  target=$(sed -n 's#^+++ b/\([^[:space:]]*\).*#\1#p' "$fault" | head -n 1)
  [ -n "$target" ] && [ -f "$target" ] || fail "fault $fault names no RTL file"
  if [ ! -f "$build/fault/$target" ]; then
    mkdir -p "$build/fault/$(dirname "$target")"
    cp "$target" "$build/fault/$target"
  fi
  patch -s -p1 -d "$build/fault" < "$fault" || fail "fault $fault does not apply"
  files=$(echo "$files" | sed "s#^$target\$#$build/fault/$target#")
  echo "fault $fault applied to a copy of $target"
done

# BUILD AND RUN
timeout 120 iverilog -g2012 -o "$build/sim.vvp" -s four_state_reset \
  $files checks/icg_model.v "$build/fakeram_256x128.v" checks/four_state_reset.sv \
  > "$build/compile.log" 2>&1
status=$?
grep ': error' "$build/compile.log" | head -n 10
[ $status -ne 124 ] || fail "compile time-out after 120 s"
[ $status -eq 0 ] || fail "compile error, see $build/compile.log"

timeout 120 vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1
status=$?
grep -E '^(cycle|export beats|unknown)' "$build/sim.log"
corrupted=$(grep -c 'in fakeram_256x128' "$build/sim.log")
assertions=$(grep -c '^ERROR: ' "$build/sim.log")
if [ "$assertions" -ne 0 ]; then
  echo "$assertions RTL assertion failures, the first:"
  grep -m 1 -A 1 '^ERROR: ' "$build/sim.log"
fi
[ $status -ne 124 ] || fail "time-out after 120 s"
[ $status -eq 0 ] || fail "simulator exit status $status"
reason=$(sed -n 's/^CHECK failed: //p' "$build/sim.log" | head -n 1)
grep -q '^CHECK ok' "$build/sim.log" || fail "${reason:-no result line, see $build/sim.log}"
[ "$assertions" -eq 0 ] || fail "$assertions RTL assertion failures"
[ "$corrupted" -eq 0 ] || fail "$corrupted SRAM accesses with an unknown address or write enable"

echo "PASS four_state_reset"
