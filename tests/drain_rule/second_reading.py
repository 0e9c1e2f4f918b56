#!/usr/bin/env python3
"""A second program of the drain of the interface's section Drain deadline, written from the
section's words alone and run from a trace's port columns, against the site's columns.

    second_reading.py FOLDER NAME...

reads FOLDER/NAME.trace and FOLDER/NAME.json and prints one line per trace. Where the words left
a choice, OPTIONS holds the reading taken, and --NAME takes the other one.
"""

import json
import os
import sys
from collections import deque
from multiprocessing import Pool

STREAMS = 64
WORDS = 256

# reading choices, each flipped by --NAME on the command line
OPTIONS = {
    "bank_excludes_next": True,          # the bank search sees only the older or current pattern of the bank
    "lost_counts_left": True,            # a word lost this cycle still counts as left in its group
    "kept_loss_two_cycles": True,        # the pattern an open keeps is the older one for its own loss record
    "loss_merge_r2_taken": False,        # a loss that the FIFO takes from R2 this cycle still merges
    "open_finds_kept_loss": False,       # an open also sends the kept pattern's losses of its own cycle
    "stay_limit_prev": False,            # rule 5 stays from the group of the limit of the cycle before
    "give_way_bound_previous": False,    # rule 4 bounds the current pattern by the limit of the cycle before
    "give_way_unbounded": False,         # rule 4 puts no bound on the current pattern
    "block_current_writes_only": False,  # only writes of the place's own pattern block its read
    "next_add_after_open": True,         # the next-pattern add holds in the cycle after an open too
    "no_candidate_group_zero": False,    # rules 3 and 5 go to group 0 when the search finds nothing above
}


def group_of_add(limit):
    return 0 if limit >= WORDS else limit // 16


def group_of_bound(limit):
    return limit // 16


def load(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 15:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            rows.append((
                int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4], 16),
                int(fields[5]), int(fields[6]), int(fields[7]), int(fields[8]), int(fields[9]),
                int(fields[10], 16), int(fields[11]), int(fields[12], 16), int(fields[13]), int(fields[14]),
            ))
    for index in range(1, len(rows)):
        if rows[index][0] != rows[index - 1][0] + 1:
            raise ValueError(f"{path}: cycle {rows[index][0]} not consecutive")
    return rows


class Drain:
    def __init__(self, interleave, lengths, options):
        self.interleave = interleave
        self.lengths = [0x3FF] * STREAMS
        for stream, length in lengths.items():
            self.lengths[int(stream)] = length
        self.options = options

        self.current = -1
        self.window_open = False
        self.closed = False
        self.last_t = -1
        self.limit_previous = 0

        self.words = {}
        self.by_pattern = {}
        self.unread = {}
        self.fresh = []
        self.pending_loss = {}

        self.place_pattern = -1
        self.place_group = 0

        self.snapshot_previous = ({0: set(), 1: set()}, {})
        self.previous_banks = set()
        self.previous_patterns = set()
        self.previous_open = False
        self.previous_word = None

        self.queue = deque()
        self.first = None
        self.second = None
        self.loss_waiting = False
        self.loss_due = set()

        self.reads = []
        self.takes = []
        self.dues = []
        self.lost = set()
        self.deadline = {}
        self.pattern_at = {}
        self.trace_from = None
        self.trace_to = None

    def limit(self):
        if self.closed:
            return WORDS
        if self.last_t < 0:
            return 0
        return min(WORDS, self.last_t // 4 + (1 if self.last_t % 4 == 3 else 0))

    def unread_words(self, pattern):
        result = set()
        for members in self.unread.get(pattern, {}).values():
            result |= members
        return result

    def snapshot(self, cycle_open):
        banks = {0: set(), 1: set()}
        patterns = {}
        for pattern, groups in self.unread.items():
            found = {group for group, members in groups.items() if members}
            patterns[pattern] = found
            if self.options["bank_excludes_next"] and pattern == self.current + 1:
                continue
            banks[pattern % 2] |= found

        # banks as an open leaves them, and no next pattern yet
        if cycle_open:
            next_pattern = self.current + 1
            banks[next_pattern % 2] = set(patterns.get(next_pattern, set()))
            if self.closed:
                banks[self.current % 2] = set()
            patterns = {pattern: found for pattern, found in patterns.items() if pattern <= next_pattern}
        return banks, patterns

    def role(self, pattern):
        offset = pattern - self.current
        return {-1: "older", 0: "current", 1: "next"}.get(offset)

    def search(self, pattern, cycle_open, banks_now, limit_now, bounded):
        banks, patterns = self.snapshot_previous
        role = self.role(pattern)
        if role == "next":
            found = set(patterns.get(pattern, set()))
            if pattern in self.previous_patterns and (self.options["next_add_after_open"] or not self.previous_open):
                found.add(self.previous_word // 16)
            return found
        found = set(banks[pattern % 2])
        if role == "current":
            if bounded is not None:
                found = {group for group in found if group <= bounded}
            if pattern % 2 in self.previous_banks:
                if self.closed:
                    found.add(self.previous_word // 16)
                else:
                    found.add(group_of_add(limit_now))
                    if limit_now >= 1:
                        found.add((limit_now - 1) // 16)
            if pattern % 2 in banks_now and not cycle_open:
                found.add(group_of_add(limit_now))
        return found

    def remove_unread(self, key):
        pattern, word = key
        self.unread[pattern][word // 16].discard(word)

    def step(self, cycle, valid, first, fail, mask, close, full):
        options = self.options

        # words written last cycle become unread
        for key in self.fresh:
            pattern, word = key
            self.unread.setdefault(pattern, {}).setdefault(word // 16, set()).add(word)
        self.fresh = []

        limit_now = self.limit()
        cycle_open = bool(valid and first)
        snapshot_now = self.snapshot(cycle_open)
        keep = None
        new_current = self.current
        if cycle_open:
            keep = self.current + 1 if self.closed else self.current
            new_current = self.current + 2 if self.closed else self.current + 1

        # vector writes
        banks_now = set()
        patterns_now = set()
        lost_now = set()
        window_t = None
        if valid:
            if cycle_open:
                window_t = 0
                window_pattern = new_current
            elif self.window_open:
                window_t = self.last_t + 1
                window_pattern = self.current
        if window_t is not None and window_t < 1024:
            bits = fail & ~mask & 0xFFFF
            word = window_t // 4
            for channel in range(16):
                if not (bits >> channel) & 1:
                    continue
                stream = 16 * (window_t % self.interleave) + channel
                position = window_t // self.interleave
                target = window_pattern if position < self.lengths[stream] else window_pattern + 1
                key = (target, word)
                entry = self.words.get(key)
                if entry is None:
                    entry = self.words[key] = {"bits": 0, "first": cycle}
                    self.fresh.append(key)
                    self.by_pattern.setdefault(target, set()).add(word)
                entry["bits"] |= 1 << (16 * (window_t % 4) + channel)
                banks_now.add(target % 2)
                patterns_now.add(target)
                if target == window_pattern + 1:
                    victim = (target - 2, word)
                    if victim in self.words and victim not in self.deadline:
                        self.deadline[victim] = cycle
                    if word in self.unread.get(target - 2, {}).get(word // 16, set()):
                        lost_now.add(victim)

        # record stage
        taken = self.second is not None and not full
        second_free = self.second is None or taken
        second_before = self.second
        loss_was_waiting = self.loss_waiting
        new_second = None if taken else self.second
        if self.loss_waiting:
            if second_free:
                new_second = "loss"
                self.loss_waiting = False
        elif self.first is not None and second_free:
            new_second = self.first
            self.first = None
        self.second = new_second
        if self.first is None and self.queue and self.queue[0][0] <= cycle:
            self.first = "fail"
            self.takes.append(cycle)
            self.queue[0][1] -= 1
            if self.queue[0][1] == 0:
                self.queue.popleft()
        if cycle in self.loss_due:
            self.loss_due.discard(cycle)
            self.dues.append(cycle)
            merged = False
            if second_before == "loss" and (not taken or options["loss_merge_r2_taken"]):
                merged = True
            elif loss_was_waiting:
                merged = True
            if not merged:
                self.loss_waiting = True
        in_flight = sum(1 for item in self.queue if item[1] > 0)

        # rule 1 read
        place = self.place_pattern
        role = self.role(place)
        read_key = None
        blocking = patterns_now if options["block_current_writes_only"] else banks_now
        blocked = ((place if options["block_current_writes_only"] else place % 2) in blocking) or in_flight >= 3 or (cycle_open and place != keep) or role is None
        if not blocked:
            group_words = self.unread.get(place, {}).get(self.place_group, set())
            candidates = sorted(word for word in group_words if (place, word) not in lost_now)
            if role == "current" and not self.closed:
                candidates = [word for word in candidates if word < limit_now]
            if role == "next" and not self.closed:
                candidates = []
            if candidates:
                read_key = (place, candidates[0])
                self.reads.append((cycle, place, candidates[0]))
                self.queue.append([cycle + 3, bin(self.words[read_key]["bits"]).count("1"), read_key])

        # place update
        removed = set(lost_now)
        if read_key:
            removed.add(read_key)
        counted_removed = ({read_key} if read_key else set()) if options["lost_counts_left"] else removed
        group_left = {word for word in self.unread.get(place, {}).get(self.place_group, set())
                      if (place, word) not in counted_removed}
        pattern_left = {word for word in self.unread_words(place) if (place, word) not in counted_removed}
        if cycle_open:
            if place == keep:
                if not group_left:
                    found = [group for group in self.search(place, True, banks_now, limit_now, None)
                             if group > self.place_group]
                    if found:
                        self.place_group = min(found)
                    elif options["no_candidate_group_zero"]:
                        self.place_group = 0
            else:
                found = self.search(keep, True, banks_now, limit_now, None)
                self.place_pattern = keep
                self.place_group = min(found) if found else 0
        elif (role == "older" or (role == "current" and self.closed)) and not pattern_left:
            target = place + 1
            if self.previous_open:
                self.place_group = 0
            else:
                bound_limit = self.limit_previous if options["give_way_bound_previous"] else limit_now
                bound = group_of_bound(bound_limit) if self.role(target) == "current" else None
                if options["give_way_unbounded"]:
                    bound = None
                found = self.search(target, False, banks_now, limit_now, bound)
                self.place_group = min(found) if found else 0
            self.place_pattern = target
        elif not group_left:
            stay_limit = self.limit_previous if options["stay_limit_prev"] else limit_now
            if role == "current" and self.place_group >= group_of_bound(stay_limit):
                pass
            else:
                bound = group_of_bound(self.limit_previous) if role == "current" else None
                found = [group for group in self.search(place, False, banks_now, limit_now, bound)
                         if group > self.place_group]
                if found:
                    self.place_group = min(found)
                elif options["no_candidate_group_zero"]:
                    self.place_group = 0

        # losses to next-pattern fails
        for key in lost_now:
            self.lost.add(key)
            self.pending_loss[key[0]] = self.pending_loss.get(key[0], 0) + 1
        older = keep if cycle_open else self.current - 1
        older_had = bool(self.unread_words(older))
        for key in removed:
            self.remove_unread(key)

        # open and close
        if cycle_open:
            dropped_patterns = [self.current - 1, self.current] if self.closed else [self.current - 1]
            dropped = 0
            pending = 0
            for pattern in dropped_patterns:
                for word in self.unread_words(pattern):
                    self.lost.add((pattern, word))
                    self.deadline.setdefault((pattern, word), cycle)
                    dropped += 1
                pending += self.pending_loss.pop(pattern, 0)
                self.unread.pop(pattern, None)
            if options["open_finds_kept_loss"]:
                pending += self.pending_loss.pop(keep, 0)
            for pattern in dropped_patterns:
                for word in self.by_pattern.pop(pattern, ()):
                    self.deadline.setdefault((pattern, word), cycle)
            if dropped or pending:
                self.loss_due.add(cycle + 1)
            if (options["kept_loss_two_cycles"] and older_had and not self.unread_words(older)
                    and self.pending_loss.get(older, 0)):
                self.pending_loss.pop(older)
                self.loss_due.add(cycle + 2)
            self.current = new_current
            self.window_open = True
            self.closed = False
            self.last_t = 0
        else:
            if older_had and not self.unread_words(older) and self.pending_loss.get(older, 0):
                self.pending_loss.pop(older)
                self.loss_due.add(cycle + 2)
            if window_t is not None:
                self.last_t = window_t
            if close and self.window_open:
                self.window_open = False
                self.closed = True

        if self.trace_from is not None and self.trace_from <= cycle <= self.trace_to:
            print(f"{cycle} v{valid}{first} t={window_t} cur={self.current} closed={self.closed} lim={limit_now} "
                  f"banks={sorted(banks_now)} lostnow={sorted(lost_now)} inflight={in_flight} read={read_key} "
                  f"place=({self.place_pattern},{self.place_group}) take={self.takes[-1:]==[cycle]} "
                  f"r1={self.first} r2={self.second} lw={self.loss_waiting} full={full} "
                  f"group={sorted(self.unread.get(self.place_pattern, {}).get(self.place_group, set()))}")
        self.snapshot_previous = snapshot_now
        self.previous_banks = banks_now
        self.previous_patterns = patterns_now
        self.previous_open = cycle_open
        self.limit_previous = limit_now
        self.previous_word = window_t // 4 if banks_now else None
        self.pattern_at[cycle] = self.current


def evaluate(job):
    name, directory, options = job
    rows = load(os.path.join(directory, name + ".trace"))
    with open(os.path.join(directory, name + ".json")) as handle:
        config = json.load(handle)
    drain = Drain(config["interleave"], config.get("lengths", {}), options)
    if os.environ.get("DRAIN_DEBUG"):
        drain.trace_from, drain.trace_to = (int(x) for x in os.environ["DRAIN_DEBUG"].split(":"))

    start = rows[0][0]
    end = rows[-1][0] - 6
    by_cycle = {row[0]: row for row in rows}
    problems = []

    site_reads = []
    site_takes = []
    site_dues = []
    for row in rows:
        cycle = row[0] - 4
        if cycle < start:
            if row[7] or row[13] or row[14] or row[6]:
                problems.append(f"site event before first line at {cycle}")
            continue
        if cycle > end:
            continue
        if row[7]:
            if row[11] not in (0, 1, 2):
                problems.append(f"source {row[11]} at {cycle}")
                continue
            pattern = (row[12] + {0: 0, 1: -1, 2: 1}[row[11]]) % 512
            if row[8] != pattern % 2 or row[9] != (row[11] == 2):
                problems.append(f"bank or next flag disagrees with the pattern at {cycle}")
            site_reads.append((cycle, pattern, row[10]))
        if row[13]:
            site_takes.append(cycle)
        if row[14]:
            site_dues.append(cycle)

    for cycle in range(start, end + 1):
        row = by_cycle[cycle]
        close_row = by_cycle.get(cycle + 4)
        close = close_row[6] if close_row else 0
        drain.step(cycle, row[1], row[2], row[3], row[4], close, by_cycle[cycle + 6][5])

    model_reads = {(cycle, pattern % 512, word) for cycle, pattern, word in drain.reads}
    site_read_set = set(site_reads)

    # site losses: words past their deadline that the site did not read in time
    site_read_absolute = {}
    for cycle, pattern, word in site_reads:
        current = drain.pattern_at.get(cycle, 0)
        absolute = current + ((pattern - current + 256) % 512) - 256
        site_read_absolute.setdefault((absolute, word), []).append(cycle)
    site_lost = set()
    for key, due in drain.deadline.items():
        if due > end:
            continue
        if not any(cycle < due for cycle in site_read_absolute.get(key, [])):
            site_lost.add(key)
    model_lost = {key for key in drain.lost}

    result = {
        "name": name,
        "reads": (len(model_reads), len(site_read_set), len(model_reads ^ site_read_set)),
        "takes": (len(drain.takes), len(site_takes), len(set(drain.takes) ^ set(site_takes))),
        "dues": (len(drain.dues), len(site_dues), len(set(drain.dues) ^ set(site_dues))),
        "lost": (len(model_lost), len(site_lost), len(model_lost ^ site_lost)),
        "problems": problems,
    }
    firsts = []
    for label, model, site in (("read", model_reads, site_read_set),
                               ("take", {(c,) for c in drain.takes}, {(c,) for c in site_takes}),
                               ("due", {(c,) for c in drain.dues}, {(c,) for c in site_dues})):
        difference = model ^ site
        if difference:
            earliest = min(difference)
            firsts.append((earliest[0], label, "model" if earliest in model else "site", earliest))
    lost_difference = model_lost ^ site_lost
    if lost_difference:
        key = min(lost_difference, key=lambda k: drain.deadline.get(k, 0))
        firsts.append((drain.deadline.get(key, 0), "lost", "model" if key in model_lost else "site", key))
    result["first"] = min(firsts) if firsts else None
    result["same"] = not firsts and not problems
    return result


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: second_reading.py FOLDER [NAME...] [--OPTION...]")
    directory = sys.argv[1]
    options = dict(OPTIONS)
    names = []
    for argument in sys.argv[2:]:
        if argument.startswith("--"):
            key = argument[2:]
            if key not in options:
                raise SystemExit(f"unknown option {key}")
            options[key] = not options[key]
        else:
            names.append(argument)
    if not names:
        names = sorted(entry[:-6] for entry in os.listdir(directory) if entry.endswith(".trace"))
    if not names:
        raise SystemExit("no traces")
    with Pool(4) as pool:
        results = pool.map(evaluate, [(name, directory, options) for name in names])
    same = 0
    for result in results:
        verdict = "SAME" if result["same"] else "DIFFERENT"
        same += result["same"]
        counts = " ".join(f"{key} {result[key][0]}/{result[key][1]}/{result[key][2]}"
                          for key in ("reads", "takes", "dues", "lost"))
        extra = f" first {result['first']}" if result["first"] else ""
        extra += "".join(f" [{problem}]" for problem in result["problems"])
        print(f"{result['name']:22s} {verdict:9s} {counts}{extra}")
    print(f"total {len(results)} traces, {same} SAME, {len(results) - same} DIFFERENT"
          " (counts are model/site/mismatched)")
    return 0 if same == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
