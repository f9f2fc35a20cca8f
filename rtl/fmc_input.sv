// ============================================================================
// fmc_input.sv  Pixel stream input, framing, line buffer and dispatch
// ============================================================================

module fmc_input (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [47:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [1:0]       s_axis_tuser,

  output logic             config_write,
  output logic             config_width,
  output logic             config_height,
  output logic [15:0]      config_value,
  input  logic [10:0]      shadow_width,
  input  logic [10:0]      shadow_height,

  output logic [1:0]       bank_enable,
  output logic [1:0]       bank_write,
  output logic [1:0][8:0]  bank_address,
  output logic [47:0]      bank_write_data,
  input  logic [1:0][47:0] bank_read_data,
  input  logic [1:0]       bank_read_valid,

  output logic [1:0]       lane_pair_valid,
  output logic [1:0][1:0]  lane_pair_index,
  output logic [1:0][47:0] lane_pair_top,
  output logic [47:0]      lane_pair_bottom,
  output logic [1:0]       block_complete,

  output logic             frame_open_valid,
  output logic [7:0]       frame_blocks_per_row,
  output logic             frame_close_valid,
  output logic [17:0]      frame_code_count,
  input  logic             frame_done,
  input  logic [1:0]       entry_read
);

  // ---- Input register -------------------------------------------------------

  logic        transfer;
  logic        input_valid;
  logic [47:0] input_data;
  logic [1:0]  input_user;

  assign transfer = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  // ---- Register writes ------------------------------------------------------

  // Index and range are decoded at the port, so only two flags and the value
  // travel to fmc_config in the corridor.
  logic [15:0] port_value;
  logic        port_width;
  logic        port_height;
  logic        width_write;
  logic        height_write;

  assign port_value  = s_axis_tdata[15:0];

  // Width: multiple of 16 from 16 to 1920
  assign port_width  = s_axis_tuser[1]
                     && (s_axis_tdata[39:32] == 8'd0)
                     && (port_value[3:0] == 4'd0)
                     && (port_value != 16'd0)
                     && (port_value <= 16'd1920);

  // Height: even from 2 to 2046
  assign port_height = s_axis_tuser[1]
                     && (s_axis_tdata[39:32] == 8'd1)
                     && (port_value[0] == 1'b0)
                     && (port_value != 16'd0)
                     && (port_value <= 16'd2046);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data   <= '0;
      input_user   <= 2'd0;
      width_write  <= 1'b0;
      height_write <= 1'b0;
    end else if (transfer) begin
      input_data   <= s_axis_tdata;
      input_user   <= s_axis_tuser;
      width_write  <= port_width;
      height_write <= port_height;
    end
  end

  assign config_write  = input_valid && input_user[1];
  assign config_width  = input_valid && width_write;
  assign config_height = input_valid && height_write;
  assign config_value  = input_data[15:0];

  // ---- Beat decode ----------------------------------------------------------

  logic       frame_open;
  logic [9:0] beat_number;
  logic       line_odd;
  logic [9:0] row;
  logic [9:0] last_beat;
  logic [9:0] last_row;
  logic [8:0] words_per_line;

  logic       pixel_beat;
  logic       frame_start;
  logic       frame_beat;
  logic [9:0] beat_position;
  logic       second_line;
  logic       line_end;
  logic       frame_end;
  logic       pair_last;

  assign pixel_beat    = input_valid && !input_user[1];
  assign frame_start   = pixel_beat && input_user[0];
  assign frame_beat    = pixel_beat && (input_user[0] || frame_open);
  assign beat_position = frame_start ? 10'd0 : beat_number;
  assign second_line   = !frame_start && line_odd;
  assign line_end      = !frame_start && (beat_number == last_beat);
  assign frame_end     = frame_beat && line_end && line_odd && (row == last_row);
  assign pair_last     = (beat_position[1:0] == 2'd3);

  // ---- Framing counters -----------------------------------------------------

  logic [17:0] code_count;
  logic        block_done;

  assign block_done = frame_beat && second_line && pair_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open     <= 1'b0;
      beat_number    <= '0;
      line_odd       <= 1'b0;
      row            <= '0;
      code_count     <= '0;
      last_beat      <= '0;
      last_row       <= '0;
      words_per_line <= '0;
    end else if (frame_start) begin
      frame_open     <= 1'b1;
      beat_number    <= 10'd1;
      line_odd       <= 1'b0;
      row            <= '0;
      code_count     <= '0;
      last_beat      <= shadow_width[10:1] - 10'd1;
      last_row       <= shadow_height[10:1] - 10'd1;
      words_per_line <= shadow_width[10:2];
    end else if (frame_beat) begin
      if (line_end) begin
        beat_number <= '0;
        line_odd    <= !line_odd;
      end else begin
        beat_number <= beat_number + 10'd1;
      end
      if (line_end && line_odd) begin
        row <= row + 10'd1;
      end
      if (frame_end) begin
        frame_open <= 1'b0;
      end
      if (block_done) begin
        code_count <= code_count + 18'd1;
      end
    end
  end

  // ---- Line-0 write and prefetch, one bank each -----------------------------

  logic [8:0] write_address;
  logic [1:0] prefetch_start;
  logic [1:0] fifo_pop;

  // Beat k of a line is word (k/8)*4 + k mod 4 of its bank
  assign write_address   = {beat_position[9:3], beat_position[1:0]};
  assign bank_write_data = input_data;

  // North reads for line 2r+1 start at the first beat of the last block of
  // line 2r, south reads at the first beat of line 2r+1. Either way the first
  // word lands exactly when its beat can first be in the input register.
  assign prefetch_start[0] = frame_beat && !second_line && (beat_position == last_beat - 10'd3);
  assign prefetch_start[1] = frame_beat && second_line && (beat_position == 10'd0);

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic        selected;
    logic        issue;
    logic        push;
    logic [8:0]  remaining;
    logic [8:0]  read_address;
    logic [1:0]  pending;
    logic [2:0]  count;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [47:0] word [4];

    assign selected = (beat_position[2] == b);

    // Write during line 2r, read ahead during the end of line 2r and line 2r+1
    assign bank_write[b]   = frame_beat && !second_line && selected;
    assign bank_enable[b]  = bank_write[b] || issue;
    assign bank_address[b] = bank_write[b] ? write_address : read_address;

    assign issue       = (remaining != 9'd0) && ((count + pending[0] + pending[1]) < 3'd4) && !frame_start;
    assign push        = pending[1] && bank_read_valid[b] && !frame_start;
    assign fifo_pop[b] = frame_beat && second_line && selected;

    // A frame start drops every read in flight, so no word of an older line
    // enters the FIFO.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remaining    <= '0;
        read_address <= '0;
        pending      <= 2'd0;
      end else if (frame_start) begin
        remaining    <= '0;
        pending      <= 2'd0;
      end else begin
        pending <= {pending[0], issue};
        if (prefetch_start[b]) begin
          remaining    <= words_per_line;
          read_address <= '0;
        end else if (issue) begin
          remaining    <= remaining - 9'd1;
          read_address <= read_address + 9'd1;
        end
      end
    end

    // Prefetch FIFO

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count         <= '0;
        write_pointer <= '0;
        read_pointer  <= '0;
      end else if (frame_start) begin
        count         <= '0;
        write_pointer <= '0;
        read_pointer  <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (fifo_pop[b]) begin
          read_pointer <= read_pointer + 2'd1;
        end
        if (push && !fifo_pop[b]) begin
          count <= count + 3'd1;
        end else if (fifo_pop[b] && !push) begin
          count <= count - 3'd1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 4; i++) begin
          word[i] <= '0;
        end
      end else if (push) begin
        word[write_pointer] <= bank_read_data[b];
      end
    end

    // Lane dispatch

    assign lane_pair_valid[b] = fifo_pop[b];
    assign lane_pair_index[b] = beat_position[1:0];
    assign lane_pair_top[b]   = word[read_pointer];
    assign block_complete[b]  = fifo_pop[b] && pair_last;

    // Checks

    assert property (@(posedge clk) disable iff (!rst_n)
      !fifo_pop[b] || (count != 3'd0))
      else $error("fmc_input: bank %0d prefetch word not ready for its beat", b);

    assert property (@(posedge clk) disable iff (!rst_n)
      !(issue && bank_write[b]))
      else $error("fmc_input: bank %0d read and write in one cycle", b);

    assert property (@(posedge clk) disable iff (!rst_n)
      !(push && (count == 3'd4) && !fifo_pop[b]))
      else $error("fmc_input: bank %0d prefetch overflow", b);
  end

  assign lane_pair_bottom = input_data;

  // ---- Frame descriptor queue -----------------------------------------------

  logic        open_push;
  logic        close_push;
  logic [17:0] close_count;
  logic [3:0]  open_fill;
  logic [3:0]  close_fill;
  logic [2:0]  open_write_pointer;
  logic [2:0]  open_read_pointer;
  logic [2:0]  close_write_pointer;
  logic [2:0]  close_read_pointer;
  logic [7:0][7:0]  open_entry;
  logic [7:0][17:0] close_entry;

  assign open_push  = frame_start;
  assign close_push = (frame_start && frame_open) || frame_end;

  // The last beat of a frame always completes a block
  assign close_count = frame_end ? code_count + 18'd1 : code_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_fill           <= '0;
      close_fill          <= '0;
      open_write_pointer  <= '0;
      open_read_pointer   <= '0;
      close_write_pointer <= '0;
      close_read_pointer  <= '0;
    end else begin
      if (open_push) begin
        open_write_pointer <= open_write_pointer + 3'd1;
      end
      if (close_push) begin
        close_write_pointer <= close_write_pointer + 3'd1;
      end
      if (frame_done) begin
        open_read_pointer  <= open_read_pointer + 3'd1;
        close_read_pointer <= close_read_pointer + 3'd1;
      end
      if (open_push && !frame_done) begin
        open_fill <= open_fill + 4'd1;
      end else if (frame_done && !open_push) begin
        open_fill <= open_fill - 4'd1;
      end
      if (close_push && !frame_done) begin
        close_fill <= close_fill + 4'd1;
      end else if (frame_done && !close_push) begin
        close_fill <= close_fill - 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_entry  <= '0;
      close_entry <= '0;
    end else begin
      if (open_push) begin
        open_entry[open_write_pointer] <= shadow_width[10:3];
      end
      if (close_push) begin
        close_entry[close_write_pointer] <= close_count;
      end
    end
  end

  assign frame_open_valid     = (open_fill != 4'd0);
  assign frame_blocks_per_row = open_entry[open_read_pointer];
  assign frame_close_valid    = (close_fill != 4'd0);
  assign frame_code_count     = close_entry[close_read_pointer];

  // ---- Backpressure ---------------------------------------------------------

  logic [1:0][8:0] reserved;
  logic [1:0][8:0] reserved_next;
  logic [3:0]      outstanding;
  logic [3:0]      outstanding_next;
  logic            ready_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      reserved_next[p] = reserved[p] + {8'd0, block_complete[p]} - {8'd0, entry_read[p]};
    end
    outstanding_next = outstanding + {3'd0, frame_start} - {3'd0, frame_done};
  end

  // Stop with fewer than 2 free entries in a pair or 5 frames outstanding.
  // Both leave room for the beats taken while the registered ready falls.
  assign ready_next = (reserved_next[0] < 9'd255)
                   && (reserved_next[1] < 9'd255)
                   && (outstanding_next < 4'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved      <= '0;
      outstanding   <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      reserved      <= reserved_next;
      outstanding   <= outstanding_next;
      s_axis_tready <= ready_next;
    end
  end

  // ---- Checks ---------------------------------------------------------------

  for (genvar p = 0; p < 2; p++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n)
      reserved[p] <= 9'd256)
      else $error("fmc_input: pair %0d reserved beyond its 256 entries", p);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(open_push && (open_fill == 4'd8) && !frame_done))
    else $error("fmc_input: open descriptor FIFO overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(close_push && (close_fill == 4'd8) && !frame_done))
    else $error("fmc_input: close descriptor FIFO overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
    !frame_done || (frame_open_valid && frame_close_valid))
    else $error("fmc_input: frame done without descriptors");

endmodule
