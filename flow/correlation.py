import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MAX_KINDS = ("setup", "output_setup", "recovery")
MIN_KINDS = ("hold", "output_hold", "removal")
OPTIMISM_NS = 0.010
NEAR_NS = 1.0
DRIFT_ENDPOINT = re.compile(r"^gen_lane\[(\d+)\]\.u_lane\.u_loop\.flow_drift[^/]*/D$")


class Refused(Exception):
    pass


def fail(message):
    raise Refused(message)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# FLOW
# One results file and one drift report a mode and corner, as flow/correlate.tcl writes them.
FLOW_LINES = {
    "corner": re.compile(r"^corner (\S+) (\S+)$"),
    "setup": re.compile(r"^setup (\S+) (\S+)$"),
    "hold": re.compile(r"^hold (\S+) (\S+)$"),
    "capacitance": re.compile(r"^capacitance (\S+) (\S+) (\S+)$"),
    "slew": re.compile(r"^slew (\S+) (\S+) (\S+)$"),
    "wire": re.compile(r"^wire (\S+) (\d+) (\S+) (\S+) (\S+)$"),
    "end": re.compile(r"^end$"),
}
DRIFT_LINE = re.compile(r"^lane (\d+) drift update: (\d+) endpoints, worst setup slack (\S+) ns from (\S+)$")


def read_flow(folder, mode, corner):
    path = folder / f"{mode}.{corner}.txt"
    if not path.is_file():
        fail(f"flow: no results for {mode} mode at {corner} ({path})")
    found = {}
    for line in path.read_text().splitlines():
        for key, pattern in FLOW_LINES.items():
            match = pattern.match(line)
            if match:
                if key in found:
                    fail(f"{path}: {key} given twice")
                found[key] = match.groups()
                break
        else:
            fail(f"{path}: unread line: {line}")
    for key in FLOW_LINES:
        if key not in found:
            fail(f"{path}: no {key} line, so the session did not finish")
    if found["corner"] != (mode, corner):
        fail(f"{path}: results of {found['corner']}, where {mode} {corner} is expected")

    figures = {}
    for kind in ("setup", "hold"):
        slack, endpoint = found[kind]
        figures[kind] = (number(slack, path), endpoint)
    for kind in ("capacitance", "slew"):
        value, limit, pin = found[kind]
        figures[kind] = (number(value, path), number(limit, path), pin)
    distance, over, limit, routed, net = found["wire"]
    figures["wire"] = (number(distance, path), int(over), number(limit, path), number(routed, path), net)

    drift_path = folder / f"{mode}.{corner}.drift"
    if not drift_path.is_file():
        fail(f"flow: no drift update report for {mode} mode at {corner} ({drift_path})")
    lanes = {}
    for line in drift_path.read_text().splitlines():
        match = DRIFT_LINE.match(line)
        if not match:
            fail(f"{drift_path}: unread line: {line}")
        lanes[int(match[1])] = (number(match[3], drift_path), int(match[2]))
    if not lanes:
        fail(f"{drift_path}: no lane")
    figures["drift"] = lanes
    figures["endpoints"] = read_endpoints(folder / f"{mode}.{corner}.endpoints")
    return figures


def read_endpoints(path):
    if not path.is_file():
        fail(f"flow: no endpoint slacks {path}")
    slacks = {"setup": {}, "hold": {}}
    for line in path.read_text().splitlines():
        fields = line.split(" ")
        if len(fields) != 3 or fields[0] not in slacks:
            fail(f"{path}: unread line: {line}")
        endpoint = plain(fields[2])
        value = number(fields[1], path)
        slacks[fields[0]][endpoint] = min(value, slacks[fields[0]].get(endpoint, value))
    for check, found in slacks.items():
        if not found:
            fail(f"{path}: no {check} endpoint")
    return slacks


# SIGN-OFF
# The figures and items of report.json, and each endpoint's slack from the timing folder of each mode and corner.
def item_text(report, check, name):
    for item in report["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    fail(f"sign-off: no item {check} {name}, so no {name.split('/')[0]} for {describe(name)}")


def describe(name):
    parts = name.split("/")
    return f"{parts[1]} mode at {parts[2]}" if len(parts) >= 3 else name


SLACK_ITEM = re.compile(r"^(\S+) ns \(at least 0\), (\S+)(?: to (\S+))?$")
ELECTRICAL_ITEMS = {
    "capacitance": re.compile(r"^(\d+) pins over; worst (\S+) (\S+) fF \(at most (\S+)\)$"),
    "slew": re.compile(r"^(\d+) pins over; worst (\S+) (\S+) ns \(at most (\S+)\)$"),
}


def worst_item(report, kinds, mode, corner, figure_name):
    figure = report["figures"].get(figure_name)
    if figure is None:
        fail(f"sign-off: no figure {figure_name}, so no slack for {mode} mode at {corner}")
    items = []
    for kind in kinds:
        name = f"{kind}/{mode}/{corner}"
        text = item_text(report, "slack", name)
        match = SLACK_ITEM.match(text)
        if not match:
            fail(f"sign-off: unread slack item {name}: {text}")
        items.append((number(match[1], name), match[3] or match[2], kind))
    slack, endpoint, kind = min(items)
    if abs(slack - figure) > 5e-4:
        fail(f"sign-off: {figure_name} is {figure}, but the least of its items is {slack} ({kind})")
    return figure, endpoint


def read_facts(path, lanes_wanted):
    if not path.is_file():
        fail(f"sign-off: no timing facts {path}")
    lanes = {}
    slacks = {"setup": {}, "hold": {}}
    ended = False
    with open(path) as facts:
        for number_of_line, line in enumerate(facts, 1):
            if line.rstrip("\n") == "end":
                ended = True
                continue
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number_of_line}: unread slack line: {line.strip()}")
            _, check, kind, _, slack, endpoint, _ = fields
            value = number(slack, f"{path}:{number_of_line}")
            found = slacks["setup" if check == "max" else "hold"]
            found[endpoint] = min(value, found.get(endpoint, value))
            match = DRIFT_ENDPOINT.match(endpoint)
            if match and check == "max" and kind == "setup":
                lane = int(match[1])
                worst, count = lanes.get(lane, (value, 0))
                lanes[lane] = (min(worst, value), count + 1)
    if not ended:
        fail(f"{path}: no end line, so the timing run did not finish")
    if sorted(lanes) != sorted(lanes_wanted):
        fail(f"{path}: drift update endpoints in lanes {sorted(lanes)}, where the flow has {sorted(lanes_wanted)}")
    return lanes, slacks


def read_signoff(folder, mode, corner, lanes_wanted, report):
    figures = {
        "setup": worst_item(report, MAX_KINDS, mode, corner, f"setup_slack_{mode}_{corner}_ns"),
        "hold": worst_item(report, MIN_KINDS, mode, corner, f"hold_slack_{mode}_{corner}_ns"),
    }
    for kind, pattern in ELECTRICAL_ITEMS.items():
        name = f"{kind}/{mode}/{corner}"
        text = item_text(report, "electrical", name)
        match = pattern.match(text)
        if not match:
            fail(f"sign-off: unread electrical item {name}: {text}")
        figures[kind] = (number(match[3], name), number(match[4], name), match[2])
    figures["drift"], figures["endpoints"] = read_facts(folder / "timing" / mode / corner / "sta.tsv", lanes_wanted)
    return figures


# TABLE
def signed(value, digits):
    return f"{value:+.{digits}f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="The flow's timing figures beside sign-off's")
    parser.add_argument("flow", type=Path, help="folder of the flow's results")
    parser.add_argument("signoff", type=Path, help="folder of the sign-off run")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the final DEF that the flow read")
    parser.add_argument("--def-key", required=True, help="the same DEF as sign-off's inputs name it")
    parser.add_argument("--revision", required=True)
    arguments = parser.parse_args()

    report_path = arguments.signoff / "report.json"
    if not report_path.is_file():
        fail(f"sign-off: no {report_path}")
    report = json.loads(report_path.read_text())
    recorded = report.get("inputs", {}).get(arguments.def_key)
    if recorded is None:
        fail(f"sign-off: {arguments.def_key} is not among the run's inputs")
    digest = hashlib.sha256(arguments.layout.read_bytes()).hexdigest()
    if digest != recorded:
        fail(f"sign-off ran on another layout: {arguments.layout} has sha256 {digest[:12]}, the run read {recorded[:12]}")

    flow = {}
    signoff = {}
    for mode in MODES:
        for corner in CORNERS:
            flow[mode, corner] = read_flow(arguments.flow, mode, corner)
            lanes = flow[mode, corner]["drift"]
            signoff[mode, corner] = read_signoff(arguments.signoff, mode, corner, lanes, report)
            for lane, (_, count) in lanes.items():
                if signoff[mode, corner]["drift"][lane][1] != count:
                    fail(f"{mode} {corner} lane {lane}: {count} drift endpoints in the flow, "
                         f"{signoff[mode, corner]['drift'][lane][1]} in sign-off")

    print(f".. Generated by flow/correlation.py from {arguments.flow} and {arguments.signoff}; not edited by hand.")
    print()
    print(f"Flow against sign-off, {arguments.revision} revision (sign-off verdict {report.get('verdict')}). Differences")
    print("are the flow's slack less sign-off's: a positive one means that the flow is optimistic.")
    print()

    rows = []
    for (mode, corner), figures in flow.items():
        theirs = signoff[mode, corner]
        row = [mode, corner]
        for kind in ("setup", "hold"):
            row += [f"{figures[kind][0]:.3f}", f"{theirs[kind][0]:.3f}", signed(figures[kind][0] - theirs[kind][0], 3)]
        rows.append(row)
    print(table(["Mode", "Corner", "Setup flow", "sign-off", "difference", "Hold flow", "sign-off", "difference"], rows))
    print()

    rows = []
    for (mode, corner), figures in flow.items():
        theirs = signoff[mode, corner]
        row = [mode, corner]
        for kind, digits in (("capacitance", 1), ("slew", 3)):
            value, limit, _ = figures[kind]
            their_value, their_limit, _ = theirs[kind]
            difference = (limit - value) - (their_limit - their_value)
            row += [f"{value:.{digits}f} / {limit:g}", f"{their_value:.{digits}f} / {their_limit:g}", signed(difference, digits)]
        rows.append(row)
    print("Worst pin against its Liberty limit (capacitance in fF, slew in ns), ranked by slack:")
    print()
    print(table(["Mode", "Corner", "Capacitance flow", "sign-off", "difference", "Slew flow", "sign-off", "difference"], rows))
    print()

    rows = []
    for (mode, corner), figures in flow.items():
        theirs = signoff[mode, corner]
        for lane, (slack, count) in sorted(figures["drift"].items()):
            their_slack = theirs["drift"][lane][0]
            rows.append([mode, corner, lane, count, f"{slack:.3f}", f"{their_slack:.3f}", signed(slack - their_slack, 3)])
    print("Drift update, worst setup slack into each lane's drift entries (ns):")
    print()
    print(table(["Mode", "Corner", "Lane", "Endpoints", "Flow", "Sign-off", "difference"], rows))
    print()

    rows = []
    largest = []
    for (mode, corner), figures in flow.items():
        theirs = signoff[mode, corner]
        for check in ("setup", "hold"):
            ours = figures["endpoints"][check]
            other = theirs["endpoints"][check]
            common = ours.keys() & other.keys()
            if not common:
                fail(f"{mode} {corner} {check}: no endpoint in common")
            differences = sorted((ours[name] - other[name], name) for name in common)
            near = [(difference, name) for difference, name in differences if other[name] < NEAR_NS]
            optimistic = sum(1 for difference, _ in differences if difference > OPTIMISM_NS)
            difference, name = differences[-1]
            largest.append(f"- {mode}, {corner}, {check}: {difference:+.3f} ns at {name} "
                           f"(flow {ours[name]:.3f}, sign-off {other[name]:.3f})")
            rows.append([mode, corner, check, len(common), len(ours.keys() ^ other.keys()), optimistic,
                         signed(difference, 3), signed(differences[len(differences) // 2][0], 3),
                         signed(near[-1][0], 3) if near else "none", len(near)])
    print(f"Endpoint by endpoint: endpoints timed by one side alone, endpoints where the flow is optimistic by more than")
    print(f"{OPTIMISM_NS * 1000:.0f} ps, the largest and the median difference, and the largest where sign-off's slack is under {NEAR_NS:g} ns:")
    print()
    print(table(["Mode", "Corner", "Check", "Endpoints", "One side", "Optimistic", "Largest", "Median",
                 f"Largest under {NEAR_NS:g} ns", "Endpoints under"], rows))
    print()
    print("Where the flow is most optimistic:")
    print()
    print("\n".join(largest))
    print()

    notes = []
    for (mode, corner), figures in flow.items():
        theirs = signoff[mode, corner]
        for kind in ("setup", "hold", "capacitance", "slew"):
            ours = plain(figures[kind][-1])
            other = plain(theirs[kind][-1])
            if ours != other:
                notes.append(f"- {mode}, {corner}, {kind}: the flow's worst is {ours}, sign-off's {other}")
    if notes:
        print("Where the worst endpoint or pin differs:")
        print()
        print("\n".join(notes))
        print()

    wires = {figures["wire"] for figures in flow.values()}
    if len(wires) != 1:
        fail(f"flow: the sessions read different layouts: {sorted(wires)}")
    distance, over, limit, routed, net = wires.pop()
    print(f"Farthest load from its driver: {distance:.1f} um on net {plain(net)}, routed over {routed:.1f} um; "
          f"{over} nets reach a load farther than {limit:g} um.")


if __name__ == "__main__":
    try:
        main()
    except Refused as error:
        print(f"correlation FAIL: {error}", file=sys.stderr)
        sys.exit(1)
