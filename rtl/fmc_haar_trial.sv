// ============================================================================
// fmc_haar_trial.sv  Haar trial with fixed bit allocation
// ============================================================================

module fmc_haar_trial (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [383:0] block_pixels,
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

  logic [2:0][3:0][9:0] pair_sum;
  logic [2:0][3:0][1:0] horizontal_code;
  logic [2:0][3:0][1:0] vertical_code;
  logic [2:0][7:0]      total_code;
  logic [2:0][6:0]      difference_code;
  logic [2:0][1:0][4:0] edge_code;
  logic [2:0][3:0][9:0] base;
  logic [2:0][3:0][9:0] pair_error;
  logic [2:0][11:0]     colour_error;

  for (genvar colour = 0; colour < 3; colour++) begin : gen_colour

    // a, b (row 0) and c, d (row 1) of every column pair
    logic [3:0][3:0][7:0] original;

    for (genvar pair = 0; pair < 4; pair++) begin : gen_original
      for (genvar position = 0; position < 4; position++) begin : gen_position
        localparam int NUMBER = 8*(position / 2) + 2*pair + position % 2;
        assign original[pair][position] = block_pixels[24*NUMBER + 16 - 8*colour +: 8];
      end
    end

    // ---- Stage 0: 2x2 step (T+2) ----------------------------------------------

    for (genvar pair = 0; pair < 4; pair++) begin : gen_square
      logic [8:0] left;
      logic [8:0] right;
      logic [8:0] top;
      logic [8:0] bottom;
      logic [9:0] sum;
      logic [1:0] horizontal;
      logic [1:0] vertical;

      assign left   = 9'(original[pair][0]) + 9'(original[pair][2]);
      assign right  = 9'(original[pair][1]) + 9'(original[pair][3]);
      assign top    = 9'(original[pair][0]) + 9'(original[pair][1]);
      assign bottom = 9'(original[pair][2]) + 9'(original[pair][3]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sum        <= '0;
          horizontal <= '0;
          vertical   <= '0;
        end else if (block_stage[0]) begin
          sum        <= 10'(left) + 10'(right);
          horizontal <= quantize_detail($signed({1'b0, left}) - $signed({1'b0, right}));
          vertical   <= quantize_detail($signed({1'b0, top}) - $signed({1'b0, bottom}));
        end
      end

      assign pair_sum[colour][pair]        = sum;
      assign horizontal_code[colour][pair] = horizontal;
      assign vertical_code[colour][pair]   = vertical;
    end

    // ---- Stage 1: horizontal levels (T+3) -------------------------------------

    logic [10:0] first_half;
    logic [10:0] second_half;
    logic [11:0] total;
    logic [7:0]  total_value;
    logic [6:0]  difference_value;
    logic [4:0]  edge_first;
    logic [4:0]  edge_second;

    assign first_half  = 11'(pair_sum[colour][0]) + 11'(pair_sum[colour][1]);
    assign second_half = 11'(pair_sum[colour][2]) + 11'(pair_sum[colour][3]);
    assign total       = 12'(first_half) + 12'(second_half) + 12'd8;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        total_value      <= '0;
        difference_value <= '0;
        edge_first       <= '0;
        edge_second      <= '0;
      end else if (block_stage[1]) begin
        total_value      <= total[11:4];
        difference_value <= quantize_difference($signed({1'b0, first_half}) - $signed({1'b0, second_half}));
        edge_first       <= quantize_edge($signed({1'b0, pair_sum[colour][0]}) - $signed({1'b0, pair_sum[colour][1]}));
        edge_second      <= quantize_edge($signed({1'b0, pair_sum[colour][2]}) - $signed({1'b0, pair_sum[colour][3]}));
      end
    end

    assign total_code[colour]      = total_value;
    assign difference_code[colour] = difference_value;
    assign edge_code[colour][0]    = edge_first;
    assign edge_code[colour][1]    = edge_second;

    // ---- Stage 2: inverse of the horizontal levels (T+4) ----------------------

    // With D' = 0 every step of the inverse divides exactly, so a rebuilt
    // sample is clamp(T + 2F +- 8E + 32(+-H +-V)) in code units.
    for (genvar pair = 0; pair < 4; pair++) begin : gen_base
      logic signed [9:0] half_term;
      logic signed [9:0] edge_term;
      logic signed [9:0] value;

      assign half_term = $signed({{3{difference_code[colour][6]}}, difference_code[colour]}) <<< 1;
      assign edge_term = $signed({{5{edge_code[colour][pair/2][4]}}, edge_code[colour][pair/2]}) <<< 3;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (block_stage[2]) begin
          value <= $signed({2'b00, total_code[colour]})
                 + (pair < 2 ? half_term : -half_term)
                 + (pair % 2 == 0 ? edge_term : -edge_term);
        end
      end

      assign base[colour][pair] = value;
    end

    // ---- Stage 3: sample errors (T+5) -----------------------------------------

    for (genvar pair = 0; pair < 4; pair++) begin : gen_sample_error
      logic signed [3:0] horizontal;
      logic signed [3:0] vertical;
      logic [3:0][7:0]   distance;
      logic [9:0]        sum;

      assign horizontal = $signed({{2{horizontal_code[colour][pair][1]}}, horizontal_code[colour][pair]});
      assign vertical   = $signed({{2{vertical_code[colour][pair][1]}}, vertical_code[colour][pair]});

      for (genvar position = 0; position < 4; position++) begin : gen_position
        logic signed [3:0]  detail;
        logic signed [10:0] value;
        logic [7:0]         rebuilt;

        assign detail = (position % 2 == 0 ? horizontal : -horizontal)
                      + (position < 2 ? vertical : -vertical);
        assign value  = $signed({base[colour][pair][9], base[colour][pair]}) + ($signed({{7{detail[3]}}, detail}) <<< 5);

        always_comb begin
          if (value < 0) begin
            rebuilt = 8'd0;
          end else if (value > 255) begin
            rebuilt = 8'd255;
          end else begin
            rebuilt = value[7:0];
          end
        end

        assign distance[position] = (original[pair][position] >= rebuilt) ? original[pair][position] - rebuilt
                                                                          : rebuilt - original[pair][position];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sum <= '0;
        end else if (block_stage[3]) begin
          sum <= 10'(distance[0]) + 10'(distance[1]) + 10'(distance[2]) + 10'(distance[3]);
        end
      end

      assign pair_error[colour][pair] = sum;
    end

    // ---- Stage 4: colour error (T+6) ------------------------------------------

    logic [11:0] colour_sum;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        colour_sum <= '0;
      end else if (block_stage[4]) begin
        colour_sum <= 12'(pair_error[colour][0]) + 12'(pair_error[colour][1])
                    + 12'(pair_error[colour][2]) + 12'(pair_error[colour][3]);
      end
    end

    assign colour_error[colour] = colour_sum;

    // ---- Code ------------------------------------------------------------------

    // Stage registers hold the code until the next block's T+2, after the
    // packer has taken it at T+9.
    assign code[82 - 41*colour +: 41] = {total_code[colour], difference_code[colour],
                                         edge_code[colour][0], edge_code[colour][1],
                                         horizontal_code[colour][0], horizontal_code[colour][1],
                                         horizontal_code[colour][2], horizontal_code[colour][3],
                                         vertical_code[colour][0], vertical_code[colour][1],
                                         vertical_code[colour][2], vertical_code[colour][3]};
  end

  // ---- Stage 5: error (T+7) ---------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (block_stage[5]) begin
      error <= 14'(colour_error[0]) + 14'(colour_error[1]) + 14'(colour_error[2]);
    end
  end

endmodule
