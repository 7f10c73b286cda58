// MAPD detector slice

module mapd #(
  parameter LANES = 4
) (
  input  wire        spine_valid,
  input  wire [39:0] spine_data,
  output wire        llr_valid,
  output wire [23:0] llr_data,

  input  wire [3:0]  left_dec_in,
  input  wire        left_dec_in_valid,
  output wire [3:0]  left_dec_out,
  output wire        left_dec_out_valid,
  input  wire [3:0]  right_dec_in,
  input  wire        right_dec_in_valid,
  output wire [3:0]  right_dec_out,
  output wire        right_dec_out_valid,

  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  input  wire        clk_core,
  input  wire        pclk,
  input  wire        rst_core_n,
  input  wire        rst_apb_n,

  input  wire        scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // Scan chains are stitched after the floorplan
  assign scan_out = 16'd0;

  // Core reset synchronizer and tree
  wire core_reset_n_sync;

  mapd_sync u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_reset_n_sync)
  );

  // Keep the tree active low, so that it starts in reset where flops power up at 0, as in two-state simulation
  reg             reset_root_n;
  reg             reset_frontend_n;
  reg             reset_ici_n;
  reg             reset_cornerturn_n;
  reg             reset_lms_n;
  reg             reset_regs_n;
  reg [LANES-1:0] reset_lane_n;

  always @(posedge clk_core) begin
    reset_root_n <= core_reset_n_sync;
    reset_frontend_n <= reset_root_n;
    reset_ici_n <= reset_root_n;
    reset_cornerturn_n <= reset_root_n;
    reset_lms_n <= reset_root_n;
    reset_regs_n <= reset_root_n;
    reset_lane_n <= {LANES{reset_root_n}};
  end

  wire             reset_frontend = ~reset_frontend_n;
  wire             reset_ici = ~reset_ici_n;
  wire             reset_cornerturn = ~reset_cornerturn_n;
  wire             reset_lms = ~reset_lms_n;
  wire             reset_regs = ~reset_regs_n;
  wire [LANES-1:0] reset_lane = ~reset_lane_n;

  // APB reset synchronizer
  wire apb_reset_n_sync;

  mapd_sync u_apb_reset_sync (
    .clk (pclk),
    .d   (rst_apb_n),
    .q   (apb_reset_n_sync)
  );

  wire apb_reset = ~apb_reset_n_sync;

  // Front end
  wire        core_ready;
  wire        sample_valid;
  wire [39:0] sample_data;
  wire [3:0]  left_decision;
  wire        left_decision_valid;
  wire [3:0]  right_decision;
  wire        right_decision_valid;
  wire [31:0] discard_count;

  mapd_frontend u_frontend (
    .clk                  (clk_core),
    .rst                  (reset_frontend),
    .core_ready           (core_ready),
    .spine_valid          (spine_valid),
    .spine_data           (spine_data),
    .left_dec_in          (left_dec_in),
    .left_dec_in_valid    (left_dec_in_valid),
    .left_dec_out         (left_dec_out),
    .left_dec_out_valid   (left_dec_out_valid),
    .right_dec_in         (right_dec_in),
    .right_dec_in_valid   (right_dec_in_valid),
    .right_dec_out        (right_dec_out),
    .right_dec_out_valid  (right_dec_out_valid),
    .sample_valid         (sample_valid),
    .sample_data          (sample_data),
    .left_decision        (left_decision),
    .left_decision_valid  (left_decision_valid),
    .right_decision       (right_decision),
    .right_decision_valid (right_decision_valid),
    .discard_count        (discard_count)
  );

  // ICI canceller
  wire [143:0] tap_set;
  wire [15:0]  tap_epoch;
  wire [15:0]  updates_done;
  wire         cancel_valid;
  wire [39:0]  cancel_data;
  wire [39:0]  cancel_received;
  wire         ici_overrun;
  wire [5:0]   cancel_position;
  wire [15:0]  cancel_pair;
  wire [23:0]  cancel_neighbors;

  mapd_ici u_ici (
    .clk                  (clk_core),
    .rst                  (reset_ici),
    .sample_valid         (sample_valid),
    .sample_data          (sample_data),
    .left_decision        (left_decision),
    .left_decision_valid  (left_decision_valid),
    .right_decision       (right_decision),
    .right_decision_valid (right_decision_valid),
    .tap_set              (tap_set),
    .tap_epoch            (tap_epoch),
    .updates_done         (updates_done),
    .cancel_valid         (cancel_valid),
    .cancel_data          (cancel_data),
    .cancel_received      (cancel_received),
    .cancel_position      (cancel_position),
    .cancel_pair          (cancel_pair),
    .cancel_neighbors     (cancel_neighbors),
    .overrun              (ici_overrun)
  );

  // Corner turn
  wire                warmup_done;
  wire [LANES-1:0]    smp_valid;
  wire [LANES-1:0]    smp_first;
  wire [20*LANES-1:0] smp_data;
  wire [LANES-1:0]    llr_avail;
  wire [LANES-1:0]    llr_rd;
  wire [LANES-1:0]    llr_rvalid;
  wire [24*LANES-1:0] llr_rdata;
  wire [31:0]         pair_count;
  wire [31:0]         llr_count;

  mapd_cornerturn #(
    .LANES (LANES)
  ) u_cornerturn (
    .clk             (clk_core),
    .rst             (reset_cornerturn),
    .cancel_valid    (cancel_valid),
    .cancel_data     (cancel_data),
    .cancel_position (cancel_position),
    .warmup_done     (warmup_done),
    .smp_valid       (smp_valid),
    .smp_first       (smp_first),
    .smp_data        (smp_data),
    .llr_avail       (llr_avail),
    .llr_rd          (llr_rd),
    .llr_rvalid      (llr_rvalid),
    .llr_rdata       (llr_rdata),
    .llr_valid       (llr_valid),
    .llr_data        (llr_data),
    .pair_count      (pair_count),
    .llr_count       (llr_count)
  );

  // Detector lanes
  wire [LANES-1:0]   table_req;
  wire [6*LANES-1:0] table_addr;
  wire [LANES-1:0]   table_grant;
  wire [LANES-1:0]   table_rvalid;
  wire [255:0]       table_rdata;
  wire [LANES-1:0]   dec_valid;
  wire [LANES-1:0]   dec_bit;
  wire [7*LANES-1:0] dec_step;
  wire [8*LANES-1:0] dec_pair;
  wire [LANES-1:0]   dec_dim;
  wire [LANES-1:0]   lane_overrun;

  genvar n;

  generate
    for (n = 0; n < LANES; n = n + 1) begin : u_lane
      mapd_lane #(
        .LANE  (n),
        .LANES (LANES)
      ) lane (
        .clk          (clk_core),
        .rst          (reset_lane[n]),
        .scan_en      (scan_en),
        .smp_valid    (smp_valid[n]),
        .smp_first    (smp_first[n]),
        .smp_data     (smp_data[20 * n +: 20]),
        .table_req    (table_req[n]),
        .table_addr   (table_addr[6 * n +: 6]),
        .table_grant  (table_grant[n]),
        .table_rvalid (table_rvalid[n]),
        .table_rdata  (table_rdata),
        .updates_done (updates_done),
        .llr_avail    (llr_avail[n]),
        .llr_rd       (llr_rd[n]),
        .llr_rvalid   (llr_rvalid[n]),
        .llr_rdata    (llr_rdata[24 * n +: 24]),
        .dec_valid    (dec_valid[n]),
        .dec_bit      (dec_bit[n]),
        .dec_step     (dec_step[7 * n +: 7]),
        .dec_pair     (dec_pair[8 * n +: 8]),
        .dec_dim      (dec_dim[n]),
        .overrun      (lane_overrun[n])
      );
    end
  endgenerate

  // LMS estimator
  wire         configured;
  wire         init_done;
  wire [59:0]  seed_isi_i;
  wire [59:0]  seed_isi_q;
  wire [143:0] seed_ici;
  wire [3:0]   step;
  wire         freeze;
  wire [31:0]  epoch_count;
  wire         lms_overrun;

  mapd_lms #(
    .LANES (LANES)
  ) u_lms (
    .clk              (clk_core),
    .rst              (reset_lms),
    .scan_en          (scan_en),
    .configured       (configured),
    .seed_isi_i       (seed_isi_i),
    .seed_isi_q       (seed_isi_q),
    .seed_ici         (seed_ici),
    .step             (step),
    .freeze           (freeze),
    .init_done        (init_done),
    .cancel_valid     (cancel_valid),
    .cancel_received  (cancel_received),
    .cancel_position  (cancel_position),
    .cancel_pair      (cancel_pair),
    .cancel_neighbors (cancel_neighbors),
    .tap_epoch        (tap_epoch),
    .tap_set          (tap_set),
    .dec_valid        (dec_valid),
    .dec_bit          (dec_bit),
    .dec_step         (dec_step),
    .dec_pair         (dec_pair),
    .dec_dim          (dec_dim),
    .table_req        (table_req),
    .table_addr       (table_addr),
    .table_grant      (table_grant),
    .table_rvalid     (table_rvalid),
    .table_rdata      (table_rdata),
    .updates_done     (updates_done),
    .epoch_count      (epoch_count),
    .overrun          (lms_overrun)
  );

  // Registers and crossings
  mapd_regs u_regs (
    .pclk          (pclk),
    .apb_rst       (apb_reset),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk_core),
    .rst           (reset_regs),
    .init_done     (init_done),
    .warmup_done   (warmup_done),
    .discard_count (discard_count),
    .pair_count    (pair_count),
    .epoch_count   (epoch_count),
    .llr_count     (llr_count),
    .overrun_event (lms_overrun | ici_overrun | (|lane_overrun)),
    .configured    (configured),
    .core_ready    (core_ready),
    .seed_isi_i    (seed_isi_i),
    .seed_isi_q    (seed_isi_q),
    .seed_ici      (seed_ici),
    .step          (step),
    .freeze        (freeze)
  );

endmodule
