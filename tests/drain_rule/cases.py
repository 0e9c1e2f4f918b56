#!/usr/bin/env python3
"""Writes the cases of the drain rule check (commands for drain_rule_tb.sv) and their
configuration files into a folder.

    cases.py FOLDER [RANDOM_SEEDS]

Each case NAME gives FOLDER/NAME.case and FOLDER/NAME.json (interleave and stream lengths).
"""
import json
import os
import random
import sys


class Case:
    def __init__(self, interleave=4):
        self.lines = ['R 1']
        self.interleave = interleave
        self.lengths = {}
        if interleave != 4:
            self.lines.append('I %d' % interleave)

    def stream(self, s, length, domain=0):
        self.lengths[s] = length
        self.lines.append('S %d %d %d' % (s, domain, length))

    def vector(self, first, fail=0, mask=0):
        self.lines.append('V %d %04x %04x' % (1 if first else 0, fail & 0xFFFF, mask & 0xFFFF))

    def window(self, cycles, fail_at=None):
        for t in range(cycles):
            self.vector(t == 0, fail_at(t) if fail_at else 0)

    def write(self, folder, name):
        with open(os.path.join(folder, name + '.case'), 'w') as f:
            f.write('\n'.join(self.lines + ['G 200']) + '\n')
        with open(os.path.join(folder, name + '.json'), 'w') as f:
            json.dump(dict(interleave=self.interleave, lengths=self.lengths), f)


def open_drops():
    """Opens that drop words: after seven vectors outside any window, a window of 1,030 vectors
    (0x0001 at t = 0, 0x0002 at the multiples of 97, 0x8001 at t = 1023, 1024 and 1029), a window
    of 1,024 vectors (0x0010 at t = 0, 0x4000 with mask 0x0001 at t = 1023), then 560 windows
    k = 0 to 559 that open with channel k mod 16 and, when k mod 3 is not 0, hold a second vector
    with fail 37k and mask 11k."""
    case = Case()
    for _ in range(7):
        case.vector(False)
    for t in range(1030):
        fail = 0x0001 if t == 0 else 0
        if t > 0 and t % 97 == 0:
            fail |= 0x0002
        if t in (1023, 1024, 1029):
            fail = 0x8001
        case.vector(t == 0, fail)
    for t in range(1024):
        if t == 1023:
            case.vector(False, 0x4000, 0x0001)
        else:
            case.vector(t == 0, 0x0010 if t == 0 else 0)
    for k in range(560):
        case.vector(True, 1 << (k % 16))
        if k % 3:
            case.vector(False, 37 * k, 11 * k)
    return case


def lost_writes(seed):
    """Words lost to fails of pattern n + 2: odd streams of length 1 and four windows of 1,024
    vectors in which a quarter of the channel bits fail."""
    rng = random.Random(seed)
    case = Case()
    for s in range(1, 64, 2):
        case.stream(s, 1)
    for _ in range(4):
        case.window(1024, lambda t: sum(1 << c for c in range(16) if rng.random() < 0.25))
    for _ in range(3):
        case.vector(True)
    return case


def backlog():
    """Records back up: the host stops reading while six dense windows pass, then reads again."""
    rng = random.Random(7)
    case = Case()
    case.lines.append('R 0')
    for _ in range(6):
        case.window(1024, lambda t: sum(1 << c for c in range(16) if rng.random() < 0.06))
    case.lines.append('G 100')
    case.lines.append('R 1')
    for _ in range(3):
        case.window(1024, lambda t: sum(1 << c for c in range(16) if rng.random() < 0.06))
    for _ in range(3):
        case.vector(True)
    return case


def example_one():
    """The section's first example: a fail at t = 7 of pattern 0, then opens of patterns 1 and 2."""
    case = Case()
    case.window(8, lambda t: 0x0002 if t == 7 else 0)
    case.vector(True)
    case.vector(True)
    case.vector(True)
    return case


def example_two(window_c):
    """The section's second example: 26 next-pattern words of one stream beyond the end of window
    n + 1, and a window n + 2 of window_c vectors before window n + 3 opens."""
    case = Case()
    for s in range(1, 64, 2):
        case.stream(s, 0)
    case.window(1024, lambda t: 0x0002 if 600 <= t <= 800 and t % 8 == 0 else 0)
    case.window(100)
    case.window(window_c)
    case.window(4)
    return case


def close_group15():
    """END_OF_TEST taken with a vector that fails in the closed pattern, while a next-pattern word
    of that pattern waits in group 12, above the window's last group. A search that added the
    groups of the limit of 256 after the close would send the drain to group 15 past it."""
    case = Case()
    for s in range(1, 64, 2):
        case.stream(s, 0)
    case.window(1024, lambda t: 0x0002 if t == 800 else 0)
    for t in range(400):
        if t == 200:
            case.lines.append('X')
        case.vector(t == 0, 0x0001 if t % 2 == 0 else 0)
    case.lines.append('G 500')
    case.vector(True)
    return case


def stale_after_close():
    """An open right after END_OF_TEST drops words of pattern n - 1 in the bank that the next
    pattern takes. A search that still found the dropped words' groups in the cycle after would
    send the drain past that pattern's word in group 1."""
    case = Case()
    for s in range(1, 64, 2):
        case.stream(s, 0)
    case.window(1024, lambda t: 0x0002 if t % 4 == 0 else 0)
    case.vector(True)
    case.window(110, lambda t: 0x0002 if t in (0, 100) else 0)
    case.lines.append('E')
    case.window(600)
    case.lines.append('G 300')
    case.vector(True)
    return case


def stale_open_pair():
    """Two opens in successive cycles, the first dropping words of pattern 0 in groups 6 and up.
    A search that still found those groups at the second open would send the drain there in
    pattern 2, past its word 5."""
    case = Case()
    for s in range(1, 64, 2):
        case.stream(s, 0)
    case.window(1024, lambda t: 0x5555 if t >= 400 else 0)
    case.window(30, lambda t: 0x0002 if t == 20 else 0)
    case.vector(True)
    case.window(600)
    case.vector(True)
    case.window(600)
    return case


def random_case(seed, bursts):
    """Random traffic: interleave, stream lengths, windows of 1 to 1,100 vectors at densities
    from none to 40 %, masks, END_OF_TEST (and with bursts, END_OF_TEST while vectors come and
    runs of one-vector windows), pauses, and spells in which the host does not read."""
    rng = random.Random(seed * 2 + (1 if bursts else 0))
    case = Case(rng.choice([2, 3, 4, 4, 4]))
    mode = rng.choice(['odd_short', 'mixed', 'reset'])
    for s in range(16 * case.interleave):
        if mode == 'odd_short' and s % 2 == 1:
            case.stream(s, rng.choice([0, 1, 2, 5]))
        elif mode == 'mixed':
            case.stream(s, rng.choice([0, 1, 3, 10, 40, 100, 255, 1023]))
    for _ in range(rng.randint(4, 40)):
        if bursts and rng.random() < 0.15:
            for _ in range(rng.randint(2, 12)):
                case.vector(True, rng.getrandbits(16) & rng.getrandbits(16))
            continue
        kind = rng.random()
        cycles = rng.randint(1, 3) if kind < 0.25 else (rng.randint(4, 60) if kind < 0.5 else rng.randint(61, 1100))
        density = rng.choice([0.0, 0.002, 0.01, 0.05, 0.1, 0.25, 0.4])
        channels = rng.choice(['all', 'odd', 'even', 'one'])
        one = rng.randrange(16)
        close_at = rng.randint(70, cycles + 80) if bursts and rng.random() < 0.2 else -1
        for t in range(cycles):
            if t == close_at:
                case.lines.append('X')
            fail = 0
            for c in range(16):
                if ((channels == 'odd' and c % 2 == 0) or (channels == 'even' and c % 2 == 1)
                        or (channels == 'one' and c != one)):
                    continue
                if rng.random() < density:
                    fail |= 1 << c
            mask = rng.getrandbits(16) if rng.random() < 0.1 else 0
            case.vector(t == 0, fail, mask)
        x = rng.random()
        if x < 0.12:
            case.lines.append('E')
        elif x < 0.2:
            case.lines.append('G %d' % rng.randint(1, 300))
        elif x < 0.26:
            case.lines += ['R 0', 'G %d' % rng.randint(100, 3000), 'R 1']
    for _ in range(3):
        case.vector(True)
    case.lines.append('E')
    return case


def main():
    folder = sys.argv[1]
    seeds = int(sys.argv[2]) if len(sys.argv) > 2 else 200
    os.makedirs(folder, exist_ok=True)
    cases = {
        'open_drops': open_drops(),
        'backlog': backlog(),
        'example_one': example_one(),
        'example_two_27': example_two(27),
        'example_two_26': example_two(26),
        'close_group15': close_group15(),
        'stale_after_close': stale_after_close(),
        'stale_open_pair': stale_open_pair(),
    }
    for seed in range(1, 5):
        cases['lost_writes_%d' % seed] = lost_writes(seed)
    for seed in range(1, seeds + 1):
        cases['random_%d' % seed] = random_case(seed, False)
        cases['random_bursts_%d' % seed] = random_case(seed, True)
    for name, case in cases.items():
        case.write(folder, name)
    print('\n'.join(sorted(cases)))


if __name__ == '__main__':
    main()
