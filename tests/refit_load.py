#!/usr/bin/env python3
# Refit load case

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from dpp_model import (CHAN_EN, HOLDOFF, REFIT_MIN, RESET_THR, SHAPE, SLOPE_SHIFT, STEP_THR, TRIG,
                       Channel, Config, noise_value, photon_train)

# Record kinds
RECORD_CONFIG = 0x1
RECORD_FRAME = 0x2
RECORD_EVENT = 0x3
RECORD_READ = 0x4
RECORD_STEP = 0x5
RECORD_END = 0xF

# The shortest blanking (HOLDOFF 0 gives 64 samples) and slow tracking, so that a SLOPE read
# after the blanking shows the refit result rather than the tracked slope
CONFIG = [
    (RESET_THR, 2000),
    (HOLDOFF, 0),
    (TRIG, 150),
    (STEP_THR, 64),
    (SHAPE, 0x2492),
    (SLOPE_SHIFT, 15),
    (REFIT_MIN, 200),
    (CHAN_EN, 0xFF),
]

BLANKING = 64
FULL_PAIRS = 128
FIRST_STEP = 300
STEP_SPACING = 460
STEPS = 6
LEAK_CHANGE = 200
READ_AFTER = 6
READ_WINDOW = 120
TAIL = 320
QUIET_END = 150
FIRST_PULSE = 8
LEAKS = (-4, -3, -2, 2, 3, 4, 5, 6)
CEILING = 15800
RESET_THRESHOLD = dict(CONFIG)[RESET_THR]
LIFT_BEFORE = 40
LIFT = RESET_THRESHOLD + 900


def step_samples():
    """Reset step sample indices, alternating in parity so the pairs meet the step at both phases."""
    return [FIRST_STEP + k * STEP_SPACING + k % 2 for k in range(STEPS)]


def build_stimulus(rng):
    steps = step_samples()
    count = steps[-1] + BLANKING + TAIL
    table = []
    for channel in range(8):
        low = 1200 + 150 * channel
        noise = channel % 3
        leaks = []
        for k in range(STEPS):
            choices = [leak for leak in LEAKS if not leaks or abs(leak - leaks[-1]) >= 2]
            leaks.append(rng.choice(choices))

        # Photons clear of each blanking and the end, and one soon after each blanking
        avoid = [(step - 3, step + BLANKING + FIRST_PULSE + 2 * channel + 20) for step in steps]
        avoid.append((count - QUIET_END, count))
        photons = dict(photon_train(rng, 20, count, 70, 20, 350, 1100, avoid))
        for step in steps:
            photons[step + BLANKING + FIRST_PULSE + 2 * channel] = 900

        # Leak of each segment, changed well after the blanking so the next refit window is uniform
        leak_at = {1: leaks[0]}
        for k, step in enumerate(steps[:-1]):
            leak_at[step + LEAK_CHANGE] = leaks[k + 1]

        row = []
        x = low
        leak = 0
        for n in range(count):
            leak = leak_at.get(n, leak)
            if n in steps:
                assert x - low >= RESET_THRESHOLD + 400, (channel, n, x)
                x = low
            elif n > 0:
                x += leak
                # Lift the staircase before a step that would not reach the reset threshold
                coming = [step - n for step in steps if 0 < step - n <= LIFT_BEFORE]
                if coming and x + leak * coming[0] - low < RESET_THRESHOLD + 600:
                    x += LIFT
                if n in photons and x + photons[n] < CEILING:
                    x += photons[n]
            value = x + noise_value(channel, n, noise)
            assert 0 <= value <= 16383, (channel, n, value)
            row.append(value)
        table.append(row)
    return table, steps


def simulate(table, steps):
    config = Config(dict(CONFIG))
    channels = [Channel(c, config) for c in range(8)]
    events = []
    slopes = [[] for _ in range(8)]
    full_refits = 0
    for n in range(len(table[0])):
        for c, channel in enumerate(channels):
            event = channel.sample(table[c][n], n)
            if event is not None:
                events.append(event)
            if n in steps:
                assert channel.blank == config.blank_length, (c, n, "no reset sample")
                assert len(channel.history_window()) == 2 * FULL_PAIRS, (c, n, "short refit")
                assert channel.pending is not None, (c, n, "refit without a result")
                full_refits += 1
            slopes[c].append(channel.slope)
    assert not any(channel.tracking for channel in channels), "a peak still open at the end"
    return events, slopes, full_refits


def high(slope):
    value = (slope >> 16) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def reads(slopes, steps):
    """SLOPE[c] after each blanking, with the range it takes while the read may sample it."""
    result = []
    for step in steps:
        last = step + BLANKING
        for c in range(8):
            window = [high(s) for s in slopes[c][last:last + READ_WINDOW]]
            before = high(slopes[c][step - 1])
            low_value, high_value = min(window), max(window)
            # A missing refit must show, so the tracked slope lies outside the range
            assert not low_value <= before <= high_value, (c, step, before, window)
            result.append((last + READ_AFTER, c, low_value, high_value))
    return result


def record(kind, payload):
    return f"{kind:01x}{payload:032x}"


def write_case(path, seed):
    rng = random.Random(seed)
    table, steps = build_stimulus(rng)
    events, slopes, full_refits = simulate(table, steps)
    lines = [record(RECORD_CONFIG, address << 16 | data) for address, data in CONFIG]
    for step in steps:
        lines.append(record(RECORD_STEP, (step + BLANKING) << 32 | step))
    for n in range(len(table[0])):
        payload = 0
        for c in range(8):
            payload |= table[c][n] << (16 * c)
        lines.append(record(RECORD_FRAME, payload))
    for channel, pile, energy, sample in events:
        lines.append(record(RECORD_EVENT, channel << 64 | pile << 56 | energy << 40 | sample))
    for sample, channel, low_value, high_value in reads(slopes, steps):
        lines.append(record(RECORD_READ, channel << 64 | sample << 32
                            | (low_value & 0xFFFF) << 16 | (high_value & 0xFFFF)))
    lines.append(record(RECORD_END, 0))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"refit_load: {len(table[0])} frames, {len(steps)} steps, {full_refits} refits of "
          f"{FULL_PAIRS} words, {len(events)} events, written to {path}")


def main():
    parser = argparse.ArgumentParser(description="Write the refit load case")
    parser.add_argument("--out", required=True, help="case file to write")
    parser.add_argument("--seed", type=int, default=2026, help="stimulus seed")
    args = parser.parse_args()
    write_case(args.out, args.seed)


if __name__ == "__main__":
    main()
