// Lane flag proof harness

module lane_flags (
  input         clk,
  input         spine_valid,
  input  [39:0] spine_data,
  input  [3:0]  left_dec_in,
  input         left_dec_in_valid,
  input  [3:0]  right_dec_in,
  input         right_dec_in_valid,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  input         rst_core_n,
  input         rst_apb_n,
  input         scan_en,
  input  [15:0] scan_in
);

  // With the request synchronizer cut, no pclk register reaches the checked cone, so pclk may share the core clock
  mapd dut (
    .clk_core            (clk),
    .pclk                (clk),
    .spine_valid         (spine_valid),
    .spine_data          (spine_data),
    .llr_valid           (),
    .llr_data            (),
    .left_dec_in         (left_dec_in),
    .left_dec_in_valid   (left_dec_in_valid),
    .left_dec_out        (),
    .left_dec_out_valid  (),
    .right_dec_in        (right_dec_in),
    .right_dec_in_valid  (right_dec_in_valid),
    .right_dec_out       (),
    .right_dec_out_valid (),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (),
    .apb_pready          (),
    .apb_pslverr         (),
    .rst_core_n          (rst_core_n),
    .rst_apb_n           (rst_apb_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            ()
  );

  // Check from the second cycle after the core reset root first falls
  reg reset_seen = 1'b0;
  reg settled = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen || !dut.reset_root_n;
    settled <= reset_seen;
  end

  always @(*) begin
    if (reset_seen && !settled) begin
      assert (dut.reset_lane == 4'hf && dut.reset_lms && dut.reset_cornerturn && dut.reset_ici &&
              dut.reset_frontend && dut.reset_regs);
    end
  end

  always @(posedge clk) begin
    if (settled) begin
      assert (dut.reset_lane == {4{dut.reset_lms}});
    end
  end

  // Result
  always @(posedge clk) begin
    if (settled) begin
      assert (dut.lane_overrun[0] == dut.lane_overrun[1]);
      assert (dut.lane_overrun[2] == dut.lane_overrun[3]);
      assert ((|dut.lane_overrun) == (|dut.lane_overrun[3:1]));
    end
  end

  // Cycles since the core reset and since the first table
  wire       init_done = dut.u_lms.init_done;
  wire [1:0] level_state = dut.u_lms.level_state;
  wire       warmup_done = dut.u_cornerturn.warmup_done;
  reg  [4:0] since_reset = 5'd0;
  reg  [4:0] since_init = 5'd0;

  always @(posedge clk) begin
    if (dut.reset_lms) begin
      since_reset <= 5'd0;
    end else if (since_reset != 5'd31) begin
      since_reset <= since_reset + 5'd1;
    end

    if (!init_done) begin
      since_init <= 5'd0;
    end else if (since_init != 5'd31) begin
      since_init <= since_init + 5'd1;
    end
  end

  // Lane 0 gets its first table a cycle before lane 1, so lane 1 runs a cycle behind until both
  // have used the eight warm-up samples and wait for the spine. The induction depth covers this
  // window, and the lockstep checks resume after it.
  localparam [4:0] STARTUP_CYCLES = 5'd18;

  wire startup = init_done && since_init != 5'd0 && since_init < STARTUP_CYCLES;
  wire steady = settled && !startup;
  wire before_tables = settled && (!init_done || since_init == 5'd0);

  // First table no earlier than 19 cycles after the reset
  always @(posedge clk) begin
    if (settled) begin
      assert (level_state != 2'd1 || dut.u_lms.level_count <= since_reset);
      assert (level_state != 2'd2 || since_reset >= 5'd17);
      assert (level_state != 2'd3 || since_reset >= 5'd18);
      assert (!init_done || since_reset >= 5'd19);
      assert (since_reset < 5'd5 || warmup_done);
    end
  end

  // Nothing enters the core before the first table
  always @(posedge clk) begin
    if (before_tables) begin
      assert (dut.table_grant == 4'd0 && dut.u_lms.grant_delay == 4'd0 && dut.table_rvalid == 4'd0);
      assert (!dut.core_ready && !dut.sample_valid && !dut.cancel_valid);
      assert (!dut.u_ici.delay1_valid && !dut.u_ici.delay2_valid && !dut.u_ici.delay3_valid && !dut.u_ici.hold_valid);
      assert (!dut.u_ici.emit_valid && !dut.u_ici.stage1_valid && !dut.u_ici.stage2_valid && !dut.u_ici.stage3_valid);
    end
  end

  // One table grant at a time
  always @(posedge clk) begin
    if (settled) begin
      assert ((dut.table_grant & (dut.table_grant - 4'd1)) == 4'd0);
    end
  end

  // Each lane on its own
  genvar n;

  generate
    for (n = 0; n < 4; n = n + 1) begin : lane
`define L(s) dut.u_lane[n].lane.s
      wire       fetch_busy = `L(table_req) || `L(fetch_waiting) || `L(fetch_done);
      wire       first_fetch = !`L(forward_table_valid) && !`L(backward_table_valid) &&
                               `L(forward_block) == 2'd0 && `L(forward_step) == 7'd0;
      wire [1:0] forward_in_flight = {1'b0, `L(read_tag_issued) == 3'b001} + {1'b0, `L(read_tag_returned) == 3'b001};
      wire [1:0] backward_in_flight = {1'b0, `L(read_tag_issued) == 3'b010} + {1'b0, `L(read_tag_returned) == 3'b010};
      wire [1:0] blocks_ahead = `L(forward_block) - `L(backward_block);
      wire       table_done = `L(forward_step) == 7'd0 && `L(forward_table_valid);

      always @(posedge clk) begin
        if (settled) begin
          // Steps and reads
          assert (`L(forward_step) <= 7'd118);
          assert (`L(backward_step) == 7'd127 || (`L(backward_step) >= 7'd8 && `L(backward_step) <= 7'd126));
          assert ((`L(read_tag_issued) & (`L(read_tag_issued) - 3'd1)) == 3'd0);
          assert ((`L(read_tag_returned) & (`L(read_tag_returned) - 3'd1)) == 3'd0);
          assert (`L(forward_reserved) <= 2'd2 && `L(backward_reserved) <= 2'd2);
          assert (`L(forward_reserved) == `L(forward_buffered) + forward_in_flight);
          assert (`L(backward_reserved) == `L(backward_buffered) + backward_in_flight);

          // Table hand-over from the forward to the backward pass
          assert (`L(forward_step) == 7'd0 || `L(forward_table_valid));
          assert (`L(backward_step) == 7'd127 || `L(backward_table_valid));
          assert (`L(backward_table_valid) ? (blocks_ahead == 2'd1 || (blocks_ahead == 2'd2 && table_done))
                                           : (blocks_ahead == 2'd0 || (blocks_ahead == 2'd1 && table_done)));
          assert (!(`L(next_valid) && table_done) || blocks_ahead == (`L(backward_table_valid) ? 2'd2 : 2'd1));

          // Table fetch, which ends within 12 forward steps of the block start
          assert (!dut.table_grant[n] || `L(table_req));
          assert (!dut.u_lms.grant_delay[n] || `L(fetch_waiting));
          assert (!dut.table_rvalid[n] || `L(fetch_waiting));
          assert (!`L(fetch_waiting) || dut.u_lms.grant_delay[n] || dut.table_rvalid[n]);
          assert (!`L(fetch_done) || `L(next_valid) || `L(forward_table_valid));
          assert (!(`L(table_req) || `L(fetch_waiting)) || !`L(next_valid));
          assert (!fetch_busy || first_fetch ||
                  (`L(forward_table_valid) && `L(forward_step) != 7'd0 && `L(forward_step) <= 7'd12));
        end

        // Only the warm-up samples of lanes 0 and 1 arrive before the first table
        if (before_tables) begin
          assert (first_fetch && `L(table_req) && !`L(fetch_waiting) && !`L(fetch_done) && !`L(next_valid));
          assert (`L(backward_step) == 7'd127 && `L(backward_block) == 2'd0 && !`L(backward_metrics_valid));
          assert (`L(backward_read_block) == 2'd0 && `L(backward_read_word) == 5'd31 && `L(backward_reserved) == 2'd0);
          assert (`L(llr_valid_pipe) == 6'd0 && !`L(llr_write_pending) && `L(llr_blocks_written) == 2'd0);
          assert (`L(llr_blocks_taken) == 2'd0 && `L(llr_request_words) == 5'd0 && `L(llr_requests) == 2'd0);
          assert (`L(llr_read_word) == 5'd0 && `L(llr_read_block) == 2'd0);
          assert (!`L(forward_metrics_valid) && !`L(alpha_fresh) && !`L(alpha_hold_valid) && `L(forward_read_block) == 2'd0);
          assert (`L(read_tag_issued) != 3'b100 && `L(read_tag_returned) != 3'b100 && backward_in_flight == 2'd0);
          if (n >= 2) begin
            assert (`L(blocks_arrived) == 2'd0 && `L(receive_words) == 6'd0 && !`L(sample_write_pending));
            assert (`L(forward_read_word) == 5'd0 && `L(forward_reserved) == 2'd0 && `L(receive_transfers) == 7'd64);
          end else begin
            assert (`L(blocks_arrived) <= 2'd1 && `L(receive_words) <= 6'd2 && {1'b0, `L(forward_read_word)} <= `L(receive_words));
            if (since_reset >= 5'd12) begin
              assert (`L(blocks_arrived) == 2'd1 && `L(receive_transfers) == 7'd4 && `L(receive_words) == 6'd2);
              assert (`L(forward_read_word) == 5'd2 && `L(forward_reserved) == 2'd2 && `L(forward_buffered) == 2'd2);
            end
          end
        end
      end
`undef L
    end
  endgenerate

  // Lanes of one block pair
  genvar p;

  generate
    for (p = 0; p < 2; p = p + 1) begin : pair
`define A(s) dut.u_lane[2*p].lane.s
`define B(s) dut.u_lane[2*p+1].lane.s
`define SAME(s) (`A(s) == `B(s))
      // The second lane's table may arrive a few cycles later, well before it is needed
      wire fetch_same = `SAME(table_req) && `SAME(fetch_waiting) && `SAME(fetch_done) && `SAME(next_valid) &&
                        dut.table_grant[2*p] == dut.table_grant[2*p+1] &&
                        dut.u_lms.grant_delay[2*p] == dut.u_lms.grant_delay[2*p+1] &&
                        dut.table_rvalid[2*p] == dut.table_rvalid[2*p+1];
      wire fetch_apart = init_done && (lane[2*p].fetch_busy || `A(next_valid)) && (lane[2*p+1].fetch_busy || `B(next_valid)) &&
                         `A(forward_table_valid) && `A(forward_step) != 7'd0 && `A(forward_step) <= 7'd12;

      // Registers without reset are compared only while they are in use
      wire receive_same = `SAME(blocks_arrived) && `SAME(receive_transfers) && `SAME(receive_words) &&
                          `SAME(sample_write_pending) && (!`A(sample_write_pending) || `SAME(sample_write_address));
      wire backward_same = `SAME(backward_read_block) && `SAME(backward_read_word) && `SAME(backward_reserved) &&
                           `SAME(backward_buffered) && `SAME(backward_table_valid) && `SAME(backward_block) &&
                           `SAME(backward_step) && `SAME(backward_metrics_valid) &&
                           (!`A(backward_metrics_valid) || `SAME(backward_metrics_step));
      wire half_used = `A(llr_valid_pipe) != 6'd0 ||
                       (`A(backward_step) <= 7'd118 && !(`A(backward_metrics_valid) && `A(backward_metrics_step) == 7'd119));
      wire [5:0] llr_stage_same;
      genvar s;
      for (s = 0; s < 6; s = s + 1) begin : stage
        assign llr_stage_same[s] = !`A(llr_valid_pipe[s]) || `A(llr_step_pipe[7*s +: 7]) == `B(llr_step_pipe[7*s +: 7]);
      end
      wire llr_same = `SAME(llr_valid_pipe) && (&llr_stage_same) && (!half_used || `SAME(output_half)) &&
                      `SAME(llr_write_pending) && (!`A(llr_write_pending) || (`SAME(llr_write_address) && `SAME(llr_write_last))) &&
                      `SAME(llr_blocks_written) && `SAME(llr_blocks_taken) && `SAME(llr_request_words) &&
                      `SAME(llr_requests) && `SAME(llr_read_word) && `SAME(llr_read_block);
      wire forward_same = `SAME(read_tag_issued) && `SAME(read_tag_returned) &&
                          `SAME(forward_read_block) && `SAME(forward_read_word) && `SAME(forward_reserved) &&
                          `SAME(forward_buffered) && `SAME(forward_block) && `SAME(forward_step) &&
                          `SAME(forward_metrics_valid) &&
                          (!`A(forward_metrics_valid) || (`SAME(forward_metrics_step) && `SAME(forward_metrics_block))) &&
                          `SAME(alpha_fresh) && `SAME(alpha_hold_valid) &&
                          (!(`A(alpha_fresh) || `A(alpha_hold_valid)) || (`SAME(alpha_index) && `SAME(alpha_block))) &&
                          (!`A(alpha_hold_valid) || `SAME(alpha_hold_address));

      always @(posedge clk) begin
        if (settled) begin
          assert (receive_same && backward_same && llr_same && `SAME(overrun));
        end
        if (steady || (settled && p == 1)) begin
          assert (forward_same);
        end
        if (steady) begin
          assert (`SAME(forward_table_valid));
          assert (fetch_same || fetch_apart);
        end
      end
`undef A
`undef B
`undef SAME
    end
  endgenerate

  // The corner turn deals and reads each pair alike
  wire [2:0] lane_current = dut.u_cornerturn.lane_current_i;
  wire [2:0] lane_previous = dut.u_cornerturn.lane_previous_i;
  wire [2:0] lane_next = dut.u_cornerturn.lane_next_i;
  wire [2:0] issue_lane = dut.u_cornerturn.issue_lane_i;
  wire [2:0] buffer_lane_0 = dut.u_cornerturn.buffer_lane_i[0];
  wire [2:0] buffer_lane_1 = dut.u_cornerturn.buffer_lane_i[1];

  always @(posedge clk) begin
    if (settled) begin
      assert (dut.smp_valid[0] == dut.smp_valid[1] && dut.smp_first[0] == dut.smp_first[1]);
      assert (dut.smp_valid[2] == dut.smp_valid[3] && dut.smp_first[2] == dut.smp_first[3]);
      assert (dut.llr_rd[0] == dut.llr_rd[1] && dut.llr_rd[2] == dut.llr_rd[3]);
      assert (!lane_current[0] && lane_current <= 3'd2 && dut.u_cornerturn.lane_current_q == lane_current + 3'd1);
      assert (!lane_previous[0] && lane_previous <= 3'd2 && dut.u_cornerturn.lane_previous_q == lane_previous + 3'd1);
      assert (!lane_next[0] && lane_next <= 3'd2 && dut.u_cornerturn.lane_next_q == lane_next + 3'd1);
      assert (!issue_lane[0] && issue_lane <= 3'd2 && dut.u_cornerturn.issue_lane_q == issue_lane + 3'd1);
      assert (!buffer_lane_0[0] && buffer_lane_0 <= 3'd2 && dut.u_cornerturn.buffer_lane_q[0] == buffer_lane_0 + 3'd1);
      assert (!buffer_lane_1[0] && buffer_lane_1 <= 3'd2 && dut.u_cornerturn.buffer_lane_q[1] == buffer_lane_1 + 3'd1);
      assert (dut.u_cornerturn.issued_i == dut.u_cornerturn.issued_q);
      assert (dut.u_cornerturn.outstanding_i[0] == dut.u_cornerturn.outstanding_q[0]);
      assert (dut.u_cornerturn.outstanding_i[1] == dut.u_cornerturn.outstanding_q[1]);
      assert (dut.u_cornerturn.count_i[0] == dut.u_cornerturn.count_q[0]);
      assert (dut.u_cornerturn.count_i[1] == dut.u_cornerturn.count_q[1]);
    end
    if (before_tables) begin
      assert (lane_current == 3'd0 && !dut.u_cornerturn.previous_exists && issue_lane == 3'd0);
      assert (dut.u_cornerturn.issued_i == 5'd0 && dut.u_cornerturn.issue_buffer == 1'b0);
      assert (dut.u_cornerturn.outstanding_i[0] == 2'd0 && dut.u_cornerturn.outstanding_i[1] == 2'd0);
      assert (dut.u_cornerturn.count_i[0] == 3'd0 && dut.u_cornerturn.count_i[1] == 3'd0);
      assert (dut.llr_rd == 4'd0);
    end
  end

  // Reach the start-up lag and the lockstep after it
  always @(posedge clk) begin
    if (settled) begin
      cover (startup && dut.u_lane[0].lane.forward_step == 7'd4 && dut.u_lane[1].lane.forward_step == 7'd3);
      cover (steady && init_done && dut.u_lane[0].lane.forward_step == 7'd10 && dut.u_lane[1].lane.forward_step == 7'd10);
    end
  end

endmodule
