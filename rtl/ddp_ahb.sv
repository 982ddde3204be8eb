// AHB slave and table access

module ddp_ahb (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sensor_rst_n,
  output logic         table_request,
  output logic         table_write,
  output logic [1:0]   table_select,
  output logic [9:0]   table_index,
  output logic [127:0] table_wdata,
  input  logic         table_done,
  input  logic [127:0] table_rdata,
  input  logic         fence_pending,
  output logic         control_toggle,
  output logic [2:0]   control_held,
  input  logic         control_seen,
  input  logic         reading_toggle,
  input  logic [11:0]  reading_temperature,
  input  logic [11:0]  reading_voltage
);

  // Register words (byte offset divided by 4)
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] INDEX_WORD = 10'h004;
  localparam logic [9:0] COMMAND_WORD = 10'h005;
  localparam logic [9:0] DATA0_WORD = 10'h008;
  localparam logic [9:0] DATA1_WORD = 10'h009;
  localparam logic [9:0] DATA2_WORD = 10'h00A;
  localparam logic [9:0] DATA3_WORD = 10'h00B;
  localparam logic [9:0] SENSOR_WORD = 10'h010;

  localparam logic [31:0] BLOCK_ID = 32'h4444_5002;

  typedef enum logic [1:0] {
    IDLE,
    TABLE_LAUNCH,
    TABLE_WAIT,
    ERROR_FIRST
  } state_t;

  // hclk side
  state_t         state;
  logic           core_active;
  logic           fence_seen;
  logic           sensor_active;
  logic           core_open;
  logic           sensor_open;

  logic           accept;
  logic           request_error;
  logic [9:0]     phase_word;
  logic           phase_write;
  logic           phase_error;
  logic [2:0]     record_history;
  logic           record_alive;

  logic           serve;
  logic [9:0]     serve_word;
  logic           serve_write;
  logic           serve_error;
  logic           write_pending;
  logic [31:0]    read_value;
  logic [7:0]     revision;

  logic [2:0]     control;
  logic [2:0]     control_next;
  logic [11:0]    threshold;
  logic [11:0]    threshold_next;
  logic           over_temperature;
  logic [11:0]    index;
  logic [11:0]    index_next;
  logic [127:0]   holding;
  logic [127:0]   holding_next;
  logic [24:0]    sensor;
  logic [24:0]    sensor_next;

  logic           request_toggle;
  logic           launch_write;
  logic [1:0]     launch_select;
  logic [9:0]     launch_index;
  logic [127:0]   launch_data;

  logic           ack_synced;
  logic           ack_delayed;
  logic           ack_seen;
  logic           ack_edge;
  logic           table_read_done;

  logic           control_seen_synced;
  logic           control_send;
  logic [2:0]     control_sent;

  logic           reading_synced;
  logic           reading_ready;
  logic           reading_seen;
  logic           reading_edge;

  // clk side
  logic           ahb_active;
  logic           clk_open;
  logic           request_synced;
  logic           request_ready;
  logic           request_seen;
  logic           take;
  logic           outstanding;
  logic           live;
  logic           ack_toggle;
  logic [127:0]   read_data;

  // Retime the other domains' resets and the fence into hclk
  ddp_sync u_sync_core_reset (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_active)
  );

  ddp_sync u_sync_sensor_reset (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (sensor_rst_n),
    .q     (sensor_active)
  );

  ddp_sync u_sync_fence (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (fence_pending),
    .q     (fence_seen)
  );

  assign core_open = hrst_n & core_active;
  assign sensor_open = hrst_n & sensor_active;

  // Capture the address phase
  assign accept = hready & hsel & htrans[1];
  assign request_error = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  // Sample every cycle, in reset too, so that a transfer met in the
  // reset synchronizer's last cycles is kept and served afterwards.
  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_word <= haddr[11:2];
      phase_write <= hwrite;
      phase_error <= request_error;
    end
  end

  assign record_alive = |record_history;

  // Choose the transfer to serve
  assign serve = record_alive | (accept & (state == IDLE));
  assign serve_word = record_alive ? phase_word : haddr[11:2];
  assign serve_write = record_alive ? phase_write : hwrite;
  assign serve_error = record_alive ? phase_error : request_error;

  // Find the register values after this cycle's write
  assign table_read_done = (state == TABLE_WAIT) & core_active & ack_edge & ~launch_write;

  always_comb begin
    control_next = control;
    threshold_next = threshold;
    index_next = index;
    holding_next = holding;
    sensor_next = sensor;

    if (write_pending) begin
      case (phase_word)
        CONTROL_WORD: begin
          control_next = hwdata[2:0];
          threshold_next = hwdata[15:4];
        end
        INDEX_WORD: index_next = {hwdata[17:16], hwdata[9:0]};
        DATA0_WORD: holding_next[31:0] = hwdata;
        DATA1_WORD: holding_next[63:32] = hwdata;
        DATA2_WORD: holding_next[95:64] = hwdata;
        DATA3_WORD: holding_next[127:96] = hwdata;
        default: ;
      endcase
    end

    if (table_read_done)
      holding_next = read_data;

    if (reading_edge)
      sensor_next = {1'b1, reading_voltage, reading_temperature};
  end

  // Compare the reading with the threshold, both as this cycle's read returns them.
  // A threshold of 0 turns the comparison off.
  assign over_temperature = sensor_next[24] & (threshold_next != '0) & (sensor_next[11:0] >= threshold_next);

  // Drive the revision field, ID bits 7:0, from tie cells of its own, so that a
  // metal change can set a new revision without touching the read logic
  for (genvar i = 0; i < 8; i++) begin : g_revision
    ddp_tie_cell #(
      .VALUE (BLOCK_ID[i])
    ) u_tie (
      .level (revision[i])
    );
  end

  // Read mux
  always_comb begin
    case (serve_word)
      ID_WORD: read_value = {BLOCK_ID[31:8], revision};
      CONTROL_WORD: read_value = {16'b0, threshold_next, 1'b0, control_next};
      STATUS_WORD: read_value = {29'b0, over_temperature, fence_seen, ~core_active};
      INDEX_WORD: read_value = {14'b0, index_next[11:10], 6'b0, index_next[9:0]};
      DATA0_WORD: read_value = holding_next[31:0];
      DATA1_WORD: read_value = holding_next[63:32];
      DATA2_WORD: read_value = holding_next[95:64];
      DATA3_WORD: read_value = holding_next[127:96];
      SENSOR_WORD: read_value = {sensor_next[24], 3'b0, sensor_next[23:12], 4'b0, sensor_next[11:0]};
      default: read_value = '0;
    endcase
  end

  // Transfer state and response
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state <= IDLE;
      hreadyout <= ~(accept | record_history[0] | record_history[1]);
      hresp <= 1'b0;
      hrdata <= '0;
      write_pending <= 1'b0;
      record_history <= {record_history[1:0], accept};
    end else begin
      record_history <= '0;
      write_pending <= 1'b0;
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (serve) begin
            if (serve_error) begin
              hreadyout <= 1'b0;
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else if (serve_write && (serve_word == COMMAND_WORD)) begin
              hreadyout <= 1'b0;
              state <= TABLE_LAUNCH;
            end else begin
              hrdata <= read_value;
              write_pending <= serve_write;
            end
          end
        end
        TABLE_LAUNCH: begin
          if (!core_active) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else begin
            state <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: begin
          if (!core_active) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (ack_edge) begin
            hreadyout <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // Registers
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      control <= '0;
      threshold <= '0;
      index <= '0;
      holding <= '0;
      sensor <= '0;
    end else begin
      control <= control_next;
      threshold <= threshold_next;
      index <= index_next;
      holding <= holding_next;
      sensor <= sensor_next;
    end
  end

  // Send the monitor controls as held data with a toggle. A new value
  // waits until the monitor side has taken the last one, so that it never
  // captures the bits while they change.
  ddp_sync u_sync_control_seen (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (control_seen),
    .q     (control_seen_synced)
  );

  // control_sent follows the monitor side and clears with it, so that the
  // value is sent again after a monitor reset. control_held has no reset,
  // so that it changes only with the toggle and never while the monitor
  // side may be taking it.
  assign control_send = sensor_open & (control_toggle == control_seen_synced) & (control_sent != control);

  always_ff @(posedge hclk) begin
    if (!sensor_open) begin
      control_toggle <= 1'b0;
      control_sent <= '0;
    end else if (control_send) begin
      control_toggle <= ~control_toggle;
      control_sent <= control;
    end
  end

  always_ff @(posedge hclk) begin
    if (control_send)
      control_held <= control;
  end

  // Launch a table access
  always_ff @(posedge hclk) begin
    if (!core_open)
      request_toggle <= 1'b0;
    else if (state == TABLE_LAUNCH)
      request_toggle <= ~request_toggle;
  end

  // Hold the access for the core; no reset, so that a fabric reset
  // cannot change it while the core may still be taking it.
  always_ff @(posedge hclk) begin
    if (state == TABLE_LAUNCH) begin
      launch_write <= hwdata[0];
      launch_select <= index[11:10];
      launch_index <= index[9:0];
      launch_data <= holding;
    end
  end

  // Wait for the core's answer
  ddp_sync u_sync_ack (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  // Delay the answer by one more cycle, so that a core reset seen
  // through u_sync_core_reset always wins over the toggle it clears.
  always_ff @(posedge hclk) begin
    if (!core_open) begin
      ack_delayed <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      ack_delayed <= ack_synced;
      ack_seen <= ack_delayed;
    end
  end

  assign ack_edge = ack_delayed ^ ack_seen;

  // Receive sensor readings
  ddp_sync u_sync_reading (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (reading_toggle),
    .q     (reading_synced)
  );

  // Reopen only once the sender's toggle reads clear
  always_ff @(posedge hclk) begin
    if (!sensor_open)
      reading_ready <= 1'b0;
    else if (!reading_synced)
      reading_ready <= 1'b1;
  end

  always_ff @(posedge hclk) begin
    if (!sensor_open || !reading_ready)
      reading_seen <= 1'b0;
    else
      reading_seen <= reading_synced;
  end

  assign reading_edge = sensor_open & reading_ready & (reading_synced ^ reading_seen);

  // Retime the fabric reset and the request into clk
  ddp_sync u_sync_ahb_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hrst_n),
    .q     (ahb_active)
  );

  ddp_sync u_sync_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_synced)
  );

  assign clk_open = rst_n & ahb_active;

  // Reopen only once the sender's toggle reads clear
  always_ff @(posedge clk) begin
    if (!clk_open)
      request_ready <= 1'b0;
    else if (!request_synced)
      request_ready <= 1'b1;
  end

  assign take = clk_open & request_ready & ~outstanding & (request_synced ^ request_seen);

  always_ff @(posedge clk) begin
    if (!clk_open || !request_ready)
      request_seen <= 1'b0;
    else if (take)
      request_seen <= request_synced;
  end

  // Issue the access to the core
  always_ff @(posedge clk) begin
    if (!rst_n)
      table_request <= 1'b0;
    else
      table_request <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      table_write <= launch_write;
      table_select <= launch_select;
      table_index <= launch_index;
      table_wdata <= launch_data;
    end
  end

  // Track the access until the core answers. A fabric reset abandons
  // it, but the data stay held until table_done.
  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= 1'b0;
    else if (take)
      outstanding <= 1'b1;
    else if (table_done)
      outstanding <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!clk_open)
      live <= 1'b0;
    else if (take)
      live <= 1'b1;
    else if (table_done)
      live <= 1'b0;
  end

  // Return the answer
  always_ff @(posedge clk) begin
    if (!clk_open)
      ack_toggle <= 1'b0;
    else if (table_done && live)
      ack_toggle <= ~ack_toggle;
  end

  always_ff @(posedge clk) begin
    if (table_done && live)
      read_data <= table_rdata;
  end

endmodule
