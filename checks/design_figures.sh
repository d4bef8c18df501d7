#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
utilization_limit=53.0
slvt_limit=28.0
fault=
placement=
revision=base
arguments=()

fail() {
  echo "FAIL design_figures $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --utilization-limit) utilization_limit=$2; shift 2 ;;
    --slvt-limit) slvt_limit=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --placement) placement=1; shift ;;
    --revision) revision=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) arguments+=("$1"); shift ;;
  esac
done
level=${arguments[0]}
[[ $level =~ ^(fae_bank|fae_top)$ ]] || fail "name the level, fae_bank or fae_top"
[[ $revision =~ ^(base|eco)$ ]] || fail "unknown revision $revision"
[ ${#arguments[@]} -le 2 ] || fail "too many arguments"
for limit in "$utilization_limit" "$slvt_limit"; do
  [[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "limit $limit is not a number"
done

# INPUTS
# The database defaults to the routed one of the revision, with its extraction,
# functional constraints and partition views. The parasitics and constraints can be
# pointed elsewhere, for example at what signoff writes, and a database before routing
# is judged with the placement estimate (--placement).
builds=build
constraints=constraints/$level
reports=build/design_figures/$level
if [ $revision = eco ]; then
  builds=build/eco
  constraints=constraints/$level.eco
  reports=build/design_figures/eco/$level
fi
odb=${arguments[1]:-$builds/$level/6_final.odb}
spef=${FIGURES_SPEF:-$builds/$level/6_final.spef}
sdc=${FIGURES_SDC:-$constraints.func.sdc}
reports=${FIGURES_REPORTS:-$reports}
export FIGURES_PARTITION_VIEWS=$builds/fae_bank/views

command -v openroad > /dev/null || fail "missing tool openroad"
[ -d "${FLOW_HOME:-/missing}/platforms/asap7/lib/NLDM" ] || fail "missing the ASAP7 Liberty under FLOW_HOME"
for file in checks/design_figures.tcl flow/asap7.tcl flow/$level.tcl "$odb" "$sdc"; do
  [ -s "$file" ] || fail "missing $file"
done
if [ -n "$placement" ]; then
  spef=placement
else
  [ -s "$spef" ] || fail "missing $spef"
fi
if [ $level = fae_top ]; then
  for corner in slow fast; do
    [ -s $FIGURES_PARTITION_VIEWS/fae_bank_$corner.lib ] || fail "missing $FIGURES_PARTITION_VIEWS/fae_bank_$corner.lib"
  done
fi

rm -rf "$reports"
mkdir -p "$reports"

# FAULT
# An OpenROAD script edits a copy of the database, which is judged in its place.
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "missing fault $fault"
  FAULT_ODB=$odb FAULT_OUT=$reports/fault.odb timeout 600 openroad -no_init -no_splash -exit -threads 4 "$fault" \
    > "$reports/fault.log" 2>&1 || fail "fault $fault did not run, see $reports/fault.log"
  tail -n 1 "$reports/fault.log"
  odb=$reports/fault.odb
fi

# FIGURES
FIGURES_LEVEL=$level FIGURES_ODB=$odb FIGURES_SPEF=$spef FIGURES_SDC=$sdc FIGURES_REPORTS=$reports \
FIGURES_UTILIZATION_LIMIT=$utilization_limit FIGURES_SLVT_LIMIT=$slvt_limit \
  timeout 1800 openroad -no_init -no_splash -exit -threads 4 checks/design_figures.tcl > "$reports/figures.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|info)  ' "$reports/figures.log"
[ $status -ne 124 ] || fail "$level time-out after 1800 s"
[ $status -eq 0 ] || fail "$level exit status $status, see $reports/figures.log"
for item in utilization slvt_share hold_buffer_area annotation eco_figures; do
  grep -qE "^(PASS|FAIL|info)  $item  " "$reports/figures.log" || fail "$level $item not measured"
done
grep -q '^done  ' "$reports/figures.log" || fail "$level no done line, see $reports/figures.log"
failures=$(grep -c '^FAIL  ' "$reports/figures.log")
[ "$failures" -eq 0 ] || fail "$level $failures figures failed"
echo "PASS design_figures $level"
