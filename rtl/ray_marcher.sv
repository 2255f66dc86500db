module ray_marcher
  import engine_pkg::*;
#(
  parameter int WEIGHT_WIDTH = 6,
  localparam int REQUEST = 2 + CODE + 3 * WEIGHT_WIDTH
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [2:0][23:0]                   bound_low,
  input  logic [2:0][23:0]                   bound_high,

  // ray packets in command order
  input  logic                               ray_valid,
  input  logic [159:0]                       ray_data,
  output logic                               ray_take,
  output logic                               idle,

  // brick lookups, keys are {frame, z, y, x}
  output logic                               load_lookup,
  output logic [16:0]                        load_key,
  input  logic                               load_hit,
  input  logic [1:0]                         load_slot,
  output logic                               step_lookup,
  output logic [16:0]                        step_key,
  input  logic                               step_hit,
  input  logic [1:0]                         step_slot,
  output logic                               retry_lookup,
  output logic [16:0]                        retry_key,
  input  logic                               retry_hit,
  input  logic [1:0]                         retry_slot,
  input  logic                               fill_done,
  input  logic                               fill_abort,
  output logic [SLOTS-1:0]                   pins,
  output logic                               lookups_outstanding,
  output logic [CONTEXTS-1:0]                report_due,
  output logic [CONTEXTS-1:0][16:0]          report_key,
  input  logic [CONTEXTS-1:0]                report_taken,

  // bank-cycle scheduler
  output logic [2:0]                         phase,
  input  logic [1:0]                         midpoint_ready,
  input  logic [1:0]                         slot_claim,
  input  logic [1:0]                         gradient_ready,
  input  logic                               gradient_soon,
  input  logic                               gradient_order,
  input  logic [1:0][REQUEST-1:0]            slot_request,
  input  logic [1:0]                         slot_select,
  input  logic [1:0][1:0][PARTS+1:0]         slot_parts,
  input  logic [1:0][1:0]                    slot_straddle,
  input  logic [1:0][3:0]                    slot_id,
  output logic [1:0]                         midpoint_issue,
  output logic [1:0]                         gradient_issue,
  input  logic                               write_ready,
  output logic                               write_issue,
  output logic                               bank_request,
  output logic [3:0][8:0]                    read_address,
  output logic                               read_issue,
  output logic [REQUEST-1:0]                 read_request,
  output logic [1:0]                         read_kind,
  output logic [3:0]                         read_id,

  // compare results, one cycle after S4
  input  logic                               result_valid,
  input  logic [1:0]                         result_kind,
  input  logic [2:0]                         result_context,
  input  logic                               result_above,
  output logic                               crossing_valid,
  output logic [2:0]                         crossing_context,

  // refinement slots
  input  logic [2:0]                         read_context,
  output logic [2:0][27:0]                   context_unclamped,
  output logic [2:0][17:0]                   context_direction,
  output logic [10:0]                        context_depth_index,
  output logic                               context_first,
  output logic [1:0]                         context_slot,
  output logic [5:0]                         context_tag,
  output logic [7:0]                         context_wait,
  input  logic                               allocate_valid,
  input  logic [2:0]                         allocate_context,
  input  logic                               release_valid,
  input  logic [2:0]                         release_context,

  // miss records
  output logic                               miss_valid,
  output logic [5:0]                         miss_tag,
  input  logic                               miss_accept
);

  // the checks in this unit start at the first reset that it sees. A reset
  // input that is already low at time zero gives no edge in simulation, so
  // the registers can keep their random start values up to the first clock
  // edge, which no reset in hardware allows.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) checks_armed <= 1'b1;
    else        checks_armed <= checks_armed;
  end

  localparam int W = WEIGHT_WIDTH;
  localparam int STRADDLE = 3 * W + CODE - 1;

  // context registers
  context_state_t                    state          [CONTEXTS];
  logic [2:0][27:0]                  unclamped      [CONTEXTS];
  logic [2:0][17:0]                  direction      [CONTEXTS];
  logic [2:0][7:0]                   floor_position [CONTEXTS];
  logic [2:0][W-1:0]                 weight         [CONTEXTS];
  logic [CODE-1:0]                   local_code     [CONTEXTS];
  logic [14:0]                       brick          [CONTEXTS];
  logic [5:0]                        tag            [CONTEXTS];
  logic [1:0]                        frame          [CONTEXTS];
  logic [CONTEXTS-1:0]               request_hit;
  logic [1:0]                        request_slot   [CONTEXTS];
  logic [1:0]                        held_slot      [CONTEXTS];
  logic [10:0]                       sample_index   [CONTEXTS];
  logic [9:0]                        remaining      [CONTEXTS];
  logic [CONTEXTS-1:0]               first_sample;
  logic [CONTEXTS-1:0]               issued_first;
  logic [7:0]                        wait_cycles    [CONTEXTS];

  logic [CONTEXTS-1:0]               context_load;
  logic [CONTEXTS-1:0]               context_writeback;

  // staged ray
  logic                              staged_valid;
  logic [2:0]                        staged_step;
  logic [159:0]                      staged_packet;
  logic [2:0][7:0]                   staged_floor;
  logic [2:0][W-1:0]                 staged_weight;
  logic [14:0]                       staged_brick;
  logic [2:0][3:0]                   staged_local;
  logic                              staged_gated_clk;
  logic [8:0]                        staged_split;
  logic [W+7:0]                      staged_clamped;
  logic                              load_waiting;
  logic [2:0][27:0]                  write_unclamped;
  logic [2:0][7:0]                   write_floor;
  logic [2:0][W-1:0]                 write_weight;
  logic [2:0][3:0]                   write_local;
  logic [14:0]                       write_brick;

  logic                              load_now;
  logic [2:0]                        load_context;

  // step pipeline
  logic                              e1_valid;
  logic [2:0]                        e1_context;
  logic                              e2_valid;
  logic [2:0]                        e2_context;
  logic [2:0][27:0]                  e2_unclamped;
  logic [14:0]                       e2_brick;
  logic [2:0][3:0]                   e2_base;
  logic [1:0]                        e2_frame;

  logic [2:0][7:0]                   e2_floor;
  logic [2:0][W-1:0]                 e2_weight;
  logic [2:0][3:0]                   e2_local;
  logic [2:0][8:0]                   e1_split;
  logic                              step_clk;

  // scheduler
  logic                              second_cycle;
  logic [2:0]                        round_robin;
  logic [CONTEXTS-1:0]               eligible;
  logic [CONTEXTS-1:0]               blocked;
  logic [2:0]                        ready_context;
  logic [CONTEXTS-1:0]               ready_select;
  logic [CONTEXTS-1:0]               result_select;
  logic [CONTEXTS-1:0]               result_ahead;
  logic [CONTEXTS-1:0]               march_select;
  logic                              any_ready;
  logic                              resumed;
  logic                              resumed_first;
  logic                              take_resumed;
  logic                              load_hold;
  logic [3:0][8:0]                   march_word;
  logic [1:0]                        slot_taken;
  logic [1:0][1:0]                   slot_grant;
  logic                              march_taken;
  logic [REQUEST-1:0]                march_request;
  logic                              march_issue;
  logic [2:0]                        march_context;
  logic                              next_claimed;
  logic                              owned_midpoint;
  logic                              owned_slot;
  logic [1:0]                        gradient_ok;
  logic                              gradient_pick;
  logic [CONTEXTS-1:0][REQUEST-1:0]  context_request;

  // retry port
  logic [CONTEXTS-1:0]               lookup_pending;
  logic [2:0]                        retry_context;
  logic                              retry_parked;

  logic [2:0]                        miss_context;

  // march compare
  logic                              march_result;

  // integer part and weight of a clamped position
  function automatic logic [W+7:0] clamp_upper(input logic signed [27:0] value,
                                               input logic [23:0] low, input logic [23:0] high);
    return (W+8)'(clamp_position(value, low, high) >> (16 - W));
  endfunction

  function automatic logic [7:0] saturate_increment(input logic [7:0] value);
    return (value == 8'hff) ? value : value + 8'd1;
  endfunction

  // staged ray preparation
  assign ray_take = ray_valid && (!staged_valid || load_now);

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (ray_take),
    .test_enable (scan_en),
    .gated_clk   (staged_gated_clk)
  );

  always_ff @(posedge staged_gated_clk or negedge rst_n) begin
    if (!rst_n) staged_packet <= '0;
    else        staged_packet <= ray_data;
  end

  // one axis a cycle, clamp first and then the home brick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid  <= 1'b0;
      staged_step   <= '0;
      staged_floor  <= '0;
      staged_weight <= '0;
      staged_brick  <= '0;
      staged_local  <= '0;
    end else begin
      if (ray_take) begin
        staged_valid <= 1'b1;
        staged_step  <= 3'd0;
      end else if (load_now) begin
        staged_valid <= 1'b0;
      end else if (staged_valid && staged_step != 3'd4) begin
        staged_step <= staged_step + 3'd1;
      end

      // constant indices only. Yosys writes a part select with a computed base
      // as a negative-base select, which Verilator reads wrongly.
      for (int a = 0; a < 3; a++) begin
        if (staged_valid && staged_step == 3'(a))
          {staged_floor[a], staged_weight[a]} <= staged_clamped;
        if (staged_valid && staged_step == 3'(a + 1)) begin
          staged_brick[5*a +: 5] <= staged_split[8:4];
          staged_local[a]        <= staged_split[3:0] + 4'd2;
        end
      end
    end
  end

  always_comb begin
    logic [1:0] axis;
    axis = 2'(staged_step);
    staged_clamped = clamp_upper(28'($signed(staged_packet[26*axis +: 26])), bound_low[axis], bound_high[axis]);
    staged_split   = home_split(staged_floor[2'(staged_step - 3'd1)]);
  end

  always_comb begin
    load_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) if (state[c] == CONTEXT_IDLE) load_context = 3'(c);
  end

  // a new ray shares the write port of the step pipeline, so it waits for a
  // cycle without writeback and holds back one march issue if it must.
  assign load_waiting = staged_valid && staged_step == 3'd4 && state[load_context] == CONTEXT_IDLE;
  assign load_now     = load_waiting && !e2_valid;
  assign load_lookup = load_now;
  assign load_key    = {staged_packet[159:158], staged_brick};

  // step pipeline
  always_comb begin
    for (int a = 0; a < 3; a++) e1_split[a] = home_split(floor_position[e1_context][a]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid   <= 1'b0;
      e1_context <= '0;
      e2_valid   <= 1'b0;
    end else begin
      e1_valid   <= march_issue;
      e1_context <= march_context;
      e2_valid   <= e1_valid;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (e1_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_context   <= '0;
      e2_unclamped <= '0;
      e2_brick     <= '0;
      e2_base      <= '0;
      e2_frame     <= '0;
    end else begin
      e2_context <= e1_context;
      e2_frame   <= frame[e1_context];
      for (int a = 0; a < 3; a++) begin
        e2_unclamped[a]    <= unclamped[e1_context][a] + 28'($signed(direction[e1_context][a]));
        e2_brick[5*a +: 5] <= e1_split[a][8:4];
        e2_base[a]         <= floor_position[e1_context][a][3:0] - e1_split[a][3:0] - 4'd2;
      end
    end
  end

  // the local voxel of each outcome of the clamp is formed beside the compare
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic below;
      logic above;
      {e2_floor[a], e2_weight[a]} = clamp_upper(e2_unclamped[a], bound_low[a], bound_high[a]);
      below = e2_unclamped[a] < $signed({4'd0, bound_low[a]});
      above = e2_unclamped[a] > $signed({4'd0, bound_high[a]});
      if (below)      e2_local[a] = bound_low[a][19:16] - e2_base[a];
      else if (above) e2_local[a] = bound_high[a][19:16] - e2_base[a];
      else            e2_local[a] = e2_unclamped[a][19:16] - e2_base[a];
    end
  end

  assign step_lookup = e2_valid;
  assign step_key    = {e2_frame, e2_brick};

  // bank-cycle scheduler
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_request[c] = {request_slot[c], local_code[c], weight[c][2], weight[c][1], weight[c][0]};
    end
  end

  // a straddling sample also takes the next bank cycle, so it must not start
  // right before a frame start that a refinement slot is about to use. march
  // samples also hold back their straddles while a gradient is due, which
  // keeps the first gradient sample on time.
  assign next_claimed   = (phase == 3'd5 && slot_claim[0]) || (phase == 3'd2 && slot_claim[1]);
  assign owned_slot     = (phase == 3'd3);
  assign owned_midpoint = !second_cycle &&
                          ((phase == 3'd0 && midpoint_ready[0]) || (phase == 3'd3 && midpoint_ready[1]));

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      gradient_ok[r] = gradient_ready[r] && !(next_claimed && slot_straddle[r][slot_select[r]]);
    end
    gradient_pick = gradient_order ? gradient_ok[1] : !gradient_ok[0];
    for (int c = 0; c < CONTEXTS; c++) begin
      blocked[c]  = local_code[c][CODE-1] && (next_claimed || gradient_soon);
      eligible[c] = state[c] == CONTEXT_READY && !blocked[c];
    end
  end

  // round robin over the contexts that wait in READY, which is known at the
  // start of the cycle. The contexts after the last issue go first, so the
  // pick is the lowest of those or else the lowest of all.
  function automatic logic [CONTEXTS-1:0] lowest_set(input logic [CONTEXTS-1:0] value);
    logic [CONTEXTS-1:0] below;
    below[0] = 1'b0;
    for (int c = 1; c < CONTEXTS; c++) below[c] = below[c - 1] || value[c - 1];
    return value & ~below;
  endfunction

  always_comb begin
    logic [CONTEXTS-1:0] later;
    for (int c = 0; c < CONTEXTS; c++) later[c] = 3'(c) > round_robin;
    ready_select = |(eligible & later) ? lowest_set(eligible & later) : lowest_set(eligible);
    ready_context = '0;
    for (int c = 0; c < CONTEXTS; c++) if (ready_select[c]) ready_context = ready_context | 3'(c);
  end

  // a context whose sample has just passed the compare can issue at once,
  // which keeps the march loop at five cycles. It goes ahead of the
  // round-robin pick unless an eligible context comes before it in
  // round-robin order. That mask depends on registers only, so it is formed
  // beside the pick, and the late compare only steers the last select.
  always_comb begin
    logic [CONTEXTS-1:0] resume_ok;
    for (int c = 0; c < CONTEXTS; c++) begin
      result_select[c] = result_context == 3'(c);
      result_ahead[c]  = 3'(3'(c) - round_robin - 3'd1) < 3'(result_context - round_robin - 3'd1);
      resume_ok[c]     = remaining[c] != 10'd0 && request_hit[c] && !blocked[c];
    end
    resumed = march_result && !result_above && |(result_select & resume_ok);
  end

  assign any_ready     = |eligible;
  assign resumed_first = !(|(eligible & result_ahead));
  assign take_resumed  = resumed && resumed_first;
  assign march_context = take_resumed ? result_context : ready_context;
  assign march_select  = take_resumed ? result_select : ready_select;

  always_comb begin
    logic [REQUEST-1:0] ready_request;
    ready_request = '0;
    for (int c = 0; c < CONTEXTS; c++) if (ready_select[c]) ready_request = ready_request | context_request[c];
    march_request = take_resumed ? context_request[result_context] : ready_request;
  end

  // one grant for each candidate of each refinement slot. The compare result
  // picks the candidate inside the grant, which keeps it off a wide select.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      slot_taken[r]    = (owned_midpoint && owned_slot == 1'(r)) ||
                         (!owned_midpoint && gradient_ok[r] && gradient_pick == 1'(r));
      slot_grant[r][1] = slot_taken[r] && slot_select[r];
      slot_grant[r][0] = slot_taken[r] && !slot_select[r];
    end
    march_taken = !owned_midpoint && !(|gradient_ok);
  end

  // word address of every bank, an AND-OR over the one-hot grants
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [8:0] ready_word;
      ready_word = '0;
      for (int c = 0; c < CONTEXTS; c++)
        if (ready_select[c]) ready_word = ready_word | bank_word(request_slot[c], local_code[c][PARTS-1:0], 2'(b));
      march_word[b] = take_resumed ? bank_word(request_slot[result_context], local_code[result_context][PARTS-1:0], 2'(b))
                                   : ready_word;
      read_address[b] = march_taken ? march_word[b] : 9'd0;
      for (int r = 0; r < 2; r++)
        for (int v = 0; v < 2; v++)
          if (slot_grant[r][v])
            read_address[b] = read_address[b] | bank_word(slot_parts[r][v][PARTS+1:PARTS], slot_parts[r][v][PARTS-1:0], 2'(b));
    end
  end

  // a new ray takes the write port of the step pipeline while both steps are busy
  assign load_hold    = load_waiting && e2_valid && e1_valid;
  assign bank_request = !second_cycle && (owned_midpoint || |gradient_ok || write_ready ||
                                          ((any_ready || resumed) && !load_hold));

  always_comb begin
    midpoint_issue = '0;
    gradient_issue = '0;
    write_issue    = 1'b0;
    march_issue    = 1'b0;
    read_issue     = 1'b0;
    read_request   = march_request;
    read_kind      = KIND_MARCH;
    read_id        = {1'b0, march_context};
    if (second_cycle) begin
      // second word of a straddling sample
    end else if (owned_midpoint) begin
      midpoint_issue[owned_slot] = 1'b1;
      read_issue   = 1'b1;
      read_request = slot_request[owned_slot];
      read_kind    = KIND_MIDPOINT;
      read_id      = slot_id[owned_slot];
    end else if (|gradient_ok) begin
      gradient_issue[gradient_pick] = 1'b1;
      read_issue   = 1'b1;
      read_request = slot_request[gradient_pick];
      read_kind    = KIND_GRADIENT;
      read_id      = slot_id[gradient_pick];
    end else if (write_ready) begin
      write_issue = 1'b1;
    end else if ((any_ready || resumed) && !load_hold) begin
      march_issue = 1'b1;
      read_issue  = 1'b1;
    end
  end

  // the scheduler keeps straddles off owned cycles, so a midpoint is never held back
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && second_cycle)
      assert (!((phase == 3'd0 && midpoint_ready[0]) || (phase == 3'd3 && midpoint_ready[1])))
        else $error("midpoint held back by the second word of a straddling sample");
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= '0;
      second_cycle <= 1'b0;
      round_robin  <= '0;
    end else begin
      phase        <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
      second_cycle <= read_issue && read_request[STRADDLE];
      if (march_issue) round_robin <= march_context;
    end
  end

  // retry port
  always_comb begin
    retry_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      lookup_pending[c] = state[c] == CONTEXT_LOOKUP;
      if (lookup_pending[c]) retry_context = 3'(c);
    end
  end

  assign retry_parked        = fill_done || fill_abort;
  assign lookups_outstanding = |lookup_pending;
  assign retry_lookup        = |lookup_pending;
  assign retry_key           = {frame[retry_context], brick[retry_context]};

  // march compare
  assign march_result     = result_valid && result_kind == KIND_MARCH;
  assign crossing_valid   = march_result && result_above;
  assign crossing_context = result_context;

  // context storage, written by a new ray or by the step pipeline
  always_comb begin
    if (e2_valid) begin
      write_unclamped = e2_unclamped;
      write_floor     = e2_floor;
      write_weight    = e2_weight;
      write_local     = e2_local;
      write_brick     = e2_brick;
    end else begin
      for (int a = 0; a < 3; a++) write_unclamped[a] = 28'($signed(staged_packet[26*a +: 26]));
      write_floor  = staged_floor;
      write_weight = staged_weight;
      write_local  = staged_local;
      write_brick  = staged_brick;
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_load[c]      = load_now && load_context == 3'(c);
      context_writeback[c] = e2_valid && e2_context == 3'(c);
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (context_load[c] || context_writeback[c]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic              ray_clk;
    logic [2:0][27:0]  unclamped_q;
    logic [2:0][7:0]   floor_q;
    logic [2:0][W-1:0] weight_q;
    logic [CODE-1:0]   code_q;
    logic [14:0]       brick_q;
    logic [2:0][17:0]  direction_q;
    logic [5:0]        tag_q;
    logic [1:0]        frame_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        unclamped_q <= '0;
        floor_q     <= '0;
        weight_q    <= '0;
        code_q      <= '0;
        brick_q     <= '0;
      end else begin
        unclamped_q <= write_unclamped;
        floor_q     <= write_floor;
        weight_q    <= write_weight;
        code_q      <= voxel_code(write_local);
        brick_q     <= write_brick;
      end
    end

    clock_gate u_ray_gate (
      .clk         (clk),
      .enable      (context_load[c]),
      .test_enable (scan_en),
      .gated_clk   (ray_clk)
    );

    always_ff @(posedge ray_clk or negedge rst_n) begin
      if (!rst_n) begin
        direction_q <= '0;
        tag_q       <= '0;
        frame_q     <= '0;
      end else begin
        for (int a = 0; a < 3; a++) direction_q[a] <= staged_packet[78 + 18*a +: 18];
        tag_q   <= staged_packet[157:152];
        frame_q <= staged_packet[159:158];
      end
    end

    assign unclamped[c]      = unclamped_q;
    assign direction[c]      = direction_q;
    assign floor_position[c] = floor_q;
    assign weight[c]         = weight_q;
    assign local_code[c]     = code_q;
    assign brick[c]          = brick_q;
    assign tag[c]            = tag_q;
    assign frame[c]          = frame_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[c]        <= CONTEXT_IDLE;
        request_hit[c]  <= 1'b0;
        request_slot[c] <= '0;
        held_slot[c]    <= '0;
        sample_index[c] <= '0;
        remaining[c]    <= '0;
        first_sample[c] <= 1'b0;
        issued_first[c] <= 1'b0;
        wait_cycles[c]  <= '0;
        report_due[c]   <= 1'b0;
      end else begin
        if (context_load[c]) begin
          sample_index[c] <= 11'(staged_packet[151:142]);
          remaining[c]    <= staged_packet[141:132];
          first_sample[c] <= 1'b1;
          request_hit[c]  <= load_hit;
          request_slot[c] <= load_slot;
          if (staged_packet[141:132] == 10'd0) state[c] <= CONTEXT_MISS;
          else if (load_hit)                   state[c] <= CONTEXT_READY;
          else                                 state[c] <= CONTEXT_LOOKUP;
        end

        // compare result, one cycle after S4; an issue in the same cycle
        // overrides the state below
        if (march_result && result_context == 3'(c)) begin
          if (result_above) begin
            state[c]       <= CONTEXT_WAIT;
            request_hit[c] <= 1'b0;
            wait_cycles[c] <= 8'd2;
          end else if (remaining[c] == 10'd0) begin
            state[c]       <= CONTEXT_MISS;
            request_hit[c] <= 1'b0;
          end else if (request_hit[c]) begin
            state[c] <= CONTEXT_READY;
          end else begin
            state[c] <= CONTEXT_LOOKUP;
          end
        end

        if (march_issue && march_select[c]) begin
          state[c]        <= CONTEXT_ISSUED;
          held_slot[c]    <= request_slot[c];
          issued_first[c] <= first_sample[c];
          first_sample[c] <= 1'b0;
          sample_index[c] <= sample_index[c] + 11'd1;
          remaining[c]    <= remaining[c] - 10'd1;
        end

        if (context_writeback[c]) begin
          request_hit[c]  <= step_hit;
          request_slot[c] <= step_slot;
        end

        // a fill or an abort can arrive between a miss and the park, so the
        // context looks up again instead of parking. every park makes a report.
        if (state[c] == CONTEXT_LOOKUP && retry_context == 3'(c)) begin
          if (retry_hit) begin
            state[c]        <= CONTEXT_READY;
            request_hit[c]  <= 1'b1;
            request_slot[c] <= retry_slot;
            report_due[c]   <= 1'b0;
          end else if (retry_parked) begin
            state[c] <= CONTEXT_LOOKUP;
          end else begin
            state[c]      <= CONTEXT_PARKED;
            report_due[c] <= 1'b1;
          end
        end

        if (state[c] == CONTEXT_PARKED && retry_parked) state[c] <= CONTEXT_LOOKUP;

        if (report_taken[c]) report_due[c] <= 1'b0;

        if (state[c] == CONTEXT_WAIT) wait_cycles[c] <= saturate_increment(wait_cycles[c]);
        if (allocate_valid && allocate_context == 3'(c)) state[c] <= CONTEXT_REFINE;
        if (release_valid && release_context == 3'(c)) state[c] <= CONTEXT_IDLE;
        if (miss_accept && miss_context == 3'(c)) state[c] <= CONTEXT_IDLE;
      end
    end

    assign report_key[c] = {frame[c], brick[c]};
  end

  // pins
  always_comb begin
    pins = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (state[c] == CONTEXT_ISSUED || state[c] == CONTEXT_WAIT || state[c] == CONTEXT_REFINE)
        pins[held_slot[c]] = 1'b1;
      if ((state[c] == CONTEXT_READY || state[c] == CONTEXT_ISSUED) && request_hit[c])
        pins[request_slot[c]] = 1'b1;
    end
  end

  // miss records
  always_comb begin
    miss_context = '0;
    miss_valid   = 1'b0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (state[c] == CONTEXT_MISS) begin
        miss_context = 3'(c);
        miss_valid   = 1'b1;
      end
    end
  end

  assign miss_tag = tag[miss_context];

  // context read port for the refinement slots
  assign context_unclamped   = unclamped[read_context];
  assign context_direction   = direction[read_context];
  assign context_first       = issued_first[read_context];
  assign context_depth_index = sample_index[read_context] - (issued_first[read_context] ? 11'd1 : 11'd2);
  assign context_slot        = held_slot[read_context];
  assign context_tag         = tag[read_context];
  assign context_wait        = wait_cycles[read_context];

  always_comb begin
    idle = !staged_valid;
    for (int c = 0; c < CONTEXTS; c++) if (state[c] != CONTEXT_IDLE) idle = 1'b0;
  end

endmodule
