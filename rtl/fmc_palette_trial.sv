// ============================================================================
// fmc_palette_trial.sv  Two-colour palette trial
// ============================================================================

module fmc_palette_trial (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [95:0] pair_pixels,
  input  logic [1:0]  pair_index,
  input  logic        pair_arrived,
  input  logic [5:0]  block_stage,

  output logic [63:0] code,
  output logic [13:0] error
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

  // Pair position k is row k/2, column 2*pair_index + k%2
  logic [3:0][23:0] pixel;
  logic [3:0][9:0]  pixel_key;

  for (genvar position = 0; position < 4; position++) begin : gen_pixel
    assign pixel[position]     = pair_pixels[24*position +: 24];
    assign pixel_key[position] = key(pixel[position]);
  end

  logic [23:0] low_colour;
  logic        low_row;
  logic [23:0] high_colour;
  logic        high_row;

  // ---- Extremes so far ----------------------------------------------------------

  // Candidates 0 to 3 are the pixels of the arriving pair and candidate 4 is
  // the extreme so far, absent for pair 0. A candidate wins when it beats
  // every other one. On equal keys the earlier pixel in the block's order
  // beats the later one: within the pair that is the lower position, and the
  // extreme so far comes before a row-1 pixel of the pair and before a row-0
  // pixel only if it lies in row 0 itself.
  logic       earlier_valid;
  logic [9:0] low_key;
  logic [9:0] high_key;

  assign earlier_valid = pair_index != 2'd0;
  assign low_key       = key(low_colour);
  assign high_key      = key(high_colour);

  logic [4:0][4:0] low_beats;
  logic [4:0][4:0] high_beats;

  always_comb begin
    low_beats  = '0;
    high_beats = '0;

    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        low_beats[first][second]  = pixel_key[first] <= pixel_key[second];
        low_beats[second][first]  = !low_beats[first][second];
        high_beats[first][second] = pixel_key[first] >= pixel_key[second];
        high_beats[second][first] = !high_beats[first][second];
      end
    end

    for (int position = 0; position < 4; position++) begin
      logic low_first;
      logic high_first;
      low_first  = position >= 2 || !low_row;
      high_first = position >= 2 || !high_row;

      low_beats[4][position]  = {low_key, !low_first} < {pixel_key[position], 1'b1};
      low_beats[position][4]  = !low_beats[4][position] || !earlier_valid;
      high_beats[4][position] = {high_key, high_first} > {pixel_key[position], 1'b0};
      high_beats[position][4] = !high_beats[4][position] || !earlier_valid;
    end
  end

  logic [4:0] low_wins;
  logic [4:0] high_wins;

  for (genvar candidate = 0; candidate < 5; candidate++) begin : gen_candidate
    logic [4:0] low_others;
    logic [4:0] high_others;

    always_comb begin
      low_others  = low_beats[candidate];
      high_others = high_beats[candidate];
      low_others[candidate]  = 1'b1;
      high_others[candidate] = 1'b1;
    end

    if (candidate == 4) begin : gen_earlier
      assign low_wins[candidate]  = earlier_valid && (&low_others);
      assign high_wins[candidate] = earlier_valid && (&high_others);
    end else begin : gen_pair
      assign low_wins[candidate]  = &low_others;
      assign high_wins[candidate] = &high_others;
    end
  end

  logic [23:0] low_colour_next;
  logic        low_row_next;
  logic [23:0] high_colour_next;
  logic        high_row_next;

  always_comb begin
    low_colour_next  = low_wins[4] ? low_colour : '0;
    low_row_next     = low_wins[4] && low_row;
    high_colour_next = high_wins[4] ? high_colour : '0;
    high_row_next    = high_wins[4] && high_row;
    for (int position = 0; position < 4; position++) begin
      if (low_wins[position]) begin
        low_colour_next = low_colour_next | pixel[position];
        low_row_next    = low_row_next | (position >= 2);
      end
      if (high_wins[position]) begin
        high_colour_next = high_colour_next | pixel[position];
        high_row_next    = high_row_next | (position >= 2);
      end
    end
  end

  // Colour 0 and colour 1 are final after pair 3 at T+2 and stay until the
  // next block's pair 0 arrives, at T+7 at the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_colour  <= '0;
      low_row     <= 1'b0;
      high_colour <= '0;
      high_row    <= 1'b0;
    end else if (pair_arrived) begin
      low_colour  <= low_colour_next;
      low_row     <= low_row_next;
      high_colour <= high_colour_next;
      high_row    <= high_row_next;
    end
  end

  // ---- Distances of one pair (T+3 to T+6) ---------------------------------------

  logic [3:0][9:0] distance0;
  logic [3:0][9:0] distance1;

  // No load enable: read only after the cycles that end at T+3 to T+6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance0 <= '0;
      distance1 <= '0;
    end else begin
      for (int position = 0; position < 4; position++) begin
        distance0[position] <= distance(pixel[position], low_colour);
        distance1[position] <= distance(pixel[position], high_colour);
      end
    end
  end

  // ---- Index bits and error (T+4 to T+7) ----------------------------------------

  logic [3:0]      nearer1;
  logic [3:0][9:0] nearest;
  logic [13:0]     pair_error;

  always_comb begin
    pair_error = '0;
    for (int position = 0; position < 4; position++) begin
      nearer1[position] = distance1[position] < distance0[position];
      nearest[position] = nearer1[position] ? distance1[position] : distance0[position];
      pair_error        = pair_error + 14'(nearest[position]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (|block_stage[5:2]) begin
      error <= (block_stage[2] ? 14'd0 : error) + pair_error;
    end
  end

  // Pixel n of the block (row n/8, column n%8) has index bit 15 - n. The bits
  // of pairs 0 to 2 wait in their own flops, and those of pair 3 go straight
  // into the code at T+7.
  logic [15:0] index;

  for (genvar number = 0; number < 16; number++) begin : gen_index
    localparam int PAIR     = (number % 8) / 2;
    localparam int POSITION = 2*(number / 8) + number % 2;

    if (PAIR == 3) begin : gen_last
      assign index[15 - number] = nearer1[POSITION];
    end else begin : gen_stored
      logic index_bit;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          index_bit <= 1'b0;
        end else if (block_stage[2 + PAIR]) begin
          index_bit <= nearer1[POSITION];
        end
      end

      assign index[15 - number] = index_bit;
    end
  end

  // ---- Code hold ----------------------------------------------------------------

  // Loaded at T+7 and held until the next block's T+7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
    end else if (block_stage[5]) begin
      code <= {low_colour, high_colour, index};
    end
  end

  // ---- Checks -------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && pair_arrived) begin
      assert ((low_wins != '0) && ((low_wins & (low_wins - 1'b1)) == '0));
      assert ((high_wins != '0) && ((high_wins & (high_wins - 1'b1)) == '0));
    end
  end

endmodule
