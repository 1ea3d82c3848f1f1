#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

WINDOWS = ("idle", "dsp", "fec")
RAILS = ("VDD", "VSS")


def window_power(folder):
    """Typical-corner power of one window: the timer's total and SRAM group, and the correction of the
    counted SRAM accesses, in mW."""
    power_log = open(os.path.join(folder, "power.log")).read()
    macro_log = open(os.path.join(folder, "macro.log")).read()
    groups = dict(re.findall(r"^receive_power: (total|macro)\s+(-?[\d.]+) mW", power_log, re.M))
    correction = re.search(r"^macro_power_correction_mw (-?[\d.]+)$", macro_log, re.M)
    annotated = re.search(r"^receive_power: annotated .*$", power_log, re.M)
    if set(groups) != {"total", "macro"} or not correction or not annotated:
        raise ValueError(f"{folder}: no total, SRAM group, annotation or SRAM correction in power.log and macro.log")
    timer = float(groups["total"])
    correction = float(correction[1])
    return {"timer": timer, "total": timer + correction, "sram": float(groups["macro"]) + correction,
            "correction": correction, "annotated": annotated[0].split(": ", 1)[1]}


def signoff_drop(path):
    """Sign-off's static drop on each rail in percent and mV, and the workload power at which it was taken."""
    report = json.load(open(path))
    power = report.get("figures", {}).get("power_mw")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        figures = re.match(r"([\d.eE+-]+) % \(at most [\d.]+\), ([\d.eE+-]+) mV", item.get("text", ""))
        if match and figures:
            drops[match[1]] = (float(figures[1]), float(figures[2]))
    if not isinstance(power, (int, float)) or set(drops) != set(RAILS):
        raise ValueError(f"{path}: no power_mw or no static drop on {', '.join(RAILS)} (ir check: "
                         f"{report.get('checks', {}).get('ir', {}).get('status', 'absent')})")
    return drops, float(power), f"sign-off report {path}"


def given_drop(text):
    """Sign-off's figures given by hand: VDD=PCT:MV,VSS=PCT:MV,power=MW."""
    values = dict(item.split("=", 1) for item in text.split(","))
    drops = {rail: tuple(float(part) for part in values[rail].split(":")) for rail in RAILS}
    return drops, float(values["power"]), "sign-off figures given by hand"


def main():
    parser = argparse.ArgumentParser(
        description="Self-test power from the idle, DSP and FEC windows, and the IR drop at that power derived "
                    "from sign-off's static drop in proportion to power.")
    parser.add_argument("build", help="folder with one subfolder a window, each with power.log and macro.log")
    parser.add_argument("--signoff-report", help="sign-off's report.json, whose ir check gives the drop")
    parser.add_argument("--given", help="sign-off's figures by hand, VDD=PCT:MV,VSS=PCT:MV,power=MW, with --source")
    parser.add_argument("--source", default="", help="where the figures given by hand come from")
    parser.add_argument("--limit", type=float, default=3.0, help="static drop limit per rail, percent")
    args = parser.parse_args()

    try:
        windows = {name: window_power(os.path.join(args.build, name)) for name in WINDOWS}
        if args.given:
            drops, reference_mw, origin = given_drop(args.given)
            origin += f" ({args.source})" if args.source else ""
        elif args.signoff_report:
            drops, reference_mw, origin = signoff_drop(args.signoff_report)
        else:
            raise ValueError("neither --signoff-report nor --given")
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"mbist_power: FAIL: {error}")
        return 1

    failures = []
    print(f"{'window':8s} {'timer mW':>9s} {'SRAM fix':>9s} {'total mW':>9s} {'SRAM mW':>8s}  annotation")
    for name in WINDOWS:
        window = windows[name]
        print(f"{name:8s} {window['timer']:9.3f} {window['correction']:+9.3f} {window['total']:9.3f} "
              f"{window['sram']:8.3f}  {window['annotated']}")
    for name in ("dsp", "fec"):
        if windows[name]["total"] <= windows["idle"]["total"]:
            failures.append(f"the {name} test takes no more power than the idle block")

    # The FIFO lock lets only one test run at a time. Both at once is bounded by adding each test's
    # rise over the idle block to the idle block's power.
    total = windows["dsp"]["total"] + windows["fec"]["total"] - windows["idle"]["total"]
    sram = windows["dsp"]["sram"] + windows["fec"]["sram"] - windows["idle"]["sram"]
    print(f"mbist_power: both tests at once (dsp + fec - idle): {total:.3f} mW, SRAMs {sram:.3f} mW "
          f"({100.0 * sram / total:.1f}%)")
    for name in ("dsp", "fec"):
        print(f"mbist_power: {name} test alone: {windows[name]['total']:.3f} mW, SRAMs {windows[name]['sram']:.3f} mW")

    # DERIVED IR DROP
    scale = total / reference_mw
    print(f"mbist_power: reference {origin}: VDD {drops['VDD'][0]:.4f}% ({drops['VDD'][1]:.3f} mV), "
          f"VSS {drops['VSS'][0]:.4f}% ({drops['VSS'][1]:.3f} mV) at {reference_mw:.2f} mW")
    derived = {rail: drops[rail][0] * scale for rail in RAILS}
    print(f"mbist_ir_drop_derived_pct VDD {derived['VDD']:.4f} VSS {derived['VSS']:.4f} "
          f"(derived: sign-off's drop x {total:.3f} / {reference_mw:.2f} mW, limit {args.limit}% per rail)")
    for rail in RAILS:
        if derived[rail] > args.limit:
            failures.append(f"derived drop on {rail} {derived[rail]:.4f}% over {args.limit}%")
    print(f"mbist_power_mw {total:.2f}")
    if failures:
        print(f"mbist_power: FAIL: {'; '.join(failures)}")
        return 1
    print(f"mbist_power: PASS (derived margin {args.limit - max(derived.values()):.3f} points on the worse rail)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
