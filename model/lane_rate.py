#!/usr/bin/env python3
"""Cycle model of the pair lanes on the dense-shower stimulus of the testbench workload run.

Each free lane takes the next U hit and checks one V entry per cycle, only entries within tolerance, from two shared
16-entry V blocks; the older block is replaced (16 cycles to load) once nothing needs it, and a lane whose range runs
past both blocks parks the rest of its U hit until the block is in. Votes wait in 4-entry lane FIFOs and cross with
credits (2 cycles each way) to 16 four-entry bank queues that retire one operation per two cycles, lookups of the
previous window first. A window starts only when the previous one has drained and its first block is loaded.
"""

import argparse
from collections import deque

MASK = 0xFFFFFFFF
BLOCK = 16
BLOCK_LOAD = 16
LANE_FIFO = 4
BANK_QUEUE = 4
BANKS = 16
CROSSBAR_DELAY = 2
CREDIT_DELAY = 2
BANK_SLOT = 2
TOLERANCE = 3


class Stimulus:
    """The testbench's dense-shower generator, draw for draw."""

    def __init__(self, seed=0x12345678):
        self.state = seed

    def draw(self):
        s = self.state
        s ^= (s << 13) & MASK
        s ^= s >> 17
        s ^= (s << 5) & MASK
        self.state = s
        return s

    def window(self):
        tracks = []
        for _ in range(4):
            c_start = 110 + self.draw() % 290
            h = self.draw() % 401 - 200
            step = self.draw() % 3 - 1
            tracks.append((c_start, h, step))
        planes = ([], [], [])
        for offset in range(32):
            for c_start, h, step in tracks:
                c = c_start + ((step * offset) >> 2)
                u = c + (h >> 1)
                v = u - h
                for plane, wire in enumerate((u, v, (u + v + 1) >> 1)):
                    if self.draw() % 100 >= 70:
                        wire = self.draw() % 512
                    self.draw()
                    planes[plane].append((offset, wire))
        return planes


def crossing(u_wire, v_wire):
    """Collection wire of a U-V pair under the workload geometry, or None outside the active area."""
    c = (2048 * u_wire + 2048 * v_wire + 2048) >> 12
    h = (4096 * u_wire - 4096 * v_wire + 2048) >> 12
    if 0 <= c <= 511 and -384 <= h <= 384:
        return c
    return None


def simulate(windows, lanes):
    cycle = 0
    checks = [0] * lanes
    first_check = None
    last_check = None
    fifos = [deque() for _ in range(lanes)]
    queues = [deque() for _ in range(BANKS)]
    credits = [BANK_QUEUE] * BANKS
    bank_free = [0] * BANKS
    in_flight = deque()
    credit_returns = deque()
    lookups = deque()
    readout_group = 8
    rotate = 0

    for u_hits, v_hits, c_hits in windows:
        ranges = []
        for u_offset, u_wire in u_hits:
            inside = [i for i, (v_offset, _) in enumerate(v_hits) if abs(v_offset - u_offset) <= TOLERANCE]
            ranges.append((inside[0], inside[-1], u_offset, u_wire) if inside else None)
        blocks = (len(v_hits) + BLOCK - 1) // BLOCK
        oldest = 0
        ready = {0: cycle + BLOCK_LOAD, 1: cycle + 2 * BLOCK_LOAD}
        load_end = cycle + 2 * BLOCK_LOAD
        next_u = 0
        work = [None] * lanes
        parked = deque()
        window_start = cycle

        while True:
            # Banks: lookups first, then votes allowed by the readout interlock
            for bank in range(BANKS):
                if cycle < bank_free[bank]:
                    continue
                if lookups and lookups[0][0] == bank:
                    lookups.popleft()
                    bank_free[bank] = cycle + BANK_SLOT
                elif queues[bank] and queues[bank][0] < readout_group:
                    queues[bank].popleft()
                    bank_free[bank] = cycle + BANK_SLOT
                    credit_returns.append((cycle + CREDIT_DELAY, bank))
            readout_group = lookups[0][1] if lookups else 8
            while credit_returns and credit_returns[0][0] <= cycle:
                credits[credit_returns.popleft()[1]] += 1

            # Crossbar: one vote per bank per cycle, round robin over the lanes
            while in_flight and in_flight[0][0] <= cycle:
                _, bank, group = in_flight.popleft()
                queues[bank].append(group)
            granted = set()
            for k in range(lanes):
                lane = (rotate + k) % lanes
                if fifos[lane]:
                    bank, group = fifos[lane][0]
                    if credits[bank] > 0 and bank not in granted:
                        granted.add(bank)
                        credits[bank] -= 1
                        fifos[lane].popleft()
                        in_flight.append((cycle + CROSSBAR_DELAY, bank, group))
            rotate = (rotate + 1) % lanes

            # Lanes: one U hit dispatched per cycle, one pair check per lane and cycle
            dispatched = False
            for lane in range(lanes):
                if work[lane] is None:
                    while next_u < len(ranges) and ranges[next_u] is None:
                        next_u += 1
                    if dispatched:
                        continue
                    if parked and parked[0][0] // BLOCK <= oldest + 1:
                        work[lane] = parked.popleft()
                        dispatched = True
                    elif next_u < len(ranges):
                        work[lane] = list(ranges[next_u])
                        next_u += 1
                        dispatched = True
                    continue
                entry, last, u_offset, u_wire = work[lane]
                block = entry // BLOCK
                if block > oldest + 1:
                    parked.append(work[lane])
                    work[lane] = None
                    continue
                if ready.get(block, cycle + 1) > cycle or len(fifos[lane]) >= LANE_FIFO:
                    continue
                checks[lane] += 1
                first_check = cycle if first_check is None else first_check
                last_check = cycle
                c = crossing(u_wire, v_hits[entry][1])
                if c is not None:
                    fifos[lane].append((c % BANKS, u_offset >> 2))
                work[lane][0] += 1
                if entry == last:
                    work[lane] = None

            # V window: retire the oldest block once nothing needs it, then prefetch the next one
            needed = [w[0] // BLOCK for w in work if w is not None]
            if next_u < len(ranges):
                pending = [r[0] // BLOCK for r in ranges[next_u:] if r is not None]
                needed += pending[:1]
            if oldest + 2 < blocks + 1 and all(b > oldest for b in needed):
                oldest += 1
                if oldest + 1 < blocks:
                    load_end = max(cycle, load_end) + BLOCK_LOAD
                    ready[oldest + 1] = load_end

            cycle += 1
            if cycle - window_start > 100000:
                raise RuntimeError(f"no progress: next U {next_u}, lanes {work}, oldest block {oldest}, "
                                   f"fifos {[len(f) for f in fifos]}, queues {[list(q) for q in queues]}, "
                                   f"credits {credits}, lookups {len(lookups)}")
            idle = next_u >= len(ranges) and all(w is None for w in work) and not parked
            drained = not any(fifos) and not in_flight and not any(queues) and all(c == BANK_QUEUE for c in credits)
            if idle and drained and all(f <= cycle for f in bank_free):
                break

        # Readout of this window overlaps the next one's votes
        lookups.extend((wire % BANKS, offset >> 2) for offset, wire in c_hits if wire < 512)
        readout_group = lookups[0][1] if lookups else 8

    span = last_check - first_check + 1
    return min(checks) / span, sum(checks) / span


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--windows", type=int, default=20)
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x12345678)
    arguments = parser.parse_args()
    stimulus = Stimulus(arguments.seed)
    windows = [stimulus.window() for _ in range(arguments.windows)]
    print("N_LANES  lowest lane rate  checks per cycle")
    for lanes in range(2, 9):
        lowest, total = simulate(windows, lanes)
        print(f"{lanes:7d}  {lowest:16.3f}  {total:16.2f}")


if __name__ == "__main__":
    main()
