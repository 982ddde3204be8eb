// Tie cell

module ddp_tie_cell #(
  parameter logic VALUE = 1'b0
) (
  output logic level
);

  // Give both arms one block name, so that the cell's path stays true when a
  // metal change swaps its master
  if (VALUE) begin : g_value
    TIEHIx1_ASAP7_75t_R u_cell (
      .H (level)
    );
  end else begin : g_value
    TIELOx1_ASAP7_75t_R u_cell (
      .L (level)
    );
  end

endmodule
