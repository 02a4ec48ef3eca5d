// Register block

module asd_regs (
    input  logic        clk_core,
    input  logic        reset,
    input  logic        scan_en,

    // Handshake with clk_cfg
    input  logic        request,
    input  logic        held_write,
    input  logic [15:0] held_addr,
    input  logic [31:0] held_wdata,
    output logic        acknowledge,
    output logic [31:0] acknowledge_rdata,

    // Configuration bus to FE and the ROWs
    output logic        cfg_write,
    output logic [7:0]  cfg_addr,
    output logic [31:0] cfg_wdata,
    input  logic [31:0] cfg_rdata,
    output logic        cfg_stage_write,
    output logic [1:0]  cfg_stage_word,
    input  logic        rules_armed,

    // Secret apply and warming
    output logic        apply_request,
    output logic [1:0]  apply_row,
    input  logic        apply_refused,
    input  logic [3:0]  row_warming,

    // Epoch timer
    output logic [31:0] epoch_period,
    input  logic [7:0]  epoch,

    // Statistics
    output logic [12:0] counter_clear,
    output logic [3:0]  counter_index,
    input  logic [31:0] counter_rdata
);

    logic        request_sync;
    logic [4:0]  settle_count;
    logic        settled;
    logic        held;
    logic [4:1]  step;
    logic        start;

    logic        access_clk;
    logic        access_write;
    logic [15:0] access_addr;
    logic [31:0] access_wdata;

    logic        is_status;
    logic        is_period;
    logic        is_epoch;
    logic        is_counter;
    logic        is_fe;
    logic        is_rule_control;
    logic        is_threshold;
    logic        is_secret_stage;
    logic        is_secret_apply;
    logic        apply_blocked;
    logic        decode_write;

    logic        write_status;
    logic        write_period;
    logic        bus_clk;
    logic        period_clk;
    logic        reply_clk;

    logic        core_reset_flag;
    logic        secret_refused;
    logic        warming;
    logic [1:0]  warm_row;
    logic [31:0] status_value;
    logic [31:0] local_value;
    logic [31:0] local_read;

    // Synchronise the request
    asd_sync u_request_sync (
        .clk      (clk_core),
        .reset    (reset),
        .data_in  (request),
        .data_out (request_sync)
    );

    // Wait 31 cycles after reset before serving a request
    // A core reset clears the acknowledge while clk_cfg may still act on its
    // old value and drop the request. Waiting covers three clk_cfg edges, so
    // a request that was already answered is never served twice.
    always_ff @(posedge clk_core) begin
        if (reset) begin
            settle_count <= '1;
        end else if (!settled) begin
            settle_count <= settle_count - 5'd1;
        end
    end

    assign settled = settle_count == '0;

    // Mark a request held over a core reset
    // The synchroniser's first output after reset (settle count 29) shows a request raised
    // before edge R + 3. A held write is acknowledged without acting, so that it cannot clear
    // CORE_RESET or change any other register of the reset state.
    always_ff @(posedge clk_core) begin
        if (reset) begin
            held <= 1'b1;
        end else if (!request_sync && settle_count[4:1] != '1) begin
            held <= 1'b0;
        end
    end

    // Sequence the access
    assign start = request_sync && settled && step == '0 && !acknowledge;

    always_ff @(posedge clk_core) begin
        if (reset) begin
            step <= '0;
        end else begin
            step <= {step[3:1], start};
        end
    end

    // Capture the held request
    asd_clock_gate u_access_gate (
        .clk         (clk_core),
        .enable      (start),
        .test_enable (scan_en),
        .force_open  (reset),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        if (reset) begin
            access_write <= 1'b0;
            access_addr <= '0;
            access_wdata <= '0;
        end else begin
            access_write <= held_write;
            access_addr <= held_addr;
            access_wdata <= held_wdata;
        end
    end

    // Decode the address
    assign is_status = access_addr == 16'h0000;
    assign is_period = access_addr == 16'h0001;
    assign is_epoch = access_addr == 16'h0002;
    assign is_counter = access_addr[15:4] == 12'h001 && access_addr[3:0] <= 4'hC;
    assign is_fe = access_addr[15:8] == 8'h01;
    assign is_rule_control = is_fe && access_addr[7] && access_addr[2:0] == 3'd4;
    assign is_threshold = access_addr[15:2] == 14'h0044;
    assign is_secret_stage = access_addr[15:2] == 14'h0080;
    assign is_secret_apply = access_addr[15:2] == 14'h0084;

    // Suppress every apply while CORE_RESET is set
    assign apply_blocked = core_reset_flag && (is_rule_control || is_threshold || is_secret_apply);

    assign decode_write = step[1] && access_write && !held;

    // Register the write strobes
    always_ff @(posedge clk_core) begin
        if (reset) begin
            write_status <= 1'b0;
            write_period <= 1'b0;
            counter_clear <= '0;
            cfg_write <= 1'b0;
            cfg_stage_write <= 1'b0;
            apply_request <= 1'b0;
        end else begin
            write_status <= decode_write && is_status;
            write_period <= decode_write && is_period;
            counter_clear <= (decode_write && is_counter) ? 13'd1 << access_addr[3:0] : 13'd0;
            cfg_write <= decode_write && is_fe && !apply_blocked;
            cfg_stage_write <= decode_write && is_secret_stage;
            apply_request <= decode_write && is_secret_apply && !apply_blocked;
        end
    end

    // Load the configuration bus
    asd_clock_gate u_bus_gate (
        .clk         (clk_core),
        .enable      (step[1]),
        .test_enable (scan_en),
        .force_open  (reset),
        .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
        if (reset) begin
            cfg_addr <= '0;
            cfg_wdata <= '0;
            cfg_stage_word <= '0;
        end else begin
            cfg_addr <= access_addr[7:0];
            cfg_wdata <= access_wdata;
            cfg_stage_word <= access_addr[1:0];
        end
    end

    assign apply_row = cfg_stage_word;
    assign counter_index = access_addr[3:0];

    // Update the status bits
    always_ff @(posedge clk_core) begin
        if (reset) begin
            core_reset_flag <= 1'b1;
            secret_refused <= 1'b0;
        end else begin
            if (write_status && access_wdata[0]) begin
                core_reset_flag <= 1'b0;
            end
            if (apply_refused) begin
                secret_refused <= 1'b1;
            end else if (write_status && access_wdata[1]) begin
                secret_refused <= 1'b0;
            end
        end
    end

    // Store the epoch period
    asd_clock_gate u_period_gate (
        .clk         (clk_core),
        .enable      (write_period),
        .test_enable (scan_en),
        .force_open  (reset),
        .gated_clk   (period_clk)
    );

    always_ff @(posedge period_clk) begin
        if (reset) begin
            epoch_period <= 32'd1024;
        end else if (access_wdata[31:4] == '0) begin
            epoch_period <= 32'd16;
        end else begin
            epoch_period <= access_wdata;
        end
    end

    // Select the local read data
    assign warming = |row_warming;
    assign warm_row = {row_warming[3] || row_warming[2], row_warming[3] || row_warming[1]};
    assign status_value = {23'd0, rules_armed, 2'd0, warm_row, 1'b0, warming, secret_refused, core_reset_flag};

    always_comb begin
        local_value = '0;
        if (is_status) begin
            local_value = status_value;
        end
        if (is_period) begin
            local_value = epoch_period;
        end
        if (is_epoch) begin
            local_value = {24'd0, epoch};
        end
        if (is_counter) begin
            local_value = counter_rdata;
        end
    end

    always_ff @(posedge clk_core) begin
        if (reset) begin
            local_read <= '0;
        end else begin
            local_read <= local_value;
        end
    end

    // Hold the reply for clk_cfg
    // This gate stays shut during reset and the reply has no reset, because
    // clk_cfg may still be sampling it after a core reset clears the acknowledge.
    asd_clock_gate u_reply_gate (
        .clk         (clk_core),
        .enable      (step[4]),
        .test_enable (scan_en),
        .force_open  (1'b0),
        .gated_clk   (reply_clk)
    );

    always_ff @(posedge reply_clk) begin
        if (access_write) begin
            acknowledge_rdata <= '0;
        end else if (is_fe) begin
            acknowledge_rdata <= cfg_rdata;
        end else begin
            acknowledge_rdata <= local_read;
        end
    end

    // Raise the acknowledge until the request falls
    always_ff @(posedge clk_core) begin
        if (reset) begin
            acknowledge <= 1'b0;
        end else if (step[4]) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

endmodule
