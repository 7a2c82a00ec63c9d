"""Break a LEF abstract of tmon in three ways: the first two north pins of the
pin order swap places, the last one moves to the west edge, and the M4
obstruction is dropped.

Usage: python3 break_lef.py LEF PIN_ORDER > BROKEN_LEF
"""
import re
import sys

lef_file, order_file = sys.argv[1], sys.argv[2]
with open(lef_file) as text:
    lef = text.read()
with open(order_file) as text:
    order = [line.strip() for line in text if line.strip() and not line.startswith("#")]


def port(name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^    PORT\n(.*?)^    END\n", lef, re.S | re.M)
    if not match:
        sys.exit(f"no pin {name} in {lef_file}")
    return match


# SWAP
first, second = port(order[0]), port(order[1])
if first.start(1) > second.start(1):
    first, second = second, first
lef = (lef[:first.start(1)] + second.group(1) + lef[first.end(1):second.start(1)]
       + first.group(1) + lef[second.end(1):])

# WEST EDGE
last = port(order[-1])
rect = re.fullmatch(r"(\s*LAYER \S+ ;\n\s*RECT)\s+(\S+) (\S+) (\S+) (\S+) ;\n", last.group(1))
if not rect:
    sys.exit(f"pin {order[-1]} has more than one shape")
width = float(rect.group(4)) - float(rect.group(2))
moved = f"{rect.group(1)}  0 59.4 0.5 {59.4 + width:.3f} ;\n"
lef = lef[:last.start(1)] + moved + lef[last.end(1):]

# OBSTRUCTION
lef, count = re.subn(r"^    LAYER M4 ;\n(?:^     RECT [^\n]*\n)+(?=(?:^    LAYER|^  END))", "", lef, flags=re.M)
if count != 1:
    sys.exit(f"{count} M4 obstructions in {lef_file}, not one")

sys.stderr.write(f"swapped {order[0]} and {order[1]}, moved {order[-1]} to the west edge, dropped the M4 obstruction\n")
sys.stdout.write(lef)
