// ============================================================================
// fmc_dpcm_trial.sv  DPCM trial for one quantizer step
// ============================================================================

module fmc_dpcm_trial #(
  parameter int STEP_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         column_valid,
  input  logic [2:0]   column_index,
  input  logic [47:0]  column_sample,
  input  logic         accumulate,
  input  logic         accumulate_first,
  input  logic         hold,

  output logic [119:0] code,
  output logic [13:0]  error
);

  localparam logic signed [9:0]  STEP       = 10'(2 << STEP_INDEX);

  logic [5:0][7:0]       reconstruction;
  logic [5:0][7:0]       reconstruction_next;
  logic [5:0][7:0]       sample_error;
  logic [5:0][7:0]       sample_error_next;
  logic [5:0][1:0]       quantized;
  logic                  first;

  assign first = (column_index == 3'd0);

  // ---- Channel recurrences ----------------------------------------------------

  for (genvar channel = 0; channel < 6; channel++) begin : gen_channel
    logic [7:0]         sample;
    logic [7:0]         start_value;
    logic [3:0][7:0]    candidate;
    logic [3:0][7:0]    candidate_error;
    logic [7:0]         start_error;
    logic               above_high;
    logic               above_zero;
    logic               above_low;
    logic [7:0]         clamped;
    logic [7:0]         value;
    logic [1:0]         level_code;

    assign sample      = column_sample[8*channel +: 8];
    assign start_value = {sample[7:2], 2'b10};

    // clamped candidates and threshold tests in parallel, then one select

    for (genvar q = 0; q < 4; q++) begin : gen_candidate
      localparam logic signed [10:0] LEVEL = 11'(((2*q - 3) * (2 << STEP_INDEX)) / 2);
      logic signed [10:0] sum;

      assign sum = $signed({3'b000, reconstruction[channel]}) + LEVEL;

      always_comb begin
        if (sum < 0) begin
          candidate[q] = 8'd0;
        end else if (sum > 255) begin
          candidate[q] = 8'd255;
        end else begin
          candidate[q] = sum[7:0];
        end
      end
    end

    // The thresholds move to the new sample, which is ready a cycle early,
    // so each test is a single compare against the stored sample.
    logic signed [9:0] sample_low;
    logic signed [9:0] sample_high;

    assign sample_low  = $signed({2'b00, sample}) + STEP;
    assign sample_high = $signed({2'b00, sample}) - STEP;

    assign above_high = sample_high >= $signed({2'b00, reconstruction[channel]});
    assign above_zero = sample >= reconstruction[channel];
    assign above_low  = sample_low >= $signed({2'b00, reconstruction[channel]});

    always_comb begin
      if (above_high) begin
        level_code = 2'd3;
      end else if (above_zero) begin
        level_code = 2'd2;
      end else if (above_low) begin
        level_code = 2'd1;
      end else begin
        level_code = 2'd0;
      end
    end

    assign clamped = candidate[level_code];

    assign quantized[channel]           = level_code;
    assign value                        = first ? start_value : clamped;
    assign reconstruction_next[channel] = value;
    // Each candidate's error is formed beside it and selected with the same
    // code, which keeps the subtraction off the end of the loop.
    for (genvar q = 0; q < 4; q++) begin : gen_candidate_error
      assign candidate_error[q] = (sample >= candidate[q]) ? sample - candidate[q] : candidate[q] - sample;
    end

    assign start_error                = (sample >= start_value) ? sample - start_value : start_value - sample;
    assign sample_error_next[channel] = first ? start_error : candidate_error[level_code];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reconstruction <= '0;
      sample_error   <= '0;
    end else if (column_valid) begin
      reconstruction <= reconstruction_next;
      sample_error   <= sample_error_next;
    end
  end

  // ---- Codes ------------------------------------------------------------------

  // The next block's column 0 can reach the recurrences at T+7, so the codes
  // are copied to the hold register at T+7 and the packer reads only the copy.
  for (genvar channel = 0; channel < 6; channel++) begin : gen_code
    logic [5:0]      start;
    logic [1:7][1:0] residual;
    logic [19:0]     held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start <= '0;
      end else if (column_valid && first) begin
        start <= column_sample[8*channel + 2 +: 6];
      end
    end

    for (genvar column = 1; column < 8; column++) begin : gen_column
      logic [1:0] column_code;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          column_code <= '0;
        end else if (column_valid && column_index == 3'(column)) begin
          column_code <= quantized[channel];
        end
      end

      assign residual[column] = column_code;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else if (hold) begin
        held <= {start, residual};
      end
    end

    assign code[100 - 20*channel +: 20] = held;
  end

  // ---- Error ------------------------------------------------------------------

  logic [10:0] column_error;

  assign column_error = 11'(sample_error[0]) + 11'(sample_error[1]) + 11'(sample_error[2])
                      + 11'(sample_error[3]) + 11'(sample_error[4]) + 11'(sample_error[5]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (accumulate) begin
      error <= (accumulate_first ? 14'd0 : error) + 14'(column_error);
    end
  end

endmodule
