#!/usr/bin/env python3
"""Netlists against the layout, by sign-off's own LVS and equivalence verdicts on the delivered GDS and its database"""

import argparse
import datetime
import hashlib
import json
import os
import sys


def fail(message):
    print(f"LAYOUT FAIL: {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off's run folder of the level")
    parser.add_argument("--name", required=True)
    parser.add_argument("--files", nargs="+", required=True,
                        help="files that sign-off must have read, as KIND=PATH (gds, odb)")
    parser.add_argument("--checks", nargs="+", default=["lvs", "equiv"])
    args = parser.parse_args()

    report = os.path.join(args.run, "report.json")
    if not os.path.isfile(report):
        fail(f"{args.name}: there is no sign-off report {report}")
    try:
        with open(report) as stream:
            data = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{args.name}: cannot read {report}: {error}")
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(report), datetime.timezone.utc)
    print(f"{args.name}: sign-off run {args.run}, report of {stamp:%Y-%m-%d %H:%M} UTC, "
          f"signoff {data.get('version', '?')}, verdict {data.get('verdict', '?')}")
    if data.get("name") != args.name:
        fail(f"the report is of {data.get('name')}, not {args.name}")

    # Verdicts
    problems = []
    checks = data.get("checks", {})
    for name in args.checks:
        check = checks.get(name)
        if check is None:
            problems.append(f"{name} was not run")
            continue
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"  {name}: {check.get('status')}, {passed} of {len(items)} items passed")
        if check.get("status") != "pass":
            failed = [item.get("name", "?") for item in items if item.get("status") != "pass"]
            problems.append(f"{name} is {check.get('status')} ({', '.join(failed[:5])})")

    # The layout that sign-off read must be the delivered one.
    inputs = data.get("inputs", {})
    for entry in args.files:
        kind, _, path = entry.partition("=")
        if not os.path.isfile(path):
            problems.append(f"no {kind} file {path}")
            continue
        read = [(name, value) for name, value in inputs.items() if name.endswith("." + kind)]
        if not read:
            problems.append(f"the report records no {kind} among its inputs")
            continue
        ours = digest(path)
        if not any(value == ours for _, value in read):
            problems.append(f"{os.path.basename(path)} is not the {kind} that sign-off read "
                            f"({', '.join(name for name, _ in read)})")
        else:
            print(f"  {os.path.basename(path)} is the {kind} that sign-off read")

    if problems:
        fail(f"{args.name}: " + "; ".join(problems))
    print(f"LAYOUT PASS: {args.name}")


if __name__ == "__main__":
    main()
