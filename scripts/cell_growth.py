#!/usr/bin/env python3
"""Count the cells of the synthesized netlist and of each layout stage by class and purpose."""

import argparse
import collections
import os
import re
import sys

STAGES = ["synth", "2_place", "3_cts", "4_groute", "5_route", "6_final"]
REPAIR_STAGES = ["2_place", "3_cts", "4_groute", "6_final"]

# ROWS
# Class, then purpose, in the order of the table.
ROWS = [
    ("tie cells", "cell pins"),
    ("tie cells", "SRAM pins"),
    ("tie cells", "clock controller pins"),
    ("buffers", "synthesis"),
    ("buffers", "port buffers"),
    ("buffers", "fanout, slew and capacitance repair"),
    ("buffers", "scan-enable tree"),
    ("buffers", "reset trees"),
    ("buffers", "clock tree: trunks and taps"),
    ("buffers", "clock tree: tap balance"),
    ("buffers", "clock tree: gate and register balance"),
    ("buffers", "clock tree: leaf trees"),
    ("buffers", "clock tree: behind the gates"),
    ("buffers", "setup repair"),
    ("buffers", "hold, functional, flop inputs"),
    ("buffers", "hold, functional, SRAM inputs"),
    ("buffers", "hold, shift mode"),
    ("buffers", "unclassified"),
    ("delay cells", "hold, functional, flop inputs"),
    ("delay cells", "hold, functional, SRAM inputs"),
    ("delay cells", "hold, shift mode"),
    ("delay cells", "repair buffers resized by hold repair"),
    ("delay cells", "unclassified"),
    ("inverters", "synthesis"),
    ("inverters", "setup repair"),
    ("inverters", "setup repair, scan-enable tree"),
    ("inverters", "setup repair, reset trees"),
    ("inverters", "rebuilt logic"),
    ("inverters", "unclassified"),
    ("clock gates", "synthesis"),
    ("clock gates", "gate copies"),
    ("clock gates", "unclassified"),
    ("flops", "all"),
    ("other logic", "synthesis"),
    ("other logic", "rebuilt logic"),
    ("other logic", "unclassified"),
    ("antenna diodes", "all"),
    ("unclassified", "unknown cell"),
]
EXCLUDED = ("fill", "SRAM macros")

REPAIR_BUFFER = re.compile(r"^(load_slew|fanout|max_cap)\d+$")
SETUP_REPAIR = re.compile(r"^(rebuffer|split|clone)\d+$")
REBUILT = re.compile(r"^remap\d+$")
HOLD = re.compile(r"^hold(\d+)$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|^(clk_dsp|clk_fec|scan_clk)_port\d*$")
TRUNK = re.compile(r"^clock_(root|trunk|tap)_\w+?$")
TAP_BALANCE = re.compile(r"^clock_tap_\w+_delay\d*$")
LEAF_BALANCE = re.compile(r"^clock_(gate|register)_delay(_delay)?\d*$")
LEAF_TREE = re.compile(r"^clkbuf_")
GATE_BUFFER = re.compile(r"u_cell(_copy\d+)?_buffer$")     # placement puts one behind each gate
CONTROLLERS = ("u_occ_dsp.", "u_occ_fec.", "u_ring_clock_mux.")


def plain(name):
    """Instance name without Verilog or DEF escapes."""
    return name.lstrip("\\").replace("\\", "")


# LIBRARY
def read_lefs():
    """Cell sizes and output pins from the flow platform's LEFs and the kit's SRAM LEFs."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    folders = [os.path.join(flow_home, "platforms/ihp-sg13g2/lef"),
               os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")]
    areas, outputs = {}, collections.defaultdict(set)
    for folder in folders:
        if not os.path.isdir(folder):
            continue
        for file_name in sorted(os.listdir(folder)):
            if not file_name.endswith(".lef"):
                continue
            macro = pin = None
            with open(os.path.join(folder, file_name)) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro, pin = words[1], None
                    elif macro and words[0] == "SIZE" and macro not in areas:
                        areas[macro] = float(words[1]) * float(words[3])
                    elif macro and words[0] == "PIN":
                        pin = words[1]
                    elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                        outputs[macro].add(pin)
    if "sg13g2_tiehi" not in areas:
        sys.exit("cell_growth: no standard cell LEF found under " + folders[0])
    return areas, outputs


# NETLIST AND DEF
def read_netlist(path):
    """Instances of a flat structural Verilog netlist, as {name: master}."""
    cells = {}
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                cells[plain(match.group(2))] = match.group(1)
    return cells


def read_def(path):
    """Components as {name: master} and nets as {name: [(instance or PIN, pin)]}."""
    cells, nets = {}, {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                if stripped.startswith("- "):
                    words = stripped.split()
                    cells[plain(words[1])] = words[2]
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1]
                net = nets.setdefault(plain(name), [])
                connections = stripped
            elif net is not None:
                connections = stripped
            else:
                continue
            head = connections.split(" + ")[0].split(";")[0]
            if not head.startswith("+"):
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    net.append((plain(instance), pin))
            if " + " in connections or connections.startswith("+") or connections.endswith(";"):
                net = None
    return cells, nets


# HOLD CELLS BY MODE
def hold_inserts(log_path):
    """Hold cells that each mode's repairs inserted in one stage, from its log."""
    counts = {"functional": 0, "shift": 0}
    if not os.path.exists(log_path):
        return None
    mode = "functional"
    with open(log_path) as log:
        for line in log:
            if "constraints/shift.sdc" in line:
                mode = "shift"
            match = re.search(r"Inserted (\d+) hold buffers", line)
            if match:
                counts[mode] += int(match.group(1))
    return counts


class Stage:
    """One stage's cells with the connections needed to find trees and SRAM inputs."""

    def __init__(self, cells, nets, outputs):
        self.cells = cells
        self.driver, self.loads, self.input_net, self.output_net = {}, collections.defaultdict(list), {}, {}
        for name, pins in (nets or {}).items():
            driven = any(instance != "PIN" and pin in outputs.get(cells.get(instance), ()) for instance, pin in pins)
            for instance, pin in pins:
                if instance == "PIN" and not driven:
                    self.driver[name] = ("PIN", pin)
                elif instance != "PIN" and pin in outputs.get(cells.get(instance), ()):
                    self.driver[name] = (instance, pin)
                    self.output_net[instance] = name
                else:
                    self.loads[name].append((instance, pin))
                    if pin == "A":
                        self.input_net[instance] = name
        self.tree_kinds = {}

    def repeater(self, instance):
        return re.match(r"sg13g2_(buf|inv|dlygate)", self.cells.get(instance, "")) is not None

    def root(self, instance):
        """The net above a chain of buffers, inverters and delay cells."""
        for _ in range(256):
            net = self.input_net.get(instance)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not self.repeater(driver[0]):
                return net
            instance = driver[0]
        return None

    def leaves(self, net):
        """Pins below a net, past buffers, inverters and delay cells."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, ()):
                if self.repeater(instance) and instance in self.output_net:
                    pending.append(self.output_net[instance])
                else:
                    found.append((instance, pin))
        return found

    def tree_kind(self, instance):
        """scan-enable or reset tree for a repeater that serves one, else None."""
        net = self.root(instance)
        if net is None:
            return None
        if net not in self.tree_kinds:
            kind = None
            driver = self.driver.get(net)
            if driver and driver[0] == "PIN" and driver[1] == "scan_en":
                kind = "scan-enable tree"
            else:
                pins = self.leaves(net)
                resets = sum(1 for _, pin in pins if pin == "RESET_B")
                if len(pins) >= 16 and resets * 2 >= len(pins):
                    kind = "reset trees"
            self.tree_kinds[net] = kind
        return self.tree_kinds[net]

    def feeds_sram(self, instance):
        net = self.output_net.get(instance)
        return net is not None and any(self.cells.get(load, "").startswith("RM_") for load, _ in self.leaves(net))

    def tie_loads(self, instance):
        net = self.output_net.get(instance)
        return [load for load, _ in self.loads.get(net, ())] if net else []


# CLASSES
def classify(name, master, stage, synthesized, hold_modes):
    """(class, purpose) of one instance, or an excluded group."""
    if master.startswith("RM_"):
        return "SRAM macros"
    if re.match(r"sg13g2_(fill|decap)", master) or name.startswith("FILLER_"):
        return "fill"
    if master.startswith("sg13g2_tie"):
        loads = stage.tie_loads(name) if stage else []
        if name.startswith(CONTROLLERS) or any(load.startswith(CONTROLLERS) for load in loads):
            return ("tie cells", "clock controller pins")
        if loads and all(stage.cells.get(load, "").startswith("RM_") for load in loads):
            return ("tie cells", "SRAM pins")
        return ("tie cells", "cell pins")
    if master.startswith("sg13g2_antenna"):
        return ("antenna diodes", "all")
    if "gcp" in master:
        if name in synthesized:
            return ("clock gates", "synthesis")
        return ("clock gates", "gate copies" if re.search(r"_copy\d+$", name) else "unclassified")
    if re.match(r"sg13g2_s?df|sg13g2_dl[hl]", master):
        return ("flops", "all")

    if master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
        kind = "buffers" if master.startswith("sg13g2_buf") else "delay cells"
        hold = HOLD.match(name)
        if hold:
            mode = hold_modes.get(name, "functional")
            if mode == "shift":
                return (kind, "hold, shift mode")
            sram = stage.feeds_sram(name) if stage else False
            return (kind, "hold, functional, SRAM inputs" if sram else "hold, functional, flop inputs")
        if kind == "delay cells":
            if name in synthesized or REPAIR_BUFFER.match(name) or SETUP_REPAIR.match(name) or PORT_BUFFER.match(name):
                return (kind, "repair buffers resized by hold repair")
            return (kind, "unclassified")
        if name in synthesized:
            return (kind, "synthesis")
        if PORT_BUFFER.match(name):
            return (kind, "port buffers")
        if TAP_BALANCE.match(name):
            return (kind, "clock tree: tap balance")
        if LEAF_BALANCE.match(name):
            return (kind, "clock tree: gate and register balance")
        if TRUNK.match(name):
            return (kind, "clock tree: trunks and taps")
        if LEAF_TREE.match(name):
            return (kind, "clock tree: leaf trees")
        if GATE_BUFFER.search(name):
            return (kind, "clock tree: behind the gates")
        if REPAIR_BUFFER.match(name) or SETUP_REPAIR.match(name):
            tree = stage.tree_kind(name) if stage else None
            if tree:
                return (kind, tree)
            return (kind, "fanout, slew and capacitance repair" if REPAIR_BUFFER.match(name) else "setup repair")
        return (kind, "unclassified")

    if master.startswith("sg13g2_inv"):
        if name in synthesized:
            return ("inverters", "synthesis")
        if SETUP_REPAIR.match(name):
            tree = stage.tree_kind(name) if stage else None
            return ("inverters", "setup repair, " + tree if tree else "setup repair")
        if REBUILT.match(name):
            return ("inverters", "rebuilt logic")
        return ("inverters", "unclassified")

    if not master.startswith("sg13g2_"):
        return ("unclassified", "unknown cell")
    if name in synthesized:
        return ("other logic", "synthesis")
    if REBUILT.match(name):
        return ("other logic", "rebuilt logic")
    return ("other logic", "unclassified")


def hold_modes_of(build, stages):
    """Mode of every hold cell, by the stage that inserted it and that stage's log."""
    modes, seen = {}, set()
    for stage_name in REPAIR_STAGES:
        if stage_name not in stages:
            continue
        names = sorted((int(HOLD.match(name).group(1)), name) for name in stages[stage_name].cells
                       if HOLD.match(name) and name not in seen)
        counts = hold_inserts(os.path.join(build, stage_name + ".log"))
        functional = counts["functional"] if counts else len(names)
        for position, (_, name) in enumerate(names):
            modes[name] = "functional" if position < functional else "shift"
            seen.add(name)
        if counts and counts["functional"] + counts["shift"] != len(names):
            print(f"note: {stage_name} holds {len(names)} new hold cells, its log inserts "
                  f"{counts['functional']} functional and {counts['shift']} shift", file=sys.stderr)
    return modes


# TABLE
def main():
    parser = argparse.ArgumentParser(description="Cells by class and stage")
    parser.add_argument("build", help="build folder with synth/bbrx.v, the stage DEFs and logs")
    arguments = parser.parse_args()

    areas, outputs = read_lefs()
    netlist = os.path.join(arguments.build, "synth", "bbrx.v")
    if not os.path.exists(netlist):
        sys.exit("cell_growth: no " + netlist)
    synthesized = read_netlist(netlist)

    stages = {}
    for stage_name in STAGES[1:]:
        path = os.path.join(arguments.build, stage_name + ".def")
        if os.path.exists(path):
            stages[stage_name] = Stage(*read_def(path), outputs)
        else:
            print(f"note: no {path}", file=sys.stderr)
    hold_modes = hold_modes_of(arguments.build, stages)

    counts = collections.defaultdict(collections.Counter)
    cell_area = collections.defaultdict(collections.Counter)
    buffer_sizes = collections.defaultdict(collections.Counter)
    columns = [name for name in STAGES if name == "synth" or name in stages]
    for column in columns:
        cells = synthesized if column == "synth" else stages[column].cells
        stage = stages.get(column)
        for name, master in cells.items():
            row = classify(name, master, stage, synthesized, hold_modes)
            if master not in areas:
                print(f"note: no LEF size for {master}", file=sys.stderr)
            counts[column][row] += 1
            cell_area[column][row] += areas.get(master, 0.0)
            if column == columns[-1] and master.startswith("sg13g2_buf"):
                buffer_sizes[row][master] += 1

    width = max(len(f"{kind}: {purpose}") for kind, purpose in ROWS) + 2

    def table(title, values, number):
        print(title)
        print(" " * width + "".join(f"{column:>11}" for column in columns) + f"{'growth':>11}")
        totals = collections.Counter()
        last = None
        for row in ROWS:
            kind, purpose = row
            if kind != last:
                subtotal = [sum(values[column][r] for r in ROWS if r[0] == kind) for column in columns]
                print(f"{kind:<{width}}" + "".join(number(v) for v in subtotal) + number(subtotal[-1] - subtotal[0]))
                last = kind
            row_values = [values[column][row] for column in columns]
            if any(row_values) and purpose != "all":
                print(f"{'  ' + purpose:<{width}}" + "".join(number(v) for v in row_values)
                      + number(row_values[-1] - row_values[0]))
            for column in columns:
                totals[column] += values[column][row]
        print(f"{'all standard cells':<{width}}" + "".join(number(totals[c]) for c in columns)
              + number(totals[columns[-1]] - totals[columns[0]]))
        for group in EXCLUDED:
            row_values = [values[column][group] for column in columns]
            print(f"{'  (not counted) ' + group:<{width}}" + "".join(number(v) for v in row_values))
        print()

    table("CELLS", counts, lambda v: f"{v:>11,}")
    table("AREA (um2)", cell_area, lambda v: f"{v:>11,.0f}")

    sizes = sorted({master for row in buffer_sizes.values() for master in row},
                   key=lambda master: int(re.sub(r"\D", "", master) or 0))
    print(f"BUFFERS BY DRIVE ({columns[-1]})")
    print(" " * width + "".join(f"{size.replace('sg13g2_', ''):>9}" for size in sizes))
    for row in ROWS:
        if row in buffer_sizes:
            print(f"{row[1]:<{width}}" + "".join(f"{buffer_sizes[row][size]:>9,}" for size in sizes))
    print(f"{'all':<{width}}" + "".join(f"{sum(r[size] for r in buffer_sizes.values()):>9,}" for size in sizes))

    unclassified = sum(counts[columns[-1]][row] for row in ROWS if "unclassified" in row[0] + row[1])
    print(f"\nunclassified cells at {columns[-1]}: {unclassified}")


if __name__ == "__main__":
    main()
