from collections import namedtuple

# CODE WORDS
IDLE_WORD = 0x000000
MARKER_WORD = 0xFC0000
WEIGHT_MAX = 255

# ANGLES
ANGLE_BITS = 16                   # 2*pi/65536 per LSB, 0 on +I, 16384 on +Q
ANGLE_MASK = 0xFFFF
HALF_TURN = 0x8000

# round(atan(2**-i) * 65536 / (2 * pi)) for i = 0 .. 13
ARCTAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

# PAIRED CORDIC
PAIR_ITERATIONS = 14
PAIR_INPUT_SHIFT = 2              # vectoring x, y carry two fraction bits
WEIGHT_FRACTION = 5               # rotation u, v carry five bits below the weight LSB
ROTATION_START = 4904             # 255 * 32 / (K14 * K_trim)

# AMPLITUDE
AMPLITUDE_SCALE = 19898           # 65536 / (2 * K14), six signed-digit terms
AMPLITUDE_SHIFT = 16
AMPLITUDE_MAX = 4095

# PHASE TRIM
TRIM_STAGES = ((3, 4, 5), (6, 7, 8), (9, 10, 11))
TRIM_TERM_LIMIT = 14              # cross terms shifted this far or more are left out

# OBSERVATION CORDIC
VECTOR_ITERATIONS = 12
VECTOR_INPUT_SHIFT = 3

LaneOutput = namedtuple("LaneOutput", "code valid marker phase amplitude_bin")
LaneOutput.__doc__ = """One stage-25 result of the lane datapath.

code: 24-bit code word (data, IDLE_WORD or MARKER_WORD)
valid: 1 for a data word or the marker, 0 for the idle word
marker: 1 for the marker word
phase: intended phase, 16-bit angle (computed for every sample)
amplitude_bin: 8-bit AM table index (computed for every sample)
"""

PairResult = namedtuple("PairResult", "magnitude cosine sine phase sign_i sign_q")
PairResult.__doc__ = """Stage-8 outputs of the paired CORDIC.

magnitude: vectoring x column, K14 * 4 * |(I, Q)|
cosine, sine: rotation columns in the folded quadrant, 5 fraction bits
phase: unfolded z column, 16-bit angle of the sample
sign_i, sign_q: fold signs (I < 0, Q < 0)
"""


def signed(value, bits):
    """Read the low `bits` of value as a two's complement number."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def degrees_to_angle(degrees):
    """Nearest 16-bit angle step count, signed (for table entries)."""
    return int(round(degrees * 65536.0 / 360.0))


def angle_to_degrees(angle):
    """Signed degrees of a 16-bit angle word."""
    return signed(angle, ANGLE_BITS) * 360.0 / 65536.0


def fold(i, q, shift=PAIR_INPUT_SHIFT):
    """Fold (I, Q) into the first quadrant: returns (x, y, sign_i, sign_q)."""
    sign_i = int(i < 0)
    sign_q = int(q < 0)
    return abs(i) << shift, abs(q) << shift, sign_i, sign_q


def _vector_step(x, y, z, index, flip):
    """One vectoring micro-rotation. Returns (x, y, z, clockwise)."""
    clockwise = y >= 0
    if clockwise:
        x, y = x + (y >> index), y - (x >> index)
    else:
        x, y = x - (y >> index), y + (x >> index)
    if clockwise != flip:
        z = (z + ARCTAN[index]) & ANGLE_MASK
    else:
        z = (z - ARCTAN[index]) & ANGLE_MASK
    return x, y, z, clockwise


def _rotate(u, v, index, counter_clockwise):
    if counter_clockwise:
        return u - (v >> index), v + (u >> index)
    return u + (v >> index), v - (u >> index)


def cordic_pair(i, q):
    """Fold and 14 paired iterations (stages 1 to 8). Returns PairResult.

    The z column starts at pi for a negative I and steps backwards when exactly
    one fold sign is set, so it ends on the unfolded sample angle.
    """
    x, y, sign_i, sign_q = fold(i, q)
    flip = bool(sign_i ^ sign_q)
    z = HALF_TURN if sign_i else 0
    u, v = ROTATION_START, 0
    for index in range(PAIR_ITERATIONS):
        x, y, z, clockwise = _vector_step(x, y, z, index, flip)
        u, v = _rotate(u, v, index, clockwise)
    return PairResult(x, u, v, z, sign_i, sign_q)


def amplitude(magnitude):
    """Stage-9 amplitude, 12 bits unsigned, 2 * |(I, Q)| clipped at 4095."""
    scaled = (magnitude * AMPLITUDE_SCALE + (1 << (AMPLITUDE_SHIFT - 1))) >> AMPLITUDE_SHIFT
    return min(AMPLITUDE_MAX, scaled)


def am_am_correct(amplitude_value, am_word):
    """Stage-15 corrected amplitude: amplitude + am_am_delta, saturated to 0..4095."""
    delta = signed(am_word, 16)
    return clamp(amplitude_value + delta, 0, AMPLITUDE_MAX)


def trim_stage(u, v, shifts, signs):
    """Three micro-rotations of one trim stage as a single sum.

    The three rotation matrices are multiplied out, and every term is shifted
    from the stage inputs on its own. signs holds +1 (counter-clockwise) or -1
    per shift. Returns (u, v).
    """
    new_u, new_v = u, v
    for shift, sign in zip(shifts, signs):
        new_u = new_u - sign * (v >> shift)
        new_v = new_v + sign * (u >> shift)
    for first in range(3):
        for second in range(first + 1, 3):
            shift = shifts[first] + shifts[second]
            sign = signs[first] * signs[second]
            if shift < TRIM_TERM_LIMIT:
                new_u = new_u - sign * (u >> shift)
                new_v = new_v - sign * (v >> shift)
    shift = sum(shifts)
    sign = signs[0] * signs[1] * signs[2]
    if shift < TRIM_TERM_LIMIT:
        new_u = new_u + sign * (v >> shift)
        new_v = new_v - sign * (u >> shift)
    return new_u, new_v


def phase_trim(cosine, sine, angle, flip):
    """Micro-rotations 3 to 11 of the weights by a signed 16-bit angle.

    The angle column takes one micro-rotation at a time and sets the
    directions. With flip set (exactly one fold sign) every rotation is
    mirrored, which turns the folded vector by the negated angle.
    Returns (cosine, sine).
    """
    z = signed(angle, ANGLE_BITS)
    u, v = cosine, sine
    for shifts in TRIM_STAGES:
        signs = []
        for index in shifts:
            positive = z >= 0
            if positive:
                z -= ARCTAN[index]
            else:
                z += ARCTAN[index]
            signs.append(1 if positive != bool(flip) else -1)
        u, v = trim_stage(u, v, shifts, signs)
    return u, v


def weight_magnitude(column):
    """Rounded 8-bit magnitude of a rotation column.

    The columns never leave +-8173 over every direction sequence, so the
    result is at most 255 and needs no clamp.
    """
    magnitude = (abs(column) + (1 << (WEIGHT_FRACTION - 1))) >> WEIGHT_FRACTION
    assert magnitude <= WEIGHT_MAX
    return magnitude


def weight_negative(column):
    """Sign used for unfolding: only a column that rounds to a nonzero weight counts."""
    return int(column <= -(1 << (WEIGHT_FRACTION - 1)))


def sector_decode(cosine, sine, sign_i, sign_q, amplitude_corrected):
    """Stage-19 code register. Returns (amplitude6, quadrant, weight_i, weight_q)."""
    negative_i = sign_i ^ weight_negative(cosine)
    negative_q = sign_q ^ weight_negative(sine)
    quadrant = (negative_q << 1) | (negative_i ^ negative_q)
    return (amplitude_corrected >> 6, quadrant,
            weight_magnitude(cosine), weight_magnitude(sine))


def lin_index(quadrant, weight_i, weight_q):
    """10-bit linearization index {quadrant, octant, smaller weight[7:1]}."""
    octant = int(weight_q > weight_i)
    smaller = weight_i if octant else weight_q
    return (quadrant << 8) | (octant << 7) | (smaller >> 1)


def table_correct(amplitude6, quadrant, weight_i, weight_q, lin_entry):
    """Stage-25 correction adders, each weight saturated to 0..255.

    The larger weight leaves the trim at 180 or more and a delta is at least
    -128, so a data word always keeps one weight of 52 or more.
    """
    delta_i = signed(lin_entry >> 8, 8)
    delta_q = signed(lin_entry, 8)
    corrected_i = clamp(weight_i + delta_i, 0, WEIGHT_MAX)
    corrected_q = clamp(weight_q + delta_q, 0, WEIGHT_MAX)
    return (amplitude6 << 18) | (quadrant << 16) | (corrected_i << 8) | corrected_q


def datapath(i, q, lin_table, am_table):
    """All stage values of one sample. Returns a dict (for debugging and tests)."""
    pair = cordic_pair(i, q)
    flip = pair.sign_i ^ pair.sign_q
    amp = amplitude(pair.magnitude)
    bin_index = amp >> 4
    am_word = am_table[bin_index]
    angle = (am_word >> 16) & ANGLE_MASK
    amp_corrected = am_am_correct(amp, am_word)
    cosine, sine = phase_trim(pair.cosine, pair.sine, angle, flip)
    amplitude6, quadrant, weight_i, weight_q = sector_decode(
        cosine, sine, pair.sign_i, pair.sign_q, amp_corrected)
    index = lin_index(quadrant, weight_i, weight_q)
    code = table_correct(amplitude6, quadrant, weight_i, weight_q, lin_table[index])
    return {
        "pair": pair,
        "amplitude": amp,
        "amplitude_bin": bin_index,
        "amplitude_corrected": amp_corrected,
        "trimmed": (cosine, sine),
        "fields": (amplitude6, quadrant, weight_i, weight_q),
        "lin_index": index,
        "code": code,
        "phase": (pair.phase + angle) & ANGLE_MASK,
    }


def code_word(i, q, lin_table, am_table):
    """24-bit code word of a valid, non-marker sample (I, Q)."""
    return datapath(i, q, lin_table, am_table)["code"]


def intended_phase(i, q, am_table):
    """Sample angle (z column) plus the AM-PM angle of its bin, 16-bit."""
    pair = cordic_pair(i, q)
    bin_index = amplitude(pair.magnitude) >> 4
    return (pair.phase + (am_table[bin_index] >> 16)) & ANGLE_MASK


def amplitude_bin(i, q):
    """8-bit AM table index: upper 8 bits of the uncorrected amplitude."""
    return amplitude(cordic_pair(i, q).magnitude) >> 4


def sample_word(i, q):
    """Pack (I, Q) into the 24-bit smp_data word {Q[11:0], I[11:0]}."""
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def unpack_sample(word):
    """Split smp_data {Q[11:0], I[11:0]} into signed (I, Q)."""
    return signed(word, 12), signed(word >> 12, 12)


def lane(samples, lin_table, am_table):
    """Run a sample stream through the lane datapath.

    samples: iterable of (i, q, valid, marker) with signed 12-bit I and Q.
    lin_table: 1024 entries {delta_i[7:0], delta_q[7:0]}, both signed.
    am_table: 256 words {am_pm_angle[15:0], am_am_delta[15:0]}, both signed.
    Returns one LaneOutput a sample, in order. A marker gives MARKER_WORD with
    valid 1 whatever its valid bit, and an invalid sample gives IDLE_WORD with
    valid 0. Phase and amplitude bin are computed from (I, Q) in every case.
    """
    results = []
    for i, q, valid, marker in samples:
        values = datapath(i, q, lin_table, am_table)
        if marker:
            code, flag = MARKER_WORD, 1
        elif valid:
            code, flag = values["code"], 1
        else:
            code, flag = IDLE_WORD, 0
        results.append(LaneOutput(code, flag, int(bool(marker)),
                                  values["phase"], values["amplitude_bin"]))
    return results


def measured_phase(obs_i, obs_q):
    """Observation CORDIC: fold and 12 vectoring iterations, 16-bit angle."""
    x, y, sign_i, sign_q = fold(obs_i, obs_q, VECTOR_INPUT_SHIFT)
    flip = bool(sign_i ^ sign_q)
    z = HALF_TURN if sign_i else 0
    for index in range(VECTOR_ITERATIONS):
        x, y, z, _ = _vector_step(x, y, z, index, flip)
    return z


def measured_phase_word(slice_obs):
    """measured_phase of a packed 20-bit observation {Q[9:0], I[9:0]}."""
    return measured_phase(signed(slice_obs, 10), signed(slice_obs >> 10, 10))


def phase_error(measured, intended):
    """Measured minus intended phase, wrapped to a signed 16-bit angle."""
    return signed(measured - intended, ANGLE_BITS)


def decode(code):
    """Split a code word into (amplitude6, quadrant, weight_i, weight_q)."""
    return (code >> 18) & 0x3F, (code >> 16) & 0x3, (code >> 8) & 0xFF, code & 0xFF
