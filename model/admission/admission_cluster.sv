// Receive front end with a fixed-latency decision

module admission_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_valid,
  input  logic [255:0] rx_data,
  input  logic [9:0]   rx_stream,
  input  logic         rx_first,
  input  logic         rx_last,
  input  logic [4:0]   rx_offset,
  input  logic [5:0]   rx_bytes,
  input  logic [15:0]  rx_length,
  input  logic         check_pass,
  input  logic [3:0]   check_error,
  input  logic [4:0]   descriptor_lane,
  input  logic         lane_known,
  input  logic         cpl_ready,
  input  logic         wr_ready,
  output logic         rx_ready,
  output logic         starting,
  output logic         no_write_start,
  output logic         drain_first,
  output logic         first_write,
  output logic         write_issue,
  output logic         finish,
  output logic         wr_valid
);

  // Front end and placement
  logic         placement_hold;
  logic         placement_backed;
  logic         decision_valid;
  logic         decision_fits;
  logic         decision_shifted;
  logic         lane_hint_valid;
  logic         lane_hint_fits;
  logic         lane_hint_shifted;
  logic [7:0]   stage_read_pointer;
  logic         issue_first;
  logic [9:0]   issue_stream;
  logic         segment_open;
  logic         first_waiting;
  logic         header_valid;
  logic [143:0] header_data;
  logic [13:0]  header_payload_length;
  logic         header_length_error;
  logic [5:0]   header_payload_offset;
  logic         stage_write;
  logic [6:0]   stage_write_address;
  logic [255:0] stage_write_data;
  logic         end_valid;
  logic [6:0]   end_entry;
  logic [13:0]  end_received;
  logic         end_mismatch;
  logic         length_passed;

  ddp_header_align u_align (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rx_valid              (rx_valid),
    .rx_ready              (rx_ready),
    .rx_data               (rx_data),
    .rx_stream             (rx_stream),
    .rx_first              (rx_first),
    .rx_last               (rx_last),
    .rx_offset             (rx_offset),
    .rx_bytes              (rx_bytes),
    .rx_length             (rx_length),
    .first_allowed         (1'b1),
    .table_hold            (1'b0),
    .placement_hold        (placement_hold),
    .placement_backed      (placement_backed),
    .decision_valid        (decision_valid),
    .decision_fits         (decision_fits),
    .decision_shifted      (decision_shifted),
    .lane_hint_valid       (lane_hint_valid),
    .lane_hint_fits        (lane_hint_fits),
    .lane_hint_shifted     (lane_hint_shifted),
    .stage_read_pointer    (stage_read_pointer),
    .issue_first           (issue_first),
    .issue_stream          (issue_stream),
    .segment_open          (segment_open),
    .first_waiting         (first_waiting),
    .header_valid          (header_valid),
    .header_data           (header_data),
    .header_payload_length (header_payload_length),
    .header_length_error   (header_length_error),
    .header_payload_offset (header_payload_offset),
    .stage_write           (stage_write),
    .stage_write_address   (stage_write_address),
    .stage_write_data      (stage_write_data),
    .end_valid             (end_valid),
    .end_entry             (end_entry),
    .end_received          (end_received),
    .end_mismatch          (end_mismatch),
    .length_passed         (length_passed)
  );

  // Decide each header seven cycles after it, as the tracker does without
  // table accesses. A tagged segment's host lane is its TO's, an untagged
  // one's comes from the descriptor.
  typedef struct packed {
    logic        valid;
    logic        pass;
    logic [3:0]  error;
    logic        is_tagged;
    logic        last;
    logic [5:0]  offset;
    logic [13:0] length;
    logic [4:0]  lane;
  } decision_t;

  decision_t decision_line [7];
  decision_t header_decision;
  logic      header_tagged;

  assign header_tagged = header_data[7];
  assign header_decision.valid = header_valid;
  assign header_decision.pass = check_pass && !header_length_error;
  assign header_decision.error = check_pass && !header_length_error ? 4'd0 :
                                 (header_length_error ? 4'd4 : (check_error == 4'd0 ? 4'd9 : check_error));
  assign header_decision.is_tagged = header_tagged;
  assign header_decision.last = header_data[6];
  assign header_decision.offset = header_payload_offset;
  assign header_decision.length = header_payload_length;
  assign header_decision.lane = header_tagged ? header_data[108:104] : descriptor_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 7; stage++) decision_line[stage].valid <= 1'b0;
    end else begin
      decision_line[0] <= header_decision;
      for (int stage = 1; stage < 7; stage++) decision_line[stage] <= decision_line[stage - 1];
    end
  end

  // Hint an untagged segment's lane in the cycle after its header, as the
  // tracker does from the context, when the bench makes it known
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_hint_valid <= 1'b0;
    else
      lane_hint_valid <= header_valid;
  end

  always_ff @(posedge clk) begin
    lane_hint_fits <= !header_tagged && lane_known
                      && (header_payload_offset[5] || header_payload_offset[4:0] >= descriptor_lane);
    lane_hint_shifted <= header_payload_offset[5] || header_payload_offset[4:0] > descriptor_lane;
  end

  decision_t decision;

  assign decision = decision_line[6];
  assign decision_valid = decision.valid;

  logic         retire;
  logic         segment_done;
  logic         segment_finish;
  logic         segment_finish_mismatch;
  logic [13:0]  segment_finish_placed;
  logic         completion_release;
  logic         completion_room;
  logic [63:0]  wr_addr;
  logic [255:0] wr_data;
  logic [31:0]  wr_strb;

  ddp_placement u_place (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .test_mode               (1'b0),
    .scan_en                 (1'b0),
    .stage_write             (stage_write),
    .stage_write_address     (stage_write_address),
    .stage_write_data        (stage_write_data),
    .stage_read_pointer      (stage_read_pointer),
    .decision_valid          (decision_valid),
    .decision_pass           (decision.pass),
    .decision_error          (decision.error),
    .decision_tagged         (decision.is_tagged),
    .decision_last           (decision.last),
    .decision_payload_offset (decision.offset),
    .decision_payload_length (decision.length),
    .decision_address        ({59'd0, decision.lane}),
    .decision_page_2m        (1'b0),
    .decision_page_address   ('0),
    .end_valid               (end_valid),
    .end_entry               (end_entry),
    .end_received            (end_received),
    .end_mismatch            (end_mismatch),
    .length_passed            (length_passed),
    .retire                  (retire),
    .segment_done            (segment_done),
    .placement_hold          (placement_hold),
    .placement_backed        (placement_backed),
    .decision_fits           (decision_fits),
    .decision_shifted        (decision_shifted),
    .segment_finish          (segment_finish),
    .segment_finish_mismatch (segment_finish_mismatch),
    .segment_finish_placed   (segment_finish_placed),
    .completion_release      (completion_release),
    .completion_room         (completion_room),
    .wr_valid                (wr_valid),
    .wr_ready                (wr_ready),
    .wr_addr                 (wr_addr),
    .wr_data                 (wr_data),
    .wr_strb                 (wr_strb)
  );

  logic         cpl_valid;
  logic [127:0] cpl_data;

  ddp_completion u_completion (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .decision_valid           (decision_valid),
    .decision_error           (decision.error),
    .decision_stream          (10'd0),
    .decision_tagged          (decision.is_tagged),
    .decision_last            (decision.last),
    .decision_opcode          (4'd0),
    .decision_completion_word (64'd0),
    .decision_wr_id           (16'd0),
    .segment_finish           (segment_finish),
    .segment_finish_mismatch  (segment_finish_mismatch),
    .segment_finish_placed    (segment_finish_placed),
    .completion_release       (completion_release),
    .completion_room          (completion_room),
    .cpl_valid                (cpl_valid),
    .cpl_ready                (cpl_ready),
    .cpl_data                 (cpl_data)
  );

    // Placement events for the bench
  assign starting = u_place.starting;
  assign no_write_start = u_place.starting && u_place.source_no_write;
  assign drain_first = u_place.active_valid && u_place.active_first && u_place.active_drain;
  assign first_write = u_place.write_issue && u_place.write_first;
  assign write_issue = u_place.write_issue;
  assign finish = u_place.finish;

endmodule
