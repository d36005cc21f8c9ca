import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import nuc_model as model  # noqa: E402

SEED = 2024
FRAMES = [(20, 5), (34, 3), (16, 2), (2048, 3), (22, 4), (17, 3), (40, 6)]


def frame(generator, width, height):
    raw = generator.integers(0, 1 << 14, (height, width))
    still = generator.integers(-40, 41, (height, width))
    prev_raw = np.clip(raw + still, 0, (1 << 14) - 1)
    moving = generator.random((height, width)) < 0.04
    prev_raw = np.where(moving, generator.integers(0, 1 << 14, (height, width)), prev_raw)
    hist = generator.integers(0, 16, (height, width))
    nobeat = generator.random((height, width)) < 0.05
    offset = generator.integers(-(1 << 15), 1 << 15, (height, width))
    frozen = generator.random((height, width)) < 0.1
    return raw, prev_raw, hist, nobeat, offset, frozen


def main(path):
    generator = np.random.default_rng(SEED)
    picker = random.Random(SEED)
    lines = []
    for width, height in FRAMES:
        config = model.Config(
            motion_thr=picker.choice((0, 20, 64, 300, 16383)),
            td_shift=picker.randrange(16),
            hist_min=picker.randrange(16),
        )
        raw, prev_raw, hist, nobeat, offset, frozen = frame(generator, width, height)
        side = model.front_end(config, raw, prev_raw, hist, nobeat)

        # The read side hands a pixel without a beat its own raw value and zero history
        prev_raw = np.where(nobeat, raw, prev_raw)
        hist = np.where(nobeat, 0, hist)
        lines.append(f"{width} {height} {config.motion_thr} {config.td_shift} {config.hist_min}")
        for y in range(height):
            for x in range(width):
                lines.append(" ".join(str(int(value)) for value in (
                    raw[y, x], prev_raw[y, x], hist[y, x], nobeat[y, x], offset[y, x] & 0xFFFF, frozen[y, x],
                    side.masked[y, x], side.code[y, x], side.hist_new[y, x])))
    lines.append("0 0 0 0 0")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
