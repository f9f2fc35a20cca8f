// ============================================================================
// fmc_output.sv  Code stream output and skid registers
// ============================================================================

module fmc_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         code_valid,
  input  logic [127:0] code_data,
  input  logic         code_first,
  input  logic         code_last,
  output logic         code_taken,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast
);

  // Staging holds two credits, so a code arrives only when one of the two
  // registers is free and the skid register never overflows.

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_first;
  logic         skid_last;
  logic         output_free;

  assign code_taken  = m_axis_tvalid && m_axis_tready;
  assign output_free = !m_axis_tvalid || m_axis_tready;

  // ---- Valid flags ----------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (output_free) begin
        m_axis_tvalid <= skid_valid || code_valid;
        skid_valid    <= skid_valid && code_valid;
      end else begin
        skid_valid    <= skid_valid || code_valid;
      end
    end
  end

  // ---- Output register ------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (output_free && skid_valid) begin
      m_axis_tdata <= skid_data;
      m_axis_tuser <= skid_first;
      m_axis_tlast <= skid_last;
    end else if (output_free && code_valid) begin
      m_axis_tdata <= code_data;
      m_axis_tuser <= code_first;
      m_axis_tlast <= code_last;
    end
  end

  // ---- Skid register --------------------------------------------------------

  logic skid_load;

  assign skid_load = code_valid && (skid_valid || !output_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data  <= '0;
      skid_first <= 1'b0;
      skid_last  <= 1'b0;
    end else if (skid_load) begin
      skid_data  <= code_data;
      skid_first <= code_first;
      skid_last  <= code_last;
    end
  end

  // ---- Checks ---------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    !(code_valid && skid_valid && !output_free))
    else $error("fmc_output: code arrived with both registers full");

endmodule
