#!/usr/bin/env python3
import math
import sys
from dataclasses import dataclass, field

AZ_COLS = 96
LABELS = 512

BEAT_POINT = 0
BEAT_CONFIG = 1
BEAT_END = 2

ADDR_RANGE_MIN = 0x00
ADDR_RING_SHIFT = 0x01
ADDR_OCC_MIN = 0x02
ADDR_RHO_BASE = 0x03
ADDR_RHO_STEP = 0x04
ADDR_BOX_MIN = 0x05
ADDR_TRIG = 0x10

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
CORDIC_INVERSE_GAIN = 39797

END_MARKER = "F0000000000000000"


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tdiv(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


@dataclass
class Registers:
    range_min: int = 0
    ring_shift: int = 6
    occ_min: int = 1
    rho_base: int = 4
    rho_step: int = 8
    box_min: int = 1


@dataclass
class Cell:
    count: int = 0
    hmin: int = 0
    hmax: int = 0


@dataclass
class Entry:
    n: int = 0
    sx: int = 0
    sy: int = 0
    sxx: int = 0
    syy: int = 0
    sxy: int = 0
    hmin: int = 2047
    hmax: int = -2048

    def add_cell(self, n, x, y, hmin, hmax):
        self.n += n
        self.sx += n * x
        self.sy += n * y
        self.sxx += n * x * x
        self.syy += n * y * y
        self.sxy += n * x * y
        self.hmin = min(self.hmin, hmin)
        self.hmax = max(self.hmax, hmax)

    def fold(self, other):
        self.n += other.n
        self.sx += other.sx
        self.sy += other.sy
        self.sxx += other.sxx
        self.syy += other.syy
        self.sxy += other.sxy
        self.hmin = min(self.hmin, other.hmin)
        self.hmax = max(self.hmax, other.hmax)


@dataclass
class FrameStats:
    points: int = 0
    dropped: int = 0
    occupied: int = 0
    labeled: int = 0
    unlabeled: int = 0
    labels: int = 0
    merges: int = 0
    boxes: int = 0
    roots: list = field(default_factory=list)


@dataclass
class Box:
    label: int
    cx: int
    cy: int
    heading: int
    length: int
    width: int
    hmin: int
    hmax: int
    n: int


def cordic_vector(x, y):
    if x == 0 and y == 0:
        return 0, 0, 0
    shift = 0
    while max(abs(x), abs(y)) < 1 << 28:
        x, y, shift = x << 1, y << 1, shift + 1
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x, y, z = signed(x, 32), signed(y, 32), z & 0xFFFF
    return signed(z, 16) >> 1, x, shift


def make_box(label, entry):
    n = entry.n
    cx = tdiv(16 * entry.sx, n)
    cy = tdiv(16 * entry.sy, n)
    square = n * n
    pxx = tdiv(256 * (n * entry.sxx - entry.sx * entry.sx), square)
    pyy = tdiv(256 * (n * entry.syy - entry.sy * entry.sy), square)
    pxy = tdiv(256 * (n * entry.sxy - entry.sx * entry.sy), square)

    heading, magnitude, shift = cordic_vector(pxx - pyy, 2 * pxy)

    spread = (magnitude * CORDIC_INVERSE_GAIN) >> (16 + shift)
    major = (pxx + pyy + spread) >> 1
    minor = max(0, pxx + pyy - spread) >> 1
    return Box(label, cx, cy, heading, math.isqrt(12 * major), math.isqrt(12 * minor),
               entry.hmin, entry.hmax, n)


def box_beats(box):
    for value, bits in ((box.cx, 16), (box.cy, 16), (box.heading, 16)):
        assert -(1 << (bits - 1)) <= value < 1 << (bits - 1), box
    assert box.length < 1 << 16 and box.width < 1 << 16 and box.n < 1 << 24, box
    beat0 = ((box.cx & 0xFFFF) | (box.cy & 0xFFFF) << 16
             | (box.heading & 0xFFFF) << 32 | box.length << 48)
    beat1 = (box.width | (box.hmin & 0xFFF) << 16 | (box.hmax & 0xFFF) << 28
             | box.n << 40)
    return [(0, beat0), (0, beat1)]


def status_beats(stats, sequence):
    # timing fields (label_cycles, label_start, bin_cycles) stay 0, the testbench masks them
    beat0 = stats.boxes | stats.unlabeled << 10 | stats.merges << 24
    beat1 = min(stats.dropped, 0xFFFF) << 44 | (sequence & 0xF) << 60
    return [(0, beat0), (1, beat1)]


class OgcModel:
    def __init__(self, az_cols=AZ_COLS):
        self.az_cols = az_cols
        self.rings = 8192 // az_cols
        self.registers = Registers()
        self.trig = [None] * 256
        self.frames = []
        # status records sent since the core reset, which a new model stands for
        self.sequence = 0
        self._open_frame()

    def _open_frame(self):
        self.grid = [[Cell() for _ in range(self.az_cols)] for _ in range(self.rings)]
        self.stats = FrameStats()

    # input stream

    def beat(self, tlast, tdata):
        kind = tdata >> 60
        if kind == BEAT_POINT:
            self._bin(tdata)
            if tlast:
                return self._close_frame()
        elif kind == BEAT_CONFIG:
            self._configure(tdata)
        elif kind == BEAT_END:
            return self._close_frame()
        return []

    def run(self, beats):
        out = []
        for tlast, tdata in beats:
            out += self.beat(tlast, tdata)
        return out

    def _configure(self, tdata):
        address = (tdata >> 48) & 0xFF
        data = tdata & 0xFFFFFFFF
        registers = self.registers
        if address == ADDR_RANGE_MIN:
            registers.range_min = data & 0xFFFF
        elif address == ADDR_RING_SHIFT:
            registers.ring_shift = data & 0xF
        elif address == ADDR_OCC_MIN:
            registers.occ_min = data & 0xFF
        elif address == ADDR_RHO_BASE:
            registers.rho_base = data & 0x1FF
        elif address == ADDR_RHO_STEP:
            registers.rho_step = data & 0xF
        elif address == ADDR_BOX_MIN:
            registers.box_min = data & 0xFFFF
        elif address == ADDR_TRIG:
            index = (tdata >> 32) & 0xFF
            self.trig[index] = (signed(data, 16), signed(data >> 16, 16))

    # binning

    def _bin(self, tdata):
        distance = tdata & 0xFFFF
        azimuth = (tdata >> 16) & 0xFFFF
        h = signed(tdata >> 32, 16) >> 4
        self.stats.points += 1

        ring = (distance - self.registers.range_min) >> self.registers.ring_shift
        if distance < self.registers.range_min or ring >= self.rings:
            self.stats.dropped += 1
            return
        column = (azimuth * self.az_cols) >> 16

        cell = self.grid[ring][column]
        if cell.count == 0:
            cell.hmin = cell.hmax = h
        else:
            cell.hmin = min(cell.hmin, h)
            cell.hmax = max(cell.hmax, h)
        cell.count = min(255, cell.count + 1)

    # labeling

    def _neighbors(self, ring, column):
        last = self.az_cols - 1
        if column > 0:
            yield ring, column - 1
        if ring > 0:
            yield ring - 1, (column - 1) % self.az_cols
            yield ring - 1, column
            yield ring - 1, (column + 1) % self.az_cols
        if column == last:
            yield ring, 0

    def _coordinate(self, ring, column):
        registers = self.registers
        rho = min(511, registers.rho_base + ring * registers.rho_step)
        entry = self.trig[column]
        if entry is None:
            raise ValueError(f"trig entry {column} read before it was written")
        cos, sin = entry
        return (rho * cos) >> 15, (rho * sin) >> 15

    def _label(self):
        stats = self.stats
        occ_min = max(1, self.registers.occ_min)
        parent = []
        entries = []
        labels = [[None] * self.az_cols for _ in range(self.rings)]

        def root(label):
            while parent[label] != label:
                label = parent[label]
            return label

        for ring in range(self.rings):
            for column in range(self.az_cols):
                cell = self.grid[ring][column]
                if cell.count < occ_min:
                    continue
                stats.occupied += 1

                roots = sorted({root(labels[r][c]) for r, c in self._neighbors(ring, column)
                                if labels[r][c] is not None})
                assert len(roots) <= 2, (ring, column, roots)
                if not roots:
                    if len(parent) == LABELS:
                        stats.unlabeled += 1
                        continue
                    label = len(parent)
                    parent.append(label)
                    entries.append(Entry())
                else:
                    label = roots[0]
                    if len(roots) == 2:
                        parent[roots[1]] = label
                        entries[label].fold(entries[roots[1]])
                        stats.merges += 1

                labels[ring][column] = label
                stats.labeled += 1
                x, y = self._coordinate(ring, column)
                entries[label].add_cell(cell.count, x, y, cell.hmin, cell.hmax)

        stats.labels = len(parent)
        stats.roots = [(label, entries[label]) for label in range(len(parent))
                       if parent[label] == label]

    # extraction

    def _close_frame(self):
        self._label()
        stats = self.stats
        out = []
        for label, entry in stats.roots:
            if entry.n >= self.registers.box_min:
                out += box_beats(make_box(label, entry))
                stats.boxes += 1
        out += status_beats(stats, self.sequence)
        self.sequence = (self.sequence + 1) & 0xF
        self.frames.append(stats)
        self._open_frame()
        return out


# beats and hex files

def point_beat(distance, azimuth, height, flags=0):
    return (flags & 0xFFF) << 48 | (height & 0xFFFF) << 32 | azimuth << 16 | distance


def config_beat(address, data, index=0, ignored=0):
    return BEAT_CONFIG << 60 | (ignored & 0xF) << 56 | address << 48 | index << 32 | data


def trig_beat(index, cos, sin):
    return config_beat(ADDR_TRIG, (sin & 0xFFFF) << 16 | (cos & 0xFFFF), index)


def end_beat():
    return BEAT_END << 60


def format_beat(tlast, tdata):
    return f"{tlast:1X}{tdata:016X}"


def read_beats(path):
    beats = []
    with open(path) as file:
        for line in file:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.upper() == END_MARKER:
                break
            beats.append((int(line[0], 16), int(line[1:], 16)))
    return beats


def main(argv):
    if len(argv) != 2:
        print(f"usage: {argv[0]} IN.hex", file=sys.stderr)
        return 2
    for tlast, tdata in OgcModel().run(read_beats(argv[1])):
        print(format_beat(tlast, tdata))
    print(END_MARKER)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
