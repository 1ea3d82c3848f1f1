"""Bit-exact model of the register ring node: packets, register map and settings."""

import argparse
import random

NODE_ID = 0x01
PACKET_BYTES = 6

WRITE = 0x80
DONE = 0x40
ERROR = 0x20
ADDRESS = 0x1F

ID_VALUE = 0x0BB50002
MODE_MP1 = 1
PUNCT_DEFAULT = 0b011111

# name: (address, reset value, writable mask, access)
REGISTERS = {
    "ID": (0x00, ID_VALUE, 0x00000000, "RO"),
    "CTRL": (0x01, 0x00000000, 0x00000007, "RW"),
    "NCO_FREQ": (0x02, 0x00000000, 0xFFFFFFFF, "RW"),
    "SYM_OFFSET": (0x03, 0x00000000, 0x00000FFF, "RW"),
    "FRAME_ALIGN": (0x04, 0x00000000, 0x000001FF, "RW"),
    "SOFT": (0x05, 0x00000000, 0x0000003F, "RW"),
    "FEC_MODE": (0x06, (MODE_MP1 << 8) | PUNCT_DEFAULT, 0x0000003F, "RW"),
    "DRAM_BASE": (0x07, 0x00000000, 0xFFFFFFFF, "RW"),
    "SLOT_STRIDE": (0x08, 0x00000000, 0xFFFFFFFF, "RW"),
    "SLOTS": (0x09, 0x00000000, 0x00000037, "RW"),
    "DEC_CMD": (0x0A, 0x00000000, 0x00000177, "RW"),
    "STATUS": (0x0B, 0x00000000, 0x00000000, "RO"),
    "MBIST_START": (0x0C, 0x00000000, 0x00000003, "WO"),
    "MBIST_DSP": (0x0D, 0x00000000, 0x00000000, "RO"),
    "MBIST_FEC": (0x0E, 0x00000000, 0x00000000, "RO"),
    "SYM_DROPPED": (0x10, 0x00000000, 0x00000000, "RO"),
    "FIFO_OVERFLOW": (0x11, 0x00000000, 0x00000000, "RO"),
    "FRAMES_WRITTEN": (0x12, 0x00000000, 0x00000000, "RO"),
    "FRAMES_DECODED": (0x13, 0x00000000, 0x00000000, "RO"),
    "FRAMES_DROPPED": (0x14, 0x00000000, 0x00000000, "RO"),
    "AXI_ERRORS": (0x15, 0x00000000, 0x00000000, "RO"),
    "LAST_DECODE_CYCLES": (0x16, 0x00000000, 0x00000000, "RO"),
    "FAILED_SLOTS": (0x17, 0x00000000, 0x00000000, "RO"),
}

BY_ADDRESS = {address: name for name, (address, _, _, _) in REGISTERS.items()}

DEC_CMD_START = 0x80000000
COUNTER_MAX = 0xFFFF

# settings in effect, in the order the unit test compares them
SETTINGS = [
    "cfg_dsp_enable", "cfg_nco_freq", "cfg_sym_offset", "cfg_frame_align",
    "cfg_soft_shift", "cfg_smooth", "cfg_fec_enable", "cfg_auto_decode",
    "cfg_dram_base", "cfg_slot_stride", "cfg_num_slots", "cfg_div_delay",
    "cfg_punct", "cfg_dec_slot_a", "cfg_dec_slot_b", "cfg_dec_use_b",
]

COUNTERS = ["SYM_DROPPED", "FIFO_OVERFLOW", "FRAMES_WRITTEN", "FRAMES_DECODED",
            "FRAMES_DROPPED", "AXI_ERRORS"]


def read_packet(address, node=NODE_ID):
    return [node, address & ADDRESS, 0, 0, 0, 0]


def write_packet(address, value, node=NODE_ID):
    return [node, WRITE | (address & ADDRESS)] + list(value.to_bytes(4, "big"))


class RingNode:
    """Register state of the node, as read on the ring once transfers have settled."""

    def __init__(self, node_id=NODE_ID):
        self.node_id = node_id
        self.shadow = {}
        self.counters = {}
        self.last_decode_cycles = 0
        self.dec_busy = 0
        self.failed_slots = 0
        self.mbist_status = 0
        self.dsp_open = 1
        self.fec_open = 1
        self.frame_align_strobes = 0
        self.dec_cmd_strobes = 0
        self.reset_ring()
        self.reset_dsp()
        self.reset_fec()

    # resets
    def reset_ring(self):
        for name, (_, reset, mask, access) in REGISTERS.items():
            if access == "RW":
                self.shadow[name] = reset

    def reset_dsp(self):
        self.counters["SYM_DROPPED"] = 0
        self.counters["FIFO_OVERFLOW"] = 0

    def reset_fec(self):
        for name in COUNTERS[2:]:
            self.counters[name] = 0
        self.failed_slots = 0

    # status inputs
    def count(self, name, events=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + events)

    def read(self, address):
        name = BY_ADDRESS.get(address)
        if name is None:
            return 0
        _, reset, _, access = REGISTERS[name]
        if name == "ID":
            return ID_VALUE
        if name == "STATUS":
            return self.dsp_open | (self.fec_open << 1) | (self.dec_busy << 2)
        if name in self.counters:
            return self.counters[name]
        if name == "LAST_DECODE_CYCLES":
            return self.last_decode_cycles
        if name == "FAILED_SLOTS":
            return self.failed_slots & 0x7F
        if access == "WO":
            return 0
        if name in ("MBIST_DSP", "MBIST_FEC"):
            return self.mbist_status
        if name == "FEC_MODE":
            return (MODE_MP1 << 8) | self.shadow[name]
        return self.shadow[name]

    def write(self, address, value):
        name = BY_ADDRESS[address]
        _, _, mask, access = REGISTERS[name]
        if access == "WO":
            return
        self.shadow[name] = value & mask
        if name == "FRAME_ALIGN":
            self.frame_align_strobes += 1
        if name == "DEC_CMD" and value & DEC_CMD_START:
            self.dec_cmd_strobes += 1

    def writable(self, address):
        name = BY_ADDRESS.get(address)
        return name is not None and REGISTERS[name][3] in ("RW", "WO")

    def packet(self, data):
        """Bytes the node sends for one packet of len(data) bytes; applies a complete write."""
        out = list(data)
        if len(data) < 2 or data[0] != self.node_id or data[1] & DONE:
            return out
        command = data[1]
        address = command & ADDRESS
        is_write = bool(command & WRITE)
        error = address not in BY_ADDRESS or (is_write and not self.writable(address))
        out[1] = (command & (WRITE | ADDRESS)) | DONE | (ERROR if error else 0)
        if not is_write:
            value = self.read(address).to_bytes(4, "big")
            for position in range(2, min(len(data), PACKET_BYTES)):
                out[position] = value[position - 2]
        elif len(data) == PACKET_BYTES and not error:
            self.write(address, int.from_bytes(bytes(data[2:6]), "big"))
        return out

    def settings(self):
        """Settings in effect in both fast domains, equal to the shadows."""
        s = self.shadow
        return {
            "cfg_dsp_enable": s["CTRL"] & 1,
            "cfg_nco_freq": s["NCO_FREQ"],
            "cfg_sym_offset": s["SYM_OFFSET"],
            "cfg_frame_align": s["FRAME_ALIGN"],
            "cfg_soft_shift": s["SOFT"] & 0xF,
            "cfg_smooth": (s["SOFT"] >> 4) & 0x3,
            "cfg_fec_enable": (s["CTRL"] >> 1) & 1,
            "cfg_auto_decode": (s["CTRL"] >> 2) & 1,
            "cfg_dram_base": s["DRAM_BASE"],
            "cfg_slot_stride": s["SLOT_STRIDE"],
            "cfg_num_slots": s["SLOTS"] & 0x7,
            "cfg_div_delay": (s["SLOTS"] >> 4) & 0x3,
            "cfg_punct": s["FEC_MODE"] & 0x3F,
            "cfg_dec_slot_a": s["DEC_CMD"] & 0x7,
            "cfg_dec_slot_b": (s["DEC_CMD"] >> 4) & 0x7,
            "cfg_dec_use_b": (s["DEC_CMD"] >> 8) & 1,
        }


# UNIT TEST VECTORS
# One record of 20 hex words a line group: kind, length, eight input bytes,
# eight expected output bytes, then two words that only settings checks use.
RECORD_WORDS = 20
KIND_END = 0
KIND_PACKET = 1
KIND_SETTINGS = 2


def random_value(rng):
    pick = rng.randrange(4)
    if pick == 0:
        return 0
    if pick == 1:
        return 0xFFFFFFFF
    return rng.getrandbits(32)


def random_packet(rng, node):
    addresses = [a for a, _, _, _ in REGISTERS.values()] + [0x0F, 0x18, 0x1F]
    address = rng.choice(addresses)
    kind = rng.randrange(10)
    if kind < 4:
        data = write_packet(address, random_value(rng))
        # A start bit would make the status words read busy for a few link rounds, which the
        # vectors cannot time, so writes to MBIST_START carry none.
        if address == REGISTERS["MBIST_START"][0]:
            data[5] &= 0xFC
        if rng.randrange(8) == 0 and address == REGISTERS["DEC_CMD"][0]:
            data[2] |= 0x80
    elif kind < 7:
        data = read_packet(address)
        data[2:6] = [rng.getrandbits(8) for _ in range(4)]
    elif kind == 7:
        data = [rng.choice([0x00, 0x02, 0x7F, 0xFF])] + [rng.getrandbits(8) for _ in range(5)]
    elif kind == 8:
        data = write_packet(address, random_value(rng))
        data[1] |= DONE
    else:
        data = write_packet(address, random_value(rng)) if rng.randrange(2) else read_packet(address)
        if rng.randrange(2):
            data = data[:rng.randrange(1, PACKET_BYTES)]
        else:
            data = data + [rng.getrandbits(8) for _ in range(rng.randrange(1, 3))]
    return data


def vectors(seed, count):
    rng = random.Random(seed)
    node = RingNode()
    records = []
    for name, (address, _, _, _) in REGISTERS.items():
        records.append(packet_record(node, read_packet(address)))
    for index in range(count):
        records.append(packet_record(node, random_packet(rng, node)))
        if index % 16 == 15:
            records.append(settings_record(node))
    for name, (address, _, _, _) in REGISTERS.items():
        records.append(packet_record(node, read_packet(address)))
    records.append(settings_record(node))
    records.append([KIND_END] + [0] * (RECORD_WORDS - 1))
    return records


def packet_record(node, data):
    out = node.packet(data)
    pad = [0] * (8 - len(data))
    return [KIND_PACKET, len(data)] + data + pad + out + pad + [0, 0]


def settings_record(node):
    values = [node.settings()[name] for name in SETTINGS]
    return [KIND_SETTINGS, 0] + values + [node.frame_align_strobes, node.dec_cmd_strobes]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="vector file for the ring unit test ($readmemh)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=400)
    args = parser.parse_args()
    with open(args.output, "w") as handle:
        handle.write("// generated by model/ring.py\n")
        for record in vectors(args.seed, args.count):
            handle.write(" ".join(f"{word:08x}" for word in record) + "\n")


if __name__ == "__main__":
    main()
