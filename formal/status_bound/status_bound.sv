// Status transfer after an APB reset

module status_bound (
  input clock,
  input pclk_tick,
  input core_tick,
  input rst_apb_n,
  input init_done,
  input warmup_done,
  input overrun_event
);

  // Clock ratio, reset length and bounds. A core clock slower than three times pclk needs the whole
  // 20 ns reset, because after three reset edges the APB side can take the held word as the core reloads it.
`ifdef SLOW_CORE
  localparam int CORE_EDGES = 1;
  localparam int PCLK_STEPS = 5;
  localparam int RESET_EDGES = 4;
  localparam int FRESH_EDGE = 12;
  localparam int LAST_EDGE = 14;
  localparam int DEPTH = 108;
`else
  localparam int CORE_EDGES = 3;
  localparam int PCLK_STEPS = 6;
  localparam int RESET_EDGES = 3;
  localparam int FRESH_EDGE = 7;
  localparam int LAST_EDGE = 9;
  localparam int DEPTH = 96;
`endif

  // Gate both clocks from the formal clock, so that each step may hold an edge of either, both or none
  reg  pclk_gate;
  reg  core_gate;
  wire pclk = clock & pclk_gate;
  wire clk_core = clock & core_gate;

  always_latch begin
    if (!clock) begin
      pclk_gate = pclk_tick;
      core_gate = core_tick;
    end
  end

  // APB reset synchronizer as in mapd
  wire apb_reset_n_sync;

  mapd_sync u_apb_reset_sync (
    .clk (pclk),
    .d   (rst_apb_n),
    .q   (apb_reset_n_sync)
  );

  wire        apb_reset = ~apb_reset_n_sync;
  wire        released;
  wire [31:0] apb_prdata;

  // Read STATUS in every cycle, and mark the words that the core sampled after the release
  mapd_regs dut (
    .pclk          (pclk),
    .apb_rst       (apb_reset),
    .apb_psel      (1'b1),
    .apb_penable   (1'b1),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h008),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (),
    .apb_pslverr   (),
    .clk           (clk_core),
    .rst           (1'b0),
    .init_done     (init_done),
    .warmup_done   (warmup_done),
    .discard_count ({31'd0, released}),
    .pair_count    (32'd0),
    .epoch_count   (32'd0),
    .llr_count     (32'd0),
    .overrun_event (overrun_event),
    .configured    (),
    .core_ready    (),
    .seed_isi_i    (),
    .seed_isi_q    (),
    .seed_ici      (),
    .step          (),
    .freeze        ()
  );

  // Count edges and steps
  reg [2:0] core_between = 3'd0;
  reg [3:0] pclk_idle = 4'd0;
  reg [4:0] pclk_edges = 5'd0;
  reg [6:0] steps = 7'd0;

  always @(posedge clock) begin
    if (pclk_tick) begin
      core_between <= 3'd0;
      pclk_idle <= 4'd0;
      if (pclk_edges != 5'd31)
        pclk_edges <= pclk_edges + 5'd1;
    end else begin
      if (core_tick && core_between != 3'd7)
        core_between <= core_between + 3'd1;
      pclk_idle <= pclk_idle + 4'd1;
    end
    if (steps != 7'd127)
      steps <= steps + 7'd1;
  end

  // Core edges strictly between two pclk edges, and a pclk edge at least every PCLK_STEPS steps
  always @(posedge clock) begin
    if (pclk_tick)
      assume (core_between >= CORE_EDGES);
    assume (pclk_tick || pclk_idle < PCLK_STEPS - 1);
  end

  // Pin low over the first reset edges, high by two edges later, then held high
  reg pin_high = 1'b0;

  always @(posedge clock) begin
    if (rst_apb_n)
      pin_high <= 1'b1;
  end

  always @(posedge clock) begin
    assume (!pin_high || rst_apb_n);
    if (pclk_tick && pclk_edges < RESET_EDGES)
      assume (!rst_apb_n);
    if (pclk_tick && pclk_edges > RESET_EDGES)
      assume (rst_apb_n);
  end

  // Edges since the synchronizer released the APB side, skipping a release left over from the start state
  reg       reset_seen = 1'b0;
  reg [3:0] after = 4'd0;
  reg       recorded = 1'b0;
  reg       overrun_at_release = 1'b0;

  assign released = reset_seen && !apb_reset;

  always @(posedge clock) begin
    if (pclk_tick && apb_reset && pclk_edges >= 5'd2)
      reset_seen <= 1'b1;
    if (pclk_tick) begin
      if (apb_reset)
        after <= 4'd0;
      else if (after != 4'd15)
        after <= after + 4'd1;
    end
    if (released && !recorded) begin
      recorded <= 1'b1;
      overrun_at_release <= dut.overrun;
    end
  end

  // Pclk edges since the core last loaded the held status word
  wire      held_load = core_tick && !dut.status_request && !dut.status_ack_sync;
  wire      capture = pclk_tick && !apb_reset && dut.status_request_sync && !dut.status_ack;
  reg [1:0] held_age = 2'd0;

  always @(posedge clock) begin
    if (held_load)
      held_age <= 2'd0;
    else if (pclk_tick && held_age != 2'd3)
      held_age <= held_age + 2'd1;
  end

  // Reset value up to the second edge, a word sampled after the release from FRESH_EDGE on
  always @(posedge clock) begin
    if (released) begin
      if (after <= 4'd1)
        assert (!apb_prdata[0] && !apb_prdata[2]);
      if (after >= FRESH_EDGE)
        assert (dut.status_discard[0]);
      if (after >= FRESH_EDGE + 1 && overrun_at_release)
        assert (apb_prdata[2]);
      if (capture)
        assert (held_age >= 2'd2 && !held_load);
    end
  end

`ifndef SLOW_CORE
  // First transfer at the first edge, then one every six edges
  always @(posedge clock) begin
    if (released) begin
      if (after >= 4'd1 && after <= 4'd3)
        assert (dut.status_ack);
      if (after >= 4'd4 && after <= 4'd6)
        assert (!dut.status_ack);
      if (after == 4'd7)
        assert (dut.status_ack);
    end
  end
`endif

  // Every run reaches the end of the checks within the depth
  always @(posedge clock) begin
    if (steps >= DEPTH - 2)
      assert (released && after >= LAST_EDGE);
  end

  // Reach OVERRUN in the first transfer, and the latest edge at which it can still read 0
  always @(posedge clock) begin
    if (released) begin
      cover (after == 4'd2 && apb_prdata[2]);
      cover (after == FRESH_EDGE && overrun_at_release && !apb_prdata[2]);
    end
  end

endmodule
