#!/usr/bin/env python3
"""Compare a resynthesized netlist with the released one and list the cones that an ECO must copy.

Usage: pair_cones.py [--layout] [--changed FILE] RELEASED.v PATCHED.v DB_CELLS.txt OUT_DIR LIB...

DB_CELLS.txt lists the released database's cells, one 'name master' a line. OUT_DIR gets
eco_edits.tcl (read by the layout ECO) and eco_cones.txt (the registers and gates, for the record).
With --layout, RELEASED.v is the routed netlist itself, and its buffers are seen through. FILE
lists registers, by the start of their names, whose data input the patch changes, so that they are
copied even where the simulation does not tell the two netlists apart.
"""

import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|ICG|DHL|DLL)")


# Liberty pin directions and output functions
def read_library(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell].setdefault(pin, match.group(1))
    return directions, functions


# A Liberty function as Python over bit-parallel integers, with the mask for the inversion
def compile_function(text):
    expression = text.strip()
    if expression in ("0", "1"):
        return (lambda values, mask: 0) if expression == "0" else (lambda values, mask: mask)
    expression = re.sub(r"!\s*([A-Za-z_]\w*)", r"(mask ^ values['\1'])", expression)
    expression = re.sub(r"(?<!['\w])([A-Za-z_]\w*)(?![\w'])", lambda m: m.group(1) if m.group(1) in ("mask", "values")
                        else f"values['{m.group(1)}']", expression)
    expression = expression.replace("*", "&").replace("+", "|")
    if "!" in expression:
        raise SystemExit(f"pair_cones: function not understood: {text}")
    return eval(f"lambda values, mask: {expression}")


# Flat structural Verilog
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    cells = {}
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            for name, width in declared(words[1]):
                for bit in expand(name, width):
                    ports[bit] = words[0]
            continue
        if words[0] in ("wire", "reg"):
            continue
        if words[0] == "assign":
            raise SystemExit(f"pair_cones: unexpected assign in {path}: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"pair_cones: unparsed statement in {path}: {statement[:80]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
            nets = nets.strip()
            if nets.startswith("{"):
                pins[pin] = [clean(net) for net in split_concat(nets[1:-1])]
            elif nets:
                pins[pin] = [clean(nets)]
        cells[name] = (master, pins)
    return ports, cells


def split_statements(body):
    statement = []
    escaped = False
    for character in body:
        if escaped:
            statement.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            statement.append(character)
            continue
        if character == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(character)


def split_concat(text):
    items = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ",":
            items.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        items.append("".join(current).strip())
    return items


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def declared(text):
    match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
    width = None
    if match:
        width = (int(match.group(1)), int(match.group(2)))
        text = match.group(3)
    for name in text.split(","):
        yield clean(name), width


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name, None)
            else:
                self.loads[name].append(("port", name, None))
        for name, (master, pins) in self.cells.items():
            pin_directions = directions.get(master)
            if pin_directions is None:
                raise SystemExit(f"pair_cones: no Liberty cell {master} for {name}")
            for pin, nets in pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise SystemExit(f"pair_cones: no pin {pin} on {master}")
                for index, net in enumerate(nets):
                    if direction == "output":
                        self.driver[net] = ("cell", name, (pin, index))
                    else:
                        self.loads[net].append(("cell", name, (pin, index)))

    def inputs(self, name, directions):
        master, pins = self.cells[name]
        return [(pin, index, net) for pin, nets in sorted(pins.items())
                for index, net in enumerate(nets) if directions[master][pin] != "output"]

    def outputs(self, name, directions):
        master, pins = self.cells[name]
        return [(pin, index, net) for pin, nets in sorted(pins.items())
                for index, net in enumerate(nets) if directions[master][pin] == "output"]


def function_of(master):
    match = re.match(r"^(.*?)x(p?\d+)f?_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def is_state(master):
    return bool(SEQUENTIAL.match(master)) or master.startswith("fake")


# A difference in one read address of the APB (ten address bits and four more controls) shows in about
# one pattern in 2^15, so 2^19 patterns are run, in rounds that keep the memory small. Half the rounds
# draw sparse or dense values, one bit in 16 set or clear, since a condition such as an empty 35-bit
# mask of dirty registers never comes true on even draws.
PATTERNS = 1 << 16
ROUNDS = 8


def draw(seed, round_number):
    generator = random.Random(f"{round_number} {seed}")
    if round_number < 4:
        return generator.getrandbits(PATTERNS)
    words = [generator.getrandbits(PATTERNS) for _ in range(4)]
    if round_number < 6:
        return words[0] & words[1] & words[2] & words[3]
    return words[0] | words[1] | words[2] | words[3]


def simulate(netlist, directions, functions, round_number):
    """Bit-parallel random simulation from the ports, the state cells' outputs and the macros' outputs,
    each seeded by its name so that both netlists see the same values."""
    mask = (1 << PATTERNS) - 1
    value = {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            value[name] = draw(f"port {name}", round_number)
    gates = []
    for name, (master, pins) in netlist.cells.items():
        if is_state(master):
            for pin, position, net in netlist.outputs(name, directions):
                value[net] = draw(f"state {name} {pin} {position}", round_number)
        else:
            gates.append(name)
    compiled = {}
    for name in topological(netlist, gates, directions):
        master, pins = netlist.cells[name]
        inputs = {pin: value.get(nets[0], 0) for pin, nets in pins.items()
                  if directions[master][pin] != "output"}
        for pin, position, net in netlist.outputs(name, directions):
            key = (master, pin)
            if key not in compiled:
                if pin not in functions[master]:
                    raise SystemExit(f"pair_cones: no function for {master} {pin}")
                compiled[key] = compile_function(functions[master][pin])
            value[net] = compiled[key](inputs, mask)
    for name, direction in netlist.ports.items():
        if direction != "input" and name not in value:
            raise SystemExit(f"pair_cones: output {name} has no driver")
    return value


def topological(netlist, gates, directions):
    waiting = {}
    users = defaultdict(list)
    ready = []
    for name in gates:
        count = 0
        for pin, position, net in netlist.inputs(name, directions):
            source = netlist.driver.get(net)
            if source and source[0] == "cell" and not is_state(netlist.cells[source[1]][0]):
                count += 1
                users[source[1]].append(name)
        waiting[name] = count
        if count == 0:
            ready.append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(gates):
        raise SystemExit("pair_cones: a combinational loop")
    return order


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--layout"]
    layout = len(arguments) < len(sys.argv) - 1
    listed = []
    if "--changed" in arguments:
        position = arguments.index("--changed")
        listed = [line.split("#")[0].strip() for line in open(arguments[position + 1])]
        listed = [name for name in listed if name]
        del arguments[position:position + 2]
        if not listed:
            raise SystemExit("pair_cones: the list of changed registers is empty")
    if len(arguments) < 5:
        raise SystemExit(__doc__)
    released_path, patched_path, db_path, out_dir = arguments[:4]
    directions, functions = read_library(arguments[4:])
    released = Netlist(released_path, directions)
    patched = Netlist(patched_path, directions)

    # Buffers of a routed netlist
    # Repair, hold and scan-path buffers sit between a driver and some of its loads, so a released
    # gate is indexed by the nets ahead of its buffers, and a patched buffer stands for its input.
    def is_buffer(netlist, cell):
        master, pins = netlist.cells[cell]
        outputs = netlist.outputs(cell, directions)
        inputs = netlist.inputs(cell, directions)
        return (layout and len(outputs) == 1 and len(inputs) == 1 and not is_state(master)
                and functions[master].get(outputs[0][0], "").strip() == inputs[0][0])

    root_of = {}

    def root(net):
        start = net
        seen = set()
        while net not in root_of:
            source = released.driver.get(net)
            if source is None or source[0] != "cell" or not is_buffer(released, source[1]) or net in seen:
                break
            seen.add(net)
            net = released.inputs(source[1], directions)[0][2]
        root_of[start] = root_of.get(net, net)
        return root_of[start]

    # The database escapes the brackets of a flat name
    db_cells = {}
    for line in open(db_path):
        words = line.split()
        if len(words) == 2:
            db_cells[words[0].replace("\\[", "[").replace("\\]", "]")] = words[1]
    if not db_cells:
        raise SystemExit(f"pair_cones: no cells in {db_path}")
    for name, direction in patched.ports.items():
        if released.ports.get(name) != direction:
            raise SystemExit(f"pair_cones: port {name} differs; the ECO keeps the ports")
    removed = [name for name, (master, pins) in released.cells.items()
               if is_state(master) and name not in patched.cells]
    if removed:
        raise SystemExit(f"pair_cones: registers removed, not handled: {removed[:5]}")

    # Released nets as the database holds them
    # A released buffer that the layout removed stands for its input net.
    def reference(net):
        source = released.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return ("port", net)
        cell = source[1]
        master, pins = released.cells[cell]
        pin, position = source[2]
        if cell in db_cells:
            bit = pin if len(pins[pin]) == 1 else f"{pin}[{len(pins[pin]) - 1 - position}]"
            return ("pin", cell, bit)
        if function_of(master) == "BUF":
            return reference(pins["A"][0])
        return None

    # Signatures
    # Both netlists are simulated on the same random values, and a register whose data input has other
    # values than in the released netlist is changed. Simulation only finds the candidates: the
    # equivalence checks of the final netlist prove the result.
    mask = (1 << PATTERNS) - 1
    released_values = defaultdict(tuple)
    patched_values = defaultdict(tuple)
    for round_number in range(ROUNDS):
        for netlist, values in ((released, released_values), (patched, patched_values)):
            for net, value in simulate(netlist, directions, functions, round_number).items():
                values[net] += ("0" if value == 0 else "1" if value == mask else hash(value),)
    # Only a tie cell makes a constant: a net that the simulation never saw change may still change.
    def constant(net):
        source = patched.driver.get(net)
        if source is None or source[0] != "cell":
            return None
        function = function_of(patched.cells[source[1]][0])
        return {"TIEHI": "1", "TIELO": "0"}.get(function)

    # New and changed registers, and output ports that must not change
    new_registers = []
    changed_registers = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not is_state(master):
            continue
        if name not in released.cells:
            if master.startswith("fake"):
                raise SystemExit(f"pair_cones: macro {name} is new")
            new_registers.append(name)
            continue
        old_pins = released.cells[name][1]
        forced = any(name.startswith(prefix) for prefix in listed)
        for pin, position, net in patched.inputs(name, directions):
            old_net = old_pins.get(pin, [None] * (position + 1))[position]
            if (forced and pin == "D") or old_net is None or \
                    patched_values.get(net) != released_values.get(old_net):
                if master.startswith("fake") or not re.match(r"^(DFF|SDF)", master) or pin != "D":
                    raise SystemExit(f"pair_cones: {name} pin {pin} changed; only register data pins are handled")
                changed_registers.append((name, pin, position))
    # The routed netlist's scan outputs end the chains that the layout stitched, where synthesis ties
    # them low.
    for name, direction in patched.ports.items():
        if layout and name.startswith("scan_out"):
            continue
        if direction == "output" and patched_values[name] != released_values[name]:
            raise SystemExit(f"pair_cones: output port {name} changed its function; not handled")

    # Cones to copy
    # A cone is copied down to the ports, the registers, the memories and the gates that the released
    # netlist holds with the same function on the same inputs, which are taken from the database.
    # Gates are never reused on simulated values alone: one that matched the patch on every pattern drawn
    # still differed from it, which sign-off's equivalence check found.
    copy = []
    copied = set()
    gate_index = defaultdict(list)
    for name, (master, pins) in released.cells.items():
        if not is_state(master):
            key = (function_of(master), tuple((pin, position, root(net))
                                              for pin, position, net in released.inputs(name, directions)))
            gate_index[key].append(name)
    paired = {}

    # Released nets by simulated values, for a routed netlist
    # Synthesis of the patched RTL rebuilds untouched logic in other gates, which the structural pairing
    # then copies, long paths included. A patched net may take a released net with the same values on
    # every pattern, provided the net toggles in every round, so that a rare condition is never taken
    # on trust. The equivalence checks of the final netlist prove every such reuse.
    by_values = defaultdict(list)
    if layout:
        for net, values in released_values.items():
            if all(value not in ("0", "1") for value in values) and root(net) == net:
                by_values[values].append(net)
    value_pairs = []

    def unit_of(name):
        return name.rsplit(".", 1)[0] if "." in name else ""

    # The data net of a listed register differs from its old one only where the simulation does not
    # look, so it is never taken by its values.
    listed_data = {patched.cells[name][1][pin][position] for name, pin, position in changed_registers
                   if any(name.startswith(prefix) for prefix in listed)}

    def pair_by_values(net, cell):
        values = patched_values.get(net)
        if not layout or values is None or net in listed_data or any(value in ("0", "1") for value in values):
            return None
        candidates = [old for old in by_values.get(values, []) if reference(old) is not None]
        if not candidates:
            return None
        unit = unit_of(cell)
        candidates.sort(key=lambda old: (unit_of(reference(old)[1]) != unit if reference(old)[0] == "pin" else True,
                                         old))
        value_pairs.append((net, candidates[0]))
        return candidates[0]

    def pair_of(net):
        if net in paired:
            return paired[net]
        paired[net] = None
        source = patched.driver.get(net)
        result = None
        if source is not None and source[0] == "port":
            result = net
        elif source is not None:
            cell = source[1]
            master = patched.cells[cell][0]
            pin, position = source[2]
            if is_state(master):
                if cell in released.cells:
                    result = root(released.cells[cell][1][pin][position])
            elif is_buffer(patched, cell):
                result = pair_of(patched.inputs(cell, directions)[0][2])
            else:
                inputs = []
                for input_pin, input_position, input_net in patched.inputs(cell, directions):
                    old = pair_of(input_net)
                    if old is None:
                        break
                    inputs.append((input_pin, input_position, old))
                else:
                    candidates = gate_index.get((function_of(master), tuple(inputs)), [])
                    old_cell = cell if cell in candidates else (candidates[0] if candidates else None)
                    if old_cell is not None:
                        result = released.cells[old_cell][1][pin][position]
                if result is None or reference(result) is None:
                    result = pair_by_values(net, cell)
        if result is not None and reference(result) is None:
            result = None
        paired[net] = result
        return result

    def reused(net):
        return constant(net) is not None or pair_of(net) is not None

    def need(net):
        if reused(net):
            return
        source = patched.driver.get(net)
        if source is None or source[0] == "port":
            raise SystemExit(f"pair_cones: net {net} has no driver to copy")
        cell = source[1]
        if is_state(patched.cells[cell][0]):
            if cell not in new_registers:
                raise SystemExit(f"pair_cones: register output {net} of {cell} has no released twin")
            return
        if cell in copied:
            return
        copied.add(cell)
        for pin, position, input_net in patched.inputs(cell, directions):
            need(input_net)
        copy.append(cell)

    sys.setrecursionlimit(100000)
    for name in new_registers:
        for pin, position, net in patched.inputs(name, directions):
            need(net)
    for name, pin, position in changed_registers:
        need(patched.cells[name][1][pin][position])

    def net_ref(net):
        value = constant(net)
        if value is not None:
            return f"const {value}"
        old = pair_of(net)
        if old is not None:
            ref = reference(old)
            if ref[0] == "port":
                return f"port {{{ref[1]}}}"
            return f"pin {{{escaped(ref[1])}}} {ref[2]}"
        return f"new {{{escaped(net)}}}"

    with open(f"{out_dir}/eco_edits.tcl", "w") as edits:
        edits.write("# Generated by eco/pair_cones.py from the released and the patched synthesized netlists\n")
        # A copied cell with two outputs may be needed for one of them while the other is a net that the
        # layout already drives. That output is left open, or the copy would fight the released driver.
        for name in copy:
            master, pins = patched.cells[name]
            connections = " ".join(f"{pin} {{{net_ref(nets[0])}}}" for pin, nets in sorted(pins.items())
                                   if directions[master][pin] != "output" or not reused(nets[0]))
            edits.write(f"eco_gate {{{escaped(name)}}} {master} {{{connections}}}\n")
        for name in new_registers:
            master, pins = patched.cells[name]
            connections = " ".join(f"{pin} {{{net_ref(nets[0])}}}" for pin, nets in sorted(pins.items()))
            edits.write(f"eco_register {{{escaped(name)}}} {master} {{{connections}}}\n")
        for name, pin, position in changed_registers:
            net = patched.cells[name][1][pin][position]
            edits.write(f"eco_reconnect {{{escaped(name)}}} {pin} {{{net_ref(net)}}}\n")

    with open(f"{out_dir}/eco_cones.txt", "w") as record:
        kinds = defaultdict(int)
        for name in copy:
            kinds[re.sub(r"_ASAP7.*", "", patched.cells[name][0])] += 1
        record.write(f"random patterns {PATTERNS * ROUNDS}\n")
        record.write(f"new registers {len(new_registers)}\n")
        for name in new_registers:
            record.write(f"  new {name}\n")
        record.write(f"changed register inputs {len(changed_registers)}, listed as changed {len(listed_data)}\n")
        for name, pin, position in changed_registers:
            record.write(f"  changed {name} {pin}\n")
        record.write(f"nets taken from the released netlist by their simulated values {len(value_pairs)}\n")
        for net, old in value_pairs:
            record.write(f"  values {net} {old}\n")
        record.write(f"gates copied {len(copy)}\n")
        for kind in sorted(kinds):
            record.write(f"  {kind} {kinds[kind]}\n")
    print(f"pair_cones: {len(new_registers)} new registers, {len(changed_registers)} changed register inputs, "
          f"{len(copy)} gates to copy, {len(value_pairs)} nets taken by their values")


if __name__ == "__main__":
    main()
