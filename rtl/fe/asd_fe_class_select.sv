// FE class select and host extract

module asd_fe_class_select (
  input  logic [15:0]  match,
  input  logic [1:0]   class_copy [16],
  input  logic [127:0] host,
  input  logic         ipv4,
  output logic         matched,
  output logic [1:0]   event_class,
  output logic [127:0] host_key
);

  logic [15:0] first;

  // Keep the lowest-numbered match
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      first[r] = match[r] && ((match & ((16'd1 << r) - 16'd1)) == 16'd0);
    end
  end

  // Merge the class of that rule
  always_comb begin
    event_class = 2'd0;
    for (int r = 0; r < 16; r++) begin
      event_class = event_class | ({2{first[r]}} & class_copy[r]);
    end
  end

  assign matched = |match;

  // Map IPv4 into ::ffff:0:0/96
  assign host_key = ipv4 ? {80'd0, 16'hffff, host[31:0]} : host;

endmodule
