#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
fault=
arguments=()

fail() {
  echo "FAIL eco_count $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) arguments+=("$1"); shift ;;
  esac
done
level=${arguments[0]}
[[ $level =~ ^(fae_bank|fae_top)$ ]] || fail "name the level, fae_bank or fae_top"
[ ${#arguments[@]} -le 3 ] || fail "too many arguments"

# INPUTS
# The ECO database and the base's routed database default to the build folders.
odb=${arguments[1]:-build/eco/$level/6_final.odb}
base=${arguments[2]:-build/$level/6_final.odb}
sdc=${ECO_COUNT_SDC:-constraints/$level.eco.func.sdc}
reports=${ECO_COUNT_REPORTS:-build/eco_count/$level}

command -v openroad > /dev/null || fail "missing tool openroad"
[ -d "${FLOW_HOME:-/missing}/platforms/asap7/lib/NLDM" ] || fail "missing the ASAP7 Liberty under FLOW_HOME"
for file in checks/eco_count.tcl flow/asap7.tcl flow/$level.tcl "$odb" "$base" "$sdc"; do
  [ -s "$file" ] || fail "missing $file"
done
if [ $level = fae_top ]; then
  [ -s build/fae_bank/views/fae_bank_slow.lib ] || fail "missing build/fae_bank/views/fae_bank_slow.lib"
fi

rm -rf "$reports"
mkdir -p "$reports"

# FAULT
# An OpenROAD script edits a copy of the ECO database, which is judged in its place.
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "missing fault $fault"
  FAULT_ODB=$odb FAULT_OUT=$reports/fault.odb timeout 900 openroad -no_init -no_splash -exit -threads 4 "$fault" \
    > "$reports/fault.log" 2>&1 || fail "fault $fault did not run, see $reports/fault.log"
  tail -n 1 "$reports/fault.log"
  odb=$reports/fault.odb
fi

# COUNT
ECO_COUNT_LEVEL=$level ECO_COUNT_ODB=$odb ECO_COUNT_BASE=$base ECO_COUNT_SDC=$sdc ECO_COUNT_REPORTS=$reports \
  timeout 1800 openroad -no_init -no_splash -exit -threads 4 checks/eco_count.tcl > "$reports/count.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|info)  ' "$reports/count.log"
[ $status -ne 124 ] || fail "$level time-out after 1800 s"
[ $status -eq 0 ] || fail "$level exit status $status, see $reports/count.log"
for item in touched clock_network clock_wires macros; do
  grep -qE "^(PASS|FAIL|info)  $item  " "$reports/count.log" || fail "$level $item not measured"
done
grep -q '^done  ' "$reports/count.log" || fail "$level no done line, see $reports/count.log"
failures=$(grep -c '^FAIL  ' "$reports/count.log")
[ "$failures" -eq 0 ] || fail "$level $failures items failed"
echo "PASS eco_count $level"
