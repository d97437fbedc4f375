import cmath
import math
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dfe_model as dfe

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def response_db(coefficients, frequency):
    total = sum(h * cmath.exp(-2j * math.pi * frequency * n) for n, h in enumerate(coefficients))
    return 20 * math.log10(abs(total) / sum(coefficients) + 1e-12)


def settle(unit, sample, count, *args):
    outputs = [unit.step(sample, *args) for _ in range(count)]
    return [output for output in outputs if output is not None]


# CIC

def test_cic_gain_is_four_for_every_ratio():
    for ratio in (1, 2, 4):
        cic = dfe.CicDecimator()
        outputs = settle(cic, (1234, -2048), 64, ratio)
        assert len(outputs) == 64 // ratio
        assert outputs[-1] == (4 * 1234, -4 * 2048), (ratio, outputs[-1])


def test_cic_full_scale_wraps_cleanly():
    cic = dfe.CicDecimator()
    outputs = settle(cic, (-8192, 8191), 400, 4)
    assert outputs[-1] == (-32768, 32764)


# HALFBAND

def test_halfband_dc_gain():
    for taps in dfe.HALFBAND_ODD_TAPS:
        total = sum(dfe.halfband_taps(taps))
        assert abs(total / (1 << 17) - 1) < 1e-3, (taps, total)
        halfband = dfe.HalfbandDecimator(taps)
        outputs = settle(halfband, (20000, -20000), 60, 0)
        assert len(outputs) == 30
        assert outputs[-1] == ((20000 * total + 65536) >> 17, (-20000 * total + 65536) >> 17)
    assert sum(dfe.halfband_taps(23)) == 131082


def test_halfband_stopband():
    for taps in dfe.HALFBAND_ODD_TAPS:
        coefficients = dfe.halfband_taps(taps)
        worst = max(response_db(coefficients, 0.35 + 0.15 * k / 60) for k in range(61))
        assert worst < -50, (taps, worst)

    halfband = dfe.HalfbandDecimator(23)
    peak = 0
    for n in range(400):
        value = 16000 * cmath.exp(2j * math.pi * 0.4 * n)
        output = halfband.step((int(round(value.real)), int(round(value.imag))), 0)
        if output is not None and n > 40:
            peak = max(peak, abs(output[0]), abs(output[1]))
    assert peak < 40, peak


def test_halfband_bypass_passes_input_and_keeps_history():
    halfband = dfe.HalfbandDecimator(23)
    assert halfband.step((5, 6), 1) == (5, 6)
    assert halfband.step((7, 8), 1) == (7, 8)
    assert halfband.phase == 0
    assert halfband.history[:2] == [(7, 8), (5, 6)]


# TIMING NCO AND FARROW

def test_nco_strobe_count():
    for ratio in (0.25, 0.53611, 0.75, 0.914286, 0.999):
        step = dfe.timing_step(ratio)
        trecip = dfe.reciprocal(step)
        nco = dfe.TimingNco()
        strobes = 0
        for count in range(1, 5001):
            strobe, mu = nco.step(step, trecip)
            if strobe:
                strobes += 1
                assert 0 <= mu <= 4095
            assert abs(strobes - math.floor(count * step / (1 << 24))) <= 1, (ratio, count, strobes)


def test_mu_follows_eta_over_step():
    step = dfe.timing_step(0.53611)
    trecip = dfe.reciprocal(step)
    nco = dfe.TimingNco()
    for _ in range(3000):
        eta = nco.eta
        strobe, mu = nco.step(step, trecip)
        if strobe:
            assert abs(mu - 4096 * eta / step) <= 2, (eta, mu)


def test_farrow_reproduces_parabola_at_sample_points():
    a_coefficient, b_coefficient, c_coefficient = 24, -56, 300
    parabola = lambda t: a_coefficient * t * t + b_coefficient * t + c_coefficient
    x3, x2, x1, x0 = (parabola(t) for t in (-1, 0, 1, 2))
    assert dfe.farrow(x0, x1, x2, x3, 0) == x2
    assert dfe.farrow(x0, x1, x2, x3, 4096) == x1

    # alpha = 1/2 leaves a * mu * (mu - 1) between the samples
    for mu in (1024, 2048, 3072):
        fraction = mu / 4096
        expected = parabola(fraction) + a_coefficient * fraction * (fraction - 1)
        assert dfe.farrow(x0, x1, x2, x3, mu) == expected, mu


def test_farrow_exact_on_ramp():
    x3, x2, x1, x0 = -300, 100, 500, 900
    for mu in range(0, 4096, 256):
        assert dfe.farrow(x0, x1, x2, x3, mu) == x2 + 400 * mu // 4096


# CARRIER NCO AND DEROTATOR

def test_sine_table():
    assert dfe.SINE_TABLE[0] == 25 and dfe.SINE_TABLE[255] == 8191
    for i, value in enumerate(dfe.SINE_TABLE):
        exact = 8191 * math.sin(2 * math.pi * (i + 0.5) / 1024)
        assert abs(exact - value) <= 0.5
        assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6, i


def test_derotator_undoes_rotation():
    amplitude = 1500
    for theta in range(1024):
        angle = 2 * math.pi * (theta + 0.5) / 1024
        rotated = (int(round(4 * amplitude * math.cos(angle))), int(round(4 * amplitude * math.sin(angle))))
        out_i, out_q = dfe.derotate(rotated, theta << 14)
        assert abs(out_i - amplitude) <= 2 and abs(out_q) <= 2, (theta, out_i, out_q)


def test_carrier_nco_steps_on_strobe_only():
    nco = dfe.CarrierNco()
    assert nco.step(False, 0x100000) == 0
    assert nco.step(True, 0x100000) == 0
    assert nco.step(True, 0xF00000) == 0x100000
    assert nco.phi == 0


# LOOP FILTER

def test_loop_integrator_sum():
    settings = dfe.Settings(dfe.settings_words(gains=(6, 9, 5, 11), lock_window=100))
    loop = dfe.LoopFilter()
    loop.load(settings)
    errors = [(37, -12), (-500, 80), (8191, -8192), (-3, 3), (1, -1)]
    for timing, carrier in errors:
        loop.apply(dfe.pack_error(0, timing, carrier))
    assert loop.it == sum((timing << 10) >> 9 for timing, _ in errors)
    assert loop.ic == sum((carrier << 10) >> 11 for _, carrier in errors)
    assert loop.pt == (1 << 10) >> 6 and loop.pc == (-1 << 10) >> 5
    assert loop.timing_correction() == loop.pt + loop.it


def test_loop_saturates_and_gain_off():
    settings = dfe.Settings(dfe.settings_words(gains=(0, 0, 15, 15)))
    loop = dfe.LoopFilter()
    loop.load(settings)
    for _ in range(2000):
        loop.apply(dfe.pack_error(0, 8191, 8191))
    assert loop.it == (1 << 23) - 1
    assert loop.timing_correction() == (1 << 23) - 1
    assert loop.pc == 0 and loop.ic == 0


def test_step_clip():
    channel = dfe.Channel()
    channel.loop.it = -(1 << 22)
    assert channel.burst_step(dfe.Settings(dfe.settings_words(step=0.26))) == 0x400000
    channel.loop.it = (1 << 23) - 1
    assert channel.burst_step(dfe.Settings(dfe.settings_words(step=0.8))) == 0xFFFFFF
    channel.loop.it = 0x1234
    assert channel.burst_step(dfe.Settings(dfe.settings_words(step=0.5))) == 0x801234


def test_stepping_b_rounds_half_even():
    settings = dfe.Settings(dfe.settings_words(gains=(11, 15, 15, 15)))
    loop_a = dfe.LoopFilter("A")
    loop_b = dfe.LoopFilter("B")
    for loop in (loop_a, loop_b):
        loop.load(settings)
    cases = {1: (0, 0), 2: (1, 1), 3: (1, 2), 5: (2, 2), 7: (3, 4), -1: (-1, 0), -3: (-2, -2)}
    for timing, (truncated, rounded) in cases.items():
        loop_a.apply(dfe.pack_error(0, timing, 0))
        loop_b.apply(dfe.pack_error(0, timing, 0))
        assert loop_a.pt == truncated and loop_b.pt == rounded, (timing, loop_a.pt, loop_b.pt)


def proportional_terms(stepping, shift, timing_errors):
    settings = dfe.Settings(dfe.settings_words(gains=(shift, 15, 15, 15)))
    loop = dfe.LoopFilter(stepping)
    loop.load(settings)
    terms = []
    for timing in timing_errors:
        loop.apply(dfe.pack_error(0, timing, 0))
        terms.append(loop.pt)
    return terms


def test_stepping_b_rounding_every_shift():
    errors = range(-8192, 8192)
    for shift in range(15):
        truncated = proportional_terms("A", shift, errors)
        rounded = proportional_terms("B", shift, errors)
        for timing, term_a, term_b in zip(errors, truncated, rounded):
            exact = Fraction(timing << 10, 1 << shift)
            assert term_a == math.floor(exact), (shift, timing, term_a)
            assert term_b == round(exact), (shift, timing, term_b)
        # Below 11 the scaled error has no nonzero bit to discard.
        assert (truncated == rounded) == (shift <= 10), shift
    for stepping in ("A", "B"):
        assert proportional_terms(stepping, 15, (8191, -8192, 1, -1)) == [0, 0, 0, 0]


def test_stepping_b_ties_to_even_on_both_signs():
    # (KP_T, timing error, term): every tie goes to the even neighbour, and -x gives the negated term.
    cases = [
        (11, 1, 0), (11, 3, 2), (11, 5, 2), (11, 7, 4),
        (12, 2, 0), (12, 6, 2), (12, 10, 2), (12, 1, 0), (12, 3, 1),
        (13, 4, 0), (13, 12, 2), (13, 20, 2), (13, 5, 1), (13, 3, 0),
        (14, 8, 0), (14, 24, 2), (14, 40, 2), (14, 9, 1), (14, 7, 0),
    ]
    for shift, timing, term in cases:
        assert proportional_terms("B", shift, [timing, -timing]) == [term, -term], (shift, timing)
    # The largest magnitudes need no saturation.
    assert proportional_terms("B", 11, [8191, -8192]) == [4096, -4096]
    assert proportional_terms("B", 14, [8191, -8192]) == [512, -512]
    assert proportional_terms("B", 0, [8191, -8192]) == [8191 << 10, -8192 << 10]


def test_stepping_b_reproduces_stepping_a_cases():
    # The generated cases use KP_T of 10 or less, or 15, so stepping B gives the same streams.
    for case in ("workload", "repeat", "alternate", "short", "disabled", "halfband_lsb"):
        files = case_files(case)
        settings, control = files["settings"], files["control"][0]
        assert all(dfe.Settings(settings[8 * n:8 * n + 8]).kp_t in (*range(11), 15) for n in range(12)), case
        for lane in range(2):
            lane_settings = [settings[48 * lane + 8 * channel:48 * lane + 8 * channel + 8] for channel in range(6)]
            sources = []
            offset = 0
            counts = files["counts"]
            for other_lane in range(2):
                for channel in range(6):
                    count = counts[14 + 6 * other_lane + channel]
                    if other_lane == lane:
                        sources.append(files["err"][offset:offset + count] if count else None)
                    offset += count
            enables = (control >> (8 * lane)) & 0x3F
            results_a = dfe.run_lane(lane_settings, enables, files["in%d" % lane], sources)
            results_b = dfe.run_lane(lane_settings, enables, files["in%d" % lane], sources, stepping="B")
            assert [r[0] for r in results_a] == [r[0] for r in results_b], (case, lane)


def test_lock_detector():
    settings = dfe.Settings(dfe.settings_words(lock_window=50))
    loop = dfe.LoopFilter()
    loop.load(settings)
    for count in range(31):
        assert loop.lock == 0
        loop.apply(dfe.pack_error(0, 50, -50))
    assert loop.lock == 1 and loop.count == 31
    for expected in (23, 15, 7, 0):
        loop.apply(dfe.pack_error(0, 51, 0))
        assert loop.count == expected
        assert loop.lock == (1 if expected else 0)


# BURSTS

def test_closed_loop_order_and_trailing_samples():
    words = dfe.settings_words(hb_bypass=1, step=0.6, turns=0.01, gains=(4, 8, 4, 8))
    samples = [(int(3000 * math.cos(0.3 * n)), int(3000 * math.sin(0.3 * n))) for n in range(16 * 5 + 9)]
    trace = []
    outputs, errors, channel = dfe.run_channel(words, samples, error_source=dfe.decision_errors, trace=trace)
    assert channel.bursts == 5 and len(errors) == len(outputs)

    replay = dfe.Channel()
    settings = dfe.Settings(words)
    used = 0
    for burst in range(5):
        produced = replay.burst(samples[16 * burst:16 * burst + 16], settings)
        assert replay.last_step == trace[burst][1] and replay.last_frequency == trace[burst][2]
        for word in errors[used:used + len(produced)]:
            replay.apply_error(word)
        used += len(produced)
    assert len({step for _, step, _, _ in trace}) > 1


def test_lane_discards_tags_and_disabled_channels():
    words = dfe.settings_words(hb_bypass=1, step=0.5)
    samples = [(n * 10, -n * 10) for n in range(32)]
    stream = []
    for n, sample in enumerate(samples):
        stream.append(dfe.pack_sample(1, *sample) | (n & 1) << 31)
        stream.append(dfe.pack_sample(6 + (n & 1), 100, 100))
        stream.append(dfe.pack_sample(2, 100, 100))
    results = dfe.run_lane([words] * 6, 0b000010, stream)
    direct, _, _ = dfe.run_channel(words, samples, dfe.Channel(1))
    assert results[1][0] == direct and len(direct) == 16
    assert all(not result[0] for index, result in enumerate(results) if index != 1)


def test_disable_drops_unfinished_burst():
    words = dfe.settings_words(hb_bypass=1, step=0.5)
    samples = [(40 * n - 900, 700 - 30 * n) for n in range(60)]
    stream = [dfe.pack_sample(4, *sample) for sample in samples]
    results = dfe.run_lane([words] * 6, 0b010000, stream, changes={20: 0, 30: 0b010000})
    direct, _, _ = dfe.run_channel(words, samples[:16] + samples[30:], dfe.Channel(4))
    assert results[4][0] == direct and len(direct) == 16


# RESET RELEASE

def test_reset_release():
    assert [dfe.state_words(taps) for taps in (19, 23, 27, 31)] == [7, 8, 9, 10]
    assert dfe.state_bits() == 831 and dfe.sweep_cycles() == 24
    assert dfe.release_edges() == 28
    assert dfe.release_edges(test_mode=True) == 25


# REGISTER FILE

def test_register_file():
    registers = dfe.RegisterFile()
    assert registers.access(0x000, 2, False) == (dfe.OKAY, dfe.ID_VALUE)
    assert registers.access(0x004, 2, True, 0xFFFFFFFF)[0] == dfe.OKAY
    assert registers.access(0x004, 2, False)[1] == 0x3F3F
    registers.access(0x005, 0, True, 0x00000000)
    assert registers.access(0x004, 2, False)[1] == 0x003F
    registers.access(0x004, 1, True, 0x00000015)
    assert registers.control == 0x0015

    assert registers.access(0x410, 2, False) == (dfe.OKAY, None)
    registers.access(0x410, 2, True, 0x11223344)
    registers.access(0x412, 1, True, 0xAABB0000)
    registers.access(0x414, 0, True, 0x000000CC)
    assert registers.access(0x410, 2, False)[1] == 0xAABB3344
    assert registers.access(0x411, 0, False)[1] == 0xAABB3344
    assert registers.access(0x414, 2, False)[1] is None

    assert registers.access(0x004, 3, False)[0] == dfe.ERROR
    assert registers.access(0x006, 2, False)[0] == dfe.ERROR
    assert registers.access(0x005, 1, True, 0)[0] == dfe.ERROR
    assert registers.access(0x580, 2, True, 5) == (dfe.OKAY, 0)
    assert registers.access(0x580, 2, False) == (dfe.OKAY, 0)
    assert registers.access(0x7C0, 2, False) == (dfe.OKAY, 0)

    registers.dsp_reset()
    assert registers.access(0x410, 2, True, 0)[0] == dfe.ERROR
    assert registers.access(0x008, 2, False)[1] == 0
    registers.dsp_release()
    assert registers.access(0x410, 2, False)[1] == 0xAABB3344
    assert registers.access(0x008, 2, False)[1] == 1 << 24


def test_lock_loss_flag():
    for stepping, expected in (("A", 0), ("B", 1)):
        registers = dfe.RegisterFile(stepping)
        registers.access(0x004, 2, True, 0x0003)
        registers.update_lock(0, 0b000100)
        registers.update_lock(0, 0b000000)
        assert registers.loss[0] == 0
        registers.update_lock(0, 0b000011)
        registers.update_lock(0, 0b000001)
        assert (registers.access(0x008, 2, False)[1] >> 16) & 3 == expected
        registers.access(0x008, 0, True, 0x00FF0000)
        assert registers.loss[0] == expected
        registers.access(0x00A, 0, True, 0x00010000)
        assert registers.loss[0] == 0


def loss_bits(registers):
    return (registers.access(0x008, 2, False)[1] >> 16) & 3


def locked_lanes(stepping, enables=0x3F3F, locks=(0b000011, 0b110000)):
    registers = dfe.RegisterFile(stepping)
    registers.access(0x004, 2, True, enables)
    for lane in range(2):
        registers.update_lock(lane, locks[lane])
    assert loss_bits(registers) == 0
    return registers


def test_lock_loss_sets_on_enabled_falls_only():
    registers = locked_lanes("B", enables=0x0001 | 0x2000)
    registers.update_lock(0, 0b000001)
    registers.update_lock(1, 0b100000)
    assert loss_bits(registers) == 0, "a disabled channel's loss"
    registers.update_lock(0, 0b000000)
    assert loss_bits(registers) == 1
    registers.update_lock(1, 0b000000)
    assert loss_bits(registers) == 3

    # Enabling an unlocked channel is no loss, and a loss counts while another channel is unlocked.
    registers = locked_lanes("B", enables=0x0000, locks=(0b000001, 0))
    registers.access(0x004, 2, True, 0x3F3F)
    registers.update_lock(0, 0b000001)
    registers.update_lock(1, 0)
    assert loss_bits(registers) == 0
    registers.update_lock(0, 0b000000)
    assert loss_bits(registers) == 1

    # A rise never sets the flag, and stepping A never shows it.
    registers = locked_lanes("B", locks=(0, 0))
    registers.update_lock(0, 0b111111)
    assert loss_bits(registers) == 0
    registers = locked_lanes("A")
    registers.update_lock(0, 0)
    registers.update_lock(1, 0)
    assert loss_bits(registers) == 0 and registers.status >> 16 == 0x100


def test_lock_loss_write_one_to_clear():
    registers = locked_lanes("B")
    registers.update_lock(0, 0)
    registers.update_lock(1, 0)
    assert loss_bits(registers) == 3
    registers.access(0x008, 2, True, 0xFFFCFFFF)
    assert loss_bits(registers) == 3, "a write of 0 leaves the flags"
    registers.access(0x008, 0, True, 0xFFFFFFFF)
    registers.access(0x00B, 0, True, 0xFFFFFFFF)
    assert loss_bits(registers) == 3, "bytes 0 and 3 do not hold the flags"
    registers.access(0x00A, 0, True, 0x00020000)
    assert loss_bits(registers) == 1, "each lane clears alone"
    registers.access(0x00A, 1, True, 0x00010000)
    assert loss_bits(registers) == 0
    assert registers.lock_held == [0, 0] and registers.control == 0x3F3F


def test_lock_loss_set_wins_over_clear():
    registers = locked_lanes("B")
    registers.update_lock(0, 0b000001, clearing=True)
    assert loss_bits(registers) == 1
    registers.update_lock(0, 0b000001, clearing=True)
    assert loss_bits(registers) == 0


def test_lock_loss_resets():
    # hresetn alone clears the flags, the held bits and CONTROL, so the next fall is no loss.
    registers = locked_lanes("B")
    registers.update_lock(0, 0)
    registers.hreset()
    assert loss_bits(registers) == 0
    registers.update_lock(1, 0)
    assert loss_bits(registers) == 0

    # dsp_rst_n alone clears the lock detectors, which is a loss on an enabled locked channel.
    registers = locked_lanes("B", locks=(0b000001, 0))
    registers.dsp_reset()
    registers.dsp_release()
    assert registers.status == 1 << 24 | 1 << 16
    registers = locked_lanes("B", enables=0x0000)
    registers.dsp_reset()
    registers.dsp_release()
    assert loss_bits(registers) == 0


# GENERATED CASES

def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def case_files(case):
    folder = os.path.join(ROOT, "tests", "cases", case)
    files = {}
    for name in os.listdir(folder):
        if name.endswith(".hex"):
            files[name[:-4]] = read_words(os.path.join(folder, name))
    return files


def test_generated_cases_match_model():
    cases = sorted(os.listdir(os.path.join(ROOT, "tests", "cases")))
    for case in ("workload", "repeat", "alternate", "short", "disabled", "halfband_lsb"):
        assert case in cases, case
        files = case_files(case)
        settings, control, counts = files["settings"], files["control"][0], files["counts"]
        expected, errors = files["exp"], files["err"]
        assert len(settings) == 96 and len(counts) == 26
        assert sum(counts[2:14]) == len(expected) and sum(counts[14:26]) == len(errors)

        offset = error_offset = 0
        lock = 0
        for lane in range(2):
            inputs = files["in%d" % lane]
            assert len(inputs) == counts[lane]
            lane_settings = [settings[48 * lane + 8 * channel:48 * lane + 8 * channel + 8] for channel in range(6)]
            sources = []
            for channel in range(6):
                count = counts[14 + 6 * lane + channel]
                sources.append(errors[error_offset:error_offset + count] if count else None)
                error_offset += count
            results = dfe.run_lane(lane_settings, (control >> (8 * lane)) & 0x3F, inputs, sources)
            for channel, (outputs, _, state) in enumerate(results):
                count = counts[2 + 6 * lane + channel]
                assert outputs == expected[offset:offset + count], (case, lane, channel)
                assert all(word >> 31 == 0 and (word >> 28) & 7 == channel for word in outputs)
                offset += count
                lock |= state.loop.lock << (8 * lane + channel)
        assert files["lock"] == [lock], case


def test_settings_change_case():
    files = case_files("settings_change")
    change = files["change"]
    samples = [dfe.unpack_sample(word)[1:] for word in files["in0"]]
    settings = dfe.Settings(files["settings"][0:8])
    offset = (change[1] - 0x400) >> 2
    assert 0 <= offset < 8 and files["control"] == [1]
    changed = dfe.Settings(files["settings"][0:offset] + [change[2]] + files["settings"][offset + 1:8])
    assert changed.cfreq != settings.cfreq

    for name, first_changed in (("exp", change[0] // 16), ("exp_late", change[0] // 16 + 1)):
        channel = dfe.Channel(0)
        outputs = []
        for burst in range(len(samples) // 16):
            if burst * 16 == change[0]:
                for word in change[4:4 + change[3]]:
                    channel.apply_error(word)
            produced = channel.burst(samples[16 * burst:16 * burst + 16],
                                     changed if burst >= first_changed else settings)
            outputs.extend(dfe.pack_sample(0, *sample) for sample in produced)
        assert outputs == files[name], name
        assert files["counts"][2] == len(outputs)
    assert files["exp"] != files["exp_late"]


def test_flush_case():
    files = case_files("flush")
    change, counts, settings = files["change"], files["counts"], files["settings"]
    assert files["control"] == [0x3F3F] and len(change) == 1 + 15 * change[0]
    steps = [change[1 + 15 * step:16 + 15 * step] for step in range(change[0])]
    offset = 0
    for lane in range(2):
        inputs = files["in%d" % lane]
        lane_settings = [settings[48 * lane + 8 * channel:48 * lane + 8 * channel + 8] for channel in range(6)]
        changes = {step[lane]: (step[2] >> (8 * lane)) & 0x3F for step in steps}
        results = dfe.run_lane(lane_settings, 0x3F, inputs, changes=changes)
        for step in steps:
            partial = dfe.run_lane(lane_settings, 0x3F, inputs[:step[lane]], changes=changes)
            assert [len(outputs) for outputs, _, _ in partial] == step[3 + 6 * lane:9 + 6 * lane]
        tags = [dfe.unpack_sample(word)[0] for word in inputs]
        for channel, (outputs, _, _) in enumerate(results):
            assert outputs == files["exp"][offset:offset + len(outputs)], (lane, channel)
            assert counts[2 + 6 * lane + channel] == len(outputs)
            offset += len(outputs)

            # Each channel's outputs differ if it kept its part burst over its disable
            start = next(index for index, enables in sorted(changes.items()) if not (enables >> channel) & 1)
            end = min(index for index in changes if index > start)
            assert tags[:start].count(channel) % 16 != 0
            kept_inputs = [word for index, word in enumerate(inputs)
                           if not start <= index < end or tags[index] != channel]
            kept = dfe.run_lane(lane_settings, 0x3F, kept_inputs)
            assert kept[channel][0] != outputs, (lane, channel)


# STEPPING B CASES

def lane_channels(files):
    """Settings, samples, error words and expected outputs of each (lane, channel) of a case."""
    settings, counts = files["settings"], files["counts"]
    output_offset = error_offset = 0
    for lane in range(2):
        for channel in range(6):
            outputs = counts[2 + 6 * lane + channel]
            errors = counts[14 + 6 * lane + channel]
            samples = [dfe.unpack_sample(word)[1:] for word in files["in%d" % lane] if (word >> 28) & 7 == channel]
            yield (lane, channel, settings[48 * lane + 8 * channel:48 * lane + 8 * channel + 8], samples,
                   files["err"][error_offset:error_offset + errors], files["exp"][output_offset:output_offset + outputs])
            output_offset += outputs
            error_offset += errors


def rounding_kinds(timing, shift):
    """What the KP_T shift makes of a timing error: a tie to an even or odd floor, or a fraction beside a half."""
    exact = Fraction(timing, 1 << (shift - 10))
    fraction = exact - math.floor(exact)
    sign = "+" if timing >= 0 else "-"
    step = Fraction(1, 1 << (shift - 10))
    kinds = set()
    if fraction == Fraction(1, 2):
        kinds.add(sign + ("tie, odd floor" if math.floor(exact) % 2 else "tie, even floor"))
    if fraction == Fraction(1, 2) + step:
        kinds.add(sign + "just above a half")
    if fraction == Fraction(1, 2) - step and fraction > 0:
        kinds.add(sign + "just below a half")
    return kinds


def test_stepping_b_rounding_cases():
    needed = {sign + kind for sign in "+-" for kind in ("tie, odd floor", "tie, even floor")}
    beside = {sign + kind for sign in "+-" for kind in ("just above a half", "just below a half")}
    seen = {(lane, shift): set() for lane in range(2) for shift in range(11, 15)}
    extremes = {(lane, shift): set() for lane in range(2) for shift in range(11, 15)}
    for case in ("b_rounding", "b_rounding_swap"):
        files = case_files(case)
        assert files["control"] == [0x3F3F]
        differs = [0, 0]
        lock = 0
        for lane, channel, words, samples, errors, expected in lane_channels(files):
            settings = dfe.Settings(words)
            assert 11 <= settings.kp_t <= 14 and (settings.ki_t, settings.kp_c, settings.ki_c) == (15, 15, 15)
            assert settings.hb_bypass == 1 and settings.cic_ratio == 1
            outputs_b, _, state = dfe.run_channel(words, samples, dfe.Channel(channel, stepping="B"), errors)
            outputs_a, _, _ = dfe.run_channel(words, samples, dfe.Channel(channel, stepping="A"), errors)
            assert outputs_b == expected, (case, lane, channel)
            differs[lane] += outputs_a != outputs_b
            lock |= state.loop.lock << (8 * lane + channel)
            for word in errors:
                timing = dfe.unpack_error(word)[1]
                seen[lane, settings.kp_t] |= rounding_kinds(timing, settings.kp_t)
                if timing in (8191, -8192):
                    extremes[lane, settings.kp_t].add(timing)
        assert files["lock"] == [lock], case
        # Truncation gives other outputs in both lanes, so stepping A fails the case.
        assert min(differs) > 0, (case, differs)
    for (lane, shift), kinds in seen.items():
        assert needed <= kinds, (lane, shift, needed - kinds)
        assert shift == 11 or beside <= kinds, (lane, shift, beside - kinds)
        assert extremes[lane, shift] == {8191, -8192}, (lane, shift)


def test_stepping_b_loss_flag_files():
    # A lane's flag is set by a fall of lock on one of its enabled channels.
    for case in ("workload", "short", "halfband_lsb", "b_rounding", "b_rounding_swap"):
        files = case_files(case)
        flags = 0
        for lane, channel, words, _, errors, _ in lane_channels(files):
            loop = dfe.LoopFilter("B")
            loop.load(dfe.Settings(words))
            for word in errors:
                locked = loop.lock
                loop.apply(word)
                if locked and not loop.lock and (files["control"][0] >> (8 * lane + channel)) & 1:
                    flags |= 1 << (16 + lane)
        assert case_files("b_loss_flags")[case] == [flags], case


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, type(error).__name__, error)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
