// Receive header aligner

module ddp_header_align (
  input  logic         clk,
  input  logic         rst_n,

  // receive port
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic [9:0]   rx_stream,
  input  logic         rx_first,
  input  logic         rx_last,
  input  logic [4:0]   rx_offset,
  input  logic [5:0]   rx_bytes,
  input  logic [15:0]  rx_length,

  // beat issue
  input  logic         first_allowed,
  input  logic         table_hold,
  input  logic         placement_hold,
  input  logic         placement_backed,
  input  logic         decision_valid,
  input  logic         decision_fits,
  input  logic         decision_shifted,
  input  logic         lane_hint_valid,
  input  logic         lane_hint_fits,
  input  logic         lane_hint_shifted,
  input  logic [7:0]   stage_read_pointer,
  output logic         issue_first,
  output logic [9:0]   issue_stream,
  output logic         segment_open,
  output logic         first_waiting,

  // header stage
  output logic         header_valid,
  output logic [143:0] header_data,
  output logic [13:0]  header_payload_length,
  output logic         header_length_error,
  output logic [5:0]   header_payload_offset,

  // staging write
  output logic         stage_write,
  output logic [6:0]   stage_write_address,
  output logic [255:0] stage_write_data,

  // segment end
  output logic         end_valid,
  output logic [6:0]   end_entry,
  output logic [13:0]  end_received,
  output logic         end_mismatch,
  output logic         length_passed
);

  typedef struct packed {
    logic [255:0] data;
    logic [9:0]   stream;
    logic         first;
    logic         last;
    logic [4:0]   offset;
    logic [5:0]   bytes;
    logic [15:0]  length;
  } beat_t;

  // port register and skid entry
  logic  staging_full;
  beat_t port_beat;
  beat_t beat;
  beat_t skid;
  logic  beat_valid;
  logic  skid_valid;
  logic  push;
  logic  issue;
  logic  load_beat;
  logic  first_expected;
  logic  first_next;
  logic  first_held;

  assign port_beat = '{data: rx_data, stream: rx_stream, first: rx_first, last: rx_last, offset: rx_offset, bytes: rx_bytes, length: rx_length};
  assign push = rx_valid && rx_ready;
  assign load_beat = !beat_valid || issue;

  // The latency limit counts from the port, so a first beat is admitted
  // there. Withhold rx_ready while the next beat opens a segment and its
  // first write could come too late, and while an AHB context access waits
  // for its slot.
  logic admit_first;

  assign first_next = push ? rx_last : first_expected;
  assign first_held = first_next && !(admit_first && !table_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      rx_ready <= 1'b0;
      first_expected <= 1'b1;
    end else begin
      if (load_beat) begin
        beat_valid <= skid_valid || push;
        skid_valid <= skid_valid && push;
        rx_ready <= !(skid_valid && push) && !first_held;
      end else begin
        skid_valid <= skid_valid || push;
        rx_ready <= !(skid_valid || push) && !first_held;
      end
      first_expected <= first_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      beat <= skid_valid ? skid : port_beat;
    end
    if (push) begin
      skid <= port_beat;
    end
  end

  // Model the first write of a segment that opens in the next cycle
  //
  // The model follows the beats already taken: issue is one more than the
  // cycles until the last of them issues, and place the cycles until
  // placement has room for a new segment's first write. A header issues at
  // most every second cycle, its decision comes 8 cycles after the beat
  // that completes it, and a beat's data can be placed 4 cycles after it
  // issues. Each beat reserves one write, a segment whose header ends in
  // its first beat one more for a host line beyond its beats, which its
  // decision may give back, and a length mismatch two. A tagged header in
  // the first beat gives the host lane, so that spare write is reserved
  // only when the payload needs it. An untagged segment gives it back at
  // the tracker's lane hint, or else at its decision. The spare write
  // comes after the segment's last beat, and a payload that lies further
  // into its beat than into its host line owes each write until the next
  // beat brings the rest of its bytes. Either write stays in the count
  // above the later beats of its segment until the last beat is taken. A
  // one-beat segment reserves two, because placement finishes a segment at
  // most every second cycle. The counts stand still in a cycle in which
  // the aligner or placement waits on backpressure, a full staging buffer
  // or a full tracker.
  typedef struct packed {
    logic [2:0] issue;
    logic       header;
    logic       straddle;
    logic       spare;
    logic [7:0] place;
  } model_t;

  typedef struct packed {
    model_t state;
    logic   absorbed;
  } step_t;

  localparam logic [2:0] NoBeat = 3'd0;
  localparam logic [2:0] FirstStraddling = 3'd1;
  localparam logic [2:0] First = 3'd2;
  localparam logic [2:0] FirstMismatch = 3'd3;
  localparam logic [2:0] Other = 3'd4;
  localparam logic [2:0] OtherMismatch = 3'd5;
  localparam logic [2:0] FirstFits = 3'd6;
  localparam logic [2:0] FirstShifted = 3'd7;

  // Advance the model over one cycle in which a beat of the given kind is
  // taken. A straddling first beat places nothing before its second beat,
  // which carries its reserve. A beat's earliest start is set against the
  // count below the spare write of its own segment, which still follows
  // it. The step notes whether that start leaves less slack than the spare
  // writes held before it. Giving those back later could then take the
  // count below the real backlog, so they are kept.
  function automatic step_t advance(model_t now, logic [2:0] kind, logic last, logic align_wait, logic place_wait,
                                    logic [1:0] give_back, logic give_back_own, logic [4:0] held);
    step_t      result;
    logic       first;
    logic       other;
    logic       places;
    logic [2:0] issue;
    logic [7:0] start;
    logic [7:0] reserve;
    logic [7:0] place;
    logic [7:0] base;
    logic       spare;
    logic [8:0] after;

    first = kind == FirstStraddling || kind == First || kind == FirstMismatch || kind == FirstFits || kind == FirstShifted;
    other = kind == Other || kind == OtherMismatch;
    places = kind != NoBeat && kind != FirstStraddling;
    place = now.place > {6'd0, give_back} ? now.place - {6'd0, give_back} : 8'd0;
    spare = now.spare && !give_back_own && place != 8'd0;
    base = spare ? place - 8'd1 : place;

    if (first && now.header && now.issue != 3'd7)
      issue = now.issue + 3'd1;
    else if ((first || other) && now.issue == 3'd0)
      issue = 3'd1;
    else
      issue = now.issue;

    if (kind == NoBeat)
      result.state.header = now.header;
    else if (first)
      result.state.header = kind != FirstStraddling;
    else
      result.state.header = now.straddle;
    result.state.straddle = kind == NoBeat ? now.straddle : kind == FirstStraddling;

    if (kind == NoBeat)
      result.state.spare = spare;
    else if (last || kind == FirstStraddling || kind == FirstFits)
      result.state.spare = 1'b0;
    else
      result.state.spare = first || spare || now.straddle;

    reserve = (other && !now.straddle) || kind == FirstFits || kind == FirstShifted ? 8'd1 : 8'd2;
    if (kind == FirstMismatch || kind == OtherMismatch)
      reserve = reserve + 8'd2;
    start = {5'd0, issue} + (result.state.header ? 8'd8 : 8'd4);
    result.absorbed = places && (start >= base || {3'd0, start} + {6'd0, held} > {3'd0, base});
    after = places ? {1'b0, start >= base ? start : base} + {1'b0, reserve} + {8'd0, spare} : {1'b0, place};

    if (after[8])
      result.state.place = 8'hff;
    else if (place_wait || after[7:0] == 8'd0 || (kind == NoBeat && spare && after[7:0] == 8'd1))
      result.state.place = after[7:0];
    else
      result.state.place = after[7:0] - 8'd1;

    if (kind != NoBeat)
      result.state.issue = align_wait && issue != 3'd7 ? issue + 3'd1 : issue;
    else
      result.state.issue = align_wait || issue == 3'd0 ? issue : issue - 3'd1;
    return result;
  endfunction

  // The last cycle's step is taken from registers in this cycle, so that
  // the port inputs meet only the choice among this cycle's candidates
  model_t      model_last;
  logic [2:0]  kind_last;
  logic [2:0]  kind_taken;
  logic        fits_last;
  logic        shifted_last;
  logic        whole_last;
  logic        align_wait_last;
  logic        place_wait_last;
  logic [1:0]  give_back_last;
  logic        give_back_own_last;
  logic        last_last;
  step_t       last_step;
  model_t      model_now;
  logic        align_hold;
  logic        model_hold;
  logic        refund;
  logic        refund_own;
  logic        hint_refund;
  logic        hint_refund_own;
  logic [16:0] bytes_left;
  logic [15:0] spare_held;
  logic [15:0] spare_now;
  logic [15:0] spare_base;
  logic [4:0]  spare_older;
  logic [4:0]  undecided;

  assign align_hold = beat_valid && (staging_full || (beat.first && !first_allowed));
  assign model_hold = align_hold || placement_hold;
  assign kind_taken = (kind_last == First || (kind_last == FirstStraddling && whole_last))
                      ? (fits_last ? (shifted_last ? FirstShifted : FirstFits) : First) : kind_last;
  assign last_step = advance(model_last, kind_taken, last_last, align_wait_last, place_wait_last, give_back_last,
                      give_back_own_last, spare_older);
  assign model_now = last_step.state;

  // Admit a first beat by the model after this cycle's beat. A first beat
  // in the next cycle issues at most 3 cycles later and is decided 9 cycles
  // after that if its header straddles. Placement must have room for its
  // first write by then, and one cycle more, because a write that ends a
  // segment waits a cycle after the finish ahead of it. Its own tagged
  // lane is not known yet, so its spare write counts here. A placement
  // held in this cycle can stay held in the next, because its output stage
  // or queue frees a place only a cycle after backpressure ends, so the
  // first beat then needs one cycle more of room.
  logic [5:0] kind_admit;
  logic [7:0] place_limit;

  assign place_limit = placement_backed ? 8'd10 : 8'd11;

  always_comb begin
    for (int kind = 0; kind < 6; kind++) begin
      step_t candidate;
      candidate = advance(model_now, 3'(kind), 1'b0, align_hold, model_hold, 2'd0, 1'b0, 5'd0);
      kind_admit[kind] = {1'b0, candidate.state.issue} + {3'd0, candidate.state.header} <= 4'd3
                         && candidate.state.place <= place_limit;
    end
  end

  // Classify the beat at the port
  logic       push_straddles;
  logic       push_mismatch;
  logic [2:0] arrival;

  assign push_straddles = rx_first && !rx_last && rx_offset > 5'd14;

  // A tagged header that ends in the first beat gives the host lane in TO,
  // so the spare write of a payload that fits its beats is never reserved
  logic [511:0] port_twice;
  logic         port_tagged;
  logic [4:0]   port_lane;
  logic         push_fits;
  logic         push_shifted;

  assign port_twice = {rx_data, rx_data};
  assign port_tagged = port_twice[{1'b0, rx_offset, 3'd7}];
  assign port_lane = port_twice[{1'b0, rx_offset + 5'd13, 3'd0} +: 5];
  assign push_fits = !rx_last && port_tagged && {1'b0, rx_offset} + 6'd14 >= {1'b0, port_lane};
  assign push_shifted = {1'b0, rx_offset} + 6'd14 > {1'b0, port_lane};

  // The port counts every header from byte 15 on as straddling, but a
  // tagged one up to byte 18 ends in the first beat, whose payload then
  // needs its own reserve
  logic push_whole;

  assign push_whole = port_tagged && rx_offset <= 5'd18;
  assign push_mismatch = rx_last && {11'd0, rx_bytes} != (rx_first ? {1'b0, rx_length} : bytes_left);

  always_comb begin
    if (!push)
      arrival = NoBeat;
    else if (rx_first)
      arrival = push_straddles ? FirstStraddling : (push_mismatch ? FirstMismatch : First);
    else
      arrival = push_mismatch ? OtherMismatch : Other;
  end

  assign admit_first = kind_admit[arrival];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_last <= '0;
      kind_last <= NoBeat;
      fits_last <= 1'b0;
      shifted_last <= 1'b0;
      whole_last <= 1'b0;
      align_wait_last <= 1'b0;
      place_wait_last <= 1'b0;
      give_back_last <= 2'd0;
      give_back_own_last <= 1'b0;
      last_last <= 1'b0;
    end else begin
      model_last <= model_now;
      kind_last <= arrival;
      fits_last <= push_fits;
      shifted_last <= push_shifted;
      whole_last <= push_whole;
      align_wait_last <= align_hold;
      place_wait_last <= model_hold;
      give_back_last <= {1'b0, refund} + {1'b0, hint_refund};
      give_back_own_last <= refund_own || hint_refund_own;
      last_last <= push && rx_last;
    end
  end

  // Count down the bytes of the arriving segment, stopping below zero
  always_ff @(posedge clk) begin
    if (push && (rx_first || !bytes_left[16])) begin
      bytes_left <= (rx_first ? {1'b0, rx_length} : bytes_left) - {11'd0, rx_bytes};
    end
  end

  // One flag for each segment taken and not yet decided, oldest first, set
  // while its spare write still lies in the model. A segment beyond the
  // sixteenth gets no flag and keeps its spare write, and a tagged one that
  // fits its beats drops its flag in the next cycle. When the last step's
  // start absorbed the reserves before it, only the flag of the segment
  // that the beat belongs to stays.
  logic [15:0] spare_kept;
  logic [15:0] spare_shifted;
  logic [4:0]  undecided_popped;
  logic [4:0]  hinted;
  logic [15:0] spare_hinted;

  always_comb begin
    spare_base = spare_held;
    if ((kind_taken == FirstFits || kind_taken == FirstShifted) && undecided != 5'd0 && !undecided[4])
      spare_base[undecided[3:0] - 4'd1] = 1'b0;
    spare_older = '0;
    for (int flag = 0; flag < 16; flag++)
      spare_older = spare_older + {4'd0, spare_base[flag]};
    if (kind_last != NoBeat && undecided != 5'd0 && !undecided[4] && spare_base[undecided[3:0] - 4'd1])
      spare_older = spare_older - 5'd1;
    spare_kept = '0;
    if (kind_last != NoBeat && undecided != 5'd0 && !undecided[4])
      spare_kept[undecided[3:0] - 4'd1] = spare_base[undecided[3:0] - 4'd1];
    spare_now = last_step.absorbed ? spare_kept : spare_base;
    hint_refund = lane_hint_valid && lane_hint_fits && !hinted[4] && hinted < undecided && spare_now[hinted[3:0]];
    spare_hinted = spare_now;
    if (hint_refund)
      spare_hinted[hinted[3:0]] = 1'b0;
    spare_shifted = decision_valid ? {1'b0, spare_hinted[15:1]} : spare_hinted;
    undecided_popped = undecided - {4'd0, decision_valid};
  end

  // Give back the spare write of a segment that fits its beats, when the
  // tracker's lane hint shows it or else at its decision. A shifted payload
  // of the segment arriving at the port still owes a write to its next beat.
  assign hint_refund_own = hint_refund && hinted == undecided - 5'd1 && !lane_hint_shifted;
  assign refund = decision_valid && spare_hinted[0] && decision_fits;
  assign refund_own = refund && undecided == 5'd1 && !decision_shifted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_held <= '0;
      undecided <= '0;
      hinted <= '0;
    end else begin
      spare_held <= spare_shifted;
      hinted <= hinted + {4'd0, lane_hint_valid} - {4'd0, decision_valid && (hinted != 5'd0 || lane_hint_valid)};
      undecided <= undecided_popped + {4'd0, push && rx_first};
      if (push && rx_first && !rx_last && !push_straddles && !undecided_popped[4]) begin
        spare_held[undecided_popped[3:0]] <= 1'b1;
      end
    end
  end

  // issue of the registered beat
  logic [7:0] write_pointer;
  logic       first_ready;

  assign staging_full = write_pointer == {~stage_read_pointer[7], stage_read_pointer[6:0]};
  assign first_waiting = (beat_valid && beat.first) || (skid_valid && skid.first);
  assign first_ready = first_allowed && !header_valid;
  assign issue = beat_valid && !staging_full && (!beat.first || first_ready);
  assign issue_first = issue && beat.first;
  assign issue_stream = beat.stream;

  // rotate the header to byte 0
  logic         header_waiting;
  logic         segment_tagged;
  logic [4:0]   segment_offset;
  logic [15:0]  segment_length;
  logic [4:0]   rotate_offset;
  logic [511:0] beat_twice;
  logic [143:0] rotated;
  logic         first_tagged;
  logic         first_straddles;

  assign rotate_offset = beat.first ? beat.offset : segment_offset;
  assign beat_twice = {beat.data, beat.data};
  assign rotated = beat_twice[{1'b0, rotate_offset, 3'b000} +: 144];
  assign first_tagged = rotated[7];
  assign first_straddles = !beat.last && (first_tagged ? beat.offset > 5'd18 : beat.offset > 5'd14);

  // header length checks, both header sizes in parallel
  logic [13:0] tagged_payload;
  logic [13:0] untagged_payload;
  logic        tagged_length_error;
  logic        untagged_length_error;

  assign tagged_payload = beat.length[13:0] - 14'd14;
  assign untagged_payload = beat.length[13:0] - 14'd18;
  assign tagged_length_error = beat.length < 16'd14 || beat.length > 16'd9230;
  assign untagged_length_error = beat.length < 16'd18 || beat.length > 16'd9234;

  always_ff @(posedge clk) begin
    if (issue_first) begin
      segment_tagged <= first_tagged;
      segment_offset <= beat.offset;
      segment_length <= beat.length;
      header_data <= rotated;
      header_payload_length <= first_tagged ? tagged_payload : untagged_payload;
      header_length_error <= first_tagged ? tagged_length_error : untagged_length_error;
      header_payload_offset <= {1'b0, beat.offset} + (first_tagged ? 6'd14 : 6'd18);
    end else if (issue && header_waiting) begin
      for (int i = 0; i < 18; i++) begin
        if (6'(i) + {1'b0, segment_offset} >= 6'd32) begin
          header_data[8*i +: 8] <= rotated[8*i +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_waiting <= 1'b0;
    end else begin
      header_valid <= (issue_first && !first_straddles) || (issue && !beat.first && header_waiting);
      if (issue_first) begin
        header_waiting <= first_straddles;
      end else if (issue) begin
        header_waiting <= 1'b0;
      end
    end
  end

  // Flag a segment whose last beat has not issued
  always_ff @(posedge clk) begin
    if (!rst_n)
      segment_open <= 1'b0;
    else if (issue)
      segment_open <= !beat.last;
  end

  // byte count and segment end
  logic        current_tagged;
  logic [15:0] current_length;
  logic [16:0] segment_total;
  logic [16:0] beat_total;
  logic [17:0] received;

  assign current_tagged = beat.first ? first_tagged : segment_tagged;
  assign current_length = beat.first ? beat.length : segment_length;

  // The count stops past 65,535 bytes, where it already differs from any length
  always_comb begin
    if (beat.first) begin
      beat_total = {11'd0, beat.bytes};
    end else if (segment_total[16]) begin
      beat_total = segment_total;
    end else begin
      beat_total = segment_total + {11'd0, beat.bytes};
    end
  end

  assign received = {1'b0, beat_total} - (current_tagged ? 18'd14 : 18'd18);

  always_ff @(posedge clk) begin
    if (issue) begin
      segment_total <= beat_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= issue && beat.last;
    end
  end

  // Flag a segment whose beats run past its length, which makes its placed
  // length final before its end. A beat that reaches the length and is not
  // the last one is passed already, because every beat carries a byte.
  always_ff @(posedge clk) begin
    if (!rst_n)
      length_passed <= 1'b0;
    else if (issue)
      length_passed <= beat_total > {1'b0, current_length} || (!beat.last && beat_total == {1'b0, current_length});
  end

  // Clamp the received payload to 0 below the header and to 14 bits above
  always_ff @(posedge clk) begin
    end_entry <= write_pointer[6:0];
    end_mismatch <= beat_total != {1'b0, current_length};
    if (received[17]) begin
      end_received <= '0;
    end else if (received[16:14] != 3'd0) begin
      end_received <= '1;
    end else begin
      end_received <= received[13:0];
    end
  end

  // staging write, one entry per beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      stage_write <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, issue};
      stage_write <= issue;
    end
  end

  always_ff @(posedge clk) begin
    stage_write_address <= write_pointer[6:0];
    stage_write_data <= beat.data;
  end

endmodule
