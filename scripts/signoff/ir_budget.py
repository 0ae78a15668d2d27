#!/usr/bin/env python3
# ============================================================================
# ir_budget.py
# Static IR drop summed over the levels
# ============================================================================

import json
import re
import sys

SUPPLY_V = 0.7
TOTAL_PCT = 2.4
SCALE = 1.25
SCALED_PCT = 3.0
SHARES_PCT = {"bsr_part": 0.4, "bsr_top": 2.0}
RAILS = ("VDD", "VSS")

# signoff's item text: "0.31234 % (at most 0.4), 2.19 mV at INSTANCE (x, y)"
DROP_TEXT = re.compile(r"^([0-9.eE+-]+) % \(at most [0-9.eE+-]+\), ([0-9.eE+-]+) mV at \S+")


class Unreadable(Exception):
    pass


def rail_drops(level, path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{level}: cannot read {path}: {error}")
    if report.get("name") != level:
        raise Unreadable(f"{level}: {path} is the report of {report.get('name')!r}")
    if report.get("early"):
        raise Unreadable(f"{level}: {path} is an early run, without IR drop")
    checks = report.get("checks")
    if not isinstance(checks, dict) or "ir" not in checks or "power" not in checks:
        raise Unreadable(f"{level}: {path} has no ir or power check")

    # The drop must rest on the power-virus workload
    power_text = " ".join(item.get("text", "") for item in checks["power"].get("items", [])
                          if item.get("name") == "total")
    if "virus" not in power_text:
        raise Unreadable(f"{level}: the power check does not name the virus run ({power_text!r})")

    items = {item.get("name"): item for item in checks["ir"].get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Unreadable(f"{level}: no item drop/{rail} in the ir check")
        if item.get("status") not in ("pass", "fail"):
            raise Unreadable(f"{level}: drop/{rail} has status {item.get('status')!r}: {item.get('text')}")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Unreadable(f"{level}: cannot parse drop/{rail}: {item.get('text')!r}")
        share, millivolts = float(match[1]), float(match[2])
        # Judged against the nominal supply too, whichever is larger
        drops[rail] = (max(share, 100 * millivolts / 1e3 / SUPPLY_V), share, millivolts)
    return drops


def main():
    if len(sys.argv) != 3:
        print("FAIL  input                  usage: ir_budget.py PART_REPORT TOP_REPORT")
        print("FAIL ir_budget")
        return 1
    reports = dict(zip(("bsr_part", "bsr_top"), sys.argv[1:]))

    try:
        drops = {level: rail_drops(level, path) for level, path in reports.items()}
    except Unreadable as error:
        print(f"FAIL  input                  {error}")
        print("FAIL ir_budget")
        return 1

    failures = 0

    def result(name, passed, detail):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")

    for rail in RAILS:
        for level in reports:
            judged, share, millivolts = drops[level][rail]
            result(f"{level}_{rail}", judged <= SHARES_PCT[level],
                   f"{judged:.4f}% (signoff {share:.4f}%, {millivolts:.3g} mV of {SUPPLY_V} V),"
                   f" share at most {SHARES_PCT[level]}%")
        total = sum(drops[level][rail][0] for level in reports)
        result(f"total_{rail}", total <= TOTAL_PCT, f"{total:.4f}% at the virus power (at most {TOTAL_PCT}%)")
        result(f"scaled_{rail}", SCALE * total <= SCALED_PCT,
               f"{SCALE * total:.4f}% at {SCALE} times the virus power (at most {SCALED_PCT}%)")

    print(f"{'FAIL' if failures else 'PASS'} ir_budget" + (f" ({failures})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  error                  {type(error).__name__}: {error}")
        print("FAIL ir_budget (error)")
        sys.exit(1)
