// Transmit feedthrough station

module ddp_tx_station (
  input  logic         clk,
  input  logic [543:0] d,
  output logic [543:0] q_n
);

  logic [543:0] held;

  always_ff @(posedge clk) begin
    held <= d;
  end

  // Give the bus out inverted, as the scan flops' only output does. Two
  // stations in a row restore the polarity with no cell between them.
  assign q_n = ~held;

endmodule
