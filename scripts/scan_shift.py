#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
SRAM = [f"{PDK}/sg13g2_sram/verilog/{name}.v" for name in (
    "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
    "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist")]
CELLS = [f"{PDK}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{PDK}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
TESTBENCH = os.path.join(ROOT, "tb/scan_shift_tb.sv")

CHAINS = 16
CLOCKS = ("clk_dsp", "hclk")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_REGISTER = re.compile(r"sg13g2_(dfrbp\w*|dlh\w*|dll\w*)$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
SYNCHRONIZER_FIRST = r"stage1_q"
Q_DELAY_NS = 0.1
DETAIL_LINES = 3
COMPILE_TIMEOUT = 900
EXPORT_TIMEOUT = 600

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)|(/\*.*?\*/|//[^\n]*)|(\S)",
                   re.S)


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, comment, other = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "word", word
        elif number is not None:
            yield "number", number
        else:
            yield "mark", other


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("word", "endmodule"):
            statement = []
            yield [token]
        elif token == ("mark", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)


def split_top(items, separator=","):
    parts = [[]]
    depth = 0
    for item in items:
        if item[0] == "mark" and item[1] in "({[":
            depth += 1
        elif item[0] == "mark" and item[1] in ")}]":
            depth -= 1
        if depth == 0 and item == ("mark", separator):
            parts.append([])
        else:
            parts[-1].append(item)
    return [part for part in parts if part]


def nets_of(items, ports):
    """Net names of a pin or assign expression, most significant first; constants give None."""
    if not items:
        return []
    if items[0] == ("mark", "{"):
        nets = []
        for part in split_top(items[1:-1]):
            nets.extend(nets_of(part, ports))
        return nets
    if items[0][0] == "number":
        return [None]
    name = items[0][1]
    if len(items) >= 4 and items[1] == ("mark", "["):
        return [f"{name}[{items[2][1]}]"]
    if name in ports and ports[name][1] is not None:
        return [f"{name}[{bit}]" for bit in ports[name][1]]
    return [name]


def cell_directions(paths):
    """Output pins of every kit cell and macro model."""
    outputs = {}
    module = None
    for path in paths:
        for line in open(path, errors="replace"):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if found and module:
                outputs[module].update(name.strip() for name in found.group(1).split(",") if name.strip())
    return outputs


def read_netlist(path, outputs):
    netlist = Netlist()
    text = open(path, errors="replace").read()
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == ("word", "module"):
            if netlist.top is not None:
                raise ValueError(f"more than one module in {path}; a flat netlist is expected")
            netlist.top = statement[1][1]
            continue
        if head == ("word", "endmodule") or head == ("word", "wire"):
            continue
        if head in (("word", "input"), ("word", "output"), ("word", "inout")):
            rest = statement[1:]
            bits = None
            if rest and rest[0] == ("mark", "["):
                high, low = int(rest[1][1]), int(rest[3][1])
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
                rest = rest[5:]
            for item in rest:
                if item[0] in ("name", "word"):
                    netlist.ports[item[1]] = (head[1], bits)
                    if head[1] == "input":
                        for net in nets_of([item], netlist.ports):
                            netlist.drivers[net] = ("port", net)
            continue
        if head == ("word", "assign"):
            left, right = split_top(statement[1:], "=")
            for target, source in zip(nets_of(left, netlist.ports), nets_of(right, netlist.ports)):
                if target is not None and source is not None:
                    netlist.drivers[target] = ("assign", source)
            continue

        # Instance
        cell = head[1]
        index = 1
        if statement[index] == ("mark", "#"):
            depth = 0
            while True:
                index += 1
                if statement[index] == ("mark", "("):
                    depth += 1
                elif statement[index] == ("mark", ")"):
                    depth -= 1
                    if depth == 0:
                        break
            index += 1
        name = statement[index][1]
        pins = {}
        for connection in split_top(statement[index + 2:-1]):
            if connection[0] != ("mark", ".") or len(connection) < 4:
                raise ValueError(f"{name}: only named pin connections are read")
            pin = connection[1][1]
            nets = nets_of(connection[3:-1], netlist.ports)
            pins[pin] = nets
            if pin in outputs.get(cell, ()):
                for net in nets:
                    if net is not None:
                        netlist.drivers[net] = (name, pin)
        netlist.cells[name] = cell
        netlist.pins[name] = pins
    if netlist.top is None:
        raise ValueError(f"no module in {path}")
    return netlist


def pin_net(netlist, instance, pin):
    nets = netlist.pins[instance].get(pin) or [None]
    return nets[0]


def trace(netlist, net, through_gates=False):
    """Follow a net back through buffers, inverters, assigns and, for clocks, scan-enabled clock gates."""
    inversions = 0
    gates = []
    visited = set()
    while True:
        if net is None:
            return ("unconnected", None), inversions, gates
        if net in visited:
            return ("loop", net), inversions, gates
        visited.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net), inversions, gates
        if driver[0] == "port":
            return driver, inversions, gates
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver
        cell = netlist.cells[instance]
        if BUFFER.match(cell) and pin == "X":
            net = pin_net(netlist, instance, "A")
        elif INVERTER.match(cell) and pin == "Y":
            inversions += 1
            net = pin_net(netlist, instance, "A")
        elif through_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
            gates.append(instance)
            net = pin_net(netlist, instance, "CLK")
        else:
            return (instance, pin), inversions, gates


def describe(source):
    kind, name = source
    if kind == "port":
        return f"port {name}"
    if kind in ("unconnected", "undriven", "loop"):
        return f"{kind} net {name}" if name else kind
    return f"{kind}/{name}"


def read_listing(path):
    chains = {}
    problems = []
    current = None
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        if line[0].isspace():
            if current is None:
                problems.append(f"listing line {number}: instance before any chain line")
                continue
            chains[current][2].append(re.sub(r"\\(.)", r"\1", line.strip()))
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
            problems.append(f"listing line {number}: not 'chain N CLOCK LENGTH': {line.strip()}")
            current = None
            continue
        current = int(fields[1])
        if current in chains:
            problems.append(f"listing: chain {current} appears twice")
        chains[current] = (fields[2], int(fields[3]), [])
    for chain, (clock, length, flops) in sorted(chains.items()):
        if clock not in CLOCKS:
            problems.append(f"listing: chain {chain} is on unknown clock {clock}")
        if length != len(flops):
            problems.append(f"listing: chain {chain} claims {length} flops and names {len(flops)}")
        if length == 0:
            problems.append(f"listing: chain {chain} is empty")
    missing = sorted(set(range(CHAINS)) - set(chains))
    extra = sorted(set(chains) - set(range(CHAINS)))
    if missing:
        problems.append(f"listing: no chain {', '.join(map(str, missing))}")
    if extra:
        problems.append(f"listing: chain {', '.join(map(str, extra))} has no scan port")
    return chains, problems


def check_netlist(netlist, chains):
    """Structural checks. Returns the design-wide problems, each chain's problems and each chain's inversion parity."""
    problems = []
    chain_problems = {chain: [] for chain in chains}
    parity = {chain: 0 for chain in chains}

    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    plain = sorted(name for name, cell in netlist.cells.items() if PLAIN_REGISTER.match(cell))
    listed = {}
    twice = []
    for chain, (clock, length, flops) in chains.items():
        for flop in flops:
            if flop in listed:
                twice.append(flop)
            listed[flop] = chain
    if twice:
        problems.append(f"{len(twice)} flops are listed twice: {' '.join(twice[:5])}")
    total = sum(length for clock, length, flops in chains.values())
    print(f"netlist: {len(scan_flops)} scan flops, listing: {total} in {len(chains)} chains")
    if len(scan_flops) != total:
        problems.append(f"netlist has {len(scan_flops)} scan flops and the listing {total}")
    unlisted = sorted(scan_flops - set(listed))
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are on no chain: {' '.join(unlisted[:5])}")
    if plain:
        problems.append(f"{len(plain)} registers have no scan twin: {' '.join(plain[:5])}")

    gates_checked = {}
    for chain, (clock, length, flops) in sorted(chains.items()):
        issues = chain_problems[chain]
        absent = [flop for flop in flops if flop not in netlist.cells]
        not_scan = [flop for flop in flops if flop in netlist.cells and flop not in scan_flops]
        if absent:
            issues.append(f"{len(absent)} listed flops are not in the netlist: {' '.join(absent[:5])}")
        if not_scan:
            issues.append(f"{len(not_scan)} listed cells are not scan flops: {' '.join(not_scan[:5])}")
        if absent or not_scan:
            continue
        if re.search(SYNCHRONIZER_FIRST, flops[-1]):
            issues.append(f"the chain ends on a synchronizer's first stage, {flops[-1]}")

        # Links, scan_in to scan_out
        broken = []
        previous = ("port", f"scan_in[{chain}]")
        for flop in flops + [None]:
            if flop is None:
                source, inversions, _ = trace(netlist, f"scan_out[{chain}]")
                where = f"scan_out[{chain}]"
            else:
                source, inversions, _ = trace(netlist, pin_net(netlist, flop, "SCD"))
                where = f"SCD of {flop}"
            parity[chain] ^= inversions & 1
            if source != previous:
                broken.append(f"{where} comes from {describe(source)}, the listing has {describe(previous)} before it")
            if flop is not None:
                previous = (flop, "Q")
        issues.extend(broken[:DETAIL_LINES])
        if len(broken) > DETAIL_LINES:
            issues.append(f"{len(broken) - DETAIL_LINES} more links differ from the listing "
                          f"({len(broken)} of {length + 1})")

        # Scan enable and clock
        bad_enable = []
        bad_clock = []
        for flop in flops:
            source, inversions, _ = trace(netlist, pin_net(netlist, flop, "SCE"))
            if source != ("port", "scan_en") or inversions % 2:
                bad_enable.append(f"{flop} ({describe(source)}{', inverted' if inversions % 2 else ''})")
            source, inversions, gates = trace(netlist, pin_net(netlist, flop, "CLK"), through_gates=True)
            if source != ("port", clock) or inversions % 2:
                bad_clock.append(f"{flop} ({describe(source)}{', inverted' if inversions % 2 else ''})")
            for gate in gates:
                if gate not in gates_checked:
                    enable, gate_inversions, _ = trace(netlist, pin_net(netlist, gate, "SCE"))
                    gates_checked[gate] = enable == ("port", "scan_en") and gate_inversions % 2 == 0
                    if not gates_checked[gate]:
                        problems.append(f"clock gate {gate} has its test enable on {describe(enable)}, not scan_en")
        if bad_enable:
            issues.append(f"{len(bad_enable)} flops have SCE off scan_en: {' '.join(bad_enable[:3])}")
        if bad_clock:
            issues.append(f"{len(bad_clock)} flops are not clocked by {clock}: {' '.join(bad_clock[:3])}")
    return problems, chain_problems, parity


def export_netlist(database, workdir):
    netlist = os.path.join(workdir, "netlist_from_db.v")
    script = os.path.join(workdir, "export.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {{{database}}}\nwrite_verilog -remove_cells {{}} {{{netlist}}}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True,
                          timeout=EXPORT_TIMEOUT)
    if done.returncode != 0 or not os.path.exists(netlist):
        raise RuntimeError(f"openroad could not write a netlist from {database}: "
                           f"{done.stdout[-1000:]}{done.stderr[-1000:]}")
    return netlist


def delayed_netlist(path, netlist, outputs, kit_source, workdir):
    """Copy of the netlist for Icarus, with a delay on every flop output and no instance named like a net.

    The kit's flops switch Q in zero time, so behind a zero-delay clock tree a flop whose clock passes more
    buffers sees its neighbour's new Q in the same time step and the chain loses a bit. A wrapper adds
    Q_DELAY_NS on each flop output, which every clock edge then precedes. Icarus also refuses an instance that
    shares its name with a net (the spare tie cells do), so such instances are renamed in the copy.
    """
    flop_cells = {cell for cell in netlist.cells.values() if SCAN_FLOP.match(cell) or PLAIN_REGISTER.match(cell)}
    nets = set(netlist.ports)
    for pins in netlist.pins.values():
        for connected in pins.values():
            nets.update(net for net in connected if net)
    clashes = {name for name in netlist.cells if name in nets}
    counts = {"flops": 0, "renamed": 0}

    def rewrite(found):
        indent, cell, space, name, rest = found.groups()
        plain = name[1:].rstrip() if name.startswith("\\") else name
        if netlist.cells.get(plain) != cell:
            return found.group(0)
        if cell in flop_cells:
            cell = "delayed_" + cell
            counts["flops"] += 1
        if plain in clashes:
            name = f"\\{plain}_instance "
            counts["renamed"] += 1
        return f"{indent}{cell}{space}{name}{rest}"

    header = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()", re.M)
    text = header.sub(rewrite, open(path, errors="replace").read())
    expected = sum(1 for cell in netlist.cells.values() if cell in flop_cells)
    if counts["flops"] != expected or counts["renamed"] != len(clashes):
        raise RuntimeError(f"the copy for simulation wraps {counts['flops']} of {expected} flops "
                           f"and renames {counts['renamed']} of {len(clashes)} instances named like nets")
    if (nets | set(netlist.cells)) & {name + "_instance" for name in clashes}:
        raise RuntimeError("a renamed instance would clash again")
    rewritten = os.path.join(workdir, "netlist_delayed.v")
    with open(rewritten, "w") as out:
        out.write(text)

    wrappers = os.path.join(workdir, "delayed_flops.v")
    with open(wrappers, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for cell in sorted(flop_cells):
            ports = kit_source[cell]
            outputs_of_cell = [port for port in ports if port in outputs[cell]]
            inputs_of_cell = [port for port in ports if port not in outputs[cell]]
            out.write(f"module delayed_{cell} ({', '.join(ports)});\n")
            out.write(f"  output {', '.join(outputs_of_cell)};\n  input {', '.join(inputs_of_cell)};\n")
            out.write("".join(f"  wire {port}_cell;\n" for port in outputs_of_cell))
            connections = ", ".join(f".{port}({port}_cell)" if port in outputs_of_cell else f".{port}({port})"
                                    for port in ports)
            out.write(f"  {cell} flop ({connections});\n")
            out.write("".join(f"  assign #{Q_DELAY_NS} {port} = {port}_cell;\n" for port in outputs_of_cell))
            out.write("endmodule\n")
    return rewritten, wrappers


def module_ports(path):
    ports = {}
    for found in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;", open(path, errors="replace").read(), re.M):
        ports[found.group(1)] = [name.strip() for name in found.group(2).split(",")]
    return ports


def simulate(netlist_file, wrappers, chains, parity, workdir, timeout):
    """Shift results per chain, or None with a reason when the simulation gave no verdict."""
    longest = max(length for clock, length, flops in chains.values())
    cycles = max(3 * longest, 256)
    image = os.path.join(workdir, "scan_shift.vvp")
    if os.path.exists(image):
        os.remove(image)
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "scan_shift_tb",
                       f"-Pscan_shift_tb.HISTORY={cycles}", TESTBENCH, wrappers, netlist_file] + SRAM + CELLS
    built = subprocess.run(compile_command, capture_output=True, text=True, timeout=COMPILE_TIMEOUT)
    with open(os.path.join(workdir, "compile.log"), "w") as log:
        log.write(built.stdout + built.stderr)
    errors = [line for line in built.stderr.splitlines() if "error" in line.lower()]
    if built.returncode != 0 or errors or not os.path.exists(image):
        return None, "the netlist did not compile: " + ("; ".join(errors[:5]) or built.stderr[-500:])

    hclk_mask = sum(1 << chain for chain, (clock, length, flops) in chains.items() if clock == "hclk")
    inverted_mask = sum(1 << chain for chain in chains if parity[chain])
    arguments = [f"+cycles={cycles}", f"+hclk_chains={hclk_mask:x}", f"+inverted={inverted_mask:x}"]
    arguments += [f"+length{chain}={length}" for chain, (clock, length, flops) in chains.items()]
    result = subprocess.run(["vvp", "-n", image] + arguments, capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(workdir, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    results = {}
    done = False
    for line in result.stdout.splitlines():
        found = re.match(r"CHAIN (\d+) (PASS|FAIL) (.*)", line)
        if found:
            results[int(found.group(1))] = (found.group(2) == "PASS", found.group(3))
        if line.startswith("SHIFT ERROR"):
            return None, line
        if line.startswith("SHIFT DONE"):
            done = True
    if result.returncode != 0 or not done or sorted(results) != sorted(chains):
        return None, (f"the simulation gave no verdict for every chain (exit {result.returncode}): "
                      f"{result.stdout[-500:]}")
    return results, f"{cycles} cycles"


def run(arguments):
    os.makedirs(arguments.workdir, exist_ok=True)
    chains, listing_problems = read_listing(arguments.listing)

    design = arguments.design
    if design.endswith(".odb"):
        design = export_netlist(os.path.abspath(design), arguments.workdir)
    outputs = cell_directions(CELLS[:1] + SRAM)
    netlist = read_netlist(design, outputs)
    if netlist.top != "quillback_dfe":
        raise RuntimeError(f"the netlist's module is {netlist.top}, not quillback_dfe")
    problems, chain_problems, parity = check_netlist(netlist, chains)
    problems = listing_problems + problems

    # SHIFT SIMULATION
    results = None
    if listing_problems:
        note = "not run, the listing is not usable"
    else:
        netlist_file, wrappers = delayed_netlist(design, netlist, outputs, module_ports(CELLS[0]), arguments.workdir)
        results, note = simulate(netlist_file, wrappers, chains, parity, arguments.workdir, arguments.timeout)
    print(f"shift: {note}, logs in {arguments.workdir}")

    # REPORT
    failed = []
    for chain, (clock, length, flops) in sorted(chains.items()):
        issues = list(chain_problems.get(chain, []))
        if results is not None and not results[chain][0]:
            issues.append("shift: " + results[chain][1])
        if issues:
            verdict = "FAIL"
            failed.append(str(chain))
        else:
            verdict = "pass" if results is not None else "not run"
        print(f"chain {chain:2d}  {clock:8s} {length:5d}  {verdict}")
        for issue in issues:
            print(f"    {issue}")
    for problem in problems:
        print(problem)
    if results is None and not listing_problems:
        print("SCAN SHIFT FAIL: the simulation did not run to a verdict")
        return 2
    if failed or problems:
        summary = []
        if failed:
            summary.append(f"chains {' '.join(failed)}")
        if problems:
            summary.append(f"{len(problems)} design problems")
        print(f"SCAN SHIFT FAIL {', '.join(summary)}")
        return 1
    print("SCAN SHIFT PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of every chain in a gate-level netlist (Icarus).")
    parser.add_argument("design", help="gate-level netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("listing", help="chain listing written by the scan stitching stage")
    parser.add_argument("--workdir", default=os.path.join(ROOT, "build/scan_shift"))
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time limit, seconds")
    parser.add_argument("--expect-fail", metavar="EXPECTED",
                        help="pass only if the check fails and every line of this file, a regular expression, "
                             "matches a whole report line")
    arguments = parser.parse_args()

    if not arguments.expect_fail:
        try:
            return run(arguments)
        except (RuntimeError, ValueError, OSError, subprocess.TimeoutExpired) as error:
            print(f"SCAN SHIFT FAIL: {error}")
            return 2

    # Self-test: capture the report and look for the expected lines.
    report = io.StringIO()
    with contextlib.redirect_stdout(report):
        try:
            status = run(arguments)
        except (RuntimeError, ValueError, OSError, subprocess.TimeoutExpired) as error:
            print(f"SCAN SHIFT FAIL: {error}")
            status = 2
    print(report.getvalue(), end="")
    lines = [line.strip() for line in report.getvalue().splitlines()]
    missing = [pattern for pattern in (line.strip() for line in open(arguments.expect_fail)) if pattern
               and not any(re.fullmatch(pattern, line) for line in lines)]
    if status != 1 or missing:
        print(f"SCAN SHIFT SELF-TEST FAIL: exit {status}, {len(missing)} expected lines missing")
        for pattern in missing:
            print(f"    missing: {pattern}")
        return 1
    print("SCAN SHIFT SELF-TEST PASS: the bad input was rejected for the expected reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
