# Beitbridge-MNAV reference model

from dataclasses import dataclass, field

ELEMENTS = 12
PAIRS = 6
RANGE_BLOCKS = 8
BLOCKS = PAIRS * RANGE_BLOCKS
SAMPLES = 256
BLOCK_LENGTH = 32
MAX_LAG = 16
LAGS = 2 * MAX_LAG + 1
EMPTY = -32768
BANK_WORDS = 512

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

STATUS_VALID = 0
STATUS_FILL = 1
STATUS_INCOMPLETE = 2
STATUS_ZERO_WEIGHT = 3
STATUS_SINGULAR = 4
STATUS_OVERFLOW = 5
STATUS_TOO_FEW_BLOCKS = 6

ERROR_BAD_TAG = 1
ERROR_EXTRA = 2
ERROR_SHORT = 4

ID_BASE = 0x4D4E0200

# Register fields
MIN_BLOCKS_MASK = 0x3F


class WidthError(ArithmeticError):
    pass


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError(f"{name} = {value} does not fit {bits} bits signed")
    return value


def check_unsigned(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise WidthError(f"{name} = {value} does not fit {bits} bits unsigned")
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


# Sample arithmetic

def unpack_sample(tdata):
    return to_signed(tdata, 16), to_signed(tdata >> 16, 16)


def pack_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def envelope(i, q):
    a, b = abs(i), abs(q)
    return check_unsigned(max(a, b) + (min(a, b) >> 2), 16, "env")


def log_code(x):
    e = x.bit_length() - 1
    return 256 * e + ((x << 8 >> e) & 0xFF)


def lag_score(c, v):
    if c == 0:
        return EMPTY
    return check_signed(2 * log_code(c) - log_code(v), 16, "S")


# Coarse pass

def coarse_scores(env_p, env_t, block):
    base = BLOCK_LENGTH * block
    scores = []
    for lag in range(-MAX_LAG, MAX_LAG + 1):
        c = 0
        v = 0
        for i in range(BLOCK_LENGTH):
            index = base + i + lag
            et = env_t[index] if 0 <= index < SAMPLES else 0
            c += env_p[base + i] * et
            v += et * et
        check_unsigned(c, 37, "C")
        check_unsigned(v, 37, "V")
        scores.append(lag_score(c, v))
    return scores


def find_peak(scores):
    best = 0
    for index in range(1, LAGS):
        if scores[index] > scores[best]:
            best = index
    if scores[best] == EMPTY:
        return 0
    return best - MAX_LAG


def neighbour_scores(scores, lag):
    index = lag + MAX_LAG
    below = scores[index - 1] if index > 0 else EMPTY
    above = scores[index + 1] if index < LAGS - 1 else EMPTY
    return below, above


# The vertex of the parabola through (-1, Sm), (0, S), (+1, Sp) lies toward the
# larger neighbour, so the numerator is Sp - Sm.
def interpolate(peak, below, above):
    if EMPTY in (peak, below, above):
        return 0
    return divide_toward_zero(128 * (above - below), 2 * peak - below - above)


# Fine pass

def fine_sums(p_samples, t_samples, block, lag):
    base = BLOCK_LENGTH * block
    xr = xi = ep = et = 0
    for i in range(BLOCK_LENGTH):
        pi, pq = p_samples[base + i]
        index = base + i + lag
        ti, tq = t_samples[index] if 0 <= index < SAMPLES else (0, 0)
        xr += pi * ti + pq * tq
        xi += pq * ti - pi * tq
        ep += pi * pi + pq * pq
        et += ti * ti + tq * tq
    check_signed(xr, 38, "Xr")
    check_signed(xi, 38, "Xi")
    check_unsigned(ep, 37, "EP")
    check_unsigned(et, 37, "ET")
    return xr, xi, ep, et


def cordic_phase(xr, xi):
    # Normalize to 18 bits
    shift = 0
    while not (-131072 <= xr >> shift < 131072 and -131072 <= xi >> shift < 131072):
        shift += 1
    x = xr >> shift
    y = xi >> shift

    # Fold into the right half-plane
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768

    # Rotate onto the x axis
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        check_signed(x, 21, "CORDIC x")
        check_signed(y, 21, "CORDIC y")
    return z % 65536


def fine_delay(phi, d, carrier, scale):
    u = ((carrier * d) >> 4) % 65536
    r = to_signed(phi - u, 16)
    return check_signed(d + ((r * scale) >> 20), 16, "tau")


def coherence_weight(xr, xi, ep, et, floor):
    product = ep * et
    if product == 0 or product < floor << 32:
        return 0
    return min(65535, (65536 * (xr * xr + xi * xi)) // product)


# Motion fit

@dataclass
class Fit:
    status: int
    sway: int
    yaw: int
    total_weight: int
    weighted_blocks: int


def solve_motion(taus, weights, coefficients, min_blocks=0):
    # Accumulate the normal equations
    a11 = a12 = a22 = b1 = b2 = total = 0
    for n in range(BLOCKS):
        gs, gy = coefficients[n]
        w = weights[n]
        ps = check_signed((w * gs) >> 16, 16, "ps")
        py = check_signed((w * gy) >> 16, 16, "py")
        a11 += ps * gs
        a12 += ps * gy
        a22 += py * gy
        b1 += ps * taus[n]
        b2 += py * taus[n]
        total += w
        for name, value in (("A11", a11), ("A12", a12), ("A22", a22), ("B1", b1), ("B2", b2)):
            check_signed(value, 38, name)
    check_unsigned(total, 22, "W")
    weighted = sum(1 for w in weights if w > 0)

    # Solve and classify
    det = a11 * a22 - a12 * a12
    ns = a22 * b1 - a12 * b2
    ny = a11 * b2 - a12 * b1

    if total == 0:
        status = STATUS_ZERO_WEIGHT
    elif weighted < min_blocks:
        status = STATUS_TOO_FEW_BLOCKS
    elif det <= 0:
        status = STATUS_SINGULAR
    elif abs(ns) >= det << 15 or abs(ny) >= det << 15:
        status = STATUS_OVERFLOW
    else:
        sway = check_signed(divide_toward_zero(ns * 65536, det), 32, "sway")
        yaw = check_signed(divide_toward_zero(ny * 65536, det), 32, "yaw")
        return Fit(STATUS_VALID, sway, yaw, total, weighted)
    return Fit(status, 0, 0, total, weighted)


# Configuration

@dataclass
class Config:
    carrier: int = 0
    scale: int = 0
    floor: int = 0
    coef_words: list = field(default_factory=lambda: [0] * BLOCKS)
    min_blocks: int = 0

    @property
    def coefficients(self):
        return [(to_signed(word, 16), to_signed(word >> 16, 16)) for word in self.coef_words]

    # The words of a case's .cfg.hex file. MIN_BLOCKS is not among them: it came
    # with release 1.2, the cases made before keep their files, and every case
    # file is made with MIN_BLOCKS at its reset value 0. The runs of the
    # min_blocks_status test give their own values (make_cases.py).
    def words(self):
        return [self.carrier & 0xFFFF, self.scale & 0xFFFF, self.floor & 0xFFFFFFFF] + [
            word & 0xFFFFFFFF for word in self.coef_words]


def coef_word(gs, gy):
    return ((gy & 0xFFFF) << 16) | (gs & 0xFFFF)


@dataclass
class BlockResult:
    n: int
    lag: int
    delta: int
    d: int
    xr: int
    xi: int
    ep: int
    et: int
    phi: int
    tau: int
    w: int
    scores: list

    @property
    def register(self):
        return ((self.w & 0xFFFF) << 16) | (self.tau & 0xFFFF)


def process_block(p_samples, t_samples, env_p, env_t, n, config):
    block = n % RANGE_BLOCKS
    scores = coarse_scores(env_p, env_t, block)
    lag = find_peak(scores)
    below, above = neighbour_scores(scores, lag)
    delta = interpolate(scores[lag + MAX_LAG], below, above)
    d = 256 * lag + delta

    xr, xi, ep, et = fine_sums(p_samples, t_samples, block, lag)
    phi = cordic_phase(xr, xi)
    tau = fine_delay(phi, d, config.carrier, config.scale)
    w = coherence_weight(xr, xi, ep, et, config.floor)
    return BlockResult(n, lag, delta, d, xr, xi, ep, et, phi, tau, w, scores)


def process_pairs(previous_leading, trailing, config):
    results = []
    for k in range(PAIRS):
        p_samples = previous_leading[k]
        t_samples = trailing[k]
        env_p = [envelope(i, q) for i, q in p_samples]
        env_t = [envelope(i, q) for i, q in t_samples]
        for b in range(RANGE_BLOCKS):
            results.append(process_block(p_samples, t_samples, env_p, env_t,
                                         RANGE_BLOCKS * k + b, config))
    return results


# Estimator with capture, roles and registers

@dataclass
class Packet:
    words: list
    status: int
    errors: int = 0
    blocks: list = None
    fit: Fit = None

    @property
    def sequence(self):
        return self.words[0] & 0xFFFF


class Estimator:
    def __init__(self, config=None, lanes=8):
        self.config = config or Config()
        self.lanes = lanes
        self.enabled = False
        self.block_registers = [0] * BLOCKS
        self.last_words = [0, 0, 0, 0]
        self.errors_register = 0
        self.core_reset()

    def core_reset(self):
        self.sets = [[[0] * BANK_WORDS for _ in range(3)] for _ in range(3)]
        self.role_p, self.role_t, self.role_l = 0, 1, 2
        self.p_valid = False
        self.sequence = 0
        self.clear_capture()

    def fabric_reset(self):
        self.block_registers = [0] * BLOCKS
        self.last_words = [0, 0, 0, 0]
        self.errors_register = 0
        self.config = Config()
        self.set_enable(False)

    def set_enable(self, value):
        if self.enabled and not value:
            self.clear_capture()
            self.p_valid = False
            self.sequence = 0
        self.enabled = value

    def clear_capture(self):
        self.counts = [0] * ELEMENTS
        self.dropped = 0

    # Capture

    def beat(self, tdata, tuser, tlast):
        if not self.enabled:
            raise RuntimeError("echo beat offered while the estimator is disabled")
        tdata, tuser, tlast = int(tdata), int(tuser), int(tlast)

        # Store or drop the beat
        if tuser >= ELEMENTS:
            self.dropped |= ERROR_BAD_TAG
        elif self.counts[tuser] >= SAMPLES:
            self.dropped |= ERROR_EXTRA
        else:
            role = self.role_t if tuser < PAIRS else self.role_l
            bank = (tuser % PAIRS) // 2
            address = ((tuser % 2) << 8) | self.counts[tuser]
            self.sets[role][bank][address] = tdata & 0xFFFFFFFF
            self.counts[tuser] += 1

        if tlast:
            return self.finish_ping()
        return None

    def beat_word(self, word):
        return self.beat(word & 0xFFFFFFFF, (word >> 32) & 0xF, (word >> 36) & 1)

    def element_samples(self, role, element):
        bank = self.sets[role][(element % PAIRS) // 2]
        offset = (element % 2) << 8
        return [unpack_sample(bank[offset + s]) for s in range(SAMPLES)]

    # Finish a ping

    def finish_ping(self):
        # Classify the ping
        errors = self.dropped
        if any(count < SAMPLES for count in self.counts):
            errors |= ERROR_SHORT
        self.clear_capture()

        # Process, fill or discard
        blocks = None
        fit = None
        if errors:
            status = STATUS_INCOMPLETE
            self.p_valid = False
            self.errors_register = errors
        elif not self.p_valid:
            status = STATUS_FILL
            self.rotate()
            self.p_valid = True
        else:
            previous = [self.element_samples(self.role_p, PAIRS + k) for k in range(PAIRS)]
            trailing = [self.element_samples(self.role_t, k) for k in range(PAIRS)]
            blocks = process_pairs(previous, trailing, self.config)
            for result in blocks:
                self.block_registers[result.n] = result.register
            fit = solve_motion([r.tau for r in blocks], [r.w for r in blocks],
                               self.config.coefficients, self.config.min_blocks & MIN_BLOCKS_MASK)
            status = fit.status
            self.rotate()

        # Build the packet
        header = (self.sequence & 0xFFFF) | (status << 16)
        if fit is None:
            words = [header, 0, 0, 0]
        else:
            header |= fit.weighted_blocks << 24
            words = [header, fit.sway & 0xFFFFFFFF, fit.yaw & 0xFFFFFFFF, fit.total_weight]
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.last_words = list(words)
        return Packet(words, status, errors, blocks, fit)

    def rotate(self):
        self.role_p, self.role_t, self.role_l = self.role_l, self.role_p, self.role_t

    # Register view

    def read_register(self, address):
        if address == 0x000:
            return ID_BASE | self.lanes
        if address == 0x010:
            return self.config.carrier & 0xFFFF
        if address == 0x014:
            return self.config.scale & 0xFFFF
        if address == 0x018:
            return self.config.floor & 0xFFFFFFFF
        if address == 0x01C:
            return self.config.min_blocks & MIN_BLOCKS_MASK
        if 0x020 <= address <= 0x02C:
            return self.last_words[(address - 0x020) // 4]
        if address == 0x030:
            return self.errors_register
        if 0x100 <= address < 0x100 + 4 * BLOCKS:
            return self.config.coef_words[(address - 0x100) // 4]
        if 0x200 <= address < 0x200 + 4 * BLOCKS:
            return self.block_registers[(address - 0x200) // 4]
        return 0

    # A write to a configuration register: False for the ERROR response of a
    # write while locked, which changes nothing. The model's lock is ENABLE
    # alone, since it has no core state that outlives ENABLE.
    def write_config_register(self, address, value):
        value &= 0xFFFFFFFF
        if self.enabled:
            return False
        if address == 0x010:
            self.config.carrier = value & 0xFFFF
        elif address == 0x014:
            self.config.scale = value & 0xFFFF
        elif address == 0x018:
            self.config.floor = value
        elif address == 0x01C:
            self.config.min_blocks = value & MIN_BLOCKS_MASK
        elif 0x100 <= address < 0x100 + 4 * BLOCKS:
            self.config.coef_words[(address - 0x100) // 4] = value
        else:
            raise ValueError(f"0x{address:03x} is not a configuration register")
        return True
