// FE event delay line

module asd_fe_delay_line #(
  parameter int DEPTH = 1,
  parameter int VALID_WIDTH = 1,
  parameter int MATCHED_WIDTH = 1
) (
  input  logic                     clk_core,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     valid_in,
  input  logic                     matched_in,
  input  logic [VALID_WIDTH-1:0]   valid_data_in,
  input  logic [MATCHED_WIDTH-1:0] matched_data_in,
  output logic                     valid_out,
  output logic                     matched_out,
  output logic [VALID_WIDTH-1:0]   valid_data_out,
  output logic [MATCHED_WIDTH-1:0] matched_data_out
);

  logic                     valid [DEPTH+1];
  logic                     matched [DEPTH+1];
  logic [VALID_WIDTH-1:0]   valid_data [DEPTH+1];
  logic [MATCHED_WIDTH-1:0] matched_data [DEPTH+1];

  assign valid[0] = valid_in;
  assign matched[0] = matched_in;
  assign valid_data[0] = valid_data_in;
  assign matched_data[0] = matched_data_in;

  // Delay stages
  for (genvar i = 0; i < DEPTH; i++) begin : g_stage
    logic valid_stage;
    logic matched_stage;

    always_ff @(posedge clk_core) begin
      if (reset) begin
        valid_stage <= 1'b0;
        matched_stage <= 1'b0;
      end
      else begin
        valid_stage <= valid[i];
        matched_stage <= matched[i];
      end
    end

    // Move data only with a valid or matched event
    asd_fe_gated_register #(
      .WIDTH (VALID_WIDTH)
    ) u_valid_data (
      .clk_core (clk_core),
      .reset    (reset),
      .scan_en  (scan_en),
      .enable   (valid[i]),
      .d        (valid_data[i]),
      .q        (valid_data[i+1])
    );

    asd_fe_gated_register #(
      .WIDTH (MATCHED_WIDTH)
    ) u_matched_data (
      .clk_core (clk_core),
      .reset    (reset),
      .scan_en  (scan_en),
      .enable   (matched[i]),
      .d        (matched_data[i]),
      .q        (matched_data[i+1])
    );

    assign valid[i+1] = valid_stage;
    assign matched[i+1] = matched_stage;
  end

  assign valid_out = valid[DEPTH];
  assign matched_out = matched[DEPTH];
  assign valid_data_out = valid_data[DEPTH];
  assign matched_data_out = matched_data[DEPTH];

endmodule
