#!/usr/bin/env python3
# ECO cone copy

import argparse
import random
import re
import subprocess
from collections import defaultdict
from pathlib import Path

VECTORS = 4096
MASK = (1 << VECTORS) - 1



def log(message):
    print(f"eco_cones: {message}", flush=True)


# End of the group whose opening brace ends at start
def group_end(text, start):
    depth = 1
    position = start
    while depth > 0:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_open != -1 and next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return position


# Liberty functions
def read_liberty(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text, re.M):
        name = match.group(1)
        start = match.end()
        body = text[start:group_end(text, start)]
        sequential = bool(re.search(r'^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', body, re.M))
        pins = {}
        for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M):
            pin_start = pin.end()
            pin_body = body[pin_start:group_end(body, pin_start)]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'^\s*function\s*:\s*"([^"]*)"', pin_body, re.M)
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression):
    """Return a Python expression over the pin names, for ints of VECTORS bits."""
    text = expression.replace("!", "~").replace("+", "|").replace("*", "&")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"MASK"})
    return text, names


def verilog_function(expression):
    return expression.replace("+", "|").replace("*", "&").replace("!", "~")


# Verilog netlist from Yosys, flat, named after the database's rules
def db_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r"\\\S+|\d+'[bdh][0-9a-fA-FxXzZ]+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|[().,;{}]", text)
    instances = {}
    ports = {}
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token in ("input", "output", "inout"):
            position += 1
            width = None
            if tokens[position].startswith("["):
                msb, lsb = map(int, tokens[position][1:-1].split(":"))
                width = (msb, lsb)
                position += 1
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = db_name(tokens[position])
                    if width:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = token
                    else:
                        ports[name] = token
                position += 1
            position += 1
        elif token in ("wire", "module", "endmodule", "assign"):
            if token == "assign":
                raise SystemExit("eco_cones: the netlist has an assign, which this reader does not take")
            while position < count and tokens[position] != ";" and token != "endmodule":
                position += 1
            position += 1
        elif token.startswith("sky130") or (position + 2 < count and tokens[position + 2] == "("):
            master = token
            name = db_name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    bits = []
                    if tokens[position] == "{":
                        position += 1
                        while tokens[position] != "}":
                            if tokens[position] != ",":
                                bits.append(tokens[position])
                            position += 1
                        position += 1
                        connections = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                    elif tokens[position] != ")":
                        connections = [(pin, tokens[position])]
                        position += 1
                    else:
                        connections = []
                    position += 1
                    for pin_name, net in connections:
                        if re.match(r"\d+'b[01]$", net):
                            net = "const" + net[-1]
                        else:
                            net = db_name(net)
                        pins[pin_name] = net
                else:
                    position += 1
            position += 2
            instances[name] = {"master": master, "pins": pins}
        else:
            position += 1
    return instances, ports


# Netlist dumped from the database by eco/eco_layout.tcl
def read_dump(path):
    instances = {}
    ports = {}
    directions = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                current = {"master": fields[2], "x": int(fields[3]), "y": int(fields[4]), "pins": {}}
                instances[fields[1]] = current
            elif fields[0] == "P":
                current["pins"][fields[1]] = fields[2]
                directions.setdefault(current["master"], {})[fields[1]] = fields[3].lower()
            elif fields[0] == "B":
                ports[fields[1]] = (fields[2], fields[3])
    return instances, ports, directions


class Netlist:
    def __init__(self, instances, library, port_nets):
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_nets = port_nets
        self.alias = {}
        for name, inst in instances.items():
            cell = library.get(inst["master"])
            for pin, net in inst["pins"].items():
                direction = cell["pins"].get(pin, ("input", None))[0] if cell else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_cut(self, name):
        cell = self.library.get(self.instances[name]["master"])
        return cell is None or cell["sequential"]

    def simulate(self, cut_values, constants):
        values = dict(constants)
        for net, key in self.port_nets.items():
            values[net] = cut_values(key)
        compiled = {}
        for net in self.driver:
            if net in values:
                continue
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top not in self.driver:
                    values[top] = 0
                    stack.pop()
                    continue
                name, pin = self.driver[top]
                inst = self.instances[name]
                if self.is_cut(name):
                    values[top] = cut_values(f"{self.alias.get(name, name)}/{pin}")
                    stack.pop()
                    continue
                master = inst["master"]
                if (master, pin) not in compiled:
                    expression, inputs = compile_function(self.library[master]["pins"][pin][1])
                    compiled[(master, pin)] = (compile(expression, master, "eval"), inputs)
                code, inputs = compiled[(master, pin)]
                missing = [inst["pins"][i] for i in inputs if inst["pins"].get(i) not in values and i in inst["pins"]]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {"MASK": MASK}
                for i in inputs:
                    scope[i] = values.get(inst["pins"].get(i), 0)
                values[top] = eval(code, scope) & MASK
                stack.pop()
        self.values = values
        return values


def varies(value):
    """Constant nets are left to tie cells; every other match is proved."""
    return 0 < value < MASK


def data_pins(cell):
    """Pins of a sequential cell or macro that carry data or resets."""
    pins = []
    for pin, (direction, _) in cell["pins"].items():
        if direction == "input" and pin not in ("CLK", "CLK_N", "GATE_N", "SCD", "SCE", "clk0", "clk1"):
            pins.append(pin)
    return pins


def cone_verilog(netlist, nets, prefix, library, inputs, lines):
    """Write the logic of the given nets back to cut points as assigns."""
    done = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        local = f"{prefix}_{sanitize(net)}"
        if net in ("const0", "const1"):
            lines.append(f"  wire {local} = 1'b{net[-1]};")
            continue
        if net in netlist.port_nets:
            key = netlist.port_nets[net]
            inputs.add(key)
            lines.append(f"  wire {local} = {input_name(key)};")
            continue
        if net not in netlist.driver:
            lines.append(f"  wire {local} = 1'b0;")
            continue
        name, pin = netlist.driver[net]
        if netlist.is_cut(name):
            key = f"{netlist.alias.get(name, name)}/{pin}"
            inputs.add(key)
            lines.append(f"  wire {local} = {input_name(key)};")
            continue
        inst = netlist.instances[name]
        function = library[inst["master"]]["pins"][pin][1]
        expression = verilog_function(function)

        def replace(match):
            token = match.group(0)
            if token in inst["pins"]:
                stack.append(inst["pins"][token])
                return f"{prefix}_{sanitize(inst['pins'][token])}"
            return token
        expression = re.sub(r"\b[A-Za-z_]\w*\b", replace, expression)
        expression = re.sub(r"\b1\b", "1'b1", expression)
        expression = re.sub(r"(?<!')\b0\b", "1'b0", expression)
        lines.append(f"  wire {local} = {expression};")


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name) + "_" + format(abs(hash(name)) % (1 << 32), "x")


def input_name(key):
    return "in_" + sanitize(key)


def prove_matches(pairs, eco, base, library, work):
    """Prove each (eco net, base net, inverted) pair by SAT in Yosys; return the failed ones."""
    if not pairs:
        return []
    work.mkdir(parents=True, exist_ok=True)
    failed = []
    batch = 40
    for first in range(0, len(pairs), batch):
        chunk = pairs[first:first + batch]
        lines = []
        inputs = set()
        outputs = []
        for index, (eco_net, base_net, inverted) in enumerate(chunk):
            cone_verilog(eco, [eco_net], f"e{index}", library, inputs, lines)
            cone_verilog(base, [base_net], f"b{index}", library, inputs, lines)
            left = f"e{index}_{sanitize(eco_net)}"
            right = f"b{index}_{sanitize(base_net)}"
            if inverted:
                right = f"~{right}"
            lines.append(f"  assign same_{index} = ({left} == {right});")
            outputs.append(f"same_{index}")
        header = ["module match_check(" + ", ".join(sorted(input_name(k) for k in inputs) + outputs) + ");"]
        header += [f"  input {input_name(k)};" for k in sorted(inputs)]
        header += [f"  output {o};" for o in outputs]
        source = work / f"match_{first}.v"
        source.write_text("\n".join(header + lines + ["endmodule", ""]))
        script = [f"read_verilog {source}", "hierarchy -top match_check", "proc", "opt_clean"]
        for output in outputs:
            script.append(f"tee -a {work}/match_{first}.log sat -prove {output} 1 match_check")
        (work / f"match_{first}.ys").write_text("\n".join(script) + "\n")
        log_path = work / f"match_{first}.log"
        log_path.write_text("")
        result = subprocess.run(["yosys", "-q", "-s", str(work / f"match_{first}.ys")], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"eco_cones: yosys stopped on {source}: {result.stderr[-2000:]}")
        verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS!|model found: FAIL!)", log_path.read_text())
        if len(verdicts) != len(chunk):
            raise SystemExit(f"eco_cones: {len(verdicts)} verdicts for {len(chunk)} matches in {log_path}")
        for pair, verdict in zip(chunk, verdicts):
            if "FAIL" in verdict:
                failed.append(pair)
    return failed


def side_nets(eco, library, inst, link_net):
    """Nets that may hold the condition beside the new register at one of its loads

    The other inputs of the load gate come first. Then come the outputs of
    the gates that read only those inputs: where the condition is the AND
    of two inputs, such as an address decode in an a32oi beside the new
    register, synthesis often builds it once more in a gate of its own
    (nand2 of the same two nets), whose output, inverted, is the condition.
    """
    def inputs(instance):
        cell = library[instance["master"]]["pins"]
        return {net for pin, net in instance["pins"].items() if cell.get(pin, ("input",))[0] == "input"}
    others = inputs(inst) - {link_net}
    sides = sorted(others)
    for net in sorted(others):
        for load, load_pin in eco.loads.get(net, []):
            if eco.is_cut(load) or eco.instances[load] is inst:
                continue
            gate = eco.instances[load]
            gate_inputs = inputs(gate)
            if len(gate_inputs) < 2 or not gate_inputs <= others:
                continue
            cell = library[gate["master"]]["pins"]
            for pin, output in sorted(gate["pins"].items()):
                if cell.get(pin, ("input",))[0] == "output" and output not in sides:
                    sides.append(output)
    return sides


def prove_or_patch(eco, base, library, work, eco_net, base_net, link_net, side_net, inverted):
    """Prove eco_net == base_net | (link_net & side_net), side_net inverted or not."""
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    inputs = set()
    cone_verilog(eco, [eco_net, link_net, side_net], "e", library, inputs, lines)
    cone_verilog(base, [base_net], "b", library, inputs, lines)
    side = f"{'~' if inverted else ''}e_{sanitize(side_net)}"
    lines.append(f"  assign same = (e_{sanitize(eco_net)} == (b_{sanitize(base_net)} | (e_{sanitize(link_net)} & {side})));")
    header = ["module patch_check(" + ", ".join(sorted(input_name(k) for k in inputs) + ["same"]) + ");"]
    header += [f"  input {input_name(k)};" for k in sorted(inputs)]
    header.append("  output same;")
    name = f"patch_{sanitize(side_net)}_{int(inverted)}"
    source = work / f"{name}.v"
    source.write_text("\n".join(header + lines + ["endmodule", ""]))
    log_path = work / f"{name}.log"
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; hierarchy -top patch_check; proc; opt_clean; "
                             f"tee -o {log_path} sat -prove same 1 patch_check"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"eco_cones: yosys stopped on {source}: {result.stderr[-2000:]}")
    return "no model found: SUCCESS!" in log_path.read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist dump of the base database")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO revision")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rectify", action="append", default=[],
                        help="SELECT:NEXT, ECO buses whose NEXT takes the place of the base's SELECT nets")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base_instances, base_ports, directions = read_dump(arguments.base)
    eco_instances, eco_ports = read_verilog(arguments.eco)
    log(f"base: {len(base_instances)} instances, ECO synthesis: {len(eco_instances)} instances")

    # Macros are cut points, with the pin directions that the database gives
    for instances in (base_instances, eco_instances):
        for inst in instances.values():
            if inst["master"] not in library:
                pins = {pin: (direction, None) for pin, direction in directions.get(inst["master"], {}).items()}
                library[inst["master"]] = {"sequential": True, "pins": pins}

    # Give a register whose cell type changed its base name
    # The type follows the name (u_loop.state$_DFFE_PP_ becomes
    # u_loop.state$_DFF_P_ when the ECO moves an enable into the logic).
    def stem(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    def registers(instances):
        return {name for name, inst in instances.items() if library[inst["master"]]["sequential"]}
    base_registers = registers(base_instances)
    eco_registers = registers(eco_instances)
    base_stems = defaultdict(list)
    for name in base_registers - eco_registers:
        base_stems[stem(name)].append(name)
    for name in sorted(eco_registers - base_registers):
        found = base_stems.get(stem(name), [])
        if stem(name) != name and len(found) == 1:
            eco_instances[found[0]] = eco_instances.pop(name)
            log(f"register {name} of the ECO synthesis takes the base name {found[0]}")

    # Port nets, both sides keyed by port name
    base_port_nets = {}
    for port, (net, direction) in base_ports.items():
        if direction == "INPUT":
            base_port_nets[net] = f"port:{port}"
    eco_port_nets = {net: f"port:{net}" for net, direction in eco_ports.items() if direction == "input"}
    base = Netlist(base_instances, library, base_port_nets)
    eco = Netlist(eco_instances, library, eco_port_nets)

    generator = random.Random(arguments.seed)
    cut_cache = {}

    def cut_values(key):
        if key not in cut_cache:
            cut_cache[key] = generator.getrandbits(VECTORS)
        return cut_cache[key]

    constants = {"const0": 0, "const1": MASK}
    base_values = base.simulate(cut_values, constants)

    # Pair registers that synthesis merged under another name
    # Flat synthesis keeps one of several equal registers, and which one
    # follows the netlist, so an ECO register without a base register of
    # its name takes the one whose inputs match.
    def sequential_names(netlist):
        return {name for name, inst in netlist.instances.items() if netlist.is_cut(name)}
    base_sequential = sequential_names(base)
    eco_sequential = sequential_names(eco)
    while True:
        eco_values = eco.simulate(cut_values, constants)
        taken = set(eco.alias.values())
        spare = [name for name in base_sequential - eco_sequential - taken]
        signatures = defaultdict(list)
        for name in spare:
            inst = base.instances[name]
            cell = library[inst["master"]]
            key = tuple(base_values.get(inst["pins"].get(pin), 0) for pin in sorted(data_pins(cell)))
            signatures[(inst["master"].replace("__sdf", "__df").rsplit("_", 1)[0], key)].append(name)
        found = 0
        for name in sorted(eco_sequential - base_sequential - set(eco.alias)):
            inst = eco.instances[name]
            cell = library[inst["master"]]
            key = tuple(eco_values.get(inst["pins"].get(pin), 0) for pin in sorted(data_pins(cell)))
            candidates = signatures.get((inst["master"].rsplit("_", 1)[0], key), [])
            if len(candidates) == 1 and all(varies(value) for value in key):
                eco.alias[name] = candidates[0]
                found += 1
        if found == 0:
            break
    log(f"simulated {len(base_values)} base nets and {len(eco_values)} ECO nets on {VECTORS} vectors")
    for name, base_name in sorted(eco.alias.items()):
        log(f"  register {name} of the ECO synthesis is the base's {base_name}")

    # Base nets by value, complements too
    by_value = defaultdict(list)
    for net, value in base_values.items():
        if net in base.driver or net in base.port_nets:
            by_value[value].append(net)

    # Registers and macros on both sides
    added = sorted(eco_sequential - base_sequential - set(eco.alias))
    dropped = sorted(base_sequential - eco_sequential - set(eco.alias.values()))
    dropped = [name for name in dropped if library[base.instances[name]["master"]]["pins"]
               and not base.instances[name]["master"].startswith(("sky130_fd_sc_hd__clkbuf", "sky130_fd_sc_hd__tap"))]
    log(f"registers: {len(added)} added ({', '.join(added)}), {len(dropped)} without a counterpart in the ECO synthesis")
    for name in dropped:
        log(f"  base only: {name} ({base.instances[name]['master']})")

    # Place a cell's net by the base net that it can reuse, preferring the nearest driver
    def location(name):
        inst = base.instances.get(name)
        return (inst["x"], inst["y"]) if inst else None

    def nearest(candidates, target):
        def distance(net):
            if net in base.driver:
                spot = location(base.driver[net][0])
            else:
                spot = None
            if spot is None or target is None:
                return 0
            return abs(spot[0] - target[0]) + abs(spot[1] - target[1])
        return min(candidates, key=lambda net: (distance(net), len(base.loads[net]), net))

    def index_values(values):
        found = defaultdict(list)
        for net, value in values.items():
            if net in base.driver or net in base.port_nets:
                found[value].append(net)
        return found

    # Walk ECO cones back to nets that the base already has
    # Forced nets take the given base net without a search or a proof.
    def walk(targets, forced, work):
        refused = set()
        while True:
            new_cells = {}
            reuse = {}
            pending = []
            stack = list(reversed(targets))
            visited = set()
            while stack:
                net, target = stack.pop()
                if net in visited:
                    continue
                visited.add(net)
                if net in forced:
                    reuse[net] = forced[net]
                    continue
                if net in ("const0", "const1"):
                    raise SystemExit(f"eco_cones: a changed pin is tied to {net}, which the patch does not handle")
                value = eco_values.get(net, 0)
                if net in eco.driver and eco.driver[net][0] in added and eco.is_cut(eco.driver[net][0]):
                    continue
                match = None
                if varies(value):
                    for candidate, inverted in ((value, False), (value ^ MASK, True)):
                        allowed = [base_net for base_net in by_value.get(candidate, []) if (net, base_net) not in refused]
                        if allowed:
                            match = (nearest(allowed, target), inverted)
                            break
                if match is None and net in eco.driver and eco.is_cut(eco.driver[net][0]):
                    cut = eco.driver[net]
                    base_pin_net = base.instances.get(eco.alias.get(cut[0], cut[0]), {}).get("pins", {}).get(cut[1])
                    if base_pin_net is None:
                        raise SystemExit(f"eco_cones: {cut[0]}/{cut[1]} has no counterpart in the base")
                    match = (base_pin_net, False)
                if match is not None:
                    reuse[net] = match
                    if match[1]:
                        pending.append((net, match[0], True))
                    elif not (net in eco.driver and eco.is_cut(eco.driver[net][0])):
                        pending.append((net, match[0], False))
                    continue
                if net in eco.port_nets:
                    raise SystemExit(f"eco_cones: port {net} has no net in the base")
                if net not in eco.driver:
                    raise SystemExit(f"eco_cones: {net} has no driver in the ECO synthesis")
                name, pin = eco.driver[net]
                new_cells[name] = eco.instances[name]
                for input_pin, input_net in eco.instances[name]["pins"].items():
                    if library[eco.instances[name]["master"]]["pins"].get(input_pin, ("input",))[0] == "input":
                        stack.append((input_net, target))

            # Prove every reused net equal to its ECO net
            failed = prove_matches(pending, eco, base, library, work)
            log(f"{len(pending)} reused nets proved by SAT, {len(failed)} refused")
            if not failed:
                return new_cells, reuse
            for eco_net, base_net, inverted in failed:
                log(f"  refused: {eco_net} = {'~' if inverted else ''}{base_net}")
                refused.add((eco_net, base_net))

    # Put each ECO select in place of the base's select nets
    # A select net that does not depend on the new logic, or only through
    # the groups before it, has a base net of the same function. The logic
    # of that net is moved to a new net, and the ECO's next net, built from
    # it, drives the base net and every load on it. The loads then need no
    # copy, however much logic they are (the long loop's second table
    # select). The groups go in order, each on the base as the ones before
    # it left it, and the nets of the new cells are named eco_new:NET.
    rect_cells = []
    rect_roots = []
    rect_merges = []
    if arguments.rectify:
        for name in added:
            inst = eco.instances[name]
            base.instances[name] = {"master": inst["master"], "x": 0, "y": 0,
                                    "pins": {pin: f"eco_new:{net}" for pin, net in inst["pins"].items()
                                             if pin in ("Q", "Q_N")}}
    for group, pair in enumerate(arguments.rectify):
        select_bus, next_bus = pair.split(":")
        bits = []
        for bit in range(64):
            select_net, next_net = f"{select_bus}\\[{bit}\\]", f"{next_bus}\\[{bit}\\]"
            if select_net not in eco.driver or next_net not in eco.driver:
                break
            bits.append((select_net, next_net))
        if not bits:
            raise SystemExit(f"eco_cones: the ECO synthesis has no nets {select_bus} and {next_bus}")
        base = Netlist(base.instances, library, base.port_nets)
        base_values = base.simulate(cut_values, constants)
        by_value = index_values(base_values)
        forced = {}
        outputs = []
        for select_net, next_net in bits:
            value = eco_values.get(select_net, 0)
            candidates = [(net, False) for net in by_value.get(value, [])] + \
                         [(net, True) for net in by_value.get(value ^ MASK, [])]
            names = {net for net, inverted in candidates}
            roots = []
            for net, inverted in candidates:
                if net not in base.driver or base.is_cut(base.driver[net][0]):
                    continue
                inst = base.instances[base.driver[net][0]]
                if not any(other in names for other in inst["pins"].values() if other != net):
                    roots.append((net, inverted))
            failed = prove_matches([(select_net, net, inverted) for net, inverted in roots], eco, base, library,
                                   Path(arguments.work) / f"rectify_{group}")
            roots = sorted((root for root in roots if (select_net, root[0], root[1]) not in failed),
                           key=lambda root: (root[1], root[0]))
            if not roots:
                log(f"{select_net} has no base net, so the cones that read it are copied")
                continue
            root, inverted = roots[0]
            source = f"eco_source:{root}"
            forced[select_net] = (source, inverted)
            outputs.append((next_net, root, inverted))
            log(f"{next_net} takes the place of base net {'~' if inverted else ''}{root} "
                f"({len(base.loads[root])} loads, driven by {base.driver[root][0]})")

            # Give a second root of the same select the first one's loads, or its complement
            # Synthesis can build a select twice, once inverted; the copy is
            # left without loads.
            for other, other_inverted in roots[1:]:
                if other_inverted == inverted:
                    for name, pin in base.loads[other]:
                        base.instances[name]["pins"][pin] = root
                    rect_merges.append((other, root))
                    log(f"  {other} hands its {len(base.loads[other])} loads to {root}")
                else:
                    driver, pin = base.driver[other]
                    base.instances[driver]["pins"][pin] = f"eco_source:{other}"
                    rect_roots.append((other, f"eco_source:{other}"))
                    inverter = f"eco_inverter:{other}"
                    base.instances[inverter] = {"master": "sky130_fd_sc_hd__inv_2", "x": 0, "y": 0,
                                                "pins": {"A": root, "Y": other}}
                    rect_cells.append(inverter)
                    log(f"  {other}, its complement, is driven from {root} by an inverter")
        if not outputs:
            continue
        targets = [(next_net, location(base.driver[root][0])) for next_net, root, inverted in outputs]
        new_cells, reuse = walk(targets, forced, Path(arguments.work) / f"rectify_{group}")

        # Apply the group to the base
        def base_net(net):
            if net in reuse:
                target, inverted = reuse[net]
                if inverted:
                    inverter = f"eco_inverter:{target}"
                    if inverter not in base.instances:
                        base.instances[inverter] = {"master": "sky130_fd_sc_hd__inv_2", "x": 0, "y": 0,
                                                    "pins": {"A": target, "Y": f"eco_inverted:{target}"}}
                        rect_cells.append(inverter)
                    return f"eco_inverted:{target}"
                return target
            return f"eco_new:{net}"
        for next_net, root, inverted in outputs:
            driver, pin = base.driver[root]
            base.instances[driver]["pins"][pin] = f"eco_source:{root}"
            rect_roots.append((root, f"eco_source:{root}"))
        renamed = {}
        for next_net, root, inverted in outputs:
            if inverted:
                inverter = f"eco_inverter:{next_net}"
                base.instances[inverter] = {"master": "sky130_fd_sc_hd__inv_2", "x": 0, "y": 0,
                                            "pins": {"A": f"eco_new:{next_net}", "Y": root}}
                rect_cells.append(inverter)
            else:
                renamed[f"eco_new:{next_net}"] = root
        for name, inst in new_cells.items():
            pins = {pin: base_net(net) for pin, net in inst["pins"].items()}
            pins = {pin: renamed.get(net, net) for pin, net in pins.items()}
            base.instances[f"eco_cell:{name}"] = {"master": inst["master"], "x": 0, "y": 0, "pins": pins}
            rect_cells.append(f"eco_cell:{name}")
        log(f"rectified {select_bus} with {len(new_cells)} cells")
    if arguments.rectify:
        base = Netlist(base.instances, library, base.port_nets)
        base_values = base.simulate(cut_values, constants)
        by_value = index_values(base_values)

    # Endpoints whose function changed: register data and reset pins, and output ports
    changed = []
    for name in sorted(eco_sequential & base_sequential):
        master = eco.instances[name]["master"]
        cell = library[master]
        for pin in data_pins(cell):
            eco_net = eco.instances[name]["pins"].get(pin)
            base_net = base.instances[name]["pins"].get(pin)
            if eco_net is None and base_net is None:
                continue
            if eco_net is None or base_net is None or eco_values.get(eco_net, 0) != base_values.get(base_net, 0):
                changed.append((name, pin))
    eco_outputs = [net for net, direction in eco_ports.items() if direction == "output"]
    base_output_net = {port: net for port, (net, direction) in base_ports.items() if direction == "OUTPUT"}
    for port in eco_outputs:
        if port.startswith("scan_out"):
            continue
        if eco_values.get(port, 0) != base_values.get(base_output_net.get(port), 0):
            raise SystemExit(f"eco_cones: output port {port} changed, which the patch does not handle")

    # Prove the pins that a new register reaches, which the vectors may miss
    # A new register often matters only under a rare condition (the CONTROL
    # readback needs one address out of 4,096), so equal values on the
    # vectors do not show that such a pin is unchanged.
    reached = set()
    stack = [net for name in added for pin, net in eco.instances[name]["pins"].items()
             if library[eco.instances[name]["master"]]["pins"].get(pin, ("input",))[0] == "output"]
    seen = set(stack)
    while stack:
        net = stack.pop()
        for name, pin in eco.loads.get(net, []):
            if eco.is_cut(name):
                reached.add((name, pin))
                continue
            inst = eco.instances[name]
            for output_pin, output in inst["pins"].items():
                if library[inst["master"]]["pins"].get(output_pin, ("input",))[0] == "output" and output not in seen:
                    seen.add(output)
                    stack.append(output)
    suspects = sorted((name, pin) for name, pin in reached
                      if name in base_sequential and (name, pin) not in changed)
    pairs = [(eco.instances[name]["pins"][pin], base.instances[name]["pins"][pin], False) for name, pin in suspects]
    failed = {(eco_net, base_net) for eco_net, base_net, inverted in
              prove_matches(pairs, eco, base, library, Path(arguments.work) / "reached")}
    for (name, pin), (eco_net, base_net, inverted) in zip(suspects, pairs):
        if (eco_net, base_net) in failed:
            changed.append((name, pin))
    log(f"{len(suspects)} register pins that a new register reaches proved by SAT, {len(failed)} of them changed")

    # Patch a pin that a new register only adds to with one AND-OR gate
    # Where the ECO's function is the base function OR the new register
    # ANDed with a signal beside it (a readback under its address decode),
    # an a21o on the base net replaces a copy of the whole read tree.
    or_patches = {}
    for name, pin in list(changed):
        if (name, pin) not in reached:
            continue
        eco_net = eco.instances[name]["pins"][pin]
        base_net = base.instances[name]["pins"][pin]
        found = None
        for flop in added:
            link_net = eco.instances[flop]["pins"].get("Q")
            for load, load_pin in eco.loads.get(link_net, []):
                if eco.is_cut(load) or found:
                    continue
                inst = eco.instances[load]
                sides = side_nets(eco, library, inst, link_net)
                for side_net in sides:
                    if found:
                        continue
                    for inverted in (False, True):
                        if prove_or_patch(eco, base, library, Path(arguments.work) / "or_patch",
                                          eco_net, base_net, link_net, side_net, inverted):
                            found = (link_net, side_net, inverted)
                            break
        if found:
            or_patches[(name, pin)] = found
            changed.remove((name, pin))
            log(f"{name}/{pin} is its base net OR {found[0]} AND {'~' if found[2] else ''}{found[1]}")
    log(f"{len(changed)} register pins changed: {', '.join(f'{n}/{p}' for n, p in changed)}")


    # Walk each changed cone back to nets that the base already has
    targets = []
    for name, pin in changed:
        targets.append((eco.instances[name]["pins"][pin], location(name)))
    for (name, pin), (link_net, side_net, inverted) in or_patches.items():
        targets.append((side_net, location(name)))
    for name in added:
        unit = name.split(".")[0] + "."
        clock = eco.instances[name]["pins"].get("CLK")
        beside = [location(load) for load, pin in eco.loads.get(clock, [])
                  if pin == "CLK" and load.startswith(unit) and location(load)]
        for pin in data_pins(library[eco.instances[name]["master"]]):
            net = eco.instances[name]["pins"].get(pin)
            if net is not None:
                targets.append((net, beside[0] if beside else None))
    new_cells, reuse = walk(targets, {}, Path(arguments.work))

    # Name the new cells and nets
    inverters = sorted({match[0] for match in reuse.values() if match[1]})
    net_names = {}

    def new_net(key):
        if key not in net_names:
            net_names[key] = f"eco_net_{len(net_names)}"
        return ("new", net_names[key])

    def net_ref(eco_net):
        if eco_net in reuse:
            base_net, inverted = reuse[eco_net]
            return ("inv", base_net) if inverted else base_ref(base_net)
        return new_net(eco_net)

    # Nets that the selects put into the base are new nets of the patch
    def base_ref(net):
        if net.startswith("eco_new:"):
            return new_net(net[len("eco_new:"):])
        if net.startswith(("eco_source:", "eco_inverted:")):
            return new_net(net)
        return ("base", net)

    lines = ["# Generated by eco/eco_cones.py from the base database and the ECO synthesis; do not edit", ""]
    cells = []
    inverter_nets = {}
    for index, base_net in enumerate(inverters):
        inverter_nets[base_net] = f"eco_inverted_{index}"
    for name in rect_cells:
        inst = base.instances[name]
        pins = [(pin, *base_ref(net)) for pin, net in sorted(inst["pins"].items())]
        cells.append((f"eco_cell_{len(cells)}", inst["master"], name.split(":", 1)[1], pins))
    for name in sorted(new_cells):
        inst = new_cells[name]
        pins = []
        for pin, net in sorted(inst["pins"].items()):
            kind, value = net_ref(net)
            if kind == "inv":
                kind, value = "new", inverter_nets[value]
            pins.append((pin, kind, value))
        cells.append((f"eco_cell_{len(cells)}", inst["master"], name, pins))
    for base_net in inverters:
        cells.append((f"eco_cell_{len(cells)}", "sky130_fd_sc_hd__inv_2", "inverter",
                      [("A", *base_ref(base_net)), ("Y", "new", inverter_nets[base_net])]))

    flops = []
    for name in added:
        inst = eco.instances[name]
        pins = []
        for pin, net in sorted(inst["pins"].items()):
            if pin == "CLK":
                continue
            kind, value = net_ref(net)
            if kind == "inv":
                kind, value = "new", inverter_nets[value]
            pins.append((pin, kind, value))
        clock = inst["pins"].get("CLK")
        peers = sorted(eco.alias.get(load, load) for load, pin in eco.loads[clock]
                       if pin == "CLK" and load not in added and eco.alias.get(load, load) in base.instances)
        if not peers:
            raise SystemExit(f"eco_cones: no base register shares the clock of {name}")
        flops.append((name, inst["master"].replace("__df", "__sdf"), peers, pins))

    rewires = []
    for (name, pin), (link_net, side_net, inverted) in sorted(or_patches.items()):
        kind, value = net_ref(side_net)
        if kind == "inv":
            kind, value = "new", inverter_nets[value]
        if inverted:
            side_inverted = f"eco_inverted_{len(inverters) + len(rewires)}"
            cells.append((f"eco_cell_{len(cells)}", "sky130_fd_sc_hd__inv_2", "inverter",
                          [("A", kind, value), ("Y", "new", side_inverted)]))
            kind, value = "new", side_inverted
        output = f"eco_net_{len(net_names)}"
        net_names[f"or_patch_{name}_{pin}"] = output
        cells.append((f"eco_cell_{len(cells)}", "sky130_fd_sc_hd__a21o_2", "or patch",
                      [("A1", *net_ref(link_net)), ("A2", kind, value),
                       ("B1", "base", base.instances[name]["pins"][pin]), ("X", "new", output)]))
        rewires.append((name, pin, "new", output))
    for name, pin in changed:
        kind, value = net_ref(eco.instances[name]["pins"][pin])
        if kind == "inv":
            kind, value = "new", inverter_nets[value]
        rewires.append((name, pin, kind, value))

    def tcl(word):
        return "{" + word + "}"

    lines.append("set eco_cells {")
    for cell_name, master, source, pins in cells:
        pin_list = " ".join(f"{{{pin} {kind} {tcl(value)}}}" for pin, kind, value in pins)
        lines.append(f"    {{{cell_name} {master} {tcl(source)} {{{pin_list}}}}}")
    lines.append("}")
    lines.append("set eco_flops {")
    for name, master, peers, pins in flops:
        pin_list = " ".join(f"{{{pin} {kind} {tcl(value)}}}" for pin, kind, value in pins)
        peer_list = " ".join(tcl(peer) for peer in peers)
        lines.append(f"    {{{tcl(name)} {master} {{{peer_list}}} {{{pin_list}}}}}")
    lines.append("}")
    lines.append("set eco_rectify {")
    for root, source in rect_roots:
        lines.append(f"    {{{tcl(root)} {tcl(base_ref(source)[1])}}}")
    lines.append("}")
    lines.append("set eco_merges {")
    for other, root in rect_merges:
        lines.append(f"    {{{tcl(other)} {tcl(root)}}}")
    lines.append("}")
    lines.append("set eco_rewires {")
    for name, pin, kind, value in rewires:
        lines.append(f"    {{{tcl(name)} {pin} {kind} {tcl(value)}}}")
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    log(f"patch: {len(cells)} new cells ({len(inverters)} inverters), {len(flops)} new flops, "
        f"{len(rect_roots)} select nets taken over, "
        f"{len(rewires)} pins rewired, {len(net_names) + len(inverters)} new nets, "
        f"{sum(1 for m in reuse.values() if not m[1])} base nets reused")


if __name__ == "__main__":
    main()
