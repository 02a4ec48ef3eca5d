// FE descriptor classifier

module asd_fe_classifier #(
  parameter bit DIRECTION = 1'b0
) (
  input  logic         clk_core,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         desc_valid,
  input  logic [127:0] desc_host,
  input  logic [63:0]  desc_field,
  input  logic [3:0]   desc_version,
  input  logic [63:0]  rule_value [16],
  input  logic [63:0]  rule_mask [16],
  input  logic [1:0]   rule_class [16],
  input  logic [15:0]  rule_direction,
  input  logic [15:0]  rule_enable,
  output logic         valid,
  output logic [15:0]  match,
  output logic [1:0]   class_copy [16],
  output logic [127:0] host,
  output logic         ipv4
);

  logic         valid_s1;
  logic [127:0] host_s1;
  logic [63:0]  field_s1;
  logic [3:0]   version_s1;
  logic [15:0]  hit;

  // Stage 1: descriptor input register
  always_ff @(posedge clk_core) begin
    if (reset) begin
      valid_s1 <= 1'b0;
    end
    else begin
      valid_s1 <= desc_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    host_s1 <= desc_host;
    field_s1 <= desc_field;
    version_s1 <= desc_version;
  end

  // Compare the field with every rule of this direction
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      hit[r] = valid_s1 && rule_enable[r] && (rule_direction[r] == DIRECTION) && (((field_s1 ^ rule_value[r]) & rule_mask[r]) == 64'd0);
    end
  end

  // Stage 2: match bits
  always_ff @(posedge clk_core) begin
    if (reset) begin
      valid <= 1'b0;
      match <= 16'd0;
    end
    else begin
      valid <= valid_s1;
      match <= hit;
    end
  end

  // Copy every rule's class at the edge that registers its match bit. Class
  // select then never pairs an old match with the class of a newly applied rule.
  always_ff @(posedge clk_core) begin
    class_copy <= rule_class;
  end

  // Carry the host of a valid descriptor
  asd_fe_gated_register #(
    .WIDTH (129)
  ) u_host (
    .clk_core (clk_core),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (valid_s1),
    .d        ({version_s1 == 4'd4, host_s1}),
    .q        ({ipv4, host})
  );

endmodule
