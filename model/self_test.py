#!/usr/bin/env python3

import argparse
import sys

import otb_model as model


def hit(x, y, time):
    return model.Hit(x, y, time >> 4, time & 15, 0)


def window():
    ch0 = [100] * 21 + [300, 500] + [100] * 233
    ch1 = [150] * 256
    ch2 = [200] * 30 + [260, 400] + [200] * 224
    ch3 = [120] * 256
    samples = []
    for k in range(256):
        samples += [ch0[k], ch1[k], ch2[k], ch3[k]]
    return samples


def build(corrupt):
    config = model.Config(part_mask=0xF, peak_threshold=3, road_width=2, z_scale=64, cfd_fraction=8)
    short_event = [hit(128, 128, 436), hit(128, 129, 536), hit(128, 127, 636), hit(128, 140, 736)]
    if corrupt:
        short_event[3] = hit(131, 140, 736)
    dense_event = [hit(128, 128, 64)] * 300
    triggers = [model.Trigger(4, True, True), model.Trigger(300, True, False)]
    return model.Case(config, triggers, short_event + dense_event, window())


# hand numbers
#
# event 0: ch0 baseline 100, peak 500, threshold 300, crossing at i = 21 with q = 16 (the sample
# equals the threshold), t0 = 16 * 20 + 16 = 336. ch2 crosses at i = 31 with q = 640 // 140 = 4,
# t0 = 484. ch1 and ch3 are flat. The hits lie on x = 128, so at angle 0 (COS 181, SIN 0) all
# four fall in radius bin 128, which no other bin matches. s = (y' * 181) >> 8 gives 0, 0, -1, 8,
# and z = time - 336 gives 100, 200, 300, 400.
#
# event 1: 300 hits at the centre put 255 in bin 128 of every angle. The tie goes to angle 0, and
# 300 un-votes bring every bin back to 0. No window, so t0 is 0 and z = 64.

EXPECTED = {
    "event 0 t0": 336,
    "event 0 ch0 t0": 336,
    "event 0 ch2 t0": 484,
    "event 0 vote cycles": 32,
    "event 1 vote cycles": 2400,
    "words": [
        0x4004, 0x0080, 0x0004, 0x0000, 0x0007, 0x0000, 0x03E8, 0x0000, 0x0041, 0x0000, 0x0000, 0x0B54,
        0x8000, 0x0150, 0x0101, 0x0020,
        0x40FF, 0x0080, 0x012C, 0x0000, 0x0000, 0x0000, 0x4B00, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000,
        0x8201, 0x0000, 0x4B01, 0x0960,
    ],
}


def saturation_checks():
    array = model.VoteArray(0xF)
    bins = [128] * model.ANGLES
    for _ in range(300):
        array.vote(bins)
    results = {"vote on 255": array.votes[0][128]}
    array.unvote(bins)
    results["un-vote of 255"] = array.votes[0][128]
    for _ in range(300):
        array.unvote(bins)
    results["un-vote on 0"] = array.votes[0][128]
    return results, {"vote on 255": 255, "un-vote of 255": 254, "un-vote on 0": 0}


def main():
    parser = argparse.ArgumentParser(description="hand-checked events for the reference model")
    parser.add_argument("--corrupt", action="store_true", help="move one hit, so the checks must fail")
    args = parser.parse_args()

    case = build(args.corrupt)
    events = model.run_case(case)
    found = {
        "event 0 t0": events[0].t0,
        "event 0 ch0 t0": events[0].channels[0].t0,
        "event 0 ch2 t0": events[0].channels[2].t0,
        "event 0 vote cycles": events[0].vote_cycles,
        "event 1 vote cycles": events[1].vote_cycles,
        "words": [w for e in events for w in e.words],
    }
    saturation, saturation_expected = saturation_checks()
    found.update(saturation)
    wanted = dict(EXPECTED, **saturation_expected)

    failures = 0
    for name, value in wanted.items():
        ok = found[name] == value
        failures += not ok
        if name == "words":
            shown = " ".join(f"{w:04x}" for w in found[name])
            print(f"{'pass' if ok else 'FAIL'} {name}: {shown}")
            if not ok:
                print(f"     expected: {' '.join(f'{w:04x}' for w in value)}")
        else:
            print(f"{'pass' if ok else 'FAIL'} {name}: {found[name]} (expected {value})")

    print(f"R11: {len(events[0].hits)} hits give {events[0].vote_cycles} vote cycles, "
          f"{events[0].vote_cycles / len(events[0].hits):.1f} a hit")
    if failures:
        print(f"self test failed: {failures} checks")
        return 1
    print("self test passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
