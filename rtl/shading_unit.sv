module shading_unit
  import renderer_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  settings_t         settings,

  input  logic              light_write,
  input  logic [4:0]        light_address,
  input  logic [31:0]       light_value,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [5:0]        in_tag,
  input  logic [15:0]       in_depth,
  input  logic [2:0][12:0]  in_gradient,

  output logic              out_valid,
  output logic [5:0]        out_tag,
  output logic [31:0]       out_pixel
);

  typedef struct packed {
    logic [5:0]  tag;
    logic [15:0] depth;
  } ticket_t;

  // length and table index, one square a cycle
  logic             a_busy;
  logic [2:0]       a_count;
  ticket_t          a_ticket;
  logic [2:0][12:0] a_gradient;
  logic             a_zero;
  logic [24:0]      a_square;
  logic [25:0]      a_length;
  logic [3:0]       a_shift;
  logic [7:0]       a_index;
  logic             handoff;
  logic             accept;

  assign in_ready = !a_busy || handoff;
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_busy  <= 1'b0;
      a_count <= '0;
    end else if (accept) begin
      a_busy  <= 1'b1;
      a_count <= '0;
    end else if (a_busy && a_count != 3'd5) begin
      a_count <= a_count + 3'd1;
    end else if (handoff) begin
      a_busy  <= 1'b0;
    end
  end

  logic a_clk;

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_ticket   <= '{tag: in_tag, depth: in_depth};
    a_gradient <= in_gradient;
    a_zero     <= in_gradient == '0;
  end

  logic [12:0] square_input;
  logic [3:0]  shift;
  logic [25:0] scaled;
  logic [13:0] root;

  assign square_input = a_gradient[a_count[1:0]];

  // even shift that brings the length to 2^24 .. 2^26
  always_comb begin
    shift = 4'd12;
    for (int k = 12; k >= 0; k--)
      if (a_length >= 26'(1) << (24 - 2 * k)) shift = 4'(k);
    scaled = a_length << (2 * shift);
  end

  rsqrt_table u_table (
    .index (a_index),
    .value (root)
  );

  always_ff @(posedge clk) begin
    if (a_busy) begin
      if (a_count <= 3'd2) a_square <= $signed(square_input) * $signed(square_input);
      if (a_count == 3'd1) a_length <= 26'(a_square);
      if (a_count == 3'd2 || a_count == 3'd3) a_length <= a_length + 26'(a_square);
      if (a_count == 3'd4) begin
        a_shift <= shift;
        a_index <= scaled[25:18];
      end
    end
  end

  // g times RSQ and the clamp, one axis a cycle
  logic             b_busy;
  logic [2:0]       b_count;
  ticket_t          b_ticket;
  logic [2:0][12:0] b_gradient;
  logic             b_zero;
  logic [3:0]       b_shift;
  logic [13:0]      b_root;
  logic [26:0]      b_product;
  logic [1:0][9:0]  b_normal;
  logic             b_finish;
  logic             hold_valid;
  logic             take;
  logic [9:0]       clamped;
  logic             unused_scaled;

  assign unused_scaled = ^scaled[17:0];
  assign b_finish = b_busy && b_count == 3'd3 && (!hold_valid || take);
  assign handoff = a_busy && a_count == 3'd5 && (!b_busy || b_finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_busy  <= 1'b0;
      b_count <= '0;
    end else if (handoff) begin
      b_busy  <= 1'b1;
      b_count <= '0;
    end else if (b_busy && b_count != 3'd3) begin
      b_count <= b_count + 3'd1;
    end else if (b_finish) begin
      b_busy  <= 1'b0;
    end
  end

  always_comb begin
    logic signed [26:0] scaled_axis;
    scaled_axis = $signed(b_product) >>> (5'd17 - 5'(b_shift));
    if (scaled_axis < -27'sd256)     clamped = 10'h300;
    else if (scaled_axis > 27'sd256) clamped = 10'h100;
    else                             clamped = scaled_axis[9:0];
  end

  logic b_clk;

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (handoff),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_ticket   <= a_ticket;
    b_gradient <= a_gradient;
    b_zero     <= a_zero;
    b_shift    <= a_shift;
    b_root     <= root;
  end

  always_ff @(posedge clk) begin
    if (b_busy && b_count != 3'd3)
      b_product <= $signed(b_gradient[b_count[1:0]]) * $signed({1'b0, b_root});
    if (b_busy && b_count != 3'd0 && b_count != 3'd3)
      b_normal[b_count[1:0] - 2'd1] <= clamped;
  end

  // normal waiting for the lighting loop
  ticket_t         hold_ticket;
  logic [2:0][9:0] hold_normal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)        hold_valid <= 1'b0;
    else if (b_finish) hold_valid <= 1'b1;
    else if (take)     hold_valid <= 1'b0;
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (b_finish),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_ticket <= b_ticket;
    hold_normal <= b_zero ? settings.view : {clamped, b_normal[1], b_normal[0]};
  end

  // light table
  logic [15:0][30:0] light_direction;
  logic [15:0][29:0] light_half;

  for (genvar i = 0; i < 32; i++) begin : g_light
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (light_write && light_address == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (i % 2 == 0) begin : g_direction
      logic [30:0] q;

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) q <= '0;
        else        q <= {light_value[31], light_value[29:0]};
      end
      assign light_direction[i/2] = q;
    end else begin : g_half
      logic [29:0] q;

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) q <= '0;
        else        q <= light_value[29:0];
      end
      assign light_half[i/2] = q;
    end
  end

  // eight cycles a hit, two entries a cycle
  logic             active;
  logic [2:0]       phase;
  ticket_t          lit_ticket;
  ticket_t          finish_ticket;
  logic [2:0][9:0]  lit_normal;

  assign take = hold_valid && (!active || phase == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase  <= '0;
    end else if (take) begin
      active <= 1'b1;
      phase  <= '0;
    end else if (active) begin
      active <= phase != 3'd7;
      phase  <= phase + 3'd1;
    end
  end

  // the next hit reaches its last pair only after this one has left
  always_ff @(posedge clk) begin
    if (take) begin
      lit_ticket <= hold_ticket;
      lit_normal <= hold_normal;
    end
    if (active && phase == 3'd7) finish_ticket <= lit_ticket;
  end

  // dot product terms
  logic                  l1_valid;
  logic                  l1_first;
  logic                  l1_last;
  logic [1:0]            l1_enable;
  logic [1:0][2:0][18:0] l1_diffuse;
  logic [1:0][2:0][18:0] l1_specular;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) l1_valid <= 1'b0;
    else        l1_valid <= active;
  end

  logic l1_clk;

  clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_first  <= phase == 3'd0;
    l1_last   <= phase == 3'd7;
    for (int k = 0; k < 2; k++) begin
      l1_enable[k] <= light_direction[{phase, 1'(k)}][30];
      for (int a = 0; a < 3; a++) begin
        l1_diffuse[k][a] <= $signed(lit_normal[a])
                            * $signed(light_direction[{phase, 1'(k)}][10*a +: 10]);
        l1_specular[k][a] <= $signed(lit_normal[a])
                             * $signed(light_half[{phase, 1'(k)}][10*a +: 10]);
      end
    end
  end

  // diffuse and specular factors
  logic            l2_valid;
  logic            l2_first;
  logic            l2_last;
  logic [1:0]      l2_enable;
  logic [1:0][8:0] l2_diffuse;
  logic [1:0][8:0] l2_specular;

  function automatic logic [8:0] factor(input logic [2:0][18:0] term);
    logic signed [20:0] dot;
    logic signed [12:0] scaled_dot;
    dot = 21'($signed(term[0])) + 21'($signed(term[1])) + 21'($signed(term[2]));
    scaled_dot = 13'(dot >>> 8);
    if (scaled_dot < 0)              return 9'd0;
    else if (scaled_dot > 13'sd256)  return 9'd256;
    else                             return scaled_dot[8:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) l2_valid <= 1'b0;
    else        l2_valid <= l1_valid;
  end

  logic l2_clk;

  clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l1_valid),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_first  <= l1_first;
    l2_last   <= l1_last;
    l2_enable <= l1_enable;
    for (int k = 0; k < 2; k++) begin
      l2_diffuse[k]  <= factor(l1_diffuse[k]);
      l2_specular[k] <= factor(l1_specular[k]);
    end
  end

  // spec squared
  logic            l3_valid;
  logic            l3_first;
  logic            l3_last;
  logic [1:0]      l3_enable;
  logic [1:0][8:0] l3_power;
  logic [1:0][8:0] l3_diffuse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) l3_valid <= 1'b0;
    else        l3_valid <= l2_valid;
  end

  logic l3_clk;

  clock_gate u_l3_gate (
    .clk         (clk),
    .enable      (l2_valid),
    .test_enable (scan_en),
    .gated_clk   (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_first   <= l2_first;
    l3_last    <= l2_last;
    l3_enable  <= l2_enable;
    l3_diffuse <= l2_diffuse;
    for (int k = 0; k < 2; k++)
      l3_power[k] <= 9'((18'(l2_specular[k]) * 18'(l2_specular[k])) >> 8);
  end

  // fourth power, both entries of the pair summed
  logic        l4_valid;
  logic        l4_first;
  logic        l4_last;
  logic [9:0]  l4_diffuse;
  logic [9:0]  l4_power;
  logic [1:0][8:0] power;

  always_comb begin
    for (int k = 0; k < 2; k++)
      power[k] = 9'((18'(l3_power[k]) * 18'(l3_power[k])) >> 8);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) l4_valid <= 1'b0;
    else        l4_valid <= l3_valid;
  end

  logic l4_clk;

  clock_gate u_l4_gate (
    .clk         (clk),
    .enable      (l3_valid),
    .test_enable (scan_en),
    .gated_clk   (l4_clk)
  );

  always_ff @(posedge l4_clk) begin
    l4_first   <= l3_first;
    l4_last    <= l3_last;
    l4_diffuse <= (l3_enable[0] ? 10'(l3_diffuse[0]) : '0) + (l3_enable[1] ? 10'(l3_diffuse[1]) : '0);
    l4_power   <= (l3_enable[0] ? 10'(power[0]) : '0) + (l3_enable[1] ? 10'(power[1]) : '0);
  end

  // sums over the table, the weights are common to every entry
  logic        sum_done;
  logic [12:0] diffuse_sum;
  logic [12:0] power_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sum_done <= 1'b0;
    else        sum_done <= l4_valid && l4_last;
  end

  always_ff @(posedge clk) begin
    if (l4_valid) begin
      diffuse_sum <= (l4_first ? 13'd0 : diffuse_sum) + 13'(l4_diffuse);
      power_sum   <= (l4_first ? 13'd0 : power_sum) + 13'(l4_power);
    end
  end

  // weighted terms
  logic        term_done;
  logic [20:0] diffuse_term;
  logic [20:0] specular_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) term_done <= 1'b0;
    else        term_done <= sum_done;
  end

  logic term_clk;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (sum_done),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    diffuse_term  <= settings.diffuse_weight * diffuse_sum;
    specular_term <= settings.specular_weight * power_sum;
  end

  // intensity
  logic [21:0] total;
  logic [17:0] intensity;

  assign total = 22'(diffuse_term) + 22'(specular_term);
  assign intensity = 18'(settings.ambient) + 18'(total[21:4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_valid <= 1'b0;
    else        out_valid <= term_done;
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (term_done),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tag   <= finish_ticket.tag;
    out_pixel <= {intensity > 18'd65535 ? 16'hffff : intensity[15:0], finish_ticket.depth};
  end

  logic unused_inputs;
  assign unused_inputs = ^{settings, light_value[30], total[3:0]};

endmodule
