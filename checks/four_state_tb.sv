// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 1.04;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 2;
  localparam int IDLE_CYCLES = 1100;
  localparam int TAIL_CYCLES = 100;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0001;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;

  logic         fl_valid;
  logic         fl_flag;
  logic [1:0]   fl_class;
  logic [7:0]   fl_tag;
  logic         mr_valid;
  logic [175:0] mr_data;
  logic         rp_req = 1'b0;
  logic         rp_write = 1'b0;
  logic [15:0]  rp_addr = 16'h0000;
  logic [31:0]  rp_wdata = 32'h0000_0000;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic [27:0]  scan_out;

  logic         core_checked = 1'b0;
  logic         cfg_checked = 1'b0;
  int           samples = 0;
  int           unknown = 0;
  int           errors = 0;

  asd_top dut (
    .ig_desc_valid  (1'b0),
    .ig_desc_header (256'd0),
    .fl_valid       (fl_valid),
    .fl_flag        (fl_flag),
    .fl_class       (fl_class),
    .fl_tag         (fl_tag),
    .eg_desc_valid  (1'b0),
    .eg_desc_header (256'd0),
    .mr_valid       (mr_valid),
    .mr_data        (mr_data),
    .mr_ready       (1'b1),
    .rp_req         (rp_req),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_ack         (rp_ack),
    .rp_rdata       (rp_rdata),
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out)
  );

  // Clocks, clk_cfg offset from every clk_core edge
  initial begin
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  // Count unknown samples of each output
  localparam int SIGNALS = 6;
  int unknown_count [SIGNALS];

  function automatic string signal_name(int signal);
    case (signal)
      0: return "fl_valid";
      1: return "fl_flag";
      2: return "fl_class";
      3: return "mr_valid";
      4: return "scan_out";
      default: return "rp_ack";
    endcase
  endfunction

  function automatic int signal_bits(int signal);
    case (signal)
      2: return 2;
      4: return 28;
      default: return 1;
    endcase
  endfunction

  task automatic sample(int signal, logic [27:0] value);
    int bits;
    logic known;
    string text;
    bits = signal_bits(signal);
    known = 1'b1;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        known = 1'b0;
      end
    end
    samples++;
    if (!known) begin
      unknown++;
      if (unknown_count[signal] == 0) begin
        text = $sformatf("%b", value);
        $display("four_state: %t: %s is %s, first unknown sample", $realtime, signal_name(signal),
                 text.substr(28 - bits, 27));
      end
      unknown_count[signal]++;
    end
  endtask

  // Check the clk_core outputs in every cycle
  always @(negedge clk_core) begin
    if (core_checked) begin
      sample(0, 28'(fl_valid));
      sample(1, 28'(fl_flag));
      sample(2, 28'(fl_class));
      sample(3, 28'(mr_valid));
      sample(4, scan_out);
    end
    if (cfg_checked) begin
      sample(5, 28'(rp_ack));
    end
  end

  // Check rp_ack in every clk_cfg cycle too
  always @(negedge clk_cfg) begin
    if (cfg_checked) begin
      sample(5, 28'(rp_ack));
    end
  end

  // Core reset at its minimum length
  // Outputs are checked from the second rising edge after rst_core_n falls, where the interface makes fl_valid and mr_valid 0.
  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    $display("four_state: %t: rst_core_n low for %0d clk_core cycles", $realtime, CORE_RESET_CYCLES);
    fork
      begin
        repeat (2) @(posedge clk_core);
        #0.1;
        core_checked = 1'b1;
      end
    join_none
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("four_state: %t: rst_core_n released", $realtime);
  endtask

  // Register port reset at its minimum length
  // rp_ack is 0 while rst_cfg_n is low, so it is checked from the fall on.
  task automatic cfg_reset();
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    #0.1;
    cfg_checked = 1'b1;
    $display("four_state: %t: rst_cfg_n low for %0d clk_cfg cycles", $realtime, CFG_RESET_CYCLES);
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    $display("four_state: %t: rst_cfg_n released", $realtime);
  endtask

  // Read STATUS and expect its reset value
  task automatic read_status();
    int cycles;
    @(negedge clk_cfg);
    rp_req = 1'b1;
    rp_write = 1'b0;
    rp_addr = 16'h0000;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (rp_ack !== 1'b1 && cycles < 16);
    if (rp_ack !== 1'b1) begin
      errors++;
      $display("four_state: STATUS read had no acknowledge in %0d clk_cfg cycles", cycles);
    end else if (rp_rdata !== STATUS_RESET) begin
      errors++;
      $display("four_state: STATUS read %h, expected %h", rp_rdata, STATUS_RESET);
    end else begin
      $display("four_state: STATUS read %h after %0d clk_cfg cycles", rp_rdata, cycles);
    end
    @(negedge clk_cfg);
    rp_req = 1'b0;
  endtask

  // Power up with every register unknown, then reset both domains
  initial begin
    $timeformat(-9, 2, " ns", 0);
    for (int signal = 0; signal < SIGNALS; signal++) begin
      unknown_count[signal] = 0;
    end
    $display("four_state: every register starts unknown, inputs idle");
    repeat (3) @(posedge clk_cfg);
    fork
      core_reset();
      cfg_reset();
    join

    // Run past the first epoch step at 1,024 cycles
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge clk_core);
      if (cycle % 200 == 0) begin
        $display("four_state: idle cycle %0d of %0d, %0d samples, %0d unknown", cycle, IDLE_CYCLES, samples, unknown);
      end
    end

    read_status();
    repeat (TAIL_CYCLES) @(posedge clk_core);

    for (int signal = 0; signal < SIGNALS; signal++) begin
      $display("four_state: %s unknown in %0d samples", signal_name(signal), unknown_count[signal]);
    end
    $display("four_state: %0d samples of control outputs, %0d unknown, %0d other errors", samples, unknown, errors);
    if (unknown == 0 && errors == 0 && samples > 0) begin
      $display("four_state: bench passed");
    end else begin
      $display("four_state: bench failed");
    end
    $finish;
  end

endmodule
