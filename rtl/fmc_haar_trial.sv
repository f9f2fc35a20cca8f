// ============================================================================
// fmc_haar_trial.sv  Haar trial with fixed bit allocation
// ============================================================================

module fmc_haar_trial (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [95:0]  pair_pixels,
  input  logic [1:0]   pair_index,
  input  logic         pair_arrived,
  input  logic [5:0]   block_stage,

  output logic [122:0] code,
  output logic [13:0]  error
);

  // (value + 64) / 128, limited to -2..1
  function automatic logic [1:0] quantize_detail(input logic signed [9:0] value);
    logic signed [10:0] rounded;
    logic signed [3:0]  shifted;
    rounded = 11'(value) + 11'sd64;
    shifted = 4'(rounded >>> 7);
    if (shifted < -4'sd2) begin
      return 2'b10;
    end else if (shifted > 4'sd1) begin
      return 2'b01;
    end else begin
      return shifted[1:0];
    end
  endfunction

  // (value + 32) / 64, limited to -16..15
  function automatic logic [4:0] quantize_edge(input logic signed [10:0] value);
    logic signed [11:0] rounded;
    logic signed [5:0]  shifted;
    rounded = 12'(value) + 12'sd32;
    shifted = 6'(rounded >>> 6);
    if (shifted < -6'sd16) begin
      return 5'b10000;
    end else if (shifted > 6'sd15) begin
      return 5'b01111;
    end else begin
      return shifted[4:0];
    end
  endfunction

  // (value + 16) / 32, limited to -64..63
  function automatic logic [6:0] quantize_difference(input logic signed [11:0] value);
    logic signed [12:0] rounded;
    logic signed [7:0]  shifted;
    rounded = 13'(value) + 13'sd16;
    shifted = 8'(rounded >>> 5);
    if (shifted < -8'sd64) begin
      return 7'b1000000;
    end else if (shifted > 8'sd63) begin
      return 7'b0111111;
    end else begin
      return shifted[6:0];
    end
  endfunction

  logic [2:0][3:0][8:0] difference;
  logic [2:0][40:0]     colour_code;

  for (genvar colour = 0; colour < 3; colour++) begin : gen_colour

    // Samples a, b (row 0) and c, d (row 1) of the pair on pair_pixels
    logic [3:0][7:0] sample;

    for (genvar position = 0; position < 4; position++) begin : gen_sample
      assign sample[position] = pair_pixels[24*position + 16 - 8*colour +: 8];
    end

    // ---- 2x2 step of the arriving pair ------------------------------------------

    logic [8:0] left;
    logic [8:0] right;
    logic [8:0] top;
    logic [8:0] bottom;
    logic [9:0] square_sum;
    logic [1:0] horizontal;
    logic [1:0] vertical;

    assign left       = 9'(sample[0]) + 9'(sample[2]);
    assign right      = 9'(sample[1]) + 9'(sample[3]);
    assign top        = 9'(sample[0]) + 9'(sample[1]);
    assign bottom     = 9'(sample[2]) + 9'(sample[3]);
    assign square_sum = 10'(left) + 10'(right);
    assign horizontal = quantize_detail($signed({1'b0, left}) - $signed({1'b0, right}));
    assign vertical   = quantize_detail($signed({1'b0, top}) - $signed({1'b0, bottom}));

    // ---- Horizontal levels --------------------------------------------------------

    // Each arriving pair adds its S to running sums, so T, F and E1 need one
    // addition each when pair 3 arrives (T+2):
    //   pair 0  even_sum = S[0]
    //   pair 1  level_sum = A0, E0 = S[0] - S[1]
    //   pair 2  even_sum = S[2], level_sum = A0 + S[2], level_difference = A0 - S[2]
    //   pair 3  T = level_sum + S[3], F = level_difference - S[3], E1 = S[2] - S[3]
    logic [9:0]         even_sum;
    logic [11:0]        level_sum;
    logic [11:0]        level_difference;
    logic [11:0]        sum_next;
    logic signed [11:0] difference_next;
    logic signed [11:0] final_difference;

    assign sum_next         = (pair_index == 2'd1 ? 12'(even_sum) : level_sum) + 12'(square_sum);
    assign difference_next  = $signed(pair_index == 2'd2 ? level_sum : 12'(even_sum)) - $signed(12'(square_sum));
    assign final_difference = $signed(level_difference) - $signed(12'(square_sum));

    logic [3:0][1:0] horizontal_code;
    logic [3:0][1:0] vertical_code;
    logic [7:0]      total_code;
    logic [6:0]      difference_code;
    logic [4:0]      edge_first;
    logic [4:0]      edge_second;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        horizontal_code  <= '0;
        vertical_code    <= '0;
        even_sum         <= '0;
        level_sum        <= '0;
        level_difference <= '0;
        edge_first       <= '0;
        edge_second      <= '0;
        total_code       <= '0;
        difference_code  <= '0;
      end else if (pair_arrived) begin
        horizontal_code[pair_index] <= horizontal;
        vertical_code[pair_index]   <= vertical;
        if (!pair_index[0]) begin
          even_sum <= square_sum;
        end
        if (pair_index != 2'd0) begin
          level_sum <= sum_next;
        end
        if (pair_index == 2'd1) begin
          edge_first <= quantize_edge(11'(difference_next));
        end
        if (pair_index == 2'd2) begin
          level_difference <= difference_next;
        end
        if (pair_index == 2'd3) begin
          edge_second     <= quantize_edge(11'(difference_next));
          total_code      <= 8'((sum_next + 12'd8) >> 4);
          difference_code <= quantize_difference(final_difference);
        end
      end
    end

    // ---- Inverse of one pair (T+3 to T+6) -----------------------------------------

    // With D' = 0 every step of the inverse divides exactly, so a rebuilt
    // sample is clamp(T + 2F +- 8E + 32(+-H +-V)) in code units.
    logic signed [9:0]  half_term;
    logic signed [9:0]  edge_term;
    logic signed [10:0] base;
    logic signed [3:0]  pair_horizontal;
    logic signed [3:0]  pair_vertical;

    always_comb begin
      half_term = $signed({{3{difference_code[6]}}, difference_code}) <<< 1;
      if (pair_index[1]) begin
        half_term = -half_term;
        edge_term = $signed({{5{edge_second[4]}}, edge_second}) <<< 3;
      end else begin
        edge_term = $signed({{5{edge_first[4]}}, edge_first}) <<< 3;
      end
      if (pair_index[0]) begin
        edge_term = -edge_term;
      end
      base = $signed({3'b000, total_code}) + 11'(half_term) + 11'(edge_term);
    end

    assign pair_horizontal = $signed({{2{horizontal_code[pair_index][1]}}, horizontal_code[pair_index]});
    assign pair_vertical   = $signed({{2{vertical_code[pair_index][1]}}, vertical_code[pair_index]});

    for (genvar position = 0; position < 4; position++) begin : gen_position
      logic signed [3:0]  detail;
      logic signed [10:0] value;
      logic [7:0]         rebuilt;

      assign detail = (position % 2 == 0 ? pair_horizontal : -pair_horizontal)
                    + (position < 2 ? pair_vertical : -pair_vertical);
      assign value  = base + ($signed({{7{detail[3]}}, detail}) <<< 5);

      always_comb begin
        if (value < 0) begin
          rebuilt = 8'd0;
        end else if (value > 255) begin
          rebuilt = 8'd255;
        end else begin
          rebuilt = value[7:0];
        end
      end

      // No load enable: read only after the cycles that end at T+3 to T+6
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          difference[colour][position] <= '0;
        end else begin
          difference[colour][position] <= 9'(sample[position]) - 9'(rebuilt);
        end
      end
    end

    assign colour_code[colour] = {total_code, difference_code, edge_first, edge_second,
                                  horizontal_code[0], horizontal_code[1],
                                  horizontal_code[2], horizontal_code[3],
                                  vertical_code[0], vertical_code[1],
                                  vertical_code[2], vertical_code[3]};
  end

  // ---- Error (T+4 to T+7) -------------------------------------------------------

  // A negative difference is inverted, and its sign bit added as a carry in,
  // which gives its magnitude inside the one sum.
  logic [13:0] pair_error;

  always_comb begin
    pair_error = '0;
    for (int colour = 0; colour < 3; colour++) begin
      for (int position = 0; position < 4; position++) begin
        pair_error = pair_error
                   + 14'(difference[colour][position][7:0] ^ {8{difference[colour][position][8]}})
                   + 14'(difference[colour][position][8]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (|block_stage[5:2]) begin
      error <= (block_stage[2] ? 14'd0 : error) + pair_error;
    end
  end

  // ---- Code hold ----------------------------------------------------------------

  // Loaded at T+7, before the next block's pair 0 can change the detail
  // codes, and held until the next block's T+7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
    end else if (block_stage[5]) begin
      code <= {colour_code[0], colour_code[1], colour_code[2]};
    end
  end

endmodule
