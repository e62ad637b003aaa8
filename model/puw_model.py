"""Bit-exact reference model of the Ergene-PUW pileup weighting block."""

LANES = 12
SLOTS = 12
GROUPS = 4
BINS = 4
LATENCY = 32
START_HOLD = 4

MANT = (255, 204, 170, 146)
SUM_MAX = (1 << 28) - 1
PT_MASK = (1 << 14) - 1

NODE_ADDRESS = 0x50
RING_LATENCY = 16

# Register addresses within a tile
ANNULUS_MIN = 0x000
ANNULUS_MAX = 0x001
COUNT_START = 0x002
COUNT_STRAY = 0x003
GROUP_BASE = 0x100


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pt_of(word):
    return word & PT_MASK


def eta_of(word):
    return signed(word >> 14, 10)


def phi_of(word):
    return signed(word >> 24, 10)


def make_word(pt, eta, phi, ident=0):
    return ((ident & 0x3FFF) << 34) | ((phi & 0x3FF) << 24) | ((eta & 0x3FF) << 14) | (pt & PT_MASK)


# Pair arithmetic

def clip(value):
    return max(-127, min(127, value))


def delta_r2(neutral, charged):
    deta = clip(eta_of(neutral) - eta_of(charged))
    dphi = clip(phi_of(neutral) - phi_of(charged))
    return deta * deta + dphi * dphi


def inverse_term(pt_charged, dr2):
    """Quantized 2^16 pT / dR2 for dR2 >= 1."""
    p = dr2.bit_length() - 1
    m = ((dr2 << 2) >> p) & 3
    return (pt_charged * MANT[m] * 256) >> p


def row_sum(neutral, charged, annulus_min, annulus_max):
    """Saturating sum over (valid, word) charged pairs inside the annulus."""
    total = 0
    for valid, word in charged:
        if not valid:
            continue
        dr2 = delta_r2(neutral, word)
        if annulus_min < dr2 <= annulus_max:
            total = min(total + inverse_term(pt_of(word), dr2), SUM_MAX)
    return total


def log2_code(total):
    """5.3-bit log2 of the row sum, 0 for a zero sum."""
    if total == 0:
        return 0
    e = total.bit_length() - 1
    f = ((total << 3) >> e) & 7
    return 8 * e + f


def eta_bin(center, eta, edges):
    magnitude = abs(center + eta)
    return sum(1 for edge in edges if magnitude >= edge)


def weight(log_code, pt, a, b, z_log, z_pt):
    gev = min(pt >> 2, 255)
    raw = a * (log_code - z_log) + b * (gev - z_pt)
    return max(0, min(255, raw >> 4))


# Calibration registers

class TileRegisters:
    """Calibration and counters of one tile, as seen through the ring."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.annulus_min = 0
        self.annulus_max = 0
        self.center = [0] * GROUPS
        self.edges = [[0, 0, 0] for _ in range(GROUPS)]
        self.sets = [[0] * BINS for _ in range(GROUPS)]
        self.count_start = 0
        self.count_stray = 0

    def access(self, write, address, data=0):
        """Return (error, read data) and apply a write."""
        address &= 0xFFF
        if address in (ANNULUS_MIN, ANNULUS_MAX):
            if write:
                value = data & 0x7FFF
                if address == ANNULUS_MIN:
                    self.annulus_min = value
                else:
                    self.annulus_max = value
                return False, 0
            return False, self.annulus_min if address == ANNULUS_MIN else self.annulus_max
        if address in (COUNT_START, COUNT_STRAY):
            if write:
                return True, 0
            return False, self.count_start if address == COUNT_START else self.count_stray
        offset = address - GROUP_BASE
        if 0 <= offset < 16 * GROUPS and offset % 16 < 8:
            group, index = divmod(offset, 16)
            if index == 0:
                if write:
                    self.center[group] = data & 0xFFF
                return False, 0 if write else self.center[group]
            if index < 4:
                if write:
                    self.edges[group][index - 1] = data & 0xFFF
                return False, 0 if write else self.edges[group][index - 1]
            if write:
                self.sets[group][index - 4] = data & 0xFFFFFFFF
            return False, 0 if write else self.sets[group][index - 4]
        return True, 0

    def weighted_pt(self, neutral, charged, group):
        total = row_sum(neutral, charged, self.annulus_min, self.annulus_max)
        code = log2_code(total)
        k = eta_bin(signed(self.center[group], 12), eta_of(neutral), self.edges[group])
        entry = self.sets[group][k]
        a = signed(entry >> 24, 8)
        b = signed(entry >> 16, 8)
        pt = pt_of(neutral)
        w = weight(code, pt, a, b, (entry >> 8) & 0xFF, entry & 0xFF)
        return (pt * w) >> 8

    def output_word(self, neutral_valid, neutral, charged, group):
        if not neutral_valid:
            return 0
        return (neutral & ~PT_MASK) | self.weighted_pt(neutral, charged, group)


REGISTER_ADDRESSES = (
    [ANNULUS_MIN, ANNULUS_MAX]
    + [GROUP_BASE + 16 * g + i for g in range(GROUPS) for i in range(8)]
)


# Lane framing

class Lane:
    """One lane: start acceptance, slots, counters and the output pipeline."""

    def __init__(self, registers=None):
        self.registers = registers or TileRegisters()
        self.cycle = 0
        self.reset()

    def reset(self):
        """Compute reset, held low; call release() before the first cycle E."""
        self.registers.reset()
        self.hold = None
        self.last_start = None
        self.region = None
        self.pending = {}

    def release(self):
        self.hold = START_HOLD

    def step(self, start=0, group=0, neu_valid=0, neu_data=0, chg_valid=0, chg_data=0):
        """Advance one cycle and return (out_start, out_valid, out_data) of this cycle."""
        out = self.pending.pop(self.cycle, (0, 0, 0))
        active = self.hold is not None and self.hold == 0
        if self.hold:
            self.hold -= 1

        if active:
            if start:
                if self.last_start is None or self.cycle - self.last_start >= SLOTS:
                    self.last_start = self.cycle
                    self.region = {"start": self.cycle, "group": group, "neu": [], "chg": []}
                else:
                    self.registers.count_start = (self.registers.count_start + 1) & 0xFFFF
            slot = None
            if self.region is not None and self.cycle - self.region["start"] < SLOTS:
                slot = self.cycle - self.region["start"]
            if slot is None:
                strays = (1 if neu_valid else 0) + (1 if chg_valid else 0)
                self.registers.count_stray = (self.registers.count_stray + strays) & 0xFFFF
            else:
                self.region["neu"].append((bool(neu_valid), neu_data))
                self.region["chg"].append((bool(chg_valid), chg_data))
                if slot == SLOTS - 1:
                    self._finish_region()

        self.cycle += 1
        return out

    def _finish_region(self):
        region = self.region
        base = region["start"] + LATENCY
        for s, (valid, word) in enumerate(region["neu"]):
            data = self.registers.output_word(valid, word, region["chg"], region["group"])
            self.pending[base + s] = (1 if s == 0 else 0, 1 if valid else 0, data)


# Register ring

def frame(address, write, data=0, node=NODE_ADDRESS):
    return [node, 1 if write else 0, (address >> 8) & 0xFF, address & 0xFF,
            (data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF]


class Node:
    """Ring node with the twelve tiles behind it; compute domain out of reset."""

    def __init__(self):
        self.tiles = [TileRegisters() for _ in range(LANES)]

    def answer(self, frame_bytes):
        """Bytes of an executed frame as they leave the node."""
        out = list(frame_bytes)
        write = frame_bytes[1] & 1
        address = (frame_bytes[2] << 8) | frame_bytes[3]
        data = int.from_bytes(bytes(frame_bytes[4:8]), "big")
        tile = address >> 12
        if tile >= LANES:
            error, value = True, 0
        else:
            error, value = self.tiles[tile].access(write, address, data)
        if error:
            out[1] = (out[1] | 0x80) & ~0x40
        else:
            out[1] |= 0x40
            if not write:
                out[4:8] = list(value.to_bytes(4, "big"))
        return out

    @staticmethod
    def executes(before, frame_bytes, after):
        """Whether a strobe run is executed: low before and after, our address, no flags."""
        return (not before and not after and len(frame_bytes) == 8
                and frame_bytes[0] == NODE_ADDRESS and (frame_bytes[1] & 0xC0) == 0)
