import argparse
import bisect
import re
import sys

# PORT GROUPS
# The groups of the integration notes, with the clock that times them
GROUPS = [
    ("rec_valid, rec_data", r"rec_(valid|data\[\d+\])"),
    ("rec_ready", r"rec_ready"),
    ("evt_valid, evt_data", r"evt_(valid|data\[\d+\])"),
    ("evt_ready", r"evt_ready"),
    ("reg_req, reg_we, reg_addr, reg_wdata", r"reg_(req|we|addr\[\d+\]|wdata\[\d+\])"),
    ("reg_ack, reg_rdata", r"reg_(ack|rdata\[\d+\])"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
]
CLOCKS = ["clk", "reg_clk"]


# LIBERTY
def read_model(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        templates[name] = {int(number): [float(value) for value in values.split(",")]
                           for number, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
    pins = {}
    parts = re.split(r'\n\s*pin\("([^"]+)"\)\s*\{', text)
    if len(parts) < 3:
        sys.exit(f"{path}: no pin groups found")
    for name, body in zip(parts[1::2], parts[2::2]):
        arcs = []
        for group in re.split(r"\n\s*timing\(\)\s*\{", body)[1:]:
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+)", group)
            tables = {}
            for table, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);", group):
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                tables[table] = (template, rows)
            if not kind or not tables:
                sys.exit(f"{path}: pin {name} has a timing group without type or table")
            arcs.append({"related": related.group(1) if related else "", "type": kind.group(1), "early": "sdf_cond" in group,
                         "tables": tables})
        pins[name] = arcs
    return templates, pins


# The first row of a table is at zero transition of the first variable. Delays are interpolated to the load.
def table_value(templates, table, load=None):
    template, rows = table
    if template == "scalar":
        return rows[0][0]
    index = templates[template]
    row = rows[0]
    if load is None or 2 not in index:
        return row[0]
    loads = index[2]
    position = max(1, min(len(loads) - 1, bisect.bisect_left(loads, load)))
    low, high = loads[position - 1], loads[position]
    return row[position - 1] + (row[position] - row[position - 1]) * (load - low) / (high - low)


def group_figures(templates, pins, pattern, load):
    figures = {"setup": [], "hold": [], "late": [], "early": []}
    matched = 0
    for name, arcs in pins.items():
        if not re.fullmatch(pattern, name):
            continue
        matched += 1
        for arc in arcs:
            for table_name, table in arc["tables"].items():
                if table_name in ("rise_constraint", "fall_constraint"):
                    key = {"setup_rising": "setup", "hold_rising": "hold"}.get(arc["type"])
                    value = table_value(templates, table)
                elif table_name in ("cell_rise", "cell_fall") and arc["type"] == "rising_edge":
                    key = "early" if arc["early"] else "late"
                    value = table_value(templates, table, load)
                else:
                    continue
                if key:
                    figures[key].append(value)
    if not matched:
        sys.exit(f"no model pin matches {pattern}")
    return figures


# REPORT
# {label: [(figure, ns)]} of one model, clocks first and then the port groups
def model_figures(path, load):
    templates, pins = read_model(path)
    rows = {}
    for clock in CLOCKS:
        if clock not in pins:
            sys.exit(f"{path}: no clock pin {clock}")
        tree = {}
        period = None
        for arc in pins[clock]:
            values = [table_value(templates, table) for name, table in arc["tables"].items()
                      if "transition" not in name]
            if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
                tree[arc["type"][:3]] = values
            elif arc["type"] == "minimum_period":
                period = max(values)
        if set(tree) != {"min", "max"}:
            sys.exit(f"{path}: {clock} lacks a clock tree path")
        rows[clock] = [("tree min", min(tree["min"])), ("max", max(tree["max"]))]
        rows[clock].append(("minimum period", period))
    for label, pattern in GROUPS:
        figures = group_figures(templates, pins, pattern, load)
        rows[label] = []
        if figures["setup"]:
            rows[label].append(("setup", max(figures["setup"])))
        if figures["hold"]:
            rows[label].append(("hold", max(figures["hold"])))
        if figures["late"]:
            rows[label].append(("clock-to-output latest", max(figures["late"])))
        if figures["early"]:
            rows[label].append(("earliest", min(figures["early"])))
        if not rows[label]:
            sys.exit(f"{path}: no arc for {label}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Figures of the block's timing models for the integration notes")
    parser.add_argument("models", nargs="+", help="one Liberty model a corner")
    parser.add_argument("--load", type=float, default=0.020, help="output load in pF")
    parser.add_argument("--compare", nargs="+", default=[], help="earlier models of the same corners, in the same order")
    arguments = parser.parse_args()
    if arguments.compare and len(arguments.compare) != len(arguments.models):
        sys.exit(f"{len(arguments.compare)} models to compare with, where {len(arguments.models)} are given")

    for index, path in enumerate(arguments.models):
        rows = model_figures(path, arguments.load)
        earlier = model_figures(arguments.compare[index], arguments.load) if arguments.compare else None
        print(f"model {path}" + (f", against {arguments.compare[index]}" if earlier else ""))
        for label, figures in rows.items():
            parts = []
            for position, (name, value) in enumerate(figures):
                if value is None:
                    parts.append(f"{name} none")
                    continue
                text = f"{name} {value:.3f}"
                if earlier:
                    before = dict(earlier[label]).get(name)
                    text += " (no figure before)" if before is None else f" ({before:.3f}, {value - before:+.3f})"
                parts.append(text)
            print(f"  {label:38s} {', '.join(parts)} ns")


if __name__ == "__main__":
    main()
