module miss_report
  import renderer_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      mem_active,
  input  logic                      scan_en,

  input  logic [ENGINES-1:0]        engine_valid,
  output logic [ENGINES-1:0]        engine_ready,
  input  logic [ENGINES-1:0][22:0]  engine_data,

  input  logic                      clk_mem,
  input  logic                      rst_report_n,

  output logic                      fill_miss_valid,
  input  logic                      fill_miss_ready,
  output logic [24:0]               fill_miss_data
);

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  // a stage above each engine, emptied straight from the centre
  logic [ENGINES-1:0]       stage_valid;
  logic [ENGINES-1:0][22:0] stage_data;
  logic [ENGINES-1:0]       grant;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign engine_ready[e] = !stage_valid[e];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n)                             stage_valid[e] <= 1'b0;
      else if (engine_valid[e] && engine_ready[e]) stage_valid[e] <= 1'b1;
      else if (grant[e])                           stage_valid[e] <= 1'b0;
    end

    // a clock gate rather than a load enable, so that the stage register
    // takes the partition pins with no logic between
    logic stage_clk;

    clock_gate u_stage_gate (
      .clk         (clk_core),
      .enable      (engine_valid[e] && engine_ready[e]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) stage_data[e] <= engine_data[e];
  end

  // round robin into the crossing
  // the binary and Gray pointers are registers of their own: keep stops
  // synthesis from sharing their equal top bit, so that the Gray pointers
  // that cross clocks and the binary ones compare with the RTL by name
  (* keep *) logic [2:0] write_pointer;
  (* keep *) logic [2:0] write_gray;
  (* keep *) logic [2:0] read_gray;
  logic [2:0]       read_gray_sync;
  logic [2:0]       read_gray_seen;
  logic             full;
  logic [1:0]       last;
  logic [1:0]       choice;
  logic             any;
  logic [3:0][24:0] report;

  assign full = write_pointer - from_gray(read_gray_seen) == 3'd4;

  always_comb begin
    any = 1'b0;
    choice = last;
    for (int step = 1; step <= ENGINES; step++) begin
      if (!any && stage_valid[2'(last + 2'(step))]) begin
        any = 1'b1;
        choice = 2'(last + 2'(step));
      end
    end
  end

  // reports wait in their stages during a memory reset
  logic push;
  assign push = any && !full && mem_active;
  assign grant = push ? 4'(1) << choice : 4'h0;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (push && write_pointer[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [24:0] q;

    always_ff @(posedge gated_clk) q <= {choice, stage_data[choice]};
    assign report[i] = q;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      last          <= 2'd3;
    end else if (!mem_active) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 3'd1;
      write_gray    <= to_gray(write_pointer + 3'd1);
      last          <= choice;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_read_sync
    sync_cell u_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) read_gray_seen <= '0;
    else             read_gray_seen <= read_gray_sync;
  end

  // memory clock side
  // rst_report_n falls with either reset, so a core reset stops the port at
  // once rather than after its flag has crossed
  (* keep *) logic [2:0] read_pointer;
  logic [2:0] write_gray_sync;
  logic [2:0] write_gray_seen;
  logic       empty;
  logic       pop;

  for (genvar i = 0; i < 3; i++) begin : g_write_sync
    sync_cell u_sync (
      .clk   (clk_mem),
      .rst_n (rst_report_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  always_ff @(posedge clk_mem or negedge rst_report_n) begin
    if (!rst_report_n) write_gray_seen <= '0;
    else               write_gray_seen <= write_gray_sync;
  end

  assign empty = read_pointer == from_gray(write_gray_seen);
  assign pop = !empty && !fill_miss_valid;

  always_ff @(posedge clk_mem or negedge rst_report_n) begin
    if (!rst_report_n) begin
      read_pointer    <= '0;
      read_gray       <= '0;
      fill_miss_valid <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
        read_gray    <= to_gray(read_pointer + 3'd1);
      end
      if (pop)                  fill_miss_valid <= 1'b1;
      else if (fill_miss_ready) fill_miss_valid <= 1'b0;
    end
  end

  // the entry is held in core flops, its pointer has crossed already
  always_ff @(posedge clk_mem) if (pop) fill_miss_data <= report[read_pointer[1:0]];

endmodule
