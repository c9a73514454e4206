# COYPU-RCB reference model

TAPS = 7
MIX_CONSTANT = 23170
INTERP_DELAY = 4
LATENCY_CYCLES = 14
REFERENCE_PERIOD = 16
RECORD_CYCLES = 2048
RECORD_UPDATES = 128
BANKS = 8

INTERP_COEFFS = {
    1: [-87, 463, -1420, 4586, 14638, -2424, 833, -228],
    2: [-209, 887, -2612, 10114, 10114, -2612, 887, -209],
    3: [-228, 833, -2424, 14638, 4586, -1420, 463, -87],
}

SEED_TABLE = [
    32264, 31301, 30394, 29537, 28728, 27962, 27236, 26546,
    25891, 25267, 24672, 24105, 23564, 23046, 22550, 22075,
    21620, 21183, 20764, 20361, 19973, 19600, 19240, 18893,
    18559, 18236, 17924, 17623, 17332, 17050, 16777, 16513,
]

# Word widths, signed unless named unsigned
WIDTH_SAMPLE = 12
WIDTH_EQUALIZER = 14
WIDTH_INTERPOLATOR = 14
WIDTH_OUTPUT = 14
WIDTH_REFERENCE = 14
WIDTH_ACTIVE_TAP = 12
WIDTH_TRAINED_TAP = 20
WIDTH_REGRESSOR = 13
WIDTH_PREDICTION = 29
WIDTH_ERROR = 30
WIDTH_POWER = 28
WIDTH_RECIPROCAL = 16
WIDTH_STEP = 46
WIDTH_DELTA_PRODUCT = 59
TRAINED_TAP_FRACTION = 8
STEP_SHIFT_BASE = 7

UNITY_TAP = 1 << 10


# Rounding and saturation

def rne(x, s):
    """x / 2**s rounded to the nearest integer, ties to even."""
    if s == 0:
        return x
    quotient = x >> s
    remainder = x - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat(x, n):
    """x clamped to the n-bit signed range."""
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    if x > high:
        return high
    if x < low:
        return low
    return x


def fits_signed(x, n):
    return -(1 << (n - 1)) <= x < (1 << (n - 1))


def fits_unsigned(x, n):
    return 0 <= x < (1 << n)


def to_field(x, n):
    """Two's complement bit pattern of x in n bits."""
    return x & ((1 << n) - 1)


def from_field(value, n):
    """Signed value of an n-bit two's complement field."""
    value &= (1 << n) - 1
    if value >> (n - 1):
        return value - (1 << n)
    return value


def _check_width(name, value, width, signed=True):
    inside = fits_signed(value, width) if signed else fits_unsigned(value, width)
    if not inside:
        raise OverflowError(f"{name} = {value} exceeds {width} bits")


# Tap sets

def unity_taps(taps=TAPS):
    """Active taps after a core reset: real part of tap 0 at unity."""
    return [(UNITY_TAP, 0)] + [(0, 0)] * (taps - 1)


def constant_taps(tap_set):
    """tap_for function of a set that never changes."""
    return lambda i, m: tap_set[i]


def switched_taps(old_set, new_set, n0):
    """tap_for function of a switch at sample boundary n0.

    Tap i uses the new set for the products of samples n0 - i and later, so
    every equalizer output from eq[n0] on uses the new set alone.
    """
    return lambda i, m: new_set[i] if m >= n0 - i else old_set[i]


def _as_tap_for(taps_or_function):
    if callable(taps_or_function):
        return taps_or_function
    return constant_taps(list(taps_or_function))


# Reference path and parity

def reference_align(ref_strobe, ref_data, ref_delay):
    """Delayed strobe and reference, parity P[k] and realignment per sample.

    ref_strobe and ref_data are the values registered with sample k.
    ref_delay is an integer, or a per-sample list giving the delay in force
    when the delayed strobe pairs with sample k. Returns four lists:
    strobe_delayed, reference_delayed (zero when the strobe is low),
    parity and realigned (true where a strobe forced P to 0 against the
    alternation).
    """
    count = len(ref_strobe)
    if isinstance(ref_delay, int):
        delays = [ref_delay] * count
    else:
        delays = list(ref_delay)
    strobe_delayed = []
    reference_delayed = []
    parity = []
    realigned = []

    # Start so that the first sample has P = 0 whether or not it pairs
    previous = 1
    for k in range(count):
        source = k - delays[k]
        strobe = source >= 0 and bool(ref_strobe[source])
        strobe_delayed.append(strobe)
        reference_delayed.append(ref_data[source] if strobe else 0)

        alternate = 1 - previous
        parity.append(0 if strobe else alternate)
        realigned.append(strobe and alternate == 1)
        previous = parity[-1]
    return strobe_delayed, reference_delayed, parity, realigned


# Equalizer

def equalize(samples_i, samples_q, valid, tap_for, taps=TAPS):
    """Complex FIR of one subband, returns (eq_i, eq_q).

    Lists are indexed by sample k, counted from the first sample after a
    core reset. Samples before it count as zero.
    """
    tap_for = _as_tap_for(tap_for)
    count = len(samples_i)
    zeroed_i = [samples_i[m] if valid[m] else 0 for m in range(count)]
    zeroed_q = [samples_q[m] if valid[m] else 0 for m in range(count)]
    eq_i = []
    eq_q = []
    for k in range(count):
        acc_re = 0
        acc_im = 0
        for i in range(taps):
            m = k - i
            if m < 0:
                break
            a, b = tap_for(i, m)
            acc_re += a * zeroed_i[m] - b * zeroed_q[m]
            acc_im += a * zeroed_q[m] + b * zeroed_i[m]
        eq_i.append(sat(rne(acc_re, 10), WIDTH_EQUALIZER))
        eq_q.append(sat(rne(acc_im, 10), WIDTH_EQUALIZER))
    return eq_i, eq_q


# Interpolator

def interpolate(x):
    """Four output phases of a quarter-band interpolator, dict p -> list."""
    count = len(x)
    phases = {0: [x[k - INTERP_DELAY] if k >= INTERP_DELAY else 0 for k in range(count)]}
    for p, coefficients in INTERP_COEFFS.items():
        out = []
        for k in range(count):
            total = 0
            for j, c in enumerate(coefficients):
                if k - j < 0:
                    break
                total += c * x[k - j]
            out.append(sat(rne(total, 14), WIDTH_INTERPOLATOR))
        phases[p] = out
    return phases


# Mixer and sum

def recombine(z0, y0, z1, y1, parity):
    """Output phases per k as (out0, out1, out2, out3)."""
    c = MIX_CONSTANT
    outputs = []
    for k in range(len(parity)):
        sums = (
            32768 * (z0[0][k] + z1[0][k]),
            c * (z0[1][k] - y0[1][k] - z1[1][k] - y1[1][k]),
            32768 * (-y0[2][k] + y1[2][k]),
            c * (-z0[3][k] - y0[3][k] + z1[3][k] - y1[3][k]),
        )
        sign = -1 if parity[k] else 1
        outputs.append(tuple(sat(rne(sign * total, 15), WIDTH_OUTPUT) for total in sums))
    return outputs


def pack_output(phases):
    """56-bit out_sample word, phase p in bits 14p+13:14p."""
    word = 0
    for p, value in enumerate(phases):
        word |= to_field(value, WIDTH_OUTPUT) << (WIDTH_OUTPUT * p)
    return word


def unpack_output(word):
    return tuple(from_field(word >> (WIDTH_OUTPUT * p), WIDTH_OUTPUT) for p in range(4))


# Whole data path

def datapath_detail(sb0_i, sb0_q, sb0_valid, sb1_i, sb1_q, sb1_valid, parity,
                    tap_for0, tap_for1, taps=TAPS):
    """Every intermediate of the data path, as a dict of per-k lists."""
    eq0_i, eq0_q = equalize(sb0_i, sb0_q, sb0_valid, tap_for0, taps)
    eq1_i, eq1_q = equalize(sb1_i, sb1_q, sb1_valid, tap_for1, taps)
    z0 = interpolate(eq0_i)
    y0 = interpolate(eq0_q)
    z1 = interpolate(eq1_i)
    y1 = interpolate(eq1_q)
    phases = recombine(z0, y0, z1, y1, parity)

    # Take out_valid from sample k - 4 and zero invalid outputs
    out_valid = []
    out_sample = []
    for k in range(len(parity)):
        m = k - INTERP_DELAY
        valid = m >= 0 and bool(sb0_valid[m]) and bool(sb1_valid[m])
        out_valid.append(valid)
        out_sample.append(pack_output(phases[k]) if valid else 0)
    return {
        "eq0_i": eq0_i, "eq0_q": eq0_q, "eq1_i": eq1_i, "eq1_q": eq1_q,
        "z0": z0, "y0": y0, "z1": z1, "y1": y1,
        "phases": phases, "out_valid": out_valid, "out_sample": out_sample,
    }


def datapath(sb0_i, sb0_q, sb0_valid, sb1_i, sb1_q, sb1_valid, parity,
             tap_for0, tap_for1, taps=TAPS):
    """Per output index k, (out_valid, out_sample as a 56-bit integer)."""
    detail = datapath_detail(sb0_i, sb0_q, sb0_valid, sb1_i, sb1_q, sb1_valid,
                             parity, tap_for0, tap_for1, taps)
    return list(zip(detail["out_valid"], detail["out_sample"]))


# Snapshot words and capture

def snapshot_word(sb0_i, sb0_q, sb0_valid, sb1_i, sb1_q, sb1_valid,
                  strobe_delayed, reference_delayed):
    """64-bit snapshot word of one sample."""
    if not sb0_valid:
        sb0_i = sb0_q = 0
    if not sb1_valid:
        sb1_i = sb1_q = 0
    if not strobe_delayed:
        reference_delayed = 0
    word = to_field(sb0_i, WIDTH_SAMPLE)
    word |= to_field(sb0_q, WIDTH_SAMPLE) << 12
    word |= to_field(sb1_i, WIDTH_SAMPLE) << 24
    word |= to_field(sb1_q, WIDTH_SAMPLE) << 36
    word |= to_field(reference_delayed, WIDTH_REFERENCE) << 48
    word |= int(bool(strobe_delayed)) << 62
    word |= int(bool(sb0_valid) and bool(sb1_valid)) << 63
    return word


def unpack_snapshot_word(word):
    return {
        "sb0_i": from_field(word, WIDTH_SAMPLE),
        "sb0_q": from_field(word >> 12, WIDTH_SAMPLE),
        "sb1_i": from_field(word >> 24, WIDTH_SAMPLE),
        "sb1_q": from_field(word >> 36, WIDTH_SAMPLE),
        "reference": from_field(word >> 48, WIDTH_REFERENCE),
        "strobe": (word >> 62) & 1,
        "valid": (word >> 63) & 1,
    }


def capture_origin(strobe_delayed, start_index):
    """Sample index of record cycle 0.

    The capture waits for the first delayed strobe paired with a sample at
    or after start_index and records from the following sample on.
    """
    for k in range(start_index, len(strobe_delayed)):
        if strobe_delayed[k]:
            return k + 1
    raise ValueError("no delayed strobe after the capture start")


def capture(sb0_i, sb0_q, sb0_valid, sb1_i, sb1_q, sb1_valid,
            strobe_delayed, reference_delayed, start_index):
    """The 2,048 words of a record, in record-cycle order."""
    origin = capture_origin(strobe_delayed, start_index)
    if origin + RECORD_CYCLES > len(strobe_delayed):
        raise ValueError("input ends before the record is complete")
    return [
        snapshot_word(sb0_i[k], sb0_q[k], sb0_valid[k], sb1_i[k], sb1_q[k], sb1_valid[k],
                      strobe_delayed[k], reference_delayed[k])
        for k in range(origin, origin + RECORD_CYCLES)
    ]


def bank_location(t):
    """(bank, word address) of record cycle t."""
    return t % BANKS, t // BANKS


# Reciprocal

def reciprocal_detail(P):
    """Intermediates of the reciprocal as a dict."""
    if P == 0:
        return {"E": 0, "M16": 0, "index": 0, "r0": 0, "t1": 0, "d": 0, "r1": 0}
    E = P.bit_length() - 1
    if E <= 15:
        M16 = P << (15 - E)
    else:
        M16 = P >> (E - 15)
    index = (M16 >> 10) & 31
    r0 = SEED_TABLE[index]
    t1 = (M16 * r0) >> 15
    d = 65536 - t1
    r1 = (r0 * d) >> 15
    return {"E": E, "M16": M16, "index": index, "r0": r0, "t1": t1, "d": d, "r1": r1}


def reciprocal(P):
    """(r1, E) with 1/P close to r1 * 2**(-15-E).

    P = 0 gives (0, 0). Every nonzero P gives r1 from 16383 to 32760, so
    r1 == 0 flags a zero power.
    """
    detail = reciprocal_detail(P)
    return detail["r1"], detail["E"]


# Tap words and trained taps

def tap_index(subband, tap, part, taps=TAPS):
    """Position in a trained tap list, part 0 real and part 1 imaginary."""
    return (subband * taps + tap) * 2 + part


def pack_tap_word(sb0_real, sb0_imag, sb1_real, sb1_imag):
    """64-bit tap-store word of one tap index, bits 63:48 zero."""
    word = to_field(sb0_real, WIDTH_ACTIVE_TAP)
    word |= to_field(sb0_imag, WIDTH_ACTIVE_TAP) << 12
    word |= to_field(sb1_real, WIDTH_ACTIVE_TAP) << 24
    word |= to_field(sb1_imag, WIDTH_ACTIVE_TAP) << 36
    return word


def unpack_tap_word(word):
    """(sb0_real, sb0_imag, sb1_real, sb1_imag); bits 63:48 are ignored."""
    return tuple(from_field(word >> (12 * n), WIDTH_ACTIVE_TAP) for n in range(4))


def initial_taps(taps=TAPS):
    """Retained 20-bit taps after a core reset."""
    W = [0] * (4 * taps)
    unity = UNITY_TAP << TRAINED_TAP_FRACTION
    W[tap_index(0, 0, 0, taps)] = unity
    W[tap_index(1, 0, 0, taps)] = unity
    return W


def active_taps(W):
    """Upper 12 bits of each trained tap."""
    return [value >> TRAINED_TAP_FRACTION for value in W]


def tap_words_from_trained(W, taps=TAPS):
    """Tap-store words 0 to taps-1 holding the upper 12 bits of W."""
    w = active_taps(W)
    return [
        pack_tap_word(w[tap_index(0, i, 0, taps)], w[tap_index(0, i, 1, taps)],
                      w[tap_index(1, i, 0, taps)], w[tap_index(1, i, 1, taps)])
        for i in range(taps)
    ]


def trained_from_tap_words(words, taps=TAPS):
    """Starting taps of a run that loads a stored set (TRAIN_CONFIG.LOAD = 1)."""
    W = [0] * (4 * taps)
    for i in range(taps):
        sb0_real, sb0_imag, sb1_real, sb1_imag = unpack_tap_word(words[i])
        W[tap_index(0, i, 0, taps)] = sb0_real << TRAINED_TAP_FRACTION
        W[tap_index(0, i, 1, taps)] = sb0_imag << TRAINED_TAP_FRACTION
        W[tap_index(1, i, 0, taps)] = sb1_real << TRAINED_TAP_FRACTION
        W[tap_index(1, i, 1, taps)] = sb1_imag << TRAINED_TAP_FRACTION
    return W


def tap_sets_from_trained(W, taps=TAPS):
    """Equalizer tap sets (sb0, sb1) from trained taps."""
    w = active_taps(W)
    sets = []
    for subband in (0, 1):
        sets.append([(w[tap_index(subband, i, 0, taps)], w[tap_index(subband, i, 1, taps)])
                     for i in range(taps)])
    return sets[0], sets[1]


def tap_sets_from_words(words, taps=TAPS):
    """Equalizer tap sets (sb0, sb1) from tap-store words."""
    fields = [unpack_tap_word(words[i]) for i in range(taps)]
    return ([(f[0], f[1]) for f in fields], [(f[2], f[3]) for f in fields])


# Update engine

def update_time(j):
    """Record cycle of the reference of update j."""
    return REFERENCE_PERIOD * j + REFERENCE_PERIOD - 1


def regressor(fields, t, taps=TAPS):
    """The 4 * taps regressor values at record cycle t, in tap order."""
    u = [0] * (4 * taps)
    for i in range(taps):
        word = fields[t - i]
        u[tap_index(0, i, 0, taps)] = word["sb0_i"]
        u[tap_index(0, i, 1, taps)] = -word["sb0_q"]
        u[tap_index(1, i, 0, taps)] = word["sb1_i"]
        u[tap_index(1, i, 1, taps)] = -word["sb1_q"]
    return u


def error_field(e):
    """Bits 31:12 of log word 2j, e[29:10]."""
    return to_field(e, WIDTH_ERROR) >> 10


def step_word(step):
    """Log word 2j + 1, step[45:14]."""
    return to_field(step, WIDTH_STEP) >> 14


def log_words(result, stamps=None):
    """Update log contents of a run, stamps zero unless given."""
    words = []
    for j, field in enumerate(result["error_field"]):
        stamp = stamps[j] & 0xFFF if stamps is not None else 0
        words.append((field << 12) | stamp)
        words.append(result["step_word"][j])
    return words


def train(record, W_init, mu_shift, taps=TAPS):
    """Run the 128 updates of one record.

    Returns a dict of per-update lists (u, y, e, P, r1, E, step, zero_step,
    W after the update, error_field, step_word), the log words with zero
    stamps (log_words), the final trained taps (W_final) and the tap-store
    words of the target set (tap_words).
    """
    if len(record) != RECORD_CYCLES:
        raise ValueError("a record holds 2048 words")
    if len(W_init) != 4 * taps:
        raise ValueError("W_init holds 4 * taps values")
    if not 0 <= mu_shift <= 15:
        raise ValueError("mu_shift runs from 0 to 15")
    fields = [unpack_snapshot_word(word) for word in record]
    W = list(W_init)
    for value in W:
        _check_width("W_init", value, WIDTH_TRAINED_TAP)
    result = {key: [] for key in ("u", "y", "e", "P", "r1", "E", "step", "zero_step",
                                  "W", "error_field", "step_word")}

    for j in range(RECORD_UPDATES):
        t = update_time(j)
        u = regressor(fields, t, taps)
        for value in u:
            _check_width("u", value, WIDTH_REGRESSOR)

        # Predict with the upper 12 bits and form the exact error
        w = active_taps(W)
        y = sum(ui * wi for ui, wi in zip(u, w))
        _check_width("y", y, WIDTH_PREDICTION)
        e = fields[t]["reference"] * 1024 - y
        _check_width("e", e, WIDTH_ERROR)

        # Power and reciprocal
        P = sum(ui * ui for ui in u)
        _check_width("P", P, WIDTH_POWER, signed=False)
        r1, E = reciprocal(P)
        _check_width("r1", r1, WIDTH_RECIPROCAL, signed=False)

        # Zero the step on the stated conditions
        window_valid = all(fields[t - i]["valid"] for i in range(taps))
        zero_step = P == 0 or not fields[t]["strobe"] or not window_valid
        step = 0 if zero_step else e * r1
        _check_width("step", step, WIDTH_STEP)

        # Update every tap with rounding and saturation
        shift = STEP_SHIFT_BASE + mu_shift + E
        updated = []
        for Wi, ui in zip(W, u):
            product = step * ui
            _check_width("step * u", product, WIDTH_DELTA_PRODUCT)
            updated.append(sat(Wi + rne(product, shift), WIDTH_TRAINED_TAP))
        W = updated

        result["u"].append(u)
        result["y"].append(y)
        result["e"].append(e)
        result["P"].append(P)
        result["r1"].append(r1)
        result["E"].append(E)
        result["step"].append(step)
        result["zero_step"].append(zero_step)
        result["W"].append(list(W))
        result["error_field"].append(error_field(e))
        result["step_word"].append(step_word(step))

    result["W_final"] = W
    result["log_words"] = log_words(result)
    result["tap_words"] = tap_words_from_trained(W, taps)
    return result
