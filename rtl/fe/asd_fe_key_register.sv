// FE key output register

module asd_fe_key_register (
  input  logic         clk_core,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [7:0]   epoch,
  input  logic         ig_valid,
  input  logic [1:0]   ig_class,
  input  logic [127:0] ig_host,
  input  logic         eg_valid,
  input  logic [1:0]   eg_class,
  input  logic [127:0] eg_host,
  output logic [7:0]   key_epoch,
  output logic         key_ig_valid,
  output logic [1:0]   key_ig_class,
  output logic [127:0] key_ig_host,
  output logic         key_eg_valid,
  output logic [1:0]   key_eg_class,
  output logic [127:0] key_eg_host
);

  // Stamp the epoch in every cycle. Keep these flops, because synthesis would
  // otherwise merge them with the other key set's and lose the placement under each ROW's pins.
  (* keep *)
  always_ff @(posedge clk_core) begin
    if (reset) begin
      key_epoch <= 8'd0;
      key_ig_valid <= 1'b0;
      key_eg_valid <= 1'b0;
    end
    else begin
      key_epoch <= epoch;
      key_ig_valid <= ig_valid;
      key_eg_valid <= eg_valid;
    end
  end

  // Hold class and host of matched events
  asd_fe_gated_register #(
    .WIDTH (130)
  ) u_ig_key (
    .clk_core (clk_core),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (ig_valid),
    .d        ({ig_class, ig_host}),
    .q        ({key_ig_class, key_ig_host})
  );

  asd_fe_gated_register #(
    .WIDTH (130)
  ) u_eg_key (
    .clk_core (clk_core),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (eg_valid),
    .d        ({eg_class, eg_host}),
    .q        ({key_eg_class, key_eg_host})
  );

endmodule
