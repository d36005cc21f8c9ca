import math
import time

import numpy as np
import pytest

import make_vectors
import nuc_model as model
import rsqrt_table

ENABLED = model.Config(enable=1)


def still_read(raw, offset=0, hist=15):
    shape = np.shape(raw)
    return model.ReadFields(np.full(shape, offset), np.array(raw), np.full(shape, hist))


def bump_frame(height=6, width=8, level=1000, bump=40, at=(2, 3)):
    raw = np.full((height, width), level)
    raw[at] += bump
    return raw


def noisy_frame(height, width, seed):
    generator = np.random.default_rng(seed)
    raw = 3000 + generator.integers(-20, 21, (height, width))
    offset = generator.integers(-300, 301, (height, width))
    return raw, model.ReadFields(offset, raw.copy(), np.full((height, width), 15))


# ROUNDING AND SATURATION

@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
    (6, 2, 2), (10, 2, 2), (14, 2, 4), (-6, 2, -2), (-10, 2, -2), (-14, 2, -4),
    (5, 2, 1), (7, 2, 2), (-5, 2, -1), (-7, 2, -2), (0, 4, 0), (-8, 4, 0), (-24, 4, -2),
])
def test_rne_ties_to_even(value, shift, expected):
    assert model.rne(value, shift) == expected
    assert model.rne(np.array([value]), np.array([shift]))[0] == expected


def test_rne_matches_exact_rounding():
    values = np.arange(-5000, 5001)
    for shift in range(1, 8):
        expected = [round(v / 2**shift) for v in values.tolist()]
        assert model.rne(values, shift).tolist() == expected


def test_saturation():
    assert model.sat_signed(40000, 16) == 32767
    assert model.sat_signed(-40000, 16) == -32768
    assert model.sat_signed(-2049, 12) == -2048
    assert model.sat_signed(2048, 12) == 2047
    assert model.sat_signed(-2048, 12) == -2048
    assert model.sat_unsigned(-5, 16) == 0
    assert model.sat_unsigned(70000, 16) == 65535
    assert model.sat_unsigned(131072, 17) == 131071


# RECIPROCAL SQUARE ROOT

def test_table_is_nearest_and_has_no_tie():
    for index, value in enumerate(rsqrt_table.rsqrt_table()):
        centre = rsqrt_table.bin_centre(index)
        exact = 2**18 / math.sqrt(centre)
        assert abs(value - exact) < 0.5
        assert (2 * value + 1) ** 2 * centre != 2**38
        assert (2 * value - 1) ** 2 * centre != 2**38


def test_table_bins_cover_mantissa():
    centres = [rsqrt_table.bin_centre(index) for index in range(64)]
    assert centres[0] == 65 and centres[31] == 127
    assert centres[32] == 130 and centres[63] == 254


def test_rom_file_is_current():
    assert rsqrt_table.ROM_PATH.read_text() == rsqrt_table.rom_text()


def test_rsqrt_accuracy():
    generator = np.random.default_rng(7)
    s = np.concatenate([
        np.arange(256, 70000),
        generator.integers(256, 2**31 + 257, 300000),
        2 ** np.arange(8, 32),
        2 ** np.arange(9, 32) - 1,
    ])
    y1, shift = model.reciprocal_sqrt(s)
    error = y1 * 2.0 ** (shift / 2 - 30) * np.sqrt(s.astype(np.float64)) - 1
    assert np.abs(error).max() < 2.0**-12


def test_normalized_gradient_within_one_lsb():
    generator = np.random.default_rng(8)
    gx = generator.integers(-32768, 32768, 200000)
    gy = generator.integers(-32768, 32768, 200000)
    gx[:1000] = generator.integers(-40, 41, 1000)
    s = gx * gx + gy * gy + 256
    y1, shift = model.reciprocal_sqrt(s)
    nx = model.normalize(gx, y1, shift)
    exact = gx * 1024 / np.sqrt(s.astype(np.float64))
    assert np.abs(nx - exact).max() <= 1


# FRONT END

def test_motion_dilation_and_history():
    raw = np.full((5, 6), 2000)
    prev_raw = raw.copy()
    prev_raw[0, 5] -= 65
    hist = np.full((5, 6), 4)
    hist[4, 0] = 0
    nobeat = np.zeros((5, 6), dtype=bool)
    nobeat[4, 2] = True
    side = model.front_end(ENABLED, raw, prev_raw, hist, nobeat)

    dilated = np.zeros((5, 6), dtype=bool)
    dilated[0:2, 4:6] = True
    assert side.code[0, 5] == 4 and side.code[0, 4] == 0
    assert (side.hist_new[dilated] == 0).all()
    assert side.hist_new[4, 2] == 0
    assert side.hist_new[4, 0] == 1 and side.masked[4, 0]
    assert side.hist_new[2, 2] == 5 and not side.masked[2, 2]
    assert (side.masked == (dilated | nobeat | (side.hist_new < 2))).all()


# ITERATION STAGE

def test_bright_pixel_is_smoothed():
    raw = bump_frame()
    result = model.process_frame(ENABLED, raw, still_read(raw), stages=1)
    expected = np.zeros_like(raw)
    expected[2, 3] = 109
    expected[2, 4] = expected[3, 3] = -23
    expected[2, 2] = expected[1, 3] = -32
    assert (result.steps[0] == expected).all()
    assert result.offset[2, 3] == 109
    assert result.pix_out[2, 3] == 4133
    assert result.pix_out[0, 0] == 4000
    assert (result.stat_count, result.stat_sum) == (5, 219)


def test_flat_image_gives_zero_steps():
    raw = np.full((6, 16), 5000)
    result = model.process_frame(ENABLED, raw, still_read(raw, offset=-37), stages=4)
    assert all((step == 0).all() for step in result.steps)
    assert (result.offset == -37).all()
    assert (result.stat_count, result.stat_sum) == (0, 0)


def test_disabled_gives_zero_steps():
    raw = bump_frame()
    result = model.process_frame(model.Config(), raw, still_read(raw), stages=4)
    assert result.stat_count == 0 and (result.offset == 0).all()
    assert (result.hist == 15).all()


def test_masked_pixel_gets_zero_step():
    raw = bump_frame()
    read = still_read(raw)
    read.hist[2, 3] = 0
    result = model.process_frame(ENABLED, raw, read, stages=1)
    assert result.side.masked[2, 3] and result.steps[0][2, 3] == 0
    assert result.steps[0][2, 4] == -23

    moving = still_read(raw)
    moving.prev_raw[4, 6] -= 100
    result = model.process_frame(ENABLED, raw, moving, stages=1)
    assert (result.steps[0][3:6, 5:8] == 0).all()
    assert result.steps[0][2, 3] == 109


def test_edge_gate():
    raw = bump_frame(bump=40)
    s = 2 * 640**2 + 256
    gated = model.Config(enable=1, edge_thr=(s >> 10) - 1)
    passed = model.Config(enable=1, edge_thr=s >> 10)
    assert model.process_frame(gated, raw, still_read(raw), stages=1).steps[0][2, 3] == 0
    assert model.process_frame(passed, raw, still_read(raw), stages=1).steps[0][2, 3] == 109


def test_weight_code_selects_weight():
    raw = bump_frame()
    read = still_read(raw)
    read.prev_raw[2, 3] -= 40
    weights = tuple(128 if code != 2 else 64 for code in range(15))
    config = model.Config(enable=1, motion_thr=100, td_shift=4, weights=weights)
    result = model.process_frame(config, raw, read, stages=1)
    assert result.side.code[2, 3] == 2
    assert result.steps[0][2, 3] == -model.rne(64 * model.rne(64 * -3496, 8), 10)

    read.prev_raw[2, 3] = raw[2, 3] - 16 * 15
    config = model.Config(enable=1, motion_thr=1000, td_shift=4)
    result = model.process_frame(config, raw, read, stages=1)
    assert result.side.code[2, 3] == 15 and result.steps[0][2, 3] == 0


def test_offset_saturates_at_both_limits():
    raw = bump_frame()
    high = model.process_frame(ENABLED, raw, still_read(raw, offset=32700), stages=1)
    assert high.offset[2, 3] == 32767
    assert high.offset[2, 2] == 32700 - 32
    low = model.process_frame(ENABLED, 1000 + 40 - raw, still_read(1000 + 40 - raw, offset=-32760),
                              stages=1)
    assert low.steps[0][2, 3] == -109
    assert low.offset[2, 3] == -32768


def test_step_and_pixel_out_saturate():
    raw = np.full((4, 8), 3000)
    raw[:, ::2] += 40
    config = model.Config(enable=1, mu=4095, weights=(255,) * 15)
    result = model.process_frame(config, raw, still_read(raw), stages=1)
    assert result.steps[0].max() == 2047 and result.steps[0].min() == -2048

    raw = np.array([[16383, 16383], [0, 0]])
    read = model.ReadFields(np.array([[-200, 0], [200, 0]]), raw.copy(), np.zeros((2, 2), int))
    result = model.process_frame(model.Config(), raw, read, stages=1)
    assert result.pix_out.tolist() == [[65535, 65532], [0, 0]]


def test_statistics_add_every_stage_and_saturate():
    raw, read = noisy_frame(8, 32, 3)
    result = model.process_frame(ENABLED, raw, read, stages=3)
    assert result.stat_count == sum(int(np.count_nonzero(step)) for step in result.steps)
    assert result.stat_sum == sum(int(np.abs(step).sum()) for step in result.steps)
    assert result.stat_count > 0

    single = model.process_frame(ENABLED, raw, read, stages=1)
    assert single.stat_sum == int(np.abs(result.steps[0]).sum())

    raw = np.full((2048, 2048), 3000)
    raw[:, ::2] += 40
    config = model.Config(enable=1, mu=4095, weights=(255,) * 15)
    result = model.process_frame(config, raw, still_read(raw), stages=1)
    assert result.stat_sum == model.STAT_MAX


# FROZEN PIXELS

def test_frozen_from_first_pixel_changes_nothing():
    raw, read = noisy_frame(6, 32, 4)
    frozen = np.ones(raw.shape, dtype=bool)
    result = model.process_frame(ENABLED, raw, read, stages=4, frozen=frozen, errors=("sync",))
    assert (result.offset == read.offset).all()
    assert result.stat_count == 0 and not result.committed
    assert result.frozen.all()


def test_aborted_flush_rows_freeze_last_rows():
    raw, read = noisy_frame(6, 32, 5)
    clean = model.process_frame(ENABLED, raw, read, stages=1)
    aborted = model.process_frame(ENABLED, raw, read, stages=2, aborted=True)
    assert (aborted.steps[0][5] == 0).all() and (aborted.steps[1][4:] == 0).all()
    assert (aborted.offset[5] == read.offset[5]).all()
    assert (aborted.offset[4] == clean.offset[4]).all()
    assert (aborted.frozen[4:] == 1).all() and (aborted.frozen[:4] == 0).all()


def test_frozen_propagates_one_row_per_stage():
    height, width, stages = 8, 32, 4
    raw, read = noisy_frame(height, width, 6)
    row, column = 5, 11
    frozen = np.zeros((height, width), dtype=bool)
    frozen[row, column:] = True
    frozen[row + 1:] = True
    result = model.process_frame(ENABLED, raw, read, stages=stages, frozen=frozen)
    free = model.process_frame(ENABLED, raw, read, stages=stages)

    for k in range(stages):
        for y in range(height):
            for x in range(width):
                held = (y + k + 1, x) >= (row, column)
                if held:
                    assert result.steps[k][y, x] == 0
    assert result.steps[0][row - 2, column - 1] != 0
    assert (result.steps[0][row - 1, column:] == 0).all()
    assert (result.steps[3][row - 4, column:] == 0).all()
    assert (result.steps[0][:row - 1] == free.steps[0][:row - 1]).all()
    assert (result.steps[3][row - 5] == free.steps[3][row - 5]).all()
    assert result.frozen[row - stages, column] and not result.frozen[row - stages, column - 1]


def test_nobeat_pixels_written_raw_zero_offset_zero_history():
    raw, read = noisy_frame(6, 32, 9)
    nobeat = np.zeros(raw.shape, dtype=bool)
    nobeat[3, 10:20] = True
    frozen = np.zeros(raw.shape, dtype=bool)
    frozen[3, 10:] = True
    frozen[4:] = True
    result = model.process_frame(ENABLED, raw, read, stages=4, nobeat=nobeat, frozen=frozen,
                                 errors=("underrun",))
    assert (result.offset[nobeat] == 0).all()
    assert (result.hist[nobeat] == 0).all()
    assert (result.raw[nobeat] == raw[nobeat]).all()
    assert (result.pix_out[nobeat] == 4 * raw[nobeat]).all()
    assert not result.committed


# FRAME SEQUENCE

def test_commit_conditions():
    assert model.commits(True, ())
    assert not model.commits(False, ())
    for error in model.ERRORS:
        assert not model.commits(True, (error,))
    with pytest.raises(ValueError):
        model.commits(True, ("parity",))


def test_dma_feeds_back_committed_frames_only():
    raw, read = noisy_frame(6, 32, 10)
    raws = [raw, raw + 1, raw + 2]
    faults = [{}, {"errors": ("overflow",)}, {}]
    runs = model.run_frames(ENABLED, raws, read, stages=2, faults=faults)
    first, second, third = (run.result for run in runs)
    assert runs[0].read is read
    assert (runs[1].read.offset == first.offset).all()
    assert (runs[1].read.prev_raw == raw).all()
    assert (runs[1].read.hist == first.hist).all()
    assert not second.committed
    assert runs[2].read is runs[1].read


def test_beat_packing():
    beat = model.pack_beat(9, 0x3ABC, -2)
    assert int(beat) == (9 << 30) | (0x3ABC << 16) | 0xFFFE
    fields = model.unpack_beat(beat)
    assert (int(fields.hist), int(fields.prev_raw), int(fields.offset)) == (9, 0x3ABC, -2)


def test_full_width_frames_run_quickly():
    generator = np.random.default_rng(11)
    raws = [generator.integers(0, 16384, (8, 1280)) for _ in range(4)]
    read = model.ReadFields(generator.integers(-32768, 32768, (8, 1280)), raws[0],
                            generator.integers(0, 16, (8, 1280)))
    start = time.perf_counter()
    model.run_frames(ENABLED, raws, read, stages=4)
    assert time.perf_counter() - start < 5


# RELEASE LIMITS

def test_default_config_is_the_reset_of_releases_1_0_and_1_1():
    assert model.RELEASE_1_0.reset_config() == model.Config()
    assert model.RELEASE_1_1.reset_config() == model.Config()
    assert (model.RELEASE_1_0.ident, model.RELEASE_1_1.ident) == (0x4E55_4301, 0x4E55_4302)


def test_derivative_resets_to_its_array():
    reset = model.NUC_640.reset_config()
    assert (reset.exp_width, reset.exp_height) == (640, 512)
    assert model.NUC_640.keeps_geometry(reset, 640, 512)
    assert not model.RELEASE_1_1.keeps_geometry(model.RELEASE_1_1.reset_config(), 640, 512)
    idents = {release.ident for release in (model.RELEASE_1_0, model.RELEASE_1_1, model.NUC_640)}
    assert len(idents) == 3


@pytest.mark.parametrize("release, longest", [(model.RELEASE_1_1, 2048), (model.NUC_640, 1024)])
def test_width_zero_stands_for_the_longest_line(release, longest):
    assert release.stored_width(0) == longest
    assert release.stored_width(0x1000) == longest
    assert release.stored_width(640) == 640
    assert release.width_bound(0) == longest
    assert release.width_bound(1000) == 1000
    assert release.taken_width(longest + 2) == longest
    assert release.taken_width(longest) == longest
    config = model.Config(exp_width=0, exp_height=4)
    assert release.keeps_geometry(config, longest, 4)
    assert not release.keeps_geometry(config, longest + 2, 4)
    assert not release.keeps_geometry(config, longest - 2, 4)
    assert not release.keeps_geometry(config, longest, 5)
    assert not release.keeps_geometry(model.Config(exp_width=longest + 2, exp_height=4), longest + 2, 4)
    assert not release.keeps_geometry(model.Config(exp_width=longest, exp_height=1), longest, 1)


@pytest.mark.parametrize("exp_width, line, beats, error", [
    (1024, 1024, 1024, None), (0, 1024, 1024, None), (0, 1026, 1024, 1023), (1024, 1026, 1024, 1023),
    (1026, 1026, 1024, 1023), (1025, 1024, 1024, 1023), (4095, 640, 640, 639), (640, 1024, 640, 639),
    (640, 638, 638, 637), (639, 640, 639, 638), (640, 640, 640, None),
])
def test_derivative_lines_at_and_beyond_the_limit(exp_width, line, beats, error):
    config = model.Config(exp_width=exp_width)
    assert model.NUC_640.row_beats(config, line) == beats
    assert model.NUC_640.width_error(config, line) == error


def test_release_1_1_lines_at_the_limit():
    config = model.Config(exp_width=0)
    assert model.RELEASE_1_1.width_error(config, 2048) is None
    assert model.RELEASE_1_1.width_error(config, 2050) == 2047
    assert model.RELEASE_1_1.width_error(model.Config(), 1282) == 1279
    assert model.RELEASE_1_1.row_beats(model.Config(), 2048) == 1280


def test_derivative_takes_lines_of_1024_and_refuses_longer():
    raw, read = noisy_frame(4, 1024, 12)
    limited = model.process_frame(ENABLED, raw, read, stages=2, release=model.NUC_640)
    free = model.process_frame(ENABLED, raw, read, stages=2)
    assert (limited.offset == free.offset).all() and limited.stat_count == free.stat_count

    raw, read = noisy_frame(4, 1026, 12)
    with pytest.raises(ValueError):
        model.process_frame(ENABLED, raw, read, stages=2, release=model.NUC_640)
    with pytest.raises(ValueError):
        model.run_frames(ENABLED, [raw], read, stages=2, release=model.NUC_640)
    model.process_frame(ENABLED, raw, read, stages=2, release=model.RELEASE_1_1)


# REPLAY VECTORS

@pytest.mark.parametrize("width", sorted(make_vectors.LAYOUTS))
def test_replay_vectors_are_current(width):
    layout = make_vectors.LAYOUTS[width]
    runs = make_vectors.replay(layout)
    for name, text in make_vectors.vector_files(runs, layout).items():
        assert (layout.output / name).read_text() == text, name
    for earlier, later in zip(runs, runs[1:]):
        assert (later.read.offset == earlier.result.offset).all()
        assert (later.read.prev_raw == earlier.result.raw).all()


def test_derivative_replay_is_its_own():
    layout = make_vectors.LAYOUTS[640]
    assert layout.output != make_vectors.OUTPUT
    assert layout.config.exp_width == 640 and layout.header.endswith("--width 640")
    result = make_vectors.replay(layout)[0].result
    assert result.raw.shape == (make_vectors.HEIGHT, 640)
    assert (result.offset == 32767).any() and (result.offset == -32768).any()
    assert (result.pix_out == 65535).any() and (result.pix_out == 0).any()
