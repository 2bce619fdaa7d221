#!/usr/bin/env python3
# ==============================================================================
# power_banks.py  Power by unit and register bank, gating estimate
# ==============================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict, deque

MODEL = """\
Units are the top-level instance prefixes. Flops (sg13g2_*df*) are
sequential. Clock gates and every cell that drives a clock net of the DEF
are the clock tree. A clock buffer is shared among the units of the flops,
gates and SRAM clock pins below it, by their count, except the trunks
(clk_*_trunk_*), which have a row of their own. The SRAM macros and the
buffers that feed only their clock pins form the SRAMs row. A cell of the
flat netlist is combinational logic of the unit whose instance it feeds
first, or failing that of the unit that feeds it.

A bank holds the flops that its registers patterns match. Its leaf buffers
are the clock buffers whose loads are all flops of that bank. Its duty is
the enabled edges over all edges of the gates that its gates patterns match
in the duty file. A gate of the layout goes by the path of its cell less
the last name (u_cell), as in the duty file.

A gated bank whose gates are already in the layout saves nothing more. A new
gated bank saves (flop power + leaf buffer power) x (1 - duty). It has as
many gates as the duty file matches, or else one for each first index of
its registers (an entry, a chunk, a bundle). Each gate costs the mean power
of a held flop of the new banks, clocked every cycle, and that of the
buffers that balancing adds below it, each at the mean power of a leaf
buffer outside the gates. The buffers added are the mean over the gates of
the layout of the buffers below a gate less the leaf buffers that its flops
would need outside a gate, rounded up. They are charged every cycle,
although they toggle only while the gate is open, which leaves room for the
buffers that balancing puts above the gates. The feedback multiplexers that
a gate makes redundant are not counted as a saving. New banks without a
measured duty are taken at duty 0, and the largest duty common to them at
which the estimate still meets the target is given.
"""

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"^sg13g2_\w*df")
GATE = re.compile(r"^sg13g2_\w*lgcp")
MACRO = re.compile(r"^RM_")
TRUNK = re.compile(r"^clk_\w+_trunk_\d+$")
FIRST_INDEX = re.compile(r"\[(\d+)\]")

SRAMS = "SRAMs"
TRUNKS = "clock trunks"
LOOSE = "not attributed"
COLUMNS = ("sequential", "clock", "logic", "macros")


class InputError(Exception):
    pass


def glob(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))


def read_table(path, columns):
    lines = read_lines(path)
    if not lines:
        raise InputError("%s is empty" % path)
    header = lines[0].split("\t")
    for column in columns:
        if column not in header:
            raise InputError("%s has no column %s" % (path, column))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError("%s line %d: unparsed: %s" % (path, number, line[:80]))
        rows.append((number, dict(zip(header, fields))))
    return rows


def number(path, line, text, kind=float):
    try:
        return kind(text)
    except ValueError:
        raise InputError("%s line %d: unparsed number %r" % (path, line, text))


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_instances(path):
    power = {}
    for line, row in read_table(path, ("instance", "cell", "total_w")):
        power[row["instance"]] = (row["cell"], number(path, line, row["total_w"]))
    return power


class Bank:
    def __init__(self, line, fields):
        self.line = line
        self.decision, self.unit, registers, gates, self.reason = fields
        self.registers = [text.strip() for text in registers.split(",")]
        self.gates = [] if gates == "-" else [text.strip() for text in gates.split(",")]
        self.register_globs = [glob(text) for text in self.registers]
        self.gate_globs = [glob(text) for text in self.gates]
        self.flops = []
        self.leaves = []
        self.layout_gates = []
        self.duty_gates = []

    def name(self):
        more = " +%d" % (len(self.registers) - 1) if len(self.registers) > 1 else ""
        return self.registers[0] + more

    def holds(self, flop):
        return any(pattern.match(flop) for pattern in self.register_globs)

    def gated_by(self, gate):
        return any(pattern.match(gate) for pattern in self.gate_globs)


def read_banks(path):
    banks = []
    for line, text in enumerate(read_lines(path), 1):
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in text.split("\t")]
        if (len(fields) != 5 or not all(fields) or fields[0] not in ("gated", "excluded")
                or (fields[0] == "gated" and fields[3] == "-")):
            raise InputError("%s line %d: unparsed: %s" % (path, line, text[:80]))
        banks.append(Bank(line, fields))
    if not banks:
        raise InputError("%s holds no bank" % path)
    return banks


def read_duty(path):
    duty = {}
    for line, row in read_table(path, ("gate", "edges", "enabled_edges", "duty")):
        edges = number(path, line, row["edges"], int)
        enabled = number(path, line, row["enabled_edges"], int)
        value = number(path, line, row["duty"])
        if not 0.0 <= value <= 1.0 or not 0 <= enabled <= edges:
            raise InputError("%s line %d: duty %s of %s is outside 0..1" % (path, line, row["duty"], row["gate"]))
        duty[row["gate"]] = (edges, enabled)
    return duty


class Layout:
    def __init__(self, path):
        self.cell = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.clock_loads = {}
        section = None
        net = None
        try:
            handle = open(path)
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error.strerror))
        with handle:
            for text in handle:
                stripped = text.lstrip()
                if section is None:
                    if stripped.startswith("COMPONENTS "):
                        section = "components"
                    elif stripped.startswith("NETS "):
                        section = "nets"
                elif section == "components":
                    if stripped.startswith("END COMPONENTS"):
                        section = None
                    elif stripped.startswith("- "):
                        tokens = stripped.split()
                        self.cell[tokens[1].replace("\\", "")] = tokens[2]
                elif stripped.startswith("END NETS"):
                    self.close(net)
                    section = "done"
                    break
                elif stripped.startswith("- "):
                    self.close(net)
                    net = {"pins": [], "open": True, "use": None, "head": True}
                    self.scan(net, stripped.split()[2:])
                elif net is not None and net["head"]:
                    self.scan(net, stripped.split())
        if not self.cell or section != "done":
            raise InputError("%s: no COMPONENTS and NETS sections read" % path)

    def scan(self, net, tokens):
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if net["open"] and token == "(" and index + 3 < len(tokens):
                net["pins"].append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
                index += 4
                continue
            if token in ("+", ";"):
                net["open"] = False
            if token == "USE" and index + 1 < len(tokens):
                net["use"] = tokens[index + 1]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", ";"):
                net["head"] = False
                return
            index += 1

    def close(self, net):
        if net is None:
            return
        pins = [(name, pin) for name, pin in net["pins"] if name != "PIN"]
        drivers = [name for name, pin in pins if pin in OUTPUT_PINS or pin.startswith("A_DOUT")]
        loads = [name for name, pin in pins if name not in drivers]
        if len(drivers) != 1:
            return
        driver = drivers[0]
        for load in loads:
            self.inputs[load].append(driver)
        if net["use"] == "CLOCK":
            self.clock_loads[driver] = loads
        else:
            self.loads[driver].extend(loads)


# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


# units of the flops, gates and SRAM clock pins below a clock driver
def clock_sinks(layout, driver, memo):
    if driver in memo:
        return memo[driver]
    counts = Counter()
    for load in layout.clock_loads.get(driver, []):
        cell = layout.cell.get(load, "")
        if FLOP.match(cell) or GATE.match(cell):
            counts[unit_of(load) or LOOSE] += 1
        elif MACRO.match(cell):
            counts[SRAMS] += 1
        elif load in layout.clock_loads:
            counts.update(clock_sinks(layout, load, memo))
    memo[driver] = counts
    return counts


def below_gate(layout, gate):
    buffers, flops = [], []
    stack = list(layout.clock_loads.get(gate, []))
    while stack:
        load = stack.pop()
        cell = layout.cell.get(load, "")
        if FLOP.match(cell):
            flops.append(load)
        elif load in layout.clock_loads and not GATE.match(cell):
            buffers.append(load)
            stack.extend(layout.clock_loads[load])
    return buffers, flops


def spread(label, queue, links, clock_cells):
    while queue:
        name = queue.popleft()
        for other in links.get(name, []):
            if other not in label and other not in clock_cells:
                label[other] = label[name]
                queue.append(other)


# unit of the nearest named instance that a flat cell feeds
def logic_units(layout, clock_cells):
    label = {name: unit_of(name) for name in layout.cell if unit_of(name)}
    spread(label, deque(sorted(label)), layout.inputs, clock_cells)

    # cells that feed only ports take the unit that feeds them
    spread(label, deque(name for name in sorted(label) if name not in clock_cells), layout.loads, clock_cells)
    return label


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def milliwatt(value):
    return "%.3f" % (value * 1e3)


def microwatt(value):
    return "%.2f" % (value * 1e6)


def print_table(title, align, header, rows, out):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    out += ["", title]
    for index, row in enumerate([header] + rows):
        cells = [str(value).ljust(width) if side == "l" else str(value).rjust(width)
                 for value, width, side in zip(row, widths, align)]
        out.append("  " + "  ".join(cells).rstrip())
        if index == 0:
            out.append("  " + "  ".join("-" * width for width in widths))


def power_by_unit(power, layout):
    clock_cells = set(layout.clock_loads)
    memo = {}
    logic = logic_units(layout, clock_cells)
    by_unit = defaultdict(lambda: dict.fromkeys(COLUMNS, 0.0))
    flop_count = Counter()
    for name, (cell, value) in power.items():
        if MACRO.match(cell):
            by_unit[SRAMS]["macros"] += value
        elif FLOP.match(cell):
            by_unit[unit_of(name) or LOOSE]["sequential"] += value
            flop_count[unit_of(name) or LOOSE] += 1
        elif GATE.match(cell):
            by_unit[unit_of(name) or LOOSE]["clock"] += value
        elif name in clock_cells and TRUNK.match(name):
            by_unit[TRUNKS]["clock"] += value
        elif name in clock_cells:
            sinks = clock_sinks(layout, name, memo)
            total = sum(sinks.values())
            for unit, count in (sinks.items() if total else [(LOOSE, 1)]):
                by_unit[unit]["clock"] += value * count / (total or 1)
        else:
            by_unit[logic.get(name, LOOSE)]["logic"] += value
    return by_unit, flop_count


def match_banks(banks, power, layout, duty, path):
    flops = sorted(name for name, (cell, value) in power.items() if FLOP.match(cell))
    owner = {}
    for bank in banks:
        for flop in flops:
            if bank.holds(flop):
                if flop in owner:
                    raise InputError("%s is matched by banks line %d and line %d of %s"
                                     % (flop, owner[flop].line, bank.line, path))
                owner[flop] = bank
                bank.flops.append(flop)
        if not bank.flops:
            raise InputError("%s line %d: registers %s match no flop"
                             % (path, bank.line, ",".join(bank.registers)))

    gates = sorted(name for name in layout.cell if GATE.match(layout.cell[name]))
    under = {gate: below_gate(layout, gate) for gate in gates}
    for bank in banks:
        bank.layout_gates = [gate for gate in gates if bank.gated_by(gate.rsplit(".", 1)[0])]
        bank.duty_gates = [gate for gate in sorted(duty) if bank.gated_by(gate)]
        if bank.layout_gates:
            clocked = set(flop for gate in bank.layout_gates for flop in under[gate][1])
            stray = sorted(clocked - set(bank.flops))
            loose = sorted(set(bank.flops) - clocked)
            if stray or loose:
                raise InputError("%s line %d: its gates clock %d flops outside its registers and miss %d of "
                                 "them (%s)" % (path, bank.line, len(stray), len(loose), (stray + loose)[0]))

    leaves = [driver for driver, loads in layout.clock_loads.items()
              if not GATE.match(layout.cell.get(driver, "")) and loads
              and all(FLOP.match(layout.cell.get(load, "")) for load in loads)]
    for leaf in leaves:
        holders = set(owner.get(load) for load in layout.clock_loads[leaf])
        if len(holders) == 1 and None not in holders:
            holders.pop().leaves.append(leaf)
    return gates, under, leaves


def main():
    parser = argparse.ArgumentParser(description="Power by unit and by register bank, and the saving that "
                                     "clock gates of the gated banks give.\n\n" + MODEL,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--instances", required=True, help="per-instance power of the sign-off run")
    parser.add_argument("--banks", required=True, help="bank list (flow/clock_gating.tsv)")
    parser.add_argument("--duty", help="gate duty of a simulation run (make duty)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--target-mw", type=float, required=True, help="power target of the estimate")
    parser.add_argument("--buffers-per-gate", type=float, help="buffers added below a new gate, "
                        "instead of the figure measured on the layout")
    parser.add_argument("--tsv", help="the three tables again, tab-separated")
    args = parser.parse_args()

    try:
        out, tsv = report(args)
    except InputError as error:
        print("FAIL %s" % error)
        return 1
    print("\n".join(out))
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("\n".join("\t".join(str(value) for value in row) for row in tsv) + "\n")
    return 0


def report(args):
    power = read_instances(args.instances)
    banks = read_banks(args.banks)
    duty = read_duty(args.duty) if args.duty else {}
    layout = Layout(args.def_file)

    missing = [name for name in power if name not in layout.cell]
    if missing:
        raise InputError("%d instances of %s are not in %s, the first %s"
                         % (len(missing), args.instances, args.def_file, missing[0]))

    def watts(name):
        return power[name][1] if name in power else 0.0

    by_unit, flop_count = power_by_unit(power, layout)
    gates, under, leaves = match_banks(banks, power, layout, duty, args.banks)

    # Gate cost from the layout
    inside = set(buffer for gate in gates for buffer in under[gate][0])
    open_leaves = [leaf for leaf in leaves if leaf not in inside]
    if not open_leaves:
        raise InputError("%s has no leaf clock buffer outside the gates" % args.def_file)
    leaf_fanout = sum(len(layout.clock_loads[leaf]) for leaf in open_leaves) / len(open_leaves)
    leaf_watts = sum(watts(leaf) for leaf in open_leaves) / len(open_leaves)
    if args.buffers_per_gate is not None:
        added = args.buffers_per_gate
        added_note = "given on the command line"
    elif gates:
        excess = sum(len(under[gate][0]) - len(under[gate][1]) / leaf_fanout for gate in gates) / len(gates)
        added = max(0, math.ceil(excess))
        added_note = ("%.2f, the mean over %d gates of the layout of the buffers below a gate beyond the "
                      "leaves of %.1f flops that its flops would need outside it, rounded up"
                      % (excess, len(gates), leaf_fanout))
    else:
        added = 1
        added_note = "the root buffer below each gate, as the layout has no gate"

    new_banks = [bank for bank in banks if bank.decision == "gated" and not bank.layout_gates]
    new_flops = [flop for bank in new_banks for flop in bank.flops]
    held_watts = sum(watts(flop) for flop in new_flops) / len(new_flops) if new_flops else 0.0
    gate_watts = held_watts + added * leaf_watts

    total = sum(value for cell, value in power.values())
    out = ["# " + line if line else "#" for line in MODEL.splitlines()]
    tsv = []

    # Power by unit
    rows = []
    order = sorted((unit for unit in by_unit if unit not in (TRUNKS, SRAMS, LOOSE)),
                   key=lambda unit: -sum(by_unit[unit].values()))
    for unit in order + [TRUNKS, SRAMS, LOOSE]:
        if unit not in by_unit:
            continue
        part = by_unit[unit]
        rows.append([unit, flop_count[unit]] + [milliwatt(part[column]) for column in COLUMNS]
                    + [milliwatt(sum(part.values()))])
    sums = [sum(by_unit[unit][column] for unit in by_unit) for column in COLUMNS]
    rows.append(["total", sum(flop_count.values())] + [milliwatt(value) for value in sums] + [milliwatt(total)])
    header = ["unit", "flops", "sequential mW", "clock tree mW", "combinational mW", "SRAM mW", "total mW"]
    print_table("Power by unit, %s" % args.instances, "lrrrrrr", header, rows, out)
    tsv += [["unit"] + header] + [["unit"] + row for row in rows]

    # Power by bank
    rows = []
    for bank in banks:
        bank_duty = measured_duty(bank, duty)
        if bank.layout_gates:
            gate_text = "%d in layout" % len(bank.layout_gates)
        elif bank.duty_gates:
            gate_text = "%d in duty" % len(bank.duty_gates)
        else:
            gate_text = "new" if bank.gates else "-"
        rows.append([bank.decision, bank.unit, len(bank.flops), milliwatt(sum(watts(f) for f in bank.flops)),
                     len(bank.leaves), milliwatt(sum(watts(leaf) for leaf in bank.leaves)), gate_text,
                     "-" if bank_duty is None else "%.5f" % bank_duty, ",".join(bank.registers)])
    header = ["decision", "unit", "flops", "flop mW", "leaf buffers", "buffer mW", "gates", "duty", "registers"]
    print_table("Power by bank, %s" % args.banks, "llrrrrlrl", header, rows, out)
    tsv += [["bank"] + header] + [["bank"] + row for row in rows]

    # Estimate
    rows = []
    measured_saving = 0.0
    open_power = 0.0
    open_cost = 0.0
    for bank in banks:
        if bank.decision != "gated" or bank.layout_gates:
            continue
        count = len(bank.duty_gates) or len(set(first_index(flop) for flop in bank.flops))
        held = sum(watts(flop) for flop in bank.flops) + sum(watts(leaf) for leaf in bank.leaves)
        cost = count * gate_watts
        bank_duty = measured_duty(bank, duty)
        if bank_duty is None:
            open_power += held
            open_cost += cost
            saving = "%s x (1 - d) - %s" % (milliwatt(held), milliwatt(cost))
        else:
            measured_saving += held * (1 - bank_duty) - cost
            saving = milliwatt(held * (1 - bank_duty) - cost)
        rows.append([bank.name(), count, "duty" if bank.duty_gates else "index",
                     "-" if bank_duty is None else "%.5f" % bank_duty, milliwatt(held), milliwatt(cost),
                     "%.3f" % (1 - cost / held), saving])
    header = ["bank", "gates", "counted from", "duty", "flops and leaves mW", "gate cost mW", "break-even duty",
              "saving mW"]
    print_table("Estimate of the new gated banks", "lrlrrrrr", header, rows, out)
    tsv += [["estimate"] + header] + [["estimate"] + row for row in rows]

    target = args.target_mw * 1e-3
    best = total - measured_saving - open_power + open_cost
    figures = [
        ("mean held flop of the new banks", "%s uW" % microwatt(held_watts)),
        ("mean leaf buffer outside the gates", "%s uW, %.1f flops" % (microwatt(leaf_watts), leaf_fanout)),
        ("buffers added below a new gate", "%g (%s)" % (added, added_note)),
        ("cost of one new gate", "%s uW" % microwatt(gate_watts)),
        ("power of the instances", "%s mW" % milliwatt(total)),
        ("saving of banks with a measured duty", "%s mW" % milliwatt(measured_saving)),
    ]
    if open_power:
        limit = (target - best) / open_power
        figures += [
            ("estimate, unmeasured banks at duty 0", "%s mW" % milliwatt(best)),
            ("target", "%.3f mW, margin %s mW at duty 0" % (args.target_mw, milliwatt(target - best))),
            ("largest duty of unmeasured banks within the target", "%s" % ("none meets the target" if limit < 0 else
                                                        "%.4f" % min(limit, 1.0))),
        ]
    else:
        figures += [
            ("estimate", "%s mW" % milliwatt(best)),
            ("target", "%.3f mW, margin %s mW" % (args.target_mw, milliwatt(target - best))),
        ]
    out.append("")
    width = max(len(label) for label, value in figures)
    out += ["  %s  %s" % (label.ljust(width), value) for label, value in figures]
    tsv += [["figure", label, value] for label, value in figures]
    return out, tsv


def measured_duty(bank, duty):
    edges = sum(duty[gate][0] for gate in bank.duty_gates)
    return sum(duty[gate][1] for gate in bank.duty_gates) / edges if edges else None


def first_index(name):
    match = FIRST_INDEX.search(name)
    return match.group(1) if match else ""


if __name__ == "__main__":
    sys.exit(main())
