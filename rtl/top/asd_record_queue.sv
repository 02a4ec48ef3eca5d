// Mitigation record queue

module asd_record_queue (
    input  logic         clk_core,
    input  logic         reset,
    input  logic         core_reset,
    input  logic         scan_en,

    // Records from FE
    input  logic         rec_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    // Bit 0 is reserved and always 0
    input  logic [175:0] rec_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // Record stream
    output logic         mr_valid,
    output logic [175:0] mr_data,
    input  logic         mr_ready,

    // Statistics events
    output logic         record_sent,
    output logic         record_dropped
);

    // Seven entries stand behind the output register, eight records in all
    localparam int ENTRIES = 7;

    logic [175:0] entry [ENTRIES];
    logic [2:0]   read_slot;
    logic [2:0]   write_slot;
    logic [2:0]   stored;
    logic         output_valid;
    logic         output_clk;

    logic         full;
    logic         accept;
    logic         output_free;
    logic         take_stored;
    logic         take_input;
    logic         store;

    // Step a slot number modulo seven
    function automatic logic [2:0] next_slot(input logic [2:0] slot);
        return (slot == 3'd6) ? 3'd0 : slot + 3'd1;
    endfunction

    // Hide the record as soon as rst_core_n falls
    assign mr_valid = output_valid && !core_reset;
    assign record_sent = mr_valid && mr_ready;

    // Drop at eight held records, even while one leaves
    assign full = output_valid && stored == 3'd7;
    assign accept = rec_valid && !full;
    assign record_dropped = rec_valid && full;

    // Route the new record
    assign output_free = !output_valid || record_sent;
    assign take_stored = output_free && stored != 3'd0;
    assign take_input = output_free && stored == 3'd0 && accept;
    assign store = accept && !take_input;

    // Write the entries
    // Bit 0 of a record is reserved and always 0, so it is not stored.
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic         entry_clk;
        logic [175:1] record;

        asd_clock_gate u_entry_gate (
            .clk         (clk_core),
            .enable      (store && write_slot == 3'(i)),
            .test_enable (scan_en),
            .force_open  (reset),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            record <= rec_data[175:1];
        end

        assign entry[i] = {record, 1'b0};
    end

    // Track the slots
    always_ff @(posedge clk_core) begin
        if (reset) begin
            read_slot <= '0;
            write_slot <= '0;
            stored <= '0;
        end else begin
            if (take_stored) begin
                read_slot <= next_slot(read_slot);
            end
            if (store) begin
                write_slot <= next_slot(write_slot);
            end
            if (store && !take_stored) begin
                stored <= stored + 3'd1;
            end else if (take_stored && !store) begin
                stored <= stored - 3'd1;
            end
        end
    end

    // Load the output register
    always_ff @(posedge clk_core) begin
        if (reset) begin
            output_valid <= 1'b0;
        end else if (output_free) begin
            output_valid <= take_stored || take_input;
        end
    end

    asd_clock_gate u_output_gate (
        .clk         (clk_core),
        .enable      (take_stored || take_input),
        .test_enable (scan_en),
        .force_open  (reset),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (reset) begin
            mr_data <= '0;
        end else if (take_stored) begin
            mr_data <= entry[read_slot];
        end else begin
            mr_data <= {rec_data[175:1], 1'b0};
        end
    end

endmodule
