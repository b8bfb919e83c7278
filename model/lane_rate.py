#!/usr/bin/env python3
"""Cycle model of the spv_slice pair lanes as built, on the workload run's dense shower."""

import argparse
import random
import sys
from collections import deque, namedtuple

# Workload run of the testbench
STIMULUS_SEED = 0x12345678
WINDOWS = 20
SP_READY_PERCENT = 90
SP_READY_SEED = 1
FIRST_SWEEP = 197            # every bank's scrub pointer at the run's first launch (the scrub
                             # runs from the end of the clear until the first window is in)

# Shower settings of the workload run
KU, KV, C0 = 2048, 2048, 0
HU, HV, H0 = 4096, -4096, 0
HEIGHT_MIN, HEIGHT_MAX = -384, 384
TOLERANCE = 3
THRESHOLD = 3

# Sizes of the built slice
BUILT_LANES = 2
BANKS = 16
BANK_WORDS = 256
COLLECTION_WIRES = 512
BLOCK_ENTRIES = 16
U_QUEUE_DEPTH = 5
TASK_QUEUE_DEPTH = 7
LANE_FIFO_DEPTH = 4
BANK_QUEUE_DEPTH = 16
READOUT_CAPACITY = 6         # points the readout may hold, reads in flight included
TAGS = 8

# Latencies of the built slice, in cycles
BLOCK_READY_DELAY = 3        # last V read of a block to its slot reading ready
BANK_PIPELINE = 4            # vote issue to its write-back, as the bank's idle flag counts it
C_READ_LATENCY = 3           # C buffer read to lookup launch
LOOKUP_LATENCY = 6           # lookup launch to its result at the readout
SCRUB_WRAP_DELAY = 5         # scrub of a bank's last word to the sequencer counting the wrap
VOTE_WAIT = 7                # launch to the first cycle the drain test may close voting
SETTLE = 7                   # launch, close or readout end to the next possible launch

MASK = 0xFFFFFFFF
WIRE_MASK = 0xFFF
NEVER = 1 << 60

Hit = namedtuple("Hit", "offset wire")
Window = namedtuple("Window", "u v c counts")
Task = namedtuple("Task", "u_index block first last")
Vote = namedtuple("Vote", "bank address entry")
Result = namedtuple("Result", "checks stalls first last records")
NO_VOTE = "no vote"          # a checked pair outside the active area


# ---------------------------------------------------------------------------------------------
# Workload
# ---------------------------------------------------------------------------------------------

class Stimulus:
    """The testbench's dense-shower generator, draw for draw."""

    def __init__(self, seed=STIMULUS_SEED):
        self.state = seed

    def draw(self):
        state = self.state
        state ^= (state << 13) & MASK
        state ^= state >> 17
        state ^= (state << 5) & MASK
        self.state = state
        return state

    def wire(self, track_wire):
        """One hit's wire: the track's in 70% of hits, else noise; its charge is drawn after."""
        wire = track_wire if self.draw() % 100 < 70 else self.draw() % 512
        self.draw()
        return wire & WIRE_MASK

    def window(self):
        """Four slow tracks and noise, four hits per tick on every plane."""
        tracks = []
        for _ in range(4):
            wire_start = 110 + self.draw() % 290
            height = self.draw() % 401 - 200
            step = self.draw() % 3 - 1
            tracks.append((wire_start, height, step))
        planes = ([], [], [])
        for offset in range(32):
            for wire_start, height, step in tracks:
                collection = wire_start + ((step * offset) >> 2)
                u = collection + (height >> 1)
                v = u - height
                for plane, track_wire in enumerate((u, v, (u + v + 1) >> 1)):
                    planes[plane].append(Hit(offset, self.wire(track_wire)))
        u_hits, v_hits, c_hits = planes
        return Window(u_hits, v_hits, c_hits, vote_counts(u_hits, v_hits))


def make_windows(seed=STIMULUS_SEED, count=WINDOWS):
    stimulus = Stimulus(seed)
    return [stimulus.window() for _ in range(count)]


# Showers of four tracks about one core wire, as the shower run of the testbench sends them:
# for each offset t and each track k in turn, every plane takes one hit, C on wire
# floor(c_k + dc_k * t), U on that wire plus y = floor(y_k + dy_k * t), and V on it minus y.
# Slopes are in hundredths of a wire per tick. Rows: windows 221 to 240 of the shower run.
SHOWER_TRACKS = (
    ((152, 13, 124, -17), (159, 4, 32, -27), (152, -18, 20, -26), (151, -20, 133, 12)),
    ((150, -5, 108, 0), (157, -3, 118, -19), (157, -7, 111, -13), (159, -4, 105, 24)),
    ((153, 6, 62, 29), (162, 17, 133, 5), (162, -1, 133, 28), (161, 1, 70, 26)),
    ((162, -2, 121, 14), (160, 5, 123, -11), (154, -18, 116, 3), (150, -18, 75, 15)),
    ((154, -3, 51, -6), (160, -16, 78, 1), (159, 15, 82, -24), (159, 4, 116, 9)),
    ((160, -2, 131, -7), (162, 18, 56, 2), (156, 20, 65, -13), (159, -6, 139, -26)),
    ((159, 17, 146, -8), (151, 2, 62, 11), (151, 20, 94, -15), (155, -19, 77, 25)),
    ((157, 0, 50, 24), (162, 7, 38, 12), (150, -9, 139, -7), (151, -5, 121, -21)),
    ((160, 2, 43, -17), (160, -10, 91, 13), (159, -17, 86, -10), (153, 13, 40, 8)),
    ((159, 18, 20, -18), (156, -13, 88, 4), (156, 6, 92, -29), (159, 1, 148, 6)),
    ((159, 19, 132, -26), (161, -15, 149, -19), (153, 1, 30, 25), (161, 11, 27, -9)),
    ((150, 2, 120, 18), (155, -18, 131, -22), (159, 0, 69, 4), (155, -4, 127, 6)),
    ((151, -13, 40, 13), (162, 3, 145, 24), (152, -14, 134, 6), (152, -7, 49, 9)),
    ((162, 18, 45, -2), (160, 20, 77, -29), (160, 6, 124, -12), (157, 6, 30, -23)),
    ((160, 7, 125, 26), (159, 3, 45, -8), (155, -20, 48, -13), (162, 20, 41, -21)),
    ((153, -16, 27, -15), (154, 8, 128, 13), (159, -15, 124, -15), (151, 5, 132, 16)),
    ((153, -8, 119, -13), (158, -16, 56, 30), (151, 5, 33, -28), (152, 18, 58, 6)),
    ((150, -4, 84, 24), (157, -12, 139, 22), (158, -13, 138, 26), (158, -1, 121, -7)),
    ((155, 9, 38, 12), (151, 3, 132, -15), (156, -17, 48, -18), (151, 3, 64, 21)),
    ((151, -2, 80, 4), (153, 2, 95, -25), (162, 18, 49, -11), (160, 0, 104, 25)),
)


def shower_window(tracks):
    """One window of a four-track shower; tracks are (c, dc, y, dy), slopes in hundredths."""
    planes = ([], [], [])
    for offset in range(32):
        for wire, wire_slope, height, height_slope in tracks:
            collection = (100 * wire + wire_slope * offset) // 100
            y = (100 * height + height_slope * offset) // 100
            for plane, hit_wire in enumerate((collection + y, collection - y, collection)):
                planes[plane].append(Hit(offset, hit_wire & WIRE_MASK))
    u_hits, v_hits, c_hits = planes
    return Window(u_hits, v_hits, c_hits, vote_counts(u_hits, v_hits))


def random_showers(seed, count=WINDOWS):
    """Windows of random showers: four tracks within 6 wires of a core wire from 150 to 350,
    drifting by up to 0.2 wire a tick, heights 20 to 150 changing by up to 0.3 a tick."""
    draw = random.Random(seed)
    core = draw.randint(150, 350)
    return [shower_window([(core + draw.randint(-6, 6), draw.randint(-20, 20), draw.randint(20, 150),
                            draw.randint(-30, 30)) for _ in range(4)]) for _ in range(count)]


def use_shower_geometry():
    """The shower run's registers: h = (u - v) / 2 rounded, the full height range, THRESHOLD 4."""
    global HU, HV, HEIGHT_MIN, HEIGHT_MAX, THRESHOLD
    HU, HV, HEIGHT_MIN, HEIGHT_MAX, THRESHOLD = 2048, -2048, -32768, 32767, 4


def crossing(u_hit, v_hit):
    """Collection wire where a U-V pair crosses, or None outside the active area."""
    wire = (KU * u_hit.wire + KV * v_hit.wire + C0 + 2048) >> 12
    height = (HU * u_hit.wire + HV * v_hit.wire + H0 + 2048) >> 12
    if 0 <= wire < COLLECTION_WIRES and HEIGHT_MIN <= height <= HEIGHT_MAX:
        return wire
    return None


def vote_of(u_hit, v_hit):
    """The vote a lane forms for a pair, or NO_VOTE."""
    wire = crossing(u_hit, v_hit)
    if wire is None:
        return NO_VOTE
    return Vote(wire % BANKS, (wire // BANKS) << 3 | u_hit.offset >> 2, u_hit.offset & 3)


def group_of(address):
    """Readout group of a word: the upper three bits of its offsets."""
    return address & 7


def vote_counts(u_hits, v_hits):
    """Votes per (collection wire, offset) of a window, for the readout's threshold test."""
    counts = {}
    for u_hit in u_hits:
        for v_hit in v_hits:
            if abs(u_hit.offset - v_hit.offset) <= TOLERANCE:
                wire = crossing(u_hit, v_hit)
                if wire is not None:
                    key = (wire, u_hit.offset)
                    counts[key] = counts.get(key, 0) + 1
    return counts


def block_count(window):
    return (len(window.v) + BLOCK_ENTRIES - 1) // BLOCK_ENTRIES


def block_entries(window, block):
    return window.v[BLOCK_ENTRIES * block:BLOCK_ENTRIES * (block + 1)]


# ---------------------------------------------------------------------------------------------
# Pair lane
# ---------------------------------------------------------------------------------------------

class Lane:
    """A queued and an active task, the select, carry, sum and check stages, and a 4-vote FIFO."""

    def __init__(self):
        self.queued = None
        self.active = None            # [task, entry]
        self.select = None            # each stage: None when empty, else the pair's vote
        self.carry = None
        self.sum = None
        self.check = None
        self.stall = False
        self.fifo = deque()
        self.checks = 0
        self.stall_cycles = 0

    def ready(self):
        return self.queued is None or self.active is None

    def task_idle(self):
        return self.queued is None and self.active is None

    def idle(self):
        stages = (self.select, self.carry, self.sum, self.check)
        stages_empty = all(stage is None for stage in stages)
        return self.task_idle() and stages_empty and not self.fifo

    def slots_busy(self):
        """V block slots that the active or the queued task reads."""
        tasks = ([self.active[0]] if self.active else []) + ([self.queued] if self.queued else [])
        return {task.block & 1 for task in tasks}

    def request(self):
        """The bank the FIFO head asks for, or None."""
        return self.fifo[0].bank if self.fifo else None

    def step(self, window, pushed_task, popped):
        """Advance one cycle; returns True when a pair check leaves the check stage."""
        emit = self.active is not None and not self.stall
        finish = emit and self.active[1] == self.active[0].last
        take_next = self.queued is not None and (self.active is None or finish)
        checked = self.check is not None and not self.stall
        vote_push = checked and self.check is not NO_VOTE

        # Stall flop: the check stage will hold a pair and the FIFO would be full without a pop
        upcoming = self.check if self.stall else self.sum
        full_at = LANE_FIFO_DEPTH - 1 if vote_push else LANE_FIFO_DEPTH
        next_stall = upcoming is not None and len(self.fifo) >= full_at

        # Vote FIFO
        if popped:
            self.fifo.popleft()
        if vote_push:
            self.fifo.append(self.check)
        assert len(self.fifo) <= LANE_FIFO_DEPTH

        # Pipeline: entry select, lower carries, upper sums, bounds test
        if self.stall:
            self.stall_cycles += 1
        else:
            self.check, self.sum, self.carry, self.select = self.sum, self.carry, self.select, None
            if emit:
                task, entry = self.active
                v_hit = window.v[BLOCK_ENTRIES * task.block + entry]
                self.select = vote_of(window.u[task.u_index], v_hit)

        # Tasks: the queued one moves on as the active one finishes
        if take_next:
            self.active = [self.queued, self.queued.first]
        elif finish:
            self.active = None
        elif emit:
            self.active[1] += 1
        if pushed_task is not None:
            self.queued = pushed_task
        elif take_next:
            self.queued = None

        self.stall = next_stall
        self.checks += checked
        return checked


def choose_lane(lanes, turn):
    """The scheduler's pick: a lane with no task at all first, then the first at or after the turn."""
    ready = [index for index, lane in enumerate(lanes) if lane.ready()]
    candidates = [index for index in ready if lanes[index].task_idle()] or ready
    if not candidates:
        return None
    pool = [index for index in candidates if index >= turn] or candidates
    return pool[0]


# ---------------------------------------------------------------------------------------------
# Pair scheduler
# ---------------------------------------------------------------------------------------------

class Scheduler:
    """U hit pipeline, block-by-block classification, the two V block slots, the task queue."""

    def __init__(self):
        self.window = None
        self.window_active = False
        self.dispatch_done = True
        self.block = 0                     # dispatch block
        self.next_found = False
        self.next_start = 0
        self.class_index = 0               # U hit in the term stage
        self.u_pointer = 0
        self.u_read = None                 # U hit read in this cycle
        self.u_flight = [None, None]       # U hits one and two cycles into the buffer read
        self.u_queue = []
        self.product = None                # U hit in each stage of the product pipeline
        self.partial = None
        self.term = None
        self.term_class = None             # tick test of the term hit: first, last, beyond, reaches next
        self.block_ready_delayed = False
        self.slot_holds = [False, False]
        self.slot_block = [0, 0]
        self.slot_ready_at = [NEVER, NEVER]
        self.slot_free_delayed = [False, False]
        self.loading = False
        self.load_block = 0
        self.load_entry = 0
        self.tasks = deque()
        self.lane_turn = 0

    def done(self):
        return not self.window_active

    def start(self, window):
        """Window start: the counts are taken and the first U and V reads issued."""
        assert len(window.u) > 0 and len(window.v) > 1
        self.window = window
        self.window_active = True
        self.dispatch_done = False
        self.block = 0
        self.next_found = False
        self.class_index = 0
        self.u_pointer = 1
        self.u_read = 0
        self.u_flight = [None, None]
        self.u_queue = []
        self.product = self.partial = self.term = None
        self.block_ready_delayed = False
        self.tasks.clear()
        self.slot_holds = [True, False]
        self.slot_block[0] = 0
        self.slot_ready_at = [NEVER, NEVER]
        self.loading = True
        self.load_block = 0
        self.load_entry = 1

    def classify(self, u_index, slot):
        """Tick test of a U hit against the block in a slot."""
        offset = self.window.u[u_index].offset
        low = max(0, offset - TOLERANCE)
        high = min(31, offset + TOLERANCE)
        entries = block_entries(self.window, self.slot_block[slot])
        inside = [index for index, hit in enumerate(entries) if low <= hit.offset <= high]
        last_offset = entries[-1].offset
        first = inside[0] if inside else None
        last = inside[-1] if inside else None
        return (first, last, low > last_offset, high >= last_offset)

    def slot_free(self, cycle, lanes):
        """A slot is free once its block is behind the dispatch point and no task reads it."""
        in_use = {task.block & 1 for task in self.tasks}
        for lane in lanes:
            in_use |= lane.slots_busy()
        return [not self.slot_holds[slot]
                or (cycle >= self.slot_ready_at[slot] and self.slot_block[slot] < self.block
                    and slot not in in_use)
                for slot in (0, 1)]

    def step(self, cycle, lanes, chosen):
        """Advance one cycle; returns the task pushed to lane `chosen`, or None."""
        window = self.window
        if window is None:
            return None
        u_total = len(window.u)
        blocks = block_count(window)
        slot = self.block & 1
        block_ready = cycle >= self.slot_ready_at[slot] and self.slot_block[slot] == self.block
        dispatch_done = self.dispatch_done
        dispatch_block = self.block

        # Term stage: the tick test's outcome for the U hit in it
        term_hit = self.term
        term_valid = term_hit is not None
        first, last, beyond, reaches_next = self.term_class if term_valid else (None, None, False, False)
        task_take = term_valid and first is not None
        last_hit = term_valid and self.class_index == u_total - 1
        phase_end = term_valid and (beyond or last_hit)
        phase_next = dispatch_block + 1 < blocks and (self.next_found or reaches_next)
        flush = phase_end or dispatch_done

        # U reads and queue: a U hit leaves the queue only when its block is loaded and the
        # task queue has room for it and for the hits ahead of it
        in_pipeline = sum(stage is not None for stage in (self.product, self.partial, self.term))
        u_room = len(self.tasks) + in_pipeline < TASK_QUEUE_DEPTH
        u_pop = bool(self.u_queue) and self.block_ready_delayed and u_room
        in_flight = sum(hit is not None for hit in [self.u_read] + self.u_flight)
        u_issue = (self.window_active and not flush and self.u_pointer < u_total
                   and in_flight + len(self.u_queue) < U_QUEUE_DEPTH)

        # V block loader
        slot_free = self.slot_free(cycle, lanes)
        load_begin = (self.window_active and not dispatch_done and not self.loading
                      and self.load_block < blocks and self.slot_free_delayed[self.load_block & 1])
        v_issue = self.loading or load_begin
        v_entry = self.load_entry if self.loading else 0
        remaining = len(window.v) - BLOCK_ENTRIES * self.load_block
        v_last = v_entry == min(BLOCK_ENTRIES, remaining) - 1

        # ---- register updates ----

        # Window end: everything dispatched, the task queue and every lane empty
        if dispatch_done and not self.tasks and all(lane.idle() for lane in lanes):
            self.window_active = False
        if phase_end and not phase_next:
            self.dispatch_done = True

        # Phase control: the U hit that first reaches the end of block k is where k+1 starts
        restart = self.next_start if self.next_found else self.class_index
        if phase_end:
            if phase_next:
                self.block += 1
            self.next_found = False
            self.class_index = restart
        elif term_valid:
            if not self.next_found and reaches_next:
                self.next_found = True
                self.next_start = self.class_index
            self.class_index += 1

        # U pointer, reads in flight, queue and product pipeline
        read_index = self.u_pointer
        if phase_end:
            self.u_pointer = restart
        elif u_issue:
            self.u_pointer += 1
        term_class = self.classify(self.partial, slot) if self.partial is not None else None
        if flush:
            self.u_flight = [None, None]
            self.u_queue = []
            self.product = self.partial = self.term = None
        else:
            head = self.u_queue.pop(0) if u_pop else None
            if self.u_flight[1] is not None:
                self.u_queue.append(self.u_flight[1])
            self.u_flight = [self.u_read, self.u_flight[0]]
            self.term, self.partial, self.product = self.partial, self.product, head
        self.term_class = term_class
        self.u_read = read_index if u_issue else None
        self.block_ready_delayed = block_ready

        # Task queue: one task in from the term stage, one out to a lane
        pushed = None
        if self.tasks and chosen is not None:
            pushed = self.tasks.popleft()
            self.lane_turn = (chosen + 1) % len(lanes)
        if task_take:
            self.tasks.append(Task(term_hit, dispatch_block, first, last))

        # Block loader: 16 reads into the free slot, ready a few cycles after the last
        if dispatch_done:
            self.loading = False
        elif v_issue:
            target = self.load_block & 1
            if load_begin:
                self.slot_holds[target] = True
                self.slot_ready_at[target] = NEVER
                self.slot_block[target] = self.load_block
            self.loading = not v_last
            self.load_entry = v_entry + 1
            if v_last:
                self.slot_ready_at[target] = cycle + BLOCK_READY_DELAY
                self.load_block += 1
        self.slot_free_delayed = slot_free
        return pushed


# ---------------------------------------------------------------------------------------------
# Crossbar and banks
# ---------------------------------------------------------------------------------------------

class Crossbar:
    """Per-bank round-robin grant while a credit is left, two register stages to the banks."""

    def __init__(self):
        self.credits = [BANK_QUEUE_DEPTH] * BANKS
        self.last_grant = [-1] * BANKS
        self.credit_back = [0] * BANKS
        self.launch = [None] * BANKS       # stage beside the lanes
        self.push = [None] * BANKS         # stage above the bank
        self.quiet = [False] * BANKS
        self.idle = False

    def arbitrate(self, lanes):
        """This cycle's grants: bank -> (lane, vote), lanes after the last grant first."""
        asking = {}
        for index, lane in enumerate(lanes):
            bank = lane.request()
            if bank is not None:
                asking.setdefault(bank, []).append(index)
        grants = {}
        for bank, indices in asking.items():
            if self.credits[bank] > 0:
                later = [index for index in indices if index > self.last_grant[bank]]
                chosen = (later or indices)[0]
                grants[bank] = (chosen, lanes[chosen].fifo[0])
        return grants

    def step(self, grants, credit_returns):
        self.idle = all(self.quiet)
        for bank in range(BANKS):
            granted = bank in grants
            self.quiet[bank] = not granted and self.credits[bank] == BANK_QUEUE_DEPTH
            self.credits[bank] += self.credit_back[bank] - granted
            self.credit_back[bank] = credit_returns[bank]
        self.push = self.launch
        self.launch = [None] * BANKS
        for bank, (lane, vote) in grants.items():
            self.launch[bank] = vote
            self.last_grant[bank] = lane


class Bank:
    """A merging vote queue in front of a read-modify-write pipeline of one issue per two cycles."""

    def __init__(self):
        self.queue = []                    # (word address, entry), head first
        self.arrival = None
        self.credit_return = 0
        self.last_issue = -NEVER
        self.idle = True
        self.sweep = FIRST_SWEEP

    def step(self, cycle, pushed, even_slot, lookup, readout_active, group_passed):
        """Advance one cycle; returns True when the scrub starts on the bank's last word."""
        # Arrival: merged into a waiting entry of the same word and entry, else queued
        merged = False
        if self.arrival is not None:
            key = (self.arrival.address, self.arrival.entry)
            at_head = bool(self.queue) and self.queue[0] == key
            merged = key in self.queue[1:] or (at_head and not even_slot)

        # Even slot: a lookup first, else the head vote unless the interlock holds it, else a scrub
        blocked = bool(self.queue) and readout_active and group_of(self.queue[0][0]) >= group_passed
        vote_ready = bool(self.queue) and not blocked
        vote_slot = even_slot and not lookup and vote_ready
        scrub_slot = even_slot and not lookup and not vote_ready
        wrapped = scrub_slot and self.sweep == BANK_WORDS - 1
        if scrub_slot:
            self.sweep = (self.sweep + 1) % BANK_WORDS

        in_pipeline = 1 <= cycle - self.last_issue <= BANK_PIPELINE
        self.idle = pushed is None and self.arrival is None and not self.queue and not in_pipeline
        self.credit_return = merged + vote_slot
        if vote_slot:
            self.queue.pop(0)
            self.last_issue = cycle
        if self.arrival is not None and not merged:
            self.queue.append(key)
        assert len(self.queue) <= BANK_QUEUE_DEPTH
        self.arrival = pushed
        return wrapped


# ---------------------------------------------------------------------------------------------
# Peak readout of the window before
# ---------------------------------------------------------------------------------------------

class Readout:
    """C hits read one per two cycles and looked up, the group progress for the interlock."""

    def __init__(self, random_stream):
        self.random = random_stream
        self.window = None
        self.active = False
        self.read_count = 0
        self.reads = deque()               # (arrival cycle, hit)
        self.pending = deque()             # (result cycle, group, passes threshold)
        self.outstanding = 0
        self.read_group = 0
        self.group_done = 8
        self.lookup = None                 # bank looked up in this cycle
        self.queue = 0                     # output stage: queued points, skid and sp_data registers
        self.skid = False
        self.sp_valid = False
        self.done = False

    def step(self, cycle, read_slot, start_window):
        window = self.window
        all_read = window is None or self.read_count == len(window.c)
        held = self.outstanding + self.queue + self.skid + self.sp_valid
        issue = self.active and not all_read and read_slot and held < READOUT_CAPACITY
        finish = self.active and all_read and held == 0
        arrived = self.reads.popleft()[1] if self.reads and self.reads[0][0] == cycle else None
        launch = arrived is not None and arrived.wire < COLLECTION_WIRES
        dropped = arrived is not None and not launch
        resolved = bool(self.pending) and self.pending[0][0] == cycle
        emit = resolved and self.pending[0][2]

        # Group progress: the oldest hit waiting for its result, else the last hit read
        if not self.active or finish:
            self.group_done = 0 if (start_window is not None and not self.active) else 8
        elif self.pending:
            self.group_done = self.pending[0][1]
        else:
            self.group_done = self.read_group

        # Output stage: sp_data takes a point only while sp_valid is low
        hand_over = (self.queue > 0 or emit) and not self.skid
        bypass = hand_over and self.queue == 0
        sp_ready = self.sp_valid and self.random.randrange(100) < SP_READY_PERCENT
        output_free = not self.sp_valid
        self.queue += (emit and not bypass) - (hand_over and self.queue > 0)
        if output_free:
            self.sp_valid = self.skid or hand_over
            self.skid = False
        else:
            if hand_over:
                self.skid = True
            self.sp_valid = not sp_ready

        # Reads and lookups
        if resolved:
            self.pending.popleft()
        self.lookup = None
        if launch:
            self.lookup = arrived.wire % BANKS
            passes = window.counts.get((arrived.wire, arrived.offset), 0) >= THRESHOLD
            self.pending.append((cycle + LOOKUP_LATENCY, arrived.offset >> 2, passes))
        if arrived is not None:
            self.read_group = arrived.offset >> 2
        if issue:
            self.reads.append((cycle + C_READ_LATENCY, window.c[self.read_count]))
            self.read_count += 1
        self.outstanding += issue - dropped - resolved
        self.done = finish
        if start_window is not None and not self.active:
            self.window = start_window
            self.active = True
            self.read_count = 0
            self.read_group = 0
        elif finish:
            self.active = False


# ---------------------------------------------------------------------------------------------
# Window sequencer
# ---------------------------------------------------------------------------------------------

class Sequencer:
    """Launch, the drain test that closes voting, the settle time, the readout start, the tag guard."""

    def __init__(self, window_count):
        self.window_count = window_count
        self.next_window = 0
        self.voting = False
        self.voted = False
        self.vote_start = False
        self.vote_wait = 0
        self.drain_idle = False
        self.drain_seen = False
        self.settle = 0
        self.readout_start = False
        self.readout_active = False
        self.voting_window = None
        self.voted_window = None
        self.reading_window = None
        # After the clear both tag outputs hold the last tag, so that tag starts in use
        self.tag_count = 0
        self.vote_tag = self.read_tag = TAGS - 1
        self.wraps = [[2] * BANKS for _ in range(TAGS)]
        self.wraps[TAGS - 1] = [0] * BANKS
        self.tag_clean = [tag != TAGS - 1 for tag in range(TAGS)]

    def launch(self):
        # The bench keeps every buffer full ahead of voting, so the next window is always ready
        return (self.next_window < self.window_count and self.settle == 0
                and not self.voting and not self.voted and self.tag_clean[self.tag_count])

    def vote_closed(self):
        return (self.voting and not self.vote_start and self.vote_wait == 0
                and self.drain_seen and self.drain_idle)

    def count_wraps(self, wrapped_banks):
        """Scrub wraps counted for every tag out of use; a tag is clean at two in every bank."""
        self.tag_clean = [min(counts) >= 2 for counts in self.wraps]
        for tag in range(TAGS):
            if tag in (self.vote_tag, self.read_tag):
                self.wraps[tag] = [0] * BANKS
            else:
                for bank in wrapped_banks:
                    self.wraps[tag][bank] = min(2, self.wraps[tag][bank] + 1)

    def step(self, drained, readout_done, wrapped_banks):
        self.count_wraps(wrapped_banks)
        launch = self.launch()
        vote_closed = self.vote_closed()
        start_readout = self.voted and not self.readout_active

        # Voting closes once scheduler, crossbar and banks read idle twice in a row
        self.drain_seen = False if (launch or self.vote_wait) else self.drain_idle
        self.drain_idle = drained
        self.vote_wait = VOTE_WAIT if launch else max(0, self.vote_wait - 1)
        restart = launch or vote_closed or (self.readout_active and readout_done)
        self.settle = SETTLE if restart else max(0, self.settle - 1)

        if launch:
            self.voting_window = self.next_window
            self.next_window += 1
            self.vote_tag = self.tag_count
            self.tag_count = (self.tag_count + 1) % TAGS
        if vote_closed:
            self.voted_window = self.voting_window
        if start_readout:
            self.reading_window = self.voted_window
            self.read_tag = self.vote_tag
            self.readout_active = True
        elif readout_done:
            self.readout_active = False
        self.readout_start = start_readout
        self.voted = vote_closed or (self.voted and not start_readout)
        self.voting = launch or (self.voting and not vote_closed)
        self.vote_start = launch


# ---------------------------------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------------------------------

def simulate(windows, lane_count, sp_ready_seed=SP_READY_SEED):
    """Run the windows through the slice.

    Returns the pair checks and stall cycles of each lane, the cycles of the first and the last
    pair check, and one record per window: its start, first and last pair check, and the close
    of its voting.
    """
    lanes = [Lane() for _ in range(lane_count)]
    scheduler = Scheduler()
    crossbar = Crossbar()
    banks = [Bank() for _ in range(BANKS)]
    readout = Readout(random.Random(sp_ready_seed))
    sequencer = Sequencer(len(windows))
    group_passed = 8                       # the banks' copy of the readout's group progress
    wraps = deque()                        # (cycle the sequencer counts it, bank)

    first_check = last_check = None
    records = []
    cycle = 0
    while True:
        even_slot = cycle % 2 == 1         # reads start in these cycles, lookups and votes alike

        # Registered outputs of this cycle
        if sequencer.vote_closed():
            records[-1]["close"] = cycle
            if len(records) == len(windows):
                break
        drained = scheduler.done() and crossbar.idle and all(bank.idle for bank in banks)
        readout_done = readout.done
        readout_active = sequencer.readout_active
        lookup_bank = readout.lookup
        group_done = readout.group_done
        credit_returns = [bank.credit_return for bank in banks]
        bank_pushes = crossbar.push
        starting = sequencer.vote_start
        if starting:
            scheduler.start(windows[sequencer.voting_window])
            records.append({"start": cycle, "first": None, "last": None})

        # Choices within the cycle: grants pop lane FIFOs, the scheduler pushes a task
        grants = crossbar.arbitrate(lanes)
        popped = {lane for lane, _ in grants.values()}
        chosen = choose_lane(lanes, scheduler.lane_turn) if scheduler.tasks else None

        # Register updates
        pushed = None if starting else scheduler.step(cycle, lanes, chosen)
        for index, lane in enumerate(lanes):
            if lane.step(scheduler.window, pushed if index == chosen else None, index in popped):
                first_check = cycle if first_check is None else first_check
                last_check = cycle
                if records[-1]["first"] is None:
                    records[-1]["first"] = cycle
                records[-1]["last"] = cycle
        crossbar.step(grants, credit_returns)
        for index, bank in enumerate(banks):
            if bank.step(cycle, bank_pushes[index], even_slot, lookup_bank == index, readout_active,
                         group_passed):
                wraps.append((cycle + SCRUB_WRAP_DELAY, index))
        group_passed = group_done
        reading = windows[sequencer.reading_window] if sequencer.readout_start else None
        readout.step(cycle, even_slot, reading)
        wrapped_banks = []
        while wraps and wraps[0][0] == cycle:
            wrapped_banks.append(wraps.popleft()[1])
        sequencer.step(drained, readout_done, wrapped_banks)

        cycle += 1
        if cycle > 100000 * len(windows):
            raise RuntimeError("the model makes no progress")

    return Result([lane.checks for lane in lanes], [lane.stall_cycles for lane in lanes],
                  first_check, last_check, records)


def lane_rate(lane_count, windows, sp_ready_seed=SP_READY_SEED):
    """Figures of a run, first to last pair check: the lowest lane's pair checks per cycle, all
    lanes' together, and the shares of a lane's cycles spent stalled on a full vote FIFO and
    between windows (from one window's last pair check to the next one's first)."""
    result = simulate(windows, lane_count, sp_ready_seed)
    span = result.last - result.first + 1
    records = result.records
    between = sum(later["first"] - earlier["last"] - 1 for earlier, later in zip(records, records[1:]))
    stalled = sum(result.stalls) / lane_count
    return min(result.checks) / span, sum(result.checks) / span, stalled / span, between / span


# ---------------------------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------------------------

def shower_survey(arguments):
    """Lowest lane rate of each lane count over random showers of 20 windows, seeds 1 to N."""
    print("N_LANES  showers  lowest  median  highest  below 0.7")
    for lane_count in sorted(set(arguments.lanes)):
        rates = sorted(lane_rate(lane_count, random_showers(seed, arguments.windows), arguments.sp_ready_seed)[0]
                       for seed in range(1, arguments.showers + 1))
        below = sum(rate < 0.7 for rate in rates)
        print(f"{lane_count:7d}  {len(rates):7d}  {rates[0]:6.3f}  {rates[len(rates) // 2]:6.3f}  "
              f"{rates[-1]:7.3f}  {below:9d}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 6], help="lane counts (default 2 6)")
    parser.add_argument("--windows", type=int, default=WINDOWS, help="windows of the run (default 20)")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=STIMULUS_SEED,
                        help="stimulus seed (default 0x12345678, the workload run's)")
    parser.add_argument("--sp-ready-seed", type=int, default=SP_READY_SEED,
                        help="seed of the model's own sp_ready draws (default 1)")
    parser.add_argument("--check", type=float, metavar="RATE",
                        help="measured lowest lane rate of the built slice; exit 1 if the model differs by more "
                             "than the tolerance")
    parser.add_argument("--tolerance", type=float, default=2.0, metavar="PCT",
                        help="allowed difference from RATE, in percent of RATE (default 2)")
    parser.add_argument("--stimulus", choices=("workload", "shower", "showers"), default="workload",
                        help="workload: the workload run's dense shower (default); shower: the shower run's "
                             "20 windows; showers: a survey of random showers of the same kind")
    parser.add_argument("--showers", type=int, default=200, help="random showers of the survey (default 200)")
    arguments = parser.parse_args()

    if arguments.stimulus == "showers":
        use_shower_geometry()
        return shower_survey(arguments)
    if arguments.stimulus == "shower":
        use_shower_geometry()
        windows = [shower_window(tracks) for tracks in SHOWER_TRACKS[:arguments.windows]]
    else:
        windows = make_windows(arguments.seed, arguments.windows)
    lane_counts = sorted(set(arguments.lanes) | ({BUILT_LANES} if arguments.check is not None else set()))
    rates = {}
    print("N_LANES  lowest lane rate  all lanes  FIFO full  between windows")
    for lane_count in lane_counts:
        rates[lane_count] = lane_rate(lane_count, windows, arguments.sp_ready_seed)
        lowest, total, stalled, between = rates[lane_count]
        print(f"{lane_count:7d}  {lowest:16.3f}  {total:9.2f}  {100 * stalled:8.1f}%  {100 * between:14.1f}%")

    if arguments.check is None:
        return 0
    model = rates[BUILT_LANES][0]
    difference = 100.0 * (model - arguments.check) / arguments.check
    passed = abs(difference) <= arguments.tolerance
    print(f"{'PASS' if passed else 'FAIL'}: {BUILT_LANES} lanes, model {model:.3f}, measured {arguments.check:.3f}, "
          f"difference {difference:+.2f}%, tolerance {arguments.tolerance:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
