// FE minimum row select

module asd_fe_minimum (
  input  logic [13:0] count [4],
  input  logic [3:0]  warming,
  output logic [3:0]  select
);

  logic [3:0] beats [4];

  // Compare every pair of rows once
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beats[i][i] = 1'b1;
      for (int j = i + 1; j < 4; j++) begin
        beats[i][j] = count[i] <= count[j];
        beats[j][i] = !beats[i][j];
      end
    end
  end

  // A warming row neither wins nor blocks. Ties go to the lower row, so the
  // select is one-hot. With every row warming nothing is selected and the minimum reads 0.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      select[i] = !warming[i] && ((beats[i] | warming) == 4'hf);
    end
  end

endmodule
