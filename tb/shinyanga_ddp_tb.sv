// Shinyanga-DDP top-level testbench

module shinyanga_ddp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ddp_tb_pkg::*;
  import thermal_monitor_stimulus::*;

  // Clocks, resets and test pins
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         sensor_clk = 1'b0;
  logic         sensor_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // Receive
  logic         rx_valid = 1'b0;
  wire          rx_ready;
  logic [255:0] rx_data = '0;
  logic [9:0]   rx_stream = '0;
  logic         rx_first = 1'b0;
  logic         rx_last = 1'b0;
  logic [4:0]   rx_offset = '0;
  logic [5:0]   rx_bytes = '0;
  logic [15:0]  rx_length = '0;

  // Receive-post
  logic         post_valid = 1'b0;
  wire          post_ready;
  logic [9:0]   post_index = '0;
  logic [127:0] post_data = '0;

  // Placement and completion
  wire          wr_valid;
  logic         wr_ready = 1'b0;
  wire  [63:0]  wr_addr;
  wire  [255:0] wr_data;
  wire  [31:0]  wr_strb;
  wire          cpl_valid;
  logic         cpl_ready = 1'b0;
  wire  [127:0] cpl_data;

  // Feedthrough
  logic [543:0] ft_in = '0;
  wire  [543:0] ft_out;

  // AHB-Lite
  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = '0;
  logic [31:0]  hwdata = '0;
  wire          hready;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;

  shinyanga_ddp dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .sensor_clk   (sensor_clk),
    .sensor_rst_n (sensor_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_data      (rx_data),
    .rx_stream    (rx_stream),
    .rx_first     (rx_first),
    .rx_last      (rx_last),
    .rx_offset    (rx_offset),
    .rx_bytes     (rx_bytes),
    .rx_length    (rx_length),
    .post_valid   (post_valid),
    .post_ready   (post_ready),
    .post_index   (post_index),
    .post_data    (post_data),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_strb      (wr_strb),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .ft_in        (ft_in),
    .ft_out       (ft_out),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp)
  );

  // Run state
  string        test_name = "workload";
  int unsigned  seed = 1;
  real          clk_half = 0.5;
  longint       cycle = 0;
  bit           checking = 1'b0;
  real          watchdog_ns = 60000.0;
  bit           trace = 1'b0;
  ddp_model     model;
  ddp_scoreboard scoreboard;

  task automatic fail(string reason);
    $display("BENCH FAIL: %s (test %s, seed %0d, %0t, core cycle %0d)", reason, test_name, seed, $realtime, cycle);
    $finish;
  endtask

  task automatic trace_segment(ddp_segment s);
    $display("[%0d] accept %s", cycle, s.describe());
    foreach (s.outcome[k]) begin
      $display("    outcome %0d: code %0d, %0d writes, completion %0d %h", k, s.outcome[k].code,
               s.outcome[k].write.size(), s.outcome[k].completes, s.outcome[k].completion);
      foreach (s.outcome[k].write[i]) $display("      %s", placement_text(s.outcome[k].write[i]));
    end
  endtask

  task automatic note(string text);
    $display("[%0d ns] %s", longint'($realtime), text);
  endtask

  // Clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_half = period / 2.0;
    forever #(clk_half) clk = !clk;
  end

  always #1.25 hclk = !hclk;
  always #10.0 sensor_clk = !sensor_clk;

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
  end

  //--------------------------------------------------------------------------
  // Core side: receive, post, placement, completion, feedthrough
  //--------------------------------------------------------------------------

  typedef struct {
    int index;
    bit [127:0] data;
  } post_t;

  typedef struct {
    bit [63:0] low;
    bit [63:0] high;
    longint from_cycle;
    string what;
  } forbidden_t;

  ddp_segment   rx_queue[$];
  ddp_segment   rx_current;
  int           rx_beat = 0;
  int           rx_idle = 0;
  int           rx_pause = 0;
  int           rx_gap_percent = 0;
  int           rx_beat_gap_percent = 0;
  bit           rx_hold = 1'b0;
  post_t        post_queue[$];
  int           posts_queued = 0;
  int           posts_accepted = 0;
  int           wr_ready_percent = 100;
  longint       wr_ready_low_from = -1;
  longint       wr_ready_low_to = -1;
  int           cpl_ready_percent = 100;
  int           wr_stall = 0;
  int           cpl_stall = 0;
  bit           write_presented = 1'b0;
  longint       write_presented_cycle = 0;
  forbidden_t   forbidden[$];
  logic [7:0]   rst_line = '1;
  bit [543:0]   ft_one_ago = '0;
  bit [543:0]   ft_two_ago = '0;
  int           ft_filled = 0;
  longint       ft_checked = 0;
  longint       rx_stuck = 0;

  // Throughput counters
  longint       beats_accepted = 0;
  longint       hundredth_beat_cycle = 0;
  longint       last_beat_cycle = 0;
  longint       segments_accepted = 0;
  longint       hundredth_segment_cycle = 0;
  longint       last_segment_cycle = 0;
  longint       segments_abandoned = 0;
  int           core_resets_seen = 0;
  longint       core_rise_cycle = 0;

  // Ready history and recent segments, for the table command bounds
  longint       ready_low_cycle = 0;
  ddp_segment   arrivals[$];

  // Receive state of the last edge, for the rx_ready rule
  bit           rx_watch = 1'b0;
  bit [1:0]     firsts_held = '0;
  bit           command_busy = 1'b0;
  longint       command_quiet_cycle = 0;
  longint       rx_ready_checked = 0;

  function automatic bit [543:0] random_wide();
    bit [543:0] value;
    for (int i = 0; i < 17; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Whether an enabled byte of a write falls in a forbidden range
  function automatic bit touches(forbidden_t range, bit [63:0] address, bit [31:0] strobe);
    for (int i = 0; i < 32; i++)
      if (strobe[i] && address + 64'(i) >= range.low && address + 64'(i) < range.high) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit roll(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit ready_roll(int percent, ref int stall);
    if (percent >= 100) return 1'b1;
    if (stall > 0) begin
      stall--;
      return 1'b0;
    end
    if ($urandom_range(199) == 0) begin
      stall = $urandom_range(60, 10);
      return 1'b0;
    end
    return roll(percent);
  endfunction

  function automatic void measure_start();
    beats_accepted = 0;
    segments_accepted = 0;
    hundredth_beat_cycle = 0;
    hundredth_segment_cycle = 0;
    scoreboard.latency_largest = 0;
    scoreboard.latency_count = 0;
  endfunction

  always @(posedge clk) core_edge();

  task automatic core_edge();
    string problem;
    bit core_rising;
    cycle++;
    model.now = cycle;
    core_rising = rst_n && !rst_line[0];
    rst_line <= {rst_line[6:0], rst_n};

    // Drop what the core lost in its reset
    if (core_rising) begin
      scoreboard.flush();
      arrivals.delete();
      core_resets_seen++;
      core_rise_cycle = cycle;
    end
    if (wr_ready !== 1'b1 || cpl_ready !== 1'b1) ready_low_cycle = cycle;

    // Check the feedthrough
    if (checking && ft_filled >= 2) begin
      ft_checked++;
      if (ft_out !== ft_two_ago)
        fail($sformatf("ft_out %h, expected ft_in of two cycles before %h", ft_out, ft_two_ago));
    end
    ft_two_ago = ft_one_ago;
    ft_one_ago = ft_in;
    if (shifting) ft_filled = 0;
    else if (ft_filled < 2) ft_filled++;
    ft_in <= random_wide();

    // Check that rx_ready falls only as the skid buffer fills. A beat held
    // there must be one of the last two taken, so the rule is waived while
    // one of those opens a segment, and while a table command may claim a
    // freed cycle.
    if (checking && core_settled && rx_watch && !command_busy && cycle > command_quiet_cycle) begin
      rx_ready_checked++;
      if (rx_ready !== 1'b1)
        fail($sformatf("rx_ready fell with no beat taken in the cycle before, in the middle of %s",
                       rx_current != null ? rx_current.describe() : "a segment"));
    end
    rx_watch = rx_ready === 1'b1 && !rx_valid && rx_current != null && rx_beat > 0 && firsts_held == 2'b00;

    // Accept a post
    if (post_valid && post_ready === 1'b1) begin
      problem = model.post_hazard(post_index);
      if (problem != "") fail(problem);
      model.post(post_index, post_data);
      posts_accepted++;
    end

    // Accept a beat
    if (rx_valid && rx_ready === 1'b1) begin
      rx_stuck = 0;
      firsts_held = {firsts_held[0], rx_first};
      beats_accepted++;
      if (beats_accepted == 100) hundredth_beat_cycle = cycle;
      last_beat_cycle = cycle;
      rx_current.beat_cycle.push_back(cycle);
      if (rx_beat == 0) begin
        rx_current.accept_cycle = cycle;
        problem = model.predict(rx_current);
        if (problem != "") fail(problem);
        if (trace) trace_segment(rx_current);
        scoreboard.add(rx_current);
        arrivals.push_back(rx_current);
        if (arrivals.size() > 64) void'(arrivals.pop_front());
        segments_accepted++;
        if (segments_accepted == 100) hundredth_segment_cycle = cycle;
        last_segment_cycle = cycle;
      end
      rx_beat++;
      if (rx_beat == rx_current.beats()) begin
        rx_current.last_beat_cycle = cycle;
        rx_current = null;
      end
    end else if (rx_valid && rst_n && rst_line == 8'hff) begin
      rx_stuck++;
      if (rx_stuck > 20000) fail("rx_ready has been low for 20000 cycles");
    end

    // Judge a completion ahead of a write in the same cycle
    if (checking && cpl_valid === 1'b1) begin
      if (trace && cpl_ready) $display("[%0d] completion %h", cycle, cpl_data);
      problem = scoreboard.completion_check(cpl_data, cpl_ready);
      if (problem != "") fail(problem);
    end

    // Judge a write
    if (checking && wr_valid === 1'b1) begin
      if (!write_presented) begin
        write_presented = 1'b1;
        write_presented_cycle = cycle;
      end
      if (wr_ready) begin
        foreach (forbidden[i])
          if (cycle >= forbidden[i].from_cycle && touches(forbidden[i], wr_addr, wr_strb))
            fail($sformatf("write to %h strobe %h touches %s (%h to %h)", wr_addr, wr_strb, forbidden[i].what,
                           forbidden[i].low, forbidden[i].high));
        if (trace) $display("[%0d] write %h strobe %h data %h", cycle, wr_addr, wr_strb, wr_data);
        problem = scoreboard.on_write({wr_addr, wr_data, wr_strb}, cycle, write_presented_cycle);
        if (problem != "") fail(problem);
        if (scoreboard.first_written != null) judge_latency(scoreboard.first_written, write_presented_cycle);
        write_presented = 1'b0;
      end
    end else write_presented = 1'b0;

    // Drive the ready inputs
    if (cycle + 1 >= wr_ready_low_from && cycle + 1 <= wr_ready_low_to) wr_ready <= 1'b0;
    else wr_ready <= ready_roll(wr_ready_percent, wr_stall);
    cpl_ready <= ready_roll(cpl_ready_percent, cpl_stall);

    drive_post();
    drive_receive();
  endtask

  task automatic drive_post();
    post_t next;
    if (post_valid && post_ready !== 1'b1) return;
    if (post_queue.size() > 0) begin
      next = post_queue.pop_front();
      post_valid <= 1'b1;
      post_index <= next.index;
      post_data <= next.data;
    end else begin
      post_valid <= 1'b0;
      post_index <= 10'($urandom);
      post_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  task automatic drive_idle_beat();
    rx_valid <= 1'b0;
    rx_data <= random_wide();
    rx_stream <= 10'($urandom);
    rx_first <= 1'($urandom);
    rx_last <= 1'($urandom);
    rx_offset <= 5'($urandom);
    rx_bytes <= 6'($urandom);
    rx_length <= 16'($urandom);
  endtask

  task automatic drive_receive();
    // An offload engine drops the segment it was sending when the core resets
    if (!rst_n && rx_current != null && (rx_beat > 0 || rst_line[0])) begin
      if (rx_beat > 0) segments_abandoned++;
      rx_current = null;
      rx_pause = 0;
      drive_idle_beat();
      return;
    end
    if (rx_valid && rx_ready !== 1'b1) return;
    if (rx_current == null) begin
      if (rx_idle > 0) rx_idle--;
      else if (rx_queue.size() > 0 && !rx_hold && rx_queue[0].after_post <= posts_accepted &&
               cycle + 1 >= rx_queue[0].offer_cycle) begin
        if (rx_queue[0].gap_before > 0) begin
          rx_idle = rx_queue[0].gap_before - 1;
          rx_queue[0].gap_before = 0;
        end else if (!roll(rx_gap_percent)) begin
          rx_current = rx_queue.pop_front();
          rx_current.offered_cycle = cycle + 1;
          rx_beat = 0;
        end
      end
    end
    // Start a pause that the segment asks for ahead of its next beat
    if (rx_current != null && rx_beat > 0 && rx_current.pause_before.exists(rx_beat)) begin
      rx_pause = rx_current.pause_before[rx_beat];
      rx_current.pause_before.delete(rx_beat);
    end
    if (rx_pause == 0 && rx_current != null && (rx_beat == 0 || !roll(rx_beat_gap_percent))) begin
      rx_valid <= 1'b1;
      rx_data <= rx_current.beat_data(rx_beat);
      rx_stream <= rx_current.stream;
      rx_first <= rx_beat == 0;
      rx_last <= rx_beat == rx_current.beats() - 1;
      rx_offset <= rx_beat == 0 ? 5'(rx_current.offset) : 5'($urandom);
      rx_bytes <= 6'(rx_current.beat_bytes(rx_beat));
      rx_length <= rx_beat == 0 ? 16'(rx_current.length) : 16'($urandom);
    end else begin
      if (rx_pause > 0) rx_pause--;
      if (rx_current != null && rx_current.gap_beat < 0) rx_current.gap_beat = rx_beat;
      drive_idle_beat();
    end
  endtask

  //--------------------------------------------------------------------------
  // Port rules
  //--------------------------------------------------------------------------

  // The core is taken as held in reset from the third cycle after rst_n falls
  // until two cycles after it rises, which a two-flop synchronizer allows.
  // The reset lines start high, so no output is judged before the reset has
  // reached it, because flops and synchronizers start in any state.
  bit  shifting = 1'b0;
  wire core_held = !shifting && !rst_line[1] && !rst_line[2] && !rst_line[3];
  wire core_settled = rst_n && rst_line == 8'hff;
  logic [7:0] hreset_line = '1;
  int fabric_high_edges = 0;
  always @(posedge hclk) hreset_line <= {hreset_line[6:0], hresetn};
  wire fabric_held = !shifting && !hreset_line[1] && !hreset_line[2] && !hreset_line[3];
  wire fabric_settled = hresetn && hreset_line == 8'hff;
  bit core_reset_acted = 1'b0;
  bit fabric_reset_acted = 1'b0;
  always @(posedge clk) if (core_held) core_reset_acted <= 1'b1;
  always @(posedge hclk) if (fabric_held) fabric_reset_acted <= 1'b1;

  assert property (@(posedge clk) core_held |-> rx_ready === 1'b0 && post_ready === 1'b0)
    else fail($sformatf("rx_ready %b or post_ready %b while the core is in reset", $sampled(rx_ready), $sampled(post_ready)));

  assert property (@(posedge clk) core_held |-> wr_valid === 1'b0 && cpl_valid === 1'b0)
    else fail($sformatf("wr_valid %b or cpl_valid %b while the core is in reset", $sampled(wr_valid), $sampled(cpl_valid)));

  assert property (@(posedge clk) disable iff (!core_reset_acted)
                   !$isunknown({rx_ready, post_ready, wr_valid, cpl_valid}))
    else fail("a core handshake output is unknown after the core reset");

  assert property (@(posedge clk) disable iff (!core_settled)
                   wr_valid && !wr_ready |=> wr_valid && $stable(wr_addr) && $stable(wr_data) && $stable(wr_strb))
    else fail("wr_valid fell or its data changed before wr_ready");

  assert property (@(posedge clk) disable iff (!core_settled)
                   cpl_valid && !cpl_ready |=> cpl_valid && $stable(cpl_data))
    else fail("cpl_valid fell or cpl_data changed before cpl_ready");

  assert property (@(posedge clk) disable iff (!core_settled)
                   wr_valid |-> wr_addr[4:0] == 5'd0 && wr_strb != 32'd0)
    else fail($sformatf("write with address %h and strobes %h", wr_addr, wr_strb));

  assert property (@(posedge clk) disable iff (!checking || !core_settled)
                   wr_valid |-> !$isunknown({wr_addr, wr_data & strobe_mask(wr_strb), wr_strb}))
    else fail("placement write carries unknown bits");

  assert property (@(posedge clk) disable iff (!checking || !core_settled)
                   cpl_valid |-> !$isunknown(cpl_data))
    else fail("completion carries unknown bits");

  assert property (@(posedge hclk) disable iff (!fabric_settled)
                   hresp && !hreadyout |=> hresp && hreadyout)
    else fail("ERROR response is not two cycles long");

  assert property (@(posedge hclk) disable iff (!fabric_settled)
                   hresp && hreadyout |-> $past(hresp && !hreadyout))
    else fail("ERROR response ends without its first cycle");

  assert property (@(posedge hclk) disable iff (!fabric_reset_acted)
                   !$isunknown({hreadyout, hresp}))
    else fail("hreadyout or hresp is unknown after the fabric reset");

  //--------------------------------------------------------------------------
  // AHB master, with the bus's hready made here
  //--------------------------------------------------------------------------

  typedef struct {
    int id;
    bit write;
    bit [31:0] address;
    bit [2:0] size;
    bit [31:0] data;
    bit other;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  ahb_request_t ahb_address_phase;
  ahb_request_t ahb_data_phase;
  bit           ahb_address_active = 1'b0;
  bit           ahb_data_active = 1'b0;
  int           ahb_next_id = 0;
  int           ahb_finished = 0;
  int           ahb_idle = 0;
  int           ahb_gap_percent = 0;
  int           ahb_other_percent = 0;
  int           ahb_waits = 0;
  bit           ahb_reset_bypass = 1'b0;
  int           ahb_response[int];
  bit [31:0]    ahb_rdata[int];
  longint       ahb_accept_cycle[int];
  realtime      ahb_accept_time[int];
  longint       ahb_finish_cycle[int];
  int           ahb_wait_states[int];
  bit           ahb_early[int];
  int           ahb_address_edges[int];
  logic         data_phase_ours = 1'b0;
  logic         data_phase_other = 1'b0;
  logic         other_ready = 1'b1;
  int           other_forced = -1;
  event         command_accepted;
  longint       ahb_transfers = 0;

  assign hready = data_phase_ours ? hreadyout : data_phase_other ? other_ready : 1'b1;

  always @(posedge hclk) ahb_edge();

  task automatic ahb_finish(int id, int response, bit [31:0] data);
    if (id != ahb_finished + 1) fail($sformatf("AHB transfer %0d ended out of order", id));
    ahb_response[id] = response;
    ahb_rdata[id] = data;
    ahb_finish_cycle[id] = cycle;
    ahb_wait_states[id] = ahb_waits;
    ahb_finished = id;
    ahb_transfers++;
  endtask

  task automatic ahb_drive_idle();
    hsel <= 1'($urandom);
    haddr <= $urandom;
    htrans <= 2'b00;
    hwrite <= 1'($urandom);
    hsize <= 3'($urandom);
  endtask

  task automatic ahb_edge();
    fabric_high_edges = hresetn ? fabric_high_edges + 1 : 0;
    if (!hresetn && !ahb_reset_bypass) begin
      if (ahb_data_active) ahb_finish(ahb_data_phase.id, RESPONSE_ABANDONED, 32'd0);
      if (ahb_address_active) ahb_finish(ahb_address_phase.id, RESPONSE_ABANDONED, 32'd0);
      ahb_data_active = 1'b0;
      ahb_address_active = 1'b0;
      data_phase_ours <= 1'b0;
      data_phase_other <= 1'b0;
      other_ready <= 1'b1;
      ahb_drive_idle();
      return;
    end
    if (hready !== 1'b1) begin
      ahb_waits++;
      if (data_phase_other) begin
        if (other_forced > 0) other_forced--;
        other_ready <= other_forced >= 0 ? other_forced == 0 : $urandom_range(2) == 0;
      end
      return;
    end

    // End the data phase
    if (ahb_data_active) begin
      if (ahb_data_phase.other) begin
        ahb_finish(ahb_data_phase.id, RESPONSE_OKAY, 32'd0);
        other_forced = -1;
      end else ahb_finish(ahb_data_phase.id, hresp === 1'b1 ? RESPONSE_ERROR : RESPONSE_OKAY, hrdata);
    end

    // Move the address phase on
    ahb_data_active = ahb_address_active;
    ahb_waits = 0;
    if (ahb_address_active) begin
      ahb_data_phase = ahb_address_phase;
      ahb_accept_cycle[ahb_data_phase.id] = cycle;
      ahb_accept_time[ahb_data_phase.id] = $realtime;
      ahb_early[ahb_data_phase.id] = fabric_high_edges <= 4;
      ahb_address_edges[ahb_data_phase.id] = fabric_high_edges;
      if (!ahb_data_phase.other && ahb_data_phase.address[11:0] == ADDRESS_TABLE_COMMAND) -> command_accepted;
      data_phase_ours <= !ahb_data_phase.other;
      data_phase_other <= ahb_data_phase.other;
      if (!ahb_data_phase.other) other_ready <= 1'b1;
      else other_ready <= other_forced >= 0 ? other_forced == 0 : $urandom_range(2) == 0;
      hwdata <= ahb_data_phase.write && !ahb_data_phase.other ? ahb_data_phase.data : $urandom;
    end else begin
      data_phase_ours <= 1'b0;
      data_phase_other <= 1'b0;
      other_ready <= 1'b1;
      hwdata <= $urandom;
    end

    // Present the next address phase
    ahb_address_active = 1'b0;
    if (ahb_idle > 0) ahb_idle--;
    else if (ahb_queue.size() > 0) begin
      ahb_address_phase = ahb_queue.pop_front();
      ahb_address_active = 1'b1;
      hsel <= !ahb_address_phase.other;
      haddr <= ahb_address_phase.address;
      htrans <= 2'b10;
      hwrite <= ahb_address_phase.write;
      hsize <= ahb_address_phase.size;
      if (roll(ahb_gap_percent)) ahb_idle = $urandom_range(3, 1);
    end
    if (!ahb_address_active) ahb_drive_idle();
  endtask

  // Queue a transfer to another slave, which holds hready low at random
  function automatic int ahb_enqueue_other();
    ahb_request_t request;
    request.id = ++ahb_next_id;
    request.write = 1'($urandom);
    request.address = $urandom;
    request.size = 3'd2;
    request.data = $urandom;
    request.other = 1'b1;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  // Queue a transfer; the slave decodes haddr[11:0] alone, so the bits above are random
  function automatic int ahb_enqueue(bit write, bit [11:0] offset, bit [31:0] data, bit [2:0] size);
    ahb_request_t request;
    if (roll(ahb_other_percent)) void'(ahb_enqueue_other());
    request.id = ++ahb_next_id;
    request.write = write;
    request.address = {20'($urandom), offset};
    request.size = size;
    request.data = data;
    request.other = 1'b0;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id);
    wait (ahb_finished >= id);
  endtask

  // Transfers ending in ERROR must be two cycles; the bench checks OKAY and wait states here
  task automatic ahb_expect_okay(int id, bit write, bit [11:0] offset);
    ahb_wait(id);
    if (ahb_response[id] != RESPONSE_OKAY)
      fail($sformatf("AHB %s of %h ended %s, expected OKAY", write ? "write" : "read", offset,
                     ahb_response[id] == RESPONSE_ERROR ? "ERROR" : "abandoned"));
    // A transfer addressed as the fabric reset ends may be held until the slave is out of reset
    if (offset != ADDRESS_TABLE_COMMAND && ahb_wait_states[id] != 0 && !ahb_early[id])
      fail($sformatf("AHB access to %h took %0d wait states; only TABLE_COMMAND may insert them", offset,
                     ahb_wait_states[id]));
  endtask

  //--------------------------------------------------------------------------
  // Register and table access, served by one process
  //--------------------------------------------------------------------------

  // Tests queue requests here and wait, so that each call stays small when
  // the simulator inlines it.
  typedef enum int {
    REQUEST_TRANSFER,
    REQUEST_REGISTER_WRITE,
    REQUEST_REGISTER_READ,
    REQUEST_REGISTER_EXPECT,
    REQUEST_TABLE_LOAD,
    REQUEST_TABLE_COMMAND,
    REQUEST_TABLE_WRITE,
    REQUEST_TABLE_READ,
    REQUEST_TABLE_EXPECT,
    REQUEST_CONTEXT_EXPECT,
    REQUEST_CONTEXT_SETTLE
  } request_kind_t;

  typedef struct {
    int id;
    request_kind_t kind;
    bit write;
    bit [2:0] size;
    bit [11:0] offset;
    int table_number;
    int index;
    bit [127:0] value;
    bit [31:0] care;
    longint since;
    string what;
  } request_t;

  request_t requests[$];
  int       requests_issued = 0;
  int       requests_done = 0;
  bit [127:0] request_result[int];

  bit [31:0] holding [4];
  bit        holding_known = 1'b0;
  bit [31:0] index_register = '0;
  bit        index_known = 1'b0;
  longint    command_accepted_cycle = -1;
  longint    table_writes = 0;

  task automatic perform(request_t request, output bit [127:0] result);
    request.id = ++requests_issued;
    requests.push_back(request);
    wait (requests_done >= request.id);
    result = request_result[request.id];
  endtask

  function automatic bit [31:0] index_value(int table_number, int index);
    return {14'd0, 2'(table_number), 6'd0, 10'(index)};
  endfunction

  task automatic fabric_reset_seen();
    holding_known = 1'b1;
    foreach (holding[i]) holding[i] = '0;
    index_known = 1'b1;
    index_register = '0;
  endtask

  task automatic register_read_now(bit [11:0] offset, output bit [31:0] value);
    int id;
    id = ahb_enqueue(1'b0, offset, 32'd0, 3'd2);
    ahb_expect_okay(id, 1'b0, offset);
    value = ahb_rdata[id];
  endtask

  // Load the holding register and the index, leaving the command to the caller
  task automatic table_load_now(int table_number, int index, bit [127:0] value);
    int ids[$];
    bit [11:0] offsets[$];
    int words;
    words = table_number == TABLE_PAGE ? 2 : 4;
    for (int i = 0; i < words; i++)
      if (!holding_known || holding[i] != value[32*i +: 32] || roll(20)) begin
        offsets.push_back(ADDRESS_TABLE_DATA0 + 12'(4 * i));
        ids.push_back(ahb_enqueue(1'b1, ADDRESS_TABLE_DATA0 + 12'(4 * i), value[32*i +: 32], 3'd2));
        holding[i] = value[32*i +: 32];
      end
    if (!index_known || index_register != index_value(table_number, index) || roll(20)) begin
      offsets.push_back(ADDRESS_TABLE_INDEX);
      ids.push_back(ahb_enqueue(1'b1, ADDRESS_TABLE_INDEX, index_value(table_number, index), 3'd2));
      index_register = index_value(table_number, index);
      index_known = 1'b1;
    end
    foreach (ids[i]) ahb_expect_okay(ids[i], 1'b1, offsets[i]);
  endtask

  // Table command bounds, in core cycles
  localparam int COMMAND_CROSSING = 8;
  localparam int TABLE_ACCESS_CYCLES = 40;
  localparam int CONTEXT_ACCESS_CYCLES = 64;
  localparam int READY_SETTLE_CYCLES = 200;

  longint commands_judged[4] = '{0, 0, 0, 0};
  longint context_commands_behind = 0;
  longint table_access_largest = 0;
  longint context_access_largest = 0;
  bit     command_judged = 1'b0;
  longint command_behind_cycle = -1;

  // Hold a command that ended OKAY to the bound of its table. It counts as
  // reaching the core COMMAND_CROSSING cycles after its address phase, and
  // is judged only if both ready inputs were high from READY_SETTLE_CYCLES
  // before that phase, because a backlog left by backpressure delays it.
  task automatic judge_command(bit write, longint accepted, longint finished);
    int table_number;
    longint reached;
    longint start;
    longint limit;
    ddp_segment behind;
    string origin;
    command_judged = 1'b0;
    command_behind_cycle = -1;
    if (!index_known || ready_low_cycle >= accepted - READY_SETTLE_CYCLES) return;
    table_number = index_register[17:16];
    reached = accepted + COMMAND_CROSSING;
    start = reached;
    behind = null;

    // Find the segment arriving while the command crossed
    if (table_number == TABLE_CONTEXT)
      foreach (arrivals[i])
        if (arrivals[i].accept_cycle <= reached &&
            (arrivals[i].last_beat_cycle < 0 || arrivals[i].last_beat_cycle >= accepted)) begin
          if (arrivals[i].last_beat_cycle < 0) return;
          if (arrivals[i].last_beat_cycle > start) begin
            start = arrivals[i].last_beat_cycle;
            behind = arrivals[i];
          end
        end
    limit = start + (table_number == TABLE_CONTEXT ? CONTEXT_ACCESS_CYCLES : TABLE_ACCESS_CYCLES);
    command_judged = 1'b1;
    commands_judged[table_number]++;
    if (behind != null) begin
      command_behind_cycle = start;
      context_commands_behind++;
    end
    if (table_number == TABLE_CONTEXT && finished - start > context_access_largest)
      context_access_largest = finished - start;
    if (table_number != TABLE_CONTEXT && finished - reached > table_access_largest)
      table_access_largest = finished - reached;
    if (finished > limit) begin
      // Call describe() in a statement of its own. The simulator hoists a call
      // nested in $sformatf ahead of the null test that guards it.
      if (behind == null) origin = $sformatf("cycle %0d, when the command reached the core", reached);
      else begin
        origin = behind.describe();
        origin = $sformatf("the last beat of %s at cycle %0d", origin, start);
      end
      fail($sformatf("table %0d %s of entry %0d: command addressed at core cycle %0d ended at %0d, limit %0d (%0d cycles from %s)",
                     table_number, write ? "write" : "read", index_register[9:0], accepted, finished, limit,
                     table_number == TABLE_CONTEXT ? CONTEXT_ACCESS_CYCLES : TABLE_ACCESS_CYCLES, origin));
    end
  endtask

  // First-write latency, judged on every segment with both ready inputs
  // high from READY_SETTLE_CYCLES before its first beat. A write cannot
  // leave before its bytes arrive, so a segment is let off only when an
  // rx_valid gap came before the beat that ends its first write.
  localparam int FIRST_WRITE_CYCLES = 14;

  longint latency_judged = 0;
  longint latency_worst = 0;
  string  latency_worst_what = "";

  task automatic judge_latency(ddp_segment s, longint presented);
    if (ready_low_cycle >= s.accept_cycle - READY_SETTLE_CYCLES) return;
    if (s.gap_beat >= 0 && s.gap_beat <= s.first_write_beat()) return;
    s.latency_judged = 1'b1;
    latency_judged++;
    if (presented - s.accept_cycle > latency_worst) begin
      latency_worst = presented - s.accept_cycle;
      latency_worst_what = s.describe();
      latency_worst_what = $sformatf("%s, first beat at cycle %0d", latency_worst_what, s.accept_cycle);
    end
  endtask

  // Return the response with the command's accept and end cycles
  task automatic table_command_now(bit write, output bit [127:0] result);
    int id;
    longint accepted;
    longint finished;
    command_busy = 1'b1;
    id = ahb_enqueue(1'b1, ADDRESS_TABLE_COMMAND, {31'd0, write}, 3'd2);
    ahb_wait(id);
    command_busy = 1'b0;
    command_quiet_cycle = cycle + 40;
    accepted = ahb_accept_cycle[id];
    finished = ahb_finish_cycle[id];
    command_accepted_cycle = accepted;
    command_judged = 1'b0;
    if (ahb_response[id] == RESPONSE_OKAY) judge_command(write, accepted, finished);
    result = {32'(ahb_response[id]), 32'd0, accepted[31:0], finished[31:0]};
  endtask

  // The model takes a write as landing anywhere in its window
  task automatic table_write_now(int table_number, int index, bit [127:0] value);
    bit [127:0] result;
    longint start;
    if (table_number == TABLE_PAGE) value[127:64] = '0;
    start = cycle;
    model.begin_table_write(table_number, index, value, cycle);
    table_load_now(table_number, index, value);
    while (cycle - start < 16) @(posedge hclk);
    table_command_now(1'b1, result);
    if (trace) $display("[%0d] table %0d entry %0d write: begun %0d, command %0d to %0d", cycle, table_number, index,
                        start, result[63:32], result[31:0]);
    if (result[127:96] != RESPONSE_OKAY)
      fail($sformatf("table %0d entry %0d write ended %0d, expected OKAY", table_number, index, result[127:96]));
    model.end_table_write();
    table_writes++;
  endtask

  task automatic table_read_now(int table_number, int index, output bit [127:0] value);
    bit [127:0] result;
    int ids[4];
    if (!index_known || index_register != index_value(table_number, index) || roll(30)) begin
      ids[0] = ahb_enqueue(1'b1, ADDRESS_TABLE_INDEX, index_value(table_number, index), 3'd2);
      ahb_expect_okay(ids[0], 1'b1, ADDRESS_TABLE_INDEX);
      index_register = index_value(table_number, index);
      index_known = 1'b1;
    end
    table_command_now(1'b0, result);
    if (result[127:96] != RESPONSE_OKAY)
      fail($sformatf("table %0d entry %0d read ended %0d, expected OKAY", table_number, index, result[127:96]));
    foreach (ids[i]) ids[i] = ahb_enqueue(1'b0, ADDRESS_TABLE_DATA0 + 12'(4 * i), 32'd0, 3'd2);
    foreach (ids[i]) begin
      ahb_expect_okay(ids[i], 1'b0, ADDRESS_TABLE_DATA0 + 12'(4 * i));
      value[32*i +: 32] = ahb_rdata[ids[i]];
      holding[i] = ahb_rdata[ids[i]];
    end
    holding_known = 1'b1;
    if (table_number == TABLE_PAGE && value[127:64] != 0)
      fail($sformatf("page-list entry %0d reads %h in TABLE_DATA2 and TABLE_DATA3", index, value[127:64]));
  endtask

  initial begin
    request_t request;
    bit [127:0] result;
    bit [31:0] word;
    string problem;
    forever begin
      wait (requests.size() > 0);
      request = requests.pop_front();
      result = '0;
      case (request.kind)
        REQUEST_TRANSFER: begin
          int id;
          id = ahb_enqueue(request.write, request.offset, request.value[31:0], request.size);
          ahb_wait(id);
          result = {32'(ahb_response[id]), 64'd0, ahb_rdata[id]};
        end
        REQUEST_REGISTER_WRITE: begin
          int id;
          id = ahb_enqueue(1'b1, request.offset, request.value[31:0], 3'd2);
          ahb_expect_okay(id, 1'b1, request.offset);
        end
        REQUEST_REGISTER_READ: begin
          register_read_now(request.offset, word);
          result = {96'd0, word};
        end
        REQUEST_REGISTER_EXPECT: begin
          register_read_now(request.offset, word);
          if (((word ^ request.value[31:0]) & request.care) != 0)
            fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", request.what, request.offset, word,
                           request.value[31:0], request.care));
        end
        REQUEST_TABLE_LOAD: table_load_now(request.table_number, request.index, request.value);
        REQUEST_TABLE_COMMAND: table_command_now(request.write, result);
        REQUEST_TABLE_WRITE: table_write_now(request.table_number, request.index, request.value);
        REQUEST_TABLE_READ: table_read_now(request.table_number, request.index, result);
        REQUEST_TABLE_EXPECT: begin
          table_read_now(request.table_number, request.index, result);
          if (request.table_number == TABLE_CONTEXT) begin
            problem = model.context_exact(request.index, result, request.value);
            if (problem != "") fail($sformatf("%s: %s", request.what, problem));
          end else if (result != request.value)
            fail($sformatf("%s: table %0d entry %0d reads %h, expected %h", request.what, request.table_number,
                           request.index, result, request.value));
        end
        default: begin
          table_read_now(TABLE_CONTEXT, request.index, result);
          problem = model.check_context(request.index, result, request.since,
                                        request.kind == REQUEST_CONTEXT_SETTLE);
          if (problem != "") fail(problem);
        end
      endcase
      request_result[request.id] = result;
      requests_done = request.id;
    end
  end

  // Calls for the tests
  task automatic ahb_transfer(bit write, bit [11:0] offset, bit [31:0] data, bit [2:0] size,
                              output int response, output bit [31:0] read_data);
    request_t request;
    bit [127:0] result;
    request.kind = REQUEST_TRANSFER;
    request.write = write;
    request.offset = offset;
    request.value = {96'd0, data};
    request.size = size;
    perform(request, result);
    response = int'(result[127:96]);
    read_data = result[31:0];
  endtask

  task automatic register_write(bit [11:0] offset, bit [31:0] value);
    request_t request;
    bit [127:0] result;
    request.kind = REQUEST_REGISTER_WRITE;
    request.offset = offset;
    request.value = {96'd0, value};
    perform(request, result);
  endtask

  task automatic register_read(bit [11:0] offset, output bit [31:0] value);
    request_t request;
    bit [127:0] result;
    request.kind = REQUEST_REGISTER_READ;
    request.offset = offset;
    perform(request, result);
    value = result[31:0];
  endtask

  task automatic register_expect(bit [11:0] offset, bit [31:0] expected, bit [31:0] care, string what);
    request_t request;
    bit [127:0] result;
    request.kind = REQUEST_REGISTER_EXPECT;
    request.offset = offset;
    request.value = {96'd0, expected};
    request.care = care;
    request.what = what;
    perform(request, result);
  endtask

  task automatic table_load(int table_number, int index, bit [127:0] value);
    request_t request;
    bit [127:0] result;
    request.kind = REQUEST_TABLE_LOAD;
    request.table_number = table_number;
    request.index = index;
    request.value = value;
    perform(request, result);
  endtask

  task automatic table_command(bit write, output int response, output longint accepted, output longint finished);
    request_t request;
    bit [127:0] result;
    request.kind = REQUEST_TABLE_COMMAND;
    request.write = write;
    perform(request, result);
    response = int'(result[127:96]);
    accepted = longint'(result[63:32]);
    finished = longint'(result[31:0]);
  endtask

  task automatic table_write(int table_number, int index, bit [127:0] value);
    request_t request;
    bit [127:0] result;
    request.kind = REQUEST_TABLE_WRITE;
    request.table_number = table_number;
    request.index = index;
    request.value = value;
    perform(request, result);
  endtask

  task automatic table_read(int table_number, int index, output bit [127:0] value);
    request_t request;
    request.kind = REQUEST_TABLE_READ;
    request.table_number = table_number;
    request.index = index;
    perform(request, value);
  endtask

  task automatic table_expect(int table_number, int index, bit [127:0] expected, string what);
    request_t request;
    bit [127:0] result;
    request.kind = REQUEST_TABLE_EXPECT;
    request.table_number = table_number;
    request.index = index;
    request.value = expected;
    request.what = what;
    perform(request, result);
  endtask

  task automatic context_expect(int stream, longint since);
    request_t request;
    bit [127:0] result;
    request.kind = REQUEST_CONTEXT_EXPECT;
    request.index = stream;
    request.since = since;
    perform(request, result);
  endtask

  task automatic context_settle(int stream, longint since);
    request_t request;
    bit [127:0] result;
    request.kind = REQUEST_CONTEXT_SETTLE;
    request.index = stream;
    request.since = since;
    perform(request, result);
  endtask

  //--------------------------------------------------------------------------
  // Tables, streams and segments of the tests
  //--------------------------------------------------------------------------

  bit        stream_used [1024];
  bit        region_used [1024];
  int        page_next = 0;
  int        descriptor_next = 0;
  context_t  plan [1024];
  int unsigned segment_number = 0;
  bit [15:0] domain = '0;

  typedef struct {
    int index;
    region_t entry;
    int first_page;
    int pages;
  } region_info_t;

  region_info_t regions[$];
  int tagged_streams[$];
  int untagged_streams[$];

  function automatic int allocate_stream();
    int stream;
    do stream = $urandom_range(1023, 1); while (stream_used[stream]);
    stream_used[stream] = 1'b1;
    return stream;
  endfunction

  function automatic int allocate_region_index();
    int index;
    do index = $urandom_range(1023, 1); while (region_used[index]);
    region_used[index] = 1'b1;
    return index;
  endfunction

  function automatic bit [127:0] random_entry();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Open a stream with random reserved bits
  task automatic open_stream(int stream, bit [15:0] pd, int ring_base, int ring_log2, bit valid, int head);
    context_t c;
    c = random_entry();
    c.valid = valid;
    c.error = 1'b0;
    c.pd = pd;
    c.ring_base = 10'(ring_base);
    c.ring_size_log2 = 4'(ring_log2);
    c.ring_head = 10'(head >= 0 ? head : $urandom_range((1 << ring_log2) - 1));
    plan[stream] = c;
    table_write(TABLE_CONTEXT, stream, c);
  endtask

  task automatic open_tagged_stream(output int stream);
    stream = allocate_stream();
    open_stream(stream, domain, 0, 0, 1'b1, -1);
  endtask

  task automatic open_untagged_stream(int ring_log2, output int stream);
    stream = allocate_stream();
    open_stream(stream, domain, descriptor_next, ring_log2, 1'b1, -1);
    empty_ring(stream);
    descriptor_next = (descriptor_next + (1 << ring_log2)) % 1024;
  endtask

  // Post every descriptor of a new ring with the phase that reads as empty,
  // as software sets a ring up. An entry never written holds whatever the
  // SRAM started with, which can read as posted and give the admission
  // hint a lane that no descriptor has.
  function automatic void empty_ring(int stream);
    descriptor_t d;
    for (int position = 0; position < 1 << plan[stream].ring_size_log2; position++) begin
      d = random_entry();
      d.phase = position < plan[stream].ring_head ? plan[stream].ring_phase : !plan[stream].ring_phase;
      post_descriptor((plan[stream].ring_base + position) % 1024, d);
    end
  endfunction

  // Register a region and fill its page-list entries
  task automatic add_region(bit page_2m, bit [31:0] length, int hole, output region_info_t info);
    region_t r;
    int shift;
    bit [63:0] last;
    shift = page_2m ? 21 : 12;
    r = random_entry();
    r.valid = 1'b1;
    r.write = 1'b1;
    r.page_2m = page_2m;
    r.pd = domain;
    r.length = length;
    r.to_base = {16'($urandom), $urandom} & ~48'h7;
    r.to_base[47:44] = 4'd0;
    r.page_index = 10'(page_next);
    last = 64'(r.to_base) + 64'(length) - 1;
    info.pages = int'((last >> shift) - (64'(r.to_base) >> shift)) + 1;
    info.first_page = page_next;
    info.index = allocate_region_index();
    info.entry = r;
    for (int p = 0; p < info.pages; p++) begin
      page_t entry;
      entry = {$urandom, $urandom};
      entry.page[51:40] = 12'($urandom_range(255));
      entry.valid = p != hole;
      table_write(TABLE_PAGE, (page_next + p) % 1024, {64'd0, entry});
    end
    page_next = (page_next + info.pages) % 1024;
    table_write(TABLE_REGION, info.index, r);
  endtask

  function automatic ddp_segment new_segment(int stream, bit with_tag, bit last, int offset);
    ddp_segment s;
    s = new();
    s.id = segment_number++;
    s.stream = 10'(stream);
    s.ddp_control = {with_tag, last, 4'($urandom), 2'd1};
    s.rdmap_control = {2'd1, 2'($urandom), 4'($urandom)};
    s.reserved_word = $urandom;
    s.offset = offset;
    s.after_post = 0;
    return s;
  endfunction

  function automatic ddp_segment tagged_segment(int stream, region_info_t info, bit [63:0] to, int payload, bit last,
                                                int offset);
    ddp_segment s;
    s = new_segment(stream, 1'b1, last, offset);
    s.stag = {22'(info.index), info.entry.key};
    s.tagged_offset = to;
    s.length = TAGGED_HEADER + payload;
    s.carried = s.length;
    s.build();
    return s;
  endfunction

  // Pick a tagged offset in a region whose host line offset is line_offset
  function automatic bit [63:0] pick_offset(region_info_t info, int payload, int line_offset);
    bit [63:0] room;
    bit [63:0] to;
    room = 64'(info.entry.length) - 64'(payload) - 64;
    to = 64'(info.entry.to_base) + 32 + ({$urandom, $urandom} % room);
    return {to[63:5], 5'(line_offset)};
  endfunction

  // Post the descriptor at the head of the ring and make one segment of a message
  task automatic untagged_message(int stream, int payload, int offset, int line_offset, int slack,
                                  output ddp_segment s);
    descriptor_t d;
    int position;
    context_t c;
    c = plan[stream];
    position = (c.ring_base + c.ring_head) % 1024;
    d = random_entry();
    d.phase = c.ring_phase;
    d.address = {1'b0, 31'($urandom), $urandom};
    d.address[4:0] = 5'(line_offset);
    d.length = payload + slack;
    d.wr_id = 16'($urandom);
    post_descriptor(position, d);
    s = new_segment(stream, 1'b0, 1'b1, offset);
    s.queue_number = c.qn;
    s.sequence_number = c.msn;
    s.message_offset = 0;
    s.length = UNTAGGED_HEADER + payload;
    s.carried = s.length;
    s.after_post = posts_queued;
    s.build();
    advance_plan(stream);
  endtask

  function automatic void advance_plan(int stream);
    int size;
    size = 1 << plan[stream].ring_size_log2;
    plan[stream].msn++;
    plan[stream].ring_head = 10'((plan[stream].ring_head + 1) % size);
    if (plan[stream].ring_head == 0) plan[stream].ring_phase = !plan[stream].ring_phase;
  endfunction

  function automatic void post_descriptor(int position, bit [127:0] value);
    post_t p;
    p.index = position;
    p.data = value;
    post_queue.push_back(p);
    posts_queued++;
  endfunction

  function automatic ddp_segment untagged_segment(int stream, int payload, bit last, int offset, bit [31:0] message_offset);
    ddp_segment s;
    s = new_segment(stream, 1'b0, last, offset);
    s.queue_number = plan[stream].qn;
    s.sequence_number = plan[stream].msn;
    s.message_offset = message_offset;
    s.length = UNTAGGED_HEADER + payload;
    s.carried = s.length;
    s.build();
    return s;
  endfunction

  ddp_segment last_sent;
  bit         background_on = 1'b0;

  function automatic void send(ddp_segment s);
    rx_queue.push_back(s);
    last_sent = s;
  endfunction

  task automatic wait_until_sent(ddp_segment s);
    while (s.last_beat_cycle < 0) @(posedge clk);
  endtask

  // Count the host lines a payload touches from a line offset
  function automatic int lines(int line_offset, int payload);
    return (line_offset + payload + 31) / 32;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (rx_queue.size() > 0 || rx_current != null || post_queue.size() > 0) @(posedge clk);
  endtask

  // Wait for every expected write and completion
  task automatic drain(string what);
    longint start;
    if (background_on) fail($sformatf("bench: %s drains with background traffic on", what));
    wait_sent();
    start = cycle;
    while (scoreboard.open.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 40000)
        fail($sformatf("%s: %0d segments still owe writes or completions, oldest %s", what, scoreboard.open.size(),
                       scoreboard.open[0].describe()));
    end
    wait_cycles(20);
    if (wr_valid === 1'b1 || cpl_valid === 1'b1) fail($sformatf("%s: output valid with nothing expected", what));
  endtask

  // Build streams, regions and rings for the traffic tests
  task automatic environment(int tagged_count, int untagged_count, int ring_log2, bit [31:0] region_length);
    region_info_t info;
    int stream;
    domain = 16'($urandom);
    page_next = $urandom_range(1023);
    descriptor_next = $urandom_range(1023);
    for (int i = 0; i < 4; i++) begin
      add_region(i >= 2, i >= 2 ? 32'h0050_0000 : region_length, -1, info);
      regions.push_back(info);
    end
    for (int i = 0; i < tagged_count; i++) begin
      open_tagged_stream(stream);
      tagged_streams.push_back(stream);
    end
    for (int i = 0; i < untagged_count; i++) begin
      open_untagged_stream(ring_log2, stream);
      untagged_streams.push_back(stream);
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  localparam real CORE_RESET_NS = 10.0;
  localparam real FABRIC_RESET_NS = 80.0;
  localparam real SENSOR_RESET_NS = 80.0;

  task automatic pulse_core_reset(real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(real length);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
    fabric_reset_seen();
  endtask

  task automatic pulse_sensor_reset(real length);
    sensor_rst_n = 1'b0;
    #(length);
    sensor_rst_n = 1'b1;
  endtask

  task automatic start_up();
    foreach (stream_used[i]) stream_used[i] = 1'b0;
    foreach (region_used[i]) region_used[i] = 1'b0;
    foreach (holding[i]) holding[i] = '0;
    model = new();
    scoreboard = new(model);
    scoreboard.verbose = trace;
    rst_n = 1'b0;
    hresetn = 1'b0;
    sensor_rst_n = 1'b0;
    #(100.0);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge sensor_clk);
    sensor_rst_n = 1'b1;
    fabric_reset_seen();
    wait_cycles(8);
    checking = 1'b1;
  endtask

  // Registers after the fabric reset
  task automatic check_register_reset(string what);
    register_expect(ADDRESS_ID, BLOCK_ID, '1, what);
    register_expect(ADDRESS_CONTROL, 32'd0, CONTROL_FIELDS, what);
    register_expect(ADDRESS_STATUS, 32'd0, STATUS_OVER_TEMPERATURE, what);
    register_expect(ADDRESS_TABLE_INDEX, 32'd0, 32'h0003_03ff, what);
    for (int i = 0; i < 4; i++) register_expect(ADDRESS_TABLE_DATA0 + 12'(4 * i), 32'd0, '1, what);
  endtask

  `include "shinyanga_ddp_tests.svh"

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    case (test_name)
      "workload": watchdog_ns = 80000.0;
      "unaligned": watchdog_ns = 40000.0;
      "short": watchdog_ns = 70000.0;
      "untagged": watchdog_ns = 140000.0;
      default: watchdog_ns = 60000.0;
    endcase
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, 2.0 * clk_half));
    start_up();
    case (test_name)
      "workload": test_workload(1'b0);
      "unaligned": test_workload(1'b1);
      "short": test_short();
      "errors": test_errors();
      "overrun": test_overrun();
      "pages": test_pages();
      "untagged": begin
        test_untagged();
        drain("untagged, before the lane hints");
        test_hints();
      end
      "ahb": test_ahb();
      "resets": test_resets();
      "feedthrough": test_feedthrough();
      "powerup": test_powerup();
      "threshold": test_threshold();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    drain("end of test");
    note($sformatf("first-write latency judged on %0d segments without backpressure, largest %0d", latency_judged,
                   latency_worst));
    if (latency_worst > FIRST_WRITE_CYCLES)
      fail($sformatf("first write came %0d cycles after the first beat of %s, limit %0d", latency_worst,
                     latency_worst_what, FIRST_WRITE_CYCLES));
    note($sformatf("%0d segments (%0d cut by core resets), %0d writes and %0d completions checked", model.segments_predicted,
                   segments_abandoned, scoreboard.writes_checked, scoreboard.completions_checked));
    note($sformatf("%0d AHB transfers, %0d SENSOR polls, %0d feedthrough cycles, %0d core resets", ahb_transfers,
                   sensor_polls, ft_checked, core_resets_seen));
    note($sformatf("rx_ready held to the skid rule in %0d cycles", rx_ready_checked));
    note($sformatf("%0d context reads held to a known head lane, %0d to a cleared one", model.lanes_known,
                   model.lanes_cleared));
    $display("BENCH PASS");
    $finish;
  end

endmodule
