// COLOMBO-ASD top-level testbench

module asd_tb;

  localparam int MAX_CYCLES = 1 << 18;
  localparam int MAX_HEADERS = 1 << 15;
  localparam int MAX_OPS = 1024;
  localparam int MAX_RECORDS = 16384;
  localparam int REPORTED_MISMATCHES = 40;
  localparam int PROGRESS_CYCLES = 4000;
  localparam int LONGEST_TRANSFER = 13;
  localparam int HELD_CYCLES = 32;
  localparam real HELD_ACK_CYCLES = 8.0;
  localparam int IDLE_BEFORE_LATENCY = 16;
  localparam real CFG_PERIOD_NS = 10.0;

  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_CFG_RESET = 2;

  localparam int OPTION_CFG_RESET = 1;
  localparam int OPTION_CORE_RESET = 2;
  localparam int OPTION_EITHER = 4;
  localparam int OPTION_FIGURE = 8;

  // One clk_core cycle of stimulus and expected outputs
  typedef struct packed {
    logic        rst_core_n;
    logic        mr_ready;
    logic        ingress_valid;
    logic [14:0] ingress_header;
    logic [7:0]  ingress_tag;
    logic        egress_valid;
    logic [14:0] egress_header;
    logic [7:0]  egress_tag;
    logic [15:0] repeat_count;
    logic [6:0]  unused;
    logic        new_flag;
    logic        new_flag_valid;
    logic        record_follows;
    logic        care;
    logic        fl_valid;
    logic        fl_flag;
    logic [1:0]  fl_class;
    logic [1:0]  new_class;
    logic        new_class_valid;
    logic        mr_valid;
    logic [7:0]  fl_tag;
    logic        spare;
    logic        switch_window;
    logic        figure_window;
  } cycle_vector_t;

  // One register access with its expected read data
  typedef struct packed {
    logic [19:0] start;
    logic [19:0] deadline;
    logic [3:0]  kind;
    logic [3:0]  options;
    logic [3:0]  reset_after;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] other;
    logic [19:0] reset_cycle;
    logic [19:0] release_cycle;
    logic [19:0] unused;
  } access_t;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         ig_desc_valid = 1'b0;
  logic [255:0] ig_desc_header = '0;
  logic         eg_desc_valid = 1'b0;
  logic [255:0] eg_desc_header = '0;
  logic         fl_valid;
  logic         fl_flag;
  logic [1:0]   fl_class;
  logic [7:0]   fl_tag;
  logic         mr_valid;
  logic [175:0] mr_data;
  logic         mr_ready = 1'b0;
  logic         rp_req = 1'b0;
  logic         rp_write = 1'b0;
  logic [15:0]  rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [27:0]  scan_in = '0;
  logic [27:0]  scan_out;

  asd_top dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .ig_desc_valid  (ig_desc_valid),
    .ig_desc_header (ig_desc_header),
    .fl_valid       (fl_valid),
    .fl_flag        (fl_flag),
    .fl_class       (fl_class),
    .fl_tag         (fl_tag),
    .eg_desc_valid  (eg_desc_valid),
    .eg_desc_header (eg_desc_header),
    .mr_valid       (mr_valid),
    .mr_data        (mr_data),
    .mr_ready       (mr_ready),
    .rp_req         (rp_req),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_ack         (rp_ack),
    .rp_rdata       (rp_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Vector tables, each with its entry count first
  logic [95:0]  cycle_table [0:MAX_CYCLES];
  logic [255:0] header_table [0:MAX_HEADERS];
  logic [255:0] access_table [0:MAX_OPS];
  logic [177:0] record_table [0:MAX_RECORDS];

  string test_name = "workload";
  real   period_ns = 1.04;
  int    cycle_count = 0;
  int    access_count = 0;
  int    record_count = 0;
  bit    loaded = 1'b0;

  // Progress shared by both clock sides
  int     cycle = 0;
  int     mismatches = 0;
  int     record_index = 0;
  int     accesses_done = 0;
  int     flag_returns = 0;
  int     flags_seen = 0;
  bit     switched = 1'b0;
  int     switch_cycle = -1;
  bit     last_flag = 1'b0;
  bit     record_offered = 1'b0;
  bit     skip_record = 1'b0;
  longint figure_egress = 0;
  real    drive_time [0:MAX_CYCLES-1];

  task automatic mismatch(string message);
    mismatches++;
    if (mismatches <= REPORTED_MISMATCHES) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  // Load the run
  initial begin
    string prefix;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    prefix = {"tests/cases/", test_name};
    $readmemh({prefix, "_cycles.hex"}, cycle_table);
    $readmemh({prefix, "_headers.hex"}, header_table);
    $readmemh({prefix, "_ops.hex"}, access_table);
    $readmemh({prefix, "_records.hex"}, record_table);
    cycle_count = int'(cycle_table[0]);
    access_count = int'(access_table[0]);
    record_count = int'(record_table[0]);
    if (cycle_count <= 0 || cycle_count >= MAX_CYCLES || access_count > MAX_OPS || record_count > MAX_RECORDS) begin
      $display("BENCH FAIL no usable vectors for test %s", test_name);
      $error("no usable vectors");
      $finish;
    end
    $display("test %s: %0d cycles, %0d register accesses, %0d records, clk_core %.3f ns",
             test_name, cycle_count, access_count, record_count, period_ns);
    loaded = 1'b1;
  end

  // Clocks
  initial begin
    wait (loaded);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Start clk_cfg at an offset that no clk_core edge shares
  initial begin
    #3.3;
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  // Watchdog
  initial begin
    wait (loaded);
    #((cycle_count + 4000) * period_ns * 1.5);
    $display("BENCH FAIL watchdog expired at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

  // Flag return and record queue checks
  task automatic check_outputs(cycle_vector_t vector);
    logic expected_mr_valid;
    if (!vector.switch_window) begin
      switched = 1'b0;
    end
    record_offered = vector.mr_valid;
    if (!vector.care) begin
      last_flag = 1'b0;
      skip_record = 1'b0;
      return;
    end

    // Compare the flag return
    if (fl_valid !== vector.fl_valid) begin
      mismatch($sformatf("fl_valid %b, expected %b", fl_valid, vector.fl_valid));
    end else if (vector.fl_valid) begin
      flag_returns++;
      if (fl_flag === 1'b1) begin
        flags_seen++;
      end
      if (fl_tag !== vector.fl_tag) begin
        mismatch($sformatf("fl_tag %02x, expected %02x", fl_tag, vector.fl_tag));
      end
      check_entry(vector);
    end else if (fl_flag !== 1'b0 || fl_class !== 2'd0 || fl_tag !== 8'd0) begin
      mismatch($sformatf("flag outputs %b %0d %02x while fl_valid is 0", fl_flag, fl_class, fl_tag));
    end

    // Follow a switched flag with its record, or skip the record if it did not flag
    expected_mr_valid = vector.record_follows ? last_flag : vector.mr_valid;
    if (vector.record_follows && !last_flag && skip_record) begin
      if (record_index >= record_count || !record_table[1 + record_index][177]) begin
        mismatch("a record that every entry sends is missing");
      end else begin
        record_index++;
      end
    end
    skip_record = vector.new_flag_valid && fl_flag !== 1'b1;
    last_flag = fl_valid === 1'b1 && fl_flag === 1'b1;
    record_offered = expected_mr_valid;

    // Compare the head of the record queue
    if (mr_valid !== expected_mr_valid) begin
      mismatch($sformatf("mr_valid %b, expected %b", mr_valid, expected_mr_valid));
    end else if (expected_mr_valid) begin
      if (record_index >= record_count) begin
        mismatch("record offered beyond the expected list");
      end else if (mr_data !== record_table[1 + record_index][175:0]) begin
        mismatch($sformatf("record %0d is %044x, expected %044x", record_index, mr_data,
                           record_table[1 + record_index][175:0]));
      end
    end
  endtask

  // A rule or threshold written under traffic may judge each descriptor by the old or the new
  // entry, and must switch once. The class or the flag locates the switch.
  task automatic check_entry(cycle_vector_t vector);
    bit is_old;
    bit is_new;
    if (!vector.new_class_valid && !vector.new_flag_valid) begin
      if (fl_flag !== vector.fl_flag) begin
        mismatch($sformatf("fl_flag %b, expected %b", fl_flag, vector.fl_flag));
      end
      if (fl_class !== vector.fl_class) begin
        mismatch($sformatf("fl_class %0d, expected %0d", fl_class, vector.fl_class));
      end
      return;
    end
    is_old = fl_class === vector.fl_class && fl_flag === vector.fl_flag;
    is_new = fl_class === (vector.new_class_valid ? vector.new_class : vector.fl_class) &&
             fl_flag === (vector.new_flag_valid ? vector.new_flag : vector.fl_flag);
    if (is_new) begin
      if (!switched) begin
        switched = 1'b1;
        switch_cycle = cycle;
        $display("cycle %0d: entry switch seen on the flag return", cycle);
      end
    end else if (is_old) begin
      if (switched) begin
        mismatch($sformatf("class %0d flag %b from the old entry after the switch at cycle %0d", fl_class, fl_flag,
                           switch_cycle));
      end
    end else begin
      mismatch($sformatf("class %0d flag %b, expected %0d %b (old entry) or %0d %b (new entry)", fl_class, fl_flag,
                         vector.fl_class, vector.fl_flag,
                         vector.new_class_valid ? vector.new_class : vector.fl_class,
                         vector.new_flag_valid ? vector.new_flag : vector.fl_flag));
    end
  endtask

  // Throughput and latency figures
  int window_first = -1;
  int window_last = -1;
  int last_ingress = -100;
  int latency_start = -1;
  int latency = -1;
  int window_returns = 0;
  bit window_bits [0:MAX_CYCLES-1];

  task automatic measure(cycle_vector_t vector);
    window_bits[cycle] = vector.figure_window;
    if (vector.figure_window) begin
      if (window_first < 0) begin
        window_first = cycle;
      end
      window_last = cycle;
    end

    // Time the first descriptor after an idle stretch
    if (vector.ingress_valid && vector.figure_window && latency_start < 0 &&
        cycle - last_ingress > IDLE_BEFORE_LATENCY) begin
      latency_start = cycle;
    end
    if (vector.ingress_valid) begin
      last_ingress = cycle;
    end
    if (latency_start >= 0 && latency < 0 && fl_valid === 1'b1 && cycle > latency_start) begin
      latency = cycle - latency_start;
    end

    // Count the flag returns of descriptors inside the window
    if (latency > 0 && cycle >= latency && fl_valid === 1'b1 && window_bits[cycle - latency]) begin
      window_returns++;
    end
  endtask

  // Repeat the last header in most idle cycles, so that a lost valid bit shows
  function automatic logic [255:0] idle_header(logic [255:0] last);
    logic [255:0] noise;
    noise = {8{$urandom}};
    if (noise[1:0] == 2'd0) begin
      return noise;
    end
    last[63:56] = noise[63:56];
    return last;
  endfunction

  // Core clock side: check and drive on the falling edge
  initial begin
    cycle_vector_t vector;
    logic [255:0]  ingress;
    logic [255:0]  egress;
    logic [255:0]  last_ingress;
    logic [255:0]  last_egress;
    int            line;
    int            remaining;
    wait (loaded);
    line = 0;
    remaining = 0;
    last_ingress = '0;
    last_egress = '0;
    for (cycle = 0; cycle < cycle_count; cycle++) begin
      @(negedge clk_core);

      // Fetch the vector, which may repeat over several cycles
      if (remaining == 0) begin
        vector = cycle_vector_t'(cycle_table[1 + line]);
        remaining = int'(vector.repeat_count) + 1;
        line++;
      end
      remaining--;

      // Check this cycle's outputs
      check_outputs(vector);
      measure(vector);
      if (mr_valid === 1'b1 && record_offered && vector.mr_ready) begin
        record_index++;
      end

      // Drive this cycle's inputs
      ingress = header_table[1 + int'(vector.ingress_header)];
      egress = header_table[1 + int'(vector.egress_header)];
      ingress[63:56] = vector.ingress_tag;
      egress[63:56] = vector.egress_tag;
      ig_desc_valid = vector.ingress_valid;
      eg_desc_valid = vector.egress_valid;
      if (vector.ingress_valid) begin
        last_ingress = ingress;
      end
      if (vector.egress_valid) begin
        last_egress = egress;
      end
      ig_desc_header = vector.ingress_valid ? ingress : idle_header(last_ingress);
      eg_desc_header = vector.egress_valid ? egress : idle_header(last_egress);
      mr_ready = vector.mr_ready;
      if (rst_core_n && !vector.rst_core_n) begin

        // Skip the records that the reset discards
        while (record_index < record_count && record_table[1 + record_index][176]) begin
          record_index++;
        end
      end
      rst_core_n = vector.rst_core_n;
      drive_time[cycle] = $realtime;

      if (cycle % PROGRESS_CYCLES == 0 && cycle > 0) begin
        $display("cycle %0d of %0d: %0d flag returns, %0d flags, %0d records, %0d accesses, %0d mismatches",
                 cycle, cycle_count, flag_returns, flags_seen, record_index, accesses_done, mismatches);
      end
    end
    @(negedge clk_core);
    finish_run();
  end

  task automatic finish_run();
    real window;
    if (accesses_done != access_count) begin
      mismatch($sformatf("%0d of %0d register accesses completed", accesses_done, access_count));
    end
    if (record_index != record_count) begin
      mismatch($sformatf("%0d of %0d records transferred", record_index, record_count));
    end
    $display("test %s done: %0d cycles, %0d flag returns, %0d flags, %0d records, %0d accesses",
             test_name, cycle_count, flag_returns, flags_seen, record_index, accesses_done);
    if (window_first >= 0) begin
      window = real'(window_last - window_first + 1);
      $display("FIGURE ingress_per_cycle %.3f", real'(window_returns) / window);
      $display("FIGURE egress_per_cycle %.3f", real'(figure_egress) / window);
      $display("FIGURE flag_latency_cycles %0d", latency);
      $display("FIGURE cycles %0d", cycle_count);
    end
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", mismatches);
      $display("BENCH FAIL");
      $error("%0d mismatches", mismatches);
    end
    $finish;
  endtask

  // Register port side
  task automatic cfg_reset_pulse();
    rst_cfg_n = 1'b0;
    repeat (2) @(posedge clk_cfg);
    @(negedge clk_cfg);
    if (rp_ack !== 1'b0) begin
      mismatch("rp_ack set while rst_cfg_n is low");
    end
    rst_cfg_n = 1'b1;

    // Wait so that the next request is first sampled at edge Q + 2
    repeat (2) @(posedge clk_cfg);
  endtask

  task automatic run_access(int index);
    access_t     access;
    logic [31:0] data;
    int          edges;
    bit          acknowledged;
    real         sample_time;
    real         ack_time;
    int          ack_cycle;
    access = access_t'(access_table[1 + index]);

    // Wait for the slot
    @(negedge clk_cfg);
    while (cycle < int'(access.start)) begin
      @(negedge clk_cfg);
    end
    if (access.kind == KIND_CFG_RESET) begin
      $display("cycle %0d: rst_cfg_n pulse", cycle);
      cfg_reset_pulse();
      return;
    end

    // Request and wait for the acknowledge
    rp_req = 1'b1;
    rp_write = (access.kind == KIND_WRITE);
    rp_addr = access.address;
    rp_wdata = access.data;
    sample_time = 0.0;
    ack_time = 0.0;
    ack_cycle = 0;
    edges = 0;
    acknowledged = 1'b0;
    while (!acknowledged) begin
      @(posedge clk_cfg);
      edges++;
      if (edges == 1) begin
        sample_time = $realtime;
      end
      ack_time = $realtime;
      ack_cycle = cycle;
      @(negedge clk_cfg);
      if (rp_ack === 1'b1) begin
        acknowledged = 1'b1;
        data = rp_rdata;
      end else if ((access.options & OPTION_CFG_RESET) != 0 && edges == int'(access.reset_after) + 1) begin
        $display("cycle %0d: rst_cfg_n in clk_cfg cycle %0d of the transfer to %04x", cycle, access.reset_after,
                 access.address);
        rp_req = 1'b0;
        cfg_reset_pulse();
        return;
      end else if (cycle > int'(access.deadline)) begin
        mismatch($sformatf("no acknowledge for the access to %04x started at cycle %0d", access.address,
                           access.start));
        rp_req = 1'b0;
        return;
      end
    end
    // Complete the transfer at the next edge
    @(posedge clk_cfg);
    @(negedge clk_cfg);
    rp_req = 1'b0;
    if (rp_ack !== 1'b0) begin
      mismatch($sformatf("rp_ack longer than one cycle for %04x", access.address));
    end
    if (cycle > int'(access.deadline)) begin
      mismatch($sformatf("access to %04x started at cycle %0d overran its slot", access.address, access.start));
    end
    if ((access.options & OPTION_CORE_RESET) == 0 && edges > LONGEST_TRANSFER) begin
      mismatch($sformatf("access to %04x took %0d clk_cfg cycles", access.address, edges));
    end
    if ((access.options & OPTION_CORE_RESET) != 0) begin
      check_held_ack(access, ack_time, ack_cycle);
    end

    // Check the read data
    if (access.kind == KIND_WRITE) begin
      if (data !== 32'd0) begin
        mismatch($sformatf("rp_rdata %08x for a write to %04x", data, access.address));
      end
      if ((access.options & OPTION_CORE_RESET) != 0) begin
        $display("cycle %0d: write of %04x %s, acknowledged %0d cycles after the release", cycle, access.address,
                 reset_note(access, sample_time), ack_cycle - int'(access.release_cycle));
      end
      return;
    end
    if ((access.options & OPTION_FIGURE) != 0) begin
      figure_egress += longint'(data);
    end
    if ((access.options & OPTION_CORE_RESET) != 0) begin
      check_core_reset_read(access, data, sample_time, ack_time, ack_cycle);
      return;
    end
    if ((access.options & OPTION_EITHER) != 0 && data === access.other) begin
      return;
    end
    check_range(access, data);
  endtask

  function automatic string reset_note(access_t access, real sample_time);
    if (cycle <= int'(access.reset_cycle)) begin
      return "with rst_core_n still high";
    end
    return $sformatf("with rst_core_n falling %.2f clk_cfg cycles after rp_req was sampled",
                     (drive_time[int'(access.reset_cycle)] - sample_time) / CFG_PERIOD_NS);
  endfunction

  // A transfer acknowledged after edge R + HELD_CYCLES was held over the core reset, and its
  // acknowledge must follow within HELD_ACK_CYCLES clk_cfg cycles
  task automatic check_held_ack(access_t access, real ack_time, int ack_cycle);
    real held_edge;
    real delay;
    if (ack_cycle <= int'(access.release_cycle)) begin
      return;
    end
    held_edge = drive_time[int'(access.release_cycle)] + period_ns * (real'(HELD_CYCLES) + 0.5);
    delay = (ack_time - held_edge) / CFG_PERIOD_NS;
    if (delay <= 0.0) begin
      return;
    end
    $display("cycle %0d: access to %04x held over the core reset, acknowledged %.2f clk_cfg cycles after edge R + %0d",
             cycle, access.address, delay, HELD_CYCLES);
    if (delay > HELD_ACK_CYCLES) begin
      mismatch($sformatf("access to %04x held over the core reset is acknowledged %.2f clk_cfg cycles after edge R + %0d",
                         access.address, delay, HELD_CYCLES));
    end
  endtask

  task automatic check_range(access_t access, logic [31:0] data);
    if ($isunknown(data) || data < access.low || data > access.high) begin
      if (access.low == access.high) begin
        mismatch($sformatf("read of %04x gives %08x, expected %08x", access.address, data, access.low));
      end else begin
        mismatch($sformatf("read of %04x gives %08x, expected %08x to %08x", access.address, data, access.low,
                           access.high));
      end
    end
  endtask

  // A read that meets a core reset returns the value from before the reset if it acted first.
  // Otherwise it is held until HELD_CYCLES cycles after the release and returns the reset state.
  task automatic check_core_reset_read(access_t access, logic [31:0] data, real sample_time, real ack_time,
                                       int ack_cycle);
    int    reset_cycle;
    int    release_cycle;
    bit    ahead;
    string outcome;
    reset_cycle = int'(access.reset_cycle);
    release_cycle = int'(access.release_cycle);
    ahead = ack_cycle <= reset_cycle || ack_time < drive_time[reset_cycle];
    if (ahead || data === access.other) begin
      outcome = ahead ? "acknowledged ahead of it" : "acted ahead of it";
      if (data !== access.other) begin
        mismatch($sformatf("read of %04x acknowledged ahead of the core reset gives %08x, expected %08x",
                           access.address, data, access.other));
      end
    end else begin
      outcome = $sformatf("held over it to %0d cycles after the release", ack_cycle - release_cycle);
      if ($isunknown(data) || data < access.low || data > access.high) begin
        mismatch($sformatf("read of %04x gives %08x, expected %08x (acted ahead of the reset) or %08x to %08x (held)",
                           access.address, data, access.other, access.low, access.high));
      end else if (ack_cycle <= release_cycle + HELD_CYCLES) begin
        mismatch($sformatf("read of %04x gives the reset state but is acknowledged %0d cycles after the release",
                           access.address, ack_cycle - release_cycle));
      end
    end
    $display("cycle %0d: read of %04x %s, %s, gives %08x", cycle, access.address, reset_note(access, sample_time),
             outcome, data);
  endtask

  initial begin
    wait (loaded);
    repeat (3) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (2) @(posedge clk_cfg);
    for (int index = 0; index < access_count; index++) begin
      run_access(index);
      accesses_done++;
    end
  end

endmodule
