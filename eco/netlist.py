"""Gate-level netlists of the block, read from Verilog and simulated bit-parallel."""

import gzip
import random
import re
import zlib

# CELL LIBRARY

MACRO_OUTPUTS = {"fakeregfile_64x64": {"rdata_out"}}
MACRO_CLOCKS = {"fakeregfile_64x64": {"wclk", "rclk"}}


def _liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def _function_to_python(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(~" + primary() + ")"
        if token in ("0", "1"):
            return "0" if token == "0" else "v['__mask']"
        if token == "(":
            inner = expr_or()
            take()
            result = "(" + inner + ")"
        else:
            result = "v['" + token + "']"
        while peek() == "'":
            take()
            result = "(~" + result + ")"
        return result

    def expr_and():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def expr_xor():
        terms = [expr_and()]
        while peek() == "^":
            take()
            terms.append(expr_and())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def expr_or():
        terms = [expr_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(expr_xor())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    return expr_or()


class Library:
    """Pin directions and output functions of the kit's cells."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self._read(_liberty_text(path))

    def _read(self, text):
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            self.cells[name] = self._cell(body)

    @staticmethod
    def _cell(body):
        cell = {"inputs": [], "outputs": {}, "clocks": set(), "sequential": False}
        if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
            cell["sequential"] = True
        for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pin = match.group(1)
            chunk = body[match.end():match.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk).group(1)
            if direction == "input":
                cell["inputs"].append(pin)
                head = chunk.split("timing", 1)[0]
                if re.search(r"clock\s*:\s*\"?true", head) or re.search(r"clock_gate_clock_pin\s*:\s*\"?true", head):
                    cell["clocks"].add(pin)
            else:
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", chunk.split("timing", 1)[0])
                cell["outputs"][pin] = function.group(1) if function else None
        if not cell["sequential"]:
            cell["code"] = {pin: compile(_function_to_python(function), pin, "eval")
                            for pin, function in cell["outputs"].items()}
        return cell


# VERILOG NETLIST

_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxzXZ]+)|(\d+)|(\S)")


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in _TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", int(number))
        else:
            yield ("sym", symbol)


class Netlist:
    """One flat module: instances with pin-to-net maps, ports and aliases.

    Nets are named by bit ("bus[3]"); buses of instance pins are split into
    bits counted from the least significant one ("raddr_in[0]")."""

    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.alias = {}
        self.renamed = {}
        self._keys = None
        with open(path) as handle:
            self._parse(list(_tokens(handle.read())))
        self._index()

    def _bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def _expression(self, tokens, position):
        kind, value = tokens[position]
        if kind == "sym" and value == "{":
            bits = []
            position += 1
            while tokens[position] != ("sym", "}"):
                more, position = self._expression(tokens, position)
                bits += more
                if tokens[position] == ("sym", ","):
                    position += 1
            return bits, position + 1
        if kind == "const":
            width, rest = value.split("'")
            base, digits = rest[0], rest[1:]
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
        name = value
        position += 1
        if tokens[position] == ("sym", "["):
            high = tokens[position + 1][1]
            if tokens[position + 2] == ("sym", ":"):
                low = tokens[position + 3][1]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{name}[{high}]"], position + 3
        return self._bits(name), position

    def _parse(self, tokens):
        position = 0
        while tokens[position] != ("id", "module"):
            position += 1
        while tokens[position] != ("sym", ";"):
            position += 1
        position += 1
        while position < len(tokens):
            kind, value = tokens[position]
            if value == "endmodule":
                break
            if value in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if tokens[position] == ("sym", "["):
                    width = (tokens[position + 1][1], tokens[position + 3][1])
                    position += 5
                names = []
                while tokens[position] != ("sym", ";"):
                    if tokens[position][0] == "id":
                        names.append(tokens[position][1])
                    position += 1
                position += 1
                for name in names:
                    if width:
                        self.widths[name] = width
                    if value == "input":
                        self.inputs += self._bits(name)
                    elif value == "output":
                        self.outputs += self._bits(name)
                continue
            if value == "assign":
                left, position = self._expression(tokens, position + 1)
                position += 1
                right, position = self._expression(tokens, position)
                position += 1
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            cell = value
            name = tokens[position + 1][1]
            position += 3
            pins = {}
            while tokens[position] != ("sym", ")"):
                if tokens[position] == ("sym", "."):
                    pin = tokens[position + 1][1]
                    position += 3
                    if tokens[position] == ("sym", ")"):
                        bits = []
                    else:
                        bits, position = self._expression(tokens, position)
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                else:
                    position += 1
            position += 2
            self.instances[name] = (cell, pins)

    def state_keys(self):
        """Stimulus keys of the sequential instances. A register that
        synthesis left unnamed is keyed by the module that most of the named
        register inputs it reaches belong to, and by its rank among the
        unnamed registers keyed so, which both syntheses share."""
        if self._keys is not None:
            return self._keys
        unnamed = sorted((name for name, (cell, _) in self.instances.items()
                          if self.is_sequential(cell) and re.fullmatch(r"_\d+_", name)),
                         key=lambda name: int(name.strip("_")))
        keys = {name: name for name in self.instances}
        keys.update(self.renamed)
        groups = {}
        for name in unnamed:
            prefixes = {}
            for reached in self.reached_inputs(name, keys):
                prefix = reached.rsplit("/", 1)[0].rsplit(".", 1)[0]
                prefixes[prefix] = prefixes.get(prefix, 0) + 1
            label = min(prefixes, key=lambda prefix: (-prefixes[prefix], prefix)) if prefixes else ""
            groups.setdefault(label, []).append(name)
        for label, names in groups.items():
            for rank, name in enumerate(names):
                keys[name] = f"unnamed {label} {rank}"
        self._keys = keys
        return keys

    def reached_registers(self, name):
        """Sequential instances, with the data pin, that the outputs of an
        instance reach through combinational cells. Scan pins are left out."""
        result = set()
        seen = {name}
        frontier = [name]
        while frontier:
            current = frontier.pop()
            cell, pins = self.instances[current]
            for pin, net in pins.items():
                if not self.is_output(cell, pin):
                    continue
                for load, load_pin in self.loads.get(net, []):
                    if load_pin in ("SI", "SE") or (load, load_pin) in seen:
                        continue
                    seen.add((load, load_pin))
                    if self.is_sequential(self.instances[load][0]):
                        result.add((load, load_pin))
                    elif load not in seen:
                        seen.add(load)
                        frontier.append(load)
        return result

    def reached_inputs(self, name, keys):
        """Data inputs of named registers, latches and macros that the
        outputs of an instance reach."""
        return {keys[load] + "/" + pin for load, pin in self.reached_registers(name)
                if not re.fullmatch(r"_\d+_", load)}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def _index(self):
        self._keys = None
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, cell, pin):
        base = pin.split("[")[0]
        if cell in MACRO_OUTPUTS:
            return base in MACRO_OUTPUTS[cell]
        return base in self.library.cells[cell]["outputs"]

    def is_sequential(self, cell):
        return cell in MACRO_OUTPUTS or self.library.cells[cell]["sequential"]

    def is_clock(self, cell, pin):
        base = pin.split("[")[0]
        if cell in MACRO_CLOCKS:
            return base in MACRO_CLOCKS[cell]
        return base in self.library.cells[cell]["clocks"]

    def order(self):
        """Combinational instances in an order in which every input is known first."""
        pending = {}
        ready = []
        users = {}
        for name, (cell, pins) in self.instances.items():
            if self.is_sequential(cell):
                continue
            inputs = {net for pin, net in pins.items() if not self.is_output(cell, pin)}
            waiting = {net for net in inputs if net in self.driver
                       and not self.is_sequential(self.instances[self.driver[net][0]][0])}
            pending[name] = len(waiting)
            for net in waiting:
                users.setdefault(net, []).append(name)
            if not waiting:
                ready.append(name)
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            cell, pins = self.instances[name]
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    for user in users.get(net, []):
                        pending[user] -= 1
                        if pending[user] == 0:
                            ready.append(user)
        if len(result) != len(pending):
            raise RuntimeError(f"combinational loop: {len(pending) - len(result)} instances not ordered")
        return result


def match_merged(reference, other):
    """Synthesis keeps one of a group of equal registers (one for each port,
    say), and may keep another member in another run. A register of one
    netlist that differs from one of the other only in its port number is
    taken as the same register."""
    def registers(netlist):
        return {name for name, (cell, _) in netlist.instances.items() if netlist.is_sequential(cell)}
    ours, theirs = registers(reference), registers(other)
    missing = theirs - ours
    spare = ours - theirs
    for name in sorted(missing):
        for candidate in sorted(spare):
            if re.sub(r"u_port\d", "u_port", candidate) == re.sub(r"u_port\d", "u_port", name):
                other.renamed[name] = candidate
                other._keys = None
                spare.discard(candidate)
                break
    return other.renamed


# SIMULATION

def stimulus_value(key, lanes, seed):
    """Random lanes for one state bit or input, the same in every netlist.

    Lane groups set a bit with probability 1/2, 1/8, 7/8, 1/64 and 63/64,
    so that wide AND and OR terms take both values."""
    generator = random.Random(zlib.crc32(key.encode()) ^ seed)
    group = lanes // 5
    value = 0
    for index, (draws, combine) in enumerate(((1, "and"), (3, "and"), (3, "or"), (6, "and"), (6, "or"))):
        bits = generator.getrandbits(group)
        for _ in range(draws - 1):
            more = generator.getrandbits(group)
            bits = bits & more if combine == "and" else bits | more
        value |= bits << (index * group)
    rest = lanes - 5 * group
    return value | (generator.getrandbits(rest) << (5 * group) if rest else 0)


def simulate(netlist, lanes, seed, held, forced=None):
    """Values of every net. State bits and macro outputs are keyed by
    instance and pin, so that netlists that share register names share them."""
    mask = (1 << lanes) - 1
    values = {"1'b0": 0, "1'b1": mask}
    for net in netlist.inputs:
        values[net] = mask if held.get(net) == 1 else 0 if net in held else stimulus_value("port " + net, lanes, seed)
    keys = netlist.state_keys()
    for name, (cell, pins) in netlist.instances.items():
        if netlist.is_sequential(cell):
            for pin, net in pins.items():
                if netlist.is_output(cell, pin):
                    key = keys[name] + "/" + pin
                    value = stimulus_value(key, lanes, seed)
                    if forced and key in forced:
                        lanes_forced, bits = forced[key]
                        value = (value & ~lanes_forced) | (bits & lanes_forced)
                    values[net] = value
    library = netlist.library.cells
    for name in netlist.order():
        cell, pins = netlist.instances[name]
        inputs = {pin: values.get(net, 0) for pin, net in pins.items() if not netlist.is_output(cell, pin)}
        inputs["__mask"] = mask
        for pin, code in library[cell]["code"].items():
            if pin in pins:
                values[pins[pin]] = eval(code, {}, {"v": inputs}) & mask
    return values


def observed(netlist, values):
    """What the next state depends on: every non-clock input of a register,
    latch, clock gate or macro, keyed by instance and pin, and the outputs."""
    points = {}
    keys = netlist.state_keys()
    for name, (cell, pins) in netlist.instances.items():
        if not netlist.is_sequential(cell):
            continue
        for pin, net in pins.items():
            if netlist.is_output(cell, pin) or netlist.is_clock(cell, pin):
                continue
            points[keys[name] + "/" + pin] = values.get(net, 0)
    for net in netlist.outputs:
        points["port " + net] = values.get(netlist.resolve(net), 0)
    return points
