#!/usr/bin/env python3
# =============================================================================
# write_buffer.py : cycle model sizing the input write buffer
# =============================================================================

import argparse
import math
import random

# Sizes and RTL latencies in core cycles
CHANNELS = 24
BANKS = 16
CYCLES_PER_SAMPLE = 1062.5 / 76.8
JOB_DELAY = 14
JOB_SPACING = 171
OWN_CYCLES = 177


def stagger(channel):
    return channel if channel < BANKS else 2 * (channel - BANKS) + 1


def completing(frame):
    """Channels whose group-completing sample falls in this frame of a
    frame order, one in odd frames and a same-phase pair in even ones."""
    return [channel for channel in range(CHANNELS) if (stagger(channel) + frame) % 16 == 15]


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
        elif kind in ("mirrored", "coupled", "split", "adjacent") and frame % 2 == 1:
            current = previous[::-1]
        elif kind == "coupled":
            current = grouped_frame(generator, [(bank, bank + BANKS) for bank in range(CHANNELS - BANKS)])
        elif kind == "adjacent":
            current = grouped_frame(generator, [(2 * pair + 1, BANKS + pair) for pair in range(CHANNELS - BANKS)])
        elif kind == "split":
            current = split_frame(frame, generator, 1 + generator.randrange(2))
        else:
            current = list(range(CHANNELS))
            generator.shuffle(current)
        order.append(current)
        previous = current
    return order


def grouped_frame(generator, pairs):
    """The given pairs side by side and the other channels alone, all in a
    random order."""
    paired = {channel for pair in pairs for channel in pair}
    units = [list(pair) for pair in pairs] + [[channel] for channel in range(CHANNELS) if channel not in paired]
    generator.shuffle(units)
    current = []
    for unit in units:
        generator.shuffle(unit)
        current.extend(unit)
    return current


def split_frame(frame, generator, gap):
    """Channels c and c + 16 side by side, and the channels that complete
    their groups in this frame at its end, split by gap other samples."""
    due = completing(frame)
    current = grouped_frame(generator, [(bank, bank + BANKS) for bank in range(CHANNELS - BANKS)])
    current = [channel for channel in current if channel not in due]
    generator.shuffle(due)
    tail = current[len(current) - gap:] if gap else []
    return current[:len(current) - gap] + due[:1] + tail + due[1:]


# -----------------------------------------------------------------------------
# Cycle model
# -----------------------------------------------------------------------------

def run(order, depth):
    """Offer the frames at 76.8 Msps and return the largest buffer
    occupancy, the number of cycles with in_ready low and the largest
    number of jobs waiting to start."""
    samples = [channel for frame in order for channel in frame]
    pointer = [stagger(channel) for channel in range(CHANNELS)]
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
    waiting = 0

    while offered < len(samples) or entries or port or queue or releases:
        for channel in releases.pop(cycle, []):
            busy[channel] = False
            owned[channel % BANKS] = False
        queue.extend(reports.pop(cycle, []))
        waiting = max(waiting, len(queue))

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

        # Source at exactly 76.8 Msps
        if offered < len(samples) and cycle >= math.ceil(offered * CYCLES_PER_SAMPLE):
            if not port:
                channel = samples[offered]
                port.append((channel, pointer[channel] % 16 == 15))
                pointer[channel] += 1
                offered += 1
            else:
                stalls += 1
        cycle += 1

    return largest, stalls, waiting


# -----------------------------------------------------------------------------
# Search
# -----------------------------------------------------------------------------

def search(kind, frames, steps, seed, depth):
    """Swap channels within frames and keep any change that does not lower
    the largest occupancy."""
    generator = random.Random(seed)
    order = frame_order(kind, frames, seed)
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

    for kind in ("round_robin", "shuffled", "mirrored", "coupled", "split", "adjacent"):
        seeds = 1 if kind == "round_robin" else arguments.seeds
        largest = 0
        stalls = 0
        jobs = 0
        for seed in range(seeds):
            occupancy, stalled, waiting = run(frame_order(kind, arguments.frames, seed), arguments.depth)
            largest = max(largest, occupancy)
            stalls = max(stalls, stalled)
            jobs = max(jobs, waiting)
        print(f"{kind:12s} {seeds:4d} orders  largest occupancy {largest}  stall cycles {stalls}  jobs waiting {jobs}")

    for kind in ("split", "adjacent"):
        best = search(kind, arguments.frames, arguments.steps, 7, arguments.depth)
        print(f"search from {kind:8s} {arguments.steps:4d} steps  largest occupancy {best}")


if __name__ == "__main__":
    main()
