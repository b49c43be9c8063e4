#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*(\d+(?:\.\d+)?)\s*%")
# a sum of drops at exactly the budget must not fail on rounding
SLACK = 1e-9


class Missing(Exception):
    pass


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise Missing(f"{path}: cannot read the report ({error.strerror})")
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: not a JSON report ({error.msg} at line {error.lineno})")


def share(limits_dir, level):
    path = Path(limits_dir) / f"{level}.limits.toml"
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise Missing(f"{path}: cannot read the limits of {level} ({error.strerror})")
    except tomllib.TOMLDecodeError as error:
        raise Missing(f"{path}: not a TOML file ({error})")
    section = limits.get("limits")
    value = section.get("ir_drop_pct") if isinstance(section, dict) else None
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Missing(f"{path}: no [limits] ir_drop_pct for {level}")
    return float(value)


def level_of(report, path):
    level = report.get("top") if isinstance(report, dict) else None
    if not isinstance(level, str) or not level:
        raise Missing(f"{path}: the report names no level (top)")
    return level


# drops in percent by rail, and a message for every rail that is missing or unparsed
def drops(report, path, level):
    checks = report.get("checks")
    if not isinstance(checks, dict) or not isinstance(checks.get("ir"), dict):
        return {}, [f"{path} ({level}): no check ir"]
    items = checks["ir"].get("items")
    if not isinstance(items, list):
        return {}, [f"{path} ({level}): check ir has no items"]
    texts = {item.get("name"): item.get("text") for item in items if isinstance(item, dict)}
    found, problems = {}, []
    for rail in RAILS:
        name = f"drop/{rail}"
        if name not in texts:
            problems.append(f"{path} ({level}): check ir has no item {name}")
            continue
        text = texts[name]
        match = DROP.match(text) if isinstance(text, str) else None
        if not match:
            problems.append(f"{path} ({level}): item {name} does not start with a drop in percent: {text!r}")
            continue
        found[rail] = float(match.group(1))
    return found, problems


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the levels summed on each rail")
    parser.add_argument("reports", nargs="+", help="sign-off report.json of each level")
    parser.add_argument("--budget", type=float, required=True, help="drop allowed on each rail over all levels, in percent")
    parser.add_argument("--limits", default="signoff", help="folder of the LEVEL.limits.toml files that hold each level's share")
    arguments = parser.parse_args()

    problems = []
    levels = []
    for path in arguments.reports:
        try:
            report = read_json(path)
            level = level_of(report, path)
        except Missing as error:
            problems.append(str(error))
            levels.append((path, None, {}))
            continue
        if level in (name for name, _, _ in levels):
            problems.append(f"{path}: a second report of {level}")
            continue
        try:
            limit = share(arguments.limits, level)
        except Missing as error:
            problems.append(str(error))
            limit = None
        found, missing = drops(report, path, level)
        problems.extend(missing)
        levels.append((level, limit, found))
    if len(levels) < 2:
        problems.append("the budget sums every level, and only one level was read")

    passed = not problems
    for rail in RAILS:
        lacking = [name for name, _, found in levels if rail not in found]
        if lacking:
            print(f"ir budget {rail}: not summed, no drop of {', '.join(lacking)}: FAIL")
            passed = False
            continue
        parts = []
        rail_passed = True
        for level, limit, found in levels:
            if limit is None:
                rail_passed = False
                parts.append(f"{level} {found[rail]:.4f}% (share unknown)")
                continue
            within = found[rail] <= limit + SLACK
            rail_passed &= within
            parts.append(f"{level} {found[rail]:.4f}% (share {limit:g}%{'' if within else ', over'})")
        total = sum(found[rail] for _, _, found in levels)
        within = total <= arguments.budget + SLACK
        rail_passed &= within
        passed &= rail_passed
        print(f"ir budget {rail}: {' + '.join(parts)} = {total:.4f}% (budget {arguments.budget:g}%"
              f"{'' if within else ', over'}): {'PASS' if rail_passed else 'FAIL'}")

    for problem in problems:
        print(f"ir budget: {problem}")
    print(f"ir budget: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
