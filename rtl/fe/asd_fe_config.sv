// FE thresholds and readback

module asd_fe_config (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [7:0]  read_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // THRESHOLD has no field in bits [15:8]
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] stage_word [4],
  input  logic [63:0] rule_value [16],
  input  logic [63:0] rule_mask [16],
  input  logic [1:0]  rule_class [16],
  input  logic [15:0] rule_direction,
  input  logic [15:0] rule_enable,
  output logic [31:0] cfg_rdata,
  output logic [3:0]  threshold_shift [4],
  output logic [3:0]  threshold_multiplier [4],
  output logic [15:0] threshold_offset [4],
  output logic        rules_armed
);

  logic [7:0]  read_address;
  logic [15:0] read_rule;
  logic [4:0]  read_field;
  logic [31:0] read_word;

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
    read_address <= read_addr;
    for (int r = 0; r < 16; r++) begin
      read_rule[r] <= read_addr[7] && (read_addr[6:3] == 4'(r));
    end
    for (int k = 0; k < 5; k++) begin
      read_field[k] <= read_addr[2:0] == 3'(k);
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
