#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist in Icarus.
# Usage: scripts/scan_shift.sh NETLIST DESCRIPTION BUILD_DIR
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -ne 3 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST DESCRIPTION BUILD_DIR"
  exit 2
fi
netlist=$(realpath "$1")
description=$(realpath "$2")
out=$3
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

for file in "$netlist" "$description"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
ls "$kit"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || fail "no cell models in $kit"
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
mkdir -p "$out/cells"
out=$(realpath "$out")
rm -f "$out"/scan_out.txt "$out"/flop_states.txt "$out"/sim.log "$out"/build.log "$out"/scan_shift.vvp

# CELL MODELS
# The kit has Verilog for its RVT cells only. The LVT and SLVT copies take the
# same models under their own names. The project's own model of the LVT clock
# gate is used instead of the renamed one. Every storage cell gets 10 ps from
# clock to output, because with zero delay a flop whose clock passes more
# buffers or a gate would take the new value of its scan predecessor in the
# same edge. The gates that only form timing check conditions are left out,
# as Icarus makes no timing checks. That saves a third of the shift time.
for file in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  group=$(basename "$file" | cut -d_ -f2)
  for vt in R L SL; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" \
           -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
           -e '/Additional timing gates/,/^\s*specify/{/^\s*(and|or|not|buf|nand|nor|xor|xnor) \(/d}' "$file" |
      if [ "$vt" = L ]; then awk '/^module ICGx2_ASAP7_75t_L / { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }'; else cat; fi \
      > "$out/cells/${group}_${vt}.v"
  done
done
grep -q "buf #0.01 (QN, int_fwire_IQN);" "$out/cells/SEQ_L.v" || fail "the flop models no longer have the expected output buffer"

# Taps, fillers and decaps have empty models in the kit.
[ -s "$kit/empty.v" ] || fail "no $kit/empty.v"
for vt in R L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$kit/empty.v" > "$out/cells/empty_${vt}.v"
done

# PATTERN, BENCH AND EXPECTED OUTPUT
python3 - "$netlist" "$description" "$out" <<'PYTHON' || fail "could not prepare the simulation (see above)"
import json
import random
import re
import sys

netlist, description, out = sys.argv[1:4]
CHAINS = 16
EXTRA = 20

# DESCRIPTION
# Format 2 of the chain description (integration notes, section Scan). The
# shift clock and the levels of scan_en and test_mode are taken from its
# shift mode, so the bench shifts as the description says.
record = {
    "format": re.compile(r"format tmon_scan_chains (\d+)$"),
    "mode": re.compile(r"mode (\w+) scan_en ([01]) test_mode ([01])$"),
    "chain": re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) (inverting|non-inverting)$"),
    "unscanned": re.compile(r"unscanned (\S+) (\S+)$"),
}
member = {
    "clock": re.compile(r"clock (\w+) (\d+(?:\.\d+)?) ps (\d+(?:\.\d+)?) MHz$"),
    "flop": re.compile(r"flop (\d+) (\S+) (\S+) ([01])$"),
    "lockup": re.compile(r"lockup (\S+) (\S+) after (\d+)$"),
}
parent = {"clock": "mode", "flop": "chain", "lockup": "chain"}
version = None
modes = {}
chains = {}
outside = 0
current = (None, None)
errors = []
with open(description) as text:
    for number, line in enumerate(text, 1):
        line = line.rstrip("\n")
        body = line.strip()
        if not body or body.startswith("#"):
            continue
        table = member if line.startswith(" ") else record
        kind, match = next(((name, found) for name, pattern in table.items()
                            if (found := pattern.match(body))), (None, None))
        if kind is None or (kind in parent and current[0] != parent[kind]):
            errors.append(f"line {number}: cannot parse '{line}'")
            continue
        if kind != "format" and version is None:
            errors.append(f"line {number}: no format record before '{body}'")
            version = 0
        if kind == "format":
            if version is not None:
                errors.append(f"line {number}: a second format record")
            version = int(match.group(1))
            current = (None, None)
        elif kind == "mode":
            name = match.group(1)
            if name in modes:
                errors.append(f"line {number}: mode {name} is described twice")
            modes[name] = {"scan_en": match.group(2), "test_mode": match.group(3), "clocks": {}}
            current = ("mode", modes[name])
        elif kind == "clock":
            name, period, frequency = match.group(1), float(match.group(2)), float(match.group(3))
            if period <= 0 or abs(1e6 / period - frequency) > 0.006:
                errors.append(f"line {number}: clock {name} has {period} ps but {frequency} MHz")
            current[1]["clocks"][name] = period
        elif kind == "chain":
            chain, scan_in, scan_out, length = (int(value) for value in match.groups()[:4])
            if chain in chains:
                errors.append(f"line {number}: chain {chain} is described twice")
            chains[chain] = {
                "scan_in": scan_in, "scan_out": scan_out, "length": length,
                "inverting": match.group(5) == "inverting", "flops": [], "lockups": 0,
            }
            current = ("chain", chains[chain])
        elif kind == "flop":
            if int(match.group(1)) != len(current[1]["flops"]):
                errors.append(f"line {number}: flop {match.group(1)} is out of order")
            current[1]["flops"].append([match.group(2), int(match.group(4))])
        elif kind == "lockup":
            if int(match.group(3)) != len(current[1]["flops"]) - 1:
                errors.append(f"line {number}: lockup {match.group(1)} is not after the flop before it")
            current[1]["lockups"] += 1
        else:
            outside += 1
            current = (None, None)

if version != 2:
    errors.append(f"format {version} is described, not format 2")
for name in ("func", "shift", "capture", "bist"):
    if name not in modes:
        errors.append(f"mode {name} is not described")
# The bench drives clk and ring_clk from one shift clock, as the tester does.
shift = modes.get("shift", {"clocks": {}})
periods = {shift["clocks"].get(name) for name in ("clk", "ring_clk")}
if None in periods or len(periods) != 1:
    errors.append(f"shift mode gives clk and ring_clk the periods {sorted(shift['clocks'].items())}, not one period")
if sorted(chains) != list(range(CHAINS)):
    errors.append(f"chains {sorted(chains)} are described, not 0 to {CHAINS - 1}")
for key in ("scan_in", "scan_out"):
    ports = sorted(chain[key] for chain in chains.values())
    if ports != list(range(CHAINS)):
        errors.append(f"the chains use {key} bits {ports}, not each of 0 to {CHAINS - 1} once")
for number, chain in sorted(chains.items()):
    if chain["length"] < 1 or len(chain["flops"]) != chain["length"]:
        errors.append(f"chain {number} has length {chain['length']} but lists {len(chain['flops'])} flops")
if errors:
    for error in errors:
        print(f"description: {error}")
    sys.exit(1)
shift_period = shift["clocks"]["clk"] / 1000
print(f"shift mode: scan_en {shift['scan_en']}, test_mode {shift['test_mode']}, "
      f"clk and ring_clk from one clock of {shift_period:g} ns ({1e3 / shift_period:.2f} MHz)")

# PATTERN
# One pseudo-random stream per scan input, the same on every run.
cycles = max(chain["length"] for chain in chains.values()) + EXTRA
generator = random.Random(1)
pattern = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)]
with open(f"{out}/pattern.mem", "w") as memory:
    for word in pattern:
        memory.write("".join(str(word[bit]) for bit in reversed(range(CHAINS))) + "\n")
with open(f"{out}/expected.json", "w") as expected:
    json.dump({"cycles": cycles, "chains": chains, "pattern": pattern}, expected)

# PORTS OF THE NETLIST
with open(netlist) as text:
    source = text.read()
module = re.search(r"\bmodule\s+tmon\b(.*?)\bendmodule\b", source, re.S)
if not module:
    print("netlist: no module tmon")
    sys.exit(1)
ports = []
for statement in module.group(1).split(";"):
    match = re.fullmatch(r"\s*(?:\(\*.*?\*\)\s*)*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*", statement, re.S)
    if match:
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
names = {name for _, _, name in ports}
required = {"clk", "ring_clk", "tck", "rst_n", "ring_rst_n", "trst_n", "scan_in", "scan_out", "scan_en", "test_mode"}
if not required <= names:
    print(f"netlist: module tmon lacks the ports {sorted(required - names)}")
    sys.exit(1)

# BENCH
# Both functional clocks come from the one shift clock, high for the first
# half of each period. scan_in changes a tenth of a period after the falling
# edge and scan_out is sampled a tenth before the next rising edge, so a
# lockup latch, open while its clock is low, has settled by then. After the
# last edge the bench writes the QN of every flop of each chain in shift
# order.
levels = {"rst_n": "1'b1", "ring_rst_n": "1'b1", "trst_n": "1'b0",
          "scan_en": f"1'b{shift['scan_en']}", "test_mode": f"1'b{shift['test_mode']}"}
half, tenth = shift_period / 2, shift_period / 10
lines = ["`timescale 1ns/1ps", "module tmon_scan_shift_tb;", "  reg shift_clock = 1'b0;"]
for direction, width, name in ports:
    if name in ("clk", "ring_clk"):
        lines.append(f"  wire {name} = shift_clock;")
    elif direction == "input":
        lines.append(f"  reg {width} {name} = {levels.get(name, '0')};")
    else:
        lines.append(f"  wire {width} {name};")
lines.append("  tmon dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
lines += [
    f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];",
    "  integer cycle;",
    "  integer log;",
    "  initial begin",
    f'    $readmemb("{out}/pattern.mem", pattern);',
    f'    log = $fopen("{out}/scan_out.txt", "w");',
    "    scan_in = pattern[0];",
    f"    #{half:.3f};",
    f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
    "      shift_clock = 1'b1;",
    f"      #{half:.3f} shift_clock = 1'b0;",
    f"      #{tenth:.3f} if (cycle < {cycles}) scan_in = pattern[cycle];",
    f'      #{3 * tenth:.3f} $fdisplay(log, "%0d %b", cycle, scan_out);',
    f"      #{tenth:.3f};",
    "    end",
    "    $fclose(log);",
    f'    log = $fopen("{out}/flop_states.txt", "w");',
]
# The description keeps the layout database's escapes, as in due\[1\], and
# the netlist writes such an instance as an escaped identifier.
for number, chain in sorted(chains.items()):
    states = ", ".join("dut.\\" + re.sub(r"\\(.)", r"\1", name) + " .QN" for name, _ in chain["flops"])
    lines.append(f'    $fdisplay(log, "{number} %b", {{{states}}});')
lines += [
    "    $fclose(log);",
    f'    $display("shifted {cycles} cycles");',
    "    $finish;",
    "  end",
    "endmodule",
]
with open(f"{out}/tmon_scan_shift_tb.v", "w") as bench:
    bench.write("\n".join(lines) + "\n")
lengths = [chain["length"] for chain in chains.values()]
lockups = sum(chain["lockups"] for chain in chains.values())
print(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops with {lockups} lockup latches, "
      f"{outside} flops off the chains, {cycles} shift cycles")
PYTHON

# COMPILE
start=$(date +%s)
if ! iverilog -g2012 -s tmon_scan_shift_tb -o "$out/scan_shift.vvp" \
    "$out/tmon_scan_shift_tb.v" "$out"/cells/*.v \
    "$root/rtl/sim/fakeregfile_fault_pkg.sv" "$root/rtl/sim/fakeregfile_64x64.sv" \
    "$root/tb/ICGx2_ASAP7_75t_L.sv" "$netlist" > "$out/build.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$out/build.log" | head -20
  fail "Icarus could not compile the netlist (see $out/build.log)"
fi
compiled=$(date +%s)
echo "compiled in $((compiled - start)) s"

# SHIFT
status=0
timeout 3600 vvp -n "$out/scan_shift.vvp" > "$out/sim.log" 2>&1 || status=$?
[ "$status" -eq 0 ] || fail "simulation exited with status $status (see $out/sim.log)"
grep -q "^shifted " "$out/sim.log" || fail "simulation ended early (see $out/sim.log)"
echo "shifted in $(($(date +%s) - compiled)) s"

# CHECK
# Bit t of scan_out, sampled after rising edge t, must be the bit applied to
# the chain's scan_in before edge t - length, complemented if the chain
# inverts. A failing chain is searched for the length and inversion that
# would match what came out.
python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
with open(f"{out}/expected.json") as text:
    expected = json.load(text)
cycles = expected["cycles"]
pattern = expected["pattern"]
chains = {int(number): chain for number, chain in expected["chains"].items()}
width = len(pattern[0])

observed = {}
with open(f"{out}/scan_out.txt") as text:
    for line in text:
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or len(fields[1]) != width:
            print(f"SCAN SHIFT FAIL: cannot parse sample '{line.strip()}'")
            sys.exit(1)
        observed[int(fields[0])] = fields[1]
if sorted(observed) != list(range(1, cycles + 1)):
    print(f"SCAN SHIFT FAIL: {len(observed)} samples of scan_out, not {cycles}")
    sys.exit(1)

def output_bit(cycle, bit):
    return observed[cycle][width - 1 - bit]

def mismatches(scan_in, scan_out, length, inverting):
    wrong = []
    for cycle in range(length, cycles + 1):
        want = str(pattern[cycle - length][scan_in] ^ int(inverting))
        if output_bit(cycle, scan_out) != want:
            wrong.append(cycle)
    return wrong

failed = set()
for number, chain in sorted(chains.items()):
    scan_in, scan_out, length, inverting = chain["scan_in"], chain["scan_out"], chain["length"], chain["inverting"]
    kind = "inverting" if inverting else "non-inverting"
    name = f"chain {number} (scan_in[{scan_in}] to scan_out[{scan_out}], length {length}, {kind})"
    wrong = mismatches(scan_in, scan_out, length, inverting)
    compared = cycles - length + 1
    if not wrong:
        print(f"pass: {name}, {compared} bits")
        continue
    failed.add(number)
    first = wrong[0]
    print(f"FAIL: {name}: {len(wrong)} of {compared} bits wrong, first at shift cycle {first} "
          f"(got {output_bit(first, scan_out)})")
    matches = [f"length {other} {'inverting' if flip else 'non-inverting'}"
               for other in range(1, cycles - 19) for flip in (False, True)
               if not mismatches(scan_in, scan_out, other, flip)]
    if matches:
        print(f"  scan_out[{scan_out}] matches {', '.join(matches)}")
    else:
        print(f"  scan_out[{scan_out}] matches no length of 1 to {cycles - 20} flops: the chain is broken")

# FLOPS IN SHIFT ORDER
# After the last edge, flop k of a chain holds the bit applied before edge
# cycles - k, complemented where the description says so, and shows it
# inverted on QN.
states = {}
with open(f"{out}/flop_states.txt") as text:
    for line in text:
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            print(f"SCAN SHIFT FAIL: cannot parse flop states '{line.strip()}'")
            sys.exit(1)
        states[int(fields[0])] = fields[1]
for number, chain in sorted(chains.items()):
    flops = chain["flops"]
    name = f"flops of chain {number}"
    if len(states.get(number, "")) != len(flops):
        print(f"FAIL: {name}: {len(states.get(number, ''))} states written for {len(flops)} flops")
        failed.add(number)
        continue
    wrong = [index for index, (instance, inverted) in enumerate(flops)
             if states[number][index] != str(1 - (pattern[cycles - 1 - index][chain["scan_in"]] ^ inverted))]
    if not wrong:
        print(f"pass: {name} hold their bits in the described order and inversion, {len(flops)} flops")
        continue
    failed.add(number)
    print(f"FAIL: {name}: {len(wrong)} of {len(flops)} hold the wrong bit after the last shift, "
          f"first flop {wrong[0]} ({flops[wrong[0]][0]})")

if failed:
    print(f"SCAN SHIFT FAIL: {len(failed)} of {len(chains)} chains")
    sys.exit(1)
print(f"SCAN SHIFT PASS: {len(chains)} chains, {cycles} shift cycles")
PYTHON
