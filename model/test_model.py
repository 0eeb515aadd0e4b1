"""Hand-worked checks of the keyer model."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import keyer_model as km


def make_settings(**fields):
    registers = {km.CTRL: 0x01, km.CLIP: 0, km.GAIN: 0x100, km.LINES: 3,
                 km.SHADOW_X: 0, km.SHADOW_Y: 0, km.SHADOW_LEVEL: 0}
    for i in range(km.HTAPS):
        registers[km.HCOEF + i] = 0
    for j in range(5):
        registers[km.VCOEF + j] = 0
    registers[km.HCOEF + (km.HTAPS - 1) // 2] = 4095
    registers[km.HCOEF + (km.HTAPS - 1) // 2 + 1] = 1
    registers[km.VCOEF + 2] = 4095
    registers[km.VCOEF + 3] = 1
    for name, value in fields.items():
        registers[getattr(km, name.upper())] = value
    return km.Settings(registers)


# Key generator and output rounding

def test_full_key_saturates_to_1023():
    settings = make_settings(clip=64, gain=0x200)
    luma = np.full((3, 64), 940)
    key, shadow, shaped = km.frame_model(settings, luma)
    # d = 876, p = 876 x 512 = 448512, p >> 2 = 112128, saturated to 65535
    assert shaped[0, 0] == 65535
    # (65535 + 32) >> 6 = 1024 before the saturation at 1023
    assert key.min() == 1023 and key.max() == 1023
    assert shadow.max() == 0


def test_output_rounding_near_full_scale():
    values = np.arange(0xFFC0, 0x10000)
    rounded = km.output_round(values)
    assert rounded[values >= 0xFFE0].tolist() == [1023] * 32
    assert km.output_round(np.array([31, 32, 95, 96])).tolist() == [0, 1, 1, 2]


def test_key_generator_values():
    luma = np.array([[0, 64, 65, 100, 1023]])
    key = km.key_generator(luma, 64, 0x0180)
    # d x 1.5 x 2^8: d = 1 gives 384 >> 2 = 96, d = 36 gives 3456
    assert key.tolist() == [[0, 0, 96, 3456, 65535]]
    assert km.key_generator(np.array([[68]]), 64, 0xFFE5)[0, 0] == 0xFFE5


# Rounding half up in each pass

def test_horizontal_rounding_half_up():
    coefficients = [0] * 9
    coefficients[4] = 2048
    key = np.array([[1, 2, 3, 0] * 16])
    filtered = km.horizontal_filter(key, coefficients)
    # 2048 x 1 + 2048 = 4096 gives 1, 2048 x 3 + 2048 = 8192 gives 2
    assert filtered[0, :4].tolist() == [1, 1, 2, 0]


def test_horizontal_rounding_below_half():
    coefficients = [0] * 9
    coefficients[4] = 2047
    filtered = km.horizontal_filter(np.array([[1] * 64]), coefficients)
    assert filtered.max() == 0


def test_vertical_rounding_half_up():
    key = np.array([[1] * 64, [3] * 64, [5] * 64])
    filtered = km.vertical_filter(key, [0, 0, 2048, 0, 0])
    assert filtered[:, 0].tolist() == [1, 2, 3]


def test_shadow_rounding_half_up():
    shaped = np.ones((3, 64), dtype=np.int64)
    assert km.shadow_generator(shaped, 0, 0, 128)[0, 0] == 1
    assert km.shadow_generator(shaped, 0, 0, 127)[0, 0] == 0
    assert km.shadow_generator(shaped * 3, 0, 0, 128)[0, 0] == 2


def test_filter_saturation():
    key = np.full((3, 64), 65535)
    coefficients = [4095] * 9
    assert km.horizontal_filter(key, coefficients).max() == 65535
    assert km.vertical_filter(key, [4095] * 5).max() == 65535


# Border replication

def test_horizontal_border_replication():
    key = np.arange(64).reshape(1, 64) * 100
    # A coefficient holds at most 4095, so unity gain takes two taps
    left = [4095, 1] + [0] * 7
    filtered = km.horizontal_filter(key, left)
    # taps at x - 4 and x - 3, both clamped to column 0 up to x = 3
    assert filtered[0, :4].tolist() == [0, 0, 0, 0]
    assert filtered[0, 4] == 0
    assert filtered[0, 5] == (4095 * 100 + 1 * 200 + 2048) >> 12
    right = [0] * 7 + [1, 4095]
    filtered = km.horizontal_filter(key, right)
    # taps at x + 3 and x + 4, both clamped to column 63 from x = 60
    assert filtered[0, 60:].tolist() == [6300] * 4
    assert filtered[0, 59] == (1 * 6200 + 4095 * 6300 + 2048) >> 12


def test_vertical_border_replication():
    key = np.array([[1000] * 64, [2000] * 64, [3000] * 64, [4000] * 64])
    top = km.vertical_filter(key, [4095, 1, 0, 0, 0])
    # rows y - 2 and y - 1, clamped to row 0
    assert top[:, 0].tolist() == [1000, 1000, (4095 * 1000 + 2000 + 2048) >> 12,
                                  (4095 * 2000 + 3000 + 2048) >> 12]
    bottom = km.vertical_filter(key, [0, 0, 0, 1, 4095])
    assert bottom[2:, 0].tolist() == [4000, 4000]


def test_erode_dilate_border():
    key = np.zeros((3, 64), dtype=np.int64)
    key[0, 0] = 500
    key[2, 63] = 700
    dilated = km.erode_dilate(key, 2)
    assert dilated[0, 0] == dilated[1, 1] == 500
    assert dilated[2, 1] == 0
    assert dilated[1, 62] == dilated[2, 63] == 700
    eroded = km.erode_dilate(key + 10, 1)
    assert eroded.max() == 10
    assert np.array_equal(km.erode_dilate(key, 3), key)


# Shadow masking

def test_shadow_masking_right_and_down():
    shaped = np.arange(1, 3 * 64 + 1).reshape(3, 64)
    shadow = km.shadow_generator(shaped, 16, 2, 255)
    assert shadow[:2].max() == 0
    assert shadow[2, :16].max() == 0
    # (255 x 1 + 128) >> 8 = 1 for e(0, 0) at (16, 2)
    assert shadow[2, 16] == (255 * shaped[0, 0] + 128) >> 8
    assert shadow[2, 63] == (255 * shaped[0, 47] + 128) >> 8


def test_shadow_masking_left():
    shaped = np.full((3, 64), 1000)
    shadow = km.shadow_generator(shaped, -16, 0, 256 - 1)
    assert shadow[:, 48:].max() == 0
    assert shadow[:, :48].min() == (255 * 1000 + 128) >> 8


def test_shadow_register_decoding():
    assert make_settings(shadow_x=0x30).dx() == -16
    assert make_settings(shadow_x=0x20).dx() == -16
    assert make_settings(shadow_x=0x2F).dx() == -16
    assert make_settings(shadow_x=0x31).dx() == -15
    assert make_settings(shadow_x=0x10).dx() == 16
    assert make_settings(shadow_x=0x1F).dx() == 16
    assert make_settings(shadow_y=3).dy() == 2


# Cycle timing

def frame_stim(width, period, lines, luma, start):
    stim = np.full(start + (lines + 5) * period, km.STIM_RST_PIX | km.STIM_RST_REG)
    for line in range(lines):
        sol = start + line * period
        stim[sol:sol + width] |= km.STIM_VALID | luma[line]
        stim[sol] |= km.STIM_SOL
    stim[start] |= km.STIM_SOF
    return stim


def program(settings_words, cycle):
    operations = []
    for address, value in settings_words.items():
        operations.append({"cycle": cycle, "write": True, "check": False,
                           "address": address, "data": value})
    operations.append({"cycle": cycle, "write": True, "check": False,
                       "address": km.CTRL, "data": 0x8000 | 0x13})
    return operations


def test_cycle_latency_and_issued_lines():
    width, period, lines = 64, 96, 4
    luma = np.random.RandomState(1).randint(0, 1024, (lines, width))
    registers = {km.CLIP: 100, km.GAIN: 0x300, km.LINES: lines,
                 km.SHADOW_X: 3, km.SHADOW_Y: 1, km.SHADOW_LEVEL: 200}
    for i in range(km.HTAPS):
        registers[km.HCOEF + i] = 455
    for j in range(5):
        registers[km.VCOEF + j] = 820
    stim = frame_stim(width, period, lines, luma, 600)
    model = km.CycleModel()
    expected, _, _ = model.run(stim, program(registers, 0))
    k = km.latency()
    assert k == 43 + (km.HTAPS - 1) // 2 == 49
    starts = np.nonzero(expected & km.EXP_SOL)[0].tolist()
    # line 0 from input line 3, the others issued one period apart
    assert starts == [600 + 3 * period + k, 600 + 4 * period + k,
                      600 + 5 * period + k, 600 + 6 * period + k]
    assert np.nonzero(expected & km.EXP_SOF)[0].tolist() == [starts[0]]
    assert int(np.count_nonzero(expected & km.EXP_VALID)) == lines * width
    assert not np.any(expected & km.EXP_UNCHECKED)

    registers[km.CTRL] = 0x13
    settings = km.Settings(registers)
    key, shadow, _ = km.frame_model(settings, luma)
    row = expected[starts[2]:starts[2] + width]
    assert (row & 0x3FF).tolist() == key[2].tolist()
    assert ((row >> 10) & 0x3FF).tolist() == shadow[2].tolist()


def test_cycle_disabled_keyer_is_silent():
    width, period, lines = 64, 96, 3
    luma = np.full((lines, width), 900)
    stim = frame_stim(width, period, lines, luma, 100)
    expected, _, _ = km.CycleModel().run(stim, [])
    assert not np.any(expected)


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass", name)
            except AssertionError as error:
                failures += 1
                print("FAIL", name, error)
    sys.exit(1 if failures else 0)
