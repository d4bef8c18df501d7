import random
import re
import sys
from pathlib import Path

PATTERN = 96
FLAVOURS = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
COMBINATIONAL = ["INVBUF", "SIMPLE", "AO", "OA"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER\w*|DECAP\w*)$")


def fail(message):
    print(f"FAIL scan_shift {message}")
    sys.exit(1)


def read_masters(path):
    masters = {}
    for line in Path(path).read_text().splitlines():
        name, count = line.split()
        masters[name] = int(count)
    return masters


# CELL MODELS
# The kit's sequential models are built on UDPs, which Verilator does not take, so the
# flops and clock gates get plain models here. Combinational cells come from the kit's
# RVT files, renamed for the other flavours, without their specify blocks.
SEQUENTIAL = {
    "SDFH": """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule
""",
    "DFFHQN": """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
""",
    "ICG": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
""",
}


def kit_modules(kit):
    modules = {}
    for group in COMBINATIONAL:
        files = sorted(Path(kit).glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not files:
            fail(f"missing kit model file for {group} in {kit}")
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", files[0].read_text(), flags=re.S)
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, flags=re.S | re.M):
            modules[match.group(1)] = match.group(0)
    return modules


def cells(kit, output, *masters_files):
    used = set()
    for path in masters_files:
        used |= set(read_masters(path))
    modules = kit_modules(kit)
    models = []
    counts = {"kit": 0, "sequential": 0, "physical": 0}
    for master in sorted(used):
        if master in ("fae_bank", "fakeram_256x128"):
            continue
        match = FLAVOURS.match(master)
        if not match:
            fail(f"no cell model for {master}")
        base = match.group(1)
        family = next((prefix for prefix in SEQUENTIAL if re.match(prefix + r"x\w+$", base)), None)
        if family:
            models.append(SEQUENTIAL[family].format(name=master))
            counts["sequential"] += 1
        elif PHYSICAL.match(base):
            models.append(f"module {master};\nendmodule\n")
            counts["physical"] += 1
        elif base in modules:
            body = modules[base]
            if re.search(r"\breg\b|altos_", body):
                fail(f"kit model of {master} is sequential and has no replacement")
            models.append(body.replace(f"{base}_ASAP7_75t_R", master, 1) + "\n")
            counts["kit"] += 1
        else:
            fail(f"no cell model for {master}")
    Path(output).write_text("".join(models))
    print(f"cell models: {counts['kit']} from the kit, {counts['sequential']} sequential, "
          f"{counts['physical']} physical")


# CHAINS
def read_chain_file(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"length": int(fields[fields.index("length") + 1]), "flops": []}
        else:
            chains[current]["flops"].append(fields[0])
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {index} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def scan_instances(netlist):
    text = Path(netlist).read_text()
    return {name.lstrip("\\") for name in
            re.findall(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(", text, flags=re.M)}


def chains(work, own_file, partition_file, ts_chains):
    work = Path(work)
    own = read_chain_file(own_file)
    instances = scan_instances(work / "netlist.v")
    masters = read_masters(work / "masters.txt")

    # Every scan flop of the level must sit on exactly one chain.
    listed = [flop for chain in own.values() for flop in chain["flops"]]
    missing = [flop for flop in listed if flop not in instances]
    if missing:
        fail(f"{len(missing)} chain flops not in the netlist, the first {missing[0]}")
    if len(set(listed)) != len(listed) or len(listed) != len(instances):
        fail(f"{len(instances)} scan flops in the netlist, {len(set(listed))} on the chains")

    lengths = {index: chain["length"] for index, chain in own.items()}
    if partition_file:
        partition = read_chain_file(partition_file)
        partitions = masters.get("fae_bank", 0)
        for bank in range(partitions):
            for index, chain in partition.items():
                lengths[len(partition) * bank + index] = chain["length"]
    width = max(lengths) + 1
    if sorted(lengths) != list(range(width)):
        fail(f"chains {sorted(set(range(width)) - set(lengths))} missing from the chain files")
    text = (work / "netlist.v").read_text()
    declared = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in;", text, flags=re.M)
    if not declared or int(declared.group(1)) + 1 != width:
        fail(f"scan_in of the netlist does not match {width} chains")

    # Each chain sees a walking one, then a random word, then random fill.
    cycles = max(lengths.values()) + PATTERN
    generator = random.Random(2718)
    stimulus = [0] * cycles
    for chain in range(width):
        walk = [1 if step == chain % 32 else 0 for step in range(32)]
        bits = walk + [generator.getrandbits(1) for _ in range(cycles - 32)]
        for step, bit in enumerate(bits):
            stimulus[step] |= bit << chain
    digits = (width + 3) // 4
    (work / "stimulus.hex").write_text("".join(f"{word:0{digits}x}\n" for word in stimulus))
    clocks = {chain: ("ts_clk" if chain in ts_chains else "clk") for chain in range(width)}
    (work / "chains.txt").write_text(
        "".join(f"{chain} {lengths[chain]} {clocks[chain]}\n" for chain in range(width)))
    ts_mask = sum(1 << chain for chain in ts_chains)
    print(f"-DSCAN_WIDTH={width} -DSHIFT_CYCLES={cycles} -DTS_CHAINS={width}'h{ts_mask:x}")


# FAULTS
def instance_si(text, flop):
    pattern = re.compile(r"^\s*SDFH\w+\s+\\?" + re.escape(flop) + r"\s+\(.*?\.SI\(([^()]*)\)", re.S | re.M)
    match = pattern.search(text)
    if not match:
        fail(f"fault: flop {flop} not found in the netlist")
    return match.span(1)


def fault(name, netlist, own_file):
    own = read_chain_file(own_file)
    first, second = sorted(own)[:2]
    text = Path(netlist).read_text()
    if name == "swap_si":
        flop_a = own[first]["flops"][own[first]["length"] // 3]
        flop_b = own[second]["flops"][2 * own[second]["length"] // 3]
        span_a = instance_si(text, flop_a)
        span_b = instance_si(text, flop_b)
        net_a = text[span_a[0]:span_a[1]]
        net_b = text[span_b[0]:span_b[1]]
        for span, net in sorted([(span_a, net_b), (span_b, net_a)], reverse=True):
            text = text[:span[0]] + net + text[span[1]:]
        print(f"fault swap_si: SI of {flop_a} (chain {first}) and {flop_b} (chain {second}) swapped")
    elif name == "cut_link":
        flop = own[first]["flops"][own[first]["length"] // 2]
        span = instance_si(text, flop)
        text = text[:span[0]] + "1'b0" + text[span[1]:]
        print(f"fault cut_link: SI of {flop} (chain {first}) tied low")
    else:
        fail(f"unknown fault {name}, known: swap_si cut_link")
    Path(netlist).write_text(text)


# EVALUATION
def evaluate(work, level):
    work = Path(work)
    table = [line.split() for line in (work / "chains.txt").read_text().splitlines()]
    stimulus = [int(line, 16) for line in (work / "stimulus.hex").read_text().split()]
    observed_file = work / "observed.hex"
    if not observed_file.exists():
        fail(f"{level}: no observed values, see the simulation log")
    observed = [int(line, 16) for line in observed_file.read_text().split()]
    cycles = len(stimulus)
    if len(observed) != cycles:
        fail(f"{level}: {len(observed)} observed cycles for {cycles}")

    # After k + 1 rising edges a chain of length L shows the bit driven before edge k + 2 - L.
    def matches(chain, source, delay, inverted):
        for k in range(delay - 1, cycles):
            expected = (stimulus[k + 1 - delay] >> source) & 1
            if ((observed[k] >> chain) & 1) != expected ^ inverted:
                return False
        return True

    failures = 0
    for chain, length, clock in table:
        chain = int(chain)
        length = int(length)
        if matches(chain, chain, length, 0):
            print(f"chain {chain:3d} {clock:6s} length {length:4d} shifted {length:4d} cycles, non-inverting  ok")
            continue
        failures += 1
        # Look for the pattern of any chain input at any delay, to show where the chain goes.
        found = [(source, delay, inverted) for source in range(len(table))
                 for delay in range(1, cycles - PATTERN + 1)
                 for inverted in (0, 1) if matches(chain, source, delay, inverted)]
        seen = ", ".join(f"scan_in[{source}] after {delay} cycles{' inverted' if inverted else ''}"
                         for source, delay, inverted in found)
        print(f"chain {chain:3d} {clock:6s} length {length:4d} pattern not seen after {length} cycles"
              f" (seen: {seen or f'no input within {cycles - PATTERN} cycles'})  FAIL")
    if failures:
        fail(f"{level} {failures} of {len(table)} chains")
    print(f"PASS scan_shift {level} {len(table)} chains")


if __name__ == "__main__":
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "cells":
        cells(*arguments)
    elif command == "chains":
        work, own_file, partition_file, ts_list = arguments
        chains(work, own_file, partition_file,
               [int(chain) for chain in ts_list.split(",") if chain])
    elif command == "fault":
        fault(*arguments)
    elif command == "evaluate":
        evaluate(*arguments)
    else:
        fail(f"unknown command {command}")
