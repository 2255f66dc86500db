module renderer
  import renderer_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_mem,
  input  logic        rst_core_n,
  input  logic        rst_mem_n,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [63:0] fill_data,

  output logic        fill_miss_valid,
  input  logic        fill_miss_ready,
  output logic [24:0] fill_miss_data,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [31:0] pix_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // resets
  logic core_reset_n;
  logic mem_reset_n;
  logic core_released;
  logic mem_released;
  logic core_active;
  logic mem_active;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_reset_n),
    .released   (core_released)
  );

  reset_sync u_mem_reset (
    .clk        (clk_mem),
    .rst_n      (rst_mem_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (mem_reset_n),
    .released   (mem_released)
  );

  // each side's reset state seen in the other clock
  sync_cell u_core_active (
    .clk   (clk_mem),
    .rst_n (mem_reset_n),
    .d     (core_released),
    .q     (core_active)
  );

  sync_cell u_mem_active (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (mem_released),
    .q     (mem_active)
  );

  // miss report side, asserted with either reset and released on clk_mem
  // once both sides are out of reset. Scan mode keeps core_released off the
  // reset pin so that the tester controls it through rst_mem_n alone.
  logic report_released;
  logic report_reset_n;

  sync_cell u_report_reset (
    .clk   (clk_mem),
    .rst_n (mem_reset_n && (core_released || scan_mode)),
    .d     (1'b1),
    .q     (report_released)
  );

  assign report_reset_n = scan_mode ? rst_mem_n : report_released;

  // engine resets, one stage above each engine. The stages are equal, and
  // keep stops synthesis from merging them into one register far from three
  // of the engines.
  (* keep *) logic [ENGINES-1:0] engine_reset_q;
  logic [ENGINES-1:0] engine_reset_n;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_reset
    always_ff @(posedge clk_core or negedge core_reset_n) begin
      if (!core_reset_n) engine_reset_q[e] <= 1'b0;
      else               engine_reset_q[e] <= 1'b1;
    end

    assign engine_reset_n[e] = scan_mode ? rst_core_n : engine_reset_q[e];
  end

  // command decoder
  settings_t   settings;
  logic        light_write;
  logic [4:0]  light_address;
  logic [31:0] light_value;
  logic        item_valid;
  logic        item_ready;
  logic [1:0]  item_kind;
  logic [9:0]  item_x;
  logic [9:0]  item_y;
  logic [5:0]  item_tag;
  logic [1:0]  item_frame;
  logic        status_valid;
  logic        status_ready;
  logic [5:0]  status_tag;
  logic [3:0]  status_register;
  logic        status_clear;
  logic        result_write;
  logic        retire;

  command_decoder u_decoder (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .settings        (settings),
    .light_write     (light_write),
    .light_address   (light_address),
    .light_value     (light_value),
    .item_valid      (item_valid),
    .item_ready      (item_ready),
    .item_kind       (item_kind),
    .item_x          (item_x),
    .item_y          (item_y),
    .item_tag        (item_tag),
    .item_frame      (item_frame),
    .status_valid    (status_valid),
    .status_ready    (status_ready),
    .status_tag      (status_tag),
    .status_register (status_register),
    .status_clear    (status_clear),
    .result_write    (result_write),
    .retire          (retire)
  );

  // ray setup
  logic            setup_valid;
  logic            setup_ready;
  logic            setup_miss;
  logic [1:0]      setup_engine;
  dispatch_entry_t setup_entry;

  ray_setup u_setup (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .settings   (settings),
    .item_valid (item_valid),
    .item_ready (item_ready),
    .item_kind  (item_kind),
    .item_x     (item_x),
    .item_y     (item_y),
    .item_tag   (item_tag),
    .item_frame (item_frame),
    .out_valid  (setup_valid),
    .out_ready  (setup_ready),
    .out_miss   (setup_miss),
    .out_engine (setup_engine),
    .out_entry  (setup_entry)
  );

  // ray dispatch
  logic                     setup_miss_valid;
  logic                     setup_miss_ready;
  logic [5:0]               setup_miss_tag;
  logic [ENGINES-1:0]       ray_valid;
  logic [ENGINES-1:0]       ray_ready;
  logic [ENGINES-1:0][161:0] ray_data;

  ray_dispatch u_dispatch (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .settings     (settings),
    .setup_valid  (setup_valid),
    .setup_ready  (setup_ready),
    .setup_miss   (setup_miss),
    .setup_engine (setup_engine),
    .setup_entry  (setup_entry),
    .miss_valid   (setup_miss_valid),
    .miss_ready   (setup_miss_ready),
    .miss_tag     (setup_miss_tag),
    .ray_valid    (ray_valid),
    .ray_ready    (ray_ready),
    .ray_data     (ray_data)
  );

  // fill staging and brick fetch
  logic                     word_valid;
  logic                     word_ready;
  logic [63:0]              word_data;
  logic [ENGINES-1:0]       engine_fill_valid;
  logic [ENGINES-1:0]       engine_fill_header;
  logic [ENGINES-1:0][63:0] engine_fill_data;
  logic [ENGINES-1:0]       engine_fill_abort;
  logic [ENGINES-1:0]       engine_fill_accept;
  logic [ENGINES-1:0]       engine_fill_credit;

  fill_staging u_staging (
    .clk_mem     (clk_mem),
    .rst_mem_n   (mem_reset_n),
    .core_active (core_active),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .mem_active  (mem_active),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data)
  );

  brick_fetch u_fetch (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .mem_active  (mem_active),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data),
    .fill_valid  (engine_fill_valid),
    .fill_header (engine_fill_header),
    .fill_data   (engine_fill_data),
    .fill_abort  (engine_fill_abort),
    .fill_accept (engine_fill_accept),
    .fill_credit (engine_fill_credit)
  );

  // miss reports
  logic [ENGINES-1:0]       engine_miss_valid;
  logic [ENGINES-1:0]       engine_miss_ready;
  logic [ENGINES-1:0][22:0] engine_miss_data;

  miss_report u_miss (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .mem_active      (mem_active),
    .scan_en         (scan_en),
    .engine_valid    (engine_miss_valid),
    .engine_ready    (engine_miss_ready),
    .engine_data     (engine_miss_data),
    .clk_mem         (clk_mem),
    .rst_report_n    (report_reset_n),
    .fill_miss_valid (fill_miss_valid),
    .fill_miss_ready (fill_miss_ready),
    .fill_miss_data  (fill_miss_data)
  );

  // hit gather
  logic [ENGINES-1:0]       hit_valid;
  logic [ENGINES-1:0]       hit_ready;
  logic [ENGINES-1:0][80:0] hit_data;
  logic                     gather_valid;
  logic                     shade_ready;
  logic                     gather_miss_ready;
  logic                     gather_hit;
  logic [5:0]               gather_tag;
  logic [15:0]              gather_depth;
  logic [2:0][12:0]         gather_gradient;
  logic                     status_cleared;
  logic [3:0][31:0]         status;

  hit_gather u_gather (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .hit_valid    (hit_valid),
    .hit_ready    (hit_ready),
    .hit_data     (hit_data),
    .out_valid    (gather_valid),
    .shade_ready  (shade_ready),
    .miss_ready   (gather_miss_ready),
    .out_hit      (gather_hit),
    .out_tag      (gather_tag),
    .out_depth    (gather_depth),
    .out_gradient (gather_gradient),
    .status_clear (status_cleared),
    .status       (status)
  );

  // shading
  logic        shade_valid;
  logic [5:0]  shade_tag;
  logic [31:0] shade_pixel;

  shading_unit u_shading (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .settings      (settings),
    .light_write   (light_write),
    .light_address (light_address),
    .light_value   (light_value),
    .in_valid      (gather_valid && gather_hit),
    .in_ready      (shade_ready),
    .in_tag        (gather_tag),
    .in_depth      (gather_depth),
    .in_gradient   (gather_gradient),
    .out_valid     (shade_valid),
    .out_tag       (shade_tag),
    .out_pixel     (shade_pixel)
  );

  // pixel packer
  pixel_packer u_packer (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .settings          (settings),
    .shade_valid       (shade_valid),
    .shade_tag         (shade_tag),
    .shade_pixel       (shade_pixel),
    .status_valid      (status_valid),
    .status_ready      (status_ready),
    .status_tag        (status_tag),
    .status_register   (status_register),
    .status_clear      (status_clear),
    .status            (status),
    .status_cleared    (status_cleared),
    .setup_miss_valid  (setup_miss_valid),
    .setup_miss_ready  (setup_miss_ready),
    .setup_miss_tag    (setup_miss_tag),
    .gather_miss_valid (gather_valid && !gather_hit),
    .gather_miss_ready (gather_miss_ready),
    .gather_miss_tag   (gather_tag),
    .result_write      (result_write),
    .retire            (retire),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_data          (pix_data)
  );

  // engines, west to east
  ray_engine engine_0 (
    .clk_core        (clk_core),
    .rst_core_n      (engine_reset_n[0]),
    .fill_valid      (engine_fill_valid[0]),
    .fill_header     (engine_fill_header[0]),
    .fill_data       (engine_fill_data[0]),
    .fill_abort      (engine_fill_abort[0]),
    .fill_accept     (engine_fill_accept[0]),
    .fill_credit     (engine_fill_credit[0]),
    .fill_miss_valid (engine_miss_valid[0]),
    .fill_miss_ready (engine_miss_ready[0]),
    .fill_miss_data  (engine_miss_data[0]),
    .ray_valid       (ray_valid[0]),
    .ray_ready       (ray_ready[0]),
    .ray_data        (ray_data[0]),
    .hit_valid       (hit_valid[0]),
    .hit_ready       (hit_ready[0]),
    .hit_data        (hit_data[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  ray_engine engine_1 (
    .clk_core        (clk_core),
    .rst_core_n      (engine_reset_n[1]),
    .fill_valid      (engine_fill_valid[1]),
    .fill_header     (engine_fill_header[1]),
    .fill_data       (engine_fill_data[1]),
    .fill_abort      (engine_fill_abort[1]),
    .fill_accept     (engine_fill_accept[1]),
    .fill_credit     (engine_fill_credit[1]),
    .fill_miss_valid (engine_miss_valid[1]),
    .fill_miss_ready (engine_miss_ready[1]),
    .fill_miss_data  (engine_miss_data[1]),
    .ray_valid       (ray_valid[1]),
    .ray_ready       (ray_ready[1]),
    .ray_data        (ray_data[1]),
    .hit_valid       (hit_valid[1]),
    .hit_ready       (hit_ready[1]),
    .hit_data        (hit_data[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  ray_engine engine_2 (
    .clk_core        (clk_core),
    .rst_core_n      (engine_reset_n[2]),
    .fill_valid      (engine_fill_valid[2]),
    .fill_header     (engine_fill_header[2]),
    .fill_data       (engine_fill_data[2]),
    .fill_abort      (engine_fill_abort[2]),
    .fill_accept     (engine_fill_accept[2]),
    .fill_credit     (engine_fill_credit[2]),
    .fill_miss_valid (engine_miss_valid[2]),
    .fill_miss_ready (engine_miss_ready[2]),
    .fill_miss_data  (engine_miss_data[2]),
    .ray_valid       (ray_valid[2]),
    .ray_ready       (ray_ready[2]),
    .ray_data        (ray_data[2]),
    .hit_valid       (hit_valid[2]),
    .hit_ready       (hit_ready[2]),
    .hit_data        (hit_data[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  ray_engine engine_3 (
    .clk_core        (clk_core),
    .rst_core_n      (engine_reset_n[3]),
    .fill_valid      (engine_fill_valid[3]),
    .fill_header     (engine_fill_header[3]),
    .fill_data       (engine_fill_data[3]),
    .fill_abort      (engine_fill_abort[3]),
    .fill_accept     (engine_fill_accept[3]),
    .fill_credit     (engine_fill_credit[3]),
    .fill_miss_valid (engine_miss_valid[3]),
    .fill_miss_ready (engine_miss_ready[3]),
    .fill_miss_data  (engine_miss_data[3]),
    .ray_valid       (ray_valid[3]),
    .ray_ready       (ray_ready[3]),
    .ray_data        (ray_data[3]),
    .hit_valid       (hit_valid[3]),
    .hit_ready       (hit_ready[3]),
    .hit_data        (hit_data[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[7:0] = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[7:0];

endmodule
