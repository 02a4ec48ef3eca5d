// FE flag path

module asd_fe_flag_path (
  input  logic         clk_core,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         valid,
  input  logic         matched,
  input  logic [1:0]   event_class,
  input  logic [7:0]   tag,
  input  logic         ipv4,
  input  logic [3:0]   warming,
  input  logic [3:0]   current_warming,
  input  logic [7:0]   epoch,
  input  logic [127:0] host,
  input  logic [13:0]  ingress_estimate [4],
  input  logic [13:0]  egress_estimate [4],
  input  logic [3:0]   threshold_shift [4],
  input  logic [3:0]   threshold_multiplier [4],
  input  logic [15:0]  threshold_offset [4],
  output logic         fl_valid,
  output logic         fl_flag,
  output logic [1:0]   fl_class,
  output logic [7:0]   fl_tag,
  output logic         rec_valid,
  output logic [175:0] rec_data
);

  logic         valid_s10;
  logic         matched_s10;
  logic [1:0]   class_s10;
  logic [7:0]   tag_s10;
  logic         ipv4_s10;
  logic [3:0]   warming_s10;
  logic [7:0]   epoch_s10;
  logic [127:0] host_s10;
  logic [13:0]  ingress_s10 [4];
  logic [13:0]  egress_s10 [4];
  logic [3:0]   shift_s10;
  logic [3:0]   multiplier_s10;
  logic [15:0]  offset_s10;

  logic [3:0]   ingress_select;
  logic [3:0]   egress_select;
  logic [18:0]  scaled_egress [4];
  logic [13:0]  ingress_minimum;
  logic [13:0]  egress_minimum;
  logic [18:0]  scaled_minimum;

  logic         valid_s11;
  logic         matched_s11;
  logic [1:0]   class_s11;
  logic [7:0]   tag_s11;
  logic         ipv4_s11;
  logic [7:0]   epoch_s11;
  logic [127:0] host_s11;
  logic [13:0]  ingress_minimum_s11;
  logic [13:0]  egress_minimum_s11;
  logic [18:0]  scaled_minimum_s11;
  logic [3:0]   shift_s11;

  logic         exceeds;

  logic         valid_s12;
  logic         matched_s12;
  logic [1:0]   class_s12;
  logic [7:0]   tag_s12;
  logic         ipv4_s12;
  logic [7:0]   epoch_s12;
  logic [127:0] host_s12;
  logic [13:0]  ingress_minimum_s12;
  logic [13:0]  egress_minimum_s12;
  logic         exceeds_s12;
  logic         flag;

  // Stage 10: estimate input registers
  asd_fe_gated_register #(
    .WIDTH (112)
  ) u_estimate_s10 (
    .clk_core (clk_core),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (matched),
    .d        ({ingress_estimate[3], ingress_estimate[2], ingress_estimate[1], ingress_estimate[0],
                egress_estimate[3], egress_estimate[2], egress_estimate[1], egress_estimate[0]}),
    .q        ({ingress_s10[3], ingress_s10[2], ingress_s10[1], ingress_s10[0],
                egress_s10[3], egress_s10[2], egress_s10[1], egress_s10[0]})
  );

  // Leave out a row that the current mask marks as well as the event's own. An event
  // in flight when a secret apply acts can read the cleared row although its stage 1
  // mask shows the row as counting.
  asd_fe_delay_line #(
    .DEPTH         (1),
    .VALID_WIDTH   (10),
    .MATCHED_WIDTH (141)
  ) u_event_s10 (
    .clk_core         (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .valid_in         (valid),
    .matched_in       (matched),
    .valid_data_in    ({event_class, tag}),
    .matched_data_in  ({ipv4, warming | current_warming, epoch, host}),
    .valid_out        (valid_s10),
    .matched_out      (matched_s10),
    .valid_data_out   ({class_s10, tag_s10}),
    .matched_data_out ({ipv4_s10, warming_s10, epoch_s10, host_s10})
  );

  // Take the thresholds of the event's class here, off the compare path
  asd_fe_gated_register #(
    .WIDTH (24)
  ) u_threshold_s10 (
    .clk_core (clk_core),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (matched),
    .d        ({threshold_shift[event_class], threshold_multiplier[event_class], threshold_offset[event_class]}),
    .q        ({shift_s10, multiplier_s10, offset_s10})
  );

  // Stage 11: minimum over the rows not warming
  asd_fe_minimum u_ingress_minimum (
    .count   (ingress_s10),
    .warming (warming_s10),
    .select  (ingress_select)
  );

  asd_fe_minimum u_egress_minimum (
    .count   (egress_s10),
    .warming (warming_s10),
    .select  (egress_select)
  );

  // Scale every egress estimate beside the minimum. M * e + OFFSET never
  // decreases with e, so the value of the minimum row is M * minimum + OFFSET.
  // Its largest value, 15 * 16383 + 65535, fits in 19 bits.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      scaled_egress[i] = 19'(multiplier_s10) * 19'(egress_s10[i]) + 19'(offset_s10);
    end
  end

  // Merge the selected rows
  always_comb begin
    ingress_minimum = 14'd0;
    egress_minimum = 14'd0;
    scaled_minimum = 19'd0;
    for (int i = 0; i < 4; i++) begin
      ingress_minimum = ingress_minimum | ({14{ingress_select[i]}} & ingress_s10[i]);
      egress_minimum = egress_minimum | ({14{egress_select[i]}} & egress_s10[i]);
      scaled_minimum = scaled_minimum | ({19{egress_select[i]}} & scaled_egress[i]);
    end
  end

  asd_fe_gated_register #(
    .WIDTH (51)
  ) u_minimum_s11 (
    .clk_core (clk_core),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (matched_s10),
    .d        ({ingress_minimum, egress_minimum, scaled_minimum, shift_s10}),
    .q        ({ingress_minimum_s11, egress_minimum_s11, scaled_minimum_s11, shift_s11})
  );

  asd_fe_delay_line #(
    .DEPTH         (1),
    .VALID_WIDTH   (10),
    .MATCHED_WIDTH (137)
  ) u_event_s11 (
    .clk_core         (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .valid_in         (valid_s10),
    .matched_in       (matched_s10),
    .valid_data_in    ({class_s10, tag_s10}),
    .matched_data_in  ({ipv4_s10, epoch_s10, host_s10}),
    .valid_out        (valid_s11),
    .matched_out      (matched_s11),
    .valid_data_out   ({class_s11, tag_s11}),
    .matched_data_out ({ipv4_s11, epoch_s11, host_s11})
  );

  // Stage 12: threshold compare
  asd_fe_threshold_compare u_compare (
    .ingress       (ingress_minimum_s11),
    .shift         (shift_s11),
    .scaled_egress (scaled_minimum_s11),
    .exceeds       (exceeds)
  );

  // Register the compare alone. matched_s12 qualifies it after the stage, so an unmatched event never flags.
  always_ff @(posedge clk_core) begin
    exceeds_s12 <= exceeds;
  end

  asd_fe_gated_register #(
    .WIDTH (28)
  ) u_minimum_s12 (
    .clk_core (clk_core),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (matched_s11),
    .d        ({ingress_minimum_s11, egress_minimum_s11}),
    .q        ({ingress_minimum_s12, egress_minimum_s12})
  );

  asd_fe_delay_line #(
    .DEPTH         (1),
    .VALID_WIDTH   (10),
    .MATCHED_WIDTH (137)
  ) u_event_s12 (
    .clk_core         (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .valid_in         (valid_s11),
    .matched_in       (matched_s11),
    .valid_data_in    ({class_s11, tag_s11}),
    .matched_data_in  ({ipv4_s11, epoch_s11, host_s11}),
    .valid_out        (valid_s12),
    .matched_out      (matched_s12),
    .valid_data_out   ({class_s12, tag_s12}),
    .matched_data_out ({ipv4_s12, epoch_s12, host_s12})
  );

  assign flag = matched_s12 && exceeds_s12;

  // Stage 13: flag output register, zero between results
  always_ff @(posedge clk_core) begin
    if (reset) begin
      fl_valid <= 1'b0;
      fl_flag <= 1'b0;
      fl_class <= 2'd0;
      fl_tag <= 8'd0;
    end
    else begin
      fl_valid <= valid_s12;
      fl_flag <= flag;
      fl_class <= valid_s12 ? class_s12 : 2'd0;
      fl_tag <= valid_s12 ? tag_s12 : 8'd0;
    end
  end

  // Keep rec_valid apart from fl_flag, because it sits by the record queue and fl_flag at the west edge.
  (* keep *)
  always_ff @(posedge clk_core) begin
    if (reset) begin
      rec_valid <= 1'b0;
    end
    else begin
      rec_valid <= flag;
    end
  end

  // Record for the queue, loaded only for a flagged event
  asd_fe_gated_register #(
    .WIDTH (175)
  ) u_record (
    .clk_core (clk_core),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (flag),
    .d        ({host_s12, tag_s12, epoch_s12, ingress_minimum_s12, egress_minimum_s12, class_s12, ipv4_s12}),
    .q        (rec_data[175:1])
  );

  assign rec_data[0] = 1'b0;

endmodule
