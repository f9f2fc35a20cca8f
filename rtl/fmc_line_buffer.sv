// ============================================================================
// fmc_line_buffer.sv  Line-0 store in two banks of two SRAMs
// ============================================================================

module fmc_line_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       bank_enable,
  input  logic [1:0]       bank_write,
  input  logic [1:0][8:0]  bank_address,
  input  logic [47:0]      bank_write_data,

  output logic [1:0][47:0] bank_read_data,
  output logic [1:0]       bank_read_valid
);

  // ---- Macro controls -------------------------------------------------------

  // Macro m is bank m/2, low or high half of the bank's 512 words
  logic [3:0]       macro_enable;
  logic [3:0]       macro_write;
  logic [3:0][7:0]  macro_address;
  logic [3:0][47:0] macro_read_data;

  for (genvar m = 0; m < 4; m++) begin : gen_macro
    assign macro_enable[m]  = bank_enable[m / 2] && (bank_address[m / 2][8] == 1'(m % 2));
    assign macro_write[m]   = bank_write[m / 2];
    assign macro_address[m] = bank_address[m / 2][7:0];
  end

  // ---- SRAMs ----------------------------------------------------------------

  fmc_sram_256x48 u_l0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (bank_write_data),
    .read_data  (macro_read_data[0])
  );

  fmc_sram_256x48 u_l1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (bank_write_data),
    .read_data  (macro_read_data[1])
  );

  fmc_sram_256x48 u_l2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (bank_write_data),
    .read_data  (macro_read_data[2])
  );

  fmc_sram_256x48 u_l3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (bank_write_data),
    .read_data  (macro_read_data[3])
  );

  // ---- Read tracking --------------------------------------------------------

  logic [3:0] macro_read;
  logic [1:0] select_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read      <= 4'd0;
      bank_read_valid <= 2'd0;
      select_high     <= 2'd0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        macro_read[m] <= macro_enable[m] && !macro_write[m];
      end
      for (int b = 0; b < 2; b++) begin
        bank_read_valid[b] <= macro_read[2 * b] || macro_read[2 * b + 1];
        select_high[b]     <= macro_read[2 * b + 1];
      end
    end
  end

  // ---- Capture flops --------------------------------------------------------

  logic capture_enable;
  logic gated_clk;

  assign capture_enable = |macro_read;

  fmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The macro output settles late in the cycle, so it feeds these flops only
  logic [3:0][47:0] capture;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (macro_read[m]) begin
          capture[m] <= macro_read_data[m];
        end
      end
    end
  end

  // ---- Bank outputs ---------------------------------------------------------

  assign bank_read_data[0] = select_high[0] ? capture[1] : capture[0];
  assign bank_read_data[1] = select_high[1] ? capture[3] : capture[2];

endmodule
