#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
build=build/checks/commit_latency
limit=13

fail() {
  echo "FAIL commit_latency $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --limit) limit=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[[ $limit =~ ^[0-9]+$ ]] || fail "limit $limit is not a number"

# TOOLS AND INPUTS
for tool in verilator python3 sed timeout make; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done

kit_ram=${FLOW_HOME:-/missing}/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$kit_ram" ] || fail "missing $kit_ram"
[ -f checks/icg_model.v ] || fail "missing checks/icg_model.v"
[ -f checks/commit_latency.sv ] || fail "missing checks/commit_latency.sv"
[ -f model/fae_model.py ] || fail "missing model/fae_model.py"

files=$(python3 -c 'import json; print("\n".join(json.load(open("designs/fae_top.json"))["files"]))') \
  || fail "cannot read designs/fae_top.json"
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$build"
mkdir -p "$build"

# SRAM MODEL
# The kit model ORs write data into the old word, so an entry that is written twice holds
# neither value. The write is made plain, and the specify block is dropped.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' "$kit_ram" > "$build/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x128.v" || fail "kit SRAM model not corrected"

# RECORDS
# Banks come from the reference model's hash at seed 0 with full prefixes. Each record is sent
# twice, first with new keys, then with keys that the table already holds.
python3 - "$build/records.txt" << 'EOF' || fail "cannot make the records"
import sys
sys.path.insert(0, "model")
import fae_model as model

def places(domain, source, destination, port):
    keys = model.build_keys(domain, source, destination, port, 6)
    return keys, [model.hash_key(level, key, 0)[0] for level, key in enumerate(keys)]

def line(kind, domain, source, destination, port):
    keys, banks = places(domain, source, destination, port)
    record = model.flow_record(domain, source, destination, 40000, port, 6, 1, 64)
    matches = ["%013x" % ((level << 48) | key) for level, key in enumerate(keys)]
    return "%d %064x %s %s" % (kind, record, " ".join(matches), " ".join(map(str, banks)))

lines = []
for domain in (0x0011, 0x0112):
    for step in range(1, 1000):
        source, destination = 0x0a000000 + step, 0xc0a80000 + 7 * step
        if len(set(places(domain, source, destination, 443)[1])) == 4:
            lines += [line(0, domain, source, destination, 443)] * 2
            break

# The /16 pair fixes the level 3 bank, and the low halves and the port move the others to it.
for domain in (0x0021, 0x0132):
    source, destination, port = 0x0a140000, 0xc0a90000, 0
    target = places(domain, source, destination, port)[1][3]
    while places(domain, source, destination, port)[1][0] != target:
        source += 1
    while places(domain, source, destination, port)[1][1] != target:
        destination += 1
    while places(domain, source, destination, port)[1][2] != target:
        port += 1
    lines += [line(1, domain, source, destination, port)] * 2

open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF

# BUILD AND RUN
timeout 300 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module commit_latency -Mdir "$build/obj" -o commit_latency \
  $files checks/icg_model.v "$build/fakeram_256x128.v" checks/commit_latency.sv \
  > "$build/compile.log" 2>&1
status=$?
grep '%Error' "$build/compile.log" | head -n 10
[ $status -ne 124 ] || fail "compile time-out after 300 s"
[ $status -eq 0 ] || fail "compile error, see $build/compile.log"

timeout 120 "$build/obj/commit_latency" +records="$build/records.txt" > "$build/sim.log" 2>&1
status=$?
grep -E '^(record|one key|four keys)' "$build/sim.log"
[ $status -ne 124 ] || fail "time-out after 120 s"
[ $status -eq 0 ] || fail "simulator exit status $status"
reason=$(sed -n 's/^CHECK failed: //p' "$build/sim.log" | head -n 1)
grep -q '^CHECK max' "$build/sim.log" || fail "${reason:-no result line, see $build/sim.log}"

worst=$(sed -n 's/^CHECK max //p' "$build/sim.log")
[ "$worst" -le "$limit" ] || fail "max $worst cycles, over the limit of $limit"
echo "PASS commit_latency max $worst cycles"
