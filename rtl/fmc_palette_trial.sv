// ============================================================================
// fmc_palette_trial.sv  Two-colour palette trial
// ============================================================================

module fmc_palette_trial (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [383:0] block_pixels,
  input  logic [5:0]   block_stage,

  output logic [63:0]  code,
  output logic [13:0]  error
);

  function automatic logic [9:0] key(input logic [23:0] value);
    return 10'(value[23:16]) + 10'({value[15:8], 1'b0}) + 10'(value[7:0]);
  endfunction

  function automatic logic [9:0] distance(input logic [23:0] value, input logic [23:0] colour);
    logic [9:0] sum;
    sum = '0;
    for (int channel = 0; channel < 3; channel++) begin
      logic [7:0] a;
      logic [7:0] b;
      a   = value[8*channel +: 8];
      b   = colour[8*channel +: 8];
      sum = sum + 10'((a >= b) ? a - b : b - a);
    end
    return sum;
  endfunction

  logic [7:0][9:0]  low_key;
  logic [7:0][3:0]  low_number;
  logic [7:0][9:0]  high_key;
  logic [7:0][3:0]  high_number;
  logic [1:0][9:0]  final_low_key;
  logic [1:0][3:0]  final_low_number;
  logic [1:0][9:0]  final_high_key;
  logic [1:0][3:0]  final_high_number;
  logic [23:0]      colour0;
  logic [23:0]      colour1;
  logic [15:0]      index;
  logic [15:0][9:0] pixel_error;
  logic [1:0][12:0] half_error;

  // ---- Stage 0: keys and first round (T+2) ------------------------------------

  // Every round keeps the earlier pixel on equal keys, so the winners are the
  // first pixels with the smallest and the largest key.
  for (genvar pair = 0; pair < 8; pair++) begin : gen_first_round
    logic [9:0] left;
    logic [9:0] right;
    logic [9:0] low;
    logic [3:0] low_at;
    logic [9:0] high;
    logic [3:0] high_at;

    assign left  = key(block_pixels[24*(2*pair) +: 24]);
    assign right = key(block_pixels[24*(2*pair + 1) +: 24]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low     <= '0;
        low_at  <= '0;
        high    <= '0;
        high_at <= '0;
      end else if (block_stage[0]) begin
        low     <= (right < left) ? right : left;
        low_at  <= (right < left) ? 4'(2*pair + 1) : 4'(2*pair);
        high    <= (right > left) ? right : left;
        high_at <= (right > left) ? 4'(2*pair + 1) : 4'(2*pair);
      end
    end

    assign low_key[pair]     = low;
    assign low_number[pair]  = low_at;
    assign high_key[pair]    = high;
    assign high_number[pair] = high_at;
  end

  // ---- Stage 1: second and third rounds (T+3) ---------------------------------

  for (genvar half = 0; half < 2; half++) begin : gen_second_round
    logic [1:0][9:0] round_low;
    logic [1:0][3:0] round_low_at;
    logic [1:0][9:0] round_high;
    logic [1:0][3:0] round_high_at;
    logic [9:0]      low;
    logic [3:0]      low_at;
    logic [9:0]      high;
    logic [3:0]      high_at;

    for (genvar quarter = 0; quarter < 2; quarter++) begin : gen_quarter
      localparam int LEFT  = 4*half + 2*quarter;
      localparam int RIGHT = LEFT + 1;
      logic take_low;
      logic take_high;

      assign take_low                = low_key[RIGHT] < low_key[LEFT];
      assign take_high               = high_key[RIGHT] > high_key[LEFT];
      assign round_low[quarter]      = take_low ? low_key[RIGHT] : low_key[LEFT];
      assign round_low_at[quarter]   = take_low ? low_number[RIGHT] : low_number[LEFT];
      assign round_high[quarter]     = take_high ? high_key[RIGHT] : high_key[LEFT];
      assign round_high_at[quarter]  = take_high ? high_number[RIGHT] : high_number[LEFT];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low     <= '0;
        low_at  <= '0;
        high    <= '0;
        high_at <= '0;
      end else if (block_stage[1]) begin
        low     <= (round_low[1] < round_low[0]) ? round_low[1] : round_low[0];
        low_at  <= (round_low[1] < round_low[0]) ? round_low_at[1] : round_low_at[0];
        high    <= (round_high[1] > round_high[0]) ? round_high[1] : round_high[0];
        high_at <= (round_high[1] > round_high[0]) ? round_high_at[1] : round_high_at[0];
      end
    end

    assign final_low_key[half]     = low;
    assign final_low_number[half]  = low_at;
    assign final_high_key[half]    = high;
    assign final_high_number[half] = high_at;
  end

  // ---- Stage 2: last round and colour fetch (T+4) -----------------------------

  logic [3:0] low_pixel;
  logic [3:0] high_pixel;

  assign low_pixel  = (final_low_key[1] < final_low_key[0]) ? final_low_number[1] : final_low_number[0];
  assign high_pixel = (final_high_key[1] > final_high_key[0]) ? final_high_number[1] : final_high_number[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      colour0 <= '0;
      colour1 <= '0;
    end else if (block_stage[2]) begin
      colour0 <= block_pixels[24*low_pixel +: 24];
      colour1 <= block_pixels[24*high_pixel +: 24];
    end
  end

  // ---- Stage 3: index bits (T+5) ----------------------------------------------

  for (genvar number = 0; number < 16; number++) begin : gen_pixel
    logic [9:0] distance0;
    logic [9:0] distance1;
    logic       nearer1;
    logic       index_bit;
    logic [9:0] nearest;

    assign distance0 = distance(block_pixels[24*number +: 24], colour0);
    assign distance1 = distance(block_pixels[24*number +: 24], colour1);
    assign nearer1   = distance1 < distance0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        index_bit <= 1'b0;
        nearest   <= '0;
      end else if (block_stage[3]) begin
        index_bit <= nearer1;
        nearest   <= nearer1 ? distance1 : distance0;
      end
    end

    assign index[15 - number]  = index_bit;
    assign pixel_error[number] = nearest;
  end

  // ---- Stages 4 and 5: error (T+7) --------------------------------------------

  for (genvar half = 0; half < 2; half++) begin : gen_half_error
    logic [12:0] sum;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
      end else if (block_stage[4]) begin
        sum <= 13'(pixel_error[8*half + 0]) + 13'(pixel_error[8*half + 1])
             + 13'(pixel_error[8*half + 2]) + 13'(pixel_error[8*half + 3])
             + 13'(pixel_error[8*half + 4]) + 13'(pixel_error[8*half + 5])
             + 13'(pixel_error[8*half + 6]) + 13'(pixel_error[8*half + 7]);
      end
    end

    assign half_error[half] = sum;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (block_stage[5]) begin
      error <= 14'(half_error[0]) + 14'(half_error[1]);
    end
  end

  // Stage registers hold the code until the next block's T+4, after the packer
  // has taken it at T+9.
  assign code = {colour0, colour1, index};

endmodule
