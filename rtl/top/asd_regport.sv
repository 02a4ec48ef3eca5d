// Register port, clk_cfg side

module asd_regport (
    input  logic        clk_cfg,
    input  logic        cfg_reset,
    input  logic        scan_en,

    // Register port
    input  logic        rp_req,
    input  logic        rp_write,
    input  logic [15:0] rp_addr,
    input  logic [31:0] rp_wdata,
    output logic        rp_ack,
    output logic [31:0] rp_rdata,

    // Handshake with clk_core
    output logic        request,
    output logic        held_write,
    output logic [15:0] held_addr,
    output logic [31:0] held_wdata,
    input  logic        acknowledge,
    input  logic [31:0] acknowledge_rdata
);

    logic        acknowledge_sync;
    logic        start;
    logic        finish;
    logic        held_clk;
    logic        answer;

    // Synchronise the acknowledge
    asd_sync u_acknowledge_sync (
        .clk      (clk_cfg),
        .reset    (cfg_reset),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // Start only once the previous acknowledge has fallen
    // The edge that completes a transfer never starts the next one, even when
    // a core reset has already cleared the acknowledge.
    assign start = !cfg_reset && rp_req && !request && !acknowledge_sync && !answer;
    assign finish = request && acknowledge_sync;

    // Hold the request fields
    // This gate stays shut during reset and the fields have no reset, because
    // clk_core may still be sampling them when rst_cfg_n drops a transfer.
    asd_clock_gate u_held_gate (
        .clk         (clk_cfg),
        .enable      (start),
        .test_enable (scan_en),
        .force_open  (1'b0),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_write <= rp_write;
        held_addr <= rp_addr;
        held_wdata <= rp_wdata;
    end

    // Raise the request level
    always_ff @(posedge clk_cfg) begin
        if (cfg_reset) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (finish) begin
            request <= 1'b0;
        end
    end

    // Answer for one cycle
    always_ff @(posedge clk_cfg) begin
        if (cfg_reset) begin
            answer <= 1'b0;
            rp_rdata <= '0;
        end else begin
            answer <= finish;
            rp_rdata <= finish ? acknowledge_rdata : '0;
        end
    end

    // Drop the acknowledge as soon as rst_cfg_n falls
    assign rp_ack = answer && !cfg_reset;

endmodule
