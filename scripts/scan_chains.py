#!/usr/bin/env python3
# Scan chain tracing for the shift simulation

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CELL_MODELS = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
FLOP_PREFIXES = ("SDFH", "SDFL")
PORT_CHAINS = 8
TOP_CHAINS = 34
PORTS_AT_TOP = 4


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def net_key(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        # Bits of a port or wire, LSB first
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = 1 if msb >= lsb else -1
        return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]


def read_netlist(path):
    # Read the structural Verilog that the router writes
    text = Path(path).read_text()
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))
    modules = {}
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"{path}: expected '{value}', found '{tokens[position]}' at token {position}")
        position += 1

    def read_expression():
        # Return the bits of one connection, MSB first as written
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += read_expression()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if token == ")":
            return []
        position += 1
        if "'" in token:
            width, value = token.split("'")
            digits = value.lstrip("sS")[1:]
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
            number = int(digits.replace("_", ""), radix)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = net_key(token)
        if position < count and tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 2
                expect("]")
                step = 1 if high >= low else -1
                return [f"{name}[{index}]" for index in range(high, low - step, -step)]
            expect("]")
            return [f"{name}[{high}]"]
        return [name]

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(net_key(tokens[position + 1]))
        position += 2
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(net_key(tokens[position]))
                position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = net_key(tokens[position])
                    position += 1
                    if width:
                        module.ranges[name] = width
                    if keyword != "wire":
                        module.direction[name] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
                continue
            if keyword == "assign":
                raise NetlistError(f"{path}: assign statements are not handled ({tokens[position + 1]})")
            cell = net_key(keyword)
            name = net_key(tokens[position + 1])
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = net_key(tokens[position])
                position += 1
                expect("(")
                pins[pin] = read_expression()
                expect(")")
                if tokens[position] == ",":
                    position += 1
            position += 1
            expect(";")
            module.instances.append((cell, name, pins))
        position += 1
        modules[module.name] = module
    return modules


def cell_models(model_dir):
    # Ports of every kit cell model, read in place
    models = {}
    files = []
    for group in CELL_MODELS:
        matches = sorted(Path(model_dir).glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not matches:
            raise NetlistError(f"no {group} cell model in {model_dir}")
        files.append(matches[0])

    # Take the physical cells from the flow's empty models
    files.append(Path(model_dir) / "empty.v")
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, ports, body = match.groups()
            ports = [port.strip() for port in ports.split(",")] if ports else []
            direction = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    direction[port.strip()] = declaration.group(1)
            models[name] = (ports, direction)
    return models, [str(path) for path in files]


def read_macro(path):
    # Port directions of a macro's simulation model
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    header = re.search(r"\bmodule\s+(\w+)", text)
    if not header:
        raise NetlistError(f"{path} holds no module")
    module = Module(header.group(1))
    for declaration in re.finditer(r"\b(input|output)\s+(?:reg\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                   text):
        way, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = name.strip()
            module.direction[name] = way
            module.ports.append(name)
            if msb is not None:
                module.ranges[name] = (int(msb), int(lsb))
    return module


def output_pins(cell, models):
    # Output pins of a kit cell, through its RVT twin
    model = models.get(rvt_name(cell))
    if model is None:
        return None
    ports, direction = model
    return [port for port in ports if direction.get(port) == "output"]


def rvt_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


class Graph:
    """Drivers and loads of one module's nets"""

    def __init__(self, module, models, blocks):
        self.module = module
        self.loads = {}
        self.driver = {}
        for cell, name, pins in module.instances:
            if cell in blocks:
                outputs = {port for port, way in blocks[cell].direction.items() if way == "output"}
                widths = {port: blocks[cell].bits(port) for port in pins}
            else:
                outputs = output_pins(cell, models)
                if outputs is None:
                    raise NetlistError(f"no model for cell {cell} ({name})")
                widths = None
            for pin, bits in pins.items():
                # Name each bit of the pin, LSB first
                ordered = list(reversed(bits))
                for index, net in enumerate(ordered):
                    pin_bit = widths[pin][index] if widths and len(widths[pin]) > 1 else pin
                    if pin in outputs:
                        self.driver[net] = (cell, name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((cell, name, pin_bit))
        self.pins = {name: (cell, pins) for cell, name, pins in module.instances}

    def output_net(self, instance, pin):
        cell, pins = self.pins[instance]
        bits = pins.get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"{instance} pin {pin} is unconnected")
        return bits[0]


def is_flop(cell):
    return cell.startswith(FLOP_PREFIXES)


def follow(graph, start):
    """Scan inputs and output ports reached from a net through buffers and inverters"""
    reached = []
    pending = [(start, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and graph.module.direction.get("scan_out") == "output":
            reached.append(("port", net, None, inversions))
        for cell, name, pin in graph.loads.get(net, []):
            if is_flop(cell) and pin == "SI":
                reached.append(("flop", name, cell, inversions))
            elif cell.startswith("BUF") and pin == "A":
                pending.append((graph.output_net(name, "Y"), inversions))
            elif cell.startswith("INV") and pin == "A":
                pending.append((graph.output_net(name, "Y"), inversions + 1))
            elif pin.startswith("scan_in["):
                reached.append(("block", name, pin, inversions))
    return reached


def trace(graph, start_net, end_net, label):
    """Flops of one chain in order, and the inversions along it"""
    flops = []
    inversions = 0
    net = start_net
    while True:
        reached = follow(graph, net)
        if not reached and not flops and net == start_net:
            raise NetlistError(f"{label}: not stitched ({net} reaches no scan flop)")
        if not reached:
            raise NetlistError(f"{label}: net {net} reaches no scan input or scan output"
                               f" after {len(flops)} flops")
        if len(reached) > 1:
            names = ", ".join(item[1] for item in reached[:4])
            raise NetlistError(f"{label}: net {net} reaches {len(reached)} scan inputs or outputs ({names})"
                               f" after {len(flops)} flops")
        kind, name, cell, count = reached[0]
        inversions += count
        if kind == "port":
            if name != end_net:
                raise NetlistError(f"{label}: chain ends on {name}, not {end_net}, after {len(flops)} flops")
            return flops, inversions
        if kind == "block":
            return flops + [("block", name, cell)], inversions
        if len(flops) > 200000:
            raise NetlistError(f"{label}: loop through {name}")
        flops.append(("flop", name, cell))
        inversions += 1
        net = graph.output_net(name, "QN")


def latency(edges):
    # Count the scan_clk edges that a bit takes to reach the output
    # Time runs in half periods from the rising edge at which the bit is
    # driven. A falling-edge flop takes it at the next odd time, a rising-edge
    # one at the next even time, and the output is sampled before a rising edge.
    time = 0
    for edge in edges:
        time += 1
        if (time % 2 == 0) != (edge == "rise"):
            time += 1
    return time // 2 + 1


def edge_of(cell):
    return "fall" if cell.startswith("SDFL") else "rise"


def trace_port(port_module, models):
    graph = Graph(port_module, models, {})
    chains = {}
    errors = []
    for chain in range(PORT_CHAINS):
        label = f"rse_port chain {chain}"
        try:
            flops, inversions = trace(graph, f"scan_in[{chain}]", f"scan_out[{chain}]", label)
        except NetlistError as error:
            errors.append(str(error))
            continue
        chains[chain] = {
            "edges": [edge_of(cell) for _, _, cell in flops],
            "inversions": inversions,
            "first": flops[0][1] if flops else None,
            "last": flops[-1][1] if flops else None,
        }
    total = sum(1 for cell, _, _ in port_module.instances if is_flop(cell))
    return chains, errors, total


def trace_top(top_module, port_module, models, port_chains, macros):
    graph = Graph(top_module, models, dict(macros, rse_port=port_module))
    blocks = {name: pins for cell, name, pins in top_module.instances if cell == "rse_port"}
    chains = {}
    errors = []
    for chain in range(TOP_CHAINS):
        label = f"rse_top chain {chain}"
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        edges = []
        inversions = 0
        try:
            flops, count = trace(graph, start, end, label)
            edges += [edge_of(cell) for kind, _, cell in flops if kind == "flop"]
            inversions += count
            if flops and flops[-1][0] == "block":
                _, instance, pin = flops[-1]
                inner = int(pin[len("scan_in["):-1])
                if instance != f"u_port{chain // 8}" or inner != chain % 8:
                    raise NetlistError(f"{label}: reaches {instance} {pin}, expected u_port{chain // 8}"
                                       f" scan_in[{chain % 8}]")
                if inner not in port_chains:
                    raise NetlistError(f"{label}: rse_port chain {inner} did not trace")
                edges += port_chains[inner]["edges"]
                inversions += port_chains[inner]["inversions"]
                bits = list(reversed(blocks[instance].get("scan_out", [])))
                if len(bits) != PORT_CHAINS:
                    raise NetlistError(f"{label}: {instance} scan_out has {len(bits)} bits connected")
                more, count = trace(graph, bits[inner], end, label + " after " + instance)
                if any(kind == "block" for kind, _, _ in more):
                    raise NetlistError(f"{label}: passes through a second partition")
                edges += [edge_of(cell) for _, _, cell in more]
                inversions += count
        except NetlistError as error:
            errors.append(str(error))
            continue
        chains[chain] = {"edges": edges, "inversions": inversions}
    total = sum(1 for cell, _, _ in top_module.instances if is_flop(cell))
    return chains, errors, total


def constant(width, value):
    return f"{width}'d{value}"


def write_bench(path, module, chains, count, fill):
    # Write the device instance and the chain table for the testbench
    lengths = [len(chains[chain]["edges"]) if chain in chains else 0 for chain in range(count)]
    latencies = [latency(chains[chain]["edges"]) if chain in chains else 0 for chain in range(count)]
    inverted = [chains[chain]["inversions"] % 2 if chain in chains else 0 for chain in range(count)]
    traced = [1 if chain in chains else 0 for chain in range(count)]
    fill = fill or max(lengths)
    cycles = 2 * fill + max(latencies)
    lines = [
        f"// Generated by scripts/scan_chains.py from the {module.name} netlist; do not edit",
        f"localparam int CHAINS = {count};",
        f"localparam int FILL = {fill};",
        f"localparam int CYCLES = {cycles};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int LATENCY [CHAINS] = '{{{', '.join(map(str, latencies))}}};",
        f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};",
        f"localparam bit TRACED [CHAINS] = '{{{', '.join(map(str, traced))}}};",
        f"localparam string LEVEL = \"{module.name}\";",
        "",
    ]
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        if port == "scan_clk":
            connections.append(f".{port}(scan_clk)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif port in ("scan_mode", "scan_en"):
            connections.append(f".{port}(1'b1)")
        elif module.direction.get(port) == "input":
            connections.append(f".{port}({constant(width, 0)})")
        else:
            connections.append(f".{port}()")
    Path(path).write_text("\n".join(lines) + "\n")
    instance = [f"// Generated by scripts/scan_chains.py from the {module.name} netlist; do not edit",
                f"{module.name} dut ("]
    instance.append(",\n".join(f"  {connection}" for connection in connections))
    instance.append(");")
    Path(path).with_name("scan_dut.svh").write_text("\n".join(instance) + "\n")
    return lengths, latencies


def write_models(path, netlists, models, blocks):
    # Write thin LVT and SLVT wrappers around the kit's RVT models
    used = set()
    for modules in netlists:
        for module in modules.values():
            used.update(cell for cell, _, _ in module.instances)
    lines = ["// Generated by scripts/scan_chains.py: LVT and SLVT cells on the kit's RVT models; do not edit"]
    for cell in sorted(used):
        if cell in models or cell in blocks or not cell.endswith(("_L", "_SL")):
            continue
        twin = rvt_name(cell)
        if twin not in models:
            raise NetlistError(f"no model for cell {cell}")
        ports, _ = models[twin]
        direction = models[twin][1]
        if not ports:
            lines.append(f"module {cell};")
            lines.append("endmodule")
            continue
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {direction[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {twin} twin ({connections});")
        lines.append("endmodule")
    missing = sorted(cell for cell in used if not cell.endswith(("_L", "_SL")) and cell not in models
                     and cell not in blocks)
    if missing:
        raise NetlistError(f"no model for cells {', '.join(missing[:5])}")
    Path(path).write_text("\n".join(lines) + "\n")


def command_trace(arguments):
    models, model_files = cell_models(arguments.models)
    print(f"scan: reading {arguments.port}", flush=True)
    port_modules = read_netlist(arguments.port)
    if "rse_port" not in port_modules:
        fail(f"{arguments.port} holds no module rse_port")
    port_module = port_modules["rse_port"]
    port_chains, port_errors, port_total = trace_port(port_module, models)
    for error in port_errors:
        print(f"FAIL {error}", flush=True)
    chained = sum(len(chain["edges"]) for chain in port_chains.values())
    for chain in sorted(port_chains):
        edges = port_chains[chain]["edges"]
        falling = edges.count("fall")
        if not falling:
            order = "all rising-edge"
        elif edges[:falling] == ["fall"] * falling:
            order = f"{falling} falling-edge first"
        else:
            order = f"{falling} falling-edge, some after rising-edge ones"
        print(f"scan: rse_port chain {chain}, {len(edges)} flops, {order},"
              f" {port_chains[chain]['inversions']} inversions, latency {latency(edges)}", flush=True)
    print(f"scan: rse_port has {port_total} scan flops, {chained} on traced chains", flush=True)
    errors = list(port_errors)
    if not port_errors and chained != port_total:
        errors.append(f"rse_port: {port_total - chained} scan flops are on no chain")
        print(f"FAIL {errors[-1]}", flush=True)

    netlists = [port_modules]
    if arguments.level == "port":
        module, chains, count = port_module, port_chains, PORT_CHAINS
    else:
        print(f"scan: reading {arguments.top}", flush=True)
        top_modules = read_netlist(arguments.top)
        if "rse_top" not in top_modules:
            fail(f"{arguments.top} holds no module rse_top")
        netlists.append(top_modules)
        module = top_modules["rse_top"]
        macros = {}
        for path in arguments.macro:
            macro = read_macro(path)
            macros[macro.name] = macro
        chains, top_errors, top_total = trace_top(module, port_module, models, port_chains, macros)
        for error in top_errors:
            print(f"FAIL {error}", flush=True)
        for chain in sorted(chains):
            edges = chains[chain]["edges"]
            print(f"scan: rse_top chain {chain}, {len(edges)} flops, {chains[chain]['inversions']} inversions,"
                  f" latency {latency(edges)}", flush=True)
        own = sum(len(chains[chain]["edges"]) for chain in chains if chain >= PORTS_AT_TOP * PORT_CHAINS)
        print(f"scan: rse_top has {top_total} scan flops of its own, {own} on traced chains", flush=True)
        errors += top_errors
        if top_total != own:
            errors.append(f"rse_top: {top_total - own} scan flops of its own are on no chain")
            print(f"FAIL {errors[-1]}", flush=True)
        count = TOP_CHAINS

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths, latencies = write_bench(out / "scan_chains.svh", module, chains, count, arguments.fill)
    write_models(out / "cell_wrappers.v", netlists, models, {"rse_port", *(Path(path).stem for path in arguments.macro)})
    print(f"scan: {len(chains)} of {count} chains traced, longest {max(lengths)} flops", flush=True)
    files = model_files + [str(out / "cell_wrappers.v"), arguments.simulate or arguments.port]
    if arguments.level == "top":
        files += arguments.macro + [arguments.top]
    (out / "files.f").write_text("\n".join(files + [f"-I{out}", arguments.bench]) + "\n")
    if errors:
        print(f"FAIL scan trace: {len(errors)} errors", flush=True)
        return 1
    print("scan trace: PASS", flush=True)
    return 0


def command_break(arguments):
    # Copy a netlist with one scan input moved to the wrong net
    models, _ = cell_models(arguments.models)
    modules = read_netlist(arguments.netlist)
    module = modules["rse_port"]
    graph = Graph(module, models, {})
    flops, _ = trace(graph, f"scan_in[{arguments.chain}]", f"scan_out[{arguments.chain}]", "break")
    if arguments.position < 2 or arguments.position >= len(flops):
        fail(f"position {arguments.position} is outside chain {arguments.chain} of {len(flops)} flops")
    victim = flops[arguments.position][1]
    wrong = graph.output_net(flops[arguments.position - 2][1], "QN")
    text = Path(arguments.netlist).read_text()
    escaped = ("\\" + victim + " ") if re.search(r"[^A-Za-z0-9_]", victim) else victim + " "
    start = text.find(" " + escaped)
    if start < 0:
        fail(f"instance {victim} not found in {arguments.netlist}")
    end = text.find(";", start)
    block = text[start:end]
    bus_bit = "[" in wrong and wrong.split("[")[0] in module.ranges
    wrong_text = wrong if bus_bit or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", wrong) else "\\" + wrong + " "
    changed, replaced = re.subn(r"\.SI\((?:\\\S+ |[^)]*)\)", lambda _: f".SI({wrong_text})", block, count=1)
    if replaced != 1:
        fail(f"no SI pin on {victim}")
    Path(arguments.out).write_text(text[:start] + changed + text[end:])
    print(f"scan: {arguments.out}: SI of {victim} (chain {arguments.chain}, flop {arguments.position})"
          f" moved to {wrong}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains for the shift simulation")
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--level", choices=["port", "top"], required=True)
    tracing.add_argument("--port", required=True, help="netlist holding module rse_port")
    tracing.add_argument("--top", help="netlist holding module rse_top")
    tracing.add_argument("--models", required=True, help="folder of the kit's cell models")
    tracing.add_argument("--bench", required=True, help="testbench source")
    tracing.add_argument("--out", required=True)
    tracing.add_argument("--macro", action="append", default=[],
                         help="simulation model of a macro at the top, named after its module")
    tracing.add_argument("--simulate", help="rse_port netlist that the simulation reads (default: --port)")
    tracing.add_argument("--fill", type=int, default=0, help="bits of each pattern (default: longest chain)")
    breaking = commands.add_parser("break")
    breaking.add_argument("--netlist", required=True)
    breaking.add_argument("--models", required=True)
    breaking.add_argument("--chain", type=int, required=True)
    breaking.add_argument("--position", type=int, required=True)
    breaking.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace" and arguments.level == "top" and not arguments.top:
        parser.error("--level top needs --top")
    try:
        status = command_trace(arguments) if arguments.command == "trace" else command_break(arguments)
    except (NetlistError, OSError) as error:
        fail(str(error))
    sys.exit(status)


if __name__ == "__main__":
    main()
