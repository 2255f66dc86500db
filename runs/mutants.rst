Mutation check survivors
========================

The sign-off mutation check was run at both levels on the RTL of the commit
in the README's table. At the top 23 of 30 mutants over all modules were
caught and at the partition 21 of 30, against 26 needed. The control-logic
draw passed at both levels. Each survivor below still needs a test that sees
it at the ports, or a reason why nothing at the ports can show it.

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 70

   * - Level
     - Number
     - Draw
     - Change
   * - renderer
     - 5
     - all
     - rtl/threshold_detector.sv:170: '!in_gradient[!preferred_slot]' stuck at 1, in the logic of engine_0.u_threshold_detector.allocate_slot
   * - renderer
     - 6
     - all
     - rtl/ray_setup.sv:392: bit 23 of 'swap ? time_value : time_low' stuck at 0, in the logic of u_setup.span_near (Yosys's $mux, pin Y, bit 23 of 28)
   * - renderer
     - 16
     - all
     - rtl/command_decoder.sv:121: '!writes_engine' stuck at 1, in the logic of u_decoder.config_write
   * - renderer
     - 21
     - all
     - rtl/sync_cell.sv:12: u_staging.g_read_sync[4].u_sync.stage1 is never reset
   * - renderer
     - 22
     - all
     - rtl/reset_sync.sv:17: u_core_reset.u_sync.rst_n stuck at 0 in 'scan_mode ? rst_n : released', in the logic of u_miss.g_read_sync[0].u_sync.rst_n
   * - renderer
     - 24
     - all
     - rtl/brick_fetch.sv:57: '!group_start' inverted in '!group_start || (has_credit | ~mask) == 4'hf', in the logic of u_fetch.word_ready
   * - renderer
     - 26
     - all
     - rtl/ray_marcher.sv:220: bit 0 of the value after '{staged_floor[a], staged_weight[a]} <= staged_clamped;' stuck at 0, in the logic of engine_3.u_ray_marcher.staged_floor (Yosys's $mux, pin Y, bit 0 of 8)
   * - renderer
     - 91
     - control
     - rtl/gradient_unit.sv:70: 'value == 7'd127' stuck at 0, in the logic of engine_2.u_gradient_unit.push_extra
   * - renderer
     - 99
     - control
     - rtl/ray_marcher.sv:548: 'march_issue && march_context == 3'(c)' inverted as the condition of 'if (march_issue && march_context == 3'(c)) begin', in the logic of engine_1.u_ray_marcher.held_slot
   * - renderer
     - 100
     - control
     - rtl/miss_report.sv:44: 'engine_valid[e] && engine_ready[e]' stuck at 1 as the condition of 'always_ff @(posedge clk_core) if (engine_valid[e] && engine_ready[e]) stage_data[e] <= engine_data[e];', in the logic of u_miss.stage_data
   * - renderer
     - 107
     - control
     - rtl/brick_tags.sv:91: engine_1.u_brick_tags.pending is never reset
   * - renderer
     - 109
     - control
     - rtl/shading_unit.sv:45: u_shading.take inverted in '!take', in the logic of u_shading.stall
   * - ray_engine
     - 0
     - all
     - rtl/threshold_detector.sv:483: 'state[1] == SLOT_BISECT && issued[1] == 3'd6' stuck at 0 in 'assign gradient_soon = (state[0] == SLOT_BISECT && issued[0] == 3'd6) ||', in the logic of u_ray_marcher.gradient_soon
   * - ray_engine
     - 3
     - all
     - rtl/gradient_unit.sv:70: bit 2 of 'value + 7'd1' stuck at 0 in '(value == 7'd127) ? value : value + 7'd1', in the logic of u_gradient_unit.hit_data (Yosys's $mux, pin A, bit 2 of 7)
   * - ray_engine
     - 4
     - all
     - rtl/brick_tags.sv:75: u_brick_tags.lookup_hit[0] stuck at 0 in 'lookup_valid[p] && lookup_hit[p]', in the logic of u_brick_tags.slot_looked_up
   * - ray_engine
     - 5
     - all
     - rtl/engine_pkg.sv:39: bit 2 of 'voxel - 8'd2' inverted in 'remainder | 4'(offset[3:0] - 4'(11 * i))', in the logic of u_ray_marcher.staged_split (Yosys's $or, pin B, bit 2 of 4)
   * - ray_engine
     - 13
     - all
     - rtl/threshold_detector.sv:384: u_threshold_detector.g_slot[1].allocate_here stuck at 0 as the condition of 'if (allocate_here) begin', in the logic of u_threshold_detector.iteration_maximum
   * - ray_engine
     - 21
     - all
     - rtl/brick_cache.sv:116: u_brick_cache.fill_complete is never reset
   * - ray_engine
     - 23
     - all
     - rtl/ray_marcher.sv:598: 'state[c] == CONTEXT_READY' inverted in 'state[c] == CONTEXT_READY || state[c] == CONTEXT_ISSUED', in the logic of u_brick_tags.pins
   * - ray_engine
     - 25
     - all
     - rtl/ray_marcher.sv:463: u_ray_marcher.g_context[3].unclamped_q is never reset
   * - ray_engine
     - 28
     - all
     - rtl/threshold_detector.sv:154: bit 1 of a constant inverted in 'phase == 3'd2', in the logic of u_threshold_detector.preferred_slot (Yosys's $eq, pin B, bit 1 of 2)
   * - ray_engine
     - 90
     - control
     - rtl/ray_marcher.sv:582: 'state[c] == CONTEXT_WAIT' inverted, in the logic of u_ray_marcher.wait_cycles
   * - ray_engine
     - 98
     - control
     - rtl/threshold_detector.sv:154: 'phase == 3'd3' inverted, in the logic of u_threshold_detector.preferred_slot
   * - ray_engine
     - 103
     - control
     - rtl/threshold_detector.sv:419: bit 2 of the value after 'if (issued[r] == 3'd0) extra_cycles[r] <= 7'd1;' stuck at 1, in the logic of u_threshold_detector.extra_cycles (Yosys's $mux, pin Y, bit 2 of 7)

Of the partition's survivors, 13 (a slot keeps the previous hit's iteration
maximum) and 21 and 25 (registers that the clock reloads during the reset
release) are believed to be invisible at the ports. Survivors 0, 3, 28, 98
and 103 change only the timing fields or which refinement slot is preferred,
and need exact latency bounds for a ray alone in its engine. Survivor 4 needs
a header and a lookup of its slot in the same cycle. Survivors 5 and 23 are
not understood yet. At the top, survivor 22 acts only when ``scan_mode`` is
high, which the bench never drives, and survivor 16 resends the engine
configuration after every configuration write, which changes only timing.
