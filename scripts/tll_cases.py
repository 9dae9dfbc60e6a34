#!/usr/bin/env python3
# ============================================================================
# tll_cases.py
# TLL rule figures of the specification, float model
# ============================================================================

import random
import sys

PERIOD = 20.0
BOUND_DIVISOR = 8

# Lock rules: the latest gap, the median of the last three gaps, and the
# median once the latest gap also agrees with Q
RULES = ("latest", "median", "agreed")

# Stamp rules in LOCKED: the filtered F, or the lesser of it and the frame's
# completion (the rule built)
STAMPS = ("filtered", "lesser")


def run_loop(times, rule="agreed", stamp_rule="lesser"):
    """Rows of (completion s, stamp, state, P, F) for each frame."""
    state, stored_f, stored_p, stored_q, rows = "NONE", None, None, None, []
    for stamp_time in times:
        if state == "NONE":
            stored_f, state = stamp_time, "ONE"
        elif state == "ONE":
            stored_p, stored_f, state = stamp_time - stored_f, stamp_time, "PROVISIONAL"
        else:
            error = stamp_time - (stored_f + stored_p)
            gap = stamp_time - stored_f
            if state in ("PROVISIONAL", "CONFIRMING"):
                agree = -stored_p / BOUND_DIVISOR <= error <= stored_p / BOUND_DIVISOR
                if not agree:
                    state = "PROVISIONAL"
                elif state == "PROVISIONAL":
                    state, stored_q = "CONFIRMING", stored_p
                elif rule == "latest":
                    state = "LOCKED"
                elif rule == "agreed" and not -stored_p / BOUND_DIVISOR <= gap - stored_q <= stored_p / BOUND_DIVISOR:
                    stored_q = stored_p
                else:
                    state, gap = "LOCKED", sorted((stored_q, stored_p, gap))[1]
                stored_p, stored_f = gap, stamp_time
            elif error > stored_p / 2:
                stored_f, state = stamp_time, "PROVISIONAL"
            elif error < -stored_p / 4:
                stored_p, stored_f, state = gap, stamp_time, "PROVISIONAL"
            else:
                stored_f, stored_p = stored_f + stored_p + error / 8, stored_p + error / 32
                if stamp_rule == "lesser" and error < 0:
                    rows.append((stamp_time, stamp_time, state, stored_p, stored_f))
                    continue
        rows.append((stamp_time, stored_f, state, stored_p, stored_f))
    return rows


def cadence(count):
    return [k * PERIOD for k in range(count)]


def lock_index(rows, start):
    return next(i for i in range(start + 1, len(rows))
                if rows[i][2] == "LOCKED" and rows[i - 1][2] != "LOCKED")


def latest_stamp(rows):
    return max(f - s for s, f, *_ in rows)


def period_change(change, count=600):
    times = cadence(12)
    for _ in range(count):
        times.append(times[-1] + PERIOD + change)
    rows = run_loop(times)[12:]
    unlocked = [i + 1 for i, row in enumerate(rows) if row[2] != "LOCKED"]
    late = max(f - s for s, f, *_ in rows) / PERIOD
    early = max(s - f for s, f, *_ in rows) / PERIOD
    target = PERIOD + change
    settled = next(i + 1 for i in range(count)
                   if all(abs(rows[j][3] - target) <= 0.01 * target for j in range(i, count)))
    return unlocked, late, early, settled


def threshold(low, high):
    low_steps = bool(period_change(low * PERIOD)[0])
    for _ in range(40):
        middle = (low + high) / 2
        if bool(period_change(middle * PERIOD)[0]) == low_steps:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def first_step_threshold(low, high):
    def frame_two_steps(change):
        return 2 in period_change(change * PERIOD, 40)[0][:1]
    low_steps = frame_two_steps(low)
    for _ in range(40):
        middle = (low + high) / 2
        if frame_two_steps(middle) == low_steps:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def main():
    # single early frame, loop locked
    worst_frames, worst_late = 0, 0.0
    for step in range(251, 1000):
        times = cadence(60)
        times[20] -= step * PERIOD / 1000
        rows = run_loop(times)
        worst_frames = max(worst_frames, lock_index(rows, 20) - 20)
        worst_late = max(worst_late, latest_stamp(rows[21:]))
    print(f"early frame above P/4: lock at frame {worst_frames} after it, latest stamp {worst_late:.4f} ns")

    # skipped frames, then a late frame
    by_delay = {}
    for skipped in (1, 2, 3):
        for step in range(0, 1000):
            delay = step * PERIOD / 1000
            times = cadence(20) + [(20 + skipped) * PERIOD + delay] + \
                [k * PERIOD for k in range(21 + skipped, 70)]
            rows = run_loop(times)
            key = "d <= P/9" if delay <= PERIOD / 9 else "d > P/9"
            frames = lock_index(rows, 20) - 20
            late = latest_stamp(rows[21:])
            old = by_delay.get(key, (0, 0.0))
            by_delay[key] = (max(old[0], frames), max(old[1], late))
    for key, (frames, late) in sorted(by_delay.items()):
        print(f"skip and late frame, {key}: lock at frame {frames} after it, latest stamp {late:.4f} ns")

    # start-up
    rows = run_loop(cadence(20))
    print(f"start-up: lock at frame {lock_index(rows, 0) + 1}")
    rows = run_loop([0.0] + [k * PERIOD for k in range(2, 40)])
    print(f"skip between first and second frame: lock at frame {lock_index(rows, 0) + 1}")
    frames = set()
    for step in range(1, 1000):
        times = cadence(40)
        times[1] -= step * PERIOD / 1000
        frames.add(lock_index(run_loop(times), 0) + 1)
    print(f"early second frame: lock at frames {sorted(frames)}")

    # one frame up to the lock displaced by d within P/8, stamps of the later
    # frames in units of |d|, after (late) or before (early) their completion
    for index in range(4):
        wrong, late, early = 0.0, 0.0, 0.0
        for step in list(range(-1250, 0)) + list(range(1, 1251)):
            times = cadence(200)
            displacement = step * PERIOD / 10000
            times[index] += displacement
            rows = run_loop(times)
            wrong = max(wrong, abs(rows[lock_index(rows, 0)][3] - PERIOD))
            offsets = [(f - s) / abs(displacement) for s, f, *_ in rows[index + 1:]]
            late = max(late, max(offsets))
            early = max(early, -min(offsets))
        print(f"frame {index} displaced by d: P at the lock off by {wrong:.4f} ns, later stamps up to "
              f"{late:.4f} |d| after completion and {early:.4f} |d| before it")

    # two successive frames displaced by d1 and d2 within P/8, at frames k
    # and k + 1 for k = 0 to 7 from the enable: cases in which a later frame
    # is stamped more than max(|d1|, |d2|) after its completion, the period
    # at the lock and the earliest later stamp
    values = [PERIOD / 8 * (i - 10) / 10 for i in range(21)]
    for stamp_rule in STAMPS:
        count, late_cases, worst_p, worst_early = 0, 0, 0.0, 0.0
        for index in range(8):
            for first in values:
                for second in values:
                    times = cadence(200)
                    times[index] += first
                    times[index + 1] += second
                    rows = run_loop(times, stamp_rule=stamp_rule)
                    largest = max(abs(first), abs(second))
                    offsets = [f - s for s, f, *_ in rows[index + 2:]]
                    count += 1
                    late_cases += max(offsets) > largest + 1e-9
                    worst_early = max(worst_early, -min(offsets) / PERIOD)
                    worst_p = max(worst_p, abs(rows[lock_index(rows, 0)][3] - PERIOD) / PERIOD)
        print(f"two successive displaced frames, {stamp_rule} stamp: {late_cases} of {count} cases stamp a later "
              f"frame more than the larger displacement after its completion; P at the lock off by up to "
              f"{worst_p:.4f} P, later stamps up to {worst_early:.4f} P before their completion")

    # the four cases of two displaced frames before the lock, frames L before
    # their ticks: the period at the lock, the stamps of the frames after
    # them and the frame from which P stays within 1% of the period
    cases = (("a", 3.0, {0: -2.5, 1: -1.3}), ("b", 4.0, {3: -4.32, 4: -2.16}),
             ("c", 4.0, {2: 1.2, 3: 2.4}), ("d", 2.0, {1: 0.7, 2: -0.7}))
    for name, lead, shifts in cases:
        times = cadence(120)
        for index, shift in shifts.items():
            times[index] += shift
        rows = run_loop(times)
        last = max(shifts)
        lock = lock_index(rows, last - 1 if last > 0 else 0)
        offsets = [f - s for s, f, *_ in rows[last + 1:]]
        settled = next(i for i in range(1, len(rows))
                       if all(row[2] == "LOCKED" and abs(row[3] - PERIOD) <= 0.01 * PERIOD for row in rows[i:]))
        unlocked = [i for i in range(lock, len(rows)) if rows[i][2] != "LOCKED"]
        print(f"case ({name}), frames {lead} us before their ticks: lock at frame {lock} on "
              f"{rows[lock][3]:.3f} us, later stamps from {min(offsets):.3f} to {max(offsets):.3f} us "
              f"after completion, unlocked at frames {unlocked or 'none'} after the lock, locked with P "
              f"within 1% from frame {settled}")

    # single frame in LOCKED, early up to P/4 or late up to P/2: its own
    # stamp and those of the frames after it
    for name, sign, steps in (("P/4 early", -1, range(1, 251)), ("P/2 late", 1, range(1, 501))):
        own_late, own_early, late, early = 0.0, 0.0, 0.0, 0.0
        for step in steps:
            rows = run_loop(cadence(20) + [20 * PERIOD + sign * step * PERIOD / 1000] +
                            [k * PERIOD for k in range(21, 80)])
            own_late = max(own_late, (rows[20][1] - rows[20][0]) / PERIOD)
            own_early = max(own_early, (rows[20][0] - rows[20][1]) / PERIOD)
            late = max(late, latest_stamp(rows[21:]) / PERIOD)
            early = max(early, max(s - f for s, f, *_ in rows[21:]) / PERIOD)
        print(f"frame up to {name} in LOCKED: its stamp up to {own_late:.4f} P after and {own_early:.4f} P "
              f"before its completion, later stamps up to {late:.4f} P after and {early:.4f} P before theirs")

    # period changes
    print(f"shrinkage without steps down to {threshold(-0.07, -0.06):.4f} P")
    print(f"growth without steps up to {threshold(0.14, 0.15):.4f} P")
    shrink = [period_change(-s / 1000 * PERIOD) for s in range(1, 251)]
    growth = [period_change(s / 1000 * PERIOD) for s in range(1, 501)]
    print(f"shrinkage up to P/4: stamps up to {max(r[1] for r in shrink):.3f} P late, "
          f"{max(r[2] for r in shrink):.3f} P early")
    print(f"growth up to P/2: stamps up to {max(r[2] for r in growth):.3f} P early, "
          f"{max(r[1] for r in growth):.3f} P late")
    print(f"P within 1% after up to {max(r[3] for r in shrink[5:] + growth[5:])} frames")
    print(f"shrinkage and growth with a step: up to {max(len(r[0]) for r in shrink + growth)} frames unlocked")
    print(f"frame 2 steps early below {first_step_threshold(-0.14, -0.13):.5f} P (-32 P / 237 = {-32 / 237:.5f} P), "
          f"late above {first_step_threshold(0.27, 0.28):.5f} P (32 P / 117 = {32 / 117:.5f} P)")

    # a frame that steps early, then one displaced early within the next check
    for rule in RULES:
        times = cadence(80)
        times[20] -= 0.3 * PERIOD
        times[21] -= 0.074 * PERIOD
        rows = run_loop(times, rule)
        lock = lock_index(rows, 21)
        print(f"step 0.3 P early, next frame 0.074 P early, {rule} gap rule: lock at frame {lock} on "
              f"{rows[lock][3] / PERIOD:.4f} P, later stamps up to {latest_stamp(rows[lock + 1:]) / PERIOD:.4f} P late")

    # jitter uniform within -j to j on a locked loop: the stamps about the
    # cadence, in units of j
    generator = random.Random(1)
    jitter = 0.05 * PERIOD
    times = [k * PERIOD + (generator.uniform(-jitter, jitter) if k >= 10 else 0.0) for k in range(20010)]
    for stamp_rule in STAMPS:
        rows = run_loop(times, stamp_rule=stamp_rule)[1000:]
        offsets = [f - k * PERIOD for k, (s, f, *_) in enumerate(rows, 1000)]
        mean = sum(offsets) / len(offsets)
        deviation = (sum((o - mean) ** 2 for o in offsets) / len(offsets)) ** 0.5
        print(f"jitter within +-j, {stamp_rule} stamp: stamps {mean / jitter:+.3f} j from the cadence on average, "
              f"standard deviation {deviation / jitter:.3f} j, from {min(offsets) / jitter:+.3f} j "
              f"to {max(offsets) / jitter:+.3f} j")

    # small growth g, figures in units of g
    change = 0.001 * PERIOD
    times = cadence(12)
    for _ in range(600):
        times.append(times[-1] + PERIOD + change)
    rows = run_loop(times)
    errors = [s - (rows[i - 1][4] + rows[i - 1][3]) for i, (s, *_) in enumerate(rows) if i > 12]
    peak = max(range(len(errors)), key=lambda i: errors[i])
    # The error rings with a period of about 40 frames, so its envelope is
    # taken as the largest error of each 40-frame span.
    first = max(abs(e) for e in errors[peak:peak + 40])
    second = max(abs(e) for e in errors[peak + 40:peak + 80])
    decay = (second / first) ** (1 / 40)
    offsets = [f - s for s, f, *_ in rows[12:]]
    print(f"growth g: error up to {errors[peak] / change:.2f} g, decay {decay:.3f} a frame, stamps up to "
          f"{-min(offsets) / change:.2f} g early and {max(offsets) / change:.2f} g late")
    times = cadence(12)
    for _ in range(600):
        times.append(times[-1] + PERIOD - change)
    offsets = [f - s for s, f, *_ in run_loop(times)[12:]]
    print(f"shrinkage g: stamps up to {-min(offsets) / change:.2f} g early and {max(offsets) / change:.2f} g late")
    return 0


if __name__ == "__main__":
    sys.exit(main())
