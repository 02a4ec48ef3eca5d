// Bucket update pipeline

module asd_row_update #(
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
  output logic                            event_valid,
  output logic [$clog2(BUCKETS)-1:0]      event_index,
  output logic                            w1_valid,
  output logic [1:0]                      w1_class,
  output logic [$clog2(BUCKETS)-1:0]      w1_index,
  output logic [63:0]                     w1_word,
  output logic [63:0]                     w2_word
);

  logic [1:0]       event_class;
  logic [7:0]       event_epoch;
  logic [63:0]      word;
  logic             word_expired;
  logic [7:0]       elapsed;
  logic             live;
  logic [55:0]      decayed;
  logic [13:0]      counted;
  logic [13:0]      incremented;
  logic [55:0]      count_next;
  logic             w1_clock;
  logic             w2_clock;

  // Read the bucket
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
    .pending_valid (event_valid),
    .pending_index (event_index),
    .w1_valid      (w1_valid),
    .w1_index      (w1_index),
    .w1_word       (w1_word),
    .w2_word       (w2_word),
    .event_valid   (event_valid),
    .event_class   (event_class),
    .event_epoch   (event_epoch),
    .event_index   (event_index),
    .word          (word),
    .word_expired  (word_expired)
  );

  // Decay to the event's epoch
  assign elapsed = event_epoch - word[63:56];
  assign live = !word_expired && elapsed < 8'd14;

  for (genvar class_index = 0; class_index < 4; class_index++) begin : g_decay
    assign decayed[14 * class_index +: 14] = live ? word[14 * class_index +: 14] >> elapsed[3:0] : 14'd0;
  end

  // Count the event, saturating
  // The class count is taken from the raw word and the expiry is applied after the increment, so the stamp compare runs beside the shift and the adder rather than in front of them.
  assign counted = word[14 * event_class +: 14] >> elapsed[3:0];
  assign incremented = !live ? 14'd1 : (counted == 14'h3FFF) ? counted : counted + 14'd1;

  for (genvar class_index = 0; class_index < 4; class_index++) begin : g_count
    assign count_next[14 * class_index +: 14] = (event_class == 2'(class_index)) ? incremented : decayed[14 * class_index +: 14];
  end

  // Register W1
  asd_clock_gate u_w1_gate (
    .clk         (clk),
    .enable      (event_valid),
    .test_enable (scan_en),
    .force_open  (reset),
    .gated_clk   (w1_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= event_valid;
    end
  end

  always_ff @(posedge w1_clock) begin
    w1_class <= event_class;
    w1_index <= event_index;
    w1_word <= {event_epoch, count_next};
  end

  // Move W1 to W2 at the write edge
  asd_clock_gate u_w2_gate (
    .clk         (clk),
    .enable      (w1_valid),
    .test_enable (scan_en),
    .force_open  (reset),
    .gated_clk   (w2_clock)
  );

  always_ff @(posedge w2_clock) begin
    w2_word <= w1_word;
  end

endmodule
