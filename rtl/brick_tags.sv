module brick_tags
  import engine_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // fill headers
  input  logic                           header_valid,
  input  logic [1:0]                     header_slot,
  input  logic [22:0]                    header_key,
  input  logic                           abort,
  output logic                           fill_accept,
  output logic                           fill_start,
  output logic                           filling,
  output logic [1:0]                     fill_slot,
  output logic                           fill_discard,
  input  logic                           fill_complete,
  output logic                           fill_done,

  // frames
  input  logic [7:0]                     frame,
  input  logic                           marker_apply,
  input  logic [1:0]                     marker_frame,

  // residency
  input  logic [SLOTS-1:0]               pins,
  input  logic                           lookups_outstanding,
  output logic [SLOTS-1:0]               tag_valid,
  output logic [SLOTS-1:0][14:0]         tag_coordinate,

  // lookups, keys are {frame, z, y, x}
  input  logic [2:0]                     lookup_valid,
  input  logic [2:0][16:0]               lookup_key,
  output logic [2:0]                     lookup_hit,
  output logic [2:0][1:0]                lookup_slot,

  // miss reports
  input  logic [CONTEXTS-1:0]            report_due,
  input  logic [CONTEXTS-1:0][16:0]      report_key,
  output logic [CONTEXTS-1:0]            report_taken,
  output logic                           fill_miss_valid,
  output logic [22:0]                    fill_miss_data,
  input  logic                           fill_miss_ready
);

  logic [SLOTS-1:0][1:0]  tag_frame;
  logic                   pending;
  logic [1:0]             pending_slot;
  logic [22:0]            pending_key;
  logic [16:0]            fill_key;
  logic                   fill_stale;
  logic [7:0]             frame_distance;
  logic                   frame_ok;
  logic                   frame_left;
  logic                   header_waiting;
  logic [SLOTS-1:0]       slot_open;
  logic                   apply;

  // lookups
  // A slot whose header waits answers every lookup as a miss. Its pins then
  // drain and no new one is taken, so new rays can't hold the header off.
  assign frame_distance = pending_key[22:15] - frame;
  assign frame_ok       = frame_distance <= 8'd1;
  assign frame_left     = frame_distance > 8'd2;
  assign header_waiting = pending && frame_ok;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      slot_open[s] = tag_valid[s] && !(header_waiting && pending_slot == 2'(s));
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      lookup_hit[p]  = 1'b0;
      lookup_slot[p] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (lookup_valid[p] && slot_open[s] && {tag_frame[s], tag_coordinate[s]} == lookup_key[p]) begin
          lookup_hit[p]  = 1'b1;
          lookup_slot[p] = 2'(s);
        end
      end
    end
  end

  // header apply
  // A header two frames ahead waits for the marker. A header of any other
  // frame but the current or the next is late, and is taken at once with its
  // words discarded, so brick fetch never waits on it.
  assign apply = pending && !filling && !fill_complete && !abort && !marker_apply &&
                 (frame_left || (header_waiting && !pins[pending_slot] && !lookups_outstanding));

  assign fill_start = apply;
  assign fill_done  = fill_complete && !fill_discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid      <= '0;
      tag_frame      <= '0;
      tag_coordinate <= '0;
      pending        <= 1'b0;
      pending_slot   <= '0;
      pending_key    <= '0;
      filling        <= 1'b0;
      fill_slot      <= '0;
      fill_discard   <= 1'b0;
      fill_key       <= '0;
      fill_stale     <= 1'b0;
      fill_accept    <= 1'b0;
    end else begin
      fill_accept <= apply;

      if (header_valid) begin
        pending      <= 1'b1;
        pending_slot <= header_slot;
        pending_key  <= header_key;
      end else if (apply) begin
        pending <= 1'b0;
      end

      if (apply) begin
        if (frame_ok) tag_valid[pending_slot] <= 1'b0;
        filling      <= 1'b1;
        fill_slot    <= pending_slot;
        fill_discard <= frame_left;
        fill_key     <= pending_key[16:0];
        fill_stale   <= 1'b0;
      end

      if (fill_complete && filling) begin
        if (!fill_discard) begin
          tag_valid[fill_slot]      <= !fill_stale;
          tag_frame[fill_slot]      <= fill_key[16:15];
          tag_coordinate[fill_slot] <= fill_key[14:0];
        end
        filling <= 1'b0;
      end

      if (marker_apply) begin
        for (int s = 0; s < SLOTS; s++)
          if (tag_frame[s] != marker_frame) tag_valid[s] <= 1'b0;
        if (fill_key[16:15] != marker_frame) fill_stale <= 1'b1;
      end

      if (abort) begin
        pending <= 1'b0;
        filling <= 1'b0;
      end
    end
  end

  // miss reports
  // the next report is picked without the ready input, which arrives late
  // from the top, so ready only loads the output register and takes the pick
  logic [CONTEXTS-1:0] report_pick;
  logic                report_any;
  logic [16:0]         report_next;
  logic                report_load;

  always_comb begin
    logic found;
    report_pick = '0;
    report_next = '0;
    found = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!found && report_due[c]) begin
        found = 1'b1;
        report_pick[c] = 1'b1;
        report_next = report_key[c];
      end
    end
  end

  assign report_any   = |report_due;
  assign report_load  = !fill_miss_valid || fill_miss_ready;
  assign report_taken = report_load ? report_pick : '0;

  // the ready input gates the output register directly, so a report is held
  // until the cycle in which it is transferred.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_miss_valid <= 1'b0;
      fill_miss_data  <= '0;
    end else if (report_load) begin
      fill_miss_valid <= report_any;
      if (report_any) fill_miss_data <= {frame, report_next[14:0]};
    end
  end

  // checks
  // they start at the first reset seen, because a reset input already low at
  // time zero gives no edge in simulation
  logic checks_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) checks_armed <= 1'b1;
    else        checks_armed <= checks_armed;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && marker_apply)
      assert (marker_frame == 2'(frame + 8'd1))
        else $error("marker for frame %0d while the frame count is %0d", marker_frame, frame);
    if (rst_n && checks_armed && report_load && report_any)
      assert (report_next[16:15] == frame[1:0])
        else $error("miss report of frame %0d while the frame count is %0d", report_next[16:15], frame);
  end

endmodule
