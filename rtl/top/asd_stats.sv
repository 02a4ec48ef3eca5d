// Statistics counters

module asd_stats (
    input  logic        clk_core,
    input  logic        reset,
    input  logic        scan_en,

    // Events
    input  logic        ev_ig_valid,
    input  logic        ev_ig_matched,
    input  logic [1:0]  ev_ig_class,
    input  logic        ev_eg_valid,
    input  logic        ev_eg_matched,
    input  logic [1:0]  ev_eg_class,
    input  logic        flag_valid,
    input  logic        record_sent,
    input  logic        record_dropped,

    // Register access
    input  logic [12:0] counter_clear,
    input  logic [3:0]  counter_index,
    output logic [31:0] counter_rdata
);

    // Counter order follows the register map from address 0x0010
    localparam int COUNTERS = 13;

    logic [COUNTERS-1:0] event_now;
    logic [COUNTERS-1:0] increment;
    logic [31:0]         count [COUNTERS];
    logic [31:0]         selected;

    // Sort the events
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            event_now[c] = ev_ig_valid && ev_ig_matched && ev_ig_class == 2'(c);
            event_now[4 + c] = ev_eg_valid && ev_eg_matched && ev_eg_class == 2'(c);
        end
        event_now[8] = ev_ig_valid && !ev_ig_matched;
        event_now[9] = ev_eg_valid && !ev_eg_matched;
        event_now[10] = flag_valid;
        event_now[11] = record_sent;
        event_now[12] = record_dropped;
    end

    // Register the events on entry
    always_ff @(posedge clk_core) begin
        if (reset) begin
            increment <= '0;
        end else begin
            increment <= event_now;
        end
    end

    // Count, with a clear beating an increment
    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        logic        counter_clk;
        logic [31:0] value;

        asd_clock_gate u_counter_gate (
            .clk         (clk_core),
            .enable      (increment[i] || counter_clear[i]),
            .test_enable (scan_en),
            .force_open  (reset),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (reset || counter_clear[i]) begin
                value <= '0;
            end else begin
                value <= value + 32'd1;
            end
        end

        assign count[i] = value;
    end

    // Register the selected counter
    always_comb begin
        selected = '0;
        for (int i = 0; i < COUNTERS; i++) begin
            if (counter_index == 4'(i)) begin
                selected = count[i];
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (reset) begin
            counter_rdata <= '0;
        end else begin
            counter_rdata <= selected;
        end
    end

endmodule
