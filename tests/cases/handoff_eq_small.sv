// Small design for the hand-off equivalence self-test
module shinyanga_ddp (
  input  logic       clk,
  input  logic       hclk,
  input  logic       sensor_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic       data_in,
  output logic       data_out
);

  logic held;

  always_ff @(posedge clk) begin
    held <= data_in;
  end

  assign data_out = held;
  assign scan_out = 8'd0;

endmodule
