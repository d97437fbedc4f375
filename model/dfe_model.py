import math

MASK24 = 0xFFFFFF
BURST_LENGTH = 16
CHANNELS = 6
HB_TAPS = 19
ID_VALUE = 0x51DFE001

HALFBAND_ODD_TAPS = {
    19: (40576, -10784, 3970, -1200, 170),
    23: (40951, -11744, 5140, -2186, 751, -139),
    27: (41184, -12328, 5920, -2976, 1376, -520, 118),
    31: (41344, -12736, 6464, -3572, 1924, -944, 386, -102),
}


# FIXED POINT

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def round_half_even_shift(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# STREAM WORDS

def pack_sample(channel, in_phase, quadrature):
    return (channel & 7) << 28 | (quadrature & 0x3FFF) << 14 | (in_phase & 0x3FFF)


def unpack_sample(word):
    return (word >> 28) & 7, wrap(word, 14), wrap(word >> 14, 14)


def pack_error(channel, timing, carrier):
    return (channel & 7) << 28 | (carrier & 0x3FFF) << 14 | (timing & 0x3FFF)


def unpack_error(word):
    return (word >> 28) & 7, wrap(word, 14), wrap(word >> 14, 14)


# SETTINGS

class Settings:
    def __init__(self, words):
        self.words = [word & 0xFFFFFFFF for word in words]
        config = self.words[0]
        self.cic_ratio = (1, 2, 4, 4)[config & 3]
        self.hb_bypass = (config >> 4) & 1
        self.tstep = self.words[1] & MASK24
        self.trecip = self.words[2] & 0x3FFFF
        self.cfreq = self.words[3] & MASK24
        gains = self.words[4]
        self.kp_t = gains & 15
        self.ki_t = (gains >> 4) & 15
        self.kp_c = (gains >> 8) & 15
        self.ki_c = (gains >> 12) & 15
        self.lock_window = self.words[5] & 0x1FFF


def timing_step(ratio):
    return min(MASK24, max(0, int(round(ratio * (1 << 24)))))


def reciprocal(tstep):
    return min(0x3FFFF, ((1 << 40) + tstep // 2) // tstep)


def frequency_word(turns):
    return int(round(turns * (1 << 24))) & MASK24


def settings_words(cic_ratio=1, hb_bypass=0, step=0.5, turns=0.0,
                   gains=(15, 15, 15, 15), lock_window=0, spare=(0, 0)):
    """CONFIG to the two spare words of one channel, as software would write them."""
    ratio_code = {1: 0, 2: 1, 4: 2}[cic_ratio]
    tstep = timing_step(step)
    kp_t, ki_t, kp_c, ki_c = gains
    return [
        ratio_code | hb_bypass << 4,
        tstep,
        reciprocal(tstep),
        frequency_word(turns),
        kp_t | ki_t << 4 | kp_c << 8 | ki_c << 12,
        lock_window,
        spare[0],
        spare[1],
    ]


# CIC DECIMATOR

class CicDecimator:
    def __init__(self):
        self.integrator1 = [0, 0]
        self.integrator2 = [0, 0]
        self.delay1 = [0, 0]
        self.delay2 = [0, 0]
        self.phase = 0

    def step(self, sample, ratio):
        for k in range(2):
            self.integrator1[k] = wrap(self.integrator1[k] + sample[k], 18)
            self.integrator2[k] = wrap(self.integrator2[k] + self.integrator1[k], 18)
        if self.phase != ratio - 1:
            self.phase = (self.phase + 1) & 3
            return None
        self.phase = 0

        shift = 2 * (ratio.bit_length() - 1)
        result = []
        for k in range(2):
            comb1 = wrap(self.integrator2[k] - self.delay1[k], 18)
            self.delay1[k] = self.integrator2[k]
            comb2 = wrap(comb1 - self.delay2[k], 18)
            self.delay2[k] = comb1
            result.append(wrap((comb2 << 2) >> shift, 16))
        return tuple(result)


# HALFBAND DECIMATOR

def halfband_taps(taps=HB_TAPS):
    centre = (taps - 1) // 2
    coefficients = [0] * taps
    coefficients[centre] = 65536
    for index, value in enumerate(HALFBAND_ODD_TAPS[taps]):
        distance = 2 * index + 1
        coefficients[centre - distance] = value
        coefficients[centre + distance] = value
    return coefficients


class HalfbandDecimator:
    def __init__(self, taps=HB_TAPS):
        self.coefficients = halfband_taps(taps)
        self.history = [(0, 0)] * (taps - 1)  # x[1] first
        self.phase = 0

    def filter(self, window):
        result = []
        for k in range(2):
            total = sum(h * x[k] for h, x in zip(self.coefficients, window))
            result.append(sat((total + (1 << 16)) >> 17, 16))
        return tuple(result)

    def step(self, sample, bypass):
        window = [sample] + self.history
        if bypass:
            result = sample
        elif self.phase == 1:
            result = self.filter(window)
        else:
            result = None
        self.phase ^= 1
        self.history = window[:-1]
        return result


# TIMING NCO AND FARROW INTERPOLATOR

class TimingNco:
    def __init__(self):
        self.eta = 0

    def step(self, step, trecip):
        strobe = self.eta < step
        mu = min(4095, ((self.eta >> 8) * trecip) >> 20)
        self.eta = (self.eta - step) & MASK24
        return strobe, mu


def farrow(x0, x1, x2, x3, mu):
    a = x0 - x1 - x2 + x3
    b = -x0 + 3 * x1 - x2 - x3
    t = (a * mu) >> 12
    u = ((b + t) * mu) >> 13
    return sat(x2 + u, 16)


class FarrowInterpolator:
    def __init__(self):
        self.history = [(0, 0)] * 3  # x1, x2, x3

    def step(self, sample, strobe, mu):
        x1, x2, x3 = self.history
        result = None
        if strobe:
            result = tuple(farrow(sample[k], x1[k], x2[k], x3[k], mu) for k in range(2))
        self.history = [sample, x1, x2]
        return result


# CARRIER NCO AND DEROTATOR

SINE_TABLE = tuple(round_half_away(8191 * math.sin(2 * math.pi * (i + 0.5) / 1024))
                   for i in range(256))


class CarrierNco:
    def __init__(self):
        self.phi = 0

    def step(self, strobe, frequency):
        used = self.phi
        if strobe:
            self.phi = (self.phi + frequency) & MASK24
        return used


def sin_cos(phase):
    theta = (phase >> 14) & 0x3FF
    quadrant = theta >> 8
    index = theta & 0xFF
    direct = SINE_TABLE[index]
    mirrored = SINE_TABLE[255 - index]
    return ((direct, mirrored),
            (mirrored, -direct),
            (-direct, -mirrored),
            (-mirrored, direct))[quadrant]


def derotate(sample, phase):
    sine, cosine = sin_cos(phase)
    in_phase, quadrature = sample
    out_i = sat((in_phase * cosine + quadrature * sine + (1 << 14)) >> 15, 14)
    out_q = sat((quadrature * cosine - in_phase * sine + (1 << 14)) >> 15, 14)
    return out_i, out_q


# LOOP FILTER AND LOCK DETECTOR

def term(value, shift):
    return 0 if shift == 15 else value >> shift


class LoopFilter:
    def __init__(self, stepping="A"):
        self.stepping = stepping
        self.reset()

    def reset(self):
        self.kp_t = self.ki_t = self.kp_c = self.ki_c = 15
        self.lock_window = 0
        self.pt = self.it = self.pc = self.ic = 0
        self.count = 0
        self.lock = 0

    def load(self, settings):
        self.kp_t = settings.kp_t
        self.ki_t = settings.ki_t
        self.kp_c = settings.kp_c
        self.ki_c = settings.ki_c
        self.lock_window = settings.lock_window

    def proportional_timing(self, value):
        if self.stepping == "B" and self.kp_t != 15:
            return round_half_even_shift(value, self.kp_t)
        return term(value, self.kp_t)

    def apply(self, word):
        _, timing, carrier = unpack_error(word)
        scaled_timing = timing << 10
        scaled_carrier = carrier << 10
        self.pt = self.proportional_timing(scaled_timing)
        self.it = sat(self.it + term(scaled_timing, self.ki_t), 24)
        self.pc = term(scaled_carrier, self.kp_c)
        self.ic = sat(self.ic + term(scaled_carrier, self.ki_c), 24)

        if abs(timing) <= self.lock_window and abs(carrier) <= self.lock_window:
            self.count = min(self.count + 1, 31)
        else:
            self.count = self.count - 8 if self.count >= 8 else 0
        if self.count == 31:
            self.lock = 1
        elif self.count == 0:
            self.lock = 0

    def timing_correction(self):
        return sat(self.pt + self.it, 24)

    def carrier_correction(self):
        return sat(self.pc + self.ic, 24)


# ONE CHANNEL

class Channel:
    def __init__(self, number=0, taps=HB_TAPS, stepping="A"):
        self.number = number
        self.cic = CicDecimator()
        self.halfband = HalfbandDecimator(taps)
        self.timing = TimingNco()
        self.farrow = FarrowInterpolator()
        self.carrier = CarrierNco()
        self.loop = LoopFilter(stepping)
        self.bursts = 0
        self.last_step = None
        self.last_frequency = None

    def burst_step(self, settings):
        corrected = settings.tstep + self.loop.timing_correction()
        return min(max(corrected, 0x400000), MASK24)

    def burst_frequency(self, settings):
        return (settings.cfreq + self.loop.carrier_correction()) & MASK24

    def burst(self, samples, settings):
        """Process 16 samples (I, Q) of this channel and return its outputs (I, Q)."""
        if len(samples) != BURST_LENGTH:
            raise ValueError("a burst holds exactly 16 samples")
        self.loop.load(settings)
        step = self.burst_step(settings)
        frequency = self.burst_frequency(settings)
        self.last_step = step
        self.last_frequency = frequency

        outputs = []
        for sample in samples:
            decimated = self.cic.step(sample, settings.cic_ratio)
            if decimated is None:
                continue
            filtered = self.halfband.step(decimated, settings.hb_bypass)
            if filtered is None:
                continue
            strobe, mu = self.timing.step(step, settings.trecip)
            interpolated = self.farrow.step(filtered, strobe, mu)
            phase = self.carrier.step(strobe, frequency)
            if strobe:
                outputs.append(derotate(interpolated, phase))
        self.bursts += 1
        return outputs

    def apply_error(self, word):
        self.loop.apply(word)


def run_channel(settings, samples, channel=None, error_source=None, trace=None):
    """Run one channel's samples burst by burst under the closed-loop rule.

    error_source is None (open loop), a sequence of error words (one per
    output, applied in order), or a callable that takes the outputs produced
    so far as (I, Q) pairs and returns the (timing, carrier) error of the
    newest one. The error words of a burst's outputs are all applied before
    the next burst. Trailing samples that do not fill a burst are dropped.
    Returns (output words, error words, channel).
    """
    if not isinstance(settings, Settings):
        settings = Settings(settings)
    if channel is None:
        channel = Channel()
    outputs = []
    output_words = []
    error_words = []
    whole = len(samples) - len(samples) % BURST_LENGTH

    for start in range(0, whole, BURST_LENGTH):
        produced = channel.burst(samples[start:start + BURST_LENGTH], settings)
        if trace is not None:
            trace.append((channel.bursts - 1, channel.last_step, channel.last_frequency, len(produced)))
        for sample in produced:
            outputs.append(sample)
            output_words.append(pack_sample(channel.number, *sample))
            if error_source is None:
                continue
            if callable(error_source):
                timing, carrier = error_source(outputs)
                word = pack_error(channel.number, timing, carrier)
            else:
                word = error_source[len(outputs) - 1]
            error_words.append(word)
            channel.apply_error(word)
    return output_words, error_words, channel


def run_lane(channel_settings, enables, input_words, error_sources=None, taps=HB_TAPS, stepping="A",
             changes=None):
    """Run one lane from its input stream.

    channel_settings holds six lists of settings words, enables is the lane's
    six-bit enable field and error_sources an optional list of six error
    sources as in run_channel. Words tagged 6 or 7 and words of disabled
    channels are discarded. changes maps a word index to the enable field
    that holds from that word on. A channel that is disabled loses the
    samples of its unfinished burst; its whole bursts are taken to have run
    before the change. Returns a list of six (output words, error words,
    channel) tuples.
    """
    streams = [[] for _ in range(CHANNELS)]
    changes = changes or {}
    for index, word in enumerate(input_words):
        if index in changes:
            disabled = enables & ~changes[index]
            enables = changes[index]
            for channel in range(CHANNELS):
                if (disabled >> channel) & 1:
                    stream = streams[channel]
                    del stream[len(stream) - len(stream) % BURST_LENGTH:]
        channel, in_phase, quadrature = unpack_sample(word)
        if channel < CHANNELS and (enables >> channel) & 1:
            streams[channel].append((in_phase, quadrature))

    results = []
    for number in range(CHANNELS):
        source = error_sources[number] if error_sources else None
        state = Channel(number, taps, stepping)
        results.append(run_channel(channel_settings[number], streams[number], state, source))
    return results


# BACK END ERROR DETECTOR

def decision_errors(outputs, level=2400, timing_shift=13, carrier_shift=2):
    """Gardner-like timing error and decision-directed carrier error of the newest output."""
    in_phase, quadrature = outputs[-1]
    if len(outputs) >= 3:
        previous_i, previous_q = outputs[-2]
        older_i, older_q = outputs[-3]
        timing = ((older_i - in_phase) * previous_i + (older_q - quadrature) * previous_q) >> timing_shift
    else:
        timing = 0
    decided_i = level if in_phase >= 0 else -level
    decided_q = level if quadrature >= 0 else -level
    carrier = (quadrature * decided_i - in_phase * decided_q) >> (11 + carrier_shift)
    return sat(timing, 14), sat(carrier, 14)


# RESET RELEASE
# Counted in clk_dsp edges from the release of dsp_rst_n: the two-flop synchronizer, the lanes'
# synchronous reset register, the sweep of the state words on the fuller bank pair, and the
# ready port flip-flops. Test mode takes the reset from the port around the first two.

SYNC_STAGES = 2
BANK_PAIRS = 2
WORD_BITS = 128


def state_bits(taps=HB_TAPS):
    return 110 + (32 * (taps - 1) + 1) + 24 + 96 + 24


def state_words(taps=HB_TAPS):
    return -(-state_bits(taps) // WORD_BITS)


def sweep_cycles(taps=HB_TAPS):
    return CHANNELS * -(-state_words(taps) // BANK_PAIRS)


def release_edges(taps=HB_TAPS, test_mode=False):
    """Edge after the release of dsp_rst_n (the first edge is 1) at which inN_ready and errN_ready rise."""
    reset_stages = 0 if test_mode else SYNC_STAGES + 1
    return reset_stages + sweep_cycles(taps) + 1


# REGISTER FILE

OKAY = 0
ERROR = 1


class RegisterFile:
    """AHB register behaviour at transfer level: ID, CONTROL, STATUS and the settings windows."""

    def __init__(self, stepping="A"):
        self.stepping = stepping
        self.settings = {}  # (lane, channel, offset) -> word
        self.known = {}  # bits written since power-up
        self.control = 0
        self.lock_held = [0, 0]
        self.loss = [0, 0]
        self.dsp_ready = 1

    # resets and lane inputs

    def hreset(self):
        self.control = 0
        self.lock_held = [0, 0]
        self.loss = [0, 0]

    def dsp_reset(self):
        self.dsp_ready = 0
        self.update_lock(0, 0)
        self.update_lock(1, 0)

    def dsp_release(self):
        self.dsp_ready = 1

    def update_lock(self, lane, bits, clearing=False):
        """One hclk cycle in which the lane's synchronized lock bits are bits.

        clearing is a write of 1 to the lane's loss flag in the same cycle; a loss
        in that cycle leaves the flag set.
        """
        enables = (self.control >> (8 * lane)) & 0x3F
        falling = enables & self.lock_held[lane] & ~bits & 0x3F
        if self.stepping == "B":
            if clearing:
                self.loss[lane] = 0
            if falling:
                self.loss[lane] = 1
        self.lock_held[lane] = bits & 0x3F

    # register contents

    @property
    def status(self):
        return (self.lock_held[0] | self.lock_held[1] << 8
                | self.loss[0] << 16 | self.loss[1] << 17 | self.dsp_ready << 24)

    @staticmethod
    def settings_location(address):
        for lane, base in ((0, 0x400), (1, 0x600)):
            if base <= address < base + 0x40 * CHANNELS:
                return lane, (address - base) >> 6, address & 0x3C
        return None

    def settings_window(self, lane, channel):
        words = []
        for offset in range(0, 0x40, 4):
            location = (lane, channel, offset)
            known = self.known.get(location, 0) == 0xFFFFFFFF
            words.append(self.settings[location] if known else None)
        return words

    def lane_enables(self, lane):
        return (self.control >> (8 * lane)) & 0x3F

    # transfers

    def access(self, address, size, write, data=0):
        """One AHB transfer; returns (response, read data).

        size is hsize (0 byte, 1 halfword, 2 word) and data the whole hwdata
        bus. A read returns the whole register, or None for a settings word
        not yet written in full since power-up.
        """
        address &= 0xFFF
        if size > 2 or address % (1 << size):
            return ERROR, 0
        mask = ((1 << (8 << size)) - 1) << (8 * (address & 3))
        word_address = address & ~3
        location = self.settings_location(word_address)

        if location is not None:
            if not self.dsp_ready:
                return ERROR, 0
            old = self.settings.get(location, 0)
            known = self.known.get(location, 0)
            if not write:
                return OKAY, old if known == 0xFFFFFFFF else None
            self.settings[location] = (old & ~mask) | (data & mask)
            self.known[location] = known | mask
            return OKAY, 0

        if word_address == 0x000:
            return OKAY, 0 if write else ID_VALUE
        if word_address == 0x004:
            if write:
                self.control = ((self.control & ~mask) | (data & mask)) & 0x3F3F
                return OKAY, 0
            return OKAY, self.control
        if word_address == 0x008:
            if write:
                if self.stepping == "B":
                    cleared = data & mask
                    for lane in range(2):
                        if (cleared >> (16 + lane)) & 1:
                            self.loss[lane] = 0
                return OKAY, 0
            return OKAY, self.status
        return OKAY, 0
