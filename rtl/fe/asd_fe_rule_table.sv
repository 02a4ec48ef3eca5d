// FE rule table

module asd_fe_rule_table (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] stage_word [4],
  output logic [63:0] rule_value [16],
  output logic [63:0] rule_mask [16],
  output logic [1:0]  rule_class [16],
  output logic [15:0] rule_direction,
  output logic [15:0] rule_enable
);

  // Staging words
  for (genvar w = 0; w < 4; w++) begin : g_stage
    logic        select;
    logic        gated_clock;
    logic [31:0] word;

    // Decode RULE_STAGE[w]
    assign select = cfg_write && (cfg_addr == 8'(w));

    asd_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (select),
      .test_enable (scan_en),
      .force_open  (reset),
      .gated_clk   (gated_clock)
    );

    // Keep the word apart from the other table's
    (* keep *)
    always_ff @(posedge gated_clock) begin
      if (reset) begin
        word <= 32'd0;
      end
      else begin
        word <= cfg_wdata;
      end
    end

    assign stage_word[w] = word;
  end

  // Rule entries
  for (genvar r = 0; r < 16; r++) begin : g_rule
    logic apply;

    // Decode RULE_CONTROL[r]
    assign apply = cfg_write && (cfg_addr == {1'b1, 4'(r), 3'd4});

    asd_fe_rule u_rule (
      .clk_core          (clk_core),
      .reset             (reset),
      .scan_en           (scan_en),
      .apply             (apply),
      .stage_value       ({stage_word[1], stage_word[0]}),
      .stage_mask        ({stage_word[3], stage_word[2]}),
      .control_class     (cfg_wdata[5:4]),
      .control_direction (cfg_wdata[1]),
      .control_enable    (cfg_wdata[0]),
      .value             (rule_value[r]),
      .mask              (rule_mask[r]),
      .rule_class        (rule_class[r]),
      .direction         (rule_direction[r]),
      .enable            (rule_enable[r])
    );
  end

endmodule
