// Untagged path

module ddp_untagged_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // header stage
  input  logic         header_valid,
  input  logic [143:0] header_data,
  input  logic [13:0]  header_payload_length,

  // check stage
  input  logic [7:0]   check_qn,
  input  logic [31:0]  check_msn,
  input  logic [9:0]   check_ring_base,
  input  logic [9:0]   check_ring_head,
  input  logic         check_ring_phase,
  input  logic [9:0]   check_next_head,
  input  logic         check_next_phase,
  output logic [3:0]   untagged_code,
  input  logic         lookup_read,

  // final stage
  output logic [3:0]   untagged_final_code,
  output logic [63:0]  untagged_address,
  output logic [63:0]  untagged_completion_word,
  output logic [15:0]  decision_wr_id,
  output logic [4:0]   untagged_next_lane,
  output logic         untagged_next_known,

  // descriptor writes and AHB access, in arrival order
  input  logic         descriptor_request,
  input  logic         descriptor_write,
  input  logic         descriptor_table,
  input  logic [9:0]   descriptor_index,
  input  logic [127:0] descriptor_data,
  output logic         descriptor_grant,
  output logic         table_done,
  output logic [127:0] table_rdata
);

  // header fields, first byte most significant
  logic [31:0] header_qn;
  logic [31:0] header_msn;
  logic [31:0] header_mo;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      header_qn[8*(3-i) +: 8] = header_data[8*(6+i) +: 8];
      header_msn[8*(3-i) +: 8] = header_data[8*(10+i) +: 8];
      header_mo[8*(3-i) +: 8] = header_data[8*(14+i) +: 8];
    end
  end

  // cycles 2 to 4
  logic        stage3_valid;
  logic        stage3_last;
  logic        stage4_last;
  logic        stage5_last;
  logic [31:0] stage3_qn;
  logic [31:0] stage3_msn;
  logic [31:0] stage3_mo;
  logic [13:0] stage3_length;
  logic        stage4_valid;
  logic [31:0] stage4_qn;
  logic [31:0] stage4_msn;
  logic [31:0] stage4_mo;
  logic [13:0] stage4_length;
  logic        stage5_valid;
  logic [31:0] stage5_qn;
  logic [31:0] stage5_msn;
  logic [31:0] stage5_mo;
  logic [13:0] stage5_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage3_valid <= header_valid && !header_data[7];
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_last <= header_data[6];
    stage4_last <= stage3_last;
    stage5_last <= stage4_last;
    stage3_qn <= header_qn;
    stage3_msn <= header_msn;
    stage3_mo <= header_mo;
    stage3_length <= header_payload_length;
    stage4_qn <= stage3_qn;
    stage4_msn <= stage3_msn;
    stage4_mo <= stage3_mo;
    stage4_length <= stage3_length;
    stage5_qn <= stage4_qn;
    stage5_msn <= stage4_msn;
    stage5_mo <= stage4_mo;
    stage5_length <= stage4_length;
  end

  // cycle 5: QN and MSN against the context the check stage took
  always_comb begin
    if (!stage5_valid) begin
      untagged_code = 4'd0;
    end else if (stage5_qn != {24'd0, check_qn}) begin
      untagged_code = 4'd10;
    end else if (stage5_msn != check_msn) begin
      untagged_code = 4'd11;
    end else begin
      untagged_code = 4'd0;
    end
  end

  logic        stage6_valid;
  logic [9:0]  stage6_index;
  logic        stage6_phase;
  logic        stage6_last;
  logic [9:0]  stage6_next_index;
  logic        stage6_next_phase;
  logic [31:0] stage6_msn;
  logic [31:0] stage6_mo;
  logic [32:0] stage6_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage6_index <= check_ring_base + check_ring_head;
    stage6_phase <= check_ring_phase;
    stage6_last <= stage5_last;
    stage6_next_index <= check_ring_base + check_next_head;
    stage6_next_phase <= check_next_phase;
    stage6_msn <= stage5_msn;
    stage6_mo <= stage5_mo;
    stage6_end <= {1'b0, stage5_mo} + {19'd0, stage5_length};
  end

  // cycle 6: descriptor read at the ring head
  // A segment with L set also reads the next head, which always lies in
  // another bank unless the ring holds one descriptor, to find the lane of
  // the next message's buffer.
  logic       descriptor_read;
  logic       next_read;
  logic [1:0] read_bank;
  logic [1:0] next_bank;
  logic [1:0] request_bank;
  logic [3:0] bank_read;
  logic [3:0] bank_next;
  logic [3:0] bank_post;

  assign descriptor_read = stage6_valid && lookup_read;
  assign read_bank = stage6_index[1:0];
  assign next_bank = stage6_next_index[1:0];
  assign next_read = descriptor_read && stage6_last && next_bank != read_bank;
  assign request_bank = descriptor_index[1:0];

  // Let a post or AHB access wait while its bank is read
  assign descriptor_grant = descriptor_request && !bank_read[request_bank];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_next[b] = next_read && next_bank == 2'(b);
      bank_read[b] = (descriptor_read && read_bank == 2'(b)) || bank_next[b];
      bank_post[b] = descriptor_grant && request_bank == 2'(b);
    end
  end

  logic        stage7_valid;
  logic        stage7_read;
  logic [1:0]  stage7_bank;
  logic        stage7_phase;
  logic        stage7_last;
  logic        stage7_next_read;
  logic [1:0]  stage7_next_bank;
  logic        stage7_next_phase;
  logic [31:0] stage7_msn;
  logic [31:0] stage7_mo;
  logic [32:0] stage7_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
      stage7_read <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
      stage7_read <= descriptor_read;
    end
  end

  always_ff @(posedge clk) begin
    stage7_bank <= read_bank;
    stage7_phase <= stage6_phase;
    stage7_last <= stage6_last;
    stage7_next_read <= next_read;
    stage7_next_bank <= next_bank;
    stage7_next_phase <= stage6_next_phase;
    stage7_msn <= stage6_msn;
    stage7_mo <= stage6_mo;
    stage7_end <= stage6_end;
  end

  // cycle 7: descriptor data registered
  logic [127:0] descriptor_data_out [4];
  logic         stage8_valid;
  logic         stage8_read;
  logic         stage8_phase;
  logic [31:0]  stage8_msn;
  logic [31:0]  stage8_mo;
  logic [32:0]  stage8_end;
  logic [127:0] descriptor_entry;
  logic [127:0] next_entry;
  logic [63:0]  descriptor_address;
  logic [31:0]  descriptor_high_next;
  logic [31:0]  descriptor_length;
  logic [15:0]  descriptor_wr_id;
  logic         descriptor_phase;

  assign descriptor_entry = descriptor_data_out[stage7_bank];
  assign next_entry = descriptor_data_out[stage7_next_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage8_valid <= 1'b0;
      stage8_read <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid;
      stage8_read <= stage7_read;
    end
  end

  always_ff @(posedge clk) begin
    stage8_phase <= stage7_phase;
    stage8_msn <= stage7_msn;
    stage8_mo <= stage7_mo;
    stage8_end <= stage7_end;
    descriptor_address <= descriptor_entry[63:0];
    descriptor_high_next <= descriptor_entry[63:32] + 32'd1;
    descriptor_length <= descriptor_entry[95:64];
    descriptor_wr_id <= descriptor_entry[111:96];
    descriptor_phase <= descriptor_entry[127];
  end

  // Lane of the head that the segment leaves, known once that descriptor
  // is posted
  always_ff @(posedge clk) begin
    if (stage7_last) begin
      untagged_next_lane <= next_entry[4:0];
      untagged_next_known <= stage7_next_read && next_entry[127] == stage7_next_phase;
    end else begin
      untagged_next_lane <= descriptor_entry[4:0];
      untagged_next_known <= stage7_read && descriptor_entry[127] == stage7_phase;
    end
  end

  // cycle 8: ring and buffer checks, host address
  logic ring_empty;
  logic buffer_short;

  assign ring_empty = descriptor_phase != stage8_phase;
  assign buffer_short = stage8_end > {1'b0, descriptor_length};

  always_comb begin
    if (!stage8_valid) begin
      untagged_final_code = 4'd0;
    end else if (ring_empty) begin
      untagged_final_code = 4'd13;
    end else if (buffer_short) begin
      untagged_final_code = 4'd14;
    end else begin
      untagged_final_code = 4'd0;
    end
  end

  // Add MO to the low half alone and take the upper half, or the upper half
  // plus one formed a cycle earlier, by its carry, to keep the final stage
  // short
  logic [32:0] address_low;

  assign address_low = {1'b0, descriptor_address[31:0]} + {1'b0, stage8_mo};
  assign untagged_address = {address_low[32] ? descriptor_high_next : descriptor_address[63:32], address_low[31:0]};
  assign untagged_completion_word = {stage8_end[31:0], stage8_msn};

  // Return wr_id 0 unless the descriptor at the head was read, because a
  // tagged segment or a check-stage failure leaves stale bank data behind
  always_ff @(posedge clk) begin
    decision_wr_id <= stage8_read ? descriptor_wr_id : 16'd0;
  end

  // AHB result two cycles after its access
  logic       table_access;
  logic [1:0] table_access_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_access <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_access <= descriptor_grant && descriptor_table;
      table_done <= table_access;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_grant) begin
      table_access_bank <= request_bank;
    end
    if (table_access) begin
      table_rdata <= descriptor_data_out[table_access_bank];
    end
  end

  // descriptor banks
  ddp_sram_256x128 u_descriptor_bank0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .select     (bank_read[0] || bank_post[0]),
    .write      (!bank_read[0] && descriptor_write),
    .address    (bank_next[0] ? stage6_next_index[9:2] : (bank_read[0] ? stage6_index[9:2] : descriptor_index[9:2])),
    .write_data (descriptor_data),
    .read_data  (descriptor_data_out[0])
  );

  ddp_sram_256x128 u_descriptor_bank1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .select     (bank_read[1] || bank_post[1]),
    .write      (!bank_read[1] && descriptor_write),
    .address    (bank_next[1] ? stage6_next_index[9:2] : (bank_read[1] ? stage6_index[9:2] : descriptor_index[9:2])),
    .write_data (descriptor_data),
    .read_data  (descriptor_data_out[1])
  );

  ddp_sram_256x128 u_descriptor_bank2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .select     (bank_read[2] || bank_post[2]),
    .write      (!bank_read[2] && descriptor_write),
    .address    (bank_next[2] ? stage6_next_index[9:2] : (bank_read[2] ? stage6_index[9:2] : descriptor_index[9:2])),
    .write_data (descriptor_data),
    .read_data  (descriptor_data_out[2])
  );

  ddp_sram_256x128 u_descriptor_bank3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .select     (bank_read[3] || bank_post[3]),
    .write      (!bank_read[3] && descriptor_write),
    .address    (bank_next[3] ? stage6_next_index[9:2] : (bank_read[3] ? stage6_index[9:2] : descriptor_index[9:2])),
    .write_data (descriptor_data),
    .read_data  (descriptor_data_out[3])
  );

endmodule
