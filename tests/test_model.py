# Reference model tests

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.saft_model import (  # noqa: E402
    DEPTHS,
    ERROR_BITS,
    ID_VALUE,
    LANES,
    Config,
    FaultyMemory,
    Scan,
    column,
    column_beats,
    correlate,
    error_bits,
    held_flag,
    lane_depth,
    linearize,
    march_c_minus,
    pair_words,
    process,
    register_writes,
    track,
    version,
)

IMPULSE = [1] + [0] * 15


def scan_with(length, values):
    x = [0] * length
    for position, value in values.items():
        x[position] = value
    return x


# Correlation

def test_correlation_by_hand():
    template = [1, 2] + [0] * 13 + [-1]
    x = scan_with(18, {0: 3, 1: -4, 2: 5, 15: 7, 16: 2, 17: -6})
    assert correlate(template, x) == [3 - 8 - 7, -4 + 10 - 2, 5 + 0 + 6]


def test_correlation_ignores_upper_tdata_bits():
    x = scan_with(18, {0: 0xF7FF, 1: 0x0800, 2: 0xFFFF})
    assert correlate(IMPULSE, x) == [2047, -2048, -1]


def test_correlation_extremes_fit_24_bits():
    assert correlate([-128] * 16, [-2048] * 16) == [16 * 128 * 2048]
    assert correlate([127] * 16, [-2048] * 16) == [-16 * 127 * 2048]
    assert 16 * 128 * 2048 < 1 << 23


def test_correlation_needs_16_samples():
    assert correlate(IMPULSE, [5] * 15) == []
    assert len(correlate(IMPULSE, [5] * 16)) == 1


# Peak and interpolation

def gate(start, length, template=IMPULSE):
    return Config(template=list(template), gate_start=start, gate_length=length)


def test_interpolation_positive_slope():
    # D = 10 - 40 + 16 = -14, E = 6, 192 / 14 = 13.7
    x = scan_with(40, {4: 10, 5: 20, 6: 16})
    assert track(gate(0, 32), x, 0) == (320 + 13, set())


def test_interpolation_negative_slope_truncates_magnitude():
    # E = -6 gives -13, where a floor of the signed quotient would give -14
    x = scan_with(40, {4: 16, 5: 20, 6: 10})
    assert track(gate(0, 32), x, 0) == (320 - 13, set())


def test_interpolation_equal_neighbour_gives_half_sample():
    # D = 10 - 40 + 20 = -10, E = 10, 320 / 10 = 32
    x = scan_with(40, {4: 10, 5: 20, 6: 20})
    assert track(gate(0, 32), x, 0) == (352, set())


def test_interpolation_negative_correlation():
    # D = -60 + 100 - 100 = -60, E = -40, 1280 / 60 = 21.3
    x = [-100] * 40
    x[4] = -60
    x[5] = -50
    assert track(gate(0, 32), x, 0) == (320 - 21, set())


def test_equal_peaks_take_the_smaller_position():
    x = scan_with(40, {5: 20, 9: 20})
    assert track(gate(0, 32), x, 0) == (320, set())


def test_peak_on_first_gate_position():
    x = scan_with(40, {4: 30, 5: 20, 6: 10})
    assert track(gate(5, 10), x, 0) == (320, {"PEAK"})


def test_peak_on_last_gate_position():
    x = scan_with(40, {4: 10, 5: 20, 6: 30})
    assert track(gate(1, 5), x, 0) == (320, {"PEAK"})


def test_gate_closes_at_scan_length():
    # L = 30 defines c[n] up to n = 14, so sample 15 is never a peak
    x = scan_with(30, {13: 10, 14: 50, 15: 100})
    assert track(gate(10, 16), x, 0) == (64 * 14, {"PEAK"})


def test_single_position_gate():
    x = scan_with(40, {6: 9})
    assert track(gate(6, 1), x, 0) == (384, {"PEAK"})


def test_gate_length_limited_to_128():
    x = scan_with(160, {100: 40, 130: 90})
    assert track(gate(0, 200), x, 0) == (6400, set())
    assert track(gate(0, 255), x, 0) == (6400, set())


def test_all_zero_template_gives_peak_without_division():
    x = scan_with(64, {10: 500, 11: 900, 12: 300})
    assert track(gate(7, 20, [0] * 16), x, 0) == (448, {"PEAK"})
    assert track(gate(0, 20, [0] * 16), x, 0) == (0, {"PEAK"})


def test_gate_beyond_scan_keeps_previous_t0():
    x = scan_with(30, {20: 100})
    assert track(gate(15, 10), x, 1234) == (1234, {"GATE"})


def test_empty_gate_keeps_previous_t0():
    x = scan_with(40, {5: 100})
    assert track(gate(5, 0), x, 77) == (77, {"GATE"})


def test_short_scan_keeps_previous_t0():
    assert track(gate(0, 128), [100] * 15, 900) == (900, {"GATE"})


def test_full_scan_peak_at_last_position():
    x = scan_with(1024, {1008: 100, 1023: 2047})
    assert track(gate(900, 128), x, 0) == (64 * 1008, {"PEAK"})


def test_full_scan_interpolated_near_end():
    # D = 40 - 200 + 70 = -90, E = 30, 960 / 90 = 10.7
    x = scan_with(1024, {1006: 40, 1007: 100, 1008: 70})
    assert track(gate(900, 128), x, 0) == (64 * 1007 + 10, set())


# Depth linearization

def depths(half_separation=0, depth_step=0):
    return Config(half_separation=half_separation, depth_step=depth_step)


def test_linearize_ramp():
    # n = 32 k, x[i] = 4 i, so y[2m] = 64 m and y[2m + 1] = 64 m + 32
    x = [4 * i for i in range(200)]
    assert linearize(depths(0, 32), x, 0) == [32 * k for k in range(DEPTHS)]


def test_linearize_shift_rounds_down():
    # (-64 + 1) >> 2 = -16 and (-64 + 3) >> 2 = -16, truncation would give -15
    assert linearize(depths(), [-1, 0], 1) == [-16] * DEPTHS
    assert linearize(depths(), [-1, 0], 3) == [-16] * DEPTHS
    assert linearize(depths(), [1, 2], 1) == [16] * DEPTHS


def test_linearize_square_root_rounds_down():
    # S = 3 and s = 4 give n = isqrt(9 + 16 k^2) - 3, and y = 16 f while n < 64
    y = linearize(depths(3, 4), [0, 64], 0)
    assert y[0] == 0
    assert y[1] == 16 * (5 - 3)
    assert y[2] == 16 * (8 - 3)
    assert y[3] == 16 * (12 - 3)
    assert y[16] == 16 * (64 - 3)
    assert y[17] == 0


def test_linearize_uses_t0_and_separation():
    # S = 128, s = 96: k = 1 gives isqrt(16384 + 9216) = 160, so n = 100 + 32 = 132
    x = [8 * i for i in range(10)]
    y = linearize(depths(128, 96), x, 100)
    assert y[0] == (64 * 8 + 36 * 8) >> 2
    assert y[1] == (64 * 16 + 4 * 8) >> 2


def test_linearize_full_scan_end():
    # n = 1022.25 interpolates the last two samples, and n = 1023.25 is past the scan
    x = scan_with(1024, {1022: 100, 1023: -100})
    y = linearize(depths(0, 64), x, 64 * 1022 + 16)
    assert y[0] == (6400 + 16 * -200) >> 2
    assert y[1:] == [0] * (DEPTHS - 1)


def test_linearize_largest_settings_give_zero():
    x = [2047] * 1024
    assert linearize(depths(0xFFFF, 0x3FF), x, 0xFFFF) == [0] * DEPTHS


def test_linearize_odd_length():
    x = [0, 8, 16, 24, 40]
    y = linearize(depths(0, 64), x, 64 + 32)
    assert y[:4] == [(512 + 256) >> 2, (1024 + 256) >> 2, (1536 + 512) >> 2, 0]
    assert y[4:] == [0] * (DEPTHS - 4)


def test_linearized_extremes_fit_16_bits():
    assert linearize(depths(), [-2048, -2048], 0)[0] == -32768
    assert linearize(depths(), [2047, 2047], 0)[0] == 32752
    assert linearize(depths(), [2047, -2048], 63)[0] == (131008 - 63 * 4095) >> 2 == -31745


def test_pair_words_odd_count():
    assert pair_words([1, -2, 3]) == [0xFFFE0001, 0x00000003]
    assert pair_words([-32768, 32767]) == [0x7FFF8000]


# Lane depth

@pytest.mark.parametrize("k, a, q", [
    (0, 0, 0),
    (1, 0, 1),
    (0, 1, 1),
    (1, 1, 1),
    (1, 2, 2),
    (2, 2, 3),
    (3, 2, 4),
    (4, 2, 4),
    (5, 5, 7),
    (6, 6, 8),
    (255, 0, 255),
    (255, 1, 255),
    (255, 15, 255),
    (255, 16, 256),
    (181, 181, 256),
    (255, 255, 361),
])
def test_lane_depth(k, a, q):
    assert lane_depth(k, a) == q


# Delay and sum

def test_column_by_hand():
    cfg = Config(lane_offset=[0] * 8 + [3] + [0] * 6 + [255],
                 lane_weight=[3] + [0] * 7 + [15] + [0] * 6 + [1])
    window = [[1000 * j + k for k in range(DEPTHS)] for j in range(LANES)]
    pixels = column(cfg, window)

    # Lane 15 reads depth 255 up to k = 15 and is muted from k = 16
    assert pixels[0] == 0 + 15 * 8003 + 15255
    assert pixels[4] == 3 * 4 + 15 * 8005 + 15255
    assert pixels[15] == 3 * 15 + 15 * 8015 + 15255
    assert pixels[16] == 3 * 16 + 15 * 8016
    assert pixels[255] == 3 * 255 + 15 * 8255


def test_column_weights_and_offsets_use_register_width():
    window = [[k for k in range(DEPTHS)] for _ in range(LANES)]
    wide = Config(lane_offset=[256] * LANES, lane_weight=[17] * LANES)
    assert column(wide, window) == [16 * k for k in range(DEPTHS)]


def test_column_extremes_fit_24_bits():
    cfg = Config(lane_weight=[15] * LANES)
    assert column(cfg, [[-32768] * DEPTHS] * LANES) == [-7864320] * DEPTHS
    assert column(cfg, [[32752] * DEPTHS] * LANES) == [7860480] * DEPTHS
    assert -7864320 >= -(1 << 23)


def test_column_beats():
    beats = column_beats(0x1_2345, [-7864320, 7860480] + [0] * 254)
    assert beats[0] == (0xFF880000, 0x2345, False)
    assert beats[1] == (0x0077F100, 0x2345, False)
    assert [beat[2] for beat in beats].index(True) == 255
    assert len(beats) == 256


# Lines and scans

def constant_scans(count, length=32, tuser_base=100):
    return [Scan(tuser_base + m, [m] * length) for m in range(count)]


def line_config(line_length):
    # Scan m linearizes to 16 m at every depth with t0 = 0
    return Config(gate_start=0, gate_length=1, line_length=line_length, lane_weight=[1] * LANES)


def test_two_lines_do_not_mix():
    result = process(line_config(17), constant_scans(34))
    assert [tuser for tuser, _ in result.columns] == [108, 109, 125, 126]
    sums = [sum(range(0, 16)), sum(range(1, 17)), sum(range(17, 33)), sum(range(18, 34))]
    assert [pixels for _, pixels in result.columns] == [[16 * total] * DEPTHS for total in sums]


def test_endless_line():
    result = process(line_config(0), constant_scans(34))
    assert len(result.columns) == 34 - 15
    for c, (tuser, pixels) in enumerate(result.columns):
        assert tuser == 108 + c
        assert pixels == [16 * (16 * c + 120)] * DEPTHS


def test_line_lengths():
    assert process(line_config(15), constant_scans(34)).columns == []
    assert [tuser for tuser, _ in process(line_config(16), constant_scans(34)).columns] == [108, 124]
    assert len(process(line_config(20), constant_scans(37)).columns) == 5 + 2


def test_line_length_uses_16_bits():
    assert len(process(line_config(0x10000), constant_scans(20)).columns) == 5


def test_tuser_of_centre_scan():
    scans = [Scan(0xFFF8 + m, [0] * 32) for m in range(16)]
    assert process(line_config(0), scans).columns[0][0] == 0x0000


def test_previous_t0_rule():
    peak = scan_with(40, {4: 10, 5: 20, 6: 16})
    ramp = [8 * i for i in range(10)]
    cfg = Config(template=IMPULSE, gate_start=0, gate_length=32)
    result = process(cfg, [Scan(0, ramp), Scan(1, peak), Scan(2, ramp)], prev_t0=5000)
    assert result.t0 == [5000, 333, 333]
    assert result.flags == [{"GATE"}, set(), {"GATE"}]
    assert result.last_t0 == 333

    # Linearize the short scan from the kept origin, n = 333 gives i = 5 and f = 13
    assert result.linearized[2] == [(64 * 40 + 13 * 8) >> 2] * DEPTHS


def test_overlong_scan_is_cut_at_1024():
    # t0 = 64 * 1008 and s = 64 read x[1008 + k], and x[1023] has no successor
    beats = [0] * 1030
    beats[1022] = 100
    beats[1023] = -100
    beats[1024] = 500
    cfg = Config(gate_start=1008, gate_length=1, depth_step=64)
    result = process(cfg, [Scan(0, beats), Scan(1, beats[:1024])])
    assert result.flags == [{"OVERLONG", "PEAK"}, {"PEAK"}]
    for y in result.linearized:
        assert y[14] == 16 * 100
        assert y[15:] == [0] * (DEPTHS - 15)
    assert error_bits(result.flags[0]) == 0x3


# Registers

def test_id_holds_revision_4_for_version_1_7():
    assert ID_VALUE == 0x5AF70104
    assert version() == (1, 4)
    assert version(0x5AF70103) == (1, 3)
    assert version(0x5AF70102) == (1, 2)
    assert version(0x5AF70100) == (1, 0)


def test_error_bits():
    assert ERROR_BITS == {"OVERLONG": 0x1, "PEAK": 0x2, "GATE": 0x4, "HELD": 0x8}
    assert error_bits({"HELD", "GATE"}) == 0xC


def test_held_needs_enable_valid_and_no_ready():
    for enable in (0, 1):
        for valid in (0, 1):
            for ready in (0, 1):
                want = bool(enable and valid and not ready)
                assert held_flag([(enable, valid, ready, 0)]) == [want]


def test_held_not_set_at_the_enabling_edge():
    # ENABLE reads 1 from the edge after the write, while TREADY is still low there
    edges = [(0, 1, 0, 0), (1, 1, 0, 0), (1, 1, 1, 0)]
    assert held_flag(edges, enabled_before=False) == [False, False, False]
    assert held_flag([(1, 1, 0, 0)], enabled_before=False) == [False]


def test_held_set_from_the_edge_after_enabling():
    edges = [(1, 1, 0, 0), (1, 1, 0, 0)]
    assert held_flag(edges, enabled_before=False) == [False, True]


def test_held_set_at_the_disabling_edge_only():
    # A write of 0 to ENABLE takes effect at the second edge, where ENABLE still reads 1
    edges = [(1, 0, 1, 0), (1, 1, 0, 0), (0, 1, 0, 0)]
    assert held_flag(edges) == [False, True, True]
    edges = [(1, 0, 1, 0), (1, 0, 0, 0), (0, 1, 0, 0), (0, 1, 0, 0)]
    assert held_flag(edges) == [False, False, False, False]


def test_held_enable_pulse_of_one_edge():
    edges = [(1, 1, 0, 0), (0, 1, 0, 0), (1, 1, 0, 0), (1, 1, 0, 0)]
    assert held_flag(edges, enabled_before=False) == [False, False, False, True]


def test_held_is_sticky():
    edges = [(1, 1, 0, 0), (1, 1, 1, 0), (0, 1, 0, 0), (1, 0, 0, 0)]
    assert held_flag(edges) == [True] * 4


def test_held_cleared_by_write_of_one():
    edges = [(1, 1, 0, 0), (1, 0, 1, 1), (1, 0, 1, 0)]
    assert held_flag(edges) == [True, False, False]


def test_held_kept_by_beat_at_the_clearing_edge():
    edges = [(1, 1, 0, 0), (1, 1, 0, 1), (1, 1, 1, 0)]
    assert held_flag(edges) == [True, True, True]
    assert held_flag([(1, 1, 0, 1)], held=False) == [True]


def test_held_clear_with_enable_off():
    edges = [(0, 1, 0, 1), (0, 1, 0, 0)]
    assert held_flag(edges, held=True) == [False, False]


def test_register_writes():
    cfg = Config(template=list(range(-8, 8)), gate_start=0x3FF, gate_length=128, half_separation=0xABCD,
                 depth_step=0x155, line_length=300,
                 lane_offset=list(range(LANES)), lane_weight=[15] * LANES)
    writes = dict(register_writes(cfg))
    assert writes[0x014] == 0x008003FF
    assert writes[0x018] == 0xABCD
    assert writes[0x01C] == 0x155
    assert writes[0x020] == 300
    assert writes[0x040] == 0xFBFAF9F8
    assert writes[0x04C] == 0x07060504
    assert writes[0x080] == 0xF00
    assert writes[0x0BC] == 0xF0F


# March C-

CELL_KINDS = ["stuck0", "stuck1", "trans_up", "trans_down"]
COUPLING_KINDS = ["coupling_inv", "coupling_set0", "coupling_set1"]


def test_fault_definitions():
    ones = 0xFFFFFFFF

    # Force a stuck bit on every write
    memory = FaultyMemory(4, {"kind": "stuck0", "addr": 1, "bit": 2}, ones)
    assert memory.read(1) == [ones ^ 4, ones ^ 4]
    memory.write(1, ones)
    assert memory.read(1) == [ones ^ 4, ones ^ 4]

    # Block only the failing direction
    memory = FaultyMemory(4, {"kind": "trans_up", "addr": 2, "bit": 0}, ones)
    memory.write(2, 0)
    assert memory.read(2) == [0, 0]
    memory.write(2, 1)
    assert memory.read(2) == [0, 0]
    memory = FaultyMemory(4, {"kind": "trans_down", "addr": 2, "bit": 0}, 0)
    memory.write(2, 1)
    memory.write(2, 0)
    assert memory.read(2) == [1, 1]

    # Disturb the victim on the trigger edge only
    memory = FaultyMemory(4, {"kind": "coupling_inv", "addr": 0, "bit": 1, "aggressor": 3, "trigger": "up"}, 0)
    memory.write(3, 2)
    assert memory.read(0) == [2, 2]
    memory.write(3, 2)
    assert memory.read(0) == [2, 2]
    memory.write(3, 0)
    assert memory.read(0) == [2, 2]
    memory.write(3, 2)
    assert memory.read(0) == [0, 0]
    memory = FaultyMemory(4, {"kind": "coupling_set0", "addr": 0, "bit": 1, "aggressor": 3, "trigger": "down"}, ones)
    memory.write(3, ones ^ 1)
    assert memory.read(0) == [ones, ones]
    memory.write(3, 0)
    assert memory.read(0) == [ones ^ 2, ones ^ 2]
    memory = FaultyMemory(4, {"kind": "coupling_set1", "addr": 0, "bit": 1, "aggressor": (3, 9)}, 0)
    memory.write(3, 2)
    assert memory.read(0) == [0, 0]
    memory.write(3, 1 << 9)
    assert memory.read(0) == [2, 2]

    # Corrupt one port only
    memory = FaultyMemory(4, {"kind": "read1_stuck1", "bit": 30}, 0)
    assert memory.read(3) == [0, 1 << 30]
    memory = FaultyMemory(4, {"kind": "read0_stuck0", "bit": 30}, ones)
    assert memory.read(3) == [ones ^ 1 << 30, ones]


def test_march_good_memory():
    assert march_c_minus() == (False, False, 10 * 512)
    assert march_c_minus(initial=0xFFFFFFFF) == (False, False, 10 * 512)
    assert march_c_minus(words=8) == (False, False, 80)


@pytest.mark.parametrize("kind", CELL_KINDS)
@pytest.mark.parametrize("addr, bit", [(0, 0), (255, 17), (511, 31)])
@pytest.mark.parametrize("initial", [0, 0xFFFFFFFF])
def test_march_cell_faults_on_both_ports(kind, addr, bit, initial):
    fault = {"kind": kind, "addr": addr, "bit": bit}
    assert march_c_minus(fault=fault, initial=initial) == (True, True, 5120)


@pytest.mark.parametrize("kind", COUPLING_KINDS)
@pytest.mark.parametrize("trigger", ["up", "down"])
def test_march_coupling_every_pair(kind, trigger):
    words = 8
    for victim in range(words):
        for aggressor in range(words):
            if aggressor == victim:
                continue
            fault = {"kind": kind, "addr": victim, "bit": 3, "aggressor": aggressor, "trigger": trigger}
            assert march_c_minus(words, fault)[:2] == (True, True), fault


@pytest.mark.parametrize("kind", COUPLING_KINDS)
@pytest.mark.parametrize("victim, aggressor", [(3, (500, 12)), (500, (3, 0))])
def test_march_coupling_full_size(kind, victim, aggressor):
    fault = {"kind": kind, "addr": victim, "bit": 12, "aggressor": aggressor}
    assert march_c_minus(fault=fault)[:2] == (True, True)


@pytest.mark.parametrize("kind, seen", [
    ("read0_stuck0", (True, False)),
    ("read0_stuck1", (True, False)),
    ("read1_stuck0", (False, True)),
    ("read1_stuck1", (False, True)),
])
def test_march_read_path_fault_seen_by_its_port(kind, seen):
    assert march_c_minus(fault={"kind": kind, "bit": 7})[:2] == seen


def test_march_misses_coupling_inside_a_word():
    # A rising bit that forces its neighbour to 1 is masked, because the same write sets every bit to 1
    fault = {"kind": "coupling_set1", "addr": 40, "bit": 4, "aggressor": (40, 5), "trigger": "up"}
    assert march_c_minus(fault=fault)[:2] == (False, False)
    fault = {"kind": "coupling_inv", "addr": 40, "bit": 4, "aggressor": (40, 5), "trigger": "up"}
    assert march_c_minus(fault=fault)[:2] == (True, True)


def test_march_rejects_bad_fault():
    with pytest.raises(ValueError):
        march_c_minus(fault={"kind": "bridge", "addr": 0, "bit": 0})
    with pytest.raises(ValueError):
        march_c_minus(fault={"kind": "stuck0", "addr": 512, "bit": 0})
    with pytest.raises(ValueError):
        march_c_minus(fault={"kind": "coupling_inv", "addr": 4, "bit": 2, "aggressor": 4})
    with pytest.raises(ValueError):
        march_c_minus(fault={"kind": "coupling_inv", "addr": 4, "bit": 2, "aggressor": (5, 32)})
