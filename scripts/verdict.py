#!/usr/bin/env python3
"""Exits 0 only if a whole sign-off run's report says PASS, with every check run."""

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: verdict.py REPORT_JSON")
try:
    with open(sys.argv[1]) as file:
        report = json.load(file)
    verdict = report["verdict"]
    not_run = report.get("not_run", [])
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"FAIL verdict: {sys.argv[1]}: {error}")
print(f"{report.get('name', '?')}: SIGNOFF {verdict}" + (f", not run: {', '.join(not_run)}" if not_run else ""))
sys.exit(0 if verdict == "PASS" and not not_run else 1)
