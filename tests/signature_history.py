#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

# CHANGES BEFORE THE RTL FREEZE
# The RTL just before and just after each change that was meant to keep every port cycle-exact, oldest
# first. The recorded signatures were first made after the restructuring of d09d2e6.
CHANGES = [
    ("8606c65", "d09d2e6", "one product array for both rate halves, shorter issue decision"),
    ("7778217", "c4924f0", "reset clear pins from the synchronizer flop, SRAMs idle in scan mode"),
    ("cdbd815", "ee0711d", "alarm compare as set and clear terms"),
]
FREEZE = "ee0711d"
PRESENT = "present"

# Differences of port behaviour that a change meant, by (commit after the change, run): reason
INTENDED = {}

# Runs of the present RTL whose signature may differ from tests/cases/signatures.txt, by (run, signature)
RECORDED_EXCEPTIONS = {}

# Port fields of the trace, in the order of the bench's signature words
CONTROL_BITS = ([f"scan_in[{bit}]" for bit in range(15, -1, -1)]
                + ["scan_mode", "scan_en", "evt_ready", "evt_valid", "rec_ready", "rec_valid", "rst_n"])


def fail(message):
    print(f"signature history: {message}")
    print("SIGNATURE HISTORY FAIL")
    sys.exit(1)


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def run_key(plusargs):
    test = re.search(r"\+test=(\S+)", plusargs)
    seed = re.search(r"\+seed=(\d+)", plusargs)
    if not test:
        fail(f"bench run '{plusargs}' names no test")
    return f"{test.group(1)} {seed.group(1) if seed else 1}"


# RTL TREES
def extract(commit, folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    archive = subprocess.run(["git", "archive", commit, "rtl"], capture_output=True)
    if archive.returncode != 0:
        fail(f"git archive {commit}: {archive.stderr.decode().strip()}")
    untar = subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout, capture_output=True)
    if untar.returncode != 0:
        fail(f"unpacking {commit}: {untar.stderr.decode().strip()}")


def copy_present(files, folder):
    shutil.rmtree(folder, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.join(folder, os.path.dirname(name)), exist_ok=True)
        shutil.copy(name, os.path.join(folder, name))


# Before c4924f0 the top's LANES defaulted to 4, and the bench sets no parameter.
def adapt_lanes(folder, lanes):
    path = os.path.join(folder, "rtl/mfta.sv")
    text = open(path).read()
    found = re.findall(r"parameter int LANES = (\d+)", text)
    if len(found) != 1:
        fail(f"{path}: no single LANES parameter to set")
    if int(found[0]) == lanes:
        return None
    open(path, "w").write(re.sub(r"parameter int LANES = \d+", f"parameter int LANES = {lanes}", text))
    return f"LANES default {found[0]} set to {lanes}"


def apply_patch(folder, patch):
    before = {name: open(os.path.join(folder, name)).read() for name in tree_files(folder)}
    result = subprocess.run(["patch", "-s", "-p1", "-d", folder, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    if all(open(os.path.join(folder, name)).read() == text for name, text in before.items()):
        fail(f"{patch} changed nothing")


def tree_files(folder):
    names = []
    for root, _, files in os.walk(folder):
        names += [os.path.relpath(os.path.join(root, name), folder) for name in files]
    return names


# BENCH RUNS
def simulate(command, files, plusargs, log):
    line = command.replace("@FILES@", " ".join(files)).replace("@ARGS@", plusargs).replace("@LOG@", log)
    status = subprocess.run(line, shell=True).returncode
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    return status, text


def bench_result(key, status, text):
    lines = text.splitlines()
    signatures = [line.split() for line in lines if line.startswith("SIGNATURE ")]
    if status != 0:
        return None, f"exit status {status}"
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        return None, "no BENCH PASS"
    if len(signatures) != 1 or len(signatures[0]) != 4 or f"{signatures[0][1]} {signatures[0][2]}" != key:
        return None, "no single signature line for the run"
    if not re.fullmatch(r"[0-9a-f]{8}", signatures[0][3]):
        return None, f"signature '{signatures[0][3]}' unparsed"
    return signatures[0][3], None


# TRACES
# A copy of the bench that prints every port word folded into the signature, to find the first difference.
def traced_bench(source, target):
    text = open(source).read()
    clock_anchor = "      crc_clk = crc32(crc_clk, chunk, 23);\n"
    register_anchor = "      crc_reg = crc32(crc_reg, chunk, 32);\n"
    if text.count(clock_anchor) != 1 or text.count(register_anchor) != 1:
        return False
    clock_line = ('      if ($test$plusargs("trace")) $display("TRACE clk %0d rec_data=%h evt_data=%h control=%b", '
                  "cycle, rec_data, (seen_valid === 1'b1) ? seen_data : 64'd0, chunk[22:0]);\n")
    register_line = ('      if ($test$plusargs("trace")) $display("TRACE reg %0d ack=%b wdata=%h addr=%h we=%b req=%b '
                     "reg_rst_n=%b rdata=%h\", reg_steps, seen_ack === 1'b1, reg_wdata, reg_addr, reg_we, reg_req, "
                     "reg_rst_n, chunk[31:0]);\n")
    text = text.replace(clock_anchor, clock_anchor + clock_line).replace(register_anchor, register_anchor + register_line)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    open(target, "w").write(text)
    return True


def first_difference(text_a, text_b, side):
    lines_a = [line.split() for line in text_a.splitlines() if line.startswith(f"TRACE {side} ")]
    lines_b = [line.split() for line in text_b.splitlines() if line.startswith(f"TRACE {side} ")]
    for words_a, words_b in zip(lines_a, lines_b):
        if words_a == words_b:
            continue
        fields = []
        for word_a, word_b in zip(words_a[3:], words_b[3:]):
            if word_a == word_b:
                continue
            name, value_a = word_a.split("=")
            value_b = word_b.split("=")[1]
            if name == "control":
                for index, (bit_a, bit_b) in enumerate(zip(value_a, value_b)):
                    if bit_a != bit_b:
                        fields.append(f"{CONTROL_BITS[index]} {bit_a} against {bit_b}")
            else:
                fields.append(f"{name} {value_a} against {value_b}")
        unit = "clk cycle" if side == "clk" else "reg_clk edge"
        return f"{unit} {words_a[2]}: " + ", ".join(fields)
    if len(lines_a) != len(lines_b):
        return f"{side} traces end after {len(lines_a)} and {len(lines_b)} lines"
    return None


# TABLE
def write_table(path, runs, columns, labels, signatures, recorded, notes):
    header = ["Run", "Recorded"] + [labels[column] for column in columns]
    rows = [[key, recorded.get(key, "none")] + [signatures.get((column, key)) or "failed" for column in columns]
            for key in runs]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [".. Generated by tests/signature_history.py (make signature-history). Do not edit.", "", rule,
             " ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    lines += [f"- {note}" for note in notes]
    open(path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Port signatures of the bench on the RTL around each change "
                                                 "that was meant to keep every port cycle-exact")
    parser.add_argument("--command", required=True,
                        help="simulator command with @FILES@, @ARGS@ and @LOG@ in place of the sources, "
                             "the plusargs and the log")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--changes", nargs="*", help="only the changes with these commits after them")
    parser.add_argument("--patch", help="a patch applied to the RTL of --patch-commit")
    parser.add_argument("--patch-commit")
    options = parser.parse_args()

    design = json.load(open("design.json"))
    rtl_files = design["files"]
    bench_files = design["bench"]["files"]
    plusargs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    runs = [run_key(args) for args in plusargs]
    if len(set(runs)) != len(runs):
        fail("two bench runs share a test and seed")

    changes = CHANGES
    if options.changes:
        changes = [change for change in CHANGES if change[1] in options.changes]
        if len(changes) != len(options.changes):
            fail(f"unknown change among {' '.join(options.changes)}")
    with_present = not options.changes
    if options.patch and not options.patch_commit:
        fail("--patch needs --patch-commit")

    # Commits with the same RTL tree share one set of runs
    commits = []
    for before, after, _ in changes:
        for commit in (before, after):
            if commit not in commits:
                commits.append(commit)
    if with_present and FREEZE not in commits:
        commits.append(FREEZE)
    tree_of = {commit: git("rev-parse", f"{commit}:rtl") for commit in commits}
    if options.patch_commit:
        if options.patch_commit not in commits:
            fail(f"--patch-commit {options.patch_commit} is not among the changes run")
        tree_of[options.patch_commit] += "+patch"
    columns = []
    labels = {}
    column_of = {}
    for commit in commits:
        if tree_of[commit] not in column_of:
            column_of[tree_of[commit]] = commit
            columns.append(commit)
            labels[commit] = commit
        else:
            labels[column_of[tree_of[commit]]] += f" = {commit}"
    column = {commit: column_of[tree_of[commit]] for commit in commits}
    if with_present:
        columns.append(PRESENT)
        labels[PRESENT] = PRESENT
        column[PRESENT] = PRESENT

    notes = []
    folders = {}
    for name in columns:
        folder = os.path.join(options.out, "rtl", name)
        if name == PRESENT:
            copy_present(rtl_files, folder)
        else:
            extract(name, folder)
        missing = [file for file in rtl_files if not os.path.exists(os.path.join(folder, file))]
        if missing:
            fail(f"{name}: not comparable, the RTL has no {' '.join(missing)}")
        adapted = adapt_lanes(folder, options.lanes)
        if adapted:
            notes.append(f"{labels[name]}: {adapted}")
        if name == options.patch_commit:
            apply_patch(folder, options.patch)
            notes.append(f"{labels[name]}: {options.patch} applied")
        folders[name] = folder

    # Bench runs, the present bench on every RTL
    jobs = []
    for name in columns:
        logs = os.path.join(options.out, "logs", name)
        os.makedirs(logs, exist_ok=True)
        files = [os.path.join(folders[name], file) for file in rtl_files] + bench_files
        for key, args in zip(runs, plusargs):
            log = os.path.join(logs, key.replace(" ", "_") + ".log")
            jobs.append((name, key, files, f"{args} +print_signature +period_ns={period}", log))

    signatures = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = {pool.submit(simulate, options.command, files, args, log): (name, key, log)
                   for name, key, files, args, log in jobs}
        for future in concurrent.futures.as_completed(futures):
            name, key, log = futures[future]
            status, text = future.result()
            signature, problem = bench_result(key, status, text)
            signatures[(name, key)] = signature
            if problem:
                problems.append(f"run failed: {labels[name]} {key}: {problem} (see {log})")

    recorded = {}
    if with_present and not os.path.exists("tests/cases/signatures.txt"):
        fail("tests/cases/signatures.txt is missing")
    for line in open("tests/cases/signatures.txt") if with_present else []:
        words = line.split()
        if len(words) == 3 and not line.startswith("#"):
            recorded[f"{words[0]} {words[1]}"] = words[2]

    # COMPARISONS
    pairs = [(before, after, title) for before, after, title in changes]
    if with_present:
        pairs.append((FREEZE, PRESENT, "RTL freeze against the present RTL"))
    differences = []
    for before, after, title in pairs:
        for key in runs:
            signature_before = signatures.get((column[before], key))
            signature_after = signatures.get((column[after], key))
            if signature_before is None or signature_after is None:
                continue
            if signature_before == signature_after:
                continue
            reason = INTENDED.get((after, key))
            if reason:
                notes.append(f"{before} to {after}, {key}: intended, {reason}")
            else:
                differences.append((before, after, key))
                problems.append(f"differs: {before} to {after} ({title}), {key}: {signature_before} against "
                                f"{signature_after}")
    if with_present:
        for key in runs:
            signature = signatures.get((PRESENT, key))
            if key not in recorded:
                problems.append(f"no recorded signature for {key}")
            elif signature is not None and signature != recorded[key]:
                reason = RECORDED_EXCEPTIONS.get((key, signature))
                if reason:
                    notes.append(f"{key}: {signature} on the present RTL against the recorded {recorded[key]}, "
                                 f"listed: {reason}")
                else:
                    problems.append(f"differs: recorded against present, {key}: {recorded[key]} against {signature}")
        for key, signature in RECORDED_EXCEPTIONS:
            if signatures.get((PRESENT, key)) != signature:
                notes.append(f"listed exception for {key} ({signature}) not seen")

    write_table(os.path.join(options.out, "signatures.rst"), runs, columns, labels, signatures, recorded, notes)

    # First differing port of each difference, from traced runs of both sides
    bench = [file for file in bench_files if os.path.basename(file) == design["bench"]["top"] + ".sv"]
    traced = os.path.join(options.out, "trace", "bench.sv")
    if differences and (len(bench) != 1 or not traced_bench(bench[0], traced)):
        problems.append("traces not made: the bench's signature lines were not found")
        differences = []
    for before, after, key in differences:
        texts = []
        for name in (column[before], column[after]):
            files = ([os.path.join(folders[name], file) for file in rtl_files]
                     + [traced if file == bench[0] else file for file in bench_files])
            args = plusargs[runs.index(key)]
            log = os.path.join(options.out, "trace", f"{name}_{key.replace(' ', '_')}.log")
            texts.append(simulate(options.command, files, f"{args} +print_signature +trace +period_ns={period}", log)[1])
        found = [first_difference(texts[0], texts[1], side) for side in ("clk", "reg")]
        found = [text for text in found if text]
        print(f"first difference, {before} to {after}, {key}: {'; '.join(found) or 'none in the traces'}")

    for problem in problems:
        print(problem)
    if problems:
        print("SIGNATURE HISTORY FAIL")
        sys.exit(1)
    print("SIGNATURE HISTORY PASS")


if __name__ == "__main__":
    main()
