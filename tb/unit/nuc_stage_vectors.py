import argparse
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from nuc_model import Config, Side, STAT_MAX, reciprocal_sqrt, stage  # noqa: E402

WIDTH = 1280
LINE_PERIOD = 1296
FIRST_FRAME_CYCLE = 40


def stage_latency():
    text = (ROOT / "rtl" / "nuc_stage.sv").read_text()
    return int(re.search(r"localparam int LATENCY = (\d+);", text).group(1))


def pack_config(config):
    value = config.enable << 148
    value |= config.edge_thr << 132
    value |= config.mu << 120
    for index, weight in enumerate(config.weights):
        value |= weight << (8 * index)
    return value


def pack_side(masked, code, hist_new):
    return (int(masked) << 8) | (int(code) << 4) | int(hist_new)


def fields(*pairs):
    value = 0
    for width, field in pairs:
        value = (value << width) | (int(field) & ((1 << width) - 1))
    return value


# FRAME CONTENT

def textured_rows(generator, height):
    """Rows of segments whose noise amplitude runs over the whole gradient range."""
    rows = np.zeros((height, WIDTH), dtype=np.int64)
    base = generator.integers(2000, 14000)
    for segment in range(0, WIDTH, 64):
        amplitude = 1 << int(generator.integers(0, 11))
        noise = generator.integers(-amplitude, amplitude + 1, size=(height, 64))
        rows[:, segment:segment + 64] = base + noise
    return np.clip(rows, 0, (1 << 14) - 1)


def random_side(generator, height, masked_share):
    return Side(
        masked=generator.random((height, WIDTH)) < masked_share,
        code=generator.integers(0, 16, size=(height, WIDTH)),
        hist_new=generator.integers(0, 16, size=(height, WIDTH)),
    )


def saturating_frame(generator, height):
    """Strong but sub-edge gradients and offsets near both limits, for every saturation of the step."""
    raw = np.full((height, WIDTH), 8000, dtype=np.int64)
    raw[:, 1::2] += 300
    raw[1::2, :] -= 250
    raw += generator.integers(-3, 4, size=raw.shape)
    offset = np.full(raw.shape, 32767, dtype=np.int64)
    offset[:, WIDTH // 2:] = -32768
    offset -= generator.integers(0, 4, size=raw.shape) * np.sign(offset)
    return raw, offset


def plant_ties(raw, offset, side, row, first, last):
    """Gradient pairs whose normalized x value is an exact tie, at every fourth pixel."""
    gx, gy = np.meshgrid(np.arange(-300, 301), np.arange(-300, 301))
    y1, shift = reciprocal_sqrt(gx * gx + gy * gy + 256)
    bits = 20 - shift // 2
    scaled = gx * y1
    tie = (scaled & ((1 << bits) - 1)) == (1 << (bits - 1))
    pairs = list(zip(gx[tie], gy[tie]))
    raw[row:row + 2, first:last] = 8000
    offset[row:row + 2, first:last] = 0
    side.masked[row, first:last] = False
    places = list(zip(range(first, last - 1, 4), pairs))
    for x, (tie_x, tie_y) in places:
        offset[row, x + 1] = -tie_x
        offset[row + 1, x] = -tie_y
    return len(places)


def coverage(raw, offset, result):
    corrected = 16 * raw - offset
    gradients = np.abs(np.concatenate([np.diff(corrected, axis=1).ravel(), np.diff(corrected, axis=0).ravel()]))
    offset_limit = np.count_nonzero((result.offset == 32767) | (result.offset == -32768))
    step_limit = np.count_nonzero((result.step == 2047) | (result.step == -2048))
    return (f"gradients over 16 bits {np.count_nonzero(gradients > 32767)}, "
            f"steps at the limit {step_limit}, offsets at the limit {offset_limit}")


def frames(generator):
    """(config, raw, offset, side, frozen, flush rows, aborted, west statistics) per frame."""
    plan = []

    config = Config(enable=1, edge_thr=4096, mu=900,
                    weights=tuple(int(w) for w in generator.integers(0, 256, 15)))
    raw = textured_rows(generator, 5)
    offset = generator.integers(-300, 300, size=raw.shape)
    offset[2, 100:300] = generator.integers(-32768, 32768, size=200)
    plan.append((config, raw, offset, random_side(generator, 5, 0.3),
                 np.zeros(raw.shape, dtype=bool), 3, False, (123456, 7890123)))

    config = Config(enable=1, edge_thr=65535, mu=1024,
                    weights=tuple(int(w) for w in generator.integers(200, 256, 15)))
    raw = textured_rows(generator, 3)
    offset = generator.integers(-2000, 2000, size=raw.shape)
    side = random_side(generator, 3, 0.2)
    print(f"{plant_ties(raw, offset, side, 0, 100, 650)} rounding ties planted")
    frozen = np.zeros(raw.shape, dtype=bool)
    frozen[2, 700:] = True
    plan.append((config, raw, offset, side, frozen, 2, True,
                 (0xFFFF_FF00, 0xFFFF_F000)))

    config = Config(enable=1, edge_thr=65535, mu=3000,
                    weights=tuple(int(w) for w in generator.integers(0, 256, 15)))
    raw = textured_rows(generator, 1)
    offset = generator.integers(-1000, 1000, size=raw.shape)
    plan.append((config, raw, offset, random_side(generator, 1, 0.1),
                 np.zeros(raw.shape, dtype=bool), 2, False, (5, 6)))

    config = Config(enable=1, edge_thr=65535, mu=4095, weights=(255,) * 14 + (200,))
    raw, offset = saturating_frame(generator, 4)
    plan.append((config, raw, offset, random_side(generator, 4, 0.05),
                 np.zeros(raw.shape, dtype=bool), 1, False, (0, 0)))

    config = Config(enable=0, edge_thr=4096, mu=4095,
                    weights=tuple(int(w) for w in generator.integers(0, 256, 15)))
    raw = textured_rows(generator, 3)
    offset = generator.integers(-3000, 3000, size=raw.shape)
    plan.append((config, raw, offset, random_side(generator, 3, 0.0),
                 np.zeros(raw.shape, dtype=bool), 2, False, (1, 2)))
    return plan


# STREAMS

def build(generator, latency):
    plan = frames(generator)
    length = FIRST_FRAME_CYCLE + sum((len(p[1]) + 7) * LINE_PERIOD for p in plan) + 4 * LINE_PERIOD
    stimulus = [dict(cfg=int(generator.integers(0, 1 << 62)) << 87) for _ in range(length)]
    expected = [dict() for _ in range(length)]
    stat_frames = 0

    start = FIRST_FRAME_CYCLE
    for config, raw, offset, side, frozen, flush_rows, aborted, west in plan:
        height = len(raw)
        packed_config = pack_config(config)
        for cycle in range(start - 2, start + 4):
            stimulus[cycle]["cfg"] = packed_config
        for cycle in range(start + 4, start + (height + 6) * LINE_PERIOD):
            expected[cycle]["cfg"] = packed_config

        frozen_rows = np.vstack([frozen, np.full((flush_rows, WIDTH), aborted)])
        result = stage(config, raw, offset, side, frozen_rows[1:height + 1])
        packed = np.vectorize(pack_side)(side.masked, side.code, side.hist_new)

        for row in range(height + flush_rows):
            flush = row >= height
            for x in range(WIDTH):
                cycle = start + row * LINE_PERIOD + x
                if row == 0:
                    side_in = int(generator.integers(0, 512))
                elif row <= height:
                    side_in = packed[row - 1, x]
                else:
                    side_in = int(generator.integers(0, 512))
                stimulus[cycle].update(
                    valid=1, sof=int(row == 0 and x == 0), sol=int(x == 0), eol=int(x == WIDTH - 1),
                    flush=int(flush), lastrow=int(row == height - 1), frozen=int(frozen_rows[row, x]),
                    raw=0 if flush else raw[row, x], offset=0 if flush else offset[row, x], side=side_in)
                if row == 0:
                    continue
                out = expected[cycle + latency]
                out.update(valid=1, sol=int(x == 0), eol=int(x == WIDTH - 1), frozen=int(frozen_rows[row, x]),
                           side_live=side_in)
                if row <= height:
                    y = row - 1
                    out.update(sof=int(y == 0 and x == 0), flush=0, lastrow=int(y == height - 1),
                               raw=raw[y, x], offset=result.offset[y, x],
                               side=0 if y == 0 else packed[y - 1, x])
                else:
                    out.update(sof=0, flush=1, lastrow=0, raw=0, offset=0, side=packed[height - 1, x])

        west_cycle = start + height * LINE_PERIOD + 100
        stimulus[west_cycle].update(stat_valid=1, stat_count=west[0], stat_sum=west[1])
        count = int(np.count_nonzero(result.step))
        total = int(np.abs(result.step).sum())
        end_cycle = start + height * LINE_PERIOD + WIDTH - 1 + latency + 1
        expected[end_cycle].update(stat_valid=1, stat_count=min(west[0] + count, STAT_MAX),
                                   stat_sum=min(west[1] + total, STAT_MAX))
        print(f"frame {stat_frames}: {height} rows, {flush_rows} flush rows, {count} steps, sum {total}, "
              f"edges {int(result.edge.sum())}, {coverage(raw, offset, result)}")
        stat_frames += 1
        start += (height - 1 + 7) * LINE_PERIOD
    return stimulus[:start], expected[:start], stat_frames


def stimulus_word(slot):
    return fields(
        (1, slot.get("valid", 0)), (1, slot.get("sof", 0)), (1, slot.get("sol", 0)), (1, slot.get("eol", 0)),
        (1, slot.get("flush", 0)), (1, slot.get("lastrow", 0)), (1, slot.get("frozen", 0)),
        (14, slot.get("raw", 0)), (16, slot.get("offset", 0)), (9, slot.get("side", 0)),
        (149, slot["cfg"]), (1, slot.get("stat_valid", 0)), (32, slot.get("stat_count", 0)),
        (32, slot.get("stat_sum", 0)))


def expected_word(slot):
    return fields(
        (1, slot.get("valid", 0)), (1, slot.get("sof", 0)), (1, slot.get("sol", 0)), (1, slot.get("eol", 0)),
        (1, slot.get("flush", 0)), (1, slot.get("lastrow", 0)), (1, slot.get("frozen", 0)),
        (14, slot.get("raw", 0)), (16, slot.get("offset", 0)), (9, slot.get("side", 0)),
        (9, slot.get("side_live", 0)), (1, slot.get("stat_valid", 0)), (32, slot.get("stat_count", 0)),
        (32, slot.get("stat_sum", 0)), (1, int("cfg" in slot)), (149, slot.get("cfg", 0)))


def main():
    parser = argparse.ArgumentParser(description="Vectors for the unit test of one iteration stage")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    latency = stage_latency()
    stimulus, expected, stat_frames = build(np.random.default_rng(arguments.seed), latency)
    arguments.folder.mkdir(parents=True, exist_ok=True)
    (arguments.folder / "stimulus.hex").write_text("".join(f"{stimulus_word(s):065x}\n" for s in stimulus))
    (arguments.folder / "expected.hex").write_text("".join(f"{expected_word(s):068x}\n" for s in expected))
    (arguments.folder / "cycles.txt").write_text(f"{len(stimulus)} {stat_frames}\n")
    print(f"{len(stimulus)} clocks, latency {latency}")


if __name__ == "__main__":
    main()
