# Tau slice reference model

from collections import namedtuple
from dataclasses import dataclass, field

KPHI = (40, 48, 56, 64, 72, 80, 88, 96)
KZ = (-48, -36, -24, -12, 12, 24, 36, 48)

TRACKS = 24
TRACK_CYCLES = 12
ETA_ROWS = 16
PHI_COLUMNS = 8
SRAMS = 8
SLOTS = 32
BX_MODULUS = 4096
MAX_LEAD = 30
CROSSING_SPACING = 25
RESET_WINDOW = 128
OUTPUT_SLOTS = 4
COUNTER_MAX = 65535

FLAG_SAMPLE_CYCLE = 16
FIRST_PICK_CYCLE = 17
LAST_PICK_CYCLE = 32
COUNT_CYCLE = 36
FLAG_CLEAR_CYCLE = 36
FIRST_SLOT_CYCLE = 41

CLOCK_PS = 998
REG_CLOCK_PS = 8000
SETTINGS_WINDOW = 128
SYNC_MARGIN_PS = 3 * REG_CLOCK_PS
COUNTER_QUIET = 200
COPY_RENEWED = 9

Register = namedtuple("Register", "name access mask default")

REGISTERS = {
    0x0: Register("SEED_THRESHOLD", "RW", 0xFFFF, 64),
    0x1: Register("CHARGED_R2", "RW", 0xFFFF, 1600),
    0x2: Register("NEUTRAL_R2", "RW", 0xFFFF, 1024),
    0x3: Register("Z0_WINDOW", "RW", 0x0FFF, 64),
    0x4: Register("GATE_OVERRIDE", "RW", 0x003F, 0),
    0x8: Register("DROPPED_MAP_WORDS", "RO", 0xFFFF, 0),
    0x9: Register("GATHER_MISSES", "RO", 0xFFFF, 0),
    0xA: Register("IGNORED_STARTS", "RO", 0xFFFF, 0),
}
ADDRESS = {register.name: address for address, register in REGISTERS.items()}
COUNTERS = ("DROPPED_MAP_WORDS", "GATHER_MISSES", "IGNORED_STARTS")

Settings = namedtuple("Settings", "seed_threshold charged_r2 neutral_r2 z0_window gate_override")
DEFAULT_SETTINGS = Settings(64, 1600, 1024, 64, 0)
SETTING_ADDRESSES = (0x0, 0x1, 0x2, 0x3, 0x4)

OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_RESET = 3
OP_RELEASE = 4
OP_PROBE = 5
PROBE_CYCLES = 4


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat11(value):
    return min(max(value, -1024), 1023)


def sat16(value):
    return min(max(value, 0), 65535)


# Track and cluster formats

@dataclass(frozen=True)
class Track:
    pt: int
    curv: int
    phi0: int
    eta0: int
    z0: int
    reserved: int = 0

    def encode(self):
        word = self.pt & 0xFFFF
        word |= (self.curv & 0x7FFF) << 16
        word |= (self.phi0 & 0xFFF) << 31
        word |= (self.eta0 & 0xFFF) << 43
        word |= (self.z0 & 0xFFF) << 55
        word |= (self.reserved & ((1 << 29) - 1)) << 67
        return word

    @classmethod
    def decode(cls, word):
        return cls(word & 0xFFFF, signed(word >> 16, 15), signed(word >> 31, 12), signed(word >> 43, 12),
                   signed(word >> 55, 12), word >> 67)

    @property
    def charge(self):
        return -1 if self.curv < 0 else 1


def cluster_fields(tower, index):
    cluster = (tower >> (16 * index)) & 0xFFFF
    return cluster & 0xFFF, (cluster >> 12) & 3, (cluster >> 14) & 3


def encode_cluster(et, crystal_eta, crystal_phi):
    return (et & 0xFFF) | ((crystal_eta & 3) << 12) | ((crystal_phi & 3) << 14)


# Crossing-level functions

def eta_bin(eta0):
    return min(max(eta0 >> 5, 0), 7)


def extrapolate(track):
    index = eta_bin(track.eta0)
    phi = sat11(track.phi0 + ((track.curv * KPHI[index]) >> 8))
    eta = sat11(track.eta0 + ((track.z0 * KZ[index]) >> 7))
    return eta, phi


StoredTrack = namedtuple("StoredTrack", "index pt eta phi z0 charge")
Seed = namedtuple("Seed", "index pt eta phi z0")
LaneTotal = namedtuple("LaneTotal", "count charge pt_sum")
Candidate = namedtuple("Candidate", "lane pt_total eta phi z0 three_prong negative")


def store_tracks(tracks):
    stored = []
    for index, track in enumerate(tracks):
        if track is None:
            continue
        eta, phi = extrapolate(track)
        stored.append(StoredTrack(index, track.pt, eta, phi, track.z0, track.charge))
    return stored


def rank_seeds(stored, threshold, lanes):
    candidates = [track for track in stored if track.pt > threshold]
    candidates.sort(key=lambda track: (-track.pt, track.index))
    return [Seed(track.index, track.pt, track.eta, track.phi, track.z0) for track in candidates[:lanes]]


def in_cone(seed, track, charged_r2, z0_window):
    d_eta = track.eta - seed.eta
    d_phi = track.phi - seed.phi
    if abs(d_eta) > 255 or abs(d_phi) > 255:
        return False
    if d_eta * d_eta + d_phi * d_phi > charged_r2:
        return False
    return abs(track.z0 - seed.z0) <= z0_window


def grant_tracks(seeds, stored, settings):
    grants = {}
    claim_counts = {}
    for track in stored:
        claimants = [lane for lane, seed in enumerate(seeds)
                     if in_cone(seed, track, settings.charged_r2, settings.z0_window)]
        claim_counts[track.index] = len(claimants)
        if claimants:
            grants[track.index] = claimants[0]
    return grants, claim_counts


def lane_totals(seeds, stored, grants):
    totals = []
    for lane in range(len(seeds)):
        count = 0
        charge = 0
        pt_sum = 0
        for track in stored:
            if grants.get(track.index) == lane:
                count += 1
                charge += track.charge
                pt_sum = sat16(pt_sum + track.pt)
        totals.append(LaneTotal(count, charge, pt_sum))
    return totals


def window_towers(seed):
    row = seed.eta >> 4
    column = seed.phi >> 4
    for window_row in (row - 1, row, row + 1):
        if 0 <= window_row < ETA_ROWS and 0 <= column < PHI_COLUMNS:
            yield window_row, column


def seed_srams(seed):
    row = seed.eta >> 4
    return {(row - 1) % SRAMS, row % SRAMS, (row + 1) % SRAMS}


def neutral_sum(seed, read_row, neutral_r2):
    total = 0
    for row, column in window_towers(seed):
        tower = (read_row(row) >> (32 * column)) & 0xFFFFFFFF
        for index in range(2):
            et, crystal_eta, crystal_phi = cluster_fields(tower, index)
            d_eta = 16 * row + 4 * crystal_eta + 2 - seed.eta
            d_phi = 16 * column + 4 * crystal_phi + 2 - seed.phi
            if d_eta * d_eta + d_phi * d_phi <= neutral_r2:
                total += et
    return total


def classify(lane, seed, total, neutral):
    if total.count == 1:
        three_prong = 0
    elif total.count == 3 and abs(total.charge) == 1:
        three_prong = 1
    else:
        return None
    negative = 1 if total.charge < 0 else 0
    return Candidate(lane, sat16(total.pt_sum + neutral), seed.eta, seed.phi, seed.z0, three_prong, negative)


def sort_candidates(candidates):
    return sorted(candidates, key=lambda candidate: (-candidate.pt_total, candidate.lane))[:OUTPUT_SLOTS]


def candidate_word(candidate, bx):
    word = candidate.pt_total & 0xFFFF
    word |= (candidate.eta & 0x7FF) << 16
    word |= (candidate.phi & 0x7FF) << 27
    word |= (candidate.z0 & 0xFFF) << 38
    word |= candidate.three_prong << 50
    word |= candidate.negative << 51
    word |= (bx & 0x1F) << 52
    return word


def decode_candidate(word):
    return {"pt_total": word & 0xFFFF, "eta": signed(word >> 16, 11), "phi": signed(word >> 27, 11),
            "z0": signed(word >> 38, 12), "three_prong": (word >> 50) & 1, "negative": (word >> 51) & 1,
            "crossing": (word >> 52) & 0x1F}


CrossingOutcome = namedtuple("CrossingOutcome", "words seeds totals neutrals picks misses shared_tracks")


def evaluate_crossing(tracks, settings, lanes, bx, gather):
    """Run one crossing; gather(seeds, neutral_r2) returns (neutral sums, pick cycles, misses)."""
    stored = store_tracks(tracks)
    seeds = rank_seeds(stored, settings.seed_threshold, lanes)
    grants, claim_counts = grant_tracks(seeds, stored, settings)
    totals = lane_totals(seeds, stored, grants)
    neutrals, picks, misses = gather(seeds, settings.neutral_r2)
    candidates = []
    for lane, seed in enumerate(seeds):
        candidate = classify(lane, seed, totals[lane], neutrals[lane])
        if candidate is not None:
            candidates.append(candidate)
    words = tuple(candidate_word(candidate, bx) for candidate in sort_candidates(candidates))
    shared = sum(1 for count in claim_counts.values() if count > 1)
    return CrossingOutcome(words, seeds, totals, neutrals, picks, misses, shared)


# Map acceptance

def map_lead(map_bx, reference_bx):
    return (map_bx - reference_bx) % BX_MODULUS


def map_word_accepted(map_bx, reference_bx, start_now):
    if reference_bx is None:
        return True
    lead = map_lead(map_bx, reference_bx)
    if lead == 0:
        return start_now
    return lead <= MAX_LEAD


def sram_address(bx, row):
    return ((bx % SLOTS) << 1) | (row >> 3)


# Port records

@dataclass
class StimulusLine:
    rst_n: int = 1
    trk_start: int = 0
    trk_bx: int = 0
    trk_valid: int = 0
    trk_word0: int = 0
    trk_word1: int = 0
    map_valid: int = 0
    map_bx: int = 0
    map_row: int = 0
    map_word: int = 0

    def encode(self):
        value = self.rst_n & 1
        value = (value << 1) | (self.trk_start & 1)
        value = (value << 12) | (self.trk_bx & 0xFFF)
        value = (value << 2) | (self.trk_valid & 3)
        value = (value << 96) | (self.trk_word0 & ((1 << 96) - 1))
        value = (value << 96) | (self.trk_word1 & ((1 << 96) - 1))
        value = (value << 1) | (self.map_valid & 1)
        value = (value << 12) | (self.map_bx & 0xFFF)
        value = (value << 4) | (self.map_row & 0xF)
        value = (value << 256) | (self.map_word & ((1 << 256) - 1))
        return f"{value:0121x}"


@dataclass
class RegisterOp:
    kind: int
    reg_cycle: int
    addr: int = 0
    data: int = 0
    expect: int = 0
    check: int = 0

    def encode(self):
        value = self.kind & 0xF
        value = (value << 20) | (self.reg_cycle & 0xFFFFF)
        value = (value << 4) | (self.addr & 0xF)
        value = (value << 16) | (self.data & 0xFFFF)
        value = (value << 16) | (self.expect & 0xFFFF)
        value = (value << 4) | (self.check & 0xF)
        return f"{value:016x}"


@dataclass
class CrossingRecord:
    start: int
    bx: int
    alternatives: list

    def encode(self):
        value = self.start & 0xFFFFF
        value = (value << 4) | len(self.alternatives)
        for index in range(2):
            words = self.alternatives[index] if index < len(self.alternatives) else ()
            value = (value << 4) | len(words)
            for slot in range(OUTPUT_SLOTS):
                value = (value << 64) | (words[slot] if slot < len(words) else 0)
        return f"{value:0140x}"


END_RECORD = f"{0xFFFFF << 524:0140x}"


# Register domain

class RegisterDomain:
    """Replays the register operations and keeps the settings timeline in picoseconds."""

    def __init__(self, ops):
        self.ops = ops
        self.values = {address: register.default for address, register in REGISTERS.items()
                       if register.access == "RW"}
        self.changes = [(0, DEFAULT_SETTINGS)]
        self.resets = []
        self.releases = []
        self.counter_ops = []
        self.run()

    def settings(self):
        return Settings(*(self.values[address] for address in SETTING_ADDRESSES))

    def run(self):
        in_reset = True
        reset_start = 0
        release = None
        busy_until = -1
        for position, op in enumerate(self.ops):
            if op.reg_cycle <= busy_until:
                raise ModelError(f"register op {position} in reg cycle {op.reg_cycle} overlaps the previous one")
            busy_until = op.reg_cycle + (2 if op.kind in (OP_WRITE, OP_READ) else 0)
            if op.kind == OP_RESET:
                if in_reset:
                    raise ModelError(f"register reset in reg cycle {op.reg_cycle} while already in reset")
                in_reset = True
                reset_start = op.reg_cycle * REG_CLOCK_PS + REG_CLOCK_PS // 2
                self.values = {address: REGISTERS[address].default for address in self.values}
                self.changes.append((reset_start, self.settings()))
            elif op.kind == OP_RELEASE:
                if not in_reset:
                    raise ModelError(f"register release in reg cycle {op.reg_cycle} outside a reset")
                in_reset = False
                release = op.reg_cycle
                self.releases.append(release)
                self.resets.append((reset_start, (op.reg_cycle + 1) * REG_CLOCK_PS))
            elif op.kind == OP_PROBE:
                if not in_reset:
                    raise ModelError(f"probe in reg cycle {op.reg_cycle} outside a register reset")
                busy_until = op.reg_cycle + PROBE_CYCLES + 1
            elif op.kind in (OP_WRITE, OP_READ):
                if in_reset or op.reg_cycle < release + 2:
                    raise ModelError(f"access in reg cycle {op.reg_cycle} while the register port is in reset")
                self.access(op)
            elif op.kind == OP_END:
                if position != len(self.ops) - 1:
                    raise ModelError("end op before the last register op")
            else:
                raise ModelError(f"unknown register op kind {op.kind}")
        if in_reset and reset_start:
            self.resets.append((reset_start, 1 << 62))

    def access(self, op):
        register = REGISTERS.get(op.addr)
        if op.kind == OP_WRITE and register is not None and register.access == "RW":
            self.values[op.addr] = op.data & register.mask
            self.changes.append(((op.reg_cycle + 1) * REG_CLOCK_PS, self.settings()))
        if register is None:
            op.expect = 0
            op.check = 1
        elif register.access == "RW":
            op.expect = self.values[op.addr]
            op.check = 1
        else:
            self.counter_ops.append(op)

    def value_at(self, time):
        value = DEFAULT_SETTINGS
        for change_time, settings in self.changes:
            if change_time > time:
                break
            value = settings
        return value

    def values_between(self, first, last):
        found = [self.value_at(first)]
        for change_time, settings in self.changes:
            if first < change_time <= last:
                found.append(settings)
        return found

    def crossing_settings(self, start_cycle):
        """Every settings value that a crossing starting in this compute cycle may use."""
        first = (start_cycle - SETTINGS_WINDOW) * CLOCK_PS - SYNC_MARGIN_PS
        last = start_cycle * CLOCK_PS + SYNC_MARGIN_PS
        found = self.values_between(first, last)
        for reset_start, reset_end in self.resets:
            if reset_start <= last and reset_end >= first:
                before = reset_start - SETTINGS_WINDOW * CLOCK_PS - SYNC_MARGIN_PS
                found += self.values_between(before, reset_start - 1)
        distinct = []
        for settings in found:
            settings = settings._replace(gate_override=0)
            if settings not in distinct:
                distinct.append(settings)
        return distinct


# Compute domain

@dataclass
class Crossing:
    start: int
    bx: int
    tracks: list = field(default_factory=lambda: [None] * TRACKS)
    flag: bool = None
    cut: int = None


class ComputeDomain:
    """First pass over the stimulus: port rules, map memory, flags and counter events.

    slot_tags=False leaves out the kept crossing bits. stray_slot=S gives slot S the kept bits of every other
    slot's completed map instead of its own. Neither is a rule of the block: the generator uses them to show
    that a test depends on the kept bits.
    """

    def __init__(self, lines, slot_tags=True, stray_slot=None):
        self.lines = lines
        self.slot_tags = slot_tags
        self.stray_slot = stray_slot
        self.crossings = []
        self.blocked = {}
        self.writes = {}
        self.flag_sets = {}
        self.flag_clears = {}
        self.events = []
        self.resets = []
        self.run()

    def schedule(self, pending, cycle, slot, value, source):
        """Set a slot's flag with its kept crossing bits (value), or clear it (value None)."""
        pending.setdefault(cycle, []).append((slot, value, source))
        if value is not None:
            self.flag_sets.setdefault(slot, []).append(cycle)
        elif isinstance(source, Crossing):
            self.flag_clears.setdefault(slot, []).append(cycle)

    def run(self):
        flags = [None] * SLOTS
        stray_kept = None
        pending = {}
        in_reset = True
        release = 0
        current = None
        last_start = None
        reference_bx = None
        sequence = None
        sampling = {}

        for cycle, line in enumerate(self.lines):

            # Apply flag updates due in this cycle
            updates = {}
            for slot, value, source in pending.pop(cycle, []):
                if slot in updates and updates[slot][0] != value:
                    raise ModelError(f"flag of slot {slot} set and cleared in cycle {cycle}")
                updates[slot] = (value, source)
            for slot, (value, source) in updates.items():
                # Keep the stray slot's own bits until another slot completes, since the block's start unknown
                if value is not None and self.stray_slot is not None:
                    if slot == self.stray_slot:
                        value = value if stray_kept is None else stray_kept
                    else:
                        stray_kept = value
                        if flags[self.stray_slot] is not None:
                            flags[self.stray_slot] = value
                flags[slot] = value

            # Sample the slot flag and its kept bits in the crossing's cycle 16
            crossing = sampling.pop(cycle, None)
            if crossing is not None:
                kept = flags[crossing.bx % SLOTS]
                crossing.flag = kept is not None and (kept == crossing.bx >> 5 or not self.slot_tags)

            # Compute reset
            if not line.rst_n:
                if not in_reset:
                    self.reset(cycle, pending)
                    flags = [None] * SLOTS
                    sampling = {}
                    current = None
                    last_start = None
                    reference_bx = None
                    sequence = None
                in_reset = True
                continue
            if in_reset:
                in_reset = False
                release = cycle
            if cycle - release < RESET_WINDOW:
                sequence = None
                continue

            # Crossing start
            start_now = False
            if line.trk_start:
                if last_start is None or cycle - last_start >= CROSSING_SPACING:
                    start_now = True
                    last_start = cycle
                    reference_bx = line.trk_bx
                    current = Crossing(cycle, line.trk_bx)
                    self.crossings.append(current)
                    sampling[cycle + FLAG_SAMPLE_CYCLE] = current
                    self.schedule(pending, cycle + FLAG_CLEAR_CYCLE + 1, line.trk_bx % SLOTS, None, current)
                else:
                    self.events.append((cycle + 2, "IGNORED_STARTS", 1))

            # Track words
            if current is not None and cycle - current.start < TRACK_CYCLES:
                pair = cycle - current.start
                for word_index, word in enumerate((line.trk_word0, line.trk_word1)):
                    if (line.trk_valid >> word_index) & 1:
                        current.tracks[2 * pair + word_index] = Track.decode(word)

            # Map word, its SRAM block, write and flag sequence
            accepted = False
            if line.map_valid:
                row = line.map_row
                slot = line.map_bx % SLOTS
                self.blocked[cycle + 2] = row % SRAMS
                if map_word_accepted(line.map_bx, reference_bx, start_now):
                    accepted = True
                    key = (row % SRAMS, sram_address(line.map_bx, row))
                    self.writes.setdefault(key, []).append((cycle + 2, line.map_word))
                    if row == 0:
                        self.schedule(pending, cycle + 2, slot, None, "row 0")
                        sequence = (line.map_bx, 1)
                    elif sequence == (line.map_bx, row):
                        if row == 15:
                            self.schedule(pending, cycle + 2, slot, line.map_bx >> 5, "row 15")
                            sequence = None
                        else:
                            sequence = (line.map_bx, row + 1)
                    else:
                        self.schedule(pending, cycle + 2, slot, None, "out of sequence")
                        sequence = None
                else:
                    self.events.append((cycle + 2, "DROPPED_MAP_WORDS", 1))
            if not accepted:
                sequence = None

        self.check_flag_margins()

    def reset(self, cycle, pending):
        self.resets.append(cycle)
        for crossing in self.crossings:
            if crossing.cut is None and crossing.start + FIRST_SLOT_CYCLE + OUTPUT_SLOTS - 1 > cycle:
                crossing.cut = cycle
        for due in sorted(pending):
            if due > cycle:
                for slot, value, source in pending.pop(due):
                    if value is not None:
                        raise ModelError(f"row 15 of slot {slot} completes too close to the reset in cycle {cycle}")
        self.events.append((cycle, "reset", 0))

    def check_flag_margins(self):
        for slot, sets in self.flag_sets.items():
            for set_cycle in sets:
                for clear_cycle in self.flag_clears.get(slot, []):
                    if set_cycle != clear_cycle and abs(set_cycle - clear_cycle) <= 2:
                        raise ModelError(f"flag of slot {slot} set in cycle {set_cycle} and cleared in "
                                         f"cycle {clear_cycle}: order not defined closely enough")

    def read_row(self, bx, row, cycle):
        """Row of a crossing's map as an SRAM read at the edge that ends the given cycle returns it."""
        entries = self.writes.get((row % SRAMS, sram_address(bx, row)), [])
        word = None
        for write_cycle, value in entries:
            if write_cycle < cycle:
                word = value
        if word is None:
            raise ModelError(f"read of an SRAM word never written (bx {bx}, row {row}, cycle {cycle})")
        return word

    def gather(self, crossing):
        def run(seeds, neutral_r2):
            pending = list(range(len(seeds)))
            picks = {}
            for cycle in range(crossing.start + FIRST_PICK_CYCLE, crossing.start + LAST_PICK_CYCLE + 1):
                if not pending:
                    break
                blocked = self.blocked.get(cycle)
                for lane in pending:
                    if blocked not in seed_srams(seeds[lane]):
                        picks[lane] = cycle
                        pending.remove(lane)
                        break
            neutrals = []
            for lane, seed in enumerate(seeds):
                if not crossing.flag or lane not in picks:
                    neutrals.append(0)
                else:
                    cycle = picks[lane]
                    neutrals.append(neutral_sum(seed, lambda row: self.read_row(crossing.bx, row, cycle), neutral_r2))
            return neutrals, picks, len(pending)
        return run


# Whole test

@dataclass
class CaseResult:
    records: list
    ops: list
    crossings: list
    outcomes: list
    counters: dict
    events: list = field(default_factory=list)

    @property
    def alternatives(self):
        return sum(1 for record in self.records if len(record.alternatives) > 1)

    @property
    def candidates(self):
        return sum(len(record.alternatives[0]) for record in self.records)


def counter_value(events, name, cycle):
    value = 0
    for event_cycle, event_name, step in sorted(events, key=lambda event: event[0]):
        if event_cycle > cycle:
            break
        if event_name == "reset":
            value = 0
        elif event_name == name:
            value = min(value + step, COUNTER_MAX)
    return value


def counter_quiet(events, name, cycle, uncertain):
    if name == "GATHER_MISSES" and uncertain is not None and uncertain <= cycle:
        return False
    before = counter_value(events, name, cycle - COUNTER_QUIET)
    for event_cycle, event_name, step in events:
        if cycle - COUNTER_QUIET <= event_cycle <= cycle + 5:
            if event_name == name or (event_name == "reset" and before):
                return False
    return True


def simulate(lines, ops, lanes, slot_tags=True, stray_slot=None):
    """Expected crossing records and register expectations for one test."""
    registers = RegisterDomain(ops)
    compute = ComputeDomain(lines, slot_tags, stray_slot)
    records = []
    outcomes = []
    uncertain = None
    for crossing in compute.crossings:
        if crossing.cut is not None and crossing.cut < crossing.start + FIRST_SLOT_CYCLE:
            outcomes.append(None)
            continue
        options = registers.crossing_settings(crossing.start)
        gather = compute.gather(crossing)
        results = [evaluate_crossing(crossing.tracks, settings, lanes, crossing.bx, gather) for settings in options]
        outcomes.append(results)

        # Count the misses of crossings that reach cycle 36
        if crossing.cut is None or crossing.cut > crossing.start + COUNT_CYCLE:
            misses = {result.misses for result in results}
            if len(misses) > 1 or (max(misses) and not crossing.flag):
                if uncertain is None:
                    uncertain = crossing.start + COUNT_CYCLE
            elif max(misses):
                compute.events.append((crossing.start + COUNT_CYCLE, "GATHER_MISSES", max(misses)))

        # Keep the words that leave before a compute reset
        alternatives = []
        for result in results:
            words = result.words
            if crossing.cut is not None:
                words = words[:max(0, crossing.cut - (crossing.start + FIRST_SLOT_CYCLE) + 1)]
            if words not in alternatives:
                alternatives.append(words)
        if len(alternatives) > 2:
            raise ModelError(f"crossing in cycle {crossing.start} has {len(alternatives)} possible outputs")
        records.append(CrossingRecord(crossing.start, crossing.bx, alternatives))

    # Register side copies of the status counters, cleared by a register reset until the copy is renewed
    for op in registers.counter_ops:
        name = REGISTERS[op.addr].name
        release = max(cycle for cycle in registers.releases if cycle <= op.reg_cycle)
        if op.reg_cycle < release + COPY_RENEWED:
            op.expect = 0
            op.check = 1
            continue
        cycle = ((op.reg_cycle + 1) * REG_CLOCK_PS) // CLOCK_PS
        op.expect = counter_value(compute.events, name, cycle)
        op.check = 1 if counter_quiet(compute.events, name, cycle, uncertain) else 0

    final = {name: counter_value(compute.events, name, len(lines)) for name in COUNTERS}
    return CaseResult(records, ops, compute.crossings, outcomes, final, compute.events)
