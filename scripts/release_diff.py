#!/usr/bin/env python3
# ============================================================================
# release_diff.py
# Release comparison against the expected differences
# ============================================================================

import argparse
import re
import sys

KINDS = {
    ("register", "unequal"):   "next state changes",
    ("clock gate", "unequal"): "next state changes",
    ("register", "new"):       "new register",
    ("register", "gone"):      "removed register",
    ("clock gate", "new"):     "new clock gate",
    ("clock gate", "gone"):    "removed clock gate",
}


def pattern_to_regex(pattern):
    # Only * is a wildcard, since register names hold brackets
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


HEADER = ["pattern", "kind", "reason"]


def read_expected(path):
    rows = []
    problems = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"release diff: cannot read the expected differences: {error}")

    # An empty list still has its header, so a truncated file is not taken
    # for a list without differences
    header = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header:
            header = True
            if [field.strip() for field in fields] == HEADER:
                continue
            problems.append(f"{path}:{number}: the first line is not the header pattern, kind, reason")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            problems.append(f"{path}:{number}: a row needs a pattern, a kind and a reason, tab-separated")
            continue
        pattern, kind, reason = (field.strip() for field in fields)
        if kind not in KINDS.values():
            problems.append(f"{path}:{number}: unknown kind '{kind}'")
            continue
        rows.append({"line": number, "pattern": pattern, "regex": pattern_to_regex(pattern),
                     "kind": kind, "reason": reason, "matched": 0})
    if not header:
        problems.append(f"{path} has no header line")
    return rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--proof", required=True)
    arguments = parser.parse_args()

    rows, problems = read_expected(arguments.expected)
    points = []
    for line in open(arguments.points).read().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            problems.append(f"unparsed line of {arguments.points}: {line}")
            continue
        points.append(fields)
    if not points:
        problems.append(f"{arguments.points} lists no compare point")

    # ------------------------------------------------------------------------
    # Points against the list
    # ------------------------------------------------------------------------

    counts = {}
    unlisted = []
    for name, kind_of_point, status in points:
        counts[(kind_of_point, status)] = counts.get((kind_of_point, status), 0) + 1
        if status == "equal":
            continue
        if kind_of_point in ("output", "macro pin"):
            problems.append(f"{kind_of_point} {name} differs")
            continue
        kind = KINDS.get((kind_of_point, status))
        if kind is None:
            problems.append(f"unknown result {kind_of_point} {status} for {name}")
            continue
        matching = [row for row in rows if row["kind"] == kind and row["regex"].match(name)]
        for row in matching:
            row["matched"] += 1
        if not matching:
            unlisted.append((name, kind))

    for row in rows:
        if not row["matched"]:
            problems.append(f"row {row['line']} ({row['pattern']}, {row['kind']}) matches nothing")

    proof = open(arguments.proof).read().strip()
    if not proof.startswith("proved"):
        problems.append(f"the points outside the differences are {proof}")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    print(f"{'compare points':<16} {'status':<8} {'count':>7}")
    for (kind_of_point, status), count in sorted(counts.items()):
        print(f"{kind_of_point:<16} {status:<8} {count:>7}")
    print(f"proof: {proof}")
    for row in rows:
        print(f"listed: {row['pattern']} ({row['kind']}): {row['matched']} points")
    # Bits of one register are shown together
    groups = {}
    for name, kind in unlisted:
        group = (re.sub(r"\[\d+\]$", "[*]", name), kind)
        groups[group] = groups.get(group, 0) + 1
    for (name, kind), count in groups.items():
        bits = f", {count} bits" if name.endswith("[*]") else ""
        print(f"unlisted: {name} ({kind}{bits})")
    for problem in problems:
        print(f"error: {problem}")
    if unlisted or problems:
        print(f"equiv-release: FAIL, {len(unlisted)} unlisted differences and {len(problems)} other faults")
        sys.exit(1)
    print("equiv-release: PASS")


if __name__ == "__main__":
    main()
