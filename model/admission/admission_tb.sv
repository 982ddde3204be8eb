// First-write bound and receive rate of the front end

module admission_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         rx_valid;
  logic [255:0] rx_data;
  logic [9:0]   rx_stream;
  logic         rx_first;
  logic         rx_last;
  logic [4:0]   rx_offset;
  logic [5:0]   rx_bytes;
  logic [15:0]  rx_length;
  logic         check_pass;
  logic [3:0]   check_error;
  logic [4:0]   descriptor_lane;
  logic         lane_known;
  logic         cpl_ready;
  logic         wr_ready;
  logic         rx_ready;
  logic         starting;
  logic         no_write_start;
  logic         drain_first;
  logic         first_write;
  logic         write_issue;
  logic         finish;
  logic         wr_valid;

  admission_cluster dut (.*);

  always #0.5 clk = ~clk;

  // The output stage and the completion queue drain within this many cycles
  // once wr_ready and cpl_ready are both high again
  localparam int SETTLE = 8;

  // A residual miss may pass the limit by at most the two entries by which
  // the completion queue can stand above its room threshold
  localparam int RESIDUAL_MARGIN = 2;

  // Segments as sent
  typedef struct {
    int beats;
    int offset;
    int length;
    int last_bytes;
    bit is_tagged;
    bit last_flag;
    bit pass;
    int lane;
    bit known;
    int gap;
    bit [63:0] pauses;
    int pause;
  } segment_t;

  // Cycles in which wr_ready, cpl_ready or both are held low
  typedef struct {
    int from;
    int to;
    bit wr;
    bit cpl;
  } stretch_t;

  segment_t segments [$];
  segment_t alphabet [$];
  stretch_t stretches [$];
  int       accepted_at [$];
  int       resolved_at [$];
  int       shown_at [$];
  int       reach [$];
  bit       excused [$];
  bit       judged [$];
  bit       residual [$];
  int       taken_at [$];
  int       cycle;
  int       worst;
  int       worst_excused;
  int       worst_residual;
  longint   residual_count;
  int       residual_lists;
  bit       list_residual;
  longint   lists;
  longint   checked;
  longint   judged_count;
  int       failures;
  int       pressure;
  bit       pause_lists;
  bit       backlog_lists;
  bit       directed;
  int       beats_taken;
  int       first_beat_cycle;
  int       last_beat_cycle;
  bit       trace;

  // Build a segment of a class: beats, header place (0 at byte 0, 1 across
  // the first two beats, 2 at byte 16, which the port takes for straddling
  // although a tagged header ends in the first beat), host lane 31 or the
  // payload's own lane, tagged, L, kind (0 passes,
  // 1 fails a check, 2 ends 40 bytes short of rx_length, 3 carries 3 bytes
  // more), a last beat with one byte, and idle cycles before it
  function automatic segment_t shape(int beats, int straddle, bit lane_high, bit is_tagged, bit last_flag,
                                     int kind, bit partial, int gap);
    segment_t s;
    int header;
    int carried;
    header = is_tagged ? 14 : 18;
    s.beats = beats;
    s.offset = straddle == 1 ? (is_tagged ? 20 : 16) : (straddle == 2 ? 16 : 0);
    carried = 32 * beats - s.offset - (partial ? 31 : 0);
    if (beats == 1 && partial) carried = header + 1;
    s.last_bytes = carried - (32 * (beats - 1) - s.offset);
    s.is_tagged = is_tagged;
    s.last_flag = last_flag;
    s.pass = kind != 1;
    s.length = carried;
    if (kind == 2) s.length = carried + 40;
    if (kind == 3) s.length = carried - 3 > header ? carried - 3 : header;
    s.lane = lane_high ? 31 : (s.offset + header) % 32;
    s.known = 1'b1;
    s.gap = gap;
    s.pauses = '0;
    s.pause = 0;
    return s;
  endfunction

  // Build a tagged segment from its payload size and host lane
  function automatic segment_t sized(int payload, int lane, int gap);
    segment_t s;
    s.offset = 0;
    s.length = payload + 14;
    s.beats = (s.length + 31) / 32;
    s.last_bytes = s.length - 32 * (s.beats - 1);
    s.is_tagged = 1'b1;
    s.last_flag = 1'b0;
    s.pass = 1'b1;
    s.lane = lane;
    s.known = 1'b1;
    s.gap = gap;
    s.pauses = '0;
    s.pause = 0;
    return s;
  endfunction

  // Count the bytes that a segment's beats carry
  function automatic int bytes_carried(segment_t s);
    return s.beats == 1 ? s.last_bytes : 32 * (s.beats - 1) - s.offset + s.last_bytes;
  endfunction

  // Beat that carries the last byte of a segment's first write, -1 if it
  // has none. The payload ends at rx_length or at the last byte carried,
  // whichever comes first.
  function automatic int write_beat(segment_t s);
    int header;
    int payload;
    int first_bytes;
    header = s.is_tagged ? 14 : 18;
    payload = (s.length < bytes_carried(s) ? s.length : bytes_carried(s)) - header;
    if (payload <= 0) return -1;
    first_bytes = payload < 32 - s.lane ? payload : 32 - s.lane;
    return (s.offset + header + first_bytes - 1) / 32;
  endfunction

  // Build a five-beat segment at byte 8 whose rx_length ends in its second
  // beat, so that its only write is also its last, with the source pausing
  // after that beat
  function automatic segment_t overlong(bit is_tagged, int lane);
    segment_t s;
    s.beats = 5;
    s.offset = 8;
    s.last_bytes = 32;
    s.is_tagged = is_tagged;
    s.last_flag = 1'b1;
    s.pass = 1'b1;
    s.length = is_tagged ? 30 : 38;
    s.lane = lane;
    s.known = 1'b1;
    s.gap = 0;
    s.pauses = '0;
    s.pauses[3] = 1'b1;
    s.pause = 6;
    if (!is_tagged) begin
      s.pauses[4] = 1'b1;
      s.pause = 3;
    end
    return s;
  endfunction

  // Pause the source inside a segment now and then, and let rx_length end
  // well inside the bytes carried now and then
  function automatic segment_t interrupt(segment_t s);
    int header;
    if (s.beats > 1 && $urandom_range(0, 1)) begin
      for (int beat = 1; beat < s.beats && beat < 64; beat++)
        if ($urandom_range(0, 3) == 0) s.pauses[beat] = 1'b1;
      if (s.pauses == 0) s.pauses[6'($urandom_range(1, s.beats - 1))] = 1'b1;
      s.pause = $urandom_range(0, 7) == 0 ? $urandom_range(9, 24) : $urandom_range(1, 8);
    end
    if (s.beats > 2 && $urandom_range(0, 7) == 0) begin
      header = s.is_tagged ? 14 : 18;
      s.length = header + $urandom_range(1, 40);
      if (s.length >= bytes_carried(s)) s.length = bytes_carried(s) - 1;
    end
    return s;
  endfunction

  // Hold wr_ready, cpl_ready or both low for one to four stretches of 1 to
  // 150 cycles that start within the list's span
  task automatic add_backlogs(int span);
    int count;
    count = $urandom_range(1, 4);
    for (int i = 0; i < count; i++) begin
      stretch_t stretch;
      int       which;
      stretch.from = $urandom_range(0, span);
      stretch.to = stretch.from + ($urandom_range(0, 1) ? $urandom_range(0, 19) : $urandom_range(0, 149));
      which = $urandom_range(0, 2);
      stretch.wr = which != 1;
      stretch.cpl = which != 0;
      stretches.push_back(stretch);
    end
  endtask

  // Drive one beat of a segment
  task automatic present(segment_t s, int beat);
    logic [255:0] data;
    data = '0;
    rx_valid = 1'b1;
    rx_first = beat == 0;
    rx_last = beat == s.beats - 1;
    rx_offset = 5'(s.offset);
    rx_length = 16'(s.length);
    rx_bytes = rx_last ? 6'(s.last_bytes) : (rx_first ? 6'(32 - s.offset) : 6'd32);
    rx_stream = '0;
    for (int i = 0; i < 32; i++) begin
      int position;
      position = 32 * beat + i - s.offset;
      if (position == 0) data[8*i +: 8] = {s.is_tagged, s.last_flag, 6'b000001};
      if (position == 1) data[8*i +: 8] = 8'h40;
      if (position == 13) data[8*i +: 8] = 8'(s.lane);
    end
    rx_data = data;
  endtask

  // Print a list with its outcome
  task automatic show_list();
    foreach (segments[i]) begin
      $display("  segment %0d: beats %0d offset %0d bytes %0d length %0d tagged %0d L %0d pass %0d lane %0d gap %0d, accepted %0d, first write issued %0d, first wr_valid %0d",
               i, segments[i].beats, segments[i].offset, bytes_carried(segments[i]), segments[i].length, segments[i].is_tagged, segments[i].last_flag,
               segments[i].pass, segments[i].lane, segments[i].gap, accepted_at[i], resolved_at[i], shown_at[i]);
      if (residual[i]) $display("    residual miss");
      if (segments[i].pauses != 0) begin
        string paused_beats;
        paused_beats = "";
        for (int beat = 1; beat < 64; beat++)
          if (segments[i].pauses[beat]) paused_beats = {paused_beats, $sformatf(" %0d", beat)};
        if (excused[i]) paused_beats = {paused_beats, ", excused"};
        $display("    pause of %0d cycles before beat%s", segments[i].pause, paused_beats);
      end
    end
    foreach (stretches[i]) begin
      string inputs;
      inputs = stretches[i].wr ? "wr_ready" : "";
      if (stretches[i].cpl) inputs = {inputs, stretches[i].wr ? " and " : "", "cpl_ready"};
      $display("  %s low in cycles %0d to %0d", inputs, stretches[i].from, stretches[i].to);
    end
  endtask

  // Send the list from reset, offering each beat as soon as the one before
  // it is taken and its pause is over, and check each segment's first write
  task automatic run_list(output bit failed);
    int next;
    int beat;
    int gap_left;
    int started;
    int decided;
    int finished;
    int headers;
    int idle;
    int owners [$];
    bit stalled;
    int last_low;
    failed = 1'b0;
    list_residual = 1'b0;
    accepted_at.delete();
    resolved_at.delete();
    shown_at.delete();
    reach.delete();
    excused.delete();
    judged.delete();
    residual.delete();
    taken_at.delete();
    foreach (segments[i]) begin
      accepted_at.push_back(-1);
      resolved_at.push_back(-1);
      shown_at.push_back(-1);
      reach.push_back(write_beat(segments[i]));
      excused.push_back(1'b0);
      judged.push_back(1'b0);
      residual.push_back(1'b0);
    end
    rst_n = 1'b0;
    rx_valid = 1'b0;
    wr_ready = 1'b1;
    cpl_ready = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    next = 0;
    beat = 0;
    started = 0;
    decided = 0;
    finished = 0;
    headers = 0;
    idle = 0;
    cycle = 0;
    stalled = 1'b0;
    last_low = -1;
    gap_left = segments.size() != 0 ? segments[0].gap : 0;
    beats_taken = 0;
    first_beat_cycle = -1;
    while (idle < 40) begin

      // Apply the list's backlogs
      if (stretches.size() != 0) begin
        wr_ready = 1'b1;
        cpl_ready = 1'b1;
        foreach (stretches[i])
          if (cycle >= stretches[i].from && cycle <= stretches[i].to) begin
            if (stretches[i].wr) wr_ready = 1'b0;
            if (stretches[i].cpl) cpl_ready = 1'b0;
          end
      end

      rx_valid = 1'b0;
      if (next < segments.size()) begin
        if (gap_left > 0) gap_left--;
        else present(segments[next], beat);
      end
      #0.2;

      // Decide each header with its segment's check result and lane
      if (dut.header_valid && headers < segments.size()) begin
        check_pass = segments[headers].pass;
        check_error = segments[headers].pass ? 4'd0 : 4'd9;
        descriptor_lane = 5'(segments[headers].lane);
        lane_known = segments[headers].known;
        headers++;
      end

      // Follow the port
      if (rx_valid && rx_ready) begin
        if (rx_first) begin
          accepted_at[next] = cycle;
          if (first_beat_cycle < 0) first_beat_cycle = cycle;
        end
        beats_taken++;
        last_beat_cycle = cycle;
        if (directed) taken_at.push_back(cycle);
        if (rx_last) begin
          next++;
          beat = 0;
          if (next < segments.size()) gap_left = segments[next].gap;
        end else begin
          beat++;
          if (beat < 64 && segments[next].pauses[beat]) begin
            gap_left = segments[next].pause;
            if (beat <= reach[next]) excused[next] = 1'b1;
          end
        end
      end

      // Note the first write or the drop of each segment
      if (no_write_start || drain_first || first_write) begin
        int index;
        index = starting ? started : started - 1;
        if (resolved_at[index] < 0) resolved_at[index] = cycle;
      end

      // Time each segment's first write at wr_valid. Writes reach the port
      // in the order they issue.
      if (wr_valid && !stalled) begin
        int owner;
        owner = owners.size() != 0 ? owners.pop_front() : -2;
        if (owner == -2) begin
          $display("cycle %0d: wr_valid without an issued write", cycle);
          failed = 1'b1;
        end else if (owner >= 0) begin
          int latency;
          shown_at[owner] = cycle;
          latency = cycle - accepted_at[owner];
          checked++;
          if (pressure == 0 && !excused[owner] && last_low < accepted_at[owner]) begin
            judged[owner] = 1'b1;
            judged_count++;
            if (latency > worst) worst = latency;
            if (latency > 14 && latency <= 14 + RESIDUAL_MARGIN && last_low >= 0 && accepted_at[owner] - last_low <= SETTLE) begin
              residual[owner] = 1'b1;
              list_residual = 1'b1;
              residual_count++;
              if (latency > worst_residual) worst_residual = latency;
              $display("segment %0d: first wr_valid %0d cycles after its first beat, residual, taken %0d cycles after backpressure",
                       owner, latency, accepted_at[owner] - last_low);
            end else if (latency > 14) begin
              failed = 1'b1;
              $display("segment %0d: first wr_valid %0d cycles after its first beat", owner, latency);
            end
          end else if (pressure == 0 && latency > worst_excused) begin
            worst_excused = latency;
          end
        end
      end
      stalled = wr_valid && !wr_ready;
      if (!wr_ready || !cpl_ready) last_low = cycle;
      if (write_issue) begin
        int index;
        index = starting ? started : started - 1;
        owners.push_back(first_write ? index : -1);
      end

      // Check that no queue overruns
      if (dut.decision_valid) decided++;
      if (finish) finished++;
      if (decided - finished > 8 || dut.u_place.decision_count > 4'd8 || dut.u_place.end_count > 5'd16
          || dut.u_place.done_count > 3'd4 || dut.u_completion.queue_count > 3'd4) begin
        $display("queue overrun at cycle %0d: %0d decided and unfinished, %0d queued decisions, %0d ends, %0d done, %0d completions",
                 cycle, decided - finished, dut.u_place.decision_count, dut.u_place.end_count, dut.u_place.done_count,
                 dut.u_completion.queue_count);
        failed = 1'b1;
      end

      if (trace)
        $display("%4d push %0d first %0d last %0d ready %0d | issue %0d header %0d place %0d | issued %0d header %0d decision %0d | start %0d write %0d first %0d finish %0d hold %0d | wr_valid %0d wr_ready %0d cpl_ready %0d",
                 cycle, rx_valid && rx_ready, rx_first, rx_last, rx_ready, dut.u_align.model_now.issue,
                 dut.u_align.model_now.header, dut.u_align.model_now.place, dut.u_align.issue, dut.header_valid,
                 dut.decision_valid, starting, write_issue, first_write, finish, dut.placement_hold, wr_valid, wr_ready, cpl_ready);
      if (starting) started++;
      idle = next >= segments.size() && finished == segments.size() && !wr_valid ? idle + 1 : 0;
      @(posedge clk);
      #0.1;
      cycle++;
      if (pressure != 0) begin
        wr_ready = $urandom_range(0, 99) >= pressure;
        cpl_ready = $urandom_range(0, 99) >= pressure;
      end
      if (cycle > 20000 + 1000 * segments.size()) begin
        $display("no progress after %0d cycles: %0d of %0d segments taken, %0d finished", cycle, next, segments.size(), finished);
        failed = 1'b1;
        break;
      end
    end
    foreach (resolved_at[i])
      if (resolved_at[i] < 0 && !failed) begin
        $display("segment %0d has neither a first write nor a drop", i);
        failed = 1'b1;
      end
    if (owners.size() != 0 && !failed) begin
      $display("%0d issued writes never reached wr_valid", owners.size());
      failed = 1'b1;
    end
    lists++;
  endtask

  // Count failed and residual lists and show the first few of each
  task automatic note_list(bit failed, longint index);
    if (failed) begin
      failures++;
      if (failures <= 3) begin
        $display("list %0d failed", index);
        show_list();
      end
    end
    if (list_residual) begin
      residual_lists++;
      if (residual_lists <= 3 && !(failed && failures <= 3)) begin
        $display("list %0d has residual misses", index);
        show_list();
      end
    end
  endtask

  // Every list of the given depth over an alphabet of classes
  task automatic run_exhaustive(string set, int depth, int part, int parts);
    longint total;
    bit     failed;
    alphabet.delete();
    if (set == "shapes")
      for (int beats = 1; beats <= 4; beats++)
        for (int straddle = 0; straddle <= (beats > 1 ? 2 : 0); straddle++)
          for (int lane_high = 0; lane_high <= 1; lane_high++)
            alphabet.push_back(shape(beats, straddle, lane_high, 1'b1, 1'b1, 0, 1'b0, 0));
    if (set == "errors")
      for (int beats = 1; beats <= 3; beats++)
        for (int straddle = 0; straddle <= (beats > 1 ? 1 : 0); straddle++)
          for (int lane_high = 0; lane_high <= 1; lane_high++)
            for (int kind = 0; kind <= 3; kind++)
              alphabet.push_back(shape(beats, straddle, lane_high, 1'b1, kind != 0 || lane_high, kind, 1'b0, 0));
    if (set == "gaps")
      for (int beats = 1; beats <= 4; beats++)
        for (int lane_high = 0; lane_high <= 1; lane_high++)
          for (int gap = 0; gap <= 2; gap++)
            alphabet.push_back(shape(beats, 1'b0, lane_high, gap != 1, 1'b0, 0, gap == 2, gap));
    if (set == "pauses") begin
      // Tagged at its own lane, tagged at lane 31 with L and a short last
      // beat, and untagged; without a pause, with one before beat 1 and
      // with a longer one before the last beat
      for (int beats = 1; beats <= 4; beats++)
        for (int variant = 0; variant <= 2; variant++)
          for (int place = 0; place <= (beats > 1 ? 2 : 0); place++) begin
            segment_t s;
            s = shape(beats, 1'b0, variant == 1, variant != 2, variant == 1, 0, variant == 1, variant);
            if (place == 1) begin
              s.pauses[1] = 1'b1;
              s.pause = 1;
            end
            if (place == 2) begin
              s.pauses[beats - 1] = 1'b1;
              s.pause = 4;
            end
            alphabet.push_back(s);
          end
      alphabet.push_back(overlong(1'b1, 0));
      alphabet.push_back(overlong(1'b0, 0));
    end
    if (alphabet.size() == 0) begin
      $display("unknown alphabet %s", set);
      failures++;
      return;
    end
    total = 1;
    for (int i = 0; i < depth; i++) total *= alphabet.size();
    $display("exhaustive %s: %0d classes, depth %0d, %0d lists, part %0d of %0d", set, alphabet.size(), depth, total, part, parts);
    for (longint index = part; index < total; index += parts) begin
      longint code;
      code = index;
      segments.delete();
      for (int i = 0; i < depth; i++) begin
        segments.push_back(alphabet[code % alphabet.size()]);
        code /= alphabet.size();
      end
      run_list(failed);
      note_list(failed, index);
      if ((index / parts) % 500000 == 0) $display("  %0d lists, worst %0d", lists, worst);
    end
  endtask

  // Lists of random classes, sizes and lanes
  task automatic run_random(int count, int only, int size);
    bit failed;
    for (int list = 0; list < count; list++) begin
      int length;
      int span;
      length = size > 0 ? size : 2 + $urandom_range(0, 10);
      span = 0;
      segments.delete();
      for (int i = 0; i < length; i++) begin
        segment_t s;
        int beats;
        beats = $urandom_range(0, 3) == 0 ? 1 : $urandom_range(1, 5);
        if ($urandom_range(0, 15) == 0) beats = $urandom_range(6, 64);
        s = shape(beats, beats > 1 && $urandom_range(0, 3) == 0 ? $urandom_range(1, 2) : 0, $urandom_range(0, 1), $urandom_range(0, 3) != 0,
                  $urandom_range(0, 1), $urandom_range(0, 7) == 0 ? $urandom_range(1, 3) : 0, $urandom_range(0, 1),
                  $urandom_range(0, 2) == 0 ? $urandom_range(1, 3) : 0);
        if ($urandom_range(0, 1)) s.lane = $urandom_range(0, 31);
        s.known = $urandom_range(0, 3) != 0;
        if (beats > 1 && $urandom_range(0, 1)) begin
          s.offset = $urandom_range(0, 31);
          s.last_bytes = $urandom_range(1, 32);
          s.length = 32 * (beats - 1) - s.offset + s.last_bytes;
          if (s.length < 19) begin
            s.length = 19;
            s.last_bytes = s.length - 32 * (beats - 1) + s.offset;
          end
        end
        if (pause_lists) s = interrupt(s);
        span += s.gap + s.beats + s.pause * $countones(s.pauses);
        segments.push_back(s);
      end
      stretches.delete();
      if (backlog_lists) add_backlogs(span + 20);
      if (only >= 0 && list != only) continue;
      run_list(failed);
      note_list(failed, list);
      if (list % 100000 == 0) $display("  %0d lists, worst %0d", lists, worst);
    end
  endtask

  // Back-to-back segments of one size, each needing one write per beat
  task automatic run_rate(int beats, bit is_tagged, real least);
    bit  failed;
    real rate;
    segments.delete();
    for (int i = 0; i < 120; i++) segments.push_back(shape(beats, 1'b0, 1'b0, is_tagged, 1'b0, 0, 1'b0, 0));
    run_list(failed);
    rate = real'(beats_taken) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("rate %0d-beat %s segments: %0.3f beats per cycle, %0.2f cycles per segment",
             beats, is_tagged ? "tagged" : "untagged", rate, real'(beats) / rate);
    if (rate < least) begin
      $display("rate below %0.2f", least);
      failed = 1'b1;
    end
    note_list(failed, beats);
  endtask

  // Run a directed list whose first segment's beats must be taken as
  // planned, from the first cycle in which the port is ready after reset,
  // and whose target segment must be judged
  task automatic run_directed(string name, int target);
    bit failed;
    int planned;
    run_list(failed);
    planned = 0;
    for (int beat = 0; beat < segments[0].beats; beat++) begin
      if (beat > 0) planned += 1 + (beat < 64 && segments[0].pauses[beat] ? segments[0].pause : 0);
      if (beat >= taken_at.size() || taken_at[beat] != 1 + planned) begin
        $display("%s: beat %0d of segment 0 not taken at cycle %0d as planned", name, beat, 1 + planned);
        failed = 1'b1;
        break;
      end
    end
    $display("%s: cycles counted from segment 0's first beat", name);
    foreach (stretches[i])
      $display("  wr_ready %0d and cpl_ready %0d in cycles %0d to %0d", !stretches[i].wr, !stretches[i].cpl,
               stretches[i].from - 1, stretches[i].to - 1);
    foreach (segments[i]) begin
      string verdict;
      verdict = "judged";
      if (!judged[i]) verdict = excused[i] ? "excused by its own pause" : "excused by backpressure";
      else if (residual[i]) verdict = "judged, residual miss";
      $display("  segment %0d: first beat taken at cycle %0d, first wr_valid at cycle %0d, %0d cycles, %s", i,
               accepted_at[i] - 1, shown_at[i] - 1, shown_at[i] - accepted_at[i], verdict);
    end
    if (!judged[target]) begin
      $display("%s: segment %0d was not judged", name, target);
      failed = 1'b1;
    end
    if (failed) $display("%s: list failed", name);
    note_list(failed, lists - 1);
  endtask

  initial begin
    string mode;
    string set;
    int    depth;
    int    part;
    int    parts;
    int    count;
    int    seed;
    int    only;
    int    size;
    int    lane;
    bit    failed;
    check_pass = 1'b1;
    check_error = 4'd0;
    lane_known = 1'b0;
    descriptor_lane = '0;
    worst = 0;
    worst_excused = 0;
    worst_residual = 0;
    residual_count = 0;
    residual_lists = 0;
    lists = 0;
    checked = 0;
    judged_count = 0;
    failures = 0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("mode=%s", mode)) mode = "random";
    if (!$value$plusargs("alphabet=%s", set)) set = "shapes";
    if (!$value$plusargs("depth=%d", depth)) depth = 4;
    if (!$value$plusargs("part=%d", part)) part = 0;
    if (!$value$plusargs("parts=%d", parts)) parts = 1;
    if (!$value$plusargs("count=%d", count)) count = 1000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("only=%d", only)) only = -1;
    if (!$value$plusargs("segments=%d", size)) size = 0;
    if (!$value$plusargs("pressure=%d", pressure)) pressure = 0;
    if (!$value$plusargs("lane=%d", lane)) lane = 0;
    pause_lists = $test$plusargs("pauses");
    backlog_lists = $test$plusargs("backlogs");
    void'($urandom(seed));

    case (mode)
      "exhaustive": run_exhaustive(set, depth, part, parts);
      "random": run_random(count, only, size);
      "rate": begin
        // One beat per cycle on tagged segments, one header per two cycles
        // on one-beat ones; untagged segments are reported
        run_rate(1, 1'b1, 0.5);
        for (int beats = 2; beats <= 5; beats++) run_rate(beats, 1'b1, 1.0);
        for (int beats = 2; beats <= 5; beats++) run_rate(beats, 1'b0, 1.0);
      end
      "burst": begin
        // One-beat segments behind a segment that needs one write more than
        // it has beats, as offered to the port
        segments.delete();
        segments.push_back(sized(21, 14, 0));
        segments.push_back(sized(42, 14, 0));
        segments.push_back(sized(54, 14, 0));
        segments.push_back(sized(6, 14, 2));
        segments.push_back(sized(76, 24, 0));
        for (int i = 0; i < 3; i++) segments.push_back(sized(3, 14, 0));
        run_list(failed);
        show_list();
        note_list(failed, 0);
      end
      "paused": begin
        // A long segment whose writes pile up behind wr_ready, then a
        // one-beat segment, with and without a pause early in the long one
        directed = 1'b1;
        for (int pause = 1; pause >= 0; pause--) begin
          segment_t long_segment;
          segment_t short_segment;
          stretch_t stretch;
          long_segment = sized(3186, 19, 0);
          long_segment.last_flag = 1'b1;
          if (pause) begin
            long_segment.pauses[4] = 1'b1;
            long_segment.pause = 6;
          end
          short_segment = sized(8, 16, 0);
          short_segment.offset = 2;
          short_segment.last_flag = 1'b1;
          segments.delete();
          segments.push_back(long_segment);
          segments.push_back(short_segment);
          // Place the backlog at cycles 20 to 129 of segment 0, whose
          // first beat is taken in cycle 1, the first with rx_ready
          stretch.from = 21;
          stretch.to = 130;
          stretch.wr = 1'b1;
          stretch.cpl = 1'b0;
          stretches.delete();
          stretches.push_back(stretch);
          run_directed(pause ? "paused, with the pause" : "paused, without the pause", 1);
        end
      end
      "overlong": begin
        // A segment that carries more than rx_length, pausing after the
        // beat that ends its only write
        directed = 1'b1;
        for (int is_tagged = 1; is_tagged >= 0; is_tagged--) begin
          segments.delete();
          stretches.delete();
          segments.push_back(overlong(is_tagged, lane));
          run_directed(is_tagged ? "overlong, tagged" : "overlong, untagged", 0);
        end
      end
      default: begin
        $display("unknown mode %s", mode);
        failures++;
      end
    endcase

    $display("%s: %0d lists, %0d first writes, %0d judged, worst first write %0d cycles, worst excused %0d cycles, %0d residual misses, worst residual %0d cycles, %0d lists failed",
             mode, lists, checked, judged_count, worst, worst_excused, residual_count, worst_residual, failures);
    if (failures == 0 && lists != 0) $display("ADMISSION PASS");
    else $display("ADMISSION FAIL");
    $finish;
  end

endmodule
