// FE threshold compare

module asd_fe_threshold_compare (
  input  logic [13:0] ingress,
  input  logic [3:0]  shift,
  input  logic [18:0] scaled_egress,
  output logic        exceeds
);

  logic [29:0] scaled_ingress;

  // Compare on 30 bits, so that neither side overflows
  assign scaled_ingress = 30'(ingress) << shift;

  assign exceeds = scaled_ingress >= 30'(scaled_egress);

endmodule
