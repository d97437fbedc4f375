import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dfe_model as dfe

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

DVB_C2_STEP = 0.914286
ANNEX_B_STEP = 0.53611
QAM_LEVELS = (-3.0, -1.0, 1.0, 3.0)
PULSE_SPAN = 4
OPEN_LOOP = (15, 15, 15, 15)


# CHANNEL PLANS

class Plan:
    def __init__(self, cic_ratio=1, hb_bypass=0, step=DVB_C2_STEP, offset=0.0, residual=0.0,
                 gains=OPEN_LOOP, lock_window=0, amplitude=1400.0, drift=0.0, tone=None,
                 bursts=64, extra=0, spare=(0, 0), junk=(0, 0, 0, 0, 0, 0), errors=None, seed=1):
        self.cic_ratio = cic_ratio
        self.hb_bypass = hb_bypass
        self.step = step
        self.offset = offset      # carrier offset, turns per input sample
        self.residual = residual  # part of the offset left out of CFREQ, turns per output sample
        self.gains = gains
        self.lock_window = lock_window
        self.amplitude = amplitude
        self.drift = drift
        self.tone = tone
        self.bursts = bursts
        self.extra = extra
        self.spare = spare
        self.junk = junk          # ignored bits set above each field
        self.errors = gains != OPEN_LOOP if errors is None else errors
        self.seed = seed

    def outputs_per_input(self):
        return self.step / (self.cic_ratio * (1 if self.hb_bypass else 2))

    def words(self):
        turns = self.offset / self.outputs_per_input() - self.residual
        words = dfe.settings_words(self.cic_ratio, self.hb_bypass, self.step, turns,
                                   self.gains, self.lock_window, self.spare)
        return [word | junk for word, junk in zip(words, self.junk + (0, 0))]


IDLE = Plan(gains=OPEN_LOOP, bursts=0, spare=(0x0BAD0000, 0x0000F00D))


# INPUT SIGNALS

def pulse(t):
    if abs(t) >= PULSE_SPAN:
        return 0.0
    window = math.cos(math.pi * t / (2 * PULSE_SPAN)) ** 2
    if t == 0:
        return window
    return window * math.sin(math.pi * t) / (math.pi * t)


def normal(rng):
    radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    return radius * math.cos(2.0 * math.pi * rng.random())


def channel_samples(plan, noise=40.0):
    rng = random.Random(plan.seed)
    count = plan.bursts * dfe.BURST_LENGTH + plan.extra
    rate = plan.outputs_per_input() * (1.0 + plan.drift)
    symbols = [complex(QAM_LEVELS[int(rng.random() * 4)], QAM_LEVELS[int(rng.random() * 4)])
               for _ in range(int(count * rate) + 2 * PULSE_SPAN + 2)]
    start_phase = rng.random()
    start_time = rng.random()

    samples = []
    for n in range(count):
        position = n * rate + start_time + PULSE_SPAN
        centre = int(position)
        baseband = 0j
        for m in range(centre - PULSE_SPAN + 1, centre + PULSE_SPAN + 1):
            baseband += symbols[m] * pulse(position - m)
        value = plan.amplitude * baseband * cmath.exp(2j * math.pi * (plan.offset * n + start_phase))
        if plan.tone is not None:
            frequency, level = plan.tone
            value += level * cmath.exp(2j * math.pi * frequency * n)
        value += noise * complex(normal(rng), normal(rng))
        samples.append((dfe.sat(int(round(value.real)), 14), dfe.sat(int(round(value.imag)), 14)))
    return samples


# STREAM ASSEMBLY

def interleave(streams, seed):
    """Round robin over the channels, one sample each, with bit 31 set at random."""
    rng = random.Random(seed)
    words = []
    longest = max((len(samples) for samples in streams.values()), default=0)
    for index in range(longest):
        for channel in sorted(streams):
            if index < len(streams[channel]):
                word = dfe.pack_sample(channel, *streams[channel][index])
                if rng.random() < 0.25:
                    word |= 1 << 31
                words.append(word)
    return words


def insert_discarded(words, tags, seed, every):
    """Put a word with one of the given tags after every few words; the lane must drop it."""
    rng = random.Random(seed)
    result = []
    for index, word in enumerate(words):
        result.append(word)
        if index % every == every - 1:
            tag = tags[(index // every) % len(tags)]
            result.append(tag << 28 | int(rng.random() * (1 << 28)))
    return result


def split(samples, counts):
    parts = []
    for count in counts:
        parts.append(samples[:count])
        samples = samples[count:]
    return parts


def mark_errors(words, seed):
    rng = random.Random(seed)
    return [word | (1 << 31) if rng.random() < 0.25 else word for word in words]


# CASE FILES

def write_words(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % (word & 0xFFFFFFFF))


def write_case(name, settings, control, inputs, results, seed=0, extra_files=None,
               command="python3 model/gen_vectors.py"):
    expected = []
    errors = []
    output_counts = []
    error_counts = []
    lock = 0
    for lane in range(2):
        for channel in range(dfe.CHANNELS):
            output_words, error_words, state = results[lane][channel]
            if state is not None:
                lock |= state.loop.lock << (8 * lane + channel)
            expected.extend(output_words)
            errors.extend(mark_errors(error_words, seed + 100 + 10 * lane + channel))
            output_counts.append(len(output_words))
            error_counts.append(len(error_words))

    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    files = {
        "settings.hex": settings,
        "control.hex": [control],
        "counts.hex": [len(inputs[0]), len(inputs[1])] + output_counts + error_counts,
        "in0.hex": inputs[0],
        "in1.hex": inputs[1],
        "exp.hex": expected,
        "err.hex": errors,
        "lock.hex": [lock],
    }
    files.update(extra_files or {})
    for file_name, words in files.items():
        write_words(os.path.join(folder, file_name), words)
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("Generated by model/gen_vectors.py; regenerate with %s "
                     "from the project root.\n" % command)

    enabled = " ".join("%d:%s" % (lane, "".join(str(channel) for channel in range(dfe.CHANNELS)
                                                 if (control >> (8 * lane + channel)) & 1) or "-")
                       for lane in range(2))
    bursts = sum(state.bursts for lane_results in results for _, _, state in lane_results if state is not None)
    print("%-16s channels %-16s bursts %4d  inputs %5d/%-5d  outputs %5d  errors %5d  lock %04x"
          % (name, enabled, bursts, len(inputs[0]), len(inputs[1]), len(expected), len(errors), lock))


def build_case(name, lanes, enables=None, discard=None, seed=0):
    """lanes holds two dicts of channel -> Plan, one for every channel that has samples."""
    settings = []
    control = 0
    inputs = []
    results = []
    for lane, plans in enumerate(lanes):
        lane_enables = sum(1 << channel for channel in plans) if enables is None else enables[lane]
        lane_settings = [plans.get(channel, IDLE).words() for channel in range(dfe.CHANNELS)]
        streams = {channel: channel_samples(plan) for channel, plan in plans.items()}
        control |= lane_enables << (8 * lane)
        settings.extend(word for channel_words in lane_settings for word in channel_words)

        words = interleave(streams, seed + 10 * lane + 1)
        if discard is not None:
            words = discard(words, lane_enables, seed + 10 * lane + 2)
        sources = [dfe.decision_errors if channel in plans and plans[channel].errors else None
                   for channel in range(dfe.CHANNELS)]
        inputs.append(words)
        results.append(dfe.run_lane(lane_settings, lane_enables, words, sources))

    write_case(name, settings, control, inputs, results, seed)
    return results


# CASES

def workload_plans(bursts, extras):
    lane0 = {
        0: Plan(offset=0.0021, residual=0.0008, drift=150e-6, tone=(0.36, 900.0),
                gains=(5, 10, 6, 11), lock_window=8191, seed=11),
        1: Plan(hb_bypass=1, step=ANNEX_B_STEP, offset=-0.0037, residual=-0.0011, drift=-120e-6,
                gains=(6, 11, 5, 10), lock_window=1200, seed=12),
        2: Plan(cic_ratio=2, step=0.75, offset=0.0013, residual=0.0005,
                gains=(4, 9, 7, 12), lock_window=8191, seed=13,
                junk=(0xFFFFFFEC, 0x5A000000, 0xFFFC0000, 0xA5000000, 0x12340000, 0xFFFFE000)),
        3: Plan(hb_bypass=1, step=ANNEX_B_STEP, offset=0.0052, residual=0.0019,
                gains=(7, 12, 6, 10), lock_window=0, seed=14),
        4: Plan(cic_ratio=4, hb_bypass=1, step=0.8, offset=-0.0009, residual=-0.0004,
                gains=(5, 9, 5, 9), lock_window=3000, seed=15, spare=(0xDEADBEEF, 0x00C0FFEE)),
        5: Plan(offset=-0.0016, residual=-0.0007, amplitude=2600.0, drift=300e-6,
                gains=(8, 12, 8, 12), lock_window=2000, seed=16),
    }
    lane1 = {
        0: Plan(hb_bypass=1, step=ANNEX_B_STEP, offset=0.0044, residual=0.0015, drift=80e-6,
                gains=(5, 10, 5, 10), lock_window=1500, seed=21),
        1: Plan(offset=-0.0028, residual=-0.0010, tone=(-0.41, 1200.0),
                gains=(6, 10, 6, 11), lock_window=8191, seed=22),
        2: Plan(cic_ratio=4, step=0.9, offset=0.0004, residual=0.0003,
                gains=(4, 8, 4, 8), lock_window=2500, seed=23,
                junk=(0x00000003, 0, 0, 0, 0, 0)),
        3: Plan(hb_bypass=1, step=0.25, offset=0.0011, residual=0.0009, drift=-200e-6,
                gains=(7, 11, 7, 11), lock_window=1000, seed=24),
        4: Plan(hb_bypass=1, step=ANNEX_B_STEP, offset=-0.0061, residual=-0.0020,
                gains=(15, 12, 4, 9), lock_window=8191, seed=25),
        # KI_C = 0 with the proportional path off walks the carrier integrator into saturation
        5: Plan(cic_ratio=2, hb_bypass=1, step=0.999, offset=0.0018, residual=0.0006,
                gains=(6, 11, 15, 0), lock_window=4000, seed=26),
    }
    for (lane, channel), count in extras.items():
        (lane0, lane1)[lane][channel].extra = count
    for plan in list(lane0.values()) + list(lane1.values()):
        plan.bursts = bursts
    return [lane0, lane1]


def workload():
    build_case("workload", workload_plans(64, {(0, 2): 7, (0, 4): 15, (1, 3): 3}), seed=1000)


def short():
    build_case("short", workload_plans(10, {}), seed=1500)


def repeat():
    lane0 = {0: Plan(offset=0.0017, drift=100e-6, bursts=128, seed=31)}
    lane1 = {
        2: Plan(cic_ratio=2, hb_bypass=1, step=0.7, offset=-0.0023, bursts=64, seed=32),
        3: Plan(step=DVB_C2_STEP, offset=0.0035, bursts=64, seed=33),
    }
    build_case("repeat", [lane0, lane1], seed=2000)


def alternate():
    lane0 = {
        0: Plan(hb_bypass=1, step=ANNEX_B_STEP, offset=0.0029, bursts=64, seed=41),
        1: Plan(step=DVB_C2_STEP, offset=-0.0019, tone=(0.33, 700.0), bursts=64, seed=42),
    }
    discard = lambda words, enables, seed: insert_discarded(words, (6, 2, 7, 5), seed, 23)
    build_case("alternate", [lane0, {}], discard=discard, seed=3000)


def disabled():
    lanes = []
    for lane in range(2):
        plans = {}
        for channel in range(dfe.CHANNELS):
            annex_b = (channel + lane) % 2
            plans[channel] = Plan(hb_bypass=annex_b, step=ANNEX_B_STEP if annex_b else DVB_C2_STEP,
                                  offset=0.0007 * (channel - 2.5) * (1 - 2 * lane), gains=(4, 8, 4, 8),
                                  lock_window=500, bursts=12, errors=False, seed=50 + 10 * lane + channel)
        lanes.append(plans)
    discard = lambda words, enables, seed: insert_discarded(words, (6, 7), seed, 5)
    build_case("disabled", lanes, enables=(0x01, 0x3F), discard=discard, seed=4000)


def settings_change():
    plan = Plan(step=DVB_C2_STEP, offset=0.0013, gains=(6, 10, 6, 10), lock_window=800,
                bursts=16, errors=False, seed=61)
    words = plan.words()
    changed_words = list(words)
    changed_words[3] = (words[3] + 0x030000) & dfe.MASK24
    corrections = [dfe.pack_error(0, timing, carrier)
                   for timing, carrier in ((700, -450), (-220, 900), (1500, 300), (-90, -1200))]
    samples = channel_samples(plan)
    change_burst = 8

    def run(first_changed_burst, loop_errors):
        channel = dfe.Channel(0)
        bursts = []
        for burst in range(plan.bursts):
            if burst == change_burst:
                for word in loop_errors:
                    channel.apply_error(word)
            settings = dfe.Settings(changed_words if burst >= first_changed_burst else words)
            chunk = samples[dfe.BURST_LENGTH * burst:dfe.BURST_LENGTH * (burst + 1)]
            bursts.append([dfe.pack_sample(0, *sample) for sample in channel.burst(chunk, settings)])
        return bursts, channel

    on_time, channel = run(change_burst, corrections)
    late, _ = run(change_burst + 1, corrections)
    unchanged, _ = run(plan.bursts, [])
    if on_time[change_burst] == late[change_burst] or on_time[change_burst:] == unchanged[change_burst:]:
        raise RuntimeError("settings_change: the change does not show in burst 8")

    flatten = lambda bursts: [word for burst in bursts for word in burst]
    settings = words + [word for _ in range(11) for word in IDLE.words()]
    inputs = [interleave({0: samples}, 5001), []]
    idle = ([], [], None)
    results = [[(flatten(on_time), [], channel)] + [idle] * 5, [idle] * 6]
    change = [change_burst * dfe.BURST_LENGTH, 0x40C, changed_words[3], len(corrections)] + corrections
    write_case("settings_change", settings, 0x00000001, inputs, results, 5000,
               {"change.hex": change, "exp_late.hex": flatten(late)})


# FLUSH CASE
# Every channel is disabled once with part of a burst buffered, after its whole bursts have left,
# gets words while disabled and is enabled again. Each lane disables half its channels at a time,
# so the other half hold part bursts of their own over the disable. A step lists the input stop of
# each lane, the CONTROL value written there and the output count of every channel by then.
FLUSH_PARTS = ((9, 3, 14, 6, 11, 1), (5, 12, 2, 15, 7, 10))   # part burst of each channel first
FLUSH_GROUPS = ((0b010101, 0b101010), (0b101010, 0b010101))    # channels disabled first, then second
FLUSH_DISABLED_WORDS = 8


def flush_plan(lane, channel):
    annex_b = (channel + lane) % 2
    return Plan(hb_bypass=annex_b, step=ANNEX_B_STEP if annex_b else DVB_C2_STEP,
                offset=0.0009 * (channel - 2.5) * (1 - 2 * lane), seed=80 + 10 * lane + channel)


def flush():
    all_channels = (1 << dfe.CHANNELS) - 1
    settings = []
    inputs = []
    results = []
    stops = []
    changes = []
    for lane in range(2):
        first, second = FLUSH_GROUPS[lane]
        counts = {}
        for channel in range(dfe.CHANNELS):
            disabled_first = (first >> channel) & 1
            counts[channel] = (16 + FLUSH_PARTS[lane][channel], FLUSH_DISABLED_WORDS * disabled_first, 40,
                               FLUSH_DISABLED_WORDS * (1 - disabled_first), 32)
        plans = {channel: flush_plan(lane, channel) for channel in range(dfe.CHANNELS)}
        phases = [{} for _ in range(5)]
        for channel, plan in plans.items():
            plan.bursts, plan.extra = divmod(sum(counts[channel]), dfe.BURST_LENGTH)
            for phase, part in enumerate(split(channel_samples(plan), counts[channel])):
                if part:
                    phases[phase][channel] = part

        words = []
        lane_stops = []
        for phase, streams in enumerate(phases):
            words += interleave(streams, 7000 + 10 * lane + phase)
            lane_stops.append(len(words))
        lane_changes = dict(zip(lane_stops[:4], (all_channels & ~first, all_channels,
                                                 all_channels & ~second, all_channels)))
        lane_settings = [plans[channel].words() for channel in range(dfe.CHANNELS)]
        settings.append(lane_settings)
        inputs.append(words)
        results.append(dfe.run_lane(lane_settings, all_channels, words, changes=lane_changes))
        stops.append(lane_stops[:4])
        changes.append(lane_changes)

    steps = [4]
    for step in range(4):
        control = 0
        output_counts = []
        for lane in range(2):
            stop = stops[lane][step]
            control |= changes[lane][stop] << (8 * lane)
            partial = dfe.run_lane(settings[lane], all_channels, inputs[lane][:stop], changes=changes[lane])
            output_counts += [len(outputs) for outputs, _, _ in partial]
        steps += [stops[0][step], stops[1][step], control] + output_counts
    settings = [word for lane_settings in settings for channel_words in lane_settings for word in channel_words]
    write_case("flush", settings, all_channels * 0x101, inputs, results, 7000, {"change.hex": steps})


# HALFBAND ROUNDING CASE
# Every input at an odd tap holds one level, so a steady-state halfband output is half its centre
# input plus a constant. The level puts the sum within the outer tap (170) of a rounding step,
# just above it for an odd level and just below it for an even one, so a wrong low bit in any
# odd-tap operand moves the output by one LSB. The CIC runs at ratio 2, because at ratio 1 its
# output is four times the input and never odd. TSTEP of 0xFFFFFF holds mu at 0, the carrier
# stays at phase 0, and each centre value is chosen so that the LSB shows in the stream.
BOUNDARY_LEVELS = (
    {1: ((1819, -1821), -1), 4: ((-910, 2732), 1)},
    {0: ((-1, 5461), -1), 5: ((912, -2730), 1)},
)
BOUNDARY_BURSTS = 24


def boundary_centres(levels, direction, count, rng):
    """Centre-tap inputs (I, Q) that set the filter outputs; direction is the LSB error to show."""
    odd_sum = sum(dfe.halfband_taps()) - (1 << 16)
    outer = dfe.HALFBAND_ODD_TAPS[dfe.HB_TAPS][-1]
    for level in levels:
        step_distance = (odd_sum * level + (1 << 16)) % (1 << 17)
        if (level & 1 and step_distance >= outer) or (not level & 1 and step_distance < (1 << 17) - outer):
            raise RuntimeError("halfband_lsb: level %d is not next to a rounding step" % level)
    offsets = [(odd_sum * level + (1 << 16)) >> 17 for level in levels]

    centres = []
    while len(centres) < count:
        target = (int(rng.random() * 6000) - 3000, int(rng.random() * 6000) - 3000)
        moved = (target[0] + direction, target[1] + direction)
        if dfe.derotate(target, 0) == dfe.derotate(moved, 0):
            continue
        centres.append(tuple(2 * (value - offset) for value, offset in zip(target, offsets)))
    return centres


def boundary_samples(levels, direction, seed):
    """CIC input at ratio 2 whose outputs alternate between a centre value and the odd-tap level."""
    rng = random.Random(seed)
    outputs = BOUNDARY_BURSTS * dfe.BURST_LENGTH // 2
    centres = boundary_centres(levels, direction, outputs // 2, rng)
    targets = [centres[index // 2] if index % 2 == 0 else levels for index in range(outputs)]

    # Each CIC output is x[2m+1] + 2 x[2m] + x[2m-1], so x[2m] takes a third of what is left.
    samples = []
    previous = (0, 0)
    for target in targets:
        even = tuple(int(round((value - last) / 3.0)) for value, last in zip(target, previous))
        odd = tuple(value - 2 * middle - last for value, middle, last in zip(target, even, previous))
        samples.extend([even, odd])
        previous = odd
    if any(abs(value) > 8191 for sample in samples for value in sample):
        raise RuntimeError("halfband_lsb: an input sample exceeds 14 bits")
    return samples


def halfband_lsb():
    settings = []
    control = 0
    inputs = []
    results = []
    for lane, channels in enumerate(BOUNDARY_LEVELS):
        plans = {channel: Plan(cic_ratio=2, step=1.0, bursts=BOUNDARY_BURSTS, seed=70 + 10 * lane + channel)
                 for channel in channels}
        lane_settings = [plans.get(channel, IDLE).words() for channel in range(dfe.CHANNELS)]
        streams = {channel: boundary_samples(levels, direction, plans[channel].seed)
                   for channel, (levels, direction) in channels.items()}
        enables = sum(1 << channel for channel in channels)
        control |= enables << (8 * lane)
        settings.extend(word for channel_words in lane_settings for word in channel_words)
        inputs.append(interleave(streams, 6000 + 10 * lane))
        results.append(dfe.run_lane(lane_settings, enables, inputs[-1]))
    write_case("halfband_lsb", settings, control, inputs, results, 6000)


# STEPPING B ROUNDING CASES
# Each channel holds its timing error at one value for a run of bursts, with the integrator and
# the carrier loop off, so the proportional timing term alone moves W. A term one LSB off moves eta
# by one LSB on every Farrow input, which reaches mu within a run only when W is far from a simple
# fraction and the halfband is bypassed. Every run is simulated with its term one LSB off either
# way, and a channel where that leaves the outputs unchanged moves on to the next step and seed.
ROUNDING_RUN = 12
ROUNDING_STEPS = (0.61, 0.83, 0.57, 0.71, 0.53, 0.77, 0.59, 0.87, 0.63, 0.74, 0.69, 0.81)
ROUNDING_TRIES = 20
B_COMMAND = "python3 model/gen_vectors.py --stepping B"


def rounding_errors(shift):
    """Timing errors for KP_T of 11 to 14: ties, values beside a half, each sticky bit, exact and extreme values."""
    half = 1 << (shift - 11)
    magnitudes = [half, 3 * half, 5 * half]
    if half > 1:
        magnitudes += [half - 1, half + 1, 3 * half - 1, 3 * half + 1]
    magnitudes += [half + (1 << bit) for bit in range(1, shift - 11)]
    magnitudes.append(2 * half)
    return [0] + [sign * magnitude for magnitude in magnitudes for sign in (1, -1)] + [8191, -8192, -8191]


class NudgedLoop(dfe.LoopFilter):
    """Stepping B loop filter whose timing term is one LSB off after the words of some bursts."""

    def __init__(self, channel, bursts, nudge):
        super().__init__("B")
        self.channel = channel
        self.bursts = bursts
        self.nudge = nudge

    def proportional_timing(self, value):
        term = super().proportional_timing(value)
        return term + self.nudge if self.channel.bursts - 1 in self.bursts else term


def rounding_channel(number, plan, samples, schedule, nudge=None):
    channel = dfe.Channel(number, stepping="B")
    if nudge is not None:
        run, offset = nudge
        channel.loop = NudgedLoop(channel, range(run * ROUNDING_RUN, (run + 1) * ROUNDING_RUN), offset)
    source = lambda outputs: (schedule[min((channel.bursts - 1) // ROUNDING_RUN, len(schedule) - 1)], 0)
    trace = []
    outputs, errors, _ = dfe.run_channel(dfe.Settings(plan.words()), samples, channel, source, trace)
    return outputs, errors, channel, trace


def rounding_blind_runs(number, plan, samples, schedule):
    """Runs whose term, one LSB off either way, leaves the outputs of the bursts that use it unchanged."""
    outputs, _, _, trace = rounding_channel(number, plan, samples, schedule)
    produced = [0]
    for _, _, _, count in trace:
        produced.append(produced[-1] + count)
    blind = []
    for run in range(len(schedule)):
        last_burst = min((run + 1) * ROUNDING_RUN, len(trace) - 1)
        for offset in (1, -1):
            nudged = rounding_channel(number, plan, samples, schedule, nudge=(run, offset))[0]
            first = next((index for index, (word, other) in enumerate(zip(outputs, nudged)) if word != other), None)
            if first is None or first >= produced[last_burst + 1]:
                blind.append((schedule[run], offset))
    return blind


def rounding_case(name, lane_shifts, seed):
    """lane_shifts gives the two KP_T values of each lane, each on three channels.

    Every channel gets the same number of runs, repeating its own errors, so that all channels
    take bursts in turn to the end and each burst's error words are in before its next burst.
    """
    runs = max(-(-len(rounding_errors(shift)) // 3) for shifts in lane_shifts for shift in shifts)
    settings = []
    control = 0x3F3F
    inputs = []
    results = []
    for lane, shifts in enumerate(lane_shifts):
        streams = {}
        lane_settings = []
        lane_results = []
        for channel in range(dfe.CHANNELS):
            shift = shifts[channel // 3]
            errors = rounding_errors(shift)[channel % 3::3]
            schedule = (errors * runs)[:runs]
            number = 6 * lane + channel
            for attempt in range(ROUNDING_TRIES):
                plan = Plan(hb_bypass=1, step=ROUNDING_STEPS[(number + attempt) % len(ROUNDING_STEPS)], offset=0.0004 * (channel - 2.5),
                            gains=(shift, 15, 15, 15), lock_window=8191, amplitude=2600.0,
                            bursts=len(schedule) * ROUNDING_RUN + 1, seed=seed + number + 100 * attempt)
                samples = channel_samples(plan)
                if not rounding_blind_runs(channel, plan, samples, schedule):
                    break
            else:
                raise RuntimeError("%s: lane %d ch %d never shows a term one LSB off" % (name, lane, channel))
            streams[channel] = samples
            lane_settings.append(plan.words())
            outputs, errors, state, _ = rounding_channel(channel, plan, samples, schedule)
            lane_results.append((outputs, errors, state))
        settings.extend(word for channel_words in lane_settings for word in channel_words)
        inputs.append(interleave(streams, seed + 10 * lane + 1))
        results.append(lane_results)
    write_case(name, settings, control, inputs, results, seed, command=B_COMMAND)


# STEPPING B LOSS FLAGS
# A case leaves STATUS bits 16 and 17 set for each lane in which an enabled channel lost lock.

LOSS_FLAG_CASES = ("workload", "short", "halfband_lsb", "b_rounding", "b_rounding_swap")


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def loss_flags(name):
    folder = os.path.join(CASES, name)
    settings, counts, errors = (read_words(os.path.join(folder, file_name))
                                for file_name in ("settings.hex", "counts.hex", "err.hex"))
    registers = dfe.RegisterFile("B")
    registers.access(0x004, 2, True, read_words(os.path.join(folder, "control.hex"))[0])
    offset = 0
    for lane in range(2):
        for channel in range(dfe.CHANNELS):
            count = counts[14 + 6 * lane + channel]
            loop = dfe.LoopFilter("B")
            loop.load(dfe.Settings(settings[48 * lane + 8 * channel:48 * lane + 8 * channel + 8]))
            for word in errors[offset:offset + count]:
                loop.apply(word)
                others = registers.lock_held[lane] & ~(1 << channel)
                registers.update_lock(lane, others | loop.lock << channel)
            offset += count
    return registers.status & 0x00030000


def write_loss_flags():
    folder = os.path.join(CASES, "b_loss_flags")
    os.makedirs(folder, exist_ok=True)
    for name in LOSS_FLAG_CASES:
        flags = loss_flags(name)
        write_words(os.path.join(folder, name + ".hex"), [flags])
        print("%-16s loss flags %08x" % (name, flags))
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("Generated by model/gen_vectors.py; regenerate with %s from the project root.\n" % B_COMMAND)


def main():
    parser = argparse.ArgumentParser(description="Writes the bench's cases from the reference model.")
    parser.add_argument("--stepping", choices=("A", "B"), default="A",
                        help="B writes the cases of stepping B alone, from stepping A's cases in place")
    if parser.parse_args().stepping == "B":
        rounding_case("b_rounding", ((11, 12), (13, 14)), 7000)
        rounding_case("b_rounding_swap", ((13, 14), (11, 12)), 7500)
        write_loss_flags()
        return
    workload()
    short()
    repeat()
    alternate()
    disabled()
    settings_change()
    flush()
    halfband_lsb()


if __name__ == "__main__":
    main()
