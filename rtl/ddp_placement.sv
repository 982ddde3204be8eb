// Placement unit

module ddp_placement (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,

  // staging write
  input  logic              stage_write,
  input  logic [6:0]        stage_write_address,
  input  logic [255:0]      stage_write_data,
  output logic [7:0]        stage_read_pointer,

  // segment decision
  input  logic              decision_valid,
  input  logic              decision_pass,
  input  logic [3:0]        decision_error,
  input  logic              decision_tagged,
  input  logic              decision_last,
  input  logic [5:0]        decision_payload_offset,
  input  logic [13:0]       decision_payload_length,
  input  logic [63:0]       decision_address,
  input  logic              decision_page_2m,
  input  logic [3:1][63:12] decision_page_address,

  // segment end
  input  logic              end_valid,
  input  logic [6:0]        end_entry,
  input  logic [13:0]       end_received,
  input  logic              end_mismatch,
  input  logic              length_passed,

  // progress to the front
  output logic              retire,
  output logic              segment_done,
  output logic              placement_hold,
  output logic              placement_backed,
  output logic              decision_fits,
  output logic              decision_shifted,

  // completion unit
  output logic              segment_finish,
  output logic              segment_finish_mismatch,
  output logic [13:0]       segment_finish_placed,
  output logic              completion_release,
  input  logic              completion_room,

  // placement port
  output logic              wr_valid,
  input  logic              wr_ready,
  output logic [63:0]       wr_addr,
  output logic [255:0]      wr_data,
  output logic [31:0]       wr_strb
);

  localparam int DecisionDepth = 8;
  localparam int EndDepth = 16;
  localparam int DoneDepth = 4;

  // Write and read staging
  logic [7:0]   written_pointer;
  logic [7:0]   written_next;
  logic [7:0]   read_pointer;
  logic         read_request;
  logic         read_accept;
  logic         read_pending;
  logic [255:0] read_data;

  assign written_next = written_pointer + {7'd0, stage_write};
  assign read_request = read_pointer != written_pointer;
  assign stage_read_pointer = read_pointer;

  ddp_regfile_128x64 u_stage_bank0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write         (stage_write),
    .write_address (stage_write_address),
    .write_data    (stage_write_data[63:0]),
    .read          (read_request),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data[63:0])
  );

  ddp_regfile_128x64 u_stage_bank1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write         (stage_write),
    .write_address (stage_write_address),
    .write_data    (stage_write_data[127:64]),
    .read          (read_request),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data[127:64])
  );

  ddp_regfile_128x64 u_stage_bank2 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write         (stage_write),
    .write_address (stage_write_address),
    .write_data    (stage_write_data[191:128]),
    .read          (read_request),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data[191:128])
  );

  ddp_regfile_128x64 u_stage_bank3 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write         (stage_write),
    .write_address (stage_write_address),
    .write_data    (stage_write_data[255:192]),
    .read          (read_request),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data[255:192])
  );

  // Prefetch staged beats
  logic [255:0] queue_entry [4];
  logic [1:0]   queue_head;
  logic [2:0]   queue_count;
  logic [1:0]   queue_pops;
  logic [7:0]   consumed_pointer;
  logic [3:0]   queue_space;
  logic [255:0] queue_first;
  logic [255:0] queue_second;
  logic [247:0] queue_third;

  assign queue_first = queue_entry[queue_head];
  assign queue_second = queue_entry[queue_head + 2'd1];
  assign queue_third = queue_entry[queue_head + 2'd2][247:0];

  // Read every written entry, but keep it only if the queue has room after
  // this cycle's pops. A read that is not kept is repeated, so the regfile
  // enable stays off the pop logic.
  assign queue_space = {1'b0, queue_count} + {3'd0, read_pending} - {2'd0, queue_pops};
  assign read_accept = read_request && queue_space < 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      queue_head <= '0;
      queue_count <= '0;
      consumed_pointer <= '0;
    end else begin
      written_pointer <= written_next;
      read_pointer <= read_pointer + {7'd0, read_accept};
      read_pending <= read_accept;
      queue_head <= queue_head + queue_pops;
      queue_count <= queue_count + {2'd0, read_pending} - {1'b0, queue_pops};
      consumed_pointer <= consumed_pointer + {6'd0, queue_pops};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      queue_entry[queue_head + queue_count[1:0]] <= read_data;
    end
  end

  // Declare segment order state
  logic source_bypass;
  logic active_valid;
  logic finish;

  // Queue segment ends
  logic [7:0]  ended_index    [EndDepth];
  logic [13:0] ended_received [EndDepth];
  logic        ended_mismatch [EndDepth];
  logic [3:0]  end_write_index;
  logic [3:0]  end_read_index;
  logic [4:0]  end_count;
  logic [6:0]  end_distance;
  logic [7:0]  end_index;
  logic        end_known;
  logic [4:0]  end_remaining;
  logic [3:0]  end_third_index;
  logic [7:0]  end_last;
  logic [13:0] end_bytes;
  logic        end_short;
  logic [7:0]  second_end_last;
  logic [13:0] second_end_bytes;
  logic        second_end_short;
  logic        incoming_end_known;
  logic [13:0] incoming_end_bytes;
  logic        incoming_end_short;

  // Extend the end entry to the width of the staging pointers, taking it
  // as the entry nearest to the front's write position.
  assign end_distance = end_entry - written_next[6:0];
  assign end_index = written_next + {end_distance[6], end_distance};

  always_ff @(posedge clk) begin
    if (end_valid) begin
      ended_index[end_write_index] <= end_index;
      ended_received[end_write_index] <= end_received;
      ended_mismatch[end_write_index] <= end_mismatch;
    end
  end

  assign end_known = end_count != 5'd0;
  assign end_remaining = end_count - {4'd0, finish};
  assign end_third_index = end_read_index + 4'd2;

  // Keep the two oldest ends in registers as well, so that the queue's read
  // multiplexer stays off the paths that decide pops and writes.
  always_ff @(posedge clk) begin
    if (end_remaining == 5'd0) begin
      end_last <= end_index;
      end_bytes <= end_received;
      end_short <= end_mismatch;
    end else if (finish) begin
      end_last <= second_end_last;
      end_bytes <= second_end_bytes;
      end_short <= second_end_short;
    end
    if (end_remaining == 5'd1) begin
      second_end_last <= end_index;
      second_end_bytes <= end_received;
      second_end_short <= end_mismatch;
    end else if (finish) begin
      second_end_last <= ended_index[end_third_index];
      second_end_bytes <= ended_received[end_third_index];
      second_end_short <= ended_mismatch[end_third_index];
    end
  end

  // The end of an incoming decision follows the ends of the active segment
  // and of the queued ones. Only the two oldest ends are at hand.
  logic incoming_first;
  logic incoming_second;

  assign incoming_first = !active_valid && decision_count == 4'd0;
  assign incoming_second = active_valid ? decision_count == 4'd0 : decision_count == 4'd1;
  assign incoming_end_known = (incoming_first && end_count != 5'd0) || (incoming_second && end_count > 5'd1);
  assign incoming_end_bytes = incoming_second ? second_end_bytes : end_bytes;
  assign incoming_end_short = incoming_second ? second_end_short : end_short;

  // Decode the incoming decision
  logic [4:0]  incoming_lane;
  logic [4:0]  incoming_offset;
  logic        incoming_borrow;
  logic [4:0]  incoming_shift;
  logic [1:0]  incoming_window;
  logic [13:0] full_last_byte;
  logic [14:0] full_reach;
  logic [13:0] cut_last_byte;
  logic [14:0] cut_reach;
  logic        incoming_applied;
  logic        incoming_cut;
  logic [13:0] incoming_length;
  logic [13:0] incoming_last_byte;
  logic        incoming_single;
  logic        incoming_high;
  logic        incoming_no_write;

  assign incoming_lane = decision_address[4:0];
  assign incoming_offset = decision_payload_offset[4:0];
  assign incoming_borrow = incoming_offset < incoming_lane;
  assign incoming_shift = incoming_offset - incoming_lane;
  assign incoming_window = {1'b0, decision_payload_offset[5]} + {1'b0, !incoming_borrow};

  // Apply an end that is already known with a length mismatch while the
  // decision passes, so the first write of a short segment is not delayed.
  // Both lengths are worked through in parallel to keep the choice last.
  assign full_last_byte = {9'd0, incoming_lane} + decision_payload_length - 14'd1;
  assign full_reach = {10'd0, incoming_offset} + {1'b0, decision_payload_length};
  assign cut_last_byte = {9'd0, incoming_lane} + incoming_end_bytes - 14'd1;
  assign cut_reach = {10'd0, incoming_offset} + {1'b0, incoming_end_bytes};
  assign incoming_applied = incoming_end_known && incoming_end_short;
  assign incoming_cut = incoming_applied && incoming_end_bytes < decision_payload_length;
  assign incoming_length = incoming_cut ? incoming_end_bytes : decision_payload_length;
  assign incoming_last_byte = incoming_cut ? cut_last_byte : full_last_byte;
  assign incoming_single = incoming_last_byte[13:5] == 9'd0;
  assign incoming_high = incoming_borrow || (incoming_offset > incoming_lane && (incoming_cut ? cut_reach : full_reach) > 15'd32);
  assign incoming_no_write = !decision_pass || incoming_length == 14'd0;

  // Tell the port whether the segment needs no more writes than beats, and
  // whether each write waits for the next beat. A payload that starts in
  // the second beat needs no more writes, and its first beat has none.
  assign decision_fits = decision_payload_offset[5] || !incoming_borrow;
  assign decision_shifted = decision_payload_offset[5] || incoming_offset > incoming_lane;

  // Queue waiting decisions
  // Each entry is a packed vector, because entries have clock gates of their
  // own and an unpacked array would be read as a memory.
  logic [DecisionDepth-1:0]                   queued_pass;
  logic [DecisionDepth-1:0]                   queued_silent;
  logic [DecisionDepth-1:0]                   queued_last_flag;
  logic [DecisionDepth-1:0]                   queued_tagged;
  logic [DecisionDepth-1:0]                   queued_page_2m;
  logic [DecisionDepth-1:0]                   queued_no_write;
  logic [DecisionDepth-1:0]                   queued_applied;
  logic [DecisionDepth-1:0]                   queued_cut;
  logic [DecisionDepth-1:0][4:0]              queued_shift;
  logic [DecisionDepth-1:0][1:0]              queued_window;
  logic [DecisionDepth-1:0][4:0]              queued_lane;
  logic [DecisionDepth-1:0][13:0]             queued_last_byte;
  logic [DecisionDepth-1:0][13:0]             queued_length;
  logic [DecisionDepth-1:0]                   queued_single;
  logic [DecisionDepth-1:0]                   queued_high;
  logic [DecisionDepth-1:0][58:0]             queued_line;
  logic [DecisionDepth-1:0][3:1][63:12]       queued_page;
  logic [2:0]        decision_write_index;
  logic [2:0]        decision_read_index;
  logic [3:0]        decision_count;

  // Gate each entry on its load
  logic [DecisionDepth-1:0] decision_load;
  logic [DecisionDepth-1:0] decision_clk;

  for (genvar entry = 0; entry < DecisionDepth; entry++) begin : g_decision_entry
    assign decision_load[entry] = decision_valid && decision_write_index == 3'(entry);

    ddp_clock_gate u_gate (
      .clk         (clk),
      .enable      (decision_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (decision_clk[entry])
    );

    always_ff @(posedge decision_clk[entry]) begin
      queued_pass[entry] <= decision_pass;
      queued_silent[entry] <= decision_error == 4'd2;
      queued_last_flag[entry] <= decision_last;
      queued_tagged[entry] <= decision_tagged;
      queued_page_2m[entry] <= decision_page_2m;
      queued_no_write[entry] <= incoming_no_write;
      queued_applied[entry] <= incoming_applied;
      queued_cut[entry] <= incoming_cut;
      queued_shift[entry] <= incoming_shift;
      queued_window[entry] <= incoming_window;
      queued_lane[entry] <= incoming_lane;
      queued_last_byte[entry] <= incoming_last_byte;
      queued_length[entry] <= incoming_length;
      queued_single[entry] <= incoming_single;
      queued_high[entry] <= incoming_high;
      queued_line[entry] <= decision_address[63:5];
      queued_page[entry] <= decision_page_address;
    end
  end

  // Select the next segment
  logic              source_valid;
  logic              source_pass;
  logic              source_silent;
  logic              source_last_flag;
  logic              source_tagged;
  logic              source_page_2m;
  logic              source_no_write;
  logic              source_applied;
  logic              source_cut;
  logic [4:0]        source_shift;
  logic [1:0]        source_window;
  logic [4:0]        source_lane;
  logic [13:0]       source_last_byte;
  logic [13:0]       source_length;
  logic              source_single;
  logic              source_high;
  logic [58:0]       source_line;
  logic [3:1][63:12] source_page;

  assign source_bypass = decision_count == 4'd0;
  assign source_valid = !source_bypass || decision_valid;
  assign source_pass = source_bypass ? decision_pass : queued_pass[decision_read_index];
  assign source_silent = source_bypass ? decision_error == 4'd2 : queued_silent[decision_read_index];
  assign source_last_flag = source_bypass ? decision_last : queued_last_flag[decision_read_index];
  assign source_tagged = source_bypass ? decision_tagged : queued_tagged[decision_read_index];
  assign source_page_2m = source_bypass ? decision_page_2m : queued_page_2m[decision_read_index];
  assign source_no_write = source_bypass ? incoming_no_write : queued_no_write[decision_read_index];
  assign source_applied = source_bypass ? incoming_applied : queued_applied[decision_read_index];
  assign source_cut = source_bypass ? incoming_cut : queued_cut[decision_read_index];
  assign source_shift = source_bypass ? incoming_shift : queued_shift[decision_read_index];
  assign source_window = source_bypass ? incoming_window : queued_window[decision_read_index];
  assign source_lane = source_bypass ? incoming_lane : queued_lane[decision_read_index];
  assign source_last_byte = source_bypass ? incoming_last_byte : queued_last_byte[decision_read_index];
  assign source_length = source_bypass ? incoming_length : queued_length[decision_read_index];
  assign source_single = source_bypass ? incoming_single : queued_single[decision_read_index];
  assign source_high = source_bypass ? incoming_high : queued_high[decision_read_index];
  assign source_line = source_bypass ? decision_address[63:5] : queued_line[decision_read_index];
  assign source_page = source_bypass ? decision_page_address : queued_page[decision_read_index];

  // Hold the active segment
  logic              active_first;
  logic              active_drain;
  logic              active_applied;
  logic              active_cut;
  logic [8:0]        active_count;
  logic              active_pass;
  logic              active_silent;
  logic              active_last_flag;
  logic              active_tagged;
  logic              active_page_2m;
  logic [4:0]        active_shift;
  logic [1:0]        active_window;
  logic [4:0]        active_lane;
  logic [13:0]       active_last_byte;
  logic [13:0]       active_length;
  logic [58:0]       active_line;
  logic [3:1][63:12] active_page;
  logic [1:0]        active_page_index;

  // Decide the next write
  logic        starting;
  logic        stage_valid;
  logic        stage_free;
  logic        skid_valid;
  logic        done_room;
  logic        active_last;
  logic        active_carry;
  logic        active_high;
  logic [1:0]  write_window;
  logic        write_last;
  logic        write_high;
  logic [4:0]  write_shift;
  logic [4:0]  write_lane;
  logic [4:0]  write_last_lane;
  logic        write_first;
  logic        write_completion;
  logic        write_cut;
  logic        write_drain;
  logic [2:0]  write_needed;
  logic        write_candidate;
  logic        mismatch_hold;
  logic        last_early;
  logic        last_ready;
  logic        write_issue;
  logic        write_finish;
  logic [1:0]  write_pops;

  assign starting = !active_valid && source_valid;
  assign stage_free = !stage_valid || !skid_valid;

  assign active_last = active_count == active_last_byte[13:5];
  assign active_carry = {1'b0, active_shift} + {1'b0, active_last_byte[4:0]} > 6'd31;
  assign active_high = active_shift != 5'd0 && (!active_last || active_carry);

  assign write_window = starting ? source_window : (active_first ? active_window : 2'd1);
  assign write_last = starting ? source_single : active_last;
  assign write_high = starting ? source_high : active_high;
  assign write_shift = starting ? source_shift : active_shift;
  assign write_lane = starting ? source_lane : active_lane;
  assign write_last_lane = starting ? source_last_byte[4:0] : active_last_byte[4:0];
  assign write_first = starting || active_first;
  assign write_completion = starting ? source_last_flag : active_last_flag;
  assign write_cut = starting ? source_cut : active_cut;
  assign write_needed = {1'b0, write_window} + {2'd0, write_high};
  assign write_candidate = starting ? !source_no_write : active_valid && !active_drain;

  // Finish a segment at most every second cycle, the rate at which headers
  // arrive, so that completions never wait for room while cpl_ready is high
  // and the port can count two cycles for each short segment
  logic finish_recent;

  always_ff @(posedge clk) begin
    if (!rst_n)
      finish_recent <= 1'b0;
    else
      finish_recent <= finish;
  end

  // Hold writes while a known length mismatch is not yet applied, and hold
  // the last write until the end is known, because only then is the
  // placed length final.
  assign mismatch_hold = end_known && end_short && !(starting ? source_applied : active_applied);

  // Issue the last write before the end once the segment's beats have run
  // past rx_length, which makes the placed length final. Without an end,
  // the segment in placement is the one arriving at the aligner. Waiting
  // for an end that the full staging buffer holds back would also
  // deadlock the port.
  assign last_early = !end_known && length_passed;
  assign last_ready = !write_last || last_early || (end_known && !finish_recent && ((end_short && !write_cut) || (done_room && (!write_completion && !end_short || completion_room))));

  assign write_issue = write_candidate && stage_free && queue_count >= write_needed && !mismatch_hold && last_ready;

  // A mismatched segment cut to its received length ends at its last
  // write. One that received more than its length drains its extra entries.
  assign write_finish = write_issue && write_last && end_known && (!end_short || write_cut);
  assign write_drain = write_issue && write_last && (!end_known || (end_short && !write_cut));
  assign write_pops = write_issue ? write_window + {1'b0, write_last && write_high} : 2'd0;

  // Apply a length mismatch
  logic        applying;
  logic        applied_cut;
  logic [13:0] applied_length;
  logic [13:0] applied_last_byte;
  logic [13:0] received_last_byte;

  // A segment that starts with its mismatch known and not yet applied
  // takes the cut in its first cycle, in which the mismatch holds its
  // writes, so that the cut costs its first write no more than a finish
  // ahead of it does.
  logic        start_applying;
  logic [13:0] base_length;
  logic [13:0] base_last_byte;
  logic [4:0]  base_lane;

  assign applying = active_valid && !active_drain && end_known && end_short && !active_applied;
  assign start_applying = starting && !source_no_write && end_known && end_short && !source_applied;
  assign base_length = starting ? source_length : active_length;
  assign base_last_byte = starting ? source_last_byte : active_last_byte;
  assign base_lane = starting ? source_lane : active_lane;

  // Form the cut last byte beside the comparison and choose between the two
  // last. The last byte already equals the lane plus the length, less one.
  assign applied_cut = end_bytes < base_length;
  assign received_last_byte = {9'd0, base_lane} + end_bytes - 14'd1;
  assign applied_length = applied_cut ? end_bytes : base_length;
  assign applied_last_byte = applied_cut ? received_last_byte : base_last_byte;

  // Drain unplaced entries
  logic draining;
  logic drain_completion;
  logic drain_room;
  logic drain_at_last;
  logic drain_empty;
  logic drain_pop;
  logic drain_finish;
  logic finish_completion;

  assign draining = active_valid ? active_drain : starting && source_no_write;
  assign drain_completion = (starting ? source_pass : active_pass) ? (starting ? source_last_flag : active_last_flag) || end_short : !(starting ? source_silent : active_silent);
  assign drain_room = done_room && !finish_recent && (!drain_completion || completion_room);
  assign drain_at_last = end_known && consumed_pointer == end_last;
  assign drain_empty = end_known && consumed_pointer == end_last + 8'd1;
  assign drain_pop = draining && queue_count != 3'd0 && !drain_empty && (!drain_at_last || drain_room);
  assign drain_finish = draining && drain_room && (drain_empty || (queue_count != 3'd0 && drain_at_last));

  assign finish = write_finish || drain_finish;
  assign finish_completion = write_finish ? write_completion || end_short : drain_completion;
  assign queue_pops = write_pops | {1'b0, drain_pop};

  // Step the host line
  logic        line_wrap;
  logic [63:12] next_page;
  logic [58:0] page_line;
  logic [58:0] stepped_line;
  logic [58:0] write_line;

  assign line_wrap = active_tagged && (active_page_2m ? &active_line[15:0] : &active_line[6:0]);

  always_comb begin
    case (active_page_index)
      2'd0:    next_page = active_page[1];
      2'd1:    next_page = active_page[2];
      default: next_page = active_page[3];
    endcase
  end

  assign page_line = active_page_2m ? {next_page[63:21], 16'd0} : {next_page[63:12], 7'd0};
  assign stepped_line = line_wrap ? page_line : active_line + 59'd1;
  assign write_line = starting ? source_line : (active_first ? active_line : stepped_line);

  // Advance the segment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_first <= 1'b0;
      active_drain <= 1'b0;
      active_applied <= 1'b0;
      active_cut <= 1'b0;
      active_count <= '0;
      active_page_index <= '0;
    end else if (starting) begin
      active_valid <= !finish;
      active_first <= !write_issue;
      active_drain <= source_no_write || write_drain || (start_applying && applied_length == 14'd0);
      active_applied <= source_applied || start_applying;
      active_cut <= start_applying ? applied_cut : source_cut;
      active_count <= {8'd0, write_issue};
      active_page_index <= '0;
    end else begin
      if (finish) begin
        active_valid <= 1'b0;
      end
      if (write_issue) begin
        active_first <= 1'b0;
        active_count <= active_count + 9'd1;
      end
      if (write_issue && !active_first && line_wrap) begin
        active_page_index <= active_page_index + 2'd1;
      end
      if (write_drain || (applying && applied_length == 14'd0)) begin
        active_drain <= 1'b1;
      end
      if (applying) begin
        active_applied <= 1'b1;
        active_cut <= applied_cut;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      active_pass <= source_pass;
      active_silent <= source_silent;
      active_last_flag <= source_last_flag;
      active_tagged <= source_tagged;
      active_page_2m <= source_page_2m;
      active_shift <= source_shift;
      active_window <= source_window;
      active_lane <= source_lane;
      active_page <= source_page;
    end
    if (start_applying || applying) begin
      active_last_byte <= applied_last_byte;
      active_length <= applied_length;
    end else if (starting) begin
      active_last_byte <= source_last_byte;
      active_length <= source_length;
    end
    if (starting || write_issue) begin
      active_line <= write_line;
    end
  end

  // Move queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_write_index <= '0;
      decision_read_index <= '0;
      decision_count <= '0;
      end_write_index <= '0;
      end_read_index <= '0;
      end_count <= '0;
    end else begin
      decision_write_index <= decision_write_index + {2'd0, decision_valid};
      decision_read_index <= decision_read_index + {2'd0, starting};
      decision_count <= decision_count + {3'd0, decision_valid} - {3'd0, starting};
      end_write_index <= end_write_index + {3'd0, end_valid};
      end_read_index <= end_read_index + {3'd0, finish};
      end_count <= end_count + {4'd0, end_valid} - {4'd0, finish};
    end
  end

  // Rotate coarsely in cycle 9
  // The last byte of the upper beat never reaches a lane, so it is left out.
  logic [503:0] window;
  logic [375:0] coarse_wide;
  logic [311:0] coarse;

  assign window[255:0] = write_window == 2'd2 ? queue_second : queue_first;
  assign window[503:256] = write_window == 2'd0 ? queue_first[247:0] : (write_window == 2'd1 ? queue_second[247:0] : queue_third);
  assign coarse_wide = write_shift[4] ? window[503:128] : window[375:0];
  assign coarse = write_shift[3] ? coarse_wide[375:64] : coarse_wide[311:0];

  logic [311:0] stage_data;
  logic [2:0]   stage_fine;
  logic [4:0]   stage_first_lane;
  logic [4:0]   stage_last_lane;
  logic [58:0]  stage_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write_issue || (stage_valid && skid_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_free) begin
      stage_data <= coarse;
      stage_fine <= write_shift[2:0];
      stage_first_lane <= write_first ? write_lane : 5'd0;
      stage_last_lane <= write_last ? write_last_lane : 5'd31;
      stage_line <= write_line;
    end
  end

  // Rotate finely in cycle 10
  logic [279:0] fine_wide;
  logic [263:0] fine_narrow;
  logic [255:0] placed_data;
  logic [31:0]  placed_strobe;

  assign fine_wide = stage_fine[2] ? stage_data[311:32] : stage_data[279:0];
  assign fine_narrow = stage_fine[1] ? fine_wide[279:16] : fine_wide[263:0];
  assign placed_data = stage_fine[0] ? fine_narrow[263:8] : fine_narrow[255:0];

  // Form byte enables
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      placed_strobe[lane] = 5'(lane) >= stage_first_lane && 5'(lane) <= stage_last_lane;
    end
  end

  // Drive the placement port
  logic         push;
  logic [255:0] skid_data;
  logic [31:0]  skid_strobe;
  logic [58:0]  skid_line;
  logic [58:0]  wr_line;

  assign push = stage_valid && !skid_valid;
  assign wr_addr = {wr_line, 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!wr_valid || wr_ready) begin
        wr_valid <= skid_valid || push;
      end
      if (skid_valid && (!wr_valid || wr_ready)) begin
        skid_valid <= 1'b0;
      end else if (push && wr_valid && !wr_ready) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!wr_valid || wr_ready) begin
      wr_data <= skid_valid ? skid_data : placed_data;
      wr_strb <= skid_valid ? skid_strobe : placed_strobe;
      wr_line <= skid_valid ? skid_line : stage_line;
    end
    if (!skid_valid) begin
      skid_data <= placed_data;
      skid_strobe <= placed_strobe;
      skid_line <= stage_line;
    end
  end

  // Report segments done
  logic [3:0] issued_count;
  logic [3:0] accepted_count;
  logic [3:0] done_tag [DoneDepth];
  logic [3:0] done_distance;
  logic       done_completion [DoneDepth];
  logic [1:0] done_write_index;
  logic [1:0] done_read_index;
  logic [2:0] done_count;
  logic       done_ready;

  assign done_room = done_count != 3'(DoneDepth);

  // A segment is done once the accepted count has reached its tag. It may
  // pass the tag while the segment waits behind older ones, so compare the
  // signed distance. At most three writes are in flight.
  assign done_distance = done_tag[done_read_index] - accepted_count;
  assign done_ready = done_count != 3'd0 && (done_distance == 4'd0 || done_distance[3]);

  always_ff @(posedge clk) begin
    if (finish) begin
      done_tag[done_write_index] <= issued_count + {3'd0, write_issue};
      done_completion[done_write_index] <= finish_completion;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_count <= '0;
      accepted_count <= '0;
      done_write_index <= '0;
      done_read_index <= '0;
      done_count <= '0;
      segment_done <= 1'b0;
      completion_release <= 1'b0;
    end else begin
      issued_count <= issued_count + {3'd0, write_issue};
      accepted_count <= accepted_count + {3'd0, wr_valid && wr_ready};
      done_write_index <= done_write_index + {1'b0, finish};
      done_read_index <= done_read_index + {1'b0, done_ready};
      done_count <= done_count + {2'd0, finish} - {2'd0, done_ready};
      segment_done <= done_ready;
      completion_release <= done_ready && done_completion[done_read_index];
    end
  end

  // Report retire and finish
  assign retire = segment_finish;

  always_ff @(posedge clk) begin
    if (!rst_n)
      segment_finish <= 1'b0;
    else
      segment_finish <= finish;
  end

  // Tell the port when backpressure may hold placement: the output stage
  // is full, or no done entry or completion is free for a segment that
  // needs one. A segment that needs no completion is never held by the
  // completion queue.
  logic present;
  logic completion_needed;

  assign present = source_valid || active_valid;
  assign completion_needed = end_short || (active_valid ? active_last_flag || !active_pass : source_last_flag || !source_pass);
  assign placement_hold = present && (!stage_free || !done_room || (completion_needed && !completion_room));

  // Tell the port when placement is held or a queue still holds
  // backpressure that can hold it in the next cycle
  assign placement_backed = placement_hold || !done_room || !completion_room;

  always_ff @(posedge clk) begin
    if (finish) begin
      segment_finish_mismatch <= end_short;
      segment_finish_placed <= starting ? source_length : active_length;
    end
  end

endmodule
