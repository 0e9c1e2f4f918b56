#!/usr/bin/env python3
"""Runs the drain of the Nowata-FAL interface, section Drain deadline, from the ports of one trace
of tests/drain_rule/drain_rule_tb.sv, and compares its reads, record writes, loss records and lost
words with those of the site in the same trace.

    drain_rule.py TRACE CONFIG

CONFIG is the JSON file that cases.py writes beside each case: the interleave and the stream
lengths that the case sets. The rule's inputs are the vectors at the top's ports of site 0, the
cycles of END_OF_TEST's closes and siteN_status[2]; the site's reads, record writes and loss
records are taken from inside. Prints one line that starts with SAME or DIFFERENT and exits with
0 or 1; a trace that cannot be read exits with 2.
"""
import collections
import json
import sys

# A vector on the ports in cycle j is at the bank write stage in cycle j + 4, where the site reads,
# writes records and raises a loss record for the rule's cycle j. siteN_status[2] shows the record
# FIFO's full flag of the rule's cycle C in cycle C + 6.
INSIDE = 4
STATUS = 6


class TraceError(Exception):
    pass


def parse(path):
    rows = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 15:
                raise TraceError('%s line %d: %d fields, 15 expected' % (path, number, len(fields)))
            try:
                rows.append(dict(
                    cycle=int(fields[0]), valid=fields[1] == '1', first=fields[2] == '1',
                    fail=int(fields[3], 16), mask=int(fields[4], 16), status2=fields[5] == '1',
                    close=fields[6] == '1', read=fields[7] == '1', read_bank=int(fields[8]),
                    read_next=fields[9] == '1', read_word=int(fields[10], 16), source=int(fields[11], 16),
                    pattern_current=int(fields[12], 16), take=fields[13] == '1', loss=fields[14] == '1'))
            except ValueError:
                raise TraceError('%s line %d: not a trace line: %s' % (path, number, line.strip()))
    if not rows:
        raise TraceError('%s: empty trace' % path)
    for a, b in zip(rows, rows[1:]):
        if b['cycle'] != a['cycle'] + 1:
            raise TraceError('%s: cycle %d follows %d' % (path, b['cycle'], a['cycle']))
    return rows


class Rule:
    """The drain of the section Drain deadline, clause by clause, in the rule's cycles."""

    def __init__(self, rows, interleave, lengths):
        self.interleave = interleave
        self.length = collections.defaultdict(lambda: 1023)
        self.length.update(lengths)
        self.c0 = rows[0]['cycle']
        self.c1 = rows[-1]['cycle'] + 1 - STATUS
        self.vectors = {r['cycle']: (r['first'], r['fail'] & ~r['mask'] & 0xFFFF) for r in rows if r['valid']}
        self.closes = {r['cycle'] - INSIDE for r in rows if r['close']}
        self.full = {r['cycle'] - STATUS for r in rows if r['status2']}

    def windows(self):
        """Window pattern, closed state and limit in each cycle, the banks that each cycle's vector
        writes, and each word's first fail, records, completion and deadline."""
        self.pattern = {}
        self.closed = {}
        self.limit = {}
        self.opens = {}
        self.writes = collections.defaultdict(set)
        self.next_writes = set()
        self.first = {}
        self.records = collections.Counter()
        self.write_deadline = {}
        complete_at = {}
        close_of = {}
        pattern, closed, limit, t, window_open, next_pattern = -1, False, 0, 0, False, 0
        for c in range(self.c0, self.c1):
            self.pattern[c], self.closed[c], self.limit[c] = pattern, closed, limit
            new_limit = limit
            if c in self.vectors:
                first, bits = self.vectors[c]
                if first:
                    if window_open:
                        close_of[pattern] = c
                    self.opens[c] = next_pattern
                    t = 0
                    window_open = True
                elif window_open:
                    t += 1
                current = next_pattern if first else pattern
                if window_open and t < 1024:
                    for channel in range(16):
                        if bits >> channel & 1:
                            stream = 16 * (t % self.interleave) + channel
                            owner = current if t // self.interleave < self.length[stream] else current + 1
                            word = (owner, t // 4)
                            self.writes[c].add(owner % 2)
                            if owner != current:
                                self.next_writes.add(c)
                                self.write_deadline.setdefault((current - 1, t // 4), c)
                            self.first.setdefault(word, c)
                            self.records[word] += 1
                    new_limit = t // 4 + (1 if t % 4 == 3 else 0)
                    if t % 4 == 3:
                        complete_at[(current, t // 4)] = c + 1
                if first:
                    pattern, next_pattern, closed = next_pattern, next_pattern + 1, False
            if c in self.closes and window_open:
                new_limit = 256
                close_of[pattern] = c
                close_of[pattern + 1] = c
                closed, window_open, next_pattern = True, False, pattern + 2
            limit = new_limit
        opens = sorted(self.opens.items())
        self.complete = {}
        self.deadline = {}
        for word in self.first:
            n = word[0]
            if word in complete_at:
                self.complete[word] = complete_at[word]
            elif n in close_of:
                self.complete[word] = close_of[n] + 1
            due = next((c for c, p in opens if p >= n + 2), None)
            by_write = self.write_deadline.get(word)
            if by_write is not None and (due is None or by_write < due):
                due = by_write
            self.deadline[word] = due

    def run(self):
        self.windows()
        words_of = collections.defaultdict(list)
        for word in sorted(self.first):
            words_of[word[0]].append(word)
        end = {}

        def unread(word, c):
            return self.first[word] < c and (word not in end or end[word] >= c)

        def groups_of(n, c):
            return {w[1] // 16 for w in words_of.get(n, ()) if unread(w, c)}

        def bank_groups(bank, c):
            # the groups in which the bank held unread words in cycle c, of whichever pattern, as
            # an open in cycle c moves them: the bank that takes the next pattern gets its groups,
            # and the bank that an open after END_OF_TEST clears gets none
            if c not in self.pattern:
                return set()
            n = self.pattern[c]
            if c in self.opens:
                if bank != n % 2:
                    return groups_of(n + 1, c)
                if self.closed[c]:
                    return set()
            return groups_of(n if n % 2 == bank else n - 1, c)

        def next_groups(c):
            if c not in self.pattern or c in self.opens:
                return set()
            return groups_of(self.pattern[c] + 1, c)

        write_due = collections.defaultdict(list)
        for word, c in self.write_deadline.items():
            if word in self.first and self.deadline.get(word) == c:
                write_due[c].append(word)

        OLDER, CURRENT, NEXT = -1, 0, 1
        place_pattern, group, after_open = CURRENT, 0, True
        in_flight = []
        first_reg = second_reg = second_loss = loss_ahead = False
        lost_pending = 0
        self.loss_due = set()
        self.reads, self.writes_at, self.lost, self.passed = {}, set(), [], set()
        for c in range(self.c0, self.c1):
            n, closed, limit = self.pattern[c], self.closed[c], self.limit[c]
            opening = c in self.opens

            # deadlines: fails of pattern n + 2, and an open that drops the pattern two back
            # (after END_OF_TEST, the two before the open)
            hits = 0
            for word in write_due.get(c, ()):
                if unread(word, c) and word not in end:
                    end[word] = c
                    self.lost.append(word)
                    hits += 1
            dropped = 0
            if opening:
                for p in ([n - 1, n] if closed else [n - 1]):
                    for word in words_of.get(p, ()):
                        if word not in end and self.first[word] < c:
                            end[word] = c
                            self.lost.append(word)
                            dropped += 1
            older_unread = sum(1 for w in words_of.get(n - 1, ()) if unread(w, c))
            settled = not opening and older_unread == 0 and lost_pending > 0
            if (opening and dropped + lost_pending > 0) or settled:
                self.loss_due.add(c + 1)
            # words lost to fails of pattern n + 2 wait for their loss record; an open starts the
            # count afresh with the hits of its own cycle, which are words of the pattern it keeps
            lost_pending = hits if opening else (0 if settled else lost_pending + hits)

            # records: the stage, the first and the second register, the FIFO
            held = second_reg and c in self.full
            loss_passes = loss_ahead and not held
            first_passes = first_reg and not held and not loss_ahead
            first_free = not first_reg or first_passes
            written = False
            if first_free and in_flight and in_flight[0][1] <= c:
                in_flight[0][2] -= 1
                written = True
                self.writes_at.add(c)
                if in_flight[0][2] == 0:
                    in_flight.pop(0)
            due = c in self.loss_due
            added_to_second = held and second_loss and due
            if loss_passes:
                next_ahead = False
            elif due and not added_to_second:
                next_ahead = True
            else:
                next_ahead = loss_ahead
            if not held:
                second_reg, second_loss = loss_passes or first_passes, loss_passes
            if first_free:
                first_reg = written
            loss_ahead = next_ahead

            # clause 1: the read
            place = {OLDER: n - 1, CURRENT: n, NEXT: n + 1}[place_pattern]
            in_place = [w for w in words_of.get(place, ()) if unread(w, c) and w[1] // 16 == group]
            if place_pattern == CURRENT:
                readable = [w for w in in_place if w[1] < limit]
            else:
                readable = list(in_place)
            readable = [w for w in readable if end.get(w) != c]
            keeps = (place_pattern == NEXT) if closed else (place_pattern == CURRENT)
            read = None
            if (readable and len(in_flight) < 3 and (place % 2) not in self.writes.get(c, ())
                    and (not opening or keeps)):
                read = min(readable)
                end[read] = c
                self.reads[read] = c
                in_flight.append([read, c + 3, self.records[read]])
            for w in words_of.get(place, ()):
                if (w not in end and w[1] // 16 < group and self.complete.get(w) is not None
                        and self.complete[w] <= c):
                    self.passed.add(w)
            left_in_group = [w for w in in_place if w != read]
            pattern_unread = sum(1 for w in words_of.get(place, ()) if unread(w, c))

            # clause 2: the search, one cycle late
            before = c - 1
            current_bank, older_bank = n % 2, (n + 1) % 2
            limit_group = limit >> 4
            # the group of the word that the last cycle's vector wrote: that of the limit then, and
            # group 0 after an open
            limit_before_group = 0 if before in self.opens else self.limit.get(before, 0) >> 4
            added = limit & 0xFF
            current_added = set()
            if current_bank in self.writes.get(before, ()):
                if not closed:
                    current_added |= {added >> 4, ((added - 1) & 0xFF) >> 4}
                elif limit_before_group < 16:
                    current_added.add(limit_before_group)
            now_added = {added >> 4} if current_bank in self.writes.get(c, ()) else set()
            next_added = {limit_before_group & 15} if before in self.next_writes else set()
            search = {
                OLDER: bank_groups(older_bank, before),
                CURRENT: bank_groups(current_bank, before) | current_added,
                NEXT: next_groups(before) | next_added,
            }
            above = set(range(group + 1, 16))

            if opening:
                # clause 3
                kept = NEXT if closed else CURRENT
                if place_pattern == kept:
                    found = search[kept] & above
                    if not left_in_group and found:
                        group = min(found)
                else:
                    group = min(search[kept]) if search[kept] else 0
                place_pattern = OLDER
                after_open = True
                continue
            gives_way = (place_pattern == OLDER or (place_pattern == CURRENT and closed)) and (
                pattern_unread == 0 or (read is not None and pattern_unread == 1))
            if gives_way:
                # clause 4
                if place_pattern == OLDER:
                    found = (search[CURRENT] | now_added) & set(range(0, limit_group + 1))
                    place_pattern = CURRENT
                else:
                    found = search[NEXT]
                    place_pattern = NEXT
                group = min(found) if found and not (after_open and place_pattern == CURRENT) else 0
            elif not left_in_group and (place_pattern != CURRENT or group < limit_group):
                # clause 5
                if place_pattern == CURRENT:
                    found = (bank_groups(current_bank, before) & set(range(group + 1, limit_before_group + 1))) | (
                        (current_added | now_added) & above)
                else:
                    found = search[place_pattern] & above
                if found:
                    group = min(found)
            after_open = False
        return self


def compare(trace, config):
    rows = parse(trace)
    with open(config) as f:
        cfg = json.load(f)
    rule = Rule(rows, cfg['interleave'], {int(k): v for k, v in cfg['lengths'].items()}).run()
    site_reads = {}
    for r in rows:
        c = r['cycle'] - INSIDE
        if r['read'] and c in rule.pattern:
            n9 = (r['pattern_current'] + {1: -1, 2: 1}.get(r['source'], 0)) & 511
            n = rule.pattern[c]
            full = min((b for b in range(n - 600, n + 600) if b % 512 == n9), key=lambda b: abs(b - n))
            site_reads[(full, r['read_word'])] = c
    site_writes = {r['cycle'] - INSIDE for r in rows if r['take']} & set(range(rule.c0, rule.c1))
    site_loss = {r['cycle'] - INSIDE for r in rows if r['loss']} & set(range(rule.c0, rule.c1))
    words = {w for w in rule.first if rule.complete.get(w) is not None or w in site_reads}
    rule_lost = {w for w in words if w not in rule.reads}
    site_lost = {w for w in words if w not in site_reads}
    reads_differ = sorted((min(rule.reads.get(w, 1 << 40), site_reads.get(w, 1 << 40)), w)
                          for w in set(rule.reads) | set(site_reads) if rule.reads.get(w) != site_reads.get(w))
    return dict(words=len(words), rule_lost=rule_lost, site_lost=site_lost, reads_differ=reads_differ,
                writes_differ=sorted(site_writes ^ rule.writes_at), loss_differ=sorted(site_loss ^ rule.loss_due),
                passed=len(rule.passed), opens=len(rule.opens), closes=len(rule.closes), full=len(rule.full),
                reads=len(rule.reads)), rule


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2].strip())
        return 2
    try:
        res, rule = compare(sys.argv[1], sys.argv[2])
    except (OSError, TraceError, ValueError, KeyError) as error:
        print('UNREADABLE %s: %s' % (sys.argv[1], error))
        return 2
    same = (res['rule_lost'] == res['site_lost'] and not res['reads_differ'] and not res['writes_differ']
            and not res['loss_differ'])
    print('%s %s: %d words, %d reads, %d lost by the rule, %d by the site, %d passed by the search; '
          '%d reads, %d record writes and %d loss records differ; %d opens, %d closes, %d cycles with the FIFO full'
          % ('SAME' if same else 'DIFFERENT', sys.argv[1], res['words'], res['reads'], len(res['rule_lost']),
             len(res['site_lost']), res['passed'], len(res['reads_differ']), len(res['writes_differ']),
             len(res['loss_differ']), res['opens'], res['closes'], res['full']))
    for c, w in res['reads_differ'][:5]:
        print('  pattern %d word %d: the rule reads it in cycle %s' % (w[0], w[1], rule.reads.get(w)))
    return 0 if same else 1


if __name__ == '__main__':
    sys.exit(main())
