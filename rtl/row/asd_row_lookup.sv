// Egress lookup for ingress events

module asd_row_lookup #(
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
  output logic [13:0]                     estimate
);

  logic        event_valid;
  logic [1:0]  event_class;
  logic [7:0]  event_epoch;
  logic [63:0] word;
  logic        word_expired;
  logic [13:0] count;
  logic [7:0]  elapsed;
  logic        live;
  logic        estimate_clock;

  // Read copy B with the egress pipeline's bypass
  asd_row_read #(
    .BUCKETS (BUCKETS)
  ) u_read (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .clear         (clear),
    .read_valid    (read_valid),
    .read_class    (read_class),
    .read_epoch    (read_epoch),
    .read_index    (read_index),
    .expired       (expired),
    .bank_data     (bank_data),
    .pending_valid (pending_valid),
    .pending_index (pending_index),
    .w1_valid      (w1_valid),
    .w1_index      (w1_index),
    .w1_word       (w1_word),
    .w2_word       (w2_word),
    .event_valid   (event_valid),
    .event_class   (event_class),
    .event_epoch   (event_epoch),
    .event_index   (),
    .word          (word),
    .word_expired  (word_expired)
  );

  // Decay the class count to the event's epoch
  assign count = word[14 * event_class +: 14];
  assign elapsed = event_epoch - word[63:56];
  assign live = !word_expired && elapsed < 8'd14;

  // Register the estimate with W1
  asd_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (event_valid),
    .test_enable (scan_en),
    .force_open  (reset),
    .gated_clk   (estimate_clock)
  );

  always_ff @(posedge estimate_clock) begin
    estimate <= live ? count >> elapsed[3:0] : 14'd0;
  end

endmodule
