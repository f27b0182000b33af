#!/usr/bin/env python3

import argparse
import math
import random
import sys
from pathlib import Path

import otb_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


class CaseBuilder:
    def __init__(self, seed, config):
        self.rng = random.Random(seed)
        self.case = model.Case(config, [], [], [])
        self.masks = []

    def add(self, hits=None, window=None, mask=None):
        has_frame = hits is not None
        has_window = window is not None
        count = len(hits) if has_frame else 0
        self.case.triggers.append(model.Trigger(count, has_frame, has_window))
        if has_frame:
            self.case.hits += hits
        if has_window:
            self.case.samples += window
        self.masks.append(self.case.config.part_mask if mask is None else mask)

    def finish(self, with_masks=False):
        if with_masks:
            self.case.masks = self.masks
        return self.case

    # pmt windows

    def window(self, start=None, amplitudes=None, delays=None):
        rng = self.rng
        if start is None:
            start = rng.uniform(24, 180)
        if amplitudes is None:
            amplitudes = [rng.randint(400, 3200) for _ in range(model.CHANNELS)]
        if delays is None:
            delays = [rng.uniform(0, 3) for _ in range(model.CHANNELS)]
        channels = []
        for c in range(model.CHANNELS):
            baseline = rng.randint(150, 320)
            onset = start + delays[c]
            values = []
            for k in range(256):
                level = baseline + rng.randint(-2, 2) + pulse(amplitudes[c], k - onset)
                values.append(min(4095, max(0, int(level))))
            channels.append(values)
        return interleave(channels)

    def t0_of(self, window):
        return model.window_t0(window, self.case.config.fraction)[0]

    # hits

    def hit(self, x, y, time):
        time = max(0, min(time, (1 << 22) - 1))
        return model.Hit(x, y, time >> 4, time & 15, self.rng.randint(0, 1023))

    def track(self, count, t0, normal=None, centre=None, spread=None):
        rng = self.rng
        if normal is None:
            normal = rng.uniform(0, 180)
        if centre is None:
            centre = (rng.uniform(48, 208), rng.uniform(48, 208))
        direction = math.radians(normal + 90)
        dx, dy = math.cos(direction), math.sin(direction)
        low, high = inside_span(centre, dx, dy)
        if spread is not None:
            low, high = max(low, -spread), min(high, spread)
        start_drift = rng.randint(200, 3000)
        slope = rng.uniform(-8, 8)
        hits = []
        for _ in range(count):
            t = rng.uniform(low, high)
            x = min(255, max(0, round(centre[0] + t * dx)))
            y = min(255, max(0, round(centre[1] + t * dy)))
            drift = max(0, round(start_drift + slope * t) + rng.randint(-2, 2))
            hits.append(self.hit(x, y, t0 + drift))
        return hits

    def noise(self, count, t0):
        rng = self.rng
        return [self.hit(rng.randint(0, 255), rng.randint(0, 255), rng.randint(0, t0 + 4000))
                for _ in range(count)]

    def frame(self, t0, tracks, noise):
        hits = []
        for track in tracks:
            if isinstance(track, dict):
                hits += self.track(t0=t0, **track)
            else:
                hits += self.track(track, t0)
        hits += self.noise(noise, t0)
        self.rng.shuffle(hits)
        return hits

    def event(self, tracks, noise, mask=None):
        window = self.window()
        t0 = self.t0_of(window)
        self.add(self.frame(t0, tracks, noise), window, mask)


def pulse(amplitude, offset):
    if offset <= 0 or amplitude == 0:
        return 0
    if offset < 3:
        return amplitude * offset / 3
    return amplitude * math.exp(-(offset - 3) / 12)


def interleave(channels):
    samples = []
    for k in range(256):
        for c in range(model.CHANNELS):
            samples.append(channels[c][k])
    return samples


def flat_window(rng, levels=None):
    if levels is None:
        levels = [rng.randint(150, 320) for _ in range(model.CHANNELS)]
    return interleave([[level] * 256 for level in levels])


def inside_span(centre, dx, dy):
    low, high = -400.0, 400.0
    for origin, step in ((centre[0], dx), (centre[1], dy)):
        if abs(step) < 1e-9:
            continue
        a = (0 - origin) / step
        b = (255 - origin) / step
        low, high = max(low, min(a, b)), min(high, max(a, b))
    return low, high


def split(rng, total, parts, least):
    if parts == 0:
        return []
    counts = [least] * parts
    for _ in range(total - least * parts):
        counts[rng.randrange(parts)] += 1
    return counts


# cases

def workload():
    builder = CaseBuilder(1, model.Config())
    rng = builder.rng
    for _ in range(12):
        total = rng.randint(20, 120)
        noise = rng.randint(0, total // 5)
        tracks = min(rng.randint(1, 3), max(1, (total - noise) // 16))
        builder.event(split(rng, total - noise, tracks, 14), noise)
    return builder.finish()


def stop_restart():
    builder = CaseBuilder(2, model.Config())
    rng = builder.rng
    for _ in range(15):
        total = rng.randint(10, 60)
        tracks = 2 if total >= 44 else 1
        noise = rng.randint(0, total // 6)
        builder.event(split(rng, total - noise, tracks, 10), noise)
    return builder.finish()


def resets():
    builder = CaseBuilder(3, model.Config())
    rng = builder.rng
    for _ in range(12):
        total = rng.randint(6, 24)
        tracks = 1 if total >= 12 else 0
        noise = total - 12 if tracks else total
        builder.event(split(rng, total - noise, tracks, 12), noise)
    return builder.finish()


def r1_centre():
    builder = CaseBuilder(4, model.Config(peak_threshold=6))
    rng = builder.rng

    def centre_hits(t0, exact, near):
        hits = [builder.hit(128, 128, t0 + rng.randint(100, 2000)) for _ in range(exact)]
        hits += [builder.hit(128 + rng.randint(-2, 2), 128 + rng.randint(-2, 2), t0 + rng.randint(100, 2000))
                 for _ in range(near)]
        return hits

    def steep(t0, x_at_centre, slope, count):
        start = rng.randint(300, 2000)
        hits = []
        for _ in range(count):
            y = rng.randint(0, 255)
            x = min(255, max(0, round(x_at_centre + slope * (y - 128))))
            hits.append(builder.hit(x, y, t0 + start + 3 * (y - 128) + rng.randint(-2, 2)))
        return hits

    plans = [
        lambda t0: centre_hits(t0, 16, 8),
        lambda t0: steep(t0, 128, 0.0, 32) + centre_hits(t0, 6, 0),
        lambda t0: steep(t0, 128, 0.05, 30) + steep(t0, 40, 0.0, 20)
        + [builder.hit(x, 128, t0 + 800 + x) for x in range(0, 256, 12)],
        lambda t0: centre_hits(t0, 10, 4) + steep(t0, 200, 0.1, 25) + builder.noise(10, t0),
        lambda t0: steep(t0, 127, -0.02, 40) + steep(t0, 129, 0.0, 24) + centre_hits(t0, 3, 6),
        # every step of every hit meets the previous one on its bank word, past saturation
        lambda t0: centre_hits(t0, 270, 0),
    ]
    for plan in plans:
        window = builder.window()
        hits = plan(builder.t0_of(window))
        rng.shuffle(hits)
        builder.add(hits, window)
    return builder.finish()


def r3_saturate():
    builder = CaseBuilder(5, model.Config())
    rng = builder.rng

    def dense_line(t0, count, y_of_x):
        start = rng.randint(300, 1500)
        hits = []
        for i in range(count):
            x = round(i * 255 / (count - 1))
            y = min(255, max(0, y_of_x(x)))
            hits.append(builder.hit(x, y, t0 + start + 4 * x + rng.randint(-2, 2)))
        return hits

    plans = [
        (300, lambda x: 60, [40], 15),
        (280, lambda x: 300 - x, [25, 20], 20),
        (260, lambda x: 128, [30], 10),
    ]
    for count, y_of_x, tracks, noise in plans:
        window = builder.window()
        t0 = builder.t0_of(window)
        hits = dense_line(t0, count, y_of_x) + builder.frame(t0, tracks, noise)
        rng.shuffle(hits)
        builder.add(hits, window)

    builder.event([34] * 9, 10)
    builder.event([30, 20], 8)
    return builder.finish()


def overflow():
    builder = CaseBuilder(6, model.Config())
    builder.event([130, 120, 110, 100], 140)
    builder.event([60, 50, 40], 50)
    builder.event([90, 80, 60], 70)
    builder.event([50, 40], 60)
    builder.event([70, 60, 50], 70)
    builder.event([30], 30)
    return builder.finish()


def lost_count():
    builder = CaseBuilder(13, model.Config(peak_threshold=1))

    # two events of 512 hits on eight lines, one for each half of the event store, and a frame with no hits
    for _ in range(2):
        builder.event([60] * 8, 32)
    builder.add([], None)
    return builder.finish()


def partial_count():
    builder = CaseBuilder(14, model.Config(peak_threshold=8))

    # an event of 512 hits on eight lines, a short one that waits in the other half, a frame with no
    # hits, then a later paired event
    builder.event([60] * 8, 32)
    builder.event([], 5)
    builder.add([], None)
    builder.event([12], 2)
    return builder.finish()


def idle_frame_marks():
    builder = CaseBuilder(15, model.Config(peak_threshold=1))

    # sent after the lost_count flood: a paired event of 6 hits on a line, then a later event
    builder.event([6], 0)
    builder.event([12], 2)
    return builder.finish()


def flood_late_frame():
    builder = CaseBuilder(17, model.Config(peak_threshold=1))

    # the two events of 512 hits on eight lines and the frame with no hits of lost_count, then a frame
    # alone of 12 hits on a line, sent while the last records in place of the flood are still to come
    for _ in range(2):
        builder.event([60] * 8, 32)
    builder.add([], None)
    builder.add(builder.frame(0, [12], 0), None)
    return builder.finish()


def idle_t0_places():
    builder = CaseBuilder(16, model.Config(peak_threshold=8))

    # two events of 512 hits on eight lines, a frame with no hits, eight windows alone, then an event
    # of 400 hits whose window ends before its frame
    for _ in range(2):
        builder.event([60] * 8, 32)
    builder.add([], None)
    for _ in range(8):
        builder.add(None, builder.window())
    builder.event([90] * 4, 40)
    return builder.finish()


def no_crossing():
    builder = CaseBuilder(7, model.Config(peak_threshold=0, z_scale=200, cfd_fraction=5))
    rng = builder.rng

    builder.event([24], 6)

    builder.add(builder.frame(0, [20], 5), flat_window(rng))

    late = [builder.hit(rng.randint(0, 255), rng.randint(0, 255), rng.randint(400000, (1 << 22) - 1))
            for _ in range(4)]
    builder.add(builder.frame(0, [22, 16], 6) + late, None)

    builder.add(None, builder.window())

    builder.add(None, flat_window(rng))

    falling = [max(100, 4000 - 60 * k) for k in range(256)]
    levels = [rng.randint(150, 320) for _ in range(3)]
    channels = [falling] + [[level] * 256 for level in levels]
    builder.add(builder.frame(0, [18], 4), interleave(channels))

    step = [100] + [3000] * 255
    exact = [200] * 40 + [300, 356, 700, 500, 300] + [200] * 211
    window = interleave([exact, step, [250] * 256, [180] * 256])
    builder.add(builder.frame(builder.t0_of(window), [20], 4), window)

    builder.event([26, 14], 5)
    return builder.finish()


def spi_mask():
    config = model.Config(peak_threshold=8, road_width=3, z_scale=100, cfd_fraction=10)
    builder = CaseBuilder(8, config)
    rng = builder.rng
    masks = [0xF, 0x1, 0x2, 0x4, 0x8, 0x5, 0xA, 0x3, 0xC, 0xF]
    for mask in masks:
        tracks = []
        for part in rng.sample(range(4), 3):
            normal = rng.uniform(45 * part + 2, 45 * part + 43)
            tracks.append({"count": rng.randint(14, 30), "normal": normal})
        builder.event(tracks, rng.randint(3, 10), mask)
    return builder.finish(with_masks=True)


def saturation_tie():
    builder = CaseBuilder(9, model.Config())
    rng = builder.rng

    # a line whose normal is the higher angle of a bank word puts every hit in one radius bin there,
    # and hits near its foot then meet that bin on the same word as the lower angle, in consecutive steps
    def normal_line(t0, angle, radius, count, foot_count):
        band = [(x, y) for x in range(256) for y in range(256) if model.radius_bin(x, y, angle) == radius]
        foot = [p for p in band if model.radius_bin(p[0], p[1], angle - 1) == radius]
        spread = [p for p in band if p not in foot]
        points = rng.sample(spread, count) + rng.sample(foot, foot_count)
        start = rng.randint(300, 1500)
        return [builder.hit(x, y, t0 + start + 2 * model.road_position(x, y, angle) + rng.randint(-2, 2))
                for x, y in points]

    # saturated bins first, then bins below saturation, each byte of a word after the first
    lines = [(81, 280, 20), (19, 280, 20), (45, 280, 20), (118, 280, 20), (82, 120, 40), (85, 120, 40),
             (87, 120, 40)]
    for angle, count, foot_count in lines:
        window = builder.window()
        builder.add(normal_line(builder.t0_of(window), angle, 140, count, foot_count), window)
    return builder.finish()


def no_hits():
    builder = CaseBuilder(10, model.Config(peak_threshold=60))

    # a long event without a track, then two events with no hits that wait for it
    for second_has_frame in (True, False):
        builder.add(builder.noise(400, 0), builder.window())
        builder.add([], builder.window())
        builder.add([] if second_has_frame else None, builder.window())
        builder.event([{"count": 90, "spread": 60}], 6)
    return builder.finish()


def link_release():
    builder = CaseBuilder(11, model.Config())
    rng = builder.rng

    # a lone frame and a lone window for the release, then two paired events, a window and a frame
    builder.add(builder.noise(5, 0), None)
    builder.add(None, builder.window())
    for _ in range(2):
        total = rng.randint(12, 14)
        builder.event([12], total - 12)
    builder.add(None, builder.window())
    builder.add(builder.frame(0, [10], 1), None)
    return builder.finish()


def trigger_queue():
    builder = CaseBuilder(12, model.Config(peak_threshold=8))
    rng = builder.rng

    # a long event of eight lines and a short one that waits in the other half
    builder.event([64] * 8, 0)
    builder.event([], 5)

    # ten frames with no hits, nine windows alone, ten short paired events
    for _ in range(10):
        builder.add([], None)
    for _ in range(9):
        builder.add(None, builder.window())
    for _ in range(10):
        window = builder.window()
        builder.add(builder.noise(rng.randint(1, 2), builder.t0_of(window)), window)

    # a frame that fills the hit FIFO, one that loses its end mark, two windows, then a paired event
    builder.add(builder.noise(15, 0), None)
    builder.add(builder.noise(3, 0), None)
    builder.add(None, builder.window())
    builder.add(None, builder.window())
    builder.event([12], 2)
    return builder.finish()


def queue_numbers():
    builder = CaseBuilder(13, model.Config(peak_threshold=8))

    # two events of eight lines and noise, 16 frames alone of 2 hits, 32 windows alone
    for _ in range(2):
        builder.event([60] * 8, 32)
    for _ in range(16):
        builder.add(builder.frame(0, [{"count": 2, "spread": 4}], 0), None)
    for _ in range(32):
        builder.add(None, builder.window())
    return builder.finish()


def queue_tracks():
    builder = CaseBuilder(14, model.Config(peak_threshold=2))

    # an event of eight lines and noise, 16 frames alone of 2 hits close on a line, then 16 of 3
    builder.event([60] * 8, 32)
    for count in (2, 3):
        for _ in range(16):
            builder.add(builder.frame(0, [{"count": count, "spread": 4}], 0), None)
    return builder.finish()


GENERATORS = {
    "workload": workload,
    "r1_centre": r1_centre,
    "stop_restart": stop_restart,
    "resets": resets,
    "r3_saturate": r3_saturate,
    "overflow": overflow,
    "lost_count": lost_count,
    "partial_count": partial_count,
    "idle_frame_marks": idle_frame_marks,
    "idle_t0_places": idle_t0_places,
    "flood_late_frame": flood_late_frame,
    "no_crossing": no_crossing,
    "spi_mask": spi_mask,
    "saturation_tie": saturation_tie,
    "no_hits": no_hits,
    "link_release": link_release,
    "trigger_queue": trigger_queue,
    "queue_numbers": queue_numbers,
    "queue_tracks": queue_tracks,
}

BANK_CASES = {"r1_centre"}


def main():
    parser = argparse.ArgumentParser(description="write the Rockfowl-OTB test cases")
    parser.add_argument("cases", nargs="*", help="case names (default all)")
    parser.add_argument("--out", default=str(CASES), help="folder of the case folders")
    args = parser.parse_args()

    names = args.cases or list(GENERATORS)
    unknown = [n for n in names if n not in GENERATORS]
    if unknown:
        print(f"unknown case: {' '.join(unknown)}", file=sys.stderr)
        return 2

    print(f"{'case':14} {'triggers':>8} {'hits':>6} {'samples':>8} {'words':>6} {'tracks':>6} {'cycles':>8}")
    for name in names:
        case = GENERATORS[name]()
        problems = model.check_case(case)
        if problems:
            print(f"{name}: {'; '.join(problems)}", file=sys.stderr)
            return 1
        folder = Path(args.out) / name
        model.write_inputs(folder, case)
        events = model.run_case(case, keep_banks=name in BANK_CASES)
        words = model.write_expected(folder, case, events, banks=name in BANK_CASES)
        tracks = sum(len(e.tracks) for e in events)
        cycles = model.case_cycles(case, events)
        print(f"{name:14} {len(case.triggers):8} {len(case.hits):6} {len(case.samples):8} "
              f"{len(words):6} {tracks:6} {cycles:8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
