#!/usr/bin/env python3
# ==============================================================================
# check_flow.py  Faults in the final reports of the layout flow
# ==============================================================================

import argparse
import fnmatch
import re
import sys

# Each fault carries the key under which the sign-off run reports the same
# kind of miss, so that a row of the pending list can excuse it.
KEYS = {
    "unconstrained_endpoints": "constrained",
    "unmatched_constraints":   "sdc",
    "illegal_macros":          "macros",
    "unconnected_supply_pins": "grid",
    "power_grid_faults":       "grid",
    "unrouted_nets":           "routing",
    "router_violations":       "routing",
}


def read_pending(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return rows
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows.append((key, reason.strip()))
    return rows


def same_item(item, pattern):
    if fnmatch.fnmatchcase(item, pattern):
        return True
    # Sign-off names a corner by its whole Liberty name (slow_1p08V_125C).
    ours, theirs = item.split("/"), pattern.split("/")
    return len(ours) == 3 and len(theirs) == 3 and ours[:2] == theirs[:2] and theirs[2].startswith(ours[2] + "_")


def excused(pending, name, check, item):
    for key, reason in pending:
        # The project's own rows carry no colon: flow_ and the item.
        if key == "flow_" + item:
            return reason
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(name, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or same_item(item, ":".join(parts[2:])):
            return reason
    return None


def read_counts(path):
    counts = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[1].lstrip("-").isdigit():
            counts[fields[0]] = int(fields[1])
    return counts


def read_corners(path):
    rows = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[1] in ("setup", "hold"):
            rows.append((fields[0], fields[1], float(fields[2]), float(fields[3]), int(fields[4])))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", default="mlppp")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--faults", required=True, help="counts written after routing")
    parser.add_argument("--corners", required=True, help="slack by corner after routing")
    parser.add_argument("--log", required=True, help="log of the stage that wrote them")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    counts = read_counts(args.faults)
    corners = read_corners(args.corners)
    log = open(args.log, errors="replace").read()

    missing = [item for item in KEYS if item not in counts and item != "unmatched_constraints"]
    if missing or not corners:
        print("FLOW CHECK FAIL: the reports lack " + ", ".join(missing or ["the corner table"]))
        return 1

    # Constraints that name nothing warn as the SDC is read.
    unmatched = re.findall(r"^\[WARNING STA-\d+\] .*not found.*$", log, re.M)
    counts["unmatched_constraints"] = len(unmatched)
    last_route = re.findall(r"Number of violations = (\d+)", log)
    if last_route:
        counts["router_violations"] = max(counts["router_violations"], int(last_route[-1]))

    failures = 0
    print("Flow check of %s" % args.faults)

    def result(item, key_check, key_item, value, faulty, detail):
        nonlocal failures
        reason = excused(pending, args.name, key_check, key_item) if faulty else None
        verdict = "pass" if not faulty else ("open" if reason else "FAIL")
        if verdict == "FAIL":
            failures += 1
        note = "pending: " + reason if reason else detail
        print("  %-26s %-5s %10s  %s" % (item, verdict, value, note))

    # The list of unconstrained endpoints lies beside the counts.
    try:
        endpoints = [line.strip() for line in open(args.faults + ".unconstrained") if line.startswith("  ")]
    except FileNotFoundError:
        endpoints = []

    for item, check in KEYS.items():
        detail = ""
        if item == "unmatched_constraints" and unmatched:
            detail = unmatched[0]
        if item == "unconstrained_endpoints" and endpoints:
            detail = "%s and %d more" % (endpoints[0], len(endpoints) - 1)
        result(item, check, item, counts[item], counts[item] > 0, detail)

    # A scene of another mode carries its name ahead of the corner (shift_slow).
    for scene, check, worst, total, failing in corners:
        mode, _, corner = scene.rpartition("_")
        mode = mode or args.mode
        result("%s %s" % (check, scene), "slack", "%s/%s/%s" % (check, mode, corner),
               "%.3f" % worst, worst < 0, "TNS %.3f ns over %d endpoints" % (total, failing) if worst < 0 else "")

    if failures:
        print("FLOW CHECK FAIL (%d)" % failures)
        return 1
    print("FLOW CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
