#!/usr/bin/env python3
import argparse
import json
import re
import sys

TOTAL_LIMIT_PCT = 2.0
SHARE_PCT = {"ibuf_port": 0.8, "ibuf_top": 1.2}


class Missing(Exception):
    pass


def rail_drops(level, path):
    """{rail: drop in % of the supply} from the ir check of one level's report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"{path} cannot be read: {error}")
    if report.get("name") != level:
        raise Missing(f"{path} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")

    # Each rail is an item named drop/NET, whose text starts with the drop.
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        found = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not found:
            raise Missing(f"{path}: {item['name']} has no drop ({item.get('status')}: {item.get('text')})")
        drops[rail] = float(found.group(1))
    if not drops:
        raise Missing(f"{path}: the ir check lists no rail")

    # The figure is the worst rail, so it must agree with the items.
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise Missing(f"{path}: the ir check has no figure ir_drop_pct")
    if abs(figure - max(drops.values())) > 1e-3 * max(1.0, figure):
        raise Missing(f"{path}: ir_drop_pct is {figure:.5g} but the worst rail is {max(drops.values()):.5g}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top, added on each rail.")
    parser.add_argument("--port", default="build/signoff/ibuf_port/report.json")
    parser.add_argument("--top", default="build/signoff/ibuf_top/report.json")
    arguments = parser.parse_args()

    try:
        port = rail_drops("ibuf_port", arguments.port)
        top = rail_drops("ibuf_top", arguments.top)
    except Missing as error:
        print(f"IR ERROR: {error}")
        return 2
    if port.keys() != top.keys():
        print(f"IR ERROR: the rails differ, {sorted(port)} in the partition and {sorted(top)} at the top")
        return 2

    failed = False
    print(f"{'rail':8} {'partition %':>12} {'top %':>8} {'sum %':>8} {'limit %':>8}  status")
    for rail in sorted(port):
        total = port[rail] + top[rail]
        status = "pass" if total <= TOTAL_LIMIT_PCT else "fail"
        failed |= status == "fail"
        print(f"{rail:8} {port[rail]:12.3f} {top[rail]:8.3f} {total:8.3f} {TOTAL_LIMIT_PCT:8.1f}  {status}")

    # The shares are the sign-off command's own limits at each level.
    for level, drops in (("ibuf_port", port), ("ibuf_top", top)):
        over = [rail for rail, drop in drops.items() if drop > SHARE_PCT[level]]
        if over:
            print(f"note: {level} is over its share of {SHARE_PCT[level]} % on {', '.join(sorted(over))}")

    print("IR FAIL" if failed else "IR PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
