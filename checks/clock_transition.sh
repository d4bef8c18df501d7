#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
scopes=()
modes=()
corners=()
fault=
revision=base

fail() {
  echo "FAIL clock_transition $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --scope) scopes+=("$2"); shift 2 ;;
    --mode) modes+=("$2"); shift 2 ;;
    --corner) corners+=("$2"); shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --revision) revision=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[[ $revision =~ ^(base|eco)$ ]] || fail "unknown revision $revision"
[ ${#scopes[@]} -gt 0 ] || scopes=(fae_bank fae_top flat)
[ ${#modes[@]} -gt 0 ] || modes=(func shift)
[ ${#corners[@]} -gt 0 ] || corners=(slow typical fast)
for scope in "${scopes[@]}"; do
  [[ $scope =~ ^(fae_bank|fae_top|flat)$ ]] || fail "unknown scope $scope"
done
for mode in "${modes[@]}"; do
  [[ $mode =~ ^(func|shift)$ ]] || fail "unknown mode $mode"
done
for corner in "${corners[@]}"; do
  [[ $corner =~ ^(slow|typical|fast)$ ]] || fail "unknown corner $corner"
done

# INPUTS
# The defaults are the flow's routed outputs and the partition's timing models of the
# revision, and its constraints. Each can be pointed elsewhere, for example at what
# signoff writes.
builds=build
suffix=
root=build/clock_transition
if [ $revision = eco ]; then
  builds=build/eco
  suffix=.eco
  root=build/clock_transition_eco
fi
export TRANSITION_TOP_NETLIST=${TRANSITION_TOP_NETLIST:-$builds/fae_top/6_final.v}
export TRANSITION_TOP_SPEF=${TRANSITION_TOP_SPEF:-$builds/fae_top/6_final.spef}
export TRANSITION_BANK_NETLIST=${TRANSITION_BANK_NETLIST:-$builds/fae_bank/6_final.v}
export TRANSITION_BANK_SPEF=${TRANSITION_BANK_SPEF:-$builds/fae_bank/6_final.spef}
views=${TRANSITION_PARTITION_VIEWS:-$builds/fae_bank/views}
root=${TRANSITION_OUT:-$root}

for tool in sta timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -d "${FLOW_HOME:-/missing}/platforms/asap7/lib/NLDM" ] || fail "missing the ASAP7 Liberty under FLOW_HOME"
inputs=(checks/clock_transition.tcl flow/asap7.tcl)
for scope in "${scopes[@]}"; do
  level=fae_top
  [ "$scope" = fae_bank ] && level=fae_bank
  for mode in "${modes[@]}"; do
    inputs+=("constraints/$level$suffix.$mode.sdc")
  done
  [ "$scope" != fae_top ] && inputs+=("$TRANSITION_BANK_NETLIST" "$TRANSITION_BANK_SPEF")
  [ "$scope" != fae_bank ] && inputs+=("$TRANSITION_TOP_NETLIST" "$TRANSITION_TOP_SPEF")
  if [ "$scope" = fae_top ]; then
    for corner in "${corners[@]}"; do
      inputs+=("$views/fae_bank_$corner.lib")
    done
  fi
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done

rm -rf "$root"
mkdir -p "$root"

# FAULT
# A fault script writes an edited copy of the top netlist, which is read in its place.
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "missing fault $fault"
  mkdir -p "$root/fault"
  bash "$fault" "$TRANSITION_TOP_NETLIST" "$root/fault/fae_top.v" || fail "fault $fault did not apply"
  export TRANSITION_TOP_NETLIST=$root/fault/fae_top.v
fi

# SESSIONS
# One session a scope, mode and corner. Each writes its figures, one line each, and
# ends with a done line. A session that stops early or writes any other line fails.
# Both modes have the same clock nets, but scan_en reaches the clock gates' test
# enables, where it selects between two falling arcs from CLK to GCLK, so each mode
# is judged on its own constraints.
failures=0
sessions=0
for scope in "${scopes[@]}"; do
  level=fae_top
  [ "$scope" = fae_bank ] && level=fae_bank
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      session="$scope $mode $corner"
      reports=$root/${scope}_${mode}_$corner
      mkdir -p "$reports"
      start=$SECONDS
      TRANSITION_SCOPE=$scope TRANSITION_MODE=$mode TRANSITION_CORNER=$corner TRANSITION_REPORTS=$reports \
      TRANSITION_SDC=constraints/$level$suffix.$mode.sdc TRANSITION_PARTITION_LIB=$views/fae_bank_$corner.lib \
        timeout 1800 sta -no_init -no_splash -threads 2 -exit checks/clock_transition.tcl \
        > "$reports/session.log" 2>&1
      status=$?
      figures=$reports/figures.txt
      touch "$figures"
      cat "$figures"
      if [ $status -eq 124 ]; then
        echo "FAIL  session $session  time-out after 1800 s"
        failures=$((failures + 1))
      elif [ $status -ne 0 ]; then
        echo "FAIL  session $session  exit status $status, see $reports/session.log"
        grep -m 3 '^Error' "$reports/session.log"
        failures=$((failures + 1))
      elif ! grep -q "^done  $session\$" "$figures"; then
        echo "FAIL  session $session  no done line in $figures"
        failures=$((failures + 1))
      fi
      unparsed=$(grep -cvE '^(PASS|FAIL|info|done)  ' "$figures")
      if [ "$unparsed" -ne 0 ]; then
        echo "FAIL  session $session  $unparsed unparsed lines in $figures"
        failures=$((failures + 1))
      fi
      for item in link annotation clock_transition; do
        if ! grep -qE "^(PASS|FAIL)  $item $session  " "$figures"; then
          echo "FAIL  $item $session  not measured"
          failures=$((failures + 1))
        fi
      done
      if ! [ -s "$reports/worst_pins.rpt" ]; then
        echo "FAIL  session $session  no report $reports/worst_pins.rpt"
        failures=$((failures + 1))
      fi
      failures=$((failures + $(grep -c '^FAIL  ' "$figures")))
      sessions=$((sessions + 1))
      echo "session $session took $((SECONDS - start)) s"
    done
  done
done

[ $sessions -gt 0 ] || fail "no session to run"
[ $failures -eq 0 ] || fail "$failures figures failed in $sessions sessions, reports in $root"
echo "PASS clock_transition $sessions sessions"
