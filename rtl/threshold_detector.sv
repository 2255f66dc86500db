module threshold_detector
  import engine_pkg::*;
#(
  parameter int WEIGHT_WIDTH = 6,
  localparam int REQUEST = 2 + CODE + 3 * WEIGHT_WIDTH
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [2:0]                phase,
  input  logic [2:0][23:0]          bound_low,
  input  logic [2:0][23:0]          bound_high,
  input  logic [SLOTS-1:0][14:0]    tag_coordinate,

  // crossings from the march compare
  input  logic                      crossing_valid,
  input  logic [2:0]                crossing_context,

  // context read port
  output logic [2:0]                read_context,
  input  logic [2:0][27:0]          context_unclamped,
  input  logic [2:0][17:0]          context_direction,
  input  logic [10:0]               context_depth_index,
  input  logic                      context_first,
  input  logic [1:0]                context_slot,
  input  logic [5:0]                context_tag,
  input  logic [7:0]                context_wait,
  output logic                      allocate_valid,
  output logic [2:0]                allocate_context,
  output logic                      release_valid,
  output logic [2:0]                release_context,

  // bank-cycle scheduler
  output logic [1:0]                midpoint_ready,
  output logic [1:0]                slot_claim,
  output logic [1:0]                gradient_ready,
  output logic                      gradient_soon,
  output logic                      gradient_order,
  output logic [1:0][REQUEST-1:0]   slot_request,
  output logic [1:0]                slot_select,
  output logic [1:0][1:0][PARTS+1:0] slot_parts,
  output logic [1:0][1:0]           slot_straddle,
  output logic [1:0][3:0]           slot_id,
  input  logic [1:0]                midpoint_issue,
  input  logic [1:0]                gradient_issue,

  // compare results, one cycle after S4
  input  logic                      result_valid,
  input  logic [1:0]                result_kind,
  input  logic                      result_slot,
  input  logic                      result_above,

  // hit record fields
  output logic [1:0][5:0]           record_tag,
  output logic [1:0][15:0]          record_depth,
  output logic [1:0][3:0]           record_iteration,
  output logic [1:0][6:0]           record_extra,
  output logic [1:0][7:0]           record_wait,
  input  logic [1:0]                record_done,

  output logic                      idle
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

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_CLAMP,
    SLOT_SPLIT,
    SLOT_BISECT,
    SLOT_GRADIENT,
    SLOT_RECORD
  } slot_state_t;

  slot_state_t        state             [2];
  logic [2:0]         context_id        [2];
  logic [5:0]         tag               [2];
  logic [1:0]         brick_slot        [2];
  logic [2:0][3:0]    base              [2];
  logic [10:0]        depth_index       [2];
  logic [2:0][23:0]   interval_low      [2];
  logic [2:0][23:0]   interval_high     [2];
  logic [2:0][23:0]   midpoint          [2];
  logic [2:0][23:0]   candidate_low     [2];
  logic [2:0][23:0]   candidate_high    [2];
  logic [1:0]         select;
  logic [1:0]         result_in;
  logic [1:0]         current_select;
  logic [1:0]         refresh_pending;
  logic [6:0]         fraction_low      [2];
  logic [6:0]         fraction_high     [2];
  logic [2:0]         issued            [2];
  logic [2:0]         gradient_index    [2];
  logic [3:0]         iteration_cycles  [2];
  logic [3:0]         iteration_maximum [2];
  logic [6:0]         extra_cycles      [2];
  logic [7:0]         wait_cycles       [2];

  // crossing queue, each context is in it at most once
  logic [CONTEXTS-1:0][2:0] queue;
  logic [2:0]               queue_read;
  logic [2:0]               queue_write;
  logic [3:0]               queue_count;
  logic                     allocate_slot;
  logic                     preferred_slot;
  logic [1:0]               slot_free;
  logic [1:0]               in_gradient;
  logic [1:0]               starting;

  // interval ends of a new crossing before the clamp
  logic [2:0][27:0]         start_high;
  logic [2:0][27:0]         start_low;
  logic                     start_first;
  logic [2:0][23:0]         clamped_high;
  logic [2:0][23:0]         clamped_low;
  logic                     clamping;
  logic                     start_clk;

  // shared averaging, one slot a cycle
  logic                     average_slot;
  logic                     average_split;
  logic                     average_gradient;
  logic [2:0][23:0]         average_first;
  logic [2:0][23:0]         average_second;

  function automatic logic [W-1:0] position_weight(input logic [23:0] position);
    return W'(position >> (16 - W));
  endfunction

  function automatic logic [CODE-1:0] position_code(input logic [2:0][3:0] brick_base_low,
                                                     input logic [2:0][23:0] position);
    logic [2:0][3:0] local_voxel;
    for (int a = 0; a < 3; a++) local_voxel[a] = position[a][19:16] - brick_base_low[a];
    return voxel_code(local_voxel);
  endfunction

  function automatic logic [23:0] one_up(input logic [23:0] value, input logic [23:0] high);
    logic [23:0] moved;
    moved = {value[23:16] + 8'd1, value[15:0]};
    return (moved > high) ? high : moved;
  endfunction

  function automatic logic [23:0] one_down(input logic [23:0] value, input logic [23:0] low);
    logic [23:0] moved;
    moved = {value[23:16] - 8'd1, value[15:0]};
    return (moved < low) ? low : moved;
  endfunction

  function automatic logic [23:0] half_sum(input logic [23:0] first_value, input logic [23:0] second_value);
    return 24'(({1'b0, first_value} + {1'b0, second_value}) >> 1);
  endfunction

  // slot allocation
  // the head of the queue is kept in a register of its own, so the context
  // read port starts from a flop and not from the queue mux
  logic [2:0] queue_read_next;
  logic [2:0] queue_head;

  assign read_context    = queue_head;
  assign queue_read_next = queue_read + 3'(allocate_valid);
  assign preferred_slot  = !(phase == 3'd1 || phase == 3'd2 || phase == 3'd3);
  assign clamping        = state[0] == SLOT_CLAMP || state[1] == SLOT_CLAMP;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      slot_free[r]   = state[r] == SLOT_IDLE;
      in_gradient[r] = state[r] == SLOT_GRADIENT;
      starting[r]    = state[r] == SLOT_SPLIT || (state[r] == SLOT_BISECT && issued[r] == 3'd0);
    end
  end

  // a new bisection must not start while the other slot issues gradient
  // samples, because that gradient would then also lose cycles to it, nor
  // before the other slot's first midpoint. Two bisections 3 cycles apart
  // reach their gradients together, and the later gradient then waits for
  // up to 12 bank cycles of the earlier one.
  always_comb begin
    allocate_valid = 1'b0;
    allocate_slot  = preferred_slot;
    if (queue_count != 4'd0 && !clamping) begin
      if (slot_free[preferred_slot] && !in_gradient[!preferred_slot] && !starting[!preferred_slot]) begin
        allocate_valid = 1'b1;
      end else if (slot_free[!preferred_slot] && !in_gradient[preferred_slot] && !starting[preferred_slot]) begin
        allocate_valid = 1'b1;
        allocate_slot  = !preferred_slot;
      end
    end
  end

  assign allocate_context = read_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue       <= '0;
      queue_read  <= '0;
      queue_head  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (crossing_valid) begin
        queue[queue_write] <= crossing_context;
        queue_write        <= queue_write + 3'd1;
      end
      queue_read <= queue_read_next;
      queue_head <= crossing_valid && queue_write == queue_read_next ? crossing_context : queue[queue_read_next];
      queue_count <= queue_count + 4'(crossing_valid) - 4'(allocate_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed)
      assert (queue_head == queue[queue_read])
        else $error("crossing queue head register differs from the queue entry");
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (allocate_valid),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_high  <= '0;
      start_low   <= '0;
      start_first <= 1'b0;
    end else begin
      start_first <= context_first;
      for (int a = 0; a < 3; a++) begin
        start_high[a] <= context_unclamped[a] - 28'($signed(context_direction[a]));
        start_low[a]  <= context_unclamped[a] - 28'($signed({context_direction[a], 1'b0}));
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      clamped_high[a] = clamp_position(start_high[a], bound_low[a], bound_high[a]);
      clamped_low[a]  = start_first ? clamped_high[a] : clamp_position(start_low[a], bound_low[a], bound_high[a]);
    end
  end

  // a refresh follows a midpoint issue and cannot wait, so a split waits for it.
  assign average_slot     = refresh_pending[1] || (!refresh_pending[0] && state[1] == SLOT_SPLIT);
  assign average_split    = !refresh_pending[average_slot];
  assign average_gradient = !average_split && issued[average_slot] == 3'd6;

  // after the last midpoint both averages collapse to the two possible hit
  // positions, and x is moved one voxel up for the first gradient sample.
  always_comb begin
    logic [2:0][23:0] low_end;
    logic [2:0][23:0] high_end;
    logic [2:0][23:0] middle;
    low_end  = interval_low[average_slot];
    high_end = interval_high[average_slot];
    middle   = midpoint[average_slot];
    for (int a = 0; a < 3; a++) begin
      average_first[a]  = half_sum(average_gradient ? middle[a] : low_end[a],
                                   average_split ? high_end[a] : middle[a]);
      average_second[a] = half_sum(average_gradient ? high_end[a] : middle[a], high_end[a]);
    end
    if (average_gradient) begin
      average_first[0]  = one_up(middle[0], bound_high[0]);
      average_second[0] = one_up(high_end[0], bound_high[0]);
    end
    if (average_split) average_second = average_first;
  end

  // refinement slots
  for (genvar r = 0; r < 2; r++) begin : g_slot
    logic             allocate_here;
    logic             midpoint_result;
    logic             averaging;
    logic [2:0][23:0] selected_candidate;
    logic [6:0]       fraction_middle;

    assign allocate_here      = allocate_valid && allocate_slot == 1'(r);
    assign midpoint_result    = result_valid && result_kind == KIND_MIDPOINT && result_slot == 1'(r);
    assign current_select[r]  = midpoint_result ? result_above : select[r];
    assign averaging          = average_slot == 1'(r) && (refresh_pending[r] || state[r] == SLOT_SPLIT);
    assign fraction_middle    = (fraction_low[r] + fraction_high[r]) >> 1;
    assign selected_candidate = current_select[r] ? candidate_low[r] : candidate_high[r];

    // next gradient position in the order +x, -x, +y, -y, +z, -z, prepared
    // whether or not the slot issues in this cycle
    logic [2:0][23:0] gradient_center;
    logic [2:0][23:0] gradient_next;

    always_comb begin
      logic [2:0]  index;
      logic [1:0]  axis;
      logic [23:0] value;
      index = gradient_index[r] + 3'd1;
      axis  = index[2:1];
      gradient_center = (midpoint_result && result_above) ? midpoint[r] : interval_high[r];
      value = gradient_center[axis];
      gradient_next = gradient_center;
      gradient_next[axis] = index[0] ? one_down(value, bound_low[axis]) : one_up(value, bound_high[axis]);
    end

    // position registers, each group on its own gated clock
    logic             interval_enable;
    logic             candidate_high_enable;
    logic             interval_clk;
    logic             midpoint_clk;
    logic             candidate_low_clk;
    logic             candidate_high_clk;
    logic [2:0][23:0] interval_low_q;
    logic [2:0][23:0] interval_high_q;
    logic [2:0][23:0] midpoint_q;
    logic [2:0][23:0] candidate_low_q;
    logic [2:0][23:0] candidate_high_q;
    logic [2:0][23:0] candidate_high_next;
    logic [CODE-1:0]  code_low_q;
    logic [CODE-1:0]  code_high_q;

    assign interval_enable       = state[r] == SLOT_CLAMP || midpoint_result;
    assign candidate_high_enable = averaging || gradient_issue[r];

    clock_gate u_interval_gate (
      .clk         (clk),
      .enable      (interval_enable),
      .test_enable (scan_en),
      .gated_clk   (interval_clk)
    );

    clock_gate u_midpoint_gate (
      .clk         (clk),
      .enable      (midpoint_issue[r]),
      .test_enable (scan_en),
      .gated_clk   (midpoint_clk)
    );

    clock_gate u_candidate_low_gate (
      .clk         (clk),
      .enable      (averaging),
      .test_enable (scan_en),
      .gated_clk   (candidate_low_clk)
    );

    clock_gate u_candidate_high_gate (
      .clk         (clk),
      .enable      (candidate_high_enable),
      .test_enable (scan_en),
      .gated_clk   (candidate_high_clk)
    );

    always_ff @(posedge interval_clk or negedge rst_n) begin
      if (!rst_n) begin
        interval_low_q  <= '0;
        interval_high_q <= '0;
      end else if (state[r] == SLOT_CLAMP) begin
        interval_low_q  <= clamped_low;
        interval_high_q <= clamped_high;
      end else if (result_above) begin
        interval_high_q <= midpoint_q;
      end else begin
        interval_low_q <= midpoint_q;
      end
    end

    always_ff @(posedge midpoint_clk or negedge rst_n) begin
      if (!rst_n) midpoint_q <= '0;
      else        midpoint_q <= selected_candidate;
    end

    assign candidate_high_next = gradient_issue[r] ? gradient_next : average_second;

    // the local voxel of a candidate is coded as it is written, with the base
    // of the slot's brick, which stays fixed from allocation to release
    always_ff @(posedge candidate_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_low_q <= '0;
        code_low_q      <= '0;
      end else begin
        candidate_low_q <= average_first;
        code_low_q      <= position_code(base[r], average_first);
      end
    end

    always_ff @(posedge candidate_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_high_q <= '0;
        code_high_q      <= '0;
      end else begin
        candidate_high_q <= candidate_high_next;
        code_high_q      <= position_code(base[r], candidate_high_next);
      end
    end

    assign interval_low[r]   = interval_low_q;
    assign interval_high[r]  = interval_high_q;
    assign midpoint[r]       = midpoint_q;
    assign candidate_low[r]  = candidate_low_q;
    assign candidate_high[r] = candidate_high_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[r]             <= SLOT_IDLE;
        context_id[r]        <= '0;
        tag[r]               <= '0;
        brick_slot[r]        <= '0;
        base[r]              <= '0;
        depth_index[r]       <= '0;
        select[r]            <= 1'b0;
        result_in[r]         <= 1'b0;
        refresh_pending[r]   <= 1'b0;
        fraction_low[r]      <= '0;
        fraction_high[r]     <= '0;
        issued[r]            <= '0;
        gradient_index[r]    <= '0;
        iteration_cycles[r]  <= '0;
        iteration_maximum[r] <= '0;
        extra_cycles[r]      <= '0;
        wait_cycles[r]       <= '0;
      end else begin
        // load from the crossing context
        if (allocate_here) begin
          state[r]             <= SLOT_CLAMP;
          context_id[r]        <= read_context;
          tag[r]               <= context_tag;
          brick_slot[r]        <= context_slot;
          depth_index[r]       <= context_depth_index;
          wait_cycles[r]       <= (context_wait == 8'hff) ? context_wait : context_wait + 8'd1;
          gradient_index[r]    <= '0;
          iteration_maximum[r] <= '0;
          extra_cycles[r]      <= '0;
          for (int a = 0; a < 3; a++) base[r][a] <= brick_base(tag_coordinate[context_slot][5*a +: 4]);
        end

        if (state[r] == SLOT_CLAMP) begin
          state[r]         <= SLOT_SPLIT;
        end

        if (state[r] == SLOT_SPLIT && averaging) begin
          state[r]          <= SLOT_BISECT;
          result_in[r]      <= 1'b1;
          issued[r]         <= '0;
          fraction_low[r]   <= 7'd0;
          fraction_high[r]  <= 7'd64;
        end

        if (state[r] == SLOT_CLAMP || state[r] == SLOT_SPLIT ||
            (state[r] == SLOT_BISECT && issued[r] == 3'd0 && !midpoint_issue[r]))
          wait_cycles[r] <= (wait_cycles[r] == 8'hff) ? wait_cycles[r] : wait_cycles[r] + 8'd1;

        // midpoint issue
        if (midpoint_issue[r]) begin
          result_in[r]        <= 1'b0;
          refresh_pending[r]  <= 1'b1;
          issued[r]           <= issued[r] + 3'd1;
          iteration_cycles[r] <= 4'd1;
          if (issued[r] == 3'd0) extra_cycles[r] <= 7'd1;
          else if (iteration_cycles[r] > iteration_maximum[r]) iteration_maximum[r] <= iteration_cycles[r];
        end else if (iteration_cycles[r] != 4'd15) begin
          iteration_cycles[r] <= iteration_cycles[r] + 4'd1;
        end

        if (extra_cycles[r] != 7'd0 && extra_cycles[r] != 7'd127 && !(midpoint_issue[r] && issued[r] == 3'd0))
          extra_cycles[r] <= extra_cycles[r] + 7'd1;

        // next candidates, or the first gradient sample after the last midpoint
        if (refresh_pending[r]) refresh_pending[r] <= 1'b0;

        // compare of a midpoint, one cycle after S4
        if (midpoint_result) begin
          select[r] <= result_above;
          if (result_above) fraction_high[r] <= fraction_middle;
          else              fraction_low[r]  <= fraction_middle;
          if (issued[r] == 3'd6) begin
            state[r] <= SLOT_GRADIENT;
            if (iteration_cycles[r] > iteration_maximum[r]) iteration_maximum[r] <= iteration_cycles[r];
          end else begin
            result_in[r] <= 1'b1;
          end
        end

        // gradient positions after the first go to the high candidate, so the
        // request always comes from the selected candidate.
        if (gradient_issue[r]) begin
          gradient_index[r] <= gradient_index[r] + 3'd1;
          select[r]         <= 1'b0;
          if (gradient_index[r] == 3'd5) state[r] <= SLOT_RECORD;
        end

        if (record_done[r]) state[r] <= SLOT_IDLE;
      end
    end

    // both requests are stored with the candidates, so the compare result
    // only steers this select
    logic [REQUEST-1:0] request_low;
    logic [REQUEST-1:0] request_high;

    assign request_low     = {brick_slot[r], code_low_q, position_weight(candidate_low_q[2]),
                              position_weight(candidate_low_q[1]), position_weight(candidate_low_q[0])};
    assign request_high    = {brick_slot[r], code_high_q, position_weight(candidate_high_q[2]),
                              position_weight(candidate_high_q[1]), position_weight(candidate_high_q[0])};
    assign slot_request[r] = current_select[r] ? request_low : request_high;

    // the same two candidates for the bank words, selected by the grant
    assign slot_select[r]      = current_select[r];
    assign slot_parts[r][1]    = {brick_slot[r], code_low_q[PARTS-1:0]};
    assign slot_parts[r][0]    = {brick_slot[r], code_high_q[PARTS-1:0]};
    assign slot_straddle[r][1] = code_low_q[CODE-1];
    assign slot_straddle[r][0] = code_high_q[CODE-1];

    assign slot_id[r]        = {gradient_index[r], 1'(r)};
    assign midpoint_ready[r] = state[r] == SLOT_BISECT && (result_in[r] || midpoint_result) && issued[r] != 3'd6;
    assign slot_claim[r]     = state[r] == SLOT_CLAMP || state[r] == SLOT_SPLIT ||
                               (state[r] == SLOT_BISECT && issued[r] != 3'd6);
    assign gradient_ready[r] = state[r] == SLOT_GRADIENT || (midpoint_result && issued[r] == 3'd6);

    assign record_tag[r]       = tag[r];
    assign record_iteration[r] = iteration_maximum[r];
    assign record_extra[r]     = extra_cycles[r];
    assign record_wait[r]      = wait_cycles[r];

    always_comb begin
      logic [17:0] depth;
      depth = {depth_index[r], 6'd0} + 18'(fraction_high[r]);
      record_depth[r] = (depth > 18'd65535) ? 16'hffff : depth[15:0];
    end

    // every iteration takes one 6-cycle frame, so 7 leaves a cycle of margin.
    always_ff @(posedge clk) begin
      if (rst_n && checks_armed && ((midpoint_issue[r] && issued[r] != 3'd0) || (midpoint_result && issued[r] == 3'd6)))
        assert (iteration_cycles[r] <= 4'd7)
          else $error("bisection iteration of slot %0d took %0d cycles", r, iteration_cycles[r]);
    end
  end

  // the last midpoint is in flight, so its gradient is due within five cycles
  assign gradient_soon = (state[0] == SLOT_BISECT && issued[0] == 3'd6) ||
                         (state[1] == SLOT_BISECT && issued[1] == 3'd6);

  // the slot whose gradient started first goes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) gradient_order <= 1'b0;
    else if (state[0] != SLOT_GRADIENT && state[1] != SLOT_GRADIENT) gradient_order <= 1'b0;
    else if (state[0] != SLOT_GRADIENT) gradient_order <= 1'b1;
    else if (state[1] != SLOT_GRADIENT) gradient_order <= 1'b0;
  end

  always_comb begin
    release_valid   = |record_done;
    release_context = record_done[1] ? context_id[1] : context_id[0];
  end

  assign idle = state[0] == SLOT_IDLE && state[1] == SLOT_IDLE && queue_count == 4'd0;

endmodule
