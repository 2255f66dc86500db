`timescale 1ns/1ps

module renderer_tb;

  // verilator lint_off ZERODLY

  localparam int COMMAND_DEPTH = 4096;
  localparam int PIXEL_DEPTH = 4096;
  localparam int HEADER_DEPTH = 256;
  localparam int VOLUME_EDGE = 48;
  localparam int VOLUME_SIZE = VOLUME_EDGE * VOLUME_EDGE * VOLUME_EDGE;
  localparam int FAR_CORNER = 154;
  localparam int PACKET_WORDS = 513;
  localparam int ROB_ENTRIES = 64;
  localparam longint FIFO_WORDS = 512;
  localparam real SAMPLE_LEAD = 0.1;
  localparam real RESET_LENGTH = 80.0;
  localparam int SETTLE_CYCLES = 1500;
  localparam longint STALL_LIMIT = 20000;
  localparam int HEADER_WAIT_BOUND = 300;
  localparam int FETCH_TURN_CYCLES = 4;
  localparam logic [14:0] REFINE_BRICK = {5'd2, 5'd1, 5'd2};
  localparam longint REFINE_LEAD_WORDS = 150;
  localparam int HIT_TO_PIXEL_CYCLES = 40;
  localparam logic [14:0] BLOCKED_BRICK = {5'd3, 5'd4, 5'd0};
  localparam logic [14:0] SOLID_BRICK = {5'd3, 5'd2, 5'd2};
  localparam int BLOCKED_PASSES = 9;
  localparam int BLOCKED_POSITION [BLOCKED_PASSES] = '{0, 0, 0, 0, 0, 0, 6, 6, 6};
  localparam int BLOCKED_DELAY [BLOCKED_PASSES] = '{0, 20, 40, 60, 80, 100, 40, 50, 60};
  localparam int FRAME_BITS = 8;
  localparam int FRAME_MASK = (1 << FRAME_BITS) - 1;
  localparam int REPORT_BITS = 17 + FRAME_BITS;
  localparam int RAMP_FRAMES = 4;
  localparam int RAMP_SLOPE = 24;
  localparam int LATE_WAIT_CYCLES = 500;
  localparam longint LATE_PIXEL_BOUND = 8000;

  logic        clk_core = 1'b0;
  logic        clk_mem = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_mem_n = 1'b1;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [63:0] cmd_data = '0;
  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [63:0] fill_data = '0;
  logic        fill_miss_valid;
  logic        fill_miss_ready = 1'b0;
  logic [REPORT_BITS-1:0] fill_miss_data;
  logic        pix_valid;
  logic        pix_ready = 1'b0;
  logic [31:0] pix_data;
  logic [23:0] scan_out;
  logic        scan_mode = 1'b0;

  renderer dut (
    .clk_core        (clk_core),
    .clk_mem         (clk_mem),
    .rst_core_n      (rst_core_n),
    .rst_mem_n       (rst_mem_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_miss_valid (fill_miss_valid),
    .fill_miss_ready (fill_miss_ready),
    .fill_miss_data  (fill_miss_data),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .scan_en         (1'b0),
    .scan_mode       (scan_mode),
    .scan_in         (24'd0),
    .scan_out        (scan_out)
  );

  // run options
  string       test_name = "workload";
  string       case_root = "tests/cases";
  int unsigned seed = 1;
  int          iterations = 4;
  real         core_period = 8.547;
  real         mem_period = 10.0;
  real         core_start = 2.0;
  real         mem_start;
  longint      cycle_limit = 200000;
  bit          verbose = 1'b0;

  int  errors = 0;
  bit  checks_on = 1'b0;
  bit  run_over = 1'b0;

  // case data
  logic [63:0] command_mem [COMMAND_DEPTH];
  logic [31:0] pixel_mem [PIXEL_DEPTH];
  logic [15:0] sample_mem [PIXEL_DEPTH];
  logic [63:0] header_mem [HEADER_DEPTH];
  logic [31:0] meta_mem [8];
  logic [7:0]  straddle_mem [PIXEL_DEPTH];
  logic [31:0] lone_added [7] = '{default: '1};
  logic [7:0]  volume_a [VOLUME_SIZE];
  logic [7:0]  volume_b [VOLUME_SIZE];
  string       case_name;
  int          case_commands;
  int          case_pixels;
  int          case_headers;
  int          case_samples;
  int          case_hits;
  int          ramp_surface [2];
  bit          ramp_case = 1'b0;

  // core side
  logic [63:0] command_queue [$];
  logic [31:0] expect_value [$];
  logic [63:0] expect_command [$];
  int          expect_kind [$];
  longint      core_cycle = 0;
  bit          cmd_taken = 1'b0;
  int          cmd_gap_percent = 0;
  int          pix_ready_percent = 100;
  int          outstanding = 0;
  int          outstanding_peak = 0;
  int          markers_sent = 0;
  int          pixels_checked = 0;
  bit          measuring = 1'b0;
  longint      first_ray_cycle = -1;
  longint      last_pixel_cycle = -1;
  real         last_pixel_time = 0.0;
  longint      last_progress_cycle = 0;
  logic [31:0] status_value [16];
  bit          pix_waiting = 1'b0;
  logic [31:0] pix_held_data;
  bit          core_reset_flag = 1'b0;
  real         core_reset_time = 0.0;
  longint      hits_expected = 0;
  longint      hits_since_clear = 0;
  real         last_ray_time = 0.0;

  // memory side
  logic [63:0] fill_queue [$];
  int          fill_queue_id [$];
  int          fill_word_index = 0;
  int          fill_current_id = -1;
  int          fill_next_id = 0;
  int          fill_completed_id = -1;
  longint      fill_words_total = 0;
  bit          fill_taken = 1'b0;
  int          fill_gap_percent = 0;
  int          miss_ready_percent = 100;
  int          fill_blocked_run = 0;
  bit          miss_waiting = 1'b0;
  logic [REPORT_BITS-1:0] miss_held_data;
  bit          mem_reset_flag = 1'b0;
  real         mem_reset_time = 0.0;
  int          core_low_samples = 0;
  int          misses_seen = 0;
  int          misses_served = 0;
  bit          miss_hold = 1'b0;
  logic [REPORT_BITS-1:0] held_reports [$];
  logic [63:0] done_header [2];
  longint      done_words [2];
  bit          done_valid [2] = '{1'b0, 1'b0};
  real         last_fill_time = 0.0;
  bit          pause_watch = 1'b0;
  real         longest_pause = 0.0;
  real         pause_start = 0.0;
  real         pause_end = 0.0;
  longint      pause_word = 0;
  bit          fill_held = 1'b0;
  logic [REPORT_BITS-1:0] watched_report = '0;
  bit          report_watch = 1'b0;
  int          watched_reports = 0;
  real         first_watched_report = 0.0;
  real         last_report_time = 0.0;
  int          reports_in_reset = 0;
  int          miss_take_limit = -1;
  bit          serve_delivered = 1'b0;
  logic [REPORT_BITS-1:0] last_report = '0;

  // brick record of the memory controller
  bit          record_valid [4][4];
  logic [14:0] record_brick [4][4];
  int          record_frame [4][4];
  int          next_slot [4];

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit random_percent(int percent);
    if (percent >= 100)
      return 1'b1;
    if (percent <= 0)
      return 1'b0;
    return (random_next() % 100) < percent;
  endfunction

  function automatic real phase_of(real t, real start, real period);
    real offset;
    offset = t - start;
    return offset - $floor(offset / period) * period;
  endfunction

  // end of run
  task automatic finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    if (run_over)
      return;
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  // fill packet words, with a second copy of each volume from voxel FAR_CORNER on every axis,
  // or the case's ramp along z
  function automatic logic [7:0] voxel(int frame, int x, int y, int z);
    int index;
    if (x >= FAR_CORNER && y >= FAR_CORNER && z >= FAR_CORNER) begin
      x -= FAR_CORNER;
      y -= FAR_CORNER;
      z -= FAR_CORNER;
    end
    if (x < 0 || y < 0 || z < 0 || x >= VOLUME_EDGE || y >= VOLUME_EDGE || z >= VOLUME_EDGE)
      return 8'h00;
    if (ramp_case) begin
      index = 128 + RAMP_SLOPE * (z - ramp_surface[(frame / RAMP_FRAMES) % 2]);
      return 8'(index < 0 ? 0 : index > 255 ? 255 : index);
    end
    index = x + VOLUME_EDGE * (y + VOLUME_EDGE * z);
    return frame % 2 == 1 ? volume_b[index] : volume_a[index];
  endfunction

  function automatic logic [63:0] packet_word(logic [63:0] header, int index);
    logic [63:0] word;
    logic [8:0]  w;
    int          x;
    int          y;
    int          z;
    if (index == 0)
      return header;
    w = 9'(index - 1);
    x = 11 * int'(header[4:0]) + 2 * int'(w[4:2]) + int'(w[0]);
    y = 11 * int'(header[9:5]) + 2 * int'(w[7:5]) + int'(w[1]);
    z = 11 * int'(header[14:10]) + 8 * int'(w[8]);
    for (int i = 0; i < 8; i++)
      word[8*i +: 8] = voxel(header_frame(header), x, y, z + i);
    return word;
  endfunction

  // memory controller record
  task automatic clear_record();
    for (int e = 0; e < 4; e++) begin
      next_slot[e] = 0;
      for (int s = 0; s < 4; s++)
        record_valid[e][s] = 1'b0;
    end
  endtask

  // frame fields of headers and reports
  function automatic int header_frame(logic [63:0] header);
    return int'(header[57 -: FRAME_BITS]);
  endfunction

  function automatic logic [63:0] with_frame(logic [63:0] header, int frame);
    header[57 -: FRAME_BITS] = FRAME_BITS'(frame);
    return header;
  endfunction

  function automatic int report_engine(logic [REPORT_BITS-1:0] report);
    return int'(report[REPORT_BITS-1 -: 2]);
  endfunction

  function automatic int report_frame(logic [REPORT_BITS-1:0] report);
    return int'(report[15 +: FRAME_BITS]);
  endfunction

  function automatic int absolute_frame(int frame);
    return markers_sent - ((markers_sent - frame) & FRAME_MASK);
  endfunction

  function automatic bit brick_known(int engine, logic [14:0] brick, int frame);
    for (int s = 0; s < 4; s++)
      if (record_valid[engine][s] && record_brick[engine][s] == brick && record_frame[engine][s] == frame)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit same_slot(logic [63:0] first, logic [63:0] second);
    return (first[63:60] & second[63:60]) != 4'd0 && first[59:58] == second[59:58];
  endfunction

  function automatic int queue_packet(logic [63:0] header, int frame);
    int id;
    id = fill_next_id;
    fill_next_id++;
    if (verbose)
      $display("%0.3f ns: fill packet %0d queued, header %016h", $realtime, id, header);
    fill_queue.push_back(header);
    fill_queue_id.push_back(id);
    for (int e = 0; e < 4; e++) begin
      if (header[60 + e]) begin
        record_valid[e][header[59:58]] = 1'b1;
        record_brick[e][header[59:58]] = header[14:0];
        record_frame[e][header[59:58]] = frame;
      end
    end
    return id;
  endfunction

  // a packet for the brick that is queued or on the fill port
  function automatic bit brick_coming(int engine, logic [14:0] brick, int frame);
    foreach (fill_queue[i])
      if (fill_queue[i][60 + engine] && fill_queue[i][14:0] == brick && header_frame(fill_queue[i]) == (frame & FRAME_MASK))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic serve_miss(logic [REPORT_BITS-1:0] report);
    int          engine;
    int          frame;
    int          slot;
    logic [63:0] header;
    engine = report_engine(report);
    frame = absolute_frame(report_frame(report));
    last_report = report;
    misses_seen++;
    if (miss_hold) begin
      held_reports.push_back(report);
      return;
    end
    if (frame < 0) begin
      fail($sformatf("miss report %07h names frame %0d before its marker", report, report_frame(report)));
      return;
    end
    if (verbose)
      $display("%0.3f ns: miss report engine %0d frame %0d brick %04h%s", $realtime, engine, frame, report[14:0],
               brick_known(engine, report[14:0], frame) ? ", brick on record" : "");
    // with serve_delivered the controller forgets a brick once its packet has gone, so a
    // report that arrives late brings a second packet
    if (serve_delivered ? brick_coming(engine, report[14:0], frame) : brick_known(engine, report[14:0], frame))
      return;
    slot = next_slot[engine];
    next_slot[engine] = (slot + 1) % 4;
    header = '0;
    header[60 + engine] = 1'b1;
    header[59:58] = 2'(slot);
    header = with_frame(header, frame);
    header[14:0] = report[14:0];
    void'(queue_packet(header, frame));
    misses_served++;
  endtask

  // core clock sample, just before the rising edge
  task automatic command_transfer();
    logic [63:0] word;
    word = command_queue.pop_front();
    case (word[63:62])
      2'd0: begin
        outstanding++;
        last_ray_time = $realtime;
        if (measuring && first_ray_cycle < 0)
          first_ray_cycle = core_cycle;
      end
      2'd2: markers_sent++;
      2'd3: outstanding++;
      default: ;
    endcase
    if (outstanding > outstanding_peak)
      outstanding_peak = outstanding;
    last_progress_cycle = core_cycle;
  endtask

  task automatic pixel_transfer();
    logic [31:0] expected;
    logic [63:0] command;
    int          kind;
    last_progress_cycle = core_cycle;
    if (expect_value.size() == 0) begin
      fail($sformatf("pixel %08h with no pixel expected (pixel %0d)", pix_data, pixels_checked));
      return;
    end
    expected = expect_value.pop_front();
    command = expect_command.pop_front();
    kind = expect_kind.pop_front();
    outstanding--;
    if (kind == 0) begin
      if (pix_data !== expected)
        fail($sformatf("%s pixel %0d: got %08h, expected %08h (command %016h)",
                       case_name, pixels_checked, pix_data, expected, command));
      if (measuring)
        last_pixel_cycle = core_cycle;
      last_pixel_time = $realtime;
    end else begin
      status_value[command[3:0]] = pix_data;
    end
    pixels_checked++;
  endtask

  task automatic core_sample();
    bit reset_seen;
    core_cycle++;
    if (core_cycle > cycle_limit)
      fatal($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
    if (!checks_on)
      return;

    if ($isunknown(pix_valid) || $isunknown(cmd_ready))
      fail($sformatf("unknown value on pix_valid (%b) or cmd_ready (%b)", pix_valid, cmd_ready));

    if (!rst_core_n && $realtime - core_reset_time > 0.05) begin
      if (cmd_ready !== 1'b0)
        fail("cmd_ready high during core reset");
      if (pix_valid !== 1'b0)
        fail("pix_valid high during core reset");
    end

    reset_seen = core_reset_flag || !rst_core_n;
    core_reset_flag = !rst_core_n;
    if (pix_waiting && !reset_seen) begin
      if (pix_valid !== 1'b1)
        fail("pix_valid dropped before pix_ready");
      else if (pix_data !== pix_held_data)
        fail($sformatf("pix_data changed from %08h to %08h while waiting", pix_held_data, pix_data));
    end
    pix_waiting = pix_valid === 1'b1 && pix_ready !== 1'b1;
    pix_held_data = pix_data;

    cmd_taken = 1'b0;
    if (cmd_valid && cmd_ready === 1'b1 && rst_core_n) begin
      cmd_taken = 1'b1;
      command_transfer();
    end
    if (pix_valid === 1'b1 && pix_ready && rst_core_n)
      pixel_transfer();

    if ((expect_value.size() > 0 || command_queue.size() > 0 || fill_queue.size() > 0)
        && core_cycle - last_progress_cycle > STALL_LIMIT) begin
      $display("stall: %0d commands queued, %0d pixels expected, %0d fill packets queued at word %0d, %0d misses",
               command_queue.size(), expect_value.size(), fill_queue.size(), fill_word_index, misses_seen);
      fatal($sformatf("watchdog: no transfer for %0d cycles", STALL_LIMIT));
    end
  endtask

  // core clock drive, after the rising edge
  task automatic core_drive();
    if (cmd_valid && !cmd_taken) begin
    end else if (rst_core_n && command_queue.size() > 0 && !random_percent(cmd_gap_percent)) begin
      cmd_valid = 1'b1;
      cmd_data = command_queue[0];
    end else begin
      cmd_valid = 1'b0;
    end
    cmd_taken = 1'b0;
    pix_ready = random_percent(pix_ready_percent);
  endtask

  // memory clock sample, just before the rising edge
  task automatic mem_sample();
    bit reset_seen;
    if (!checks_on)
      return;

    if ($isunknown(fill_ready) || $isunknown(fill_miss_valid))
      fail($sformatf("unknown value on fill_ready (%b) or fill_miss_valid (%b)", fill_ready, fill_miss_valid));

    // the core reset reaches the write side through a synchronizer, so allow it four edges
    core_low_samples = rst_core_n ? 0 : core_low_samples + 1;
    if ((!rst_mem_n && $realtime - mem_reset_time > 0.05) || core_low_samples >= 5)
      if (fill_ready !== 1'b0)
        fail("fill_ready high during reset");

    // the report port is behind the core reset too, so valid must fall with it as pix_valid does
    if (!rst_core_n && $realtime - core_reset_time > 0.05 && fill_miss_valid !== 1'b0) begin
      reports_in_reset++;
      if (fill_miss_ready)
        fail($sformatf("miss report %07h transferred %0.3f ns after rst_core_n fell", fill_miss_data,
                       $realtime - core_reset_time));
      else
        fail($sformatf("miss report %07h presented %0.3f ns after rst_core_n fell", fill_miss_data,
                       $realtime - core_reset_time));
    end

    reset_seen = mem_reset_flag || !rst_mem_n || !rst_core_n;
    mem_reset_flag = !rst_mem_n || !rst_core_n;
    if (miss_waiting && !reset_seen) begin
      if (fill_miss_valid !== 1'b1)
        fail("fill_miss_valid dropped before fill_miss_ready");
      else if (fill_miss_data !== miss_held_data)
        fail($sformatf("fill_miss_data changed from %07h to %07h while waiting", miss_held_data, fill_miss_data));
    end
    miss_waiting = fill_miss_valid === 1'b1 && !fill_miss_ready;
    miss_held_data = fill_miss_data;

    fill_taken = 1'b0;
    if (fill_valid && fill_ready === 1'b1 && rst_mem_n) begin
      if (pause_watch && $realtime - last_fill_time > longest_pause) begin
        longest_pause = $realtime - last_fill_time;
        pause_start = last_fill_time;
        pause_end = $realtime;
        pause_word = fill_words_total;
      end
      last_fill_time = $realtime;
      fill_taken = 1'b1;
      fill_words_total++;
      fill_word_index++;
      last_progress_cycle = core_cycle;
      if (fill_word_index == PACKET_WORDS) begin
        done_header[1] = done_header[0];
        done_words[1] = done_words[0];
        done_valid[1] = done_valid[0];
        done_header[0] = fill_queue.pop_front();
        done_words[0] = fill_words_total;
        done_valid[0] = 1'b1;
        fill_completed_id = fill_queue_id.pop_front();
        fill_word_index = 0;
        if (verbose)
          $display("%0.3f ns: fill packet %0d done", $realtime, fill_completed_id);
      end
    end
    fill_current_id = fill_queue_id.size() > 0 ? fill_queue_id[0] : -1;
    if (fill_valid && fill_ready !== 1'b1) begin
      fill_blocked_run++;
      fill_held = 1'b1;
    end else begin
      fill_blocked_run = 0;
    end

    if (fill_miss_valid === 1'b1 && fill_miss_ready && rst_mem_n) begin
      last_report_time = $realtime;
      if (report_watch && fill_miss_data === watched_report) begin
        if (watched_reports == 0)
          first_watched_report = $realtime;
        watched_reports++;
      end
      serve_miss(fill_miss_data);
    end
  endtask

  // memory clock drive, after the rising edge
  task automatic mem_drive();
    if (!rst_mem_n) begin
      fill_valid = 1'b0;
      fill_miss_ready = 1'b0;
    end else begin
      if (fill_valid && !fill_taken) begin
      end else if (fill_queue.size() > 0 && !random_percent(fill_gap_percent)) begin
        fill_valid = 1'b1;
        fill_data = packet_word(fill_queue[0], fill_word_index);
      end else begin
        fill_valid = 1'b0;
      end
      fill_miss_ready = random_percent(miss_ready_percent) && (miss_take_limit < 0 || misses_seen < miss_take_limit);
    end
    fill_taken = 1'b0;
  endtask

  // outputs are sampled 0.1 ns before each rising edge and inputs change 0.2 periods
  // after it, so that a zero-delay netlist cannot race the bench
  task automatic run_core_clock();
    real    edge_time;
    longint k;
    k = 0;
    forever begin
      edge_time = core_start + k * core_period;
      #(edge_time - SAMPLE_LEAD - $realtime);
      core_sample();
      #(edge_time - $realtime);
      clk_core = 1'b1;
      #(0.2 * core_period);
      core_drive();
      #(edge_time + 0.5 * core_period - $realtime);
      clk_core = 1'b0;
      k++;
    end
  endtask

  task automatic run_mem_clock();
    real    edge_time;
    longint k;
    k = 0;
    forever begin
      edge_time = mem_start + k * mem_period;
      #(edge_time - SAMPLE_LEAD - $realtime);
      mem_sample();
      #(edge_time - $realtime);
      clk_mem = 1'b1;
      #(0.2 * mem_period);
      mem_drive();
      #(edge_time + 0.5 * mem_period - $realtime);
      clk_mem = 1'b0;
      k++;
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // case files
  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    if (!readable(path))
      fatal($sformatf("cannot read %s", path));
  endtask

  task automatic load_case(input string name);
    string folder;
    int    rays;
    int    samples;
    folder = {case_root, "/", name};
    case_name = name;
    foreach (command_mem[i])
      command_mem[i] = '0;
    foreach (pixel_mem[i])
      pixel_mem[i] = '0;
    foreach (sample_mem[i])
      sample_mem[i] = '0;
    foreach (header_mem[i])
      header_mem[i] = '0;
    require_file({folder, "/meta.hex"});
    require_file({folder, "/commands.hex"});
    require_file({folder, "/pixels.hex"});
    require_file({folder, "/samples.hex"});
    require_file({folder, "/headers.hex"});
    if (run_over)
      return;
    $readmemh({folder, "/meta.hex"}, meta_mem);
    $readmemh({folder, "/commands.hex"}, command_mem);
    $readmemh({folder, "/pixels.hex"}, pixel_mem);
    $readmemh({folder, "/samples.hex"}, sample_mem);
    $readmemh({folder, "/headers.hex"}, header_mem);
    case_commands = int'(meta_mem[0]);
    case_pixels = int'(meta_mem[1]);
    case_headers = int'(meta_mem[2]);
    case_samples = int'(meta_mem[3]);
    case_hits = int'(meta_mem[4]);
    ramp_case = meta_mem[7] != 0;
    ramp_surface[0] = int'(meta_mem[7][7:0]);
    ramp_surface[1] = int'(meta_mem[7][15:8]);

    if (case_commands > COMMAND_DEPTH || case_pixels > PIXEL_DEPTH || case_headers > HEADER_DEPTH)
      fatal($sformatf("case %s is larger than the bench arrays", name));
    rays = 0;
    for (int i = 0; i < case_commands; i++) begin
      if (command_mem[i][63:62] == 2'd3)
        fatal($sformatf("case %s holds a status read at command %0d", name, i));
      if (command_mem[i][63:62] == 2'd0)
        rays++;
    end
    samples = 0;
    for (int i = 0; i < case_pixels; i++)
      samples += int'(sample_mem[i]);
    if (rays != case_pixels)
      fatal($sformatf("case %s: %0d rays but %0d pixels", name, rays, case_pixels));
    if (samples != case_samples)
      fatal($sformatf("case %s: samples add up to %0d, meta says %0d", name, samples, case_samples));
    if (!run_over)
      $display("case %s: %0d commands, %0d rays, %0d hits, %0d samples, %0d preload headers, weight width %0d",
               name, case_commands, case_pixels, case_hits, case_samples, case_headers, meta_mem[6]);
  endtask

  // command stream
  task automatic push_command(input logic [63:0] word, input logic [31:0] expected);
    command_queue.push_back(word);
    if (word[63:62] == 2'd0 || word[63:62] == 2'd3) begin
      expect_value.push_back(expected);
      expect_command.push_back(word);
      expect_kind.push_back(word[63:62] == 2'd3 ? 1 : 0);
    end
  endtask

  task automatic push_status_read(input int register, input bit clear);
    logic [63:0] word;
    word = '0;
    word[63:62] = 2'd3;
    word[8] = clear;
    word[3:0] = 4'(register);
    push_command(word, '0);
  endtask

  function automatic logic [63:0] config_word(input logic [7:0] address, input logic [31:0] value);
    return {2'd1, 14'd0, address, 8'd0, value};
  endfunction

  task automatic push_marker();
    push_command({2'd2, 62'd0}, '0);
  endtask

  function automatic int queue_preload();
    int last;
    last = fill_completed_id;
    for (int i = 0; i < case_headers; i++)
      last = queue_packet(header_mem[i], markers_sent + ((header_frame(header_mem[i]) - markers_sent) & FRAME_MASK));
    return last;
  endfunction

  task automatic wait_fill_done(input int id);
    while (fill_completed_id < id)
      @(posedge clk_core);
  endtask

  // commands before the first ray go at once, and the rays wait until the preload
  // has had time to leave the staging FIFO, so that the bricks are resident
  task automatic send_case_commands(input int preload_id, input bit offer_now);
    int first_ray;
    int pixel;
    first_ray = case_commands;
    for (int i = case_commands - 1; i >= 0; i--)
      if (command_mem[i][63:62] == 2'd0)
        first_ray = i;
    pixel = 0;
    for (int i = 0; i < first_ray; i++)
      push_command(command_mem[i], '0);
    if (offer_now && !cmd_valid && command_queue.size() > 0) begin
      cmd_valid = 1'b1;
      cmd_data = command_queue[0];
    end
    if (preload_id > fill_completed_id) begin
      wait_fill_done(preload_id);
      wait_core(SETTLE_CYCLES);
    end
    for (int i = first_ray; i < case_commands; i++) begin
      push_command(command_mem[i], pixel_mem[pixel]);
      if (command_mem[i][63:62] == 2'd0)
        pixel++;
    end
    hits_expected += longint'(case_hits);
    hits_since_clear += longint'(case_hits);
  endtask

  task automatic wait_pixels();
    while (command_queue.size() > 0 || expect_value.size() > 0)
      @(posedge clk_core);
  endtask

  // status registers
  task automatic read_status();
    push_status_read(0, 1'b0);
    push_status_read(1, 1'b0);
    push_status_read(2, 1'b0);
    push_status_read(3, 1'b0);
    push_status_read(9, 1'b0);
    wait_pixels();
  endtask

  task automatic check_status();
    logic [31:0] value [16];
    foreach (value[i])
      value[i] = status_value[i];
    $display("status: bisection %0d, added %0d, slot wait %0d, hits %0d", value[0], value[1], value[2], value[3]);
    if (value[3] !== 32'(hits_expected))
      fail($sformatf("status 3: %0d hits counted, %0d expected", value[3], hits_expected));
    if (value[9] !== 32'd0)
      fail($sformatf("status 9 reads %08h, expected zero", value[9]));
    if (value[0] > 15 || value[1] > 127 || value[2] > 255)
      fail($sformatf("maxima %0d %0d %0d beyond their saturation values", value[0], value[1], value[2]));
    if (hits_since_clear > 0) begin
      if (value[0] < 6 || value[0] > 7)
        fail($sformatf("status 0: bisection latency %0d outside 6 to 7 cycles", value[0]));
      if (value[1] < 36)
        fail($sformatf("status 1: %0d added cycles, six iterations alone take 35", value[1]));
    end else if (value[0] != 0 || value[1] != 0 || value[2] != 0) begin
      fail($sformatf("maxima %0d %0d %0d without a hit", value[0], value[1], value[2]));
    end
  endtask

  task automatic finish_traffic();
    wait_pixels();
    read_status();
    check_status();
  endtask

  // resets
  function automatic real clear_of_edges(real t);
    real result;
    real phase;
    result = t;
    for (int tries = 0; tries < 100; tries++) begin
      phase = phase_of(result, core_start, core_period);
      if (phase < 0.05 || phase > core_period - 0.15) begin
        result += 0.07;
        continue;
      end
      phase = phase_of(result, mem_start, mem_period);
      if (phase < 0.05 || phase > mem_period - 0.15) begin
        result += 0.07;
        continue;
      end
      break;
    end
    return result;
  endfunction

  task automatic flush_core_side();
    command_queue.delete();
    expect_value.delete();
    expect_command.delete();
    expect_kind.delete();
    cmd_valid = 1'b0;
    cmd_taken = 1'b0;
    outstanding = 0;
    markers_sent = 0;
    hits_expected = 0;
    hits_since_clear = 0;
    clear_record();
    done_valid[0] = 1'b0;
    done_valid[1] = 1'b0;

    // the packet on the fill port keeps going because the write side discards its rest
    while (fill_queue.size() > (fill_valid || fill_word_index > 0 ? 1 : 0)) begin
      void'(fill_queue.pop_back());
      void'(fill_queue_id.pop_back());
    end
  endtask

  task automatic reset_memory_controller(input bit resend_cut);
    fill_valid = 1'b0;
    fill_taken = 1'b0;
    fill_miss_ready = 1'b0;
    miss_waiting = 1'b0;
    if (!resend_cut && (fill_word_index > 0) && fill_queue.size() > 0) begin
      void'(fill_queue.pop_front());
      void'(fill_queue_id.pop_front());
    end
    fill_word_index = 0;

    // the reset also empties the staging FIFO, which can hold the whole packet before
    // the cut one, so packets that ended within a FIFO depth are sent again
    if (resend_cut) begin
      for (int i = 0; i < 2; i++) begin
        if (done_valid[i] && fill_words_total - done_words[i] < FIFO_WORDS + 64
            && !(i == 1 && done_valid[0] && same_slot(done_header[0], done_header[1]))
            && !(fill_queue.size() > 0 && same_slot(fill_queue[0], done_header[i]))) begin
          fill_queue.push_front(done_header[i]);
          fill_queue_id.push_front(fill_next_id);
          if (verbose)
            $display("%0.3f ns: fill packet %0d queued again, header %016h", $realtime, fill_next_id, done_header[i]);
          fill_next_id++;
        end
      end
    end
    done_valid[0] = 1'b0;
    done_valid[1] = 1'b0;
  endtask

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    core_reset_flag = 1'b1;
    flush_core_side();
  endtask

  task automatic assert_mem_reset(input bit resend_cut);
    rst_mem_n = 1'b0;
    mem_reset_time = $realtime;
    mem_reset_flag = 1'b1;
    reset_memory_controller(resend_cut);
  endtask

  task automatic power_on_reset();
    #(0.5);
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    core_reset_time = $realtime;
    mem_reset_time = $realtime;
    core_reset_flag = 1'b1;
    mem_reset_flag = 1'b1;
    fork
      begin
        #(2.0 * mem_period + 0.1);
        checks_on = 1'b1;
      end
      begin
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
        rst_mem_n = 1'b1;
      end
    join
    last_progress_cycle = core_cycle;
  endtask

  // one reset or both cut a refill packet after a chosen number of data words, with
  // the rays of the small case in flight and their pixels held back
  task automatic reset_iteration(input int iteration, input bit cut_core, input bit cut_mem, inout bit bricks_lost);
    int  preload_id;
    int  refill_id;
    int  cut_word;
    real fraction;
    real core_at;
    real mem_at;
    real skew;

    preload_id = bricks_lost ? queue_preload() : fill_completed_id;
    bricks_lost = 1'b0;
    pix_ready_percent = 0;
    send_case_commands(preload_id, 1'b0);
    wait_core(40 + 23 * iteration);

    refill_id = queue_packet(header_mem[iteration % case_headers],
                             markers_sent + ((header_frame(header_mem[iteration % case_headers]) - markers_sent) & FRAME_MASK));
    cut_word = 1 + int'((random_next() % 100 + 97 * iteration) % 511);
    while (!(fill_current_id == refill_id && fill_word_index >= cut_word + 1))
      @(posedge clk_mem);

    fraction = real'(random_next() % 1000) / 1000.0;
    fraction = fraction + 0.618 * iteration;
    fraction = fraction - $floor(fraction);
    skew = cut_core && cut_mem ? real'(int'(random_next() % 81) - 40) / 10.0 : 0.0;
    core_at = clear_of_edges($realtime + fraction * mem_period + (skew > 0.0 ? skew : 0.0));
    mem_at = clear_of_edges($realtime + fraction * mem_period + (skew < 0.0 ? -skew : 0.0));
    if (cut_core && cut_mem)
      $display("iteration %0d: core reset at %0.3f ns, memory reset at %0.3f ns, after data word %0d, %0d pixels due",
               iteration, core_at, mem_at, cut_word, outstanding);
    else if (cut_core)
      $display("iteration %0d: core reset at %0.3f ns, after data word %0d, %0d pixels due",
               iteration, core_at, cut_word, outstanding);
    else
      $display("iteration %0d: memory reset at %0.3f ns, after data word %0d, %0d pixels due",
               iteration, mem_at, cut_word, outstanding);

    // the first command and fill word are offered at the release itself, so the first
    // edge after each reset already sees a request
    fork
      if (cut_core) begin
        #(core_at - $realtime);
        assert_core_reset();
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
        send_case_commands(preload_id, 1'b1);
      end
      if (cut_mem) begin
        #(mem_at - $realtime);
        assert_mem_reset(!cut_core);
        #(RESET_LENGTH);
        rst_mem_n = 1'b1;
        if (fill_queue.size() > 0) begin
          fill_valid = 1'b1;
          fill_data = packet_word(fill_queue[0], fill_word_index);
        end
      end
      if (cut_core) begin
        // the preload is queued once both resets are low, so that it is first after either release
        #((cut_mem && mem_at > core_at ? mem_at : core_at) - $realtime + 0.01);
        preload_id = queue_preload();
      end
    join

    pix_ready_percent = iteration % 2 == 0 ? 100 : 70;
    finish_traffic();
  endtask

  // tests
  task automatic test_replay(input string name, input bit refill_during);
    int     preload_id;
    real    rate;
    longint cycles;

    load_case(name);
    preload_id = queue_preload();
    first_ray_cycle = -1;
    measuring = 1'b1;
    send_case_commands(preload_id, 1'b0);

    // headers for slots that marching and refining rays have pinned
    if (refill_during) begin
      wait_core(200);
      void'(queue_preload());
    end

    wait_pixels();
    measuring = 1'b0;
    cycles = last_pixel_cycle - first_ray_cycle;
    rate = cycles > 0 ? real'(case_samples) / real'(cycles) : 0.0;
    $display("%s: %0d pixels, %0d samples in %0d cycles, %0d miss reports, %0d bricks sent on reports",
             name, case_pixels, case_samples, cycles, misses_seen, misses_served);

    read_status();
    if (name == "workload") begin
      $display("FIGURE samples_per_cycle %0.3f", rate);
      $display("FIGURE bisection_cycles %0d", status_value[0]);
      $display("FIGURE hit_extra_cycles %0d", status_value[1]);
      $display("FIGURE refine_wait_cycles %0d", status_value[2]);
      if (rate < 3.5)
        fail($sformatf("samples_per_cycle %0.3f below 3.5", rate));
      if (status_value[0] > 7)
        fail($sformatf("bisection_cycles %0d above 7", status_value[0]));
      if (status_value[1] > 60)
        fail($sformatf("hit_extra_cycles %0d above 60", status_value[1]));
    end
    if (name == "streaming") begin
      $display("FIGURE streaming_samples_per_cycle %0.3f", rate);
      if (misses_seen == 0 || misses_served == 0)
        fail("streaming case rendered without a miss report, so no ray parked");
    end
    check_status();
  endtask

  task automatic test_geometry();
    logic [31:0] previous;
    int          refill_id;
    longint      refill_start;
    test_replay("geometry", 1'b1);

    // clearing read
    previous = status_value[1];
    push_status_read(1, 1'b1);
    wait_pixels();
    if (status_value[1] !== previous)
      fail($sformatf("clearing read of status 1 returned %0d, expected %0d", status_value[1], previous));
    hits_since_clear = 0;
    read_status();
    check_status();

    push_status_read(15, 1'b0);
    wait_pixels();
    if (status_value[15] !== 32'd0)
      fail($sformatf("status 15 reads %08h, expected zero", status_value[15]));

    // rays with no sample must leave no pin behind, so a refill of every preloaded slot
    // completes after them
    push_command(config_word(8'h16, 32'd0), '0);
    push_command(config_word(8'h17, 32'd0), '0);
    for (int x = 0; x < 4; x++)
      push_command({2'd0, 36'd0, 10'd7, 6'd0, 10'(x)}, {16'h0123, 16'hffff});
    wait_pixels();
    refill_id = queue_preload();
    refill_start = core_cycle;
    while (fill_completed_id < refill_id && core_cycle - refill_start < 15000)
      @(posedge clk_core);
    if (fill_completed_id < refill_id)
      fail("refill after rays with no sample did not complete, a slot stayed pinned");
    push_command(config_word(8'h16, 32'd200), '0);
  endtask

  task automatic test_resets(input bit cut_core, input bit cut_mem);
    bit bricks_lost;
    load_case("small");
    bricks_lost = 1'b1;
    if (case_headers == 0)
      fatal("small case has no preload headers to refill");
    for (int i = 0; i < iterations; i++)
      reset_iteration(i, cut_core, cut_mem, bricks_lost);
  endtask

  task automatic test_backpressure();
    int     preload_id;
    longint hold_start;
    longint hold_end;
    longint full_cycles;
    longint words_before;
    longint words_taken;
    int     target;
    int     wait_cycles;

    // pixels held back while bricks stream in
    load_case("streaming");
    fill_gap_percent = 25;
    miss_ready_percent = 50;
    pix_ready_percent = 0;
    preload_id = queue_preload();
    outstanding_peak = 0;
    send_case_commands(preload_id, 1'b0);
    hold_start = core_cycle;
    while (outstanding < ROB_ENTRIES && core_cycle - hold_start < 30000)
      @(posedge clk_core);
    full_cycles = core_cycle - hold_start;
    hold_end = core_cycle + 3000;
    while (core_cycle < hold_end)
      @(posedge clk_core);
    $display("pix_ready low for %0d cycles: %0d commands outstanding after %0d cycles, %0d at most",
             core_cycle - hold_start, ROB_ENTRIES, full_cycles, outstanding_peak);
    if (outstanding < ROB_ENTRIES)
      fail($sformatf("only %0d commands taken with pixels held back", outstanding));
    else if (outstanding_peak > ROB_ENTRIES + 4)
      fail($sformatf("%0d commands taken with pixels held back, expected at most %0d",
                     outstanding_peak, ROB_ENTRIES + 4));
    if (command_queue.size() == 0)
      fail("streaming case too short to fill the reorder buffer");
    pix_ready_percent = 60;
    finish_traffic();

    // headers two frames ahead stall brick fetch, so the staging FIFO fills
    if (markers_sent % 2 == 1) begin
      push_marker();
      wait_pixels();
    end
    target = markers_sent + 2;
    load_case("small");
    fill_gap_percent = 0;
    words_before = fill_words_total;
    for (int i = 0; i < case_headers; i++) begin
      logic [63:0] header;
      header = header_mem[i];
      header = with_frame(header, target);
      preload_id = queue_packet(header, target);
    end
    wait_cycles = 0;
    while (fill_blocked_run < 1500 && wait_cycles < 20000) begin
      @(posedge clk_mem);
      wait_cycles++;
    end
    words_taken = fill_words_total - words_before;
    $display("fill_ready low for %0d cycles after %0d words of frame %0d headers", fill_blocked_run, words_taken, target);
    if (fill_blocked_run < 1500)
      fail("fill_ready never stayed low behind a header two frames ahead");
    if (words_taken < FIFO_WORDS || words_taken > FIFO_WORDS + 9)
      fail($sformatf("staging FIFO took %0d words before it stopped, expected %0d to %0d",
                     words_taken, FIFO_WORDS, FIFO_WORDS + 9));

    push_marker();
    push_marker();
    pix_ready_percent = 80;
    fill_gap_percent = 10;
    cmd_gap_percent = 10;
    send_case_commands(preload_id, 1'b0);
    finish_traffic();
  endtask

  // configuration words of the case in order, and only the rays of the chosen engines
  task automatic send_case_rays(input bit [3:0] engines);
    int pixel;
    int shift;
    // the hit count of a subset is known only when every ray of the case hits
    if (case_hits != case_pixels)
      fatal($sformatf("case %s has misses, so a subset of its rays has no known hit count", case_name));
    pixel = 0;
    shift = 0;
    for (int i = 0; i < case_commands; i++) begin
      case (command_mem[i][63:62])
        2'd0: begin
          if (engines[(int'(command_mem[i][9:0]) >> shift) & 3]) begin
            push_command(command_mem[i], pixel_mem[pixel]);
            hits_expected++;
            hits_since_clear++;
          end
          pixel++;
        end
        2'd1: begin
          if (command_mem[i][47:40] == 8'h17)
            shift = int'(command_mem[i][2:0]);
          push_command(command_mem[i], '0);
        end
        default: push_command(command_mem[i], '0);
      endcase
    end
  endtask

  task automatic wait_reports(input int count);
    longint start;
    start = core_cycle;
    while (held_reports.size() < count && core_cycle - start < 5000)
      @(posedge clk_core);
    if (held_reports.size() < count)
      fail($sformatf("%0d miss reports seen, %0d expected", held_reports.size(), count));
  endtask

  // headers that evict a brick which the small case needs, for a slot chosen in turn. The
  // new brick lies inside the solid, so a sample that reads it before its tag is valid
  // again crosses where it must not
  task automatic disturb_slots(input int pass, input int delay);
    logic [63:0] header;
    wait_core(delay);
    for (int e = 0; e < 4; e++) begin
      header = '0;
      header[60 + e] = 1'b1;
      header[59:58] = 2'((pass + e) % 4);
      header = with_frame(header, markers_sent);
      header[14:0] = {5'd3, 5'd2, 5'd2};
      void'(queue_packet(header, markers_sent));
    end
  endtask

  task automatic test_residency();
    logic [63:0] header;
    int          preload_id;
    longint      hold_end;

    // a marker reaches engine 0 at once and waits in engine 1 behind a parked ray, so a
    // two-engine header of frame 0 must be dropped by engine 0 and applied by engine 1
    load_case("residency");
    miss_hold = 1'b1;
    send_case_rays(4'b0010);
    push_marker();
    wait_reports(1);
    wait_core(300);
    for (int i = 0; i < case_headers; i++) begin
      header = header_mem[i];
      header[63:60] = 4'b0011;
      void'(queue_packet(header, 0));
    end
    miss_hold = 1'b0;
    while (held_reports.size() > 0)
      serve_miss(held_reports.pop_front());
    wait_pixels();
    $display("marker passed with a frame 0 header for engines 0 and 1");

    // the rays of frame 2 park on their first bricks, the reports are held on the
    // port and lost to a memory reset, and each parked ray must report again
    push_marker();
    miss_ready_percent = 0;
    send_case_rays(4'b1111);
    while (fill_miss_valid !== 1'b1)
      @(posedge clk_mem);
    wait_core(400);
    assert_mem_reset(1'b0);
    #(RESET_LENGTH);
    rst_mem_n = 1'b1;
    misses_seen = 0;
    miss_ready_percent = 100;
    wait_pixels();
    if (misses_seen == 0)
      fail("no miss report after the memory reset");
    $display("parked rays reported again after a memory reset, %0d reports", misses_seen);

    // evicting headers at swept delays while the small case marches and refines
    load_case("small");
    for (int i = 0; i < case_headers; i++) begin
      header = header_mem[i];
      header = with_frame(header, markers_sent);
      preload_id = queue_packet(header, markers_sent);
    end
    for (int pass = 0; pass < 6; pass++) begin
      send_case_commands(preload_id, 1'b0);
      if (pass == 5)
        pix_ready_percent = 0;
      disturb_slots(pass, 20 + 9 * pass);
      if (pass == 5) begin
        hold_end = core_cycle + 4000;
        while (core_cycle < hold_end)
          @(posedge clk_core);
        pix_ready_percent = 100;
      end
      wait_pixels();
      preload_id = fill_completed_id;
    end
    read_status();
    check_status();
  endtask

  // both resets with scan_mode high, which hands the reset pins straight to the flops,
  // and then the small case rendered in that mode
  task automatic test_scan_reset();
    real    reset_at;
    longint release_cycle;
    int     preload_id;

    wait_pixels();
    reset_at = clear_of_edges($realtime + 0.3 * core_period);
    #(reset_at - $realtime);
    assert_core_reset();
    assert_mem_reset(1'b0);
    scan_mode = 1'b1;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    release_cycle = core_cycle;
    while (cmd_ready !== 1'b1 && core_cycle - release_cycle < 100)
      @(posedge clk_core);
    $display("scan mode: cmd_ready high %0d cycles after the reset release", core_cycle - release_cycle);
    if (cmd_ready !== 1'b1)
      fail("cmd_ready still low 100 cycles after a reset release in scan mode");

    load_case("small");
    preload_id = queue_preload();
    send_case_commands(preload_id, 1'b0);
    finish_traffic();

    // back to the functional mode through one more reset
    reset_at = clear_of_edges($realtime + 0.3 * core_period);
    #(reset_at - $realtime);
    assert_core_reset();
    assert_mem_reset(1'b0);
    scan_mode = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
  endtask

  // rays of a case sent one at a time, so that every crossing has its engine and the
  // shading unit to itself. Such a crossing has every bank cycle but the midpoint cycles
  // of its own slot, so its six gradient samples take 6 + s cycles after the 36 of
  // bisection (s straddling samples), and 5 pipeline cycles and the record follow. It
  // takes the free slot whose frame starts first, and the two slots' frames start three
  // cycles apart, so the wait of a lone crossing is one of three consecutive values, set by
  // the phase of its compare modulo 3. The case's crossings fall at every phase, so all
  // three values must appear. From its first midpoint on, a lone crossing's cycles depend
  // on s alone.
  task automatic test_isolated(input string name);
    int          pixel;
    int          preload_id;
    int          hits;
    int          straddles;
    logic [31:0] wait_low;
    logic [31:0] wait_high;
    logic [31:0] added_high;
    bit          wait_seen [256];

    load_case(name);
    require_file({case_root, "/", name, "/straddles.hex"});
    $readmemh({case_root, "/", name, "/straddles.hex"}, straddle_mem);
    for (int r = 0; r < 3; r++)
      push_status_read(r, 1'b1);
    preload_id = queue_preload();
    wait_fill_done(preload_id);
    wait_core(SETTLE_CYCLES);
    wait_pixels();
    hits_since_clear = 0;

    pixel = 0;
    hits = 0;
    wait_low = '1;
    wait_high = '0;
    foreach (wait_seen[k])
      wait_seen[k] = 1'b0;
    added_high = '0;
    foreach (lone_added[k])
      lone_added[k] = '1;
    for (int i = 0; i < case_commands; i++) begin
      if (command_mem[i][63:62] != 2'd0) begin
        push_command(command_mem[i], '0);
        continue;
      end
      push_command(command_mem[i], pixel_mem[pixel]);
      push_status_read(0, 1'b0);
      push_status_read(1, 1'b0);
      push_status_read(2, 1'b1);
      wait_pixels();
      straddles = int'(straddle_mem[pixel]);
      if (straddles == 8'hff) begin
        if (status_value[0] != 0 || status_value[1] != 0 || status_value[2] != 0)
          fail($sformatf("lone ray %0d without a hit left maxima %0d %0d %0d", pixel,
                         status_value[0], status_value[1], status_value[2]));
      end else begin
        hits++;
        if (status_value[0] != 6)
          fail($sformatf("lone ray %0d: bisection latency %0d, expected 6", pixel, status_value[0]));
        if (status_value[1] > 32'(48 + straddles))
          fail($sformatf("lone ray %0d: %0d added cycles with %0d straddling gradient samples, at most %0d",
                         pixel, status_value[1], straddles, 48 + straddles));
        if (lone_added[straddles] == '1)
          lone_added[straddles] = status_value[1];
        else if (status_value[1] != lone_added[straddles])
          fail($sformatf("lone ray %0d: %0d added cycles, an earlier lone ray with %0d straddling samples took %0d",
                         pixel, status_value[1], straddles, lone_added[straddles]));
        if (status_value[2] < wait_low)
          wait_low = status_value[2];
        if (status_value[2] > wait_high)
          wait_high = status_value[2];
        wait_seen[status_value[2][7:0]] = 1'b1;
        if (status_value[1] > added_high)
          added_high = status_value[1];
        if (verbose)
          $display("lone ray %0d: added %0d, wait %0d, %0d straddles", pixel, status_value[1], status_value[2],
                   straddles);
      end
      pixel++;
    end
    $display("lone rays of %s: %0d hits, added cycles at most %0d, slot waits %0d to %0d", name, hits, added_high,
             wait_low, wait_high);
    if (hits != case_hits)
      fail($sformatf("%0d lone hits, the case has %0d", hits, case_hits));
    else if (wait_high - wait_low != 2 || !wait_seen[8'(wait_low + 1)])
      fail($sformatf("lone crossings waited %0d to %0d cycles for a slot, expected three consecutive values",
                     wait_low, wait_high));
    hits_expected += longint'(case_hits);
    hits_since_clear = 0;
    read_status();
    check_status();
  endtask

  // crossing rays that follow long misses of their engine. Gradient samples come before
  // march samples, and a straddling march sample is granted only while the next bank
  // cycle is free, so a crossing with no other crossing in its engine takes exactly the
  // cycles of a lone crossing.
  task automatic test_companions(input string name);
    int pixel;
    int preload_id;
    int straddles;
    int checked;

    load_case(name);
    require_file({case_root, "/", name, "/straddles.hex"});
    $readmemh({case_root, "/", name, "/straddles.hex"}, straddle_mem);
    for (int r = 0; r < 3; r++)
      push_status_read(r, 1'b1);
    preload_id = queue_preload();
    wait_fill_done(preload_id);
    wait_core(SETTLE_CYCLES);
    wait_pixels();

    pixel = 0;
    checked = 0;
    for (int i = 0; i < case_commands; i++) begin
      if (command_mem[i][63:62] != 2'd0) begin
        push_command(command_mem[i], '0);
        continue;
      end
      push_command(command_mem[i], pixel_mem[pixel]);
      straddles = int'(straddle_mem[pixel]);
      if (straddles != 8'hff) begin
        push_status_read(0, 1'b0);
        push_status_read(1, 1'b0);
        push_status_read(2, 1'b1);
        wait_pixels();
        if (status_value[0] != 6)
          fail($sformatf("ray %0d among misses: bisection latency %0d, expected 6", pixel, status_value[0]));
        if (lone_added[straddles] != '1 && status_value[1] != lone_added[straddles])
          fail($sformatf("ray %0d among misses: %0d added cycles, a lone crossing with %0d straddling samples takes %0d",
                         pixel, status_value[1], straddles, lone_added[straddles]));
        else if (status_value[1] > 32'(48 + straddles))
          fail($sformatf("ray %0d among misses: %0d added cycles, at most %0d", pixel, status_value[1], 48 + straddles));
        if (verbose)
          $display("ray %0d among misses: added %0d, wait %0d, %0d straddles", pixel, status_value[1],
                   status_value[2], straddles);
        checked++;

        // the next group starts 0 to 5 cycles later, so that repeated groups meet the bank frame at other phases
        wait_core(checked % 6);
      end
      pixel++;
    end
    $display("%s: %0d crossings among long misses checked", name, checked);
    if (checked != case_hits)
      fail($sformatf("%0d crossings checked, the case has %0d", checked, case_hits));
    hits_expected += longint'(case_hits);
    hits_since_clear = 0;
    read_status();
    check_status();
  endtask

  // headers for a slot of engine 0 that rays are using. Three packets for idle engines go
  // ahead of the header and clk_mem outruns brick fetch, so the staging FIFO is full when
  // brick fetch takes the header. From then on every fill transfer follows a word taken by
  // brick fetch, and the longest pause at the fill port runs from the header's take to the
  // take of its first data word. That is the wait at the engine's ports plus
  // FETCH_TURN_CYCLES (one cycle from the take to the engine, three from fill_accept to the
  // next take).
  task automatic queue_behind_leads(input logic [63:0] header, output int header_id);
    logic [63:0] lead;
    for (int e = 1; e <= 3; e++) begin
      lead = '0;
      lead[60 + e] = 1'b1;
      lead[14:0] = {5'd2, 5'd2, 5'd2};
      void'(queue_packet(lead, markers_sent));
    end
    header_id = queue_packet(header, markers_sent);
    lead = '0;
    lead[61] = 1'b1;
    lead[59:58] = 2'd1;
    lead[14:0] = {5'd2, 5'd2, 5'd2};
    void'(queue_packet(lead, markers_sent));
  endtask

  task automatic watch_header(input int header_id, output longint header_word);
    while (!(fill_current_id == header_id && fill_word_index >= 1) && fill_completed_id < header_id)
      @(posedge clk_mem);
    header_word = fill_words_total;
    fill_held = 1'b0;
  endtask

  task automatic check_header_wait(input int header_id, input int slot, output real wait_cycles);
    longint window_end;
    real    limit;
    bit     late;

    while (fill_completed_id < header_id)
      @(posedge clk_mem);
    if (!fill_held)
      fatal("staging FIFO was not full behind the header, so the fill port does not show its wait");

    // the header is taken after its last data word has entered, later than the packets
    // ahead of it, and its data and the next packet keep the FIFO full until well after its
    // first data word is taken
    longest_pause = 0.0;
    pause_watch = 1'b1;
    limit = real'(HEADER_WAIT_BOUND + FETCH_TURN_CYCLES) * core_period + mem_period;
    late = 1'b0;
    window_end = fill_words_total + 64;
    while (fill_words_total < window_end) begin
      @(posedge clk_core);
      if (!late && $realtime - last_fill_time > limit) begin
        late = 1'b1;
        fail($sformatf("header for slot %0d of engine 0 not applied %0d cycles after it reached the engine",
                       slot, HEADER_WAIT_BOUND));
      end
    end
    pause_watch = 1'b0;
    wait_cycles = longest_pause / core_period - real'(FETCH_TURN_CYCLES);
    $display("%s: fill port paused %0.1f cycles from %0.3f ns, header for slot %0d applied %0.1f cycles after it reached engine 0",
             case_name, longest_pause / core_period, pause_start, slot, wait_cycles);
    if (!late && longest_pause > limit)
      fail($sformatf("header applied %0.1f cycles after it reached engine 0, at most %0d allowed",
                     wait_cycles, HEADER_WAIT_BOUND));
  endtask

  // a stream of rays that keeps reading the brick in slot 0 of engine 0, and a header for
  // that slot, so that lookups of the old brick must miss while the header waits
  task automatic test_header_wait(output longint take_offset);
    logic [63:0] old_header;
    logic [63:0] header;
    int          preload_id;
    int          header_id;
    int          slot;
    longint      header_word;
    real         wait_cycles;

    load_case("header_wait");
    if (case_headers != 1 || header_mem[0][63:60] != 4'b0001)
      fatal("case header_wait must preload one brick into engine 0 alone");
    old_header = header_mem[0];
    slot = int'(old_header[59:58]);
    preload_id = queue_preload();
    send_case_commands(preload_id, 1'b0);
    wait_core(200);

    header = old_header;
    header[14:0] = REFINE_BRICK;
    queue_behind_leads(header, header_id);
    next_slot[0] = (slot + 1) % 4;
    watch_header(header_id, header_word);
    watched_report = {2'd0, FRAME_BITS'(header_frame(old_header)), old_header[14:0]};
    watched_reports = 0;
    report_watch = 1'b1;
    check_header_wait(header_id, slot, wait_cycles);
    take_offset = pause_word - header_word;

    wait_pixels();
    report_watch = 1'b0;
    $display("header_wait: %0d miss reports of brick %04h, the first at %0.3f ns", watched_reports,
             old_header[14:0], first_watched_report);
    if (watched_reports == 0)
      fail($sformatf("no miss report of brick %04h after the header for its slot reached engine 0", old_header[14:0]));
    else if (first_watched_report < pause_start)
      fail($sformatf("brick %04h reported at %0.3f ns, before the header for its slot reached engine 0",
                     old_header[14:0], first_watched_report));
    read_status();
    check_status();
  endtask

  // a burst of rays that cross at once in the brick that test_header_wait left in slot 0,
  // and a header for that slot timed to reach engine 0 while they refine or wait for a
  // refinement slot. Their contexts keep the pin until each hit record has left, so none of
  // them may look the brick up again or take more than 60 added cycles, and the last pixel
  // trails the header's apply by at most one record's way through the idle shading unit.
  task automatic test_header_refine(input longint take_offset);
    logic [63:0] header;
    int          header_id;
    int          slot;
    int          pixel;
    int          first_ray;
    longint      header_word;
    real         wait_cycles;

    while (fill_queue.size() > 0)
      @(posedge clk_mem);
    wait_core(SETTLE_CYCLES);

    load_case("header_refine");
    slot = int'(header_mem[0][59:58]);
    if (case_headers != 1 || header_mem[0][63:60] != 4'b0001 || header_mem[0][14:0] != REFINE_BRICK
        || !record_valid[0][slot] || record_brick[0][slot] != REFINE_BRICK || record_frame[0][slot] != markers_sent)
      fatal("case header_refine must read the brick that header_wait left in engine 0");
    first_ray = case_commands;
    for (int i = case_commands - 1; i >= 0; i--)
      if (command_mem[i][63:62] == 2'd0)
        first_ray = i;
    for (int i = 0; i < first_ray; i++)
      push_command(command_mem[i], '0);
    for (int r = 0; r < 3; r++)
      push_status_read(r, 1'b1);
    wait_pixels();
    hits_since_clear = 0;

    header = header_mem[0];
    header[14:0] = {5'd1, 5'd1, 5'd1};
    queue_behind_leads(header, header_id);
    watch_header(header_id, header_word);
    watched_report = {2'd0, FRAME_BITS'(header_frame(header_mem[0])), header_mem[0][14:0]};
    watched_reports = 0;
    report_watch = 1'b1;

    // the rays go REFINE_LEAD_WORDS takes before brick fetch reaches the header
    while (fill_words_total < header_word + take_offset - REFINE_LEAD_WORDS)
      @(posedge clk_core);
    pixel = 0;
    for (int i = first_ray; i < case_commands; i++) begin
      push_command(command_mem[i], pixel_mem[pixel]);
      if (command_mem[i][63:62] == 2'd0)
        pixel++;
    end
    hits_expected += longint'(case_hits);
    hits_since_clear += longint'(case_hits);

    check_header_wait(header_id, slot, wait_cycles);
    $display("header_refine: header taken %0d fill transfers after its own, %0d expected", pause_word - header_word,
             take_offset);
    if (pause_word - header_word > take_offset + 8 || pause_word - header_word < take_offset - 8)
      fail("header taken away from the expected fill transfer, so the rays were not timed to its arrival");
    wait_pixels();
    report_watch = 1'b0;
    $display("header_refine: last pixel %0.1f cycles after the header was applied",
             (last_pixel_time - pause_end) / core_period);
    if (last_pixel_time - pause_end > real'(HIT_TO_PIXEL_CYCLES) * core_period)
      fail("header applied before the hit records of rays that had crossed when it came");
    if (watched_reports != 0)
      fail($sformatf("%0d miss reports of brick %04h from rays that crossed before the header for its slot came",
                     watched_reports, header_mem[0][14:0]));
    read_status();
    $display("header_refine: bisection %0d, added %0d, slot wait %0d over %0d hits", status_value[0],
             status_value[1], status_value[2], case_hits);
    if (status_value[1] > 60)
      fail($sformatf("status 1: %0d added cycles while a header waited for the slot, at most 60", status_value[1]));
    check_status();
  endtask

  // a marching ray whose samples straddle two bank words, among seven crossings that cross at
  // their first sample and keep both refinement slots busy. A straddling sample is granted only
  // with the next bank cycle free, so the ray waits for its bank cycle while it pins its slot,
  // and a header for that slot, sent at swept delays with a brick from inside the solid, must
  // wait for it. The ray's pixel is that of the old brick, a miss, and it must report that
  // brick. The memory controller answers with the brick in the same slot, which leaves both
  // bricks resident for the next pass and never holds one brick twice.
  //
  // Sent first, the ray takes its first samples before the slots fill. Sent seventh, it waits
  // from its first sample for over 100 cycles, because the crossings that came while the slots
  // were busy are held back too, come before it in round-robin order and take a slot again as
  // each crosses. A refill writes the words of that first sample well within that wait.
  task automatic test_header_blocked();
    logic [63:0] header;
    int          preload_id;
    int          slot;
    int          first_ray;
    int          position;
    int          order [8];

    while (fill_queue.size() > 0)
      @(posedge clk_mem);
    load_case("header_blocked");
    if (case_headers != 2 || header_mem[1][63:60] != 4'b0001 || header_mem[1][14:0] != BLOCKED_BRICK)
      fatal("case header_blocked must preload the marching ray's brick into engine 0 last");
    if (case_pixels != 8 || case_hits != 7 || pixel_mem[0][15:0] != 16'hffff)
      fatal("case header_blocked must hold the marching ray and then seven crossings");
    slot = int'(header_mem[1][59:58]);
    preload_id = queue_preload();
    wait_fill_done(preload_id);
    wait_core(SETTLE_CYCLES);
    first_ray = case_commands;
    for (int i = case_commands - 1; i >= 0; i--)
      if (command_mem[i][63:62] == 2'd0)
        first_ray = i;

    for (int pass = 0; pass < BLOCKED_PASSES; pass++) begin
      position = BLOCKED_POSITION[pass];
      for (int k = 0; k < 8; k++)
        order[k] = (k < position) ? k + 1 : (k == position) ? 0 : k;
      for (int i = 0; i < first_ray; i++)
        push_command(command_mem[i], '0);
      foreach (order[k])
        push_command(command_mem[first_ray + order[k]], pixel_mem[order[k]]);
      hits_expected += longint'(case_hits);
      hits_since_clear += longint'(case_hits);
      while (command_queue.size() > 0)
        @(posedge clk_core);
      wait_core(BLOCKED_DELAY[pass]);

      header = header_mem[1];
      header[14:0] = SOLID_BRICK;
      void'(queue_packet(header, markers_sent));
      next_slot[0] = slot;
      watched_report = {2'd0, FRAME_BITS'(header_frame(header_mem[1])), BLOCKED_BRICK};
      watched_reports = 0;
      report_watch = 1'b1;
      wait_pixels();
      report_watch = 1'b0;
      if (verbose)
        $display("header_blocked: marching ray sent at %0d, header %0d cycles after the last ray, %0d reports",
                 position, BLOCKED_DELAY[pass], watched_reports);
      if (watched_reports == 0)
        fail($sformatf("header_blocked: no report of brick %04h, marching ray sent at %0d, header %0d cycles later",
                       BLOCKED_BRICK, position, BLOCKED_DELAY[pass]));
    end
    $display("header_blocked: %0d passes, the marching ray sent first and seventh", BLOCKED_PASSES);
    read_status();
    check_status();
  endtask

  // verdict of one named test, from the errors counted while it ran
  task automatic report_test(input string name, input int errors_before);
    if (errors == errors_before)
      $display("test %s PASS", name);
    else
      $display("test %s FAIL, %0d errors", name, errors - errors_before);
  endtask

  // rays of engine 0 that cross at their first sample at local z 7 of their brick, with the
  // bounds clamping the z gradient samples into the hit's voxel, so that every midpoint and all
  // six gradient samples straddle two bank words. They go in groups of two to eight, each group
  // in flight at once, and status register 1 must stay within the 60 cycles of the requirement.
  task automatic test_straddle_hits();
    int preload_id;
    int first_ray;
    int pixel;
    int group;
    int size;
    int start_errors;
    int added_high;

    start_errors = errors;
    load_case("straddle_hits");
    require_file({case_root, "/straddle_hits/straddles.hex"});
    $readmemh({case_root, "/straddle_hits/straddles.hex"}, straddle_mem);
    for (int i = 0; i < case_pixels; i++)
      if (straddle_mem[i] != 8'd6)
        fatal($sformatf("case straddle_hits: ray %0d has %0d straddling gradient samples, not 6", i, straddle_mem[i]));
    if (case_hits != case_pixels)
      fatal("case straddle_hits must hit with every ray");

    preload_id = queue_preload();
    first_ray = case_commands;
    for (int i = case_commands - 1; i >= 0; i--)
      if (command_mem[i][63:62] == 2'd0)
        first_ray = i;
    for (int i = 0; i < first_ray; i++)
      push_command(command_mem[i], '0);
    for (int r = 0; r < 3; r++)
      push_status_read(r, 1'b1);
    wait_fill_done(preload_id);
    wait_core(SETTLE_CYCLES);
    wait_pixels();
    hits_since_clear = 0;

    pixel = 0;
    group = 0;
    added_high = 0;
    while (pixel < case_pixels) begin
      size = 2 + group % 7;
      for (int k = 0; k < size && pixel < case_pixels; k++) begin
        push_command(command_mem[first_ray + pixel], pixel_mem[pixel]);
        pixel++;
        hits_expected++;
      end
      push_status_read(1, 1'b1);
      wait_pixels();
      if (status_value[1] > 60)
        fail($sformatf("straddle_hits: group %0d of %0d rays, status 1 reads %0d added cycles, at most 60",
                       group, size, status_value[1]));
      else if (status_value[1] < 36)
        fail($sformatf("straddle_hits: group %0d of %0d rays, status 1 reads %0d added cycles, below bisection's 36",
                       group, size, status_value[1]));
      if (int'(status_value[1]) > added_high)
        added_high = int'(status_value[1]);
      hits_since_clear = 0;
      wait_core(group % 5);
      group++;
    end
    $display("straddle_hits: %0d rays in %0d groups of 2 to 8, added cycles at most %0d", case_pixels, group,
             added_high);
    read_status();
    check_status();
    report_test("straddle_hits", start_errors);
  endtask

  // the case's configuration and one of its rays
  task automatic send_report_ray(input int ray_index, input int pixel);
    for (int i = 0; i < case_commands; i++)
      if (command_mem[i][63:62] != 2'd0)
        push_command(command_mem[i], '0);
    push_command(command_mem[ray_index], pixel_mem[pixel]);
  endtask

  task automatic pulse_core_reset(input real fall_at);
    if (fall_at > $realtime)
      #(fall_at - $realtime);
    assert_core_reset();
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_quiet();
    wait_core(100);
    while (fill_queue.size() > 0)
      @(posedge clk_mem);
    wait_core(100);
  endtask

  // a core reset with a miss report of engine 1 presented and refused, at four phases of
  // clk_mem, and then with the report pushed into the crossing FIFO just before the fall. The
  // mem_sample check fails every clk_mem edge at which fill_miss_valid is high after the fall.
  task automatic test_miss_reset();
    int     ray_index;
    int     pixel;
    int     start_errors;
    int     before_fall;
    int     after_fall;
    int     seen;
    real    latency;
    real    fall_at;
    real    ray_time;
    longint start;

    start_errors = errors;
    load_case("small");
    ray_index = -1;
    pixel = 0;
    for (int i = 0; i < case_commands && ray_index < 0; i++)
      if (command_mem[i][63:62] == 2'd0) begin
        if (command_mem[i][1:0] == 2'd1 && sample_mem[pixel] > 0)
          ray_index = i;
        else
          pixel++;
      end
    if (ray_index < 0)
      fatal("case small has no ray of engine 1 that samples");

    // report held on the port
    miss_ready_percent = 0;
    for (int iteration = 0; iteration < 4; iteration++) begin
      send_report_ray(ray_index, pixel);
      start = core_cycle;
      while (fill_miss_valid !== 1'b1 && core_cycle - start < 3000)
        @(posedge clk_mem);
      if (fill_miss_valid !== 1'b1)
        fatal("no miss report from engine 1's parked ray");
      if (report_engine(fill_miss_data) != 1)
        fail($sformatf("miss report %07h is not engine 1's", fill_miss_data));
      wait_core(3 + 5 * iteration);
      fall_at = clear_of_edges($realtime + (0.1 + 0.23 * iteration) * mem_period);
      $display("miss_reset: report %07h held, core reset at clk_mem phase %0.2f", fill_miss_data,
               phase_of(fall_at, mem_start, mem_period) / mem_period);
      pulse_core_reset(fall_at);
      wait_quiet();
    end

    // latency from the ray's command transfer to the report's transfer
    miss_ready_percent = 100;
    seen = misses_seen;
    send_report_ray(ray_index, pixel);
    wait_pixels();
    if (misses_seen != seen + 1)
      fatal($sformatf("%0d miss reports for one parked ray", misses_seen - seen));
    latency = last_report_time - last_ray_time;
    $display("miss_reset: report transferred %0.3f ns after the ray's command", latency);
    pulse_core_reset(clear_of_edges($realtime + 3.0));
    wait_quiet();

    // reset falls swept across the report's push into the crossing FIFO
    before_fall = 0;
    after_fall = 0;
    for (int step = 0; step < 16; step++) begin
      seen = misses_seen;
      send_report_ray(ray_index, pixel);
      while (command_queue.size() > 0)
        @(posedge clk_core);
      ray_time = last_ray_time;
      fall_at = clear_of_edges(ray_time + latency - 40.0 + 2.9 * step);
      if (fall_at > $realtime)
        #(fall_at - $realtime);
      if (misses_seen != seen)
        before_fall++;
      else
        after_fall++;
      pulse_core_reset(fall_at);
      wait_quiet();
    end
    $display("miss_reset: %0d reset falls after the report's transfer, %0d before it", before_fall, after_fall);
    if (before_fall == 0 || after_fall == 0)
      fail("reset falls did not bracket the report's transfer");

    // normal work after the last release: bricks on reports only
    seen = misses_seen;
    send_case_commands(fill_completed_id, 1'b0);
    finish_traffic();
    $display("miss_reset: %0d miss reports after the last release, %0d reports in reset", misses_seen - seen,
             reports_in_reset);
    if (misses_seen == seen)
      fail("no miss report after the last core reset");
    report_test("miss_reset", start_errors);
  endtask

  // case commands up to the next frame marker, with the pixels of their rays
  task automatic push_to_marker(inout int index, inout int pixel);
    while (index < case_commands && command_mem[index][63:62] != 2'd2) begin
      push_command(command_mem[index], command_mem[index][63:62] == 2'd0 ? pixel_mem[pixel] : '0);
      if (command_mem[index][63:62] == 2'd0)
        pixel++;
      index++;
    end
  endtask

  task automatic push_case_markers(inout int index, input int count);
    for (int k = 0; k < count; k++) begin
      if (index >= case_commands || command_mem[index][63:62] != 2'd2)
        fatal($sformatf("case %s has no frame marker at command %0d", case_name, index));
      push_command(command_mem[index], '0);
      index++;
    end
  endtask

  // one report taken from the port, and the header that the memory controller queued for it
  task automatic take_report(input logic [14:0] brick, input int frame, output int packet_id);
    longint start;
    int     queued;
    queued = fill_next_id;
    miss_take_limit = misses_seen + 1;
    miss_ready_percent = 100;
    start = core_cycle;
    while (misses_seen < miss_take_limit && core_cycle - start < 3000)
      @(posedge clk_core);
    packet_id = -1;
    if (misses_seen < miss_take_limit) begin
      fail("late_report: no miss report presented on fill_miss_*");
      return;
    end
    if (report_engine(last_report) != 0 || report_frame(last_report) != frame || last_report[14:0] != brick)
      fail($sformatf("late_report: report %07h, expected engine 0, frame %0d, brick %04h", last_report, frame, brick));
    if (fill_next_id == queued + 1 && fill_queue.size() > 0) begin
      packet_id = queued;
      $display("late_report: report %07h taken at %0.3f ns, header %016h queued", last_report, $realtime,
               fill_queue[fill_queue.size() - 1]);
      if (fill_queue[fill_queue.size() - 1][63:60] != 4'b0001 || header_frame(fill_queue[fill_queue.size() - 1]) != frame)
        fail("late_report: packet not addressed to engine 0 alone under the reported frame");
    end else begin
      fail($sformatf("late_report: no packet sent for report %07h", last_report));
    end
  endtask

  // pixels due within a bound, so that a fill stream that stops ends the test and not the run
  task automatic wait_pixels_bounded(input string what, output bit stuck);
    longint start;
    start = core_cycle;
    while ((command_queue.size() > 0 || expect_value.size() > 0) && core_cycle - start < LATE_PIXEL_BOUND)
      @(posedge clk_core);
    if (command_queue.size() > 0 || expect_value.size() > 0) begin
      $display("late_report: %0d pixels missing, fill packet %0d at word %0d, %0d packets queued", expect_value.size(),
               fill_current_id, fill_word_index, fill_queue.size());
      fail($sformatf("late_report: %s not returned within %0d cycles", what, LATE_PIXEL_BOUND));
    end
    stuck = command_queue.size() > 0 || expect_value.size() > 0;
  endtask

  // rays of engine 0 park on brick (0 0 0) of frame 0 with fill_miss_ready low, so that two
  // reports wait in the block. One is served, the rays hit, and the other is taken only after
  // engine 0 has applied later frame markers, so that its packet is late for the engine. It
  // must be discarded. With two markers the next packet, for engine 1, must still pass, and
  // with four the frame number returns to 0 in two bits, where the late packet must not stand
  // in for the brick of the new frame.
  task automatic late_report_variant(input string name, input int markers_before, output bit stuck);
    int index;
    int pixel;
    int packet_id;
    int reports;
    int new_reports;

    load_case(name);
    hits_expected += longint'(case_hits);
    hits_since_clear += longint'(case_hits);
    index = 0;
    pixel = 0;
    serve_delivered = 1'b1;
    miss_take_limit = 0;
    push_to_marker(index, pixel);
    wait_core(400);
    take_report(15'd0, 0, packet_id);
    wait_pixels_bounded("pixels of frame 0", stuck);
    if (stuck)
      return;

    push_case_markers(index, markers_before);
    wait_pixels();
    wait_core(LATE_WAIT_CYCLES);
    if (fill_miss_valid !== 1'b1)
      fatal("late_report: the second report of brick (0 0 0) is not waiting on fill_miss_*");
    take_report(15'd0, 0, packet_id);
    miss_take_limit = -1;

    if (markers_before == 2) begin
      push_to_marker(index, pixel);
      wait_pixels_bounded("pixels of engine 1 in frame 2", stuck);
    end else begin
      while (fill_completed_id < packet_id)
        @(posedge clk_mem);
      wait_core(200);
      reports = misses_seen;
      push_case_markers(index, 1);
      push_to_marker(index, pixel);
      wait_pixels_bounded("pixels of frame 4", stuck);
      new_reports = misses_seen - reports;
      $display("late_report: %0d miss reports in frame %0d", new_reports, markers_sent);
      if (new_reports == 0)
        fail("late_report: rays of frame 4 hit without a miss report, on the brick of frame 0");
    end
    serve_delivered = 1'b0;
    if (stuck)
      return;
    if (index != case_commands)
      fatal($sformatf("late_report: case %s has commands after the last rays", name));
    finish_traffic();
  endtask

  // a hung variant is left to the resets of restart, so that the other one still runs
  task automatic test_late_report();
    int start_errors;
    bit stuck;
    start_errors = errors;
    late_report_variant("late_report", 2, stuck);
    restart(stuck);
    late_report_variant("late_report_wrap", 3, stuck);
    report_test("late_report", start_errors);
  endtask

  // both sides back to their state after power-on, between tests of one run
  task automatic restart(input bit drop_pending);
    real reset_at;
    if (!drop_pending)
      wait_pixels();
    wait_core(200);
    reset_at = clear_of_edges($realtime + 0.3 * core_period);
    #(reset_at - $realtime);
    assert_core_reset();
    assert_mem_reset(1'b0);
    fill_queue.delete();
    fill_queue_id.delete();
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    cmd_gap_percent = 0;
    pix_ready_percent = 100;
    fill_gap_percent = 0;
    miss_ready_percent = 100;
    miss_hold = 1'b0;
    miss_take_limit = -1;
    serve_delivered = 1'b0;
    held_reports.delete();
    misses_seen = 0;
    misses_served = 0;
    last_progress_cycle = core_cycle;
    wait_core(50);
  endtask

  task automatic run_test(input string name);
    longint take_offset;
    if (name == "workload" || name == "streaming" || name == "frames")
      test_replay(name, 1'b0);
    else if (name == "lights") begin
      test_replay(name, 1'b1);
      test_scan_reset();
      test_isolated("small");
      test_companions("companions");
    end
    else if (name == "geometry") begin
      test_geometry();
      test_replay("far", 1'b0);
    end
    else if (name == "reset_core")
      test_resets(1'b1, 1'b0);
    else if (name == "reset_mem")
      test_resets(1'b0, 1'b1);
    else if (name == "reset_both")
      test_resets(1'b1, 1'b1);
    else if (name == "backpressure")
      test_backpressure();
    else if (name == "residency")
      test_residency();
    else if (name == "header_wait") begin
      test_header_wait(take_offset);
      test_header_refine(take_offset);
      test_header_blocked();
    end
    else if (name == "straddle_hits")
      test_straddle_hits();
    else if (name == "miss_reset")
      test_miss_reset();
    else if (name == "late_report")
      test_late_report();
    else
      fatal($sformatf("unknown test %s", name));
  endtask


  // main
  initial begin
    string remaining;
    string name;
    bit    first;
    int    comma;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("iterations=%d", iterations));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    verbose = $test$plusargs("verbose");
    // the fill port shows the header wait only while clk_mem outruns brick fetch
    if (test_name == "header_wait")
      mem_period = 5.0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    void'(random_next());
    mem_start = 2.0 + real'(random_next() % 10000) / 10000.0 * mem_period;
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_mem %0.3f ns from %0.3f ns",
             test_name, seed, core_period, mem_period, mem_start);

    require_file({case_root, "/volume_a.hex"});
    require_file({case_root, "/volume_b.hex"});
    if (!run_over) begin
      $readmemh({case_root, "/volume_a.hex"}, volume_a);
      $readmemh({case_root, "/volume_b.hex"}, volume_b);
    end
    clear_record();

    fork
      run_core_clock();
      run_mem_clock();
    join_none

    power_on_reset();

    // a comma-separated list runs its tests one after another, each from a reset of both sides
    remaining = test_name;
    first = 1'b1;
    while (remaining.len() > 0 && !run_over) begin
      comma = remaining.len();
      for (int i = 0; i < remaining.len(); i++)
        if (remaining[i] == ",") begin
          comma = i;
          break;
        end
      name = remaining.substr(0, comma - 1);
      remaining = comma < remaining.len() ? remaining.substr(comma + 1, remaining.len() - 1) : "";
      if (!first)
        restart(1'b0);
      first = 1'b0;
      run_test(name);
    end

    // no pixel after the last one
    pix_ready_percent = 100;
    wait_core(500);
    $display("%0d pixels checked, %0d fill words, %0d miss reports, %0d cycles", pixels_checked, fill_words_total,
             misses_seen, core_cycle);
    finish_run();
  end

endmodule
