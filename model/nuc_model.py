from dataclasses import dataclass, field
from typing import NamedTuple

import numpy as np

from rsqrt_table import rsqrt_table

RSQRT_TABLE = np.array(rsqrt_table(), dtype=np.int64)
STAT_MAX = (1 << 32) - 1
ERRORS = ("underrun", "sync", "geometry", "overflow")


# ROUNDING AND SATURATION

def rne(value, shift):
    return (value + (1 << (shift - 1)) - 1 + ((value >> shift) & 1)) >> shift


def sat(value, low, high):
    return np.clip(value, low, high)


def sat_signed(value, bits):
    return sat(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def sat_unsigned(value, bits):
    return sat(value, 0, (1 << bits) - 1)


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    enable: int = 0
    motion_thr: int = 64
    hist_min: int = 2
    edge_thr: int = 4096
    mu: int = 64
    td_shift: int = 4
    exp_width: int = 1280
    exp_height: int = 1024
    weights: tuple = field(default=(128,) * 15)

    def register_writes(self):
        """APB writes (byte address, data) that load this configuration, CTRL last."""
        writes = [
            (0x008, self.motion_thr),
            (0x00C, self.hist_min),
            (0x010, self.edge_thr),
            (0x014, self.mu),
            (0x018, self.td_shift),
            (0x01C, self.exp_width),
            (0x020, self.exp_height),
        ]
        writes += [(0x040 + 4 * i, weight) for i, weight in enumerate(self.weights)]
        writes.append((0x004, self.enable))
        return writes


# RELEASES
# What tells the releases apart at the ports: the ID, the longest line that the
# line memories hold, and the reset values of EXP_WIDTH and EXP_HEIGHT. Config's
# own defaults are release 1.0's and 1.1's reset values.

class Release(NamedTuple):
    name: str
    ident: int
    max_width: int
    reset_width: int
    reset_height: int

    def reset_config(self):
        """The configuration registers as rst_n leaves them."""
        return Config(exp_width=self.reset_width, exp_height=self.reset_height)

    def stored_width(self, data):
        """EXP_WIDTH as it reads back after a write of data; 0 stands for the longest line."""
        width = data & 0xFFF
        return self.max_width if width == 0 else width

    def width_bound(self, exp_width):
        """The write stream's row bound W_b for an EXP_WIDTH."""
        return self.max_width if exp_width == 0 else exp_width

    def taken_width(self, line):
        """Pixels of a line that enter the block; those beyond the longest line are ignored."""
        return min(line, self.max_width)

    def row_beats(self, config, line):
        """Write beats of a row of a line of the given length."""
        return min(self.width_bound(config.exp_width), self.taken_width(line))

    def width_error(self, config, line):
        """x of the pixel at which a line of the given length sets GEOMETRY, or None.

        A line longer than its bound is found at the bound's last pixel, which
        still continues, and a shorter one at the last pixel taken. A line
        longer than the longest line is always too long.
        """
        if line == self.width_bound(config.exp_width) and line <= self.max_width:
            return None
        return self.row_beats(config, line) - 1

    def keeps_geometry(self, config, line, height):
        """A frame of lines of one length passes the geometry check."""
        return self.width_error(config, line) is None and height == config.exp_height and height > 1

    def check_width(self, width):
        if width > self.max_width:
            raise ValueError(f"{self.name} takes lines of at most {self.max_width} pixels, not {width}")


RELEASE_1_0 = Release("release 1.0", 0x4E55_4301, 2048, 1280, 1024)
RELEASE_1_1 = Release("release 1.1", 0x4E55_4302, 2048, 1280, 1024)
NUC_640 = Release("nuc_640", 0x4E55_4320, 1024, 640, 512)


# FRONT END

class Side(NamedTuple):
    masked: np.ndarray
    code: np.ndarray
    hist_new: np.ndarray


def dilate(motion):
    height, width = motion.shape
    padded = np.zeros((height + 2, width + 2), dtype=bool)
    padded[1:-1, 1:-1] = motion
    dilated = np.zeros_like(motion)
    for j in range(3):
        for i in range(3):
            dilated |= padded[j:j + height, i:i + width]
    return dilated


def front_end(config, raw, prev_raw, hist, nobeat):
    prev_raw = np.where(nobeat, raw, prev_raw)
    hist = np.where(nobeat, 0, hist)

    difference = np.abs(raw - prev_raw)
    motion = difference > config.motion_thr
    dilated = dilate(motion)
    code = np.minimum(difference >> config.td_shift, 15)

    hist_new = np.where(nobeat | dilated, 0, np.minimum(hist + 1, 15))
    masked = dilated | nobeat | (hist_new < config.hist_min)
    return Side(masked, code, hist_new)


# RECIPROCAL SQUARE ROOT

def leading_zeros(value):
    """Leading zeros of a 32-bit value (exact, values below 2**53)."""
    _, exponent = np.frexp(np.asarray(value, dtype=np.float64))
    return 32 - exponent.astype(np.int64)


def reciprocal_sqrt(s):
    """Return (y1, sh) with 1/sqrt(s) about y1 * 2**(sh/2 - 30)."""
    s = np.asarray(s, dtype=np.int64)
    shift = 2 * (leading_zeros(s) // 2)
    u = s << shift
    index = np.where(u >= 1 << 31, 32 + ((u >> 26) & 31), (u >> 25) & 31)
    y0 = RSQRT_TABLE[index]

    a = sat_unsigned(rne(y0 * y0, 15), 16)
    mantissa = u >> 16
    b = sat_unsigned(rne(mantissa * a, 14), 17)
    t3 = sat(3 * 2**15 - b, 0, 2**17 - 1)
    y1 = sat_unsigned(rne(y0 * t3, 16), 16)
    return y1, shift


def normalize(gradient, y1, shift):
    return sat_signed(rne(gradient * y1, 20 - shift // 2), 12)


# ITERATION STAGE

class StageResult(NamedTuple):
    offset: np.ndarray
    step: np.ndarray
    edge: np.ndarray


def stage(config, raw, offset, side, frozen_next):
    """One descent step. frozen_next[y] is the frozen bit of row y+1 passing with row y."""
    corrected = 16 * raw - offset

    gx = np.zeros_like(corrected)
    gy = np.zeros_like(corrected)
    gx[:, :-1] = sat_signed(corrected[:, 1:] - corrected[:, :-1], 16)
    gy[:-1, :] = sat_signed(corrected[1:, :] - corrected[:-1, :], 16)
    s = gx * gx + gy * gy + 256
    edge = (s >> 10) > config.edge_thr

    y1, shift = reciprocal_sqrt(s)
    nx = normalize(gx, y1, shift)
    ny = normalize(gy, y1, shift)

    divergence = nx + ny
    divergence[:, 1:] -= nx[:, :-1]
    divergence[1:, :] -= ny[:-1, :]

    weights = np.array(tuple(config.weights) + (0,), dtype=np.int64)
    t = sat_signed(rne(weights[side.code] * divergence, 8), 14)
    q = rne(config.mu * t, 10)
    step = sat_signed(-q, 12)

    hold = side.masked | edge | frozen_next | (not config.enable)
    step = np.where(hold, 0, step)
    return StageResult(sat_signed(offset + step, 16), step, edge)


# FRAME

class ReadFields(NamedTuple):
    offset: np.ndarray
    prev_raw: np.ndarray
    hist: np.ndarray


class FrameResult(NamedTuple):
    pix_out: np.ndarray
    offset: np.ndarray      # written offset, last stage
    raw: np.ndarray         # written raw
    hist: np.ndarray        # written history
    frozen: np.ndarray      # frozen bit leaving the last stage with each pixel
    side: Side
    steps: list             # step of every stage
    edges: list             # edge gate of every stage
    stat_count: int
    stat_sum: int
    committed: bool


def commits(started, errors):
    """Commit beat: an accepted start beat, no underrun, sync, geometry or overflow error."""
    unknown = set(errors) - set(ERRORS)
    if unknown:
        raise ValueError(f"unknown errors {sorted(unknown)}")
    return bool(started) and not errors


def as_frame(values, low, high, name):
    array = np.array(values, dtype=np.int64)
    if array.ndim != 2:
        raise ValueError(f"{name} must be H x W")
    if array.min() < low or array.max() > high:
        raise ValueError(f"{name} outside {low}..{high}")
    return array


def process_frame(config, raw, read, stages=4, nobeat=None, frozen=None, aborted=None,
                  started=True, errors=(), release=None):
    """One frame of H x W pixels through the front end, the stages and the output.

    read holds the read-stream offset, prev_raw and hist of every pixel (ignored
    where nobeat). frozen is the frozen bit of every pixel as it enters the
    front end, and aborted the frozen bit of the frame's flush rows (by default
    the last pixel's).

    The model defines frames of one width. The written fields give one write
    beat per pixel in raster order, which is the write stream of a frame that
    keeps its bounds (EXP_WIDTH by EXP_HEIGHT). A frame that breaks them is
    aborted for geometry, and from release 1.1 on the block offers no beat
    beyond the bounds. The fields are not cut to match, so such a frame is not
    modelled beat for beat.

    A release, if given, refuses lines longer than it can hold.
    """
    raw = as_frame(raw, 0, (1 << 14) - 1, "raw")
    offset = as_frame(read.offset, -(1 << 15), (1 << 15) - 1, "offset")
    prev_raw = as_frame(read.prev_raw, 0, (1 << 14) - 1, "prev_raw")
    hist = as_frame(read.hist, 0, 15, "hist")
    shape = raw.shape
    if offset.shape != shape or prev_raw.shape != shape or hist.shape != shape:
        raise ValueError("read fields and raw differ in size")
    if stages < 1:
        raise ValueError("at least one stage")
    if release is not None:
        release.check_width(shape[1])

    nobeat = np.zeros(shape, dtype=bool) if nobeat is None else np.array(nobeat, dtype=bool)
    frozen = np.zeros(shape, dtype=bool) if frozen is None else np.array(frozen, dtype=bool)
    if aborted is None:
        aborted = bool(frozen[-1, -1])
    offset = np.where(nobeat, 0, offset)

    side = front_end(config, raw, prev_raw, hist, nobeat)

    # The K flush rows follow the real rows and carry the frame-aborted flag
    height = shape[0]
    frozen_rows = np.vstack([frozen, np.full((stages, shape[1]), bool(aborted))])

    steps = []
    edges = []
    for k in range(stages):
        result = stage(config, raw, offset, side, frozen_rows[k + 1:k + 1 + height])
        offset = result.offset
        steps.append(result.step)
        edges.append(result.edge)

    pix_out = sat_unsigned(rne(16 * raw - offset, 2), 16)

    stat_count = min(sum(int(np.count_nonzero(step)) for step in steps), STAT_MAX)
    stat_sum = min(sum(int(np.abs(step).sum()) for step in steps), STAT_MAX)

    return FrameResult(
        pix_out=pix_out,
        offset=offset,
        raw=raw,
        hist=side.hist_new,
        frozen=frozen_rows[stages:stages + height],
        side=side,
        steps=steps,
        edges=edges,
        stat_count=stat_count,
        stat_sum=stat_sum,
        committed=commits(started, errors),
    )


# STREAM BEATS

def pack_beat(hist, raw, offset):
    """Beat tdata[33:0], {hist, prev_raw, offset} when read and {h_new, raw, offset} when written."""
    hist = np.asarray(hist, dtype=np.int64)
    raw = np.asarray(raw, dtype=np.int64)
    offset = np.asarray(offset, dtype=np.int64)
    return (hist << 30) | (raw << 16) | (offset & 0xFFFF)


def unpack_beat(beat):
    beat = np.asarray(beat, dtype=np.int64)
    offset = beat & 0xFFFF
    offset = np.where(offset >= 1 << 15, offset - (1 << 16), offset)
    return ReadFields(offset=offset, prev_raw=(beat >> 16) & 0x3FFF, hist=(beat >> 30) & 0xF)


# FRAME SEQUENCE

class FrameRun(NamedTuple):
    read: ReadFields
    result: FrameResult


def run_frames(config, raws, read, stages=4, faults=None, release=None):
    """Frames in sequence with the DMA's buffer swap.

    The DMA reads back what the last committed frame wrote, so a frame without
    a commit beat leaves the next frame reading the same fields as itself.
    faults, if given, holds one dict of process_frame keywords per frame.
    """
    runs = []
    for number, raw in enumerate(raws):
        fault = faults[number] if faults else {}
        result = process_frame(config, raw, read, stages=stages, release=release, **fault)
        runs.append(FrameRun(read, result))
        if result.committed:
            read = ReadFields(result.offset, result.raw, result.hist)
    return runs
