#!/usr/bin/env python3
"""Functional patch of the reconnection ECO for the routed database.

Usage: reconnect_patch.py FINAL_NETLIST PATCHED_SYNTHESIS PATCH_TCL

The patched RTL holds each port's request gate in the cycle in which the
severed port reconnects (request_hold = bist_hold_q | reconnecting). In the
frozen netlist, bist_hold_q is one register shared by the three ports and
read only by their request gates. The patch puts a gate in front of each
port's loads of it, which ORs in the port's reconnection condition. That
condition is taken from the two nets that already make it in front of the
port's reconnected register.

The patched netlist is then simulated against the synthesized patched RTL,
at every register, latch, clock gate and macro input and every output,
with lanes in which each port reconnects. Any difference stops the script,
and no patch is written.
"""

import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

LANES = 4096
SEEDS = (1, 2)
HELD = {"scan_en": 0, "test_mode": 0}
PORTS = (0, 1, 2)
CELL_OR = "OR2x2_ASAP7_75t_SL"
CELL_AND = "AND2x2_ASAP7_75t_SL"
CELL_INV = "INVx1_ASAP7_75t_SL"
CELL_NAND2 = "NAND2x1_ASAP7_75t_SL"
CELL_NAND3 = "NAND3x1_ASAP7_75t_SL"
CELL_NOR2 = "NOR2x1_ASAP7_75t_SL"
CELL_NOR3 = "NOR3x1_ASAP7_75t_SL"
CELL_AND_STRONG = "AND2x4_ASAP7_75t_SL"
CELL_NAND_STRONG = "NAND2x2_ASAP7_75t_SL"


def fail(message):
    print(f"RECONNECT PATCH FAIL: {message}")
    sys.exit(1)


def library():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    kinds = ("_AO_", "_OA_", "_INVBUF_", "_SIMPLE_", "_SEQ_")
    paths = [path for path in glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_*"))
             if any(kind in path for kind in kinds) and "SRAM" not in path and "FAKE" not in path]
    if len(paths) != 15:
        fail(f"expected 15 slow-corner Liberty files of the kit, found {len(paths)}")
    return nl.Library(paths)


def register(netlist, pattern):
    names = [name for name in netlist.instances if re.fullmatch(pattern, name)]
    if not names:
        fail(f"no register matches {pattern}")
    return names


def output_net(netlist, name):
    cell, pins = netlist.instances[name]
    nets = [net for pin, net in pins.items() if netlist.is_output(cell, pin)]
    return nets[0]


# RECONNECTION LANES
# In a quarter of the lanes for each port, its tables are empty, it is
# severed, software asks to reconnect and the target reset is over.
def reconnect_lanes(netlist):
    forced = {}
    block = LANES // 4
    for port in PORTS:
        lanes = ((1 << block) - 1) << (port * block)
        ones = [rf"u_port{port}\.u_(rd|wr)_table\.open_count\[\d+\]\$.*", rf"u_port{port}\.u_fault\.tgt_rst_req\$.*"]
        zeros = [rf"u_port{port}\.u_fault\.severed\$.*", rf"u_regs\.reconnect_req\[{port}\]\$.*"]
        for patterns, bits in ((ones, lanes), (zeros, 0)):
            for pattern in patterns:
                for name in register(netlist, pattern):
                    forced[name + "/QN"] = (lanes, bits)
    return forced


def functional_loads(netlist, net):
    """Loads of a register output through buffers and inverters, each with
    its polarity (True where it sees the output itself) and the net that it
    reads. Scan inputs are left out."""
    result = []
    frontier = [(net, True)]
    while frontier:
        item, polarity = frontier.pop()
        for name, pin in netlist.loads.get(item, []):
            cell, pins = netlist.instances[name]
            if pin == "SI":
                continue
            if re.match(r"(BUF|INV|CKINV)", cell):
                frontier.append((pins["Y"], polarity if cell.startswith("BUF") else not polarity))
            else:
                result.append((name, pin, polarity, item))
    return result


def ports_reached(netlist, name):
    """Ports whose registers a cell reaches. Registers that synthesis left
    unnamed belong to no port that the name shows, and are not counted."""
    ports = set()
    for load, _ in netlist.reached_registers(name):
        match = re.match(r"u_port(\d)\.", load)
        if match:
            ports.add(int(match.group(1)))
        elif not re.fullmatch(r"_\d+_", load):
            ports.add(None)
    return ports


def condition_tree(netlist, port, prefix, cells):
    """The port's reconnection condition and its inverse, built from the
    registers' outputs in three levels of gates. The nets that already make
    it in front of the reconnected register lie behind a chain of AND3s and
    two buffers, which made the request gate 94 ps late."""
    def outputs(patterns):
        return [output_net(netlist, name) for pattern in patterns for name in sorted(register(netlist, pattern))]

    ones = outputs([rf"u_port{port}\.u_rd_table\.open_count\[\d+\]\$.*",
                    rf"u_port{port}\.u_wr_table\.open_count\[\d+\]\$.*",
                    rf"u_port{port}\.u_fault\.tgt_rst_req\$.*"])
    zeros = outputs([rf"u_port{port}\.u_fault\.severed\$.*", rf"u_regs\.reconnect_req\[{port}\]\$.*"])
    if len(zeros) != 2:
        fail(f"port {port}: {len(zeros)} of the severed and reconnect request registers found, not 2")

    # Outputs are QN: an empty count and a target out of reset read 1,
    # severed and asked to reconnect read 0. Each first-level gate is low
    # where its inputs all hold, and so is each second-level gate's inverse.
    def level(inputs, kind, cells_by_size):
        names = []
        for index in range(0, len(inputs), 3):
            group = inputs[index:index + 3]
            name = f"{prefix}_{kind}{len(names)}"
            cells.append((name, cells_by_size[len(group)], {**dict(zip("ABC", group)), "Y": name + "_y"}))
            names.append(name + "_y")
        return names

    first = level(ones, "all", {3: CELL_NAND3, 2: CELL_NAND2, 1: CELL_INV})
    cells.append((f"{prefix}_asked", CELL_OR, {"A": zeros[0], "B": zeros[1], "Y": f"{prefix}_asked_y"}))
    second = level(first + [f"{prefix}_asked_y"], "none", {3: CELL_NOR3, 2: CELL_NOR2})
    if len(second) != 2:
        fail(f"port {port}: {len(second)} second-level gates of the condition, not 2")
    cells.append((f"{prefix}_go", CELL_AND_STRONG, {"A": second[0], "B": second[1], "Y": f"{prefix}_go_y"}))
    cells.append((f"{prefix}_go_n", CELL_NAND_STRONG, {"A": second[0], "B": second[1], "Y": f"{prefix}_go_n_y"}))
    return f"{prefix}_go_y", f"{prefix}_go_n_y"


def build_patch(netlist):
    hold = register(netlist, r"u_port\d\.bist_hold_q\$.*")
    if len(hold) != 1:
        fail(f"expected one bist_hold_q register shared by the ports, found {len(hold)}")
    loads = functional_loads(netlist, output_net(netlist, hold[0]))
    print(f"{hold[0]}: {len(loads)} loads through buffers and inverters")

    # The register's output is QN, the inverted hold. A load that reads it
    # (through buffers) takes ~(hold | go) = QN & ~go from an AND2 in front
    # of it; one behind an odd number of inverters takes hold | go from an
    # OR2. The buffer tree stays as it is, and each new gate reads the net
    # that its loads read.
    cells = []
    moves = []
    for port in PORTS:
        mine = []
        for name, pin, polarity, net in loads:
            reached = ports_reached(netlist, name)
            if len(reached) != 1:
                fail(f"load {name}/{pin} of {hold[0]} reaches the registers of ports {sorted(reached, key=str)}")
            if port in reached:
                mine.append((name, pin, polarity, net))
        if not mine:
            fail(f"port {port}: no load of {hold[0]}")
        prefix = f"eco_reconnect_p{port}"
        go, go_n = condition_tree(netlist, port, prefix, cells)
        gates = {}
        for name, pin, polarity, net in mine:
            if (net, polarity) not in gates:
                gate = f"{prefix}_{'open' if polarity else 'hold'}{len(gates)}"
                if polarity:
                    cells.append((gate, CELL_AND, {"A": net, "B": go_n, "Y": gate + "_y"}))
                else:
                    cells.append((gate, CELL_OR, {"A": net, "B": go, "Y": gate + "_y"}))
                gates[(net, polarity)] = gate + "_y"
            moves.append((name, pin, gates[(net, polarity)]))
            print(f"port {port}: {name}/{pin} moves from {net} to {gates[(net, polarity)]}")
        # A condition net that no gate reads is left out with its driver.
        for unused in {go, go_n} - {pins["B"] for _, _, pins in cells}:
            cells[:] = [cell for cell in cells if cell[2]["Y"] != unused]
    return cells, moves


def apply_patch(netlist, cells, moves):
    for name, cell, pins in cells:
        if name in netlist.instances:
            fail(f"instance {name} is already in the netlist")
        netlist.instances[name] = (cell, dict(pins))
    for name, pin, net in moves:
        netlist.instances[name][1][pin] = net
    netlist._index()


def compare(patched, reference, forced):
    for seed in SEEDS:
        ours = nl.observed(patched, nl.simulate(patched, LANES, seed, HELD, forced))
        theirs = nl.observed(reference, nl.simulate(reference, LANES, seed, HELD, forced))
        missing = sorted(set(theirs) - set(ours))
        if missing:
            fail(f"{len(missing)} points of the synthesized netlist are not in the patched one, {missing[:5]}")
        differ = sorted(key for key in theirs if ours[key] != theirs[key] and not key.startswith("port scan_out"))
        print(f"seed {seed}: {len(theirs)} points compared, {len(differ)} differ")
        if differ:
            fail(f"the patched netlist differs from the synthesized patched RTL at {len(differ)} points, {differ[:8]}")


def check_names(netlist):
    """No net may share an instance's name: the netlist's readers keep one
    namespace for both."""
    nets = set(netlist.driver) | set(netlist.loads)
    clash = sorted(nets & set(netlist.instances))
    if clash:
        fail(f"{len(clash)} nets have the names of instances, {clash[:5]}")


def write_tcl(path, cells, moves):
    with open(path, "w") as handle:
        handle.write("# Generated by eco/reconnect_patch.py from the final netlist and the synthesized patched RTL.\n")
        for name, cell, pins in cells:
            handle.write(f"eco_add_cell {name} {cell} {{{' '.join(f'{pin} {net}' for pin, net in pins.items())}}}\n")
        for name, pin, net in moves:
            handle.write(f"eco_move_load {name} {pin} {net}\n")


def main():
    if len(sys.argv) != 4:
        fail("usage: reconnect_patch.py FINAL_NETLIST PATCHED_SYNTHESIS PATCH_TCL")
    cells_library = library()
    final = nl.Netlist(sys.argv[1], cells_library)
    synthesized = nl.Netlist(sys.argv[2], cells_library)
    print(f"final netlist: {len(final.instances)} instances; synthesized patched RTL: {len(synthesized.instances)}")
    for name, other in nl.match_merged(final, synthesized).items():
        print(f"merged register {name} of the synthesis is {other} of the final netlist")

    forced = reconnect_lanes(final)
    values = nl.simulate(final, LANES, SEEDS[0], HELD, forced)
    before = nl.observed(final, values)
    reference = nl.observed(synthesized, nl.simulate(synthesized, LANES, SEEDS[0], HELD, forced))
    differ = [key for key in reference if before.get(key) != reference[key] and not key.startswith("port scan_out")]
    print(f"before the patch: {len(differ)} of {len(reference)} points differ")
    if not differ:
        fail("the final netlist already equals the synthesized patched RTL")

    cells, moves = build_patch(final)
    apply_patch(final, cells, moves)
    check_names(final)
    compare(final, synthesized, forced)
    write_tcl(sys.argv[3], cells, moves)
    print(f"RECONNECT PATCH: {len(cells)} cells added, {len(moves)} loads moved")


main()
