// Reference model of one site's attribution and fail records, and the record scoreboard

package fal_model_pkg;

  localparam int WINDOW_CYCLES = 1024;
  localparam int MAX_STREAMS = 128;
  localparam int CHANNELS = 16;

  // mailbox operations
  localparam bit [3:0] OP_SET_STREAM = 4'h1;
  localparam bit [3:0] OP_SET_INTERLEAVE = 4'h2;
  localparam bit [3:0] OP_SET_CAPTURE = 4'h3;
  localparam bit [3:0] OP_END_OF_TEST = 4'h4;
  localparam bit [3:0] OP_CLEAR_COUNTERS = 4'h5;

  // counters of STAT words 1 to 5, one kind per field, fails of overrun vectors apart
  localparam int COUNT_VECTORS = 0;
  localparam int COUNT_FAILS = 1;
  localparam int COUNT_OVERRUN_FAILS = 2;
  localparam int COUNT_RECORDS = 3;
  localparam int COUNT_LOST = 4;
  localparam int COUNT_UNFRAMED = 5;
  localparam int COUNT_OVERRUN = 6;
  localparam int COUNT_KINDS = 7;

  // A count of -1 stands for a loss whose size the bench does not know.
  typedef struct {
    longint cycle;
    int kind;
    int count;
  } count_event_t;

  typedef struct {
    int vectors;
    int fails;
    int overrun_fails;
    int records;
    int lost;
    int unframed;
    int overrun;
    bit loss;
    bit unknown;
  } count_state_t;

  typedef struct {
    int site;
    int epoch;
    int pattern;
    int cycle;
    int channel;
    int stream;
    int position;
    int domain;
    int pulse;
    int word;
    bit [31:0] record;
  } fail_expect_t;

  function automatic bit [31:0] fail_record(int site, int stream, int position, int domain, int pulse, int pattern);
    bit [31:0] r;
    r[31:30] = site[1:0];
    r[29] = 1'b0;
    r[28:22] = stream[6:0];
    r[21:13] = position[8:0];
    r[12:11] = domain[1:0];
    r[10:9] = pulse[1:0];
    r[8:0] = pattern[8:0];
    return r;
  endfunction

  function automatic bit [31:0] cmd_set_stream(int stream, int domain, int length);
    bit [31:0] c = '0;
    c[31:28] = OP_SET_STREAM;
    c[22:16] = stream[6:0];
    c[13:12] = domain[1:0];
    c[9:0] = length[9:0];
    return c;
  endfunction

  function automatic bit [31:0] cmd_set_interleave(int interleave);
    bit [31:0] c = '0;
    c[31:28] = OP_SET_INTERLEAVE;
    c[2:0] = interleave[2:0];
    return c;
  endfunction

  function automatic bit [31:0] cmd_set_capture(int domain, int pulse);
    bit [31:0] c = '0;
    c[31:28] = OP_SET_CAPTURE;
    c[5:4] = domain[1:0];
    c[1:0] = pulse[1:0];
    return c;
  endfunction

  function automatic bit [31:0] cmd_op(bit [3:0] op);
    bit [31:0] c = '0;
    c[31:28] = op;
    return c;
  endfunction

  // One site, fed with every accepted vector and every command in the order the site takes them
  class fal_site_model;
    int site;
    int streams;
    int interleave;
    int length[MAX_STREAMS];
    int domain[MAX_STREAMS];
    int pulse[4];

    int epoch;
    bit window_open;
    int pattern;
    int next_pattern;
    int cycle;

    int vectors;
    int fails_seen;
    int overrun_fails;
    int records;
    int unframed;
    int overrun;
    bit command_error;

    // With timed_counts set, every counter event is also kept with its site cycle, so that a
    // clear can be placed in its own cycle once the bench knows it. A vector's events carry the
    // cycle in which the partition takes it (vector_cycle, set by the bench), and count_delay
    // gives the cycles from there to its count. Records written and words lost come from the
    // bench, which counts written records in `written`, since `records` counts the fails.
    bit timed_counts;
    longint vector_cycle;
    int count_delay[COUNT_KINDS];
    count_event_t count_events[$];
    longint clear_cycle;
    int written;
    int lost_words;
    bit loss;

    fail_expect_t expected[$];

    function new(int site, int streams);
      this.site = site;
      this.streams = streams;
      epoch = 0;
      timed_counts = 0;
      vector_cycle = 0;
      clear_cycle = 0;
      for (int k = 0; k < COUNT_KINDS; k++)
        count_delay[k] = 0;
      reset_state();
    endfunction

    function void reset_state();
      interleave = 4;
      for (int s = 0; s < MAX_STREAMS; s++) begin
        length[s] = 1023;
        domain[s] = 0;
      end
      for (int d = 0; d < 4; d++)
        pulse[d] = 0;
      window_open = 0;
      pattern = 0;
      next_pattern = 0;
      cycle = 0;
      command_error = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      vectors = 0;
      fails_seen = 0;
      overrun_fails = 0;
      records = 0;
      unframed = 0;
      overrun = 0;
      written = 0;
      lost_words = 0;
      loss = 0;
    endfunction

    // site reset: a new epoch, everything back to reset values
    function void site_reset();
      epoch++;
      count_events.delete();
      reset_state();
    endfunction

    function void count_event(int kind, longint cycle, int count);
      count_event_t e;
      if (!timed_counts)
        return;
      e.cycle = cycle;
      e.kind = kind;
      e.count = count;
      count_events.push_back(e);
      if (cycle + count_delay[kind] < clear_cycle)
        return;
      if (kind == COUNT_RECORDS && count > 0)
        written += count;
      if (kind == COUNT_LOST && count > 0) begin
        lost_words = (lost_words + count > 65535) ? 65535 : lost_words + count;
        loss = 1;
      end
    endfunction

    // Counters as a clear in the given cycle leaves them: the clear's own cycle counts.
    function count_state_t counts_from(longint first_cycle);
      count_state_t state = '{default: 0};
      foreach (count_events[i]) begin
        count_event_t e = count_events[i];
        if (e.cycle + count_delay[e.kind] < first_cycle)
          continue;
        if (e.count < 0) begin
          state.unknown = 1;
          continue;
        end
        case (e.kind)
          COUNT_VECTORS: state.vectors += e.count;
          COUNT_FAILS: state.fails += e.count;
          COUNT_OVERRUN_FAILS: state.overrun_fails += e.count;
          COUNT_RECORDS: state.records += e.count;
          COUNT_LOST: begin
            state.lost = (state.lost + e.count > 65535) ? 65535 : state.lost + e.count;
            if (e.count > 0)
              state.loss = 1;
          end
          COUNT_UNFRAMED: state.unframed += e.count;
          COUNT_OVERRUN: state.overrun += e.count;
          default: ;
        endcase
      end
      return state;
    endfunction

    // CLEAR_COUNTERS placed in its cycle, after command() has taken it as a clear of no events.
    // Events far older than the clear are no longer needed.
    function void clear_counters_at(longint cycle);
      count_state_t state = counts_from(cycle);
      vectors = state.vectors;
      fails_seen = state.fails;
      overrun_fails = state.overrun_fails;
      written = state.records;
      lost_words = state.lost;
      unframed = state.unframed;
      overrun = state.overrun;
      loss = state.loss;
      clear_cycle = cycle;
      while (count_events.size() > 0 && count_events[0].cycle < cycle - 4096)
        void'(count_events.pop_front());
    endfunction

    function void command(bit [31:0] cmd);
      case (cmd[31:28])
        OP_SET_STREAM: begin
          if (cmd[22:16] < streams) begin
            length[cmd[22:16]] = cmd[9:0];
            domain[cmd[22:16]] = cmd[13:12];
          end else begin
            command_error = 1;
          end
        end
        OP_SET_INTERLEAVE: begin
          if (cmd[2:0] >= 2 && cmd[2:0] <= streams / 16)
            interleave = cmd[2:0];
          else
            command_error = 1;
        end
        OP_SET_CAPTURE: pulse[cmd[5:4]] = cmd[1:0];
        OP_END_OF_TEST: begin
          if (window_open) begin
            window_open = 0;
            next_pattern = pattern + 2;
          end
        end
        OP_CLEAR_COUNTERS: clear_counters();
        default: command_error = 1;
      endcase
    endfunction

    // STAT word 0 bits 31:16: 0 before the first window, n + 1 once END_OF_TEST has closed pattern n
    function int stat_pattern();
      if (window_open)
        return pattern;
      return (next_pattern > 0) ? next_pattern - 1 : 0;
    endfunction

    function void vector(bit first, bit [15:0] fail, bit [15:0] mask);
      bit [15:0] bits;
      vectors++;
      count_event(COUNT_VECTORS, vector_cycle, 1);
      if (first) begin
        window_open = 1;
        pattern = next_pattern;
        next_pattern = pattern + 1;
        cycle = 0;
      end else if (!window_open) begin
        unframed++;
        count_event(COUNT_UNFRAMED, vector_cycle, 1);
        return;
      end else begin
        cycle++;
      end
      bits = fail & ~mask;
      if (cycle >= WINDOW_CYCLES) begin
        overrun++;
        overrun_fails += $countones(bits);
        count_event(COUNT_OVERRUN, vector_cycle, 1);
        count_event(COUNT_OVERRUN_FAILS, vector_cycle, $countones(bits));
        return;
      end
      fails_seen += $countones(bits);
      count_event(COUNT_FAILS, vector_cycle, $countones(bits));
      for (int c = 0; c < CHANNELS; c++) begin
        if (bits[c]) begin
          fail_expect_t e;
          e.site = site;
          e.epoch = epoch;
          e.cycle = cycle;
          e.channel = c;
          e.stream = 16 * (cycle % interleave) + c;
          e.position = cycle / interleave;
          e.pattern = (e.position < length[e.stream]) ? pattern : pattern + 1;
          e.domain = domain[e.stream];
          e.pulse = pulse[e.domain];
          e.word = cycle / 4;
          e.record = fail_record(site, e.stream, e.position, e.domain, e.pulse, e.pattern);
          expected.push_back(e);
          records++;
        end
      end
    endfunction
  endclass

  // Draws of its own from a seed. The simulator serves $urandom to every process from one
  // generator, so traffic drawn from it would change with the timing of the runs before it.
  class fal_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E37_79B9;
      if (state == 0)
        state = 1;
    endfunction

    function int range(int high, int low = 0);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return low + int'(state % 32'(high - low + 1));
    endfunction
  endclass

  // Completion and deadline of every bitmap word in a stream of vectors on one site, counted in
  // vectors from the first of the stream, which the front end sends one per site cycle. A word of
  // pattern n completes in the cycle after the vector t = 4w + 3 of window n, or after the
  // opening that closes window n when that is shorter. It is due at the first next-pattern fail
  // of window n + 1 in the same word, or else at the opening of pattern n + 2 or a later one, and
  // can no longer be read in that cycle. END_OF_TEST closes its window with the vector that the
  // site takes with it, the words of that pattern and the next complete in the cycle after, and
  // the next opening is pattern n + 2. Words of the last two patterns are never due, because the
  // stream ends in END_OF_TEST.
  class fal_drain_plan;
    int interleave;
    int length[MAX_STREAMS];
    bit first[$];
    bit [15:0] fail[$];
    int close_at[$];

    // Cycles in which the plan's drain reads nothing: after each END_OF_TEST close, from the
    // cycle of an open that drops undrained words, and after the cycle of a word lost to a write
    // of pattern n + 2. The interface's drain loses a cycle there only in some cases, which its
    // group search decides.
    int end_of_test_cycles = 2;
    int open_drop_cycles = 1;
    int lost_write_cycles = 1;

    // every word, with -1 where it never completes or is never due
    int word_pattern[$];
    int word_index[$];
    int word_records[$];
    int word_complete[$];
    int word_due[$];
    bit word_due_write[$];

    // every fail bit, by vector and channel, with its word
    int bit_vector[$];
    int bit_channel[$];
    int bit_word[$];

    // the banks that each vector writes, bit 0 for bank 0
    bit [1:0] bank_written[$];

    // from the last drain(): words lost, and the word read closest to its deadline
    int lost_words[$];
    int tightest_word;
    int tightest_slack;

    function new(fal_site_model site);
      interleave = site.interleave;
      for (int s = 0; s < MAX_STREAMS; s++)
        length[s] = site.length[s];
    endfunction

    function void add(bit opening, bit [15:0] bits);
      first.push_back(opening);
      fail.push_back(bits);
    endfunction

    // END_OF_TEST taken with the last vector added
    function void add_end_of_test();
      close_at.push_back(fail.size() - 1);
    endfunction

    function void analyse();
      int start[$];
      int window_pattern[$];
      int window_end[$];
      int window_complete[$];
      int window_of[int];
      int closed_complete[int];
      bit closing[int];
      int words[string];
      int early[string];
      int window;
      int pattern;
      int next_pattern;
      bit open;
      int t;
      word_pattern.delete();
      word_index.delete();
      word_records.delete();
      word_complete.delete();
      word_due.delete();
      word_due_write.delete();
      bit_vector.delete();
      bit_channel.delete();
      bit_word.delete();
      bank_written.delete();
      foreach (close_at[j])
        closing[close_at[j]] = 1;

      window = -1;
      pattern = 0;
      next_pattern = 0;
      open = 0;
      t = 0;
      foreach (fail[i]) begin
        if (first[i]) begin
          if (open) begin
            window_end[window] = i;
            window_complete[window] = i + 1;
          end
          window++;
          pattern = next_pattern;
          next_pattern = pattern + 1;
          start.push_back(i);
          window_pattern.push_back(pattern);
          window_end.push_back(-1);
          window_complete.push_back(-1);
          window_of[pattern] = window;
          open = 1;
          t = 0;
        end else if (open) begin
          t++;
        end
        bank_written.push_back(2'b00);
        if (!open)
          continue;
        for (int c = 0; c < CHANNELS && t < WINDOW_CYCLES; c++) begin
          int stream;
          int owner;
          string key;
          if (!fail[i][c])
            continue;
          stream = 16 * (t % interleave) + c;
          owner = (t / interleave < length[stream]) ? pattern : pattern + 1;
          bank_written[i][owner % 2] = 1'b1;
          key = $sformatf("%0d/%0d", owner, t / 4);
          if (owner == pattern + 1) begin
            string older = $sformatf("%0d/%0d", pattern - 1, t / 4);
            if (!early.exists(older))
              early[older] = i;
          end
          if (!words.exists(key)) begin
            words[key] = word_pattern.size();
            word_pattern.push_back(owner);
            word_index.push_back(t / 4);
            word_records.push_back(0);
          end
          word_records[words[key]]++;
          bit_vector.push_back(i);
          bit_channel.push_back(c);
          bit_word.push_back(words[key]);
        end
        if (closing.exists(i)) begin
          window_end[window] = i + 1;
          window_complete[window] = i + 1;
          closed_complete[pattern + 1] = i + 1;
          next_pattern = pattern + 2;
          open = 0;
        end
      end

      foreach (word_pattern[k]) begin
        int n = word_pattern[k];
        int w = word_index[k];
        string key = $sformatf("%0d/%0d", n, w);
        int complete = -1;
        int due = -1;
        bit by_write = 0;
        if (window_of.exists(n)) begin
          int v = window_of[n];
          int cycles = ((window_end[v] >= 0) ? window_end[v] : fail.size()) - start[v];
          if (cycles > 4 * w + 3)
            complete = start[v] + 4 * w + 4;
          else
            complete = window_complete[v];
        end else if (closed_complete.exists(n)) begin
          complete = closed_complete[n];
        end
        foreach (start[v])
          if (due < 0 && window_pattern[v] >= n + 2)
            due = start[v];
        if (early.exists(key) && (due < 0 || early[key] < due)) begin
          due = early[key];
          by_write = 1;
        end
        word_complete.push_back(complete);
        word_due.push_back(due);
        word_due_write.push_back(by_write);
      end
    endfunction

    // A plan of the drain of the interface's section Drain deadline, slowed by
    // `cycles_per_record`: completed words of the older pattern first and within a pattern in
    // ascending word order, a read only in a cycle in which no vector writes the word's bank, and
    // after each read the drain waits `cycles_per_record` cycles for every record of the word. It
    // reads nothing in the cycles above. It waits for each word's records before the next read,
    // where the interface's drain reads up to three words ahead of them, and it has no group
    // search and no record registers, so even at 1 it can differ from that drain where words hold
    // more than one record, a loss record is written, the record FIFO is full or one of the events
    // above occurs. The site's run shows whether the site loses a word. Returns the words lost.
    function int drain(int cycles_per_record);
      int order[$];
      bit read[$];
      int earliest[$];
      int due_at[int][$];
      bit blocked[int];
      int head = 0;
      int next_free = 0;
      analyse();
      foreach (close_at[j])
        for (int c = close_at[j] + 1; c <= close_at[j] + end_of_test_cycles; c++)
          blocked[c] = 1;
      lost_words.delete();
      tightest_word = -1;
      tightest_slack = 0;
      foreach (word_complete[k])
        if (word_complete[k] >= 0) begin
          int place = 0;
          while (place < order.size() &&
                 (word_pattern[order[place]] < word_pattern[k] ||
                  word_pattern[order[place]] == word_pattern[k] && word_index[order[place]] < word_index[k]))
            place++;
          order.insert(place, k);
        end
      foreach (order[i]) begin
        read.push_back(0);
        earliest.push_back(0);
        if (word_due[order[i]] >= 0)
          due_at[word_due[order[i]]].push_back(i);
      end

      // earliest completion from each place in the order on, to skip cycles with nothing to read
      for (int i = order.size() - 1; i >= 0; i--)
        earliest[i] = (i + 1 < order.size() && earliest[i + 1] < word_complete[order[i]]) ? earliest[i + 1] :
                      word_complete[order[i]];

      for (int c = 0; c < fail.size(); c++) begin
        int pick = -1;
        if (due_at.exists(c))
          foreach (due_at[c][j])
            if (!read[due_at[c][j]]) begin
              int k = order[due_at[c][j]];
              read[due_at[c][j]] = 1;
              lost_words.push_back(k);
              if (word_due_write[k])
                for (int b = c + 1; b <= c + lost_write_cycles; b++)
                  blocked[b] = 1;
              else
                for (int b = c; b < c + open_drop_cycles; b++)
                  blocked[b] = 1;
            end
        if (c < next_free || blocked.exists(c))
          continue;
        while (head < order.size() && read[head])
          head++;
        if (head >= order.size() || earliest[head] > c)
          continue;
        for (int i = head; i < order.size() && pick < 0; i++)
          if (!read[i] && word_complete[order[i]] <= c)
            pick = i;
        if (pick < 0 || bank_written[c][word_pattern[order[pick]] % 2])
          continue;
        read[pick] = 1;
        next_free = c + cycles_per_record * word_records[order[pick]];
        if (word_due[order[pick]] >= 0 && (tightest_word < 0 || word_due[order[pick]] - c < tightest_slack)) begin
          tightest_word = order[pick];
          tightest_slack = word_due[order[pick]] - c;
        end
      end
      return lost_words.size();
    endfunction

    // Clears one fail bit of each word that the last drain() lost.
    function void remove_lost(fal_random random);
      foreach (lost_words[j]) begin
        int candidates[$];
        int pick;
        foreach (bit_word[i])
          if (bit_word[i] == lost_words[j] && fail[bit_vector[i]][bit_channel[i]])
            candidates.push_back(i);
        if (candidates.size() == 0)
          continue;
        pick = candidates[random.range(candidates.size() - 1)];
        fail[bit_vector[pick]][bit_channel[pick]] = 1'b0;
      end
    endfunction

    function int due_words();
      int count = 0;
      foreach (word_due[k])
        if (word_due[k] >= 0)
          count++;
      return count;
    endfunction
  endclass

  // Matches fail memory records against the models' expectations
  class fal_scoreboard;
    fail_expect_t expected[$];
    int seen[$];
    int index[string];
    int min_epoch[4];
    int last_key[string];
    int observed_count;
    int site_records[4];
    bit [31:0] site_log[4][$];
    int loss_pattern[4][$];
    int loss_words[4][$];
    bit epoch_truncated[string];
    bit word_lost[string];
    int pardon_budget;
    bit loss_allowed;
    int errors;
    int error_prints;

    function new();
      observed_count = 0;
      errors = 0;
      error_prints = 0;
      pardon_budget = 0;
      loss_allowed = 0;
      for (int s = 0; s < 4; s++) begin
        min_epoch[s] = 0;
        site_records[s] = 0;
      end
    endfunction

    function void fail(string text);
      errors++;
      if (error_prints < 30) begin
        $display("BENCH FAIL scoreboard: %s", text);
        error_prints++;
      end
    endfunction

    function string key_of(int site, int epoch, int pattern9, int stream, int position);
      return $sformatf("%0d/%0d/%0d/%0d/%0d", site, epoch, pattern9, stream, position);
    endfunction

    function string group_of(int site, int epoch, int pattern);
      return $sformatf("%0d/%0d/%0d", site, epoch, pattern);
    endfunction

    function void add(fail_expect_t e);
      string k = key_of(e.site, e.epoch, e.pattern % 512, e.stream, e.position);
      if (index.exists(k)) begin
        fail($sformatf("model gives one fail twice: %s", k));
        return;
      end
      index[k] = expected.size();
      expected.push_back(e);
      seen.push_back(0);
    endfunction

    // records of a site epoch that ended in a site reset may stop short, pattern by pattern
    function void truncate_epoch(int site, int epoch);
      epoch_truncated[$sformatf("%0d/%0d", site, epoch)] = 1;
    endfunction

    // a word that a case has shown lost, with its records missing
    function void lose_word(int site, int epoch, int pattern, int word);
      word_lost[$sformatf("%0d/%0d/%0d/%0d", site, epoch, pattern, word)] = 1;
    endfunction

    function bit missing_allowed(fail_expect_t e);
      return epoch_truncated.exists($sformatf("%0d/%0d", e.site, e.epoch)) ||
             word_lost.exists($sformatf("%0d/%0d/%0d/%0d", e.site, e.epoch, e.pattern, e.word));
    endfunction

    function void observe(bit [31:0] r);
      int site = r[31:30];
      observed_count++;
      site_records[site]++;
      site_log[site].push_back(r);
      if (r[29]) begin
        if (r[28:26] != 0 || r[25:18] != 0 || r[17:9] == 0)
          fail($sformatf("malformed event record %08h", r));
        else if (!loss_allowed)
          fail($sformatf("loss record %08h in a run without backlog", r));
        loss_pattern[site].push_back(r[8:0]);
        loss_words[site].push_back(r[17:9]);
        return;
      end
      begin
        int found = -1;
        int epoch_found = -1;
        int stream = r[28:22];
        int position = r[21:13];
        int pattern9 = r[8:0];
        for (int e = min_epoch[site]; e <= min_epoch[site] + 1; e++) begin
          string k = key_of(site, e, pattern9, stream, position);
          if (index.exists(k)) begin
            if (!seen[index[k]]) begin
              found = index[k];
              epoch_found = e;
              break;
            end else if (found < 0) begin
              found = -2 - index[k];
            end
          end
        end
        if (found == -1) begin
          fail($sformatf("record %08h (site %0d stream %0d position %0d pattern %0d) is not expected",
                         r, site, stream, position, pattern9));
          return;
        end
        if (found <= -2) begin
          fail($sformatf("record %08h (site %0d stream %0d position %0d pattern %0d) reported twice",
                         r, site, stream, position, pattern9));
          return;
        end
        begin
          fail_expect_t e = expected[found];
          string g;
          int order;
          if (r != e.record)
            fail($sformatf("record %08h differs from expected %08h (domain or pulse)", r, e.record));
          seen[found] = 1;
          min_epoch[site] = epoch_found;
          g = group_of(site, e.epoch, e.pattern);
          order = e.cycle * 16 + e.channel;
          if (last_key.exists(g) && last_key[g] >= order)
            fail($sformatf("site %0d pattern %0d: record of cycle %0d channel %0d leaves after cycle %0d channel %0d",
                           site, e.pattern, e.cycle, e.channel, last_key[g] / 16, last_key[g] % 16));
          last_key[g] = order;
        end
      end
    endfunction

    function int expected_count();
      return expected.size();
    endfunction

    function int seen_count();
      int n = 0;
      foreach (seen[i])
        n += seen[i];
      return n;
    endfunction

    // Missing words must be covered by loss records naming their pattern or a later one.
    // stat_lost gives STAT word 4 of each site, or -1 where it was not read.
    function void final_check(int stat_lost[4]);
      int missing_plain;
      missing_plain = 0;

      // words lost whole or drained whole
      begin
        int word_seen[string];
        int word_missing[string];
        foreach (expected[i]) begin
          fail_expect_t e = expected[i];
          string w = $sformatf("%0d/%0d/%0d/%0d", e.site, e.epoch, e.pattern, e.word);
          if (epoch_truncated.exists($sformatf("%0d/%0d", e.site, e.epoch)))
            continue;
          if (seen[i])
            word_seen[w] = 1;
          else
            word_missing[w] = 1;
        end
        foreach (word_missing[w])
          if (word_seen.exists(w) && pardon_budget == 0)
            fail($sformatf("word %s (site/epoch/pattern/word) was reported in part", w));
      end

      // records cut short by a site reset: a prefix of each pattern in cycle and channel order
      begin
        int first_missing[string];
        foreach (expected[i]) begin
          fail_expect_t e = expected[i];
          string g = group_of(e.site, e.epoch, e.pattern);
          int order = e.cycle * 16 + e.channel;
          if (!epoch_truncated.exists($sformatf("%0d/%0d", e.site, e.epoch)))
            continue;
          if (!seen[i] && (!first_missing.exists(g) || first_missing[g] > order))
            first_missing[g] = order;
        end
        foreach (expected[i]) begin
          fail_expect_t e = expected[i];
          string g = group_of(e.site, e.epoch, e.pattern);
          if (!epoch_truncated.exists($sformatf("%0d/%0d", e.site, e.epoch)))
            continue;
          if (seen[i] && first_missing.exists(g) && e.cycle * 16 + e.channel > first_missing[g])
            fail($sformatf("site %0d epoch %0d pattern %0d: record of cycle %0d channel %0d seen after a gap at the reset",
                           e.site, e.epoch, e.pattern, e.cycle, e.channel));
        end
      end

      for (int site = 0; site < 4; site++) begin
        int missing[int];
        int reported[int];
        bit open_ended[int];
        int total_missing = 0;
        int total_reported = 0;
        foreach (expected[i]) begin
          fail_expect_t e = expected[i];
          if (e.site != site || seen[i])
            continue;
          if (missing_allowed(e))
            continue;
          missing_plain++;
        end
        if (!loss_allowed)
          continue;

        // missing words by pattern, against loss records by named pattern (last epoch only)
        begin
          bit counted[string];
          foreach (expected[i]) begin
            fail_expect_t e = expected[i];
            string w = $sformatf("%0d/%0d/%0d", e.epoch, e.pattern, e.word);
            if (e.site != site || seen[i] || counted.exists(w))
              continue;
            if (epoch_truncated.exists($sformatf("%0d/%0d", site, e.epoch)))
              continue;
            counted[w] = 1;
            missing[e.pattern] = missing.exists(e.pattern) ? missing[e.pattern] + 1 : 1;
            total_missing++;
          end
        end
        for (int i = 0; i < loss_pattern[site].size(); i++) begin
          int p = loss_pattern[site][i];
          reported[p] = reported.exists(p) ? reported[p] + loss_words[site][i] : loss_words[site][i];
          if (loss_words[site][i] == 511)
            open_ended[p] = 1;
          total_reported += loss_words[site][i];
        end
        for (int q = 0; q < 512; q++) begin
          int need = 0;
          int have = 0;
          bit unbounded = 0;
          foreach (missing[p])
            if (p >= q)
              need += missing[p];
          foreach (reported[p])
            if (p >= q) begin
              have += reported[p];
              if (open_ended.exists(p))
                unbounded = 1;
            end
          if (need > have && !unbounded) begin
            fail($sformatf("site %0d: %0d words of pattern %0d or later are missing, loss records cover %0d",
                           site, need, q, have));
            break;
          end
        end
        if (stat_lost[site] >= 0) begin
          if (total_missing > stat_lost[site])
            fail($sformatf("site %0d: %0d words missing, STAT word 4 counts %0d lost", site, total_missing, stat_lost[site]));
          // below 511 lost words no loss record can have saturated, so the counts add up exactly
          if ((open_ended.num() == 0 || stat_lost[site] < 511) && total_reported != stat_lost[site])
            fail($sformatf("site %0d: loss records sum to %0d words, STAT word 4 counts %0d", site, total_reported, stat_lost[site]));
        end
        $display("scoreboard: site %0d missing words %0d, loss records %0d words, STAT lost %0d",
                 site, total_missing, total_reported, stat_lost[site]);
      end

      if (!loss_allowed && missing_plain > pardon_budget)
        fail($sformatf("%0d expected records missing (allowed %0d)", missing_plain, pardon_budget));
      if (missing_plain > 0 && (!loss_allowed || pardon_budget > 0))
        report_missing(5);
    endfunction

    function void report_missing(int limit);
      int n = 0;
      foreach (expected[i]) begin
        fail_expect_t e = expected[i];
        if (seen[i] || missing_allowed(e))
          continue;
        if (n < limit)
          $display("scoreboard: missing site %0d epoch %0d pattern %0d cycle %0d channel %0d (%08h)",
                   e.site, e.epoch, e.pattern, e.cycle, e.channel, e.record);
        n++;
      end
    endfunction
  endclass

endpackage
