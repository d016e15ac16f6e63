#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0


def level_share(level, failures):
    path = Path("signoff") / f"{level}.limits.toml"
    try:
        with path.open("rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"{path}: no ir_drop_pct ({error})")
        return None


# worst static drop of each rail as the run reported it
# the tool's log, rounded to two places, must agree, so that a stale or partial folder is not read
def level_drops(folder, level, failures):
    drops = dict.fromkeys(RAILS)
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        failures.append(f"{report_path}: {error}")
        return drops
    if report.get("top") != level:
        failures.append(f"{report_path} is a run of {report.get('top')}, not {level}")
        return drops
    check = report.get("checks", {}).get("ir")
    if not check:
        failures.append(f"{report_path} has no ir check")
        return drops
    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}

    for rail in RAILS:
        match = re.match(r"\s*([0-9]+(?:\.[0-9]+)?) %", items.get(f"drop/{rail}", ""))
        if not match:
            failures.append(f"{report_path} gives no drop for {rail}")
            continue
        drop = float(match.group(1))
        log_path = folder / "ir" / f"{rail}.log"
        try:
            logged = re.search(r"Percentage drop\s*:\s*([0-9]+(?:\.[0-9]+)?) %", log_path.read_text())
        except OSError as error:
            failures.append(f"{log_path}: {error}")
            continue
        if not logged:
            failures.append(f"{log_path} gives no percentage drop")
            continue
        if abs(float(logged.group(1)) - drop) > 0.0051:
            failures.append(f"{log_path} gives {logged.group(1)} %, its report {drop} %")
            continue
        drops[rail] = drop
    return drops


def cell(value, width, places):
    return f"{'-' if value is None else f'{value:.{places}f}':<{width}}"


def main():
    partition = os.environ.get("PARTITION") or "sdm_partition"
    top = os.environ.get("TOP") or "frombork_sdm"
    parser = argparse.ArgumentParser()
    parser.add_argument("partition", type=Path, nargs="?", default=Path(f"build/signoff/{partition}"))
    parser.add_argument("top", type=Path, nargs="?", default=Path(f"build/signoff/{top}"))
    arguments = parser.parse_args()

    failures = []
    levels = {partition: arguments.partition, top: arguments.top}
    shares = {level: level_share(level, failures) for level in levels}
    drops = {level: level_drops(folder, level, failures) for level, folder in levels.items()}

    # the levels' drops add, so their shares may not add to more than the limit
    if None not in shares.values() and sum(shares.values()) > LIMIT_PCT + 1e-9:
        failures.append(f"the shares add to {sum(shares.values()):.2f} %, over {LIMIT_PCT:.1f} %")

    width = max(15, max(len(level) for level in levels) + 2)
    for level, folder in levels.items():
        print(f"ir split: {level:<13} {folder}")
    print(f"ir split: {'rail':<8}" + "".join(f"{level:<{width}}" for level in levels) + f"{'sum':<10}limit")
    print(f"ir split: {'share':<8}" + "".join(cell(shares[level], width, 2) for level in levels)
          + cell(sum(shares.values()) if None not in shares.values() else None, 10, 2) + f"{LIMIT_PCT:.2f}")
    for rail in RAILS:
        figures = [drops[level][rail] for level in levels]
        total = None if None in figures else sum(figures)
        print(f"ir split: {rail:<8}" + "".join(cell(figure, width, 4) for figure in figures)
              + cell(total, 10, 4) + f"{LIMIT_PCT:.2f}")
        for level, figure in zip(levels, figures):
            if figure is not None and shares[level] is not None and figure > shares[level]:
                failures.append(f"{level} {rail} drop {figure:.4f} %, over its share of {shares[level]:.2f} %")
        if total is not None and total > LIMIT_PCT:
            failures.append(f"{rail} drops add to {total:.4f} %, over {LIMIT_PCT:.1f} %")

    for failure in failures:
        print(f"ir split: miss: {failure}")
    if failures:
        print("ir split: FAIL")
        sys.exit(1)
    print("ir split: PASS")


if __name__ == "__main__":
    main()
