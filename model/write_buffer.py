#!/usr/bin/env python3
# =============================================================================
# write_buffer.py : cycle model sizing the input write buffer
# =============================================================================

import argparse
import math
import random

CHANNELS = 32
BANKS = 16
CYCLES_PER_SAMPLE = 1062.5 / 102.4
JOB_DELAY = 14
JOB_SPACING = 128
OWN_CYCLES = 135


# -----------------------------------------------------------------------------
# Orders
# -----------------------------------------------------------------------------

def frame_order(kind, frames, seed):
    generator = random.Random(seed)
    order = []
    previous = list(range(CHANNELS))
    for frame in range(frames):
        if kind == "round_robin":
            current = list(range(CHANNELS))
        elif kind in ("mirrored", "coupled", "split") and frame % 2 == 1:
            current = previous[::-1]
        elif kind == "coupled":
            current = coupled_frame(frame, generator, 0)
        elif kind == "split":
            current = coupled_frame(frame, generator, 1 + generator.randrange(2))
        else:
            current = list(range(CHANNELS))
            generator.shuffle(current)
        order.append(current)
        previous = current
    return order


def coupled_frame(frame, generator, gap):
    """Channels c and c + 16 side by side, and the pair that completes its
    groups in this frame at its end, split by gap other samples."""
    completing = 15 - frame % 16
    banks = [bank for bank in range(BANKS) if bank != completing]
    generator.shuffle(banks)
    current = []
    for bank in banks:
        pair = [bank, bank + BANKS]
        generator.shuffle(pair)
        current.extend(pair)
    pair = [completing, completing + BANKS]
    generator.shuffle(pair)
    tail = current[len(current) - gap:] if gap else []
    return current[:len(current) - gap] + [pair[0]] + tail + [pair[1]]


# -----------------------------------------------------------------------------
# Cycle model
# -----------------------------------------------------------------------------

def run(order, depth):
    """Offer the frames at 102.4 Msps and return the largest buffer
    occupancy and the number of cycles with in_ready low."""
    samples = [channel for frame in order for channel in frame]
    pointer = [channel % 16 for channel in range(CHANNELS)]
    busy = [False] * CHANNELS
    owned = [False] * BANKS
    entries = []
    port = []
    reports = {}
    releases = {}
    queue = []
    last_start = -JOB_SPACING
    last_write_bank = None
    offered = 0
    cycle = 0
    largest = 0
    stalls = 0

    while offered < len(samples) or entries or port or queue or releases:
        for channel in releases.pop(cycle, []):
            busy[channel] = False
            owned[channel % BANKS] = False
        queue.extend(reports.pop(cycle, []))

        # Job start
        start_bank = None
        if queue and cycle - last_start >= JOB_SPACING:
            channel = queue[0]
            bank = channel % BANKS
            if not owned[bank] and last_write_bank != bank:
                queue.pop(0)
                start_bank = bank
                last_start = cycle
                owned[bank] = True
                releases.setdefault(cycle + OWN_CYCLES, []).append(channel)

        # Oldest free write, each bank in order
        issued = None
        seen = set()
        for index, (channel, completes) in enumerate(entries):
            bank = channel % BANKS
            if bank in seen:
                continue
            seen.add(bank)
            if not owned[bank] and bank != start_bank and bank != last_write_bank and not busy[channel]:
                issued = index
                break
        last_write_bank = None
        if issued is not None:
            channel, completes = entries.pop(issued)
            last_write_bank = channel % BANKS
            if completes:
                busy[channel] = True
                reports.setdefault(cycle + JOB_DELAY, []).append(channel)

        # Port register into the buffer
        while port and len(entries) < depth:
            entries.append(port.pop(0))
        largest = max(largest, len(entries))

        # Source at exactly 102.4 Msps
        if offered < len(samples) and cycle >= math.ceil(offered * CYCLES_PER_SAMPLE):
            if not port:
                channel = samples[offered]
                port.append((channel, pointer[channel] % 16 == 15))
                pointer[channel] += 1
                offered += 1
            else:
                stalls += 1
        cycle += 1

    return largest, stalls


# -----------------------------------------------------------------------------
# Search
# -----------------------------------------------------------------------------

def search(frames, steps, seed, depth):
    """Swap channels within frames and keep any change that does not lower
    the largest occupancy."""
    generator = random.Random(seed)
    order = frame_order("split", frames, seed)
    best = run(order, depth)[0]
    for step in range(steps):
        frame = generator.randrange(frames)
        first = generator.randrange(CHANNELS)
        second = generator.randrange(CHANNELS)
        trial = [list(current) for current in order]
        trial[frame][first], trial[frame][second] = trial[frame][second], trial[frame][first]
        occupancy = run(trial, depth)[0]
        if occupancy >= best:
            order = trial
            best = occupancy
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=64)
    parser.add_argument("--seeds", type=int, default=300)
    parser.add_argument("--steps", type=int, default=1500)
    parser.add_argument("--depth", type=int, default=64)
    arguments = parser.parse_args()

    for kind in ("round_robin", "shuffled", "mirrored", "coupled", "split"):
        seeds = 1 if kind == "round_robin" else arguments.seeds
        largest = 0
        stalls = 0
        for seed in range(seeds):
            occupancy, stalled = run(frame_order(kind, arguments.frames, seed), arguments.depth)
            largest = max(largest, occupancy)
            stalls = max(stalls, stalled)
        print(f"{kind:12s} {seeds:4d} orders  largest occupancy {largest}  stall cycles {stalls}")

    best = search(arguments.frames, arguments.steps, 7, arguments.depth)
    print(f"search       {arguments.steps:4d} steps   largest occupancy {best}")


if __name__ == "__main__":
    main()
