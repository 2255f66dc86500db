module ray_engine
  import engine_pkg::*;
#(
  parameter int WEIGHT_WIDTH = 6
) (
  input  logic          clk_core,
  input  logic          rst_core_n,

  input  logic          fill_valid,
  input  logic          fill_header,
  input  logic [63:0]   fill_data,
  input  logic          fill_abort,
  output logic          fill_accept,
  output logic          fill_credit,
  output logic          fill_miss_valid,
  input  logic          fill_miss_ready,
  output logic [22:0]   fill_miss_data,

  input  logic          ray_valid,
  output logic          ray_ready,
  input  logic [161:0]  ray_data,

  output logic          hit_valid,
  input  logic          hit_ready,
  output logic [80:0]   hit_data,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  localparam int W = WEIGHT_WIDTH;
  localparam int REQUEST = 2 + CODE + 3 * W;

  logic clk;
  logic rst_n;

  logic reset_released;

  assign clk = clk_core;

  // reset release, asserted asynchronously
  sync_cell u_reset_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (reset_released)
  );

  // scan mode bypasses the synchronizer so the tester controls reset
  assign rst_n = scan_mode ? rst_core_n : reset_released;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // port registers
  logic          fill_valid_q;
  logic          fill_header_q;
  logic [63:0]   fill_data_q;
  logic          fill_abort_q;
  logic          ray_valid_q;
  logic [161:0]  ray_data_q;
  logic          ray_ready_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid_q   <= 1'b0;
      fill_header_q  <= 1'b0;
      fill_data_q    <= '0;
      fill_abort_q   <= 1'b0;
      ray_valid_q    <= 1'b0;
      ray_data_q     <= '0;
      ray_ready_sent <= 1'b0;
    end else begin
      fill_valid_q   <= fill_valid;
      fill_header_q  <= fill_header;
      fill_data_q    <= fill_data;
      fill_abort_q   <= fill_abort;
      ray_valid_q    <= ray_valid;
      ray_data_q     <= ray_data;
      ray_ready_sent <= ray_ready;
    end
  end

  // one packet waits here while the marcher prepares the previous ray
  logic          queue_valid;
  logic [161:0]  head;
  logic          queue_push;
  logic          queue_pop;
  logic          queue_clk;
  logic          head_valid;

  assign queue_push = ray_valid_q && ray_ready_sent;
  assign head_valid = queue_valid;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) head <= '0;
    else        head <= ray_data_q;
  end

  // ready is a register, so it is raised only when the queue is empty and no
  // packet can still arrive from the previous ready cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      ray_ready   <= 1'b0;
    end else begin
      queue_valid <= queue_push || (queue_valid && !queue_pop);
      ray_ready   <= !queue_push && (!queue_valid || queue_pop) && !ray_ready;
    end
  end

  // packet kinds
  logic          marcher_idle;
  logic          detector_idle;
  logic          gradient_idle;
  logic          drained;
  logic          ray_take;
  logic          config_apply;
  logic          marker_apply;
  logic          config_clk;
  logic [7:0]    frame;
  logic [11:0]   threshold;
  logic [2:0][23:0] bound_low;
  logic [2:0][23:0] bound_high;

  assign drained      = marcher_idle && detector_idle && gradient_idle;
  assign config_apply = head_valid && head[161:160] == 2'd1 && drained;
  assign marker_apply = head_valid && head[161:160] == 2'd2 && drained;
  assign queue_pop    = ray_take || config_apply || marker_apply || (head_valid && head[161:160] == 2'd3);

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_apply),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold  <= '0;
      bound_low  <= '0;
      bound_high <= '0;
    end else begin
      threshold  <= head[11:0];
      bound_low  <= head[83:12];
      bound_high <= head[155:84];
    end
  end

  // frame count since reset. Fill headers and miss reports carry all eight
  // bits, so that a late header is told from one of the next frame. Tags,
  // lookups and packets use the low two, because only the current and the
  // next frame are ever resident.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)            frame <= '0;
    else if (marker_apply) frame <= frame + 8'd1;
  end

  // units
  logic                        load_lookup;
  logic [16:0]                 load_key;
  logic                        step_lookup;
  logic [16:0]                 step_key;
  logic                        retry_lookup;
  logic [16:0]                 retry_key;
  logic [2:0]                  lookup_hit;
  logic [2:0][1:0]             lookup_slot;
  logic                        fill_done;
  logic [SLOTS-1:0]            pins;
  logic                        lookups_outstanding;
  logic [CONTEXTS-1:0]         report_due;
  logic [CONTEXTS-1:0][16:0]   report_key;
  logic [CONTEXTS-1:0]         report_taken;
  logic [SLOTS-1:0]            tag_valid;
  logic [SLOTS-1:0][14:0]      tag_coordinate;
  logic                        fill_start;
  logic                        filling;
  logic [1:0]                  fill_slot;
  logic                        fill_complete;
  logic                        fill_discard;

  logic [2:0]                  phase;
  logic [1:0]                  midpoint_ready;
  logic [1:0]                  slot_claim;
  logic [1:0]                  gradient_ready;
  logic                        gradient_soon;
  logic                        gradient_order;
  logic [1:0][REQUEST-1:0]     slot_request;
  logic [1:0]                  slot_select;
  logic [1:0][1:0][PARTS+1:0]  slot_parts;
  logic [1:0][1:0]             slot_straddle;
  logic [1:0][3:0]             slot_id;
  logic [1:0]                  midpoint_issue;
  logic [1:0]                  gradient_issue;
  logic                        write_ready;
  logic                        write_issue;
  logic                        bank_request;
  logic [3:0][8:0]             read_address;
  logic                        read_issue;
  logic [REQUEST-1:0]          read_request;
  logic [1:0]                  read_kind;
  logic [3:0]                  read_id;

  logic                        s2_valid;
  logic [1:0]                  s2_kind;
  logic [3:0]                  s2_id;
  logic [2:0][W-1:0]           s2_weight;
  logic [7:0][7:0]             s2_voxel;
  logic                        s2_x_odd;
  logic                        s2_y_odd;
  logic                        s4_valid;
  logic [1:0]                  s4_kind;
  logic [3:0]                  s4_id;
  logic [12:0]                 s4_margin;
  logic                        s4_above;

  logic                        s5_valid;
  logic [1:0]                  s5_kind;
  logic [2:0]                  s5_id;
  logic                        s5_above;

  logic                        crossing_valid;
  logic [2:0]                  crossing_context;
  logic [2:0]                  read_context;
  logic [2:0][27:0]            context_unclamped;
  logic [2:0][17:0]            context_direction;
  logic [10:0]                 context_depth_index;
  logic                        context_first;
  logic [1:0]                  context_slot;
  logic [5:0]                  context_tag;
  logic [7:0]                  context_wait;
  logic                        allocate_valid;
  logic [2:0]                  allocate_context;
  logic                        release_valid;
  logic [2:0]                  release_context;

  logic [1:0][5:0]             record_tag;
  logic [1:0][15:0]            record_depth;
  logic [1:0][3:0]             record_iteration;
  logic [1:0][6:0]             record_extra;
  logic [1:0][7:0]             record_wait;
  logic [1:0]                  record_done;
  logic                        miss_valid;
  logic [5:0]                  miss_tag;
  logic                        miss_accept;

  // compare result, registered before it steers contexts and slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_kind  <= '0;
      s5_id    <= '0;
      s5_above <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_kind  <= s4_kind;
      s5_id    <= s4_id[2:0];
      s5_above <= s4_above;
    end
  end

  ray_marcher #(
    .WEIGHT_WIDTH (W)
  ) u_ray_marcher (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .bound_low           (bound_low),
    .bound_high          (bound_high),
    .ray_valid           (head_valid && head[161:160] == 2'd0),
    .ray_data            (head[159:0]),
    .ray_take            (ray_take),
    .idle                (marcher_idle),
    .load_lookup         (load_lookup),
    .load_key            (load_key),
    .load_hit            (lookup_hit[0]),
    .load_slot           (lookup_slot[0]),
    .step_lookup         (step_lookup),
    .step_key            (step_key),
    .step_hit            (lookup_hit[1]),
    .step_slot           (lookup_slot[1]),
    .retry_lookup        (retry_lookup),
    .retry_key           (retry_key),
    .retry_hit           (lookup_hit[2]),
    .retry_slot          (lookup_slot[2]),
    .fill_done           (fill_done),
    .fill_abort          (fill_abort_q),
    .pins                (pins),
    .lookups_outstanding (lookups_outstanding),
    .report_due          (report_due),
    .report_key          (report_key),
    .report_taken        (report_taken),
    .phase               (phase),
    .midpoint_ready      (midpoint_ready),
    .slot_claim          (slot_claim),
    .gradient_ready      (gradient_ready),
    .gradient_soon       (gradient_soon),
    .gradient_order      (gradient_order),
    .slot_request        (slot_request),
    .slot_select         (slot_select),
    .slot_parts          (slot_parts),
    .slot_straddle       (slot_straddle),
    .slot_id             (slot_id),
    .midpoint_issue      (midpoint_issue),
    .gradient_issue      (gradient_issue),
    .write_ready         (write_ready),
    .write_issue         (write_issue),
    .bank_request        (bank_request),
    .read_address        (read_address),
    .read_issue          (read_issue),
    .read_request        (read_request),
    .read_kind           (read_kind),
    .read_id             (read_id),
    .result_valid        (s5_valid),
    .result_kind         (s5_kind),
    .result_context      (s5_id[2:0]),
    .result_above        (s5_above),
    .crossing_valid      (crossing_valid),
    .crossing_context    (crossing_context),
    .read_context        (read_context),
    .context_unclamped   (context_unclamped),
    .context_direction   (context_direction),
    .context_depth_index (context_depth_index),
    .context_first       (context_first),
    .context_slot        (context_slot),
    .context_tag         (context_tag),
    .context_wait        (context_wait),
    .allocate_valid      (allocate_valid),
    .allocate_context    (allocate_context),
    .release_valid       (release_valid),
    .release_context     (release_context),
    .miss_valid          (miss_valid),
    .miss_tag            (miss_tag),
    .miss_accept         (miss_accept)
  );

  brick_tags u_brick_tags (
    .clk                 (clk),
    .rst_n               (rst_n),
    .header_valid        (fill_valid_q && fill_header_q && !fill_abort_q),
    .header_slot         (fill_data_q[59:58]),
    .header_key          ({fill_data_q[57:50], fill_data_q[14:0]}),
    .abort               (fill_abort_q),
    .fill_accept         (fill_accept),
    .fill_start          (fill_start),
    .filling             (filling),
    .fill_slot           (fill_slot),
    .fill_discard        (fill_discard),
    .fill_complete       (fill_complete),
    .fill_done           (fill_done),
    .frame               (frame),
    .marker_apply        (marker_apply),
    .marker_frame        (head[1:0]),
    .pins                (pins),
    .lookups_outstanding (lookups_outstanding),
    .tag_valid           (tag_valid),
    .tag_coordinate      (tag_coordinate),
    .lookup_valid        ({retry_lookup, step_lookup, load_lookup}),
    .lookup_key          ({retry_key, step_key, load_key}),
    .lookup_hit          (lookup_hit),
    .lookup_slot         (lookup_slot),
    .report_due          (report_due),
    .report_key          (report_key),
    .report_taken        (report_taken),
    .fill_miss_valid     (fill_miss_valid),
    .fill_miss_data      (fill_miss_data),
    .fill_miss_ready     (fill_miss_ready)
  );

  brick_cache #(
    .WEIGHT_WIDTH (W)
  ) u_brick_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fill_start    (fill_start),
    .filling       (filling),
    .fill_slot     (fill_slot),
    .discard       (fill_discard),
    .word_valid    (fill_valid_q && !fill_header_q && !fill_abort_q),
    .word_data     (fill_data_q),
    .abort         (fill_abort_q),
    .write_ready   (write_ready),
    .write_issue   (write_issue),
    .credit        (fill_credit),
    .fill_complete (fill_complete),
    .bank_request  (bank_request),
    .read_address  (read_address),
    .read_issue    (read_issue),
    .read_request  (read_request),
    .read_kind     (read_kind),
    .read_id       (read_id),
    .tag_valid     (tag_valid),
    .s2_valid      (s2_valid),
    .s2_kind       (s2_kind),
    .s2_id         (s2_id),
    .s2_weight     (s2_weight),
    .s2_voxel      (s2_voxel),
    .s2_x_odd      (s2_x_odd),
    .s2_y_odd      (s2_y_odd)
  );

  trilinear_interpolator #(
    .WEIGHT_WIDTH (W)
  ) u_trilinear_interpolator (
    .clk       (clk),
    .rst_n     (rst_n),
    .threshold (threshold),
    .s2_valid  (s2_valid),
    .s2_kind   (s2_kind),
    .s2_id     (s2_id),
    .s2_weight (s2_weight),
    .s2_voxel  (s2_voxel),
    .s2_x_odd  (s2_x_odd),
    .s2_y_odd  (s2_y_odd),
    .s4_valid  (s4_valid),
    .s4_kind   (s4_kind),
    .s4_id     (s4_id),
    .s4_margin (s4_margin),
    .s4_above  (s4_above)
  );

  threshold_detector #(
    .WEIGHT_WIDTH (W)
  ) u_threshold_detector (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .phase               (phase),
    .bound_low           (bound_low),
    .bound_high          (bound_high),
    .tag_coordinate      (tag_coordinate),
    .crossing_valid      (crossing_valid),
    .crossing_context    (crossing_context),
    .read_context        (read_context),
    .context_unclamped   (context_unclamped),
    .context_direction   (context_direction),
    .context_depth_index (context_depth_index),
    .context_first       (context_first),
    .context_slot        (context_slot),
    .context_tag         (context_tag),
    .context_wait        (context_wait),
    .allocate_valid      (allocate_valid),
    .allocate_context    (allocate_context),
    .release_valid       (release_valid),
    .release_context     (release_context),
    .midpoint_ready      (midpoint_ready),
    .slot_claim          (slot_claim),
    .gradient_ready      (gradient_ready),
    .gradient_soon       (gradient_soon),
    .gradient_order      (gradient_order),
    .slot_request        (slot_request),
    .slot_select         (slot_select),
    .slot_parts          (slot_parts),
    .slot_straddle       (slot_straddle),
    .slot_id             (slot_id),
    .midpoint_issue      (midpoint_issue),
    .gradient_issue      (gradient_issue),
    .result_valid        (s5_valid),
    .result_kind         (s5_kind),
    .result_slot         (s5_id[0]),
    .result_above        (s5_above),
    .record_tag          (record_tag),
    .record_depth        (record_depth),
    .record_iteration    (record_iteration),
    .record_extra        (record_extra),
    .record_wait         (record_wait),
    .record_done         (record_done),
    .idle                (detector_idle)
  );

  gradient_unit u_gradient_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .result_valid     (s4_valid),
    .result_kind      (s4_kind),
    .result_id        (s4_id),
    .result_margin    (s4_margin),
    .record_tag       (record_tag),
    .record_depth     (record_depth),
    .record_iteration (record_iteration),
    .record_extra     (record_extra),
    .record_wait      (record_wait),
    .record_done      (record_done),
    .miss_valid       (miss_valid),
    .miss_tag         (miss_tag),
    .miss_accept      (miss_accept),
    .hit_valid        (hit_valid),
    .hit_data         (hit_data),
    .hit_ready        (hit_ready),
    .idle             (gradient_idle)
  );

endmodule
