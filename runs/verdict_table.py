#!/usr/bin/env python3
"""Prints a sign-off run's verdict as an RST list table, one row a check.

Usage: python3 runs/verdict_table.py build/signoff-full/report.json

Each row gives the check, its status, the items passed, and the text of the
items that failed (cut to 300 characters). The runs/ records paste its output;
a record that does says so.
"""
import json
import sys


def rows(report):
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        failed = [f"{item['name']}: {item['text']}" for item in items if item["status"] == "fail"]
        text = "; ".join(failed)
        if len(text) > 300:
            text = text[:297] + "..."
        status = check["status"].upper()
        if not items and check.get("notes"):
            text = check["notes"][0][:300]
        yield name, status, f"{passed} of {len(items)}", text


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - check\n     - status\n     - items passed\n     - what failed")
    for name, status, count, text in rows(report):
        text = text.replace("*", "\\*").replace("`", "'")
        print(f"   * - {name}\n     - {status}\n     - {count}\n     - {text}")
    print()
    print(f"Verdict: {report['verdict']}")


if __name__ == "__main__":
    main()
