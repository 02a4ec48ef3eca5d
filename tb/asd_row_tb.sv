// ROW testbench

module asd_row_tb;

  // Take the row size from the build
  // BUCKETS is overridden only when the build defines ROW_BUCKETS, because the mutant runs put a
  // flat netlist without parameters in place of asd_row.
`ifdef ROW_BUCKETS
  localparam int BUCKETS = `ROW_BUCKETS;
`else
  localparam int BUCKETS = 512;
`endif

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_CLEARS = 512;
  localparam int LATENCY = 6;   // key register at stage 4, estimates out of stage 9
  localparam int WINDOW = 16;
  localparam int REPORTED_MISMATCHES = 20;
  localparam logic [7:0] EPOCH = 8'd7;

  // One key as presented, with its bucket under the secrets before and after a nearby apply
  typedef struct packed {
    logic         valid;
    logic [1:0]   kind;
    logic [15:0]  old_bucket;
    logic [15:0]  new_bucket;
    logic         noted;
    logic [13:0]  ingress_estimate;
    logic [13:0]  egress_estimate;
    logic         estimated;
  } key_t;

  // A secret apply or a core reset, by the cycles of the keys it may touch
  typedef struct packed {
    int first;
    int kept;
    int dropped_last;
  } clear_t;

  // Ports
  logic         clk_core = 1'b0;
  logic         core_reset = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [7:0]   key_epoch = EPOCH;
  logic         key_ig_valid = 1'b0;
  logic [1:0]   key_ig_class = '0;
  logic [127:0] key_ig_host = '0;
  logic         key_eg_valid = 1'b0;
  logic [1:0]   key_eg_class = '0;
  logic [127:0] key_eg_host = '0;
  logic [13:0]  est_ig_count;
  logic [13:0]  est_eg_count;
  logic         cfg_stage_write = 1'b0;
  logic [1:0]   cfg_stage_word = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_apply = 1'b0;

`ifdef ROW_BUCKETS
  asd_row #(
    .BUCKETS (BUCKETS)
  ) dut (
`else
  asd_row dut (
`endif
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .key_epoch       (key_epoch),
    .key_ig_valid    (key_ig_valid),
    .key_ig_class    (key_ig_class),
    .key_ig_host     (key_ig_host),
    .key_eg_valid    (key_eg_valid),
    .key_eg_class    (key_eg_class),
    .key_eg_host     (key_eg_host),
    .est_ig_count    (est_ig_count),
    .est_eg_count    (est_eg_count),
    .cfg_stage_write (cfg_stage_write),
    .cfg_stage_word  (cfg_stage_word),
    .cfg_wdata       (cfg_wdata),
    .cfg_apply       (cfg_apply)
  );

  string  test_name = "apply";
  int     seed = 1;
  real    period_ns = 1.04;
  bit     started = 1'b0;

  int           cycle = 0;
  key_t         ingress [MAX_CYCLES];
  key_t         egress [MAX_CYCLES];
  logic [127:0] ingress_hosts [MAX_CYCLES];
  logic [127:0] egress_hosts [MAX_CYCLES];
  bit           noted = 1'b0;
  clear_t       clears [MAX_CLEARS];
  int           clear_count = 0;

  logic [127:0] secret = '0;
  logic [127:0] staged = '0;
  logic [127:0] old_secret = '0;
  int           window_last = -1;
  int           mismatches = 0;

  // Hash a host to its bucket over GF(2^16)
  function automatic int bucket_of(logic [127:0] key_secret, logic [127:0] host);
    logic [30:0] sum;
    sum = '0;
    for (int word = 0; word < 8; word++) begin
      for (int position = 0; position < 16; position++) begin
        if (host[16 * word + position]) begin
          sum = sum ^ (31'(key_secret[16 * word +: 16]) << position);
        end
      end
    end
    for (int degree = 30; degree >= 16; degree--) begin
      if (sum[degree]) begin
        sum = sum ^ (31'h1002D << (degree - 16));
      end
    end
    return int'(sum[15:0]) % BUCKETS;
  endfunction

  function automatic logic [127:0] random_bits();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Find a host in a given bucket
  function automatic logic [127:0] host_in(logic [127:0] key_secret, int bucket);
    logic [127:0] host;
    do begin
      host = random_bits();
    end while (bucket_of(key_secret, host) != bucket);
    return host;
  endfunction

  task automatic mismatch(int at, string message);
    mismatches++;
    if (mismatches <= REPORTED_MISMATCHES) begin
      $display("MISMATCH key of cycle %0d: %s", at, message);
    end
  endtask

  // Record a key with its buckets
  function automatic key_t recorded(logic valid, logic [1:0] kind, logic [127:0] host);
    key_t key;
    key = '0;
    key.valid = valid;
    key.kind = kind;
    key.new_bucket = 16'(bucket_of(secret, host));
    key.old_bucket = cycle <= window_last ? 16'(bucket_of(old_secret, host)) : key.new_bucket;
    return key;
  endfunction

  // Record the keys of the cycle, then take the estimates at the next falling edge
  task automatic tick();
    ingress[cycle] = recorded(key_ig_valid, key_ig_class, key_ig_host);
    egress[cycle] = recorded(key_eg_valid, key_eg_class, key_eg_host);
    ingress[cycle].noted = noted;
    ingress_hosts[cycle] = key_ig_host;
    egress_hosts[cycle] = key_eg_host;
    @(negedge clk_core);
    cycle++;
    if (cycle >= MAX_CYCLES) begin
      $display("BENCH FAIL the run is longer than %0d cycles", MAX_CYCLES);
      $error("too many cycles");
      $finish;
    end
    if (cycle >= LATENCY) begin
      ingress[cycle - LATENCY].ingress_estimate = est_ig_count;
      ingress[cycle - LATENCY].egress_estimate = est_eg_count;
      ingress[cycle - LATENCY].estimated = 1'b1;
    end
    key_ig_valid = 1'b0;
    key_eg_valid = 1'b0;
    key_ig_host = random_bits();
    key_eg_host = random_bits();
    cfg_stage_write = 1'b0;
    cfg_apply = 1'b0;
    noted = 1'b0;
  endtask

  task automatic present_ingress(logic [127:0] host, logic [1:0] kind);
    key_ig_valid = 1'b1;
    key_ig_host = host;
    key_ig_class = kind;
  endtask

  task automatic present_egress(logic [127:0] host, logic [1:0] kind);
    key_eg_valid = 1'b1;
    key_eg_host = host;
    key_eg_class = kind;
  endtask

  task automatic stage_word(logic [127:0] value, int word);
    cfg_stage_write = 1'b1;
    cfg_stage_word = 2'(word);
    cfg_wdata = value[32 * word +: 32];
    if (word == 3) begin
      staged = value;
    end
  endtask

  // Apply the staged secret in this cycle
  // Keys within WINDOW cycles of the apply may take either secret.
  task automatic apply();
    cfg_apply = 1'b1;
    old_secret = secret;
    secret = staged;
    for (int earlier = cycle - WINDOW; earlier < cycle; earlier++) begin
      if (earlier >= 0) begin
        ingress[earlier].new_bucket = 16'(bucket_of(secret, ingress_hosts[earlier]));
        egress[earlier].new_bucket = 16'(bucket_of(secret, egress_hosts[earlier]));
      end
    end
    window_last = cycle + WINDOW;
    clears[clear_count] = '{first: cycle - WINDOW, kept: cycle, dropped_last: -1};
    clear_count++;
  endtask

  // Hold core_reset for some cycles while the keys go on
  // Keys up to the release may be dropped, and the secret returns to zero.
  task automatic core_reset_start(int length);
    clears[clear_count] = '{first: cycle - WINDOW, kept: cycle + length + 1, dropped_last: cycle + length};
    clear_count++;
    old_secret = secret;
    secret = '0;
    staged = '0;
    window_last = cycle + length;
    core_reset = 1'b1;
  endtask

  task automatic core_reset_end();
    core_reset = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  // Start every run with a core reset
  task automatic start();
    wait (started);
    @(negedge clk_core);
    core_reset_start(4);
    idle(4);
    core_reset_end();
    idle(4);
  endtask

  // Load a secret with no key near its apply
  task automatic load_secret(logic [127:0] value);
    for (int word = 0; word < 4; word++) begin
      stage_word(value, word);
      tick();
    end
    idle(WINDOW + 1);
    apply();
    tick();
    idle(WINDOW + 1);
  endtask

  // Count keys of one bucket and class over a range of cycles
  function automatic int count(bit is_egress, int bucket, logic [1:0] kind, int first, int last, bit certain);
    key_t key;
    int   found;
    found = 0;
    for (int at = first < 0 ? 0 : first; at <= last; at++) begin
      key = is_egress ? egress[at] : ingress[at];
      if (key.valid && key.kind == kind) begin
        if (certain ? (key.old_bucket == 16'(bucket) && key.new_bucket == 16'(bucket))
                    : (key.old_bucket == 16'(bucket) || key.new_bucket == 16'(bucket))) begin
          found++;
        end
      end
    end
    return found;
  endfunction

  function automatic int most(int first, int second);
    return first > second ? first : second;
  endfunction

  // Check every estimate against the keys that it may count
  // A key after an apply or a reset counts every key of its bucket and class since the clear, and
  // may count those of the WINDOW cycles before it. A key in the WINDOW cycles before an apply, or
  // one that either secret may have hashed, is held to the counts since the previous clear.
  // Between two keys of one bucket and class after the same clear, the estimates grow by exactly
  // the keys presented between them.
  int last_key [BUCKETS * 4];
  int checked = 0;
  int loose = 0;
  int skipped = 0;

  task automatic check_all();
    key_t   key;
    clear_t clear;
    int     previous_first;
    int     bucket;
    int     slot;
    int     ingress_low;
    int     ingress_high;
    int     egress_low;
    int     egress_high;
    int     ingress_estimate;
    int     egress_estimate;
    for (int index = 0; index < BUCKETS * 4; index++) begin
      last_key[index] = -1;
    end
    for (int at = 0; at < cycle; at++) begin
      key = ingress[at];
      if (!key.valid || !key.estimated) begin
        continue;
      end

      // Find the last clear that may touch this key
      previous_first = 0;
      clear = '{first: -WINDOW, kept: 0, dropped_last: -1};
      for (int index = 0; index < clear_count; index++) begin
        if (clears[index].first <= at) begin
          previous_first = index > 0 ? clears[index - 1].first : 0;
          clear = clears[index];
        end
      end
      if (at <= clear.dropped_last) begin
        skipped++;
        continue;
      end
      ingress_estimate = int'(key.ingress_estimate);
      egress_estimate = int'(key.egress_estimate);

      // Bound a key near an apply by the counts since the previous clear
      if (at < clear.kept || key.old_bucket != key.new_bucket) begin
        loose++;
        ingress_high = most(count(1'b0, int'(key.old_bucket), key.kind, previous_first, at, 1'b0),
                            count(1'b0, int'(key.new_bucket), key.kind, previous_first, at, 1'b0));
        egress_high = most(count(1'b1, int'(key.old_bucket), key.kind, previous_first, at - 1, 1'b0),
                           count(1'b1, int'(key.new_bucket), key.kind, previous_first, at - 1, 1'b0));
        if (ingress_estimate < 1 || ingress_estimate > ingress_high) begin
          mismatch(at, $sformatf("est_ig_count %0d, expected 1 to %0d", ingress_estimate, ingress_high));
        end
        if (egress_estimate > egress_high) begin
          mismatch(at, $sformatf("est_eg_count %0d, expected 0 to %0d", egress_estimate, egress_high));
        end
        continue;
      end

      // Bound a key after the clear
      checked++;
      bucket = int'(key.new_bucket);
      ingress_low = count(1'b0, bucket, key.kind, clear.kept, at, 1'b1);
      ingress_high = count(1'b0, bucket, key.kind, clear.first, at, 1'b0);
      egress_low = count(1'b1, bucket, key.kind, clear.kept, at - 1, 1'b1);
      egress_high = count(1'b1, bucket, key.kind, clear.first, at - 1, 1'b0);
      if (key.noted) begin
        $display("key of cycle %0d: est_ig_count %0d (%0d to %0d), est_eg_count %0d (%0d to %0d)", at,
                 ingress_estimate, ingress_low, ingress_high, egress_estimate, egress_low, egress_high);
      end
      if (ingress_estimate < ingress_low || ingress_estimate > ingress_high) begin
        mismatch(at, $sformatf("est_ig_count %0d, expected %0d to %0d (bucket %0d, class %0d)", ingress_estimate,
                               ingress_low, ingress_high, bucket, key.kind));
      end
      if (egress_estimate < egress_low || egress_estimate > egress_high) begin
        mismatch(at, $sformatf("est_eg_count %0d, expected %0d to %0d (bucket %0d, class %0d)", egress_estimate,
                               egress_low, egress_high, bucket, key.kind));
      end

      // Compare with the previous key of the bucket and class
      slot = 4 * bucket + int'(key.kind);
      if (last_key[slot] >= clear.kept) begin
        ingress_low = count(1'b0, bucket, key.kind, last_key[slot] + 1, at, 1'b1);
        ingress_high = count(1'b0, bucket, key.kind, last_key[slot] + 1, at, 1'b0);
        egress_low = count(1'b1, bucket, key.kind, last_key[slot], at - 1, 1'b1);
        egress_high = count(1'b1, bucket, key.kind, last_key[slot], at - 1, 1'b0);
        ingress_estimate -= int'(ingress[last_key[slot]].ingress_estimate);
        egress_estimate -= int'(ingress[last_key[slot]].egress_estimate);
        if (ingress_estimate < ingress_low || ingress_estimate > ingress_high) begin
          mismatch(at, $sformatf("est_ig_count grew by %0d since cycle %0d, expected %0d to %0d", ingress_estimate,
                                 last_key[slot], ingress_low, ingress_high));
        end
        if (egress_estimate < egress_low || egress_estimate > egress_high) begin
          mismatch(at, $sformatf("est_eg_count grew by %0d since cycle %0d, expected %0d to %0d", egress_estimate,
                                 last_key[slot], egress_low, egress_high));
        end
      end
      last_key[slot] = at;
    end
  endtask

  // Same-secret applies under traffic to one bucket, at every spacing of keys up to 3
  task automatic run_apply();
    logic [127:0] host;
    logic [1:0]   kind;
    start();
    host = random_bits();
    $display("cycle %0d: host %032x in bucket 0 under secret 0, one ingress and one egress key a cycle", cycle, host);
    for (int step = 0; step <= 460; step++) begin
      if (step == 400) begin
        $display("cycle %0d: apply of the same secret", cycle);
        apply();
      end
      noted = step == 430;
      present_ingress(host, 2'd1);
      present_egress(host, 2'd1);
      tick();
    end
    idle(24);
    for (int ingress_gap = 1; ingress_gap <= 3; ingress_gap++) begin
      for (int egress_gap = 1; egress_gap <= 3; egress_gap++) begin
        for (int phase = 0; phase < 3; phase++) begin
          kind = 2'((ingress_gap + egress_gap + phase) % 4);
          $display("cycle %0d: ingress every %0d cycles, egress every %0d, class %0d, apply at step %0d", cycle,
                   ingress_gap, egress_gap, kind, 48 + phase);
          for (int step = 0; step < 96; step++) begin
            if (step == 48 + phase) begin
              apply();
            end
            if (step % ingress_gap == 0) begin
              present_ingress(host, kind);
            end
            if (step % egress_gap == 0) begin
              present_egress(host, kind);
            end
            tick();
          end
          idle(24);
        end
      end
    end
  endtask

  // A new secret under traffic, read by a host that the new secret puts in the old bucket
  task automatic run_rekey();
    logic [127:0] next_secret;
    logic [127:0] host;
    logic [127:0] other;
    int           bucket;
    start();
    load_secret(random_bits());
    for (int gap = 1; gap <= 3; gap++) begin
      host = random_bits();
      bucket = bucket_of(secret, host);
      do begin
        next_secret = random_bits();
      end while (bucket_of(next_secret, host) == bucket);
      other = host_in(next_secret, bucket);
      $display("cycle %0d: host A in bucket %0d, keys every %0d cycles; the new secret moves A to bucket %0d and puts host B in bucket %0d",
               cycle, bucket, gap, bucket_of(next_secret, host), bucket);
      for (int step = 0; step <= 480; step++) begin
        if (step >= 380 && step < 384) begin
          stage_word(next_secret, step - 380);
        end
        if (step == 400) begin
          $display("cycle %0d: apply of the new secret", cycle);
          apply();
        end
        if (step == 430 || step == 440 || step == 450 || step == 470 || step == 480) begin
          noted = 1'b1;
          present_ingress(other, 2'd1);
        end else if (step % gap == 0 && step <= 460) begin
          present_ingress(host, 2'd1);
        end
        if (step % gap == 0 && step <= 460) begin
          present_egress(host, 2'd1);
        end
        tick();
      end
      idle(24);
    end
  endtask

  // Core resets of 1 to 4 cycles under traffic to one bucket, then one with that bucket idle around it
  task automatic run_core_reset();
    logic [127:0] host;
    int           lengths [4] = '{1, 4, 2, 3};
    start();
    host = random_bits();
    for (int round = 0; round < 4; round++) begin
      $display("cycle %0d: keys every %0d cycles, core reset of %0d cycles at step 400", cycle, round % 3 + 1,
               lengths[round]);
      for (int step = 0; step <= 460; step++) begin
        if (step == 400) begin
          core_reset_start(lengths[round]);
        end
        if (step == 400 + lengths[round]) begin
          core_reset_end();
        end
        if (step % (round % 3 + 1) == 0) begin
          noted = step == 430;
          present_ingress(host, 2'd1);
          present_egress(host, 2'd1);
        end
        tick();
      end
      idle(24);
    end

    // Stop the keys of one class around a reset
    // The keys stop more than WINDOW cycles before the reset and resume with the first key that
    // the ROW takes after it, so every estimate after the reset has an exact bound. Class 2 stays
    // on key_ig_class and key_eg_class through the reset, while the forced-open gates let the key
    // and hash registers load it.
    $display("cycle %0d: keys of class 2 every cycle up to step %0d, core reset of 4 cycles at step 400, keys again from step 405",
             cycle, 399 - WINDOW - 4);
    for (int step = 0; step <= 460; step++) begin
      if (step == 400) begin
        core_reset_start(4);
      end
      if (step == 404) begin
        core_reset_end();
      end
      if (step < 400 - WINDOW - 4 || step > 404) begin
        noted = step == 405 || step == 430;
        present_ingress(host, 2'd2);
        present_egress(host, 2'd2);
      end
      tick();
    end
    idle(24);
  endtask

  // Random traffic over a few hosts, with applies of the same and of new secrets and core resets
  task automatic run_random();
    logic [127:0] hosts [6];
    logic [127:0] next_secret;
    logic [127:0] kept_secret;
    int           next_action;
    int           action;
    int           stage_at;
    int           apply_at;
    int           quiet_from;
    int           quiet_to;
    int           reset_left;
    int           applies;
    int           resets;
    start();
    kept_secret = random_bits();
    load_secret(kept_secret);
    for (int index = 0; index < 6; index++) begin
      hosts[index] = index == 3 ? host_in(secret, bucket_of(secret, hosts[0])) : random_bits();
    end
    next_action = cycle + 40;
    stage_at = -1;
    apply_at = -1;
    quiet_from = -1;
    quiet_to = -1;
    reset_left = 0;
    applies = 0;
    resets = 0;
    for (int step = 0; step < 6000; step++) begin

      // Release a core reset
      if (core_reset) begin
        reset_left--;
        if (reset_left == 0) begin
          core_reset_end();
        end
      end

      // Start the next apply or core reset
      if (cycle == next_action) begin
        action = $urandom_range(0, 9);
        if (action < 5) begin
          apply_at = cycle;
        end else if (action < 8) begin
          kept_secret = random_bits();
          stage_at = cycle;
          apply_at = cycle + 4;
        end else begin
          reset_left = $urandom_range(1, 4);
          core_reset_start(reset_left);
          stage_at = cycle + reset_left + 24;
          apply_at = stage_at + 4 + WINDOW + 1;
          quiet_from = apply_at - WINDOW - 1;
          quiet_to = apply_at + WINDOW + 1;
          resets++;
        end
        next_action = apply_at + $urandom_range(2 * WINDOW + 8, 100);
      end

      // Stage and apply
      if (stage_at >= 0 && cycle >= stage_at && cycle < stage_at + 4) begin
        stage_word(kept_secret, cycle - stage_at);
      end
      if (cycle == apply_at) begin
        apply();
        applies++;
      end

      // Present keys, none near an apply after a reset
      if (cycle < quiet_from || cycle > quiet_to) begin
        if ($urandom_range(0, 3) != 0) begin
          present_ingress(hosts[$urandom_range(0, 1) == 0 ? 3 * $urandom_range(0, 1) : $urandom_range(0, 5)],
                          $urandom_range(0, 1) == 0 ? 2'd1 : 2'($urandom_range(0, 3)));
        end
        if ($urandom_range(0, 3) != 0) begin
          present_egress(hosts[$urandom_range(0, 1) == 0 ? 3 * $urandom_range(0, 1) : $urandom_range(0, 5)],
                         $urandom_range(0, 1) == 0 ? 2'd1 : 2'($urandom_range(0, 3)));
        end
      end
      tick();
      if (step % 1000 == 999) begin
        $display("cycle %0d: %0d applies, %0d core resets", cycle, applies, resets);
      end
    end
  endtask

  // Clock
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $display("test %s, seed %0d, %0d buckets, clk_core %.3f ns", test_name, seed, BUCKETS, period_ns);
    started = 1'b1;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Watchdog
  initial begin
    wait (started);
    #(MAX_CYCLES * period_ns * 2.0);
    $display("BENCH FAIL watchdog expired at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

  // Run the test and check the estimates
  initial begin
    case (test_name)
      "apply": run_apply();
      "rekey": run_rekey();
      "core_reset": run_core_reset();
      "random": run_random();
      default: begin
        wait (started);
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    idle(LATENCY + 2);
    check_all();
    $display("test %s done: %0d cycles, %0d keys checked after a clear, %0d near an apply, %0d at a reset, %0d mismatches",
             test_name, cycle, checked, loose, skipped, mismatches);
    if (mismatches == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
