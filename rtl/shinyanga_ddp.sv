// Shinyanga-DDP top

module shinyanga_ddp #(
  parameter int SLOTS = 16
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         sensor_clk,
  input  logic         sensor_rst_n,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // receive
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic [9:0]   rx_stream,
  input  logic         rx_first,
  input  logic         rx_last,
  input  logic [4:0]   rx_offset,
  input  logic [5:0]   rx_bytes,
  input  logic [15:0]  rx_length,

  // receive-post
  input  logic         post_valid,
  output logic         post_ready,
  input  logic [9:0]   post_index,
  input  logic [127:0] post_data,

  // placement
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [63:0]  wr_addr,
  output logic [255:0] wr_data,
  output logic [31:0]  wr_strb,

  // completion
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,

  // transmit feedthrough
  input  logic [543:0] ft_in,
  output logic [543:0] ft_out,

  // AHB-Lite
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp
);

  // resets
  logic core_rst_n;
  logic ahb_rst_n;
  logic monitor_rst_n;

  ddp_reset_sync u_rst_sync_core (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  ddp_reset_sync u_rst_sync_ahb (
    .clk       (hclk),
    .test_mode (test_mode),
    .rst_n_in  (hresetn),
    .rst_n_out (ahb_rst_n)
  );

  ddp_reset_sync u_rst_sync_sensor (
    .clk       (sensor_clk),
    .test_mode (test_mode),
    .rst_n_in  (sensor_rst_n),
    .rst_n_out (monitor_rst_n)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // front to back
  logic              stage_write;
  logic [6:0]        stage_write_address;
  logic [255:0]      stage_write_data;
  logic [7:0]        stage_read_pointer;
  logic              decision_valid;
  logic              decision_pass;
  logic [3:0]        decision_error;
  logic [9:0]        decision_stream;
  logic              decision_tagged;
  logic              decision_last;
  logic [3:0]        decision_opcode;
  logic [5:0]        decision_payload_offset;
  logic [13:0]       decision_payload_length;
  logic [63:0]       decision_address;
  logic              decision_page_2m;
  logic [3:1][63:12] decision_page_address;
  logic [63:0]       decision_completion_word;
  logic [15:0]       decision_wr_id;
  logic              end_valid;
  logic [6:0]        end_entry;
  logic [13:0]       end_received;
  logic              end_mismatch;
  logic              length_passed;
  logic              retire;
  logic              segment_done;
  logic              placement_hold;
  logic              placement_backed;
  logic              decision_fits;
  logic              decision_shifted;
  logic              lane_hint_valid;
  logic              lane_hint_fits;
  logic              lane_hint_shifted;

  // aligner to tracker and paths
  logic              first_allowed;
  logic              issue_first;
  logic [9:0]        issue_stream;
  logic              segment_open;
  logic              first_waiting;
  logic              table_hold;
  logic              header_valid;
  logic [143:0]      header_data;
  logic [13:0]       header_payload_length;
  logic              header_length_error;
  logic [5:0]        header_payload_offset;

  // check and final stages
  logic [15:0]       check_pd;
  logic [7:0]        check_qn;
  logic [31:0]       check_msn;
  logic [9:0]        check_ring_base;
  logic [9:0]        check_ring_head;
  logic              check_ring_phase;
  logic [9:0]        check_next_head;
  logic              check_next_phase;
  logic [3:0]        tagged_code;
  logic [3:0]        untagged_code;
  logic              lookup_read;
  logic [3:0]        tagged_final_code;
  logic [63:0]       tagged_address;
  logic [63:0]       tagged_completion_word;
  logic [3:0]        untagged_final_code;
  logic [63:0]       untagged_address;
  logic [63:0]       untagged_completion_word;
  logic [4:0]        untagged_next_lane;
  logic              untagged_next_known;

  // table access
  logic              table_request;
  logic              table_write;
  logic [1:0]        table_select;
  logic [9:0]        table_index;
  logic [127:0]      table_wdata;
  logic              table_done;
  logic [127:0]      table_rdata;
  logic              unit_done;
  logic [127:0]      unit_rdata;
  logic              fence_pending;
  logic              context_done;
  logic [127:0]      context_rdata;
  logic              tagged_done;
  logic [127:0]      tagged_rdata;
  logic              descriptor_done;
  logic [127:0]      descriptor_rdata;

  // descriptor writes
  logic              descriptor_request;
  logic              descriptor_write;
  logic              descriptor_table;
  logic [9:0]        descriptor_index;
  logic [127:0]      descriptor_data;
  logic              descriptor_grant;

  ddp_header_align u_align (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .rx_valid              (rx_valid),
    .rx_ready              (rx_ready),
    .rx_data               (rx_data),
    .rx_stream             (rx_stream),
    .rx_first              (rx_first),
    .rx_last               (rx_last),
    .rx_offset             (rx_offset),
    .rx_bytes              (rx_bytes),
    .rx_length             (rx_length),
    .first_allowed         (first_allowed),
    .table_hold            (table_hold),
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

  ddp_segment_tracker #(
    .SLOTS (SLOTS)
  ) u_tracker (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .test_mode                (test_mode),
    .issue_first              (issue_first),
    .issue_stream             (issue_stream),
    .segment_open             (segment_open),
    .first_waiting            (first_waiting),
    .table_hold               (table_hold),
    .first_allowed            (first_allowed),
    .header_valid             (header_valid),
    .header_control           (header_data[15:0]),
    .header_payload_length    (header_payload_length),
    .header_length_error      (header_length_error),
    .header_payload_offset    (header_payload_offset),
    .header_mo_lane           (header_data[140:136]),
    .lane_hint_valid          (lane_hint_valid),
    .lane_hint_fits           (lane_hint_fits),
    .lane_hint_shifted        (lane_hint_shifted),
    .end_valid                (end_valid),
    .end_mismatch             (end_mismatch),
    .check_pd                 (check_pd),
    .check_qn                 (check_qn),
    .check_msn                (check_msn),
    .check_ring_base          (check_ring_base),
    .check_ring_head          (check_ring_head),
    .check_ring_phase         (check_ring_phase),
    .check_next_head          (check_next_head),
    .check_next_phase         (check_next_phase),
    .tagged_code              (tagged_code),
    .untagged_code            (untagged_code),
    .lookup_read              (lookup_read),
    .tagged_final_code        (tagged_final_code),
    .tagged_address           (tagged_address),
    .tagged_completion_word   (tagged_completion_word),
    .untagged_final_code      (untagged_final_code),
    .untagged_address         (untagged_address),
    .untagged_completion_word (untagged_completion_word),
    .untagged_next_lane       (untagged_next_lane),
    .untagged_next_known      (untagged_next_known),
    .decision_valid           (decision_valid),
    .decision_pass            (decision_pass),
    .decision_error           (decision_error),
    .decision_stream          (decision_stream),
    .decision_tagged          (decision_tagged),
    .decision_last            (decision_last),
    .decision_opcode          (decision_opcode),
    .decision_payload_offset  (decision_payload_offset),
    .decision_payload_length  (decision_payload_length),
    .decision_address         (decision_address),
    .decision_completion_word (decision_completion_word),
    .retire                   (retire),
    .segment_done             (segment_done),
    .fence_pending            (fence_pending),
    .context_request          (table_request && table_select == 2'd0),
    .table_write              (table_write),
    .table_index              (table_index),
    .table_wdata              (table_wdata),
    .table_done               (unit_done),
    .context_done             (context_done),
    .context_rdata            (context_rdata)
  );

  ddp_tagged_path u_tagged (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .test_mode              (test_mode),
    .header_valid           (header_valid),
    .header_data            (header_data),
    .header_payload_length  (header_payload_length),
    .check_pd               (check_pd),
    .tagged_code            (tagged_code),
    .lookup_read            (lookup_read),
    .tagged_final_code      (tagged_final_code),
    .tagged_address         (tagged_address),
    .tagged_completion_word (tagged_completion_word),
    .decision_page_2m       (decision_page_2m),
    .decision_page_address  (decision_page_address),
    .table_request          (table_request && (table_select == 2'd1 || table_select == 2'd2)),
    .table_write            (table_write),
    .table_select           (table_select),
    .table_index            (table_index),
    .table_wdata            (table_wdata),
    .table_done             (tagged_done),
    .table_rdata            (tagged_rdata)
  );

  ddp_untagged_path u_untagged (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .test_mode                (test_mode),
    .header_valid             (header_valid),
    .header_data              (header_data),
    .header_payload_length    (header_payload_length),
    .check_qn                 (check_qn),
    .check_msn                (check_msn),
    .check_ring_base          (check_ring_base),
    .check_ring_head          (check_ring_head),
    .check_ring_phase         (check_ring_phase),
    .check_next_head          (check_next_head),
    .check_next_phase         (check_next_phase),
    .untagged_code            (untagged_code),
    .lookup_read              (lookup_read),
    .untagged_final_code      (untagged_final_code),
    .untagged_address         (untagged_address),
    .untagged_completion_word (untagged_completion_word),
    .decision_wr_id           (decision_wr_id),
    .untagged_next_lane       (untagged_next_lane),
    .untagged_next_known      (untagged_next_known),
    .descriptor_request       (descriptor_request),
    .descriptor_write         (descriptor_write),
    .descriptor_table         (descriptor_table),
    .descriptor_index         (descriptor_index),
    .descriptor_data          (descriptor_data),
    .descriptor_grant         (descriptor_grant),
    .table_done               (descriptor_done),
    .table_rdata              (descriptor_rdata)
  );

  ddp_post u_post (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .post_valid         (post_valid),
    .post_ready         (post_ready),
    .post_index         (post_index),
    .post_data          (post_data),
    .table_request      (table_request && table_select == 2'd3),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_wdata        (table_wdata),
    .descriptor_request (descriptor_request),
    .descriptor_write   (descriptor_write),
    .descriptor_table   (descriptor_table),
    .descriptor_index   (descriptor_index),
    .descriptor_data    (descriptor_data),
    .descriptor_grant   (descriptor_grant)
  );

  // Each table answers its own requests, one at a time
  assign unit_done = context_done || tagged_done || descriptor_done;
  assign unit_rdata = ({128{context_done}} & context_rdata) | ({128{tagged_done}} & tagged_rdata) | ({128{descriptor_done}} & descriptor_rdata);

  // Register the answer on its way to the AHB slave, because the table units
  // sit far apart and the multiplexer with its wires needs a cycle of its own
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      table_done <= 1'b0;
    end else begin
      table_done <= unit_done;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_done) begin
      table_rdata <= unit_rdata;
    end
  end

  // back end
  logic              segment_finish;
  logic              segment_finish_mismatch;
  logic [13:0]       segment_finish_placed;
  logic              completion_release;
  logic              completion_room;

  ddp_placement u_placement (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .stage_write             (stage_write),
    .stage_write_address     (stage_write_address),
    .stage_write_data        (stage_write_data),
    .stage_read_pointer      (stage_read_pointer),
    .decision_valid          (decision_valid),
    .decision_pass           (decision_pass),
    .decision_error          (decision_error),
    .decision_tagged         (decision_tagged),
    .decision_last           (decision_last),
    .decision_payload_offset (decision_payload_offset),
    .decision_payload_length (decision_payload_length),
    .decision_address        (decision_address),
    .decision_page_2m        (decision_page_2m),
    .decision_page_address   (decision_page_address),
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

  ddp_completion u_completion (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .decision_valid           (decision_valid),
    .decision_error           (decision_error),
    .decision_stream          (decision_stream),
    .decision_tagged          (decision_tagged),
    .decision_last            (decision_last),
    .decision_opcode          (decision_opcode),
    .decision_completion_word (decision_completion_word),
    .decision_wr_id           (decision_wr_id),
    .segment_finish           (segment_finish),
    .segment_finish_mismatch  (segment_finish_mismatch),
    .segment_finish_placed    (segment_finish_placed),
    .completion_release       (completion_release),
    .completion_room          (completion_room),
    .cpl_valid                (cpl_valid),
    .cpl_ready                (cpl_ready),
    .cpl_data                 (cpl_data)
  );

  // AHB slave and thermal monitor
  logic              control_toggle;
  logic [2:0]        control_held;
  logic              control_seen;
  logic              reading_toggle;
  logic [11:0]       reading_temperature;
  logic [11:0]       reading_voltage;
  logic              monitor_enable;
  logic [1:0]        monitor_average;
  logic [11:0]       monitor_temperature;
  logic [11:0]       monitor_voltage;
  logic              monitor_valid;

  ddp_ahb u_ahb (
    .hclk                (hclk),
    .hrst_n              (ahb_rst_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hrdata              (hrdata),
    .hresp               (hresp),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .sensor_rst_n        (monitor_rst_n),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_select        (table_select),
    .table_index         (table_index),
    .table_wdata         (table_wdata),
    .table_done          (table_done),
    .table_rdata         (table_rdata),
    .fence_pending       (fence_pending),
    .control_toggle      (control_toggle),
    .control_held        (control_held),
    .control_seen        (control_seen),
    .reading_toggle      (reading_toggle),
    .reading_temperature (reading_temperature),
    .reading_voltage     (reading_voltage)
  );

  ddp_sensor_if u_sensor_if (
    .sensor_clk          (sensor_clk),
    .sensor_rst_n        (monitor_rst_n),
    .hrst_n              (ahb_rst_n),
    .control_toggle      (control_toggle),
    .control_held        (control_held),
    .control_seen        (control_seen),
    .monitor_enable      (monitor_enable),
    .monitor_average     (monitor_average),
    .monitor_temperature (monitor_temperature),
    .monitor_voltage     (monitor_voltage),
    .monitor_valid       (monitor_valid),
    .reading_toggle      (reading_toggle),
    .reading_temperature (reading_temperature),
    .reading_voltage     (reading_voltage)
  );

  thermal_monitor u_sensor (
    .clk         (sensor_clk),
    .enable      (monitor_enable),
    .average     (monitor_average),
    .temperature (monitor_temperature),
    .voltage     (monitor_voltage),
    .valid       (monitor_valid)
  );

  // transmit feedthrough
  logic [543:0] ft_middle_n;

  ddp_tx_station u_tx_station_west (
    .clk (clk),
    .d   (ft_in),
    .q_n (ft_middle_n)
  );

  ddp_tx_station u_tx_station_east (
    .clk (clk),
    .d   (ft_middle_n),
    .q_n (ft_out)
  );

endmodule
