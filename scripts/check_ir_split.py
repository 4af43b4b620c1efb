#!/usr/bin/env python3
"""Static IR drop of both levels against the 2% per rail that they share."""

import json
import sys
from pathlib import Path

SHARES = {"sdiv_bank": 0.6, "sdiv_engine": 1.4}
TOTAL = 2.0


def drop_of(report):
    path = Path(report)
    if not path.is_file():
        raise ValueError(f"missing report {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    entry = figures.get("ir_drop_pct")
    if entry is None:
        raise ValueError(f"{path} has no ir_drop_pct figure")
    return float(entry["value"] if isinstance(entry, dict) else entry)


def main(arguments):
    if len(arguments) != 2:
        print("usage: check_ir_split.py BANK_REPORT TOP_REPORT (sign-off report.json of each level)")
        return 2
    drops = {}
    failed = False
    for level, report in zip(SHARES, arguments):
        try:
            drops[level] = drop_of(report)
        except (ValueError, json.JSONDecodeError) as error:
            print(f"FAIL ir split {level}: {error}")
            failed = True
            continue
        verdict = "PASS" if drops[level] <= SHARES[level] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} ir split {level}: {drops[level]:.3f}% (share {SHARES[level]}%)")
    if len(drops) == len(SHARES):
        total = sum(drops.values())
        verdict = "PASS" if total <= TOTAL else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} ir split total: {total:.3f}% (limit {TOTAL}% per rail)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
