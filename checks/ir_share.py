#!/usr/bin/env python3
"""The partition's and the top's static IR drop stay within their shares (1% and 2%) and add up within 3% on every rail."""

import argparse
import json
import re

import netlist

LIMIT_PCT = 3.0
# each level's share of the rail's budget
PART_SHARE_PCT = 1.0
TOP_SHARE_PCT = 2.0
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


def own_cells(folder, rails_seen, supply, leave_out):
    """The top's own share a rail: the worst drop over the instances of the run's voltage file, the hardened
    partitions left out, since the drop analysis takes a partition's current in at the middle of each of its pin
    shapes, which its cells do not."""
    pattern = re.compile(leave_out)
    shares = {}
    for rail in rails_seen:
        path = netlist.require("%s/%s.voltage.csv" % (folder, rail))
        worst, left_out, rows = None, 0, 0
        with open(path) as handle:
            header = handle.readline().strip().split(",")
            if header[:1] != ["Instance"] or header[-1:] != ["Voltage"]:
                raise netlist.CheckError("%s: unexpected header %s" % (path, header))
            for number, line in enumerate(handle, 2):
                fields = line.strip().split(",")
                if len(fields) != len(header):
                    raise netlist.CheckError("%s:%d: unparsed line '%s'" % (path, number, line.strip()))
                if pattern.search(fields[0]):
                    left_out += 1
                    continue
                volts = float(fields[-1])
                drop = supply - volts if rail == "VDD" else volts
                rows += 1
                if worst is None or drop > worst[0]:
                    worst = (drop, fields[0])
        if worst is None or left_out == 0:
            raise netlist.CheckError("%s: %d instances read, %d left out as partitions" % (path, rows, left_out))
        shares[rail] = (100.0 * worst[0] / supply, 1000.0 * worst[0], worst[1], rows, left_out)
    return shares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--top-voltages", help="the top run's ir folder: its share is then its own cells' worst drop")
    parser.add_argument("--leave-out", default=r"^u_part_(nw|sw|ne|se)$", help="instances left out of --top-voltages")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD in volts")
    arguments = parser.parse_args()

    try:
        part_name, part = rails(arguments.part)
        top_name, top = rails(arguments.top)
        if set(part) != set(top):
            raise netlist.CheckError("the levels' rails differ: %s and %s" % (sorted(part), sorted(top)))
        if arguments.top_voltages:
            own = own_cells(arguments.top_voltages, sorted(top), arguments.supply, arguments.leave_out)
            for rail in sorted(top):
                share, millivolts, where, rows, left_out = own[rail]
                print("ir_share: %s %s %.3f%% in its run's figure, %.3f%% (%.2f mV) at its own worst cell %s of %d, "
                      "%d partition nodes left out" % (
                          rail, top_name, top[rail][0], share, millivolts, where, rows, left_out))
                top[rail] = (share, millivolts, top[rail][2])
    except netlist.CheckError as error:
        netlist.fail_to_run("ir_share", error)

    missed = False
    for rail in sorted(part):
        total = part[rail][0] + top[rail][0]
        verdicts = [(total, LIMIT_PCT, "sum"), (part[rail][0], PART_SHARE_PCT, part_name), (top[rail][0], TOP_SHARE_PCT, top_name)]
        failed = [name for figure, limit, name in verdicts if figure > limit]
        missed = missed or bool(failed)
        print("ir_share: %s %s %.3f%% (share %.0f%%) + %s %.3f%% (share %.0f%%) = %.3f%% (%.2f mV), limit %.0f%%: %s" % (
            rail, part_name, part[rail][0], PART_SHARE_PCT, top_name, top[rail][0], TOP_SHARE_PCT, total,
            part[rail][1] + top[rail][1], LIMIT_PCT, "FAIL (%s)" % ", ".join(failed) if failed else "pass"))
    raise SystemExit(1 if missed else 0)


if __name__ == "__main__":
    main()
