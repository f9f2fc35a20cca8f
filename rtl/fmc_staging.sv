// ============================================================================
// fmc_staging.sv  Code staging queues and drain in raster order
// ============================================================================

module fmc_staging (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0][127:0] lane_code,
  input  logic [1:0]        lane_code_valid,
  input  logic [1:0]        block_complete,

  input  logic              frame_open_valid,
  input  logic [7:0]        frame_blocks_per_row,
  input  logic              frame_close_valid,
  input  logic [17:0]       frame_code_count,
  output logic              frame_done,
  output logic [1:0]        entry_read,

  output logic              code_valid,
  output logic [127:0]      code_data,
  output logic              code_first,
  output logic              code_last,
  input  logic              code_taken
);

  // ---- Unit clock gate ------------------------------------------------------

  logic [1:0] read_issued;
  logic       gate_enable;
  logic       gated_clk;

  assign gate_enable = (|lane_code_valid) || (|read_issued);

  fmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---- Pair write registers -------------------------------------------------

  logic [1:0]        write_valid;
  logic [1:0][127:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 2'd0;
    end else begin
      write_valid <= lane_code_valid;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (lane_code_valid[p]) begin
          write_data[p] <= lane_code[p];
        end
      end
    end
  end

  // ---- Queue pointers -------------------------------------------------------

  logic [1:0][7:0] write_pointer;
  logic [1:0][7:0] read_pointer;
  logic [1:0][8:0] occupancy;
  logic [1:0]      read_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (write_valid[p]) begin
          write_pointer[p] <= write_pointer[p] + 8'd1;
        end
        if (read_issue[p]) begin
          read_pointer[p] <= read_pointer[p] + 8'd1;
        end
        if (write_valid[p] && !read_issue[p]) begin
          occupancy[p] <= occupancy[p] + 9'd1;
        end else if (read_issue[p] && !write_valid[p]) begin
          occupancy[p] <= occupancy[p] - 9'd1;
        end
      end
    end
  end

  // ---- Drain control --------------------------------------------------------

  logic [17:0] code_number;
  logic [7:0]  column;
  logic [1:0]  credits;
  logic        frame_counted;
  logic        frame_end;
  logic        drain_ready;
  logic        next_pair;
  logic        read_any;

  // Blocks per row is even, so the column parity names the pair
  assign next_pair = column[0];

  assign frame_counted = frame_close_valid && (code_number == frame_code_count);
  assign frame_end     = frame_open_valid && !frame_done && frame_counted;
  assign drain_ready   = frame_open_valid && !frame_done && !frame_counted && (credits != 2'd0);

  // A pair written in this cycle lets its read wait one cycle
  for (genvar p = 0; p < 2; p++) begin : gen_read
    assign read_issue[p] = drain_ready
                        && (next_pair == p)
                        && (occupancy[p] != 9'd0)
                        && !write_valid[p];
  end

  assign read_any = |read_issue;

  // frame_done is registered, and the drain rests for its cycle while the
  // descriptor heads move on, to keep the path to the input stage short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done  <= 1'b0;
      code_number <= '0;
      column      <= '0;
    end else begin
      frame_done <= frame_end;
      if (frame_end) begin
        code_number <= '0;
        column      <= '0;
      end else if (read_any) begin
        code_number <= code_number + 18'd1;
        if (column == frame_blocks_per_row - 8'd1) begin
          column <= '0;
        end else begin
          column <= column + 8'd1;
        end
      end
    end
  end

  // ---- Credits --------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else if (read_any && !code_taken) begin
      credits <= credits - 2'd1;
    end else if (code_taken && !read_any) begin
      credits <= credits + 2'd1;
    end
  end

  // ---- SRAMs ----------------------------------------------------------------

  logic [1:0]       sram_enable;
  logic [1:0][7:0]  sram_address;
  logic [3:0][63:0] sram_read_data;

  for (genvar p = 0; p < 2; p++) begin : gen_pair
    assign sram_enable[p]  = write_valid[p] || read_issue[p];
    assign sram_address[p] = write_valid[p] ? write_pointer[p] : read_pointer[p];
  end

  fmc_sram_256x64 u_s0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (write_valid[0]),
    .address    (sram_address[0]),
    .write_data (write_data[0][127:64]),
    .read_data  (sram_read_data[0])
  );

  fmc_sram_256x64 u_s1 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (write_valid[0]),
    .address    (sram_address[0]),
    .write_data (write_data[0][63:0]),
    .read_data  (sram_read_data[1])
  );

  fmc_sram_256x64 u_s2 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (write_valid[1]),
    .address    (sram_address[1]),
    .write_data (write_data[1][127:64]),
    .read_data  (sram_read_data[2])
  );

  fmc_sram_256x64 u_s3 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (write_valid[1]),
    .address    (sram_address[1]),
    .write_data (write_data[1][63:0]),
    .read_data  (sram_read_data[3])
  );

  // ---- Read pipeline --------------------------------------------------------

  logic       read_first;
  logic       read_last;
  logic       capture_pair;
  logic       capture_first;
  logic       capture_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued  <= 2'd0;
      read_first   <= 1'b0;
      read_last    <= 1'b0;
      code_valid   <= 1'b0;
      capture_pair <= 1'b0;
    end else begin
      read_issued <= read_issue;
      code_valid  <= |read_issued;
      if (read_any) begin
        read_first <= (code_number == 18'd0);
        read_last  <= (column == frame_blocks_per_row - 8'd1);
      end
      if (|read_issued) begin
        capture_pair <= read_issued[1];
      end
    end
  end

  assign entry_read = read_issued;

  // ---- Capture flops --------------------------------------------------------

  // The macro output settles late in the cycle, so it feeds these flops only
  logic [1:0][127:0] capture;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture       <= '0;
      capture_first <= 1'b0;
      capture_last  <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (read_issued[p]) begin
          capture[p] <= {sram_read_data[2 * p], sram_read_data[2 * p + 1]};
        end
      end
      if (|read_issued) begin
        capture_first <= read_first;
        capture_last  <= read_last;
      end
    end
  end

  assign code_data  = capture_pair ? capture[1] : capture[0];
  assign code_first = capture_first;
  assign code_last  = capture_last;

  // ---- Checks ---------------------------------------------------------------

  // A reset inside the window drops the block. Every internal reset is low for
  // at least five samples, so looking back 4, 8 and 10 samples finds it.
  for (genvar p = 0; p < 2; p++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !write_valid[p] || $past(block_complete[p], 10))
      else $error("fmc_staging: pair %0d write without a block 11 edges earlier", p);

    assert property (@(posedge clk) disable iff (!rst_n)
      !($past(block_complete[p], 10) && $past(rst_n, 4) && $past(rst_n, 8) && $past(rst_n, 10))
        || write_valid[p])
      else $error("fmc_staging: pair %0d block not written 11 edges after its last beat", p);

    assert property (@(posedge clk) disable iff (!rst_n)
      !write_valid[p] || (occupancy[p] != 9'd256))
      else $error("fmc_staging: pair %0d overflow", p);
  end

endmodule
