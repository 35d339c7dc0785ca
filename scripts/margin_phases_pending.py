#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KEY = "margin-phases"
PHASES = ("0", "1", "2", "3")
PLAY = re.compile(r"^[A-Za-z0-9_]+:[0-9]+$")


def expected_plays(folder):
    cases = sorted(name for name in os.listdir(folder) if "_margin" in name and os.path.isdir(os.path.join(folder, name)))
    return {f"{case}:{phase}" for case in cases for phase in PHASES}


def read_log(log):
    verdicts = {}
    counts = []
    problems = []
    with open(log) as lines:
        for line in lines:
            line = line.rstrip("\n")
            if line.startswith("PHASE "):
                fields = line.split(" ", 4)
                if len(fields) < 4 or fields[3] not in ("PASS", "FAIL"):
                    problems.append(f"unparsed verdict line: {line}")
                    continue
                reason = fields[4] if len(fields) > 4 else ""
                verdicts.setdefault(f"{fields[1]}:{fields[2]}", []).append((fields[3], reason))
            elif line.startswith("MARGIN PHASES "):
                counts.append(line)
    return verdicts, counts, problems


def read_row(pending):
    # the row's text starts with its failing plays, one CASE:PHASE word each
    rows = []
    with open(pending) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == KEY:
                plays = []
                for word in fields[1:]:
                    if not PLAY.match(word):
                        break
                    plays.append(word)
                rows.append(plays)
    return rows


def judge(log, status, pending, folder):
    for path in (log, pending, folder):
        if not os.path.exists(path):
            return [f"{path} not found"], None
    expected = expected_plays(folder)
    if not expected:
        return [f"no margin case in {folder}"], None
    verdicts, counts, problems = read_log(log)

    # one count line, agreeing with the verdict lines
    if len(counts) != 1:
        return problems + [f"{len(counts)} count lines in place of one" if counts else "the script ended without its count"], None
    passed = re.match(r"^MARGIN PHASES PASS: (\d+) of (\d+) plays decoded$", counts[0])
    failed = re.match(r"^MARGIN PHASES FAIL: (\d+) of (\d+) plays failed$", counts[0])
    if passed and passed.group(1) == passed.group(2):
        plays, failures = int(passed.group(2)), 0
    elif failed:
        plays, failures = int(failed.group(2)), int(failed.group(1))
    else:
        return problems + [f"the script stopped: {counts[0]}"], None
    if plays != len(expected):
        problems.append(f"the script counted {plays} plays, against {len(expected)} in {folder}")
    lines = sum(1 for results in verdicts.values() for result in results if result[0] == "FAIL")
    if failures != lines:
        problems.append(f"the script counted {failures} failed plays, against {lines} failing verdict lines")
    if (failures == 0) != (status == 0):
        problems.append(f"exit status {status} with {failures} failed plays")

    # exactly one verdict for every play, and each failure a decoding one
    for play in sorted(expected | set(verdicts)):
        results = verdicts.get(play, [])
        if play not in expected:
            problems.append(f"{play} is no play of {folder}")
        elif len(results) != 1:
            problems.append(f"{play} has {len(results)} verdict lines")
        for result, reason in results:
            if result == "FAIL" and reason.startswith("no verdict"):
                problems.append(f"{play} ended without a verdict ({reason})")
    failing = sorted(play for play in expected if any(result == "FAIL" for result, _ in verdicts.get(play, [])))
    return problems, failing


def compare(failing, pending):
    rows = read_row(pending)
    if len(rows) > 1:
        return [f"{len(rows)} rows in {pending}"]
    listed = rows[0] if rows else []
    if rows and not listed:
        return [f"the row in {pending} does not start with its failing plays (CASE:PHASE)"]
    if rows and not failing:
        return [f"every play passes, so the row in {pending} must go"]
    problems = []
    if len(listed) != len(set(listed)):
        problems.append(f"the row in {pending} names a play twice")
    if failing != sorted(set(listed)):
        problems.append(f"{len(failing)} plays fail, and {pending} names {' '.join(listed) or 'none'}")
        unlisted = [play for play in failing if play not in listed]
        passing = [play for play in listed if play not in failing]
        if unlisted:
            problems.append(f"failing and not named: {' '.join(unlisted)}")
        if passing:
            problems.append(f"named and not failing: {' '.join(passing)}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("status", type=int)
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff/pending"))
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests/cases"))
    arguments = parser.parse_args()

    problems, failing = judge(arguments.log, arguments.status, arguments.pending, arguments.cases)
    if failing is not None:
        problems += compare(failing, arguments.pending)
    for problem in problems:
        print(f"{KEY} failed: {problem}")
    if problems:
        return 1
    if failing:
        print(f"{KEY} open: {' '.join(failing)} fail, exactly the plays that {arguments.pending} names")
    return 0


if __name__ == "__main__":
    sys.exit(main())
