// Clock gate wrapper

module asd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic force_open,
  output logic gated_clk
);

  // Open the gate while the domain is in reset, so gated registers take their reset value.
  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable | force_open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
