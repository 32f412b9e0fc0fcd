#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Cells of a functional ECO, from two netlists
# ============================================================================
"""Writes the cells that the ECO layout adds, as a Tcl list for eco.tcl.

The patched RTL is synthesised alone. Registers keep their names in both
netlists, but gates and nets do not, so the logic of the patch is taken from
the new netlist as cones: the data input of every register that the base
lacks, and every kept net that names an ECO term. A cone ends at a register,
a port or a macro pin that the base layout also has.
"""

import argparse
import glob
import random
import re
import sys

CELL_RE = re.compile(r"^\s*(\S+)\s+(\S+|\\\S+ )\s*\(\s*$")
PIN_RE = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path):
    """Cells as {name: (type, {pin: net})} and the module's input ports."""
    cells = {}
    inputs = set()
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    in_module = False
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("module "):
            in_module = True
        elif stripped.startswith("input ") and in_module:
            inputs.add(clean(stripped.rstrip(";").split()[-1]))
        elif stripped.startswith("assign "):
            raise SystemExit(f"{path}: assign statements are not expected: {stripped}")
        else:
            match = CELL_RE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                cell_type = match.group(1)
                name = clean(match.group(2))
                pins = {}
                index += 1
                while not lines[index].strip().startswith(");"):
                    pin = PIN_RE.match(lines[index])
                    if not pin:
                        raise SystemExit(f"{path}:{index + 1}: unparsed line: {lines[index]}")
                    pins[pin.group(1)] = clean(pin.group(2))
                    index += 1
                cells[name] = (cell_type, pins)
        index += 1
    return cells, inputs


def read_directions(liberty_files):
    """Output pins of every Liberty cell, as {cell type: {pin}}."""
    outputs = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def read_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


def is_register(cell_type):
    return cell_type.startswith(("DFF", "SDF"))


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, base_cells, eco_cells, eco_inputs, outputs):
        self.base_cells = base_cells
        self.cells = eco_cells
        self.inputs = eco_inputs
        self.outputs = outputs
        self.driver = {}
        for name, (cell_type, pins) in eco_cells.items():
            for pin, net in pins.items():
                if cell_type in outputs and pin in outputs[cell_type]:
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.net_ref = {}
        self.new_cells = []
        self.base_match = {}
        self.signature = {}
        self.new_registers = [name for name, (cell_type, _) in eco_cells.items()
                              if is_register(cell_type) and name not in base_cells]

    def match_base(self, base_cells, base_inputs, functions):
        """Indexes the base netlist's nets by their function of the registers,
        ports and macro pins, over random patterns."""
        self.functions = functions
        base_driver = {}
        for name, (cell_type, pins) in base_cells.items():
            for pin, net in pins.items():
                if cell_type in self.outputs and pin in self.outputs[cell_type]:
                    base_driver[net] = (name, pin)
        base_signature = {}
        for net, (name, pin) in base_driver.items():
            cell_type = base_cells[name][0]
            if cell_type.startswith(("BUF", "ICG", "TIE")) or self.is_macro(cell_type):
                continue
            value = simulate(net, base_cells, base_driver, base_inputs, functions, base_signature)
            self.base_match.setdefault(value, []).append((name, pin, net))
        self.base = (base_cells, base_driver, base_inputs)

    def find_base(self, net):
        """A base net equal to a net of the new netlist, or its complement,
        checked exactly: (reference, inverted) or None."""
        value = self.eco_signature(net)
        eco = (self.cells, self.driver, self.inputs)
        for inverted, key in ((False, value), (True, ~value & MASK)):
            for name, pin, base_net in self.base_match.get(key, []):
                if exactly_equal(net, eco, base_net, self.base, self.functions, inverted):
                    return ["base", name, pin], inverted
        return None

    def eco_signature(self, net):
        return simulate(net, self.cells, self.driver, self.inputs, self.functions, self.signature)

    def net_name(self, net):
        return "eco_" + re.sub(r"[^\w\[\].]", "_", net)

    def reference(self, net):
        """What a net of the new netlist is in the base layout."""
        if net in self.net_ref:
            return self.net_ref[net]
        if net in self.driver:
            name, pin = self.driver[net]
            cell_type, pins = self.cells[name]
            if is_register(cell_type):
                if name in self.base_cells:
                    ref = ["base", name, pin]
                else:
                    ref = ["new", self.net_name(net)]
            elif self.is_macro(cell_type):
                if name not in self.base_cells:
                    raise SystemExit(f"macro {name} is not in the base netlist")
                ref = ["base", name, pin]
            elif cell_type.startswith("ICG"):
                raise SystemExit(f"a data cone reaches the clock gate {name}")
            elif self.base_match and self.find_base(net):
                source, inverted = self.find_base(net)
                if inverted:
                    ref = ["new", self.net_name(net)]
                    self.new_cells.append(["eco_" + name.strip("_"), "INVx1_ASAP7_75t_R",
                                           [["A", source], ["Y", ref]]])
                else:
                    ref = source
            elif cell_type.startswith("BUF"):
                ref = self.reference(pins["A"])
            else:
                ref = ["new", self.net_name(net)]
                self.net_ref[net] = ref
                self.copy_cell(name)
                return ref
        elif net in self.inputs:
            ref = ["port", net]
        else:
            raise SystemExit(f"net {net} has no driver in the new netlist")
        self.net_ref[net] = ref
        return ref

    def is_macro(self, cell_type):
        return not cell_type.endswith("_ASAP7_75t_R") and not cell_type.endswith("_ASAP7_75t_L") \
            and not cell_type.endswith("_ASAP7_75t_SL")

    def copy_cell(self, name):
        cell_type, pins = self.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in self.outputs[cell_type]:
                connections.append([pin, ["new", self.net_name(net)]])
            else:
                connections.append([pin, self.reference(net)])
        self.new_cells.append(["eco_" + name.strip("_"), cell_type, connections])

    def copy_register(self, name):
        cell_type, pins = self.cells[name]
        clock_net = pins["CLK"]
        neighbours = sorted(other for other, (other_type, other_pins) in self.cells.items()
                            if is_register(other_type) and other in self.base_cells
                            and other_pins.get("CLK") == clock_net)
        if not neighbours:
            raise SystemExit(f"register {name}: no base register shares its clock {clock_net}")
        data = self.reference(pins["D"])
        output = ["new", self.net_name(pins["QN"])]
        self.net_ref[pins["QN"]] = output
        return [name, cell_type, data, output, neighbours]


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def source_pattern(key):
    return random.Random(key).getrandbits(PATTERNS)


def source_key(net, cells, driver, functions):
    """Name of the source that drives a net, or None for a gate's output."""
    if net not in driver:
        return "net:" + net
    name, pin = driver[net]
    cell_type = cells[name][0]
    if is_register(cell_type) or cell_type not in functions or pin not in functions[cell_type]:
        return f"pin:{name}/{pin}"
    return None


def cone_sources(net, cells, driver, functions, limit):
    """Sources in a net's cone, or None when there are more than limit."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        key = source_key(top, cells, driver, functions)
        if key:
            found.add(key)
            if len(found) > limit:
                return None
            continue
        name, _ = driver[top]
        stack.extend(cells[name][1].values())
    return found


def simulate(net, cells, driver, inputs, functions, memo, override=None, mask=None):
    """The net's values over the random patterns. Registers, ports, macro
    pins and undriven nets are sources, each seeded by its name, so that the
    same source has the same values in both netlists."""
    stack = [net]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        key = source_key(top, cells, driver, functions)
        if key:
            memo[top] = override[key] if override is not None else source_pattern(key)
            stack.pop()
            continue
        name, pin = driver[top]
        cell_type, pins = cells[name]
        expression = functions[cell_type][pin]
        needed = [pins[input_pin] for input_pin in re.findall(r"[A-Za-z_]\w*", expression)
                  if input_pin in pins]
        missing = [other for other in needed if other not in memo]
        if missing:
            stack.extend(missing)
            continue
        values = {input_pin: memo[pins[input_pin]] for input_pin in pins if pins[input_pin] in memo}
        memo[top] = eval(expression, {}, values) & (MASK if mask is None else mask)
        stack.pop()
    return memo[net]


EXACT_LIMIT = 20


def exactly_equal(eco_net, eco, base_net, base, functions, inverted):
    """Compares two nets over every value of their sources. Each is given as
    (cells, driver, inputs). Cones with more sources than EXACT_LIMIT are
    taken as different."""
    eco_sources = cone_sources(eco_net, eco[0], eco[1], functions, EXACT_LIMIT)
    base_sources = cone_sources(base_net, base[0], base[1], functions, EXACT_LIMIT)
    if eco_sources is None or base_sources is None:
        return False
    keys = sorted(eco_sources | base_sources)
    if len(keys) > EXACT_LIMIT:
        return False
    width = 1 << len(keys)
    mask = (1 << width) - 1
    override = {}
    for index, key in enumerate(keys):
        block = 1 << (index + 1)
        unit = ((1 << (block // 2)) - 1) << (block // 2)
        override[key] = unit * (mask // ((1 << block) - 1))
    eco_value = simulate(eco_net, *eco, functions, {}, override, mask)
    base_value = simulate(base_net, *base, functions, {}, override, mask)
    if inverted:
        base_value = ~base_value & mask
    return eco_value == base_value


# ----------------------------------------------------------------------------
# Loads that a root term does not reach
# ----------------------------------------------------------------------------

def is_endpoint(cell_type, functions):
    """A pin of a register, macro, partition or clock gate, where a cone ends."""
    return is_register(cell_type) or cell_type not in functions or cell_type.startswith("ICG")


def load_map(cells, outputs):
    loads = {}
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if not (cell_type in outputs and pin in outputs[cell_type]):
                loads.setdefault(net, []).append((name, pin))
    return loads


def output_nets(cell_type, pins, outputs):
    return [net for pin, net in pins.items() if cell_type in outputs and pin in outputs[cell_type]]


def fanout_endpoints(net, cells, loads, outputs, functions):
    """Endpoint pins that a net reaches through gates, and the gates passed."""
    found = set()
    gates = set()
    seen = set()
    stack = [net]
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        for name, pin in loads.get(top, []):
            cell_type, pins = cells[name]
            if is_endpoint(cell_type, functions):
                found.add((name, pin))
            else:
                gates.add(name)
                stack.extend(output_nets(cell_type, pins, outputs))
    return found, gates


def fanin_cells(net, cells, driver, functions):
    """Gates in a net's cone, up to registers, ports and macro pins."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        if source_key(top, cells, driver, functions):
            continue
        name, _ = driver[top]
        found.add(name)
        stack.extend(cells[name][1].values())
    return found


def root_net(inst, pin, cells, driver):
    """The output of the first cell ahead of a pin that is not a buffer."""
    net = cells[inst][1][pin]
    while net in driver and cells[driver[net][0]][0].startswith("BUF"):
        net = cells[driver[net][0]][1]["A"]
    return net


def residual_joins(patch, functions, term, root_inst, root_pin, pin_terms):
    """A root term is ORed in at the root of a pin's tree. Logic that
    synthesis built from the same sources without that tree does not see the
    term (in run MS18 the address lists' enables were taken from the freeze
    term's inputs, not from its root). Every endpoint that the term reaches
    in the new netlist is compared, over the random patterns, with the base
    netlist after the root join. Where some differ, the nearest base net is
    sought whose loads on the way to them, and off the root's cone, can take
    the term (ORed in, or its complement ANDed in) so that every endpoint
    that the net reaches equals the new netlist. The equivalence of the
    finished layout is left to sign-off. Returns the joins as
    [term, kind, base driver, [load pins]]."""
    base_cells, base_driver, base_inputs = patch.base
    eco_cells, eco_driver, eco_inputs = patch.cells, patch.driver, patch.inputs
    outputs = patch.outputs
    eco_memo = {}
    term_value = simulate(term, eco_cells, eco_driver, eco_inputs, functions, eco_memo)
    root = root_net(root_inst, root_pin, base_cells, base_driver)
    base_memo = {}
    root_value = simulate(root, base_cells, base_driver, base_inputs, functions, base_memo)
    eco_loads = load_map(eco_cells, outputs)
    base_loads = load_map(base_cells, outputs)
    # Synthesis may take the term's function from its sources rather than
    # from its kept net, so the endpoints are those that the new registers
    # in the term's cone reach
    sources = [key[4:].rsplit("/", 1) for key in cone_sources(term, eco_cells, eco_driver, functions, 10 ** 6)
               if key.startswith("pin:")]
    reached = set()
    for name, pin in sources:
        if name in base_cells or not is_register(eco_cells[name][0]):
            continue
        reached |= fanout_endpoints(eco_cells[name][1][pin], eco_cells, eco_loads, outputs, functions)[0]
    reached = sorted((name, pin) for name, pin in reached
                     if name in base_cells and pin in base_cells[name][1])

    def eco_value(name, pin):
        return simulate(eco_cells[name][1][pin], eco_cells, eco_driver, eco_inputs, functions, eco_memo)

    # A pin target takes the OR of its own term
    pin_values = {tuple(pin_name.rsplit("/", 1)):
                  simulate(pin_term, eco_cells, eco_driver, eco_inputs, functions, eco_memo)
                  for pin_name, pin_term in pin_terms.items()}

    def differing(cells, memo, endpoints):
        return [(name, pin) for name, pin in endpoints
                if simulate(cells[name][1][pin], cells, base_driver, base_inputs, functions, memo)
                | pin_values.get((name, pin), 0) != eco_value(name, pin)]

    misses = differing(base_cells, {root: root_value | term_value}, reached)
    print(f"eco_patch: term {term}: {len(reached)} endpoints reached, {len(misses)} differ after the root join: {misses[:12]}")
    if not misses:
        return []
    root_cone = fanin_cells(root, base_cells, base_driver, functions)
    miss_cones = set()
    order = []
    for name, pin in misses:
        net = base_cells[name][1][pin]
        miss_cones |= fanin_cells(net, base_cells, base_driver, functions)
        order.append(net)
    # Nearest first: breadth-first from the endpoints that differ
    candidates = []
    seen = set()
    while order:
        following = []
        for net in order:
            if net in seen or net not in base_driver:
                continue
            seen.add(net)
            candidates.append(net)
            name, _ = base_driver[net]
            if not is_endpoint(base_cells[name][0], functions):
                following.extend(base_cells[name][1].values())
        order = following
    # Of the nets that serve, the one whose moved loads reach the fewest
    # endpoints beyond those that differ, so that the gate stays off paths
    # that do not need the term (in a first trial of MS18 the nearest net
    # also fed the response flops, from a late-clocked flag, -84.7 ps at SS);
    # then the nearest
    best = None
    for distance, net in enumerate(candidates):
        moved = [(name, pin) for name, pin in base_loads.get(net, [])
                 if name not in root_cone and (name in miss_cones or (name, pin) in misses)]
        if not moved:
            continue
        net_value = simulate(net, base_cells, base_driver, base_inputs, functions, base_memo)
        cells = dict(base_cells)
        for name, pin in moved:
            cell_type, pins = cells[name]
            cells[name] = (cell_type, dict(pins, **{pin: net + "#eco"}))
        beyond = set()
        for name, pin in moved:
            cell_type, pins = cells[name]
            if is_endpoint(cell_type, functions):
                beyond.add((name, pin))
            else:
                for output in output_nets(cell_type, pins, outputs):
                    beyond |= fanout_endpoints(output, cells, base_loads, outputs, functions)[0]
        checked = sorted((name, pin) for name, pin in set(reached) | beyond if name in eco_cells)
        extra = len(beyond - set(misses))
        if best is not None and (extra, distance) >= best[0]:
            continue
        for kind, value in (("or", net_value | term_value), ("and_not", net_value & ~term_value & MASK)):
            memo = {root: root_value | term_value, net + "#eco": value}
            if not differing(cells, memo, checked):
                driver_name, driver_pin = base_driver[net]
                best = ((extra, distance), [term, kind, ["base", driver_name, driver_pin],
                                            [f"{name}/{pin}" for name, pin in sorted(moved)]])
                break
    if best is not None:
        print(f"eco_patch: term {term}: the join reaches {best[0][0]} endpoints beyond those that differ")
        return [best[1]]
    raise SystemExit(f"ECO term {term}: {len(misses)} endpoints differ after the root join, "
                     f"and no base net takes the term for them: {misses[:4]}")


def tcl(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[\w.\[\]/]+", text) and "[" not in text:
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesised netlist of the base RTL")
    parser.add_argument("--eco", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files or patterns")
    parser.add_argument("--term", action="append", default=[], help="kept net of an ECO term")
    parser.add_argument("--root", action="append", default=[],
                        help="TERM=INST/PIN: a term ORed in at the root of that pin's tree")
    parser.add_argument("--pin", action="append", default=[],
                        help="TERM=INST/PIN: a term ORed in at that pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_cells, base_inputs = read_netlist(args.base)
    eco_cells, eco_inputs = read_netlist(args.eco)
    liberty = sorted(path for pattern in args.liberty for path in glob.glob(pattern))
    if not liberty:
        raise SystemExit("no Liberty files")
    outputs = read_directions(liberty)
    patch = Patch(base_cells, eco_cells, eco_inputs, outputs)
    functions = read_functions(liberty)
    patch.match_base(base_cells, base_inputs, functions)

    # Registers of the base must be the same registers in the new netlist
    lost = sorted(name for name, (cell_type, _) in base_cells.items()
                  if is_register(cell_type) and name not in eco_cells)
    if lost:
        raise SystemExit(f"registers of the base missing from the new netlist: {lost[:5]}")

    # New registers first, so that every cone can end at them
    for name in patch.new_registers:
        cell_type, pins = eco_cells[name]
        patch.net_ref[pins["QN"]] = ["new", patch.net_name(pins["QN"])]
    registers = [patch.copy_register(name) for name in sorted(patch.new_registers)]

    terms = []
    for net in args.term:
        if net not in patch.driver:
            raise SystemExit(f"ECO term {net} is not driven in the new netlist")
        terms.append([net, patch.reference(net)])

    pin_terms = {}
    for target in args.pin:
        term, pin_name = target.split("=", 1)
        pin_terms[pin_name] = term
    joins = []
    for root in args.root:
        term, pin_name = root.split("=", 1)
        if term not in args.term:
            raise SystemExit(f"root term {term} is not a --term")
        inst, pin = pin_name.rsplit("/", 1)
        if inst not in base_cells or pin not in base_cells[inst][1]:
            raise SystemExit(f"the base netlist has no pin {pin_name}")
        joins.extend(residual_joins(patch, functions, term, inst, pin, pin_terms))

    with open(args.out, "w") as handle:
        handle.write("# Generated by flow/eco_patch.py from\n")
        handle.write(f"#   {args.base}\n#   {args.eco}\n")
        handle.write(f"set eco_registers {{\n")
        for register in registers:
            handle.write(f"  {tcl(register)}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for cell in patch.new_cells:
            handle.write(f"  {tcl(cell)}\n")
        handle.write("}\n")
        handle.write("set eco_terms {\n")
        for term in terms:
            handle.write(f"  {tcl(term)}\n")
        handle.write("}\n")
        handle.write("set eco_joins {\n")
        for join in joins:
            handle.write(f"  {tcl(join)}\n")
        handle.write("}\n")
    for term, kind, source, moved in joins:
        print(f"eco_patch: term {term} also joins at {source[1]}/{source[2]} ({kind}) for {len(moved)} loads")
    print(f"eco_patch: {len(registers)} registers, {len(patch.new_cells)} gates, {len(terms)} terms, "
          f"{len(joins)} further joins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
