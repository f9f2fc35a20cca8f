// ============================================================================
// fmc_config.sv  Shadow geometry registers
// ============================================================================

module fmc_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        config_write,
  input  logic        config_width,
  input  logic        config_height,
  input  logic [15:0] config_value,

  output logic [10:0] shadow_width,
  output logic [10:0] shadow_height
);

  localparam logic [10:0] RESET_WIDTH    = 11'd1920;
  localparam logic [10:0] RESET_HEIGHT   = 11'd1080;

  // ---- Unit clock gate ------------------------------------------------------

  logic gate_enable;
  logic gated_clk;

  // The gate also opens during reset, so that a simulation that starts with
  // the reset already low still clocks the reset values in.
  assign gate_enable = config_write || !rst_n;

  fmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---- Shadow registers -----------------------------------------------------

  // The registers keep their value through the data multiplexer rather than a
  // leaf gate, so the unit gate is their only clock gate.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_width  <= RESET_WIDTH;
      shadow_height <= RESET_HEIGHT;
    end else begin
      shadow_width  <= config_width ? config_value[10:0] : shadow_width;
      shadow_height <= config_height ? config_value[10:0] : shadow_height;
    end
  end

endmodule
