// FE gated data register

module asd_fe_gated_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk_core,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clock;

  // Gate the clock of the whole word
  asd_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (enable),
    .test_enable (scan_en),
    .force_open  (reset),
    .gated_clk   (gated_clock)
  );

  // The word has no reset, because its own valid bit qualifies it in every stage.
  always_ff @(posedge gated_clock) begin
    q <= d;
  end

endmodule
