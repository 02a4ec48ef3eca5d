// Bucket read with write bypass

module asd_row_read #(
  parameter int BUCKETS = 512
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            clear,
  input  logic                            read_valid,
  input  logic [1:0]                      read_class,
  input  logic [7:0]                      read_epoch,
  input  logic [$clog2(BUCKETS)-1:0]      read_index,
  input  logic [BUCKETS-1:0]              expired,
  input  logic [BUCKETS / 2 - 1:0]        bank_data,
  input  logic                            pending_valid,
  input  logic [$clog2(BUCKETS)-1:0]      pending_index,
  input  logic                            w1_valid,
  input  logic [$clog2(BUCKETS)-1:0]      w1_index,
  input  logic [63:0]                     w1_word,
  input  logic [63:0]                     w2_word,
  output logic                            event_valid,
  output logic [1:0]                      event_class,
  output logic [7:0]                      event_epoch,
  output logic [$clog2(BUCKETS)-1:0]      event_index,
  output logic [63:0]                     word,
  output logic                            word_expired
);

  localparam int INDEX_BITS = $clog2(BUCKETS);
  localparam int BANKS = BUCKETS / 128;
  localparam int BANK_BITS = INDEX_BITS - 7;

  logic             take_w1_next;
  logic             take_w2_next;
  logic [BANKS-1:0] take_bank_next;
  logic             expired_next;
  logic             cleared;
  logic             take_w1;
  logic             take_w2;
  logic [BANKS-1:0] take_bank;
  logic             event_clock;

  // Compare with the two writes the macro read misses
  // The pending event enters W1 at the read edge and the W1 word is written at that same edge, after the read.
  assign take_w1_next = pending_valid && pending_index == read_index;
  assign take_w2_next = !take_w1_next && w1_valid && w1_index == read_index;

  // Expire words that hold counts from before a clear
  // A read at the clear's edge still sees the old ages, and the W2 word of the next read was
  // counted from a read before the clear, so both read as expired. The W1 word of the next read
  // comes from the read at the clear's edge and is kept.
  always_ff @(posedge clk) begin
    cleared <= clear;
  end

  assign expired_next = clear || (!take_w1_next && (take_w2_next ? cleared : expired[read_index]));

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign take_bank_next[bank] = !take_w1_next && !take_w2_next && read_index[INDEX_BITS-1:7] == BANK_BITS'(bank);
  end

  // Register the event beside the macro read
  asd_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .force_open  (reset),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= read_valid;
    end
  end

  always_ff @(posedge event_clock) begin
    event_class <= read_class;
    event_epoch <= read_epoch;
    event_index <= read_index;
    take_w1 <= take_w1_next;
    take_w2 <= take_w2_next;
    take_bank <= take_bank_next;
    word_expired <= expired_next;
  end

  // Select the newest copy of the word
  always_comb begin
    word = ({64{take_w1}} & w1_word) | ({64{take_w2}} & w2_word);
    for (int bank = 0; bank < BANKS; bank++) begin
      word = word | ({64{take_bank[bank]}} & bank_data[64 * bank +: 64]);
    end
  end

endmodule
