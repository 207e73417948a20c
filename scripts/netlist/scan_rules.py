#!/usr/bin/env python3
# Scan rules on the final netlist
import argparse
import itertools
import re
import sys

from scan_chains import flops_of, plain_name, read_scandef

MAX_CONE_CELLS = 400
MAX_CONE_LEAVES = 14


# Liberty groups as (type, arguments, attributes, children)
def parse_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'"[^"]*"|[{};]|[^{};"]+', text)
    root = ("root", "", {}, [])
    stack = [root]
    pending = ""
    for match in tokens:
        token = match.group(0)
        if token == "{":
            head = re.match(r"\s*(\w+)\s*\((.*)\)\s*$", pending, re.S)
            group = (head.group(1), head.group(2).strip().strip('"'), {}, []) if head else ("?", "", {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            pending = ""
        elif token == "}":
            stack.pop()
            pending = ""
        elif token == ";":
            attribute = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*$", pending, re.S)
            if attribute:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip('"').strip()
            pending = ""
        else:
            pending += token
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.kind = "logic"
        self.clock = None
        self.enable = None
        self.clear = None
        self.is_macro = False


def read_cells(paths, macro_paths):
    cells = {}
    for path in paths + macro_paths:
        library = parse_liberty(path)
        for group in library[3][0][3] if library[3] else []:
            if group[0] != "cell":
                continue
            cell = Cell(group[1])
            cell.is_macro = path in macro_paths
            if "clock_gating_integrated_cell" in group[2]:
                cell.kind = "clock_gate"
            for child in group[3]:
                if child[0] in ("pin", "bus"):
                    direction = child[2].get("direction", "")
                    name = child[1].split("[")[0]
                    if direction == "input":
                        cell.inputs.add(name)
                    elif direction == "output":
                        cell.outputs[name] = child[2].get("function") or child[2].get("state_function")
                elif child[0] == "ff":
                    cell.kind = "flop"
                    cell.clock = child[2].get("clocked_on")
                    cell.clear = child[2].get("clear")
                elif child[0] == "latch":
                    cell.kind = "latch"
                    cell.enable = child[2].get("enable")
                    cell.clear = child[2].get("clear")
            if cell.is_macro:
                cell.kind = "macro"
            cells[cell.name] = cell
    return cells


# Liberty function to a Python function over a dictionary of pin values
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            result = f"({inner})"
        elif token == "!":
            result = f"(1 - {primary()})"
        elif token in ("0", "1"):
            result = token
        elif token in pins:
            result = f"v[{token!r}]"
        else:
            raise ValueError(f"unknown name {token} in function {text}")
        while peek() == "'":
            take()
            result = f"(1 - {result})"
        return result

    def conjunction():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"unread end of function {text}")
    return eval(f"lambda v: {expression}")


def normal_net(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


# Ports and instances of the flat netlist
def read_netlist(path, cells):
    with open(path) as stream:
        text = stream.read()
    statements = text.split(";")
    inputs = set()
    outputs = set()
    instances = {}
    instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for statement in statements:
        declaration = re.match(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*$", statement)
        if declaration:
            names = [declaration.group(5)]
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                names = [f"{declaration.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (inputs if declaration.group(1) == "input" else outputs).update(names)
            continue
        match = instance_pattern.match(statement)
        if not match or match.group(1) in ("module", "wire"):
            continue
        master = match.group(1)
        if master not in cells:
            sys.exit(f"scan_rules: cell {master} of {match.group(2)} is in no Liberty file given")
        pins = {}
        for pin, net in pin_pattern.findall(match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                parts = [normal_net(part) for part in net.strip("{}").split(",")]
                for bit, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{bit}]"] = part
            elif net:
                pins[pin] = normal_net(net)
        instances[normal_net(match.group(2))] = (master, pins)
    return inputs, outputs, instances


class Design:
    def __init__(self, cells, inputs, outputs, instances):
        self.cells = cells
        self.inputs = inputs
        self.outputs = outputs
        self.instances = instances
        self.driver = {}
        for name, (master, pins) in instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.outputs:
                    self.driver[net] = (name, pin)
        self.kinds = {}
        for cell in cells.values():
            function = None
            if len(cell.inputs) == 1 and len(cell.outputs) == 1:
                function = next(iter(cell.outputs.values())) or ""
                source = next(iter(cell.inputs))
                plain = function.replace(" ", "")
                if plain in (source, f"({source})"):
                    self.kinds[cell.name] = "buffer"
                elif plain in (f"!{source}", f"!({source})"):
                    self.kinds[cell.name] = "inverter"

    def kind(self, instance):
        master = self.instances[instance][0]
        return self.kinds.get(master, self.cells[master].kind)

    # Follow buffers and inverters back from a net: the first other driver, and the inversion
    def through_buffers(self, net):
        inverted = False
        while net in self.driver:
            instance, _ = self.driver[net]
            kind = self.kind(instance)
            if kind not in ("buffer", "inverter"):
                break
            inverted ^= kind == "inverter"
            master, pins = self.instances[instance]
            net = pins[next(iter(self.cells[master].inputs))]
        return net, inverted

    # The function of a net over its leaves: ports, register and macro outputs and the given forced nets
    def cone(self, net, forced):
        forced = dict(forced, **{"1'b0": 0, "1'b1": 1})
        leaves = []
        order = []
        seen = set()

        def visit(current):
            if current in seen:
                return
            seen.add(current)
            if current in forced or current in self.inputs or current not in self.driver:
                leaves.append(current)
                return
            instance, pin = self.driver[current]
            master, pins = self.instances[instance]
            cell = self.cells[master]
            if cell.kind != "logic" and self.kinds.get(master) is None:
                leaves.append(current)
                return
            if len(order) > MAX_CONE_CELLS:
                raise ValueError(f"cone of {net} has over {MAX_CONE_CELLS} cells")
            for input_pin in cell.inputs:
                visit(pins.get(input_pin, ""))
            order.append((current, instance, pin))

        visit(net)
        variable = [leaf for leaf in leaves if leaf not in forced]
        if len(variable) > MAX_CONE_LEAVES:
            raise ValueError(f"cone of {net} has {len(variable)} free leaves")
        compiled = {}
        for current, instance, pin in order:
            master, pins = self.instances[instance]
            cell = self.cells[master]
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(cell.outputs[pin], cell.inputs)
            order[order.index((current, instance, pin))] = (current, compiled[key], pins, cell.inputs)

        def evaluate(assignment):
            values = dict(forced)
            values.update(assignment)
            values[""] = 0
            for current, function, pins, cell_inputs in order:
                values[current] = function({p: values[pins.get(p, "")] for p in cell_inputs})
            return values[net]

        return variable, evaluate


# Describe a net's function in a mode: the port it follows, a constant, or a failure text
def follows(design, net, forced):
    variable, evaluate = design.cone(net, forced)
    table = {}
    for values in itertools.product((0, 1), repeat=len(variable)):
        table[values] = evaluate(dict(zip(variable, values)))
    outputs = set(table.values())
    if len(outputs) == 1:
        return f"constant {outputs.pop()}", variable
    for index, leaf in enumerate(variable):
        if all(result == values[index] for values, result in table.items()):
            return f"port {leaf}" if leaf in design.inputs else f"net {leaf}", variable
        if all(result != values[index] for values, result in table.items()):
            return f"inverted port {leaf}" if leaf in design.inputs else f"inverted net {leaf}", variable
    return "a function of " + ", ".join(variable), variable


class Report:
    def __init__(self, path):
        self.stream = open(path, "w")
        self.failures = 0

    def line(self, text=""):
        self.stream.write(text + "\n")

    def rule(self, name, passed, text, items=()):
        status = "PASS" if passed else "FAIL"
        self.failures += 0 if passed else 1
        self.line(f"scan-rules: {name} {status} {text}")
        print(f"scan-rules: {name} {status} {text}")
        for item in items:
            self.line(f"    {item}")


def main():
    parser = argparse.ArgumentParser(description="Scan rules on a flat netlist and its scan definition.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scandef", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty file")
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode-cell", required=True,
                        help="buffer whose input and output nets are held at 1 in shift and capture")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "reg_clk", "tap_tck"])
    parser.add_argument("--resets", nargs="+", default=["core_rst_n", "reg_rst_n", "tap_trst_n"])
    parser.add_argument("--off-chain-clock", default="tap_tck", help="registers on this clock stay off the chains")
    parser.add_argument("--first-stage", default="*stage1_q*", help="registers that may not end a chain")
    parser.add_argument("--balance-pct", type=float, default=1.0)
    parser.add_argument("--macro-enables", nargs="+", default=["A_MEN", "A_BIST_MEN"])
    parser.add_argument("--macro-clocks", nargs="+", default=["A_CLK", "A_BIST_CLK"])
    args = parser.parse_args()

    cells = read_cells([args.liberty], args.macro_liberty)
    inputs, outputs, instances = read_netlist(args.netlist, cells)
    design = Design(cells, inputs, outputs, instances)
    chains = read_scandef(args.scandef)
    report = Report(args.report)
    report.line(f"Scan rules of {args.netlist} with {args.scandef}")
    report.line(f"{len(instances)} instances, {len(chains)} chains")
    print(f"scan-rules: {len(instances)} instances read, {len(chains)} chains")

    # Test mode, as the mode constraints hold it, at both pins of the test-mode cell
    test_mode = {}
    if args.test_mode_cell in instances and design.kind(args.test_mode_cell) == "buffer":
        test_mode = {net: 1 for net in instances[args.test_mode_cell][1].values()}
        report.rule("test_mode", True, f"nets {', '.join(sorted(test_mode))} of {args.test_mode_cell} held at 1")
    else:
        report.rule("test_mode", False, f"no buffer {args.test_mode_cell} in the netlist")
    modes = {
        "shift": dict(test_mode, **{args.scan_enable: 1}),
        "capture": dict(test_mode, **{args.scan_enable: 0}),
    }

    # Clock source of each clocked pin: buffers, inverters and clock gates back to a port
    gates_on_path = {}

    def clock_source(net):
        path_gates = []
        inverted = False
        for _ in range(200):
            net, flipped = design.through_buffers(net)
            inverted ^= flipped
            if net in design.inputs:
                return net, inverted, path_gates, None
            if net not in design.driver:
                return None, inverted, path_gates, f"undriven net {net}"
            instance, pin = design.driver[net]
            if design.kind(instance) != "clock_gate":
                return None, inverted, path_gates, f"{instance} ({design.instances[instance][0]}) on the clock path"
            path_gates.append(instance)
            net = design.instances[instance][1]["CLK"]
        return None, inverted, path_gates, f"clock path of over 200 gates at {net}"

    sequential = {name: master for name, (master, pins) in instances.items()
                  if cells[master].kind in ("flop", "latch")}
    clock_of = {}
    falling = set()
    clock_problems = []
    clock_count = {}
    for name, master in sorted(sequential.items()):
        cell = cells[master]
        pin = cell.clock if cell.kind == "flop" else cell.enable.lstrip("!")
        net = instances[name][1].get(pin)
        source, inverted, path_gates, problem = clock_source(net) if net else (None, False, [], f"pin {pin} open")
        if problem:
            clock_problems.append(f"{name}: {problem}")
        elif source not in args.clocks:
            clock_problems.append(f"{name}: clocked from port {source}, not a clock port")
        else:
            clock_of[name] = source
            if inverted:
                falling.add(name)
            clock_count[source] = clock_count.get(source, 0) + 1
            for gate in path_gates:
                gates_on_path.setdefault(gate, set()).add(source)
    for name, (master, pins) in sorted(instances.items()):
        if cells[master].kind != "macro":
            continue
        for pin in args.macro_clocks:
            source, inverted, path_gates, problem = clock_source(pins[pin]) if pin in pins else (None, False, [], "open")
            if problem or source not in args.clocks or inverted:
                clock_problems.append(f"{name}/{pin}: {problem or f'port {source}, inverted {inverted}'}")
            else:
                for gate in path_gates:
                    gates_on_path.setdefault(gate, set()).add(source)
    report.line()
    report.rule("clocks", not clock_problems,
                f"{len(clock_of)} of {len(sequential)} registers and latches clocked from a port through buffers, "
                f"inverters and clock gates only ("
                + ", ".join(f"{clock} {count}" for clock, count in sorted(clock_count.items()))
                + f"), {len(falling)} of them on the inverted clock",
                clock_problems)

    # Clock gates open in shift, with the test enable driven by scan_en
    gate_problems = []
    gate_names = sorted(name for name, (master, _) in instances.items() if cells[master].kind == "clock_gate")
    for gate in gate_names:
        pins = instances[gate][1]
        try:
            described, _ = follows(design, pins.get("SCE", ""), test_mode)
        except ValueError as error:
            gate_problems.append(f"{gate}: {error}")
            continue
        if described != f"port {args.scan_enable}":
            gate_problems.append(f"{gate}: SCE is {described}, not port {args.scan_enable}")
    unused = [gate for gate in gate_names if gate not in gates_on_path]
    report.line()
    report.rule("clock_gates", not gate_problems and gate_names != [],
                f"{len(gate_names) - len(gate_problems)} of {len(gate_names)} clock gates have SCE driven by "
                f"{args.scan_enable}, so they are open in shift; {len(unused)} drive no register",
                gate_problems + [f"{gate}: drives no register or macro clock" for gate in unused])

    # Asynchronous resets from a reset port, or tied off, in shift and capture
    reset_problems = []
    reset_count = {}
    roots = {}
    for name, master in sorted(sequential.items()):
        cell = cells[master]
        if not cell.clear:
            continue
        pin = cell.clear.lstrip("!")
        net = instances[name][1].get(pin, "")
        root, inverted = design.through_buffers(net)
        roots.setdefault((root, inverted), []).append(name)
    for (root, inverted), members in sorted(roots.items()):
        for mode, forced in modes.items():
            try:
                described, _ = follows(design, root, forced)
            except ValueError as error:
                reset_problems.append(f"{len(members)} registers on {root} in {mode}: {error}")
                continue
            if inverted:
                described = described.replace("inverted ", "") if described.startswith("inverted") else \
                    ("inverted " + described if not described.startswith("constant") else
                     f"constant {1 - int(described[-1])}")
            accepted = described == "constant 1" or any(described == f"port {port}" for port in args.resets)
            if not accepted:
                reset_problems.append(f"{len(members)} registers (first {members[0]}) have their reset from "
                                      f"{described} in {mode}")
            elif mode == "capture":
                reset_count[described] = reset_count.get(described, 0) + len(members)
    report.line()
    report.rule("resets", not reset_problems,
                "every asynchronous reset follows a reset port or is tied off in shift and capture ("
                + ", ".join(f"{source} {count}" for source, count in sorted(reset_count.items())) + ")",
                reset_problems)

    # Macro enables held off in shift
    enable_problems = []
    macros = sorted(name for name, (master, _) in instances.items() if cells[master].kind == "macro")
    for name in macros:
        for pin in args.macro_enables:
            net = instances[name][1].get(pin)
            try:
                described, _ = follows(design, net, modes["shift"]) if net else ("open", [])
            except ValueError as error:
                described = str(error)
            if described != "constant 0":
                enable_problems.append(f"{name}/{pin} is {described} in shift")
    report.line()
    report.rule("macro_enables", not enable_problems and macros != [],
                f"{len(macros)} macros with {', '.join(args.macro_enables)} held at 0 in shift", enable_problems)

    # Chains as the netlist connects them, from scan_out back to scan_in
    chain_problems = []
    lockup_problems = []
    ending_problems = []
    on_chain = {}
    lengths = {}
    lockup_count = 0
    scan_enable_roots = {}
    first_stage = re.compile(".*".join(re.escape(part) for part in args.first_stage.split("*")))
    for number in sorted(chains):
        elements = chains[number]["elements"]
        flops = flops_of(chains[number])
        lengths[number] = len(flops)
        net = chains[number]["stop"]
        expected_source = chains[number]["start"]
        if net not in outputs:
            chain_problems.append(f"chain {number}: stop pin {net} is not an output port")
            continue
        if expected_source not in inputs:
            chain_problems.append(f"chain {number}: start pin {expected_source} is not an input port")
            continue
        problem = None
        for element in reversed(elements):
            source, inverted = design.through_buffers(net)
            name = element["name"]
            if name not in instances:
                problem = f"{name} is not in the netlist"
                break
            if design.driver.get(source, (None, None))[0] != name or inverted:
                found = design.driver.get(source, (source, ""))[0]
                problem = f"the link into {net} comes from {found}{' inverted' if inverted else ''}, " \
                          f"the scan definition gives {name}"
                break
            master, pins = instances[name]
            net = pins.get(element["in"], "")
            on_chain[name] = number
            if name in falling:
                problem = f"{name} takes its clock inverted"
                break
            if not element["lockup"]:
                scan_enable_roots.setdefault(pins.get("SCE", ""), []).append(name)
        if problem is None:
            source, inverted = design.through_buffers(net)
            if source != expected_source or inverted:
                problem = f"the first element takes {source}{' inverted' if inverted else ''}, not {expected_source}"
        if problem:
            chain_problems.append(f"chain {number}: {problem}")

        # A lockup latch wherever the chain changes clock, clocked by the launching register
        previous = None
        between = []
        for element in elements:
            if element["lockup"]:
                between.append(element["name"])
                continue
            name = element["name"]
            if previous is not None:
                launch, capture = clock_of.get(previous), clock_of.get(name)
                if launch != capture:
                    if len(between) != 1:
                        lockup_problems.append(f"chain {number}: {previous} ({launch}) to {name} ({capture}) "
                                               f"through {len(between)} lockup latches")
                    else:
                        latch = between[0]
                        latch_net = instances[latch][1].get("GATE_N", "")
                        launch_net = instances[previous][1].get("CLK", "")
                        if latch_net != launch_net and clock_of.get(latch) != launch:
                            lockup_problems.append(f"chain {number}: {latch} is not clocked by {launch}")
                        lockup_count += 1
                elif between:
                    lockup_problems.append(f"chain {number}: lockup latch {between[0]} between two {launch} registers")
            previous = name
            between = []
        if flops and first_stage.fullmatch(plain_name(flops[-1]["name"])):
            ending_problems.append(f"chain {number} ends on {flops[-1]['name']}")
    total = sum(lengths.values())
    report.line()
    report.rule("chains", not chain_problems,
                f"{len(chains)} chains traced from scan_out to scan_in as the scan definition orders them, "
                f"{total} registers", chain_problems)
    for number in sorted(lengths):
        report.line(f"    chain {number:2d} length {lengths[number]:5d}")
    longest, shortest = max(lengths.values()), min(lengths.values())
    spread = 100.0 * (longest - shortest) / longest
    report.rule("balance", spread <= args.balance_pct,
                f"chain lengths {shortest} to {longest}, a spread of {spread:.2f}% against {args.balance_pct}%")
    report.rule("lockups", not lockup_problems,
                f"{lockup_count} lockup latches, one at each change of clock along a chain", lockup_problems)
    report.rule("chain_ends", not ending_problems,
                f"no chain ends on a register matching {args.first_stage}", ending_problems)

    # Scan enable of every chain register
    enable_problems = []
    for net, members in sorted(scan_enable_roots.items()):
        try:
            described, _ = follows(design, net, test_mode)
        except ValueError as error:
            described = str(error)
        if described != f"port {args.scan_enable}":
            enable_problems.append(f"{len(members)} registers (first {members[0]}) take SCE from {described}")
    report.rule("scan_enable", not enable_problems,
                f"every chain register takes SCE from {args.scan_enable}", enable_problems)

    # Every register on a chain, or listed with its reason
    listed = []
    missing = []
    for name, master in sorted(sequential.items()):
        if name in on_chain:
            continue
        if clock_of.get(name) == args.off_chain_clock:
            listed.append(f"{name}: on {args.off_chain_clock}, the TAP's clock, kept off the chains")
        else:
            missing.append(f"{name} ({master}, clock {clock_of.get(name)}): on no chain")
    report.line()
    report.rule("coverage", not missing,
                f"{len(on_chain)} registers and latches on chains, {len(listed)} listed off them, "
                f"{len(missing)} unaccounted", missing)
    report.line("  Off the chains:")
    for item in listed:
        report.line(f"    {item}")

    report.line()
    verdict = "PASS" if report.failures == 0 else f"FAIL, {report.failures} rules broken"
    report.line(f"scan-rules: {verdict}")
    print(f"scan-rules: {verdict}, report in {args.report}")
    sys.exit(0 if report.failures == 0 else 1)


if __name__ == "__main__":
    main()
