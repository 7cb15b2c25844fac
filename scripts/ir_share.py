#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

LEVEL_SHARE = 1.5
RAIL_LIMIT = 3.0
NETS = ("VDD", "VSS")
PARTITIONS = ("u_port0", "u_port1", "u_port2", "u_port3")


# drop per net, or why there is none
def level_drops(run):
    report = Path(run) / "report.json"
    if not report.exists():
        return {}, f"no sign-off report at {report}"
    checks = json.loads(report.read_text()).get("checks", {})
    if "ir" not in checks:
        return {}, f"the run in {run} did not include the ir check"
    drops = {}
    for item in checks["ir"].get("items", []):
        name = item.get("name", "")
        found = re.match(r"([0-9.eE+-]+) % \(at most [0-9.]+\), ([0-9.eE+-]+) mV", item.get("text", ""))
        if name.startswith("drop/") and found:
            drops[name[len("drop/"):]] = (float(found.group(1)), float(found.group(2)))
    missing = [net for net in NETS if net not in drops]
    if missing:
        texts = "; ".join(item.get("text", "") for item in checks["ir"].get("items", []))
        return drops, f"no drop for {', '.join(missing)} in {report}: {texts or checks['ir'].get('status')}"
    return drops, ""


# top's drop at each partition
def drop_at_partitions(run, net, percent, millivolts):
    voltages = Path(run) / "ir" / f"{net}.voltage.csv"
    if not voltages.exists() or percent <= 0:
        return {}
    supply = millivolts / percent * 100.0 / 1000.0
    nominal = 0.0 if net == "VSS" else supply
    found = {}
    with open(voltages) as stream:
        for row in csv.DictReader(stream):
            instance = row.get("Instance", "").replace("\\", "")
            if instance in PARTITIONS:
                drop = 100.0 * abs(float(row["Voltage"]) - nominal) / supply
                found[instance] = max(drop, found.get(instance, 0.0))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port-run", default="build/signoff/upsr_port")
    parser.add_argument("--top-run", default="build/signoff/sorata_upsr")
    options = parser.parse_args()

    failed = False

    def line(good, text):
        nonlocal failed
        failed |= not good
        print(f"{'PASS' if good else 'FAIL'} {text}")

    levels = {"upsr_port": options.port_run, "sorata_upsr": options.top_run}
    drops = {}
    for level, run in levels.items():
        drops[level], reason = level_drops(run)
        if reason:
            line(False, f"{level} static IR drop: {reason}")
        for net in NETS:
            if net in drops[level]:
                percent, millivolts = drops[level][net]
                line(percent <= LEVEL_SHARE,
                     f"{level} {net}: {percent:.3f}% ({millivolts:.2f} mV), its share is {LEVEL_SHARE}%")

    # both levels side by side
    for net in NETS:
        if net not in drops["upsr_port"] or net not in drops["sorata_upsr"]:
            line(False, f"{net} sum of both levels: not measured")
            continue
        port_percent = drops["upsr_port"][net][0]
        top_percent, top_millivolts = drops["sorata_upsr"][net]
        line(port_percent + top_percent <= RAIL_LIMIT,
             f"{net} sum of both levels' worst drops: {port_percent:.3f}% + {top_percent:.3f}% = "
             f"{port_percent + top_percent:.3f}% (at most {RAIL_LIMIT}%)")
        at_pins = drop_at_partitions(options.top_run, net, top_percent, top_millivolts)
        for instance in PARTITIONS:
            if instance in at_pins:
                total = port_percent + at_pins[instance]
                line(total <= RAIL_LIMIT,
                     f"{net} {instance}: {port_percent:.3f}% inside + {at_pins[instance]:.3f}% at its pins = "
                     f"{total:.3f}% (at most {RAIL_LIMIT}%)")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
