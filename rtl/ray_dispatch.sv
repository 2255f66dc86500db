module ray_dispatch
  import renderer_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  settings_t             settings,

  input  logic                  setup_valid,
  output logic                  setup_ready,
  input  logic                  setup_miss,
  input  logic [1:0]            setup_engine,
  input  dispatch_entry_t       setup_entry,

  output logic                  miss_valid,
  input  logic                  miss_ready,
  output logic [5:0]            miss_tag,

  output logic [ENGINES-1:0]    ray_valid,
  input  logic [ENGINES-1:0]    ray_ready,
  output logic [ENGINES-1:0][161:0] ray_data
);

  logic [ENGINES-1:0] full;
  logic [ENGINES-1:0] push;
  logic               is_ray;

  // route the setup output
  assign is_ray = setup_entry.kind == KIND_RAY;

  always_comb begin
    if (!is_ray)         setup_ready = !(|full);
    else if (setup_miss) setup_ready = miss_ready;
    else                 setup_ready = !full[setup_engine];
  end

  assign miss_valid = setup_valid && is_ray && setup_miss;
  assign miss_tag   = setup_entry.tag;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign push[e] = setup_valid && setup_ready
                     && (!is_ray || (!setup_miss && setup_engine == 2'(e)));

    // one-entry queue at the centre of the strip
    dispatch_entry_t entry;
    logic            held;
    logic            pop;
    logic            stage_valid;
    logic [161:0]    packet;
    logic [161:0]    stage_packet;

    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) entry <= setup_entry;

    assign full[e] = held;
    assign pop = held && !stage_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)       held <= 1'b0;
      else if (push[e]) held <= 1'b1;
      else if (pop)     held <= 1'b0;
    end

    // stage above the engine
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)                             stage_valid <= 1'b0;
      else if (pop)                           stage_valid <= 1'b1;
      else if (stage_valid && ray_ready[e])   stage_valid <= 1'b0;
    end

    logic stage_clk;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (pop),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    // The packet is formed from the queue entry as it enters the stage, so
    // the stage register drives the partition pins with no logic between.
    // Configuration fields come from the live registers, which hold still
    // until every ray in the queues has left. A configuration packet waiting
    // in the stage keeps the values it entered with, and a later write to
    // any of its fields sends a packet of its own.
    always_comb begin
      packet = '0;
      packet[161:160] = entry.kind;
      unique case (entry.kind)
        KIND_CONFIG: begin
          packet[11:0] = settings.threshold;
          for (int a = 0; a < 3; a++) begin
            packet[12 + 24*a +: 24] = settings.bound_lo[a];
            packet[84 + 24*a +: 24] = settings.bound_hi[a];
          end
        end
        KIND_MARKER: packet[1:0] = entry.frame;
        default: begin
          for (int a = 0; a < 3; a++) begin
            packet[26*a +: 26]      = entry.start[a];
            packet[78 + 18*a +: 18] = settings.direction[a];
          end
          packet[141:132] = entry.samples;
          packet[151:142] = entry.first_sample;
          packet[157:152] = entry.tag;
          packet[159:158] = entry.frame;
        end
      endcase
    end

    always_ff @(posedge stage_clk) stage_packet <= packet;

    assign ray_valid[e] = stage_valid;
    assign ray_data[e]  = stage_packet;
  end

  logic unused_settings;
  assign unused_settings = ^settings;

endmodule
