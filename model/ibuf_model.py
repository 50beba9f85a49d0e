import re
import zlib

# SIZING
PORTS = 4
BLOCKS = 2048
BANKS = 16
MAX_PKT_BYTES = 4224
MAX_PKT_BLOCKS = 66
QUOTA_LIMIT = 1664
XBAR_CREDITS = 32
WALK_QUEUE = 24
ID_VALUE = 0x1BF00100


def configure(data_vls):
    """Sets the data VLs per port and the constants that follow from it."""
    global DATA_VLS, QUOTA_DEFAULT, CONFIG_VALUE
    DATA_VLS = data_vls
    QUOTA_DEFAULT = QUOTA_LIMIT // (PORTS * DATA_VLS)
    CONFIG_VALUE = DATA_VLS | (BANKS << 8) | ((BLOCKS // 16) << 16)


def package_data_vls(path):
    """DATA_VLS as the RTL package sets it."""
    with open(path) as f:
        match = re.search(r"localparam\s+int\s+DATA_VLS\s*=\s*(\d+)", f.read())
    return int(match.group(1))


configure(8)

# OUTCOMES, IN COUNTER ORDER
GOOD, CRC_ERROR, LENGTH_ERROR, VL_DROP, CUT, OVERFLOW, FC_GOOD, FC_BAD = range(8)
OUTCOME_NAMES = ["good", "crc error", "length error", "VL drop", "cut",
                 "overflow", "fc good", "fc bad"]

# REGISTER MAP
REG_ID = 0x000
REG_CONFIG = 0x004
REG_FREE_BLOCKS = 0x008
REG_QUOTA_CHARGE = 0x00C


def port_base(port):
    return 0x1000 * (port + 1)


def reg_vlarb_high(port, entry):
    return port_base(port) + 0x000 + 4 * entry


def reg_vlarb_low(port, entry):
    return port_base(port) + 0x100 + 4 * entry


def reg_quota(port, vl):
    return port_base(port) + 0x200 + 4 * vl


def reg_high_limit(port):
    return port_base(port) + 0x240


def reg_credit(port, vl):
    return port_base(port) + 0x280 + 4 * vl


def reg_in_use(port, vl):
    return port_base(port) + 0x2C0 + 4 * vl


def reg_counter(port, outcome):
    return port_base(port) + 0x300 + 4 * outcome


# CRCS

def icrc(data, lnh):
    """CRC-32 over the packet up to the ICRC, with the variant fields set to one."""
    masked = bytearray(data)
    masked[0] |= 0xF0
    bth = 48 if lnh == 3 else 8
    if lnh == 3:
        masked[8] |= 0x0F
        masked[9] = 0xFF
        masked[10] = 0xFF
        masked[11] = 0xFF
        masked[15] = 0xFF
    masked[bth + 4] = 0xFF
    return zlib.crc32(bytes(masked)) & 0xFFFFFFFF


def crc16(data):
    """VCRC and LPCRC: polynomial 0x100B, reflected, all-ones start, complemented."""
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0xD008
            else:
                crc >>= 1
    return crc ^ 0xFFFF


# SEC-DED (72,64) HSIAO CODE

def hsiao_columns():
    weight3 = [v for v in range(256) if bin(v).count("1") == 3]
    weight5 = [v for v in range(256) if bin(v).count("1") == 5]
    return weight3 + weight5[:8]


COLUMNS = hsiao_columns()
CHECK_MASKS = [sum(1 << i for i in range(64) if (COLUMNS[i] >> j) & 1)
               for j in range(8)]


def lane_check(lane):
    check = 0
    for j in range(8):
        if bin(lane & CHECK_MASKS[j]).count("1") & 1:
            check |= 1 << j
    return check


def beat_check(data):
    check = 0
    for lane in range(4):
        check |= lane_check((data >> (64 * lane)) & (2**64 - 1)) << (8 * lane)
    return check


# PACKETS

def blocks_of(length):
    return (length + 63) // 64


def split_beats(data):
    """Beats as integers (byte i at bits 8i+7:8i), zero past the end, and the end offset."""
    beats = []
    for start in range(0, len(data), 32):
        chunk = data[start:start + 32].ljust(32, b"\0")
        beats.append(int.from_bytes(chunk, "little"))
    return beats, (len(data) - 1) % 32


def header_bytes(lnh):
    return {0: 8, 1: 8, 2: 20, 3: 60}[lnh]


def build_packet(rng, vl, lnh, length, icrc_error=False, vcrc_error=False,
                 pktlen_delta=0):
    """A data packet of the given wire length (4*PktLen+2 unless pktlen_delta moves PktLen)."""
    assert length % 4 == 2
    has_icrc = lnh >= 2
    body = bytearray(rng.randbytes(length - 2 - (4 if has_icrc else 0)))
    pktlen = (length - 2) // 4 + pktlen_delta
    body[0] = (vl << 4) | rng.randrange(16)
    body[1] = (rng.randrange(16) << 4) | lnh
    body[4] = (pktlen >> 8) & 0x07
    body[5] = pktlen & 0xFF
    if lnh == 3:
        body[8] = 0x60 | (body[8] & 0x0F)
    if has_icrc:
        value = icrc(bytes(body), lnh)
        if icrc_error:
            value ^= 1 << rng.randrange(32)
        body += value.to_bytes(4, "little")
    value = crc16(bytes(body))
    if vcrc_error:
        value ^= 1 << rng.randrange(16)
    body += value.to_bytes(2, "little")
    return bytes(body)


def parse_outcome(data):
    """Outcome of a complete data packet as the pipeline judges it."""
    vl = data[0] >> 4
    lnh = data[1] & 3
    pktlen = ((data[4] & 7) << 8) | data[5]
    if vl == 15 or vl >= DATA_VLS:
        return VL_DROP
    crc_ok = crc16(data[:-2]) == int.from_bytes(data[-2:], "little")
    if lnh >= 2 and len(data) >= 6 + header_bytes(lnh):
        crc_ok = crc_ok and icrc(data[:-6], lnh) == int.from_bytes(data[-6:-2], "little")
    if not crc_ok:
        return CRC_ERROR
    if len(data) != 4 * pktlen + 2 or len(data) > MAX_PKT_BYTES:
        return LENGTH_ERROR
    return GOOD


def flow_control_bytes(op, fctbs, vl, fccl=0, corrupt=False):
    body = bytes([(op << 4) | ((fctbs >> 8) & 0xF), fctbs & 0xFF,
                  (vl << 4) | ((fccl >> 8) & 0xF), fccl & 0xFF])
    value = crc16(body)
    if corrupt:
        value ^= 0x0001
    return body + value.to_bytes(2, "little")


def flow_control_outcome(data):
    op = data[0] >> 4
    vl = data[2] >> 4
    crc_ok = crc16(data[:4]) == int.from_bytes(data[4:6], "little")
    if crc_ok and op in (0, 1) and vl < DATA_VLS:
        return FC_GOOD
    return FC_BAD


# CREDIT STATE

class VirtualLane:
    """ABR, in use, quota and last FCCL of one data VL."""

    def __init__(self):
        self.quota = QUOTA_DEFAULT
        self.reset()

    def reset(self):
        self.valid = False
        self.abr = 0
        self.last = 0
        self.sent = False

    def fccl(self, in_use):
        return (self.abr + min(max(self.quota - in_use, 0), 2048)) % 4096

    def update(self, in_use):
        """Apply the update rule; returns the FCCL sent, or None."""
        if not self.valid:
            return None
        value = self.fccl(in_use)
        ahead = (value - self.last) % 4096
        if not self.sent or 1 <= ahead <= 2047:
            self.last = value
            self.sent = True
            return value
        return None

    def commitment(self, in_use):
        if not self.valid or not self.sent:
            return in_use
        return in_use + (self.last - self.abr) % 4096

    def charge(self, in_use):
        return max(self.quota, self.commitment(in_use))


class Port:
    """One partition at packet level, with its transmitter's block counts."""

    def __init__(self):
        self.vls = [VirtualLane() for _ in range(DATA_VLS)]
        self.in_use = [0] * DATA_VLS
        self.held = [[] for _ in range(DATA_VLS)]
        self.counters = [0] * 8
        self.tx_blocks = [0] * DATA_VLS
        self.vlarb_high = [0] * 64
        self.vlarb_low = [((64 << 8) | i) if i < DATA_VLS else 0 for i in range(64)]
        self.high_limit = 0
        self.hold_grants = False

    def settle(self, vl):
        self.vls[vl].update(self.in_use[vl])

    def receive(self, data, outcome, bytes_received=None):
        """A data packet ends (or is cut) with the given outcome."""
        self.counters[outcome] += 1
        vl = data[0] >> 4
        if outcome == VL_DROP:
            return
        received = len(data) if bytes_received is None else bytes_received
        blocks = blocks_of(received)
        stored = min(blocks, MAX_PKT_BLOCKS)
        lane = self.vls[vl]
        lane.abr = (lane.abr + blocks) % 4096
        self.in_use[vl] += stored
        self.settle(vl)
        if outcome == GOOD and self.hold_grants:
            self.held[vl].append(stored)
            return
        for _ in range(stored):
            self.in_use[vl] -= 1
            self.settle(vl)

    def flow_control(self, data):
        outcome = flow_control_outcome(data)
        self.counters[outcome] += 1
        if outcome == FC_GOOD:
            vl = data[2] >> 4
            lane = self.vls[vl]
            lane.abr = ((data[0] & 0xF) << 8) | data[1]
            if not lane.valid:
                lane.valid = True
                lane.sent = False
            self.settle(vl)

    def release(self):
        self.hold_grants = False
        for vl in range(DATA_VLS):
            for stored in self.held[vl]:
                for _ in range(stored):
                    self.in_use[vl] -= 1
                    self.settle(vl)
            self.held[vl] = []

    def link_restart(self):
        for lane in self.vls:
            lane.reset()
        self.tx_blocks = [0] * DATA_VLS

    def charges(self):
        return sum(self.vls[v].charge(self.in_use[v]) for v in range(DATA_VLS))


class Block:
    """The whole block at packet level: four ports and the register file."""

    def __init__(self):
        self.ports = [Port() for _ in range(PORTS)]

    def free_blocks(self):
        return BLOCKS - sum(sum(p.in_use) for p in self.ports)

    def quota_charge(self):
        return sum(p.charges() for p in self.ports) % 4096

    def quota_write(self, port, vl, value):
        """Returns True when the write is accepted."""
        value &= 0xFFF
        lane = self.ports[port].vls[vl]
        saved = lane.quota
        lane.quota = value
        new_total = sum(p.charges() for p in self.ports)
        lane.quota = saved
        if value <= saved or new_total <= QUOTA_LIMIT:
            lane.quota = value
            self.ports[port].settle(vl)
            return True
        return False

    def read(self, addr):
        """Register read: (value, error)."""
        if addr & 3:
            return 0, True
        if addr < 0x1000:
            table = {REG_ID: ID_VALUE, REG_CONFIG: CONFIG_VALUE,
                     REG_FREE_BLOCKS: self.free_blocks(),
                     REG_QUOTA_CHARGE: self.quota_charge()}
            if addr in table:
                return table[addr], False
            return 0, True
        port = (addr >> 12) - 1
        if port >= PORTS:
            return 0, True
        p = self.ports[port]
        offset = addr & 0xFFF
        if offset < 0x100:
            return p.vlarb_high[offset // 4], False
        if offset < 0x200:
            return p.vlarb_low[(offset - 0x100) // 4], False
        if offset < 0x240:
            vl = (offset - 0x200) // 4
            return (p.vls[vl].quota, False) if vl < DATA_VLS else (0, True)
        if offset == 0x240:
            return p.high_limit, False
        if 0x280 <= offset < 0x2C0:
            vl = (offset - 0x280) // 4
            if vl >= DATA_VLS:
                return 0, True
            lane = p.vls[vl]
            return (int(lane.valid) << 31) | (lane.abr << 16) | lane.last, False
        if 0x2C0 <= offset < 0x300:
            vl = (offset - 0x2C0) // 4
            return (p.in_use[vl], False) if vl < DATA_VLS else (0, True)
        if 0x300 <= offset < 0x320:
            return p.counters[(offset - 0x300) // 4] & 0xFFFFFFFF, False
        return 0, True

    def write(self, addr, value):
        """Register write: error flag. A mapped read-only register takes the write as OKAY."""
        if addr & 3:
            return True
        if addr < 0x1000:
            return addr not in (REG_ID, REG_CONFIG, REG_FREE_BLOCKS, REG_QUOTA_CHARGE)
        port = (addr >> 12) - 1
        if port >= PORTS:
            return True
        p = self.ports[port]
        offset = addr & 0xFFF
        if offset < 0x100:
            p.vlarb_high[offset // 4] = value & 0xFF0F
            return False
        if offset < 0x200:
            p.vlarb_low[(offset - 0x100) // 4] = value & 0xFF0F
            return False
        if offset < 0x240:
            vl = (offset - 0x200) // 4
            if vl >= DATA_VLS:
                return True
            return not self.quota_write(port, vl, value)
        if offset == 0x240:
            p.high_limit = value & 0xFF
            return False
        return self.read(addr)[1]


# VL ARBITRATION

class ArbitrationTable:
    def __init__(self, entries):
        self.entries = [((e >> 8) & 0xFF, e & 0xF) for e in entries]
        self.current = 0
        self.left = self.entries[0][0]

    def servable(self, index, available):
        weight, vl = self.entries[index]
        return weight > 0 and vl < DATA_VLS and available.get(vl, 0) > 0

    def candidate(self, available):
        """Index of the entry that would be served, or None."""
        if self.left > 0 and self.servable(self.current, available):
            return self.current
        for step in range(1, 65):
            index = (self.current + step) % 64
            if self.servable(index, available):
                return index
        return None

    def serve(self, index, blocks):
        if index != self.current:
            self.current = index
            self.left = self.entries[index][0]
        vl = self.entries[index][1]
        self.left = max(self.left - blocks, 0)
        if self.left == 0:
            self.current = (self.current + 1) % 64
            self.left = self.entries[self.current][0]
        return vl


class Arbiter:
    """Head-request order of one port, given the packets waiting on each VL."""

    def __init__(self, high, low, limit):
        self.high = ArbitrationTable(high)
        self.low = ArbitrationTable(low)
        self.limit = limit
        self.high_blocks = 0

    def next(self, queues):
        """queues: VL -> list of packet blocks, oldest first. Pops and returns the VL."""
        available = {vl: len(q) for vl, q in queues.items()}
        high = self.high.candidate(available)
        low = self.low.candidate(available)
        under = self.limit == 255 or self.high_blocks == 0 or self.high_blocks < 64 * self.limit
        if high is not None and under:
            vl = self.high.entries[high][1]
            blocks = queues[vl].pop(0)
            self.high.serve(high, blocks)
            self.high_blocks += blocks
            return vl
        if low is not None:
            vl = self.low.entries[low][1]
            blocks = queues[vl].pop(0)
            self.low.serve(low, blocks)
            self.high_blocks = 0
            return vl
        if high is not None and self.high_blocks > 0:
            # Nothing to pass up to: the count restarts and the high table goes on.
            self.high_blocks = 0
            return self.next(queues)
        return None
