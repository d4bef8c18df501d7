#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
root=build/checks/scan_shift
fault=
stage=3_place
revision=base
levels=()

fail() {
  echo "FAIL scan_shift $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=$2; shift 2 ;;
    --stage) stage=$2; shift 2 ;;
    --revision) revision=$2; shift 2 ;;
    fae_bank|fae_top) levels+=("$1"); shift ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(fae_bank fae_top)
# The ECO revision's routed databases stand under build/eco; it keeps the base's chains,
# whose order files stay with the base.
case $revision in
  base) odb_dir=build ;;
  eco) odb_dir=build/eco; root=build/checks/scan_shift_eco ;;
  *) fail "unknown revision $revision" ;;
esac

# TOOLS AND INPUTS
for tool in openroad verilator python3 timeout make g++ sed; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
kit=${FLOW_HOME:-/missing}/platforms/asap7/verilog
[ -d "$kit/stdcell" ] || fail "missing $kit/stdcell"
[ -f "$kit/fakeram_256x128.v" ] || fail "missing $kit/fakeram_256x128.v"
for file in checks/scan_shift.tcl checks/scan_shift.py checks/scan_shift_tb.sv; do
  [ -f $file ] || fail "missing $file"
done

# Writes the netlist and master list of one placed database into a folder.
write_netlist() {
  local odb=$1 dir=$2
  [ -f "$odb" ] || fail "missing $odb"
  mkdir -p "$dir"
  ODB=$odb NETLIST_DIR=$dir timeout 120 openroad -no_init -no_splash -exit -threads 4 \
    checks/scan_shift.tcl > "$dir/write_netlist.log" 2>&1 || fail "netlist not written from $odb, see $dir/write_netlist.log"
  [ -s "$dir/netlist.v" ] || fail "empty netlist from $odb"
}

run_level() {
  local level=$1
  local work=$root/$level
  local start=$SECONDS
  rm -rf "$work"
  mkdir -p "$work"
  echo "scan_shift $level ($revision revision, $odb_dir/$level/$stage.odb)"

  # NETLISTS
  local chain_file=build/$level/3_1_scan_chains.txt
  [ -f "$chain_file" ] || fail "missing $chain_file"
  write_netlist $odb_dir/$level/$stage.odb "$work"
  local sources=("$work/netlist.v")
  local masters=("$work/masters.txt")
  local partition_chains= ts_chains= top_defines=()
  if [ "$level" = fae_top ]; then
    partition_chains=build/fae_bank/3_1_scan_chains.txt
    [ -f "$partition_chains" ] || fail "missing $partition_chains"
    grep -q '^fae_bank 8$' "$work/masters.txt" || fail "fae_top does not hold eight fae_bank"
    write_netlist $odb_dir/fae_bank/$stage.odb "$work/fae_bank"
    sources=("$work/fae_bank/netlist.v" "${sources[@]}")
    masters+=("$work/fae_bank/masters.txt")
    ts_chains=106
    top_defines=(-DTS_CLOCK)
  fi

  # FAULT
  if [ -n "$fault" ]; then
    python3 checks/scan_shift.py fault "$fault" "$work/netlist.v" "$chain_file" || exit 1
  fi

  # MODELS
  python3 checks/scan_shift.py cells "$kit/stdcell" "$work/cells.v" "${masters[@]}" || exit 1
  # The kit model ORs write data into the old word, so the write is made plain. Its specify
  # block goes, because Verilator does not take the edge-sensitive path.
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' "$kit/fakeram_256x128.v" > "$work/fakeram_256x128.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x128.v" || fail "kit SRAM model not corrected"

  # CHAINS AND STIMULUS
  local defines
  defines=$(python3 checks/scan_shift.py chains "$work" "$chain_file" "$partition_chains" "$ts_chains") \
    || { echo "$defines"; exit 1; }

  # BUILD
  # The top's flat netlist took over 300 s to compile beside the other sign-off steps.
  timeout 1200 verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -DLEVEL=$level "${top_defines[@]}" $defines \
    --Mdir "$work/obj" -o scan_shift -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
    "$work/cells.v" "$work/fakeram_256x128.v" "${sources[@]}" checks/scan_shift_tb.sv \
    > "$work/build.log" 2>&1
  local status=$?
  grep -m 10 '%Error' "$work/build.log"
  [ $status -ne 124 ] || fail "$level build time-out after 1200 s"
  [ $status -eq 0 ] || fail "$level build error, see $work/build.log"
  echo "built in $((SECONDS - start)) s"

  # SHIFT
  (cd "$work" && timeout 120 obj/scan_shift > sim.log 2>&1)
  status=$?
  [ $status -ne 124 ] || fail "$level simulation time-out after 120 s"
  [ $status -eq 0 ] || fail "$level simulator exit status $status, see $work/sim.log"
  python3 checks/scan_shift.py evaluate "$work" $level || exit 1
  echo "$level done in $((SECONDS - start)) s"
}

for level in "${levels[@]}"; do
  run_level $level
done
