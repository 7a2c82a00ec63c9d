"""Cut a scan chain: the scan input of the middle flop of one chain is tied low.

Usage: python3 break_chain.py NETLIST DESCRIPTION CHAIN > BROKEN_NETLIST
"""
import re
import sys

netlist, description, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])

flops = []
current = None
with open(description) as text:
    for line in text:
        fields = line.split()
        if fields[:1] == ["chain"]:
            current = int(fields[1])
        elif fields[:1] == ["flop"] and current == chain:
            flops.append(fields[2])
if not flops:
    sys.exit(f"chain {chain} has no flops in {description}")
# The description keeps the layout database's escapes, as in due\[1\].
victim = re.sub(r"\\(.)", r"\1", flops[len(flops) // 2])

with open(netlist) as text:
    source = text.read()

# The instance may be written with an escaped name, which ends at a space.
name = re.escape(victim)
instance = re.search(rf"\s(?:\\{name}\s+|{name}\s*)\((.*?)\);", source, re.S)
if not instance:
    sys.exit(f"no instance {victim} in {netlist}")
body = instance.group(1)
cut, count = re.subn(r"\.SI\s*\(\s*[^()]*?\s*\)", ".SI(1'b0)", body)
if count != 1:
    sys.exit(f"instance {victim} has {count} SI connections")

sys.stderr.write(f"tied the SI pin of {victim}, flop {len(flops) // 2} of chain {chain}, low\n")
sys.stdout.write(source[:instance.start(1)] + cut + source[instance.end(1):])
