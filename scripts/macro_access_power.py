#!/usr/bin/env python3
"""SRAM power from each macro's counted reads and writes, beside the timer's figure from pin duties.

The timer takes a macro's clock energy under a Liberty condition such as A_MEN & A_REN from the duty of
each pin on its own. Where the read and write enables are asserted only with the memory enable, as in
this block's wrappers, that product understates the accesses. Here a read is a cycle with the read
enable high and a write one with the write enable high, and the script fails where the two enables do
not add up to the memory enable.

With --bist a port whose BIST_EN is high over the whole window is counted by its BIST enables and the
energies of its BIST clock pin, because the macro then takes its access from those pins. A port whose
BIST_EN stays low is counted as without the option, and one whose BIST_EN is high for part of the window
fails, since the duties cannot tell which enables a cycle used. The self-test drives one read and one
write enable for all macros of a domain and a memory enable for each depth, so on a macro below 512
words the two enables add up to more than the memory enable. The enabled cycles are then split between
reads and writes as the enables are, which holds over whole March elements, and the cycles with an
enable but no memory enable are counted at the Liberty's energies for that case.
"""
import argparse
import csv
import glob
import os
import re
import sys

PORTS = ("A", "B")


def liberty_energies(path, bist=False):
    """Energy (pJ) of a rising clock edge on each port: read, write, and read and write enable without
    the memory enable, of the functional pins or with bist of the BIST pins."""
    text = open(path).read()
    energies = {}
    for port in PORTS:
        prefix = f"{port}_BIST_" if bist else f"{port}_"
        start = text.find(f"pin({prefix}CLK)")
        if start < 0:
            continue
        end = text.find("pin(", start + 10)
        body = text[start:end if end > 0 else len(text)]
        table = {}
        for match in re.finditer(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([\d.]+)\)', body):
            terms = frozenset(match.group(1).replace(" ", "").split("&"))
            table[terms] = float(match.group(2))
        cases = [table.get(frozenset(f"{'' if high else '!'}{prefix}{pin}" for pin, high in zip(("MEN", "WEN", "REN"), case)))
                 for case in ((1, 0, 1), (1, 1, 0), (0, 0, 1), (0, 1, 0))]
        if None in cases[:2] or (bist and None in cases):
            raise ValueError(f"{path}: no read or write energy on {prefix}CLK")
        energies[port] = tuple(cases)
    return energies


def saif_pins(path):
    """Duty and toggle count of every macro pin, by instance, from a SAIF with cell pins."""
    text = open(path).read()
    duration = float(re.search(r"\(DURATION\s+(\d+)\)", text).group(1))
    pins = {}
    for match in re.finditer(r"\(INSTANCE\s+(\S+u_macro)\s*\(NET(.*?)\n\)", text, re.S):
        name = match.group(1).replace("\\", "")
        entries = {}
        for pin, high, toggles in re.findall(r"\((\w+)\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\).*?\(TC\s+(\d+)\)\)", match.group(2)):
            entries[pin] = (float(high) / duration, float(toggles) / (duration * 1e-12))
        pins[name] = entries
    return pins


def activity_pins(activity):
    """Duty and toggle rate of every macro pin, from sign-off's pin activity (activity.tcl)."""
    pins = {}
    for line in open(activity):
        match = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line.strip())
        if not match:
            continue
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        instance, _, pin = name.rpartition(".")
        if instance.endswith("u_macro"):
            pins.setdefault(instance, {})[pin] = (float(match.group(3)), float(match.group(2)))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="activity of every cell pin: a SAIF as power-receive writes it, or "
                        "sign-off's activity.tcl")
    parser.add_argument("instances", help="the timer's power by instance (instances.tsv)")
    parser.add_argument("--tolerance", type=float, default=0.002, help="allowed duty gap, read + write against memory enable")
    parser.add_argument("--bist", action="store_true", help="count a port whose BIST_EN is high by its BIST enables")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    timer = {}
    masters = {}
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("RM_IHPSG13"):
                timer[row["instance"]] = float(row["internal_w"]) + float(row["switching_w"])
                masters[row["instance"]] = row["cell"]
    if not masters:
        print("macro_access_power: FAIL: no SRAM in the instance report")
        return 1
    pins = activity_pins(args.activity) if args.activity.endswith(".tcl") else saif_pins(args.activity)

    total_timer = 0.0
    total_counted = 0.0
    print(f"{'macro':44s} {'reads/us':>9s} {'writes/us':>9s} {'timer mW':>9s} {'counted mW':>10s}"
          + ("  enables" if args.bist else ""))
    for name in sorted(masters):
        if name not in pins:
            print(f"macro_access_power: FAIL: no activity for {name}")
            return 1
        library = glob.glob(f"{kit}/{masters[name]}_typ_1p20V_25C.lib")[0]
        energies = liberty_energies(library)
        bist_energies = liberty_energies(library, bist=True) if args.bist else {}
        power = 0.0
        reads = writes = 0.0
        used = []
        for port, (read_energy, write_energy, _, _) in energies.items():
            entry = pins[name]
            prefix = f"{port}_"
            idle_read_energy = idle_write_energy = 0.0
            if args.bist:
                if f"{port}_BIST_EN" not in entry:
                    print(f"macro_access_power: FAIL: {name} port {port}: no activity on BIST_EN")
                    return 1
                share = entry[f"{port}_BIST_EN"][0]
                if share >= 1.0 - args.tolerance:
                    prefix = f"{port}_BIST_"
                    read_energy, write_energy, idle_read_energy, idle_write_energy = bist_energies[port]
                elif share > args.tolerance:
                    print(f"macro_access_power: FAIL: {name} port {port}: BIST_EN high for {share:.4f} of the window")
                    return 1
                used.append(f"{port} {'BIST' if prefix.endswith('BIST_') else 'functional'}")
            missing = [pin for pin in ("CLK", "MEN", "REN", "WEN") if f"{prefix}{pin}" not in entry]
            if missing:
                print(f"macro_access_power: FAIL: {name} port {port}: no activity on {[prefix + pin for pin in missing]}")
                return 1
            frequency = entry[f"{prefix}CLK"][1] / 2.0
            memory, read, write = (entry[f"{prefix}{pin}"][0] for pin in ("MEN", "REN", "WEN"))
            idle_read = idle_write = 0.0
            if prefix.endswith("BIST_") and read + write > memory + args.tolerance:
                accesses = read + write
                idle_read = read - memory * read / accesses
                idle_write = write - memory * write / accesses
                read, write = memory * read / accesses, memory * write / accesses
            if abs(read + write - memory) > args.tolerance:
                print(f"macro_access_power: FAIL: {name} port {port}: read {read:.4f} + write {write:.4f} "
                      f"against memory enable {memory:.4f}")
                return 1
            reads += read * frequency
            writes += write * frequency
            power += (read * frequency * read_energy + write * frequency * write_energy
                      + idle_read * frequency * idle_read_energy + idle_write * frequency * idle_write_energy) * 1e-12
        total_timer += timer[name]
        total_counted += power
        print(f"{name:44s} {reads / 1e6:9.3f} {writes / 1e6:9.3f} {timer[name] * 1e3:9.3f} {power * 1e3:10.3f}"
              + (f"  {', '.join(used)}" if args.bist else ""))
    print(f"{'all':44s} {'':9s} {'':9s} {total_timer * 1e3:9.3f} {total_counted * 1e3:10.3f}")
    print(f"macro_power_counted_mw {total_counted * 1e3:.3f}")
    print(f"macro_power_correction_mw {(total_counted - total_timer) * 1e3:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
