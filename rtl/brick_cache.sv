module brick_cache
  import engine_pkg::*;
#(
  parameter int WEIGHT_WIDTH = 6,
  localparam int REQUEST = 2 + CODE + 3 * WEIGHT_WIDTH
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // fill data words
  input  logic                          fill_start,
  input  logic                          filling,
  input  logic [1:0]                    fill_slot,
  input  logic                          discard,
  input  logic                          word_valid,
  input  logic [63:0]                   word_data,
  input  logic                          abort,
  output logic                          write_ready,
  input  logic                          write_issue,
  output logic                          credit,
  output logic                          fill_complete,

  // S0 read issue
  input  logic                          bank_request,
  input  logic [3:0][8:0]               read_address,
  input  logic                          read_issue,
  input  logic [REQUEST-1:0]            read_request,
  input  logic [1:0]                    read_kind,
  input  logic [3:0]                    read_id,
  input  logic [SLOTS-1:0]              tag_valid,

  // S2 voxels, index {dz, bank}, banks not yet put in x and y order
  output logic                          s2_valid,
  output logic [1:0]                    s2_kind,
  output logic [3:0]                    s2_id,
  output logic [2:0][WEIGHT_WIDTH-1:0]  s2_weight,
  output logic [7:0][7:0]               s2_voxel,
  output logic                          s2_x_odd,
  output logic                          s2_y_odd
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

  localparam int W = WEIGHT_WIDTH;
  localparam int SLOT = 3 * W + CODE;

  // gather buffer of three groups, one word for each bank
  logic [2:0][3:0][63:0]  group_word;
  logic [8:0]             word_count;
  logic [1:0]             gather_group;
  logic [1:0]             write_group;
  logic [1:0]             groups_full;
  logic [6:0]             write_count;
  logic [2:0][3:0]        word_enable;
  logic                   group_gathered;

  // bank ports
  logic [3:0]             bank_enable;
  logic [3:0]             bank_write;
  logic [3:0][8:0]        bank_address;
  logic [3:0][63:0]       bank_write_data;
  logic [3:0][63:0]       bank_read_data;

  // S1 and S2 registers
  logic                   s1_valid;
  logic                   s1_second;
  logic                   s1_straddle;
  logic [1:0]             s1_kind;
  logic [3:0]             s1_id;
  logic [1:0]             s1_slot;
  logic [CODE-2:0]        s1_code;
  logic [2:0][W-1:0]      s1_weight;
  logic                   s2_valid_q;
  logic [1:0]             s2_straddle;
  logic [1:0]             s2_kind_q;
  logic [3:0]             s2_id_q;
  logic [1:0][6:0]        s2_z_select;
  logic [2:0][W-1:0]      s2_weight_q;
  logic [3:0][63:0]       capture;
  logic [3:0][7:0]        straddle_hold;
  logic                   capture_enable;
  logic [3:0]             capture_clk;
  logic [3:0]             hold_clk;

  logic                   second_issue;

  // gather
  always_comb begin
    for (int g = 0; g < 3; g++)
      for (int b = 0; b < 4; b++)
        word_enable[g][b] = filling && !discard && word_valid && gather_group == 2'(g) && word_count[1:0] == 2'(b);
  end

  assign group_gathered = filling && word_valid && word_count[1:0] == 2'd3;

  for (genvar g = 0; g < 3; g++) begin : g_group
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic gated_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_enable[g][b]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      logic [63:0] word;

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) word <= '0;
        else        word <= word_data;
      end

      assign group_word[g][b] = word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count    <= '0;
      gather_group  <= '0;
      write_group   <= '0;
      groups_full   <= '0;
      write_count   <= '0;
      credit        <= 1'b0;
      fill_complete <= 1'b0;
    end else begin
      credit        <= 1'b0;
      fill_complete <= 1'b0;
      if (abort || fill_start) begin
        word_count   <= '0;
        gather_group <= '0;
        write_group  <= '0;
        groups_full  <= '0;
        write_count  <= '0;
      end else begin
        if (filling && word_valid) begin
          word_count <= word_count + 9'd1;
          if (word_count[1:0] == 2'd3) gather_group <= (gather_group == 2'd2) ? 2'd0 : gather_group + 2'd1;
        end
        if (write_issue) begin
          write_group   <= (write_group == 2'd2) ? 2'd0 : write_group + 2'd1;
          write_count   <= write_count + 7'd1;
          credit        <= 1'b1;
          fill_complete <= write_count == 7'd127;
        end

        // a discarded brick is credited as each group arrives
        if (discard && group_gathered) begin
          credit        <= 1'b1;
          fill_complete <= word_count == 9'd511;
        end

        groups_full <= groups_full + 2'(group_gathered && !discard) - 2'(write_issue);
      end
    end
  end

  assign write_ready = groups_full != 2'd0;

  // S0 word addresses
  // The scheduler hands over the read word of every bank. Only the second
  // word of a straddle and the fill write are chosen here, both from
  // registers, so this select can be placed beside the bank pins.
  assign second_issue = s1_valid && s1_straddle && !s1_second;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [8:0] second_word;
      second_word = bank_word(s1_slot, s1_code[PARTS-1:0], 2'(b)) | 9'd1;

      bank_enable[b]     = bank_request || second_issue;
      bank_write[b]      = write_issue;
      bank_write_data[b] = group_word[write_group][b];
      // data word w carries x = 2 w[4:2] + w[0], y = 2 w[7:5] + w[1], z half w[8]
      if (second_issue)
        bank_address[b] = second_word;
      else if (write_issue)
        bank_address[b] = {fill_slot, write_count[5:3], write_count[2:0], write_count[6]};
      else
        bank_address[b] = read_address[b];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    bank_ram u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // S1: only the capture follows the SRAM read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s1_second   <= 1'b0;
      s1_straddle <= 1'b0;
      s1_kind     <= '0;
      s1_id       <= '0;
      s1_slot     <= '0;
      s1_code     <= '0;
      s1_weight   <= '0;
    end else begin
      if (second_issue) begin
        s1_second <= 1'b1;
      end else begin
        s1_valid  <= read_issue;
        s1_second <= 1'b0;
        if (read_issue) begin
          s1_straddle <= read_request[SLOT-1];
          s1_kind     <= read_kind;
          s1_id       <= read_id;
          s1_slot     <= read_request[SLOT+1:SLOT];
          s1_code     <= read_request[SLOT-2:3*W];
          s1_weight   <= read_request[3*W-1:0];
        end
      end
    end
  end

  assign capture_enable = s1_valid;

  // Each bank has its own pair of gates. The capture and hold registers of
  // a bank sit beside it, while one shared gate would clock registers in
  // both channels from one point and leave them late.
  for (genvar b = 0; b < 4; b++) begin : g_bank_clock
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[b])
    );

    always_ff @(posedge capture_clk[b] or negedge rst_n) begin
      if (!rst_n) capture[b] <= '0;
      else        capture[b] <= bank_read_data[b];
    end

    // keep the top voxel of the first word while the second word is read
    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (s1_valid && s1_second),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[b])
    );

    always_ff @(posedge hold_clk[b] or negedge rst_n) begin
      if (!rst_n) straddle_hold[b] <= '0;
      else        straddle_hold[b] <= capture[b][63:56];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q  <= 1'b0;
      s2_kind_q   <= '0;
      s2_id_q     <= '0;
      s2_x_odd    <= 1'b0;
      s2_y_odd    <= 1'b0;
      s2_weight_q <= '0;
    end else begin
      s2_valid_q <= s1_valid && (!s1_straddle || s1_second);
      if (s1_valid) begin
        s2_kind_q   <= s1_kind;
        s2_id_q     <= s1_id;
        s2_x_odd    <= s1_code[14];
        s2_y_odd    <= s1_code[13];
        s2_weight_q <= s1_weight;
      end
    end
  end

  // S2 select, one copy for each channel
  // The z-pair select of each bank stands beside its capture registers, so
  // a single select register was wired to both channels around the banks.
  // Each channel has its own copy, kept so that synthesis does not merge
  // the two.
  for (genvar c = 0; c < 2; c++) begin : g_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s2_straddle[c] <= 1'b0;
        s2_z_select[c] <= '0;
      end else if (s1_valid) begin
        s2_straddle[c] <= s1_straddle;
        s2_z_select[c] <= s1_straddle ? 7'd0 : 7'd1 << s1_code[17:15];
      end
    end
  end

  // S2: z pair of every bank, selected by a one-hot base decoded in S1 to
  // keep the select off the lerp path. Banks 0 and 1 stand at channel A,
  // banks 2 and 3 at channel B.
  always_comb begin
    logic [3:0][1:0][7:0] pair;
    for (int b = 0; b < 4; b++) begin
      pair[b][0] = s2_straddle[b / 2] ? straddle_hold[b] : 8'd0;
      pair[b][1] = s2_straddle[b / 2] ? capture[b][7:0] : 8'd0;
      for (int k = 0; k < 7; k++) begin
        pair[b][0] = pair[b][0] | (s2_z_select[b / 2][k] ? capture[b][8*k +: 8] : 8'd0);
        pair[b][1] = pair[b][1] | (s2_z_select[b / 2][k] ? capture[b][8*k + 8 +: 8] : 8'd0);
      end
    end
    for (int v = 0; v < 8; v++) s2_voxel[v] = pair[v % 4][v / 4];
  end

  assign s2_valid  = s2_valid_q;
  assign s2_kind   = s2_kind_q;
  assign s2_id     = s2_id_q;
  assign s2_weight = s2_weight_q;

  // no read of a slot that is invalid or being filled
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && read_issue)
      assert (tag_valid[read_request[SLOT+1:SLOT]] && !(filling && !discard && fill_slot == read_request[SLOT+1:SLOT]))
        else $error("sample read of slot %0d while its tag is invalid or being written",
                    read_request[SLOT+1:SLOT]);
  end

endmodule
