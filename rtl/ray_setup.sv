module ray_setup
  import renderer_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  settings_t       settings,

  input  logic            item_valid,
  output logic            item_ready,
  input  logic [1:0]      item_kind,
  input  logic [9:0]      item_x,
  input  logic [9:0]      item_y,
  input  logic [5:0]      item_tag,
  input  logic [1:0]      item_frame,

  output logic            out_valid,
  input  logic            out_ready,
  output logic            out_miss,
  output logic [1:0]      out_engine,
  output dispatch_entry_t out_entry
);

  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] tag;
    logic [1:0] frame;
    logic [1:0] engine;
  } meta_t;

  // every stage holds while the output waits
  logic advance;
  assign advance = !(out_valid && !out_ready);

  // issue, one axis a cycle
  logic       issue_valid;
  meta_t      issue_meta;
  logic [9:0] issue_x;
  logic [9:0] issue_y;
  logic [1:0] issue_axis;
  logic [1:0] tile;

  assign item_ready = !issue_valid || (advance && issue_axis == 2'd2);
  assign tile = 2'(item_x >> settings.tile_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_axis  <= '0;
    end else if (item_valid && item_ready) begin
      issue_valid <= 1'b1;
      issue_axis  <= '0;
    end else if (advance && issue_valid) begin
      issue_valid <= issue_axis != 2'd2;
      issue_axis  <= issue_axis + 2'd1;
    end
  end

  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (item_valid && item_ready),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_meta <= '{kind: item_kind, tag: item_tag, frame: item_frame, engine: tile};
    issue_x    <= item_x;
    issue_y    <= item_y;
  end

  // origin products
  logic                a1_valid;
  logic [1:0]          a1_axis;
  meta_t               a1_meta;
  logic signed [30:0]  a1_column;
  logic signed [30:0]  a1_row;
  logic signed [25:0]  a1_origin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)       a1_valid <= 1'b0;
    else if (advance) a1_valid <= issue_valid;
  end

  logic a1_clk;

  clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (advance && issue_valid),
    .test_enable (scan_en),
    .gated_clk   (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_axis   <= issue_axis;
    a1_meta   <= issue_meta;
    a1_column <= $signed({1'b0, issue_x}) * $signed(settings.step_u[issue_axis]);
    a1_row    <= $signed({1'b0, issue_y}) * $signed(settings.step_v[issue_axis]);
    a1_origin <= $signed(settings.origin[issue_axis]);
  end

  // ray origin P0
  logic                a2_valid;
  logic [1:0]          a2_axis;
  meta_t               a2_meta;
  logic signed [31:0]  a2_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)       a2_valid <= 1'b0;
    else if (advance) a2_valid <= a1_valid;
  end

  logic a2_clk;

  clock_gate u_a2_gate (
    .clk         (clk),
    .enable      (advance && a1_valid),
    .test_enable (scan_en),
    .gated_clk   (a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    a2_axis     <= a1_axis;
    a2_meta     <= a1_meta;
    a2_position <= 32'(a1_origin) + 32'(a1_column) + 32'(a1_row);
  end

  // distances to the bounds in voxels with 8 fraction bits
  logic                a3_valid;
  logic [1:0]          a3_axis;
  meta_t               a3_meta;
  logic signed [31:0]  a3_position;
  logic signed [24:0]  a3_to_lo;
  logic signed [24:0]  a3_to_hi;
  logic                a3_outside;
  logic                a3_limit;
  logic signed [32:0]  to_lo;
  logic signed [32:0]  to_hi;
  logic signed [32:0]  bound_lo;
  logic signed [32:0]  bound_hi;

  assign bound_lo = $signed({9'd0, settings.bound_lo[a2_axis]});
  assign bound_hi = $signed({9'd0, settings.bound_hi[a2_axis]});
  assign to_lo = bound_lo - 33'(a2_position);
  assign to_hi = bound_hi - 33'(a2_position);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)       a3_valid <= 1'b0;
    else if (advance) a3_valid <= a2_valid;
  end

  logic a3_clk;

  clock_gate u_a3_gate (
    .clk         (clk),
    .enable      (advance && a2_valid),
    .test_enable (scan_en),
    .gated_clk   (a3_clk)
  );

  always_ff @(posedge a3_clk) begin
    a3_axis     <= a2_axis;
    a3_meta     <= a2_meta;
    a3_position <= a2_position;
    a3_to_lo    <= to_lo[32:8];
    a3_to_hi    <= to_hi[32:8];
    a3_outside  <= 33'(a2_position) < bound_lo || 33'(a2_position) > bound_hi;
    a3_limit    <= settings.direction[a2_axis] != '0;
  end

  // partial products against the reciprocal, one byte each
  logic                     a4_valid;
  logic [1:0]               a4_axis;
  meta_t                    a4_meta;
  logic signed [31:0]       a4_position;
  logic                     a4_outside;
  logic                     a4_limit;
  logic [1:0][2:0][32:0]    a4_partial;
  logic [23:0]              reciprocal;

  assign reciprocal = settings.reciprocal[a3_axis];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)       a4_valid <= 1'b0;
    else if (advance) a4_valid <= a3_valid;
  end

  logic a4_clk;

  clock_gate u_a4_gate (
    .clk         (clk),
    .enable      (advance && a3_valid),
    .test_enable (scan_en),
    .gated_clk   (a4_clk)
  );

  always_ff @(posedge a4_clk) begin
    a4_axis     <= a3_axis;
    a4_meta     <= a3_meta;
    a4_position <= a3_position;
    a4_outside  <= a3_outside;
    a4_limit    <= a3_limit;
    a4_partial[0][0] <= 33'(a3_to_lo) * 33'($signed({1'b0, reciprocal[7:0]}));
    a4_partial[0][1] <= 33'(a3_to_lo) * 33'($signed({1'b0, reciprocal[15:8]}));
    a4_partial[0][2] <= 33'(a3_to_lo) * 33'($signed(reciprocal[23:16]));
    a4_partial[1][0] <= 33'(a3_to_hi) * 33'($signed({1'b0, reciprocal[7:0]}));
    a4_partial[1][1] <= 33'(a3_to_hi) * 33'($signed({1'b0, reciprocal[15:8]}));
    a4_partial[1][2] <= 33'(a3_to_hi) * 33'($signed(reciprocal[23:16]));
  end

  // t1 and t2 in steps with 16 fraction bits
  logic                     a5_valid;
  logic [1:0]               a5_axis;
  meta_t                    a5_meta;
  logic signed [31:0]       a5_position;
  logic                     a5_outside;
  logic                     a5_limit;
  logic signed [1:0][27:0]  a5_time;
  logic signed [1:0][48:0]  product;

  // past 2^27 every time gives the same outcome (k0 above 1023, n at
  // max_samples or t_exit below zero), so the times are saturated to 28 bits
  function automatic logic [27:0] saturate(input logic signed [48:0] value);
    if (value < -49'sd134217728)     return 28'h8000000;
    else if (value > 49'sd134217727) return 28'h7ffffff;
    else                             return value[27:0];
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      product[b] = (49'($signed(a4_partial[b][2])) <<< 16)
                 + (49'($signed(a4_partial[b][1])) <<< 8)
                 + 49'($signed(a4_partial[b][0]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)       a5_valid <= 1'b0;
    else if (advance) a5_valid <= a4_valid;
  end

  logic a5_clk;

  clock_gate u_a5_gate (
    .clk         (clk),
    .enable      (advance && a4_valid),
    .test_enable (scan_en),
    .gated_clk   (a5_clk)
  );

  always_ff @(posedge a5_clk) begin
    a5_axis     <= a4_axis;
    a5_meta     <= a4_meta;
    a5_position <= a4_position;
    a5_outside  <= a4_outside;
    a5_limit    <= a4_limit;
    for (int b = 0; b < 2; b++) a5_time[b] <= saturate(product[b]);
  end

  // near and far of the axis
  logic                a6_valid;
  logic [1:0]          a6_axis;
  meta_t               a6_meta;
  logic signed [31:0]  a6_position;
  logic                a6_outside;
  logic                a6_limit;
  logic signed [27:0]  a6_near;
  logic signed [27:0]  a6_far;
  logic                swap;

  assign swap = $signed(a5_time[1]) < $signed(a5_time[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)       a6_valid <= 1'b0;
    else if (advance) a6_valid <= a5_valid;
  end

  logic a6_clk;

  clock_gate u_a6_gate (
    .clk         (clk),
    .enable      (advance && a5_valid),
    .test_enable (scan_en),
    .gated_clk   (a6_clk)
  );

  always_ff @(posedge a6_clk) begin
    a6_axis     <= a5_axis;
    a6_meta     <= a5_meta;
    a6_position <= a5_position;
    a6_outside  <= a5_outside;
    a6_limit    <= a5_limit;
    a6_near     <= swap ? a5_time[1] : a5_time[0];
    a6_far      <= swap ? a5_time[0] : a5_time[1];
  end

  // gather the three axes
  logic signed [27:0]       gather_enter;
  logic signed [27:0]       gather_exit;
  logic                     gather_bounded;
  logic                     gather_miss;
  logic [1:0][31:0]         gather_position;
  logic signed [27:0]       base_enter;
  logic signed [27:0]       axis_enter;
  logic signed [27:0]       next_enter;
  logic signed [27:0]       next_exit;
  logic                     next_bounded;
  logic                     next_miss;
  logic                     first_axis;

  assign first_axis = a6_axis == 2'd0;
  assign base_enter = first_axis ? '0 : gather_enter;
  assign axis_enter = a6_limit && a6_near > 0 ? a6_near : '0;
  assign next_enter = axis_enter > base_enter ? axis_enter : base_enter;
  assign next_bounded = (!first_axis && gather_bounded) || a6_limit;
  assign next_miss = (!first_axis && gather_miss) || (!a6_limit && a6_outside);

  always_comb begin
    next_exit = gather_exit;
    if (a6_limit && (first_axis || !gather_bounded || a6_far < gather_exit)) next_exit = a6_far;
  end

  always_ff @(posedge clk) begin
    if (advance && a6_valid) begin
      gather_enter   <= next_enter;
      gather_exit    <= next_exit;
      gather_bounded <= next_bounded;
      gather_miss    <= next_miss;
      if (a6_axis != 2'd2) gather_position[a6_axis[0]] <= a6_position;
    end
  end

  // sample indices
  logic                r1_valid;
  meta_t               r1_meta;
  logic [26:0]         r1_enter;
  logic signed [27:0]  r1_exit;
  logic                r1_bounded;
  logic                r1_miss;
  logic [2:0][31:0]    r1_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)       r1_valid <= 1'b0;
    else if (advance) r1_valid <= a6_valid && a6_axis == 2'd2;
  end

  logic r1_clk;

  clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (advance && a6_valid && a6_axis == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_meta     <= a6_meta;
    r1_enter    <= next_enter[26:0];
    r1_exit     <= next_exit;
    r1_bounded  <= next_bounded;
    r1_miss     <= next_miss;
    r1_position <= {a6_position, gather_position[1], gather_position[0]};
  end

  logic                r2_valid;
  meta_t               r2_meta;
  logic [11:0]         r2_first;
  logic signed [11:0]  r2_last;
  logic                r2_bounded;
  logic                r2_miss;
  logic [2:0][31:0]    r2_position;
  logic [27:0]         rounded_enter;

  assign rounded_enter = {1'b0, r1_enter} + 28'd65535;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)       r2_valid <= 1'b0;
    else if (advance) r2_valid <= r1_valid;
  end

  logic r2_clk;

  clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (advance && r1_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_meta     <= r1_meta;
    r2_first    <= rounded_enter[27:16];
    r2_last     <= r1_exit[27:16];
    r2_bounded  <= r1_bounded;
    r2_miss     <= r1_miss || (r1_bounded && r1_exit < 0);
    r2_position <= r1_position;
  end

  // sample count
  logic                r3_valid;
  meta_t               r3_meta;
  logic [9:0]          r3_first;
  logic [9:0]          r3_samples;
  logic                r3_miss;
  logic [2:0][31:0]    r3_position;
  logic signed [13:0]  span;
  logic                span_short;
  logic [9:0]          samples;

  assign span = 14'(r2_last) - $signed({2'b00, r2_first}) + 14'sd1;
  assign span_short = r2_bounded && span < $signed({4'd0, settings.max_samples});
  assign samples = span_short ? span[9:0] : settings.max_samples;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)       r3_valid <= 1'b0;
    else if (advance) r3_valid <= r2_valid;
  end

  logic r3_clk;

  clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (advance && r2_valid),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_meta     <= r2_meta;
    r3_first    <= r2_first[9:0];
    r3_samples  <= samples;
    r3_miss     <= r2_miss || r2_first > 12'd1023 || (span_short && span <= 0)
                   || settings.max_samples == '0;
    r3_position <= r2_position;
  end

  // offset of the first sample, one axis a cycle
  logic [1:0]          step;
  logic [1:0]          step_axis;
  logic                stepping;
  logic                f_valid;
  logic [1:0]          f_axis;
  meta_t               f_meta;
  logic [9:0]          f_first;
  logic [9:0]          f_samples;
  logic                f_miss;
  logic signed [28:0]  f_offset;
  logic signed [31:0]  f_position;

  // rays are three cycles apart, so r3 holds still while its axes go by
  assign step_axis = r3_valid ? 2'd0 : step;
  assign stepping  = r3_valid || step != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step    <= '0;
      f_valid <= 1'b0;
    end else if (advance) begin
      step    <= r3_valid ? 2'd1 : step == 2'd2 ? 2'd0 : step + 2'(step != 2'd0);
      f_valid <= stepping;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stepping) begin
      f_axis     <= step_axis;
      f_offset   <= $signed({1'b0, r3_first}) * $signed(settings.direction[step_axis]);
      f_position <= r3_position[step_axis];
    end
    if (advance && r3_valid) begin
      f_meta    <= r3_meta;
      f_first   <= r3_first;
      f_samples <= r3_samples;
      f_miss    <= r3_miss;
    end
  end

  // start position S
  logic signed [32:0] start_sum;
  logic [25:0]        start;
  logic [1:0][25:0]   start_partial;

  assign start_sum = 33'(f_position) + 33'(f_offset);

  always_comb begin
    if (start_sum < -33'sd33554432)     start = 26'h2000000;
    else if (start_sum > 33'sd33554431) start = 26'h1ffffff;
    else                                start = start_sum[25:0];
  end

  always_ff @(posedge clk) begin
    if (advance && f_valid && f_axis != 2'd2) start_partial[f_axis[0]] <= start;
  end

  meta_t            out_meta;
  logic [9:0]       out_first;
  logic [9:0]       out_samples;
  logic [2:0][25:0] out_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)       out_valid <= 1'b0;
    else if (advance) out_valid <= f_valid && f_axis == 2'd2;
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance && f_valid && f_axis == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_meta    <= f_meta;
    out_miss    <= f_miss;
    out_first   <= f_first;
    out_samples <= f_samples;
    out_start   <= {start, start_partial[1], start_partial[0]};
  end

  assign out_engine = out_meta.engine;
  assign out_entry  = '{
    kind:         out_meta.kind,
    frame:        out_meta.frame,
    tag:          out_meta.tag,
    first_sample: out_first,
    samples:      out_samples,
    start:        out_start
  };

  logic unused_bits;
  assign unused_bits = ^{settings, to_lo[7:0], to_hi[7:0], rounded_enter[15:0]};

endmodule
