// Metal revision, ID[7:0]
// Each bit has a kit tie cell of each polarity, named u_hi and u_lo, and takes its value from
// one of them. The other one stands beside it with its output open, so that a change of the
// metal layers alone moves the bit's net from one cell to the other and the base layers stay
// as they are. Synthesis and layout keep both cells (doc/plan.rst, "Metal revision").
module fct_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_hi (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_lo (
      .L (low)
    );

    assign revision[b] = REVISION[b] ? high : low;
  end

endmodule
