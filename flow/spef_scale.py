import argparse
import sys

# Every capacitance of a SPEF file times one factor: the total of each net and each ground and coupling
# capacitor of its *CAP section. Resistances stay as they are.
parser = argparse.ArgumentParser(description="Scale the capacitances of a SPEF file")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("factor", type=float)
arguments = parser.parse_args()

nets = 0
capacitors = 0
section = None
with open(arguments.source) as source, open(arguments.target, "w") as target:
    for line in source:
        if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
            sys.exit(f"{arguments.source}: capacitance unit {line.split()[1:]}, where 1 PF is expected")
        if line.startswith("*D_NET"):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{arguments.source}: unread net line: {line.strip()}")
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * arguments.factor:g}\n"
            nets += 1
            section = None
        elif line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP" and line.strip():
            fields = line.split()
            if len(fields) not in (3, 4):
                sys.exit(f"{arguments.source}: unread capacitor line: {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * arguments.factor:g}"
            line = " ".join(fields) + "\n"
            capacitors += 1
        target.write(line)

if not nets or not capacitors:
    sys.exit(f"{arguments.source}: no nets or capacitors found")
print(f"spef scale: {nets} nets and {capacitors} capacitors times {arguments.factor} in {arguments.target}")
