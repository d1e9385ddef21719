import os
import re

FLAG = 0x7E
ESCAPE = 0x7D
GOOD_RESIDUE = 0xDEBB20E3
CRC_POLY = 0xEDB88320


def package_channels():
    """Channels per port, as the RTL package fixes them."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "pos_pkg.sv")
    with open(path) as handle:
        found = re.search(r"NUM_CHANNELS\s*=\s*(\d+)\s*;", handle.read())
    if not found:
        raise SystemExit("NUM_CHANNELS not found in rtl/pos_pkg.sv")
    return int(found.group(1))


NUM_CHANNELS = package_channels()
SLOTS = 16
LANES = 9
REGION_WORDS = 256 // NUM_CHANNELS
MIN_FRAME = 9
SCRAMBLER_BITS = 43
SCRAMBLER_MASK = (1 << SCRAMBLER_BITS) - 1

TX_LATENCY = 9
NB_LATENCY = 3
MIN_RESET_NS = 240.0

# An aborted frame counts only as an abort, never as a runt or a CRC error.


# FRAME CHECK SEQUENCE

def crc32_update(crc, data):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (CRC_POLY if crc & 1 else 0)
    return crc


def fcs32(payload):
    return crc32_update(0xFFFFFFFF, payload) ^ 0xFFFFFFFF


def fcs_bytes(fcs):
    return bytes((fcs >> (8 * i)) & 0xFF for i in range(4))


def residue_good(content):
    return crc32_update(0xFFFFFFFF, content) == GOOD_RESIDUE


# TEST PAYLOADS
# The testbench regenerates the same bytes from (kind, seed, length).

KIND_RANDOM = 0
KIND_FLAGS = 1
KIND_ESCAPES = 2
KIND_COUNT = 3


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def pattern(kind, seed, length):
    out = bytearray()
    state = seed
    for index in range(length):
        if kind == KIND_FLAGS:
            out.append(FLAG)
        elif kind == KIND_COUNT:
            out.append((seed + index) & 0xFF)
        else:
            state = xorshift32(state)
            if kind == KIND_ESCAPES and (state & 3) == 0:
                out.append(FLAG)
            elif kind == KIND_ESCAPES and (state & 3) == 1:
                out.append(ESCAPE)
            elif kind == KIND_ESCAPES:
                out.append((state >> 8) & 0xFF)
            else:
                out.append(state & 0xFF)
    return bytes(out)


# HDLC-LIKE FRAMING

def escape(data):
    out = bytearray()
    for byte in data:
        if byte in (FLAG, ESCAPE):
            out += bytes((ESCAPE, byte ^ 0x20))
        else:
            out.append(byte)
    return bytes(out)


def tx_frame_line(payload):
    return escape(payload + fcs_bytes(fcs32(payload))) + bytes((FLAG,))


def tm_words(payload):
    words = []
    for start in range(0, len(payload), LANES):
        chunk = payload[start:start + LANES]
        data = 0
        for lane in range(LANES):
            data = (data << 8) | (chunk[lane] if lane < len(chunk) else 0)
        words.append({"data": data, "bytes": len(chunk), "sop": start == 0,
                      "eop": start + LANES >= len(payload)})
    return words


# X^43+1 SCRAMBLER
# Bits go out lane 0 first, most significant bit first.  The state holds the
# channel's last 43 line bits with the newest in bit 0.

class Scrambler:
    def __init__(self):
        self.state = 0

    def byte(self, value):
        out = 0
        for bit in range(7, -1, -1):
            line = ((value >> bit) & 1) ^ ((self.state >> (SCRAMBLER_BITS - 1)) & 1)
            self.state = ((self.state << 1) | line) & SCRAMBLER_MASK
            out = (out << 1) | line
        return out

    def run(self, data):
        return bytes(self.byte(value) for value in data)


class Descrambler:
    def __init__(self):
        self.state = 0

    def byte(self, value):
        out = 0
        for bit in range(7, -1, -1):
            line = (value >> bit) & 1
            out = (out << 1) | (line ^ ((self.state >> (SCRAMBLER_BITS - 1)) & 1))
            self.state = ((self.state << 1) | line) & SCRAMBLER_MASK
        return out

    def run(self, data):
        return bytes(self.byte(value) for value in data)


def word_from_bytes(data):
    word = 0
    for value in data:
        word = (word << 8) | value
    return word


def bytes_from_word(word):
    return bytes((word >> (8 * (LANES - 1 - lane))) & 0xFF for lane in range(LANES))


# RECEIVE

VERDICT_GOOD = 0
VERDICT_FCS = 1
VERDICT_ABORT = 2
VERDICT_RUNT = 3


class RxChannel:
    """Delineation of one channel's descrambled line bytes."""

    def __init__(self):
        self.in_frame = False
        self.escape_pending = False
        self.content = bytearray()
        self.frames = []
        self.counts = {"frames": 0, "aborts": 0, "crc_errors": 0, "runts": 0,
                       "bytes_min": 0, "bytes_max": 0}

    def close(self, aborted):
        content = bytes(self.content)
        if aborted:
            self.counts["aborts"] += 1
            if content:
                self.frames.append((VERDICT_ABORT, content))
                self.counts["bytes_max"] += len(content)
                if len(content) >= MIN_FRAME:
                    self.counts["bytes_min"] += len(content)
        elif len(content) >= MIN_FRAME:
            good = residue_good(content)
            self.frames.append((VERDICT_GOOD if good else VERDICT_FCS, content))
            self.counts["frames" if good else "crc_errors"] += 1
            self.counts["bytes_min"] += len(content)
            self.counts["bytes_max"] += len(content)
        elif content:
            self.frames.append((VERDICT_RUNT, content))
            self.counts["runts"] += 1
            self.counts["bytes_max"] += len(content)
        self.content = bytearray()
        self.escape_pending = False
        self.in_frame = True

    def line_bytes(self, data):
        for value in data:
            if value == FLAG:
                self.close(self.escape_pending and self.in_frame)
            elif not self.in_frame:
                continue
            elif self.escape_pending:
                self.content.append(value ^ 0x20)
                self.escape_pending = False
            elif value == ESCAPE:
                self.escape_pending = True
            else:
                self.content.append(value)


# CALENDARS

def calendar_reset():
    return [slot % NUM_CHANNELS for slot in range(SLOTS)]


def calendar_pack(calendar):
    value = 0
    for slot, channel in enumerate(calendar):
        value |= (channel & 7) << (3 * slot)
    return value


def calendar_unpack(value):
    return [(value >> (3 * slot)) & 7 for slot in range(SLOTS)]


def line_words(streams, calendar, cycles):
    """Line words of one port, slot = cycle mod 16, each channel scrambled on its own slots."""
    scramblers = [Scrambler() for _ in range(8)]
    positions = [0] * 8
    words = []
    for cycle in range(cycles):
        slot = cycle % SLOTS
        channel = calendar[slot]
        if channel >= NUM_CHANNELS:
            words.append((slot, word_from_bytes(bytes((FLAG,)) * LANES)))
            continue
        stream = streams.get(channel, b"")
        chunk = bytearray(stream[positions[channel]:positions[channel] + LANES])
        positions[channel] += LANES
        chunk += bytes((FLAG,)) * (LANES - len(chunk))
        words.append((slot, word_from_bytes(scramblers[channel].run(chunk))))
    return words


# REGISTERS

ID_VALUE = 0x504F5334
THRESHOLD_RESET = 16
COUNTER_NAMES = ("tx_frames", "tx_bytes", "tx_aborts", "rx_frames", "rx_bytes",
                 "rx_aborts", "rx_crc_errors", "rx_runts")
COUNTER_BASE = 0x40
PORT_BASE = 0x1000
PORT_STRIDE = 0x100
PORTS = 4


class PortRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.programmed = {"tx": calendar_reset(), "rx": calendar_reset()}
        self.working = {"tx": calendar_reset(), "rx": calendar_reset()}
        self.commit = {"tx": False, "rx": False}
        self.threshold = THRESHOLD_RESET
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def load(self, direction):
        if self.commit[direction]:
            self.working[direction] = list(self.programmed[direction])
            self.commit[direction] = False

    def count(self, name, amount):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF


class TopRegisters:
    """APB view of the top: returns (read data, PSLVERR)."""

    def __init__(self):
        self.ports = [PortRegisters() for _ in range(PORTS)]
        self.bist_running = False
        self.bist_done = False
        self.bist_fail = 0

    def core_reset(self):
        for port in self.ports:
            port.reset()
        self.bist_running = False
        self.bist_done = False
        self.bist_fail = 0

    @staticmethod
    def decode(address):
        if address < PORT_BASE or address >= PORT_BASE + PORTS * PORT_STRIDE:
            return None, address
        return (address - PORT_BASE) // PORT_STRIDE, (address - PORT_BASE) % PORT_STRIDE

    @staticmethod
    def calendar_field(offset):
        direction = "tx" if offset < 0x08 else "rx"
        half = (offset // 4) % 2
        return direction, half

    def read(self, address):
        index, offset = self.decode(address)
        if index is None:
            if offset == 0x0000:
                return ID_VALUE, False
            if offset == 0x0004:
                return int(self.bist_running), False
            if offset == 0x0008:
                return int(self.bist_running) | (int(self.bist_done) << 1) | (self.bist_fail << 16), False
            return 0, True
        port = self.ports[index]
        if offset <= 0x0C:
            direction, half = self.calendar_field(offset)
            packed = calendar_pack(port.programmed[direction])
            return (packed & 0x3FFFFFFF) if half == 0 else (packed >> 30), False
        if offset == 0x10:
            return int(port.commit["tx"]) | (int(port.commit["rx"]) << 1), False
        if offset == 0x14:
            return port.threshold, False
        if COUNTER_BASE <= offset < COUNTER_BASE + 4 * len(COUNTER_NAMES) and offset % 4 == 0:
            return port.counters[COUNTER_NAMES[(offset - COUNTER_BASE) // 4]], False
        return 0, True

    def write(self, address, data):
        index, offset = self.decode(address)
        if index is None:
            if offset == 0x0004:
                if data & 1 and not self.bist_running:
                    self.bist_running = True
                    self.bist_done = False
                return False
            return True
        port = self.ports[index]
        if offset <= 0x0C:
            direction, half = self.calendar_field(offset)
            if port.commit[direction]:
                return True
            packed = calendar_pack(port.programmed[direction])
            if half == 0:
                packed = (packed & ~0x3FFFFFFF) | (data & 0x3FFFFFFF)
            else:
                packed = (packed & 0x3FFFFFFF) | ((data & 0x3FFFF) << 30)
            port.programmed[direction] = calendar_unpack(packed)
            return False
        if offset == 0x10:
            port.commit["tx"] |= bool(data & 1)
            port.commit["rx"] |= bool(data & 2)
            return False
        if offset == 0x14:
            port.threshold = data & 0xFF
            return False
        return True

    def bist_finish(self, fail_bits):
        self.bist_running = False
        self.bist_done = True
        self.bist_fail = fail_bits & 0xFFF


def port_address(port, offset):
    return PORT_BASE + PORT_STRIDE * port + offset


# NEIGHBOR BUS

class NeighborPipe:
    """Two register stages: a word launched at edge n is sampled from nb_out at edge n + 3."""

    def __init__(self):
        self.stages = [(0, 0), (0, 0)]

    def edge(self, sampled_in):
        out = self.stages[1]
        self.stages = [sampled_in, self.stages[0]]
        return out


# SELF CHECK

def self_check():
    import zlib
    assert fcs32(b"123456789") ^ 0xFFFFFFFF == crc32_update(0xFFFFFFFF, b"123456789")
    assert fcs32(b"123456789") == 0xCBF43926
    for length in (1, 9, 80, 300):
        payload = pattern(KIND_RANDOM, 0x1234 + length, length)
        assert fcs32(payload) == zlib.crc32(payload)
        assert residue_good(payload + fcs_bytes(fcs32(payload)))
        assert not residue_good(payload + fcs_bytes(fcs32(payload) ^ 1))
    data = pattern(KIND_ESCAPES, 99, 200)
    assert Descrambler().run(Scrambler().run(data)) == data
    channel = RxChannel()
    channel.line_bytes(bytes((FLAG,)) + tx_frame_line(data))
    assert channel.frames == [(VERDICT_GOOD, data + fcs_bytes(fcs32(data)))]
    pipe = NeighborPipe()
    launched = [(1, edge) for edge in range(8)]
    seen = [pipe.edge(launched[edge - 1] if edge else (0, 0)) for edge in range(8)]
    assert all(seen[edge] == launched[edge - NB_LATENCY] for edge in range(NB_LATENCY, 8))
    registers = TopRegisters()
    address = port_address(1, 0x00)
    assert registers.read(address) == (calendar_pack(calendar_reset()) & 0x3FFFFFFF, False)
    registers.write(port_address(1, 0x10), 1)
    assert registers.write(address, 0) is True
    assert registers.write(port_address(1, 0x08), 0) is False


if __name__ == "__main__":
    self_check()
    print("model self check passed")
