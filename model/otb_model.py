#!/usr/bin/env python3

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

ANGLES = 128
RADII = 256
PARTITIONS = 4
ANGLES_PER_PARTITION = 32
LANES = 4
STEPS = 8
STORE_DEPTH = 512
MAX_TRACKS = 8
WINDOW_SAMPLES = 1024
CHANNELS = 4
VOTE_INTERVAL = 32 // LANES

FLAG_NO_T0 = 1 << 0
FLAG_NO_WINDOW = 1 << 1
FLAG_NO_FRAME = 1 << 2
FLAG_TRUNCATED = 1 << 3
FLAG_END_LOST = 1 << 4
FLAG_ABORTED = 1 << 5
FLAG_NAMES = ["no_t0", "no_window", "no_frame", "truncated", "end_lost", "aborted"]

QUARTER_WAVE = [round(256 / math.sqrt(2) * math.sin(k * math.pi / 128)) for k in range(65)]


# sine and radius

def sine(phase):
    phase &= 0xFF
    quadrant = phase >> 6
    index = phase & 0x3F
    if quadrant == 0:
        return QUARTER_WAVE[index]
    if quadrant == 1:
        return QUARTER_WAVE[64 - index]
    if quadrant == 2:
        return -QUARTER_WAVE[index]
    return -QUARTER_WAVE[64 - index]


def cosine(phase):
    return sine((phase + 64) & 0xFF)


SIN = [sine(a) for a in range(ANGLES)]
COS = [cosine(a) for a in range(ANGLES)]


def radius_bin(x, y, angle):
    r = (x - 128) * COS[angle] + (y - 128) * SIN[angle]
    return min(255, max(0, (r >> 8) + 128))


def road_position(x, y, angle):
    return ((y - 128) * COS[angle] - (x - 128) * SIN[angle]) >> 8


def partition_of(angle):
    return angle // ANGLES_PER_PARTITION


def bank_location(angle, radius):
    step = angle % STEPS
    lane = (angle % ANGLES_PER_PARTITION) // STEPS
    address = ((step >> 2) << 8) | radius
    return partition_of(angle), lane, address, step & 3


# configuration

@dataclass
class Config:
    part_mask: int = 0x000F
    peak_threshold: int = 0x000A
    road_width: int = 0x0002
    z_scale: int = 0x0040
    cfd_fraction: int = 0x0008

    @classmethod
    def from_registers(cls, values):
        return cls(*[v & 0xFFFF for v in values[:5]])

    def registers(self):
        return [self.part_mask, self.peak_threshold, self.road_width, self.z_scale, self.cfd_fraction]

    @property
    def mask(self):
        return self.part_mask & 0xF

    @property
    def threshold(self):
        return self.peak_threshold & 0xFF

    @property
    def width(self):
        return self.road_width & 0xF

    @property
    def scale(self):
        return self.z_scale & 0xFF

    @property
    def fraction(self):
        return self.cfd_fraction & 0xF


# hits

@dataclass
class Hit:
    x: int
    y: int
    coarse: int
    fine: int
    charge: int

    @classmethod
    def from_word(cls, word):
        return cls((word >> 40) & 0xFF, (word >> 32) & 0xFF, (word >> 14) & 0x3FFFF,
                   (word >> 10) & 0xF, word & 0x3FF)

    def word(self):
        return ((self.x & 0xFF) << 40) | ((self.y & 0xFF) << 32) | ((self.coarse & 0x3FFFF) << 14) \
            | ((self.fine & 0xF) << 10) | (self.charge & 0x3FF)

    @property
    def time(self):
        return self.coarse * 16 + self.fine


def hit_z(time, t0, z_scale):
    drift = time - t0
    if drift < 0:
        return 0
    return min(65535, (drift * z_scale) >> 6)


# constant-fraction t0

@dataclass
class ChannelT0:
    baseline: int
    peak: int
    threshold: int = None
    crossing: int = None
    fraction16: int = None
    t0: int = None

    def describe(self):
        if self.threshold is None:
            return f"baseline {self.baseline} peak {self.peak} no crossing (peak <= baseline)"
        if self.crossing is None:
            return f"baseline {self.baseline} peak {self.peak} threshold {self.threshold} no crossing"
        return (f"baseline {self.baseline} peak {self.peak} threshold {self.threshold} "
                f"crossing i={self.crossing} q={self.fraction16} t0={self.t0}")


def channel_t0(samples, fraction):
    baseline = sum(samples[:16]) >> 4
    peak = max(samples)
    result = ChannelT0(baseline, peak)
    if peak <= baseline:
        return result
    threshold = baseline + (((peak - baseline) * fraction) >> 4)
    result.threshold = threshold
    for i in range(1, len(samples)):
        if samples[i - 1] < threshold <= samples[i]:
            q = (16 * (threshold - samples[i - 1])) // (samples[i] - samples[i - 1])
            result.crossing = i
            result.fraction16 = q
            result.t0 = 16 * (i - 1) + q
            break
    return result


def split_window(samples):
    channels = [[] for _ in range(CHANNELS)]
    for k, value in enumerate(samples):
        channels[k % CHANNELS].append(value & 0xFFF)
    return channels


def window_t0(samples, fraction):
    if len(samples) < WINDOW_SAMPLES:
        return 0, True, []
    channels = [channel_t0(c, fraction) for c in split_window(samples[:WINDOW_SAMPLES])]
    crossings = [c.t0 for c in channels if c.t0 is not None]
    if not crossings:
        return 0, True, channels
    return min(crossings) & 0x1FFF, False, channels


# vote array

class VoteArray:
    def __init__(self, mask):
        self.mask = mask
        self.angles = [a for a in range(ANGLES) if (mask >> partition_of(a)) & 1]
        self.votes = [[0] * RADII for _ in range(ANGLES)]

    def vote(self, bins):
        for a in self.angles:
            row = self.votes[a]
            r = bins[a]
            if row[r] < 255:
                row[r] += 1

    def unvote(self, bins):
        for a in self.angles:
            row = self.votes[a]
            r = bins[a]
            if row[r] > 0:
                row[r] -= 1

    def partition_peak(self, part):
        best = None
        for a in range(part * ANGLES_PER_PARTITION, (part + 1) * ANGLES_PER_PARTITION):
            row = self.votes[a]
            top = max(row)
            if best is None or top > best[0]:
                best = (top, a, row.index(top))
        return best

    def peaks(self):
        return {p: self.partition_peak(p) for p in range(PARTITIONS) if (self.mask >> p) & 1}

    def banks(self, part):
        words = [[0] * STORE_DEPTH for _ in range(LANES)]
        for a in range(part * ANGLES_PER_PARTITION, (part + 1) * ANGLES_PER_PARTITION):
            for r in range(RADII):
                _, lane, address, byte = bank_location(a, r)
                words[lane][address] |= self.votes[a][r] << (8 * byte)
        return words


def global_peak(peaks):
    best = None
    for part in sorted(peaks):
        candidate = peaks[part]
        if best is None or candidate[0] > best[0]:
            best = candidate
    return best


# event

@dataclass
class Round:
    peaks: dict
    peak: tuple
    marks: list = field(default_factory=list)
    sums: tuple = None


@dataclass
class Event:
    number: int
    trigger: int
    flags: int = 0
    t0: int = 0
    mask: int = 0xF
    channels: list = field(default_factory=list)
    hits_sent: int = 0
    hits: list = field(default_factory=list)
    rounds: list = field(default_factory=list)
    tracks: list = field(default_factory=list)
    ending: str = ""
    words: list = field(default_factory=list)
    banks: dict = field(default_factory=dict)

    @property
    def vote_cycles(self):
        return min(65535, VOTE_INTERVAL * len(self.hits)) if self.hits else 0

    def engine_cycles(self):
        if not self.hits:
            return 8
        unused = len(self.hits)
        cycles = 8 + VOTE_INTERVAL * unused + 12
        for round_ in self.rounds:
            cycles += 512 + 16 + 5
            if round_.marks is not None:
                cycles += unused + 12
            if round_.sums is not None:
                cycles += VOTE_INTERVAL * len(round_.marks) + 24
                unused -= len(round_.marks)
        return cycles + 512 + 8


def line_sums(marked, angle):
    n = len(marked)
    sum_s = sum_z = sum_ss = sum_sz = 0
    for x, y, z in marked:
        s = road_position(x, y, angle)
        sum_s += s
        sum_z += z
        sum_ss += s * s
        sum_sz += s * z
    return n, sum_s, sum_z, sum_ss, sum_sz


def track_words(number, peak, sums):
    votes, angle, radius = peak
    n, sum_s, sum_z, sum_ss, sum_sz = sums
    s32 = sum_s & 0xFFFFFFFF
    z32 = sum_z & 0xFFFFFFFF
    ss32 = sum_ss & 0xFFFFFFFF
    sz48 = sum_sz & 0xFFFFFFFFFFFF
    return [
        0x4000 | ((number & 7) << 11) | (votes & 0xFF),
        ((angle & 0x7F) << 8) | (radius & 0xFF),
        n & 0xFFFF,
        s32 >> 16, s32 & 0xFFFF,
        z32 >> 16, z32 & 0xFFFF,
        ss32 >> 16, ss32 & 0xFFFF,
        sz48 >> 32, (sz48 >> 16) & 0xFFFF, sz48 & 0xFFFF,
    ]


def event_words(event):
    return [
        0x8000 | ((event.flags & 0x3F) << 8) | (event.number & 0xFF),
        event.t0 & 0x1FFF,
        ((len(event.hits) & 0x3FF) << 6) | (len(event.tracks) & 0xF),
        event.vote_cycles,
    ]


def run_engines(event, config, keep_banks=False):
    stored = [(h.x, h.y, hit_z(h.time, event.t0, config.scale)) for h in event.hits]
    if not stored:
        event.ending = "no hits"
        return

    array = VoteArray(event.mask)
    bins = [[radius_bin(x, y, a) for a in range(ANGLES)] for x, y, _ in stored]
    for b in bins:
        array.vote(b)
    if keep_banks:
        event.banks = {p: array.banks(p) for p in range(PARTITIONS) if (event.mask >> p) & 1}

    used = [False] * len(stored)
    while True:
        peaks = array.peaks()
        if not peaks:
            event.ending = "no partition takes part"
            return
        peak = global_peak(peaks)
        round_ = Round(peaks, peak)
        event.rounds.append(round_)
        if peak[0] < config.threshold:
            round_.marks = None
            event.ending = f"peak {peak[0]} below threshold {config.threshold}"
            return

        votes, angle, radius = peak
        marks = [i for i in range(len(stored))
                 if not used[i] and abs(bins[i][angle] - radius) <= config.width]
        round_.marks = marks
        if not marks:
            event.ending = "round marked no new hit"
            return

        for i in marks:
            used[i] = True
            array.unvote(bins[i])
        round_.sums = line_sums([stored[i] for i in marks], angle)
        event.tracks.append((peak, round_.sums))
        if len(event.tracks) == MAX_TRACKS:
            event.ending = "eight tracks"
            return


# case

@dataclass
class Trigger:
    hit_count: int
    has_frame: bool
    has_window: bool

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFFF, bool((word >> 16) & 1), bool((word >> 17) & 1))

    def word(self):
        return (self.hit_count & 0xFFFF) | (int(self.has_frame) << 16) | (int(self.has_window) << 17)


@dataclass
class Case:
    config: Config
    triggers: list
    hits: list
    samples: list
    masks: list = None


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def write_hex(path, values, digits):
    Path(path).write_text("".join(f"{v:0{digits}x}\n" for v in values))


def read_case(folder):
    folder = Path(folder)
    masks = None
    if (folder / "masks.hex").exists():
        masks = read_hex(folder / "masks.hex")
    return Case(Config.from_registers(read_hex(folder / "config.hex")),
                [Trigger.from_word(w) for w in read_hex(folder / "triggers.hex")],
                [Hit.from_word(w) for w in read_hex(folder / "hits.hex")],
                read_hex(folder / "samples.hex"), masks)


def write_inputs(folder, case):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "config.hex", case.config.registers(), 4)
    write_hex(folder / "triggers.hex", [t.word() for t in case.triggers], 8)
    write_hex(folder / "hits.hex", [h.word() for h in case.hits], 12)
    write_hex(folder / "samples.hex", case.samples, 3)
    if case.masks is not None:
        write_hex(folder / "masks.hex", case.masks, 4)
    elif (folder / "masks.hex").exists():
        (folder / "masks.hex").unlink()


def check_case(case):
    frame_hits = sum(t.hit_count for t in case.triggers if t.has_frame)
    windows = sum(1 for t in case.triggers if t.has_window)
    problems = []
    if any(not t.has_frame and not t.has_window for t in case.triggers):
        problems.append("a trigger has neither frame nor window")
    if any(not t.has_frame and t.hit_count for t in case.triggers):
        problems.append("a trigger without frame has a hit count")
    if frame_hits != len(case.hits):
        problems.append(f"triggers list {frame_hits} hits, hits.hex holds {len(case.hits)}")
    if windows * WINDOW_SAMPLES != len(case.samples):
        problems.append(f"{windows} windows need {windows * WINDOW_SAMPLES} samples, "
                        f"samples.hex holds {len(case.samples)}")
    if case.masks is not None and len(case.masks) != len(case.triggers):
        problems.append(f"masks.hex holds {len(case.masks)} lines for {len(case.triggers)} triggers")
    return problems


def run_case(case, keep_banks=False):
    events = []
    hit_cursor = 0
    window_cursor = 0
    for index, trigger in enumerate(case.triggers):
        event = Event(number=index & 0xFF, trigger=index)
        event.mask = (case.masks[index] if case.masks is not None else case.config.part_mask) & 0xF

        if trigger.has_window:
            window = case.samples[window_cursor:window_cursor + WINDOW_SAMPLES]
            window_cursor += WINDOW_SAMPLES
            event.t0, none, event.channels = window_t0(window, case.config.fraction)
            if none:
                event.flags |= FLAG_NO_T0
        else:
            event.flags |= FLAG_NO_WINDOW

        if trigger.has_frame:
            sent = case.hits[hit_cursor:hit_cursor + trigger.hit_count]
            hit_cursor += trigger.hit_count
            event.hits_sent = len(sent)
            event.hits = sent[:STORE_DEPTH]
            if len(sent) > STORE_DEPTH:
                event.flags |= FLAG_TRUNCATED
        else:
            event.flags |= FLAG_NO_FRAME

        run_engines(event, case.config, keep_banks)
        for number, (peak, sums) in enumerate(event.tracks):
            event.words += track_words(number, peak, sums)
        event.words += event_words(event)
        events.append(event)
    return events


def case_cycles(case, events):
    cycles = 1300
    for trigger, event in zip(case.triggers, events):
        link = 0
        if trigger.has_window:
            link = 1230
        if trigger.has_frame:
            link = max(link, (trigger.hit_count * 30 + 200) * 100 // 851)
        cycles += max(link, event.engine_cycles())
    return cycles


def counters(case, events):
    return {
        "EVENTS": len(events),
        "TRACKS": sum(len(e.tracks) for e in events),
        "HITS_DROPPED": 0,
        "HITS_TRUNCATED": sum(max(0, e.hits_sent - STORE_DEPTH) for e in events),
        "PARTIAL_HITS": 0,
        "UNPAIRED": sum(1 for t in case.triggers if t.has_frame != t.has_window),
    }


# report

def flag_text(flags):
    names = [name for bit, name in enumerate(FLAG_NAMES) if (flags >> bit) & 1]
    return " ".join(names) if names else "none"


def report(case, events, label):
    config = case.config
    lines = [f"case {label}",
             f"config part_mask 0x{config.part_mask:04x} peak_threshold {config.threshold} "
             f"road_width {config.width} z_scale {config.scale} cfd_fraction {config.fraction}"]
    lines += [f"counter {name} {value}" for name, value in counters(case, events).items()]
    lines.append(f"engine cycles about {sum(e.engine_cycles() for e in events)}, "
                 f"core cycles for the case about {case_cycles(case, events)}")

    word_index = 0
    for event in events:
        trigger = case.triggers[event.trigger]
        lines.append("")
        lines.append(f"event {event.number} (trigger {event.trigger}) frame {int(trigger.has_frame)} "
                     f"window {int(trigger.has_window)} mask 0x{event.mask:x}")
        lines.append(f"  flags 0x{event.flags:02x} {flag_text(event.flags)}  t0 {event.t0}")
        for c, channel in enumerate(event.channels):
            lines.append(f"  ch{c} {channel.describe()}")
        lines.append(f"  hits sent {event.hits_sent} stored {len(event.hits)}  vote cycles {event.vote_cycles}"
                     f"  engine cycles about {event.engine_cycles()}")
        for number, round_ in enumerate(event.rounds):
            peaks = "  ".join(f"p{p} {v}/{a}/{r}" for p, (v, a, r) in sorted(round_.peaks.items()))
            votes, angle, radius = round_.peak
            lines.append(f"  round {number} peaks (votes/angle/radius) {peaks}")
            lines.append(f"    global votes {votes} angle {angle} radius {radius}")
            if round_.marks is not None:
                lines.append(f"    marks {len(round_.marks)}: {' '.join(str(i) for i in round_.marks)}")
            if round_.sums is not None:
                n, sum_s, sum_z, sum_ss, sum_sz = round_.sums
                lines.append(f"    sums n {n} s {sum_s} z {sum_z} ss {sum_ss} sz {sum_sz}")
        lines.append(f"  end: {event.ending}, {len(event.tracks)} tracks")
        last = word_index + len(event.words) - 1
        lines.append(f"  words {word_index} to {last}: " + " ".join(f"{w:04x}" for w in event.words))
        word_index = last + 1
    return "\n".join(lines) + "\n"


def write_banks(path, events):
    values = []
    for event in events:
        for part in sorted(event.banks):
            for lane in range(LANES):
                values += event.banks[part][lane]
    write_hex(path, values, 8)


def write_expected(folder, case, events, banks=False):
    folder = Path(folder)
    words = [w for e in events for w in e.words]
    write_hex(folder / "expected.hex", words, 4)
    (folder / "expected.txt").write_text(report(case, events, folder.name))
    write_hex(folder / "counts.hex", [len(case.triggers), len(case.hits), len(case.samples), len(words)], 8)
    if banks:
        write_banks(folder / "banks.hex", events)
    return words


def main():
    parser = argparse.ArgumentParser(description="Rockfowl-OTB reference model")
    parser.add_argument("case", help="case folder with config, triggers, hits and samples")
    parser.add_argument("--check", action="store_true",
                        help="compare with expected.hex in the folder instead of writing")
    parser.add_argument("--banks", action="store_true",
                        help="also write banks.hex, the bank words after each vote phase")
    args = parser.parse_args()
    banks = args.banks or (Path(args.case) / "banks.hex").exists()

    case = read_case(args.case)
    problems = check_case(case)
    if problems:
        for problem in problems:
            print(f"error: {problem}", file=sys.stderr)
        return 2
    events = run_case(case, keep_banks=banks)
    words = [w for e in events for w in e.words]

    if args.check:
        expected = read_hex(Path(args.case) / "expected.hex")
        if expected != words:
            first = next((i for i, (a, b) in enumerate(zip(expected, words)) if a != b),
                         min(len(expected), len(words)))
            print(f"{args.case}: mismatch at word {first} ({len(expected)} on file, {len(words)} computed)")
            return 1
        print(f"{args.case}: {len(words)} words agree")
        return 0

    write_expected(args.case, case, events, banks)
    print(f"{args.case}: {len(events)} events, {len(words)} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
