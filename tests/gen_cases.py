#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : stimulus and expected results for ptt_tb
# =============================================================================

import argparse
import copy
import os
import zlib
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import ptt_model as m

CASES = os.path.join(HERE, "cases")
SEED = 20240611

# -----------------------------------------------------------------------------
# Codes shared with tb/ptt_tb.sv
# -----------------------------------------------------------------------------

C_NONE = 0
C_CYCLE = 1
C_TRK_EVENTS = 2
C_CLU_EVENTS = 3
C_RES_ENDS = 4
C_AXI_OPS = 5
C_TRK_WORDS = 6
C_CORE_RELEASES = 7
C_AXI_HANDSHAKES = 8
C_CORE_EDGE = 9
C_AXI_EDGE = 10
C_CTRL_OPS = 11
C_BANK_READS = 12

AGENT_AXI = 1
AGENT_CTRL = 2
AGENT_END = 15

OP_WAIT = 0
OP_DELAY = 1
OP_WRITE = 2
OP_READ = 3
OP_ASSERT = 4
OP_RELEASE = 5

RESP_OKAY = 0
RESP_SLVERR = 2

F_ALT = 1 << 2
F_CHECK = 1 << 3
F_STORE = 1 << 4
F_RELATIVE = 1 << 5
F_ANY_RESP = 1 << 12
F_ALIGN = 1 << 13
F_CORE = 1 << 14
F_AXI = 1 << 15
F_PROBED = 1 << 16
F_UNPROBED = 1 << 17

T_FIRST = 1
T_END = 2
T_REPEAT = 4

K_FIRST = 1
K_END = 2
K_LAST_CYCLE = 4

CONFIG_ADDRESSES = ([m.ADDR_MARGIN, m.ADDR_WEIGHT, m.ADDR_K_PHI, m.ADDR_K_Z]
                    + [m.ADDR_TABLE + 4 * i for i in range(64)])
STATUS_ADDRESSES = ([m.ADDR_ID] + [m.ADDR_EVENTS + 4 * i for i in range(7)]
                    + [m.ADDR_ROW_DROPS + 4 * s for s in range(16)])
UNUSED_ADDRESSES = [0x004, 0x008, 0x00C, 0x020, 0x0FC, 0x21C, 0x23C, 0x280,
                    0x2FC, 0x300, 0x400, 0x800, 0xFFC]


# -----------------------------------------------------------------------------
# Content helpers
# -----------------------------------------------------------------------------

def make_track(rng, phi, z, entry):
    """Track word that lands on (phi, z) when every constant is zero."""
    return m.track_word(curv=(entry << 9) | rng.randrange(512),
                        phi=(2 * (phi % 2048)) | rng.randrange(2),
                        tanl=rng.randrange(65536),
                        z0=8 * z + rng.randrange(8))


def close_lanes(lanes, event, rng=None):
    """Add the event number and the closing word to four lanes of tracks."""
    closed = []
    for words in lanes:
        words = [w | (event & 0x7F) << 57 for w in words]
        if not words or (rng is not None and rng.random() < 0.3):
            words.append(m.track_word(null=1, event=event, last=rng.randrange(2) if rng else 0))
        else:
            words[-1] |= 1 << 55
        closed.append(words)
    return closed


def expand(lane):
    """A lane with its repeated entries written out."""
    words = []
    for entry in lane:
        if isinstance(entry, tuple):
            words += [entry[0]] * entry[1]
        else:
            words.append(entry)
    return words


def spread(words):
    """Tracks in index order, dealt over the four lanes."""
    lanes = [[], [], [], []]
    for index, word in enumerate(words):
        lanes[index % 4].append(word)
    return lanes


def pack(clusters):
    """Clusters of one group into lane words, at least one word."""
    words = []
    for start in range(0, len(clusters), 4):
        words.append(m.cluster_word(clusters[start:start + 4]))
    return words or [0]


def sector_of(phi):
    return (phi % 2048) >> 7


def near(rng, track, energy=None):
    """A cluster that passes the pair test for a track."""
    width = rng.randrange(8)
    reach = track.phi_window + width
    return m.cluster(phi=(track.phi + rng.randint(-reach, reach)) % 2048,
                     z=track.z + rng.randint(-track.z_window, track.z_window),
                     energy=rng.randrange(256) if energy is None else energy,
                     width=width)


def across(rng, track):
    """A passing cluster across the nearest sector boundary, or None when out of reach."""
    width = rng.randrange(8)
    reach = track.phi_window + width
    offset = track.phi % 128
    if offset < 64:
        low, high = offset + 1, reach
        sign = -1
    else:
        low, high = 128 - offset, reach
        sign = 1
    if low > high:
        return None
    return m.cluster(phi=(track.phi + sign * rng.randint(low, high)) % 2048,
                     z=track.z + rng.randint(-track.z_window, track.z_window),
                     energy=rng.randrange(256), width=width)


def stray(rng):
    return m.cluster(phi=rng.randrange(2048), z=rng.randrange(-256, 256),
                     energy=rng.randrange(256), width=rng.randrange(8),
                     valid=int(rng.random() < 0.9))


def standard_table():
    return [m.table_entry(0, k % 16, (k // 4) % 16) for k in range(64)]


def random_table(rng):
    return [m.table_entry(rng.randrange(-300, 300), rng.randrange(16), rng.randrange(16))
            for _ in range(64)]


# -----------------------------------------------------------------------------
# Run builder
# -----------------------------------------------------------------------------

class Run:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = m.Block()
        self.track_lanes = [[], [], [], []]
        self.cluster_cycles = []
        self.control = []
        self.expected = []
        self.epoch = 0
        self.track_count = 0
        self.cluster_count = 0
        self.axi_count = 0
        self.ctrl_count = 0
        self.core_releases = 0
        self.handshakes = 0
        self.track_event_number = 0
        self.cluster_event_number = 0
        self.arriving = []
        self.following = []

    # AXI agent

    def axi(self, op, cond=0, value=0, address=0, strobe=0, data_a=0, data_b=0, flags=0):
        self.control.append((AGENT_AXI, op, cond, value, address, strobe, data_a, data_b, flags))
        self.axi_count += 1
        return self.axi_count

    def axi_wait(self, cond, value):
        return self.axi(OP_WAIT, cond, value)

    def axi_delay(self, cycles):
        return self.axi(OP_DELAY, value=cycles)

    def write(self, address, data, strobe=0xF, resp=RESP_OKAY, any_resp=False, update=True):
        if update:
            self.model.write(address, data, strobe)
        self.handshakes += 1
        flags = resp | (F_ANY_RESP if any_resp else 0)
        return self.axi(OP_WRITE, address=address, strobe=strobe, data_a=data, flags=flags)

    def read(self, address, expect=None, alternative=None, resp=RESP_OKAY, any_resp=False,
             check=True, store=None, relative=None):
        if expect is None:
            expect = self.model.read(address)
        flags = resp | (F_ANY_RESP if any_resp else 0) | (F_CHECK if check else 0)
        if alternative is not None:
            flags |= F_ALT
        if store is not None:
            flags |= F_STORE | store << 8
        if relative is not None:
            flags |= F_RELATIVE | relative << 8
        self.handshakes += 1
        return self.axi(OP_READ, address=address, data_a=expect,
                        data_b=0 if alternative is None else alternative, flags=flags)

    def configure(self, table=None, k_phi=None, k_z=None, weight=None, margin=None):
        if table is not None:
            for entry, value in enumerate(table):
                self.write(m.ADDR_TABLE + 4 * entry, value)
        for address, value in ((m.ADDR_K_PHI, k_phi), (m.ADDR_K_Z, k_z),
                               (m.ADDR_WEIGHT, weight), (m.ADDR_MARGIN, margin)):
            if value is not None:
                self.write(address, value)

    def read_all(self, alternatives=None):
        """Read every register, with the model's value or an allowed pair."""
        alternatives = alternatives or {}
        for address in CONFIG_ADDRESSES + STATUS_ADDRESSES:
            if address in alternatives:
                self.read(address, *alternatives[address])
            else:
                self.read(address)

    # Control agent

    def ctrl(self, op, cond=0, value=0, flags=0):
        self.control.append((AGENT_CTRL, op, cond, value, 0, 0, 0, 0, flags))
        self.ctrl_count += 1
        return self.ctrl_count

    def ctrl_wait(self, cond, value):
        return self.ctrl(OP_WAIT, cond, value)

    def ctrl_delay(self, cycles):
        return self.ctrl(OP_DELAY, value=cycles)

    def reset_assert(self, core, axi, align=False):
        flags = (F_CORE if core else 0) | (F_AXI if axi else 0) | (F_ALIGN if align else 0)
        if core:
            self.epoch += 1
            self.model.core_reset()
        return self.ctrl(OP_ASSERT, flags=flags)

    def reset_release(self, core, axi, align=False):
        flags = (F_CORE if core else 0) | (F_AXI if axi else 0) | (F_ALIGN if align else 0)
        if core:
            self.core_releases += 1
        return self.ctrl(OP_RELEASE, flags=flags)

    def core_pulse(self, length=16):
        self.reset_assert(True, False)
        self.ctrl_delay(length - 1)
        self.reset_release(True, False)

    def after_core_reset(self):
        """AXI agent waits for the latest core reset to end."""
        self.axi_wait(C_CORE_RELEASES, self.core_releases)

    # Track agent

    def tracks(self, lanes, gaps=None, conds=(), alt_margin=None, alt_weight=None, deadline=0):
        """Queue one event of tracks and its expected results.

        A lane entry (word, count) stands for the word sent count times. A
        deadline other than 0 is the most cycles from the event's last track
        word taken to its res_end.
        """
        alternative = None
        arriving, self.arriving = self.arriving, []
        records = lanes
        lanes = [expand(lane) for lane in lanes]
        if alt_margin is not None:
            other = self.model.snapshot()
            alternative = other.track_event(lanes, margin=alt_margin, arriving=arriving)[1]
        if alt_weight is not None:
            other = self.model.snapshot()
            other.config.weight = alt_weight
            alternative = other.track_event(lanes, arriving=arriving)[1]
        event, results = self.model.track_event(lanes, arriving=arriving)
        for group in self.following:
            self.model.cluster_group(*group)
        self.following = []
        if alternative == results:
            alternative = None
        ordinal = self.track_count
        self.track_count += 1
        conds = list(conds) + [(C_NONE, 0)] * (2 - len(conds))
        for lane, words in enumerate(records):
            for step, word in enumerate(words):
                gap = gaps[lane][step] if gaps else 0
                flags = T_FIRST if step == 0 else 0
                if isinstance(word, tuple):
                    word, gap = word
                    flags |= T_REPEAT
                self.track_lanes[lane].append((word, gap, ordinal, self.epoch, flags, conds))
        self.expected.append((ordinal, self.epoch, results, alternative, deadline))
        return ordinal

    def track_event(self, words_per_lane, event=None, gaps=None, conds=(), alt_margin=None,
                    null_close=True, alt_weight=None, deadline=0):
        if event is None:
            event = self.track_event_number
        self.track_event_number = (event + 1) % 128
        lanes = close_lanes(words_per_lane, event, self.rng if null_close else None)
        if gaps == "random":
            gaps = [[self.rng.choice((0, 0, 0, 1, 2, 5)) for _ in lane] for lane in lanes]
        return self.tracks(lanes, gaps, conds, alt_margin, alt_weight, deadline)

    # Cluster agent

    def cluster_records(self, cycles, conds, repeats=None):
        """Queue cycles of cluster lanes: each cycle is four (valid, last, sector, event, data)."""
        ordinal = self.cluster_count
        self.cluster_count += 1
        conds = list(conds) + [(C_NONE, 0)] * (2 - len(conds))
        for index, lanes in enumerate(cycles):
            flags = (K_FIRST if index == 0 else 0) | (K_LAST_CYCLE if index == len(cycles) - 1 else 0)
            repeat = repeats[index] if repeats else 0
            self.cluster_cycles.append((lanes, ordinal, self.epoch, flags, conds, repeat))
        return ordinal

    def cluster_event(self, groups, event=None, conds=None, interleave=False, idle=0.0,
                      order=None, events=None, lead=3, while_matching=None):
        """Queue one event of cluster groups, one list of words for each sector.

        while_matching names the sectors whose groups come while the next
        track event's group is being read there. The other sectors' groups
        then come just after that read, and conds must time both.
        """
        if event is None:
            event = self.cluster_event_number
        self.cluster_event_number = (event + 1) % 128
        events = events or {}
        for sector in range(16):
            group = (sector, events.get(sector, event), groups[sector])
            if while_matching is None:
                self.model.cluster_group(*group)
            elif sector in while_matching:
                self.arriving.append(group)
            else:
                self.following.append(group)
        if conds is None:
            conds = [(C_TRK_EVENTS, self.track_count - lead)] if self.track_count >= lead else []

        streams = []
        for lane in range(4):
            sectors = list(range(4 * lane, 4 * lane + 4))
            if order is not None:
                sectors = order[lane]
            else:
                self.rng.shuffle(sectors)
            sequences = []
            for sector in sectors:
                words = groups[sector]
                group_event = events.get(sector, event)
                sequences.append([(1, int(k == len(words) - 1), sector & 3, group_event, word)
                                  for k, word in enumerate(words)])
            stream = []
            if interleave:
                while any(sequences):
                    pick = self.rng.choice([s for s in sequences if s])
                    stream.append(pick.pop(0))
            else:
                for sequence in sequences:
                    stream.extend(sequence)
            if idle:
                padded = []
                for entry in stream:
                    while self.rng.random() < idle:
                        padded.append(None)
                    padded.append(entry)
                stream = padded
            streams.append(stream)
        length = max(len(stream) for stream in streams)
        cycles = [[stream[k] if k < len(stream) else None for stream in streams]
                  for k in range(length)]
        return self.cluster_records(cycles, conds)

    # Output files

    def write_files(self, folder):
        header = f"// generated by tests/gen_cases.py, run {self.name}"
        with open(os.path.join(folder, f"{self.name}_trk.hex"), "w") as out:
            out.write(header + "\n")
            for lane in range(4):
                for word, gap, ordinal, epoch, flags, conds in self.track_lanes[lane]:
                    value = (word | gap << 64 | ordinal << 80 | epoch << 96 | flags << 104
                             | conds[0][0] << 112 | conds[0][1] << 120
                             | conds[1][0] << 152 | conds[1][1] << 160)
                    out.write(f"{value:048x}\n")
                out.write(f"{(self.track_count << 80) | (self.epoch + 1) << 96 | T_END << 104:048x}\n")
        with open(os.path.join(folder, f"{self.name}_clu.hex"), "w") as out:
            out.write(header + "\n")
            for lanes, ordinal, epoch, flags, conds, repeat in self.cluster_cycles:
                value = 0
                for lane, entry in enumerate(lanes):
                    if entry is None:
                        continue
                    valid, last, sector, event, data = entry
                    lane_value = data | (event & 0x7F) << 128 | sector << 135 | last << 137 | valid << 138
                    value |= lane_value << (144 * lane)
                value |= (ordinal << 576 | epoch << 592 | flags << 600
                          | conds[0][0] << 608 | conds[0][1] << 616
                          | conds[1][0] << 648 | conds[1][1] << 656 | repeat << 688)
                out.write(f"{value:0176x}\n")
            end = self.cluster_count << 576 | (self.epoch + 1) << 592 | K_END << 600
            out.write(f"{end:0176x}\n")
        with open(os.path.join(folder, f"{self.name}_ctl.hex"), "w") as out:
            out.write(header + "\n")
            for agent, op, cond, value, address, strobe, data_a, data_b, flags in self.control:
                record = (agent << 156 | op << 152 | cond << 144 | (value & 0xFFFFFFFF) << 112
                          | address << 100 | strobe << 96 | data_a << 64 | data_b << 32 | flags)
                out.write(f"{record:040x}\n")
            out.write(f"{AGENT_END << 156:040x}\n")
        with open(os.path.join(folder, f"{self.name}_exp.hex"), "w") as out:
            out.write(header + "\n")
            for ordinal, epoch, results, alternative, deadline in self.expected:
                count_b = len(alternative) if alternative is not None else 0
                has_alt = int(alternative is not None)
                value = (1 << 60 | epoch << 52 | len(results) << 44 | count_b << 36 | has_alt << 35
                         | deadline << 16 | ordinal)
                out.write(f"{value:016x}\n")
                for word in results:
                    out.write(f"{2 << 60 | word:016x}\n")
                for word in alternative or []:
                    out.write(f"{3 << 60 | word:016x}\n")
            out.write(f"{15 << 60 | (self.epoch + 1) << 52 | self.track_count:016x}\n")


# -----------------------------------------------------------------------------
# Traffic patterns
# -----------------------------------------------------------------------------

def random_event(run, count, lane_sizes=None, match=0.7, extra=2, group_limit=14,
                 conds_trk=(), conds_clu=None, interleave=True, idle=0.0, gaps=None,
                 alt_margin=None):
    """Tracks anywhere in phi, clusters near most of them, one event."""
    rng = run.rng
    config = run.model.config
    words = []
    for _ in range(count):
        words.append(m.track_word(curv=rng.randrange(32768), phi=rng.randrange(4096),
                                  tanl=rng.randrange(-4000, 4000), z0=rng.randrange(-1800, 1800)))
    if lane_sizes is None:
        lanes = spread(words)
    else:
        lanes = []
        start = 0
        for size in lane_sizes:
            lanes.append(words[start:start + size])
            start += size
    per_sector = [[] for _ in range(16)]
    for word in words:
        track = m.extrapolate(word, config)
        if track.valid and rng.random() < match:
            value = near(rng, track)
            per_sector[sector_of(m.bits(value, 0, 11))].append(value)
            twin = across(rng, track)
            if twin is not None and rng.random() < 0.7:
                per_sector[sector_of(m.bits(twin, 0, 11))].append(twin)
    for sector in range(16):
        for _ in range(rng.randrange(extra + 1)):
            value = stray(rng)
            value = (value & ~0x780) | sector << 7
            per_sector[sector].append(value)
        rng.shuffle(per_sector[sector])
        per_sector[sector] = per_sector[sector][:4 * group_limit]
    groups = [pack(per_sector[s]) for s in range(16)]
    run.cluster_event(groups, conds=conds_clu, interleave=interleave, idle=idle)
    return run.track_event(lanes, gaps=gaps, conds=conds_trk, alt_margin=alt_margin)


def start_traffic_after_axi(run):
    return [(C_AXI_OPS, run.axi_count)]


# -----------------------------------------------------------------------------
# Row minimum patterns
# -----------------------------------------------------------------------------

# Each row of a tile tests one pair of residuals an event. With X the later
# cluster and Y the earlier one, a tie at zero, a tie at saturation and
# X = 0 against Y = 2^b give every bit of each comparison in the row's
# minimum a case in which a stuck or inverted bit changes the winner. A
# failed cluster is an invalid one with a sum of zero.

COMPARE_ENTRY = 0x3F                 # phi window 15, z window 15
COMPARE_Z_STEP = 40
COMPARE_WORDS = 14
COMPARE_PHASES = (
    (0x1701, list(range(9)), False),     # WEIGHT_PHI 1 and WEIGHT_Z 23, sums up to 367
    (0xFF01, [9, 10, 11], False),        # WEIGHT_PHI 1 and WEIGHT_Z 255
    (0xFFFF, [], True),                  # saturated sums
)

# The WEIGHT write of a switch event is sent once the SRAM of sector 0 has
# read this many words of the event's group, and then reaches the tiles'
# weight inputs in the middle of the 14-word reads. The bench without design
# probes sends it a fixed number of axi_clk cycles after the event's last
# track word instead, which lands near the same word.
COMPARE_WRITE_WORD = 3
COMPARE_WRITE_DELAY = 9
FAIL = "fail"
SATURATED = "saturated"


def compare_pairs(powers, saturated):
    """(kind, Y, X) row tests of one weight phase."""
    tests = []
    for kind in ("low", "high", "cross", "best_low", "best_high"):
        pairs = [(1 << b, 0) for b in powers]
        if saturated:
            pairs.append((SATURATED, SATURATED))
        if powers and powers[0] == 0:
            pairs += [(0, 0), (1, FAIL)]
            if not kind.startswith("best"):
                pairs.append((FAIL, 0))
        tests += [(kind, y, x) for y, x in pairs]
    return tests


def compare_key(value):
    if value == FAIL:
        return (1, 0)
    return (0, 4095 if value == SATURATED else value)


def compare_cluster(rng, phi, z, value, weight):
    """A cluster whose residual against the track at (phi, z) is value."""
    weight_phi = weight & 0xFF
    weight_z = weight >> 8
    energy = rng.randrange(256)
    if value == FAIL:
        return m.cluster(phi=phi, z=z, energy=energy, width=rng.randrange(8), valid=0)
    if value == SATURATED:
        dphi, dz = 10, 10
    else:
        dz = value // weight_z
        dphi = (value - weight_z * dz) // weight_phi
        assert dphi <= 22 and dz <= 15 and weight_phi * dphi + weight_z * dz == value
    width = rng.randint(max(0, dphi - 15), 7)
    return m.cluster(phi=(phi + rng.choice((-1, 1)) * dphi) % 2048,
                     z=z + rng.choice((-1, 1)) * dz, energy=energy, width=width)


def compare_demands(test):
    """Word demands of a row test: a list of {position: value}, in word order."""
    kind = test[0]
    if kind == "low":
        return [{0: "y", 1: "x"}]
    if kind == "high":
        return [{2: "y", 3: "x"}]
    if kind == "cross":
        return [{0: "y", 2: "x"}]
    if kind == "best_low":
        return [{None: "y"}, {0: "x"}]
    return [{None: "y"}, {2: "x"}]


def compare_winner(test):
    kind, y, x = test
    if kind.startswith("best"):
        return "x" if x != FAIL and compare_key(x) < compare_key(y) else "y"
    return "x" if compare_key(x) < compare_key(y) else "y"


def compare_group(rng, rows, phi, weight):
    """Pack the row tests of one tile into a group. Returns words and winners."""
    cells = [[None] * 4 for _ in range(COMPARE_WORDS)]
    winners = []
    for row, test in enumerate(rows):
        z = COMPARE_Z_STEP * row - 240
        start = 0
        chosen = {}
        for demand in compare_demands(test):
            for word in range(start, COMPARE_WORDS):
                free = [p for p in range(4) if cells[word][p] is None]
                if None in demand:
                    if free:
                        placed = {free[0]: demand[None]}
                        break
                elif all(p in free for p in demand):
                    placed = demand
                    break
            else:
                raise RuntimeError("row tests do not fit in one group")
            values = {"y": test[1], "x": test[2]}
            for position, role in placed.items():
                cells[word][position] = compare_cluster(rng, phi, z, values[role], weight)
                chosen[role] = 4 * word + position
            start = word + 1
        winners.append(chosen[compare_winner(test)])
    words = [m.cluster_word([c or 0 for c in word]) for word in cells]
    return words, winners


def compare_event(run, tests, full, weight, conds=()):
    """One event: 12 rows in the tiles of full, 4 in the others."""
    rng = run.rng
    words = []
    groups = []
    winners = []
    for s in range(16):
        rows = tests[s][:12 if s in full else 4]
        phi = 128 * s + 64
        words += [make_track(rng, phi, COMPARE_Z_STEP * row - 240, COMPARE_ENTRY) for row in range(len(rows))]
        group, best = compare_group(rng, rows, phi, weight)
        groups.append(group)
        winners += [(s, index) for index in best]
    run.cluster_event(groups, conds=list(conds) or None)
    ordinal = run.track_event(spread(words), conds=conds)
    results = {m.bits(word, 0, 7): word for word in run.expected[-1][2]}
    assert len(results) == len(winners)
    for track, (sector, index) in enumerate(winners):
        assert m.bits(results[track], 7, 4) == sector and m.bits(results[track], 11, 6) == index
    return ordinal


def compare_switch(run, full, new):
    """Write WEIGHT while the tiles read this event's groups.

    The four rows of each row group take their clusters from words 0, 4, 9
    and 13, so the write lands between cluster words of every row group, and
    every residual depends on the weights.
    """
    rng = run.rng
    words = []
    groups = []
    for s in range(16):
        rows = 12 if s in full else 4
        phi = 128 * s + 64
        cells = [[0] * 4 for _ in range(COMPARE_WORDS)]
        for row in range(rows):
            z = COMPARE_Z_STEP * row - 240
            words.append(make_track(rng, phi, z, COMPARE_ENTRY))
            value = m.cluster(phi=phi + rng.choice((-1, 1)) * rng.randint(1, 7),
                              z=z + rng.choice((-1, 1)) * rng.randint(1, 7),
                              energy=rng.randrange(256), width=rng.randrange(8))
            cells[(0, 4, 9, 13)[row % 4]][row // 4] = value
        groups.append([m.cluster_word(word) for word in cells])
    # every group is in its bank before the tracks come, so that matching
    # starts in the same cycle in all sectors
    ordinal = run.cluster_event(groups)
    reads = run.model.bank_reads[0]
    run.track_event(spread(words), alt_weight=new, conds=[(C_CLU_EVENTS, ordinal + 1)])
    run.axi_wait(C_TRK_EVENTS, run.track_count)
    run.axi(OP_DELAY, value=COMPARE_WRITE_DELAY, flags=F_UNPROBED)
    run.axi(OP_WAIT, C_BANK_READS, reads + COMPARE_WRITE_WORD, flags=F_PROBED)
    run.write(m.ADDR_WEIGHT, new)
    return start_traffic_after_axi(run)


def row_minimum(run):
    """Every row test of every weight phase in every row of every tile."""
    rng = run.rng
    halves = (set(range(8)), set(range(8, 16)))
    run.write(m.ADDR_WEIGHT, COMPARE_PHASES[0][0])
    conds = start_traffic_after_axi(run)
    for phase, (weight, powers, saturated) in enumerate(COMPARE_PHASES):
        tests = compare_pairs(powers, saturated)
        queues = {(s, row): rng.sample(tests, len(tests)) for s in range(16) for row in range(12)}
        turn = 0
        while any(queues.values()):
            full = halves[turn % 2]
            chosen = []
            for s in range(16):
                rows = []
                for row in range(12 if s in full else 4):
                    queue = queues[(s, row)]
                    rows.append(queue.pop() if queue else rng.choice(tests))
                chosen.append(rows)
            compare_event(run, chosen, full, weight, conds)
            conds = ()
            turn += 1
        new = COMPARE_PHASES[phase + 1][0] if phase + 1 < len(COMPARE_PHASES) else 0x0404
        conds = compare_switch(run, halves[phase % 2], new)
    for k in range(2):
        random_event(run, 64, conds_trk=conds if k == 0 else (), conds_clu=conds if k == 0 else None)


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run_regs(run):
    rng = run.rng

    # reset values
    run.read_all()
    for address in UNUSED_ADDRESSES:
        run.read(address)

    # writes, strobes and clamps
    run.write(m.ADDR_MARGIN, 16)
    run.read(m.ADDR_MARGIN)
    run.write(m.ADDR_MARGIN, 0)
    run.read(m.ADDR_MARGIN)
    run.write(m.ADDR_MARGIN, 0xFFFFFF3F)
    run.read(m.ADDR_MARGIN)
    run.write(m.ADDR_MARGIN, 0x05, strobe=0xE)
    run.read(m.ADDR_MARGIN)
    run.write(m.ADDR_MARGIN + 3, 40)
    run.read(m.ADDR_MARGIN + 2)
    run.write(m.ADDR_WEIGHT, 0xABCD1234, strobe=0x2)
    run.read(m.ADDR_WEIGHT)
    run.write(m.ADDR_WEIGHT, 0xFFFFFFFF, strobe=0x5)
    run.read(m.ADDR_WEIGHT)
    run.write(m.ADDR_K_PHI, 0xFFFFFFFF)
    run.read(m.ADDR_K_PHI)
    run.write(m.ADDR_K_Z, 0x12345678, strobe=0x3)
    run.read(m.ADDR_K_Z)
    for entry in range(64):
        run.write(m.ADDR_TABLE + 4 * entry, rng.randrange(1 << 32), strobe=rng.choice((0xF, 0xF, 0x7, 0x5, 0x2, 0x4)))
    for address in [m.ADDR_ID, m.ADDR_EVENTS, m.ADDR_CLU_LOST, m.ADDR_ROW_DROPS + 8] + UNUSED_ADDRESSES[:6]:
        run.write(address, 0xFFFFFFFF)
    run.read_all()
    for address in UNUSED_ADDRESSES:
        run.read(address)

    # traffic with a mixed table
    run.configure(k_phi=0x0305, k_z=0x3E02, weight=0x0302)
    conds = start_traffic_after_axi(run)
    for k in range(4):
        random_event(run, 24, conds_trk=conds if k == 0 else (),
                     conds_clu=conds if k == 0 else None)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()

    # AXI reset near a write, each clk cycle of the transfer
    for offset in range(6):
        address = CONFIG_ADDRESSES[offset * 7 % len(CONFIG_ADDRESSES)]
        old = run.model.read(address)
        new = rng.randrange(1 << 20)
        probe = m.Config()
        probe.write(address, old)
        probe.write(address, new)
        new_stored = probe.read(address)
        run.write(address, new, any_resp=True, update=False)
        run.ctrl_wait(C_AXI_HANDSHAKES, run.handshakes)
        if offset:
            run.ctrl_delay(offset)
        run.reset_assert(False, True)
        run.ctrl_delay(31)
        run.reset_release(False, True, align=True)
        run.axi_wait(C_CTRL_OPS, run.ctrl_count)
        run.read_all({address: (old, new_stored)})
        run.write(address, old)
        run.ctrl_wait(C_AXI_OPS, run.axi_count)

    # core reset in each clk cycle of a transfer
    for offset in range(5):
        address = CONFIG_ADDRESSES[(offset * 11 + 3) % len(CONFIG_ADDRESSES)]
        run.write(address, rng.randrange(1 << 20), any_resp=offset > 0,
                  resp=RESP_SLVERR, update=False)
        run.ctrl_wait(C_AXI_HANDSHAKES, run.handshakes)
        if offset:
            run.ctrl_delay(offset)
        run.core_pulse()
        run.after_core_reset()
        run.read_all()
        run.ctrl_wait(C_AXI_OPS, run.axi_count)

    # read taken just before a core reset
    run.read(m.ADDR_WEIGHT, expect=0, resp=RESP_SLVERR)
    run.ctrl_wait(C_AXI_HANDSHAKES, run.handshakes)
    run.core_pulse()
    run.after_core_reset()
    run.read(m.ADDR_WEIGHT)

    # first access after a plain AXI reset
    run.ctrl_wait(C_AXI_OPS, run.axi_count)
    run.reset_assert(False, True, align=True)
    run.ctrl_delay(31)
    run.reset_release(False, True, align=True)
    run.axi_wait(C_CTRL_OPS, run.ctrl_count)
    run.read(m.ADDR_ID)
    run.read(m.ADDR_MARGIN)


def run_sectors(run):
    rng = run.rng
    table = standard_table()
    run.configure(table=table)
    conds = start_traffic_after_axi(run)
    entry = 0x36                     # phi window 6, z window 13

    # one matching track at the centre of every sector
    words = [make_track(rng, 128 * s + 64, 10 * s - 80, entry) for s in range(16)]
    groups = [pack([m.cluster(phi=128 * s + 64 + (s % 5) - 2, z=10 * s - 80 + 1,
                              energy=s, width=s % 8)]) for s in range(16)]
    run.cluster_event(groups, conds=conds)
    run.track_event(spread(words), conds=conds)

    # 64 tracks in phi order, four a sector, margin written as 16
    run.write(m.ADDR_MARGIN, 16)
    run.read(m.ADDR_MARGIN)
    conds = start_traffic_after_axi(run)
    offsets = (3, 45, 90, 124)
    words = []
    per_sector = [[] for _ in range(16)]
    for s in range(16):
        for k, offset in enumerate(offsets):
            phi = 128 * s + offset
            z = rng.randrange(-200, 200)
            words.append(make_track(rng, phi, z, entry))
            for side in (-1, 1):
                value = m.cluster(phi=(phi + side * rng.randrange(7)) % 2048, z=z + rng.randrange(-3, 4),
                                  energy=rng.randrange(256), width=rng.randrange(4))
                per_sector[sector_of(m.bits(value, 0, 11))].append(value)
    run.cluster_event([pack(c) for c in per_sector], conds=conds)
    run.track_event(spread(words), conds=conds)

    # slots of 14 and 1 words in sectors 3 and 4, one track shared between them
    shared = make_track(rng, 510, 0, entry)
    words = [shared] + [make_track(rng, 128 * 3 + 10 + 7 * k, 0, entry) for k in range(10)]
    per_sector = [[] for _ in range(16)]
    per_sector[3] = [m.cluster(phi=128 * 3 + 5 + 2 * k, z=rng.randrange(-10, 11), energy=k)
                     for k in range(56)]
    per_sector[3][55] = m.cluster(phi=507, z=1, energy=99)
    per_sector[4] = [m.cluster(phi=513, z=0, energy=77, width=1)]
    run.cluster_event([pack(c) for c in per_sector], order=[[0, 1, 2, 3], [4, 5, 6, 7],
                                                              [8, 9, 10, 11], [12, 13, 14, 15]])
    run.track_event(spread(words))

    # just inside a boundary, the only cluster just across it, with the wrap
    words = []
    per_sector = [[] for _ in range(16)]
    for s in range(16):
        boundary = 128 * ((s + 1) % 16)
        inside = rng.randrange(1, 8)
        across = rng.randrange(0, 8)
        track_phi = (boundary - inside) % 2048
        cluster_phi = (boundary + across) % 2048
        z = rng.randrange(-100, 100)
        words.append(make_track(rng, track_phi, z, 0x3F))
        per_sector[(s + 1) % 16].append(m.cluster(phi=cluster_phi, z=z, energy=s, width=7))
        track_phi = (boundary + inside) % 2048
        cluster_phi = (boundary - 1 - across) % 2048
        words.append(make_track(rng, track_phi, z + 50, 0x3F))
        per_sector[s].append(m.cluster(phi=cluster_phi, z=z + 50, energy=s + 16, width=7))
    run.cluster_event([pack(c) for c in per_sector])
    run.track_event(spread(words))

    # margin edge: d of 127 + m in the left tile and 2048 - m in the right tile
    run.write(m.ADDR_MARGIN, 30)
    conds = start_traffic_after_axi(run)
    words = []
    per_sector = [[] for _ in range(16)]
    for s in range(0, 16, 2):
        boundary = 128 * ((s + 1) % 16)
        words.append(make_track(rng, boundary + 29, 5, 0x3F))
        per_sector[s].append(m.cluster(phi=boundary + 14, z=5, energy=1, width=0))
        words.append(make_track(rng, boundary - 30, -5, 0x3F))
        per_sector[(s + 1) % 16].append(m.cluster(phi=boundary - 15, z=-5, energy=2, width=0))
    run.cluster_event([pack(c) for c in per_sector], conds=conds)
    run.track_event(spread(words), conds=conds)

    # ties: in a row, across sectors, and at node 15
    per_sector = [[] for _ in range(16)]
    words = []
    words.append(make_track(rng, 128 * 6 + 64, 0, entry))
    per_sector[6] += [m.cluster(phi=128 * 6 + 61, z=0, energy=1),
                      m.cluster(phi=128 * 6 + 67, z=0, energy=2),
                      m.cluster(phi=128 * 6 + 64, z=3, energy=3)]
    for s in (2, 9, 15):
        boundary = 128 * ((s + 1) % 16)
        words.append(make_track(rng, boundary, 20, entry))
        per_sector[s].append(m.cluster(phi=(boundary - 3) % 2048, z=20, energy=10 + s))
        per_sector[(s + 1) % 16].append(m.cluster(phi=boundary + 3, z=20, energy=30 + s))
    words.append(make_track(rng, 2047, -20, entry))
    per_sector[15].append(m.cluster(phi=2045, z=-20, energy=50))
    per_sector[0].append(m.cluster(phi=1, z=-20, energy=51))
    for c in per_sector:
        rng.shuffle(c)
    run.cluster_event([pack(c) for c in per_sector])
    run.track_event(spread(words))

    # the same event with three valid patterns gives the same results
    words = [make_track(rng, rng.randrange(2048), rng.randrange(-200, 200), rng.randrange(64))
             for _ in range(40)]
    config = run.model.config
    per_sector = [[] for _ in range(16)]
    for word in words:
        track = m.extrapolate(word, config)
        value = near(rng, track)
        per_sector[sector_of(m.bits(value, 0, 11))].append(value)
    groups = [pack(c) for c in per_sector]
    lanes = [words[0:16], words[16:26], words[26:40], []]
    for pattern in (None, "random", "random"):
        run.cluster_event(groups)
        run.track_event(lanes, event=run.track_event_number, gaps=pattern, null_close=False)

    for _ in range(3):
        random_event(run, 48, gaps="random", idle=0.2)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()
    row_minimum(run)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()
    lone_streams(run)


def lone_streams(run):
    """One result stream in each lane group, so that no beat meets another.

    Lane 0 takes tile 0's main port, lane 1 tile 4's left port beside a
    14-word slot in sector 3 that matches nothing, lane 2 the merged results
    of tiles 12 and 13, and lane 3 tile 0's left port across the wrap. The
    tracks wait for the register reads after the previous event, so every
    earlier event has left the output.
    """
    rng = run.rng
    margin = run.model.config.margin
    entry = 0x36                     # phi window 6, z window 13
    words = []
    per_sector = [[] for _ in range(16)]

    def add(phi, z, banks):
        words.append(make_track(rng, phi % 2048, z, entry))
        for bank in banks:
            per_sector[bank].append(m.cluster(phi=(phi + rng.randint(-3, 3)) % 2048,
                                              z=z + rng.randint(-3, 3),
                                              energy=rng.randrange(256), width=rng.randrange(4)))

    for k in range(6):
        add(margin + 4 + 8 * k, -150 + 30 * k, [0])
    for k in range(4):
        add(512 + 2 + 4 * k, -100 + 40 * k, [4])
    for k in range(4):
        add(1664 - 10 + 6 * k, -120 + 50 * k, [12, 13])
    for k in range(3):
        add(-3 - 5 * k, 120 + 30 * k, [0])
    per_sector[3] = [m.cluster(phi=384 + 2 * k, z=250, energy=k) for k in range(56)]
    run.cluster_event([pack(c) for c in per_sector])
    run.track_event(spread(words), conds=start_traffic_after_axi(run))

    results = run.expected[-1][2]
    assert len(results) == 17 and sum(m.bits(word, 47, 1) for word in results) == 4


def run_workload(run):
    rng = run.rng
    run.configure(table=random_table(rng), k_phi=0x3E03, k_z=0x0104, weight=0x0503, margin=32)
    conds = start_traffic_after_axi(run)
    shapes = [(56, 56, 16, 0), (0, 16, 56, 56), (56, 40, 32, 0), (32, 32, 32, 32),
              (16, 56, 0, 56), (40, 40, 40, 8)]
    busy = 5
    for k in range(64):
        sizes = shapes[k % len(shapes)]
        words = []
        for _ in range(128):
            words.append(m.track_word(curv=rng.randrange(32768), phi=rng.randrange(4096),
                                      tanl=rng.randrange(-3000, 3000),
                                      z0=rng.randrange(-1800, 1800)))
        lanes = []
        start = 0
        for size in sizes:
            lanes.append(words[start:start + size])
            start += size
        per_sector = [[] for _ in range(16)]
        for word in words:
            track = m.extrapolate(word, run.model.config)
            if track.valid and rng.random() < 0.8:
                value = near(rng, track)
                per_sector[sector_of(m.bits(value, 0, 11))].append(value)
        for s in range(16):
            while len(per_sector[s]) < (56 if s == busy else 28):
                value = stray(rng)
                per_sector[s].append((value & ~0x780) | s << 7)
            rng.shuffle(per_sector[s])
            per_sector[s] = per_sector[s][:56]
        groups = [pack(c) for c in per_sector]

        # the busy sector closes one event and opens the next, so its bank
        # takes 28 writes in a row
        lane = busy // 4
        others = [s for s in range(4 * lane, 4 * lane + 4) if s != busy]
        order = [list(range(4 * n, 4 * n + 4)) for n in range(4)]
        order[lane] = others + [busy] if k % 2 == 0 else [busy] + others
        run.cluster_event(groups, conds=conds if k == 0 else None, order=order, lead=2)
        run.track_event(lanes, conds=conds if k == 0 else (), null_close=False)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    for address in STATUS_ADDRESSES:
        run.read(address)


def run_node_group(run):
    """Every result of an event goes to lane 0, through nodes 0, 1, 8 and 9.

    Tiles 0, 1, 8 and 9 fill their rows with interior tracks, and tiles 2 and
    10 with tracks of their left margin, which tiles 1 and 9 then drop for
    want of a row. That gives 72 results an event on one lane. The other 56
    tracks lie in sectors whose groups hold no cluster.
    """
    rng = run.rng
    run.configure(table=standard_table(), margin=22)
    conds = start_traffic_after_axi(run)
    entry = 0x36                     # phi window 6, z window 13
    busy = (0, 1, 8, 9)
    margin_sectors = (2, 10)
    quiet = [s for s in range(16) if s not in busy + margin_sectors]
    for k in range(40):
        first = []
        later = []
        per_sector = [[] for _ in range(16)]
        for sector in busy + margin_sectors:
            for row in range(12):
                if sector in busy:
                    phi = 128 * sector + 24 + 7 * row
                else:
                    phi = 128 * sector + 1 + row
                z = -180 + 30 * row + rng.randrange(8)
                word = make_track(rng, phi, z, entry)
                (first if sector in busy else later).append(word)
                per_sector[sector].append(m.cluster(phi=phi + rng.randint(-3, 3), z=z + rng.randint(-3, 3),
                                                    energy=rng.randrange(256), width=rng.randrange(4)))
        for _ in range(56):
            sector = rng.choice(quiet)
            first.append(make_track(rng, 128 * sector + rng.randrange(24, 104), rng.randrange(-200, 200), entry))
        for sector in busy + margin_sectors:
            per_sector[sector] += [m.cluster(phi=128 * sector + rng.randrange(128), z=rng.choice((-250, 250)),
                                             energy=rng.randrange(256)) for _ in range(rng.randrange(5))]
            rng.shuffle(per_sector[sector])
        rng.shuffle(first)
        run.cluster_event([pack(c) for c in per_sector], conds=conds if k == 0 else None, lead=2)
        run.track_event(spread(first + later), conds=conds if k == 0 else (), null_close=False)
        results = run.expected[-1][2]
        assert len(results) == 72 and all(m.bits(word, 7, 4) in busy + margin_sectors for word in results)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    for address in STATUS_ADDRESSES:
        run.read(address)


def run_hold(run):
    rng = run.rng
    run.configure(table=standard_table())
    conds = start_traffic_after_axi(run)
    for k in range(3):
        random_event(run, 32, conds_trk=conds if k == 0 else (), conds_clu=conds if k == 0 else None)

    # clusters run 19 events while the tracks of the first are held
    held = run.track_count
    first_cluster = run.cluster_count
    pending = []
    for k in range(19):
        event = run.cluster_event_number
        words = [make_track(rng, rng.randrange(2048), rng.randrange(-200, 200), rng.randrange(64))
                 for _ in range(24)]
        per_sector = [[] for _ in range(16)]
        for word in words:
            track = m.extrapolate(word, run.model.config)
            value = near(rng, track)
            per_sector[sector_of(m.bits(value, 0, 11))].append(value)
        run.cluster_event([pack(c) for c in per_sector],
                          conds=[(C_RES_ENDS, held)] if k == 0 else [], interleave=True)
        pending.append((event, words))
    for k, (event, words) in enumerate(pending):
        conds = [(C_CLU_EVENTS, first_cluster + 19)] if k == 0 else []
        run.track_event(spread(words), event=event, conds=conds)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()

    # three one-word events sent back to back while the clusters are held
    stall_at = run.track_count
    run.ctrl_wait(C_TRK_EVENTS, stall_at + 2)
    run.ctrl_delay(300)
    marker = run.ctrl_count
    pending = []
    for k in range(3):
        words = [make_track(rng, 128 * (4 * k + lane) + 64, 0, 0x24) for lane in range(4)]
        per_sector = [[] for _ in range(16)]
        for lane, word in enumerate(words):
            track = m.extrapolate(word, run.model.config)
            per_sector[4 * k + lane].append(near(rng, track))
        run.cluster_event([pack(c) for c in per_sector], conds=[(C_CTRL_OPS, marker)] if k == 0 else [])
        pending.append(words)
    conds = start_traffic_after_axi(run)
    for k, words in enumerate(pending):
        run.track_event([[w] for w in words], null_close=False, conds=conds if k == 0 else ())
    for k in range(4):
        random_event(run, 64)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()
    hold_slot_in_matching(run)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()
    hold_sliding(run)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()
    hold_misnumbered(run, sector=5, offsets=(-36,))
    hold_misnumbered(run, sector=12, offsets=(-36, -35, -20))


# Longest time from an event's last track word to its res_end, with the
# clusters already in the banks and no event before it: broadcast, matching
# and emission each end within the 56 cycles of an event, and the bank read
# and the result path add their fixed latencies of at most 4 and 5 cycles.
EVENT_DEADLINE = 3 * 56 + 4 + 5


def hold_misnumbered(run, sector, offsets):
    """Groups of one sector numbered behind the sector's furthest group.

    All sectors send the groups of events D and D+1, and then one group for
    each offset, which that sector numbers D plus the offset and the other
    sectors number as their next event. The cluster lanes then stop, and the
    tracks of D and D+1 must start at once, since each sector holds their
    groups. The misnumbered groups carry clusters on the tracks of the same
    sector in the later events, which find no group of their own there.
    """
    rng = run.rng
    first = run.cluster_event_number
    assert run.track_event_number == first
    later = len(offsets)
    order = [[4 * n, 4 * n + 1, 4 * n + 2, 4 * n + 3] for n in range(4)]

    def event_groups(k):
        words = [make_track(rng, 128 * sector + 64, -40 + 20 * k, 0x24)]
        words += [make_track(rng, rng.randrange(2048), rng.randrange(-200, 200), rng.randrange(64))
                  for _ in range(15)]
        per_sector = [[] for _ in range(16)]
        for word in words:
            value = near(rng, m.extrapolate(word, run.model.config))
            per_sector[sector_of(m.bits(value, 0, 11))].append(value)
        return words, [pack(c) for c in per_sector]

    def counted_slips():
        return run.model.read(m.ADDR_CLU_SLIP)

    # events D and D+1, then the misnumbered groups
    pending = []
    slips = counted_slips()
    for k in range(2 + later):
        words, groups = event_groups(k)
        events = None
        if k >= 2:
            events = {sector: (first + offsets[k - 2]) % 128}
            track = m.extrapolate(words[0], run.model.config)
            groups[sector] = pack([near(rng, track, energy=0xE0 + k)])
        conds = [(C_RES_ENDS, run.track_count), (C_AXI_OPS, run.axi_count)] if k == 0 else []
        stopped = run.cluster_event(groups, conds=conds, order=order, events=events)
        pending.append(words)

    # a misnumbered group adds to CLU_SLIP unless it follows the group before it
    previous = (first + 1) % 128
    for offset in offsets:
        number = (first + offset) % 128
        slips += int(number != (previous + 1) % 128)
        previous = number
    assert counted_slips() == slips

    # tracks of D and D+1 with the cluster lanes idle
    for k in range(2):
        run.track_event(spread(pending[k]), event=(first + k) % 128,
                        conds=[(C_CLU_EVENTS, stopped + 1)] if k == 0 else (),
                        deadline=EVENT_DEADLINE)
        assert any(m.bits(word, 7, 4) == sector for word in run.expected[-1][2])
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.read(m.ADDR_CLU_SLIP)

    # the lanes run again, and the later events find no group in the sector
    words, groups = event_groups(2 + later)
    resumed = run.cluster_event(groups, conds=start_traffic_after_axi(run), order=order)
    assert counted_slips() == slips + 1
    pending.append(words)
    for k in range(2, 3 + later):
        run.track_event(spread(pending[k]), event=(first + k) % 128,
                        conds=[(C_CLU_EVENTS, resumed + 1)] if k == 2 else (),
                        deadline=EVENT_DEADLINE)
        found = [word for word in run.expected[-1][2] if m.bits(word, 0, 7) == 0]
        assert bool(found) == (k == 2 + later)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()


def hold_sliding(run):
    """Clusters stay 18 events ahead, so the write pointer rests on the group read next."""
    rng = run.rng
    first = run.cluster_event_number
    first_cluster = run.cluster_count
    quiet = run.track_count
    order = [[4 * n, 4 * n + 1, 4 * n + 2, 4 * n + 3] for n in range(4)]

    # Every sector has one track an event. Groups of even events have three
    # words with the only passing cluster in the last one, and the others one
    # word, so a slot count taken from a later group would cut the read short.
    def event_groups(k):
        words = []
        per_sector = []
        for s in range(16):
            z = rng.randrange(-200, 200)
            words.append(make_track(rng, 128 * s + 64, z, 0x24))
            clusters = [m.cluster(phi=128 * s + 90, z=z, energy=j) for j in range(8 if k % 2 == 0 else 0)]
            clusters.append(m.cluster(phi=128 * s + 64 + rng.randint(-4, 4), z=z + rng.randint(-9, 9),
                                      energy=rng.randrange(256), width=rng.randrange(8)))
            per_sector.append(pack(clusters))
        return words, per_sector

    pending = []
    for k in range(18):
        words, groups = event_groups(k)
        run.cluster_event(groups, conds=[(C_RES_ENDS, quiet), (C_AXI_OPS, run.axi_count)] if k == 0 else [],
                          order=order)
        pending.append(words)

    # Each track event waits for the group that moved the pointer onto its
    # slot, and the next group waits for that event's results, which free the
    # slot. Twenty steps take the pointer once round every bank.
    for k in range(20):
        run.track_event(spread(pending[k]), event=(first + k) % 128,
                        conds=[(C_CLU_EVENTS, first_cluster + 18 + k)])
        words, groups = event_groups(18 + k)
        run.cluster_event(groups, conds=[(C_RES_ENDS, run.track_count)], order=order)
        pending.append(words)
    for k in range(20, len(pending)):
        run.track_event(spread(pending[k]), event=(first + k) % 128)


def hold_slot_in_matching(run):
    """Groups 18 events ahead reach the slot of the event in matching."""
    rng = run.rng
    first = run.cluster_event_number
    first_cluster = run.cluster_count
    quiet = run.track_count
    order = [[4 * n, 4 * n + 1, 4 * n + 2, 4 * n + 3] for n in range(4)]

    # Sectors 0 to 7 hold 14 words of the first event and are still reading
    # them when the later groups come, so those groups are lost. Sectors 8 to
    # 15 hold one word, read and freed by then, so their slots are taken.
    words = [make_track(rng, 128 * s + 64, 4 * s - 30, 0x24) for s in range(16)]
    per_sector = []
    for s in range(16):
        size = 56 if s < 8 else 1
        clusters = [m.cluster(phi=128 * s + 64 + 20, z=4 * s - 30, energy=k) for k in range(size)]
        clusters[-1] = m.cluster(phi=128 * s + 64 + (s % 3), z=4 * s - 30, energy=0x80 + s, width=s % 8)
        per_sector.append(clusters)
    run.cluster_event([pack(c) for c in per_sector], conds=[(C_RES_ENDS, quiet), (C_AXI_OPS, run.axi_count)],
                      order=order)
    pending = [words]
    for k in range(1, 18):
        words = [make_track(rng, rng.randrange(2048), rng.randrange(-200, 200), rng.randrange(64))
                 for _ in range(8)]
        per_sector = [[] for _ in range(16)]
        for word in words:
            track = m.extrapolate(word, run.model.config)
            value = near(rng, track)
            per_sector[sector_of(m.bits(value, 0, 11))].append(value)
        run.cluster_event([pack(c) for c in per_sector], conds=[], order=order)
        pending.append(words)

    # The bank reads start 9 cycles after the first event's last track word,
    # so a delay of 15 lands the late groups 6 cycles into the 14-word reads
    # and 5 cycles after the one-word reads have ended.
    run.ctrl_wait(C_TRK_EVENTS, quiet + 1)
    run.ctrl_delay(15)
    marker = run.ctrl_count
    words = [make_track(rng, 128 * s + 32, 60 - 4 * s, 0x24) for s in range(16)]
    per_sector = [[m.cluster(phi=128 * s + 33, z=60 - 4 * s, energy=0x40 + s, width=1)]
                  for s in range(16)]
    run.cluster_event([pack(c) for c in per_sector], conds=[(C_CTRL_OPS, marker)],
                      order=order, while_matching=range(8))
    pending.append(words)
    for k, words in enumerate(pending):
        conds = [(C_CLU_EVENTS, first_cluster + 18)] if k == 0 else []
        run.track_event(spread(words), event=(first + k) % 128, conds=conds)


def run_reset_core(run):
    rng = run.rng
    run.configure(table=standard_table(), weight=0x0306)
    conds = start_traffic_after_axi(run)
    for k in range(8):
        random_event(run, 64, conds_trk=conds if k == 0 else (), conds_clu=conds if k == 0 else None)
    # reset while the sixth event is on the lanes
    run.ctrl_wait(C_TRK_WORDS, 5 * 68 + 30)
    run.core_pulse(16)

    # The first event after the reset runs on the reset configuration, so
    # every cluster must sit within its own width of the track.
    restart = 40
    run.track_event_number = restart
    run.cluster_event_number = restart
    words = [make_track(rng, 128 * s + 20 + 7 * s, 3 * s, 0) for s in range(16)]
    per_sector = [[m.cluster(phi=128 * s + 20 + 7 * s + (s % 3) - 1, z=3 * s, energy=s, width=1)]
                  for s in range(16)]
    junk = [(1, 0, 0, restart, m.cluster_word([m.cluster(phi=128 * 4 * n + 20 + 28 * n, z=12 * n,
                                                             energy=0xEE)] * 4)) for n in range(4)]
    run.cluster_records([junk], conds=[(C_CORE_EDGE, 3)])
    run.cluster_event([pack(c) for c in per_sector], conds=[(C_CORE_EDGE, 4)],
                      order=[[4 * n, 4 * n + 1, 4 * n + 2, 4 * n + 3] for n in range(4)])
    run.track_event(spread(words))
    run.after_core_reset()
    run.read(m.ADDR_MARGIN)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.read(m.ADDR_EVENTS)
    run.configure(table=standard_table())
    conds = start_traffic_after_axi(run)
    for k in range(3):
        random_event(run, 40, conds_trk=conds if k == 0 else (), conds_clu=conds if k == 0 else None)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()

    # after a reset the clusters restart at 61 and the tracks at 51
    run.ctrl_wait(C_AXI_OPS, run.axi_count)
    run.core_pulse(16)
    run.after_core_reset()
    run.configure(table=standard_table())
    conds = start_traffic_after_axi(run)
    run.track_event_number = 51
    run.cluster_event_number = 61
    events = {}
    for k in range(8):
        words = [make_track(rng, rng.randrange(2048), rng.randrange(-200, 200), rng.randrange(64))
                 for _ in range(20)]
        per_sector = [[] for _ in range(16)]
        for word in words:
            track = m.extrapolate(word, run.model.config)
            value = near(rng, track)
            per_sector[sector_of(m.bits(value, 0, 11))].append(value)
        events[61 + k] = words
        run.cluster_event([pack(c) for c in per_sector], conds=conds)
    for event in range(51, 69):
        words = events.get(event) or [make_track(rng, rng.randrange(2048), rng.randrange(-200, 200),
                                                 rng.randrange(64)) for _ in range(12)]
        run.track_event(spread(words), event=event, conds=conds if event == 51 else ())
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()


def run_reset_both(run):
    rng = run.rng
    run.configure(table=standard_table())
    conds = start_traffic_after_axi(run)
    for k in range(6):
        random_event(run, 48, conds_trk=conds if k == 0 else (), conds_clu=conds if k == 0 else None)

    # AXI reset alone in mid-traffic, with reads under way
    run.axi_wait(C_TRK_EVENTS, 2)
    for _ in range(60):
        run.read(m.ADDR_TABLE + 4 * rng.randrange(64))
    run.ctrl_wait(C_TRK_EVENTS, 3)
    run.ctrl_delay(5)
    run.reset_assert(False, True)
    run.ctrl_delay(31)
    run.reset_release(False, True, align=True)
    run.axi_wait(C_CTRL_OPS, run.ctrl_count)
    run.read(m.ADDR_WEIGHT)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()

    # both resets in mid-traffic at their minimum lengths
    conds = start_traffic_after_axi(run)
    for k in range(6):
        random_event(run, 48, conds_trk=conds if k == 0 else (), conds_clu=conds if k == 0 else None)
    run.ctrl_wait(C_TRK_EVENTS, run.track_count - 3)
    run.ctrl_delay(20)
    run.reset_assert(True, True)
    run.ctrl_delay(15)
    run.reset_release(True, False)
    run.ctrl_delay(15)
    run.reset_release(False, True)
    run.track_event_number = 100
    run.cluster_event_number = 100
    words = [make_track(rng, 128 * s + 100, -7 * s, 0) for s in range(16)]
    per_sector = [[m.cluster(phi=128 * s + 100, z=-7 * s, energy=200 + s, width=s % 8)] for s in range(16)]
    run.cluster_event([pack(c) for c in per_sector], conds=[(C_CORE_EDGE, 4)])
    run.track_event(spread(words))
    run.axi_wait(C_CTRL_OPS, run.ctrl_count)
    run.read(m.ADDR_ID)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.read_all()
    run.configure(table=standard_table())
    conds = start_traffic_after_axi(run)
    for k in range(3):
        random_event(run, 40, conds_trk=conds if k == 0 else (), conds_clu=conds if k == 0 else None)

    # both again, the AXI reset released first
    run.ctrl_wait(C_TRK_EVENTS, run.track_count - 1)
    run.reset_assert(True, True)
    run.ctrl_delay(31)
    run.reset_release(False, True)
    run.ctrl_delay(3)
    run.reset_release(True, False)
    run.track_event_number = 7
    run.cluster_event_number = 7
    words = [make_track(rng, 128 * s + 30, 7 * s, 0) for s in range(16)]
    per_sector = [[m.cluster(phi=128 * s + 31, z=7 * s, energy=100 + s, width=1)] for s in range(16)]
    run.cluster_event([pack(c) for c in per_sector], conds=[(C_CORE_EDGE, 4)])
    run.track_event(spread(words))
    run.axi_wait(C_CORE_RELEASES, run.core_releases)
    run.read(m.ADDR_MARGIN)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()


def rows_needed(words, config, margin):
    tracks = [m.extrapolate(word, config) for word in words]
    return max(sum(1 for t in tracks if m.capture_mark(t.phi, s, margin) is not None)
               for s in range(16))


def run_margin(run):
    rng = run.rng
    run.configure(table=standard_table(), margin=22)
    conds = start_traffic_after_axi(run)
    changes = {3: 45, 6: 30, 9: 63, 12: 22, 15: 40}
    current = 22
    words_before = 0
    for k in range(18):
        while True:
            words = []
            for _ in range(40):
                boundary = 128 * rng.randrange(16)
                phi = (boundary + rng.choice((-1, 1)) * rng.randrange(60)) % 2048
                words.append(make_track(rng, phi, rng.randrange(-200, 200), 0x3F))
            if rows_needed(words, run.model.config, 63) <= m.ROWS:
                break
        per_sector = [[] for _ in range(16)]
        for word in words:
            track = m.extrapolate(word, run.model.config)
            for side in (-1, 1):
                value = m.cluster(phi=(track.phi + side * rng.randrange(1, 20)) % 2048,
                                  z=track.z + rng.randrange(-9, 10),
                                  energy=rng.randrange(256), width=rng.randrange(8))
                per_sector[sector_of(m.bits(value, 0, 11))].append(value)

        # the write lands while this event is on the lanes, so this event and
        # the next may use either value
        alternative = None
        if k in changes:
            run.axi_wait(C_TRK_WORDS, words_before + 20)
            run.write(m.ADDR_MARGIN, changes[k], update=False)
            alternative = changes[k]
        elif k - 1 in changes:
            alternative = current
            current = changes[k - 1]
        run.model.config.margin = current
        lanes = spread(words)
        run.cluster_event([pack(c[:56]) for c in per_sector], interleave=True,
                          conds=conds if k == 0 else None)
        run.track_event(lanes, alt_margin=alternative, null_close=False,
                        conds=conds if k == 0 else ())
        words_before += sum(max(1, len(lane)) for lane in lanes)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()
    for margin in (22, 41):
        margin_reach(run, margin)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()


def margin_reach(run, margin):
    """Tracks at the margin's edges, each with its only cluster in the other sector's bank.

    Of the four tracks at each boundary, the neighbouring tile takes the ones
    at m and m - 1 units across and not those one unit further, so a margin
    of any other value changes the results. Margins of 22 and 41 give every
    bit of the margin both values.
    """
    rng = run.rng
    run.write(m.ADDR_MARGIN, margin)
    conds = start_traffic_after_axi(run)
    words = []
    per_sector = [[] for _ in range(16)]
    for s in range(16):
        boundary = 128 * (s + 1)
        for k, (offset, bank) in enumerate(((-margin - 1, s + 1), (-margin, s + 1), (margin - 1, s), (margin, s))):
            phi = (boundary + offset) % 2048
            z = 45 * k - 200 + 180 * (s % 2)
            words.append(make_track(rng, phi, z, 0x24))
            per_sector[bank % 16].append(m.cluster(phi=(phi + rng.randint(-3, 3)) % 2048, z=z + rng.randint(-5, 5),
                                                   energy=rng.randrange(256), width=rng.randrange(8)))
    run.cluster_event([pack(c) for c in per_sector], conds=conds)
    run.track_event(spread(words), conds=conds)


def run_overflow(run):
    rng = run.rng
    run.configure(table=standard_table(), k_z=31)
    conds = start_traffic_after_axi(run)
    for k in range(2):
        random_event(run, 32, conds_trk=conds if k == 0 else (), conds_clu=conds if k == 0 else None)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(6)
    for slot, address in enumerate((m.ADDR_CLU_SLIP, m.ADDR_TRK_SLIP)):
        run.read(address, check=False, store=slot)

    # z past both ends of the cluster range, and just inside
    words = []
    per_sector = [[] for _ in range(16)]
    for s in range(16):
        tanl = 32767 if s % 2 else -32768
        words.append(m.track_word(curv=0x3F << 9, phi=2 * (128 * s + 50), tanl=tanl, z0=0))
        per_sector[s].append(m.cluster(phi=128 * s + 50, z=255 if s % 2 else -256, energy=5))
        # K_Z_TANL = 31: z_sum = z0 + 31 tanl >>> 3, z_proj = z_sum >>> 3
        tanl = 528 if s % 2 else -529
        z0 = 2047 - (31 * tanl >> 3) if s % 2 else -2048 - (31 * tanl >> 3)
        z0 = max(-2048, min(2047, z0))
        words.append(m.track_word(curv=0x3F << 9, phi=2 * (128 * s + 90), tanl=tanl, z0=z0))
        track = m.extrapolate(words[-1], run.model.config)
        per_sector[s].append(m.cluster(phi=128 * s + 90, z=track.z, energy=6))
    run.cluster_event([pack(c) for c in per_sector])
    run.track_event(spread(words))

    # K_Z_TANL back to 0, so the later tracks stay inside the cluster range
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.configure(k_z=0)
    conds = start_traffic_after_axi(run)

    # 130 tracks: the last two dropped, their clusters unused
    words = [make_track(rng, 128 * (k % 16) + 40 + (k // 16) * 9, 0, 0x24) for k in range(128)]
    words += [make_track(rng, 128 * 2 + 64, 100, 0x24), make_track(rng, 128 * 3 + 64, 100, 0x24)]
    per_sector = [[] for _ in range(16)]
    for word in words:
        track = m.extrapolate(word, run.model.config)
        per_sector[sector_of(track.phi)].append(m.cluster(phi=track.phi, z=track.z, energy=7))
    lanes = [words[0:33], words[33:66], words[66:98], words[98:130]]
    run.cluster_event([pack(c[:56]) for c in per_sector], conds=conds)
    run.track_event([[w for w in lane] for lane in lanes], null_close=False, conds=conds)

    # 20 tracks in the middle of sector 9: eight find no row
    words = [make_track(rng, 128 * 9 + 30 + 3 * k, 0, 0x24) for k in range(20)]
    per_sector = [[] for _ in range(16)]
    per_sector[9] = [m.cluster(phi=128 * 9 + 30 + 3 * k, z=1, energy=k) for k in range(20)]
    run.cluster_event([pack(c) for c in per_sector])
    run.track_event(spread(words))

    # 28 more row drops an event in sector 9, past the count's 8 bits
    for k in range(10):
        words = [make_track(rng, 128 * 9 + 34 + (3 * j) // 2, 2 * k, 0x24) for j in range(40)]
        per_sector = [[] for _ in range(16)]
        per_sector[9] = [m.cluster(phi=128 * 9 + 34 + 6 * j, z=2 * k, energy=j) for j in range(10)]
        run.cluster_event([pack(c) for c in per_sector])
        run.track_event(spread(words))

    # a group of 15 words while clusters run ahead, its extra word would win
    track_words = [make_track(rng, 128 * 12 + 64, 0, 0x24)]
    per_sector = [[] for _ in range(16)]
    per_sector[12] = [m.cluster(phi=128 * 12 + 60 + (k % 3), z=2, energy=k) for k in range(56)]
    groups = [pack(c) for c in per_sector]
    groups[12].append(m.cluster_word([m.cluster(phi=128 * 12 + 64, z=0, energy=0xFF)] * 4))
    run.cluster_event(groups, lead=6, order=[[0, 1, 2, 3], [4, 5, 6, 7], [8, 9, 10, 11], [13, 14, 15, 12]])
    per_sector = [[] for _ in range(16)]
    per_sector[12] = [m.cluster(phi=128 * 12 + 64, z=0, energy=0x11)]
    next_groups = [pack(c) for c in per_sector]
    run.cluster_event(next_groups, lead=6, order=[[0, 1, 2, 3], [4, 5, 6, 7], [8, 9, 10, 11], [12, 13, 14, 15]])
    run.track_event(spread(track_words))
    run.track_event(spread([make_track(rng, 128 * 12 + 64, 0, 0x24)]))

    # one lane with another event number
    words = [make_track(rng, rng.randrange(2048), 0, 0x24) for _ in range(16)]
    per_sector = [[] for _ in range(16)]
    for word in words:
        track = m.extrapolate(word, run.model.config)
        per_sector[sector_of(track.phi)].append(near(rng, track))
    run.cluster_event([pack(c) for c in per_sector])
    event = run.track_event_number
    lanes = close_lanes(spread(words), event)
    lanes[2] = [w ^ (5 << 57) for w in lanes[2]]
    run.track_event_number = (event + 1) % 128
    run.tracks(lanes)

    # sector 5 repeats its previous event number once
    run.axi_wait(C_RES_ENDS, run.track_count)
    previous = (run.cluster_event_number - 1) % 128
    for k in range(2):
        words = [make_track(rng, rng.randrange(2048), 0, 0x24) for _ in range(16)]
        words.append(make_track(rng, 128 * 5 + 64, 0, 0x24))
        per_sector = [[] for _ in range(16)]
        for word in words:
            track = m.extrapolate(word, run.model.config)
            per_sector[sector_of(track.phi)].append(near(rng, track))
        run.cluster_event([pack(c) for c in per_sector], events={5: previous} if k == 0 else None,
                          conds=[(C_RES_ENDS, run.track_count)] if k == 0 else None)
        run.track_event(spread(words))
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read(m.ADDR_CLU_SLIP, expect=2, relative=0)
    run.read(m.ADDR_TRK_SLIP, expect=1, relative=1)
    for address in CONFIG_ADDRESSES + [m.ADDR_ID, m.ADDR_EVENTS, m.ADDR_TRK_DROPPED,
                                       m.ADDR_TRK_Z_RANGE, m.ADDR_CLU_LOST, m.ADDR_CLU_DROPPED]:
        run.read(address)
    for s in range(16):
        run.read(m.ADDR_ROW_DROPS + 4 * s)
    overflow_saturation(run)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    for address in [m.ADDR_EVENTS, m.ADDR_TRK_DROPPED, m.ADDR_TRK_Z_RANGE, m.ADDR_CLU_LOST,
                    m.ADDR_CLU_DROPPED]:
        run.read(address)


# Lane length of the saturation event, which drops more than 65,535 track
# words and cluster words
SATURATION_WORDS = 16420


def overflow_saturation(run):
    """One event of four long lanes and four long groups, past the counters' 16 bits.

    The long groups are those of sectors 0, 5, 10 and 15. Their words past
    the 14th carry clusters on the tracks, which would win if they were
    written.
    """
    rng = run.rng
    length = SATURATION_WORDS
    event = run.track_event_number
    run.track_event_number = (event + 1) % 128
    run.cluster_event_number = (event + 1) % 128
    long_sectors = (0, 5, 10, 15)
    conds = [(C_RES_ENDS, run.track_count), (C_AXI_OPS, run.axi_count)]

    # 128 tracks, eight a sector, and two words of passing clusters a sector
    words = []
    per_sector = [[] for _ in range(16)]
    for k in range(128):
        s = k % 16
        phi = 128 * s + 20 + 11 * (k // 16)
        z = 40 * (k // 16) - 150
        words.append(make_track(rng, phi, z, 0x24) | event << 57)
        per_sector[s].append(m.cluster(phi=phi + rng.randint(-2, 2), z=z + rng.randint(-4, 4),
                                       energy=rng.randrange(256), width=rng.randrange(8)))
    groups = [pack(c) for c in per_sector]
    extra = {}
    for s in long_sectors:
        groups[s] += [m.cluster_word([m.cluster(phi=128 * s + 120, z=200, energy=j)] * 4)
                      for j in range(12)]
        extra[s] = m.cluster_word([m.cluster(phi=128 * s + 20 + 11 * j, z=40 * j - 150, energy=0xFF)
                                   for j in range(4)])
        run.model.cluster_group(s, event, groups[s] + [extra[s]] * (length - 14))
    for s in range(16):
        if s not in long_sectors:
            run.model.cluster_group(s, event, groups[s])

    # Each lane sends its three short groups and then its long one, whose
    # repeated word is one record.
    cycles = []
    repeats = []
    for index in range(6):
        lanes = []
        for n in range(4):
            shorts = [s for s in range(4 * n, 4 * n + 4) if s not in long_sectors]
            s = shorts[index // 2]
            lanes.append((1, index % 2, s & 3, event, groups[s][index % 2]))
        cycles.append(lanes)
        repeats.append(0)
    for index in range(16):
        lanes = []
        for n in range(4):
            s = long_sectors[n]
            data = groups[s][index] if index < 14 else extra[s]
            lanes.append((1, int(index == 15), s & 3, event, data))
        cycles.append(lanes)
        repeats.append(length - 15 if index == 14 else 0)
    run.cluster_records(cycles, conds, repeats)

    lanes = []
    for n in range(4):
        lane = words[n::4]
        filler = make_track(rng, 128 * 2 * n + 64, 0, 0x24) | event << 57
        lane.append((filler, length - 33))
        lane.append(m.track_word(null=1, event=event))
        lanes.append(lane)
    run.tracks(lanes, conds=conds)


def run_random(run):
    rng = run.rng
    run.configure(table=random_table(rng), k_phi=rng.randrange(1 << 14) & 0x3F3F,
                  k_z=rng.randrange(1 << 14) & 0x3F3F, weight=rng.randrange(1 << 16),
                  margin=rng.randrange(22, 64))
    conds = start_traffic_after_axi(run)
    for k in range(32):
        count = rng.choice((0, 1, 5, 20, 60, 100, 128))
        sizes = None
        if rng.random() < 0.5 and count:
            cut = sorted(rng.randrange(count + 1) for _ in range(3))
            sizes = [cut[0], cut[1] - cut[0], cut[2] - cut[1], count - cut[2]]
        random_event(run, count, lane_sizes=sizes, match=rng.random(), extra=rng.randrange(8),
                     conds_trk=conds if k == 0 else (), conds_clu=conds if k == 0 else None,
                     interleave=rng.random() < 0.5, idle=rng.choice((0.0, 0.1, 0.4)),
                     gaps="random" if rng.random() < 0.3 else None)
        if k in (8, 16):
            run.axi_wait(C_RES_ENDS, run.track_count)
            run.axi_delay(6)
            for address in STATUS_ADDRESSES:
                run.read(address)
            run.configure(weight=rng.randrange(1 << 16), k_phi=rng.randrange(1 << 14) & 0x3F3F)
            conds = start_traffic_after_axi(run)
            random_event(run, 50, conds_trk=conds, conds_clu=conds)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()


# -----------------------------------------------------------------------------
# Table entries at their window edges on every lane
# -----------------------------------------------------------------------------

# K_PHI_BEND of 16 adds exactly twice the bend to the phi sum, so each bend
# bit below bit 11 moves phi_out by its own weight. Bit 11 moves phi by a
# whole turn and shows in z through K_Z_BEND instead.
EDGE_K_PHI = (-7 & 0x3F) << 8 | 16           # K_PHI_CURV -7, K_PHI_BEND 16
EDGE_K_Z = (-13 & 0x3F) << 8 | 11            # K_Z_BEND -13, K_Z_TANL 11
EDGE_WEIGHT = 0x0205                         # WEIGHT_PHI 5, WEIGHT_Z 2
EDGE_MARGIN = 22
EDGE_KINDS = (("phi", 1), ("phi", -1), ("z", 1), ("z", -1))
EDGE_Z_STEP = 60
EDGE_EVENTS = 8


def edge_table(rng):
    """Distinct bends, distinct window pairs, and both windows differing one address bit away."""
    bends = rng.sample([b for b in range(-2048, 2048) if b], 64)
    table = []
    for entry in range(64):
        low, high = entry & 15, entry >> 4
        table.append(m.table_entry(bends[entry], (low + 5 * high) & 15, (11 * low + 5 * high + 2) & 15))
    windows = [(m.bits(v, 12, 4), m.bits(v, 16, 4)) for v in table]
    assert len(set(windows)) == 64
    for entry in range(64):
        for bit in range(6):
            other = windows[entry ^ 1 << bit]
            assert other[0] != windows[entry][0] and other[1] != windows[entry][1]
    for bit in range(20):
        assert 0 < sum(v >> bit & 1 for v in table) < 64
    return table


def edge_track(rng, config, entry, phi, z):
    """Track word that reads this entry and extrapolates to (phi, z)."""
    k_phi_bend, k_phi_curv, k_z_tanl, k_z_bend = config.constants()
    bend = m.signed(config.table[entry], 12)
    curv = m.signed(entry << 9 | rng.randrange(512), 15)
    phi_field = (2 * phi + rng.randrange(2) - (k_phi_bend * bend >> 3) - (k_phi_curv * curv >> 3)) % 4096
    bend_z = k_z_bend * bend >> 3
    while True:
        tanl = (8 * (8 * z - bend_z - rng.randrange(-1500, 1500))) // k_z_tanl
        z0 = 8 * z + rng.randrange(8) - (k_z_tanl * tanl >> 3) - bend_z
        if -2048 <= z0 <= 2047 and -32768 <= tanl <= 32767:
            break
    word = m.track_word(curv=curv, phi=phi_field, tanl=tanl, z0=z0)
    track = m.extrapolate(word, config)
    assert track.valid and track.phi == phi and track.z == z
    return word


def edge_clusters(rng, config, entry, kind, side, phi, z):
    """An inside cluster on the window edge and a better one just outside it.

    A narrower window fails both, and a wider one lets the outside cluster
    win, so the result moves with every change of the entry's windows.
    """
    phi_window = m.bits(config.table[entry], 12, 4)
    z_window = m.bits(config.table[entry], 16, 4)
    if kind == "phi":
        inside = m.cluster(phi=(phi + side * (phi_window + 7)) % 2048, z=z,
                           energy=rng.randrange(256), width=7)
        outside = m.cluster(phi=(phi + side * (phi_window + 1)) % 2048, z=z,
                            energy=rng.randrange(256), width=0)
    else:
        inside = m.cluster(phi=(phi + rng.choice((-3, 3))) % 2048, z=z + side * z_window,
                           energy=rng.randrange(256), width=7)
        outside = m.cluster(phi=phi, z=z + side * (z_window + 1),
                            energy=rng.randrange(256), width=0)
    return inside, outside


def edge_results(word, value, config, banks):
    """(sector, cluster, residual) of one track in every tile that takes it, with the entry read as value."""
    faulty = copy.copy(config)
    faulty.table = list(config.table)
    faulty.table[m.bits(word, 9, 6)] = value
    track = m.extrapolate(word, faulty)
    if not track.valid:
        return set()
    found = set()
    for sector in range(16):
        if m.capture_mark(track.phi, sector, config.margin) is None:
            continue
        best = m.best_cluster(track, banks[sector], config.weight_phi, config.weight_z)
        if best is not None:
            found.add((sector, best[0], best[1]))
    return found


def run_table_edges(run):
    """Every table entry at both edges of both windows on every track lane.

    Each lane takes every entry in four tracks, one at each edge of the phi
    and z windows. The generator checks that a one-bit change of the entry
    as one lane reads it, or a read of the entry one address bit away,
    changes that track's result.
    """
    rng = run.rng
    table = edge_table(rng)
    run.configure(table=table, k_phi=EDGE_K_PHI, k_z=EDGE_K_Z, weight=EDGE_WEIGHT, margin=EDGE_MARGIN)
    config = run.model.config
    conds = start_traffic_after_axi(run)
    items = []
    for lane in range(4):
        work = [(entry, kind, side) for entry in range(64) for kind, side in EDGE_KINDS]
        rng.shuffle(work)
        items.append(work)
    per_event = len(items[0]) // EDGE_EVENTS
    places = [(s, row) for s in range(16) for row in range(4 * per_event // 16)]
    reads = {}
    for k in range(EDGE_EVENTS):
        rng.shuffle(places)
        lanes = [[], [], [], []]
        per_sector = [[] for _ in range(16)]
        tracks = []
        for lane in range(4):
            for n, (entry, kind, side) in enumerate(items[lane][per_event * k:per_event * (k + 1)]):
                sector, row = places[per_event * lane + n]
                phi = 128 * sector + rng.randrange(EDGE_MARGIN + 2, 128 - EDGE_MARGIN - 2)
                z = EDGE_Z_STEP * row - 210
                word = edge_track(rng, config, entry, phi, z)
                inside, outside = edge_clusters(rng, config, entry, kind, side, phi, z)
                per_sector[sector] += [inside, outside]
                lanes[lane].append(word)
                tracks.append((lane, word, sector, inside))
        for clusters in per_sector:
            rng.shuffle(clusters)
        groups = [pack(c) for c in per_sector]

        # the inside cluster wins in the track's own tile alone
        for lane, word, sector, inside in tracks:
            entry = m.bits(word, 9, 6)
            found = edge_results(word, config.table[entry], config, groups)
            assert len(found) == 1 and next(iter(found))[0] == sector
            index = next(iter(found))[1]
            assert m.bits(groups[sector][index // 4], 32 * (index % 4), 32) == inside
            reads.setdefault((lane, entry), []).append((word, groups, found))
        run.cluster_event(groups, conds=conds if k == 0 else None)
        run.track_event(lanes, conds=conds if k == 0 else (), null_close=False,
                        gaps="random" if k % 2 else None)
        assert len(run.expected[-1][2]) == len(tracks)

    # a fault of one entry as one lane reads it moves a result of that lane
    assert len(reads) == 4 * 64
    for (lane, entry), uses in reads.items():
        value = config.table[entry]
        faults = [value ^ 1 << bit for bit in range(20)]
        faults += [config.table[entry ^ 1 << bit] for bit in range(6)]
        for fault in faults:
            assert any(edge_results(word, fault, config, groups) != found for word, groups, found in uses)
    run.axi_wait(C_RES_ENDS, run.track_count)
    run.axi_delay(8)
    run.read_all()


RUNS = {
    "regs": run_regs,
    "sectors": run_sectors,
    "workload": run_workload,
    "hold": run_hold,
    "reset_core": run_reset_core,
    "reset_both": run_reset_both,
    "margin": run_margin,
    "overflow": run_overflow,
    "random": run_random,
    "random_more": run_random,
    "node_group": run_node_group,
    "table_edges": run_table_edges,
}


def main():
    parser = argparse.ArgumentParser(description="write tests/cases for ptt_tb")
    parser.add_argument("--out", default=CASES)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        run = Run(name, SEED + zlib.crc32(name.encode()))
        RUNS[name](run)
        run.write_files(args.out)
        results = sum(len(entry[2]) for entry in run.expected)
        print(f"{name:12s} events {run.track_count:4d} results {results:5d} "
              f"axi {run.axi_count:4d} cluster cycles {len(run.cluster_cycles):5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
