// Bucket age table

module asd_row_age #(
  parameter int BUCKETS = 512
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic                       step,
  input  logic                       write_valid,
  input  logic [$clog2(BUCKETS)-1:0] write_index,
  output logic [BUCKETS-1:0]         expired
);

  localparam int INDEX_BITS = $clog2(BUCKETS);
  localparam int GROUP_BITS = 4;
  localparam int GROUP_SIZE = 1 << GROUP_BITS;
  localparam int GROUPS = BUCKETS / GROUP_SIZE;

  logic [GROUPS-1:0] group_clock;

  // Gate the clock of each group of 16 buckets
  // Ages change only on a clear, an epoch step or a write into the group, so most groups stay still in every cycle.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                        written;
    logic [2 * GROUP_SIZE - 1:0] age;

    assign written = write_valid && write_index[INDEX_BITS-1:GROUP_BITS] == (INDEX_BITS - GROUP_BITS)'(group);

    asd_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || step || written),
      .test_enable (scan_en),
      .force_open  (reset),
      .gated_clk   (group_clock[group])
    );

    // Clear to 2, write to 0, else step towards 2
    always_ff @(posedge group_clock[group]) begin
      for (int slot = 0; slot < GROUP_SIZE; slot++) begin
        if (clear) begin
          age[2 * slot +: 2] <= 2'd2;
        end else if (write_valid && write_index == INDEX_BITS'(GROUP_SIZE * group + slot)) begin
          age[2 * slot +: 2] <= 2'd0;
        end else if (step) begin
          age[2 * slot +: 2] <= (age[2 * slot +: 2] == 2'd0) ? 2'd1 : 2'd2;
        end
      end
    end

    // Mark expired buckets
    // Age 3 is never stored, so bit 1 alone marks age 2.
    for (genvar slot = 0; slot < GROUP_SIZE; slot++) begin : g_slot
      assign expired[GROUP_SIZE * group + slot] = age[2 * slot + 1];
    end
  end

endmodule
