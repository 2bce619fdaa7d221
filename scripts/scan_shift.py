#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py  Scan chain trace and shift simulation
# ==============================================================================

import argparse
import os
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


def clock_root(netlist, net, cache):
    """Port at the root of a clock net, through buffers, inverters and gates."""
    path = []
    while net not in cache:
        path.append(net)
        if net in netlist.port_of:
            root = netlist.port_of[net][0]
            break
        driver = netlist.drivers.get(net)
        if driver is None or len(path) > 100:
            root = None
            break
        name, pin = driver
        cell = netlist.cells[name]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pins[name].get("A")
        elif CLOCK_GATE.match(cell):
            net = netlist.pins[name].get("CLK")
        else:
            root = None
            break
    else:
        root = cache[net]
    for step in path:
        cache[step] = root
    return root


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
        roots = {clock_root(netlist, netlist.pins[name].get("CLK"), clocks) for name in flops}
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


def simulate(arguments, netlist, chains):
    out_dir = arguments.out
    cycles = max(len(chain["flops"]) for chain in chains) + PATTERN
    streams = [stream(chain["index"], cycles) for chain in chains]

    stimulus = os.path.join(out_dir, "stimulus.txt")
    response = os.path.join(out_dir, "response.txt")
    with open(stimulus, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    if os.path.exists(response):
        os.remove(response)

    flop_types = {cell for cell in netlist.cells.values() if SCAN_FLOP.match(cell)}
    sim_netlist = os.path.join(out_dir, "shift_netlist.v")
    wrapped = write_sim_netlist(arguments.netlist, sim_netlist, flop_types, "scan_sim_")
    if wrapped != sum(len(chain["flops"]) for chain in chains):
        raise ScanError(f"{wrapped} scan flops given an output delay, the chains hold "
                        f"{sum(len(chain['flops']) for chain in chains)}")

    command = shlex.split(arguments.simulator) + [
        os.path.abspath(arguments.cells), os.path.abspath(sim_netlist), os.path.abspath(arguments.bench),
        "--top", "scan_shift_tb",
        f"+stimulus={os.path.abspath(stimulus)}", f"+response={os.path.abspath(response)}",
        f"+cycles={cycles}"]
    log_path = os.path.join(out_dir, "shift_sim.log")
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout, cwd=out_dir)
        except subprocess.TimeoutExpired:
            raise ScanError(f"simulation passed its limit of {arguments.timeout} s, see {log_path}")
        except OSError as error:
            raise ScanError(f"simulator did not start: {error}")
    elapsed = time.time() - start
    if result.returncode != 0:
        raise ScanError(f"simulator exited {result.returncode}, see {log_path}")
    if not os.path.exists(response):
        raise ScanError(f"simulator wrote no response, see {log_path}")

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
# Main
# ==============================================================================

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
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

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
            print("SCAN FAIL")
            return 1
        if len(chains) != CHAINS:
            raise ScanError(f"the bench drives {CHAINS} chains, the trace found {len(chains)}")
        if arguments.trace_only:
            print("SCAN TRACE PASS")
            return 0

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
        print("SCAN FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
