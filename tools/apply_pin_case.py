#!/usr/bin/env python3
"""Write copies of the pin file and the pin plan with one bad-input case applied, print its expected message."""

import re
import sys


def main():
    case_path, lpf_path, doc_path, lpf_out, doc_out = sys.argv[1:6]
    target, expect, edits = None, None, []
    for number, line in enumerate(open(case_path).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(":")
        value = value[1:] if value.startswith(" ") else value
        if key == "file" and value in ("lpf", "doc"):
            target = value
        elif key == "expect" and value:
            expect = value
        elif key == "regex" and value:
            edits.append([value, None])
        elif key == "with" and edits and edits[-1][1] is None:
            edits[-1][1] = value
        else:
            sys.exit(f"{case_path}:{number}: cannot parse '{line}'")
    if target is None or expect is None or not edits or any(new is None for _, new in edits):
        sys.exit(f"{case_path}: needs file, expect and regex/with pairs")

    texts = {"lpf": open(lpf_path).read(), "doc": open(doc_path).read()}
    for pattern, replacement in edits:
        found = len(list(re.finditer(pattern, texts[target])))
        if found != 1:
            sys.exit(f"{case_path}: '{pattern}' matches {found} times, expected once")
        texts[target] = re.sub(pattern, replacement, texts[target])
    open(lpf_out, "w").write(texts["lpf"])
    open(doc_out, "w").write(texts["doc"])
    print(expect)


if __name__ == "__main__":
    main()
