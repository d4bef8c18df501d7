#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
corners=()
fault=

fail() {
  echo "FAIL model_inputs $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --corner) corners+=("$2"); shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ ${#corners[@]} -gt 0 ] || corners=(slow fast)
for corner in "${corners[@]}"; do
  [[ $corner =~ ^(slow|fast)$ ]] || fail "unknown corner $corner"
done

# INPUTS
# The defaults are the routed partition, its timing models and the views constraints
# that wrote them. Each can be pointed elsewhere, for example at the hand-off views.
export MODEL_BANK_NETLIST=${MODEL_BANK_NETLIST:-build/fae_bank/6_final.v}
export MODEL_BANK_SPEF=${MODEL_BANK_SPEF:-build/fae_bank/6_final.spef}
export MODEL_VIEWS_SDC=${MODEL_VIEWS_SDC:-constraints/fae_bank.views.sdc}
views=${MODEL_VIEWS:-build/fae_bank/views}
root=build/model_inputs
[ -n "$fault" ] && root=build/model_inputs_fault
root=${MODEL_OUT:-$root}

for tool in sta timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -d "${FLOW_HOME:-/missing}/platforms/asap7/lib/NLDM" ] || fail "missing the ASAP7 Liberty under FLOW_HOME"
inputs=(checks/model_inputs.tcl flow/asap7.tcl "$MODEL_BANK_NETLIST" "$MODEL_BANK_SPEF" "$MODEL_VIEWS_SDC")
for corner in "${corners[@]}"; do
  inputs+=("$views/fae_bank_$corner.lib" "$views/fae_bank_${corner}_min.lib")
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "missing fault $fault"
  [[ " ${corners[*]} " == *" slow "* ]] || fail "fault $fault edits the slow model, which this run does not read"
fi

rm -rf "$root"
mkdir -p "$root"

# FAULT
# A fault script writes an edited copy of the slow model, which is read in its place.
slow_lib=$views/fae_bank_slow.lib
if [ -n "$fault" ]; then
  mkdir -p "$root/fault"
  bash "$fault" "$slow_lib" "$root/fault/fae_bank_slow.lib" || fail "fault $fault did not apply"
  slow_lib=$root/fault/fae_bank_slow.lib
fi

# SESSIONS
# Two sessions a corner: the flat netlist, then the model, which also compares the two.
# Each writes its figures, one line each, and ends with a done line. A session that
# stops early or writes any other line fails, and so does any warning on the model.
failures=0
for corner in "${corners[@]}"; do
  reports=$root/$corner
  mkdir -p "$reports"
  figures=$reports/figures.txt
  touch "$figures"
  liberty=$views/fae_bank_$corner.lib
  [ $corner = slow ] && liberty=$slow_lib
  start=$SECONDS
  for side in flat model; do
    MODEL_SIDE=$side MODEL_CORNER=$corner MODEL_REPORTS=$reports MODEL_LIBERTY=$liberty \
      MODEL_LIBERTY_MIN=$views/fae_bank_${corner}_min.lib \
      timeout 1800 sta -no_init -no_splash -threads 2 -exit checks/model_inputs.tcl \
      > "$reports/$side.log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
      echo "FAIL  session $side $corner  time-out after 1800 s"
      failures=$((failures + 1))
      break
    elif [ $status -ne 0 ]; then
      echo "FAIL  session $side $corner  exit status $status, see $reports/$side.log"
      grep -m 3 '^Error' "$reports/$side.log"
      failures=$((failures + 1))
      break
    elif ! grep -q "^done  $side $corner\$" "$figures"; then
      echo "FAIL  session $side $corner  no done line in $figures"
      failures=$((failures + 1))
      break
    fi
  done
  cat "$figures"
  for file in "$liberty" "$views/fae_bank_${corner}_min.lib"; do
    warnings=$(grep -c "^Warning.*$(basename "$file")" "$reports/model.log" 2> /dev/null)
    if [ "${warnings:-0}" -ne 0 ]; then
      echo "FAIL  liberty $corner  $warnings warnings on $file, see $reports/model.log"
      failures=$((failures + 1))
    fi
  done
  unparsed=$(grep -cvE '^(PASS|FAIL|info|done)  ' "$figures")
  if [ "$unparsed" -ne 0 ]; then
    echo "FAIL  session $corner  $unparsed unparsed lines in $figures"
    failures=$((failures + 1))
  fi
  for item in link annotation pins setup hold output_late output_early; do
    if ! grep -qE "^(PASS|FAIL)  $item $corner  " "$figures"; then
      echo "FAIL  $item $corner  not measured"
      failures=$((failures + 1))
    fi
  done
  failures=$((failures + $(grep -c '^FAIL  ' "$figures")))
  echo "corner $corner took $((SECONDS - start)) s"
done

[ $failures -eq 0 ] || fail "$failures figures failed, reports in $root"
echo "PASS model_inputs"
