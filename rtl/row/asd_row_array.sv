// Bucket array in SRAM banks

module asd_row_array #(
  parameter int BUCKETS = 512
) (
  input  logic                            clk,
  input  logic                            read_valid,
  input  logic [$clog2(BUCKETS)-1:0]      read_index,
  output logic [BUCKETS / 2 - 1:0]        bank_data,
  input  logic                            write_valid,
  input  logic [$clog2(BUCKETS)-1:0]      write_index,
  input  logic [63:0]                     write_word
);

  localparam int INDEX_BITS = $clog2(BUCKETS);
  localparam int BANKS = BUCKETS / 128;
  localparam int BANK_BITS = INDEX_BITS - 7;

  // Place one macro for each 128 buckets
  // Index bits above bit 6 select the bank, and only that bank is enabled.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        read_enable;
    logic        write_enable;
    logic [63:0] read_data;

    assign read_enable = read_valid && read_index[INDEX_BITS-1:7] == BANK_BITS'(bank);
    assign write_enable = write_valid && write_index[INDEX_BITS-1:7] == BANK_BITS'(bank);

    asd_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_index[6:0]),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_index[6:0]),
      .write_data    (write_word)
    );

    assign bank_data[64 * bank +: 64] = read_data;
  end

endmodule
