#!/usr/bin/env python3
# ECO cells by function

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

# Read netlists with the reader of eco_cones.py, leaving no bytecode in eco/
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import read_verilog

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "SUM", "COUT", "HI", "LO", "GCLK"}
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
ANTENNA_DIODE = "sky130_fd_sc_hd__diode_2"
BUFFER = re.compile(r"__(clk)?(buf|inv|dlygate\w*|clkdlybuf\w*)_\d+$")
SEQUENTIAL = re.compile(r"__(s?df|dl|sdl)")
UNNAMED = re.compile(r"^(_\d+_|net\d+)$")
KNEE_NET = re.compile(r"\.knee_link\.lanes\\\[(\d)\\\]\.(carry|carry_low|carry_clear|carry_set|sum)\\\[")
LOOP_NET = re.compile(r"^u_filter_long\.u_motion_loop\.(select0|next0|select1|held1|next1)\\\[")
LOOP_LANE = {"select0": 0, "next0": 0, "select1": 1, "held1": 1, "next1": 1}

ROWS = [
    ("1", "knee 0", "Knee comparison, lane 0"),
    ("1", "knee 1", "Knee comparison, lane 1"),
    ("2", "gate 0", "Link gating, lane 0 (cfg_link and above)"),
    ("2", "gate 1", "Link gating, lane 1 (cfg_link, table_valid and above)"),
    ("2", "select 0", "Link selects after select0 (next0)"),
    ("2", "select 1", "Link selects after held1 (next1)"),
    ("3", "flop", "New flops (control_link, cfg_link)"),
    ("3", "copy", "Load mux of the cfg_link copy"),
    ("3", "write", "APB write decode"),
    ("3", "read", "Read-back gates"),
    ("4", "onto select", "Inverters onto base select nets"),
    ("4", "eco_source", "Inverters on eco_source nets"),
    ("4", "inverted", "Inverters on base nets reused inverted"),
    ("4", "kept buffer", "Synthesis buffers on kept nets"),
    ("5", "tap short", "Short filter state taps and repeaters"),
    ("5", "tap knee", "Knee bit buffers"),
    ("5", "tap delay", "Delay line tap buffers"),
    ("5", "tap other", "Other taps"),
    ("6", "repair", "Timing repair buffers"),
    ("6", "slew", "Slew buffers of the sizing pass"),
    ("7", "resized", "Base cells resized"),
    ("7", "moved", "Base cells moved"),
    ("?", "unclassified", "Unclassified"),
]
GROUPS = {
    "1": "Knee comparison",
    "2": "Link gating and link selects",
    "3": "Register and copy",
    "4": "Cells around kept nets",
    "5": "Tap buffers and halfway repeaters",
    "6": "Timing and slew repair",
    "7": "Base cells changed",
    "?": "Unclassified",
}


def log(message):
    print(f"cell_functions: {message}", flush=True)


def fail(message):
    print(f"cell_functions: error: {message}", file=sys.stderr, flush=True)
    sys.exit(2)


# Tcl lists
def tcl_words(text):
    words = []
    position = 0
    length = len(text)
    while True:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            return words
        if text[position] == "{":
            depth = 1
            start = position + 1
            position += 1
            while depth:
                if position >= length:
                    raise ValueError("unbalanced braces")
                character = text[position]
                if character == "\\":
                    position += 2
                    continue
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            words.append(text[start:position - 1])
        else:
            start = position
            while position < length and not text[position].isspace():
                position += 1
            words.append(text[start:position])


def read_patch(path):
    text = Path(path).read_text()
    lists = {}
    for match in re.finditer(r"^set (\w+) \{", text, re.M):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "\\":
                position += 2
                continue
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        if depth:
            fail(f"{path} ends inside 'set {match.group(1)}', so the patch is cut short")
        lists[match.group(1)] = text[match.end():position - 1]
    for name in ("eco_cells", "eco_flops", "eco_rectify", "eco_rewires"):
        if name not in lists:
            fail(f"{path} has no 'set {name}', so it is not a whole patch from eco_cones.py")

    cells = {}
    for entry in tcl_words(lists["eco_cells"]):
        words = tcl_words(entry)
        if len(words) != 4:
            fail(f"{path}: cell entry '{entry[:60]}' has {len(words)} words, not 4")
        name, master, source, pins = words
        cells[name] = {"master": master, "source": source,
                       "pins": [tuple(tcl_words(pin)) for pin in tcl_words(pins)]}
    flops = {}
    for entry in tcl_words(lists["eco_flops"]):
        words = tcl_words(entry)
        if len(words) != 4:
            fail(f"{path}: flop entry '{entry[:60]}' has {len(words)} words, not 4")
        flops[words[0]] = {"master": words[1], "pins": [tuple(tcl_words(pin)) for pin in tcl_words(words[3])]}
    rectify = [tuple(tcl_words(entry)) for entry in tcl_words(lists["eco_rectify"])]
    if not cells or not flops:
        fail(f"{path} lists {len(cells)} cells and {len(flops)} flops, so the patch is empty or cut short")
    return cells, flops, rectify


# Database dumps from eco/cell_dump.tcl
def read_dump(path):
    cells = {}
    with_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or not fields[2].lstrip("-").isdigit() or not fields[3].lstrip("-").isdigit():
                fail(f"{path}:{number}: expected name, master, x and y separated by tabs")
            if PHYSICAL.search(fields[1]):
                continue
            pins = dict(field.split("=", 1) for field in fields[4:] if "=" in field)
            with_pins = with_pins or bool(pins)
            cells[fields[0]] = {"master": fields[1], "location": (int(fields[2]), int(fields[3])), "pins": pins}
    if not cells:
        fail(f"{path} holds no cells")
    return cells, with_pins


def connectivity(instances):
    driver = {}
    loads = defaultdict(list)
    for name, inst in instances.items():
        for pin, net in inst["pins"].items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))
    return driver, loads


class Synthesis:
    def __init__(self, path, new_flops):
        self.instances, _ = read_verilog(path)
        self.driver, self.loads = connectivity(self.instances)
        self.link_nets = set()
        for flop in new_flops:
            if flop not in self.instances:
                fail(f"new flop {flop} of the patch is not in {path}")
            self.link_nets |= {net for pin, net in self.instances[flop]["pins"].items() if pin in OUTPUT_PINS}
        self.new_flops = set(new_flops)

    def output(self, name):
        nets = [net for pin, net in self.instances[name]["pins"].items() if pin in OUTPUT_PINS]
        return nets[0] if nets else None

    def sequential(self, name):
        return bool(SEQUENTIAL.search(self.instances[name]["master"]))

    # Check whether a net depends on a new flop, through logic only
    def depends_on_link(self, net):
        stack = [net]
        seen = set()
        while stack:
            top = stack.pop()
            if top in self.link_nets:
                return True
            if top in seen or top not in self.driver:
                continue
            seen.add(top)
            name = self.driver[top]
            if self.sequential(name):
                continue
            stack.extend(net for pin, net in self.instances[name]["pins"].items() if pin not in OUTPUT_PINS)
        return False

    # Find the nearest named nets or flops that a net reaches
    # Each hit records whether only inverters and buffers lie on the way.
    def first_named(self, net):
        hits = []
        limit = None
        queue = deque([(net, 0, True)])
        seen = {net}
        while queue:
            top, depth, plain = queue.popleft()
            if limit is not None and depth > limit:
                break
            if depth > 0 and not UNNAMED.match(top):
                hits.append((top, depth, plain))
                limit = depth if limit is None else min(limit, depth)
                continue
            for name, pin in self.loads.get(top, []):
                if self.sequential(name):
                    hits.append((f"flop:{name}", depth + 1, plain))
                    limit = depth + 1 if limit is None else min(limit, depth + 1)
                    continue
                through = plain and bool(BUFFER.search(self.instances[name]["master"]))
                for output_pin, output in self.instances[name]["pins"].items():
                    if output_pin in OUTPUT_PINS and output not in seen:
                        seen.add(output)
                        queue.append((output, depth + 1, through))
        nearest = min((depth for _, depth, _ in hits), default=None)
        return [(name, plain) for name, depth, plain in hits if depth == nearest]


def net_kind(net, new_flops):
    knee = KNEE_NET.search(net)
    if knee:
        return ("knee", int(knee.group(1)))
    loop = LOOP_NET.match(net)
    if loop:
        return ("loop", LOOP_LANE[loop.group(1)])
    if net.startswith("flop:"):
        flop = net[len("flop:"):]
        if flop in new_flops:
            return ("register", "copy" if flop.startswith("u_config.") else "write")
        if flop.startswith("u_apb."):
            return ("register", "read")
        return None
    if net.startswith("u_apb."):
        return ("register", "read")
    return None


def classify_synthesized(synthesis, source):
    master = synthesis.instances[source]["master"]
    output = synthesis.output(source)
    if output is None:
        return None, f"{source} has no output pin"
    kind = net_kind(output, synthesis.new_flops)
    if kind and "__buf_" in master and kind[0] in ("knee", "loop"):
        return "kept buffer", None
    hits = [(output, True)] if kind else synthesis.first_named(output)

    # Prefer the link selects' own nets to the table select and hold that follow them
    # Synthesis folds next0 into the select1 table, so a cell before next0
    # reaches select1 at the same depth.
    nexts = [(net, plain) for net, plain in hits if re.search(r"\.next[01]\\\[", net)]
    if nexts:
        hits = nexts
    kinds = {net_kind(net, synthesis.new_flops) or ("other", net) for net, plain in hits}
    if len(kinds) != 1:
        reached = ", ".join(sorted({net for net, plain in hits})) or "no named net"
        return None, f"{source} drives {output}, which reaches {reached}"
    (group, detail), = kinds
    if group == "knee":
        return f"knee {detail}", None
    if group == "loop":
        if not synthesis.depends_on_link(output):
            return f"knee {detail}", None
        if all(plain for net, plain in hits):
            return f"select {detail}", None
        return f"gate {detail}", None
    if group == "register":
        return detail, None
    return None, f"{source} drives {output}, which reaches {detail}, no net of the link"


def classify_patch_cell(cell, synthesis, base_nets):
    source = cell["source"]
    if source == "or patch":
        return "read", None
    if source == "inverter":
        return "inverted", None
    if source.startswith("eco_source:"):
        return "eco_source", None
    if source in synthesis.instances:
        return classify_synthesized(synthesis, source)

    # eco_cones names its own inverters after the net that they serve
    if source in synthesis.driver or source in base_nets:
        if any(kind == "base" and pin in OUTPUT_PINS for pin, kind, net in cell["pins"]):
            return "onto select", None
        return "inverted", None
    return None, f"source {source} is neither a synthesized cell nor a net"


def resolve_net(net, driver, instances):
    for _ in range(16):
        if not UNNAMED.match(net) or net not in driver:
            return net
        name = driver[net]
        if not BUFFER.search(instances[name]["master"]) or "A" not in instances[name]["pins"]:
            return net
        net = instances[name]["pins"]["A"]
    return net


def classify_tap(name, eco, eco_driver, base, base_driver):
    net = eco[name]["pins"].get("A")
    if net is None:
        return None, f"{name} has no net on pin A in the ECO dump", None
    # Step back over taps and repair buffers to the base net
    for _ in range(8):
        driver = eco_driver.get(net)
        if driver is None or driver in base or not BUFFER.search(eco[driver]["master"]):
            break
        net = eco[driver]["pins"].get("A", net)
    root = resolve_net(net, base_driver, base)
    if root.startswith("u_filter_short.") and ("loop_motion" in root or ".u_motion_loop." in root):
        return "tap short", None, root
    if re.match(r"^(u_config\.)?cfg_knee\\\[", root):
        return "tap knee", None, root
    if re.search(r"\.u_(difference|history)_delay\.stages\\\[", root):
        return "tap delay", None, root
    return "tap other", None, root


def main():
    parser = argparse.ArgumentParser(description="Count the ECO's changed cells by function")
    parser.add_argument("--patch", required=True, help="eco_patch.tcl from eco/eco_cones.py")
    parser.add_argument("--synth", required=True, help="1_synth.v of the patched RTL")
    parser.add_argument("--base", required=True, help="dump of the base database (eco/cell_dump.tcl)")
    parser.add_argument("--eco", required=True, help="dump of the ECO database (eco/cell_dump.tcl)")
    parser.add_argument("--list", action="store_true", help="list every changed cell with its row")
    arguments = parser.parse_args()

    # Read the inputs
    cells, flops, rectify = read_patch(arguments.patch)
    log(f"patch: {len(cells)} cells, {len(flops)} flops, {len(rectify)} select nets taken over")
    base, base_pins = read_dump(arguments.base)
    eco, eco_pins = read_dump(arguments.eco)
    log(f"dumps: {len(base)} base cells, {len(eco)} ECO cells, fill, decap and taps left out")
    synthesis = Synthesis(arguments.synth, flops)
    log(f"synthesis: {len(synthesis.instances)} cells")
    base_driver, _ = connectivity(base)
    eco_driver, _ = connectivity(eco)
    base_nets = {net for inst in base.values() for net in inst["pins"].values()}

    # Count as count_changes does
    # A resized cell that also moved is counted in both rows.
    added, resized, moved, diodes = [], [], [], []
    for name, inst in eco.items():
        if name not in base:
            (diodes if inst["master"] == ANTENNA_DIODE else added).append(name)
            continue
        if inst["master"] == ANTENNA_DIODE:
            continue
        if inst["master"] != base[name]["master"]:
            resized.append(name)
        if inst["location"] != base[name]["location"]:
            moved.append(name)
    removed = [name for name in base if name not in eco]
    total = len(added) + len(resized) + len(moved)
    log(f"count_changes rule: {len(added)} added, {len(resized)} resized, {len(moved)} moved, "
        f"{len(removed)} removed, {len(diodes)} antenna diodes apart")

    # Sort the changed cells into rows
    rows = defaultdict(list)
    reasons = {}
    roots = {}
    for name in sorted(added):
        if name in cells:
            row, reason = classify_patch_cell(cells[name], synthesis, base_nets)
        elif name in flops:
            row, reason = "flop", None
        elif name.startswith("eco_tap_"):
            if eco_pins and base_pins:
                row, reason, roots[name] = classify_tap(name, eco, eco_driver, base, base_driver)
            else:
                row, reason = None, "the dumps have no pins, so the tap's base net is unknown"
        elif name.startswith("eco_slew_"):
            row, reason = "slew", None
        else:
            row, reason = "repair", None
        if row is None:
            row = "unclassified"
            reasons[name] = reason
        rows[row].append(name)
    rows["resized"] = sorted(resized)
    rows["moved"] = sorted(moved)

    # Print the table
    width = max(len(label) for _, _, label in ROWS) + 4
    print()
    print(f"{'Function':<{width}}{'Cells':>6}")
    print("-" * (width + 6))
    listed = 0
    for group in GROUPS:
        members = [(key, label) for number, key, label in ROWS if number == group]
        subtotal = sum(len(rows[key]) for key, _ in members)
        if group == "?" and subtotal == 0:
            continue
        print(f"{group + '. ' + GROUPS[group]:<{width}}{subtotal:>6}")
        for key, label in members:
            if group != "?":
                print(f"{'   ' + label:<{width}}{len(rows[key]):>6}")
        listed += subtotal
    print("-" * (width + 6))
    print(f"{'Added + resized + moved':<{width}}{total:>6}")
    print(f"{'Sum of the rows':<{width}}{listed:>6}")
    print()

    # Note the details a run record needs
    for name in sorted(rows["unclassified"], key=lambda item: (len(item), item)):
        print(f"unclassified: {name} ({eco[name]['master']}): {reasons[name]}")
    for key in ("tap short", "tap knee", "tap delay", "tap other"):
        found = defaultdict(list)
        for name in rows[key]:
            found[roots[name]].append(name)
        if found and (key == "tap other" or arguments.list):
            for root in sorted(found):
                print(f"{key}: {root} <- {', '.join(sorted(found[root], key=lambda item: (len(item), item)))}")
    if arguments.list:
        for name in sorted(resized, key=lambda item: (len(item), item)):
            print(f"resized: {name} {base[name]['master']} -> {eco[name]['master']}"
                  f"{', also moved' if name in moved else ''}")
        for name in sorted(set(moved) - set(resized)):
            print(f"moved: {name} {eco[name]['master']}")
    missing = sorted((name for name in cells if name not in eco), key=lambda item: (len(item), item))
    for name in missing:
        cell = cells[name]
        outputs = {net for pin, kind, net in cell["pins"] if pin in OUTPUT_PINS}
        heirs = [other for other, inst in eco.items()
                 if any(pin in OUTPUT_PINS and net in outputs for pin, net in inst["pins"].items())]
        heir = f"base cell {heirs[0]} ({eco[heirs[0]]['master']}) drives its net" if heirs else "no cell drives its net"
        print(f"not in the database: {name} ({cell['master']}, {cell['source']}), {heir}; "
              f"a dead gate reused in place is not added")
    if arguments.list:
        for number, key, label in ROWS:
            for name in rows[key]:
                if key not in ("resized", "moved"):
                    source = cells[name]["source"] if name in cells else ""
                    print(f"{number} {label}: {name} {eco[name]['master']} {source}".rstrip())
    if removed:
        print(f"removed from the base: {len(removed)} cells, not counted in the total")

    # Check the sum
    if listed != total:
        print(f"cell_functions: error: the rows hold {listed} cells, but {total} cells changed", file=sys.stderr)
        sys.exit(1)
    log(f"{total} cells added, resized or moved, all of them in the rows")


if __name__ == "__main__":
    main()
