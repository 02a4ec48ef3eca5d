// FE rule store

module asd_fe_rule_store (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic [63:0] rule_value [16],
  output logic [63:0] rule_mask [16],
  output logic [1:0]  rule_class [16],
  output logic [15:0] rule_direction,
  output logic [15:0] rule_enable,
  output logic [3:0]  threshold_shift [4],
  output logic [3:0]  threshold_multiplier [4],
  output logic [15:0] threshold_offset [4],
  output logic        rules_armed
);

  logic [31:0] stage_word [4];
  logic [7:0]  read_address;
  logic [15:0] read_rule;
  logic [4:0]  read_field;
  logic [31:0] read_word;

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

  // Class thresholds
  for (genvar c = 0; c < 4; c++) begin : g_threshold
    logic        select;
    logic        gated_clock;
    logic [3:0]  shift;
    logic [3:0]  multiplier;
    logic [15:0] offset;

    // Decode THRESHOLD[c]
    assign select = cfg_write && (cfg_addr == 8'(16 + c));

    asd_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (select),
      .test_enable (scan_en),
      .force_open  (reset),
      .gated_clk   (gated_clock)
    );

    // Reset to M = 15 and OFFSET = 65535, which never flags
    always_ff @(posedge gated_clock) begin
      if (reset) begin
        shift <= 4'd0;
        multiplier <= 4'd15;
        offset <= 16'hffff;
      end
      else begin
        shift <= cfg_wdata[3:0];
        multiplier <= cfg_wdata[7:4];
        offset <= cfg_wdata[31:16];
      end
    end

    assign threshold_shift[c] = shift;
    assign threshold_multiplier[c] = multiplier;
    assign threshold_offset[c] = offset;
  end

  // Armed flag
  always_ff @(posedge clk_core) begin
    if (reset) begin
      rules_armed <= 1'b0;
    end
    else begin
      rules_armed <= |rule_enable;
    end
  end

  // Register the read address with the rule and word decoded, to cut the depth
  // and fanout of the read select that follows
  always_ff @(posedge clk_core) begin
    read_address <= cfg_addr;
    for (int r = 0; r < 16; r++) begin
      read_rule[r] <= cfg_addr[7] && (cfg_addr[6:3] == 4'(r));
    end
    for (int k = 0; k < 5; k++) begin
      read_field[k] <= cfg_addr[2:0] == 3'(k);
    end
  end

  // Select the read word
  always_comb begin
    read_word = 32'd0;
    for (int r = 0; r < 16; r++) begin
      read_word = read_word | ({32{read_rule[r] && read_field[0]}} & rule_value[r][31:0]);
      read_word = read_word | ({32{read_rule[r] && read_field[1]}} & rule_value[r][63:32]);
      read_word = read_word | ({32{read_rule[r] && read_field[2]}} & rule_mask[r][31:0]);
      read_word = read_word | ({32{read_rule[r] && read_field[3]}} & rule_mask[r][63:32]);
      read_word = read_word | ({32{read_rule[r] && read_field[4]}} & {26'd0, rule_class[r], 2'd0, rule_direction[r], rule_enable[r]});
    end
    if (read_address[7:2] == 6'd0) begin
      read_word = stage_word[read_address[1:0]];
    end
    if (read_address[7:2] == 6'd4) begin
      read_word = {threshold_offset[read_address[1:0]], 8'd0, threshold_multiplier[read_address[1:0]], threshold_shift[read_address[1:0]]};
    end
  end

  // Register the read data
  always_ff @(posedge clk_core) begin
    cfg_rdata <= read_word;
  end

endmodule
