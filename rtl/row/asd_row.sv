// Count-min row

module asd_row #(
  parameter int BUCKETS = 512
) (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [7:0]   key_epoch,
  input  logic         key_ig_valid,
  input  logic [1:0]   key_ig_class,
  input  logic [127:0] key_ig_host,
  input  logic         key_eg_valid,
  input  logic [1:0]   key_eg_class,
  input  logic [127:0] key_eg_host,
  output logic [13:0]  est_ig_count,
  output logic [13:0]  est_eg_count,
  input  logic         cfg_stage_write,
  input  logic [1:0]   cfg_stage_word,
  input  logic [31:0]  cfg_wdata,
  input  logic         cfg_apply
);

  localparam int INDEX_BITS = $clog2(BUCKETS);
  localparam int BANKS = BUCKETS / 128;

  logic                        reset;
  logic                        stage_write;
  logic [1:0]                  stage_word;
  logic [31:0]                 stage_data;
  logic                        apply;
  logic                        stage_clock;
  logic [127:0]                secret;

  logic [7:0]                  epoch;
  logic [1:0]                  epoch_quarter;
  logic                        epoch_step;
  logic                        ages_clear;

  logic                        ig_valid;
  logic [1:0]                  ig_class;
  logic [127:0]                ig_host;
  logic                        ig_key_clock;
  logic                        eg_valid;
  logic [1:0]                  eg_class;
  logic [127:0]                eg_host;
  logic                        eg_key_clock;

  logic                        ig_read_valid;
  logic [1:0]                  ig_read_class;
  logic [7:0]                  ig_read_epoch;
  logic [INDEX_BITS-1:0]       ig_read_index;
  logic                        eg_read_valid;
  logic [1:0]                  eg_read_class;
  logic [7:0]                  eg_read_epoch;
  logic [INDEX_BITS-1:0]       eg_read_index;

  logic [64 * BANKS - 1:0]     ig_bank_data;
  logic [64 * BANKS - 1:0]     eg_a_bank_data;
  logic [64 * BANKS - 1:0]     eg_b_bank_data;
  logic [BUCKETS-1:0]          ig_expired;
  logic [BUCKETS-1:0]          eg_expired;

  logic                        ig_event_valid;
  logic [INDEX_BITS-1:0]       ig_event_index;
  logic                        ig_w1_valid;
  logic [1:0]                  ig_w1_class;
  logic [INDEX_BITS-1:0]       ig_w1_index;
  logic [63:0]                 ig_w1_word;
  logic                        eg_event_valid;
  logic [INDEX_BITS-1:0]       eg_event_index;
  logic                        eg_w1_valid;
  logic [INDEX_BITS-1:0]       eg_w1_index;
  logic [63:0]                 eg_w1_word;
  logic [63:0]                 eg_w2_word;

  logic [13:0]                 eg_estimate;
  logic                        estimate_clock;

  // Register reset on entry
  always_ff @(posedge clk_core) begin
    reset <= core_reset;
  end

  // Register configuration on entry
  asd_clock_gate u_stage_gate (
    .clk         (clk_core),
    .enable      (cfg_stage_write),
    .test_enable (scan_en),
    .force_open  (reset),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      stage_write <= 1'b0;
      apply <= 1'b0;
    end else begin
      stage_write <= cfg_stage_write;
      apply <= cfg_apply;
    end
  end

  always_ff @(posedge stage_clock) begin
    stage_word <= cfg_stage_word;
    stage_data <= cfg_wdata;
  end

  // Stage and apply the secret
  asd_row_secret u_secret (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_write (stage_write),
    .stage_word  (stage_word),
    .stage_data  (stage_data),
    .apply       (apply),
    .secret      (secret)
  );

  // Register keys on entry
  asd_clock_gate u_ig_key_gate (
    .clk         (clk_core),
    .enable      (key_ig_valid),
    .test_enable (scan_en),
    .force_open  (reset),
    .gated_clk   (ig_key_clock)
  );

  asd_clock_gate u_eg_key_gate (
    .clk         (clk_core),
    .enable      (key_eg_valid),
    .test_enable (scan_en),
    .force_open  (reset),
    .gated_clk   (eg_key_clock)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      ig_valid <= 1'b0;
      eg_valid <= 1'b0;
    end else begin
      ig_valid <= key_ig_valid;
      eg_valid <= key_eg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    epoch <= key_epoch;
  end

  always_ff @(posedge ig_key_clock) begin
    ig_class <= key_ig_class;
    ig_host <= key_ig_host;
  end

  always_ff @(posedge eg_key_clock) begin
    eg_class <= key_eg_class;
    eg_host <= key_eg_host;
  end

  // Detect the 64-epoch step
  // The ages step one edge after bits [7:6] of the registered epoch change. The step fans out to every age flip-flop, so it starts from two registers and not from the key pins.
  always_ff @(posedge clk_core) begin
    epoch_quarter <= epoch[7:6];
  end

  assign epoch_step = epoch[7:6] != epoch_quarter;
  assign ages_clear = reset || apply;

  // Hash both keys
  asd_row_hash #(
    .BUCKETS (BUCKETS)
  ) u_ig_hash (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .secret      (secret),
    .key_valid   (ig_valid),
    .key_class   (ig_class),
    .key_epoch   (epoch),
    .key_host    (ig_host),
    .index_valid (ig_read_valid),
    .index_class (ig_read_class),
    .index_epoch (ig_read_epoch),
    .index       (ig_read_index)
  );

  asd_row_hash #(
    .BUCKETS (BUCKETS)
  ) u_eg_hash (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .secret      (secret),
    .key_valid   (eg_valid),
    .key_class   (eg_class),
    .key_epoch   (epoch),
    .key_host    (eg_host),
    .index_valid (eg_read_valid),
    .index_class (eg_read_class),
    .index_epoch (eg_read_epoch),
    .index       (eg_read_index)
  );

  // Ingress array and its update
  asd_row_array #(
    .BUCKETS (BUCKETS)
  ) u_ig_array (
    .clk         (clk_core),
    .read_valid  (ig_read_valid),
    .read_index  (ig_read_index),
    .bank_data   (ig_bank_data),
    .write_valid (ig_w1_valid),
    .write_index (ig_w1_index),
    .write_word  (ig_w1_word)
  );

  asd_row_age #(
    .BUCKETS (BUCKETS)
  ) u_ig_age (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .clear       (ages_clear),
    .step        (epoch_step),
    .write_valid (ig_event_valid),
    .write_index (ig_event_index),
    .expired     (ig_expired)
  );

  asd_row_update #(
    .BUCKETS (BUCKETS)
  ) u_ig_update (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .clear       (ages_clear),
    .read_valid  (ig_read_valid),
    .read_class  (ig_read_class),
    .read_epoch  (ig_read_epoch),
    .read_index  (ig_read_index),
    .expired     (ig_expired),
    .bank_data   (ig_bank_data),
    .event_valid (ig_event_valid),
    .event_index (ig_event_index),
    .w1_valid    (ig_w1_valid),
    .w1_class    (ig_w1_class),
    .w1_index    (ig_w1_index),
    .w1_word     (ig_w1_word),
    .w2_word     ()
  );

  // Egress copies and their update
  asd_row_array #(
    .BUCKETS (BUCKETS)
  ) u_eg_a_array (
    .clk         (clk_core),
    .read_valid  (eg_read_valid),
    .read_index  (eg_read_index),
    .bank_data   (eg_a_bank_data),
    .write_valid (eg_w1_valid),
    .write_index (eg_w1_index),
    .write_word  (eg_w1_word)
  );

  asd_row_array #(
    .BUCKETS (BUCKETS)
  ) u_eg_b_array (
    .clk         (clk_core),
    .read_valid  (ig_read_valid),
    .read_index  (ig_read_index),
    .bank_data   (eg_b_bank_data),
    .write_valid (eg_w1_valid),
    .write_index (eg_w1_index),
    .write_word  (eg_w1_word)
  );

  asd_row_age #(
    .BUCKETS (BUCKETS)
  ) u_eg_age (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .clear       (ages_clear),
    .step        (epoch_step),
    .write_valid (eg_event_valid),
    .write_index (eg_event_index),
    .expired     (eg_expired)
  );

  asd_row_update #(
    .BUCKETS (BUCKETS)
  ) u_eg_update (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .clear       (ages_clear),
    .read_valid  (eg_read_valid),
    .read_class  (eg_read_class),
    .read_epoch  (eg_read_epoch),
    .read_index  (eg_read_index),
    .expired     (eg_expired),
    .bank_data   (eg_a_bank_data),
    .event_valid (eg_event_valid),
    .event_index (eg_event_index),
    .w1_valid    (eg_w1_valid),
    .w1_class    (),
    .w1_index    (eg_w1_index),
    .w1_word     (eg_w1_word),
    .w2_word     (eg_w2_word)
  );

  // Look up copy B for each ingress event
  // The egress event of the same cycle is one stage behind at the read edge, so it is never seen.
  asd_row_lookup #(
    .BUCKETS (BUCKETS)
  ) u_lookup (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .clear         (ages_clear),
    .read_valid    (ig_read_valid),
    .read_class    (ig_read_class),
    .read_epoch    (ig_read_epoch),
    .read_index    (ig_read_index),
    .expired       (eg_expired),
    .bank_data     (eg_b_bank_data),
    .pending_valid (eg_event_valid),
    .pending_index (eg_event_index),
    .w1_valid      (eg_w1_valid),
    .w1_index      (eg_w1_index),
    .w1_word       (eg_w1_word),
    .w2_word       (eg_w2_word),
    .estimate      (eg_estimate)
  );

  // Register estimates at the output
  asd_clock_gate u_estimate_gate (
    .clk         (clk_core),
    .enable      (ig_w1_valid),
    .test_enable (scan_en),
    .force_open  (reset),
    .gated_clk   (estimate_clock)
  );

  always_ff @(posedge estimate_clock) begin
    est_ig_count <= ig_w1_word[14 * ig_w1_class +: 14];
    est_eg_count <= eg_estimate;
  end

  // Tie scan outputs until the chains are stitched
  assign scan_out = 4'b0000;

endmodule
