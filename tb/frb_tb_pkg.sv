package frb_tb_pkg;

  typedef struct {
    int          gap;
    int          kind;
    logic [47:0] payload;
    int          beats;
    int          serial;
  } frame_t;

  typedef struct {
    logic [63:0] record;
    logic [63:0] alternate;
    bit          has_alternate;
    bit          optional;
    bit          lost_by_drop;
    int          group;
    int          flag_rule;
    int          serial;
  } expect_t;

  localparam int FRAME_EVENT = 0;
  localparam int FRAME_CONFIG = 1;
  localparam int FRAME_BARRIER = 2;
  localparam int FRAME_CUT = 4;
  localparam int FRAME_END = 15;

  localparam int FLAG_CLEAR = 0;
  localparam int FLAG_SET = 1;
  localparam int FLAG_ANY = 2;

  localparam int CONTEXT_EXACT = 0;
  localparam int CONTEXT_NONE = 1;
  localparam int CONTEXT_EITHER = 2;

  localparam logic [3:0] OP_WRITE_REGISTER = 4'd1;
  localparam logic [3:0] OP_PROGRAM_LOW = 4'd2;
  localparam logic [3:0] OP_PROGRAM_HIGH = 4'd3;
  localparam logic [3:0] OP_START = 4'd4;
  localparam logic [3:0] OP_STOP = 4'd5;
  localparam logic [3:0] OP_SOFT_RESET = 4'd6;
  localparam logic [3:0] OP_STATUS = 4'd7;

  localparam int I_VEC = 0;
  localparam int I_RPT = 1;
  localparam int I_SCAN = 2;
  localparam int I_LOOP = 3;
  localparam int I_ENDLOOP = 4;
  localparam int I_CALL = 7;
  localparam int I_RET = 8;
  localparam int I_JUMP = 9;
  localparam int I_HALT = 15;

  localparam logic [11:0] REG_PORT_ENABLE = 12'h000;
  localparam logic [11:0] REG_LAG = 12'h001;

  localparam int DROPPED_BIT = 58;
  localparam int BACKPRESSURE_BIT = 50;
  localparam int MAX_ERRORS = 12;

  localparam logic [63:0] CARE_IDLE = 64'h03C0_0000_0000_0000;
  localparam logic [63:0] CARE_RUNNING = 64'h0020_0000_0000_0000;
  localparam logic [63:0] CARE_PROGRAM_ERROR = 64'h0010_0000_0000_0000;
  localparam logic [63:0] CARE_CONFIG_ERROR = 64'h0008_0000_0000_0000;
  localparam logic [63:0] CARE_FLAGS = CARE_IDLE | CARE_RUNNING | CARE_PROGRAM_ERROR | CARE_CONFIG_ERROR;
  localparam logic [63:0] CARE_COUNTERS = 64'h0000_FFFF_FFFF_FFFF;

  function automatic logic [63:0] status_word(logic [3:0] idle, bit running, bit program_error, bit config_error,
                                              logic [31:0] dropped, logic [15:0] nocontext, bit backpressure = 1'b0);
    return {2'd2, 4'd0, idle, running, program_error, config_error, backpressure, 2'd0, dropped, nocontext};
  endfunction

  function automatic logic [63:0] instruction(int opcode, int vector, int count, int target);
    logic [63:0] word;
    word = '0;
    word[63:60] = opcode[3:0];
    word[59:40] = vector[19:0];
    word[39:16] = count[23:0];
    word[8:0] = target[8:0];
    return word;
  endfunction

  function automatic bit same_record(logic [63:0] a, logic [63:0] b);
    a[DROPPED_BIT] = 1'b0;
    b[DROPPED_BIT] = 1'b0;
    return a == b;
  endfunction

  function automatic string show_record(logic [63:0] record);
    return $sformatf("%016h (kind %0d port %0d nocontext %0d dropped %0d)", record, record[63:62], record[61:60],
                     record[59], record[58]);
  endfunction

  function automatic logic [63:0] pack_record(int port, bit nocontext, logic [15:0] mask, logic [1:0] span_kind,
                                              logic [19:0] vector, logic [9:0] iteration, logic [9:0] index,
                                              logic [31:0] cycle);
    logic [63:0] record;
    int          count;
    int          low;
    int          high;
    record = '0;
    count = $countones(mask);
    low = -1;
    high = -1;
    for (int i = 0; i < 16; i++) begin
      if (mask[i]) begin
        if (low < 0)
          low = i;
        high = i;
      end
    end
    if (count <= 2) begin
      record[63:62] = 2'd0;
      record[47:42] = 6'(16 * port + low);
      if (count == 2) begin
        record[54] = 1'b1;
        record[53:48] = 6'(16 * port + high);
      end
    end else begin
      record[63:62] = 2'd1;
      record[57:42] = mask;
    end
    record[61:60] = 2'(port);
    if (nocontext) begin
      record[59] = 1'b1;
      record[41:8] = {2'b00, cycle};
    end else begin
      record[41:40] = span_kind;
      record[39:20] = vector;
      record[19:10] = iteration;
      record[9:0] = index;
    end
    return record;
  endfunction

  function automatic logic [63:0] nocontext_record(int port, longint cycle, logic [15:0] mask);
    return pack_record(port, 1'b1, mask, 2'd0, 20'd0, 10'd0, 10'd0, cycle[31:0]);
  endfunction

  class frb_bench;

    string   test_name = "workload";
    int      error_count = 0;

    // stimulus random numbers, independent of the simulator's seed
    int unsigned random_state = 32'h1234_5679;

    // frames waiting for each port's driver
    frame_t  frame_queue [4][$];
    int      next_serial = 1;
    realtime sent_time [int];
    int      status_requested = 0;

    // directed flow program, spans inside an optional loop and then JUMP 0 or HALT
    int      program_kind [$];
    int      program_vector [$];
    int      program_count [$];
    int      program_passes = 0;
    bit      program_halts = 0;
    longint  program_body = 0;
    longint  port_cycle [4];

    // records
    expect_t expected [4][$];
    int      group_gap_used [int];
    bit      group_gap_required [int];
    int      next_group = 1;
    int      records_received [4];
    int      records_lost [4];
    int      first_gap_at [4];
    int      nocontext_seen [4];
    realtime last_flagged_seen [4];
    logic [63:0] status_records [$];
    int      status_received = 0;
    int      link_records = 0;
    realtime last_record_time = 0.0;
    realtime record_times [$];
    int      record_ports [$];
    realtime port_record_times [4][$];
    bit      measure_port_times = 0;
    bit      trace = 0;

    function new();
      for (int p = 0; p < 4; p++) begin
        port_cycle[p] = 0;
        records_received[p] = 0;
        records_lost[p] = 0;
        first_gap_at[p] = -1;
        nocontext_seen[p] = 0;
        last_flagged_seen[p] = -1.0e12;
      end
    endfunction

    // reporting
    // $finish ends the run after the current time step, so the caller's remaining code still runs
    function void fail(string message);
      error_count++;
      $display("ERROR: %s", message);
      $display("BENCH FAIL: %s (test %s, %0.1f ns)", message, test_name, $realtime);
      $finish;
    endfunction

    function void error(string message);
      error_count++;
      $display("ERROR: %0.1f ns: %s", $realtime, message);
      if (error_count >= MAX_ERRORS)
        fail($sformatf("%0d errors", error_count));
    endfunction

    function void note(string message);
      $display("%0.1f ns: %s", $realtime, message);
    endfunction

    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    function logic [15:0] random_mask();
      logic [15:0] mask;
      int          first;
      int          second;
      case (next_random() % 5)
        0: mask = 16'h1 << (next_random() % 16);
        1: begin
          first = int'(next_random() % 16);
          second = (first + 1 + int'(next_random() % 15)) % 16;
          mask = (16'h1 << first) | (16'h1 << second);
        end
        2: mask = 16'hFFFF;
        3: mask = 16'(next_random()) | 16'h0111;
        default: mask = (16'h1 << (next_random() % 16)) | (16'h1 << (next_random() % 16));
      endcase
      return mask;
    endfunction

    // frames
    function frame_t make_frame(int kind, logic [47:0] payload, int gap);
      frame_t frame;
      frame.kind = kind;
      frame.payload = payload;
      frame.gap = gap;
      frame.beats = 6;
      frame.serial = 0;
      return frame;
    endfunction

    function void push_frame(int port, int kind, logic [47:0] payload, int gap);
      frame_queue[port].push_back(make_frame(kind, payload, gap));
    endfunction

    function void flush_frames();
      for (int p = 0; p < 4; p++)
        frame_queue[p].delete();
    endfunction

    function void configure(logic [3:0] opcode, logic [11:0] address, logic [31:0] data, int gap = 0);
      push_frame(0, FRAME_CONFIG, {opcode, address, data}, gap);
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data);
      configure(OP_WRITE_REGISTER, address, data);
    endfunction

    function void write_instruction(int address, logic [63:0] word);
      configure(OP_PROGRAM_LOW, 12'h000, word[31:0]);
      configure(OP_PROGRAM_HIGH, address[11:0], word[63:32]);
    endfunction

    function void start_run(int address = 0);
      configure(OP_START, address[11:0], 32'h0);
    endfunction

    function void stop_run();
      configure(OP_STOP, 12'h000, 32'h0);
    endfunction

    function void soft_reset(logic [4:0] targets, int gap = 0);
      configure(OP_SOFT_RESET, 12'h000, {27'h0, targets}, gap);
    endfunction

    function void request_status(int gap = 0);
      status_requested++;
      configure(OP_STATUS, 12'h000, 32'h0, gap);
    endfunction

    // flow program model
    function void define_program(int passes, bit halts);
      program_kind.delete();
      program_vector.delete();
      program_count.delete();
      program_passes = passes;
      program_halts = halts;
      program_body = 0;
    endfunction

    function void add_span(int kind, int vector, int count);
      program_kind.push_back(kind);
      program_vector.push_back(vector);
      program_count.push_back(count);
      program_body += count;
    endfunction

    // records stay unique over a round of 1000 passes, so a lost event can never be taken for a later one
    function void short_program(int base = 'h10000);
      define_program(1000, 0);
      add_span(I_VEC, base, 40);
      add_span(I_RPT, base + 'h1000, 24);
      add_span(I_SCAN, base + 'h2000, 50);
      add_span(I_VEC, base + 'h3000, 30);
    endfunction

    function void long_program(int base = 'h20000);
      define_program(1000, 0);
      add_span(I_VEC, base, 1500);
      add_span(I_RPT, base + 'h10000, 700);
      add_span(I_SCAN, base + 'h20000, 1000);
      add_span(I_VEC, base + 'h30000, 900);
    endfunction

    function void load_program(int base = 0);
      int address;
      address = base;
      if (program_passes > 0) begin
        write_instruction(address, instruction(I_LOOP, 0, program_passes, 0));
        address++;
      end
      foreach (program_kind[i]) begin
        write_instruction(address, instruction(program_kind[i], program_vector[i], program_count[i], 0));
        address++;
      end
      if (program_passes > 0) begin
        write_instruction(address, instruction(I_ENDLOOP, 0, 0, 0));
        address++;
      end
      if (program_halts)
        write_instruction(address, instruction(I_HALT, 0, 0, 0));
      else
        write_instruction(address, instruction(I_JUMP, 0, 0, base));
    endfunction

    function longint program_round();
      return program_body * (program_passes > 0 ? program_passes : 1);
    endfunction

    // the span that holds cycle, and its start
    function int span_of(longint cycle, output longint start);
      longint position;
      position = (cycle % program_round()) % program_body;
      start = cycle - position;
      foreach (program_count[i]) begin
        if (position < program_count[i])
          return i;
        position -= program_count[i];
        start += program_count[i];
      end
      return 0;
    endfunction

    // start of the span that lies ahead spans after the one holding cycle
    function longint span_start(longint cycle, int ahead);
      longint start;
      longint ignored;
      void'(span_of(cycle, start));
      for (int i = 0; i < ahead; i++)
        start += program_count[span_of(start, ignored)];
      return start;
    endfunction

    // a cycle at random inside the span that lies ahead spans after the one holding cycle
    function longint cycle_in_span(longint cycle, int ahead);
      longint start;
      longint ignored;
      start = span_start(cycle, ahead);
      return start + random_range(0, program_count[span_of(start, ignored)] - 1);
    endfunction

    function logic [63:0] context_record(int port, longint cycle, logic [15:0] mask);
      longint      start;
      longint      offset;
      int          span;
      int          iteration;
      int          kind;
      logic [19:0] vector;
      logic [9:0]  index;
      if (program_halts && cycle >= program_round())
        return nocontext_record(port, cycle, mask);
      span = span_of(cycle, start);
      offset = cycle - start;
      iteration = program_passes > 0 ? int'(((cycle % program_round()) / program_body) % 1024) : 0;
      kind = program_kind[span];
      vector = 20'(program_vector[span]);
      index = 10'd0;
      if (kind == I_VEC)
        vector = 20'(longint'(program_vector[span]) + offset);
      else
        index = 10'(offset);
      return pack_record(port, 1'b0, mask, 2'(kind), vector, 10'(iteration), index, cycle[31:0]);
    endfunction

    // expected records
    function expect_t make_expect(logic [63:0] record);
      expect_t entry;
      entry.record = record;
      entry.alternate = '0;
      entry.has_alternate = 0;
      entry.optional = 0;
      entry.lost_by_drop = 0;
      entry.group = 0;
      entry.flag_rule = record[DROPPED_BIT] ? FLAG_SET : FLAG_CLEAR;
      entry.serial = 0;
      return entry;
    endfunction

    // one event frame, and the record that it must give
    function void send_event(int port, longint cycle, logic [15:0] mask, int gap = 0,
                             int context_rule = CONTEXT_EXACT, int group = 0, bit optional = 0, bit lost_by_drop = 0,
                             int flag_rule = FLAG_CLEAR);
      expect_t entry;
      frame_t  frame;
      frame = make_frame(FRAME_EVENT, {cycle[31:0], mask}, gap);
      frame.serial = next_serial++;
      frame_queue[port].push_back(frame);
      if (mask == 16'h0)
        return;
      if (context_rule == CONTEXT_NONE)
        entry = make_expect(nocontext_record(port, cycle, mask));
      else
        entry = make_expect(context_record(port, cycle, mask));
      if (context_rule == CONTEXT_EITHER) begin
        entry.alternate = nocontext_record(port, cycle, mask);
        entry.has_alternate = 1;
      end
      entry.group = group;
      entry.optional = optional;
      entry.lost_by_drop = lost_by_drop;
      entry.flag_rule = flag_rule;
      entry.serial = frame.serial;
      expected[port].push_back(entry);
    endfunction

    function void send_marker(int port, longint cycle, int gap = 0);
      push_frame(port, FRAME_EVENT, {cycle[31:0], 16'h0}, gap);
    endfunction

    function void traffic(int port, int events, int step_low, int step_high, int gap_low, int gap_high,
                          int context_rule = CONTEXT_EXACT, int group = 0, bit optional = 0, bit lost_by_drop = 0,
                          int flag_rule = FLAG_CLEAR);
      for (int i = 0; i < events; i++) begin
        port_cycle[port] += random_range(step_low, step_high);
        send_event(port, port_cycle[port], random_mask(), random_range(gap_low, gap_high), context_rule, group,
                   optional, lost_by_drop, flag_rule);
      end
    endfunction

    // the same cycles on every port, so the ports' horizons stay one step apart
    function void lockstep_traffic(int events, int step_low, int step_high, int gap);
      int step;
      for (int i = 0; i < events; i++) begin
        step = random_range(step_low, step_high);
        for (int p = 0; p < 4; p++) begin
          port_cycle[p] += step;
          send_event(p, port_cycle[p], random_mask(), gap);
        end
      end
    endfunction

    function void align_cycles(longint cycle);
      for (int p = 0; p < 4; p++)
        port_cycle[p] = cycle;
    endfunction

    function longint latest_cycle();
      longint latest;
      latest = port_cycle[0];
      for (int p = 1; p < 4; p++)
        if (port_cycle[p] > latest)
          latest = port_cycle[p];
      return latest;
    endfunction

    // a group whose events sat in a FIFO that a reset cleared must show its gap
    function int new_group(bit gap_required = 0);
      group_gap_used[next_group] = 0;
      group_gap_required[next_group] = gap_required;
      return next_group++;
    endfunction

    function void check_required_gaps(string what);
      foreach (group_gap_required[g]) begin
        if (group_gap_required[g] && group_gap_used[g] == 0)
          error($sformatf("%s: no record was lost from group %0d", what, g));
        group_gap_required[g] = 0;
      end
    endfunction

    // the records still expected from port may be lost as one contiguous run
    function void pending_into_group(int port, int group);
      foreach (expected[port][i])
        if (expected[port][i].group == 0 && !expected[port][i].optional)
          expected[port][i].group = group;
    endfunction

    function bit skippable(expect_t entry);
      if (entry.optional)
        return 1;
      if (entry.group != 0 && group_gap_used[entry.group] == 0)
        return 1;
      return 0;
    endfunction

    function realtime sent_of(expect_t entry);
      if (entry.serial != 0 && sent_time.exists(entry.serial))
        return sent_time[entry.serial];
      return $realtime;
    endfunction

    function int pending_mandatory(int port);
      int count;
      count = 0;
      foreach (expected[port][i])
        if (!skippable(expected[port][i]))
          count++;
      return count;
    endfunction

    function int all_pending_mandatory();
      return pending_mandatory(0) + pending_mandatory(1) + pending_mandatory(2) + pending_mandatory(3);
    endfunction

    function void show_pending();
      for (int p = 0; p < 4; p++) begin
        if (expected[p].size() != 0)
          $display("  port %0d: %0d records outstanding (%0d mandatory), next %s", p, expected[p].size(),
                   pending_mandatory(p), show_record(expected[p][0].record));
      end
    endfunction

    // the optional records that never came are counted as lost
    function void forget_expected();
      for (int p = 0; p < 4; p++) begin
        records_lost[p] += expected[p].size();
        expected[p].delete();
      end
    endfunction

    function void chip_reset_seen();
      forget_expected();
      status_requested = status_received;
      for (int p = 0; p < 4; p++)
        nocontext_seen[p] = 0;
    endfunction

    function logic [15:0] nocontext_tally();
      return {4'(nocontext_seen[3]), 4'(nocontext_seen[2]), 4'(nocontext_seen[1]), 4'(nocontext_seen[0])};
    endfunction

    function void check_event_record(logic [63:0] record);
      int      port;
      int      found;
      bit      drop_gap;
      realtime first_lost_sent;
      expect_t entry;
      port = int'(record[61:60]);
      found = -1;
      foreach (expected[port][i]) begin
        if (same_record(record, expected[port][i].record) ||
            (expected[port][i].has_alternate && same_record(record, expected[port][i].alternate))) begin
          found = i;
          break;
        end
        if (!skippable(expected[port][i]))
          break;
      end

      if (found < 0) begin
        if (expected[port].size() == 0)
          error($sformatf("port %0d: unexpected record %s", port, show_record(record)));
        else
          error($sformatf("port %0d: record %s, expected %s", port, show_record(record),
                          show_record(expected[port][0].record)));
        return;
      end

      drop_gap = 0;
      first_lost_sent = 0.0;
      for (int i = 0; i < found; i++) begin
        entry = expected[port].pop_front();
        if (i == 0)
          first_lost_sent = sent_of(entry);
        if (entry.lost_by_drop)
          drop_gap = 1;
        if (entry.group != 0)
          group_gap_used[entry.group] = 1;
      end
      records_lost[port] += found;
      entry = expected[port].pop_front();
      if (drop_gap && first_gap_at[port] < 0)
        first_gap_at[port] = records_received[port];
      records_received[port]++;
      if (record[59])
        nocontext_seen[port]++;

      // drops are merged into an earlier notice that is still in flight, which it is at most until its record leaves
      if (drop_gap) begin
        if (!record[DROPPED_BIT] && first_lost_sent > last_flagged_seen[port])
          error($sformatf("port %0d: record %s follows %0d lost events without the dropped flag", port,
                          show_record(record), found));
      end else if (entry.flag_rule == FLAG_SET && !record[DROPPED_BIT]) begin
        error($sformatf("port %0d: record %s lacks the dropped flag", port, show_record(record)));
      end else if (entry.flag_rule == FLAG_CLEAR && record[DROPPED_BIT]) begin
        error($sformatf("port %0d: record %s carries the dropped flag with no drop before it", port,
                        show_record(record)));
      end
      if (record[DROPPED_BIT])
        last_flagged_seen[port] = $realtime;
    endfunction

    function void take_record(logic [63:0] record);
      if (trace)
        note($sformatf("record %s", show_record(record)));
      link_records++;
      last_record_time = $realtime;
      record_times.push_back($realtime);
      record_ports.push_back(record[63:62] == 2'd2 ? 4 : int'(record[61:60]));
      if (record[63:62] == 2'd2) begin
        status_records.push_back(record);
        status_received++;
        return;
      end
      if (record[63:62] == 2'd3) begin
        error($sformatf("record of kind 3: %016h", record));
        return;
      end
      if (measure_port_times)
        port_record_times[record[61:60]].push_back($realtime);
      check_event_record(record);
    endfunction

    // four ports that all wait for the arbiter take turns
    function void check_rotation(int first, int last);
      int seen;
      if (last + 4 > record_ports.size()) begin
        error($sformatf("%0d records on the link, %0d needed for the rotation check", record_ports.size(), last + 4));
        return;
      end
      for (int i = first; i <= last; i++) begin
        seen = 0;
        for (int k = 0; k < 4; k++)
          seen |= 1 << record_ports[i + k];
        if (seen != 'hF) begin
          error($sformatf("link records %0d to %0d come from ports %0d %0d %0d %0d, not one from each", i, i + 3,
                          record_ports[i], record_ports[i + 1], record_ports[i + 2], record_ports[i + 3]));
          return;
        end
      end
    endfunction

    // link throughput over the busiest run of records
    function real link_mrecords_per_s(int span);
      real best;
      real rate;
      int  count;
      count = record_times.size();
      if (count < 2)
        return 0.0;
      if (span > count)
        span = count;
      best = 0.0;
      for (int i = 0; i + span - 1 < count; i++) begin
        rate = 1000.0 * (span - 1) / (record_times[i + span - 1] - record_times[i]);
        if (rate > best)
          best = rate;
      end
      return best;
    endfunction

    // a case folder of tests/cases
    function void load_case(string name);
      logic [67:0] lines [8192];
      logic [63:0] records [8193];
      string       letters;
      string       path;
      int          file;
      int          count;
      frame_t      frame;
      letters = "abcd";
      for (int p = 0; p < 4; p++) begin
        path = $sformatf("tests/cases/%s/frames_%s.hex", name, letters.substr(p, p));
        file = $fopen(path, "r");
        if (file == 0)
          fail($sformatf("cannot read %s", path));
        $fclose(file);
        for (int i = 0; i < 8192; i++)
          lines[i] = 'x;
        $readmemh(path, lines);
        count = 0;
        frame = make_frame(FRAME_END, 48'h0, 0);
        for (int i = 0; i < 8192; i++) begin
          frame = make_frame(int'(lines[i][51:48]), lines[i][47:0], int'(lines[i][67:52]));
          if ($isunknown(lines[i]) || !(frame.kind inside {FRAME_EVENT, FRAME_CONFIG, FRAME_BARRIER, FRAME_END}))
            fail($sformatf("%s line %0d: %h is no frame", path, i + 1, lines[i]));
          frame_queue[p].push_back(frame);
          count++;
          if (frame.kind == FRAME_END)
            break;
        end
        if (frame.kind != FRAME_END)
          fail($sformatf("%s has no end line", path));

        path = $sformatf("tests/cases/%s/records_%s.hex", name, letters.substr(p, p));
        file = $fopen(path, "r");
        if (file == 0)
          fail($sformatf("cannot read %s", path));
        $fclose(file);
        for (int i = 0; i < 8193; i++)
          records[i] = '1;
        $readmemh(path, records);
        for (int i = 0; i < 8193; i++) begin
          if (records[i] === '1)
            break;
          if ($isunknown(records[i]))
            fail($sformatf("%s line %0d is no record", path, i + 1));
          expected[p].push_back(make_expect(records[i]));
        end
        note($sformatf("case %s, port %0d: %0d frame lines, %0d records", name, p, count, expected[p].size()));
      end
    endfunction

  endclass

endpackage
