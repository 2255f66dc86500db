module brick_fetch
  import renderer_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      mem_active,

  input  logic                      word_valid,
  output logic                      word_ready,
  input  logic [63:0]               word_data,

  output logic [ENGINES-1:0]        fill_valid,
  output logic [ENGINES-1:0]        fill_header,
  output logic [ENGINES-1:0][63:0]  fill_data,
  output logic [ENGINES-1:0]        fill_abort,
  input  logic [ENGINES-1:0]        fill_accept,
  input  logic [ENGINES-1:0]        fill_credit
);

  typedef enum logic [1:0] {
    WAIT_HEADER,
    WAIT_ACCEPT,
    SEND_DATA
  } phase_t;

  // kept in its own encoding, so that the netlist's state register is the
  // RTL's and can be compared with it register by register
  (* fsm_encoding = "none" *) phase_t phase;
  logic [3:0]         mask;
  logic [3:0]         accepted;
  logic [8:0]         word_index;
  logic [3:0][1:0]    credit;
  logic [2:0]         abort_count;
  logic               aborting;
  logic [3:0]         accept_seen;
  logic [3:0]         credit_seen;
  logic [3:0]         has_credit;
  logic               group_start;
  logic               take;
  logic [3:0]         spend;

  // abort covers the whole memory reset and four cycles after it
  assign aborting = !mem_active || abort_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)              abort_count <= '0;
    else if (!mem_active)    abort_count <= 3'd4;
    else if (aborting)       abort_count <= abort_count - 3'd1;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_credit
    assign has_credit[e] = credit[e] != '0;
  end

  assign group_start = word_index[1:0] == '0;
  assign word_ready = !aborting
                      && (phase == WAIT_HEADER
                          || (phase == SEND_DATA && (!group_start || (has_credit | ~mask) == 4'hf)));
  assign take  = word_valid && word_ready;
  assign spend = take && phase == SEND_DATA && group_start ? mask : 4'h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= WAIT_HEADER;
      mask       <= '0;
      accepted   <= '0;
      word_index <= '0;
      credit     <= {ENGINES{2'd3}};
    end else if (aborting) begin
      phase      <= WAIT_HEADER;
      accepted   <= '0;
      word_index <= '0;
      credit     <= {ENGINES{2'd3}};
    end else begin
      for (int e = 0; e < ENGINES; e++)
        credit[e] <= credit[e] - 2'(spend[e]) + 2'(credit_seen[e]);

      unique case (phase)
        WAIT_HEADER: begin
          if (take) begin
            mask     <= word_data[63:60];
            accepted <= '0;
            phase    <= WAIT_ACCEPT;
          end
        end
        WAIT_ACCEPT: begin
          accepted <= accepted | accept_seen;
          if (((accepted | accept_seen) & mask) == mask) begin
            phase      <= SEND_DATA;
            word_index <= '0;
          end
        end
        default: begin
          if (take) begin
            word_index <= word_index + 9'd1;
            if (word_index == 9'd511) phase <= WAIT_HEADER;
          end
        end
      endcase
    end
  end

  // central send registers
  logic [3:0]  send_valid;
  logic        send_header;
  logic        send_abort;
  logic [63:0] send_data;
  logic        send_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_valid  <= '0;
      send_header <= 1'b0;
      send_abort  <= 1'b0;
    end else begin
      send_valid  <= !take ? 4'h0 : phase == WAIT_HEADER ? word_data[63:60] : mask;
      send_header <= take && phase == WAIT_HEADER;
      send_abort  <= aborting;
    end
  end

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) send_data <= word_data;

  // one stage above each engine, both ways. The header and abort stages are
  // equal in every engine, and keep stops synthesis from merging them into
  // one register far from three of the engines.
  (* keep *) logic [ENGINES-1:0] header_stage;
  (* keep *) logic [ENGINES-1:0] abort_stage;

  assign fill_header = header_stage;
  assign fill_abort  = abort_stage;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic stage_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_valid[e]   <= 1'b0;
        header_stage[e] <= 1'b0;
        abort_stage[e]  <= 1'b0;
        accept_seen[e]  <= 1'b0;
        credit_seen[e]  <= 1'b0;
      end else begin
        fill_valid[e]   <= send_valid[e];
        header_stage[e] <= send_header;
        abort_stage[e]  <= send_abort;
        accept_seen[e]  <= fill_accept[e];
        credit_seen[e]  <= fill_credit[e];
      end
    end

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (send_valid[e]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic [63:0] stage_data;

    always_ff @(posedge stage_clk) stage_data <= send_data;
    assign fill_data[e] = stage_data;
  end

endmodule
