// ============================================================================
// fmc_config.sv  Shadow geometry registers
// ============================================================================

module fmc_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        config_write,
  input  logic [7:0]  config_index,
  input  logic [15:0] config_value,

  output logic [10:0] shadow_width,
  output logic [10:0] shadow_height
);

  localparam logic [7:0]  INDEX_WIDTH    = 8'd0;
  localparam logic [7:0]  INDEX_HEIGHT   = 8'd1;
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

  // ---- Legal values ---------------------------------------------------------

  logic width_legal;
  logic height_legal;
  logic load_width;
  logic load_height;

  // Width: multiple of 16 from 16 to 1920
  assign width_legal  = (config_value[3:0] == 4'd0)
                      && (config_value != 16'd0)
                      && (config_value <= 16'd1920);

  // Height: even from 2 to 2046
  assign height_legal = (config_value[0] == 1'b0)
                      && (config_value != 16'd0)
                      && (config_value <= 16'd2046);

  assign load_width  = config_write && (config_index == INDEX_WIDTH) && width_legal;
  assign load_height = config_write && (config_index == INDEX_HEIGHT) && height_legal;

  // ---- Shadow registers -----------------------------------------------------

  // The registers keep their value through the data multiplexer rather than a
  // leaf gate, so the unit gate is their only clock gate.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_width  <= RESET_WIDTH;
      shadow_height <= RESET_HEIGHT;
    end else begin
      shadow_width  <= load_width ? config_value[10:0] : shadow_width;
      shadow_height <= load_height ? config_value[10:0] : shadow_height;
    end
  end

endmodule
