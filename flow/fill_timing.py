import argparse
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")


def fail(message):
    sys.exit(f"fill timing: {message}")


def read_results(path):
    """The lines of a correlation session: worst setup and hold, SRAM read paths, worst load and slew."""
    if not path.exists():
        fail(f"{path} is missing")
    found = {"sram_read": {}}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path} did not run to its end")
    for line in lines:
        fields = line.split()
        if fields[0] in ("setup", "hold"):
            found[fields[0]] = float(fields[1])
        elif fields[0] == "sram_read":
            check, slack, sram = fields[1], float(fields[2]), fields[3]
            found["sram_read"].setdefault(check, {})[sram] = slack
        elif fields[0] in ("capacitance", "slew"):
            found[fields[0]] = (float(fields[1]), float(fields[2]), fields[3])
    for key in ("setup", "hold", "capacitance", "slew"):
        if key not in found:
            fail(f"{path} has no worst {key} line")
    if len(found["sram_read"].get("setup", {})) == 0 or len(found["sram_read"].get("hold", {})) == 0:
        fail(f"{path} has no SRAM read path")
    return found


def read_aside(path, endpoints_path):
    """The worst setup slack of a mode without scan_en's paths to reg_clk's scan enable pins, which the session
    wrote apart (signoff/pending holds them open in mode shift), and the count and worst slack of those paths."""
    for required in (path, endpoints_path):
        if not required.exists():
            fail(f"{required} is missing")
    aside, others = {}, []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}: unread line: {line}")
        aside[fields[2]] = float(fields[0])
        if fields[1] != "none":
            others.append(float(fields[1]))
    rest = list(others)
    for line in endpoints_path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            fail(f"{endpoints_path}: unread line: {line}")
        if fields[0] == "setup" and fields[2] not in aside:
            rest.append(float(fields[1]))
    if not rest:
        fail(f"{endpoints_path} holds no setup endpoint")
    return min(rest), len(aside), min(aside.values()) if aside else None


def read_loop(path, lanes):
    """Each lane's L1 side, L2 side and drift update from the loop report."""
    if not path.exists():
        fail(f"{path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"summary \S+ lane (\d+)\s+l1\s+(\S+)\s+l2\s+(\S+)\s+drift\s+(\S+)$", line)
        if match:
            found[int(match.group(1))] = tuple(float(value) for value in match.groups()[1:])
    if sorted(found) != list(range(lanes)):
        fail(f"{path} has no summary for every lane")
    return found


def spef_caps(path):
    """Total capacitance of every net in a SPEF, in fF."""
    caps, names, scale = {}, {}, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, net, cap = line.split()[:3]
                caps[names.get(net, net)] = float(cap) * scale
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            else:
                match = re.match(r"(\*\d+) (\S+)$", line)
                if match:
                    names[match.group(1)] = match.group(2)
    if not caps or scale is None:
        fail(f"{path} holds no net")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--unfilled-spef", type=Path, required=True)
    parser.add_argument("--filled-spef", type=Path, required=True)
    args = parser.parse_args()

    table = [f"Timing with fill against the unfilled extraction ({args.folder})", ""]
    results = {}
    for variant in ("unfilled", "filled"):
        for corner, library in CORNERS.items():
            for mode in MODES:
                results[variant, corner, mode] = read_results(args.folder / variant / f"{mode}.{library}.txt")
    loops = {variant: read_loop(args.folder / variant / "loop.txt", args.lanes) for variant in ("unfilled", "filled")}

    # In mode shift, scan_en's paths to reg_clk's scan enable pins are set apart: they are the item that
    # signoff/pending holds open, and the table shows them on a row of their own that it does not judge.
    asides = {}
    for variant in ("unfilled", "filled"):
        library = CORNERS["slow"]
        folder = args.folder / variant
        asides[variant] = read_aside(folder / f"shift.{library}.aside", folder / f"shift.{library}.endpoints")

    rows = []
    for mode in MODES:
        if mode == "shift":
            rows.append(("shift setup, slow, aside scan_en", asides["unfilled"][0], asides["filled"][0]))
        else:
            rows.append((f"{mode} setup, slow", results["unfilled", "slow", mode]["setup"], results["filled", "slow", mode]["setup"]))
        rows.append((f"{mode} hold, fast", results["unfilled", "fast", mode]["hold"], results["filled", "fast", mode]["hold"]))
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        before = results["unfilled", corner, "func"]["sram_read"][check]
        after = results["filled", corner, "func"]["sram_read"][check]
        if set(before) != set(after):
            fail("the two extractions name other SRAMs")
        rows.append((f"SRAM read {check}, {corner}, worst of {len(before)}", min(before.values()), min(after.values())))
    for lane in range(args.lanes):
        for index, side in enumerate(("L1 side", "L2 side", "drift update")):
            rows.append((f"lane {lane} {side}, slow", loops["unfilled"][lane][index], loops["filled"][lane][index]))

    table.append(f"{'figure':<36} {'unfilled':>9} {'filled':>9} {'change':>8}")
    negative = []
    for name, before, after in rows:
        table.append(f"{name:<36} {before:9.3f} {after:9.3f} {after - before:+8.3f}")
        if after < 0:
            negative.append(name)

    count = asides["filled"][1]
    if count:
        table.append(f"{'shift setup, scan_en to reg_clk':<36} {asides['unfilled'][2]:9.3f} {asides['filled'][2]:9.3f} "
                     f"{asides['filled'][2] - asides['unfilled'][2]:+8.3f}  {count} pins, open in signoff/pending, not judged")

    # The Liberty limits on load and slew, at the pin that the timer ranks worst, with the fill's load
    table.append("")
    table.append(f"{'limit':<36} {'unfilled':>9} {'filled':>9} {'limit':>8}  pin with fill")
    for corner in CORNERS:
        for mode in MODES:
            for kind, unit in (("capacitance", "fF"), ("slew", "ns")):
                before = results["unfilled", corner, mode][kind]
                value, limit, pin = results["filled", corner, mode][kind]
                name = f"{mode} {kind}, {corner} ({unit})"
                table.append(f"{name:<36} {before[0]:9.3f} {value:9.3f} {limit:8.3f}  {pin}")
                if value > limit:
                    negative.append(f"{name} over its limit at {pin}")

    # Whether the slow corner's capacitance scaling alone would cover the fill, net by net
    unfilled, filled = spef_caps(args.unfilled_spef), spef_caps(args.filled_spef)
    common = [net for net in unfilled if net in filled and unfilled[net] > 0]
    if len(common) < 0.99 * len(unfilled):
        fail("the two extractions hold other nets")
    ratios = sorted(((filled[net] / unfilled[net], net) for net in common), reverse=True)
    over = sum(1 for ratio, _ in ratios if ratio > 1.12)
    added = sum(filled[net] - unfilled[net] for net in common) / sum(unfilled[net] for net in common)
    table.append("")
    table.append(f"nominal capacitance: {len(common)} nets, {100 * added:.2f}% added in all by the fill, "
                 f"{over} nets over 1.12 times their unfilled figure, the most {ratios[0][0]:.3f} ({ratios[0][1]})")
    table.append("")
    table.append("fill timing FAIL: with fill: " + ", ".join(negative) if negative
                 else "fill timing PASS: every slack with fill is at least zero, scan_en's paths to reg_clk in mode shift aside, "
                 "and every load and slew within its limit")
    print("\n".join(table))
    (args.folder / "table.txt").write_text("\n".join(table) + "\n")
    return 1 if negative else 0


if __name__ == "__main__":
    sys.exit(main())
