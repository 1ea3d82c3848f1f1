#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

MAX_INSERTION = 2.7
MAX_SKEW = 0.6
CLOCKS = ("clk_dsp", "clk_fec")

# Release 1.5 puts each macro's BIST clock pin on its port's clock net: clk_dsp reaches A_CLK and
# A_BIST_CLK of the four symbol buffers, the estimator and both FIFO macros, clk_fec B_CLK and B_BIST_CLK
# of the FIFO macros and A_CLK and A_BIST_CLK of the staging and traceback macros.
SRAM_PINS = {"clk_dsp": 14, "clk_fec": 8}

# Release 1.2 balances the gate stage across each fast tree: skew at the slow corner at most 0.35 ns, and
# no insertion above release 1.1's (route-9) at either corner. Release 1.1 was laid out in the wide
# outline, so its insertion figures bind that outline alone, and the square keeps the other bars.
RELEASE_SKEW = {"slow": 0.35}
RELEASE_INSERTION = {"wide": {("slow", "clk_dsp"): 2.411, ("slow", "clk_fec"): 2.451,
                              ("fast", "clk_dsp"): 0.993, ("fast", "clk_fec"): 1.010}}


# OUTLINE
def outline_die(outline):
    text = open(os.path.join("flow", f"outline_{outline}.tcl")).read()
    return tuple(float(re.search(rf"^set {name} ([\d.]+)", text, re.M)[1]) for name in ("die_width", "die_height"))


def layout_die(path):
    scale = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and scale:
                x0, y0, x1, y1 = map(int, match.groups())
                return (x1 - x0) / scale, (y1 - y0) / scale
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"no DIEAREA in {path}")


def measure(args, corner):
    environment = dict(os.environ, DEF=args.def_file, CORNER=corner, SDC=args.sdc)
    spef = getattr(args, f"spef_{corner}")
    if spef:
        environment["SPEF"] = spef
    else:
        environment.pop("SPEF", None)
    command = [args.openroad, "-no_init", "-exit", "-threads", str(args.threads), "scripts/clock_tree.tcl"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"{corner}: the timer did not finish: {error}"
    log = os.path.join(args.log_dir, f"clock_tree_{corner}.log")
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("clock_tree:")]
    if result.returncode != 0 or not any(line.endswith(f"{corner} done") for line in lines):
        reason = next((line for line in lines if "ERROR" in line), f"exit {result.returncode}, see {log}")
        return None, f"{corner}: {reason}"
    return lines, None


def main():
    parser = argparse.ArgumentParser(
        description="Insertion delay and skew of each fast clock domain, from the clock port through its controller "
                    "to every flop and SRAM clock pin, at the slow and fast corners.")
    parser.add_argument("def_file")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef-slow", default="")
    parser.add_argument("--spef-fast", default="")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--log-dir", default="build/checks")
    parser.add_argument("--skew-slow", type=float, default=RELEASE_SKEW["slow"],
                        help="skew bar at the slow corner, ns")
    parser.add_argument("--outline", default=os.environ.get("OUTLINE") or "wide",
                        help="the layout's outline, whose die it must have (default $OUTLINE, else wide)")
    args = parser.parse_args()

    for path in [args.def_file, args.sdc] + [spef for spef in (args.spef_slow, args.spef_fast) if spef]:
        if not os.path.isfile(path):
            sys.exit(f"clock_tree: FAIL: no file {path}")
    try:
        want, die = outline_die(args.outline), layout_die(args.def_file)
    except (OSError, TypeError, ValueError) as error:
        sys.exit(f"clock_tree: FAIL: cannot read the {args.outline} outline's die or the layout's: {error}")
    if abs(die[0] - want[0]) >= 0.01 or abs(die[1] - want[1]) >= 0.01:
        sys.exit(f"clock_tree: FAIL: the die is {die[0]:.2f} x {die[1]:.2f} um, "
                 f"the {args.outline} outline's is {want[0]:.2f} x {want[1]:.2f} um")
    release_insertion = RELEASE_INSERTION.get(args.outline, {})
    bars = f"insertion at most {MAX_INSERTION} ns" + (" and release 1.1's" if release_insertion else "")
    os.makedirs(args.log_dir, exist_ok=True)

    failures = []
    rows = []
    for corner in ("slow", "fast"):
        lines, error = measure(args, corner)
        if error:
            failures.append(error)
            continue
        for line in lines:
            if "parasitics" in line:
                print(line)
        for clock in CLOCKS:
            figures = {}
            for line in lines:
                match = re.match(rf"clock_tree: {corner} {clock} (insertion|earliest|skew) (-?[\d.]+)", line)
                if match:
                    figures[match[1]] = float(match[2])
                match = re.match(rf"clock_tree: {corner} {clock} sinks (\d+) srams (\d+) leaf_nets (\d+) widest_leaf (\d+)", line)
                if match:
                    figures["sinks"], figures["srams"] = int(match[1]), int(match[2])
                    figures["widest"] = int(match[4])
                match = re.match(rf"clock_tree: {corner} {clock} no clock tree: (.*)", line)
                if match:
                    figures["no_tree"] = match[1]
                match = re.match(rf"clock_tree: {corner} {clock} sram_pin (\S+) net (\S+) arrival (-?[\d.]+)", line)
                if match:
                    figures.setdefault("sram_pins", []).append((match[1], match[2], float(match[3])))
                match = re.match(rf"clock_tree: {corner} {clock} bist_net (\S+) (same|differs) (\S+) (\S+) (\S+)", line)
                if match:
                    figures.setdefault("bist", []).append(match.groups())
            if not {"insertion", "earliest", "skew", "sinks"} <= set(figures):
                failures.append(f"{corner} {clock}: figures missing from the timer's report")
                continue
            rows.append((corner, clock, figures))
            pins = figures.get("sram_pins", [])
            if figures["srams"] != len(pins):
                failures.append(f"{corner} {clock}: {figures['srams']} SRAM clock pins counted, {len(pins)} listed")
            if len(pins) != SRAM_PINS[clock]:
                failures.append(f"{corner} {clock}: {len(pins)} SRAM clock pins, {SRAM_PINS[clock]} expected")
            bist = figures.get("bist", [])
            if len(bist) != SRAM_PINS[clock] // 2:
                failures.append(f"{corner} {clock}: {len(bist)} BIST clock pins, {SRAM_PINS[clock] // 2} expected")
            for pin, verdict, net, partner, partner_net in bist:
                if verdict != "same":
                    failures.append(f"{corner} {clock}: {pin} on {net}, {partner} on {partner_net}")
            if "no_tree" in figures:
                failures.append(f"{corner} {clock}: no clock tree ({figures['no_tree']})")
                continue
            if figures["insertion"] > MAX_INSERTION:
                failures.append(f"{corner} {clock}: insertion {figures['insertion']:.3f} ns over {MAX_INSERTION} ns")
            if figures["skew"] > MAX_SKEW:
                failures.append(f"{corner} {clock}: skew {figures['skew']:.3f} ns over {MAX_SKEW} ns")
            if corner == "slow" and figures["skew"] > args.skew_slow:
                failures.append(f"{corner} {clock}: skew {figures['skew']:.3f} ns over the release target {args.skew_slow} ns")
            if release_insertion and figures["insertion"] > release_insertion[(corner, clock)]:
                failures.append(f"{corner} {clock}: insertion {figures['insertion']:.3f} ns over release 1.1's "
                                f"{release_insertion[(corner, clock)]} ns")

    for corner, clock, figures in rows:
        if corner != "slow":
            continue
        print(f"{'clock':8s} {'SRAM clock pin':56s} {'net':40s} {'slow_ns':>7s}")
        for pin, net, arrival in sorted(figures.get("sram_pins", [])):
            print(f"{clock:8s} {pin:56s} {net:40s} {arrival:7.3f}")
    print(f"{'corner':6s} {'clock':8s} {'sinks':>6s} {'srams':>5s} {'widest':>6s} {'min_ns':>7s} {'max_ns':>7s} {'skew_ns':>7s}")
    for corner, clock, figures in rows:
        print(f"{corner:6s} {clock:8s} {figures['sinks']:6d} {figures['srams']:5d} {figures['widest']:6d} "
              f"{figures['earliest']:7.3f} {figures['insertion']:7.3f} {figures['skew']:7.3f}")
    if failures:
        for failure in failures:
            print(f"clock_tree: {failure}")
        print(f"clock_tree: FAIL ({len(failures)} failed; {bars}, skew at most {MAX_SKEW} ns, {args.skew_slow} ns slow)")
        sys.exit(1)
    print(f"clock_tree: PASS ({bars}, skew at most {MAX_SKEW} ns, {args.skew_slow} ns slow, both corners)")


if __name__ == "__main__":
    main()
