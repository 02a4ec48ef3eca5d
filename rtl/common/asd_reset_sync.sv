// Reset synchroniser

module asd_reset_sync (
    input  logic clk,
    input  logic raw_reset_n,
    input  logic test_mode,
    output logic reset
);

    logic first_stage;
    logic second_stage;

    // Assert at once and release on the second edge
    always_ff @(posedge clk or negedge raw_reset_n) begin
        if (!raw_reset_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Bypass both flops in test mode
    assign reset = test_mode ? !raw_reset_n : !second_stage;

endmodule
