// Shinyanga-DDP protocol model cases

module shinyanga_ddp_cases_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ddp_tb_pkg::*;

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
  logic         wr_ready = 1'b1;
  wire  [63:0]  wr_addr;
  wire  [255:0] wr_data;
  wire  [31:0]  wr_strb;
  wire          cpl_valid;
  logic         cpl_ready = 1'b1;
  wire  [127:0] cpl_data;

  // Feedthrough
  logic [543:0] ft_in = '0;
  wire  [543:0] ft_out;

  // AHB-Lite
  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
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

  // Tracker slots as built, which the slot cases exceed
  localparam int SLOTS = 16;

  localparam bit [15:0] DOMAIN = 16'h3c5a;
  localparam int REGION_INVALID = 1000;

  //--------------------------------------------------------------------------
  // Run state and case verdicts
  //--------------------------------------------------------------------------

  string  group_name = "pipeline";
  real    clk_half = 0.5;
  longint cycle = 0;
  bit     checking = 1'b0;
  real    watchdog_ns = 80000.0;
  string  case_name = "reset";
  bit     case_failed = 1'b0;
  string  case_reason = "";
  int     case_misses = 0;
  int     settled_misses = 0;
  string  failed_points = "";
  string  failed_cases[$];
  string  passed_cases[$];

  task automatic note(string text);
    $display("[%0d] %s", cycle, text);
  endtask

  // Stop at once, for a fault of the bench itself
  task automatic fail(string reason);
    $display("BENCH FAIL: %s: %s (core cycle %0d)", case_name, reason, cycle);
    $finish;
  endtask

  // Keep the first miss of a case and go on, so that the later cases still run
  function automatic void miss(string reason);
    if (!case_failed) begin
      case_failed = 1'b1;
      case_reason = reason;
    end
    case_misses++;
    $display("[%0d] %s MISS: %s", cycle, case_name, reason);
  endfunction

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
  // Core side: receive and post drivers, output checks
  //--------------------------------------------------------------------------

  placement_t expected_writes[$];
  bit [127:0] expected_completions[$];
  bit [127:0] completion_cares[$];
  longint     completion_writes[$];
  longint     writes_expected = 0;
  longint     writes_accepted = 0;
  longint     completions_accepted = 0;
  bit         early_reported = 1'b0;

  ddp_segment rx_queue[$];
  longint     rx_start[$];
  ddp_segment rx_current;
  int         rx_beat = 0;

  bit [9:0]   post_indices[$];
  bit [127:0] post_values[$];
  longint     post_start[$];
  longint     post_accept_cycle = -1;

  always @(posedge clk) core_edge();

  task automatic core_edge();
    cycle++;
    // Record the handshakes of this edge
    if (post_valid && post_ready === 1'b1) post_accept_cycle = cycle;
    if (rx_valid && rx_ready === 1'b1) accept_beat();
    if (checking) watch_outputs();

    drive_post();
    drive_receive();
  endtask

  task automatic accept_beat();
    if (rx_beat == 0) rx_current.accept_cycle = cycle;
    rx_beat++;
    if (rx_beat == rx_current.beats()) begin
      rx_current.last_beat_cycle = cycle;
      rx_current = null;
    end
  endtask

  // Judge the completion ahead of a write of the same edge, so that a completion
  // presented with its segment's last write still counts as early
  task automatic watch_outputs();
    placement_t seen;
    if ($isunknown({rx_ready, post_ready, wr_valid, cpl_valid}))
      miss("a handshake output is unknown");

    if (cpl_valid === 1'b1 && completion_writes.size() > 0 && writes_accepted < completion_writes[0] &&
        !early_reported) begin
      miss($sformatf("cpl_valid asserted with %0d writes of its segment or earlier ones not accepted (completion %h)",
                     completion_writes[0] - writes_accepted, cpl_data));
      early_reported = 1'b1;
    end
    if (cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
      if (expected_completions.size() == 0) miss($sformatf("unexpected completion %h", cpl_data));
      else begin
        if (((cpl_data ^ expected_completions[0]) & completion_cares[0]) != 0)
          miss($sformatf("completion %h, expected %h", cpl_data, expected_completions[0]));
        void'(expected_completions.pop_front());
        void'(completion_cares.pop_front());
        void'(completion_writes.pop_front());
      end
      completions_accepted++;
      early_reported = 1'b0;
    end

    if (wr_valid === 1'b1 && wr_ready === 1'b1) begin
      seen = {wr_addr, wr_data, wr_strb};
      if (expected_writes.size() == 0) miss($sformatf("unexpected write %s", placement_text(seen)));
      else begin
        if (!placement_equal(expected_writes[0], seen))
          miss($sformatf("write %s, expected %s", placement_text(seen), placement_text(expected_writes[0])));
        void'(expected_writes.pop_front());
      end
      writes_accepted++;
    end
  endtask

  task automatic drive_post();
    if (post_valid && post_ready !== 1'b1) return;
    if (post_indices.size() > 0 && post_start[0] <= cycle + 1) begin
      post_valid <= 1'b1;
      post_index <= post_indices.pop_front();
      post_data <= post_values.pop_front();
      void'(post_start.pop_front());
    end else post_valid <= 1'b0;
  endtask

  // A queued segment is presented so that its first beat can be accepted at its start cycle
  task automatic drive_receive();
    if (rx_valid && rx_ready !== 1'b1) return;
    if (rx_current == null && rx_queue.size() > 0 && rx_start[0] <= cycle + 1) begin
      rx_current = rx_queue.pop_front();
      void'(rx_start.pop_front());
      rx_beat = 0;
    end
    if (rx_current != null) begin
      rx_valid <= 1'b1;
      rx_data <= rx_current.beat_data(rx_beat);
      rx_stream <= rx_current.stream;
      rx_first <= rx_beat == 0;
      rx_last <= rx_beat == rx_current.beats() - 1;
      rx_offset <= rx_beat == 0 ? 5'(rx_current.offset) : 5'd0;
      rx_bytes <= 6'(rx_current.beat_bytes(rx_beat));
      rx_length <= rx_beat == 0 ? 16'(rx_current.length) : 16'd0;
    end else begin
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
      rx_last <= 1'b0;
    end
  endtask

  //--------------------------------------------------------------------------
  // AHB master, pipelined, one transfer per address phase
  //--------------------------------------------------------------------------

  typedef struct {
    int id;
    bit write;
    bit [11:0] offset;
    bit [31:0] data;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit           address_active = 1'b0;
  bit           data_active = 1'b0;
  logic         data_phase_ours = 1'b0;
  int           ahb_issued = 0;
  int           ahb_done = 0;
  bit [31:0]    ahb_rdata[int];
  bit           ahb_error[int];
  longint       ahb_end_cycle[int];

  assign hready = data_phase_ours ? hreadyout : 1'b1;

  always @(posedge hclk) ahb_edge();

  task automatic ahb_edge();
    if (!hresetn || hready !== 1'b1) return;

    // End the data phase
    if (data_active) begin
      ahb_rdata[data_phase.id] = hrdata;
      ahb_error[data_phase.id] = hresp === 1'b1;
      ahb_end_cycle[data_phase.id] = cycle;
      ahb_done = data_phase.id;
    end

    // Move the address phase on
    data_active = address_active;
    data_phase = address_phase;
    data_phase_ours <= address_active;
    hwdata <= address_active && address_phase.write ? address_phase.data : 32'd0;

    // Present the next address phase
    address_active = 1'b0;
    if (ahb_queue.size() > 0) begin
      address_phase = ahb_queue.pop_front();
      address_active = 1'b1;
      hsel <= 1'b1;
      haddr <= {20'd0, address_phase.offset};
      htrans <= 2'b10;
      hwrite <= address_phase.write;
    end else begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      hwrite <= 1'b0;
    end
  endtask

  function automatic int ahb_issue(bit write, bit [11:0] offset, bit [31:0] data);
    ahb_request_t request;
    request.id = ++ahb_issued;
    request.write = write;
    request.offset = offset;
    request.data = data;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id);
    wait (ahb_done >= id);
  endtask

  task automatic ahb_write(bit [11:0] offset, bit [31:0] data);
    int id;
    id = ahb_issue(1'b1, offset, data);
    ahb_wait(id);
    if (ahb_error[id]) miss($sformatf("AHB write of %h ended ERROR", offset));
  endtask

  task automatic ahb_read(bit [11:0] offset, output bit [31:0] data);
    int id;
    id = ahb_issue(1'b0, offset, 32'd0);
    ahb_wait(id);
    if (ahb_error[id]) miss($sformatf("AHB read of %h ended ERROR", offset));
    data = ahb_rdata[id];
  endtask

  //--------------------------------------------------------------------------
  // Table access through the holding register
  //--------------------------------------------------------------------------

  function automatic bit [31:0] index_word(int table_number, int index);
    return {14'd0, 2'(table_number), 6'd0, 10'(index)};
  endfunction

  task automatic table_load(int table_number, int index, bit [127:0] value);
    for (int i = 0; i < 4; i++) ahb_write(ADDRESS_TABLE_DATA0 + 12'(4 * i), value[32*i +: 32]);
    ahb_write(ADDRESS_TABLE_INDEX, index_word(table_number, index));
  endtask

  task automatic table_command(bit write);
    ahb_write(ADDRESS_TABLE_COMMAND, {31'd0, write});
  endtask

  task automatic table_write(int table_number, int index, bit [127:0] value);
    table_load(table_number, index, value);
    table_command(1'b1);
  endtask

  task automatic holding_read(output bit [127:0] value);
    for (int i = 0; i < 4; i++) begin
      bit [31:0] word;
      ahb_read(ADDRESS_TABLE_DATA0 + 12'(4 * i), word);
      value[32*i +: 32] = word;
    end
  endtask

  task automatic table_read(int table_number, int index, output bit [127:0] value);
    ahb_write(ADDRESS_TABLE_INDEX, index_word(table_number, index));
    table_command(1'b0);
    holding_read(value);
  endtask

  // Fields that the specification leaves undefined while error is 1. The
  // head lane fields are left out of every context compare here, and the
  // main testbench judges them.
  function automatic bit [127:0] error_unknown();
    context_t fields;
    fields = '0;
    fields.msn = '1;
    fields.ring_head = '1;
    fields.ring_phase = 1'b1;
    return fields;
  endfunction

  task automatic context_expect(int stream, context_t expected, string what);
    bit [127:0] seen;
    bit [127:0] care;
    table_read(TABLE_CONTEXT, stream, seen);
    care = (expected.error ? ~error_unknown() : '1) & ~CONTEXT_LANE_FIELDS;
    if (((seen ^ expected) & care) != 0)
      miss($sformatf("%s: context %0d reads %h, expected %h (care %h)", what, stream, seen, expected, care));
  endtask

  task automatic table_expect(int table_number, int index, bit [127:0] expected, string what);
    bit [127:0] seen;
    table_read(table_number, index, seen);
    if (seen != expected)
      miss($sformatf("%s: table %0d entry %0d reads %h, expected %h", what, table_number, index, seen, expected));
  endtask

  //--------------------------------------------------------------------------
  // Entries, segments and expected outputs
  //--------------------------------------------------------------------------

  function automatic context_t stream_context(bit [7:0] qn, bit [31:0] msn, int ring_base, int ring_log2, int head,
                                              bit phase);
    context_t c;
    c = '0;
    c.valid = 1'b1;
    c.pd = DOMAIN;
    c.qn = qn;
    c.msn = msn;
    c.ring_base = 10'(ring_base);
    c.ring_size_log2 = 4'(ring_log2);
    c.ring_head = 10'(head);
    c.ring_phase = phase;
    c.reserved_flags = 2'b10;
    c.reserved_pd = 8'h96;
    c.reserved_ring = 7'h35;
    c.reserved_top = 24'h5a_0f3c;
    return c;
  endfunction

  function automatic region_t region_entry(bit [7:0] key, int page_index, bit [47:0] to_base, bit [31:0] length);
    region_t r;
    r = '0;
    r.valid = 1'b1;
    r.write = 1'b1;
    r.key = key;
    r.pd = DOMAIN;
    r.page_index = 10'(page_index);
    r.to_base = to_base;
    r.length = length;
    return r;
  endfunction

  function automatic bit [63:0] page_address(int index);
    return 64'h0000_0017_3a80_0000 + (64'(index) << 12);
  endfunction

  function automatic bit [127:0] page_entry(int index, bit valid);
    page_t p;
    p = '0;
    p.page = page_address(index) >> 12;
    p.valid = valid;
    return {64'd0, p};
  endfunction

  function automatic descriptor_t descriptor_entry(int index, int line_offset, bit [31:0] length, bit phase);
    descriptor_t d;
    d = '0;
    d.address = 64'h0000_0021_5000_0000 + (64'(index) << 8) + 64'(line_offset);
    d.length = length;
    d.wr_id = 16'h4000 + 16'(index);
    d.phase = phase;
    return d;
  endfunction

  function automatic bit [31:0] stag_of(int region, bit [7:0] key);
    return {22'(region), key};
  endfunction

  int unsigned segment_count = 0;

  function automatic ddp_segment new_segment(int stream, bit with_tag, bit last, int offset);
    ddp_segment s;
    s = new();
    s.id = segment_count++;
    s.stream = 10'(stream);
    s.ddp_control = {with_tag, last, 4'($urandom), 2'd1};
    s.rdmap_control = {2'd1, 2'($urandom), 4'($urandom)};
    s.reserved_word = $urandom;
    s.offset = offset;
    return s;
  endfunction

  // A segment that sends extra bytes past rx_length
  function automatic ddp_segment tagged_segment(int stream, bit [31:0] stag, bit [63:0] to, int payload, bit last,
                                                int extra);
    ddp_segment s;
    s = new_segment(stream, 1'b1, last, 0);
    s.stag = stag;
    s.tagged_offset = to;
    s.length = TAGGED_HEADER + payload;
    s.carried = s.length + extra;
    s.build();
    return s;
  endfunction

  function automatic ddp_segment send_segment(int stream, bit [7:0] qn, bit [31:0] msn, bit [31:0] message_offset,
                                              int payload, bit last, int extra);
    ddp_segment s;
    s = new_segment(stream, 1'b0, last, 0);
    s.queue_number = 32'(qn);
    s.sequence_number = msn;
    s.message_offset = message_offset;
    s.length = UNTAGGED_HEADER + payload;
    s.carried = s.length + extra;
    s.build();
    return s;
  endfunction

  // Queue the writes that place count payload bytes from address on
  function automatic void expect_writes(ddp_segment s, bit [63:0] address, int count);
    placement_t current;
    current = '0;
    for (int k = 0; k < count; k++) begin
      bit [63:0] byte_address;
      byte_address = address + 64'(k);
      if (k > 0 && byte_address[63:5] != current.address[63:5]) begin
        expected_writes.push_back(current);
        writes_expected++;
        current = '0;
      end
      current.address = {byte_address[63:5], 5'd0};
      current.strobe[byte_address[4:0]] = 1'b1;
      current.data[8*byte_address[4:0] +: 8] = s.payload_byte(k);
    end
    if (count > 0) begin
      expected_writes.push_back(current);
      writes_expected++;
    end
  endfunction

  function automatic void expect_completion(ddp_segment s, int code, bit [31:0] length_word, bit [15:0] wr_id);
    bit [127:0] word;
    word = '0;
    word[9:0] = s.stream;
    word[10] = s.is_tagged();
    word[15:12] = 4'(code);
    word[19:16] = s.rdmap_control[3:0];
    word[63:32] = s.is_tagged() ? s.stag : s.sequence_number;
    word[95:64] = length_word;
    word[111:96] = wr_id;
    expected_completions.push_back(word);
    completion_cares.push_back('1);
    completion_writes.push_back(writes_expected);
  endfunction

  // Expect a passing Send placed at its descriptor
  function automatic void expect_send(ddp_segment s, descriptor_t d);
    int payload;
    payload = s.payload_length();
    expect_writes(s, d.address + 64'(s.message_offset), payload);
    if (s.last_flag()) expect_completion(s, CODE_PASS, s.message_offset + 32'(payload), d.wr_id);
  endfunction

  // Expect a passing tagged segment placed in one 4 KB page
  function automatic void expect_tagged(ddp_segment s, int page_index) ;
    bit [63:0] end_offset;
    expect_writes(s, page_address(page_index) | (s.tagged_offset & 64'hfff), s.payload_length());
    end_offset = s.tagged_offset + 64'(s.payload_length());
    if (s.last_flag()) expect_completion(s, CODE_PASS, end_offset[31:0], 16'd0);
  endfunction

  //--------------------------------------------------------------------------
  // Sequencing helpers, all stepping on the falling core edge
  //--------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  function automatic void queue_segment(ddp_segment s, longint start);
    rx_queue.push_back(s);
    rx_start.push_back(start);
  endfunction

  function automatic void queue_post(int index, bit [127:0] value, longint start);
    post_indices.push_back(10'(index));
    post_values.push_back(value);
    post_start.push_back(start);
  endfunction

  task automatic wait_posts();
    while (post_indices.size() > 0 || post_valid === 1'b1) @(negedge clk);
  endtask

  task automatic post_now(int index, bit [127:0] value);
    queue_post(index, value, cycle + 1);
    wait_posts();
  endtask

  task automatic wait_accepted(ddp_segment s);
    longint start;
    start = cycle;
    while (s.last_beat_cycle < 0) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        miss($sformatf("%s not accepted after 2000 cycles", s.describe()));
        return;
      end
    end
  endtask

  task automatic wait_write_presented();
    longint start;
    start = cycle;
    while (wr_valid !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 100) begin
        miss("wr_valid not seen within 100 cycles");
        return;
      end
    end
  endtask

  // Drain the expected outputs with both ready inputs high, and clear the core after a miss
  task automatic settle(string point);
    longint start;
    wr_ready = 1'b1;
    cpl_ready = 1'b1;
    start = cycle;
    while ((rx_queue.size() > 0 || rx_current != null || post_indices.size() > 0 || expected_writes.size() > 0 ||
            expected_completions.size() > 0) && cycle - start < 3000)
      @(negedge clk);
    if (rx_queue.size() > 0 || rx_current != null) miss("segments never accepted");
    if (expected_writes.size() > 0)
      miss($sformatf("%0d expected writes missing, next %s", expected_writes.size(), placement_text(expected_writes[0])));
    if (expected_completions.size() > 0)
      miss($sformatf("%0d expected completions missing, next %h", expected_completions.size(), expected_completions[0]));
    wait_cycles(40);
    if (case_misses > settled_misses) begin
      if (point != "") failed_points = {failed_points, " ", point};
      recover();
    end
    settled_misses = case_misses;
  endtask

  // Clear the pipeline with a core reset, which keeps the tables
  task automatic recover();
    note("core reset to clear the pipeline after a miss");
    checking = 1'b0;
    rx_queue.delete();
    rx_start.delete();
    rx_current = null;
    post_indices.delete();
    post_values.delete();
    post_start.delete();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(10);
    expected_writes.delete();
    expected_completions.delete();
    completion_cares.delete();
    completion_writes.delete();
    writes_expected = writes_accepted;
    early_reported = 1'b0;
    checking = 1'b1;
  endtask

  task automatic begin_case(string name, string summary);
    case_name = name;
    case_failed = 1'b0;
    case_reason = "";
    case_misses = 0;
    settled_misses = 0;
    failed_points = "";
    note($sformatf("%s: %s", name, summary));
  endtask

  task automatic end_case();
    settle("");
    if (case_failed) begin
      failed_cases.push_back($sformatf("%s (%s%s)", case_name, case_reason,
                                       failed_points != "" ? {"; failing points:", failed_points} : ""));
      note($sformatf("CASE %s FAIL: %s", case_name, case_reason));
      if (failed_points != "") note($sformatf("CASE %s failing points:%s", case_name, failed_points));
    end else begin
      passed_cases.push_back(case_name);
      note($sformatf("CASE %s PASS", case_name));
    end
    case_name = "between cases";
  endtask

  task automatic status_read(output bit [31:0] value);
    ahb_read(ADDRESS_STATUS, value);
  endtask

  // Poll STATUS until the placement fence reads 0
  task automatic wait_fence_clear(string what);
    bit [31:0] status;
    for (int i = 0; i < 60; i++) begin
      status_read(status);
      if (!status[1]) return;
    end
    miss($sformatf("%s: STATUS bit 1 still 1 after 60 reads", what));
  endtask

  //--------------------------------------------------------------------------
  // Pipeline cases
  //--------------------------------------------------------------------------

  // Two Sends with L set, two cycles apart, own consecutive descriptors
  task automatic case_p1();
    int stream;
    context_t c;
    descriptor_t d[2];
    ddp_segment s[2];
    longint start;
    stream = 1;
    begin_case("P1", "Sends with MSN n and n + 1 at cycles 0 and 2 take descriptors h and h + 1");

    // Open a ring of four at head 2
    c = stream_context(8'h31, 32'h0000_1000, 16, 2, 2, 1'b0);
    table_write(TABLE_CONTEXT, stream, c);
    for (int i = 0; i < 2; i++) begin
      d[i] = descriptor_entry(16 + 2 + i, 3 + 7 * i, 64, 1'b0);
      post_now(16 + 2 + i, d[i]);
    end

    // Send both
    for (int i = 0; i < 2; i++) begin
      s[i] = send_segment(stream, c.qn, c.msn + 32'(i), 0, 12, 1'b1, 0);
      expect_send(s[i], d[i]);
    end
    start = cycle + 4;
    queue_segment(s[0], start);
    queue_segment(s[1], start + 2);
    wait_accepted(s[1]);
    note($sformatf("P1: first beats accepted at cycles 0 and %0d", s[1].accept_cycle - s[0].accept_cycle));
    settle("");

    // Check the head moved by two and wrapped
    c.msn = c.msn + 2;
    c.ring_head = 0;
    c.ring_phase = 1'b1;
    context_expect(stream, c, "P1 context");
    end_case();
  endtask

  // More failing segments of one stream than there are slots, then another stream's
  task automatic slots_case(string name, int stream_a, int stream_b, int region, int page, int count, int payload,
                            bit toggle_ready);
    context_t a;
    context_t b;
    region_t r;
    region_t invalid;
    ddp_segment s;
    ddp_segment last;
    longint start;

    // Set up both streams and the regions
    invalid = region_entry(8'h77, 0, 48'h0, 32'h1000);
    invalid.valid = 1'b0;
    table_write(TABLE_REGION, REGION_INVALID, invalid);
    r = region_entry(8'(region), page, 48'h0000_2000_0000, 32'h0000_1000);
    table_write(TABLE_PAGE, page, page_entry(page, 1'b1));
    table_write(TABLE_REGION, region, r);
    a = stream_context(8'h0a, 32'h10, 0, 0, 0, 1'b0);
    b = stream_context(8'h0b, 32'h20, 0, 0, 0, 1'b0);
    table_write(TABLE_CONTEXT, stream_a, a);
    table_write(TABLE_CONTEXT, stream_b, b);

    // Queue the failing segments, then the good ones
    start = cycle + 4;
    for (int i = 0; i < count; i++) begin
      s = tagged_segment(stream_a, stag_of(REGION_INVALID, 8'h77), 64'h100 + 64'(64 * i), payload, 1'b1, 0);
      if (i == 0) expect_completion(s, CODE_STAG, 32'd0, 16'd0);
      queue_segment(s, start);
    end
    for (int i = 0; i < 4; i++) begin
      last = tagged_segment(stream_b, stag_of(region, r.key), 64'(r.to_base) + 64'h200 + 64'(64 * i) + 64'(5 * i),
                            payload, 1'b1, 0);
      expect_tagged(last, page);
      queue_segment(last, start);
    end

    // Throttle the placement port while the segments go in
    if (toggle_ready)
      while (last.last_beat_cycle < 0 && cycle - start < 3000) begin
        wr_ready = cycle % 3 != 0;
        @(negedge clk);
      end
    wait_accepted(last);
    settle("");

    // Stream A holds code 5, stream B is untouched
    a.error = 1'b1;
    a.last_error = CODE_STAG;
    context_expect(stream_a, a, {name, " context of stream A"});
    context_expect(stream_b, b, {name, " context of stream B"});
  endtask

  task automatic case_p2();
    begin_case("P2", "SLOTS + 1 segments of stream A with an invalid STag, then segments of stream B");
    slots_case("P2", 2, 3, 10, 100, SLOTS + 1, 16, 1'b0);
    end_case();
  endtask

  task automatic case_m8();
    begin_case("M8", "as P2, with two-beat segments, twice as many failing ones and a throttled placement port");
    slots_case("M8", 28, 29, 80, 800, 2 * SLOTS + 1, 40, 1'b1);
    end_case();
  endtask

  // A final-stage failure, then a fitting Send of the stream behind it
  task automatic case_p6();
    int stream;
    context_t c;
    context_t failed;
    descriptor_t d;
    ddp_segment first;
    ddp_segment second;
    longint start;
    stream = 7;
    begin_case("P6", "Sends with L clear at cycles 0 and 3, the first overrunning its buffer");
    c = stream_context(8'h77, 32'h5, 112, 1, 0, 1'b0);
    d = descriptor_entry(112, 0, 8, 1'b0);
    post_now(112, d);

    // Sweep the second Send around cycle 3
    for (int gap = 2; gap <= 6; gap++) begin
      table_write(TABLE_CONTEXT, stream, c);
      first = send_segment(stream, c.qn, c.msn, 0, 12, 1'b0, 0);
      second = send_segment(stream, c.qn, c.msn, 0, 4, 1'b0, 0);
      expect_completion(first, CODE_BUFFER, 32'd0, d.wr_id);
      start = cycle + 4;
      queue_segment(first, start);
      queue_segment(second, start + gap);
      wait_accepted(second);
      note($sformatf("P6: second Send accepted at cycle %0d", second.accept_cycle - first.accept_cycle));
      settle($sformatf("cycle %0d", gap));
      failed = c;
      failed.error = 1'b1;
      failed.last_error = CODE_BUFFER;
      context_expect(stream, failed, $sformatf("P6 context, second Send at cycle %0d", gap));
    end
    end_case();
  endtask

  // Completion held until the segment's writes are accepted
  task automatic case_p8();
    int stream;
    context_t c;
    descriptor_t d;
    ddp_segment s;
    longint held;
    stream = 9;
    begin_case("P8", "Send with L set, wr_ready held low for 20 cycles after wr_valid");
    c = stream_context(8'h99, 32'h77, 144, 0, 0, 1'b0);
    table_write(TABLE_CONTEXT, stream, c);
    d = descriptor_entry(144, 26, 64, 1'b0);
    post_now(144, d);

    // Hold the placement port
    wr_ready = 1'b0;
    s = send_segment(stream, c.qn, c.msn, 0, 12, 1'b1, 0);
    expect_send(s, d);
    queue_segment(s, cycle + 2);
    wait_write_presented();
    held = cycle;
    while (cycle - held < 20) begin
      if (cpl_valid !== 1'b0) miss("cpl_valid asserted while wr_ready is held low");
      @(negedge clk);
    end
    settle("");

    // A ring of one wraps and flips the phase on every message
    c.msn = c.msn + 1;
    c.ring_phase = 1'b1;
    context_expect(stream, c, "P8 context");
    end_case();
  endtask

  // Writes of two streams in arrival order
  task automatic case_p10();
    int stream_a;
    int stream_b;
    context_t a;
    context_t b;
    region_t r;
    descriptor_t d;
    ddp_segment segment_a;
    ddp_segment segment_b;
    longint start;
    stream_a = 12;
    stream_b = 13;
    begin_case("P10", "tagged segment of stream A at cycle 0, Send of stream B at cycle 2");
    r = region_entry(8'h30, 300, 48'h0003_0000_0000, 32'h0001_0000);
    table_write(TABLE_PAGE, 300, page_entry(300, 1'b1));
    table_write(TABLE_REGION, 30, r);
    a = stream_context(8'h0c, 32'h0, 0, 0, 0, 1'b0);
    b = stream_context(8'h0d, 32'h600, 208, 1, 0, 1'b0);
    table_write(TABLE_CONTEXT, stream_a, a);
    table_write(TABLE_CONTEXT, stream_b, b);
    d = descriptor_entry(208, 9, 64, 1'b0);
    post_now(208, d);

    // Two lines for A, one for B
    segment_a = tagged_segment(stream_a, stag_of(30, r.key), 64'(r.to_base) + 64'h218, 16, 1'b1, 0);
    segment_b = send_segment(stream_b, b.qn, b.msn, 0, 12, 1'b1, 0);
    expect_tagged(segment_a, 300);
    expect_send(segment_b, d);
    start = cycle + 4;
    queue_segment(segment_a, start);
    queue_segment(segment_b, start + 2);
    wait_accepted(segment_b);
    settle("");

    context_expect(stream_a, a, "P10 context of stream A");
    b.msn = b.msn + 1;
    b.ring_head = 1;
    context_expect(stream_b, b, "P10 context of stream B");
    end_case();
  endtask

  // A page fault at the final stage and a Send of the stream behind it
  task automatic case_p11();
    int stream;
    context_t c;
    context_t failed;
    region_t r;
    descriptor_t d;
    ddp_segment faulting;
    ddp_segment send;
    longint start;
    stream = 14;
    begin_case("P11", "tagged segment with an invalid page-list entry, then a Send of the stream at cycle 2 or 4");
    r = region_entry(8'h40, 400, 48'h0004_0000_0000, 32'h0000_1000);
    table_write(TABLE_PAGE, 400, page_entry(400, 1'b0));
    table_write(TABLE_REGION, 40, r);
    c = stream_context(8'he1, 32'h123, 224, 2, 1, 1'b0);
    d = descriptor_entry(225, 0, 64, 1'b0);
    post_now(225, d);

    for (int gap = 2; gap <= 4; gap += 2) begin
      table_write(TABLE_CONTEXT, stream, c);
      faulting = tagged_segment(stream, stag_of(40, r.key), 64'(r.to_base) + 64'h40, 16, 1'b1, 0);
      send = send_segment(stream, c.qn, c.msn, 0, 12, 1'b1, 0);
      expect_completion(faulting, CODE_PAGE, 32'd0, 16'd0);
      start = cycle + 4;
      queue_segment(faulting, start);
      queue_segment(send, start + gap);
      wait_accepted(send);
      note($sformatf("P11: Send accepted at cycle %0d", send.accept_cycle - faulting.accept_cycle));
      settle($sformatf("cycle %0d", gap));
      failed = c;
      failed.error = 1'b1;
      failed.last_error = CODE_PAGE;
      context_expect(stream, failed, $sformatf("P11 context, Send at cycle %0d", gap));
    end
    end_case();
  endtask

  //--------------------------------------------------------------------------
  // Context write and read cases
  //--------------------------------------------------------------------------

  // Issue a command at the same hclk phase in every point of a sweep, so that
  // its crossing time into the core does not move with the point
  function automatic longint aligned_cycle(longint earliest);
    longint result;
    result = earliest;
    while (result % 5 != 1) result++;
    return result;
  endfunction

  // The order of the command and the segment must change once across a sweep
  function automatic void check_order(string name, int after[$], int offsets[$]);
    int after_count;
    after_count = 0;
    foreach (after[i]) begin
      after_count += after[i];
      if (i > 0 && after[i] && !after[i - 1])
        miss($sformatf("%s: the command took effect after a segment at %0d but before one at %0d", name, offsets[i],
                       offsets[i - 1]));
    end
    if (after_count == 0 || after_count == after.size())
      miss($sformatf("%s: the sweep never changed the order of the command and the segment", name));
  endfunction

  // Context write landing while a failed segment's slot retires
  task automatic case_p3();
    int stream;
    context_t c;
    context_t written;
    context_t written_failed;
    context_t after;
    region_t invalid;
    descriptor_t d;
    ddp_segment bad;
    ddp_segment send;
    bit [127:0] seen;
    int after_list[$];
    int offset_list[$];
    stream = 4;
    begin_case("P3", "context write of a stream in error while its failed segment's slot retires, then a Send");
    invalid = region_entry(8'h5c, 0, 48'h0, 32'h1000);
    invalid.valid = 1'b0;
    table_write(TABLE_REGION, REGION_INVALID, invalid);
    c = stream_context(8'h44, 32'h200, 64, 2, 1, 1'b0);
    written = stream_context(8'h44, 32'h300, 64, 2, 3, 1'b0);
    written.reserved_top = 24'hc3_1e77;
    written_failed = written;
    written_failed.error = 1'b1;
    written_failed.last_error = CODE_STAG;
    d = descriptor_entry(67, 12, 64, 1'b0);
    post_now(67, d);

    // Sweep the segment from 16 cycles before the command to 14 after
    for (int offset = -16; offset <= 14; offset++) begin
      longint issue;
      int command_id;
      bit landed_after;
      string point;
      point = $sformatf("segment at %0d", offset);
      table_write(TABLE_CONTEXT, stream, c);
      table_load(TABLE_CONTEXT, stream, written);
      bad = tagged_segment(stream, stag_of(REGION_INVALID, 8'h5c), 64'h1000, 8, 1'b1, 0);
      expect_completion(bad, CODE_STAG, 32'd0, 16'd0);
      issue = aligned_cycle(cycle + 24);
      queue_segment(bad, issue + offset);
      wait_until_cycle(issue);
      command_id = ahb_issue(1'b1, ADDRESS_TABLE_COMMAND, 32'd1);
      ahb_wait(command_id);
      if (ahb_error[command_id]) miss({"P3 command ended ERROR, ", point});
      wait_accepted(bad);
      settle(point);

      // Accept either order, which the read-back tells apart
      table_read(TABLE_CONTEXT, stream, seen);
      landed_after = context_equal(written, seen);
      if (!landed_after && ((seen ^ written_failed) & ~error_unknown() & ~CONTEXT_LANE_FIELDS) != 0)
        miss($sformatf("P3 %s: context reads %h, expected %h, or %h with error 1 and last_error 5", point, seen,
                       written, written_failed));
      after_list.push_back(landed_after);
      offset_list.push_back(offset);
      note($sformatf("P3: segment at %0d from the command, which ended at segment cycle %0d, write %s it",
                     bad.accept_cycle - issue, ahb_end_cycle[command_id] - bad.accept_cycle,
                     landed_after ? "after" : "before"));

      // The Send is placed under the written context, or dropped behind the failure
      send = send_segment(stream, written.qn, written.msn, 0, 12, 1'b1, 0);
      if (landed_after) expect_send(send, d);
      queue_segment(send, cycle + 2);
      settle(point);
      after = landed_after ? written : written_failed;
      if (landed_after) begin
        after.msn = written.msn + 1;
        after.ring_head = 0;
        after.ring_phase = 1'b1;
      end
      context_expect(stream, after, {"P3 context after the Send, ", point});
    end
    check_order("P3", after_list, offset_list);
    end_case();
  endtask

  // Context write behind a Send that fails at its final stage
  task automatic case_p5();
    int stream;
    context_t c;
    context_t written;
    context_t written_failed;
    context_t after;
    descriptor_t short_buffer;
    descriptor_t d;
    ddp_segment bad;
    ddp_segment send;
    int after_list[$];
    int offset_list[$];
    stream = 6;
    begin_case("P5", "context write with error 0 behind a Send with L clear that overruns its buffer");
    c = stream_context(8'h66, 32'h50, 96, 2, 2, 1'b1);
    written = stream_context(8'h66, 32'h900, 96, 2, 0, 1'b1);
    written.reserved_top = 24'h81_4242;
    written_failed = written;
    written_failed.error = 1'b1;
    written_failed.last_error = CODE_MSN;
    short_buffer = descriptor_entry(98, 0, 8, 1'b1);
    d = descriptor_entry(96, 17, 64, 1'b1);
    post_now(98, short_buffer);
    post_now(96, d);

    // Sweep the segment from 4 cycles before the command to 16 after
    for (int offset = -4; offset <= 16; offset++) begin
      longint issue;
      int command_id;
      bit landed_after;
      string point;
      point = $sformatf("segment at %0d", offset);
      table_write(TABLE_CONTEXT, stream, c);
      table_load(TABLE_CONTEXT, stream, written);
      bad = send_segment(stream, c.qn, c.msn, 0, 12, 1'b0, 0);
      cpl_ready = 1'b0;
      issue = aligned_cycle(cycle + 24);
      queue_segment(bad, issue + offset);
      wait_until_cycle(issue);
      command_id = ahb_issue(1'b1, ADDRESS_TABLE_COMMAND, 32'd1);
      ahb_wait(command_id);
      if (ahb_error[command_id]) miss({"P5 command ended ERROR, ", point});
      wait_accepted(bad);
      while (cpl_valid !== 1'b1 && cycle - bad.accept_cycle < 300) @(negedge clk);

      // Code 14 when the write came behind the Send, code 11 when it came first
      landed_after = cpl_data[15:12] == CODE_BUFFER;
      if (landed_after) expect_completion(bad, CODE_BUFFER, 32'd0, short_buffer.wr_id);
      else expect_completion(bad, CODE_MSN, 32'd0, 16'd0);
      after_list.push_back(landed_after);
      offset_list.push_back(offset);
      note($sformatf("P5: segment at %0d from the command, which ended at segment cycle %0d, write %s it",
                     bad.accept_cycle - issue, ahb_end_cycle[command_id] - bad.accept_cycle,
                     landed_after ? "after" : "before"));
      settle(point);
      context_expect(stream, landed_after ? written : written_failed, {"P5 context after the write, ", point});

      send = send_segment(stream, written.qn, written.msn, 0, 12, 1'b1, 0);
      if (landed_after) expect_send(send, d);
      queue_segment(send, cycle + 2);
      settle(point);
      after = landed_after ? written : written_failed;
      if (landed_after) begin
        after.msn = written.msn + 1;
        after.ring_head = 1;
      end
      context_expect(stream, after, {"P5 context after the Send, ", point});
    end
    check_order("P5", after_list, offset_list);
    end_case();
  endtask

  // Context read behind a Send that fails at its final stage
  task automatic case_p7();
    int stream;
    context_t c;
    context_t failed;
    descriptor_t d;
    ddp_segment bad;
    bit [127:0] seen;
    int after_list[$];
    int offset_list[$];
    stream = 8;
    begin_case("P7", "context read behind a Send that overruns its buffer");
    c = stream_context(8'h88, 32'h9, 128, 1, 1, 1'b0);
    d = descriptor_entry(129, 0, 8, 1'b0);
    post_now(129, d);
    failed = c;
    failed.error = 1'b1;
    failed.last_error = CODE_BUFFER;

    // Sweep the segment from 4 cycles before the command to 16 after
    for (int offset = -4; offset <= 16; offset++) begin
      longint issue;
      int command_id;
      bit landed_after;
      string point;
      point = $sformatf("segment at %0d", offset);
      table_write(TABLE_CONTEXT, stream, c);
      ahb_write(ADDRESS_TABLE_INDEX, index_word(TABLE_CONTEXT, stream));
      bad = send_segment(stream, c.qn, c.msn, 0, 12, 1'b1, 0);
      expect_completion(bad, CODE_BUFFER, 32'd0, d.wr_id);
      issue = aligned_cycle(cycle + 24);
      queue_segment(bad, issue + offset);
      wait_until_cycle(issue);
      command_id = ahb_issue(1'b1, ADDRESS_TABLE_COMMAND, 32'd0);
      ahb_wait(command_id);
      if (ahb_error[command_id]) miss({"P7 command ended ERROR, ", point});
      holding_read(seen);

      // The read returns the context before the Send, or after its final stage
      landed_after = !context_equal(c, seen);
      if (landed_after && ((seen ^ failed) & ~error_unknown() & ~CONTEXT_LANE_FIELDS) != 0)
        miss($sformatf("P7 %s: context reads %h, expected %h, or %h with error 1 and last_error 14", point, seen, c,
                       failed));
      after_list.push_back(landed_after);
      offset_list.push_back(offset);
      wait_accepted(bad);
      note($sformatf("P7: segment at %0d from the command, which ended at segment cycle %0d, read %s it",
                     bad.accept_cycle - issue, ahb_end_cycle[command_id] - bad.accept_cycle,
                     landed_after ? "after" : "before"));
      settle(point);
    end
    check_order("P7", after_list, offset_list);
    end_case();
  endtask

  // A third Send meeting the second's retirement and write-back
  task automatic case_p9();
    int stream;
    context_t c;
    context_t failed;
    descriptor_t d;
    ddp_segment first;
    ddp_segment second;
    ddp_segment third;
    longint start;
    stream = 11;
    begin_case("P9", "Sends with L clear at cycles 0 and 3, the first overrunning, a third swept from cycle 9 to 16");
    c = stream_context(8'hb1, 32'h40, 176, 2, 0, 1'b0);
    d = descriptor_entry(176, 0, 8, 1'b0);
    post_now(176, d);
    failed = c;
    failed.error = 1'b1;
    failed.last_error = CODE_BUFFER;

    for (int third_cycle = 9; third_cycle <= 16; third_cycle++) begin
      table_write(TABLE_CONTEXT, stream, c);
      first = send_segment(stream, c.qn, c.msn, 0, 12, 1'b0, 0);
      second = send_segment(stream, c.qn, c.msn, 0, 4, 1'b0, 0);
      third = send_segment(stream, c.qn, c.msn, 0, 4, 1'b1, 0);
      expect_completion(first, CODE_BUFFER, 32'd0, d.wr_id);
      start = cycle + 4;
      queue_segment(first, start);
      queue_segment(second, start + 3);
      queue_segment(third, start + third_cycle);
      wait_accepted(third);
      if (third.accept_cycle - first.accept_cycle != third_cycle || second.accept_cycle - first.accept_cycle != 3)
        note($sformatf("P9: Sends accepted at cycles 0, %0d and %0d", second.accept_cycle - first.accept_cycle,
                       third.accept_cycle - first.accept_cycle));
      settle($sformatf("cycle %0d", third_cycle));
      context_expect(stream, failed, $sformatf("P9 context, third Send at cycle %0d", third_cycle));
    end
    end_case();
  endtask

  //--------------------------------------------------------------------------
  // Region write and fence cases
  //--------------------------------------------------------------------------

  // Region invalidated around a segment's region read, with the fence polled
  task automatic case_p4();
    int stream;
    int region;
    int page;
    context_t c;
    region_t r;
    region_t invalid;
    ddp_segment s;
    int command_id;
    int status_ids[$];
    int outcome[$];
    int old_count;
    bit used_old;
    stream = 5;
    region = 20;
    page = 200;
    begin_case("P4", "region invalidated around a segment's region read, wr_ready low, command swept over 20 cycles");
    r = region_entry(8'h20, page, 48'h0002_0000_0000, 32'h0000_1000);
    invalid = r;
    invalid.valid = 1'b0;
    c = stream_context(8'h05, 32'h0, 0, 0, 0, 1'b0);
    table_write(TABLE_PAGE, page, page_entry(page, 1'b1));

    for (int lead = 0; lead < 20; lead++) begin
      longint issued;
      string point;
      point = $sformatf("segment +%0d", lead);
      table_write(TABLE_CONTEXT, stream, c);
      table_write(TABLE_REGION, region, r);
      wait_fence_clear({"P4 before ", point});
      table_load(TABLE_REGION, region, invalid);

      // Issue the command with STATUS reads behind it, and the segment lead cycles later
      wr_ready = 1'b0;
      cpl_ready = 1'b0;
      issued = aligned_cycle(cycle + 2);
      wait_until_cycle(issued);
      command_id = ahb_issue(1'b1, ADDRESS_TABLE_COMMAND, 32'd1);
      status_ids.delete();
      for (int i = 0; i < 6; i++) status_ids.push_back(ahb_issue(1'b0, ADDRESS_STATUS, 32'd0));
      s = tagged_segment(stream, stag_of(region, r.key), 64'(r.to_base) + 64'h3c0, 16, 1'b1, 0);
      queue_segment(s, issued + 2 + lead);
      ahb_wait(status_ids[5]);
      if (ahb_error[command_id]) miss({"P4 command ended ERROR, ", point});

      // Which entry the segment used shows at the ports
      wait_accepted(s);
      while (wr_valid !== 1'b1 && cpl_valid !== 1'b1 && cycle - s.accept_cycle < 300) @(negedge clk);
      used_old = wr_valid === 1'b1;
      outcome.push_back(used_old);
      if (used_old) begin
        foreach (status_ids[i])
          if (!ahb_rdata[status_ids[i]][1])
            miss($sformatf("P4 %s: STATUS read %0d after the command reads %h while the segment's write is owed", point,
                           i, ahb_rdata[status_ids[i]]));
        expect_tagged(s, page);
      end else if (cpl_valid === 1'b1) expect_completion(s, CODE_STAG, 32'd0, 16'd0);
      else miss({"P4 segment gave neither a write nor a completion, ", point});
      note($sformatf("P4: segment at %0d from the command, which ended at segment cycle %0d, %s entry",
                     s.accept_cycle - issued, ahb_end_cycle[command_id] - s.accept_cycle, used_old ? "old" : "new"));
      settle(point);
      wait_fence_clear({"P4 after ", point});
    end

    // The write must take effect in segment order, and the sweep must cross the region read
    foreach (outcome[i])
      if (i > 0 && outcome[i] && !outcome[i - 1])
        miss($sformatf("P4: segment at +%0d used the old entry after one at +%0d used the new", i, i - 1));
    old_count = 0;
    foreach (outcome[i]) old_count += outcome[i];
    if (old_count == 0 || old_count == outcome.size())
      miss("P4: the sweep did not cross the segment's region read");
    end_case();
  endtask

  // Segments between the holding-register writes and the command of their region
  task automatic case_m4();
    int stream;
    int region;
    context_t c;
    region_t old_entry;
    region_t new_entry;
    ddp_segment s;
    stream = 24;
    region = 60;
    begin_case("M4", "tagged segments between the TABLE_DATA writes and the TABLE_COMMAND write of their region");
    old_entry = region_entry(8'h61, 600, 48'h0006_0000_0000, 32'h0000_1000);
    new_entry = region_entry(8'h62, 601, 48'h0006_0000_0000, 32'h0000_1000);
    c = stream_context(8'h18, 32'h0, 0, 0, 0, 1'b0);
    table_write(TABLE_CONTEXT, stream, c);
    table_write(TABLE_PAGE, 600, page_entry(600, 1'b1));
    table_write(TABLE_PAGE, 601, page_entry(601, 1'b1));
    table_write(TABLE_REGION, region, old_entry);

    // Send one segment after each word of the holding register
    for (int i = 0; i < 5; i++) begin
      if (i < 4) ahb_write(ADDRESS_TABLE_DATA0 + 12'(4 * i), new_entry[32*i +: 32]);
      else ahb_write(ADDRESS_TABLE_INDEX, index_word(TABLE_REGION, region));
      s = tagged_segment(stream, stag_of(region, old_entry.key), 64'(old_entry.to_base) + 64'h80 + 64'(40 * i), 16,
                         1'b1, 0);
      expect_tagged(s, 600);
      queue_segment(s, cycle + 2);
      settle($sformatf("after word %0d", i));
    end

    // The command installs the new entry whole
    table_command(1'b1);
    table_expect(TABLE_REGION, region, new_entry, "M4 region after the command");
    s = tagged_segment(stream, stag_of(region, new_entry.key), 64'(new_entry.to_base) + 64'h80, 16, 1'b1, 0);
    expect_tagged(s, 601);
    queue_segment(s, cycle + 2);
    settle("new entry");
    context_expect(stream, c, "M4 context");
    end_case();
  endtask

  // Fence read right after the invalidating command
  task automatic case_m6();
    int stream;
    int region;
    context_t c;
    region_t r;
    region_t invalid;
    ddp_segment s;
    ddp_segment late;
    int command_id;
    int status_ids[$];
    stream = 26;
    region = 70;
    begin_case("M6", "region invalidated under an in-flight segment, STATUS read right after the command");
    r = region_entry(8'h70, 700, 48'h0007_0000_0000, 32'h0000_1000);
    invalid = r;
    invalid.valid = 1'b0;
    c = stream_context(8'h1a, 32'h0, 0, 0, 0, 1'b0);
    table_write(TABLE_CONTEXT, stream, c);
    table_write(TABLE_PAGE, 700, page_entry(700, 1'b1));
    table_write(TABLE_REGION, region, r);
    wait_fence_clear("M6 before the segment");

    // Hold the segment's write at the port
    wr_ready = 1'b0;
    s = tagged_segment(stream, stag_of(region, r.key), 64'(r.to_base) + 64'h44, 16, 1'b1, 0);
    expect_tagged(s, 700);
    queue_segment(s, cycle + 2);
    wait_write_presented();

    // Invalidate, with STATUS reads queued right behind the command
    table_load(TABLE_REGION, region, invalid);
    command_id = ahb_issue(1'b1, ADDRESS_TABLE_COMMAND, 32'd1);
    for (int i = 0; i < 4; i++) status_ids.push_back(ahb_issue(1'b0, ADDRESS_STATUS, 32'd0));
    ahb_wait(status_ids[3]);
    if (ahb_error[command_id]) miss("M6 command ended ERROR");
    foreach (status_ids[i])
      if (ahb_rdata[status_ids[i]][1:0] != 2'b10)
        miss($sformatf("M6: STATUS read %0d after the command reads %h, expected bit 1 set and bit 0 clear", i,
                       ahb_rdata[status_ids[i]]));

    // Release the write, then the fence clears
    settle("release");
    wait_fence_clear("M6 after the write");

    // A later segment sees the invalid region
    late = tagged_segment(stream, stag_of(region, r.key), 64'(r.to_base) + 64'h44, 16, 1'b1, 0);
    expect_completion(late, CODE_STAG, 32'd0, 16'd0);
    queue_segment(late, cycle + 2);
    settle("late segment");
    c.error = 1'b1;
    c.last_error = CODE_STAG;
    context_expect(stream, c, "M6 context");
    end_case();
  endtask

  //--------------------------------------------------------------------------
  // Message cases
  //--------------------------------------------------------------------------

  // Send with L set that sends a beat past rx_length, with the write held
  task automatic case_m1();
    int stream;
    context_t c;
    descriptor_t d;
    ddp_segment s;
    longint held;
    stream = 21;
    begin_case("M1", "wr_ready low, Send with L set whose rx_length covers one beat and which sends two");
    c = stream_context(8'h21, 32'h10, 336, 1, 0, 1'b0);
    table_write(TABLE_CONTEXT, stream, c);
    d = descriptor_entry(336, 5, 64, 1'b0);
    post_now(336, d);

    wr_ready = 1'b0;
    s = send_segment(stream, c.qn, c.msn, 0, 12, 1'b1, 12);
    expect_writes(s, d.address, 12);
    expect_completion(s, CODE_LENGTH_MISMATCH, 32'd12, d.wr_id);
    queue_segment(s, cycle + 2);
    wait_write_presented();
    held = cycle;
    while (cycle - held < 30) begin
      if (cpl_valid !== 1'b0) miss("cpl_valid asserted while the write is held");
      @(negedge clk);
    end
    settle("");
    c.error = 1'b1;
    c.last_error = CODE_LENGTH_MISMATCH;
    context_expect(stream, c, "M1 context");
    end_case();
  endtask

  // Tagged segment that sends a beat past rx_length
  task automatic case_m2();
    int stream;
    int region;
    context_t c;
    region_t r;
    ddp_segment s;
    stream = 22;
    region = 50;
    begin_case("M2", "tagged segment whose rx_length covers one beat and which sends two");
    r = region_entry(8'h50, 500, 48'h0005_0000_0000, 32'h0000_1000);
    table_write(TABLE_PAGE, 500, page_entry(500, 1'b1));
    table_write(TABLE_REGION, region, r);
    c = stream_context(8'h16, 32'h0, 0, 0, 0, 1'b0);
    table_write(TABLE_CONTEXT, stream, c);

    // The first beat carries eight bytes past rx_length, the second eight more
    s = tagged_segment(stream, stag_of(region, r.key), 64'(r.to_base) + 64'h104, 10, 1'b1, 16);
    expect_writes(s, page_address(500) + 64'h104, 10);
    expect_completion(s, CODE_LENGTH_MISMATCH, 32'd10, 16'd0);
    queue_segment(s, cycle + 2);
    settle("");
    c.error = 1'b1;
    c.last_error = CODE_LENGTH_MISMATCH;
    context_expect(stream, c, "M2 context");
    end_case();
  endtask

  // The same as a Send, followed by a segment of its stream
  task automatic case_m3();
    int stream;
    context_t c;
    descriptor_t d[2];
    ddp_segment s;
    ddp_segment next;
    stream = 23;
    begin_case("M3", "Send with L set that sends a beat past rx_length, then another Send of the stream");
    c = stream_context(8'h23, 32'h30, 368, 1, 0, 1'b0);
    table_write(TABLE_CONTEXT, stream, c);
    for (int i = 0; i < 2; i++) begin
      d[i] = descriptor_entry(368 + i, 0, 64, 1'b0);
      post_now(368 + i, d[i]);
    end

    s = send_segment(stream, c.qn, c.msn, 0, 12, 1'b1, 12);
    next = send_segment(stream, c.qn, c.msn + 1, 0, 12, 1'b1, 0);
    expect_writes(s, d[0].address, 12);
    expect_completion(s, CODE_LENGTH_MISMATCH, 32'd12, d[0].wr_id);
    queue_segment(s, cycle + 2);
    queue_segment(next, cycle + 2);
    wait_accepted(next);
    settle("");
    c.error = 1'b1;
    c.last_error = CODE_LENGTH_MISMATCH;
    context_expect(stream, c, "M3 context");
    end_case();
  endtask

  // Completion queue full with cpl_ready low
  task automatic case_m5();
    int stream;
    context_t c;
    descriptor_t d[6];
    ddp_segment s[6];
    longint start;
    longint writes_before;
    stream = 25;
    begin_case("M5", "cpl_ready low, six Sends with L set");
    c = stream_context(8'h25, 32'h500, 400, 3, 0, 1'b0);
    table_write(TABLE_CONTEXT, stream, c);
    for (int i = 0; i < 6; i++) begin
      d[i] = descriptor_entry(400 + i, 0, 64, 1'b0);
      post_now(400 + i, d[i]);
    end

    // Hold the completion port and send all six
    cpl_ready = 1'b0;
    writes_before = writes_accepted;
    start = cycle + 4;
    for (int i = 0; i < 6; i++) begin
      s[i] = send_segment(stream, c.qn, c.msn + 32'(i), 0, 12, 1'b1, 0);
      expect_send(s[i], d[i]);
      queue_segment(s[i], start + 2 * i);
    end
    wait_accepted(s[5]);
    wait_cycles(200);

    // Four completions queued and one presented, the sixth write held
    if (writes_accepted - writes_before != 5)
      miss($sformatf("M5: %0d writes accepted while cpl_ready is low, expected 5", writes_accepted - writes_before));
    if (cpl_valid !== 1'b1) miss("M5: no completion presented while cpl_ready is low");
    note($sformatf("M5: %0d writes accepted with cpl_ready low, wr_valid %b", writes_accepted - writes_before, wr_valid));
    settle("");
    c.msn = c.msn + 6;
    c.ring_head = 6;
    context_expect(stream, c, "M5 context");
    end_case();
  endtask

  // Descriptor posted in the cycle of the Send's first beat
  task automatic case_m7();
    int stream;
    context_t c;
    descriptor_t stale;
    descriptor_t fresh;
    ddp_segment s;
    longint start;
    stream = 27;
    begin_case("M7", "descriptor posted in the cycle in which a Send's first beat is accepted");
    c = stream_context(8'h27, 32'h700, 432, 2, 0, 1'b0);
    table_write(TABLE_CONTEXT, stream, c);

    // Leave last lap's entries, which read as empty
    for (int i = 0; i < 3; i++) begin
      stale = descriptor_entry(432 + i, 1, 64, 1'b1);
      stale.wr_id = 16'hdead;
      post_now(432 + i, stale);
    end
    wait_cycles(30);

    for (int i = 0; i < 3; i++) begin
      fresh = descriptor_entry(432 + i, 7 + i, 64, 1'b0);
      s = send_segment(stream, c.qn, c.msn + 32'(i), 0, 12, 1'b1, 0);
      expect_send(s, fresh);
      start = cycle + 3;
      queue_post(432 + i, fresh, start);
      queue_segment(s, start);
      wait_accepted(s);
      if (post_accept_cycle != s.accept_cycle)
        miss($sformatf("M7: post accepted at cycle %0d, first beat at %0d", post_accept_cycle, s.accept_cycle));
      settle($sformatf("position %0d", i));
    end
    c.msn = c.msn + 3;
    c.ring_head = 3;
    context_expect(stream, c, "M7 context");
    end_case();
  endtask

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  task automatic start_up();
    bit [31:0] word;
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
    wait_cycles(10);
    checking = 1'b1;
    case_name = "reset";
    ahb_read(ADDRESS_ID, word);
    if (word != BLOCK_ID) miss($sformatf("ID reads %h", word));
    status_read(word);
    if (word[2:0] != 3'b000) miss($sformatf("STATUS reads %h after reset", word));
    if (case_failed) fail(case_reason);
  endtask

  initial begin
    string summary;
    void'($value$plusargs("case=%s", group_name));
    note($sformatf("cases %s, core period %0.3f ns", group_name, 2.0 * clk_half));
    start_up();
    case (group_name)
      "pipeline": begin
        case_p1();
        case_p2();
        case_p6();
        case_p8();
        case_p10();
        case_p11();
      end
      "contexts": begin
        case_p3();
        case_p5();
        case_p7();
        case_p9();
      end
      "fence": begin
        case_p4();
        case_m4();
        case_m6();
      end
      "messages": begin
        case_m1();
        case_m2();
        case_m3();
        case_m5();
        case_m7();
        case_m8();
      end
      default: fail($sformatf("no case group named %s", group_name));
    endcase
    note($sformatf("%0d cases passed, %0d failed; %0d writes and %0d completions checked", passed_cases.size(),
                   failed_cases.size(), writes_accepted, completions_accepted));
    if (failed_cases.size() > 0) begin
      summary = failed_cases[0];
      for (int i = 1; i < failed_cases.size(); i++) summary = {summary, "; ", failed_cases[i]};
      $display("BENCH FAIL: %s", summary);
    end else $display("BENCH PASS");
    $finish;
  end

endmodule
