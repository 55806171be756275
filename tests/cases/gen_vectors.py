#!/usr/bin/env python3

import math
import re
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import datapath as dp  # noqa: E402
from model import observation  # noqa: E402

OUT = ROOT / "tests" / "cases"
LANES = 4
LENGTH = 4096            # samples per lane in a stream, also the capture frame length
DISTINCT = 80            # no code word repeats within this many samples of a lane
BINS = int(re.search(r"BINS = (\d+);", (ROOT / "rtl" / "pmod_sizes.sv").read_text()).group(1))
SLICE_SCALE = 320        # slice gain 1.25 in units of 1/256
SWEEP_TOLERANCE = 0.23   # degrees, worst phase error of a code word in the datapath note

LIN, AM, END = 0, 1, 15


# SLICE MODEL
def slice_rotation():
    """Slice AM-PM of 2 degrees plus 0.1 degree per amplitude step, as {cos, sin}."""
    table = []
    for amplitude6 in range(64):
        theta = math.radians(2.0 + 0.1 * amplitude6)
        table.append((round(SLICE_SCALE * math.cos(theta)), round(SLICE_SCALE * math.sin(theta))))
    return table


def slice_observation(code, rotation):
    """Observation {I, Q} that the slice returns for a code word."""
    amplitude6, quadrant, weight_i, weight_q = dp.decode(code)
    i = -weight_i if quadrant in (1, 2) else weight_i
    q = -weight_q if quadrant in (2, 3) else weight_q
    cos, sin = rotation[amplitude6]
    obs_i = dp.clamp((cos * i - sin * q) >> 8, -512, 511)
    obs_q = dp.clamp((sin * i + cos * q) >> 8, -512, 511)
    return obs_i, obs_q


# STREAMS
def polar(radius, degrees):
    angle = math.radians(degrees)
    i = dp.clamp(round(radius * math.cos(angle)), -2048, 2047)
    q = dp.clamp(round(radius * math.sin(angle)), -2048, 2047)
    return i, q


def order(points, codes, generator):
    """Cyclic stream of LENGTH points in which no code repeats within DISTINCT samples."""
    by_code = {}
    for point, code in zip(points, codes):
        by_code.setdefault(code, point)
    symbols = sorted(by_code)
    if len(symbols) <= 2 * DISTINCT:
        raise SystemExit(f"only {len(symbols)} distinct codes, need more than {2 * DISTINCT}")
    stream = []
    for position in range(LENGTH):
        recent = set(stream[max(0, position - DISTINCT + 1):])
        wrap = position + DISTINCT - 1 - LENGTH
        if wrap >= 0:
            recent |= set(stream[:wrap + 1])
        stream.append(generator.choice([code for code in symbols if code not in recent]))
    return [by_code[code] for code in stream]


def grid(phases, radii):
    return [polar(radius, phase) for radius in radii for phase in phases]


# TABLES
def lin_entry(generator, span):
    return ((generator.randint(-span, span) & 0xFF) << 8) | (generator.randint(-span, span) & 0xFF)


def lane_tables(lane, generator, shared, degrees=(-0.8, 0.5, 1.3, -1.7)):
    """Tables of one lane. With shared set, every word of a table holds the same
    data, so that loading it takes two APB writes a word."""
    angle = dp.degrees_to_angle(degrees[lane]) & 0xFFFF
    if shared:
        am = [(angle << 16) | (generator.randint(-40, 40) & 0xFFFF)] * 256
        lin = [lin_entry(generator, 100 if entry == 3 else 12) for entry in range(4)] * 256
        return lin, am
    am = [(angle << 16) | (generator.randint(-40, 40) & 0xFFFF) for _ in range(256)]
    lin = [lin_entry(generator, 100 if generator.random() < 0.1 else 12) for _ in range(1024)]
    return lin, am


def lin_word(lin, address):
    word = 0
    for entry in range(4):
        word |= lin[4 * address + entry] << (16 * entry)
    return word


def load_list(lane, samples, lin, am, am_margin=0):
    """Table words that the valid samples of a lane look up, as (kind, lane, address, data)."""
    words = set()
    bins = set()
    for i, q in samples:
        values = dp.datapath(i, q, lin, am)
        words.add(values["lin_index"] >> 2)
        bins |= {dp.clamp(values["amplitude_bin"] + step, 0, 255) for step in range(-am_margin, am_margin + 1)}
    loads = [(LIN, lane, address, lin_word(lin, address)) for address in sorted(words)]
    loads += [(AM, lane, address, am[address]) for address in sorted(bins)]
    return loads


# EXPECTED WORDS AND BINS
def codes_of(samples, lin, am):
    return [dp.code_word(i, q, lin, am) for i, q in samples]


def frame_bins(samples, lin, am, rotation):
    """Capture words of one lane for a frame that covers every sample of the stream once."""
    frame = observation.Bins(BINS)
    for i, q in samples:
        values = dp.datapath(i, q, lin, am)
        obs_i, obs_q = slice_observation(values["code"], rotation)
        frame.add_phases(dp.measured_phase(obs_i, obs_q), values["phase"], values["amplitude_bin"])
    return frame.words()


def check_distinct(codes):
    for position in range(LENGTH):
        window = [codes[(position + offset) % LENGTH] for offset in range(DISTINCT)]
        if len(set(window)) != DISTINCT:
            raise SystemExit(f"code repeats within {DISTINCT} samples at {position}")


# FILES
def write(name, width, rows):
    digits = (width + 3) // 4
    with open(OUT / name, "w") as handle:
        handle.write("// Generated by tests/cases/gen_vectors.py\n")
        for row in rows:
            handle.write(f"{row:0{digits}x}\n")


def pack(values, bits):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * lane)
    return word


def load_rows(loads):
    rows = [(kind << 76) | (lane << 72) | (address << 64) | data for kind, lane, address, data in loads]
    return rows + [END << 76]


def write_set(name, streams, codes, loads):
    write(f"{name}_samples.hex", 96,
          [pack([dp.sample_word(*streams[lane][n]) for lane in range(LANES)], 24) for n in range(LENGTH)])
    write(f"{name}_codes.hex", 96, [pack([codes[lane][n] for lane in range(LANES)], 24) for n in range(LENGTH)])
    write(f"{name}_tables.hex", 80, load_rows(loads))


# BASE SET
# AM-PM angles far apart, one a lane, so that the trim meets many patterns of
# directions and both fold flips without a longer table load.
BASE_AMPM_DEGREES = (-9.3, 4.4, 11.6, -6.1)


def base_set(rotation):
    generator = random.Random(1)
    streams, codes, loads, bins = [], [], [], []
    for lane in range(LANES):
        lin, am = lane_tables(lane, generator, shared=True, degrees=BASE_AMPM_DEGREES)
        offset = 1.5 if lane == 0 else generator.uniform(0.0, 15.0)
        phases = [offset + 15.0 * step for step in range(24)]
        radii = [180 + 100 * lane + 215 * level for level in range(8)]
        # Lane 0 also reaches bins 29 and 30, so that the top bins of the update
        # multiplexer are hit on lane 0 too.
        if lane == 0:
            radii += [1900, 1950]
        extra = [(0, 0), (2047, 2047), (-2048, -2048), (-2048, 0), (0, -2048), (2047, -1), (-1, 2047)] if lane == 3 else []
        points = grid(phases, radii) + extra
        samples = order(points, codes_of(points, lin, am), generator)
        lane_codes = codes_of(samples, lin, am)
        check_distinct(lane_codes)
        streams.append(samples)
        codes.append(lane_codes)
        loads += load_list(lane, samples, lin, am)
        bins += frame_bins(samples, lin, am, rotation)
    write_set("base", streams, codes, loads)
    write("base_bins.hex", 64, bins)
    return len(loads)


# COLLISION SET
COLLISION_LANE = 2
COLLISION_WORD = 1


def phase_of_code(code, radius, lin, am):
    """An input phase whose linearization index is code, in the first octant."""
    for step in range(-400, 1200):
        phase = step / 100.0
        if dp.datapath(*polar(radius, phase), lin, am)["lin_index"] == code:
            return phase
    raise SystemExit(f"no phase reaches code {code}")


def collision_set():
    generator = random.Random(2)
    streams, codes, new_codes, stale_codes, loads = [], [], [], [], []
    for lane in range(LANES):
        lin, am = lane_tables(lane, generator, shared=False)
        offset = generator.uniform(0.0, 15.0)
        phases = [offset + 15.0 * step for step in range(24)]
        if lane == COLLISION_LANE:
            phases = phases[:12] + [phase_of_code(code, 1200, lin, am) for code in range(12)]
        radii = [220 + 90 * lane + 215 * level for level in range(8)]
        points = grid(phases, radii)
        samples = order(points, codes_of(points, lin, am), generator)
        old = codes_of(samples, lin, am)
        check_distinct(old)
        loads += load_list(lane, samples, lin, am)
        if lane == COLLISION_LANE:
            fresh = list(lin)
            for entry in range(4):
                fresh[4 * COLLISION_WORD + entry] = lin_entry(generator, 60)
            new = codes_of(samples, fresh, am)
            indices = [dp.datapath(i, q, lin, am)["lin_index"] for i, q in samples]
            hits = {index for index in indices if index >> 2 in (COLLISION_WORD - 1, COLLISION_WORD, COLLISION_WORD + 1)}
            if not set(range(4, 8)) <= hits or len(hits) < 9:
                raise SystemExit(f"collision stream reaches codes {sorted(hits)}")
            # the lookup that meets the commit keeps the entry of the sample before
            stale = []
            for n, (i, q) in enumerate(samples):
                fields = dp.datapath(i, q, lin, am)["fields"]
                stale.append(dp.table_correct(*fields, lin[indices[n - 1]]))
            commit = (LIN, lane, COLLISION_WORD, lin_word(fresh, COLLISION_WORD))
        else:
            new, stale = old, old
        streams.append(samples)
        codes.append(old)
        new_codes.append(new)
        stale_codes.append(stale)
    write_set("collision", streams, codes, loads)
    write("collision_codes_new.hex", 96, [pack([new_codes[lane][n] for lane in range(LANES)], 24) for n in range(LENGTH)])
    write("collision_codes_stale.hex", 96, [pack([stale_codes[lane][n] for lane in range(LANES)], 24) for n in range(LENGTH)])
    write("collision_commit.hex", 80, load_rows([commit]))
    return len(loads)


# AM-PM SWEEP SET
# Lane 0 takes -12 degrees, beyond the first two trim angles together, so that
# its first trim stage turns clockwise three times. Two of its points are moved
# to where the trimmed cosine ends just below -256, a weight of 8 whose sign
# still sets the quadrant. Lanes 1 and 2 carry the AM-AM deltas at the two
# ends of the 16-bit range, which the adder saturates to 63 and to 0.
SWEEP_STEPS = 64
SWEEP_DEGREES = (-12.0, 1.0, 1.0, 1.0)
SWEEP_AM_AM = (0, 0x7FFF, 0x8000, 0)
SWEEP_MOVED = {18: 100.125, 50: 280.125}


def output_degrees(code):
    _, quadrant, weight_i, weight_q = dp.decode(code)
    i = -weight_i if quadrant in (1, 2) else weight_i
    q = -weight_q if quadrant in (2, 3) else weight_q
    return math.degrees(math.atan2(q, i))


def sweep_set():
    lin = [0] * 1024
    streams, codes, loads = [], [], []
    worst = 0.0
    for lane in range(LANES):
        am = [((dp.degrees_to_angle(SWEEP_DEGREES[lane]) & 0xFFFF) << 16) | SWEEP_AM_AM[lane]] * 256
        radius = (1900, 1300, 700, 2000)[lane]
        phases = [360.0 * (step + lane / 4.0) / SWEEP_STEPS for step in range(SWEEP_STEPS)]
        if lane == 0:
            for step, phase in SWEEP_MOVED.items():
                phases[step] = phase
        points = [polar(radius, phase) for phase in phases]
        samples = [points[n % SWEEP_STEPS] for n in range(LENGTH)]
        lane_codes = codes_of(samples, lin, am)
        for (i, q), code in zip(points, lane_codes):
            error = (output_degrees(code) - math.degrees(math.atan2(q, i)) - SWEEP_DEGREES[lane] + 180.0) % 360.0 - 180.0
            worst = max(worst, abs(error))
        streams.append(samples)
        codes.append(lane_codes)
        # Only the AM words around the sweep's amplitude are written, each with
        # the lane's angle. Writing all 1,024 would make this run six times longer.
        loads += load_list(lane, points, lin, am, am_margin=2)
    if worst > SWEEP_TOLERANCE:
        raise SystemExit(f"model phase error {worst:.3f} degrees exceeds {SWEEP_TOLERANCE}")
    write_set("sweep", streams, codes, loads)
    return len(loads), worst


def main():
    rotation = slice_rotation()
    write("slice_ampm.hex", 32, [((cos & 0xFFFF) << 16) | (sin & 0xFFFF) for cos, sin in rotation])
    print(f"base: {base_set(rotation)} table words")
    print(f"collision: {collision_set()} table words")
    words, worst = sweep_set()
    print(f"sweep: {words} table words, model phase error {worst:.3f} degrees")


if __name__ == "__main__":
    main()
