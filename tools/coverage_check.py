#!/usr/bin/env python3
"""Line coverage of the design from a Verilator coverage data file, with a pass mark."""
import argparse
import os
import re
import subprocess
import sys

HEADER = "# SystemC::Coverage-3"
RECORD = re.compile(r"^C '([^']*)' (\d+)$")
SPAN = re.compile(r"^(\d+)(?:-(\d+))?$")
LINE_TYPES = {"line", "branch"}
OTHER_TYPES = {"toggle", "expr", "user"}


class Unreadable(Exception):
    pass


def fields_of(text, number):
    fields = {}
    pairs = text.split("\x01")
    if pairs[0]:
        raise Unreadable(f"line {number}: text before the first field {pairs[0]!r}")
    for pair in pairs[1:]:
        key, sep, value = pair.partition("\x02")
        if not sep or not key:
            raise Unreadable(f"line {number}: malformed field {pair!r}")
        fields[key] = value
    for key in ("f", "l"):
        if key not in fields:
            raise Unreadable(f"line {number}: no '{key}' field")
    return fields


def point_type(fields, number):
    kind = fields.get("t")
    if kind is None:
        page = fields.get("page", "")
        kind = page[2:].split("/")[0] if page.startswith("v_") else ""
    if kind not in LINE_TYPES | OTHER_TYPES:
        raise Unreadable(f"line {number}: unknown point type {kind!r}")
    return kind


def lines_of(fields, number):
    spans = fields.get("S") or fields["l"]
    lines = set()
    for span in spans.split(","):
        match = SPAN.match(span)
        if not match:
            raise Unreadable(f"line {number}: bad line span {span!r}")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if last < first:
            raise Unreadable(f"line {number}: bad line span {span!r}")
        lines.update(range(first, last + 1))
    return lines


def read(path, under):
    """Per file under the prefix, the highest count seen on each line and on each toggle point."""
    try:
        with open(path, encoding="utf-8", errors="strict") as data:
            text = data.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    rows = text.split("\n")
    if rows and rows[-1] == "":
        rows.pop()
    if not rows:
        raise Unreadable(f"{path} is empty")
    if rows[0] != HEADER:
        raise Unreadable(f"line 1: not a Verilator coverage file (header {rows[0][:40]!r})")

    counts = {}
    toggles = {}
    records = 0
    for number, row in enumerate(rows[1:], start=2):
        match = RECORD.match(row)
        if not match:
            raise Unreadable(f"line {number}: cannot parse {row[:60]!r}")
        records += 1
        fields = fields_of(match.group(1), number)
        kind = point_type(fields, number)
        lines = lines_of(fields, number)
        count = int(match.group(2))
        name = os.path.normpath(fields["f"])
        if os.path.isabs(name):
            name = os.path.relpath(name)
        if not name.startswith(under):
            continue
        if kind == "toggle":
            # each bench names its own hierarchy, so a signal is keyed by its source position
            key = (name, fields["l"], fields.get("n"), fields.get("o"))
            toggles[key] = max(toggles.get(key, 0), count)
        if kind not in LINE_TYPES:
            continue
        counted = counts.setdefault(name, {})
        for line in lines:
            counted[line] = max(counted.get(line, 0), count)
    if records == 0:
        raise Unreadable(f"{path} holds no coverage points")
    return counts, toggles


def spans(numbers):
    text = []
    numbers = sorted(numbers)
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        text.append(str(start) if start == previous else f"{start}-{previous}")
        if number is not None:
            start = previous = number
    return ",".join(text)


def added_lines(revision, name):
    """Line numbers of a file that are new or changed since a commit, all of them if the file is new."""
    listed = subprocess.run(["git", "cat-file", "-e", f"{revision}:{name}"], capture_output=True)
    if listed.returncode != 0:
        return None
    difference = subprocess.run(["git", "diff", "-U0", revision, "--", name], capture_output=True, text=True)
    if difference.returncode != 0:
        raise Unreadable(f"git diff of {name} against {revision} failed: {difference.stderr.strip()}")
    lines = set()
    for hunk in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", difference.stdout, re.M):
        first, length = int(hunk.group(1)), int(hunk.group(2) or 1)
        lines.update(range(first, first + length))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="coverage data file, as written by the simulation or verilator_coverage --write")
    parser.add_argument("--under", default="rtl/", help="count only source files under this prefix (rtl/)")
    parser.add_argument("--minimum", type=float, default=90.0, help="total line coverage needed, in percent (90)")
    parser.add_argument("--sources", nargs="*", default=[], help="files that must have coverage points")
    parser.add_argument("--uncovered", help="write each uncovered line with its source text to this file")
    parser.add_argument("--added-since", metavar="COMMIT",
                        help="count only the lines added or changed since COMMIT (git diff of the checkout)")
    args = parser.parse_args()

    try:
        counts, toggles = read(args.data, args.under)
        if args.added_since:
            for name in list(counts):
                kept = added_lines(args.added_since, name)
                if kept is not None:
                    counts[name] = {line: count for line, count in counts[name].items() if line in kept}
                if not counts[name]:
                    del counts[name]
    except Unreadable as error:
        print(f"FAIL unreadable coverage data: {error}")
        return 2
    if not counts:
        print(f"FAIL no line coverage points under {args.under} in {args.data}")
        return 2
    missing = sorted(set(os.path.normpath(name) for name in args.sources) - set(counts))

    rows = []
    total_lines = total_hit = 0
    for name in sorted(counts):
        lines = counts[name]
        hit = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_hit += hit
        rows.append((name, len(lines), hit, 100.0 * hit / len(lines)))
    total = 100.0 * total_hit / total_lines

    width = max(len("file"), *(len(row[0]) for row in rows))
    rule = f"{'=' * width}  =====  =======  ======"
    print(rule)
    print(f"{'file':<{width}}  lines  covered       %")
    print(rule)
    for name, lines, hit, percent in rows:
        print(f"{name:<{width}}  {lines:5d}  {hit:7d}  {percent:6.1f}")
    print(f"{'total':<{width}}  {total_lines:5d}  {total_hit:7d}  {total:6.1f}")
    print(rule)
    if toggles:
        toggled = sum(1 for count in toggles.values() if count > 0)
        print(f"toggle points: {toggled} of {len(toggles)} toggled ({100.0 * toggled / len(toggles):.1f}%)")

    if args.uncovered:
        with open(args.uncovered, "w") as listing:
            for name in sorted(counts):
                missed = sorted(line for line, count in counts[name].items() if count == 0)
                if not missed:
                    continue
                try:
                    with open(name, errors="replace") as source:
                        text = source.read().split("\n")
                except OSError:
                    text = []
                listing.write(f"{name}: {spans(missed)}\n")
                for line in missed:
                    listing.write(f"  {line:5d}  {text[line - 1] if line <= len(text) else ''}\n")

    status = 0
    for name in missing:
        print(f"FAIL no coverage points for {name}")
        status = 2
    if status:
        return status
    if total < args.minimum:
        print(f"FAIL line coverage {total:.1f}% ({total_hit} of {total_lines}) is below {args.minimum:g}%")
        return 1
    print(f"PASS line coverage {total:.1f}% ({total_hit} of {total_lines}), at least {args.minimum:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
