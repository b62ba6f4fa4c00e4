#!/usr/bin/env python3
"""The partition's and the top's static IR drop add up within 3% on every rail."""

import argparse
import json
import re

import netlist

LIMIT_PCT = 3.0
# sign-off's ir check gives one item a rail, drop/NET, whose text opens with the drop in percent
ITEM = re.compile(r"^drop/(\S+)$")
TEXT = re.compile(r"^\s*([0-9.eE+-]+) %.*?([0-9.eE+-]+) mV")


def rails(path):
    with open(netlist.require(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise netlist.CheckError("%s is not JSON: %s" % (path, error))
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise netlist.CheckError("%s has no ir check" % path)
    drops = {}
    for item in check.get("items", []):
        match = ITEM.match(item.get("name", ""))
        if not match:
            continue
        text = TEXT.match(item.get("text", ""))
        if not text:
            raise netlist.CheckError("%s: no drop in '%s: %s'" % (path, item["name"], item.get("text", "")))
        # the text rounds the drop; keep half a unit of its last printed digit as the tolerance below
        digits = text.group(1).split("e")[0].split("E")[0].partition(".")[2]
        drops[match.group(1)] = (float(text.group(1)), float(text.group(2)), 0.5 * 10 ** -len(digits))
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not drops or figure is None:
        said = "; ".join(item.get("text", "") for item in check.get("items", []))
        raise netlist.CheckError("%s: the ir check gave no drop a rail or no ir_drop_pct (%s: %s)" % (
            path, check.get("status"), said))
    worst = max(drops.values())
    if abs(worst[0] - float(figure)) > worst[2] + 1e-9:
        raise netlist.CheckError("%s: ir_drop_pct %s is not the worst rail's drop" % (path, figure))
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    arguments = parser.parse_args()

    try:
        part_name, part = rails(arguments.part)
        top_name, top = rails(arguments.top)
        if set(part) != set(top):
            raise netlist.CheckError("the levels' rails differ: %s and %s" % (sorted(part), sorted(top)))
    except netlist.CheckError as error:
        netlist.fail_to_run("ir_share", error)

    missed = False
    for rail in sorted(part):
        total = part[rail][0] + top[rail][0]
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        missed = missed or total > LIMIT_PCT
        print("ir_share: %s %s %.3f%% + %s %.3f%% = %.3f%% (%.2f mV), limit %.0f%%: %s" % (
            rail, part_name, part[rail][0], top_name, top[rail][0], total, part[rail][1] + top[rail][1], LIMIT_PCT, verdict))
    raise SystemExit(1 if missed else 0)


if __name__ == "__main__":
    main()
