// Row bucket hash

module asd_row_hash #(
  parameter int BUCKETS = 512
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic [127:0]               secret,
  input  logic                       key_valid,
  input  logic [1:0]                 key_class,
  input  logic [7:0]                 key_epoch,
  input  logic [127:0]               key_host,
  output logic                       index_valid,
  output logic [1:0]                 index_class,
  output logic [7:0]                 index_epoch,
  output logic [$clog2(BUCKETS)-1:0] index
);

  localparam int INDEX_BITS = $clog2(BUCKETS);
  localparam int HIGH_BITS = 15;

  // Residues of x^16 to x^30 modulo x^16 + x^5 + x^3 + x^2 + 1
  function automatic logic [16 * HIGH_BITS - 1:0] residues();
    logic [15:0] residue;
    residue = 16'h002D;
    for (int power = 0; power < HIGH_BITS; power++) begin
      residues[16 * power +: 16] = residue;
      residue = {residue[14:0], 1'b0} ^ (residue[15] ? 16'h002D : 16'h0000);
    end
  endfunction

  localparam logic [16 * HIGH_BITS - 1:0] RESIDUES = residues();

  // One bit of the carry-less sum of two products, as a single exclusive-or tree
  function automatic logic pair_product_bit(
    input logic [31:0] secret_pair,
    input logic [31:0] host_pair,
    input int          degree
  );
    logic [31:0] terms;
    terms = '0;
    for (int position = 0; position < 16; position++) begin
      if (degree - position >= 0 && degree - position < 16) begin
        terms[position] = secret_pair[position] & host_pair[degree - position];
        terms[16 + position] = secret_pair[16 + position] & host_pair[16 + degree - position];
      end
    end
    return ^terms;
  endfunction

  logic                             pair_valid;
  logic [1:0]                       pair_class;
  logic [7:0]                       pair_epoch;
  logic [4 * INDEX_BITS - 1:0]      pair_low;
  logic [4 * HIGH_BITS - 1:0]       pair_high;
  logic [4 * INDEX_BITS - 1:0]      pair_low_next;
  logic [4 * HIGH_BITS - 1:0]       pair_high_next;
  logic [INDEX_BITS-1:0]            index_next;
  logic                             pair_clock;
  logic                             index_clock;

  // Multiply and sum in pairs
  // Product bits 15 down to INDEX_BITS never reach the index, so they are not built.
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    for (genvar position = 0; position < INDEX_BITS; position++) begin : g_low
      assign pair_low_next[INDEX_BITS * pair + position] = pair_product_bit(secret[32 * pair +: 32], key_host[32 * pair +: 32], position);
    end

    for (genvar position = 0; position < HIGH_BITS; position++) begin : g_high
      assign pair_high_next[HIGH_BITS * pair + position] = pair_product_bit(secret[32 * pair +: 32], key_host[32 * pair +: 32], 16 + position);
    end
  end

  // Register pair sums
  asd_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .force_open  (reset),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= key_valid;
    end
  end

  always_ff @(posedge pair_clock) begin
    pair_class <= key_class;
    pair_epoch <= key_epoch;
    pair_low <= pair_low_next;
    pair_high <= pair_high_next;
  end

  // Sum pairs and reduce in one tree per index bit
  for (genvar position = 0; position < INDEX_BITS; position++) begin : g_index
    logic [4 + 4 * HIGH_BITS - 1:0] terms;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      assign terms[pair] = pair_low[INDEX_BITS * pair + position];

      for (genvar power = 0; power < HIGH_BITS; power++) begin : g_power
        assign terms[4 + HIGH_BITS * pair + power] = pair_high[HIGH_BITS * pair + power] & RESIDUES[16 * power + position];
      end
    end

    assign index_next[position] = ^terms;
  end

  // Register index
  asd_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .force_open  (reset),
    .gated_clk   (index_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= pair_valid;
    end
  end

  always_ff @(posedge index_clock) begin
    index_class <= pair_class;
    index_epoch <= pair_epoch;
    index <= index_next;
  end

endmodule
