// Segment tracker

module ddp_segment_tracker #(
  parameter int SLOTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // slot allocation
  input  logic         issue_first,
  input  logic [9:0]   issue_stream,
  input  logic         segment_open,
  input  logic         first_waiting,
  output logic         first_allowed,
  output logic         table_hold,

  // header stage
  input  logic         header_valid,
  input  logic [15:0]  header_control,
  input  logic [13:0]  header_payload_length,
  input  logic         header_length_error,
  input  logic [5:0]   header_payload_offset,
  input  logic [4:0]   header_mo_lane,

  // lane hint for the port's admission count
  output logic         lane_hint_valid,
  output logic         lane_hint_fits,
  output logic         lane_hint_shifted,

  // segment end
  input  logic         end_valid,
  input  logic         end_mismatch,

  // check stage
  output logic [15:0]  check_pd,
  output logic [7:0]   check_qn,
  output logic [31:0]  check_msn,
  output logic [9:0]   check_ring_base,
  output logic [9:0]   check_ring_head,
  output logic         check_ring_phase,
  output logic [9:0]   check_next_head,
  output logic         check_next_phase,
  input  logic [3:0]   tagged_code,
  input  logic [3:0]   untagged_code,
  output logic         lookup_read,

  // final stage
  input  logic [3:0]   tagged_final_code,
  input  logic [63:0]  tagged_address,
  input  logic [63:0]  tagged_completion_word,
  input  logic [3:0]   untagged_final_code,
  input  logic [63:0]  untagged_address,
  input  logic [63:0]  untagged_completion_word,
  input  logic [4:0]   untagged_next_lane,
  input  logic         untagged_next_known,

  // segment decision
  output logic         decision_valid,
  output logic         decision_pass,
  output logic [3:0]   decision_error,
  output logic [9:0]   decision_stream,
  output logic         decision_tagged,
  output logic         decision_last,
  output logic [3:0]   decision_opcode,
  output logic [5:0]   decision_payload_offset,
  output logic [13:0]  decision_payload_length,
  output logic [63:0]  decision_address,
  output logic [63:0]  decision_completion_word,

  // back end progress
  input  logic         retire,
  input  logic         segment_done,
  output logic         fence_pending,

  // context table access
  input  logic         context_request,
  input  logic         table_write,
  input  logic [9:0]   table_index,
  input  logic [127:0] table_wdata,
  input  logic         table_done,
  output logic         context_done,
  output logic [127:0] context_rdata
);

  localparam int IndexBits = $clog2(SLOTS);
  localparam int CountBits = $clog2(SLOTS + 1);
  localparam logic [IndexBits-1:0] LastIndex = IndexBits'(SLOTS - 1);
  localparam logic [CountBits-1:0] SlotTotal = CountBits'(SLOTS);

  typedef struct packed {
    logic [17:0] reserved_top;
    logic        head_lane_known;
    logic [4:0]  head_lane;
    logic [7:0]  qn;
    logic [6:0]  reserved_ring;
    logic        ring_phase;
    logic [9:0]  ring_head;
    logic [3:0]  ring_size_log2;
    logic [9:0]  ring_base;
    logic [31:0] msn;
    logic [7:0]  reserved_pd;
    logic [15:0] pd;
    logic [3:0]  last_error;
    logic [1:0]  reserved_flags;
    logic        error;
    logic        valid;
  } context_t;

  // A length mismatch puts an open stream in error unless a check already did
  function automatic context_t with_mismatch(context_t stored, logic mismatch);
    context_t result;
    result = stored;
    if (mismatch && stored.valid && !stored.error) begin
      result.error = 1'b1;
      result.last_error = 4'd15;
    end
    return result;
  endfunction

  function automatic logic [IndexBits-1:0] next_index(logic [IndexBits-1:0] index);
    return index == LastIndex ? '0 : index + 1'b1;
  endfunction

  // slots
  context_t               slot_context [SLOTS];
  logic [9:0]             slot_stream  [SLOTS];
  logic [SLOTS-1:0]       slot_in_match;
  logic [SLOTS-1:0]       slot_decided;
  logic [SLOTS-1:0]       slot_table;
  logic [SLOTS-1:0]       slot_mismatch;
  logic [IndexBits-1:0]   head;
  logic [IndexBits-1:0]   tail;
  logic [CountBits-1:0]   slot_count;
  logic [CountBits-1:0]   retire_credit;
  logic [IndexBits-1:0]   current_slot;

  // context table access through a slot
  logic                   table_pending;
  logic                   table_allocate;
  logic                   table_entry;

  // stream match
  logic                   allocate;
  logic [9:0]             allocate_stream;
  logic [SLOTS-1:0]       match;
  logic                   match_hit;
  logic [IndexBits-1:0]   match_index;

  // An AHB context access takes its slot only between segments. Its copy of
  // the context must follow a length mismatch, which is known only at the
  // last beat of the segment arriving ahead of it.
  assign table_allocate = table_pending && slot_count != SlotTotal && !segment_open && !first_waiting && !issue_first
                          && !header_valid;
  assign allocate = issue_first || table_allocate;
  assign allocate_stream = issue_first ? issue_stream : table_index;

  always_comb begin
    match_index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      match[i] = slot_in_match[i] && slot_stream[i] == allocate_stream;
      if (match[i]) begin
        match_index = match_index | IndexBits'(i);
      end
    end
  end

  assign match_hit = |match;

  // context banks
  logic [3:0]             bank_read;
  logic [3:0]             bank_write;
  logic [127:0]           bank_data [4];
  logic [9:0]             head_stream;
  context_t               head_context;
  logic                   head_ready;
  logic                   head_write_back;
  logic                   retire_slot;
  logic                   write_back;

  assign head_stream = slot_stream[head];
  assign head_context = with_mismatch(slot_context[head], slot_mismatch[head]);
  assign head_ready = slot_count != '0 && slot_decided[head] && (slot_table[head] || retire_credit != '0);
  assign head_write_back = slot_in_match[head];

  // Let a write-back wait in its slot while its bank is read this cycle
  assign retire_slot = head_ready && !(head_write_back && bank_read[head_stream[1:0]]);
  assign write_back = retire_slot && head_write_back;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = allocate && !match_hit && allocate_stream[1:0] == 2'(b);
      bank_write[b] = write_back && head_stream[1:0] == 2'(b);
    end
  end

  ddp_sram_256x128 u_context_bank0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .select     (bank_read[0] || bank_write[0]),
    .write      (bank_write[0]),
    .address    (bank_read[0] ? allocate_stream[9:2] : head_stream[9:2]),
    .write_data (head_context),
    .read_data  (bank_data[0])
  );

  ddp_sram_256x128 u_context_bank1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .select     (bank_read[1] || bank_write[1]),
    .write      (bank_write[1]),
    .address    (bank_read[1] ? allocate_stream[9:2] : head_stream[9:2]),
    .write_data (head_context),
    .read_data  (bank_data[1])
  );

  ddp_sram_256x128 u_context_bank2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .select     (bank_read[2] || bank_write[2]),
    .write      (bank_write[2]),
    .address    (bank_read[2] ? allocate_stream[9:2] : head_stream[9:2]),
    .write_data (head_context),
    .read_data  (bank_data[2])
  );

  ddp_sram_256x128 u_context_bank3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .select     (bank_read[3] || bank_write[3]),
    .write      (bank_write[3]),
    .address    (bank_read[3] ? allocate_stream[9:2] : head_stream[9:2]),
    .write_data (head_context),
    .read_data  (bank_data[3])
  );

  // allocation awaiting its header
  logic [IndexBits-1:0]   pending_slot;
  logic                   pending_hit;
  logic [IndexBits-1:0]   pending_source;
  logic [9:0]             pending_stream;
  logic                   context_fresh;
  logic [127:0]           context_hold;
  logic [127:0]           fresh_context;

  assign fresh_context = bank_data[pending_stream[1:0]];

  always_ff @(posedge clk) begin
    if (allocate) begin
      pending_slot <= tail;
      pending_hit <= match_hit;
      pending_source <= match_index;
      pending_stream <= allocate_stream;
    end
    if (issue_first) begin
      current_slot <= tail;
    end
  end

  // Keep the context read of a straddled header until its second beat
  always_ff @(posedge clk) begin
    if (context_fresh) begin
      context_hold <= fresh_context;
    end
  end

  // pipeline stages, named by cycle
  logic                   entry;
  logic                   stage3_valid;
  logic                   stage3_table;
  logic [IndexBits-1:0]   stage3_slot;
  logic                   stage3_hit;
  logic [IndexBits-1:0]   stage3_source;
  logic [9:0]             stage3_stream;
  logic                   stage3_tagged;
  logic                   stage3_last;
  logic [3:0]             stage3_opcode;
  logic                   stage3_header_error;
  logic                   stage3_length_error;
  logic [5:0]             stage3_payload_offset;
  logic [13:0]            stage3_payload_length;
  context_t               stage3_context;

  logic                   stage4_valid;
  logic                   stage4_table;
  logic [IndexBits-1:0]   stage4_slot;
  logic                   stage4_hit;
  logic [IndexBits-1:0]   stage4_source;
  logic [9:0]             stage4_stream;
  logic                   stage4_tagged;
  logic                   stage4_last;
  logic [3:0]             stage4_opcode;
  logic                   stage4_header_error;
  logic                   stage4_length_error;
  logic [5:0]             stage4_payload_offset;
  logic [13:0]            stage4_payload_length;
  context_t               stage4_context;

  logic                   stage5_valid;
  logic                   stage5_table;
  logic [IndexBits-1:0]   stage5_slot;
  logic [9:0]             stage5_stream;
  logic                   stage5_tagged;
  logic                   stage5_last;
  logic [3:0]             stage5_opcode;
  logic                   stage5_header_error;
  logic                   stage5_length_error;
  logic [5:0]             stage5_payload_offset;
  logic [13:0]            stage5_payload_length;
  context_t               stage5_context;

  logic                   stage6_valid;
  logic                   stage6_table;
  logic [IndexBits-1:0]   stage6_slot;
  logic [9:0]             stage6_stream;
  logic                   stage6_tagged;
  logic                   stage6_last;
  logic [3:0]             stage6_opcode;
  logic [5:0]             stage6_payload_offset;
  logic [13:0]            stage6_payload_length;
  logic [3:0]             stage6_code;
  logic                   stage6_stream_error;

  logic                   stage7_valid;
  logic                   stage7_table;
  logic [IndexBits-1:0]   stage7_slot;
  logic [9:0]             stage7_stream;
  logic                   stage7_tagged;
  logic                   stage7_last;
  logic [3:0]             stage7_opcode;
  logic [5:0]             stage7_payload_offset;
  logic [13:0]            stage7_payload_length;
  logic [3:0]             stage7_code;
  logic                   stage7_stream_error;

  logic                   stage8_valid;
  logic                   stage8_table;
  logic [IndexBits-1:0]   stage8_slot;
  logic [9:0]             stage8_stream;
  logic                   stage8_tagged;
  logic                   stage8_last;
  logic [3:0]             stage8_opcode;
  logic [5:0]             stage8_payload_offset;
  logic [13:0]            stage8_payload_length;
  logic [3:0]             stage8_code;
  logic                   stage8_stream_error;

  assign entry = header_valid || table_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
    end else begin
      stage3_valid <= entry;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
    end
  end

  // cycle 2: header fields and context data
  always_ff @(posedge clk) begin
    stage3_table <= table_entry;
    stage3_slot <= pending_slot;
    stage3_hit <= pending_hit;
    stage3_source <= pending_source;
    stage3_stream <= pending_stream;
    stage3_tagged <= header_control[7];
    stage3_last <= header_control[6];
    stage3_opcode <= header_control[11:8];
    stage3_header_error <= header_control[1:0] != 2'd1 || header_control[15:14] != 2'd1;
    stage3_length_error <= header_length_error;
    stage3_payload_offset <= header_payload_offset;
    stage3_payload_length <= header_payload_length;
    stage3_context <= context_fresh ? fresh_context : context_hold;
  end

  // Hint the host lane of an untagged segment to the port from the lane of
  // its ring head. The context keeps that lane once a descriptor read has
  // found the head posted, and a slot holds it as unknown until its own
  // segment has passed its descriptor read, so that a segment behind it in
  // the same stream never takes a head that is about to move.
  context_t   hint_source;
  logic [4:0] hint_lane;

  assign hint_source = pending_hit ? slot_context[pending_source] : (context_fresh ? fresh_context : context_hold);
  assign hint_lane = hint_source.head_lane + header_mo_lane;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_hint_valid <= 1'b0;
    else
      lane_hint_valid <= header_valid;
  end

  always_ff @(posedge clk) begin
    lane_hint_fits <= !header_control[7] && hint_source.head_lane_known
                      && (header_payload_offset[5] || header_payload_offset[4:0] >= hint_lane);
    lane_hint_shifted <= header_payload_offset[5] || header_payload_offset[4:0] > hint_lane;
  end

  // cycle 3
  always_ff @(posedge clk) begin
    stage4_table <= stage3_table;
    stage4_slot <= stage3_slot;
    stage4_hit <= stage3_hit;
    stage4_source <= stage3_source;
    stage4_stream <= stage3_stream;
    stage4_tagged <= stage3_tagged;
    stage4_last <= stage3_last;
    stage4_opcode <= stage3_opcode;
    stage4_header_error <= stage3_header_error;
    stage4_length_error <= stage3_length_error;
    stage4_payload_offset <= stage3_payload_offset;
    stage4_payload_length <= stage3_payload_length;
    stage4_context <= stage3_context;
  end

  // final stage outcome, used by the forwarding below
  logic [3:0]             final_code;
  logic                   final_broadcast;
  logic                   table_write_ahead;

  // An AHB context write between the failing segment and a younger one
  // replaces the context, so the error must not pass it.
  assign table_write_ahead = stage6_valid && stage6_table && table_write && stage6_stream == stage8_stream;

  // cycle 4: take the context from the youngest older slot of the stream
  context_t               forward_context;
  context_t               taken_context;

  always_comb begin
    forward_context = with_mismatch(slot_context[stage4_source], slot_mismatch[stage4_source]);
    taken_context = stage4_hit ? forward_context : stage4_context;
    if (final_broadcast && stage4_valid && stage4_stream == stage8_stream && !table_write_ahead) begin
      taken_context.error = 1'b1;
      taken_context.last_error = final_code;
    end
  end

  always_ff @(posedge clk) begin
    stage5_table <= stage4_table;
    stage5_slot <= stage4_slot;
    stage5_stream <= stage4_stream;
    stage5_tagged <= stage4_tagged;
    stage5_last <= stage4_last;
    stage5_opcode <= stage4_opcode;
    stage5_header_error <= stage4_header_error;
    stage5_length_error <= stage4_length_error;
    stage5_payload_offset <= stage4_payload_offset;
    stage5_payload_length <= stage4_payload_length;
    stage5_context <= taken_context;
  end

  // cycle 5: check stage
  logic [3:0]             check_code;
  logic                   check_advance;
  logic [9:0]             ring_mask;
  logic [9:0]             head_next;
  logic                   check_merge;
  context_t               written_context;

  assign check_pd = stage5_context.pd;
  assign check_qn = stage5_context.qn;
  assign check_msn = stage5_context.msn;
  assign check_ring_base = stage5_context.ring_base;
  assign check_ring_head = stage5_context.ring_head;
  assign check_ring_phase = stage5_context.ring_phase;

  always_comb begin
    if (!stage5_context.valid) begin
      check_code = 4'd1;
    end else if (stage5_context.error) begin
      check_code = 4'd2;
    end else if (stage5_header_error) begin
      check_code = 4'd3;
    end else if (stage5_length_error) begin
      check_code = 4'd4;
    end else begin
      check_code = tagged_code | untagged_code;
    end
  end

  // Leave the tagged code out of the advance to keep the region comparison
  // off the ring fields. It is 0 on every untagged segment.
  assign check_advance = !stage5_table && !stage5_tagged && stage5_last && stage5_context.valid && !stage5_context.error
                         && !stage5_header_error && !stage5_length_error && untagged_code == 4'd0;
  assign ring_mask = ~(10'h3ff << stage5_context.ring_size_log2);
  assign head_next = (stage5_context.ring_head + 10'd1) & ring_mask;
  assign check_next_head = head_next;
  assign check_next_phase = stage5_context.ring_phase ^ (head_next == 10'd0);
  assign check_merge = final_broadcast && stage5_valid && stage5_stream == stage8_stream && !(stage5_table && table_write);

  always_comb begin
    written_context = stage5_context;
    if (check_advance) begin
      written_context.msn = stage5_context.msn + 32'd1;
      written_context.ring_head = head_next;
      written_context.ring_phase = stage5_context.ring_phase ^ (head_next == 10'd0);
    end
    if (!stage5_table && check_code >= 4'd3) begin
      written_context.error = 1'b1;
      written_context.last_error = check_code;
    end
    if (!stage5_table && !stage5_tagged && check_code == 4'd0) begin
      written_context.head_lane_known = 1'b0;
    end
    if (stage5_table && table_write) begin
      written_context = table_wdata;
      written_context.head_lane_known = 1'b0;
    end
    if (check_merge) begin
      written_context.error = 1'b1;
      written_context.last_error = final_code;
    end
  end

  // segment sequence for the fence
  logic [7:0]             check_count;
  logic [7:0]             done_count;
  logic [7:0]             done_next;
  logic [7:0]             fence_target;
  logic [7:0]             fence_boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_read <= 1'b0;
      check_count <= '0;
    end else begin
      lookup_read <= stage5_valid && !stage5_table && check_code == 4'd0;
      check_count <= check_count + {7'd0, stage5_valid && !stage5_table};
    end
  end

  always_ff @(posedge clk) begin
    stage6_table <= stage5_table;
    stage6_slot <= stage5_slot;
    stage6_stream <= stage5_stream;
    stage6_tagged <= stage5_tagged;
    stage6_last <= stage5_last;
    stage6_opcode <= stage5_opcode;
    stage6_payload_offset <= stage5_payload_offset;
    stage6_payload_length <= stage5_payload_length;
    stage6_code <= check_code;
    stage6_stream_error <= check_merge;
  end

  // cycle 6
  logic                   stage6_merge;

  assign stage6_merge = final_broadcast && stage6_valid && stage6_stream == stage8_stream && !(stage6_table && table_write);

  always_ff @(posedge clk) begin
    stage7_table <= stage6_table;
    stage7_slot <= stage6_slot;
    stage7_stream <= stage6_stream;
    stage7_tagged <= stage6_tagged;
    stage7_last <= stage6_last;
    stage7_opcode <= stage6_opcode;
    stage7_payload_offset <= stage6_payload_offset;
    stage7_payload_length <= stage6_payload_length;
    stage7_code <= stage6_code;
    stage7_stream_error <= stage6_stream_error || stage6_merge;
  end

  // cycle 7
  always_ff @(posedge clk) begin
    stage8_table <= stage7_table;
    stage8_slot <= stage7_slot;
    stage8_stream <= stage7_stream;
    stage8_tagged <= stage7_tagged;
    stage8_last <= stage7_last;
    stage8_opcode <= stage7_opcode;
    stage8_payload_offset <= stage7_payload_offset;
    stage8_payload_length <= stage7_payload_length;
    stage8_code <= stage7_code;
    stage8_stream_error <= stage7_stream_error;
  end

  // cycle 8: final stage, in segment order
  logic [3:0]             final_path_code;
  logic [63:0]            final_word;

  assign final_path_code = tagged_final_code | untagged_final_code;

  always_comb begin
    if (stage8_code == 4'd1) begin
      final_code = 4'd1;
    end else if (stage8_code == 4'd2 || stage8_stream_error) begin
      final_code = 4'd2;
    end else if (stage8_code != 4'd0) begin
      final_code = stage8_code;
    end else begin
      final_code = final_path_code;
    end
  end

  assign final_broadcast = stage8_valid && !stage8_table && stage8_code == 4'd0 && !stage8_stream_error && final_path_code != 4'd0;

  always_comb begin
    final_word = stage8_tagged ? tagged_completion_word : untagged_completion_word;
    if (final_code != 4'd0) begin
      final_word[63:32] = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= stage8_valid && !stage8_table;
    end
  end

  always_ff @(posedge clk) begin
    decision_pass <= final_code == 4'd0;
    decision_error <= final_code;
    decision_stream <= stage8_stream;
    decision_tagged <= stage8_tagged;
    decision_last <= stage8_last;
    decision_opcode <= stage8_opcode;
    decision_payload_offset <= stage8_payload_offset;
    decision_payload_length <= stage8_payload_length;
    decision_address <= stage8_tagged ? tagged_address : untagged_address;
    decision_completion_word <= final_word;
  end

  // slot contexts
  // An untagged segment that passed its checks takes the lane of the head
  // that it leaves behind from its descriptor read, in its final stage
  logic lane_update;

  assign lane_update = stage8_valid && !stage8_table && !stage8_tagged && stage8_code == 4'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (allocate && tail == IndexBits'(i)) begin
        slot_context[i].head_lane_known <= 1'b0;
      end else if (stage5_valid && stage5_slot == IndexBits'(i)) begin
        slot_context[i] <= written_context;
      end else begin
        if ((final_broadcast && stage8_slot == IndexBits'(i)) || (stage6_merge && stage6_slot == IndexBits'(i))) begin
          slot_context[i].error <= 1'b1;
          slot_context[i].last_error <= final_code;
        end
        if (lane_update && stage8_slot == IndexBits'(i)) begin
          slot_context[i].head_lane <= untagged_next_lane;
          slot_context[i].head_lane_known <= untagged_next_known;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_stream[tail] <= allocate_stream;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_in_match <= '0;
      slot_decided <= '0;
      slot_table <= '0;
      slot_mismatch <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (allocate && tail == IndexBits'(i)) begin
          slot_in_match[i] <= 1'b1;
          slot_decided[i] <= 1'b0;
          slot_table[i] <= table_allocate;
          slot_mismatch[i] <= 1'b0;
        end else begin
          if ((allocate && match[i]) || (write_back && head == IndexBits'(i))) begin
            slot_in_match[i] <= 1'b0;
          end
          if (stage8_valid && stage8_slot == IndexBits'(i)) begin
            slot_decided[i] <= 1'b1;
          end
          if (end_valid && end_mismatch && current_slot == IndexBits'(i)) begin
            slot_mismatch[i] <= 1'b1;
          end
        end
      end
    end
  end

  // slot queue
  logic [CountBits-1:0]   count_next;

  assign count_next = slot_count + CountBits'(allocate) - CountBits'(retire_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      slot_count <= '0;
      retire_credit <= '0;
      first_allowed <= 1'b0;
    end else begin
      if (allocate) begin
        tail <= next_index(tail);
      end
      if (retire_slot) begin
        head <= next_index(head);
      end
      slot_count <= count_next;
      retire_credit <= retire_credit + CountBits'(retire) - CountBits'(retire_slot && !slot_table[head]);
      first_allowed <= count_next != SlotTotal && !table_allocate;
    end
  end

  // AHB context access: the port takes no first beat from the cycle the access
  // reaches the core until it has its slot, so that no segment that opens
  // after it can go ahead. First beats already taken go first.
  assign table_hold = table_pending || context_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_entry <= 1'b0;
      context_fresh <= 1'b0;
      context_done <= 1'b0;
    end else begin
      if (context_request) begin
        table_pending <= 1'b1;
      end else if (table_allocate) begin
        table_pending <= 1'b0;
      end
      table_entry <= table_allocate;
      context_fresh <= allocate && !match_hit;
      context_done <= retire_slot && slot_table[head];
    end
  end

  // Return the context at retirement, once every older segment has left it
  always_ff @(posedge clk) begin
    if (retire_slot && slot_table[head]) begin
      context_rdata <= head_context;
    end
  end

  // placement fence
  assign done_next = done_count + {7'd0, segment_done};
  assign fence_boundary = check_count + {7'd0, stage5_valid && !stage5_table};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
      fence_target <= '0;
      fence_pending <= 1'b0;
    end else begin
      done_count <= done_next;
      if (table_done && table_write) begin
        fence_target <= fence_boundary;
        fence_pending <= fence_boundary != done_next;
      end else if (done_next == fence_target) begin
        fence_pending <= 1'b0;
      end
    end
  end

endmodule
