import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SRAM_LEFS = [os.path.join(KIT, "sg13g2_sram", "lef", f"RM_IHPSG13_{name}_c2_bm_bist.lef")
             for name in ("1P_512x64", "1P_64x64", "1P_256x64", "2P_512x32")]

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", re.S)


class NetlistError(Exception):
    pass


def pin_directions(paths=None):
    """Pin directions of every macro in the kit's LEFs, as {master: {pin: direction}}."""
    masters = {}
    for path in paths or [CELL_LEF] + SRAM_LEFS:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            masters[name] = {pin: direction for pin, direction in re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body)}
    return masters


def plain(name):
    """A net or instance name without the escape, as tools print it."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = []              # port names in header order
        self.directions = {}         # port name -> input or output
        self.ranges = {}             # vector name -> (msb, lsb)
        self.instances = {}          # instance name -> (master, {pin: [net bits]})
        self.assigns = []            # (target bit, source bit)

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def _bits(tokens, netlist):
    """Net bits of one connection expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits, group = [], []
        depth = 0
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                bits += _bits(group, netlist)
                group = []
            else:
                group.append(token)
        return bits + _bits(group, netlist)
    if re.match(r"\d+'", tokens[0]):
        width, base, digits = re.match(r"(\d+)'([bBhHdD])(.*)", tokens[0]).groups()
        digits = digits.replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base.lower()])
        return [f"1'b{(value >> index) & 1}" for index in reversed(range(int(width)))]
    name = plain(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    if len(tokens) != 1:
        raise NetlistError(f"cannot read the connection {' '.join(tokens)}")
    if name in netlist.ranges:
        return netlist.port_bits(name)
    return [name]


def read(path):
    """Read the first module of a flat netlist. Any statement that is not understood raises NetlistError."""
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    statements, current = [], []
    for token in tokens:
        current.append(token)
        if token == ";" or (token == "endmodule" and len(current) == 1):
            statements.append(current)
            current = []
            if token == "endmodule":
                break
    if not statements or statements[-1] != ["endmodule"]:
        raise NetlistError(f"{path}: no endmodule found")

    for statement in statements[:-1]:
        keyword = statement[0]
        if keyword == "module":
            netlist.name = plain(statement[1])
            netlist.ports = [plain(token) for token in statement[2:] if token not in ("(", ")", ",", ";")]
        elif keyword in ("input", "output", "wire", "inout"):
            body = statement[1:-1]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in (plain(token) for token in body if token != ","):
                if width:
                    netlist.ranges[name] = width
                if keyword != "wire":
                    netlist.directions[name] = keyword
        elif keyword == "assign":
            split = statement.index("=")
            targets = _bits(statement[1:split], netlist)
            sources = _bits(statement[split + 1:-1], netlist)
            if len(targets) != len(sources):
                raise NetlistError(f"{path}: assign of unequal widths: {' '.join(statement)}")
            netlist.assigns += list(zip(targets, sources))
        elif re.match(r"[A-Za-z_\\]", keyword) and len(statement) > 3 and statement[2] == "(":
            master, name = keyword, plain(statement[1])
            pins = {}
            position = 3
            while position < len(statement) - 2:
                if statement[position] == ",":
                    position += 1
                    continue
                if statement[position] != "." or statement[position + 2] != "(":
                    raise NetlistError(f"{path}: instance {name}: only named connections are read")
                pin = statement[position + 1]
                depth, end = 0, position + 2
                while True:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = _bits(statement[position + 3:end], netlist)
                position = end + 1
            netlist.instances[name] = (master, pins)
        else:
            raise NetlistError(f"{path}: cannot read the statement {' '.join(statement[:8])}")
    return netlist


class Connectivity:
    """Drivers and loads of every net bit, from the pin directions of the LEFs."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for port in netlist.ports:
            if netlist.directions.get(port) == "input":
                for bit in netlist.port_bits(port):
                    self.driver[bit] = ("PORT", bit)
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                raise NetlistError(f"no LEF pin directions for {master} ({name})")
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    direction = directions[master].get(key, directions[master].get(pin))
                    if direction is None:
                        raise NetlistError(f"{master} has no pin {key} ({name})")
                    if direction == "OUTPUT":
                        if bit in self.driver:
                            raise NetlistError(f"net {bit} has two drivers")
                        self.driver[bit] = (name, key)
                    else:
                        self.loads.setdefault(bit, []).append((name, key))
        for target, source in netlist.assigns:
            self.driver[target] = ("ASSIGN", source)
            self.loads.setdefault(source, []).append(("ASSIGN", target))

    def net(self, instance, pin):
        master, pins = self.netlist.instances[instance]
        bits = pins.get(pin)
        return bits[0] if bits else None
