// ============================================================================
// fmc_lane_packer.sv  Winning trial's code into the 128-bit format
// ============================================================================

module fmc_lane_packer #(
  parameter int DPCM_STEPS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [2:0]                winner,
  input  logic                      winner_valid,
  input  logic [63:0]               palette_code,
  input  logic [122:0]              haar_code,
  input  logic [120*DPCM_STEPS-1:0] dpcm_code,

  output logic [127:0]              code,
  output logic                      code_valid
);

  logic [127:0] code_next;

  always_comb begin
    code_next = '0;
    if (winner == 3'd0) begin
      code_next = {2'b10, palette_code, 62'd0};
    end
    if (winner == 3'd1) begin
      code_next = {2'b01, haar_code, 3'd0};
    end
    for (int step = 0; step < DPCM_STEPS; step++) begin
      if (winner == 3'(step + 2)) begin
        code_next = {2'b00, 3'(step), dpcm_code[120*step +: 120], 3'd0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
    end else if (winner_valid) begin
      code <= code_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= winner_valid;
    end
  end

endmodule
