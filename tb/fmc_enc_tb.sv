// ============================================================================
// fmc_enc_tb.sv  Self-checking top-level testbench of fmc_enc
// ============================================================================

module fmc_enc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ---- Limits ---------------------------------------------------------------

  localparam int STIM_DEPTH          = 1 << 17;
  localparam int CODE_DEPTH          = 1 << 14;
  localparam int FRAME_DEPTH         = 1 << 12;
  localparam int SEGMENT_DEPTH       = 256;

  localparam int IDLE_VALID_EDGE     = 14;
  localparam int STAGING_TO_VALID    = 3;
  localparam int STAGING_WRITE_EDGE  = 11;
  localparam int STAGING_ENTRIES     = 256;
  localparam int STAGING_MIN_FREE    = 2;
  localparam int FRAMES_HELD_AT      = 5;

  // A frame only counts as finished for the hold check this many cycles after
  // its close and its last code, which covers the drain's end of a frame
  // (interface section 6).
  localparam int FRAME_RETIRE_SLACK  = 24;

  localparam int WATCHDOG_QUIET      = 20000;
  localparam int WATCHDOG_EDGES      = 2000000;
  localparam int TAIL_CYCLES         = 64;
  localparam int ERROR_LIMIT         = 8;

  // ---- Record kinds ---------------------------------------------------------

  localparam logic [3:0] KIND_PIXEL       = 4'h0;
  localparam logic [3:0] KIND_WRITE       = 4'h1;
  localparam logic [3:0] KIND_IDLE        = 4'h2;
  localparam logic [3:0] KIND_RESET       = 4'h3;
  localparam logic [3:0] KIND_READY_MODE  = 4'h4;
  localparam logic [3:0] KIND_STALL       = 4'h5;
  localparam logic [3:0] KIND_GAP_MODE    = 4'h6;
  localparam logic [3:0] KIND_DRAIN       = 4'h7;
  localparam logic [3:0] KIND_MARKER      = 4'h8;
  localparam logic [3:0] KIND_IDLE_WINDOW = 4'h9;
  localparam logic [3:0] KIND_WAIT_HELD   = 4'hA;
  localparam logic [3:0] KIND_UNLOADED    = 4'hE;
  localparam logic [3:0] KIND_END         = 4'hF;

  localparam logic [3:0] CODE_KIND_CODE     = 4'h0;
  localparam logic [3:0] CODE_KIND_BOUNDARY = 4'h1;

  // ---- Ports ----------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic [47:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  fmc_enc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---- Run state ------------------------------------------------------------

  string        test_name;
  string        case_name;
  int           seed;
  real          period_ns;

  logic [103:0] stim [STIM_DEPTH];
  logic [135:0] codes [CODE_DEPTH];
  int           stim_end;
  int           code_end;
  int           segment_start [SEGMENT_DEPTH];
  int           segment_count;

  int           block_edge [CODE_DEPTH];
  int           first_valid [CODE_DEPTH];
  int           transfer_edge [CODE_DEPTH];

  int           frame_closed [FRAME_DEPTH];
  int           frame_close_edge [FRAME_DEPTH];
  int           frame_total [FRAME_DEPTH];
  int           frame_sent [FRAME_DEPTH];
  int           frame_last_edge [FRAME_DEPTH];

  int           edge_count;
  int           errors;
  bit           running;
  bit           checking;

  // ---- Error reporting ------------------------------------------------------

  bit           stopped;

  task automatic fail(input string message);
    if (stopped)
      return;
    errors++;
    $display("BENCH FAIL: %s (edge %0d, %0.3f ns)", message, edge_count, $realtime);
    if (errors >= ERROR_LIMIT)
      stop_run($sformatf("stopped after %0d errors", errors));
  endtask

  // The simulator ends the time step after $finish, so every process checks
  // stopped and does nothing more.
  task automatic stop_run(input string message);
    if (stopped)
      return;
    stopped = 1'b1;
    running = 1'b0;
    checking = 1'b0;
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  // ---- Random sources -------------------------------------------------------

  localparam int RANDOM_GAP   = 0;
  localparam int RANDOM_READY = 1;
  localparam int RANDOM_JUNK  = 2;

  int unsigned  random_state [3];

  function automatic int unsigned next_random(input int source);
    int unsigned state;
    state = random_state[source];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[source] = state;
    return state;
  endfunction

  // ---- Clock ----------------------------------------------------------------

  bit           clock_on;
  bit           trace;

  // Start 1 ps late, after the loading block below has set every variable.
  initial begin
    #0.001;
    wait (clock_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---- Loading --------------------------------------------------------------

  // Every variable is set here before the first clock edge, because gate-level
  // runs start the bench from random and all-ones values.
  initial begin
    clk = 1'b0;
    clock_on = 1'b0;
    stopped = 1'b0;
    rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    edge_count = 0;
    errors = 0;
    running = 1'b0;
    checking = 1'b0;
    driver_init();
    monitor_init();
    start_run();
  end

  task automatic start_run();
    period_ns = 7.27;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("INFO: no +period_ns, using %0.3f ns", period_ns);
    if (period_ns <= 0.0) begin
      stop_run("+period_ns must be positive");
      return;
    end
    clock_on = 1'b1;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    case_name = (test_name == "random") ? $sformatf("random_s%0d", seed) : test_name;
    random_state[RANDOM_GAP] = 32'h9e3779b9 ^ seed;
    random_state[RANDOM_READY] = 32'h7f4a7c15 ^ (seed * 7);
    random_state[RANDOM_JUNK] = 32'h2545f491 ^ (seed * 13);

    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = {KIND_UNLOADED, 100'd0};
    for (int i = 0; i < CODE_DEPTH; i++)
      codes[i] = {KIND_UNLOADED, 132'd0};
    if (test_name == "") begin
      stop_run("no +test=NAME given");
    end else begin
      $readmemh({"tests/cases/", case_name, ".stim.hex"}, stim);
      $readmemh({"tests/cases/", case_name, ".codes.hex"}, codes);
      check_files();
    end
    if (stopped)
      return;

    $display("INFO: run %s, case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);
    $display("INFO: %0d stimulus records, %0d code records, %0d resets", stim_end, code_end, segment_count);
    running = 1'b1;

    // Power-up reset, pulled low 1 ps in so that its falling edge clears every
    // flop before the first clock edge; the first stimulus record sets its length.
    #0.001;
    rst_n = 1'b0;
  endtask

  task automatic check_files();
    stim_end = -1;
    for (int i = 0; i < STIM_DEPTH && stim_end < 0; i++) begin
      case (stim[i][103:100])
        KIND_END:      stim_end = i;
        KIND_UNLOADED: begin
          stop_run($sformatf("tests/cases/%s.stim.hex is missing or ends without an end record", case_name));
          return;
        end
        KIND_PIXEL, KIND_WRITE, KIND_IDLE, KIND_RESET, KIND_READY_MODE, KIND_STALL, KIND_GAP_MODE,
        KIND_DRAIN, KIND_MARKER, KIND_IDLE_WINDOW, KIND_WAIT_HELD: ;
        default: begin
          stop_run($sformatf("stimulus record %0d has unknown kind %h", i, stim[i][103:100]));
          return;
        end
      endcase
    end
    if (stim_end < 0) begin
      stop_run("stimulus file has no end record");
      return;
    end

    code_end = -1;
    segment_count = 0;
    for (int i = 0; i < CODE_DEPTH && code_end < 0; i++) begin
      case (codes[i][135:132])
        KIND_END:           code_end = i;
        CODE_KIND_CODE:     ;
        CODE_KIND_BOUNDARY: begin
          segment_start[segment_count] = i + 1;
          segment_count++;
        end
        default: begin
          stop_run($sformatf("tests/cases/%s.codes.hex is missing or has an unknown record at %0d", case_name, i));
          return;
        end
      endcase
    end
    if (code_end < 0) begin
      stop_run("code file has no end record");
      return;
    end
    if (stim[0][103:100] != KIND_RESET || segment_count == 0) begin
      stop_run("a case must begin with a reset");
      return;
    end
  endtask

  // ---- Shared between driver and monitor ------------------------------------

  bit           presenting;
  logic [103:0] presented;
  int           beat_done_edge;
  int           rise_edge;
  int           reset_number;
  int           expect_index;
  int           latency_index;
  int           stall_until;
  bit           measuring;
  bit           measure_used;
  bit           idle_window_used;
  real          idle_start_ns;
  real          idle_end_ns;
  bit           quiet_allowed;

  // ---- Stimulus driver ------------------------------------------------------

  typedef enum int {
    DRIVE_RUN,
    DRIVE_IDLE,
    DRIVE_RESET_DELAY,
    DRIVE_RESET_LOW,
    DRIVE_DRAIN,
    DRIVE_DRAIN_EXTRA,
    DRIVE_IDLE_WINDOW,
    DRIVE_TAIL,
    DRIVE_DONE
  } drive_state_t;

  drive_state_t drive_state;
  int           record_index;
  int           wait_count;
  int           reset_length;
  int           drain_target;
  int           gap_left;
  int           gap_mode;
  int           gap_probability;
  int           gap_longest;
  int           ready_mode;
  int           ready_probability;
  bit           hunt_active;
  int           hunt_left;
  logic [103:0] hunt_write;
  int           held_writes;

  task automatic driver_init();
    drive_state = DRIVE_RUN;
    record_index = 0;
    presenting = 1'b0;
    presented = '0;
    beat_done_edge = -1;
    rise_edge = -100;
    reset_number = -1;
    expect_index = 0;
    latency_index = 0;
    stall_until = 0;
    gap_left = 0;
    gap_mode = 0;
    gap_probability = 0;
    gap_longest = 1;
    ready_mode = 0;
    ready_probability = 256;
    hunt_active = 1'b0;
    hunt_left = 0;
    hunt_write = '0;
    held_writes = 0;
    measuring = 1'b0;
    measure_used = 1'b0;
    idle_window_used = 1'b0;
    idle_start_ns = -1.0;
    idle_end_ns = -1.0;
    quiet_allowed = 1'b0;
  endtask

  function automatic bit is_beat(input logic [103:0] record);
    return record[103:100] == KIND_PIXEL || record[103:100] == KIND_WRITE;
  endfunction

  task automatic present(input logic [103:0] record);
    presenting = 1'b1;
    presented = record;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = record[47:0];
    s_axis_tuser = record[99:98];
    s_axis_tlast = record[97];
  endtask

  task automatic withdraw();
    s_axis_tvalid = 1'b0;
    if (gap_mode != 0) begin
      s_axis_tdata = {next_random(RANDOM_JUNK), next_random(RANDOM_JUNK)};
      s_axis_tuser = next_random(RANDOM_JUNK);
      s_axis_tlast = next_random(RANDOM_JUNK);
    end else begin
      s_axis_tdata = '0;
      s_axis_tuser = '0;
      s_axis_tlast = 1'b0;
    end
  endtask

  function automatic int choose_gap();
    if (gap_mode == 0)
      return 0;
    if ((next_random(RANDOM_GAP) % 256) >= gap_probability)
      return 0;
    return 1 + (next_random(RANDOM_GAP) % gap_longest);
  endfunction

  // Controls that take no time; applied is 0 for any other record.
  task automatic apply_control(input logic [103:0] record, output bit applied);
    int a;
    int b;
    a = record[91:72];
    b = record[47:0];
    applied = 1'b1;
    case (record[103:100])
      KIND_READY_MODE: begin
        ready_mode = a;
        ready_probability = b & 255;
      end
      KIND_STALL: stall_until = edge_count + a;
      KIND_GAP_MODE: begin
        gap_mode = a;
        gap_probability = b & 255;
        gap_longest = (b >> 8) & 255;
        if (gap_longest == 0)
          gap_longest = 1;
      end
      KIND_MARKER: begin
        measure_used = 1'b1;
        measuring = (a == 1);
      end
      default: applied = 1'b0;
    endcase
  endtask

  task automatic assert_reset();
    bit applied;
    rst_n = 1'b0;
    checking = 1'b1;
    reset_number++;
    if (reset_number >= segment_count) begin
      stop_run("more resets in the stimulus than boundaries in the code file");
      return;
    end
    expect_index = segment_start[reset_number];
    latency_index = expect_index;
    monitor_reset();

    // Present the first beat after the reset already while it is low, so that
    // it is transferred in the first cycle that the encoder allows.
    applied = 1'b1;
    while (applied && record_index < stim_end) begin
      apply_control(stim[record_index], applied);
      if (applied)
        record_index++;
    end
    if (record_index < stim_end && is_beat(stim[record_index])) begin
      present(stim[record_index]);
      record_index++;
    end
  endtask

  task automatic drive_ready();
    if (edge_count + 1 <= stall_until)
      m_axis_tready = 1'b0;
    else if (ready_mode == 0)
      m_axis_tready = 1'b1;
    else
      m_axis_tready = (next_random(RANDOM_READY) % 256) < ready_probability;
  endtask

  task automatic drive_records();
    logic [103:0] record;
    bit applied;
    int a;
    int b;

    for (int step = 0; step < 256; step++) begin
      if (presenting)
        return;
      record = stim[record_index];
      a = record[91:72];
      b = record[47:0];

      if (is_beat(record)) begin
        if (gap_left > 0) begin
          gap_left--;
          return;
        end
        if (hunt_active) begin
          if (record[103:100] != KIND_PIXEL || record[98] || hunt_left == 0) begin
            fail("the input was never held while a write waited to be presented");
            hunt_active = 1'b0;
          end else if (!s_axis_tready) begin
            present(hunt_write);
            hunt_active = 1'b0;
            held_writes++;
            return;
          end
          hunt_left--;
        end
        present(record);
        record_index++;
        return;
      end

      apply_control(record, applied);
      if (applied) begin
        record_index++;
        continue;
      end

      record_index++;
      case (record[103:100])
        KIND_IDLE: begin
          wait_count = a;
          drive_state = DRIVE_IDLE;
          return;
        end
        KIND_RESET: begin
          reset_length = a;
          wait_count = b;
          drive_state = DRIVE_RESET_DELAY;
          if (wait_count == 0) begin
            assert_reset();
            drive_state = DRIVE_RESET_LOW;
          end
          return;
        end
        KIND_DRAIN: begin
          drain_target = a;
          wait_count = b;
          drive_state = DRIVE_DRAIN;
          return;
        end
        KIND_IDLE_WINDOW: begin
          wait_count = $rtoi(a / period_ns) + 1;
          idle_start_ns = $realtime;
          idle_window_used = 1'b1;
          drive_state = DRIVE_IDLE_WINDOW;
          return;
        end
        KIND_WAIT_HELD: begin
          hunt_active = 1'b1;
          hunt_left = a;
          hunt_write = stim[record_index];
          if (stim[record_index][103:100] != KIND_WRITE)
            fail("a held write record must be followed by a write");
          record_index++;
        end
        KIND_END: begin
          record_index--;
          drain_target = code_end;
          wait_count = TAIL_CYCLES;
          drive_state = DRIVE_TAIL;
          return;
        end
        default: begin
          stop_run($sformatf("stimulus record %0d cannot be driven", record_index - 1));
          return;
        end
      endcase
    end
  endtask

  always @(negedge clk) begin
    if (running) begin
      if (presenting && beat_done_edge == edge_count) begin
        presenting = 1'b0;
        withdraw();
        gap_left = choose_gap();
      end else if (!presenting) begin
        withdraw();
      end

      quiet_allowed = 1'b0;
      case (drive_state)
        DRIVE_RUN: drive_records();
        DRIVE_IDLE: begin
          quiet_allowed = 1'b1;
          wait_count--;
          if (wait_count <= 0) begin
            drive_state = DRIVE_RUN;
            drive_records();
          end
        end
        DRIVE_RESET_DELAY: begin
          wait_count--;
          if (wait_count <= 0) begin
            if (presenting)
              fail("bench: reset requested while a beat is presented");
            assert_reset();
            drive_state = DRIVE_RESET_LOW;
          end
        end
        DRIVE_RESET_LOW: begin
          quiet_allowed = 1'b1;
          reset_length--;
          if (reset_length <= 0) begin
            rst_n = 1'b1;
            rise_edge = edge_count;
            drive_state = DRIVE_RUN;
          end
        end
        DRIVE_DRAIN: begin
          if (expect_index >= drain_target) begin
            drive_state = DRIVE_DRAIN_EXTRA;
          end
        end
        DRIVE_DRAIN_EXTRA: begin
          wait_count--;
          if (wait_count <= 0) begin
            drive_state = DRIVE_RUN;
            drive_records();
          end
        end
        DRIVE_IDLE_WINDOW: begin
          quiet_allowed = 1'b1;
          wait_count--;
          if (wait_count <= 0) begin
            idle_end_ns = $realtime;
            drive_state = DRIVE_RUN;
            drive_records();
          end
        end
        DRIVE_TAIL: begin
          quiet_allowed = 1'b1;
          if (expect_index >= drain_target) begin
            wait_count--;
            if (wait_count <= 0) begin
              drive_state = DRIVE_DONE;
              finish_run();
            end
          end else begin
            quiet_allowed = 1'b0;
          end
        end
        default: ;
      endcase

      drive_ready();
    end
  end

  // ---- Monitor --------------------------------------------------------------

  int           frames_started;
  int           drain_frame;
  int           retired_frames;
  int           retired_edge;
  int           completed [2];
  int           sent [2];
  bit           hold_allowed_1;
  bit           hold_allowed_2;
  bit           code_waiting;
  logic [130:0] waiting_code;
  logic [129:0] offered_code;
  int           ready_low_edge;
  int           quiet_cycles;
  int           ready_low_cycles;

  int           codes_checked;
  int           idle_blocks;
  int           latency_max;
  int           held_cycles;
  int           first_beat_edge;
  int           last_beat_edge;
  int           measured_blocks;
  real          busy_start_ns;
  real          busy_end_ns;

  task automatic monitor_init();
    frames_started = 0;
    codes_checked = 0;
    idle_blocks = 0;
    latency_max = -1;
    held_cycles = 0;
    first_beat_edge = -1;
    last_beat_edge = -1;
    measured_blocks = 0;
    busy_start_ns = -1.0;
    busy_end_ns = -1.0;
    quiet_cycles = 0;
    ready_low_cycles = 0;
    for (int i = 0; i < CODE_DEPTH; i++) begin
      block_edge[i] = -1;
      first_valid[i] = -1;
      transfer_edge[i] = -1;
    end
    for (int i = 0; i < FRAME_DEPTH; i++) begin
      frame_closed[i] = 0;
      frame_close_edge[i] = 0;
      frame_total[i] = 0;
      frame_sent[i] = 0;
      frame_last_edge[i] = 0;
    end
    monitor_reset();
  endtask

  // Everything in flight is dropped by a reset.
  task automatic monitor_reset();
    drain_frame = frames_started;
    retired_frames = frames_started;
    retired_edge = 0;
    completed[0] = 0;
    completed[1] = 0;
    sent[0] = 0;
    sent[1] = 0;
    hold_allowed_1 = 1'b0;
    hold_allowed_2 = 1'b0;
    code_waiting = 1'b0;
    waiting_code = '0;
    offered_code = '0;
    ready_low_edge = -1;
  endtask

  task automatic close_frame(input int count);
    int frame;
    frame = frames_started - 1;
    if (frame < 0 || frame_closed[frame] != 0) begin
      fail("bench: a close with no open frame");
      return;
    end
    frame_closed[frame] = 1;
    frame_close_edge[frame] = edge_count;
    frame_total[frame] = count;
  endtask

  task automatic take_beat(input logic [103:0] record);
    int reference;
    if (record[103:100] != KIND_PIXEL)
      return;
    reference = record[91:72];

    if (record[95])
      close_frame(record[71:52]);
    if (record[98]) begin
      if (frames_started >= FRAME_DEPTH) begin
        stop_run("bench: too many frames");
        return;
      end
      frame_closed[frames_started] = 0;
      frame_sent[frames_started] = 0;
      frames_started++;
    end
    if (reference != 0) begin
      block_edge[reference - 1] = edge_count;
      completed[record[94]]++;
      if (measuring)
        measured_blocks++;
    end
    if (record[96])
      close_frame(record[71:52]);

    if (measuring) begin
      if (first_beat_edge < 0) begin
        first_beat_edge = edge_count;
        busy_start_ns = $realtime;
      end
      last_beat_edge = edge_count;
      busy_end_ns = $realtime;
    end
  endtask

  task automatic take_code();
    logic [135:0] record;
    record = codes[expect_index];
    if (record[135:132] != CODE_KIND_CODE) begin
      fail($sformatf("code %h arrived with nothing expected (tuser %0d, tlast %0d)",
                     m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end

    if (m_axis_tdata !== record[127:0] || m_axis_tuser !== record[128] || m_axis_tlast !== record[129]) begin
      fail($sformatf("code record %0d: got %h tuser %0d tlast %0d, expected %h tuser %0d tlast %0d",
                     expect_index, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                     record[127:0], record[128], record[129]));
    end
    if (block_edge[expect_index] < 0)
      fail($sformatf("code record %0d arrived before its block's last beat", expect_index));

    while (drain_frame < frames_started && frame_closed[drain_frame] != 0
           && frame_sent[drain_frame] == frame_total[drain_frame])
      drain_frame++;
    if (drain_frame >= frames_started) begin
      fail("bench: a code with no frame outstanding");
    end else begin
      if ((frame_sent[drain_frame] == 0) != record[128])
        fail($sformatf("bench: frame count and model disagree on tuser at code record %0d", expect_index));
      frame_sent[drain_frame]++;
      frame_last_edge[drain_frame] = edge_count;
    end

    transfer_edge[expect_index] = edge_count;
    sent[record[131]]++;
    codes_checked++;
    expect_index++;
  endtask

  // A block whose earlier codes have all left by its staging write, with the
  // code stream ready throughout, must raise m_axis_tvalid exactly at edge 14.
  task automatic check_latency();
    int block;
    int last_edge;
    bit idle;
    while (latency_index < code_end && codes[latency_index][135:132] == CODE_KIND_CODE
           && block_edge[latency_index] >= 0
           && edge_count >= block_edge[latency_index] + IDLE_VALID_EDGE + 1) begin
      block = latency_index;
      last_edge = block_edge[block];
      if (edge_count == last_edge + IDLE_VALID_EDGE + 1) begin
        idle = ready_low_edge <= last_edge;
        if (codes[block - 1][135:132] == CODE_KIND_CODE)
          idle = idle && transfer_edge[block - 1] >= 0
                 && transfer_edge[block - 1] <= last_edge + STAGING_WRITE_EDGE;
        if (idle) begin
          idle_blocks++;
          if (first_valid[block] != edge_count) begin
            if (first_valid[block] < 0)
              fail($sformatf("code record %0d: m_axis_tvalid not up at edge %0d after its last beat",
                             block, IDLE_VALID_EDGE));
            else
              fail($sformatf("code record %0d: m_axis_tvalid rose at edge %0d after its last beat, not %0d",
                             block, first_valid[block] - 1 - last_edge, IDLE_VALID_EDGE));
          end else if (first_valid[block] - 1 - last_edge > latency_max) begin
            latency_max = first_valid[block] - 1 - last_edge;
          end
        end
      end
      latency_index++;
    end
  endtask

  task automatic update_hold_allowance();
    int retire_at;
    bit allowed;
    while (retired_frames < frames_started && frame_closed[retired_frames] != 0
           && frame_sent[retired_frames] == frame_total[retired_frames]) begin
      retire_at = frame_close_edge[retired_frames];
      if (frame_total[retired_frames] > 0 && frame_last_edge[retired_frames] > retire_at)
        retire_at = frame_last_edge[retired_frames];
      if (retired_edge > retire_at)
        retire_at = retired_edge;
      if (edge_count < retire_at + FRAME_RETIRE_SLACK)
        break;
      retired_edge = retire_at;
      retired_frames++;
    end

    allowed = completed[0] - sent[0] > STAGING_ENTRIES - STAGING_MIN_FREE
              || completed[1] - sent[1] > STAGING_ENTRIES - STAGING_MIN_FREE
              || frames_started - retired_frames >= FRAMES_HELD_AT;
    hold_allowed_2 = hold_allowed_1;
    hold_allowed_1 = allowed;
  endtask

  always @(posedge clk) begin
    edge_count++;
    if (edge_count > WATCHDOG_EDGES)
      stop_run("watchdog: run exceeded its cycle limit");
    if (checking)
      monitor_edge();
  end

  task automatic monitor_edge();
    int since_rise;
    bit transferred;

    if (!rst_n) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || m_axis_tuser !== 1'b0
          || m_axis_tlast !== 1'b0 || scan_out !== 8'd0)
        fail("an output is not low while rst_n is low");
      offered_code = '0;
      quiet_cycles = 0;
      return;
    end

    if ($isunknown({s_axis_tready, m_axis_tvalid}))
      fail("s_axis_tready or m_axis_tvalid unknown after reset");

    since_rise = edge_count - rise_edge;
    if (since_rise <= 3) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high %0d edges after rst_n rose, before the release allows", since_rise));
      if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0)
        fail("code stream active before the reset release");
    end else if (since_rise == 4) begin
      if (s_axis_tready !== 1'b1)
        fail("s_axis_tready not high in the first cycle after the reset release");
    end else if (!s_axis_tready) begin
      held_cycles++;
      if (!hold_allowed_1 && !hold_allowed_2)
        fail("s_axis_tready low while staging and the frame queue are below their limits");
    end

    transferred = 1'b0;
    if (s_axis_tvalid && s_axis_tready) begin
      if (!presenting)
        fail("bench: transfer with no beat presented");
      beat_done_edge = edge_count;
      if (trace)
        $display("TRACE %0d in  kind %0h tuser %0d data %h code %0d", edge_count, presented[103:100],
                 presented[99:98], presented[47:0], presented[91:72]);
      take_beat(presented);
      transferred = 1'b1;
    end

    if (code_waiting) begin
      if (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== waiting_code)
        fail("code stream dropped or changed a code while m_axis_tready was low");
    end
    code_waiting = m_axis_tvalid && !m_axis_tready;
    waiting_code = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    // Idle code stream holds the last code offered, or 0 after reset
    if (m_axis_tvalid)
      offered_code = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== offered_code)
      fail($sformatf("code stream changed to %h tuser %0d tlast %0d while m_axis_tvalid was low",
                     m_axis_tdata, m_axis_tuser, m_axis_tlast));

    if (m_axis_tvalid && expect_index < code_end && first_valid[expect_index] < 0)
      first_valid[expect_index] = edge_count;
    check_latency();

    if (m_axis_tvalid && m_axis_tready) begin
      if (trace)
        $display("TRACE %0d out code %0d tuser %0d tlast %0d first valid %0d", edge_count, expect_index,
                 m_axis_tuser, m_axis_tlast, first_valid[expect_index]);
      take_code();
      transferred = 1'b1;
    end

    if (!m_axis_tready) begin
      ready_low_edge = edge_count;
      ready_low_cycles++;
    end
    update_hold_allowance();

    if (transferred || quiet_allowed || edge_count < stall_until)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    if (quiet_cycles > WATCHDOG_QUIET) begin
      stop_run($sformatf("watchdog: no transfer for %0d cycles (next stimulus record %0d, next code record %0d)",
                     WATCHDOG_QUIET, record_index, expect_index));
      return;
    end
  endtask

  // ---- End of run -----------------------------------------------------------

  task automatic finish_run();
    real cycles_per_block;

    if (presenting || record_index != stim_end)
      fail("bench: run ended with stimulus left");
    if (expect_index != code_end)
      fail($sformatf("run ended with %0d codes missing", code_end - expect_index));

    $display("INFO: %0d codes checked, %0d frames, %0d idle-drain blocks timed", codes_checked, frames_started,
             idle_blocks);
    $display("INFO: %0d cycles in all, %0d with the input held, %0d with the code stream not ready", edge_count,
             held_cycles, ready_low_cycles);
    if (held_writes > 0)
      $display("INFO: %0d register writes presented while the input was held", held_writes);

    if (measure_used) begin
      if (first_beat_edge < 0 || last_beat_edge < first_beat_edge || measured_blocks == 0) begin
        fail("cycles_per_block cannot be computed: no blocks in the measured frames");
      end else begin
        cycles_per_block = real'(last_beat_edge - first_beat_edge + 1) / real'(measured_blocks);
        $display("FIGURE cycles_per_block %0.4f", cycles_per_block);
      end
      if (idle_blocks == 0 || latency_max < 0)
        fail("block_latency_cycles cannot be computed: no idle-drain block");
      else
        $display("FIGURE block_latency_cycles %0d", latency_max - STAGING_TO_VALID);
      $display("FIGURE busy_start_ns %0.3f", busy_start_ns);
      $display("FIGURE busy_end_ns %0.3f", busy_end_ns);
    end
    if (idle_window_used) begin
      if (idle_end_ns <= idle_start_ns || idle_start_ns < 0.0) begin
        fail("idle window cannot be computed");
      end else begin
        $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
        $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
      end
    end

    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
