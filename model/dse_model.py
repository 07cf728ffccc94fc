# Reference model of the displacement and strain estimator

import math
from dataclasses import dataclass, field

FIR_TAPS = 16
RESULT_LATENCY = 640
FRAME_CYCLES = 96
RF_INTERVAL = 3

ALPHA = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
SINE = [int(math.floor(32767 * math.sin(2 * math.pi * a / 1024) + 0.5)) for a in range(1024)]


def sat16(value):
    return max(-32768, min(32767, value))


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def clamp(value, limit):
    return max(-limit, min(limit, value))


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def angle(x_in, y_in, skip_zero_vector=False):
    magnitude = max(abs(x_in), abs(y_in))
    if magnitude == 0 and not skip_zero_vector:
        return 0

    # Normalize to 16 bits
    shift = max(0, magnitude.bit_length() - 16)
    x0 = x_in >> shift
    y0 = y_in >> shift

    # Pre-rotate into the right half-plane
    if x0 < 0:
        x, y, z = -x0, -y0, 32768
    else:
        x, y, z = x0, y0, 0

    # Vectoring iterations
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ALPHA[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ALPHA[i]
    return wrap16(z)


@dataclass
class Config:
    enable: int = 1
    freq: int = 0x1CDF
    windows: int = 256
    quality_threshold: int = 0x80
    alias_threshold: int = 0x2000
    taps: list = field(default_factory=lambda: [0] * FIR_TAPS)

    @property
    def samples(self):
        return 8 * (self.windows + 1)

    @property
    def rf_samples(self):
        return 32 * (self.windows + 1)

    def key(self):
        return (self.enable, self.freq, self.windows, self.quality_threshold,
                self.alias_threshold, tuple(self.taps))


def default_taps(count=FIR_TAPS):
    # Windowed sinc, cut-off at a quarter of the RF Nyquist band, unity gain
    centre = (count - 1) / 2
    raw = []
    for t in range(count):
        x = t - centre
        sinc = 1.0 if x == 0 else math.sin(math.pi * x / 4) / (math.pi * x / 4)
        window = 0.54 - 0.46 * math.cos(2 * math.pi * t / (count - 1))
        raw.append(sinc * window)
    total = sum(raw)
    return [int(math.floor(32768 * v / total + 0.5)) for v in raw]


def mix(freq, rf):
    xi = []
    xq = []
    for n, sample in enumerate(rf):
        sample = int(sample)
        index = ((freq * n) & 0xFFFF) >> 6
        cosine = SINE[(index + 256) % 1024]
        sine = SINE[index]
        xi.append((sample * cosine) >> 15)
        xq.append((sample * -sine) >> 15)
    return xi, xq


def decimate(taps, xi, xq, count):
    baseband = []
    for m in range(count):
        acc_i = 0
        acc_q = 0
        for t, h in enumerate(taps):
            n = 4 * m + 3 - t
            if n >= 0:
                acc_i += h * xi[n]
                acc_q += h * xq[n]
        baseband.append((sat16(acc_i >> 15), sat16(acc_q >> 15)))
    return baseband


def baseband(config, rf):
    xi, xq = mix(config.freq, rf)
    return decimate(config.taps, xi, xq, len(rf) // 4)


def pack(sample):
    i, q = sample
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack(word):
    return wrap16(word >> 16), wrap16(word)


def reciprocal(config, current, k, skip_zero_vector=False):
    are = 0
    aim = 0
    for m in range(8 * k, 8 * k + 15):
        i0, q0 = current[m]
        i1, q1 = current[m + 1]
        are += i1 * i0 + q1 * q0
        aim += q1 * i0 - i1 * q0
    psi = angle(are, aim, skip_zero_vector)
    f = max(psi + 4 * config.freq, 1024)
    return (1 << 24) // f


def strain(displacements):
    count = len(displacements)
    result = []
    for k in range(count):
        window = range(max(0, k - 3), min(count - 1, k + 3) + 1)
        n = len(window)
        sx = sum(j - k for j in window)
        sxx = sum((j - k) ** 2 for j in window)
        sy = sum(displacements[j] for j in window)
        sxy = sum((j - k) * displacements[j] for j in window)
        numerator = n * sxy - sx * sy
        denominator = n * sxx - sx * sx
        if denominator == 0:
            result.append(0)
        else:
            result.append(sat16(trunc_div(8 * numerator, denominator)))
    return result


@dataclass
class Pass:
    offset: int
    phase: int
    delta: int
    displacement: int
    shift: int
    quality: int
    low: bool
    near: bool
    realign: bool
    power: int = 0
    norm: int = 0


@dataclass
class Result:
    window: int
    displacement: int
    strain: int
    quality: int
    spare: int
    first: int
    last_rf: int
    passes: int = 0
    underrun: bool = False
    seed: int = 0
    final_offset: int = 0
    low: bool = False
    clipped: bool = False
    power: int = 0
    norm: int = 0


@dataclass
class LineOutput:
    processed: bool
    writeback: list = field(default_factory=list)
    results: list = field(default_factory=list)
    windows: int = 0


# Faults for the self-test: nco_sign scales the NCO-term removal (0 drops it,
# -1 flips it), keep_seed_offset keeps the offset that clipping replaces, and
# skip_zero_vector lets the estimator's angle iterate on a zero vector
class LaneModel:

    def __init__(self, revision="A", nco_sign=1, keep_seed_offset=False, skip_zero_vector=False):
        self.revision = revision
        self.nco_sign = nco_sign
        self.keep_seed_offset = keep_seed_offset
        self.skip_zero_vector = skip_zero_vector
        self.limit = 16 if revision == "B" else 32
        self.reset()

    def reset(self):
        self.seed_offset = [0] * 256
        self.seed_quality = [0] * 256
        self.seeds_valid = False
        self.previous_windows = None

    def state(self):
        return (tuple(self.seed_offset), tuple(self.seed_quality),
                self.seeds_valid, self.previous_windows)

    def copy(self):
        other = LaneModel(self.revision, self.nco_sign, self.keep_seed_offset, self.skip_zero_vector)
        other.seed_offset = list(self.seed_offset)
        other.seed_quality = list(self.seed_quality)
        other.seeds_valid = self.seeds_valid
        other.previous_windows = self.previous_windows
        return other

    def track_pass(self, config, current, reference, m0, offset, reciprocal_value, number):
        n_samples = config.samples

        # Clip the reference start to the line
        start = min(max(m0 - offset, 0), n_samples - 16)
        clipped = start != m0 - offset
        if not self.keep_seed_offset:
            offset = m0 - start

        # Correlate current against reference
        cre = cim = ec = er = 0
        for i in range(16):
            ic, qc = current[m0 + i]
            ir, qr = reference[start + i]
            cre += ir * ic + qr * qc
            cim += qr * ic - ir * qc
            ec += ic * ic + qc * qc
            er += ir * ir + qr * qr

        # Quality as squared normalized correlation
        shift = max(0, max(ec, er).bit_length() - 16)
        power = (cre >> shift) ** 2 + (cim >> shift) ** 2
        norm = (ec >> shift) * (er >> shift)
        quality = 0 if norm == 0 else min(255, (256 * power) // norm)
        low = norm == 0 or 256 * power < config.quality_threshold * norm

        # Remove the NCO advance over the offset, then scale
        phase = wrap16(angle(cre, cim) - self.nco_sign * 4 * config.freq * offset)
        delta = (phase * reciprocal_value) >> 16
        displacement = 256 * offset + delta
        whole = (delta + 128) >> 8

        # Decide on realignment
        near = abs(phase) >= config.alias_threshold
        trigger = near or (self.revision == "B" and low)
        target = clamp(offset + whole, self.limit)
        realign = trigger and whole != 0 and number < 3 and target != offset
        return Pass(offset, phase, delta, displacement, whole, quality, low, near, realign, power, norm), clipped

    # Process one line: the RF samples received, the paired reference line and
    # optional underrun flags per window
    def run_line(self, config, rf, reference, underrun=None):
        if config is None or not config.enable:
            return LineOutput(processed=False)

        windows_cfg = config.windows
        n_samples = config.samples
        received = min(len(rf), config.rf_samples)

        # Invalidate seeds on a change of line length
        if self.previous_windows is not None and self.previous_windows != windows_cfg:
            self.seeds_valid = False
        self.previous_windows = windows_cfg

        # Mixer, decimator and write-back
        baseband_count = received // 4
        current = baseband(config, rf[:received])[:baseband_count]
        output = LineOutput(processed=True)
        output.writeback = [pack(s) for s in current]

        windows = 0
        while windows < windows_cfg and 32 * windows + 63 < received:
            windows += 1
        output.windows = windows
        ref_samples = [unpack(w) for w in reference]

        previous_final = 0
        previous_low = True
        finals = []
        for k in range(windows):
            m0 = 8 * k

            # Choose the seed offset
            if k > 0 and not previous_low:
                seed = previous_final
            elif self.seeds_valid and self.seed_quality[k] >= config.quality_threshold:
                seed = self.seed_offset[k]
            else:
                seed = 0
            seed = clamp(seed, self.limit)

            result = Result(window=k, displacement=0, strain=0, quality=0, spare=0,
                            first=int(k == 0), last_rf=32 * k + 63, seed=seed)
            if underrun is not None and underrun[k]:
                result.displacement = sat16(256 * seed)
                result.underrun = True
                result.final_offset = seed
                result.low = True
            else:
                recip = reciprocal(config, current, k, self.skip_zero_vector)
                offset = seed
                for number in (1, 2, 3):
                    step, clipped = self.track_pass(config, current, ref_samples, m0, offset, recip, number)
                    result.passes = number
                    result.clipped |= clipped
                    if step.realign:
                        if step.low and not step.near:
                            result.spare = 1 if self.revision == "B" else 0
                        offset = clamp(step.offset + step.shift, self.limit)
                        continue
                    result.displacement = sat16(step.displacement)
                    result.quality = step.quality
                    result.power = step.power
                    result.norm = step.norm
                    result.final_offset = clamp(step.offset + step.shift, self.limit)
                    result.low = step.low
                    break

            # Store the seed for the next line
            self.seed_offset[k] = result.final_offset
            self.seed_quality[k] = result.quality
            previous_final = result.final_offset
            previous_low = result.low
            finals.append(result)

        if windows == windows_cfg:
            self.seeds_valid = True

        for result, value in zip(finals, strain([r.displacement for r in finals])):
            result.strain = value
        output.results = finals
        return output


def reach(config, k, revision="A"):
    # Both revisions wait for the reach of the clamp of 32
    return min(8 * k + 47, config.samples - 1)


# Flag every window whose reach arrived after its deadline, with arrival[s] the
# port cycle of reference word s counted from RF sample 0
def underrun_flags(config, windows, arrival, revision="A"):
    flags = []
    for k in range(windows):
        deadline = RF_INTERVAL * (32 * k + 63) + 32
        flags.append(arrival[reach(config, k, revision)] > deadline)
    return flags


def lead_deadline(config, s):
    # Latest port cycle of reference word s, relative to RF sample 0
    m = max(0, s - 48)
    return RF_INTERVAL * (4 * m + 3)
