"""Bit-accurate model of the correlation bins of one lane.

A bin holds a 40-bit two's complement sum of phase errors and a 24-bit hit
count. The bin of a sample is (amplitude_bin * bins) >> 8, where amplitude_bin
is the 8-bit AM table index of the sample. Phase errors are 16-bit angles in
units of 2*pi/65536, taken as signed and sign-extended into the sum.
"""

ACCUMULATOR_BITS = 40
COUNT_BITS = 24
ANGLE_BITS = 16


def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def phase_error(measured, intended):
    """Measured minus intended phase, wrapped to a signed 16-bit angle."""
    return wrap(measured - intended, ANGLE_BITS)


def bin_index(amplitude_bin, bins=64):
    """Bin that a sample with this 8-bit amplitude bin falls into."""
    if not 32 <= bins <= 96:
        raise ValueError("bins must be 32 to 96")
    return ((amplitude_bin & 0xFF) * bins) >> 8


def bin_word(accumulator, count):
    """The 64-bit readout word {accumulator[39:0], count[23:0]}."""
    accumulator_field = accumulator & ((1 << ACCUMULATOR_BITS) - 1)
    return (accumulator_field << COUNT_BITS) | (count & ((1 << COUNT_BITS) - 1))


def split_word(word):
    """Inverse of bin_word: (signed accumulator, count)."""
    return wrap(word >> COUNT_BITS, ACCUMULATOR_BITS), word & ((1 << COUNT_BITS) - 1)


class Bins:
    """State of the bins of one lane between two clears."""

    def __init__(self, bins=64):
        bin_index(0, bins)
        self.bins = bins
        self.clear()

    def clear(self):
        self.accumulator = [0] * self.bins
        self.count = [0] * self.bins

    def add(self, error, amplitude_bin, valid=True):
        """Accumulate one sample. error is a signed or 16-bit phase error."""
        if not valid:
            return
        k = bin_index(amplitude_bin, self.bins)
        self.accumulator[k] = wrap(self.accumulator[k] + wrap(error, ANGLE_BITS),
                                   ACCUMULATOR_BITS)
        self.count[k] = (self.count[k] + 1) & ((1 << COUNT_BITS) - 1)

    def add_phases(self, measured, intended, amplitude_bin, valid=True):
        """Accumulate one sample given its measured and intended phase."""
        self.add(phase_error(measured, intended), amplitude_bin, valid)

    def word(self, k):
        """Readout word of bin k, as bin_data shows it."""
        if k >= self.bins:
            return 0
        return bin_word(self.accumulator[k], self.count[k])

    def words(self):
        return [self.word(k) for k in range(self.bins)]


def accumulate(samples, bins=64):
    """Bins after a frame of (error, amplitude_bin, valid) samples.

    Returns a list of (accumulator, count) pairs, one per bin.
    """
    state = Bins(bins)
    for error, amplitude_bin, valid in samples:
        state.add(error, amplitude_bin, valid)
    return list(zip(state.accumulator, state.count))
