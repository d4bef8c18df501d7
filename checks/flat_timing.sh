#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
modes=()
corners=()
fault=
revision=base

fail() {
  echo "FAIL flat_timing $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --mode) modes+=("$2"); shift 2 ;;
    --corner) corners+=("$2"); shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --revision) revision=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[[ $revision =~ ^(base|eco)$ ]] || fail "unknown revision $revision"
[ ${#modes[@]} -gt 0 ] || modes=(func shift)
[ ${#corners[@]} -gt 0 ] || corners=(slow fast)
for mode in "${modes[@]}"; do
  [[ $mode =~ ^(func|shift)$ ]] || fail "unknown mode $mode"
done
for corner in "${corners[@]}"; do
  [[ $corner =~ ^(slow|fast)$ ]] || fail "unknown corner $corner"
done

# INPUTS
# The defaults are the flow's routed outputs of the revision, and its constraints.
# Each can be pointed elsewhere, for example at the netlists and parasitics that
# signoff writes.
builds=build
constraints=constraints/fae_top
root=build/flat_timing
if [ $revision = eco ]; then
  builds=build/eco
  constraints=constraints/fae_top.eco
  root=build/flat_timing_eco
fi
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$builds/fae_top/6_final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$builds/fae_top/6_final.spef}
export FLAT_BANK_NETLIST=${FLAT_BANK_NETLIST:-$builds/fae_bank/6_final.v}
export FLAT_BANK_SPEF=${FLAT_BANK_SPEF:-$builds/fae_bank/6_final.spef}
export FLAT_BANK_VIEWS=${FLAT_BANK_VIEWS:-$builds/fae_bank/views}
func_sdc=${FLAT_FUNC_SDC:-$constraints.func.sdc}
shift_sdc=${FLAT_SHIFT_SDC:-$constraints.shift.sdc}
root=${FLAT_OUT:-$root}

command -v sta > /dev/null || fail "missing tool sta"
[ -d "${FLOW_HOME:-/missing}/platforms/asap7/lib/NLDM" ] || fail "missing the ASAP7 Liberty under FLOW_HOME"
for file in checks/flat_timing.tcl flow/asap7.tcl "$FLAT_TOP_NETLIST" "$FLAT_TOP_SPEF" \
            "$FLAT_BANK_NETLIST" "$FLAT_BANK_SPEF" "$func_sdc" "$shift_sdc"; do
  [ -s "$file" ] || fail "missing $file"
done

rm -rf "$root"
mkdir -p "$root"

# FAULT
# A patch goes to a copy of the constraints file that it names, and the copy is read
# in its place.
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "missing fault $fault"
  target=$(sed -n 's#^+++ b/\([^[:space:]]*\).*#\1#p' "$fault" | head -n 1)
  case $target in
    "$func_sdc"|"$shift_sdc") ;;
    *) fail "fault $fault names no constraints file of this run" ;;
  esac
  mkdir -p "$root/fault/$(dirname "$target")"
  cp "$target" "$root/fault/$target"
  patch -s -p1 -d "$root/fault" < "$fault" || fail "fault $fault does not apply"
  [ "$target" = "$func_sdc" ] && func_sdc=$root/fault/$target
  [ "$target" = "$shift_sdc" ] && shift_sdc=$root/fault/$target
  echo "fault $fault applied to a copy of $target"
fi

# SESSIONS
# One session a mode and corner. Each writes its figures, one line each, and ends with
# a done line. A session that stops early or writes any other line fails.
failures=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    reports=$root/${mode}_$corner
    mkdir -p "$reports"
    sdc=$func_sdc
    [ "$mode" = shift ] && sdc=$shift_sdc
    start=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$reports FLAT_SDC=$sdc \
      timeout 1800 sta -no_init -no_splash -threads 4 -exit checks/flat_timing.tcl \
      > "$reports/session.log" 2>&1
    status=$?
    figures=$reports/figures.txt
    touch "$figures"
    cat "$figures"
    if [ $status -eq 124 ]; then
      echo "FAIL  session $mode $corner  time-out after 1800 s"
      failures=$((failures + 1))
    elif [ $status -ne 0 ]; then
      echo "FAIL  session $mode $corner  exit status $status, see $reports/session.log"
      grep -m 3 '^Error' "$reports/session.log"
      failures=$((failures + 1))
    elif ! grep -q "^done  $mode $corner\$" "$figures"; then
      echo "FAIL  session $mode $corner  no done line in $figures"
      failures=$((failures + 1))
    fi
    unparsed=$(grep -cvE '^(PASS|FAIL|info|done)  ' "$figures")
    if [ "$unparsed" -ne 0 ]; then
      echo "FAIL  session $mode $corner  $unparsed unparsed lines in $figures"
      failures=$((failures + 1))
    fi
    for item in link annotation setup hold insertion_delay skew; do
      if ! grep -qE "^(PASS|FAIL)  $item $mode $corner  " "$figures"; then
        echo "FAIL  $item $mode $corner  not measured"
        failures=$((failures + 1))
      fi
    done
    failures=$((failures + $(grep -c '^FAIL  ' "$figures")))
    echo "session $mode $corner took $((SECONDS - start)) s"
  done
done

[ $failures -eq 0 ] || fail "$failures figures failed, reports in $root"
echo "PASS flat_timing"
