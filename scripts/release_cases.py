#!/usr/bin/env python3
# ============================================================================
# release_cases.py
# Cases of the release comparison, good and bad
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    folder = os.path.dirname(arguments.cases)
    lines = [line.split("\t") for line in open(arguments.cases).read().splitlines() if line.strip()]
    if lines[0] != ["case", "patch", "expected", "outcome", "named"]:
        sys.exit(f"release cases: {arguments.cases} has no header line")

    missed = 0
    for name, patch, expected, outcome, named in lines[1:]:
        run = os.path.join(arguments.build, name)
        shutil.rmtree(run, ignore_errors=True)
        os.makedirs(run)

        # Candidate RTL
        source = os.path.join(run, "source")
        shutil.copytree("rtl", os.path.join(source, "rtl"))
        if patch != "-":
            with open(os.path.join(folder, patch)) as text:
                applied = subprocess.run(["patch", "-p1", "-d", source, "--force", "--fuzz=0", "-s",
                                          "--no-backup-if-mismatch", "--reject-file=-"], stdin=text)
            if applied.returncode:
                print(f"FAIL {name}: {patch} does not apply to rtl/")
                missed = 1
                continue

        # Comparison
        log = os.path.join(run, "run.log")
        with open(log, "w") as output:
            status = subprocess.run(["make", "--no-print-directory", "equiv-release",
                                     f"RELEASE_CANDIDATE={source}/rtl", f"RELEASE_RUN={run}",
                                     f"RELEASE_EXPECTED={os.path.join(folder, expected)}"],
                                    stdout=output, stderr=subprocess.STDOUT).returncode
        result = open(log).read().splitlines()
        verdict = [line for line in result if line.startswith(("equiv-release: PASS", "equiv-release: FAIL"))]
        named_lines = [line for line in result if line.startswith(("unlisted: ", "error: "))]

        # Outcome
        if outcome == "pass":
            good = status == 0 and "equiv-release: PASS" in verdict
        else:
            good = status != 0 and any(line.startswith("equiv-release: FAIL") for line in verdict) \
                and any(named in line for line in named_lines)
        where = "" if named == "-" else f", names {named}"
        shown = ([line for line in named_lines if named in line] or named_lines or verdict or ["no verdict"])[0]
        if good:
            print(f"ok   {name}: {outcome}{where} ({shown})")
        else:
            print(f"FAIL {name}: expected {outcome}{where}, make ended with {status} (see {log})")
            missed = 1
    sys.exit(missed)


if __name__ == "__main__":
    main()
