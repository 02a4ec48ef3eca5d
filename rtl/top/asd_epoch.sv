// Epoch timer

module asd_epoch (
    input  logic        clk_core,
    input  logic        reset,
    input  logic [31:0] epoch_period,
    output logic [7:0]  epoch,
    output logic        epoch_step
);

    logic [31:0] remaining;

    // Step at the end of the last cycle of an epoch
    assign epoch_step = remaining == 32'd1;

    // Count down the cycles left in the epoch
    // Epoch 0 always lasts the reset period. Every later epoch takes the
    // period held in the cycle of its step.
    always_ff @(posedge clk_core) begin
        if (reset) begin
            remaining <= 32'd1024;
            epoch <= '0;
        end else if (epoch_step) begin
            remaining <= epoch_period;
            epoch <= epoch + 8'd1;
        end else begin
            remaining <= remaining - 32'd1;
        end
    end

endmodule
