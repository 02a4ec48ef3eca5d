// Detector macro top

module asd_top (
    // Ingress pipeline, west
    input  logic         ig_desc_valid,
    input  logic [255:0] ig_desc_header,
    output logic         fl_valid,
    output logic         fl_flag,
    output logic [1:0]   fl_class,
    output logic [7:0]   fl_tag,

    // Egress pipeline, east
    input  logic         eg_desc_valid,
    input  logic [255:0] eg_desc_header,

    // Mitigation records, north
    output logic         mr_valid,
    output logic [175:0] mr_data,
    input  logic         mr_ready,

    // Register port, north
    input  logic         rp_req,
    input  logic         rp_write,
    input  logic [15:0]  rp_addr,
    input  logic [31:0]  rp_wdata,
    output logic         rp_ack,
    output logic [31:0]  rp_rdata,

    // Clocks, resets and test
    input  logic         clk_core,
    input  logic         clk_cfg,
    input  logic         rst_core_n,
    input  logic         rst_cfg_n,
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [27:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [27:0]  scan_out
);

    // Resets
    logic         core_reset;
    logic         cfg_reset;
    logic         reset;

    // Register port crossing
    logic         request;
    logic         held_write;
    logic [15:0]  held_addr;
    logic [31:0]  held_wdata;
    logic         acknowledge;
    logic [31:0]  acknowledge_rdata;

    // Configuration bus
    logic         cfg_write;
    logic [7:0]   cfg_addr;
    logic [31:0]  cfg_wdata;
    logic [31:0]  cfg_rdata;
    logic         cfg_stage_write;
    logic [1:0]   cfg_stage_word;
    logic [3:0]   cfg_apply;
    logic         rules_armed;

    // Epoch and warming
    logic [31:0]  epoch_period;
    logic [7:0]   epoch;
    logic         epoch_step;
    logic         apply_request;
    logic [1:0]   apply_row;
    logic         apply_refused;
    logic [3:0]   row_warming;

    // Statistics
    logic [12:0]  counter_clear;
    logic [3:0]   counter_index;
    logic [31:0]  counter_rdata;
    logic         ev_ig_valid;
    logic         ev_ig_matched;
    logic [1:0]   ev_ig_class;
    logic         ev_eg_valid;
    logic         ev_eg_matched;
    logic [1:0]   ev_eg_class;
    logic         rec_valid;
    logic [175:0] rec_data;
    logic         record_sent;
    logic         record_dropped;

    // Key sets and estimates
    logic [7:0]   key0_epoch;
    logic         key0_ig_valid;
    logic [1:0]   key0_ig_class;
    logic [127:0] key0_ig_host;
    logic         key0_eg_valid;
    logic [1:0]   key0_eg_class;
    logic [127:0] key0_eg_host;
    logic [7:0]   key1_epoch;
    logic         key1_ig_valid;
    logic [1:0]   key1_ig_class;
    logic [127:0] key1_ig_host;
    logic         key1_eg_valid;
    logic [1:0]   key1_eg_class;
    logic [127:0] key1_eg_host;
    logic [7:0]   key2_epoch;
    logic         key2_ig_valid;
    logic [1:0]   key2_ig_class;
    logic [127:0] key2_ig_host;
    logic         key2_eg_valid;
    logic [1:0]   key2_eg_class;
    logic [127:0] key2_eg_host;
    logic [7:0]   key3_epoch;
    logic         key3_ig_valid;
    logic [1:0]   key3_ig_class;
    logic [127:0] key3_ig_host;
    logic         key3_eg_valid;
    logic [1:0]   key3_eg_class;
    logic [127:0] key3_eg_host;
    logic [13:0]  est_ig_count [4];
    logic [13:0]  est_eg_count [4];

    // Synchronise the resets
    asd_reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .raw_reset_n (rst_core_n),
        .test_mode   (test_mode),
        .reset       (core_reset)
    );

    asd_reset_sync u_cfg_reset_sync (
        .clk         (clk_cfg),
        .raw_reset_n (rst_cfg_n),
        .test_mode   (test_mode),
        .reset       (cfg_reset)
    );

    // Register the core reset on entry
    always_ff @(posedge clk_core) begin
        reset <= core_reset;
    end

    // Register port
    asd_regport u_regport (
        .clk_cfg           (clk_cfg),
        .cfg_reset         (cfg_reset),
        .scan_en           (scan_en),
        .rp_req            (rp_req),
        .rp_write          (rp_write),
        .rp_addr           (rp_addr),
        .rp_wdata          (rp_wdata),
        .rp_ack            (rp_ack),
        .rp_rdata          (rp_rdata),
        .request           (request),
        .held_write        (held_write),
        .held_addr         (held_addr),
        .held_wdata        (held_wdata),
        .acknowledge       (acknowledge),
        .acknowledge_rdata (acknowledge_rdata)
    );

    asd_regs u_regs (
        .clk_core          (clk_core),
        .reset             (reset),
        .scan_en           (scan_en),
        .request           (request),
        .held_write        (held_write),
        .held_addr         (held_addr),
        .held_wdata        (held_wdata),
        .acknowledge       (acknowledge),
        .acknowledge_rdata (acknowledge_rdata),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata),
        .cfg_stage_write   (cfg_stage_write),
        .cfg_stage_word    (cfg_stage_word),
        .rules_armed       (rules_armed),
        .apply_request     (apply_request),
        .apply_row         (apply_row),
        .apply_refused     (apply_refused),
        .row_warming       (row_warming),
        .epoch_period      (epoch_period),
        .epoch             (epoch),
        .counter_clear     (counter_clear),
        .counter_index     (counter_index),
        .counter_rdata     (counter_rdata)
    );

    // Epoch timer and warming
    asd_epoch u_epoch (
        .clk_core     (clk_core),
        .reset        (reset),
        .epoch_period (epoch_period),
        .epoch        (epoch),
        .epoch_step   (epoch_step)
    );

    asd_warming u_warming (
        .clk_core      (clk_core),
        .reset         (reset),
        .apply_request (apply_request),
        .apply_row     (apply_row),
        .rules_armed   (rules_armed),
        .epoch_step    (epoch_step),
        .cfg_apply     (cfg_apply),
        .row_warming   (row_warming),
        .apply_refused (apply_refused)
    );

    // Record queue and statistics
    asd_record_queue u_record_queue (
        .clk_core       (clk_core),
        .reset          (reset),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .rec_valid      (rec_valid),
        .rec_data       (rec_data),
        .mr_valid       (mr_valid),
        .mr_data        (mr_data),
        .mr_ready       (mr_ready),
        .record_sent    (record_sent),
        .record_dropped (record_dropped)
    );

    asd_stats u_stats (
        .clk_core       (clk_core),
        .reset          (reset),
        .scan_en        (scan_en),
        .ev_ig_valid    (ev_ig_valid),
        .ev_ig_matched  (ev_ig_matched),
        .ev_ig_class    (ev_ig_class),
        .ev_eg_valid    (ev_eg_valid),
        .ev_eg_matched  (ev_eg_matched),
        .ev_eg_class    (ev_eg_class),
        .flag_valid     (rec_valid),
        .record_sent    (record_sent),
        .record_dropped (record_dropped),
        .counter_clear  (counter_clear),
        .counter_index  (counter_index),
        .counter_rdata  (counter_rdata)
    );

    // Front end
    asd_fe u_fe (
        .clk_core       (clk_core),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[23:16]),
        .scan_out       (scan_out[23:16]),
        .ig_desc_valid  (ig_desc_valid),
        .ig_desc_header (ig_desc_header),
        .eg_desc_valid  (eg_desc_valid),
        .eg_desc_header (eg_desc_header),
        .fl_valid       (fl_valid),
        .fl_flag        (fl_flag),
        .fl_class       (fl_class),
        .fl_tag         (fl_tag),
        .key0_epoch     (key0_epoch),
        .key0_ig_valid  (key0_ig_valid),
        .key0_ig_class  (key0_ig_class),
        .key0_ig_host   (key0_ig_host),
        .key0_eg_valid  (key0_eg_valid),
        .key0_eg_class  (key0_eg_class),
        .key0_eg_host   (key0_eg_host),
        .key1_epoch     (key1_epoch),
        .key1_ig_valid  (key1_ig_valid),
        .key1_ig_class  (key1_ig_class),
        .key1_ig_host   (key1_ig_host),
        .key1_eg_valid  (key1_eg_valid),
        .key1_eg_class  (key1_eg_class),
        .key1_eg_host   (key1_eg_host),
        .key2_epoch     (key2_epoch),
        .key2_ig_valid  (key2_ig_valid),
        .key2_ig_class  (key2_ig_class),
        .key2_ig_host   (key2_ig_host),
        .key2_eg_valid  (key2_eg_valid),
        .key2_eg_class  (key2_eg_class),
        .key2_eg_host   (key2_eg_host),
        .key3_epoch     (key3_epoch),
        .key3_ig_valid  (key3_ig_valid),
        .key3_ig_class  (key3_ig_class),
        .key3_ig_host   (key3_ig_host),
        .key3_eg_valid  (key3_eg_valid),
        .key3_eg_class  (key3_eg_class),
        .key3_eg_host   (key3_eg_host),
        .est0_ig_count  (est_ig_count[0]),
        .est1_ig_count  (est_ig_count[1]),
        .est2_ig_count  (est_ig_count[2]),
        .est3_ig_count  (est_ig_count[3]),
        .est0_eg_count  (est_eg_count[0]),
        .est1_eg_count  (est_eg_count[1]),
        .est2_eg_count  (est_eg_count[2]),
        .est3_eg_count  (est_eg_count[3]),
        .epoch          (epoch),
        .row_warming    (row_warming),
        .rules_armed    (rules_armed),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rdata      (cfg_rdata),
        .ev_ig_valid    (ev_ig_valid),
        .ev_ig_matched  (ev_ig_matched),
        .ev_ig_class    (ev_ig_class),
        .ev_eg_valid    (ev_eg_valid),
        .ev_eg_matched  (ev_eg_matched),
        .ev_eg_class    (ev_eg_class),
        .rec_valid      (rec_valid),
        .rec_data       (rec_data)
    );

    // Each row takes the key set of the FE edge that faces it
    asd_row u_row0 (
        .clk_core        (clk_core),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0]),
        .key_epoch       (key0_epoch),
        .key_ig_valid    (key0_ig_valid),
        .key_ig_class    (key0_ig_class),
        .key_ig_host     (key0_ig_host),
        .key_eg_valid    (key0_eg_valid),
        .key_eg_class    (key0_eg_class),
        .key_eg_host     (key0_eg_host),
        .est_ig_count    (est_ig_count[0]),
        .est_eg_count    (est_eg_count[0]),
        .cfg_stage_write (cfg_stage_write),
        .cfg_stage_word  (cfg_stage_word),
        .cfg_wdata       (cfg_wdata),
        .cfg_apply       (cfg_apply[0])
    );

    asd_row u_row1 (
        .clk_core        (clk_core),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4]),
        .key_epoch       (key1_epoch),
        .key_ig_valid    (key1_ig_valid),
        .key_ig_class    (key1_ig_class),
        .key_ig_host     (key1_ig_host),
        .key_eg_valid    (key1_eg_valid),
        .key_eg_class    (key1_eg_class),
        .key_eg_host     (key1_eg_host),
        .est_ig_count    (est_ig_count[1]),
        .est_eg_count    (est_eg_count[1]),
        .cfg_stage_write (cfg_stage_write),
        .cfg_stage_word  (cfg_stage_word),
        .cfg_wdata       (cfg_wdata),
        .cfg_apply       (cfg_apply[1])
    );

    asd_row u_row2 (
        .clk_core        (clk_core),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8]),
        .key_epoch       (key2_epoch),
        .key_ig_valid    (key2_ig_valid),
        .key_ig_class    (key2_ig_class),
        .key_ig_host     (key2_ig_host),
        .key_eg_valid    (key2_eg_valid),
        .key_eg_class    (key2_eg_class),
        .key_eg_host     (key2_eg_host),
        .est_ig_count    (est_ig_count[2]),
        .est_eg_count    (est_eg_count[2]),
        .cfg_stage_write (cfg_stage_write),
        .cfg_stage_word  (cfg_stage_word),
        .cfg_wdata       (cfg_wdata),
        .cfg_apply       (cfg_apply[2])
    );

    asd_row u_row3 (
        .clk_core        (clk_core),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12]),
        .key_epoch       (key3_epoch),
        .key_ig_valid    (key3_ig_valid),
        .key_ig_class    (key3_ig_class),
        .key_ig_host     (key3_ig_host),
        .key_eg_valid    (key3_eg_valid),
        .key_eg_class    (key3_eg_class),
        .key_eg_host     (key3_eg_host),
        .est_ig_count    (est_ig_count[3]),
        .est_eg_count    (est_eg_count[3]),
        .cfg_stage_write (cfg_stage_write),
        .cfg_stage_word  (cfg_stage_word),
        .cfg_wdata       (cfg_wdata),
        .cfg_apply       (cfg_apply[3])
    );

    // Tie the top's own chains until scan is stitched
    assign scan_out[27:24] = 4'b0000;

endmodule
