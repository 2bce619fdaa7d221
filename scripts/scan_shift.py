#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py  Scan chain trace and shift simulation
# ==============================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

CHAINS = 16
PATTERN = 256

SCAN_FLOP = re.compile(r"sg13g2_s(df|edf)\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_(df|dl[hl])\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w+$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\w+$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s,{}]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)
STATEMENT = re.compile(r"^\s*(?!module\b)[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)


class ScanError(Exception):
    pass


# ==============================================================================
# Netlist
# ==============================================================================

class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise ScanError(f"{path}: expected one flat module, found {len(modules)}")

        body = text[text.index(";") + 1:]
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(body):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        # Nets joined by assign statements share one representative.
        self.parent = {}
        for left, right in ASSIGN.findall(body):
            self.join(left.strip(), right.strip())

        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "assign", "input", "output", "wire"):
                continue
            pins = {pin: self.net(net) for pin, net in PIN.findall(connections) if net}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in ("Q", "Q_N", "X", "Y", "GCLK"):
                    self.drivers[net] = (name, pin)
                elif pin in ("A", "SCD"):
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise ScanError(f"{path}: no instances read")
        statements = len(STATEMENT.findall(body))
        if statements != len(self.cells):
            raise ScanError(f"{path}: {statements - len(self.cells)} instance statements not parsed")

        self.port_of = {}
        for port in self.ports:
            self.port_of.setdefault(self.net(port), []).append(port)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net(self, name):
        return self.find(name.strip())


# ==============================================================================
# Chain trace
# ==============================================================================

def reached(netlist, net):
    """Scan inputs and scan ports behind a net, through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_of.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if pin == "SCD" and SCAN_FLOP.match(cell):
                found.append(("flop", name, parity))
            elif pin == "A" and BUFFER.match(cell):
                stack.append((netlist.pins[name].get("X"), parity))
            elif pin == "A" and INVERTER.match(cell):
                stack.append((netlist.pins[name].get("Y"), parity ^ 1))
    return found


def clock_path(netlist, net, cache):
    """Root port of a clock net, the gates above it (nearest first) and its inversion."""
    start = net
    steps = []
    while net not in cache:
        if net in netlist.port_of:
            cache[net] = (netlist.port_of[net][0], (), 0)
            break
        driver = netlist.drivers.get(net)
        cell = netlist.cells[driver[0]] if driver else ""
        if BUFFER.match(cell) or INVERTER.match(cell):
            steps.append((net, None, int(bool(INVERTER.match(cell)))))
            net = netlist.pins[driver[0]].get("A")
        elif CLOCK_GATE.match(cell):
            steps.append((net, driver[0], 0))
            net = netlist.pins[driver[0]].get("CLK")
        else:
            cache[net] = (None, (), 0)
            break
        if len(steps) > 100:
            cache[net] = (None, (), 0)
            break

    root, gates, inverted = cache[net]
    for step, gate, flip in reversed(steps):
        if gate:
            gates = (gate,) + gates
        inverted ^= flip
        cache[step] = (root, gates, inverted)
    return cache[start]


def trace_chains(netlist, chain_count):
    chains = []
    errors = []
    owner = {}
    clocks = {}

    for index in range(chain_count):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        if scan_in not in netlist.ports or scan_out not in netlist.ports:
            errors.append(f"chain {index}: no port {scan_in} or {scan_out}")
            continue

        flops = []
        parity = 0
        net = netlist.net(scan_in)
        while True:
            found = reached(netlist, net)
            last = flops[-1] if flops else scan_in
            if not found:
                errors.append(f"chain {index}: cut after {last} ({len(flops)} flops), "
                              f"nothing reads its output")
                break
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:3])
                errors.append(f"chain {index}: forks after {last} into {names}")
                break
            kind, name, step_parity = found[0]
            parity ^= step_parity
            if kind == "port":
                if name != scan_out:
                    errors.append(f"chain {index}: ends on {name}")
                break
            if name in owner:
                errors.append(f"chain {index}: reaches {name}, already on chain {owner[name]}")
                break
            owner[name] = index
            flops.append(name)
            pins = netlist.pins[name]
            if "Q" in pins:
                net = pins["Q"]
            elif "Q_N" in pins:
                net = pins["Q_N"]
                parity ^= 1
            else:
                errors.append(f"chain {index}: {name} drives no net")
                break

        if not flops and not any(error.startswith(f"chain {index}:") for error in errors):
            errors.append(f"chain {index}: holds no flop")
        roots = {clock_path(netlist, netlist.pins[name].get("CLK"), clocks)[0] for name in flops}
        if None in roots:
            errors.append(f"chain {index}: a flop's clock does not trace to a port")
        if len(roots) > 1:
            errors.append(f"chain {index}: crosses clock domains {sorted(r for r in roots if r)}")
        chains.append({"index": index, "flops": flops, "invert": parity,
                       "clock": "/".join(sorted(r for r in roots if r))})

    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    orphans = [name for name in scan_flops if name not in owner]
    if orphans:
        errors.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    plain = [name for name, cell in netlist.cells.items() if PLAIN_FLOP.match(cell)]
    if plain:
        errors.append(f"{len(plain)} flops or latches without scan, first {plain[0]}")
    return chains, errors, len(scan_flops)


# ==============================================================================
# Shift simulation
# ==============================================================================

def stream(chain, length):
    """Bits shifted into one chain: alternating, walking one, walking zero, LFSR."""
    bits = []
    state = ((0xACE1 ^ (chain * 0x1F3B)) & 0xFFFF) or 1
    for index in range(length):
        if index < 64:
            bits.append((index + chain) & 1)
        elif index < 128:
            bits.append(int((index - 64) % 16 == chain % 16))
        elif index < 192:
            bits.append(int((index - 128) % 16 != chain % 16))
        else:
            feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
            state = (state >> 1) | (feedback << 15)
            bits.append(state & 1)
    return bits


def write_sim_netlist(source, target, flop_types, wrapper_prefix):
    """Netlist copy with each scan flop type replaced by its delayed wrapper."""
    pattern = re.compile(r"^(\s*)(" + "|".join(map(re.escape, sorted(flop_types))) + r")(\s)", re.M)
    with open(source) as netlist:
        text = netlist.read()
    text, count = pattern.subn(lambda m: m.group(1) + wrapper_prefix + m.group(2) + m.group(3), text)
    with open(target, "w") as out:
        out.write(text)
    return count


def write_stimulus(path, streams, cycles):
    """One line a shift, chain 15 first."""
    with open(path, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    return path


def delayed_netlist(arguments, netlist, chains, name):
    flop_types = {cell for cell in netlist.cells.values() if SCAN_FLOP.match(cell)}
    path = os.path.join(arguments.out, name)
    wrapped = write_sim_netlist(arguments.netlist, path, flop_types, "scan_sim_")
    held = sum(len(chain["flops"]) for chain in chains)
    if wrapped != held:
        raise ScanError(f"{wrapped} scan flops given an output delay, the chains hold {held}")
    return path


def run_simulator(arguments, sources, plusargs, log_name):
    """Runs the bench on the cells and the given sources, returns the time taken."""
    command = shlex.split(arguments.simulator) + [os.path.abspath(arguments.cells)]
    command += [os.path.abspath(source) for source in sources]
    command += [os.path.abspath(arguments.bench), "--top", "scan_shift_tb"] + plusargs
    log_path = os.path.join(arguments.out, log_name)
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout, cwd=arguments.out)
        except subprocess.TimeoutExpired:
            raise ScanError(f"simulation passed its limit of {arguments.timeout} s, see {log_path}")
        except OSError as error:
            raise ScanError(f"simulator did not start: {error}")
    if result.returncode != 0:
        raise ScanError(f"simulator exited {result.returncode}, see {log_path}")
    return time.time() - start


def simulate(arguments, netlist, chains):
    out_dir = arguments.out
    cycles = max(len(chain["flops"]) for chain in chains) + PATTERN
    streams = [stream(chain["index"], cycles) for chain in chains]

    stimulus = write_stimulus(os.path.join(out_dir, "stimulus.txt"), streams, cycles)
    response = os.path.join(out_dir, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    sim_netlist = delayed_netlist(arguments, netlist, chains, "shift_netlist.v")

    elapsed = run_simulator(arguments, [sim_netlist], [
        f"+stimulus={os.path.abspath(stimulus)}", f"+response={os.path.abspath(response)}",
        f"+cycles={cycles}"], "shift_sim.log")
    if not os.path.exists(response):
        raise ScanError(f"simulator wrote no response, see {os.path.join(out_dir, 'shift_sim.log')}")

    with open(response) as source:
        lines = [line.strip() for line in source if line.strip()]
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise ScanError(f"response holds {len(lines)} lines, expected {cycles} of {CHAINS} bits")
    return compare(chains, streams, lines), elapsed, cycles


def compare(chains, streams, lines):
    """Failures of each chain: response line k is scan_out after shift k + 1."""
    failures = []
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        column = [line[CHAINS - 1 - index] for line in lines]
        expected = streams[index]
        wrong = []
        for cycle in range(length - 1, len(lines)):
            want = str(expected[cycle + 1 - length] ^ chain["invert"])
            if column[cycle] != want:
                wrong.append(cycle)
        if not wrong:
            continue
        unknown = sum(1 for cycle in wrong if column[cycle] not in "01")
        observed = observed_length(column, expected, chain["invert"])
        seen = f"matches after {observed} shifts" if observed else "matches at no length"
        failures.append(f"chain {index}: {len(wrong)} of {len(lines) - length + 1} bits wrong, "
                        f"{unknown} unknown, first after shift {wrong[0] + 1}; traced {length}, {seen}")
    return failures


def observed_length(column, expected, invert):
    """Shift count at which the response equals the stimulus, if any."""
    for length in range(1, len(column) - PATTERN + 2):
        tail = range(len(column) - PATTERN, len(column))
        if all(column[cycle] == str(expected[cycle + 1 - length] ^ invert) for cycle in tail):
            return length
    return None


# ==============================================================================
# Capture
# ==============================================================================

PROBE = "scan_capture_probe"
SHOWN = 10


def random_stream(chain, length, seed):
    generator = random.Random(seed * CHAINS + chain)
    return [generator.getrandbits(1) for _ in range(length)]


def probe_name(netlist, instance, pin):
    """Net on a pin of the netlist under test as seen from the bench."""
    net = netlist.pins[instance].get(pin)
    # A reference into a cell instance makes every cycle of the run several
    # times slower, so the net in the top module is read wherever there is one.
    name = instance if net is None else net
    if "'" in name:
        return name
    space = " " if name.startswith("\\") else ""
    return f"scan_shift_tb.dut.{name}{space}" + ("" if net else f".{pin}")


def write_probe(path, events):
    """Probe bound into the bench that writes each group of pins at its event."""
    lines = [f"module {PROBE};", "",
             "  int    file;", "  string path;", "",
             "  initial begin",
             '    if (!$value$plusargs("capture=%s", path)) $fatal(1, "needs +capture=FILE");',
             '    file = $fopen(path, "w");',
             '    if (file == 0) $fatal(1, "cannot write %s", path);',
             "  end"]
    for event, groups in events:
        lines += ["", f"  always @(scan_shift_tb.{event}) begin"]
        for label, pins in groups:
            if not pins:
                lines.append(f'    $fwrite(file, "{label} \\n");')
                continue
            lines.append(f'    $fwrite(file, "{label} %b\\n", {{')
            lines.append(",\n".join(f"      {pin}" for pin in pins))
            lines.append("    });")
        lines += ["    $fflush(file);", "  end"]
    lines += ["", "endmodule", "", f"bind scan_shift_tb {PROBE} u_capture_probe ();"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def read_values(path, widths):
    if not os.path.exists(path):
        raise ScanError(f"simulator wrote no capture values to {path}")
    values = {}
    with open(path) as source:
        for line in source:
            label, _, bits = line.rstrip("\n").partition(" ")
            values[label] = bits
    for label, width in widths.items():
        if len(values.get(label, "")) != width:
            raise ScanError(f"{path}: {label} holds {len(values.get(label, ''))} bits, expected {width}")
    return values


def capture(arguments, netlist, chains):
    out_dir = arguments.out
    cycles = max(len(chain["flops"]) for chain in chains)
    streams = [random_stream(chain["index"], cycles, arguments.seed) for chain in chains]
    stimulus = write_stimulus(os.path.join(out_dir, "stimulus.txt"), streams, cycles)
    sim_netlist = delayed_netlist(arguments, netlist, chains, "capture_netlist.v")

    # Clock of every gate and register
    gates = sorted(name for name, cell in netlist.cells.items() if CLOCK_GATE.match(cell))
    flops = [name for chain in chains for name in chain["flops"]]
    clocks = {}
    paths = {name: clock_path(netlist, netlist.pins[name].get("CLK"), clocks) for name in gates + flops}
    unrooted = [name for name, path in paths.items() if path[0] is None]
    if unrooted:
        raise ScanError(f"{len(unrooted)} clock pins trace to no port, first {unrooted[0]}")
    # A register on an inverted clock would load at the falling edge, after
    # the data that was sampled for it had moved on.
    inverted = [name for name, path in paths.items() if path[2]]
    if inverted:
        raise ScanError(f"{len(inverted)} clock pins on an inverted clock, first {inverted[0]}")

    # Probe
    def pins(names, pin):
        return [probe_name(netlist, name, pin) for name in names]

    test = [probe_name(netlist, gate, "SCE") if "slgcp" in netlist.cells[gate] else "1'b0" for gate in gates]
    events = [
        ("before_capture", [("enable", pins(gates, "GATE")), ("test", test), ("data", pins(flops, "D")),
                            ("state", pins(flops, "Q")), ("reset", pins(flops, "RESET_B"))]),
        ("after_capture", [("clock", pins(gates, "GCLK")), ("captured", pins(flops, "Q"))])]
    probe = write_probe(os.path.join(out_dir, "capture_probe.sv"), events)

    values_path = os.path.join(out_dir, "capture.txt")
    if os.path.exists(values_path):
        os.remove(values_path)
    elapsed = run_simulator(arguments, [sim_netlist, probe], [
        f"+stimulus={os.path.abspath(stimulus)}",
        f"+response={os.path.abspath(os.path.join(out_dir, 'response.txt'))}",
        f"+cycles={cycles}", f"+capture={os.path.abspath(values_path)}"], "capture_sim.log")

    widths = {label: len(names) for _, groups in events for label, names in groups}
    values = read_values(values_path, widths)
    sample = {label: dict(zip(gates if label in ("enable", "test", "clock") else flops, bits))
              for label, bits in values.items() if label in widths}
    return judge_capture(gates, flops, paths, sample), elapsed, cycles


def judge_capture(gates, flops, paths, sample):
    """Rows of the capture table, failures and the full report."""
    enable, test, clock = sample["enable"], sample["test"], sample["clock"]

    def opening(names):
        bits = [enable[name] for name in names]
        if "0" in bits:
            return "0"
        return "1" if all(bit == "1" for bit in bits) else "x"

    rows = {kind: dict.fromkeys(("gates", "registers", "differ", "changed", "unknown", "faults"), 0)
            for kind in ("closed", "open", "ungated", "unknown")}
    gate_faults = []
    seen = {}
    for gate in gates:
        want = opening((gate,) + paths[gate][1])
        got = clock[gate]
        seen[gate] = {"0": "closed", "1": "open"}.get(got, "unknown")
        rows[seen[gate]]["gates"] += 1
        if got not in "01":
            gate_faults.append(f"gate {gate}: GATE {enable[gate]}, SCE {test[gate]}, GCLK {got} after the edge")
        elif want in "01" and got != want:
            action = "passed" if got == "1" else "stopped"
            gate_faults.append(f"gate {gate}: GATE {enable[gate]}, SCE {test[gate]}, its clock {action} the edge")

    register_faults = []
    for flop in flops:
        behind = paths[flop][1]
        row = rows[seen[behind[0]] if behind else "ungated"]
        row["registers"] += 1
        data, before, after = sample["data"][flop], sample["state"][flop], sample["captured"][flop]
        where = f" behind {behind[0]}" if behind else ""
        if sample["reset"][flop] != "1":
            row["faults"] += 1
            register_faults.append(f"register {flop}{where}: RESET_B {sample['reset'][flop]} in capture")
            continue
        loads = opening(behind)
        want = data if loads == "1" else before if loads == "0" else "x"
        if data in "01" and before in "01" and data != before:
            row["differ"] += 1
        if before in "01" and after in "01" and before != after:
            row["changed"] += 1
        if want not in "01":
            row["unknown"] += 1
        elif after != want:
            row["faults"] += 1
            action = "load" if loads == "1" else "hold"
            register_faults.append(f"register {flop}{where}: Q {before}, D {data}, took {after}, should {action}")

    report = [f"{'gate':<70s} GATE SCE GCLK  seen"]
    report += [f"{gate:<70s} {enable[gate]:>4s} {test[gate]:>3s} {clock[gate]:>4s}  {seen[gate]}"
               for gate in gates]
    report += [""] + gate_faults + register_faults
    return rows, gate_faults, register_faults, report


def capture_verdict(rows, gate_faults, register_faults):
    lines = [f"{'':9s} {'gates':>6s} {'registers':>10s} {'D != Q':>7s} {'changed':>8s} "
             f"{'unknown':>8s} {'faults':>7s}"]
    for kind, row in rows.items():
        if kind == "unknown" and not row["gates"]:
            continue
        gates = "-" if kind == "ungated" else str(row["gates"])
        lines.append(f"{kind:9s} {gates:>6s} {row['registers']:10d} {row['differ']:7d} {row['changed']:8d} "
                     f"{row['unknown']:8d} {row['faults']:7d}")

    gate_count = sum(row["gates"] for row in rows.values())
    register_count = sum(row["registers"] for row in rows.values())
    failures = [f"FAIL capture {fault}" for fault in gate_faults[:SHOWN]]
    if gate_faults:
        failures.append(f"FAIL capture {len(gate_faults)} of {gate_count} gates did not follow GATE")
    failures += [f"FAIL capture {fault}" for fault in register_faults[:SHOWN]]
    if register_faults:
        failures.append(f"FAIL capture {len(register_faults)} of {register_count} registers "
                        f"did not hold or load as their gates asked")
    if not rows["closed"]["gates"]:
        failures.append("FAIL capture no gate seen closed")
    if not rows["open"]["gates"]:
        failures.append("FAIL capture no gate seen open")
    return lines, failures


# ==============================================================================
# Main
# ==============================================================================

def check_capture(arguments, netlist, chains):
    (rows, gate_faults, register_faults, report), elapsed, cycles = capture(arguments, netlist, chains)
    with open(os.path.join(arguments.out, "capture.rpt"), "w") as out:
        out.write("\n".join(report) + "\n")
    print(f"simulated {cycles} shifts of a random pattern (seed {arguments.seed}) "
          f"and one capture edge in {elapsed:.0f} s")
    lines, failures = capture_verdict(rows, gate_faults, register_faults)
    for line in lines + failures:
        print(line)
    if failures:
        print("SCAN CAPTURE FAIL")
        return 1
    print("every gate followed GATE and every register held or loaded as its gate asked")
    print("SCAN CAPTURE PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and shifts through them")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command and its library options")
    parser.add_argument("--chains", type=int, default=CHAINS)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--capture", action="store_true",
                        help="load a random pattern and check one capture edge instead of the shift")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    verdict = "SCAN CAPTURE" if arguments.capture else "SCAN"

    try:
        start = time.time()
        netlist = Netlist(arguments.netlist)
        chains, errors, flop_count = trace_chains(netlist, arguments.chains)
        print(f"netlist {arguments.netlist}: {len(netlist.cells)} instances, {flop_count} scan flops, "
              f"read and traced in {time.time() - start:.1f} s")

        with open(os.path.join(arguments.out, "chains.rpt"), "w") as report:
            for chain in chains:
                line = (f"chain {chain['index']:2d}  {chain['clock']:<9s} {len(chain['flops']):6d} flops"
                        f"  {'inverting' if chain['invert'] else 'true'}")
                print(line)
                report.write(line + "\n")
                for name in chain["flops"]:
                    report.write(f"  {name}\n")
        for error in errors:
            print(f"FAIL trace {error}")
        if errors:
            print(f"{verdict} FAIL")
            return 1
        if len(chains) != CHAINS:
            raise ScanError(f"the bench drives {CHAINS} chains, the trace found {len(chains)}")
        if arguments.trace_only:
            print("SCAN TRACE PASS")
            return 0
        if arguments.capture:
            return check_capture(arguments, netlist, chains)

        failures, elapsed, cycles = simulate(arguments, netlist, chains)
        print(f"simulated {cycles} shifts in {elapsed:.0f} s")
        for failure in failures:
            print(f"FAIL shift {failure}")
        if failures:
            print("SCAN FAIL")
            return 1
        print("every chain shifted its pattern out after its traced length")
        print("SCAN PASS")
        return 0
    except (ScanError, OSError) as error:
        print(f"FAIL {error}")
        print(f"{verdict} FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
