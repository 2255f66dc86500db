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

  // the checks in this unit start at the first reset that it sees. A reset
  // input that is already low at time zero gives no edge in simulation, so
  // the registers can keep their random start values up to the first clock
  // edge, which no reset in hardware allows.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) checks_armed <= 1'b1;
    else        checks_armed <= checks_armed;
  end

  typedef struct packed {
    logic [5:0]  tag;
    logic [15:0] depth;
  } ticket_t;

  // normal, one multiplier for the squares and for g times RSQ
  logic             busy;
  logic [2:0]       count;
  logic             finishing;
  logic             stall;
  logic             hold_valid;
  logic             take;
  logic             accept;
  ticket_t          ticket;
  ticket_t          normal_ticket;
  logic [2:0][12:0] gradient;
  logic             zero;
  logic             normal_zero;

  // the last axis is clamped in the cycle after count 7, while the next hit
  // may already be at count 0, so everything here waits for the hold register.
  // The stall reaches every register of the normal, so it is a flop, set from
  // the next values of finishing, hold_valid and lighting_free.
  logic lighting_free;
  logic finishing_next;
  logic hold_valid_next;
  logic lighting_free_next;

  assign in_ready = !stall && (!busy || count == 3'd7);
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      count     <= '0;
      finishing <= 1'b0;
    end else if (!stall) begin
      finishing <= busy && count == 3'd7;
      if (accept) begin
        busy  <= 1'b1;
        count <= '0;
      end else if (busy) begin
        busy  <= count != 3'd7;
        count <= count + 3'd1;
      end
    end
  end

  logic in_clk;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    ticket   <= '{tag: in_tag, depth: in_depth};
    gradient <= in_gradient;
    zero     <= in_gradient == '0;
  end

  always_ff @(posedge clk) begin
    if (!stall && busy && count == 3'd7) begin
      normal_ticket <= ticket;
      normal_zero   <= zero;
    end
  end

  // squares at counts 0 to 2, g times RSQ at counts 5 to 7, with the
  // operands loaded one cycle ahead
  logic signed [12:0] factor_a;
  logic signed [14:0] factor_b;
  logic signed [26:0] product;
  logic [25:0]        length;
  logic [4:0]         right_shift;
  logic [3:0]         length_shift;
  logic [25:0]        scaled;
  logic [13:0]        root;
  logic               multiply;

  assign multiply = busy && count != 3'd3 && count != 3'd4;

  // even shift that brings the length to 2^24 .. 2^26
  always_comb begin
    length_shift = 4'd12;
    for (int k = 12; k >= 0; k--)
      if (length >= 26'(1) << (24 - 2 * k)) length_shift = 4'(k);
    scaled = length << (2 * length_shift);
  end

  rsqrt_table u_table (
    .index (scaled[25:18]),
    .value (root)
  );

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (accept) begin
        factor_a <= in_gradient[0];
        factor_b <= 15'($signed(in_gradient[0]));
      end else if (busy && count <= 3'd1) begin
        factor_a <= gradient[count[1:0] + 2'd1];
        factor_b <= 15'($signed(gradient[count[1:0] + 2'd1]));
      end else if (busy && count == 3'd4) begin
        factor_a <= gradient[0];
        factor_b <= $signed({1'b0, root});
      end else if (busy && (count == 3'd5 || count == 3'd6)) begin
        factor_a <= gradient[2'(count - 3'd4)];
      end

      if (multiply) product <= 27'(factor_a * factor_b);
      if (busy && count == 3'd1) length <= 26'(product);
      if (busy && (count == 3'd2 || count == 3'd3)) length <= length + 26'(product);
      if (busy && count == 3'd4) right_shift <= 5'd17 - 5'(length_shift);
    end
  end

  // clamp, one axis a cycle at counts 6, 7 and the finishing cycle
  logic [1:0][9:0] normal;
  logic [9:0]      clamped;
  logic            unused_scaled;

  assign unused_scaled = ^scaled[17:0];

  always_comb begin
    logic signed [26:0] scaled_axis;
    scaled_axis = product >>> right_shift;
    if (scaled_axis < -27'sd256)     clamped = 10'h300;
    else if (scaled_axis > 27'sd256) clamped = 10'h100;
    else                             clamped = scaled_axis[9:0];
  end

  always_ff @(posedge clk) begin
    if (!stall && busy && count[2:1] == 2'b11) normal[count[0]] <= clamped;
  end

  // normal waiting for the lighting loop
  ticket_t         hold_ticket;
  logic [2:0][9:0] hold_normal;
  logic            hold_load;

  assign hold_load = finishing && !stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)         hold_valid <= 1'b0;
    else if (hold_load) hold_valid <= 1'b1;
    else if (take)      hold_valid <= 1'b0;
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_ticket <= normal_ticket;
    hold_normal <= normal_zero ? settings.view : {clamped, normal[1], normal[0]};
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

  // lighting_free stands for !active || phase == 7
  assign take = hold_valid && lighting_free;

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

  always_comb begin
    finishing_next     = stall ? finishing : busy && count == 3'd7;
    hold_valid_next    = hold_load || (hold_valid && !take);
    lighting_free_next = take ? 1'b0 : active ? phase[2:1] == 2'b11 : lighting_free;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lighting_free <= 1'b1;
      stall         <= 1'b0;
    end else begin
      lighting_free <= lighting_free_next;
      stall         <= finishing_next && hold_valid_next && !lighting_free_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed)
      assert (lighting_free == (!active || phase == 3'd7) && stall == (finishing && hold_valid && !take))
        else $error("shading lighting_free or stall out of step with the lighting phase");
  end

  // the next hit reaches its last pair only after this one has left
  always_ff @(posedge clk) begin
    if (take) begin
      lit_ticket <= hold_ticket;
      lit_normal <= hold_normal;
    end
    if (active && phase == 3'd7) finish_ticket <= lit_ticket;
  end

  // the entries of the next pair are read a cycle early, so the table mux
  // stays off the products
  logic [2:0]        pair;
  logic [1:0][30:0]  pair_direction;
  logic [1:0][29:0]  pair_half;

  assign pair = take ? 3'd0 : phase + 3'd1;

  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (take || (active && phase != 3'd7)),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int k = 0; k < 2; k++) begin
      pair_direction[k] <= light_direction[{pair, 1'(k)}];
      pair_half[k]      <= light_half[{pair, 1'(k)}];
    end
  end

  // dot product terms
  logic                  l1_valid;
  logic                  l1_first;
  logic                  l1_last;
  logic [1:0]            l1_enable;
  logic [1:0][2:0][19:0] l1_diffuse;
  logic [1:0][2:0][19:0] l1_specular;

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
      l1_enable[k] <= pair_direction[k][30];
      for (int a = 0; a < 3; a++) begin
        l1_diffuse[k][a] <= $signed(lit_normal[a])
                            * $signed(pair_direction[k][10*a +: 10]);
        l1_specular[k][a] <= $signed(lit_normal[a])
                             * $signed(pair_half[k][10*a +: 10]);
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

  // a view component and a light component of -512 give 2^18, so the terms keep 20 bits
  function automatic logic [8:0] factor(input logic [2:0][19:0] term);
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

  // (v * v) >> 8 for v from 0 to 256, each cross product taken once
  function automatic logic [8:0] square(input logic [8:0] value);
    logic [15:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++)
      sum = sum + ((16'(value[i]) << (2 * i))
                   | ((value[i] ? 16'(value[7:0]) >> (i + 1) : 16'd0) << (2 * i + 2)));
    return value[8] ? 9'd256 : {1'b0, sum[15:8]};
  endfunction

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
    for (int k = 0; k < 2; k++) l3_power[k] <= square(l2_specular[k]);
  end

  // fourth power, both entries of the pair summed
  logic        l4_valid;
  logic        l4_first;
  logic        l4_last;
  logic [9:0]  l4_diffuse;
  logic [9:0]  l4_power;
  logic [1:0][8:0] power;

  always_comb begin
    for (int k = 0; k < 2; k++) power[k] = square(l3_power[k]);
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

  // weighted terms, diffuse then specular through one multiplier
  logic        specular_next;
  logic        term_done;
  logic [12:0] power_copy;
  logic [20:0] term;
  logic [20:0] diffuse_term;
  logic [20:0] specular_term;

  assign term = sum_done ? settings.diffuse_weight * diffuse_sum
                         : settings.specular_weight * power_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      specular_next <= 1'b0;
      term_done     <= 1'b0;
    end else begin
      specular_next <= sum_done;
      term_done     <= specular_next;
    end
  end

  logic term_clk;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (sum_done || specular_next),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  // the sums take the next hit's first pair in the cycle after sum_done
  always_ff @(posedge term_clk) begin
    if (sum_done) begin
      diffuse_term <= term;
      power_copy   <= power_sum;
    end else begin
      specular_term <= term;
    end
  end

  // intensity, the two terms are summed a cycle ahead of the ambient. The
  // next hit writes finish_ticket no earlier than the edge that loads the output.
  logic        total_valid;
  logic [21:0] total;
  logic [17:0] intensity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) total_valid <= 1'b0;
    else        total_valid <= term_done;
  end

  always_ff @(posedge clk) begin
    if (term_done) total <= 22'(diffuse_term) + 22'(specular_term);
  end

  assign intensity = 18'(settings.ambient) + 18'(total[21:4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_valid <= 1'b0;
    else        out_valid <= total_valid;
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (total_valid),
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
