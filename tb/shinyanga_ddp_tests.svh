// Shinyanga-DDP testbench runs

  //--------------------------------------------------------------------------
  // Background traffic on streams that a test does not inspect
  //--------------------------------------------------------------------------

  int     background_tagged[$];
  int     background_untagged[$];
  int     background_largest = 1500;
  longint background_sent = 0;

  task automatic background_segment();
    ddp_segment s;
    region_info_t info;
    int payload;
    int offset;
    payload = $urandom_range(background_largest);
    offset = $urandom_range(31);
    if (background_untagged.size() == 0 || (background_tagged.size() > 0 && roll(50))) begin
      info = regions[$urandom_range(regions.size() - 1)];
      s = tagged_segment(background_tagged[$urandom_range(background_tagged.size() - 1)], info,
                         pick_offset(info, payload, $urandom_range(31)), payload, roll(70), offset);
    end else
      untagged_message(background_untagged[$urandom_range(background_untagged.size() - 1)], payload, offset,
                       $urandom_range(31), $urandom_range(64), s);
    rx_queue.push_back(s);
    background_sent++;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (background_on && !rx_hold && rx_queue.size() < 3) background_segment();
    end
  end

  task automatic background_stop();
    background_on = 1'b0;
    wait_sent();
  endtask

  task automatic background_start(int percent_ready);
    background_tagged = tagged_streams;
    background_untagged = untagged_streams;
    wr_ready_percent = percent_ready;
    cpl_ready_percent = percent_ready;
    background_on = 1'b1;
  endtask

  task automatic wait_posts();
    while (post_queue.size() > 0 || posts_accepted < posts_queued) @(posedge clk);
  endtask

  // Post a descriptor at the ring head for a message of length bytes
  task automatic post_head(int stream, int length, int line_offset, bit phase_matches);
    descriptor_t d;
    d = random_entry();
    d.phase = phase_matches ? plan[stream].ring_phase : !plan[stream].ring_phase;
    d.address = {1'b0, 31'($urandom), $urandom};
    d.address[4:0] = 5'(line_offset);
    d.length = length;
    d.wr_id = 16'($urandom);
    post_descriptor((plan[stream].ring_base + plan[stream].ring_head) % 1024, d);
  endtask

  // Forbid the host bytes past the buffer of the descriptor posted last
  function automatic void forbid_past_buffer(string what);
    descriptor_t d;
    forbidden_t range;
    d = post_queue[$].data;
    range.low = d.address + 64'(d.length);
    range.high = range.low + 64'd16384;
    range.from_cycle = cycle;
    range.what = what;
    forbidden.push_back(range);
  endfunction

  // Send a failing segment, then one that its stream must drop
  task automatic error_case(int stream, ddp_segment s, region_info_t good, ref int failed[$]);
    ddp_segment follow;
    send(s);
    follow = tagged_segment(stream, good, pick_offset(good, 64, 0), $urandom_range(64), 1'b1, $urandom_range(31));
    follow.gap_before = $urandom_range(2);
    send(follow);
    failed.push_back(stream);
  endtask

  task automatic derive_region(region_info_t base, output region_info_t info);
    info = base;
    info.index = allocate_region_index();
  endtask

  //--------------------------------------------------------------------------
  // One-beat segments back to back behind short ones
  //--------------------------------------------------------------------------

  int unsigned burst_state;

  // Draw burst shapes from a generator of their own, so that every run that
  // sends bursts with the same seed sends the same ones
  function automatic int burst_range(int high, int low);
    burst_state ^= burst_state << 13;
    burst_state ^= burst_state >> 17;
    burst_state ^= burst_state << 5;
    return low + int'(burst_state % 32'(high - low + 1));
  endfunction

  task automatic open_stream_in_bank(int bank, output int stream);
    do stream = $urandom_range(1023, 1); while (stream_used[stream] || stream % 4 != bank);
    stream_used[stream] = 1'b1;
    open_stream(stream, domain, 0, 0, 1'b1, -1);
  endtask

  // Send bursts of tagged segments of two streams in one region, each header
  // at byte 0: shorts segments of 0 to 100 payload bytes, or one to eight
  // when shorts is 0, then two to eight one-beat ones, offered back to back
  // from a quiet pipeline. Every other burst places its segments at host
  // line offsets 28 to 31, so that most of them need a write more than they
  // have beats. With shorts 0 the first burst is 3, 2, 4, 2, 1 and 2 beats
  // and three one-beat segments, the last with 3 payload bytes. Return the
  // largest first-write latency.
  task automatic send_bursts(int count, int shorts, string what, output longint largest);
    ddp_segment burst[$];
    ddp_segment s;
    region_info_t info;
    int streams[2];
    int listed_payload[$];
    int listed_offset[$];
    int short_count;
    int ones;
    int payload;
    int line_offset;
    bit listed;
    string accepted;

    listed_payload = '{64, 42, 96, 29, 5, 48, 18, 12, 3};
    listed_offset = '{25, 31, 29, 16, 1, 29, 28, 29, 27};
    burst_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0193);
    if (burst_state == 0) burst_state = 1;
    info = regions[0];
    open_stream_in_bank(0, streams[0]);
    open_stream_in_bank(1, streams[1]);
    wait_sent();
    largest = 0;
    for (int b = 0; b < count; b++) begin
      burst.delete();
      scoreboard.latency_largest = 0;
      listed = b == 0 && shorts == 0;
      short_count = listed ? 6 : shorts > 0 ? shorts : burst_range(8, 1);
      ones = listed ? 3 : burst_range(8, 2);
      for (int i = 0; i < short_count + ones; i++) begin
        payload = i < short_count ? burst_range(100, 0) : burst_range(18, 1);
        line_offset = burst_range(31, b % 2 == 1 ? 28 : 0);
        if (listed) begin
          payload = listed_payload[i];
          line_offset = listed_offset[i];
        end
        s = tagged_segment(streams[i % 2], info, pick_offset(info, payload, line_offset), payload,
                           1'(burst_range(1, 0)), 0);
        if (i == 0) s.gap_before = 40;
        send(s);
        burst.push_back(s);
      end
      drain(what);
      if (scoreboard.latency_largest > largest) largest = scoreboard.latency_largest;

      // Show the first burst as the port took it, against the first beat of its last segment
      if (listed) begin
        accepted = "";
        foreach (burst[i]) accepted = {accepted, $sformatf(" %0d", burst[i].accept_cycle - burst[$].accept_cycle)};
        note($sformatf("%s: first burst taken at cycles%s, its last first write at %0d", what, accepted,
                       burst[$].first_write_cycle - burst[$].accept_cycle));
      end
    end
    note($sformatf("%s: %0d bursts, largest first-write latency %0d", what, count, largest));
  endtask

  // Offer one-beat segments behind one that needs a write more than its
  // beats, each first beat at a fixed cycle counted from the first beat of
  // the last one, C, and let the port take them when it can. Two streams in
  // one region, header at byte 0: 21 payload bytes in two beats at host
  // offset 28, 42 and 54 bytes in two and three beats and a one-beat segment
  // of 6, each at its offset in the beat, 76 bytes in three beats at host
  // offset 24 (four writes), then three one-beat segments of one write.
  // Return the largest first-write latency.
  task automatic send_burst_case(string what, output longint largest);
    ddp_segment burst[$];
    ddp_segment s;
    region_info_t info;
    int streams[2];
    int offers[$];
    int payloads[$];
    int line_offsets[$];
    int writes[$];
    longint start;
    string accepted;
    string written;

    offers = '{-16, -14, -12, -7, -6, -2, -1, 0};
    payloads = '{21, 42, 54, 6, 76, 12, 9, 3};
    line_offsets = '{28, 14, 14, 14, 24, 0, 0, 0};
    writes = '{2, 2, 3, 1, 4, 1, 1, 1};
    info = regions[0];
    open_stream_in_bank(0, streams[0]);
    open_stream_in_bank(1, streams[1]);
    drain(what);
    start = cycle + 40;
    foreach (offers[i]) begin
      s = tagged_segment(streams[i % 2], info, pick_offset(info, payloads[i], line_offsets[i]), payloads[i], 1'b1, 0);
      if (lines(line_offsets[i], payloads[i]) != writes[i])
        fail($sformatf("bench: %s needs %0d writes, meant %0d", s.describe(), lines(line_offsets[i], payloads[i]),
                       writes[i]));
      s.offer_cycle = start + offers[i];
      send(s);
      burst.push_back(s);
    end
    drain(what);

    // Show the cycles of the first beats and first writes from C's first beat
    accepted = "";
    written = "";
    largest = 0;
    foreach (burst[i]) begin
      accepted = {accepted, $sformatf(" %0d", burst[i].accept_cycle - burst[$].accept_cycle)};
      written = {written, $sformatf(" %0d", burst[i].first_write_cycle - burst[$].accept_cycle)};
      if (burst[i].first_write_cycle - burst[i].accept_cycle > largest)
        largest = burst[i].first_write_cycle - burst[i].accept_cycle;
    end
    note($sformatf("%s: first beats taken at cycles%s, first writes at%s, largest first-write latency %0d", what,
                   accepted, written, largest));
  endtask

  //--------------------------------------------------------------------------
  // Short segments back to back, one write per beat
  //--------------------------------------------------------------------------

  // Send 120 segments each of two, three, four and five beats on eight
  // streams, header at byte 0 and the payload placed at its offset in the
  // beat: tagged through TO, untagged through the descriptor address. Print
  // the rate of each size from the first beat of the 21st segment to the
  // last beat, and return the lowest.
  task automatic short_segment_rates(bit with_tag, output real lowest, output string slowest);
    ddp_segment batch[$];
    ddp_segment s;
    region_info_t info;
    int streams[$];
    int header;
    int payload;
    longint beats;
    longint span;
    real rate;
    string kind;
    string name;

    header = with_tag ? TAGGED_HEADER : UNTAGGED_HEADER;
    streams = with_tag ? tagged_streams : untagged_streams;
    if (with_tag) kind = "tagged";
    else kind = "untagged";
    lowest = 2.0;
    slowest = "";
    for (int size = 2; size <= 5; size++) begin
      batch.delete();
      for (int i = 0; i < 120; i++) begin
        payload = $urandom_range(32 * size - header, 32 * (size - 1) - header + 1);
        if (with_tag) begin
          info = regions[$urandom_range(regions.size() - 1)];
          s = tagged_segment(streams[i % 8], info, pick_offset(info, payload, header), payload, roll(50), 0);
        end else untagged_message(streams[i % 8], payload, 0, header, $urandom_range(64), s);
        if (s.beats() != size || lines(header, payload) != size)
          fail($sformatf("bench: %s is not %0d beats of one write each", s.describe(), size));
        batch.push_back(s);
      end
      wait_posts();
      foreach (batch[i]) send(batch[i]);
      name = $sformatf("short%0d_rx_beats_per_cycle", size);
      if (!with_tag) name = {"untagged_", name};
      drain($sformatf("%s: %s", test_name, name));
      beats = 0;
      for (int i = 20; i < batch.size(); i++) beats += batch[i].beats();
      span = batch[$].last_beat_cycle - batch[20].accept_cycle + 1;
      rate = real'(beats) / real'(span);
      note($sformatf("%s: %0d-beat %s segments, %0d beats in %0d cycles", test_name, size, kind, beats, span));
      $display("FIGURE %s %0.4f", name, rate);
      if (rate < lowest) begin
        lowest = rate;
        slowest = name;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Sustained long segments, aligned or one write over the beats
  //--------------------------------------------------------------------------

  task automatic test_workload(bit unaligned);
    ddp_segment batch[$];
    ddp_segment s;
    region_info_t info;
    int kinds[$];
    int messages [1024];
    real rate;
    longint span;
    longint latency;
    longint burst_latency;
    real lowest;
    real short_rate;
    real figure;
    string slowest;
    string short_name;

    foreach (messages[i]) messages[i] = 0;
    environment(8, 8, 4, 32'h0001_0000);
    note($sformatf("%s: %0d table writes to set up", test_name, table_writes));

    // Every rx_offset with both headers, in random order
    for (int i = 0; i < (unaligned ? 64 : 128); i++) kinds.push_back(i % 64);
    kinds.shuffle();
    foreach (kinds[i]) begin
      bit with_tag;
      int offset;
      int header;
      int payload;
      int beat_offset;
      int line_offset;
      with_tag = kinds[i] >= 32;
      header = with_tag ? TAGGED_HEADER : UNTAGGED_HEADER;
      if (!unaligned) begin
        offset = kinds[i] % 32;
        payload = $urandom_range(2048, 256);
        beat_offset = (offset + header) % 32;
        line_offset = $urandom_range(beat_offset);
      end else begin
        int shift;
        int reach;
        offset = $urandom_range(30 - header);
        beat_offset = offset + header;
        line_offset = $urandom_range(31, beat_offset + 1);
        shift = line_offset - beat_offset;
        reach = $urandom_range(32, 33 - shift);
        payload = 32 * $urandom_range(60, 8) + reach - beat_offset;
      end
      if (with_tag) begin
        info = regions[$urandom_range(regions.size() - 1)];
        s = tagged_segment(tagged_streams[$urandom_range(tagged_streams.size() - 1)], info,
                           pick_offset(info, payload, line_offset), payload, roll(50), offset);
      end else begin
        int stream;
        do stream = untagged_streams[$urandom_range(untagged_streams.size() - 1)]; while (messages[stream] >= 15);
        messages[stream]++;
        untagged_message(stream, payload, offset, line_offset, $urandom_range(64), s);
      end
      if (!unaligned && lines(line_offset, payload) > s.beats())
        fail($sformatf("bench: %s needs more writes than beats", s.describe()));
      if (unaligned && lines(line_offset, payload) != s.beats() + 1)
        fail($sformatf("bench: %s does not need exactly one write over its beats", s.describe()));
      batch.push_back(s);
    end

    // Short unaligned segments back to back, each adding a cycle of backlog
    if (unaligned)
      for (int i = 0; i < 48; i++) begin
        int offset;
        int beat_offset;
        int line_offset;
        int shift;
        offset = $urandom_range(16);
        beat_offset = offset + TAGGED_HEADER;
        line_offset = $urandom_range(31, beat_offset + 1);
        shift = line_offset - beat_offset;
        info = regions[$urandom_range(regions.size() - 1)];
        s = tagged_segment(tagged_streams[$urandom_range(tagged_streams.size() - 1)], info, 64'd0,
                           32 * $urandom_range(6, 2) + $urandom_range(32, 33 - shift) - beat_offset, 1'b0, offset);
        s.tagged_offset = pick_offset(info, s.payload_length(), line_offset);
        s.build();
        if (lines(line_offset, s.payload_length()) != s.beats() + 1)
          fail($sformatf("bench: %s does not need exactly one write over its beats", s.describe()));
        batch.push_back(s);
      end

    // Post every descriptor first so that nothing holds the beats back
    wait_posts();
    measure_start();
    foreach (batch[i]) send(batch[i]);
    note($sformatf("%s: %0d segments queued", test_name, batch.size()));
    drain(test_name);

    span = last_beat_cycle - hundredth_beat_cycle;
    rate = real'(beats_accepted - 100) / real'(span);
    note($sformatf("%s: %0d beats, %0d cycles from the 100th beat to the last", test_name, beats_accepted, span));
    latency = scoreboard.latency_largest;
    if (unaligned) begin
      $display("FIGURE unaligned_rx_beats_per_cycle %0.4f", rate);
      $display("FIGURE unaligned_first_write_latency_cycles %0d", latency);
    end else begin
      $display("FIGURE long_rx_beats_per_cycle %0.4f", rate);
      $display("FIGURE long_phase_end_ns %0d", longint'($realtime));
      note($sformatf("workload: long segments, largest first-write latency %0d", latency));
      lowest = rate;
      slowest = "long_rx_beats_per_cycle";

      // Short segments of two to five beats. The run fails when the long or
      // tagged ones fall below one beat per cycle, and the figure takes the
      // untagged ones too, so that the sign-off goal judges them.
      short_segment_rates(1'b1, short_rate, short_name);
      if (short_rate < lowest) begin
        lowest = short_rate;
        slowest = short_name;
      end
      short_segment_rates(1'b0, short_rate, short_name);
      figure = lowest;
      if (short_rate < figure) begin
        figure = short_rate;
        note($sformatf("workload: %s %0.4f is below 1.0", short_name, short_rate));
      end
      if (scoreboard.latency_largest > latency) latency = scoreboard.latency_largest;
      note($sformatf("workload: short segments, largest first-write latency %0d", scoreboard.latency_largest));
      $display("FIGURE rx_beats_per_cycle %0.4f", figure);

      // Bursts of one-beat segments behind short ones, for the latency alone
      send_burst_case("workload, burst case", burst_latency);
      if (burst_latency > latency) latency = burst_latency;
      send_bursts(100, 0, "workload, bursts", burst_latency);
      if (burst_latency > latency) latency = burst_latency;
      send_bursts(80, 60, "workload, long bursts", burst_latency);
      if (burst_latency > latency) latency = burst_latency;
      $display("FIGURE first_write_latency_cycles %0d", latency);
    end
    if (!unaligned && lowest < 1.0) fail($sformatf("rx_beats_per_cycle %0.4f is below 1.0, from %s", lowest, slowest));
    else if (latency > FIRST_WRITE_CYCLES)
      fail($sformatf("first write came %0d cycles after the first beat, limit %0d", latency, FIRST_WRITE_CYCLES));
  endtask

  //--------------------------------------------------------------------------
  // One-beat segments of mixed and repeated streams
  //--------------------------------------------------------------------------

  task automatic test_short();
    ddp_segment batch[$];
    ddp_segment s;
    region_info_t info;
    int streams[$];
    int messages [1024];
    int remaining [1024];
    int message_offset [1024];
    int stream;
    int measured;
    longint span;
    longint latency;
    longint burst_latency;
    real rate;

    foreach (messages[i]) begin
      messages[i] = 0;
      remaining[i] = 0;
      message_offset[i] = 0;
    end
    environment(6, 7, 7, 32'h0001_0000);
    streams = {tagged_streams, untagged_streams};
    stream = streams[0];
    for (int i = 0; i < 2300; i++) begin
      bit untagged;
      int payload;
      if (!roll(40)) stream = streams[$urandom_range(streams.size() - 1)];
      untagged = stream inside {untagged_streams};
      if (untagged && remaining[stream] == 0 && messages[stream] >= 120) begin
        stream = tagged_streams[$urandom_range(tagged_streams.size() - 1)];
        untagged = 1'b0;
      end
      if (untagged) begin
        if (remaining[stream] == 0) begin
          remaining[stream] = roll(25) ? $urandom_range(3, 2) : 1;
          message_offset[stream] = 0;
          messages[stream]++;
          post_head(stream, 64, $urandom_range(31), 1'b1);
        end
        payload = $urandom_range(14);
        s = untagged_segment(stream, payload, remaining[stream] == 1, $urandom_range(14 - payload),
                             message_offset[stream]);
        s.after_post = posts_queued;
        message_offset[stream] += payload;
        remaining[stream]--;
        if (remaining[stream] == 0) advance_plan(stream);
      end else begin
        payload = $urandom_range(18);
        info = regions[$urandom_range(regions.size() - 1)];
        s = tagged_segment(stream, info, pick_offset(info, payload, $urandom_range(31)), payload, roll(60),
                           $urandom_range(18 - payload));
      end
      if (s.beats() != 1) fail($sformatf("bench: %s is not one beat", s.describe()));
      batch.push_back(s);
    end
    wait_posts();
    note($sformatf("short: %0d segments, %0d descriptors posted", batch.size(), posts_accepted));

    // Measure with both ready inputs high
    measure_start();
    measured = 2000;
    for (int i = 0; i < measured; i++) send(batch[i]);
    drain("short, measured part");
    span = last_segment_cycle - hundredth_segment_cycle;
    rate = real'(span) / real'(segments_accepted - 100);
    $display("FIGURE short_segment_cycles %0.4f", rate);
    if (span > 2 * (segments_accepted - 100))
      fail($sformatf("short_segment_cycles %0.4f is above 2.0", rate));
    latency = scoreboard.latency_largest;
    note($sformatf("short: measured part, largest first-write latency %0d", latency));

    // Bursts of one-beat segments behind short ones, still without backpressure
    send_burst_case("short, burst case", burst_latency);
    if (burst_latency > latency) latency = burst_latency;
    send_bursts(100, 0, "short, bursts", burst_latency);
    if (burst_latency > latency) latency = burst_latency;
    reads_beside = 1'b1;
    fork
      begin
        send_bursts(80, 60, "short, long bursts", burst_latency);
        reads_beside = 1'b0;
      end
      table_reads_beside(tagged_streams[0], regions[1]);
    join
    if (burst_latency > latency) latency = burst_latency;
    $display("FIGURE first_write_latency_cycles %0d", latency);

    completions_waiting("short, completions waiting");

    // The rest under backpressure, then the latency limit
    wr_ready_percent = 60;
    cpl_ready_percent = 40;
    for (int i = measured; i < batch.size(); i++) send(batch[i]);
    drain("short, under backpressure");
    if (latency > FIRST_WRITE_CYCLES)
      fail($sformatf("first write came %0d cycles after the first beat, limit %0d", latency, FIRST_WRITE_CYCLES));
    wr_ready_percent = 100;
    cpl_ready_percent = 100;
    backlogs_behind_pause();
  endtask

  // Judge B's first write behind A with the pause, then without it
  task automatic backlogs_behind_pause();
    string misses[$];
    backlog_behind_pause(1'b1, misses);
    backlog_behind_pause(1'b0, misses);
    fail_on_misses(misses);
  endtask

  bit reads_beside = 1'b0;

  // Read a quiet stream's context, a region and its first page-list entry
  // while reads_beside is set, so that segments are judged near commands
  task automatic table_reads_beside(int stream, region_info_t info);
    int reads;
    reads = 0;
    while (reads_beside) begin
      table_expect(TABLE_REGION, info.index, model.region[info.index], "region read beside bursts");
      table_expect(TABLE_PAGE, info.first_page, {64'd0, model.page[info.first_page]}, "page-list read beside bursts");
      context_expect(stream, 0);
      reads += 3;
    end
    note($sformatf("short: %0d table reads beside the bursts", reads));
  endtask

  // Hold cpl_ready low behind five segments that each need a completion,
  // and once they are placed send four with L clear, which need none. Their
  // eight writes must all be made while the five completions wait.
  task automatic completions_waiting(string what);
    ddp_segment waiting[$];
    ddp_segment passing[$];
    ddp_segment s;
    region_info_t info;
    int payload;
    int line_offset;
    int writes;
    longint start;

    info = regions[0];
    drain(what);
    cpl_ready_percent = 0;
    wait_cycles(4);
    for (int i = 0; i < 5; i++) begin
      payload = $urandom_range(18, 1);
      line_offset = $urandom_range(32 - payload);
      s = tagged_segment(tagged_streams[i % tagged_streams.size()], info, pick_offset(info, payload, line_offset),
                         payload, 1'b1, 0);
      waiting.push_back(s);
    end

    // One-beat segments across two host lines, and two-beat ones at their beat offset
    for (int i = 0; i < 4; i++) begin
      if (i % 2 == 0) begin
        payload = $urandom_range(18, 2);
        line_offset = $urandom_range(31, 33 - payload);
      end else begin
        payload = $urandom_range(50, 19);
        line_offset = TAGGED_HEADER;
      end
      s = tagged_segment(tagged_streams[(i + 5) % tagged_streams.size()], info, pick_offset(info, payload, line_offset),
                         payload, 1'b0, 0);
      if (lines(line_offset, payload) != 2) fail($sformatf("bench: %s does not need two writes", s.describe()));
      passing.push_back(s);
    end
    // Let the five be placed, so that their completions wait, then send the four
    foreach (waiting[i]) send(waiting[i]);
    start = cycle;
    while (waiting[$].writes_seen == 0) begin
      @(posedge clk);
      if (cycle - start > 300) fail($sformatf("%s: five one-write segments not placed in 300 cycles", what));
    end
    wait_cycles(10);
    start = cycle;
    foreach (passing[i]) send(passing[i]);

    // Wait for the eight writes while cpl_ready stays low
    do begin
      @(posedge clk);
      writes = 0;
      foreach (passing[i]) writes += passing[i].writes_seen;
    end while (writes < 8 && cycle - start < 300);
    note($sformatf("%s: %0d of 8 writes made in %0d cycles with cpl_ready low", what, writes, cycle - start));
    if (writes < 8)
      fail($sformatf("%0d of the 8 writes of four segments with L clear came within 300 cycles while five completions waited on cpl_ready",
                     writes));

    // Then every completion
    cpl_ready_percent = 100;
    drain(what);
    foreach (waiting[i])
      if (!waiting[i].completion_seen) fail($sformatf("%s: no completion for %s", what, waiting[i].describe()));
  endtask

  //--------------------------------------------------------------------------
  // First writes judged one segment at a time
  //--------------------------------------------------------------------------

  // List the cycles in which a segment's beats were taken, counted from origin
  function automatic string beat_runs(ddp_segment s, longint origin);
    string text;
    int first;
    text = "";
    first = 0;
    foreach (s.beat_cycle[i])
      if (i == s.beat_cycle.size() - 1 || s.beat_cycle[i + 1] != s.beat_cycle[i] + 1) begin
        if (first > 0) text = {text, ","};
        if (i == first) text = {text, $sformatf(" %0d", s.beat_cycle[i] - origin)};
        else text = {text, $sformatf(" %0d to %0d", s.beat_cycle[first] - origin, s.beat_cycle[i] - origin)};
        first = i + 1;
      end
    return text;
  endfunction

  // Print when a segment's first beat was taken and when its first wr_valid
  // came, counted from origin, and add a miss of the 14-cycle limit to misses
  task automatic first_write_verdict(string what, ddp_segment s, longint origin, ref string misses[$]);
    longint latency;
    string judge;
    latency = s.first_write_cycle - s.accept_cycle;
    judge = s.latency_judged ? "judged" : "left out";
    note($sformatf("%s: first beat taken at cycle %0d, first wr_valid at cycle %0d, %0d cycles (limit %0d, %s by the run's latency judge)",
                   what, s.accept_cycle - origin, s.first_write_cycle - origin, latency, FIRST_WRITE_CYCLES, judge));
    if (s.first_write_cycle < 0 || latency > FIRST_WRITE_CYCLES)
      misses.push_back($sformatf("%s: first beat taken at cycle %0d, first wr_valid at cycle %0d, %0d cycles, limit %0d (cycle 0 is core cycle %0d)",
                                 what, s.accept_cycle - origin, s.first_write_cycle - origin, latency,
                                 FIRST_WRITE_CYCLES, origin));
  endtask

  // Fail on every miss of a case at once, after its writes and completions were checked
  task automatic fail_on_misses(string misses[$]);
    string text;
    if (misses.size() == 0) return;
    text = misses[0];
    for (int i = 1; i < misses.size(); i++) text = {text, "; ", misses[i]};
    fail(text);
  endtask

  // Send A, 100 beats with its header at byte 0 and 3,186 payload bytes at
  // host lane 19, so 101 writes, with or without a pause of six cycles
  // after beat 3. B, one beat with 8 payload bytes from byte 2 at host lane
  // 0 to 24, waits from the cycle after A's last beat. wr_ready is low over
  // cycles 20 to 129, counted from A's first beat.
  task automatic backlog_behind_pause(bit pause, ref string misses[$]);
    ddp_segment first;
    ddp_segment second;
    region_info_t info;
    int streams[2];
    int lane;
    longint start;
    string what;

    what = pause ? "short, backlog behind a paused segment" : "short, backlog behind an unpaused segment";
    info = regions[0];
    lane = $urandom_range(24);
    open_tagged_stream(streams[0]);
    open_tagged_stream(streams[1]);
    first = tagged_segment(streams[0], info, pick_offset(info, 3186, 19), 3186, 1'b1, 0);
    second = tagged_segment(streams[1], info, pick_offset(info, 8, lane), 8, 1'b1, 2);
    if (first.beats() != 100 || first.beat_bytes(99) != 32 || lines(19, 3186) != 101 || second.beats() != 1 ||
        lines(lane, 8) != 1)
      fail($sformatf("bench: %s is not 100 full beats of 101 writes, or %s not one beat of one write", first.describe(),
                     second.describe()));
    if (pause) first.pause_before[4] = 6;
    drain(what);

    // Offer A from a quiet pipeline and hold wr_ready low under its beats
    start = cycle + 10;
    first.offer_cycle = start;
    wr_ready_low_from = start + 20;
    wr_ready_low_to = start + 129;
    send(first);
    send(second);
    drain(what);
    wr_ready_low_from = -1;
    wr_ready_low_to = -1;
    if (first.accept_cycle != start)
      fail($sformatf("bench: %s: A was offered at core cycle %0d but taken at %0d", what, start, first.accept_cycle));

    note($sformatf("%s: A's beats taken at cycles%s, B offered at cycle %0d", what, beat_runs(first, start),
                   second.offered_cycle - start));
    first_write_verdict($sformatf("%s, B at host lane %0d", what, lane), second, start, misses);
  endtask

  //--------------------------------------------------------------------------
  // Every error code
  //--------------------------------------------------------------------------

  task automatic test_errors();
    region_info_t good;
    region_info_t holey;
    region_info_t foreign;
    region_info_t read_only;
    region_info_t invalid;
    ddp_segment s;
    int stream;
    int failed[$];
    int stuck[$];
    int held[$];
    int passing;
    int closed;
    bit [63:0] to;
    int payload;
    longint start;
    longint span;

    environment(4, 3, 4, 32'h0001_0000);
    good = regions[0];
    add_region(1'b0, 32'h0000_6000, 3, holey);
    derive_region(good, foreign);
    foreign.entry.pd = ~domain;
    table_write(TABLE_REGION, foreign.index, foreign.entry);
    derive_region(good, read_only);
    read_only.entry.write = 1'b0;
    table_write(TABLE_REGION, read_only.index, read_only.entry);
    derive_region(good, invalid);
    invalid.entry.valid = 1'b0;
    table_write(TABLE_REGION, invalid.index, invalid.entry);

    background_start(70);
    rx_gap_percent = 20;
    rx_beat_gap_percent = 5;

    // Closed stream: an error completion each time, context unchanged
    stream = allocate_stream();
    open_stream(stream, domain, 0, 0, 1'b0, -1);
    send(tagged_segment(stream, good, pick_offset(good, 100, 0), 100, 1'b1, 3));
    send(untagged_segment(stream, 40, 1'b1, 5, 0));
    send(tagged_segment(stream, good, pick_offset(good, 0, 0), 0, 1'b0, 0));
    failed.push_back(stream);
    note("errors: closed stream");

    // DV and RV
    for (int i = 0; i < 4; i++) begin
      if (i < 2) begin
        open_tagged_stream(stream);
        s = tagged_segment(stream, good, pick_offset(good, 300, 7), 300, 1'b1, $urandom_range(31));
      end else begin
        open_untagged_stream(2, stream);
        s = untagged_segment(stream, 300, 1'b1, $urandom_range(31), 0);
      end
      if (i % 2 == 0) s.ddp_control[1:0] = i == 0 ? 2'd0 : 2'd3;
      else s.rdmap_control[7:6] = i == 1 ? 2'd2 : 2'd0;
      s.build();
      error_case(stream, s, good, failed);
    end
    note("errors: header");

    // rx_length below the header, and payload over 9,216 bytes
    open_tagged_stream(stream);
    s = tagged_segment(stream, good, pick_offset(good, 0, 0), 0, 1'b1, 20);
    s.length = 13;
    s.carried = 13;
    s.build();
    error_case(stream, s, good, failed);
    open_untagged_stream(2, stream);
    s = untagged_segment(stream, 0, 1'b1, 3, 0);
    s.length = 10;
    s.carried = 10;
    s.build();
    error_case(stream, s, good, failed);
    open_tagged_stream(stream);
    error_case(stream, tagged_segment(stream, good, pick_offset(good, 9217, 0), LARGEST_PAYLOAD + 1, 1'b1, 9), good,
               failed);
    open_untagged_stream(2, stream);
    error_case(stream, untagged_segment(stream, LARGEST_PAYLOAD + 1, 1'b0, 30, 0), good, failed);
    note("errors: length");

    // STag index out of range, invalid region, PD, key, access
    open_tagged_stream(stream);
    s = tagged_segment(stream, good, pick_offset(good, 200, 0), 200, 1'b1, 1);
    s.stag[31:18] = 14'($urandom_range(16383, 1));
    s.build();
    error_case(stream, s, good, failed);
    open_tagged_stream(stream);
    error_case(stream, tagged_segment(stream, invalid, pick_offset(good, 50, 0), 50, 1'b1, 2), good, failed);
    open_tagged_stream(stream);
    error_case(stream, tagged_segment(stream, foreign, pick_offset(good, 50, 0), 50, 1'b1, 3), good, failed);
    open_tagged_stream(stream);
    s = tagged_segment(stream, good, pick_offset(good, 80, 0), 80, 1'b0, 4);
    s.stag[7:0] = ~s.stag[7:0];
    s.build();
    error_case(stream, s, good, failed);
    open_tagged_stream(stream);
    error_case(stream, tagged_segment(stream, read_only, pick_offset(good, 50, 0), 50, 1'b1, 5), good, failed);
    note("errors: region checks");

    // Bounds: one byte below, one byte over (a long segment that places nothing), high TO bits
    open_tagged_stream(stream);
    error_case(stream, tagged_segment(stream, good, 64'(good.entry.to_base) - 1, 40, 1'b1, 6), good, failed);
    open_tagged_stream(stream);
    payload = 1460;
    to = 64'(good.entry.to_base) + 64'(good.entry.length) - 64'(payload) + 1;
    error_case(stream, tagged_segment(stream, good, to, payload, 1'b1, 7), good, failed);
    open_tagged_stream(stream);
    to = pick_offset(good, 100, 3);
    to[50] = 1'b1;
    error_case(stream, tagged_segment(stream, good, to, 100, 1'b1, 8), good, failed);
    open_tagged_stream(stream);
    to = 64'(good.entry.to_base) + 64'(good.entry.length) - 64'(payload);
    send(tagged_segment(stream, good, to, payload, 1'b1, 9));
    send(tagged_segment(stream, good, 64'(good.entry.to_base), 33, 1'b1, 10));
    note("errors: bounds");

    // QN (its upper bits count too) and MSN
    open_untagged_stream(2, stream);
    s = untagged_segment(stream, 100, 1'b1, 11, 0);
    s.queue_number = {24'h00_0001, plan[stream].qn};
    s.build();
    error_case(stream, s, good, failed);
    open_untagged_stream(2, stream);
    s = untagged_segment(stream, 100, 1'b1, 12, 0);
    s.sequence_number = plan[stream].msn + 1;
    s.build();
    error_case(stream, s, good, failed);
    note("errors: QN and MSN");

    // An invalid page-list entry behind a valid one
    open_tagged_stream(stream);
    to = ((64'(holey.entry.to_base) >> 12) + 3) << 12;
    send(tagged_segment(stream, holey, to - 600, 500, 1'b1, 13));
    error_case(stream, tagged_segment(stream, holey, to - 300, 600, 1'b1, 14), good, failed);
    note("errors: page");

    // Empty ring, and a buffer one byte short after one that fits exactly
    open_untagged_stream(2, stream);
    post_head(stream, 200, 0, 1'b0);
    s = untagged_segment(stream, 100, 1'b1, 15, 0);
    s.after_post = posts_queued;
    error_case(stream, s, good, failed);
    open_untagged_stream(2, stream);
    post_head(stream, 700, 5, 1'b1);
    s = untagged_segment(stream, 700, 1'b1, 16, 0);
    s.after_post = posts_queued;
    send(s);
    advance_plan(stream);
    post_head(stream, 699, 6, 1'b1);
    s = untagged_segment(stream, 700, 1'b1, 17, 0);
    s.after_post = posts_queued;
    error_case(stream, s, good, failed);
    note("errors: ring and buffer");

    // Beats that end before or after rx_length: the placed part stands
    for (int i = 0; i < 4; i++) begin
      bit with_tag;
      bit short;
      with_tag = i < 2;
      short = i % 2 == 0;
      payload = $urandom_range(900, 300);
      if (with_tag) begin
        open_tagged_stream(stream);
        s = tagged_segment(stream, good, pick_offset(good, payload + 200, $urandom_range(31)), payload, short, $urandom_range(31));
      end else begin
        open_untagged_stream(2, stream);
        post_head(stream, payload + 200, $urandom_range(31), 1'b1);
        s = untagged_segment(stream, payload, short, $urandom_range(31), 0);
        s.after_post = posts_queued;
      end
      s.carried = short ? s.length - $urandom_range(150, 1) : s.length + $urandom_range(150, 1);
      s.build();
      error_case(stream, s, good, failed);
    end
    note("errors: length mismatch");

    background_stop();
    drain("errors");
    foreach (failed[i]) context_expect(failed[i], 0);
    note($sformatf("errors: %0d failed streams read back", failed.size()));

    // More failing segments than slots, then good traffic on other streams
    rx_gap_percent = 0;
    rx_beat_gap_percent = 0;
    for (int i = 0; i < 10; i++) begin
      open_tagged_stream(stream);
      stuck.push_back(stream);
    end
    start = cycle;
    for (int i = 0; i < 40; i++) begin
      payload = i % 3 == 0 ? 0 : $urandom_range(18);
      s = tagged_segment(stuck[i % 10], good, pick_offset(good, payload, 0), payload, 1'b1, 0);
      s.stag[31:18] = 14'($urandom_range(16383, 1));
      s.build();
      send(s);
    end
    for (int i = 0; i < 30; i++) background_segment();
    wait_sent();
    if (cycle - start > 4000) fail($sformatf("70 segments after 40 failing ones took %0d cycles", cycle - start));
    drain("errors, failing segments over the slots");
    foreach (stuck[i]) context_expect(stuck[i], 0);

    // The longest rx_length with beats running past it, beyond what a 16-bit count holds
    open_tagged_stream(stream);
    s = tagged_segment(stream, good, 64'(good.entry.to_base), 65535 - TAGGED_HEADER, 1'b1, $urandom_range(31));
    s.carried = 65536 + $urandom_range(100);
    s.build();
    send(s);

    // Segments cut short in their first beat, each reaching an idle placement unit
    for (int i = 0; i < 6; i++) begin
      int carried;
      payload = $urandom_range(400, 40);
      if (i % 2 == 0) begin
        open_tagged_stream(stream);
        s = tagged_segment(stream, good, pick_offset(good, payload, $urandom_range(31)), payload, i % 4 == 0, 0);
      end else begin
        open_untagged_stream(2, stream);
        post_head(stream, payload + 100, $urandom_range(31), 1'b1);
        s = untagged_segment(stream, payload, i % 4 == 1, 0, 0);
        s.after_post = posts_queued;
      end
      carried = s.header_length() + $urandom_range(32 - s.header_length() - 1, 1);
      s.offset = $urandom_range(32 - carried);
      s.carried = carried;
      s.build();
      s.gap_before = 30;
      send(s);
    end
    drain("errors, segments far over and far under rx_length");
    note("errors: long and cut segments");

    // Cut segments queued behind others under backpressure, so that up to three ends wait in placement
    wr_ready_percent = 30;
    cpl_ready_percent = 50;
    for (int i = 0; i < 24; i++) begin
      int carried;
      open_tagged_stream(stream);
      payload = $urandom_range(i % 3 == 0 ? 1500 : 200, 1);
      send(tagged_segment(stream, good, pick_offset(good, payload, $urandom_range(31)), payload, roll(50), $urandom_range(31)));
      open_tagged_stream(stream);
      payload = $urandom_range(18, 1);
      send(tagged_segment(stream, good, pick_offset(good, payload, $urandom_range(31)), payload, 1'b1, $urandom_range(18 - payload)));
      open_tagged_stream(stream);
      payload = $urandom_range(600, 20);
      s = tagged_segment(stream, good, pick_offset(good, payload, $urandom_range(31)), payload, roll(50), $urandom_range(31));
      carried = TAGGED_HEADER + $urandom_range(payload - 1, 1);
      s.carried = carried;
      s.build();
      send(s);
    end
    drain("errors, cut segments under backpressure");
    wr_ready_percent = 100;
    cpl_ready_percent = 100;
    note("errors: cut segments under backpressure");

    // One-beat segments in threes, the third cut short, reaching placement back to back
    for (int i = 0; i < 24; i++) begin
      int carried;
      for (int k = 0; k < 3; k++) begin
        open_tagged_stream(stream);
        payload = $urandom_range(18, 1);
        s = tagged_segment(stream, good, pick_offset(good, 18, $urandom_range(31)), k < 2 ? payload : 18, roll(50), 0);
        if (k == 2) begin
          carried = TAGGED_HEADER + $urandom_range(17, 1);
          s.carried = carried;
          s.offset = $urandom_range(32 - carried);
          s.build();
        end
        if (k == 0) s.gap_before = 20;
        send(s);
      end
    end

    // Long segments whose beats end early or late, alone so that placement starts before their end
    for (int i = 0; i < 8; i++) begin
      open_tagged_stream(stream);
      payload = $urandom_range(3000, 1000);
      s = tagged_segment(stream, good, pick_offset(good, payload, $urandom_range(31)), payload, roll(50), $urandom_range(31));
      s.carried = i % 2 == 0 ? s.length - $urandom_range(payload - 1, 100) : s.length + $urandom_range(500, 1);
      s.build();
      s.gap_before = 40;
      send(s);
    end
    drain("errors, cut segments back to back");
    note("errors: cut segments back to back and long mismatches alone");

    // Open the streams for failing segments held in placement
    open_tagged_stream(passing);
    closed = allocate_stream();
    open_stream(closed, domain, 0, 0, 1'b0, -1);
    for (int i = 0; i < 16; i++) begin
      open_tagged_stream(stream);
      held.push_back(stream);
    end

    // Send a long passing segment and eight one-beat ones with wr_ready low,
    // so that the one-beat segments wait in the decision queue behind it.
    // Each round of nine decisions moves every position on by one entry of
    // the 8-entry queue. The first two rounds send only segments that must
    // be dropped, the rest mix failing segments with L clear, dropped ones
    // and passing ones.
    for (int round = 0; round < 10; round++) begin
      wr_ready_percent = 0;
      payload = $urandom_range(400, 200);
      send(tagged_segment(passing, good, pick_offset(good, payload, $urandom_range(31)), payload, roll(50),
                          $urandom_range(31)));
      for (int position = 1; position <= 8; position++) begin
        payload = $urandom_range(18);
        if (round < 2 || position % 4 == 1)
          s = tagged_segment(stuck[(round + position) % 10], good, pick_offset(good, payload, 0), payload, 1'b1, 0);
        else if (position % 4 == 3)
          s = tagged_segment(passing, good, pick_offset(good, payload, 0), payload, roll(50), $urandom_range(18 - payload));
        else if (position % 4 == 0)
          s = tagged_segment(closed, good, pick_offset(good, payload, 0), payload, 1'b0, 0);
        else begin
          stream = held[2 * (round - 2) + position / 4];
          case ((round + position / 4) % 5)
            0: s = tagged_segment(stream, foreign, pick_offset(good, payload, 0), payload, 1'b0, 0);
            1: s = tagged_segment(stream, read_only, pick_offset(good, payload, 0), payload, 1'b0, 0);
            2: s = tagged_segment(stream, good, 64'(good.entry.to_base) - 64'($urandom_range(64, 1)), payload, 1'b0, 0);
            default: begin
              s = tagged_segment(stream, good, pick_offset(good, payload, 0), payload, 1'b0, 0);
              if (round % 2 == 0) s.stag[31:18] = 14'($urandom_range(16383, 1));
              else s.stag[7:0] = ~s.stag[7:0];
              s.build();
            end
          endcase
        end
        send(s);
      end

      // Let the queue fill, then raise wr_ready
      wait_cycles(100);
      wr_ready_percent = 100;
      drain("errors, segments held in the decision queue");
    end
    foreach (held[i]) context_expect(held[i], 0);
    foreach (stuck[i]) context_expect(stuck[i], 0);
    note("errors: failing segments held in every entry of the decision queue");

    // Hold a passing segment with wr_ready low and decide a mismatched one
    // behind it. Five decisions a round move the mismatched segment over
    // every entry of the 8-entry decision queue in eight rounds.
    for (int round = 0; round < 16; round++) begin
      ddp_segment cut;
      ddp_segment odd;
      int cut_stream;
      int odd_stream;
      open_tagged_stream(cut_stream);
      open_tagged_stream(odd_stream);
      wr_ready_percent = 0;
      payload = $urandom_range(60, 20);
      cut = tagged_segment(cut_stream, good, pick_offset(good, payload, $urandom_range(31)), payload, roll(50), 0);
      cut.carried = TAGGED_HEADER + $urandom_range(18, 1);
      cut.offset = $urandom_range(32 - cut.carried);
      cut.build();
      send(cut);
      for (int i = 0; i < 2; i++)
        send(tagged_segment(closed, good, pick_offset(good, 18, 0), $urandom_range(18), 1'b1, 0));
      payload = $urandom_range(160, 100);
      send(tagged_segment(passing, good, pick_offset(good, payload, $urandom_range(31)), payload, roll(50),
                          $urandom_range(31)));
      // Run a whole beat past rx_length, or cut after 1 to 8 payload bytes
      if (round < 8) begin
        payload = $urandom_range(12, 1);
        odd = tagged_segment(odd_stream, good, pick_offset(good, payload, $urandom_range(31)), payload, roll(50),
                             $urandom_range(18 - payload));
        odd.carried = 32 - odd.offset + $urandom_range(32, 1);
      end else begin
        payload = $urandom_range(60, 20);
        odd = tagged_segment(odd_stream, good, pick_offset(good, payload, $urandom_range(31)), payload, roll(50), 0);
        odd.carried = TAGGED_HEADER + round - 7;
        odd.offset = $urandom_range(32 - odd.carried);
      end
      odd.build();
      send(odd);

      // Check that the case was made: the mismatched segment arrived in full while wr_ready was low
      start = cycle;
      while (odd.last_beat_cycle < 0 && cycle - start < 300) @(posedge clk);
      if (odd.last_beat_cycle < 0)
        fail($sformatf("bench: %s was not taken while the segment ahead of it was held", odd.describe()));
      wait_cycles(30);
      wr_ready_percent = 100;
      drain("errors, mismatched segments behind a held one");
    end
    note("errors: mismatched segments decided behind a held one");

    // Hold a passing segment with wr_ready low, queue a second one behind it
    // and decide a mismatched one behind both. With two segments ahead at its
    // decision, its cut is applied only as it starts. Rounds 0 to 15 cut it
    // after 1 to 64 payload bytes at host lanes 16 to 31, and the last four
    // cut it at the end of its header, so that it places nothing.
    for (int round = 0; round < 20; round++) begin
      ddp_segment cut;
      bit with_tag;
      int lane;
      int header;
      int received;

      // Shape the mismatched segment
      with_tag = round % 2 == 0;
      header = with_tag ? TAGGED_HEADER : UNTAGGED_HEADER;
      lane = round < 16 ? 16 + round : $urandom_range(31);
      received = round < 16 ? $urandom_range(64, 1) : 0;
      payload = received + $urandom_range(200, 1);
      if (with_tag) begin
        open_tagged_stream(stream);
        cut = tagged_segment(stream, good, pick_offset(good, payload, lane), payload, roll(50), $urandom_range(31));
      end else begin
        open_untagged_stream(2, stream);
        post_head(stream, payload + $urandom_range(100), lane, 1'b1);
        cut = untagged_segment(stream, payload, roll(50), $urandom_range(31), 0);
        cut.after_post = posts_queued;
      end
      cut.carried = header + received;
      cut.build();
      wait_posts();

      // Send the held segment, the queued one and the mismatched one
      wr_ready_percent = 0;
      payload = $urandom_range(160, 100);
      send(tagged_segment(passing, good, pick_offset(good, payload, $urandom_range(31)), payload, roll(50),
                          $urandom_range(31)));
      payload = $urandom_range(18, 1);
      send(tagged_segment(passing, good, pick_offset(good, payload, $urandom_range(31)), payload, roll(50),
                          $urandom_range(18 - payload)));
      send(cut);

      // Check that the case was made: the mismatched segment arrived in full while wr_ready was low
      start = cycle;
      while (cut.last_beat_cycle < 0 && cycle - start < 300) @(posedge clk);
      if (cut.last_beat_cycle < 0)
        fail($sformatf("bench: %s was not taken while the segments ahead of it were held", cut.describe()));
      wait_cycles(30);
      wr_ready_percent = 100;
      drain("errors, mismatched segments decided behind two held ones");
    end
    note("errors: mismatched segments decided behind two held ones");

    // Take long failing segments back to back at one beat per cycle
    measure_start();
    for (int i = 0; i < 40; i++) begin
      payload = $urandom_range(2048, 256);
      send(tagged_segment(closed, good, pick_offset(good, payload, 0), payload, roll(50), $urandom_range(18)));
    end
    drain("errors, failing segments back to back");
    span = last_beat_cycle - hundredth_beat_cycle;
    note($sformatf("errors: %0d beats of failing segments, %0d cycles from the 100th beat to the last", beats_accepted,
                   span));
    if (beats_accepted - 100 < span)
      fail($sformatf("failing segments taken at %0.4f beats per cycle, below 1.0",
                     real'(beats_accepted - 100) / real'(span)));

    mismatch_under_context_read(good);

    // A rewritten context brings a stream back
    for (int i = 0; i < 3; i++) begin
      open_stream(failed[i + 1], domain, 0, 0, 1'b1, -1);
      send(tagged_segment(failed[i + 1], good, pick_offset(good, 500, 0), 500, 1'b1, $urandom_range(31)));
    end

    mismatches_behind_pause(good);
  endtask

  // A context read whose request reaches the core while a segment of its
  // stream arrives, 33 beats back to back that carry 11 to 42 bytes more than
  // its rx_length. A read addressed after the first beat was taken must show
  // the mismatch, one addressed more than COMMAND_CROSSING cycles before it
  // must not, and one between may show either. A second read 200 cycles
  // later must show it in every case, and the next segment is dropped.
  // Return when the request reached the core at the latest, and the last
  // beat, both counted from the first beat.
  task automatic read_under_mismatch(region_info_t good, int lead, output longint reached, output longint last);
    ddp_segment odd;
    context_t seen;
    context_t expected;
    int stream;
    int response;
    longint accepted;
    longint finished;
    string problem;

    open_tagged_stream(stream);
    register_write(ADDRESS_TABLE_INDEX, index_value(TABLE_CONTEXT, stream));
    index_register = index_value(TABLE_CONTEXT, stream);
    index_known = 1'b1;
    odd = tagged_segment(stream, good, pick_offset(good, 1000, 0), 1000, 1'b1, 0);
    odd.carried = odd.length + $urandom_range(42, 11);
    odd.build();
    wait_sent();

    // Start at a random phase of hclk, then offer the read lead cycles after the first beat is offered
    wait_cycles(30 + $urandom_range(4));
    fork
      begin
        if (lead < 0) wait_cycles(-lead);
        send(odd);
      end
      begin
        if (lead > 0) wait_cycles(lead);
        table_command(1'b0, response, accepted, finished);
      end
    join
    if (response != RESPONSE_OKAY) fail($sformatf("context read of stream %0d ended %0d, expected OKAY", stream, response));
    for (int i = 0; i < 4; i++) begin
      bit [31:0] word;
      register_read(ADDRESS_TABLE_DATA0 + 12'(4 * i), word);
      seen[32*i +: 32] = word;
      holding[i] = word;
    end
    holding_known = 1'b1;
    wait_until_sent(odd);
    reached = accepted + COMMAND_CROSSING - odd.accept_cycle;
    last = odd.last_beat_cycle - odd.accept_cycle;
    note($sformatf("errors: context read addressed %0d cycles from the first beat, reaching the core by %0d, last beat at %0d: error %0d last_error %0d",
                   accepted - odd.accept_cycle, reached, last, seen.error, seen.last_error));

    // Check the read against the context before and after the segment
    expected = odd.outcome[0].context_after;
    if (odd.accept_cycle > accepted + COMMAND_CROSSING) expected = odd.context_before;
    else if (odd.accept_cycle > accepted && context_equal(odd.context_before, seen)) expected = seen;
    if (!context_equal(expected, seen))
      fail($sformatf("context read of stream %0d addressed at cycle %0d, reaching the core by %0d, under %s (beats %0d to %0d): reads error %0d last_error %0d, expected error %0d last_error %0d (%h, expected %h)",
                     stream, accepted, accepted + COMMAND_CROSSING, odd.describe(), odd.accept_cycle, odd.last_beat_cycle,
                     seen.error, seen.last_error, expected.error, expected.last_error, seen, expected));
    problem = model.lane_problem(stream, seen);
    if (problem != "") fail(problem);

    // Read again later, then send a segment that the stream must drop
    wait_cycles(200);
    context_expect(stream, cycle);
    send(tagged_segment(stream, good, pick_offset(good, 300, 0), 300, 1'b1, $urandom_range(31)));
    drain("errors, context reads under a length mismatch");
  endtask

  // Sweep the read over the segment. The first is offered a cycle after the
  // first beat, which puts its data phase near cycle 3, the others from 14
  // cycles ahead of the first beat to 28 after it, every cycle from 18 on.
  // Then aim reads at the last beat and the cycle after it until each has
  // been reached.
  task automatic mismatch_under_context_read(region_info_t good);
    int leads[$];
    int lead;
    int tries;
    longint reached;
    longint last;
    longint aim;
    int early;
    int during;
    bit last_hit;
    bit after_hit;

    wr_ready_percent = 100;
    cpl_ready_percent = 100;
    early = 0;
    during = 0;
    last_hit = 1'b0;
    after_hit = 1'b0;
    leads.push_back(1);
    for (int k = -14; k <= 28; k += k < 18 ? 3 : 1) leads.push_back(k);
    foreach (leads[n]) begin
      read_under_mismatch(good, leads[n], reached, last);
      if (reached < 0) early++;
      if (reached >= 5 && reached <= 30) during++;
      if (reached == last) last_hit = 1'b1;
      if (reached == last + 1) after_hit = 1'b1;
    end
    lead = 24;
    tries = 0;
    while ((!last_hit || !after_hit) && tries < 20) begin
      read_under_mismatch(good, lead, reached, last);
      if (reached == last) last_hit = 1'b1;
      if (reached == last + 1) after_hit = 1'b1;
      aim = last_hit ? last + 1 : last;
      lead += int'(aim - reached);
      tries++;
    end
    note($sformatf("errors: %0d context reads reached the core before the first beat, %0d during beats 5 to 30", early, during));
    if (early == 0 || during == 0 || !last_hit || !after_hit)
      fail($sformatf("bench: the context reads missed a moment of the segment (last beat %0d, the cycle after %0d)",
                     last_hit, after_hit));
  endtask

  // Send a segment whose five beats carry 152 bytes from rx_offset 8 while
  // its rx_length ends in beat 1, with its source paused after beat 2:
  // tagged, 16 payload bytes, beats at cycles 0, 1, 2, 9 and 10, or
  // untagged, 20 payload bytes, beats at cycles 0, 1, 2, 6 and 10. The
  // payload lands in one host line.
  task automatic mismatch_behind_pause(bit with_tag, region_info_t good, ref string misses[$]);
    ddp_segment s;
    int stream;
    int lane;
    longint start;
    string what;

    if (with_tag) begin
      what = "errors, tagged segment past rx_length with a pause";
      open_tagged_stream(stream);
      lane = $urandom_range(16);
      s = tagged_segment(stream, good, pick_offset(good, 16, lane), 16, 1'b1, 8);
      s.pause_before[3] = 6;
    end else begin
      what = "errors, untagged segment past rx_length with pauses";
      open_untagged_stream(2, stream);
      lane = $urandom_range(12);
      post_head(stream, 20 + $urandom_range(64), lane, 1'b1);
      s = untagged_segment(stream, 20, 1'b1, 8, 0);
      s.after_post = posts_queued;
      s.pause_before[3] = 3;
      s.pause_before[4] = 3;
    end
    s.carried = 152;
    s.build();
    if (s.beats() != 5 || lines(lane, s.payload_length()) != 1)
      fail($sformatf("bench: %s is not five beats with one write at host lane %0d", s.describe(), lane));
    wait_posts();
    drain(what);

    // Offer it from a quiet pipeline
    start = cycle + 10;
    s.offer_cycle = start;
    send(s);
    drain(what);
    if (s.accept_cycle != start)
      fail($sformatf("bench: %s: offered at core cycle %0d but taken at %0d", what, start, s.accept_cycle));

    note($sformatf("%s: beats taken at cycles%s", what, beat_runs(s, start)));
    first_write_verdict($sformatf("%s, host lane %0d", what, lane), s, start, misses);
  endtask

  // Judge the first write of each kind
  task automatic mismatches_behind_pause(region_info_t good);
    string misses[$];
    mismatch_behind_pause(1'b1, good, misses);
    mismatch_behind_pause(1'b0, good, misses);
    fail_on_misses(misses);
  endtask

  //--------------------------------------------------------------------------
  // Passing segments whose beats run far past rx_length
  //--------------------------------------------------------------------------

  task automatic test_overrun();
    region_info_t good;
    ddp_segment s;
    int stream;
    int beyond[$];
    longint start;

    environment(2, 0, 0, 32'h0001_0000);
    good = regions[0];
    beyond = '{100, 1000, 3000, 4000, 4400, 6000, 12000};
    foreach (beyond[i])
      for (int k = 0; k < 2; k++) begin
        if (k == 0) begin
          open_tagged_stream(stream);
          s = tagged_segment(stream, good, pick_offset(good, 1000, $urandom_range(31)), 1000, 1'b1, $urandom_range(31));
        end else begin
          open_untagged_stream(2, stream);
          post_head(stream, 1100, $urandom_range(31), 1'b1);
          s = untagged_segment(stream, 1000, 1'b1, $urandom_range(31), 0);
          s.after_post = posts_queued;
        end
        s.carried = s.length + beyond[i];
        s.build();
        send(s);

        // Check that every beat is taken, since those past rx_length are dropped
        while (s.accept_cycle < 0) @(posedge clk);
        start = s.accept_cycle;
        while (s.last_beat_cycle < 0) begin
          @(posedge clk);
          if (cycle - start > 2 * s.beats() + 500)
            fail($sformatf("%s, %0d bytes past rx_length: %0d of %0d beats taken by cycle %0d, none since cycle %0d, %0d of %0d writes seen",
                           s.describe(), beyond[i], rx_beat, s.beats(), cycle, last_beat_cycle, s.writes_seen,
                           s.outcome[0].write.size()));
        end
        drain("overrun");
        context_expect(stream, 0);
        note($sformatf("overrun: %s segment with %0d bytes past rx_length", k == 0 ? "tagged" : "untagged", beyond[i]));
      end
  endtask

  //--------------------------------------------------------------------------
  // Page crossings and page-list entries
  //--------------------------------------------------------------------------

  // Choose a tagged offset and payload that cross count page boundaries
  task automatic crossing(region_info_t info, int count, output bit [63:0] to, output int payload);
    int shift;
    bit [63:0] page_size;
    bit [63:0] base;
    bit [63:0] limit;
    bit [63:0] low;
    bit [63:0] high;
    int first_part;
    shift = info.entry.page_2m ? 21 : 12;
    page_size = 64'd1 << shift;
    base = info.entry.to_base;
    limit = base + 64'(info.entry.length);
    if (count == 0) begin
      payload = $urandom_range(4000, 1);
      low = base;
      high = limit - 64'(payload);
      to = low + ({$urandom, $urandom} % (high - low + 1));
      if ((to >> shift) != ((to + 64'(payload) - 1) >> shift)) to = ((to >> shift) << shift);
      return;
    end
    first_part = count == 3 ? $urandom_range(1000, 1) : $urandom_range(4095, 1);
    if (shift == 12) begin
      int after_last;
      int room;
      room = LARGEST_PAYLOAD - first_part - 4096 * (count - 1);
      after_last = $urandom_range(room < 4096 ? room : 4096, 1);
      payload = first_part + 4096 * (count - 1) + after_last;
    end else begin
      payload = $urandom_range(LARGEST_PAYLOAD, first_part + 1);
    end

    // A boundary with room on both sides inside the region
    low = ((base + 64'(first_part) + page_size - 1) >> shift) << shift;
    high = limit - 64'(payload) + 64'(first_part);
    if (high < low) fail("bench: region too small for the crossing");
    to = (low + (((({$urandom, $urandom} % (high - low + 1))) >> shift) << shift)) - 64'(first_part);
  endtask

  task automatic test_pages();
    region_info_t wrapped;
    region_info_t holey;
    region_info_t info;
    ddp_segment s;
    bit [63:0] to;
    int payload;
    int stream;
    int count;
    bit [63:0] hole;

    environment(6, 0, 0, 32'h0001_0000);
    page_next = 1019;
    add_region(1'b0, 32'h0000_a000, -1, wrapped);
    add_region(1'b0, 32'h0000_6000, 3, holey);
    note($sformatf("pages: regions set up with %0d table writes", table_writes));
    wr_ready_percent = 60;
    cpl_ready_percent = 60;
    rx_gap_percent = 10;
    rx_beat_gap_percent = 3;

    // One to three 4 KB crossings, the page list wrapping past entry 1023
    for (int i = 0; i < 48; i++) begin
      info = i % 3 == 0 ? wrapped : regions[i % 2];
      count = i % 4;
      crossing(info, count, to, payload);
      send(tagged_segment(tagged_streams[$urandom_range(tagged_streams.size() - 1)], info, to, payload, roll(50),
                          $urandom_range(31)));
    end

    // The largest payload over three boundaries
    crossing(regions[0], 3, to, payload);
    to = (((to >> 12) + 1) << 12) - 64'($urandom_range(1000, 1));
    send(tagged_segment(tagged_streams[0], regions[0], to, LARGEST_PAYLOAD, 1'b1, 31));

    // 2 MB pages
    for (int i = 0; i < 16; i++) begin
      info = regions[2 + i % 2];
      crossing(info, i % 3 == 0 ? 0 : 1, to, payload);
      send(tagged_segment(tagged_streams[$urandom_range(tagged_streams.size() - 1)], info, to, payload, roll(50),
                          $urandom_range(31)));
    end
    note("pages: crossings sent");

    // An invalid page-list entry: segments before it pass, one that touches it fails
    hole = ((64'(holey.entry.to_base) >> 12) + 3) << 12;
    for (int i = 0; i < 3; i++) begin
      open_tagged_stream(stream);
      send(tagged_segment(stream, holey, hole - 64'($urandom_range(4096, 2000)), $urandom_range(1999, 1), 1'b1,
                          $urandom_range(31)));
      payload = $urandom_range(3000, 1);
      to = i == 0 ? hole + 64'($urandom_range(3000)) : hole - 64'($urandom_range(payload > 1 ? payload - 1 : 1, 1));
      if (i == 2) to = hole - 64'($urandom_range(8000, 4100));
      if (i == 2) payload = int'(hole - to) + $urandom_range(100, 1);
      send(tagged_segment(stream, holey, to, payload, 1'b1, $urandom_range(31)));
      send(tagged_segment(stream, holey, hole - 64'(1000), 100, 1'b1, 0));
    end
    drain("pages");

    // Fill the staging buffer with wr_ready low under long segments with gaps between beats
    rx_beat_gap_percent = 50;
    for (int i = 0; i < 8; i++) begin
      wr_ready_percent = 0;
      s = tagged_segment(tagged_streams[i % tagged_streams.size()], regions[0], pick_offset(regions[0], 9000, 0), 9000,
                         1'b1, $urandom_range(31));
      send(s);
      while (s.accept_cycle < 0 || cycle - last_beat_cycle < 20) @(posedge clk);
      wr_ready_percent = 100;
      drain("pages, staging buffer filled");
    end
    note("pages: staging buffer filled under gapped beats");
  endtask

  //--------------------------------------------------------------------------
  // Untagged messages, rings and ordering
  //--------------------------------------------------------------------------

  task automatic test_untagged();
    ddp_segment batch[$];
    ddp_segment s;
    ddp_segment tagged_one;
    region_info_t good;
    int stream;
    int message_offset;
    int payload;
    int sizes[$];
    int total;
    ddp_segment overruns[$];

    environment(3, 0, 0, 32'h0001_0000);
    good = regions[0];
    descriptor_next = 1000;

    // Back-to-back one-beat Sends of one stream, the ring crossing entry 1023
    stream = allocate_stream();
    open_stream(stream, domain, descriptor_next, 6, 1'b1, 10);
    empty_ring(stream);
    descriptor_next = (descriptor_next + 64) % 1024;
    for (int i = 0; i < 24; i++) begin
      payload = $urandom_range(14, 1);
      untagged_message(stream, payload, $urandom_range(14 - payload), $urandom_range(31), $urandom_range(8), s);
      batch.push_back(s);
    end
    wait_posts();
    foreach (batch[i]) send(batch[i]);

    // Post to every bank while the Sends read their descriptors, so that posts wait behind reads
    for (int i = 0; i < 32; i++) post_descriptor(500 + i, random_entry());
    drain("untagged, back-to-back Sends");
    context_expect(stream, 0);
    for (int i = 0; i < 32; i++)
      table_expect(TABLE_DESCRIPTOR, 500 + i, model.descriptor[500 + i], "descriptor posted beside descriptor reads");
    note("untagged: back-to-back Sends placed");

    // Messages of several segments beside tagged traffic
    background_tagged = tagged_streams;
    background_untagged.delete();
    background_on = 1'b1;
    wr_ready_percent = 70;
    cpl_ready_percent = 60;
    rx_gap_percent = 10;
    rx_beat_gap_percent = 3;
    open_untagged_stream(5, stream);
    for (int m = 0; m < 10; m++) begin
      sizes.delete();
      total = 0;
      for (int j = 0; j < $urandom_range(5, 2); j++) begin
        sizes.push_back($urandom_range(2500, 1));
        total += sizes[j];
      end
      post_head(stream, total + $urandom_range(100), $urandom_range(31), 1'b1);
      message_offset = 0;
      foreach (sizes[j]) begin
        s = untagged_segment(stream, sizes[j], j == sizes.size() - 1, $urandom_range(31), message_offset);
        s.after_post = posts_queued;
        send(s);
        message_offset += sizes[j];
      end
      advance_plan(stream);
    end
    wait_until_sent(last_sent);
    note("untagged: multi-segment messages sent");

    // Ring of four: wrap and phase, then a lap that was never posted again
    open_untagged_stream(2, stream);
    for (int m = 0; m < 14; m++) begin
      payload = $urandom_range(600, 1);
      untagged_message(stream, payload, $urandom_range(31), $urandom_range(31), 0, s);
      send(s);
      wait_until_sent(last_sent);
      wait_cycles(30);
    end
    for (int m = 0; m < 4; m++) send(untagged_segment(stream, 50, 1'b1, 0, 0));
    wait_until_sent(last_sent);
    wait_cycles(30);

    // Ring of one
    open_untagged_stream(0, stream);
    for (int m = 0; m < 5; m++) begin
      untagged_message(stream, $urandom_range(300), $urandom_range(31), $urandom_range(31), 1, s);
      send(s);
      wait_until_sent(last_sent);
      wait_cycles(30);
    end
    send(untagged_segment(stream, 20, 1'b1, 0, 0));
    note("untagged: rings wrapped");

    // A buffer that fits exactly, then one byte over
    open_untagged_stream(3, stream);
    post_head(stream, 1000, 0, 1'b1);
    s = untagged_segment(stream, 1000, 1'b1, 2, 0);
    s.after_post = posts_queued;
    send(s);
    advance_plan(stream);
    post_head(stream, 999, 9, 1'b1);
    forbid_past_buffer("the bytes past a buffer one byte short");
    s = untagged_segment(stream, 1000, 1'b1, 3, 0);
    s.after_post = posts_queued;
    send(s);
    overruns.push_back(s);

    // A Send of three segments longer than its buffer, so that only the last one overruns
    for (int m = 0; m < 3; m++) begin
      open_untagged_stream(3, stream);
      sizes.delete();
      total = 0;
      for (int j = 0; j < 3; j++) begin
        sizes.push_back($urandom_range(900, 100));
        total += sizes[j];
      end
      post_head(stream, total - $urandom_range(sizes[2], 1), $urandom_range(31), 1'b1);
      forbid_past_buffer("the bytes past the buffer of a Send longer than it");
      message_offset = 0;
      foreach (sizes[j]) begin
        s = untagged_segment(stream, sizes[j], j == 2, $urandom_range(31), message_offset);
        s.after_post = posts_queued;
        send(s);
        message_offset += sizes[j];
      end
      overruns.push_back(s);
    end
    background_stop();
    drain("untagged, messages");

    // Check that every overrun gave code 14 and placed nothing
    foreach (overruns[i]) begin
      if (overruns[i].chosen < 0 || overruns[i].outcome[overruns[i].chosen].code != CODE_BUFFER)
        fail($sformatf("bench: %s was not predicted to fail with code 14", overruns[i].describe()));
      if (!overruns[i].completion_seen || overruns[i].writes_seen != 0)
        fail($sformatf("%s: %0d writes and %0d completions seen, expected an error completion alone",
                       overruns[i].describe(), overruns[i].writes_seen, overruns[i].completion_seen));
      context_expect(overruns[i].stream, 0);
    end
    note($sformatf("untagged: %0d Sends over their buffers failed with code 14", overruns.size()));

    // An empty ring, then a tagged segment of that stream one to five cycles behind
    rx_gap_percent = 0;
    rx_beat_gap_percent = 0;
    wr_ready_percent = 100;
    cpl_ready_percent = 100;
    for (int gap = 1; gap <= 5; gap++) begin
      open_untagged_stream(3, stream);
      post_head(stream, 100, 0, 1'b0);
      wait_posts();
      s = untagged_segment(stream, $urandom_range(14), 1'b1, 0, 0);
      tagged_one = tagged_segment(stream, good, pick_offset(good, 10, 0), 10, 1'b1, 0);
      tagged_one.gap_before = gap - 1;
      send(s);
      send(tagged_one);
      drain("untagged, empty ring then tagged");
      if (tagged_one.accept_cycle - s.accept_cycle != gap)
        fail($sformatf("bench: tagged segment accepted %0d cycles behind the empty-ring one, meant %0d",
                       tagged_one.accept_cycle - s.accept_cycle, gap));
      if (s.outcome[s.chosen].code != CODE_RING_EMPTY || tagged_one.outcome[tagged_one.chosen].code != CODE_STREAM_ERROR)
        fail($sformatf("bench: empty ring then tagged predicted codes %0d and %0d", s.outcome[s.chosen].code,
                       tagged_one.outcome[tagged_one.chosen].code));
      context_expect(stream, 0);
    end
    note("untagged: tagged segments behind an empty ring dropped");
  endtask

  //--------------------------------------------------------------------------
  // Host lane hints of short untagged segments
  //--------------------------------------------------------------------------

  longint hint_latency = 0;

  // Pick a payload of size beats that starts at beat_offset in its first
  // beat, and a host lane at which it needs no more writes than beats, or
  // exactly one more
  task automatic hint_shape(int size, int beat_offset, bit over, output int payload, output int lane);
    if (over) begin
      lane = $urandom_range(31, beat_offset + 1);
      payload = 32 * (size - 1) + $urandom_range(32, 33 - (lane - beat_offset)) - beat_offset;
    end else begin
      lane = $urandom_range(beat_offset);
      payload = $urandom_range(32 * size - beat_offset, 32 * (size - 1) - beat_offset + 1);
    end
  endtask

  // Make a short segment: untagged, a message of its own (L set, MO 0) with
  // its descriptor posted at the head, or tagged in a region of 4 KB pages
  task automatic hint_segment(int stream, bit with_tag, int size, bit over, output ddp_segment s);
    region_info_t info;
    int header;
    int offset;
    int payload;
    int lane;
    header = with_tag ? TAGGED_HEADER : UNTAGGED_HEADER;
    offset = $urandom_range(30 - header);
    hint_shape(size, offset + header, over, payload, lane);
    if (with_tag) begin
      info = regions[$urandom_range(1)];
      s = tagged_segment(stream, info, pick_offset(info, payload, lane), payload, roll(50), offset);
    end else untagged_message(stream, payload, offset, lane, $urandom_range(64), s);
    if (s.beats() != size || (over ? lines(lane, payload) != size + 1 : lines(lane, payload) > size))
      fail($sformatf("bench: %s at host lane %0d is not %0d beats with %s", s.describe(), lane, size,
                     over ? "one write more" : "no more writes"));
  endtask

  // Drain a case, print its largest first-write latency, and add a miss of the limit
  task automatic hint_verdict(string what, ddp_segment batch[$], ref string misses[$]);
    ddp_segment worst;
    longint latency;
    string text;
    drain(what);
    worst = null;
    latency = 0;
    foreach (batch[i])
      if (batch[i].first_write_cycle >= 0 && batch[i].first_write_cycle - batch[i].accept_cycle > latency) begin
        latency = batch[i].first_write_cycle - batch[i].accept_cycle;
        worst = batch[i];
      end
    note($sformatf("%s: %0d segments, largest first-write latency %0d", what, batch.size(), latency));
    if (latency > hint_latency) hint_latency = latency;
    if (latency > FIRST_WRITE_CYCLES) begin
      text = worst.describe();
      misses.push_back($sformatf("%s: first write of %s came %0d cycles after its first beat at cycle %0d, limit %0d",
                                 what, text, latency, worst.accept_cycle, FIRST_WRITE_CYCLES));
    end
  endtask

  // Rate from the first beat of the 11th segment to the last beat
  function automatic real batch_rate(ddp_segment batch[$]);
    longint beats;
    beats = 0;
    for (int i = 10; i < batch.size(); i++) beats += batch[i].beats();
    return real'(beats) / real'(batch[$].last_beat_cycle - batch[10].accept_cycle + 1);
  endfunction

  // Post the next message of each stream before a batch goes, so that the
  // batch's last message of the stream finds its descriptor at the new head
  task automatic post_ahead(int streams[$], output ddp_segment ahead[$]);
    ddp_segment s;
    ahead.delete();
    foreach (streams[i]) begin
      hint_segment(streams[i], 1'b0, $urandom_range(5, 2), roll(50), s);
      ahead.push_back(s);
    end
  endtask

  // Read the contexts back once the batch is placed, then send the messages posted ahead
  task automatic read_then_send(int streams[$], ddp_segment ahead[$], string what, ref string misses[$]);
    foreach (streams[i]) context_expect(streams[i], cycle);
    foreach (ahead[i]) send(ahead[i]);
    hint_verdict(what, ahead, misses);
  endtask

  // Send 40 messages each of two, three, four and five beats back to back
  // on one stream, header at byte 0 and the descriptor address at the
  // payload's offset in the beat, so one write per beat
  task automatic single_stream_rates(int stream, ref string misses[$]);
    ddp_segment batch[$];
    ddp_segment ahead[$];
    ddp_segment s;
    int payload;
    real rate;

    for (int size = 2; size <= 5; size++) begin
      batch.delete();
      for (int i = 0; i < 40; i++) begin
        payload = $urandom_range(32 * size - UNTAGGED_HEADER, 32 * (size - 1) - UNTAGGED_HEADER + 1);
        untagged_message(stream, payload, 0, UNTAGGED_HEADER, $urandom_range(64), s);
        if (s.beats() != size || lines(UNTAGGED_HEADER, payload) != size)
          fail($sformatf("bench: %s is not %0d beats of one write each", s.describe(), size));
        batch.push_back(s);
      end
      post_ahead({stream}, ahead);
      wait_posts();
      foreach (batch[i]) send(batch[i]);
      hint_verdict($sformatf("hints, %0d-beat messages on one stream", size), batch, misses);
      rate = batch_rate(batch);
      $display("FIGURE single_stream_untagged_short%0d_rx_beats_per_cycle %0.4f", size, rate);
      read_then_send({stream}, ahead, "hints, a message posted ahead of a context read", misses);
    end
  endtask

  // Send 96 short untagged segments of two to five beats back to back on
  // eight streams, each at a host lane that needs a write more than its
  // beats, then 96 with aligned and misaligned lanes mixed at random
  task automatic misaligned_streams(ref string misses[$]);
    ddp_segment batch[$];
    ddp_segment ahead[$];
    ddp_segment s;
    int count[8];
    int k;
    string what;

    for (int round = 0; round < 2; round++) begin
      batch.delete();
      foreach (count[i]) count[i] = 0;
      for (int i = 0; i < 96; i++) begin
        if (round == 0) k = i % 8;
        else do k = $urandom_range(7); while (count[k] >= 14);
        count[k]++;
        hint_segment(untagged_streams[k], 1'b0, $urandom_range(5, 2), round == 0 || roll(50), s);
        batch.push_back(s);
      end
      post_ahead(untagged_streams, ahead);
      wait_posts();
      foreach (batch[i]) send(batch[i]);
      what = round == 0 ? "hints, misaligned segments on eight streams" : "hints, aligned and misaligned segments mixed";
      hint_verdict(what, batch, misses);
      note($sformatf("%s: %0.4f beats per cycle", what, batch_rate(batch)));
      read_then_send(untagged_streams, ahead, "hints, messages posted ahead of context reads", misses);
    end
  endtask

  // Mark the descriptor behind the head of a stream empty at host lane 0, a
  // lane that every payload fits
  function automatic void empty_behind_head(int stream);
    descriptor_t d;
    int next;
    next = (plan[stream].ring_head + 1) % (1 << plan[stream].ring_size_log2);
    d = random_entry();
    d.address[4:0] = 5'd0;
    d.phase = next == 0 ? plan[stream].ring_phase : !plan[stream].ring_phase;
    post_descriptor((plan[stream].ring_base + next) % 1024, d);
  endfunction

  // Post a descriptor only once the message ahead of it has read its head,
  // so that its segment gets no hint, and send it at a lane that needs a
  // write more than its beats among misaligned segments of other streams.
  // A second message of its stream follows eight segments later.
  task automatic late_posts(int stream, ref string misses[$]);
    ddp_segment batch[$];
    ddp_segment first;
    ddp_segment late;
    ddp_segment follow;
    ddp_segment others[$];
    ddp_segment s;
    longint start;

    for (int round = 0; round < 8; round++) begin
      empty_behind_head(stream);
      hint_segment(stream, 1'b0, $urandom_range(5, 2), roll(50), first);
      wait_posts();
      first.gap_before = 20;
      send(first);

      // Wait for its first write, long after its descriptor reads
      start = cycle;
      while (first.writes_seen == 0) begin
        @(posedge clk);
        if (cycle - start > 200) fail($sformatf("bench: %s made no write in 200 cycles", first.describe()));
      end
      others.delete();
      for (int i = 0; i < 16; i++) begin
        hint_segment(untagged_streams[i % 8], 1'b0, $urandom_range(5, 2), 1'b1, s);
        others.push_back(s);
      end
      hint_segment(stream, 1'b0, $urandom_range(5, 2), 1'b1, late);
      hint_segment(stream, 1'b0, $urandom_range(5, 2), 1'b1, follow);
      batch = {first, late};
      send(late);
      foreach (others[i]) begin
        if (i == 8) begin
          send(follow);
          batch.push_back(follow);
        end
        send(others[i]);
        batch.push_back(others[i]);
      end
      hint_verdict("hints, descriptors posted after the head was read", batch, misses);
      context_expect(stream, cycle);
    end
  endtask

  // Rewrite a quiet stream's context as it stands, but with head lane 0
  // given as known, and release misaligned segments of that stream among
  // others as soon as the command ends. The first time, read the context
  // back in between.
  task automatic lane_written(int stream, ref string misses[$]);
    ddp_segment batch[$];
    ddp_segment ahead[$];
    ddp_segment s;
    context_t c;

    for (int round = 0; round < 8; round++) begin
      c = model.context_state[stream];
      c.head_lane = 5'd0;
      c.head_lane_known = 1'b1;
      batch.delete();
      for (int i = 0; i < 12; i++) begin
        hint_segment(i % 3 == 0 ? stream : untagged_streams[i % 8], 1'b0, $urandom_range(5, 2), 1'b1, s);
        batch.push_back(s);
      end
      post_ahead({stream}, ahead);
      wait_posts();
      rx_hold = 1'b1;
      foreach (batch[i]) send(batch[i]);
      table_write(TABLE_CONTEXT, stream, c);
      if (round == 0) context_expect(stream, cycle);
      rx_hold = 1'b0;
      hint_verdict("hints, segments right after a context write", batch, misses);
      read_then_send({stream}, ahead, "hints, a message posted ahead of a context read", misses);
    end
  endtask

  // Interleave tagged and untagged short segments, aligned or not, on one
  // stream, then on four
  task automatic mixed_kinds(int single, ref string misses[$]);
    ddp_segment batch[$];
    ddp_segment ahead[$];
    ddp_segment s;
    int streams[$];
    int messages[4];
    int k;
    bit with_tag;

    batch.delete();
    for (int i = 0; i < 60; i++) begin
      hint_segment(single, roll(50), $urandom_range(5, 2), roll(50), s);
      batch.push_back(s);
    end
    post_ahead({single}, ahead);
    wait_posts();
    foreach (batch[i]) send(batch[i]);
    hint_verdict("hints, tagged and untagged segments on one stream", batch, misses);
    read_then_send({single}, ahead, "hints, a message posted ahead of a context read", misses);

    batch.delete();
    streams = untagged_streams[0:3];
    foreach (messages[i]) messages[i] = 0;
    for (int i = 0; i < 96; i++) begin
      k = $urandom_range(3);
      with_tag = messages[k] >= 14 || roll(50);
      if (!with_tag) messages[k]++;
      hint_segment(streams[k], with_tag, $urandom_range(5, 2), roll(50), s);
      batch.push_back(s);
    end
    post_ahead(streams, ahead);
    wait_posts();
    foreach (batch[i]) send(batch[i]);
    hint_verdict("hints, tagged and untagged segments on four streams", batch, misses);
    read_then_send(streams, ahead, "hints, messages posted ahead of context reads", misses);
  endtask

  task automatic test_hints();
    string misses[$];
    int single;
    int late;
    int written;

    environment(2, 8, 4, 32'h0001_0000);
    open_untagged_stream(6, single);
    open_untagged_stream(4, late);
    open_untagged_stream(4, written);
    wait_posts();
    note($sformatf("hints: %0d table writes and %0d posts to set up", table_writes, posts_accepted));
    single_stream_rates(single, misses);
    misaligned_streams(misses);
    late_posts(late, misses);
    lane_written(written, misses);
    mixed_kinds(single, misses);
    $display("FIGURE hint_first_write_latency_cycles %0d", hint_latency);
    note($sformatf("hints: %0d context reads showed a known head lane", model.lanes_known));
    fail_on_misses(misses);
    if (model.lanes_known == 0)
      fail("no context read showed head_lane_known 1, though each batch posted the next head of its streams before it was sent");
  endtask

  //--------------------------------------------------------------------------
  // AHB registers and table access under traffic
  //--------------------------------------------------------------------------

  task automatic check_error_response(bit write, bit [11:0] offset, bit [2:0] size, string what);
    int response;
    bit [31:0] data;
    ahb_transfer(write, offset, $urandom, size, response, data);
    if (response != RESPONSE_ERROR) fail($sformatf("%s: expected ERROR, seen %0d", what, response));
  endtask

  task automatic test_ahb();
    region_info_t keyed;
    region_info_t fenced;
    region_info_t info;
    ddp_segment s;
    ddp_segment long_one;
    context_t c;
    bit [127:0] value;
    bit [127:0] other_value;
    bit [31:0] word;
    int stream;
    int response;
    int streams[$];
    int descriptor_index;
    longint start;
    longint done;
    bit [11:0] unmapped[$];
    region_t r;

    // Reset values and register behaviour
    check_register_reset("after reset");
    register_expect(ADDRESS_STATUS, 32'd0, STATUS_FIELDS, "STATUS after reset");
    register_expect(ADDRESS_SENSOR, 32'd0, '1, "SENSOR after reset");
    register_write(ADDRESS_CONTROL, 32'hffff_fff8);
    register_expect(ADDRESS_CONTROL, 32'h0000_fff0, CONTROL_FIELDS, "CONTROL keeps only its fields");
    register_write(ADDRESS_TABLE_INDEX, 32'h0002_0155);
    register_expect(ADDRESS_TABLE_INDEX, 32'h0002_0155, 32'h0003_03ff, "TABLE_INDEX");
    for (int i = 0; i < 4; i++) begin
      word = $urandom;
      register_write(ADDRESS_TABLE_DATA0 + 12'(4 * i), word);
      register_expect(ADDRESS_TABLE_DATA0 + 12'(4 * i), word, '1, "TABLE_DATA");
      holding[i] = word;
    end
    index_register = 32'h0002_0155;
    register_write(ADDRESS_ID, $urandom);
    register_write(ADDRESS_STATUS, $urandom);
    register_write(ADDRESS_SENSOR, $urandom);
    register_expect(ADDRESS_ID, BLOCK_ID, '1, "ID after a write");
    register_expect(ADDRESS_SENSOR, 32'd0, '1, "SENSOR after a write");
    unmapped = '{12'h00c, 12'h018, 12'h01c, 12'h030, 12'h03c, 12'h044, 12'h100, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      register_write(unmapped[i], $urandom);
      register_expect(unmapped[i], 32'd0, '1, "unmapped address");
    end
    for (int i = 0; i < 4; i++) register_expect(ADDRESS_TABLE_DATA0 + 12'(4 * i), holding[i], '1, "TABLE_DATA kept");
    register_expect(ADDRESS_TABLE_INDEX, 32'h0002_0155, 32'h0003_03ff, "TABLE_INDEX kept");
    note("ahb: registers");

    // Byte, halfword and doubleword transfers, and unaligned addresses, get ERROR and do nothing
    register_write(ADDRESS_CONTROL, 32'h0000_a5a2);
    check_error_response(1'b1, ADDRESS_CONTROL, 3'd0, "byte write of CONTROL");
    check_error_response(1'b1, ADDRESS_CONTROL, 3'd1, "halfword write of CONTROL");
    check_error_response(1'b1, ADDRESS_TABLE_DATA0 + 12'd4, 3'd3, "doubleword write of TABLE_DATA1");
    check_error_response(1'b0, ADDRESS_ID, 3'd0, "byte read of ID");
    check_error_response(1'b1, ADDRESS_TABLE_DATA0 + 12'd2, 3'd2, "unaligned write of TABLE_DATA0");
    check_error_response(1'b0, ADDRESS_TABLE_INDEX + 12'd1, 3'd2, "unaligned read of TABLE_INDEX");
    check_error_response(1'b1, ADDRESS_TABLE_INDEX + 12'd2, 3'd1, "unaligned halfword write of TABLE_INDEX");
    register_expect(ADDRESS_CONTROL, 32'h0000_a5a2, CONTROL_FIELDS, "CONTROL after refused writes");
    register_expect(ADDRESS_TABLE_DATA0 + 12'd4, holding[1], '1, "TABLE_DATA1 after a refused write");
    register_expect(ADDRESS_TABLE_DATA0, holding[0], '1, "TABLE_DATA0 after a refused write");
    register_expect(ADDRESS_TABLE_INDEX, 32'h0002_0155, 32'h0003_03ff, "TABLE_INDEX after a refused write");
    register_write(ADDRESS_CONTROL, 32'h0);
    note("ahb: ERROR responses");

    // Tables and traffic, with other slaves' transfers and idle cycles on the bus
    ahb_other_percent = 30;
    ahb_gap_percent = 30;
    environment(6, 4, 5, 32'h0001_0000);

    // A command refused for its size accesses nothing
    open_tagged_stream(stream);
    value = random_entry();
    table_load(TABLE_CONTEXT, stream, value);
    check_error_response(1'b1, ADDRESS_TABLE_COMMAND, 3'd0, "byte write of TABLE_COMMAND");
    context_expect(stream, 0);
    note("ahb: refused command");

    background_start(80);
    rx_gap_percent = 5;

    // Holding register: TABLE_DATA and TABLE_INDEX writes with no command change nothing
    open_tagged_stream(stream);
    derive_region(regions[0], keyed);
    table_write(TABLE_REGION, keyed.index, keyed.entry);
    r = keyed.entry;
    r.key = ~r.key;
    for (int i = 0; i < 4; i++) begin
      register_write(ADDRESS_TABLE_DATA0 + 12'(4 * i), r[32*i +: 32]);
      holding[i] = r[32*i +: 32];
    end
    register_write(ADDRESS_TABLE_INDEX, index_value(TABLE_REGION, keyed.index));
    index_register = index_value(TABLE_REGION, keyed.index);
    for (int i = 0; i < 4; i++) register_expect(ADDRESS_TABLE_DATA0 + 12'(4 * i), holding[i], '1, "holding register");
    for (int i = 0; i < 6; i++)
      send(tagged_segment(stream, keyed, pick_offset(keyed, 300, 0), $urandom_range(300), 1'b1, $urandom_range(31)));
    wait_until_sent(last_sent);
    wait_cycles(40);
    table_expect(TABLE_REGION, keyed.index, keyed.entry, "region after TABLE_DATA writes with no command");

    // The same for a context: a closed one loaded but not commanded
    c = plan[stream];
    c.valid = 1'b0;
    for (int i = 0; i < 4; i++) begin
      register_write(ADDRESS_TABLE_DATA0 + 12'(4 * i), c[32*i +: 32]);
      holding[i] = c[32*i +: 32];
    end
    register_write(ADDRESS_TABLE_INDEX, index_value(TABLE_CONTEXT, stream));
    index_register = index_value(TABLE_CONTEXT, stream);
    for (int i = 0; i < 4; i++)
      send(tagged_segment(stream, keyed, pick_offset(keyed, 300, 0), $urandom_range(300), 1'b1, $urandom_range(31)));
    wait_until_sent(last_sent);
    wait_cycles(40);
    context_expect(stream, 0);
    keyed.entry = r;
    table_write(TABLE_REGION, keyed.index, keyed.entry);
    for (int i = 0; i < 6; i++)
      send(tagged_segment(stream, keyed, pick_offset(keyed, 300, 0), $urandom_range(300), 1'b1, $urandom_range(31)));
    wait_until_sent(last_sent);
    note("ahb: holding register");

    // Context writes just ahead of and behind segments of the same stream
    open_tagged_stream(stream);
    for (int k = 0; k < 12; k++) begin
      c = plan[stream];
      c = random_entry();
      c.valid = 1'b1;
      c.error = 1'b0;
      c.pd = domain;
      fork
        table_write(TABLE_CONTEXT, stream, c);
        begin
          @(command_accepted);
          wait_cycles(2 * k);
          s = tagged_segment(stream, regions[2], pick_offset(regions[2], 64, 0), $urandom_range(64), 1'b1,
                             $urandom_range(31));
          rx_queue.push_front(s);
          wait_cycles(2);
          long_one = tagged_segment(stream, regions[2], pick_offset(regions[2], 64, 0), $urandom_range(64), 1'b0,
                                    $urandom_range(31));
          rx_queue.push_front(long_one);
        end
      join
      wait_until_sent(s);
      wait_until_sent(long_one);
      wait_cycles(60);
      context_expect(stream, 0);
    end
    note("ahb: context writes beside segments");

    // A context write with a segment of its stream accepted right behind it
    background_stop();
    drain("ahb, before the context write sweep");
    open_untagged_stream(4, stream);
    response = 0;
    for (int k = 0; k < 12; k++) begin
      c = model.context_state[stream];
      plan[stream] = c;
      post_head(stream, 64, $urandom_range(31), 1'b1);
      wait_posts();
      c.msn = $urandom;
      s = untagged_segment(stream, $urandom_range(14), 1'b1, 0, 0);
      s.sequence_number = c.msn;
      s.build();
      fork
        table_write(TABLE_CONTEXT, stream, c);
        begin
          @(command_accepted);
          wait_cycles(k);
          rx_queue.push_front(s);
        end
      join
      drain("ahb, context write with a segment behind it");
      if (s.outcome[s.chosen].code == CODE_PASS) response++;
      context_expect(stream, 0);
    end
    note($sformatf("ahb: %0d of 12 segments taken behind a context write of their stream", response));
    if (response == 0 || response == 12) fail("bench: the segments did not fall on both sides of the context writes");
    background_start(80);

    // A context read under traffic returns a state its segments passed through
    for (int i = 0; i < 6; i++) begin
      start = cycle;
      context_expect(untagged_streams[i % untagged_streams.size()], start - 300);
    end

    // Region invalidation and the placement fence
    add_region(1'b0, 32'h0000_8000, -1, fenced);
    background_stop();
    drain("ahb, before the fence");
    background_on = 1'b1;
    wr_ready_percent = 20;
    for (int i = 0; i < 16; i++) begin
      open_tagged_stream(stream);
      streams.push_back(stream);
    end
    start = cycle;
    foreach (streams[i])
      send(tagged_segment(streams[i], fenced, pick_offset(fenced, 3000, 0), $urandom_range(3000, 1000), 1'b1,
                          $urandom_range(31)));
    while (segments_accepted < 6 || rx_queue.size() > 12) @(posedge clk);
    r = fenced.entry;
    r.valid = 1'b0;
    table_write(TABLE_REGION, fenced.index, r);
    if (owed_before(command_accepted_cycle) == null)
      fail("bench: no segment owed writes when its region was invalidated");
    response = 0;
    do begin
      register_read(ADDRESS_STATUS, word);
      response += word[1];
      s = owed_before(command_accepted_cycle);
      if (!word[1] && s != null)
        fail($sformatf("STATUS bit 1 reads 0 while %s, accepted at cycle %0d before the region write at %0d, owes writes",
                       s.describe(), s.accept_cycle, command_accepted_cycle));
    end while (word[1]);
    done = cycle;
    if (response == 0) fail("STATUS bit 1 never read 1 after a region write with writes owed");
    for (int p = 0; p < fenced.pages; p++) begin
      page_t entry;
      forbidden_t range;
      entry = model.page[(fenced.first_page + p) % 1024];
      range.low = {entry.page, 12'd0};
      range.high = range.low + 64'd4096;
      range.from_cycle = done;
      range.what = "a page of an invalidated region after the fence read 0";
      forbidden.push_back(range);
    end
    note($sformatf("ahb: fence read 1 in %0d polls, then 0 at cycle %0d", response, done));
    wait_until_sent(last_sent);

    // Keep both ready inputs high from here, so that the command bounds apply
    wr_ready_percent = 100;
    cpl_ready_percent = 100;

    // Region invalidations swept over the check stages of short segments of that region
    background_stop();
    drain("ahb, before the fence sweep");
    wr_ready_percent = 5;
    for (int k = 0; k < 8; k++) begin
      add_region(1'b0, 32'h0000_4000, -1, fenced);
      streams.delete();
      for (int i = 0; i < 12; i++) begin
        open_tagged_stream(stream);
        streams.push_back(stream);
      end
      measure_start();
      foreach (streams[i])
        send(tagged_segment(streams[i], fenced, pick_offset(fenced, 120, $urandom_range(31)), $urandom_range(120, 1), 1'b1,
                            $urandom_range(31)));
      while (segments_accepted < 2 + k) @(posedge clk);
      r = fenced.entry;
      r.valid = 1'b0;
      table_write(TABLE_REGION, fenced.index, r);
      do begin
        register_read(ADDRESS_STATUS, word);
        s = owed_before(command_accepted_cycle);
        if (!word[1] && s != null)
          fail($sformatf("STATUS bit 1 reads 0 while %s, accepted at cycle %0d before the region write at %0d, owes writes",
                         s.describe(), s.accept_cycle, command_accepted_cycle));
      end while (word[1]);
      for (int p = 0; p < fenced.pages; p++) begin
        page_t entry;
        forbidden_t range;
        entry = model.page[(fenced.first_page + p) % 1024];
        range.low = {entry.page, 12'd0};
        range.high = range.low + 64'd4096;
        range.from_cycle = cycle;
        range.what = "a page of an invalidated region after the fence read 0";
        forbidden.push_back(range);
      end
      drain("ahb, fence sweep");
    end
    note("ahb: region invalidations swept over short segments");
    wr_ready_percent = 100;
    background_on = 1'b1;

    // A posted descriptor and an AHB write of one entry, apart and together
    descriptor_index = descriptor_next;
    value = random_entry();
    table_write(TABLE_DESCRIPTOR, descriptor_index, value);
    wait_cycles(30);
    other_value = random_entry();
    post_descriptor(descriptor_index, other_value);
    wait_posts();
    wait_cycles(10);
    table_expect(TABLE_DESCRIPTOR, descriptor_index, other_value, "post after an AHB write");
    other_value = random_entry();
    table_write(TABLE_DESCRIPTOR, descriptor_index, other_value);
    table_expect(TABLE_DESCRIPTOR, descriptor_index, other_value, "AHB write after a post");
    value = random_entry();
    other_value = random_entry();
    fork
      table_write(TABLE_DESCRIPTOR, descriptor_index, value);
      begin
        @(command_accepted);
        wait_cycles($urandom_range(6));
        post_descriptor(descriptor_index, other_value);
      end
    join
    wait_posts();
    wait_cycles(10);
    table_read(TABLE_DESCRIPTOR, descriptor_index, value);
    if (value != model.descriptor[descriptor_index] && value != other_value)
      fail($sformatf("descriptor %0d reads %h after a post and an AHB write met", descriptor_index, value));
    model.descriptor[descriptor_index] = value;

    // A burst of posts to the entries after it while AHB descriptor writes hold the post unit
    value = random_entry();
    fork
      table_write(TABLE_DESCRIPTOR, descriptor_index, value);
      begin
        @(command_accepted);
        for (int i = 1; i <= 8; i++) post_descriptor((descriptor_index + i) % 1024, random_entry());
      end
    join
    wait_posts();
    wait_cycles(10);
    for (int i = 1; i <= 8; i++)
      table_expect(TABLE_DESCRIPTOR, (descriptor_index + i) % 1024, model.descriptor[(descriptor_index + i) % 1024],
                   "descriptor posted in a burst beside an AHB write");
    note("ahb: descriptor write and post");

    // A context write to a stream in error while its long segment is in flight
    open_tagged_stream(stream);
    s = tagged_segment(stream, regions[0], pick_offset(regions[0], 100, 0), 100, 1'b1, 0);
    s.stag[7:0] = ~s.stag[7:0];
    s.build();
    send(s);
    long_one = tagged_segment(stream, regions[0], pick_offset(regions[0], 9000, 0), 9000, 1'b1, 5);
    send(long_one);
    while (long_one.accept_cycle < 0) @(posedge clk);
    wait_cycles(5);
    c = plan[stream];
    c.error = 1'b0;
    c.msn = $urandom;
    start = cycle;
    table_write(TABLE_CONTEXT, stream, c);

    // Check that the write was held to the end of the long segment plus the context bound
    if (!command_judged || command_behind_cycle != long_one.last_beat_cycle)
      fail($sformatf("context write to stream %0d (cycles %0d to %0d) was not judged behind its %0d-beat segment (cycles %0d to %0d)",
                     stream, start, cycle, long_one.beats(), long_one.accept_cycle, long_one.last_beat_cycle));
    note($sformatf("ahb: context write ended %0d cycles after the last beat of the %0d-beat segment",
                   cycle - long_one.last_beat_cycle, long_one.beats()));
    for (int i = 0; i < 5; i++)
      send(tagged_segment(stream, regions[1], pick_offset(regions[1], 700, 0), $urandom_range(700), 1'b1, $urandom_range(31)));
    wait_until_sent(last_sent);
    wait_cycles(100);
    context_expect(stream, 0);
    note("ahb: context write under an in-flight segment");

    // Every kind of table access under saturating traffic, within its bound
    rx_gap_percent = 0;
    background_largest = 4000;
    for (int i = 0; i < 8; i++) begin
      context_expect(untagged_streams[i % untagged_streams.size()], cycle - 300);
      open_tagged_stream(stream);
      info = regions[i % regions.size()];
      table_expect(TABLE_REGION, info.index, model.region[info.index], "region under traffic");
      table_expect(TABLE_PAGE, info.first_page, {64'd0, model.page[info.first_page]}, "page-list entry under traffic");
      value = random_entry();
      table_write(TABLE_DESCRIPTOR, descriptor_index, value);
      table_expect(TABLE_DESCRIPTOR, descriptor_index, value, "descriptor under traffic");
    end
    note($sformatf("ahb: commands judged: %0d context, %0d region, %0d page-list, %0d descriptor, %0d context behind a segment",
                   commands_judged[TABLE_CONTEXT], commands_judged[TABLE_REGION], commands_judged[TABLE_PAGE],
                   commands_judged[TABLE_DESCRIPTOR], context_commands_behind));
    $display("FIGURE table_access_cycles %0d", table_access_largest);
    $display("FIGURE context_access_cycles %0d", context_access_largest);
    if (commands_judged[TABLE_REGION] == 0 || commands_judged[TABLE_PAGE] == 0 || commands_judged[TABLE_DESCRIPTOR] == 0 ||
        context_commands_behind < 8)
      fail("table command bounds were judged too seldom under traffic");
    background_stop();
  endtask

  // The oldest segment accepted by a cycle that still owes placement writes
  function automatic ddp_segment owed_before(longint limit);
    foreach (scoreboard.open[i]) begin
      ddp_segment s;
      s = scoreboard.open[i];
      if (s.accept_cycle > limit) continue;
      if (s.chosen < 0 ? s.outcome[0].write.size() > 0 : s.writes_seen < s.outcome[s.chosen].write.size()) return s;
    end
    return null;
  endfunction

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  context_t sentinel;

  int         probe_stream = 0;
  int         probes = 0;
  ddp_segment probe;
  int         probe_descriptor;
  bit         background_was_on;

  // Drop the traffic that a core reset makes stale, and present a segment of
  // a quiet stream and a post for the first cycles after the reset
  task automatic core_reset_begin();
    background_was_on = background_on;
    background_on = 1'b0;
    rx_queue.delete();
    while (!(rst_line[2:0] == 3'b000 && rst_n == 1'b0)) @(posedge clk);
    probe = tagged_segment(probe_stream, regions[0], pick_offset(regions[0], 64, 0), $urandom_range(64), 1'b1,
                           $urandom_range(31));
    send(probe);
    probe_descriptor = (descriptor_next + probes % 64) % 1024;
    probes++;
    post_descriptor(probe_descriptor, random_entry());
  endtask

  // Bring the model back to what the core kept
  task automatic core_reset_end(longint reset_cycle);
    int streams[$];
    longint rise;
    wait (rst_n === 1'b1);
    wait_cycles(2);
    rise = core_rise_cycle;
    wait_until_sent(probe);
    wait_posts();
    note($sformatf("resets: beat held across the core reset taken %0d cycles after rst_n rose",
                   probe.accept_cycle - rise));
    drain("after a core reset");
    table_expect(TABLE_DESCRIPTOR, probe_descriptor, model.descriptor[probe_descriptor], "post held across a core reset");
    streams = {tagged_streams, untagged_streams};
    foreach (streams[i]) begin
      context_settle(streams[i], reset_cycle - 3000);
      plan[streams[i]] = model.context_state[streams[i]];
    end
    background_on = background_was_on;
  endtask

  task automatic pulse_core_reset_in_traffic(real length);
    real start;
    start = $realtime;
    rst_n = 1'b0;
    core_reset_begin();
    #(start + length - $realtime);
    rst_n = 1'b1;
  endtask

  task automatic check_sentinel(string what);
    table_expect(TABLE_CONTEXT, 0, sentinel, what);
  endtask

  // Raise hresetn between hclk edges with a transfer addressed delay cycles
  // later, counted from the first edge that sees it high. With waits set,
  // another slave's transfer goes first and holds hready low for that many
  // cycles while the slave is still in reset. Blocking assignments at a
  // falling edge keep the order of events the same in every simulator.
  task automatic fabric_reset_then_access(int delay, int waits);
    int ids[$];
    int other;
    bit [31:0] magic;
    magic = $urandom;
    @(negedge hclk);
    hresetn = 1'b0;
    #(FABRIC_RESET_NS);
    @(negedge hclk);
    ahb_reset_bypass = 1'b1;
    ahb_idle = delay;
    other = -1;
    if (waits >= 0) begin
      other_forced = waits;
      other = ahb_enqueue_other();
    end
    ids.push_back(ahb_enqueue(1'b1, ADDRESS_TABLE_DATA0 + 12'd8, magic, 3'd2));
    ids.push_back(ahb_enqueue(1'b0, ADDRESS_ID, 32'd0, 3'd2));
    repeat (waits >= 0 ? 2 : 1) @(negedge hclk);
    hresetn = 1'b1;
    @(posedge hclk);
    ahb_reset_bypass = 1'b0;
    fabric_reset_seen();
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (ahb_response[ids[i]] != RESPONSE_OKAY)
        fail($sformatf("transfer addressed %0d cycles after hresetn rose ended %0d", ahb_address_edges[ids[i]],
                       ahb_response[ids[i]]));
    end

    // Check that the case meant was made: the first transfer addressed while the slave was held
    if (ahb_address_edges[ids[0]] != (waits >= 0 ? waits + 1 : delay + 1))
      fail($sformatf("bench: transfer addressed at the %0d-th edge after hresetn rose, meant the %0d-th",
                     ahb_address_edges[ids[0]], waits >= 0 ? waits + 1 : delay + 1));
    if (other >= 0 && ahb_wait_states[other] != waits)
      fail($sformatf("bench: other slave's transfer took %0d wait states, meant %0d", ahb_wait_states[other], waits));
    if (ahb_rdata[ids[1]] != BLOCK_ID)
      fail($sformatf("ID read %0d cycles after hresetn rose returned %h", delay, ahb_rdata[ids[1]]));
    holding[2] = magic;
    register_expect(ADDRESS_TABLE_DATA0 + 12'd8, magic, '1,
                    $sformatf("TABLE_DATA2 written %0d cycles after hresetn rose", delay));
  endtask

  // Shift random data through the chains with every reset low, then leave
  // test mode as a scan test ends: scan_en falls first, so that the ports'
  // resets reach every flop through the bypassed synchronizers before they
  // are used again, because the chains leave any state behind.
  task automatic shift_then_restart(int cycles);
    checking = 1'b0;
    sensor_watch = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    sensor_rst_n = 1'b0;
    wait_cycles(4);
    shifting = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      scan_in = 8'($urandom);
    end

    // Capture the resets, then return to function
    scan_en = 1'b0;
    scan_in = '0;
    repeat (4) @(negedge sensor_clk);
    test_mode = 1'b0;
    rst_line = '1;
    hreset_line = '1;
    core_reset_acted = 1'b0;
    fabric_reset_acted = 1'b0;
    shifting = 1'b0;
    #(FABRIC_RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_reset_seen();
    @(negedge sensor_clk);
    sensor_rst_n = 1'b1;
    wait_cycles(8);
    checking = 1'b1;
  endtask

  // Check that the tables kept their contents through shift mode
  task automatic check_tables_kept(string what);
    region_info_t info;
    int streams[$];
    foreach (regions[i]) begin
      info = regions[i];
      table_expect(TABLE_REGION, info.index, model.region[info.index], what);
      for (int p = 0; p < info.pages; p++)
        table_expect(TABLE_PAGE, (info.first_page + p) % 1024, {64'd0, model.page[(info.first_page + p) % 1024]}, what);
    end
    streams = {tagged_streams, untagged_streams};
    foreach (streams[i]) context_expect(streams[i], 0);
    check_sentinel(what);
  endtask

  task automatic test_resets();
    int idle_stream;
    int response;
    int ids[$];
    longint accepted;
    longint finished;
    longint reset_cycle;
    longint transfer;
    bit [127:0] value;
    bit [127:0] seen;
    bit [31:0] word;
    string problem;

    environment(6, 4, 5, 32'h0001_0000);
    sentinel = random_entry();
    sentinel.valid = 1'b1;
    table_write(TABLE_CONTEXT, 0, sentinel);
    stream_used[0] = 1'b1;
    idle_stream = allocate_stream();
    open_stream(idle_stream, domain, 0, 0, 1'b1, -1);
    open_tagged_stream(probe_stream);

    // Random traffic from which each reset starts
    background_start(70);
    rx_gap_percent = 5;
    wait_cycles(1500);

    // Core reset alone in mid-traffic, at its minimum length
    for (int i = 0; i < 3; i++) begin
      wait_cycles($urandom_range(400, 100));
      reset_cycle = cycle;
      pulse_core_reset_in_traffic(CORE_RESET_NS);
      core_reset_end(reset_cycle);
      wait_cycles(300);
    end
    note("resets: core reset in mid-traffic");

    // Table access during a long core reset gets ERROR and changes nothing
    reset_cycle = cycle;
    rst_n = 1'b0;
    core_reset_begin();
    wait_cycles(20);
    register_expect(ADDRESS_STATUS, 32'h1, 32'h1, "STATUS bit 0 during a core reset");
    value = random_entry();
    table_load(TABLE_CONTEXT, idle_stream, value);
    table_command(1'b1, response, accepted, finished);
    if (response != RESPONSE_ERROR) fail("table write during a core reset did not end with ERROR");
    table_command(1'b0, response, accepted, finished);
    if (response != RESPONSE_ERROR) fail("table read during a core reset did not end with ERROR");
    rst_n = 1'b1;
    core_reset_end(reset_cycle);
    do register_read(ADDRESS_STATUS, word); while (word[0]);
    context_expect(idle_stream, 0);
    note("resets: table access during a core reset");

    // Core reset swept over every cycle of a table write
    background_stop();
    drain("resets, before the core reset sweep");
    transfer = 0;
    for (int k = 0; k < 40; k++) begin
      value = random_entry();
      value[0] = 1'b1;
      model.begin_table_write(TABLE_CONTEXT, idle_stream, value, cycle);
      table_load(TABLE_CONTEXT, idle_stream, value);
      fork
        table_command(1'b1, response, accepted, finished);
        begin
          @(command_accepted);
          wait_cycles(k);
          if (k > 0) pulse_core_reset(CORE_RESET_NS);
        end
      join
      if (k == 0) begin
        transfer = finished - accepted;
        note($sformatf("resets: a table write takes %0d core cycles", transfer));
      end
      wait (rst_n === 1'b1);
      wait_cycles(10);
      table_read(TABLE_CONTEXT, idle_stream, seen);
      if (response == RESPONSE_OKAY && !context_equal(value, seen))
        fail($sformatf("table write ended OKAY across a core reset %0d cycles in but was not performed", k));
      problem = model.abort_table_write(seen);
      if (problem != "") fail(problem);
      if (k % 4 == 0) check_sentinel("sentinel after a core reset in a table write");
      if (k > transfer + 3) break;
    end
    check_sentinel("sentinel after the core reset sweep");
    note("resets: core reset swept over a table write");

    // Fabric reset swept over every cycle of a table write, with traffic
    background_start(70);
    for (int k = 0; k < 40; k++) begin
      value = random_entry();
      value[0] = 1'b1;
      model.begin_table_write(TABLE_CONTEXT, idle_stream, value, cycle);
      table_load(TABLE_CONTEXT, idle_stream, value);
      fork
        table_command(1'b1, response, accepted, finished);
        begin
          @(command_accepted);
          wait_cycles(k);
          pulse_fabric_reset(FABRIC_RESET_NS);
        end
      join
      wait (hresetn === 1'b1);
      wait_cycles(4);
      if (response == RESPONSE_OKAY) begin
        wait (hreset_line[0] === 1'b0);
        wait (hresetn === 1'b1);
      end
      @(posedge hclk);
      fabric_reset_seen();
      if (k % 3 == 0) check_register_reset("registers after a fabric reset");
      table_read(TABLE_CONTEXT, idle_stream, seen);
      problem = model.abort_table_write(seen);
      if (problem != "") fail(problem);
      if (k % 4 == 0) check_sentinel("sentinel after a fabric reset in a table write");
      if (k > transfer + 3) break;
    end
    check_sentinel("sentinel after the fabric reset sweep");
    note("resets: fabric reset swept over a table write");

    // Transfers addressed in the first hclk cycles after hresetn rises, with hready apart from hreadyout
    for (int delay = 0; delay < 3; delay++) fabric_reset_then_access(delay, -1);
    for (int waits = 0; waits < 2; waits++) fabric_reset_then_access(0, waits);
    note("resets: transfers at the end of a fabric reset");

    // Sensor reset alone, then all three together
    sensor_reset_checks();
    reset_cycle = cycle;
    fork
      pulse_core_reset_in_traffic(CORE_RESET_NS);
      pulse_fabric_reset(FABRIC_RESET_NS);
      pulse_sensor_reset(SENSOR_RESET_NS);
    join
    check_register_reset("registers after all resets");
    core_reset_end(reset_cycle);
    check_sentinel("sentinel after all resets");
    wait_cycles(500);
    background_stop();
    drain("resets, before shift mode");

    // Shift mode holds every macro's enable low, so no table changes
    shift_then_restart(400);
    check_register_reset("registers after shift mode");
    check_tables_kept("tables after shift mode");
    note("resets: tables kept through shift mode");

    // Traffic runs again after it
    background_start(100);
    wait_cycles(1000);
    background_stop();

    // CONTROL written in the first hclk cycles after a fabric reset
    for (int k = 1; k <= 7; k++) control_after_reset("hresetn", k);
    note($sformatf("resets: %0d CONTROL writes after resets followed by readings", control_sweeps));
  endtask

  //--------------------------------------------------------------------------
  // Feedthrough and the thermal monitor
  //--------------------------------------------------------------------------

  task automatic test_feedthrough();
    environment(4, 2, 4, 32'h0001_0000);
    open_tagged_stream(probe_stream);
    background_start(80);
    sensor_checks();
    for (int i = 0; i < 4; i++) begin
      wait_cycles($urandom_range(200, 50));
      case (i % 3)
        0: pulse_fabric_reset(FABRIC_RESET_NS);
        1: pulse_sensor_reset(SENSOR_RESET_NS);
        default: begin
          longint reset_cycle;
          reset_cycle = cycle;
          pulse_core_reset_in_traffic(CORE_RESET_NS);
          core_reset_end(reset_cycle);
        end
      endcase
    end
    background_stop();
  endtask

  // Both resets together in either order, as at power-up
  task automatic test_powerup();
    first_reading_kept(1'b1, 0, "first reading after both resets, the sensor reset released first");
    first_reading_kept(1'b0, 0, "first reading after both resets, the fabric reset released first");
    first_reading_kept(1'b0, 6, "first reading after both resets, the fabric reset released six sensor cycles first");
  endtask

  //--------------------------------------------------------------------------
  // Thermal monitor readings
  //--------------------------------------------------------------------------

  bit [31:0] sensor_allowed[$];
  bit        sensor_watch = 1'b0;
  longint    sensor_polls = 0;

  function automatic bit [31:0] reading(bit [11:0] temperature, bit [11:0] voltage);
    return {1'b1, 3'd0, voltage, 4'd0, temperature};
  endfunction

  // Read SENSOR now and then, and fail on any value that is not allowed at the time
  initial begin
    forever begin
      bit [31:0] value;
      int id;
      repeat (12) @(posedge hclk);
      if (sensor_watch && hresetn) begin
        id = ahb_enqueue(1'b0, ADDRESS_SENSOR, 32'd0, 3'd2);
        ahb_wait(id);
        value = ahb_rdata[id];
        if (sensor_watch && ahb_response[id] == RESPONSE_OKAY && !(value inside {sensor_allowed})) begin
          string allowed;
          allowed = "";
          foreach (sensor_allowed[i]) allowed = {allowed, $sformatf(" %h", sensor_allowed[i])};
          fail($sformatf("SENSOR reads %h, expected one of%s", value, allowed));
        end
        sensor_polls++;
      end
    end
  end

  task automatic set_codes(bit [11:0] temperature, bit [11:0] voltage);
    thermal_monitor_stimulus::temperature_code = temperature;
    thermal_monitor_stimulus::voltage_code = voltage;
  endtask

  // Wait for the monitor's next reading, seen just after the edge that takes it
  task automatic wait_reading(string what);
    int unsigned start;
    int waited;
    start = thermal_monitor_stimulus::readings;
    waited = 0;
    while (thermal_monitor_stimulus::readings == start) begin
      @(negedge sensor_clk);
      waited++;
      if (waited > 400) fail($sformatf("%s: the monitor gave no reading in 400 sensor cycles", what));
    end
  endtask

  task automatic sensor_expect(bit [31:0] expected, string what);
    bit [31:0] value;
    int polls;
    polls = 0;
    do begin
      register_read(ADDRESS_SENSOR, value);
      polls++;
      if (polls > 100) fail($sformatf("%s: SENSOR reads %h, expected %h", what, value, expected));
    end while (value != expected);
  endtask

  // Reading period for an averaging setting, in sensor cycles
  task automatic check_period(int average);
    longint first;
    longint second;
    register_write(ADDRESS_CONTROL, {29'd0, 2'(average), 1'b1});
    wait_reading("averaging");
    wait_reading("averaging");
    first = longint'($realtime);
    wait_reading("averaging");
    second = longint'($realtime);
    if (second - first != 20 * (16 << average))
      fail($sformatf("averaging %0d gives readings %0d ns apart, expected %0d", average, second - first,
                     20 * (16 << average)));
  endtask

  task automatic sensor_checks();
    bit [11:0] temperature;
    bit [11:0] voltage;
    int unsigned count;

    // Readings reach SENSOR
    temperature = 12'($urandom);
    voltage = 12'($urandom);
    set_codes(temperature, voltage);
    sensor_allowed = '{32'd0, reading(temperature, voltage)};
    sensor_watch = 1'b1;
    register_write(ADDRESS_CONTROL, 32'h1);
    wait_reading("first reading");
    sensor_expect(reading(temperature, voltage), "first reading");
    sensor_allowed = '{reading(temperature, voltage)};
    for (int i = 0; i < 3; i++) begin
      temperature = 12'($urandom);
      voltage = 12'($urandom);
      set_codes(temperature, voltage);
      sensor_allowed.push_back(reading(temperature, voltage));
      wait_reading("new reading");
      sensor_expect(reading(temperature, voltage), "new reading");
      sensor_allowed = '{reading(temperature, voltage)};
    end
    note("feedthrough: monitor readings reach SENSOR");

    // Averaging setting and enable
    check_period(2);
    check_period(0);
    register_write(ADDRESS_CONTROL, 32'h0);
    repeat (4) @(posedge sensor_clk);
    count = thermal_monitor_stimulus::readings;
    repeat (60) @(posedge sensor_clk);
    if (thermal_monitor_stimulus::readings != count) fail("the monitor gives readings while CONTROL bit 0 is 0");

    // A fabric reset clears SENSOR and disables the monitor
    register_write(ADDRESS_CONTROL, 32'h1);
    wait_reading("before a fabric reset");
    sensor_expect(reading(temperature, voltage), "before a fabric reset");
    sensor_watch = 1'b0;
    pulse_fabric_reset(FABRIC_RESET_NS);
    register_expect(ADDRESS_SENSOR, 32'd0, '1, "SENSOR after a fabric reset");
    register_expect(ADDRESS_CONTROL, 32'd0, CONTROL_FIELDS, "CONTROL after a fabric reset");
    repeat (4) @(posedge sensor_clk);
    count = thermal_monitor_stimulus::readings;
    repeat (40) @(posedge sensor_clk);
    if (thermal_monitor_stimulus::readings != count) fail("the monitor gives readings after a fabric reset");
    register_expect(ADDRESS_SENSOR, 32'd0, '1, "SENSOR after a fabric reset");
    note("feedthrough: averaging, enable and fabric reset");

    // Both resets together, the monitor's released first
    first_reading_kept(1'b1, 0, "first reading after both resets, the sensor reset released first");
  endtask

  // Reset the fabric and the monitor together, enable the monitor and change
  // the codes at its first reading. That reading is kept, so SENSOR must show
  // it before the next one. With the fabric reset released first, the sensor
  // reset ends lead sensor cycles after it.
  task automatic first_reading_kept(bit sensor_first, int lead, string what);
    bit [31:0] first;
    bit [31:0] next;
    bit [31:0] value;
    sensor_watch = 1'b0;
    set_codes(12'($urandom), 12'($urandom));
    first = reading(thermal_monitor_stimulus::temperature_code, thermal_monitor_stimulus::voltage_code);
    next = ~first & 32'h0fff_0fff | 32'h8000_0000;
    @(negedge sensor_clk);
    hresetn = 1'b0;
    sensor_rst_n = 1'b0;
    #(FABRIC_RESET_NS);

    // Release them in the order asked for
    if (sensor_first) begin
      @(negedge sensor_clk);
      sensor_rst_n = 1'b1;
      repeat (3) @(negedge sensor_clk);
      @(negedge hclk);
      hresetn = 1'b1;
    end else begin
      @(negedge hclk);
      hresetn = 1'b1;
      repeat (lead + 1) @(negedge sensor_clk);
      sensor_rst_n = 1'b1;
    end
    fabric_reset_seen();

    // Poll until the first reading or the one after it shows
    register_write(ADDRESS_CONTROL, 32'h1);
    wait_reading(what);
    set_codes(next[11:0], next[27:16]);
    do begin
      register_read(ADDRESS_SENSOR, value);
      if (value != 32'd0 && value != first && value != next)
        fail($sformatf("%s: SENSOR reads %h, expected %h", what, value, first));
    end while (value != first && value != next);
    if (value == next)
      fail($sformatf("%s: SENSOR went from 0 to the second reading %h, so the first %h was dropped", what, next, first));
    register_write(ADDRESS_CONTROL, 32'h0);
    note($sformatf("feedthrough: %s", what));
  endtask

  // Sensor reset at several points of a reading's crossing; the first reading after it is ignored
  task automatic sensor_reset_checks();
    bit [31:0] previous;
    bit [31:0] crossing;
    bit [31:0] ignored;
    bit [31:0] next;
    set_codes(12'($urandom), 12'($urandom));
    previous = reading(thermal_monitor_stimulus::temperature_code, thermal_monitor_stimulus::voltage_code);
    sensor_allowed = '{32'd0, previous};
    sensor_watch = 1'b1;
    register_write(ADDRESS_CONTROL, 32'h1);
    wait_reading("sensor reset");
    sensor_expect(previous, "sensor reset");
    sensor_allowed = '{previous};
    for (int k = 0; k < 8; k++) begin
      set_codes(12'($urandom), 12'($urandom));
      crossing = reading(thermal_monitor_stimulus::temperature_code, thermal_monitor_stimulus::voltage_code);
      wait_reading("sensor reset");
      set_codes(12'($urandom), 12'($urandom));
      ignored = reading(thermal_monitor_stimulus::temperature_code, thermal_monitor_stimulus::voltage_code);
      sensor_allowed = '{previous, crossing};
      #(5.0 * k);
      pulse_sensor_reset(SENSOR_RESET_NS);
      wait_reading("first reading after a sensor reset");
      set_codes(12'($urandom), 12'($urandom));
      next = reading(thermal_monitor_stimulus::temperature_code, thermal_monitor_stimulus::voltage_code);
      if (next == ignored) next[0] = !next[0];
      set_codes(next[11:0], next[27:16]);
      sensor_allowed = '{previous, crossing, next};
      wait_reading("second reading after a sensor reset");
      sensor_expect(next, "second reading after a sensor reset");
      sensor_allowed = '{next};
      previous = next;
    end
    sensor_watch = 1'b0;
    register_write(ADDRESS_CONTROL, 32'h0);
    note("resets: sensor reset over a reading");
  endtask

  //--------------------------------------------------------------------------
  // Temperature threshold
  //--------------------------------------------------------------------------

  bit [31:0] control_now = '0;
  bit [31:0] sensor_now = '0;
  int        threshold_checks = 0;

  function automatic bit [31:0] status_now();
    return over_temperature(sensor_now, control_now) ? STATUS_OVER_TEMPERATURE : 32'd0;
  endfunction

  // Monitor on at averaging 0, random bits outside the fields of CONTROL
  function automatic bit [31:0] threshold_control(bit [11:0] threshold);
    bit [31:0] other;
    other = $urandom;
    return other & ~CONTROL_FIELDS | {16'd0, threshold, 4'b0001};
  endfunction

  task automatic check_read(int id, bit [11:0] offset, bit [31:0] expected, bit [31:0] care, string what);
    if (ahb_response[id] != RESPONSE_OKAY) fail($sformatf("%s: read of %h ended %0d", what, offset, ahb_response[id]));
    if (((ahb_rdata[id] ^ expected) & care) != 0)
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, offset, ahb_rdata[id], expected, care));
    threshold_checks++;
  endtask

  task automatic check_back_to_back(int first, int second, string what);
    if (ahb_address_edges[second] != ahb_address_edges[first] + 1)
      fail($sformatf("bench: %s: transfers addressed at edges %0d and %0d, meant back to back", what,
                     ahb_address_edges[first], ahb_address_edges[second]));
  endtask

  // Write CONTROL with a read of STATUS or CONTROL in the write's data
  // phase, then read the other one
  task automatic control_then_read(bit [31:0] value, bit status_first, string what);
    int ids[3];
    bit [11:0] offsets[3];
    string order;
    offsets = '{ADDRESS_CONTROL, status_first ? ADDRESS_STATUS : ADDRESS_CONTROL,
                 status_first ? ADDRESS_CONTROL : ADDRESS_STATUS};
    ids[0] = ahb_enqueue(1'b1, ADDRESS_CONTROL, value, 3'd2);
    ids[1] = ahb_enqueue(1'b0, offsets[1], 32'd0, 3'd2);
    ids[2] = ahb_enqueue(1'b0, offsets[2], 32'd0, 3'd2);
    foreach (ids[i]) ahb_expect_okay(ids[i], i == 0, offsets[i]);
    check_back_to_back(ids[0], ids[1], what);
    control_now = value & CONTROL_FIELDS;
    for (int i = 1; i < 3; i++) begin
      if (i == 1) order = "read in the write's data phase";
      else order = "read after the write";
      check_read(ids[i], offsets[i], offsets[i] == ADDRESS_STATUS ? status_now() : control_now, '1,
                 $sformatf("%s, %s", what, order));
    end
  endtask

  // Set the codes and wait until SENSOR shows them
  task automatic take_reading(bit [11:0] temperature, bit [11:0] voltage, string what);
    set_codes(temperature, voltage);
    wait_reading(what);
    sensor_now = reading(temperature, voltage);
    sensor_expect(sensor_now, what);
  endtask

  // Read one register in every hclk cycle across the next reading, which
  // carries the codes given, and return the index of the first read that
  // sees it. The stream starts 10 ns ahead of that reading, 16 sensor cycles
  // after the last one at averaging 0.
  task automatic reading_stream(bit [11:0] offset, bit [11:0] temperature, bit [11:0] voltage, string what,
                                output int first_new);
    int ids[$];
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    wait_reading(what);
    set_codes(temperature, voltage);
    old_value = offset == ADDRESS_STATUS ? status_now() : sensor_now;
    sensor_now = reading(temperature, voltage);
    new_value = offset == ADDRESS_STATUS ? status_now() : sensor_now;
    if (old_value == new_value) fail($sformatf("bench: %s: the reading changes nothing in %h", what, offset));
    repeat (15) @(negedge sensor_clk);
    for (int i = 0; i < 40; i++) ids.push_back(ahb_enqueue(1'b0, offset, 32'd0, 3'd2));
    first_new = -1;
    foreach (ids[i]) begin
      ahb_expect_okay(ids[i], 1'b0, offset);
      if (i > 0) check_back_to_back(ids[i - 1], ids[i], what);
      value = ahb_rdata[ids[i]];
      if (first_new < 0 && value == new_value) first_new = i;
      if (value != (first_new < 0 ? old_value : new_value))
        fail($sformatf("%s: read %0d of the stream returns %h, expected %h", what, i, value,
                       first_new < 0 ? old_value : new_value));
      threshold_checks++;
    end
    if (first_new < 0) fail($sformatf("bench: %s: the reading came after the stream of 40 reads", what));
    if (first_new == 0) fail($sformatf("bench: %s: the reading came before the stream of 40 reads", what));
  endtask

  // Pulse one reset with reads of STATUS, CONTROL and SENSOR addressed in
  // the first hclk cycle after it ends. The reads are queued a cycle ahead,
  // as the fabric reset test does, so that the first one is presented at the
  // edge before the release.
  task automatic reset_then_reads(string which, bit [31:0] status, bit [31:0] control, bit [31:0] sensor);
    int ids[3];
    bit [11:0] offsets[3];
    bit [31:0] expected[3];
    bit [31:0] status_care;
    realtime released;
    realtime first_edge;
    offsets = '{ADDRESS_STATUS, ADDRESS_CONTROL, ADDRESS_SENSOR};
    expected = '{status, control, sensor};

    // Bit 0 follows the core reset through its synchronizer
    status_care = which == "rst_n" ? ~32'h1 : '1;
    @(negedge hclk);
    case (which)
      "rst_n": rst_n = 1'b0;
      "hresetn": hresetn = 1'b0;
      default: sensor_rst_n = 1'b0;
    endcase

    // Read during the core and sensor resets too
    if (which != "hresetn") begin
      foreach (ids[i]) ids[i] = ahb_enqueue(1'b0, offsets[i], 32'd0, 3'd2);
      foreach (ids[i]) ahb_expect_okay(ids[i], 1'b0, offsets[i]);
      foreach (ids[i]) check_read(ids[i], offsets[i], expected[i], i == 0 ? status_care : '1, $sformatf("during %s", which));
    end
    #(which == "rst_n" ? CORE_RESET_NS : FABRIC_RESET_NS);
    @(negedge hclk);
    if (which == "hresetn") ahb_reset_bypass = 1'b1;
    foreach (ids[i]) ids[i] = ahb_enqueue(1'b0, offsets[i], 32'd0, 3'd2);
    @(negedge hclk);
    case (which)
      "rst_n": rst_n = 1'b1;
      "hresetn": hresetn = 1'b1;
      default: sensor_rst_n = 1'b1;
    endcase
    released = $realtime;
    @(posedge hclk);
    first_edge = $realtime;
    ahb_reset_bypass = 1'b0;
    if (which == "hresetn") fabric_reset_seen();
    foreach (ids[i]) ahb_expect_okay(ids[i], 1'b0, offsets[i]);
    if (ahb_accept_time[ids[0]] != first_edge)
      fail($sformatf("bench: STATUS read after %s addressed until %0.2f ns, meant until %0.2f ns", which,
                     ahb_accept_time[ids[0]], first_edge));
    foreach (ids[i])
      check_read(ids[i], offsets[i], expected[i], i == 0 ? status_care : '1, $sformatf("first cycle after %s", which));
    note($sformatf("threshold: %s released at %0.2f ns, STATUS read addressed in the next hclk cycle", which, released));
  endtask

  task automatic test_threshold();
    bit [11:0] temperatures[$];
    bit [11:0] thresholds[$];
    bit [11:0] temperature;
    bit [11:0] voltage;
    bit [31:0] value;
    int first_new[4];
    bit status_first;

    // Identifier and reset values
    register_expect(ADDRESS_ID, BLOCK_ID, '1, "ID");
    register_expect(ADDRESS_CONTROL, 32'd0, '1, "CONTROL after reset");
    register_expect(ADDRESS_STATUS, 32'd0, '1, "STATUS after reset");
    register_expect(ADDRESS_SENSOR, 32'd0, '1, "SENSOR after reset");
    note("threshold: ID and reset values");

    // Threshold read back, with bits 3 and 31:16 reading 0
    for (int i = 0; i < 12; i++) begin
      value = $urandom;
      value = i == 0 ? 32'hffff_fffe : i == 1 ? 32'h0000_0008 : value & ~32'h1;
      register_write(ADDRESS_CONTROL, value);
      register_expect(ADDRESS_CONTROL, value & CONTROL_FIELDS, '1, "CONTROL read back");
    end
    for (int bit_index = 4; bit_index < 16; bit_index++) begin
      register_write(ADDRESS_CONTROL, 32'(1) << bit_index);
      register_expect(ADDRESS_CONTROL, 32'(1) << bit_index, '1, "CONTROL with one threshold bit");
    end

    // Other writes leave the threshold alone
    register_write(ADDRESS_CONTROL, 32'h0000_5a56);
    register_write(ADDRESS_STATUS, '1);
    register_write(ADDRESS_SENSOR, '1);
    register_write(ADDRESS_ID, '1);
    value = $urandom;
    register_write(ADDRESS_TABLE_INDEX, value & 32'h0003_03ff);
    register_write(ADDRESS_TABLE_DATA0, '1);
    register_write(12'h00c, '1);
    check_error_response(1'b1, ADDRESS_CONTROL, 3'd0, "byte write of CONTROL");
    check_error_response(1'b1, ADDRESS_CONTROL, 3'd1, "halfword write of CONTROL");
    check_error_response(1'b1, ADDRESS_CONTROL + 12'd2, 3'd2, "unaligned write of CONTROL");
    register_expect(ADDRESS_CONTROL, 32'h0000_5a56, '1, "CONTROL after writes elsewhere and refused ones");
    register_expect(ADDRESS_STATUS, 32'd0, '1, "STATUS with a threshold and no reading");
    note("threshold: read back");

    // Every threshold against readings at the edges of the range
    control_then_read(threshold_control(12'h5a5), 1'b1, "monitor on with a threshold and no reading");
    temperatures = '{12'h800, 12'h7ff, 12'h000, 12'h001, 12'hfff, 12'hffe};
    for (int i = 0; i < 2; i++) begin
      value = $urandom;
      temperatures.push_back(value[11:0]);
    end
    status_first = 1'b1;
    foreach (temperatures[i]) begin
      temperature = temperatures[i];
      value = $urandom;
      voltage = value[11:0];
      take_reading(temperature, voltage, $sformatf("reading %h", temperature));
      value = $urandom;
      thresholds = '{12'h000, 12'h001, 12'h7ff, 12'h800, 12'hfff, temperature, temperature - 12'd1, temperature + 12'd1,
                     value[11:0]};
      foreach (thresholds[k]) begin
        control_then_read(threshold_control(thresholds[k]), status_first,
                          $sformatf("threshold %h, reading %h", thresholds[k], temperature));
        status_first = !status_first;
      end
    end
    note("threshold: STATUS bit 2 below, at and above the threshold, 0 and FFF");

    // A reading arriving in the address phase of a STATUS read. The crossing
    // takes the same number of hclk cycles for every reading, so SENSOR
    // streams around two readings show where STATUS must change.
    control_then_read(threshold_control(12'h800), 1'b1, "threshold 800 for the streams");
    take_reading(12'h7ff, 12'h123, "before the streams");
    reading_stream(ADDRESS_SENSOR, 12'h800, 12'h456, "SENSOR over a reading", first_new[0]);
    reading_stream(ADDRESS_STATUS, 12'h7ff, 12'h789, "STATUS over a falling reading", first_new[1]);
    reading_stream(ADDRESS_STATUS, 12'h800, 12'habc, "STATUS over a rising reading", first_new[2]);
    reading_stream(ADDRESS_SENSOR, 12'h7ff, 12'hdef, "SENSOR over a second reading", first_new[3]);
    if (first_new[0] != first_new[3])
      fail($sformatf("bench: readings reach SENSOR at reads %0d and %0d of their streams", first_new[0], first_new[3]));
    for (int i = 1; i < 3; i++)
      if (first_new[i] != first_new[0])
        fail($sformatf("STATUS bit 2 follows a reading at read %0d of its stream, SENSOR at read %0d", first_new[i],
                       first_new[0]));
    note($sformatf("threshold: a reading shows in SENSOR and STATUS at read %0d of a stream", first_new[0]));

    // Each reset alone, with the bit set before it
    control_then_read(threshold_control(12'h7ff), 1'b1, "threshold equal to the reading");
    value = $urandom;
    voltage = value[11:0];
    take_reading(12'h7ff, voltage, "before the resets");
    if (status_now() != STATUS_OVER_TEMPERATURE) fail("bench: STATUS bit 2 is not set before the resets");
    reset_then_reads("rst_n", status_now(), control_now, sensor_now);
    reset_then_reads("sensor_rst_n", status_now(), control_now, sensor_now);
    wait_reading("after the sensor reset");
    wait_reading("after the sensor reset");
    register_expect(ADDRESS_SENSOR, sensor_now, '1, "SENSOR two readings after the sensor reset");
    register_expect(ADDRESS_STATUS, status_now(), '1, "STATUS two readings after the sensor reset");
    reset_then_reads("hresetn", 32'd0, 32'd0, 32'd0);
    control_now = '0;
    sensor_now = '0;
    note("threshold: each reset alone");

    // No reading yet after the fabric reset
    control_then_read(threshold_control(12'h001), 1'b1, "threshold 1 with no reading since the fabric reset");
    register_expect(ADDRESS_SENSOR, 32'd0, '1, "SENSOR with no reading since the fabric reset");
    control_then_read(threshold_control(12'h7ff), 1'b0, "threshold with no reading since the fabric reset");
    take_reading(12'h7ff, voltage, "first reading after the fabric reset");
    register_expect(ADDRESS_STATUS, STATUS_OVER_TEMPERATURE, '1, "STATUS at the first reading after the fabric reset");
    register_write(ADDRESS_CONTROL, 32'd0);
    note($sformatf("threshold: %0d register values checked", threshold_checks));
  endtask

  //--------------------------------------------------------------------------
  // Monitor controls written just after a reset
  //--------------------------------------------------------------------------

  bit [31:0] sensor_shown = '0;
  int        control_sweeps = 0;

  // Release hresetn or sensor_rst_n alone, or both with hresetn last, with a
  // CONTROL write addressed at the given hclk edge after the release. The
  // monitor must take the value within eight sensor_clk cycles and give a
  // reading one reading period later, and SENSOR and STATUS bit 2 must show
  // it. The threshold is set between the old and the new temperature, so
  // that STATUS bit 2 changes with the reading.
  task automatic control_after_reset(string which, int edge_number);
    bit fabric;
    bit [31:0] control;
    bit [31:0] expected;
    bit [31:0] old_status;
    bit [31:0] new_status;
    bit [11:0] old_temperature;
    bit [11:0] temperature;
    bit [11:0] threshold;
    int unsigned readings;
    int id;
    int seen_edge;
    realtime released;
    realtime deadline;
    real length;
    string what;

    fabric = which != "sensor_rst_n";
    if (fabric) sensor_shown = '0;
    old_temperature = sensor_shown[11:0];
    if (sensor_shown[31] && old_temperature >= 12'h800) begin
      temperature = 12'($urandom_range(12'h7fe));
      threshold = 12'($urandom_range(old_temperature, temperature + 1));
    end else begin
      temperature = 12'($urandom_range(12'hfff, 12'h800));
      threshold = 12'($urandom_range(temperature, sensor_shown[31] ? old_temperature + 1 : 1));
    end
    control = {16'd0, threshold, 4'b0001};
    expected = reading(temperature, 12'($urandom));
    old_status = over_temperature(sensor_shown, control) ? STATUS_OVER_TEMPERATURE : 32'd0;
    new_status = over_temperature(expected, control) ? STATUS_OVER_TEMPERATURE : 32'd0;
    if (old_status == new_status) fail("bench: the reading after the reset leaves STATUS bit 2 as it was");
    what = $sformatf("CONTROL 0x%h written at hclk edge %0d after %s", control, edge_number,
                     which == "both" ? "both resets, hresetn last," : which);

    // Reset, releasing the sensor reset first when both are pulsed. The
    // codes change once the reset has stopped the monitor, 100 ns in.
    @(negedge hclk);
    if (fabric) hresetn = 1'b0;
    if (which != "hresetn") sensor_rst_n = 1'b0;
    length = 1.0 * $urandom_range(160, 120);
    #100.0;
    if (fabric) set_codes(expected[11:0], expected[27:16]);
    else set_codes(12'($urandom), 12'($urandom));
    #(length - 100.0);
    if (which == "both") begin
      @(negedge sensor_clk);
      sensor_rst_n = 1'b1;
      repeat ($urandom_range(3, 1)) @(negedge sensor_clk);
    end

    // Queue the write a cycle ahead, as the fabric reset tests do
    @(negedge hclk);
    ahb_reset_bypass = fabric;
    ahb_idle = edge_number - 1;
    readings = thermal_monitor_stimulus::readings;
    id = ahb_enqueue(1'b1, ADDRESS_CONTROL, control, 3'd2);
    @(negedge hclk);
    if (fabric) hresetn = 1'b1;
    else sensor_rst_n = 1'b1;
    released = $realtime;
    @(posedge hclk);
    ahb_reset_bypass = 1'b0;
    if (fabric) fabric_reset_seen();
    ahb_expect_okay(id, 1'b1, ADDRESS_CONTROL);
    deadline = $realtime + 24 * 20.0;
    seen_edge = int'((ahb_accept_time[id] - released - 1.25) / 2.5) + 1;
    if (seen_edge != edge_number) fail($sformatf("bench: %s was addressed at edge %0d", what, seen_edge));
    if (thermal_monitor_stimulus::readings != readings) fail($sformatf("%s: a reading came before the write", what));

    // The old reading stands until the new one
    register_expect(ADDRESS_SENSOR, sensor_shown, '1, what);
    register_expect(ADDRESS_STATUS, old_status, STATUS_OVER_TEMPERATURE, what);

    // Eight sensor cycles to take the value and sixteen more to the reading
    while (thermal_monitor_stimulus::readings == readings && $realtime < deadline + 10.0) @(negedge sensor_clk);
    if (thermal_monitor_stimulus::readings == readings)
      fail($sformatf("%s: the monitor gave no reading within 24 sensor_clk cycles", what));

    // The first reading after a sensor reset alone is ignored
    if (!fabric) begin
      set_codes(expected[11:0], expected[27:16]);
      wait_reading(what);
    end
    sensor_expect(expected, what);
    register_expect(ADDRESS_STATUS, new_status, STATUS_OVER_TEMPERATURE, what);
    sensor_shown = expected;
    register_write(ADDRESS_CONTROL, 32'd0);
    control_sweeps++;
  endtask
