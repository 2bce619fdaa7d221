#!/usr/bin/env python3
# ==============================================================================
# check_views.py  Timing models, abstract and scan description of the block
# ==============================================================================

import argparse
import re
import sys

SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
BLOCKED_LAYERS = ["Metal1"] + SIGNAL_LAYERS
SUPPLY_LAYER = "TopMetal1"

# Drawing layers of the kit's GDS
GDS_LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0),
              "Metal5": (67, 0), "TopMetal1": (126, 0)}

CHECK_TYPES = {"setup_rising", "hold_rising", "setup_falling", "hold_falling",
               "recovery_rising", "removal_rising", "recovery_falling", "removal_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}

SCAN_PINS = re.compile(r"^(scan_in|scan_out)\[\d+\]$|^scan_en$|^scan_mode$")


class ViewError(Exception):
    pass


# ==============================================================================
# Liberty
# ==============================================================================

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def get(self, key, default=None):
        values = self.attributes.get(key)
        return values[0] if values else default

    def each(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.each(kind)


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        quoted, punctuation, word = match.groups()
        if quoted is not None:
            yield quoted
        elif punctuation:
            yield punctuation
        elif word:
            yield word


def read_liberty(path):
    """The library group of a Liberty file. A simple attribute holds a string,
    a complex one the list of its arguments."""
    stream = list(tokens(open(path).read()))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(stream):
        word = stream[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else ""
        if following == ":":
            end = stream.index(";", index)
            stack[-1].attributes.setdefault(word, []).append(" ".join(stream[index + 2:end]))
            index = end + 1
        elif following == "(":
            end = stream.index(")", index)
            arguments = [item for item in stream[index + 2:end] if item != ","]
            if end + 1 < len(stream) and stream[end + 1] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                index = end + 1
        else:
            raise ViewError(f"{path}: cannot read the Liberty near '{word} {following}'")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Model:
    """One corner's Liberty model: its pins, arcs and table templates."""

    def __init__(self, path, top):
        self.path = path
        self.library = read_liberty(path)
        if self.library.get("time_unit", "1ns") != "1ns":
            raise ViewError(f"{path}: time unit {self.library.get('time_unit')}, where 1ns is read")
        cells = [cell for cell in self.library.each("cell") if cell.names == [top]]
        if len(cells) != 1:
            raise ViewError(f"{path}: no cell {top}")
        self.templates = {group.names[0]: group for group in self.library.each("lu_table_template")}
        self.pins = {pin.names[0]: pin for pin in cells[0].each("pin")}
        # Clock pins are those that launch an output.
        self.clocks = sorted({arc.get("related_pin") for pin in self.pins.values()
                              for arc in pin.each("timing") if arc.get("timing_type") in OUTPUT_TYPES})

    def arcs(self, pin_name):
        """(related pin, timing type, whether late, group) of each arc that ends on the pin"""
        return [(arc.get("related_pin"), arc.get("timing_type"), "sdf_cond" not in arc.attributes, arc)
                for arc in self.pins[pin_name].each("timing")]

    def clock_to_output(self, pin_name, clock):
        """The smallest value of the late clock-to-output tables of the pin from the clock"""
        delays = []
        for related, kind, late, arc in self.arcs(pin_name):
            if related == clock and kind in OUTPUT_TYPES and late:
                for table in arc.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        delays.extend(value for row in self.rows(table) for value in row)
        return min(delays) if delays else None

    def rows(self, table):
        """The rows of a table's values"""
        return [numbers(row) for row in table.get("values", [])]


# ==============================================================================
# Checks
# ==============================================================================

class Report:
    def __init__(self):
        self.failed = False

    def item(self, name, passed, detail=""):
        self.failed |= not passed
        print(f"{name:<30} {'pass' if passed else 'FAIL'}  {detail}".rstrip())


def some(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def check_shift_arcs(report, corner, model, chains):
    """Setup and hold from each scan input and scan_en, and a clock-to-output arc to each scan output."""
    missing = []
    scan_inputs = [name for name in model.pins if name.startswith("scan_in[")]
    scan_outputs = [name for name in model.pins if name.startswith("scan_out[")]
    if not scan_inputs or not scan_outputs or "scan_en" not in model.pins:
        report.item(f"shift arcs {corner}", False, "the model has no scan_in, scan_out or scan_en pin")
        return
    chain_clock = {}
    for chain in chains:
        chain_clock[chain["scan_in"]] = chain["clock"]
        chain_clock[chain["scan_out"]] = chain["clock"]
    # Without a scan description any one clock serves a scan port, but scan_en
    # reaches a flop on every clock.
    for name in scan_inputs + ["scan_en"]:
        kinds = {(related, kind) for related, kind, _, _ in model.arcs(name)}
        if name in chain_clock:
            clocks = [chain_clock[name]]
        elif name == "scan_en":
            clocks = sorted(set(chain_clock.values())) or model.clocks
        else:
            clocks = [clock for clock in model.clocks if (clock, "setup_rising") in kinds][:1] or model.clocks[:1]
        for clock in clocks:
            for kind in ("setup_rising", "hold_rising"):
                if (clock, kind) not in kinds:
                    missing.append(f"{name} {kind.split('_')[0]} to {clock}")
    for name in scan_outputs:
        clocks = [chain_clock[name]] if name in chain_clock else model.clocks
        if all(model.clock_to_output(name, clock) is None for clock in clocks):
            missing.append(f"{name} from {' or '.join(clocks)}")
    report.item(f"shift arcs {corner}", not missing,
                f"missing {some(missing)}" if missing else
                f"{len(scan_inputs)} scan inputs, scan_en, {len(scan_outputs)} scan outputs")


def varies(rows, axis):
    """Whether a table's values change along its first (0) or second (1) index.
    A table of one index holds one row."""
    lines = rows if axis == 1 or len(rows) == 1 else [list(column) for column in zip(*rows)]
    return any(max(line) - min(line) > 1e-6 for line in lines if len(line) > 1)


# The index that each kind of arc must follow, so that the chip's own driver
# and load give its delay. A model written with a driver or a load in its
# constraints holds that one value along it instead.
OWN_INDEX = {kind: "constrained_pin_transition" for kind in CHECK_TYPES}
OWN_INDEX.update({kind: "total_output_net_capacitance" for kind in OUTPUT_TYPES})
OWN_INDEX.update({"min_clock_tree_path": "input_net_transition", "max_clock_tree_path": "input_net_transition",
                  "min_pulse_width": "related_pin_transition"})


def check_driver(report, corner, model):
    """No port's arcs are taken at a fixed driver or load."""
    named = re.findall(r"\bsg13g2_\w+", open(model.path).read())
    fixed = set()
    tables = 0
    for name in model.pins:
        for _, kind, _, arc in model.arcs(name):
            if kind not in OWN_INDEX:
                continue
            for table in arc.groups:
                if table.kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                template = model.templates.get(table.names[0]) if table.names else None
                variables = [template.get(f"variable_{axis}") for axis in (1, 2)] if template else []
                tables += 1
                if OWN_INDEX[kind] not in variables or not varies(model.rows(table), variables.index(OWN_INDEX[kind])):
                    fixed.add(name)
    detail = []
    if named:
        detail.append(f"names the kit cell {named[0]}")
    if fixed:
        detail.append(f"arcs at a fixed transition or load on {some(fixed)}")
    report.item(f"no driver {corner}", tables > 0 and not detail,
                "; ".join(detail) or f"{tables} tables follow the pin's own transition or load")


def check_corners(report, models, port):
    """Each clock-to-output delay shrinks from the first corner to the last."""
    names = list(models)
    reversed_arcs = []
    compared = 0
    first = models[names[0]]
    for pin_name in first.pins:
        for clock in first.clocks:
            delays = [models[corner].clock_to_output(pin_name, clock) if pin_name in models[corner].pins else None
                      for corner in names]
            if delays[0] is None:
                continue
            compared += 1
            if None in delays or any(slower <= faster for slower, faster in zip(delays, delays[1:])):
                reversed_arcs.append(f"{pin_name} from {clock}")
    order = " > ".join(names)
    report.item("corner order", compared > 0 and not reversed_arcs,
                f"not {order} on {some(reversed_arcs)}" if reversed_arcs else f"{order} on {compared} arcs")
    if port:
        for clock in first.clocks:
            delays = [models[corner].clock_to_output(port, clock) for corner in names]
            if delays[0] is not None:
                shown = ", ".join(f"{corner} {delay:.3f}" if delay is not None else f"{corner} none"
                                  for corner, delay in zip(names, delays))
                print(f"clock to output {port} from {clock} (ns): {shown}")


def count_arcs(models):
    for corner, model in models.items():
        arcs = {(name, related, kind) for name in model.pins for related, kind, _, _ in model.arcs(name)}
        scan = [arc for arc in arcs if SCAN_PINS.match(arc[0])]
        groups = sum(len(model.arcs(name)) for name in model.pins)
        print(f"arcs {corner}: {len(arcs)} in {groups} timing groups, {len(scan)} of them on scan pins")


# ==============================================================================
# Abstract
# ==============================================================================

def read_lef(path, top):
    """Die size, pins (name, use, layer, box) and obstructions (layer, box) of the macro"""
    size = None
    pins = []
    obstructions = []
    pin = use = layer = None
    in_macro = in_obs = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and words[1] == top:
            in_macro = True
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                obstructions.append((layer, box))
            elif pin:
                pins.append((pin, use, layer, box))
        elif words[0] == "POLYGON":
            raise ViewError(f"{path}: polygons are not read here")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and len(words) > 1 and words[1] == top:
            break
    if size is None:
        raise ViewError(f"{path}: no macro {top} with a size")
    return size, pins, obstructions


def check_abstract(report, path, top, gds, clocks):
    import klayout.db as db

    (width, height), pins, obstructions = read_lef(path, top)
    unit = 1000

    def box(corners):
        return db.Box(*(round(value * unit) for value in corners))

    die = db.Region(db.Box(0, 0, round(width * unit), round(height * unit)))

    off_edge = set()
    signal_names = {name for name, use, _, _ in pins if use not in ("POWER", "GROUND")}
    for name in signal_names:
        shapes = [(layer, corners) for pin, _, layer, corners in pins if pin == name]
        on_edge = any(layer in SIGNAL_LAYERS and (corners[0] <= 0 or corners[1] <= 0 or corners[2] >= width
                                                  or corners[3] >= height) for layer, corners in shapes)
        if not on_edge:
            off_edge.add(name)
    report.item("lef signal pins", signal_names and not off_edge,
                f"not on an edge in {'/'.join(SIGNAL_LAYERS)}: {some(off_edge)}" if off_edge
                else f"{len(signal_names)} on the edges")

    uses = {name: use for name, use, _, _ in pins}
    unmarked = [f"{clock} {uses.get(clock, 'missing')}" for clock in clocks if uses.get(clock) != "CLOCK"]
    report.item("lef clock pins", clocks and not unmarked,
                f"not USE CLOCK: {some(unmarked)}" if unmarked
                else f"{', '.join(clocks)} USE CLOCK" if clocks else "no clock known from the models or chains")

    supplies = {}
    for name, use, layer, _ in pins:
        if use in ("POWER", "GROUND"):
            supplies.setdefault(name, set()).add(layer)
    wrong = [name for name, layers in supplies.items() if layers != {SUPPLY_LAYER}]
    report.item("lef supply pins", len(supplies) >= 2 and not wrong,
                f"{', '.join(sorted(supplies))} on {SUPPLY_LAYER}" if supplies and not wrong
                else f"not on {SUPPLY_LAYER} alone: {some(wrong) or 'no supply pin'}")

    faults = []
    obstructed = {}
    for layer, corners in obstructions:
        obstructed.setdefault(layer, db.Region()).insert(box(corners))
    extra = sorted(set(obstructed) - set(BLOCKED_LAYERS))
    if extra:
        faults.append(f"obstructions on {', '.join(extra)}")
    pin_shapes = {}
    for _, _, layer, corners in pins:
        pin_shapes.setdefault(layer, db.Region()).insert(box(corners))
    for layer in BLOCKED_LAYERS:
        blocked = obstructed.get(layer, db.Region()).merged()
        pinned = pin_shapes.get(layer, db.Region()).merged()
        if not (die - blocked - pinned).is_empty():
            faults.append(f"{layer} open at {(die - blocked - pinned).bbox()}")
        if not (blocked & pinned).is_empty():
            faults.append(f"{layer} blocked over a pin at {(blocked & pinned).bbox()}")
    report.item("lef obstructions", not faults, "; ".join(faults) or f"{', '.join(BLOCKED_LAYERS)} over the die, pins open")

    if gds:
        check_gds_cover(report, gds, top, die, obstructed, pin_shapes)


def check_gds_cover(report, gds, top, die, obstructed, pin_shapes):
    """Every metal shape of the GDS lies under an obstruction or a pin of its layer. Only the
    gaps between them are searched, because the flat metal of a large block fills memory."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top_cell = layout.cell(top)
    if top_cell is None:
        raise ViewError(f"{gds}: no cell {top}")
    if abs(layout.dbu - 0.001) > 1e-9:
        raise ViewError(f"{gds}: a database unit of {layout.dbu} um, where 0.001 is read")
    uncovered = []
    for layer, (number, datatype) in GDS_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None or top_cell.bbox_per_layer(index).empty():
            continue
        if not top_cell.bbox_per_layer(index).inside(die.bbox()):
            uncovered.append(f"{layer} outside the die")
            continue
        gaps = (die - obstructed.get(layer, db.Region()) - pin_shapes.get(layer, db.Region())).merged()
        for gap in gaps.each():
            metal = db.Region(top_cell.begin_shapes_rec_overlapping(index, gap.bbox()))
            left = metal & db.Region(gap)
            if not left.is_empty():
                uncovered.append(f"{layer} at {left.bbox()}")
                break
    report.item("lef covers the gds", not uncovered,
                f"metal outside obstructions and pins: {'; '.join(uncovered)}" if uncovered
                else f"{', '.join(GDS_LAYERS)} of {gds}")


# ==============================================================================
# Scan description
# ==============================================================================

def read_scan(path):
    chains = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            if len(words) != 7:
                raise ViewError(f"{path}: chain line with {len(words)} fields: {line.strip()}")
            chains.append({"index": int(words[1]), "clock": words[2], "flops": int(words[3]),
                           "scan_in": words[4], "scan_out": words[5], "inverts": words[6]})
    return chains


def check_scan(report, chains, model, lef_pins):
    faults = []
    if not chains:
        faults.append("no chain")
    for chain in chains:
        if chain["flops"] < 1:
            faults.append(f"chain {chain['index']} is empty")
        if model and chain["clock"] not in model.clocks:
            faults.append(f"chain {chain['index']} on {chain['clock']}, which is no clock of the model")
        for port in (chain["scan_in"], chain["scan_out"]):
            if lef_pins is not None and port not in lef_pins:
                faults.append(f"{port} is no pin of the abstract")
    report.item("scan chains", not faults, "; ".join(faults) or
                f"{len(chains)} chains, {sum(chain['flops'] for chain in chains)} flops")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of a block")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="Liberty model of a corner, slowest first")
    parser.add_argument("--lef")
    parser.add_argument("--gds", help="GDS whose metal the abstract must cover")
    parser.add_argument("--scan", help="scan description")
    parser.add_argument("--port", help="output whose clock-to-output delay is printed for each corner")
    arguments = parser.parse_args()
    if not (arguments.lib or arguments.lef or arguments.scan):
        parser.error("nothing to check")

    report = Report()
    try:
        chains = read_scan(arguments.scan) if arguments.scan else []
        models = {corner: Model(path, arguments.top) for corner, path in arguments.lib}
        for corner, model in models.items():
            check_shift_arcs(report, corner, model, chains)
            check_driver(report, corner, model)
        if len(models) > 1:
            check_corners(report, models, arguments.port)
        if models:
            count_arcs(models)
        lef_pins = None
        if arguments.lef:
            clocks = sorted({clock for model in models.values() for clock in model.clocks}
                            or {chain["clock"] for chain in chains})
            check_abstract(report, arguments.lef, arguments.top, arguments.gds, clocks)
            lef_pins = {name for name, _, _, _ in read_lef(arguments.lef, arguments.top)[1]}
        if arguments.scan:
            check_scan(report, chains, next(iter(models.values()), None), lef_pins)
    except (OSError, ViewError, ValueError) as error:
        report.item("views read", False, str(error))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
