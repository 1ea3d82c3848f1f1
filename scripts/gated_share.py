#!/usr/bin/env python3
"""Share of functional flops behind a functional clock gate, by unit, from a flat gate-level netlist."""
import argparse
import re
import sys
from collections import Counter

FLOP = re.compile(r"^sg13g2_(s?dfrbp\w*)$")
GATE = "sg13g2_slgcp_1"
CONTROLLERS = ("u_occ_dsp.", "u_occ_fec.")

# unit name, instance prefixes
UNITS = [
    ("framer", ("u_framer.",)),
    ("FFT", ("u_fft.",)),
    ("estimator", ("u_chest.",)),
    ("FIFO", ("u_xfifo.",)),
    ("decoder front end", ("u_fec_front.", "u_slice_", "u_outstream.")),
    ("Viterbi", ("u_viterbi.",)),
    ("ring", ("u_ring.",)),
    ("self-test", ("u_mbist_dsp.", "u_mbist_fec.", "u_mbist_lock.")),
]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def unit_of(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return "top"


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells.append((master, name.lstrip("\\").strip(), pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--target", type=float, default=70.0, help="least gated share in percent")
    parser.add_argument("--exempt", default="", help="units allowed below the target, comma separated")
    parser.add_argument("--ungated", help="file to list every functional flop that no gate clocks, by unit")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    if not cells:
        print(f"gated_share: FAIL: no cells read from {args.netlist}")
        return 1
    gated_nets = set()
    gates = Counter()
    buffer_input = {}
    for master, name, pins in cells:
        if master.startswith("sg13g2_buf_") and "X" in pins and "A" in pins:
            buffer_input[pins["X"]] = pins["A"]
    for master, name, pins in cells:
        if master == GATE and not name.startswith(CONTROLLERS):
            if "GCLK" not in pins:
                print(f"gated_share: FAIL: gate {name} has no GCLK connection")
                return 1
            gated_nets.add(pins["GCLK"])
            gates[unit_of(name)] += 1

    flops = Counter()
    gated = Counter()
    ungated = []
    for master, name, pins in cells:
        if not FLOP.match(master) or name.startswith(CONTROLLERS):
            continue
        clock = pins.get("CLK")
        if clock is None:
            print(f"gated_share: FAIL: flop {name} has no CLK connection")
            return 1
        unit = unit_of(name)
        flops[unit] += 1
        # a buffer that repair put behind a gate still counts as the gate's branch
        while clock not in gated_nets and clock in buffer_input:
            clock = buffer_input[clock]
        if clock in gated_nets:
            gated[unit] += 1
        else:
            ungated.append((unit, name))

    if args.ungated:
        with open(args.ungated, "w") as out:
            for unit, name in sorted(ungated):
                out.write(f"{unit}\t{name}\n")
    total = sum(flops.values())
    if total == 0:
        print("gated_share: FAIL: no functional flops found")
        return 1
    exempt = {unit.strip() for unit in args.exempt.split(",") if unit.strip()}
    failed = []
    print(f"{'unit':20s} {'flops':>6s} {'gated':>6s} {'share':>7s} {'gates':>6s}")
    for unit in [u for u, _ in UNITS] + ["top"]:
        if not flops[unit]:
            continue
        share = 100.0 * gated[unit] / flops[unit]
        note = ""
        if share < args.target and unit != "top":
            note = "  below target, listed" if unit in exempt else "  below target"
            if unit not in exempt:
                failed.append(unit)
        print(f"{unit:20s} {flops[unit]:6d} {gated[unit]:6d} {share:6.1f}% {gates[unit]:6d}{note}")
    share = 100.0 * sum(gated.values()) / total
    print(f"{'all':20s} {total:6d} {sum(gated.values()):6d} {share:6.1f}% {sum(gates.values()):6d}")
    if share < args.target:
        failed.append("all")
    if failed:
        print(f"gated_share: FAIL: below {args.target}% in {', '.join(failed)}")
        return 1
    print(f"gated_share: PASS: {share:.1f}% of {total} functional flops behind a functional gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
