import math

import pytest

from mendon_model import (COEFFICIENTS, OP_HANDOVER, OP_READ, SINE_TABLE, AmbiguousTiming, Mendon,
                          beamform, case_text, combine, cordic, crossfade, interpolate, rnd, rotate, sat,
                          sin_cos)

TABLE = (
    (0, 256, 0, 0), (-5, 247, 16, -3), (-9, 236, 34, -5), (-12, 224, 52, -8),
    (-14, 210, 70, -10), (-15, 195, 89, -12), (-16, 179, 107, -14), (-16, 162, 126, -15),
    (-16, 144, 144, -16), (-15, 126, 162, -16), (-14, 107, 179, -16), (-12, 89, 195, -15),
    (-10, 70, 210, -14), (-8, 52, 224, -12), (-5, 34, 236, -9), (-3, 16, 247, -5),
)


# ROUNDING AND SATURATION

@pytest.mark.parametrize("value, shift, expected", [
    (5, 0, 5), (-5, 0, -5),
    (3, 1, 2), (-3, 1, -2), (1, 1, 1), (-1, 1, -1),
    (6, 2, 2), (-6, 2, -2), (5, 2, 1), (-5, 2, -1), (7, 2, 2), (-7, 2, -2),
    (384, 8, 2), (-384, 8, -2), (383, 8, 1), (-383, 8, -1),
])
def test_rnd_ties_away_from_zero(value, shift, expected):
    assert rnd(value, shift) == expected


def test_sat():
    assert sat(127, 8) == 127
    assert sat(128, 8) == 127
    assert sat(-128, 8) == -128
    assert sat(-129, 8) == -128
    assert sat(600, 10) == 511
    assert sat(-600, 10) == -512


# INTERPOLATOR

def test_coefficient_table():
    assert COEFFICIENTS == TABLE


def test_coefficient_row_by_hand():
    # mu = 1/16: c1 = (17/16)(-15/16)(-31/16)/2 * 256 = 7905/32 = 247.03
    assert COEFFICIENTS[1] == (-5, 247, 16, -3)


def test_interpolator_phase_zero_passes_centre():
    taps = ((11, -7), (100, -100), (-50, 3), (127, 127))
    assert interpolate(taps, 0) == (100, -100)


def test_interpolator_saturates():
    taps = ((-127, 127), (127, -127), (127, -127), (-127, 127))
    assert interpolate(taps, 8) == (127, -128)


# NCO TABLE AND ROTATOR

def test_table_entries():
    assert len(SINE_TABLE) == 1024
    assert SINE_TABLE[0] == 2
    assert SINE_TABLE[1] == 5
    assert SINE_TABLE[1023] == 2047
    # 2047 sin(2 pi 511.5 / 4096) = 1446.3
    assert SINE_TABLE[511] == 1446


def test_quadrants():
    assert sin_cos(0) == (2, 2047)
    assert sin_cos(1 << 22) == (2047, -2)
    assert sin_cos(2 << 22) == (-2, -2047)
    assert sin_cos(3 << 22) == (-2047, 2)


def test_rotator_quarter_turn():
    # theta of a quarter turn maps (u_i, u_q) to about (-u_q, u_i)
    assert rotate((100, 20), 1 << 22) == (-20, 100)
    assert rotate((100, 0), 0) == (100, 0)


# BEAMFORMER AND COMBINER

def test_beamformer_unit_weight():
    x = (300, -200, 0, 0, 0, 0, 0, 0)
    weights = ((64, 0), (0, 0), (0, 0), (0, 0))
    # 64 * 300 = 19200, >> 8 = 75; 64 * -200 >> 8 = -50
    assert beamform(x, weights, 8) == (75, -50)


def test_beamformer_complex_weight():
    x = (100, 50, 0, 0, 0, 0, 0, 0)
    weights = ((0, 64), (0, 0), (0, 0), (0, 0))
    # j * 64 * (100 + j50) = -3200 + j6400, >> 7
    assert beamform(x, weights, 7) == (-25, 50)


def test_combiner():
    assert combine((100, -100), (0, 0), 0, 5) == (400, -400)
    assert combine((100, -100), (20, 40), 64, 5) == (240, -120)
    assert combine((127, -128), (127, -128), 0, 0) == (511, -512)


# CORDIC

@pytest.mark.parametrize("x, y, expected", [
    (500000, 0, 1), (0, 500000, 16383), (-500000, 0, 32769), (0, -500000, 49153),
    (500000, 500000, 8191), (-500000, 500000, 24575), (-500000, -500000, 40959),
    (500000, -500000, 57343),
])
def test_cordic_axes_and_diagonals(x, y, expected):
    assert cordic(x, y) == expected


def test_cordic_small_vector_by_hand():
    # the truncated shifts leave 11 units on (1000, 0), worked step by step
    assert cordic(1000, 0) == 11
    assert cordic(-1000, 0) == 32768 + 11


def test_cordic_exact_values():
    # an all-zero accumulation takes the y >= 0 branch in every step
    assert cordic(0, 0) == sum((8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1))
    assert cordic(0, 0) == 18181


def test_cordic_against_atan2():
    for angle in range(0, 360, 7):
        x = round(500000 * math.cos(math.radians(angle)))
        y = round(500000 * math.sin(math.radians(angle)))
        expected = round(angle / 360 * 65536) % 65536
        error = (cordic(x, y) - expected + 32768) % 65536 - 32768
        assert abs(error) <= 8


# CROSSFADE

def test_crossfade_ramp():
    start, period = 1000, 3
    assert crossfade(0, 128, period, start, start - 1) == 0
    assert crossfade(0, 128, period, start, start) == 1
    assert crossfade(0, 128, period, start, start + 3) == 1
    assert crossfade(0, 128, period, start, start + 4) == 2
    assert crossfade(0, 128, period, start, start + 127 * 4 - 1) == 127
    assert crossfade(0, 128, period, start, start + 127 * 4) == 128
    assert crossfade(0, 128, period, start, start + 10000) == 128


def test_crossfade_back_and_no_change():
    assert crossfade(128, 0, 0, 50, 50) == 127
    assert crossfade(128, 0, 0, 50, 177) == 0
    assert crossfade(128, 128, 0, 50, 60) == 128


# DONE PACKETS
# Every cycle is enabled, so slot n is presented at cycle n + 10, and a fade that ends at slot s
# gives its done pulse near cycle s + 30.

def enabled(cycles):
    return [(0, 0) + (0,) * 8] * 8 + [(1, 1) + (0,) * 8] * cycles


def handover_words(cycle, slot, to_b, period, junk=0):
    return [('W', cycle, OP_HANDOVER << 24 | 2, 0), ('W', cycle, slot, 0),
            ('W', cycle, int(to_b) << 31 | junk | period, 1)]


def read_words(cycle, address, length):
    return [('W', cycle, OP_READ << 24 | address << 16 | length, 1)]


def test_done_echoes_the_handover():
    packets = handover_words(20, 1200, True, 0, junk=0x3C3C0000)
    epoch = Mendon().run(enabled(2000), packets)[0]
    done, = epoch.dones
    assert done['state'] == 'sent'
    assert done['words'] == [0x91000002, 1200, 0x80000000]
    assert done['order'] == [0, 0, 0, 0]
    dones = case_text([epoch])[3]
    assert dones == ["91000002 ffffffff 0 0 0 0 0", "000004b0 ffffffff 0", "80000000 ffffffff 1"]


def test_handover_to_the_current_weight_gives_a_done():
    epoch = Mendon().run(enabled(2000), handover_words(20, 1200, False, 7))[0]
    done, = epoch.dones
    assert done['state'] == 'sent'
    assert done['words'] == [0x91000002, 1200, 7]
    # it may end anywhere from its acceptance to its slot at the combiner
    assert done['pulse'][0] < 40 and done['pulse'][1] > 1200


def test_id_reads_version_2():
    epoch = Mendon().run(enabled(200), read_words(20, 0x00, 1))[0]
    assert epoch.responses[0][1] == (0x4D480248, 0xFFFFFFFF)


def test_handover_refused_until_the_last_done_word_is_loaded():
    # ready low from 1000 to 1600 holds the DONE of slot 1200 in the output register
    packets = (handover_words(20, 1200, True, 0) + handover_words(1450, 2700, False, 0)
               + handover_words(1700, 2900, False, 0) + read_words(1800, 0x02, 1))
    epoch = Mendon().run(enabled(3200), packets, ready=[(0, 100), (1000, 0), (1600, 100)])[0]
    assert [d['words'][1] for d in epoch.dones] == [1200, 2900]
    first = epoch.dones[0]
    assert first['pulse'][1] < 1450 < first['load'][0] and first['load'][0] >= 1600
    assert epoch.responses[0][1] == (1 << 8, 0xFFFFFFFF)


def test_handover_near_the_done_load_is_ambiguous():
    packets = handover_words(20, 1200, True, 0) + handover_words(1360, 2700, False, 0)
    with pytest.raises(AmbiguousTiming):
        Mendon().run(enabled(3000), packets)


def test_started_done_goes_ahead_of_a_later_read():
    packets = handover_words(20, 1200, True, 0) + read_words(1450, 0x01, 1)
    epoch = Mendon().run(enabled(2000), packets, ready=[(0, 100), (1000, 0), (1600, 100)])[0]
    done, = epoch.dones
    assert done['order'] == [0, 0, 0, 0]
    # the read spans the load of the DONE's last word, so DONE waiting is left open
    assert epoch.responses[0][1][1] & 0x8 == 0


def test_reset_drops_a_waiting_done():
    stim = enabled(1500) + enabled(600)
    packets = handover_words(20, 1200, True, 0)
    epochs = Mendon().run(stim, packets, ready=[(0, 100), (1000, 0), (1560, 100)])
    assert epochs[0].dones[0]['state'] == 'dropped'
    assert case_text(epochs)[3] == ["R"]


def test_done_goes_after_the_started_report_and_before_waiting_ones():
    # The reports of the accumulations at 12288 and 16384 wait with ready low. The first
    # already stands in the output register when the fade of slot 20700 ends, and a READ
    # after the pulse goes ahead of the DONE.
    stim = enabled(21300)
    packets = handover_words(20, 20700, True, 0) + read_words(20950, 0x01, 1)
    epoch = Mendon(lags=20).run(stim, packets, ready=[(0, 100), (14000, 0), (21120, 100)])[0]
    done, = epoch.dones
    assert [r['delivery'] for r in epoch.reports[:2]] == ['certain', 'certain']
    assert done['order'] == [1, 1, 1, 1]
    status, mask = epoch.responses[0][1]
    # DONE waiting, handover busy gone, wb at 128
    assert mask & 0xFF0A == 0xFF0A
    assert status & 0xFF0A == 0x8008
