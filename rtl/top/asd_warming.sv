// Secret apply and warming

module asd_warming (
    input  logic       clk_core,
    input  logic       reset,
    input  logic       apply_request,
    input  logic [1:0] apply_row,
    input  logic       rules_armed,
    input  logic       epoch_step,
    output logic [3:0] cfg_apply,
    output logic [3:0] row_warming,
    output logic       apply_refused
);

    logic       any_warming;
    logic       refuse;
    logic       begin_warming;
    logic [3:0] row_select;
    logic [3:0] steps;

    // Decide the apply
    assign any_warming = |row_warming;
    assign refuse = apply_request && rules_armed && any_warming;
    assign begin_warming = apply_request && rules_armed && !any_warming;
    assign row_select = 4'd1 << apply_row;

    // Pulse the row apply
    always_ff @(posedge clk_core) begin
        if (reset) begin
            cfg_apply <= '0;
            apply_refused <= 1'b0;
        end else begin
            cfg_apply <= (apply_request && !refuse) ? row_select : 4'd0;
            apply_refused <= refuse;
        end
    end

    // Warm for 14 epoch steps
    // A step at the same edge as the apply is not counted, since the row
    // starts to warm in the epoch that follows it.
    always_ff @(posedge clk_core) begin
        if (reset) begin
            row_warming <= '0;
            steps <= '0;
        end else if (begin_warming) begin
            row_warming <= row_select;
            steps <= '0;
        end else if (epoch_step && any_warming) begin
            if (steps == 4'd13) begin
                row_warming <= '0;
                steps <= '0;
            end else begin
                steps <= steps + 4'd1;
            end
        end
    end

endmodule
