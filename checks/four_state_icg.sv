// Clock gate cell model

// Stands in for the kit cell ICGx2_ASAP7_75t_L in the four-state simulation
// and the ROW testbench build, which read the RTL and have no cell library.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
