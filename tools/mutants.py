#!/usr/bin/env python3
"""Planted faults: draw them into tests/mutants.tsv, then check that the project's checks catch each one.

draw: picks random lines of the design and constraint files and, for each, one fault from the
fixed operator list below. Rows are only ever appended.
run:  applies each fault to a fresh copy of the tracked tree, runs the row's check there and fails
unless the check fails. A fault follows its line by content, so a moved line is still found; a row
whose line is gone stops the run until the row is brought up to date.
"""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = "tests/mutants.tsv"
FIELDS = ["id", "file", "original", "operator", "mutated", "check", "state"]

# fixed operator list: name, pattern, replacement, file kinds
OPERATORS = [
    ("equal-to-unequal", r"(?<![=!<>])==(?!=)", "!=", "rtl"),
    ("unequal-to-equal", r"!=(?!=)", "==", "rtl"),
    ("and-to-or", r"&&", "||", "rtl"),
    ("or-to-and", r"\|\|", "&&", "rtl"),
    ("plus-one-to-plus-two", r"\+ 1'b1\b|\+ 1\b", "+ 2", "rtl"),
    ("bit-constant-flip", r"1'b0", "1'b1", "rtl"),
    ("xor-to-or", r"(?<=\s)\^(?=\s)", "|", "rtl"),
    ("greater-equal-to-greater", r"(?<![>])>=", ">", "rtl"),
    ("lpf-iotype-lvds-to-lvcmos", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25", "lpf"),
    ("lpf-frequency-halved", r"FREQUENCY (PORT|NET) (\"[^\"]+\") (\d+(\.\d+)?) MHZ", None, "lpf"),
    ("lpf-site-changed", r"SITE \"([A-Z]+)(\d+)\"", None, "lpf"),
]


def kind_of(path):
    if path.endswith(".lpf"):
        return "lpf"
    if path.startswith("rtl/") and path.endswith(".sv") and path != "rtl/evb_pkg.sv":
        return "rtl"
    return None


def applicable(line, path):
    kind = kind_of(path)
    stripped = line.strip()
    if not kind or not stripped or stripped.startswith("//") or stripped.startswith("#"):
        return []
    names = []
    for name, pattern, _, kinds in OPERATORS:
        if kinds == kind and re.search(pattern, line):
            names.append(name)
    return names


def mutate(line, operator):
    for name, pattern, replacement, _ in OPERATORS:
        if name != operator:
            continue
        if name == "lpf-frequency-halved":
            return re.sub(pattern, lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} MHZ", line, count=1)
        if name == "lpf-site-changed":
            return re.sub(pattern, lambda m: f"SITE \"{m.group(1)}{int(m.group(2)) + 1}\"", line, count=1)
        return re.sub(pattern, replacement, line, count=1)
    raise ValueError("unknown operator " + operator)


# the unit testbench that exercises each design file
UNIT_OF = [
    (r"^rtl/(link_|dec8b10b)", "link_rx"),
    (r"^rtl/(event_merger|merger_|assign_map)", "event_merger"),
    (r"^rtl/(packet_index|index_)", "packet_index"),
    (r"^rtl/(fresh_segmenter|segmenter_)", "fresh_segmenter"),
    (r"^rtl/(store_ctrl|sram_phy|secded)", "store_ctrl"),
    (r"^rtl/(gige_mac|mac_)", "gige_mac"),
    (r"^rtl/(port_scheduler|scheduler_)", "port_scheduler"),
    (r"^rtl/(resend_credit|credit_engine|resend_offset|egress_drain)", "resend_credit"),
    (r"^rtl/control_intake", "control_intake"),
    (r"^rtl/notice_builder", "notice_builder"),
    (r"^rtl/resend_framer", "resend_framer"),
    (r"^rtl/(host_regs|qspi_|mdio_)", "host_regs"),
    (r"^rtl/clock_reset", "clock_reset"),
    (r"^rtl/common/", "common"),
]


def check_for(path):
    if path.endswith(".lpf"):
        return "make pins"
    for pattern, unit in UNIT_OF:
        if re.search(pattern, path):
            return f"bash tb/run_units.sh {unit}"
    sys.exit("no check known for " + path)


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# lines of a file that are new or changed since a commit, so that a draw lands in new logic only
def added_lines(revision, path):
    listed = subprocess.run(["git", "cat-file", "-e", f"{revision}:{path}"], capture_output=True)
    if listed.returncode != 0:
        return open(path).read().splitlines()
    difference = subprocess.run(["git", "diff", "-U0", revision, "--", path],
                                check=True, capture_output=True, text=True).stdout
    return [line[1:] for line in difference.splitlines() if line.startswith("+") and not line.startswith("+++")]


def draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed)
    candidates = []
    for path in arguments.files:
        lines = open(path).read().splitlines()
        if arguments.added_since:
            lines = added_lines(arguments.added_since, path)
        for line in lines:
            for operator in applicable(line, path):
                candidates.append((path, line, operator))
    taken = {(row["file"], row["original"]) for row in rows}
    by_line = {}
    for path, line, operator in candidates:
        if (path, line) not in taken:
            by_line.setdefault((path, line), []).append(operator)
    lines = sorted(by_line)
    if len(lines) < arguments.count:
        sys.exit(f"only {len(lines)} candidate lines")
    for path, line in generator.sample(lines, arguments.count):
        operator = generator.choice(by_line[(path, line)])
        rows.append({"id": str(len(rows) + 1), "file": path, "original": line, "operator": operator,
                     "mutated": mutate(line, operator), "check": check_for(path), "state": "active"})
        print(f"{rows[-1]['id']}: {path}: {operator}")
    write_table(rows)


def tracked_copy():
    folder = tempfile.mkdtemp(prefix="mutant_", dir="/tmp")
    files = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout.split(b"\0")
    for name in filter(None, files):
        name = name.decode()
        target = os.path.join(folder, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)
    return folder


def run(arguments):
    rows = read_table()
    if not rows:
        sys.exit("no planted faults in " + TABLE)
    active = [row for row in rows if row["state"] == "active"]
    if len(active) < 3 or not any(row["file"].endswith(".lpf") for row in active):
        sys.exit("fewer than three active faults, or none in the constraints or flow")
    def attempt(row):
        text = open(row["file"]).read().splitlines(keepends=True)
        matches = [i for i, line in enumerate(text) if line.rstrip("\n") == row["original"]]
        if len(matches) != 1:
            return row, None, f"its line is {'gone' if not matches else 'not unique'} in {row['file']}"
        folder = tracked_copy()
        try:
            text[matches[0]] = row["mutated"] + "\n"
            with open(os.path.join(folder, row["file"]), "w") as handle:
                handle.writelines(text)
            result = subprocess.run(row["check"], shell=True, cwd=folder, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout)
            return row, result.returncode != 0, f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            # the check did not pass within its limit, which is a detection, not a pass
            return row, True, f"no result within {arguments.timeout} s"
        finally:
            shutil.rmtree(folder, ignore_errors=True)

    for row in rows:
        if row["state"] != "active":
            print(f"fault {row['id']}: {row['state']}, not run")
    missed = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for row, caught, detail in pool.map(attempt, active):
            if caught is None:
                sys.exit(f"fault {row['id']}: {detail}")
            print(f"fault {row['id']} ({row['file']}, {row['operator']}): "
                  f"{'caught' if caught else 'NOT CAUGHT'} by {row['check']} ({detail})", flush=True)
            if not caught:
                missed.append(row["id"])
    caught_count = len(active) - len(missed)
    print(f"mutants: {caught_count} passed, {len(missed)} failed")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--added-since", metavar="COMMIT",
                             help="draw only from lines added or changed since COMMIT")
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--timeout", type=int, default=600)
    run_parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    draw(arguments) if arguments.command == "draw" else run(arguments)


if __name__ == "__main__":
    main()
