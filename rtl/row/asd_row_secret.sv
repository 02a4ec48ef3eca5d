// Row secret staging and apply

module asd_row_secret (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stage_write,
  input  logic [1:0]   stage_word,
  input  logic [31:0]  stage_data,
  input  logic         apply,
  output logic [127:0] secret
);

  logic [127:0]     staging;
  logic             secret_clock;

  // Stage one word at a time
  for (genvar word = 0; word < 4; word++) begin : g_staging
    logic        selected;
    logic        value_clock;
    logic [31:0] value;

    assign selected = stage_write && stage_word == 2'(word);

    asd_clock_gate u_gate (
      .clk         (clk),
      .enable      (selected),
      .test_enable (scan_en),
      .force_open  (reset),
      .gated_clk   (value_clock)
    );

    always_ff @(posedge value_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= stage_data;
      end
    end

    assign staging[32 * word +: 32] = value;
  end

  // Apply all words in one cycle
  asd_clock_gate u_secret_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .force_open  (reset),
    .gated_clk   (secret_clock)
  );

  always_ff @(posedge secret_clock) begin
    if (reset) begin
      secret <= '0;
    end else begin
      secret <= staging;
    end
  end

endmodule
