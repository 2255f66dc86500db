module gradient_unit
  import engine_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // samples at S4
  input  logic                  result_valid,
  input  logic [1:0]            result_kind,
  input  logic [3:0]            result_id,
  input  logic [12:0]           result_margin,

  // record fields of the refinement slots
  input  logic [1:0][5:0]       record_tag,
  input  logic [1:0][15:0]      record_depth,
  input  logic [1:0][3:0]       record_iteration,
  input  logic [1:0][6:0]       record_extra,
  input  logic [1:0][7:0]       record_wait,
  output logic [1:0]            record_done,

  // miss records
  input  logic                  miss_valid,
  input  logic [5:0]            miss_tag,
  output logic                  miss_accept,

  // hit port
  output logic                  hit_valid,
  output logic [80:0]           hit_data,
  input  logic                  hit_ready,

  output logic                  idle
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

  localparam int DEPTH = 2;

  // S5 register of gradient samples
  logic                   sample_valid;
  logic                   sample_slot;
  logic [2:0]             sample_index;
  logic [12:0]            sample_value;

  logic [1:0][12:0]       plus_sample;
  logic [1:0][12:0]       gradient_x;
  logic [1:0][12:0]       gradient_y;
  logic [1:0][12:0]       gradient_z;
  logic [1:0]             record_pending;
  logic [12:0]            difference;
  logic                   fresh;

  // queue
  logic [DEPTH-1:0][73:0] entry_record;
  logic [DEPTH-1:0][6:0]  entry_extra;
  logic [DEPTH-1:0]       entry_blocked;
  logic                   queue_read;
  logic                   queue_write;
  logic [1:0]             queue_count;
  logic                   advance;
  logic                   stalled;

  logic                   push;
  logic [73:0]            push_record;
  logic [6:0]             push_extra;
  logic                   push_blocked;
  logic                   push_slot;
  logic                   push_to_queue;
  logic [DEPTH-1:0]       entry_write;

  function automatic logic [6:0] saturate_increment(input logic [6:0] value);
    return (value == 7'd127) ? value : value + 7'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_slot  <= 1'b0;
      sample_index <= '0;
      sample_value <= '0;
    end else begin
      sample_valid <= result_valid && result_kind == KIND_GRADIENT;
      if (result_valid && result_kind == KIND_GRADIENT) begin
        sample_slot  <= result_id[0];
        sample_index <= result_id[3:1];
        sample_value <= result_margin;
      end
    end
  end

  // central differences
  assign difference = plus_sample[sample_slot] - sample_value;
  assign fresh      = sample_valid && sample_index == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plus_sample    <= '0;
      gradient_x     <= '0;
      gradient_y     <= '0;
      gradient_z     <= '0;
      record_pending <= '0;
    end else begin
      if (sample_valid) begin
        if (!sample_index[0]) plus_sample[sample_slot] <= sample_value;
        if (sample_index == 3'd1) gradient_x[sample_slot] <= difference;
        if (sample_index == 3'd3) gradient_y[sample_slot] <= difference;
        if (sample_index == 3'd5) gradient_z[sample_slot] <= difference;
      end
      for (int r = 0; r < 2; r++) begin
        if (record_done[r]) record_pending[r] <= 1'b0;
        else if (fresh && sample_slot == 1'(r)) record_pending[r] <= 1'b1;
      end
    end
  end

  // record selection, held records first
  always_comb begin
    logic [12:0] last_difference;
    push         = 1'b0;
    push_slot    = 1'b0;
    push_blocked = 1'b0;
    miss_accept  = 1'b0;
    record_done  = '0;
    if (record_pending[0]) begin
      push         = 1'b1;
      push_slot    = 1'b0;
      push_blocked = 1'b1;
    end else if (record_pending[1]) begin
      push         = 1'b1;
      push_slot    = 1'b1;
      push_blocked = 1'b1;
    end else if (fresh) begin
      push      = 1'b1;
      push_slot = sample_slot;
    end else if (miss_valid) begin
      push = 1'b1;
    end
    if (queue_count == 2'(DEPTH)) push = 1'b0;

    last_difference = record_pending[push_slot] ? gradient_z[push_slot] : difference;
    if (record_pending != 2'b00 || fresh) begin
      push_record = {record_wait[push_slot], record_iteration[push_slot], last_difference, gradient_y[push_slot],
                     gradient_x[push_slot], record_depth[push_slot], 1'b1, record_tag[push_slot]};
      push_extra  = saturate_increment(record_extra[push_slot]);
      if (push) record_done[push_slot] = 1'b1;
    end else begin
      push_record = {68'd0, miss_tag};
      push_extra  = 7'd0;
      miss_accept = push;
    end
  end

  // ready gates the output register directly, which is the only way to hold
  // a record until its transfer without presenting it twice.
  assign advance       = !hit_valid || hit_ready;
  assign stalled       = hit_valid && !hit_ready;
  assign push_to_queue = push && !(queue_count == 2'd0 && advance);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) entry_write[e] = push_to_queue && queue_write == 1'(e);
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [73:0] record;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) record <= '0;
      else        record <= push_record;
    end

    assign entry_record[e] = record;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_extra[e]   <= '0;
        entry_blocked[e] <= 1'b0;
      end else if (entry_write[e]) begin
        entry_extra[e]   <= push_extra;
        entry_blocked[e] <= push_blocked || stalled;
      end else begin
        if (entry_record[e][6]) entry_extra[e] <= saturate_increment(entry_extra[e]);
        if (stalled) entry_blocked[e] <= 1'b1;
      end
    end
  end

  logic out_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      hit_valid   <= 1'b0;
      hit_data    <= '0;
      out_blocked <= 1'b0;
    end else begin
      if (push_to_queue) queue_write <= !queue_write;
      if (advance) begin
        if (queue_count != 2'd0) begin
          hit_valid   <= 1'b1;
          hit_data    <= {entry_record[queue_read][73:66],
                          entry_record[queue_read][6] ? saturate_increment(entry_extra[queue_read]) : 7'd0,
                          entry_record[queue_read][65:0]};
          out_blocked <= entry_blocked[queue_read] || stalled;
          queue_read  <= !queue_read;
        end else if (push) begin
          hit_valid   <= 1'b1;
          hit_data    <= {push_record[73:66], push_extra, push_record[65:0]};
          out_blocked <= push_blocked;
        end else begin
          hit_valid <= 1'b0;
        end
      end
      queue_count <= queue_count + 2'(push_to_queue) - 2'(advance && queue_count != 2'd0);
    end
  end

  // refinement and gradient add at most 60 cycles per hit. records that waited
  // behind a stalled hit port are excused.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && hit_valid && !out_blocked && hit_data[6])
      assert (hit_data[72:66] <= 7'd60)
        else $error("hit record of tag %0d added %0d cycles", hit_data[5:0], hit_data[72:66]);
  end

  assign idle = queue_count == 2'd0 && !hit_valid && record_pending == 2'b00 && !sample_valid;

endmodule
