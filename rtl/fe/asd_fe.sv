// FE partition

module asd_fe (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan ports are stitched after placement, and FE has no test-mode logic
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         ig_desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Header bits [51:0] and the egress tag are not read
  input  logic [255:0] ig_desc_header,
  input  logic         eg_desc_valid,
  input  logic [255:0] eg_desc_header,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         fl_valid,
  output logic         fl_flag,
  output logic [1:0]   fl_class,
  output logic [7:0]   fl_tag,
  output logic [7:0]   key0_epoch,
  output logic         key0_ig_valid,
  output logic [1:0]   key0_ig_class,
  output logic [127:0] key0_ig_host,
  output logic         key0_eg_valid,
  output logic [1:0]   key0_eg_class,
  output logic [127:0] key0_eg_host,
  output logic [7:0]   key1_epoch,
  output logic         key1_ig_valid,
  output logic [1:0]   key1_ig_class,
  output logic [127:0] key1_ig_host,
  output logic         key1_eg_valid,
  output logic [1:0]   key1_eg_class,
  output logic [127:0] key1_eg_host,
  output logic [7:0]   key2_epoch,
  output logic         key2_ig_valid,
  output logic [1:0]   key2_ig_class,
  output logic [127:0] key2_ig_host,
  output logic         key2_eg_valid,
  output logic [1:0]   key2_eg_class,
  output logic [127:0] key2_eg_host,
  output logic [7:0]   key3_epoch,
  output logic         key3_ig_valid,
  output logic [1:0]   key3_ig_class,
  output logic [127:0] key3_ig_host,
  output logic         key3_eg_valid,
  output logic [1:0]   key3_eg_class,
  output logic [127:0] key3_eg_host,
  input  logic [13:0]  est0_ig_count,
  input  logic [13:0]  est1_ig_count,
  input  logic [13:0]  est2_ig_count,
  input  logic [13:0]  est3_ig_count,
  input  logic [13:0]  est0_eg_count,
  input  logic [13:0]  est1_eg_count,
  input  logic [13:0]  est2_eg_count,
  input  logic [13:0]  est3_eg_count,
  input  logic [7:0]   epoch,
  input  logic [3:0]   row_warming,
  output logic         rules_armed,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         ev_ig_valid,
  output logic         ev_ig_matched,
  output logic [1:0]   ev_ig_class,
  output logic         ev_eg_valid,
  output logic         ev_eg_matched,
  output logic [1:0]   ev_eg_class,
  output logic         rec_valid,
  output logic [175:0] rec_data
);

  logic         reset;

  /* verilator lint_off UNUSEDSIGNAL */
  // Staging words are read back from the egress table
  logic [31:0]  ig_stage_word [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  ig_rule_value [16];
  logic [63:0]  ig_rule_mask [16];
  logic [1:0]   ig_rule_class [16];
  logic [15:0]  ig_rule_direction;
  logic [15:0]  ig_rule_enable;
  logic [31:0]  eg_stage_word [4];
  logic [63:0]  eg_rule_value [16];
  logic [63:0]  eg_rule_mask [16];
  logic [1:0]   eg_rule_class [16];
  logic [15:0]  eg_rule_direction;
  logic [15:0]  eg_rule_enable;
  logic [3:0]   threshold_shift [4];
  logic [3:0]   threshold_multiplier [4];
  logic [15:0]  threshold_offset [4];

  logic [7:0]   epoch_s1;
  logic [3:0]   warming_s1;
  logic [7:0]   tag_s1;

  logic         ig_valid_s2;
  logic [15:0]  ig_match_s2;
  logic [1:0]   ig_class_s2 [16];
  logic [127:0] ig_host_s2;
  logic         ig_ipv4_s2;
  logic         eg_valid_s2;
  logic [15:0]  eg_match_s2;
  logic [1:0]   eg_class_s2 [16];
  logic [127:0] eg_host_s2;
  logic         eg_ipv4_s2;
  logic [7:0]   epoch_s2;
  logic [3:0]   warming_s2;
  logic [7:0]   tag_s2;

  logic         ig_matched;
  logic [1:0]   ig_class;
  logic [127:0] ig_host_key;
  logic         eg_matched;
  logic [1:0]   eg_class;
  logic [127:0] eg_host_key;

  logic [7:0]   tag_s3;
  logic         ipv4_s3;
  logic [3:0]   warming_s3;

  logic         valid_s9;
  logic         matched_s9;
  logic [1:0]   class_s9;
  logic [7:0]   tag_s9;
  logic         ipv4_s9;
  logic [3:0]   warming_s9;
  logic [7:0]   epoch_s9;
  logic [127:0] host_s9;

  logic         write_valid;
  logic [7:0]   write_addr;
  logic [31:0]  write_data;

  logic [13:0]  ingress_estimate [4];
  logic [13:0]  egress_estimate [4];

  // Register the reset on entry
  always_ff @(posedge clk_core) begin
    reset <= core_reset;
  end

  // Register configuration writes on entry
  // The decoded writes enable clock gates, which the tree clocks well ahead of
  // the registers, so a write straight from the pins would miss their setup.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= cfg_write;
    end
  end

  always_ff @(posedge clk_core) begin
    write_addr <= cfg_addr;
    write_data <= cfg_wdata;
  end

  assign scan_out = 8'd0;

  // Key copies for the rows below FE
  // Each row takes its key bus from the FE edge that faces it, so no key
  // net crosses FE at the top.
  assign key2_epoch = key0_epoch;
  assign key2_ig_valid = key0_ig_valid;
  assign key2_ig_class = key0_ig_class;
  assign key2_ig_host = key0_ig_host;
  assign key2_eg_valid = key0_eg_valid;
  assign key2_eg_class = key0_eg_class;
  assign key2_eg_host = key0_eg_host;
  assign key3_epoch = key1_epoch;
  assign key3_ig_valid = key1_ig_valid;
  assign key3_ig_class = key1_ig_class;
  assign key3_ig_host = key1_ig_host;
  assign key3_eg_valid = key1_eg_valid;
  assign key3_eg_class = key1_eg_class;
  assign key3_eg_host = key1_eg_host;

  // Rule tables, one beside each classifier. Both take every write in the same
  // cycle and always hold the same rules, so only the configuration bus crosses
  // the middle of the spine instead of the 2,112 rule bits.
  asd_fe_rule_table u_ig_rules (
    .clk_core       (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .cfg_write      (write_valid),
    .cfg_addr       (write_addr),
    .cfg_wdata      (write_data),
    .stage_word     (ig_stage_word),
    .rule_value     (ig_rule_value),
    .rule_mask      (ig_rule_mask),
    .rule_class     (ig_rule_class),
    .rule_direction (ig_rule_direction),
    .rule_enable    (ig_rule_enable)
  );

  asd_fe_rule_table u_eg_rules (
    .clk_core       (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .cfg_write      (write_valid),
    .cfg_addr       (write_addr),
    .cfg_wdata      (write_data),
    .stage_word     (eg_stage_word),
    .rule_value     (eg_rule_value),
    .rule_mask      (eg_rule_mask),
    .rule_class     (eg_rule_class),
    .rule_direction (eg_rule_direction),
    .rule_enable    (eg_rule_enable)
  );

  // Read the rules back from the egress table, because the west half also
  // holds the delay line and the flag path.
  asd_fe_config u_config (
    .clk_core             (clk_core),
    .reset                (reset),
    .scan_en              (scan_en),
    .cfg_write            (write_valid),
    .cfg_addr             (write_addr),
    .cfg_wdata            (write_data),
    .read_addr            (cfg_addr),
    .stage_word           (eg_stage_word),
    .rule_value           (eg_rule_value),
    .rule_mask            (eg_rule_mask),
    .rule_class           (eg_rule_class),
    .rule_direction       (eg_rule_direction),
    .rule_enable          (eg_rule_enable),
    .cfg_rdata            (cfg_rdata),
    .threshold_shift      (threshold_shift),
    .threshold_multiplier (threshold_multiplier),
    .threshold_offset     (threshold_offset),
    .rules_armed          (rules_armed)
  );

  // Stages 1 and 2: descriptor registers and rule match
  asd_fe_classifier #(
    .DIRECTION (1'b0)
  ) u_ig_classifier (
    .clk_core       (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .desc_valid     (ig_desc_valid),
    .desc_host      (ig_desc_header[255:128]),
    .desc_field     (ig_desc_header[127:64]),
    .desc_version   (ig_desc_header[55:52]),
    .rule_value     (ig_rule_value),
    .rule_mask      (ig_rule_mask),
    .rule_class     (ig_rule_class),
    .rule_direction (ig_rule_direction),
    .rule_enable    (ig_rule_enable),
    .valid          (ig_valid_s2),
    .match          (ig_match_s2),
    .class_copy     (ig_class_s2),
    .host           (ig_host_s2),
    .ipv4           (ig_ipv4_s2)
  );

  asd_fe_classifier #(
    .DIRECTION (1'b1)
  ) u_eg_classifier (
    .clk_core       (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .desc_valid     (eg_desc_valid),
    .desc_host      (eg_desc_header[255:128]),
    .desc_field     (eg_desc_header[127:64]),
    .desc_version   (eg_desc_header[55:52]),
    .rule_value     (eg_rule_value),
    .rule_mask      (eg_rule_mask),
    .rule_class     (eg_rule_class),
    .rule_direction (eg_rule_direction),
    .rule_enable    (eg_rule_enable),
    .valid          (eg_valid_s2),
    .match          (eg_match_s2),
    .class_copy     (eg_class_s2),
    .host           (eg_host_s2),
    .ipv4           (eg_ipv4_s2)
  );

  // Epoch, warming mask and tag alongside the descriptors
  always_ff @(posedge clk_core) begin
    if (reset) begin
      epoch_s1 <= 8'd0;
      epoch_s2 <= 8'd0;
    end
    else begin
      epoch_s1 <= epoch;
      epoch_s2 <= epoch_s1;
    end
  end

  always_ff @(posedge clk_core) begin
    warming_s1 <= row_warming;
    tag_s1 <= ig_desc_header[63:56];
    warming_s2 <= warming_s1;
    tag_s2 <= tag_s1;
  end

  // Stage 3: class select and host extract
  asd_fe_class_select u_ig_select (
    .match       (ig_match_s2),
    .class_copy  (ig_class_s2),
    .host        (ig_host_s2),
    .ipv4        (ig_ipv4_s2),
    .matched     (ig_matched),
    .event_class (ig_class),
    .host_key    (ig_host_key)
  );

  asd_fe_class_select u_eg_select (
    .match       (eg_match_s2),
    .class_copy  (eg_class_s2),
    .host        (eg_host_s2),
    .ipv4        (eg_ipv4_s2),
    .matched     (eg_matched),
    .event_class (eg_class),
    .host_key    (eg_host_key)
  );

  // Key set for ROW0 and ROW2
  asd_fe_key_register u_key0 (
    .clk_core     (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .epoch        (epoch_s2),
    .ig_valid     (ig_matched),
    .ig_class     (ig_class),
    .ig_host      (ig_host_key),
    .eg_valid     (eg_matched),
    .eg_class     (eg_class),
    .eg_host      (eg_host_key),
    .key_epoch    (key0_epoch),
    .key_ig_valid (key0_ig_valid),
    .key_ig_class (key0_ig_class),
    .key_ig_host  (key0_ig_host),
    .key_eg_valid (key0_eg_valid),
    .key_eg_class (key0_eg_class),
    .key_eg_host  (key0_eg_host)
  );

  // Key set for ROW1 and ROW3
  asd_fe_key_register u_key1 (
    .clk_core     (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .epoch        (epoch_s2),
    .ig_valid     (ig_matched),
    .ig_class     (ig_class),
    .ig_host      (ig_host_key),
    .eg_valid     (eg_matched),
    .eg_class     (eg_class),
    .eg_host      (eg_host_key),
    .key_epoch    (key1_epoch),
    .key_ig_valid (key1_ig_valid),
    .key_ig_class (key1_ig_class),
    .key_ig_host  (key1_ig_host),
    .key_eg_valid (key1_eg_valid),
    .key_eg_class (key1_eg_class),
    .key_eg_host  (key1_eg_host)
  );

  // Events for the statistics
  always_ff @(posedge clk_core) begin
    if (reset) begin
      ev_ig_valid <= 1'b0;
      ev_ig_matched <= 1'b0;
      ev_ig_class <= 2'd0;
      ev_eg_valid <= 1'b0;
      ev_eg_matched <= 1'b0;
      ev_eg_class <= 2'd0;
    end
    else begin
      ev_ig_valid <= ig_valid_s2;
      ev_ig_matched <= ig_matched;
      ev_ig_class <= ig_class;
      ev_eg_valid <= eg_valid_s2;
      ev_eg_matched <= eg_matched;
      ev_eg_class <= eg_class;
    end
  end

  // Ingress tag, IPv4 flag and warming mask at stage 3
  asd_fe_gated_register #(
    .WIDTH (8)
  ) u_tag_s3 (
    .clk_core (clk_core),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (ig_valid_s2),
    .d        (tag_s2),
    .q        (tag_s3)
  );

  asd_fe_gated_register #(
    .WIDTH (5)
  ) u_mark_s3 (
    .clk_core (clk_core),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (ig_matched),
    .d        ({ig_ipv4_s2, warming_s2}),
    .q        ({ipv4_s3, warming_s3})
  );

  // Stages 4 to 9: ingress events wait for the ROW estimates. The delay line
  // starts from the key1 and event registers instead of a third copy of them.
  // Key1 sits under ROW1, nearer the record pins than key0, so the host does
  // not cross the crowded west half.
  asd_fe_delay_line #(
    .DEPTH         (6),
    .VALID_WIDTH   (10),
    .MATCHED_WIDTH (141)
  ) u_delay_line (
    .clk_core         (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .valid_in         (ev_ig_valid),
    .matched_in       (ev_ig_matched),
    .valid_data_in    ({ev_ig_class, tag_s3}),
    .matched_data_in  ({ipv4_s3, warming_s3, key1_epoch, key1_ig_host}),
    .valid_out        (valid_s9),
    .matched_out      (matched_s9),
    .valid_data_out   ({class_s9, tag_s9}),
    .matched_data_out ({ipv4_s9, warming_s9, epoch_s9, host_s9})
  );

  assign ingress_estimate[0] = est0_ig_count;
  assign ingress_estimate[1] = est1_ig_count;
  assign ingress_estimate[2] = est2_ig_count;
  assign ingress_estimate[3] = est3_ig_count;
  assign egress_estimate[0] = est0_eg_count;
  assign egress_estimate[1] = est1_eg_count;
  assign egress_estimate[2] = est2_eg_count;
  assign egress_estimate[3] = est3_eg_count;

  // Stages 10 to 13: minimum, compare, flag and record. warming_s1 samples
  // row_warming in every cycle, so it also serves as the current mask.
  asd_fe_flag_path u_flag_path (
    .clk_core             (clk_core),
    .reset                (reset),
    .scan_en              (scan_en),
    .valid                (valid_s9),
    .matched              (matched_s9),
    .event_class          (class_s9),
    .tag                  (tag_s9),
    .ipv4                 (ipv4_s9),
    .warming              (warming_s9),
    .current_warming      (warming_s1),
    .epoch                (epoch_s9),
    .host                 (host_s9),
    .ingress_estimate     (ingress_estimate),
    .egress_estimate      (egress_estimate),
    .threshold_shift      (threshold_shift),
    .threshold_multiplier (threshold_multiplier),
    .threshold_offset     (threshold_offset),
    .fl_valid             (fl_valid),
    .fl_flag              (fl_flag),
    .fl_class             (fl_class),
    .fl_tag               (fl_tag),
    .rec_valid            (rec_valid),
    .rec_data             (rec_data)
  );

endmodule
