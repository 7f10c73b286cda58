// MAPD registers and clock crossings

module mapd_regs (
  input  wire         pclk,
  input  wire         apb_rst,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output reg  [31:0]  apb_prdata,
  output wire         apb_pready,
  output reg          apb_pslverr,

  input  wire         clk,
  input  wire         rst,
  input  wire         init_done,
  input  wire         warmup_done,
  input  wire [31:0]  discard_count,
  input  wire [31:0]  pair_count,
  input  wire [31:0]  epoch_count,
  input  wire [31:0]  llr_count,
  input  wire         overrun_event,
  output reg          configured,
  output reg          core_ready,
  output reg  [59:0]  seed_isi_i,
  output reg  [59:0]  seed_isi_q,
  output reg  [143:0] seed_ici,
  output reg  [3:0]   step,
  output reg          freeze
);

  localparam IDLE = 2'd0;
  localparam REQUEST = 2'd1;
  localparam RELEASE = 2'd2;

  integer index;

  // Register file
  reg         control_freeze;
  reg [3:0]   step_shift;
  reg [59:0]  isi_i;
  reg [59:0]  isi_q;
  reg [143:0] ici;

  wire [9:0] word = apb_paddr[11:2];
  wire       access = apb_psel & apb_penable & apb_pready;
  wire       write_access = access & apb_pwrite;

  wire is_control = word == 10'h000;
  wire is_step = word == 10'h001;
  wire is_status = word == 10'h002;
  wire is_id = word == 10'h003;
  wire is_counter = word[9:2] == 8'h01;
  wire is_isi_i = word >= 10'h040 && word <= 10'h044;
  wire is_isi_q = word >= 10'h048 && word <= 10'h04C;
  wire is_ici_left = word >= 10'h050 && word <= 10'h055;
  wire is_ici_right = word >= 10'h058 && word <= 10'h05D;
  wire is_seed = is_isi_i | is_isi_q | is_ici_left | is_ici_right;
  wire writable = is_control | is_step | is_seed;
  wire readable = writable | is_status | is_id | is_counter;
  wire configuration_write = write_access & writable;

  always @(posedge pclk) begin
    if (apb_rst) begin
      control_freeze <= 1'b0;
      step_shift <= 4'd6;
      isi_i <= {48'd0, 12'd512};
      isi_q <= {48'd0, 12'd512};
      ici <= 144'd0;
    end else if (configuration_write) begin
      if (is_control) begin
        control_freeze <= apb_pwdata[0];
      end
      if (is_step) begin
        step_shift <= apb_pwdata[3:0];
      end
      for (index = 0; index < 5; index = index + 1) begin
        if (is_isi_i && word[2:0] == index) begin
          isi_i[12 * index +: 12] <= apb_pwdata[11:0];
        end
        if (is_isi_q && word[2:0] == index) begin
          isi_q[12 * index +: 12] <= apb_pwdata[11:0];
        end
      end
      for (index = 0; index < 6; index = index + 1) begin
        if (is_ici_left && word[2:0] == index) begin
          ici[12 * index +: 12] <= apb_pwdata[11:0];
        end
        if (is_ici_right && word[2:0] == index) begin
          ici[12 * (index + 6) +: 12] <= apb_pwdata[11:0];
        end
      end
    end
  end

  // Core status seen from the APB side
  wire        alive_sync;
  reg         status_ready;
  reg  [31:0] status_discard;
  reg  [31:0] status_pair;
  reg  [31:0] status_epoch;
  reg  [31:0] status_llr;
  reg         status_overrun;
  reg         pending;
  reg  [1:0]  phase;

  wire        config_pending = pending | (phase == REQUEST);

  // Read data and error, registered one cycle ahead of the access phase
  reg [31:0] read_value;
  reg [11:0] seed_value;

  always @(*) begin
    seed_value = 12'd0;
    for (index = 0; index < 5; index = index + 1) begin
      if (is_isi_i && word[2:0] == index) begin
        seed_value = isi_i[12 * index +: 12];
      end
      if (is_isi_q && word[2:0] == index) begin
        seed_value = isi_q[12 * index +: 12];
      end
    end
    for (index = 0; index < 6; index = index + 1) begin
      if (is_ici_left && word[2:0] == index) begin
        seed_value = ici[12 * index +: 12];
      end
      if (is_ici_right && word[2:0] == index) begin
        seed_value = ici[12 * (index + 6) +: 12];
      end
    end
    case (word)
      10'h000: read_value = {31'd0, control_freeze};
      10'h001: read_value = {28'd0, step_shift};
      10'h002: read_value = {29'd0, status_overrun & alive_sync, config_pending, status_ready & alive_sync};
      10'h003: read_value = 32'h4D415044;
      10'h004: read_value = status_discard;
      10'h005: read_value = status_pair;
      10'h006: read_value = status_epoch;
      10'h007: read_value = status_llr;
      default: read_value = {{20{seed_value[11]}}, seed_value};
    endcase
  end

  always @(posedge pclk) begin
    if (apb_psel && readable && !apb_pwrite) begin
      apb_prdata <= read_value;
    end else begin
      apb_prdata <= 32'd0;
    end
    apb_pslverr <= apb_psel & (~readable | (apb_pwrite & ~writable));
  end

  assign apb_pready = ~apb_rst;

  // Configuration transfer, APB side
  reg [268:0] config_held;
  reg         config_request;
  reg         alive_previous;
  wire        config_ack_sync;
  reg         config_ack;

  wire start = (phase == IDLE) & pending & alive_sync & ~config_ack_sync;
  wire abort = (phase == REQUEST) & ~alive_sync;
  wire alive_rise = alive_sync & ~alive_previous;

  always @(posedge pclk) begin
    if (apb_rst) begin
      pending <= 1'b1;
      phase <= RELEASE;
      config_request <= 1'b0;
      alive_previous <= 1'b0;
    end else begin
      alive_previous <= alive_sync;
      if (configuration_write || alive_rise || abort) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      case (phase)
        IDLE: begin
          if (start) begin
            config_request <= 1'b1;
            phase <= REQUEST;
          end
        end
        REQUEST: begin
          if (abort || config_ack_sync) begin
            config_request <= 1'b0;
            phase <= RELEASE;
          end
        end
        default: begin
          if (!config_ack_sync) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Held word, loaded only at the start of a transfer and never reset
  always @(posedge pclk) begin
    if (start && !apb_rst) begin
      config_held <= {ici, isi_q, isi_i, step_shift, control_freeze};
    end
  end

  mapd_sync u_config_ack_sync (
    .clk (pclk),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  // Configuration transfer, core side
  wire config_request_sync;
  reg  armed;

  mapd_sync u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  // A request already high at the end of a core reset predates it, so wait for it to drop
  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      config_ack <= 1'b0;
      configured <= 1'b0;
    end else begin
      if (!config_request_sync) begin
        armed <= 1'b1;
        config_ack <= 1'b0;
      end else if (armed && !config_ack) begin
        config_ack <= 1'b1;
        configured <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && armed && config_request_sync && !config_ack) begin
      {seed_ici, seed_isi_q, seed_isi_i, step, freeze} <= config_held;
    end
  end

  // Core alive and ready
  reg core_alive;

  always @(posedge clk) begin
    if (rst) begin
      core_alive <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      core_ready <= configured & init_done & warmup_done;
    end
  end

  // Send alive as a level of its own, because a short core reset can fall between two status transfers
  mapd_sync u_alive_sync (
    .clk (pclk),
    .d   (core_alive),
    .q   (alive_sync)
  );

  // Keep an overrun until the core reset
  reg overrun;

  always @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else if (overrun_event) begin
      overrun <= 1'b1;
    end
  end

  // Status transfer, core side
  reg [129:0] status_held;
  reg         status_request;
  wire        status_ack_sync;
  reg         status_ack;

  mapd_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  always @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_ack_sync) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst && !status_request && !status_ack_sync) begin
      status_held <= {overrun, llr_count, epoch_count, pair_count, discard_count, core_ready};
    end
  end

  // Status transfer, APB side
  wire status_request_sync;

  mapd_sync u_status_request_sync (
    .clk (pclk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  always @(posedge pclk) begin
    if (apb_rst) begin
      status_ack <= 1'b0;
      status_ready <= 1'b0;
      status_discard <= 32'd0;
      status_pair <= 32'd0;
      status_epoch <= 32'd0;
      status_llr <= 32'd0;
      status_overrun <= 1'b0;
    end else begin
      if (!status_request_sync) begin
        status_ack <= 1'b0;
      end else if (!status_ack) begin
        status_ack <= 1'b1;
        {status_overrun, status_llr, status_epoch, status_pair, status_discard, status_ready} <= status_held;
      end

      // Forget core ready while the core is out, or the first read after its
      // reset shows the ready bit from before the reset.
      if (!alive_sync) begin
        status_ready <= 1'b0;
        status_overrun <= 1'b0;
      end
    end
  end

endmodule
