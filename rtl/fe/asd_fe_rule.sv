// FE rule entry

module asd_fe_rule (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        apply,
  input  logic [63:0] stage_value,
  input  logic [63:0] stage_mask,
  input  logic [1:0]  control_class,
  input  logic        control_direction,
  input  logic        control_enable,
  output logic [63:0] value,
  output logic [63:0] mask,
  output logic [1:0]  rule_class,
  output logic        direction,
  output logic        enable
);

  logic gated_clock;

  // Gate the entry clock
  asd_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (apply),
    .test_enable (scan_en),
    .force_open  (reset),
    .gated_clk   (gated_clock)
  );

  // Copy staging and control in one cycle. Keep the flops, because synthesis
  // would otherwise merge them with the identical entry of the other table.
  (* keep *)
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      value <= 64'd0;
      mask <= 64'd0;
      rule_class <= 2'd0;
      direction <= 1'b0;
      enable <= 1'b0;
    end
    else begin
      value <= stage_value;
      mask <= stage_mask;
      rule_class <= control_class;
      direction <= control_direction;
      enable <= control_enable;
    end
  end

endmodule
