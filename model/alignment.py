"""Marker alignment across the four lanes, on lane clock edges in ps.

Lane K reads at its edge n the word written into every code buffer at core
cycle n - offset[K]. The phase detector measures each lane's latency with one
tapped line sampled on core_clk, and the deskew delays what a lane reads by
whole lane cycles.
"""

import math
import random

PERIOD_PS = 941.0
RESOLUTION_PS = 235.0            # T/4, the bound of the plan's Resolution at SS and FF
TAP_PS = {"SS": 12.7, "FF": 7.25}
TAPS = 144
PERIOD_OFFSET = 10               # K: tap 0's own stage plus the calibration path in taps
PERIOD_LIMITS = (48, 150)
LATENESS_BIAS = 16
DESKEW_MAX = 7
TAG_MODULUS = 64


def wrap(phase, period=PERIOD_PS):
    return phase % period


def smallest_spread(phases, period=PERIOD_PS):
    """Period less the largest gap between neighbouring edges on the circle."""
    edges = sorted(wrap(phase, period) for phase in phases)
    gaps = [edges[i + 1] - edges[i] for i in range(len(edges) - 1)]
    gaps.append(edges[0] + period - edges[-1])
    return period - max(gaps)


def spread_bound(phases, resolution=RESOLUTION_PS, period=PERIOD_PS):
    return smallest_spread(phases, period) + resolution


# LINE
class Line:
    """Tapped line: tap i samples its input (i + 1) stage delays before the edge.

    aperture is the window round a tap's cut inside which the tap resolves at
    random. compared_ps is each source's path to the line input.
    """

    def __init__(self, tap_ps, taps=TAPS, variation=0.0, aperture=0.0, generator=None):
        self.generator = generator or random.Random(1)
        self.delays = [tap_ps * (1.0 + self.generator.uniform(-variation, variation)) for _ in range(taps)]
        self.cumulative = []
        total = 0.0
        for delay in self.delays:
            total += delay
            self.cumulative.append(total)
        self.aperture = aperture

    def snapshot(self, value_at, sample_time, path_ps):
        """Corrected taps: value_at(t) gives the toggle at time t."""
        taps = []
        for cut in self.cumulative:
            seen = sample_time - path_ps - cut
            if self.aperture > 0.0 and abs(edge_distance(value_at, seen)) < self.aperture:
                seen += self.generator.choice((-1.0, 1.0)) * self.aperture
            taps.append(value_at(seen))
        return taps


def edge_distance(value_at, time, reach=60.0):
    """Distance from time to the nearest toggle edge within reach, else reach."""
    before = value_at(time)
    for step in range(1, int(reach) + 1):
        if value_at(time - step) != before or value_at(time + step) != before:
            return float(step)
    return reach


def position(taps):
    """First i >= 1 at which taps i and i + 1 both differ from tap 0."""
    first = taps[0]
    for i in range(1, len(taps) - 1):
        if taps[i] != first and taps[i + 1] != first:
            return i
    return None


def resolve_tag(synchronized, lowest, found, period_taps):
    if (synchronized & 1) == lowest:
        return synchronized % TAG_MODULUS
    if found < period_taps // 2:
        return (synchronized + 1) % TAG_MODULUS
    return (synchronized - 1) % TAG_MODULUS


# LANES AND DETECTOR
class Lanes:
    def __init__(self, phases, offsets, period=PERIOD_PS):
        self.phases = list(phases)
        self.offsets = list(offsets)
        self.period = period

    def read_index(self, lane, time):
        """Core cycle of the word that lane has read at its newest edge at or before time."""
        edge = math.floor((time - self.phases[lane]) / self.period)
        return edge - self.offsets[lane]

    def toggle(self, lane):
        return lambda time: self.read_index(lane, time) & 1

    def core_toggle(self):
        return lambda time: math.floor(time / self.period) & 1


def measure(lanes, line, lane, sample_cycle, compared_ps=0.0, tag_ps=0.0, period_taps=None):
    """One snapshot of one lane: returns (position, latency X in taps) or None."""
    sample_time = sample_cycle * lanes.period
    taps = line.snapshot(lanes.toggle(lane), sample_time, compared_ps)
    found = position(taps)
    if found is None:
        return None
    synchronized = lanes.read_index(lane, sample_time - tag_ps) % TAG_MODULUS
    tag = resolve_tag(synchronized, taps[0], found, period_taps)
    count = sample_cycle % TAG_MODULUS
    behind = (count - tag) % TAG_MODULUS
    return found, behind * period_taps - found


def calibrate(lanes, line, sample_cycle, path_ps=0.0, offset=PERIOD_OFFSET):
    taps = line.snapshot(lanes.core_toggle(), sample_cycle * lanes.period, path_ps)
    found = position(taps)
    if found is None:
        return None
    return found + offset


def choose(latency, period_taps):
    """Window start lane and lateness of every lane, as the detector forms them."""
    best = None
    for start in range(len(latency)):
        largest = 0
        for lane in range(len(latency)):
            largest = max(largest, (latency[lane] - latency[start]) % period_taps)
        if best is None or largest < best[0]:
            best = (largest, start)
    start = best[1]
    lateness = [(latency[lane] - latency[start]) // period_taps for lane in range(len(latency))]
    return start, [max(0, min(31, value + LATENESS_BIAS)) for value in lateness]


def deskew_settings(readings):
    """The controller's rule: largest reading less the lane's own, 0 to 7."""
    target = max(readings)
    return [max(0, min(DESKEW_MAX, target - reading)) for reading in readings]


def marker_times(phases, offsets, deskew, marker=0, period=PERIOD_PS):
    """Edge time at which each lane shows sample `marker`."""
    return [phase + (marker + offset + setting) * period
            for phase, offset, setting in zip(phases, offsets, deskew)]


def spread(times):
    return max(times) - min(times)


def round_settings(lanes, line, first_cycle=1000, compared=(0.0, 0.0, 0.0, 0.0), tag_ps=(0.0,) * 4,
                   calibration_ps=0.0, offset=PERIOD_OFFSET):
    period_taps = calibrate(lanes, line, first_cycle, calibration_ps, offset)
    if period_taps is None or not PERIOD_LIMITS[0] <= period_taps <= PERIOD_LIMITS[1]:
        return None
    latency = []
    for lane in range(4):
        result = measure(lanes, line, lane, first_cycle + 16 * (lane + 1), compared[lane], tag_ps[lane],
                         period_taps)
        if result is None:
            return None
        latency.append(result[1])
    start, readings = choose(latency, period_taps)
    return deskew_settings(readings)


# CHECKS
def continuity(tap_ps, tag_ps=300.0, aperture=2.0, step=1.0, seed=3):
    """Sweep one lane's phase over two periods against the core edges.

    Returns the largest jump of the measured latency, less the phase step, in
    ps. A disagreement of the whole-cycle part and the position would show
    as a jump of about one period.
    """
    line = Line(tap_ps, aperture=aperture, generator=random.Random(seed))
    worst = 0.0
    previous = None
    for count in range(int(2 * PERIOD_PS / step)):
        phase = count * step
        lanes = Lanes([phase, 0.0, 0.0, 0.0], [8, 8, 8, 8])
        period_taps = calibrate(lanes, line, 500, offset=1)
        result = measure(lanes, line, 0, 700, tag_ps=tag_ps, period_taps=period_taps)
        if result is None:
            return math.inf
        latency_ps = result[1] * PERIOD_PS / period_taps
        if previous is not None:
            worst = max(worst, abs(latency_ps - previous - step))
        previous = latency_ps
    return worst


def sweep(tap_ps, count=4000, seed=1, variation=0.05, aperture=2.0):
    """Random phase sets with some lanes close together: worst excess of
    the marker spread over the smallest spread."""
    generator = random.Random(seed)
    line = Line(tap_ps, variation=variation, aperture=aperture, generator=generator)
    worst = 0.0
    for _ in range(count):
        if generator.random() < 0.5:
            centre = generator.uniform(0.0, PERIOD_PS)
            phases = [centre + generator.uniform(-20.0, 20.0), centre + generator.uniform(-20.0, 20.0),
                      generator.uniform(0.0, PERIOD_PS), generator.uniform(0.0, PERIOD_PS)]
        else:
            phases = [generator.uniform(0.0, PERIOD_PS) for _ in range(4)]
        phases = [wrap(phase) for phase in phases]
        offsets = [generator.randint(6, 10) for _ in range(4)]
        lanes = Lanes(phases, offsets)
        tags = [generator.uniform(0.0, 350.0) for _ in range(4)]
        settings = round_settings(lanes, line, tag_ps=tags, offset=1)
        if settings is None:
            return math.inf
        excess = spread(marker_times(phases, offsets, settings)) - smallest_spread(phases)
        worst = max(worst, excess)
    return worst


if __name__ == "__main__":
    for corner, tap_ps in TAP_PS.items():
        print(f"{corner}: largest latency jump less the phase step {continuity(tap_ps):6.1f} ps")
        print(f"{corner}: worst spread above the smallest {sweep(tap_ps):6.1f} ps "
              f"(bound {RESOLUTION_PS:.0f} ps)")
