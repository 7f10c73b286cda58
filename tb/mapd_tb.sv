// MAPD top-level testbench

`timescale 1ns/1ps

module mapd_tb;

  // Interface rules
  localparam int PAIR_SYMBOLS = 112;
  localparam int PAIR_LINES = 56;
  localparam int TAIL_SYMBOLS = 10;
  localparam int TRIGGER_OFFSET_LINES = 60;
  localparam int DECISION_LATENCY = 3;
  localparam int LLR_BOUND_CYCLES = 600;
  localparam int READY_BOUND_CYCLES = 300;
  localparam int APB_READY_BOUND_EDGES = 4;
  localparam int SPINE_WINDOW = 64;
  localparam int SPINE_WINDOW_VALID = 57;
  localparam int LANE_PERIOD_CYCLES = 128;
  localparam real RESET_MINIMUM_NS = 20.0;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam int OVERRUN_READ_EDGES = 16;

  // LLR fields on llr_data keep to -31 to +31, so -32 never leaves
  localparam logic [5:0] LLR_EXCLUDED = 6'b100000;
  localparam logic [5:0] LLR_LOWEST = 6'b100001;

  // Bench limits
  localparam int MAX_INPUT_LINES = 1 << 15;
  localparam int MAX_OUTPUT_LINES = 1 << 15;
  localparam int RESET_GRACE_CYCLES = 8;
  localparam int QUIET_CYCLES = 600;
  localparam int APB_TIMEOUT_EDGES = 64;
  localparam int STATUS_TIMEOUT_CYCLES = 2000;

  // A spine at 64 valid cycles in 64 must overrun lane 0 by the first sample of its block 16 (input line 1788),
  // and the flag must then be readable within 2 clk_core cycles, 16 pclk cycles and one poll.
  localparam int OVERRUN_BOUND_CYCLES = 1920;
  localparam int OVERRUN_RELOAD_EDGES = APB_READY_BOUND_EDGES + OVERRUN_READ_EDGES;

  // Register map
  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_STEP = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ID = 12'h00C;
  localparam logic [11:0] ADDRESS_DISCARD_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_PAIR_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_EPOCH_COUNT = 12'h018;
  localparam logic [11:0] ADDRESS_LLR_COUNT = 12'h01C;
  localparam logic [11:0] ADDRESS_SEED_ISI_I = 12'h100;
  localparam logic [11:0] ADDRESS_SEED_ISI_Q = 12'h120;
  localparam logic [11:0] ADDRESS_SEED_ICI_LEFT = 12'h140;
  localparam logic [11:0] ADDRESS_SEED_ICI_RIGHT = 12'h160;
  localparam logic [31:0] ID_VALUE = 32'h4D41_5044;
  localparam int REGISTER_COUNT = 30;
  localparam int REGISTER_SEED_FIRST = 8;

  localparam logic [31:0] STATUS_CORE_READY = 32'h1;
  localparam logic [31:0] STATUS_CONFIG_PENDING = 32'h2;
  localparam logic [31:0] STATUS_OVERRUN = 32'h4;

  // Stimulus patterns
  localparam int PATTERN_LINE_RATE = 0;
  localparam int PATTERN_GREEDY = 1;
  localparam int PATTERN_BURST = 2;
  localparam int PATTERN_PAUSES = 3;
  localparam int PATTERN_OVER_BURST = 4;
  localparam int PATTERN_PEAK = 5;

  // Peak-rate run
  localparam int PEAK_STATUS_INTERVAL = 1000;
  localparam int PEAK_MIN_SPINE_CYCLES = 25000;

  // Decision expectation of one spine cycle
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_EITHER = 1;
  localparam int EXPECT_MAYBE = 2;
  localparam int EXPECT_MUST = 3;

  // Clocks and resets
  real period_ns;
  real pclk_phase_ns;
  logic clk_core;
  logic pclk;
  logic rst_core_n;
  logic rst_apb_n;

  // Spine and neighbors
  logic spine_valid;
  logic [39:0] spine_data;
  logic llr_valid;
  logic [23:0] llr_data;
  logic [3:0] left_dec_in;
  logic left_dec_in_valid;
  logic [3:0] left_dec_out;
  logic left_dec_out_valid;
  logic [3:0] right_dec_in;
  logic right_dec_in_valid;
  logic [3:0] right_dec_out;
  logic right_dec_out_valid;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Scan
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  mapd dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .spine_valid(spine_valid),
    .spine_data(spine_data),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .left_dec_in(left_dec_in),
    .left_dec_in_valid(left_dec_in_valid),
    .left_dec_out(left_dec_out),
    .left_dec_out_valid(left_dec_out_valid),
    .right_dec_in(right_dec_in),
    .right_dec_in_valid(right_dec_in_valid),
    .right_dec_out(right_dec_out),
    .right_dec_out_valid(right_dec_out_valid),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Lane count of a bench-only build
  // Only the peak-rate target defines MAPD_TB_LANES. The run list builds the design with its own parameters.
`ifdef MAPD_TB_LANES
  defparam dut.LANES = `MAPD_TB_LANES;
  localparam int BUILD_LANES = `MAPD_TB_LANES;
`else
  localparam int BUILD_LANES = 0;
`endif

  // Run options
  string test_name;
  string case_directory;
  int unsigned seed;
  bit failed;

  // Case data, with a sentinel bit above each line to find the end of the file
  logic [51:0] case_input [MAX_INPUT_LINES];
  logic [27:0] case_output [MAX_OUTPUT_LINES];
  logic [7:0] case_sent [MAX_OUTPUT_LINES];
  logic [31:0] case_config [32];
  logic [31:0] staged_config [32];
  logic [31:0] case_meta [4];
  string case_name;
  int case_input_lines;
  int case_output_lines;
  int case_updates;
  int case_sign_errors;
  int case_change_count;
  int change_pair [4];
  logic [31:0] change_step [4];
  logic [31:0] change_control [4];

  // Register model
  logic [31:0] register_shadow [REGISTER_COUNT];

  // Stream engine controls
  bit stream_enable;
  int stream_pattern;
  int stream_limit;
  int stream_hold;
  int next_line;
  bit probe_active;
  bit probe_pending;
  int probe_cycle;
  bit probe_after_reset;
  bit junk_in_reset;
  bit neighbor_noise;
  int pause_one_in;
  int gap_one_in;
  int pause_left;
  int pause_target_line;
  bit burst_shape [SPINE_WINDOW];
  int burst_origin;
  int burst_segment;
  int burst_segment_cycles;
  int stream_origin;
  int unsigned engine_random;
  int driven_line [4];
  bit drive_history [SPINE_WINDOW];
  int drive_window_sum;
  bit engine_reset_low;
  int line_cycle [MAX_INPUT_LINES];

  // Probe results
  int rise_cycle;
  int probes_discarded;
  int probes_discarded_early;
  int last_discard_offset;
  int first_accept_offset;

  // Checker state
  int core_cycle = 0;
  bit sample_valid [8];
  logic [39:0] sample_data [8];
  bit sample_reset_low [8];
  int sample_reset_count [8];
  int core_reset_low_count;
  int ready_cycle;
  int fall_cycle;
  int accepted_cycles;
  int accepted_before_reset;
  int accepted_before_reset_early;
  int llr_before_reset;
  int llr_before_reset_early;
  int output_expected;
  int out_index;
  int out_cycle [MAX_OUTPUT_LINES];
  int sign_errors;
  bit rule_history [SPINE_WINDOW];
  int rule_count;
  int rule_peak;
  bit x_check_core;
  bit core_outputs_judged;
  int llr_lowest_fields;

  // Core ready as read through STATUS
  int status_ready_cycle;
  int discards_seen;
  realtime core_release_time;
  realtime access_start_time;

  // Overrun phases
  string overrun_mode;
  int over_burst_valid;
  bit rule_waived;
  bit overrun_allowed;
  bit overrun_seen;
  bit overrun_reload;
  int overrun_read_cycle;
  bit llr_deferred;
  int judged_lines;
  logic [23:0] out_word [MAX_OUTPUT_LINES];
  realtime out_time [MAX_OUTPUT_LINES];

  // APB monitor state
  int apb_reset_low_edges;
  bit x_check_apb;

  // Keep loop bounds in variables, because Verilator unrolls constant loops of task calls and the build grows
  // several times
  int register_count;
  int seed_count;
  int first_seed;
  int pattern_count;
  int unmapped_count;
  int initialization_offsets;

  // Random numbers
  int unsigned main_random;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_below(inout int unsigned state, input int unsigned limit);
    int unsigned value;
    value = next_random(state);
    return value % limit;
  endfunction

  // Report and stop, with an error that makes the simulator exit non-zero
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("[%0t] %s: %s", $time, test_name, message);
`ifdef VERILATOR
      // Print the verdict ahead of $error here, because Verilator stops at the first one
      $display("BENCH FAIL");
      $error("%s: %s", test_name, message);
`else
      $error("%s: %s", test_name, message);
      $display("BENCH FAIL");
`endif
    end
    $finish;

    // Stop the calling process too, because $finish lets it run on to its next wait
    wait (failed == 1'b0);
  endtask

  task automatic note(input string message);
    if (!failed)
      $display("[%0t] %s: %s", $time, test_name, message);
  endtask

  function automatic logic [31:0] sign_extend_12(input logic [31:0] value);
    return {{20{value[11]}}, value[11:0]};
  endfunction

  // Register map lookups
  function automatic logic [11:0] register_address(input int index);
    if (index < 8)
      return 12'(4 * index);
    if (index < 13)
      return ADDRESS_SEED_ISI_I + 12'(4 * (index - 8));
    if (index < 18)
      return ADDRESS_SEED_ISI_Q + 12'(4 * (index - 13));
    if (index < 24)
      return ADDRESS_SEED_ICI_LEFT + 12'(4 * (index - 18));
    return ADDRESS_SEED_ICI_RIGHT + 12'(4 * (index - 24));
  endfunction

  function automatic int register_index(input logic [11:0] address);
    for (int i = 0; i < REGISTER_COUNT; i++)
      if (register_address(i) == {address[11:2], 2'b00})
        return i;
    return -1;
  endfunction

  function automatic bit register_writable(input int index);
    return index == 0 || index == 1 || index >= REGISTER_SEED_FIRST;
  endfunction

  function automatic logic [31:0] register_reset_value(input int index);
    case (index)
      1: return 32'd6;
      3: return ID_VALUE;
      8: return 32'd512;
      13: return 32'd512;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] register_stored(input int index, input logic [31:0] data);
    if (index == 0)
      return {31'd0, data[0]};
    if (index == 1)
      return {28'd0, data[3:0]};
    return sign_extend_12(data);
  endfunction

  function automatic string register_name(input int index);
    string names [8] = '{"CONTROL", "STEP", "STATUS", "ID", "DISCARD_COUNT", "PAIR_COUNT",
                         "EPOCH_COUNT", "LLR_COUNT"};
    if (index < 0)
      return "unmapped";
    if (index < 8)
      return names[index];
    if (index < 13)
      return $sformatf("SEED_ISI_I[%0d]", index - 8);
    if (index < 18)
      return $sformatf("SEED_ISI_Q[%0d]", index - 13);
    if (index < 24)
      return $sformatf("SEED_ICI_LEFT[%0d]", index - 18);
    return $sformatf("SEED_ICI_RIGHT[%0d]", index - 24);
  endfunction

  task automatic reset_shadow();
    for (int i = 0; i < REGISTER_COUNT; i++)
      register_shadow[i] = register_reset_value(i);
  endtask

  // Clocks
  initial begin
    int unsigned phase_random;
    clk_core = 1'b0;
    pclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", phase_random))
      phase_random = 1;

    // Place the pclk edges away from both edges of clk_core and from its quarter points
    phase_random = 32'h9E37_79B9 ^ (phase_random * 32'h0101_0101);
    pclk_phase_ns = period_ns * (0.05 + 0.3 * real'(random_below(phase_random, 1000)) / 1000.0);
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD_NS / 2.0);
          pclk = 1'b0;
          #(PCLK_PERIOD_NS / 2.0);
        end
      end
    join_none
  end

  // APB transfer from the current pclk edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error, output int wait_edges);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    wait_edges = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      wait_edges++;
      if (wait_edges > APB_TIMEOUT_EDGES)
        fail($sformatf("APB access to 0x%03h got no pready in %0d cycles", address, wait_edges));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic check_write_response(input logic [11:0] address, input logic [31:0] data, input logic error);
    int index;
    bit expect_error;
    index = register_index(address);
    expect_error = index < 0 || !register_writable(index);
    if (error !== expect_error)
      fail($sformatf("write of %s (0x%03h): pslverr %b, expected %b", register_name(index), address, error,
                     expect_error));
    if (!expect_error)
      register_shadow[index] = register_stored(index, data);
  endtask

  task automatic check_read_response(input logic [11:0] address, input logic [31:0] data, input logic error);
    int index;
    index = register_index(address);
    if (index < 0) begin
      if (error !== 1'b1 || data !== 32'd0)
        fail($sformatf("read of unmapped 0x%03h: data 0x%08h pslverr %b, expected 0 with pslverr", address, data,
                       error));
      return;
    end
    if (error !== 1'b0)
      fail($sformatf("read of %s: pslverr %b", register_name(index), error));
    if ((register_writable(index) || index == 3) && data !== register_shadow[index])
      fail($sformatf("read of %s: 0x%08h, expected 0x%08h", register_name(index), data, register_shadow[index]));
    if (index == 2 && data[31:3] !== 29'd0)
      fail($sformatf("read of STATUS: undefined bits set in 0x%08h", data));
    if (index == 2)
      judge_overrun(data[2], data[0]);

    // Hold the spine rule from a core ready read that began after the core reset
    if (index == 2 && data[0] === 1'b1 && rst_core_n === 1'b1 && core_release_time < access_start_time
        && status_ready_cycle < 0)
      status_ready_cycle = core_cycle + 1;
    if (index == 4 && status_ready_cycle >= 0 && core_release_time < access_start_time
        && data > 32'(discards_seen))
      fail($sformatf("DISCARD_COUNT %0d after STATUS showed core ready, but only %0d spine cycles went undecided",
                     data, discards_seen));
  endtask

  // Judge OVERRUN on every STATUS read
  // Only a read that also shows CORE_READY tells anything about OVERRUN. Such a read of 0 clears every LLR line
  // that left 16 pclk cycles before it.
  task automatic judge_overrun(input logic overrun, input logic ready);
    realtime clean_before;
    if (overrun !== 1'b0 && overrun !== 1'b1)
      fail($sformatf("read of STATUS: OVERRUN is %b", overrun));
    if (overrun === 1'b1 && ready !== 1'b1)
      fail($sformatf("read of STATUS: OVERRUN is 1 with CORE_READY %b", ready));
    if (overrun === 1'b1) begin
      if (!overrun_allowed)
        fail("STATUS shows OVERRUN while the spine keeps its rule");
      if (!overrun_seen) begin
        overrun_seen = 1'b1;
        overrun_read_cycle = core_cycle;
      end
      return;
    end
    if (ready !== 1'b1)
      return;
    if (overrun_seen && !overrun_reload)
      fail("OVERRUN read 0 again without a core reset");
    if (!llr_deferred || overrun_seen)
      return;

    // Compare the lines that left before any loss that this read could miss
    clean_before = $realtime - OVERRUN_READ_EDGES * PCLK_PERIOD_NS;
    while (judged_lines < out_index && out_time[judged_lines] <= clean_before) begin
      if (judged_lines >= output_expected)
        fail($sformatf("extra LLR line %0d of case %s before any overrun, llr_data %06h", judged_lines, case_name,
                       out_word[judged_lines]));
      if (out_word[judged_lines] !== case_output[judged_lines][23:0])
        fail($sformatf("LLR line %0d of case %s: expected %06h, received %06h (cycle %0d), OVERRUN still 0",
                       judged_lines, case_name, case_output[judged_lines][23:0], out_word[judged_lines],
                       out_cycle[judged_lines]));
      judged_lines++;
    end
  endtask

  // APB server: one process drives every access and checks its response
  bit apb_request = 1'b0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  int response_wait_edges;

  always @(posedge pclk) begin
    logic [31:0] read_data;
    logic error;
    int wait_edges;
    if (apb_request) begin
      access_start_time = $realtime;
      apb_transfer(request_write, request_address, request_data, read_data, error, wait_edges);
      if (request_write)
        check_write_response(request_address, request_data, error);
      else
        check_read_response(request_address, read_data, error);
      response_data = read_data;
      response_wait_edges = wait_edges;
      apb_request = 1'b0;
    end
  end

  // Start an access at the next pclk edge and wait for its end
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int wait_edges);
    request_write = write;
    request_address = address;
    request_data = data;
    apb_request = 1'b1;
    wait (apb_request == 1'b0);
    read_data = response_data;
    wait_edges = response_wait_edges;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    int wait_edges;
    apb_access(1'b1, address, data, read_data, wait_edges);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int wait_edges;
    apb_access(1'b0, address, 32'd0, data, wait_edges);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDRESS_STATUS, status);
  endtask

  // Poll STATUS until the masked bits take a value
  task automatic poll_status_body(input logic [31:0] mask, input logic [31:0] value, input int timeout_cycles,
                                  input string what, output int elapsed_cycles);
    logic [31:0] status;
    int start;
    start = core_cycle;
    forever begin
      read_status(status);
      if ((status & mask) == value)
        break;
      if (core_cycle - start > timeout_cycles)
        fail($sformatf("%s: STATUS still 0x%08h after %0d cycles", what, status, core_cycle - start));
    end
    elapsed_cycles = core_cycle - start;
  endtask

  task automatic read_every_register_body(input string when);
    logic [31:0] data;
    for (int i = 0; i < register_count; i++)
      apb_read(register_address(i), data);
    note($sformatf("read back every register %s", when));
  endtask

  // Wait off the clock edges
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic wait_pclk_off_edge();
    @(posedge pclk);
    #0.1;
  endtask

  // Case files
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic load_case_body(input string name);
    string base;
    base = {case_directory, "/", name};
    require_file({base, ".meta.hex"});
    require_file({base, ".cfg.hex"});
    require_file({base, ".in.hex"});
    require_file({base, ".out.hex"});
    require_file({base, ".sent.hex"});

    // Fill with sentinels
    for (int i = 0; i < MAX_INPUT_LINES; i++)
      case_input[i] = {1'b1, 51'd0};
    for (int i = 0; i < MAX_OUTPUT_LINES; i++) begin
      case_output[i] = {1'b1, 27'd0};
      case_sent[i] = 8'h80;
    end
    for (int i = 0; i < 32; i++)
      case_config[i] = 32'hDEAD_0000;
    for (int i = 0; i < 4; i++)
      case_meta[i] = 32'hFFFF_FFFF;

    // Read files
    $readmemh({base, ".meta.hex"}, case_meta);
    $readmemh({base, ".cfg.hex"}, case_config);
    case_input_lines = int'(case_meta[0]);
    case_output_lines = int'(case_meta[1]);
    case_updates = int'(case_meta[2]);
    case_sign_errors = int'(case_meta[3]);
    if (case_input_lines <= 0 || case_input_lines >= MAX_INPUT_LINES || case_output_lines < 0
        || case_output_lines >= MAX_OUTPUT_LINES)
      fail($sformatf("case %s: bad line counts in meta file", name));
    $readmemh({base, ".in.hex"}, case_input);
    $readmemh({base, ".out.hex"}, case_output);
    $readmemh({base, ".sent.hex"}, case_sent);

    // Check lengths against the meta file
    if (case_input[case_input_lines - 1][51] !== 1'b0 || case_input[case_input_lines][51] !== 1'b1)
      fail($sformatf("case %s: input file does not hold %0d lines", name, case_input_lines));
    if (case_output_lines > 0 && case_output[case_output_lines - 1][27] !== 1'b0)
      fail($sformatf("case %s: output file holds fewer than %0d lines", name, case_output_lines));
    if (case_output[case_output_lines][27] !== 1'b1)
      fail($sformatf("case %s: output file holds more than %0d lines", name, case_output_lines));
    if (case_output_lines > 0 && case_sent[case_output_lines - 1][7] !== 1'b0)
      fail($sformatf("case %s: sent file holds fewer than %0d lines", name, case_output_lines));
    if (case_config[31] === 32'hDEAD_0000)
      fail($sformatf("case %s: configuration file holds fewer than 32 words", name));

    // Unpack changes
    case_change_count = int'(case_config[24]);
    if (case_change_count > 4)
      fail($sformatf("case %s: %0d changes, at most 4", name, case_change_count));
    for (int i = 0; i < case_change_count; i++) begin
      change_pair[i] = int'(case_config[25 + i][31:16]);
      change_step[i] = {24'd0, case_config[25 + i][15:8]};
      change_control[i] = {24'd0, case_config[25 + i][7:0]};
      if (i > 0 && change_pair[i] <= change_pair[i - 1])
        fail($sformatf("case %s: changes out of order", name));
    end

    if (PAIR_LINES * complete_pairs(case_input_lines) != case_output_lines)
      note($sformatf("case %s: %0d output lines, the look-ahead rule gives %0d", name, case_output_lines,
                     PAIR_LINES * complete_pairs(case_input_lines)));
    case_name = name;
    note($sformatf("loaded case %s: %0d input lines, %0d output lines, %0d updates, %0d changes", name,
                   case_input_lines, case_output_lines, case_updates, case_change_count));
  endtask

  // Block pairs whose LLRs can leave once the given lines are accepted
  function automatic int complete_pairs(input int lines);
    if (2 * lines < TAIL_SYMBOLS)
      return 0;
    return (2 * lines - TAIL_SYMBOLS) / PAIR_SYMBOLS;
  endfunction

  // Input lines needed for the LLRs of the first pairs
  function automatic int prefix_lines(input int pairs);
    int lines;
    lines = PAIR_LINES * pairs + (TAIL_SYMBOLS / 2);
    return lines < case_input_lines ? lines : case_input_lines;
  endfunction

  function automatic bit config_is_reset_values();
    for (int i = 0; i < 22; i++)
      if (sign_extend_12(case_config[i]) != register_reset_value(REGISTER_SEED_FIRST + i))
        return 0;
    return case_config[22][3:0] == 4'd6 && case_config[23][0] == 1'b0;
  endfunction

  task automatic write_case_seeds_body();
    for (int i = 0; i < seed_count; i++)
      apb_write(register_address(REGISTER_SEED_FIRST + i), case_config[i]);
  endtask

  task automatic write_case_mode_body();
    apb_write(ADDRESS_CONTROL, case_config[23]);
    apb_write(ADDRESS_STEP, case_config[22]);
  endtask

  task automatic write_case_config();
    write_case_seeds();
    write_case_mode();
    note($sformatf("wrote configuration of case %s", case_name));
  endtask

  // Spine patterns
  function automatic bit pattern_wants();
    int position;
    case (stream_pattern)
      PATTERN_LINE_RATE:
        return ((core_cycle - stream_origin) % 8) != 7;
      PATTERN_GREEDY:
        return 1'b1;
      PATTERN_OVER_BURST:
        return ((core_cycle - stream_origin) % SPINE_WINDOW) < over_burst_valid;
      PATTERN_PEAK:
        return next_line == 0 || ((core_cycle - line_cycle[0]) % SPINE_WINDOW) < SPINE_WINDOW_VALID;
      PATTERN_BURST: begin
        if (core_cycle - burst_origin >= burst_segment_cycles)
          new_burst_shape();
        position = int'((core_cycle - burst_origin) % SPINE_WINDOW);
        return burst_shape[position];
      end
      default: begin
        if (pause_left > 0) begin
          pause_left--;
          return 1'b0;
        end

        // Pause once per pair near its boundary and look-ahead lines
        if (next_line == pause_target_line) begin
          pause_target_line = ((next_line + 4) / PAIR_LINES + 1) * PAIR_LINES - 4
                              + int'(random_below(engine_random, 10));
          pause_left = int'(random_below(engine_random, 300));
          return 1'b0;
        end
        if (random_below(engine_random, pause_one_in) == 0) begin
          pause_left = int'(random_below(engine_random, 300));
          return 1'b0;
        end
        return random_below(engine_random, gap_one_in) != 0;
      end
    endcase
  endfunction

  // Next burst shape: exactly 7 idle cycles in every 64
  function automatic void new_burst_shape();
    int start;
    int placed;
    int position;
    for (int i = 0; i < SPINE_WINDOW; i++)
      burst_shape[i] = 1'b1;
    case (burst_segment % 4)
      0: begin
        for (int i = SPINE_WINDOW_VALID; i < SPINE_WINDOW; i++)
          burst_shape[i] = 1'b0;
      end
      1: begin
        start = int'(random_below(engine_random, SPINE_WINDOW));
        for (int i = 0; i < SPINE_WINDOW - SPINE_WINDOW_VALID; i++)
          burst_shape[(start + i) % SPINE_WINDOW] = 1'b0;
      end
      2: begin
        for (int i = 0; i < SPINE_WINDOW - SPINE_WINDOW_VALID; i++)
          burst_shape[9 * i + 3] = 1'b0;
      end
      default: begin
        placed = 0;
        while (placed < SPINE_WINDOW - SPINE_WINDOW_VALID) begin
          position = int'(random_below(engine_random, SPINE_WINDOW));
          if (burst_shape[position]) begin
            burst_shape[position] = 1'b0;
            placed++;
          end
        end
      end
    endcase
    burst_segment++;
    burst_origin = core_cycle;
  endfunction

  function automatic logic [3:0] sign_bits(input logic [39:0] data);
    return {data[39], data[29], data[19], data[9]};
  endfunction

  // Start a new stream after a settled core reset
  task automatic clear_stream_counts();
    accepted_cycles = 0;
    out_index = 0;
    sign_errors = 0;
    ready_cycle = -1;
  endtask

  // Core-side engine: check the cycle that ended, then drive the next one
  always @(posedge clk_core) begin
    int sampled;
    int spine_cycle;
    int slot;
    int expectation;
    bit decision_valid;
    bit any_low;
    int trigger;
    int send_line;
    bit send_junk;
    bit want;
    int line_back;
    int excluded_field;
    logic [23:0] expected_llr;

    core_cycle = core_cycle + 1;
    sampled = core_cycle - 1;

    // Sample the spine and the reset pin
    slot = int'(sampled % 8);
    sample_valid[slot] = spine_valid === 1'b1;
    sample_data[slot] = spine_data;
    if (rst_core_n === 1'b0)
      core_reset_low_count++;
    else
      core_reset_low_count = 0;
    sample_reset_low[slot] = core_reset_low_count > 0;
    sample_reset_count[slot] = core_reset_low_count;
    if (core_reset_low_count == 1)
      fall_cycle = sampled;

    // Settle a core reset
    if (core_reset_low_count == RESET_GRACE_CYCLES) begin
      core_outputs_judged = 1'b1;
      accepted_before_reset = accepted_cycles;
      llr_before_reset = out_index;
      llr_before_reset_early = 0;
      for (int i = 0; i < out_index; i++)
        if (out_cycle[i] + 40 <= fall_cycle)
          llr_before_reset_early++;
      accepted_before_reset_early = 0;
      for (int i = 0; i < next_line && i < MAX_INPUT_LINES; i++)
        if (line_cycle[i] + 40 <= fall_cycle)
          accepted_before_reset_early++;
      clear_stream_counts();
      stream_enable = 1'b0;
      next_line = 0;
      probe_active = 1'b0;
      probe_pending = 1'b0;
    end

    // Check four-state outputs
    if (x_check_core) begin
      if ($isunknown(llr_valid) || $isunknown(left_dec_out_valid) || $isunknown(right_dec_out_valid))
        fail($sformatf("unknown valid: llr_valid %b left_dec_out_valid %b right_dec_out_valid %b", llr_valid,
                       left_dec_out_valid, right_dec_out_valid));
      if (llr_valid === 1'b1 && $isunknown(llr_data))
        fail($sformatf("unknown llr_data %h", llr_data));
      if ((left_dec_out_valid === 1'b1 && $isunknown(left_dec_out))
          || (right_dec_out_valid === 1'b1 && $isunknown(right_dec_out)))
        fail($sformatf("unknown decisions: left %b right %b", left_dec_out, right_dec_out));
    end

    // Check the spine rule at the pins
    rule_count = rule_count - int'(rule_history[int'(sampled % SPINE_WINDOW)]) + int'(sample_valid[slot]);
    rule_history[int'(sampled % SPINE_WINDOW)] = sample_valid[slot];
    if (rule_count > rule_peak)
      rule_peak = rule_count;
    if (rule_count > SPINE_WINDOW_VALID && !rule_waived)
      fail($sformatf("spine stimulus broke the rule: %0d valid cycles in the %0d up to cycle %0d", rule_count,
                     SPINE_WINDOW, sampled));

    // Check the decisions of the spine cycle three cycles back
    spine_cycle = sampled - DECISION_LATENCY;
    if (spine_cycle >= 0 && core_outputs_judged) begin
      slot = int'(spine_cycle % 8);
      any_low = 1'b0;
      for (int k = 0; k <= DECISION_LATENCY; k++)
        if (sample_reset_low[int'((spine_cycle + k) % 8)])
          any_low = 1'b1;
      if (sample_reset_low[slot] && sample_reset_count[slot] >= RESET_GRACE_CYCLES)
        expectation = EXPECT_NONE;
      else if (any_low)
        expectation = EXPECT_EITHER;
      else if ((ready_cycle >= 0 && spine_cycle >= ready_cycle)
               || (status_ready_cycle >= 0 && spine_cycle >= status_ready_cycle))
        expectation = EXPECT_MUST;
      else
        expectation = EXPECT_MAYBE;

      if (left_dec_out_valid !== right_dec_out_valid)
        fail($sformatf("cycle %0d: left_dec_out_valid %b differs from right_dec_out_valid %b", sampled,
                       left_dec_out_valid, right_dec_out_valid));
      decision_valid = left_dec_out_valid === 1'b1;

      if (decision_valid) begin
        if (expectation == EXPECT_NONE)
          fail($sformatf("cycle %0d: decisions while the core is in reset", sampled));
        if (!sample_valid[slot])
          fail($sformatf("cycle %0d: decisions without a valid spine cycle %0d", sampled, spine_cycle));
        if (left_dec_out !== sign_bits(sample_data[slot]) || right_dec_out !== sign_bits(sample_data[slot]))
          fail($sformatf("cycle %0d: decisions left %b right %b, expected %b", sampled, left_dec_out,
                         right_dec_out, sign_bits(sample_data[slot])));
        accepted_cycles++;
        if (expectation == EXPECT_MAYBE && ready_cycle < 0)
          ready_cycle = spine_cycle;
      end else if (sample_valid[slot]) begin
        if (!sample_reset_low[slot])
          discards_seen++;
        if (expectation == EXPECT_MUST && status_ready_cycle >= 0 && spine_cycle >= status_ready_cycle)
          fail($sformatf("cycle %0d: no decisions for spine cycle %0d, offered after STATUS read core ready in %0d",
                         sampled, spine_cycle, status_ready_cycle - 1));
        if (expectation == EXPECT_MUST)
          fail($sformatf("cycle %0d: no decisions for the accepted spine cycle %0d", sampled, spine_cycle));
        if (expectation == EXPECT_MAYBE && probe_pending && spine_cycle == probe_cycle) begin
          probes_discarded++;
          if (spine_cycle - rise_cycle < RESET_GRACE_CYCLES)
            probes_discarded_early++;
          last_discard_offset = spine_cycle - rise_cycle;
        end
      end

      // Resolve a probe
      if (probe_pending && spine_cycle == probe_cycle) begin
        probe_pending = 1'b0;
        if (decision_valid) begin
          probe_active = 1'b0;
          line_cycle[next_line] = spine_cycle;
          first_accept_offset = spine_cycle - rise_cycle;
          next_line++;
        end
      end
    end

    // Check the LLR of the cycle
    if (llr_valid === 1'b1 && core_outputs_judged) begin
      if (core_reset_low_count >= RESET_GRACE_CYCLES)
        fail($sformatf("cycle %0d: llr_valid while the core is in reset", sampled));
      if (accepted_cycles == 0)
        fail($sformatf("cycle %0d: llr_valid before any accepted spine cycle", sampled));

      // Check the range of every field, in overrun phases too
      excluded_field = -1;
      for (int k = 0; k < 4; k++) begin
        if (llr_data[6 * k +: 6] === LLR_EXCLUDED)
          excluded_field = k;
        if (llr_data[6 * k +: 6] === LLR_LOWEST)
          llr_lowest_fields++;
      end
      if (excluded_field >= 0)
        fail($sformatf("cycle %0d: LLR line %0d of case %s holds -32 in field %0d, llr_data %06h", sampled,
                       out_index, case_name, excluded_field, llr_data));
      if (llr_deferred) begin

        // Keep the line for the STATUS reads to judge
        if (out_index < MAX_OUTPUT_LINES) begin
          out_word[out_index] = llr_data;
          out_time[out_index] = $realtime - period_ns;
          out_cycle[out_index] = sampled;
        end
        out_index++;
      end else begin
        if (out_index >= output_expected)
          fail($sformatf("cycle %0d: extra llr_valid after %0d lines, llr_data %06h", sampled, out_index,
                         llr_data));
        expected_llr = case_output[out_index][23:0];
        if (llr_data !== expected_llr)
          fail($sformatf("LLR line %0d of case %s: expected %06h, received %06h (cycle %0d)", out_index, case_name,
                         expected_llr, llr_data, sampled));
        for (int k = 0; k < 4; k++)
          if (llr_data[6 * k + 5] != case_sent[out_index][k])
            sign_errors++;
        out_cycle[out_index] = sampled;
        out_index++;
      end
    end

    // Check the LLR bound of the next pair
    if (core_reset_low_count == 0 && out_index < output_expected && !llr_deferred) begin
      trigger = (out_index / PAIR_LINES) * PAIR_LINES + TRIGGER_OFFSET_LINES;
      if (trigger < next_line && !probe_active && sampled - line_cycle[trigger] > LLR_BOUND_CYCLES)
        fail($sformatf("LLR line %0d of case %s missing %0d cycles after input line %0d", out_index, case_name,
                       sampled - line_cycle[trigger], trigger));
    end

    // Start probes after a core reset
    if (rst_core_n === 1'b1 && engine_reset_low && probe_after_reset) begin
      next_line = 0;
      probe_active = 1'b1;
      probe_pending = 1'b0;
      stream_enable = 1'b1;
      rise_cycle = core_cycle;
      probes_discarded = 0;
      probes_discarded_early = 0;
      last_discard_offset = -1;
      first_accept_offset = -1;
    end
    engine_reset_low = rst_core_n !== 1'b1;

    // Choose the spine beat of this cycle
    send_line = -1;
    send_junk = 1'b0;
    if (engine_reset_low) begin
      if (junk_in_reset && random_below(engine_random, 2) == 0)
        send_junk = drive_window_sum < SPINE_WINDOW_VALID;
    end else if (stream_enable && next_line < stream_limit && next_line != stream_hold) begin
      if (probe_active)
        want = !probe_pending;
      else
        want = pattern_wants();
      if (want && (rule_waived || drive_window_sum < SPINE_WINDOW_VALID))
        send_line = next_line;
    end

    // Drive the spine
    if (send_line >= 0) begin
      spine_valid <= 1'b1;
      spine_data <= case_input[send_line][39:0];
      if (probe_active) begin
        probe_pending = 1'b1;
        probe_cycle = core_cycle;
      end else begin
        line_cycle[send_line] = core_cycle;
        next_line++;
      end
    end else begin
      spine_valid <= send_junk;
      spine_data <= 40'({next_random(engine_random), next_random(engine_random)});
    end
    driven_line[int'(core_cycle % 4)] = send_line;
    drive_window_sum = drive_window_sum + int'(send_line >= 0 || send_junk)
                       - int'(drive_history[int'((core_cycle + 1) % SPINE_WINDOW)]);
    drive_history[int'(core_cycle % SPINE_WINDOW)] = send_line >= 0 || send_junk;

    // Drive the neighbor decisions of the beat three cycles back
    line_back = driven_line[int'((core_cycle + 1) % 4)];
    if (line_back >= 0) begin
      left_dec_in <= case_input[line_back][43:40];
      left_dec_in_valid <= case_input[line_back][44];
      right_dec_in <= case_input[line_back][48:45];
      right_dec_in_valid <= case_input[line_back][49];
    end else if (neighbor_noise) begin
      left_dec_in <= 4'(next_random(engine_random));
      left_dec_in_valid <= 1'(next_random(engine_random));
      right_dec_in <= 4'(next_random(engine_random));
      right_dec_in_valid <= 1'(next_random(engine_random));
    end else begin
      left_dec_in <= 4'd0;
      left_dec_in_valid <= 1'b0;
      right_dec_in <= 4'd0;
      right_dec_in_valid <= 1'b0;
    end
  end

  // APB monitor
  always @(posedge pclk) begin
    if (rst_apb_n === 1'b0)
      apb_reset_low_edges++;
    else
      apb_reset_low_edges = 0;
    if (x_check_apb) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr))
        fail($sformatf("unknown APB response: pready %b pslverr %b", apb_pready, apb_pslverr));
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b0
          && $isunknown(apb_prdata))
        fail($sformatf("unknown prdata %h", apb_prdata));
    end
    if (apb_reset_low_edges >= 4 && apb_pready !== 1'b0)
      fail($sformatf("pready %b during the APB reset", apb_pready));
  end

  // Watchdog
  initial begin
    int limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns))
      limit_ns = 400000;
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: run still going after %0d ns", limit_ns));
  end

  // Restart the STATUS rule at each core reset
  always @(negedge rst_core_n)
    status_ready_cycle = -1;

  always @(posedge rst_core_n) begin
    core_release_time = $realtime;
    discards_seen = 0;
  end

  // Reset pins
  task automatic set_core_reset(input bit level);
    rst_core_n = level;
  endtask

  // Hold both resets and release the APB side
  task automatic power_on_body();
    logic [31:0] status;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #60;
    x_check_core = 1'b1;
    x_check_apb = 1'b1;
    wait_pclk_off_edge();
    rst_apb_n = 1'b1;
    reset_shadow();
    note("APB reset released, core held in reset");
    read_every_register("after power-on");
    read_status(status);
    if (status !== STATUS_CONFIG_PENDING)
      fail($sformatf("STATUS 0x%08h while the core is in reset, expected CONFIG_PENDING alone", status));
    check_counter_values(0, 0, 0, 0, "after power-on");
  endtask

  // Release the core and wait for core ready at the APB side
  task automatic release_core_body();
    int elapsed;
    wait_core(1);
    set_core_reset(1'b1);
    poll_status(STATUS_CORE_READY | STATUS_CONFIG_PENDING, STATUS_CORE_READY, READY_BOUND_CYCLES + 60,
                "core ready after reset", elapsed);
    ready_cycle = core_cycle;
    note($sformatf("core ready seen at the APB side %0d cycles after the core reset", elapsed));
  endtask

  task automatic pulse_core_reset(input real length_ns);
    wait_core(1);
    set_core_reset(1'b0);
    #(length_ns);
    set_core_reset(1'b1);
  endtask

  // Counters
  task automatic read_counters_body(output logic [31:0] discards, output logic [31:0] pairs,
                                    output logic [31:0] epochs, output logic [31:0] llrs);
    apb_read(ADDRESS_DISCARD_COUNT, discards);
    apb_read(ADDRESS_PAIR_COUNT, pairs);
    apb_read(ADDRESS_EPOCH_COUNT, epochs);
    apb_read(ADDRESS_LLR_COUNT, llrs);
  endtask

  task automatic check_counter_values_body(input int discards, input int pairs, input int epochs,
                                           input int llrs, input string when);
    logic [31:0] discard_count;
    logic [31:0] pair_count;
    logic [31:0] epoch_count;
    logic [31:0] llr_count;
    read_counters_body(discard_count, pair_count, epoch_count, llr_count);
    if (discard_count !== 32'(discards) || pair_count !== 32'(pairs) || epoch_count !== 32'(epochs)
        || llr_count !== 32'(llrs))
      fail($sformatf("counters %s: DISCARD %0d PAIR %0d EPOCH %0d LLR %0d, expected %0d %0d %0d %0d", when,
                     discard_count, pair_count, epoch_count, llr_count, discards, pairs, epochs, llrs));
  endtask

  // Pairs started: those whose symbol 112p has been accepted
  function automatic int started_pairs(input int symbols);
    return (symbols + PAIR_SYMBOLS - 1) / PAIR_SYMBOLS;
  endfunction

  // Started pairs when the warm-up symbol 112p - 8 counts as the start
  function automatic int started_pairs_warm_up(input int symbols);
    return (symbols + 8 + PAIR_SYMBOLS - 1) / PAIR_SYMBOLS;
  endfunction

  task automatic check_counters_at_end_body(input int discards_low, input int discards_high, input bit full_case);
    logic [31:0] discard_count;
    logic [31:0] pair_count;
    logic [31:0] epoch_count;
    logic [31:0] llr_count;
    int symbols;
    int pairs;
    int epochs;
    symbols = 2 * accepted_cycles;
    pairs = started_pairs(symbols);
    epochs = complete_pairs(accepted_cycles);
    read_counters(discard_count, pair_count, epoch_count, llr_count);
    note($sformatf("counters: DISCARD_COUNT %0d PAIR_COUNT %0d EPOCH_COUNT %0d LLR_COUNT %0d for %0d symbols",
                   discard_count, pair_count, epoch_count, llr_count, symbols));
    if (llr_count !== 32'(out_index))
      fail($sformatf("LLR_COUNT %0d, %0d llr_valid cycles seen", llr_count, out_index));
    if (pair_count !== 32'(pairs)) begin
      if (started_pairs_warm_up(symbols) != pairs && pair_count === 32'(started_pairs_warm_up(symbols)))
        note($sformatf("PAIR_COUNT %0d counts pairs from their warm-up symbol, accepted", pair_count));
      else
        fail($sformatf("PAIR_COUNT %0d, expected %0d pairs started by %0d symbols", pair_count, pairs, symbols));
    end
    if (epoch_count !== 32'(epochs))
      fail($sformatf("EPOCH_COUNT %0d, expected %0d updates of complete pairs", epoch_count, epochs));
    if (full_case && epochs != case_updates)
      fail($sformatf("case %s expects %0d updates, the stream completes %0d pairs", case_name, case_updates,
                     epochs));
    if (discard_count < 32'(discards_low) || discard_count > 32'(discards_high))
      fail($sformatf("DISCARD_COUNT %0d, expected %0d to %0d", discard_count, discards_low, discards_high));
  endtask

  // Stream a case, applying its STEP and CONTROL changes at their pairs
  task automatic run_stream_body(input int pattern, input int limit, input string phase);
    int hold;
    int waited;

    stream_pattern = pattern;
    stream_limit = limit;
    stream_hold = -1;
    next_line = 0;
    output_expected = limit == case_input_lines ? case_output_lines : PAIR_LINES * complete_pairs(limit);
    stream_origin = core_cycle;
    burst_segment = 0;
    burst_origin = core_cycle;
    new_burst_shape();
    pause_left = 0;
    pause_target_line = PAIR_LINES - 4 + int'(random_below(main_random, 10));

    // Apply changes at pair 0 before the stream
    for (int i = 0; i < case_change_count; i++)
      if (change_pair[i] == 0) begin
        apply_change(i);
      end

    note($sformatf("%s: streaming %0d lines of case %s, %0d output lines expected", phase, limit, case_name,
                   output_expected));
    for (int i = 0; i < case_change_count; i++) begin
      hold = PAIR_LINES * change_pair[i];
      if (change_pair[i] == 0 || hold >= limit)
        continue;
      if (next_line > hold)
        fail($sformatf("stream passed line %0d before the change could be held", hold));
      stream_hold = hold;
      stream_enable = 1'b1;
      waited = 0;
      while (next_line != hold) begin
        wait_core(1);
        waited++;
        if (waited > 200 * LANE_PERIOD_CYCLES)
          fail($sformatf("stream stuck at line %0d before %0d", next_line, hold));
      end
      wait_core(2);
      apply_change(i);
      stream_hold = -1;
    end
    stream_enable = 1'b1;
    waited = 0;
    while (next_line < limit) begin
      wait_core(16);
      waited += 16;
      if (waited > 200 * LANE_PERIOD_CYCLES + 64 * limit)
        fail($sformatf("stream stuck at line %0d of %0d", next_line, limit));
    end
    note($sformatf("%s: all %0d lines sent", phase, limit));
  endtask

  task automatic apply_change(input int index);
    int elapsed;
    apb_write(ADDRESS_STEP, change_step[index]);
    apb_write(ADDRESS_CONTROL, change_control[index]);
    poll_status(STATUS_CONFIG_PENDING, 32'd0, STATUS_TIMEOUT_CYCLES, "change transfer", elapsed);
    note($sformatf("pair %0d: STEP %0d CONTROL %0d written at input line %0d, captured in %0d cycles",
                   change_pair[index], change_step[index], change_control[index], next_line, elapsed));
  endtask

  // Wait for every expected line, then watch for extra ones
  task automatic drain_body(input string phase);
    int waited;
    waited = 0;
    while (out_index < output_expected) begin
      wait_core(8);
      waited += 8;
      if (waited > LLR_BOUND_CYCLES + 200)
        fail($sformatf("%s: %0d of %0d LLR lines after %0d cycles", phase, out_index, output_expected, waited));
    end
    wait_core(QUIET_CYCLES);
    note($sformatf("%s: %0d LLR lines matched, none extra in %0d cycles", phase, out_index, QUIET_CYCLES));
  endtask

  task automatic check_signs_body(input bit require_none);
    if (out_index == case_output_lines && sign_errors != case_sign_errors)
      fail($sformatf("%0d sign errors against the transmitted bits, case %s gives %0d", sign_errors, case_name,
                     case_sign_errors));
    if (require_none && sign_errors != 0)
      fail($sformatf("%0d LLR signs differ from the transmitted bits", sign_errors));
    note($sformatf("%0d LLR signs differ from the transmitted bits", sign_errors));
  endtask

  // Bring up a case from power-on and stream it whole
  task automatic run_case(input string name, input int pattern, input string phase);
    load_case(name);
    write_case_config();
    release_core();
    run_stream(pattern, case_input_lines, phase);
    drain(phase);
    check_counters_at_end(0, 0, 1);
  endtask

  // Throughput over whole lane periods of the steady state
  task automatic report_throughput();
    int window_start;
    int window_end;
    int periods;
    int lines;
    real rate;
    window_start = out_cycle[2 * PAIR_LINES];
    window_end = line_cycle[case_input_lines - 1];
    periods = int'((window_end - window_start) / LANE_PERIOD_CYCLES);
    if (periods < 4)
      fail($sformatf("throughput window of %0d lane periods is too short", periods));
    window_end = window_start + int'(periods) * LANE_PERIOD_CYCLES;
    lines = 0;
    for (int i = 0; i < out_index; i++)
      if (out_cycle[i] >= window_start && out_cycle[i] < window_end)
        lines++;
    rate = 4.0 * lines / (periods * LANE_PERIOD_CYCLES);
    note($sformatf("%0d LLR lines in %0d lane periods from cycle %0d", lines, periods, window_start));
    $display("FIGURE llrs_per_cycle %0.3f", rate);
    if (rate < 3.5)
      fail($sformatf("throughput %0.3f LLRs per cycle, below 3.5", rate));
  endtask

  // Register server. Polls, read-backs and counter reads run in one process, so that Verilator builds each
  // body once instead of inlining it at every call.
  localparam int REQUEST_POLL = 1;
  localparam int REQUEST_READ_EVERY = 2;
  localparam int REQUEST_COUNTERS = 3;
  localparam int REQUEST_CHECK_COUNTERS = 4;
  localparam int REQUEST_SEEDS = 5;
  localparam int REQUEST_MODE = 6;

  int register_request = 0;
  logic [31:0] register_mask;
  logic [31:0] register_value;
  int register_timeout;
  string register_text;
  int register_elapsed;
  logic [31:0] register_counts [4];
  int register_expected [4];

  initial begin
    forever begin
      wait (register_request != 0);
      case (register_request)
        REQUEST_POLL:
          poll_status_body(register_mask, register_value, register_timeout, register_text, register_elapsed);
        REQUEST_READ_EVERY:
          read_every_register_body(register_text);
        REQUEST_COUNTERS:
          read_counters_body(register_counts[0], register_counts[1], register_counts[2], register_counts[3]);
        REQUEST_CHECK_COUNTERS:
          check_counter_values_body(register_expected[0], register_expected[1], register_expected[2],
                                    register_expected[3], register_text);
        REQUEST_SEEDS:
          write_case_seeds_body();
        default:
          write_case_mode_body();
      endcase
      register_request = 0;
    end
  end

  task automatic register_call(input int request);
    register_request = request;
    wait (register_request == 0);
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_cycles,
                             input string what, output int elapsed_cycles);
    register_mask = mask;
    register_value = value;
    register_timeout = timeout_cycles;
    register_text = what;
    register_call(REQUEST_POLL);
    elapsed_cycles = register_elapsed;
  endtask

  task automatic read_every_register(input string when);
    register_text = when;
    register_call(REQUEST_READ_EVERY);
  endtask

  task automatic read_counters(output logic [31:0] discards, output logic [31:0] pairs, output logic [31:0] epochs,
                               output logic [31:0] llrs);
    register_call(REQUEST_COUNTERS);
    discards = register_counts[0];
    pairs = register_counts[1];
    epochs = register_counts[2];
    llrs = register_counts[3];
  endtask

  task automatic check_counter_values(input int discards, input int pairs, input int epochs, input int llrs,
                                      input string when);
    register_expected = '{discards, pairs, epochs, llrs};
    register_text = when;
    register_call(REQUEST_CHECK_COUNTERS);
  endtask

  task automatic write_case_seeds();
    register_call(REQUEST_SEEDS);
  endtask

  task automatic write_case_mode();
    register_call(REQUEST_MODE);
  endtask

  // Case server for loading, streaming, draining and the end checks
  localparam int REQUEST_LOAD = 1;
  localparam int REQUEST_POWER_ON = 2;
  localparam int REQUEST_RELEASE = 3;
  localparam int REQUEST_STREAM = 4;
  localparam int REQUEST_DRAIN = 5;
  localparam int REQUEST_DRAIN_QUICK = 6;
  localparam int REQUEST_END_COUNTERS = 7;
  localparam int REQUEST_SIGNS = 8;

  int case_request = 0;
  int case_argument [3];
  string case_text;

  initial begin
    forever begin
      wait (case_request != 0);
      case (case_request)
        REQUEST_LOAD:
          load_case_body(case_text);
        REQUEST_POWER_ON:
          power_on_body();
        REQUEST_RELEASE:
          release_core_body();
        REQUEST_STREAM:
          run_stream_body(case_argument[0], case_argument[1], case_text);
        REQUEST_DRAIN:
          drain_body(case_text);
        REQUEST_DRAIN_QUICK:
          drain_quick_body(case_text);
        REQUEST_END_COUNTERS:
          check_counters_at_end_body(case_argument[0], case_argument[1], case_argument[2] != 0);
        default:
          check_signs_body(case_argument[0] != 0);
      endcase
      case_request = 0;
    end
  end

  task automatic case_call(input int request);
    case_request = request;
    wait (case_request == 0);
  endtask

  task automatic load_case(input string name);
    case_text = name;
    case_call(REQUEST_LOAD);
  endtask

  task automatic power_on();
    case_call(REQUEST_POWER_ON);
  endtask

  task automatic release_core();
    case_call(REQUEST_RELEASE);
  endtask

  task automatic run_stream(input int pattern, input int limit, input string phase);
    case_argument[0] = pattern;
    case_argument[1] = limit;
    case_text = phase;
    case_call(REQUEST_STREAM);
  endtask

  task automatic drain(input string phase);
    case_text = phase;
    case_call(REQUEST_DRAIN);
  endtask

  task automatic drain_quick(input string phase);
    case_text = phase;
    case_call(REQUEST_DRAIN_QUICK);
  endtask

  task automatic check_counters_at_end(input int discards_low, input int discards_high, input bit full_case);
    case_argument[0] = discards_low;
    case_argument[1] = discards_high;
    case_argument[2] = int'(full_case);
    case_call(REQUEST_END_COUNTERS);
  endtask

  task automatic check_signs(input bit require_none);
    case_argument[0] = int'(require_none);
    case_call(REQUEST_SIGNS);
  endtask

  // Runs
  task automatic test_workload();
    power_on();
    run_case("workload", PATTERN_LINE_RATE, "line rate");
    check_signs(0);
    report_throughput();
  endtask

  task automatic test_burst();
    power_on();
    burst_segment_cycles = 8 * SPINE_WINDOW;
    run_case("workload", PATTERN_BURST, "peak burst");
    note($sformatf("peak spine load %0d of %0d cycles", rule_peak, SPINE_WINDOW));
    if (rule_peak != SPINE_WINDOW_VALID)
      fail($sformatf("burst reached only %0d valid cycles in %0d", rule_peak, SPINE_WINDOW));
  endtask

  task automatic test_pauses();
    power_on();
    pause_one_in = 400;
    gap_one_in = 12;
    neighbor_noise = 1'b1;
    run_case("workload", PATTERN_PAUSES, "random pauses");
    check_signs(0);
  endtask

  task automatic test_endstream();
    int last_output;
    power_on();
    load_case("short");
    write_case_config();
    release_core();
    run_stream(PATTERN_GREEDY, case_input_lines, "stream then stop");
    drain("after the stop");
    last_output = out_cycle[out_index - 1] - line_cycle[case_input_lines - 1];
    note($sformatf("last LLR line %0d cycles after the last input line", last_output));
    wait_core(4 * LLR_BOUND_CYCLES);
    note("no llr_valid while the spine stays idle");
    check_counters_at_end(0, 0, 1);
  endtask

  task automatic test_freeze();
    power_on();
    pause_one_in = 300;
    gap_one_in = 16;
    neighbor_noise = 1'b1;
    run_case("freeze", PATTERN_PAUSES, "freeze changes with pauses");
    check_signs(0);
  endtask

  task automatic test_steps();
    power_on();
    run_case("stepmin", PATTERN_LINE_RATE, "step 0");
    check_signs(0);

    // Restart the core on the other step
    wait_core(1);
    set_core_reset(1'b0);
    note("core reset between the cases");
    load_case("stepmax");
    write_case_config();
    release_core();
    run_stream(PATTERN_LINE_RATE, case_input_lines, "step 15");
    drain("step 15");
    check_counters_at_end(0, 0, 1);
    check_signs(0);
  endtask

  task automatic test_neighbors();
    power_on();
    neighbor_noise = 1'b1;
    run_case("neighbors", PATTERN_GREEDY, "neighbor decisions");
    check_signs(0);
  endtask

  task automatic test_highsnr();
    power_on();
    run_case("highsnr", PATTERN_LINE_RATE, "high SNR");
    check_signs(1);
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] held [4];
    logic [31:0] again [4];
    int wait_edges;
    int elapsed;
    int symbols_low;
    int symbols_high;
    int tries;

    power_on();
    load_case("workload");
    write_case_config();
    release_core();

    // Write the seeds of case short, which only the next initialization takes
    require_file({case_directory, "/short.cfg.hex"});
    $readmemh({case_directory, "/short.cfg.hex"}, staged_config);
    for (int i = 0; i < seed_count; i++)
      apb_write(register_address(REGISTER_SEED_FIRST + i), staged_config[i]);
    read_every_register("before the traffic");

    // Run workload into the middle of the stream
    stream_pattern = PATTERN_LINE_RATE;
    stream_limit = case_input_lines;
    stream_hold = -1;
    stream_origin = core_cycle;
    output_expected = case_output_lines;
    next_line = 0;
    stream_enable = 1'b1;
    while (out_index < 2 * PAIR_LINES)
      wait_core(4);
    note($sformatf("core reset at input line %0d, LLR line %0d", next_line, out_index));

    // Hold the core in reset with junk on the spine
    junk_in_reset = 1'b1;
    neighbor_noise = 1'b1;
    wait_core(1);
    set_core_reset(1'b0);
    poll_status(STATUS_CORE_READY, 32'd0, 100, "CORE_READY drop", elapsed);
    note($sformatf("CORE_READY dropped within %0d cycles", elapsed));
    wait_core(20);
    read_counters(held[0], held[1], held[2], held[3]);
    load_case("short");
    write_case_mode();
    read_every_register("with the core in reset");
    read_counters(again[0], again[1], again[2], again[3]);
    for (int i = 0; i < 4; i++)
      if (again[i] !== held[i])
        fail($sformatf("%s moved from %0d to %0d while the core is in reset", register_name(4 + i), held[i],
                       again[i]));
    if (held[3] < 32'(llr_before_reset_early) || held[3] > 32'(llr_before_reset))
      fail($sformatf("LLR_COUNT %0d in reset, %0d to %0d lines left before it", held[3], llr_before_reset_early,
                     llr_before_reset));
    symbols_low = 2 * accepted_before_reset_early;
    symbols_high = 2 * accepted_before_reset;
    if (held[1] < 32'(started_pairs(symbols_low)) || held[1] > 32'(started_pairs_warm_up(symbols_high)))
      fail($sformatf("PAIR_COUNT %0d in reset, expected %0d to %0d", held[1], started_pairs(symbols_low),
                     started_pairs_warm_up(symbols_high)));
    if (held[2] > 32'(complete_pairs(accepted_before_reset)))
      fail($sformatf("EPOCH_COUNT %0d in reset, above %0d complete pairs", held[2],
                     complete_pairs(accepted_before_reset)));
    note($sformatf("counters hold in reset: PAIR %0d EPOCH %0d LLR %0d", held[1], held[2], held[3]));

    // Release with an APB access in the first pclk cycle and probes from the first core cycle
    probe_after_reset = 1'b1;
    stream_pattern = PATTERN_GREEDY;
    stream_limit = case_input_lines;
    stream_hold = 1;
    output_expected = case_output_lines;
    wait_pclk_off_edge();
    set_core_reset(1'b1);
    apb_access(1'b0, ADDRESS_STATUS, 32'd0, status, wait_edges);
    if (status[0] !== 1'b0 || wait_edges != 0)
      fail($sformatf("first access after the core reset: STATUS 0x%08h with %0d wait states", status,
                     wait_edges));
    note("APB access in the first pclk cycle after the core reset completed");
    read_every_register("after the core reset");
    poll_status(STATUS_CORE_READY | STATUS_CONFIG_PENDING, STATUS_CORE_READY, READY_BOUND_CYCLES + 60,
                "core ready after reset", elapsed);

    // Hold the stream after symbol 1 and see the counters restart
    while (probe_active)
      wait_core(1);
    probe_after_reset = 1'b0;
    junk_in_reset = 1'b0;
    note($sformatf("first accepted cycle %0d cycles after the reset, last discarded at %0d, %0d discarded",
                   first_accept_offset, last_discard_offset, probes_discarded));
    if (last_discard_offset >= READY_BOUND_CYCLES)
      fail($sformatf("spine discarded %0d cycles after the core reset, bound %0d", last_discard_offset,
                     READY_BOUND_CYCLES));
    tries = 0;
    forever begin
      read_counters(held[0], held[1], held[2], held[3]);
      if (held[1] == 32'd1 && held[2] == 32'd0 && held[3] == 32'd0)
        break;
      tries++;
      if (tries == 4)
        fail($sformatf("counters after core ready: PAIR %0d EPOCH %0d LLR %0d, expected 1, 0 and 0", held[1],
                       held[2], held[3]));
    end
    if (held[0] < 32'(probes_discarded - probes_discarded_early) || held[0] > 32'(probes_discarded))
      fail($sformatf("DISCARD_COUNT %0d, %0d cycles discarded", held[0], probes_discarded));
    note($sformatf("counters restarted: DISCARD %0d PAIR %0d EPOCH %0d LLR %0d", held[0], held[1], held[2],
                   held[3]));

    // Finish case short from symbol 0
    stream_hold = -1;
    while (next_line < stream_limit)
      wait_core(16);
    drain("short after the core reset");
    check_counters_at_end(probes_discarded - probes_discarded_early, probes_discarded, 1);

    // STATUS from each of the first pclk cycles after a core reset
    for (int offset = 0; offset < initialization_offsets; offset++)
      status_after_core_reset(offset);
  endtask

  task automatic status_after_core_reset(input int offset);
    logic [31:0] status;
    int elapsed;
    probe_after_reset = 1'b1;
    stream_pattern = PATTERN_GREEDY;
    stream_limit = case_input_lines;
    stream_hold = 1;
    output_expected = 0;
    pulse_core_reset(RESET_MINIMUM_NS);
    repeat (offset) @(posedge pclk);
    read_status(status);
    note($sformatf("STATUS 0x%08h read from pclk cycle %0d after the core reset", status, offset + 1));
    poll_status(STATUS_CORE_READY | STATUS_CONFIG_PENDING, STATUS_CORE_READY, STATUS_TIMEOUT_CYCLES,
                "core ready after the core reset", elapsed);
    while (probe_active)
      wait_core(1);
    probe_after_reset = 1'b0;
  endtask

  task automatic pulse_apb_reset(input real length_ns);
    wait_pclk_off_edge();
    rst_apb_n = 1'b0;
    #(length_ns);
    rst_apb_n = 1'b1;
    reset_shadow();
  endtask

  // Access from the first pclk edge after the APB reset and count the edges to its end
  task automatic access_after_apb_reset(input string when);
    logic [31:0] data;
    read_after_apb_reset(ADDRESS_ID, when, data);
  endtask

  task automatic read_after_apb_reset(input logic [11:0] address, input string when, output logic [31:0] data);
    int wait_edges;
    apb_access(1'b0, address, 32'd0, data, wait_edges);
    note($sformatf("access started in the first pclk cycle %s completed %0d edges after the release", when,
                   3 + wait_edges));
    if (3 + wait_edges > APB_READY_BOUND_EDGES)
      fail($sformatf("first access %s completed %0d pclk edges after the release, bound %0d", when,
                     3 + wait_edges, APB_READY_BOUND_EDGES));
  endtask

  task automatic test_apb_reset();
    logic [31:0] status;
    int elapsed;
    bit reapply;
    int hold;

    power_on();
    load_case("workload");
    write_case_config();
    release_core();
    reapply = !config_is_reset_values();

    // Write seeds that only the next core initialization would take
    for (int i = 0; i < seed_count; i++)
      apb_write(register_address(REGISTER_SEED_FIRST + i), 32'h0000_0155 + 32'(37 * i));
    read_every_register("before the APB reset");

    fork
      run_stream(PATTERN_LINE_RATE, case_input_lines, "APB reset in traffic");
      begin
        while (next_line < 3 * PAIR_LINES)
          wait_core(16);

        // Hold the spine at a pair start when the reset values would change the stream
        if (reapply) begin
          hold = (next_line / PAIR_LINES + 1) * PAIR_LINES;
          stream_hold = hold;
          while (next_line != hold)
            wait_core(1);
        end

        note($sformatf("APB reset at input line %0d", next_line));
        pulse_apb_reset(30.0);
        access_after_apb_reset("after the APB reset");
        read_every_register("after the APB reset");
        poll_status(STATUS_CONFIG_PENDING, 32'd0, STATUS_TIMEOUT_CYCLES, "transfer after the APB reset", elapsed);
        read_status(status);
        if (status[0] !== 1'b1)
          fail($sformatf("STATUS 0x%08h after the APB reset, the core should stay ready", status));
        note($sformatf("reset values reached the core within %0d cycles", elapsed));
        if (reapply) begin
          write_case_mode();
          poll_status(STATUS_CONFIG_PENDING, 32'd0, STATUS_TIMEOUT_CYCLES, "mode rewrite", elapsed);
          stream_hold = -1;
        end
      end
    join
    drain("after the APB reset");
    check_counters_at_end(0, 0, 1);

    // APB reset at each of the first pclk cycles of a core initialization
    for (int offset = 0; offset < initialization_offsets; offset++)
      apb_reset_in_initialization(offset);
  endtask

  // Offer the spine from the core release on, and reset the APB side while the core initializes. STATUS is read
  // from the first access after the APB reset, and once it shows core ready every later spine cycle must be taken.
  task automatic apb_reset_in_initialization(input int offset);
    logic [31:0] status;
    logic [31:0] held [4];
    int elapsed;
    int tries;

    // Core reset with probes from the release
    probe_after_reset = 1'b1;
    stream_pattern = PATTERN_GREEDY;
    stream_limit = case_input_lines;
    stream_hold = 1;
    output_expected = 0;
    pulse_core_reset(RESET_MINIMUM_NS);
    repeat (offset) @(posedge pclk);

    // APB reset, then STATUS from the first access
    note($sformatf("core reset, then an APB reset from pclk cycle %0d after its release", offset + 1));
    pulse_apb_reset(RESET_MINIMUM_NS);
    read_after_apb_reset(ADDRESS_STATUS, "after the APB reset", status);
    note($sformatf("STATUS 0x%08h in the first access, %0d spine cycles discarded so far", status,
                   probes_discarded));
    poll_status(STATUS_CORE_READY | STATUS_CONFIG_PENDING, STATUS_CORE_READY, STATUS_TIMEOUT_CYCLES,
                "core ready after the APB reset in the initialization", elapsed);
    while (probe_active)
      wait_core(1);
    probe_after_reset = 1'b0;
    note($sformatf("core ready seen %0d cycles after the first access, spine taken %0d cycles after the core reset",
                   elapsed, first_accept_offset));

    // See the accepted probe and no more discards than offered
    tries = 0;
    forever begin
      read_counters(held[0], held[1], held[2], held[3]);
      if (held[1] == 32'd1)
        break;
      tries++;
      if (tries == 4)
        fail($sformatf("PAIR_COUNT %0d after the first accepted spine cycle, expected 1", held[1]));
    end
    if (held[0] < 32'(probes_discarded - probes_discarded_early) || held[0] > 32'(probes_discarded))
      fail($sformatf("DISCARD_COUNT %0d, %0d spine cycles discarded, %0d of them in the first %0d cycles", held[0],
                     probes_discarded, probes_discarded_early, RESET_GRACE_CYCLES));
    note($sformatf("DISCARD_COUNT %0d for %0d discarded spine cycles", held[0], probes_discarded));
  endtask

  task automatic test_apb_in_reset();
    logic [31:0] data;
    logic [31:0] status;
    int wait_edges;
    int elapsed;
    logic [11:0] unmapped [8] = '{12'h020, 12'h0FC, 12'h114, 12'h134, 12'h158, 12'h178, 12'h800, 12'hFFC};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    int early_writes;

    power_on();

    // Exercise the register file with the core in reset
    for (int p = 0; p < pattern_count; p++) begin
      for (int i = 0; i < register_count; i++)
        if (register_writable(i))
          apb_write(register_address(i), patterns[p] ^ 32'(i * 32'h0101));
      read_every_register($sformatf("after pattern %0d", p));
    end
    for (int i = 2; i < first_seed; i++) begin
      apb_write(register_address(i), 32'hFFFF_FFFF);
      apb_read(register_address(i), data);
    end
    read_status(status);
    if (status !== STATUS_CONFIG_PENDING)
      fail($sformatf("STATUS 0x%08h with the core in reset after writes", status));
    check_counter_values(0, 0, 0, 0, "with the core in reset");
    for (int i = 0; i < unmapped_count; i++) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF);
      apb_read(unmapped[i], data);
    end
    apb_read(ADDRESS_ID | 12'h003, data);
    apb_write(ADDRESS_CONTROL | 12'h002, 32'h0000_0001);
    apb_read(ADDRESS_CONTROL | 12'h001, data);
    note("register access rules hold with the core in reset");

    // Write seeds in reset and a mode that initialization must replace
    load_case("freeze");
    if (case_config[23][0] !== 1'b1)
      note("case freeze does not start frozen");
    write_case_seeds();
    apb_write(ADDRESS_CONTROL, case_config[23] ^ 32'd1);
    apb_write(ADDRESS_STEP, case_config[22] ^ 32'd5);

    // Release and write the whole configuration during initialization
    wait_pclk_off_edge();
    set_core_reset(1'b1);
    apb_access(1'b1, ADDRESS_CONTROL, case_config[23], data, wait_edges);
    apb_write(ADDRESS_STEP, case_config[22]);
    read_status(status);
    if (status[0] !== 1'b0)
      note("core was ready before CONTROL and STEP were written");
    else
      note("CONTROL and STEP written during initialization");
    early_writes = 2;
    for (int i = 0; i < seed_count; i++) begin
      apb_write(register_address(REGISTER_SEED_FIRST + i), case_config[i]);
      read_status(status);
      if (status[0] === 1'b0)
        early_writes++;
    end
    note($sformatf("%0d configuration writes completed before core ready", early_writes));
    poll_status(STATUS_CORE_READY | STATUS_CONFIG_PENDING, STATUS_CORE_READY, STATUS_TIMEOUT_CYCLES,
                "core ready after the writes", elapsed);
    ready_cycle = core_cycle;
    read_every_register("after initialization");

    run_stream(PATTERN_LINE_RATE, case_input_lines, "freeze written during initialization");
    drain("freeze written during initialization");
    check_counters_at_end(0, 0, 1);
    check_signs(0);
  endtask

  // Peak rate from the reset values, 57 valid cycles and 7 idle ones from the first line on
  task automatic test_peak();
    logic [31:0] status;
    bit streaming;
    int next_read;
    int reads;
    int spine_cycles;

    power_on();
    load_case("peak");
    if (!config_is_reset_values())
      fail("case peak must keep the reset seeds, step and control, because this run writes no register");
    if (BUILD_LANES > 0)
      note($sformatf("design built with LANES = %0d", BUILD_LANES));
    else
      note("design built with its own LANES");
    release_core();

    // Stream and drain with STATUS read every 1000 cycles
    streaming = 1'b1;
    reads = 0;
    fork
      begin
        run_stream(PATTERN_PEAK, case_input_lines, "peak rate");
        drain("peak rate");
        streaming = 1'b0;
      end
      begin
        next_read = core_cycle + PEAK_STATUS_INTERVAL;
        while (streaming) begin
          if (core_cycle < next_read) begin
            wait_core(1);
          end else begin
            read_status(status);
            reads++;
            note($sformatf("cycle %0d of the stream: input line %0d, LLR line %0d, STATUS 0x%08h",
                           core_cycle - stream_origin, next_line, out_index, status));
            next_read += PEAK_STATUS_INTERVAL;
          end
        end
      end
    join

    // Check the stimulus line by line
    for (int i = 1; i < case_input_lines; i++)
      if (line_cycle[i] - line_cycle[0] != (i / SPINE_WINDOW_VALID) * SPINE_WINDOW + i % SPINE_WINDOW_VALID)
        fail($sformatf("input line %0d went out %0d cycles after line 0, off the 57 in 64 pattern", i,
                       line_cycle[i] - line_cycle[0]));
    if (rule_peak != SPINE_WINDOW_VALID)
      fail($sformatf("peak spine load %0d of %0d cycles, expected %0d", rule_peak, SPINE_WINDOW,
                     SPINE_WINDOW_VALID));
    spine_cycles = line_cycle[case_input_lines - 1] - line_cycle[0] + 1;
    if (spine_cycles < PEAK_MIN_SPINE_CYCLES)
      fail($sformatf("spine traffic lasted %0d cycles, at least %0d needed", spine_cycles, PEAK_MIN_SPINE_CYCLES));
    note($sformatf("%0d input lines in %0d spine cycles at 57 in 64, %0d LLR lines, %0d STATUS reads with OVERRUN 0",
                   case_input_lines, spine_cycles, out_index, reads));

    report_pair_latency();
    check_counters_at_end(0, 0, 1);
    check_signs(0);
  endtask

  // LLR latency of each pair from its input line 56b + 60
  task automatic report_pair_latency();
    int pairs;
    int trigger;
    int first;
    int last;
    int first_low;
    int first_high;
    int last_low;
    int last_high;
    pairs = case_output_lines / PAIR_LINES;
    first_low = LLR_BOUND_CYCLES;
    first_high = -LLR_BOUND_CYCLES;
    last_low = LLR_BOUND_CYCLES;
    last_high = -LLR_BOUND_CYCLES;
    for (int b = 0; b < pairs; b++) begin
      trigger = PAIR_LINES * b + TRIGGER_OFFSET_LINES;
      first = out_cycle[PAIR_LINES * b] - line_cycle[trigger];
      last = out_cycle[PAIR_LINES * b + PAIR_LINES - 1] - line_cycle[trigger];
      first_low = first < first_low ? first : first_low;
      first_high = first > first_high ? first : first_high;
      last_low = last < last_low ? last : last_low;
      last_high = last > last_high ? last : last_high;
      if (b < 3 || b >= pairs - 3 || b % 100 == 0)
        note($sformatf("pair %0d: first LLR line %0d cycles and last %0d cycles after input line %0d", b, first,
                       last, trigger));
    end
    note($sformatf("%0d pairs: first LLR line %0d to %0d and last %0d to %0d cycles after input line 56b + 60",
                   pairs, first_low, first_high, last_low, last_high));
  endtask

  // Send the first pairs of the loaded case after a core reset
  task automatic run_prefix(input int pairs, input string phase);
    run_stream(PATTERN_GREEDY, prefix_lines(pairs), phase);
    drain_quick(phase);
  endtask

  task automatic drain_quick_body(input string phase);
    int waited;
    waited = 0;
    while (out_index < output_expected) begin
      wait_core(8);
      waited += 8;
      if (waited > LLR_BOUND_CYCLES + 200)
        fail($sformatf("%s: %0d of %0d LLR lines after %0d cycles", phase, out_index, output_expected, waited));
    end
    wait_core(64);
  endtask

  task automatic wait_core_ready(input string what);
    int elapsed;
    poll_status(STATUS_CORE_READY | STATUS_CONFIG_PENDING, STATUS_CORE_READY, READY_BOUND_CYCLES + 60, what,
                elapsed);
    ready_cycle = core_cycle;
  endtask

  task automatic test_reset_sweep();
    logic [31:0] right_seed;
    logic [31:0] wrong_seed;
    int elapsed;
    int transfer_cycles;
    int sweep_cycles;
    int sweep_edges;

    power_on();
    load_case("short");
    write_case_config();
    release_core();

    // Both resets at minimum length
    stream_enable = 1'b0;
    wait_pclk_off_edge();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #(RESET_MINIMUM_NS);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    reset_shadow();
    note("both resets for 20 ns");
    access_after_apb_reset("after both resets");
    read_every_register("after both resets");
    wait_core_ready("core ready after both resets");

    // Core reset alone at minimum length
    write_case_config();
    poll_status(STATUS_CONFIG_PENDING, 32'd0, STATUS_TIMEOUT_CYCLES, "configuration transfer", elapsed);
    pulse_core_reset(RESET_MINIMUM_NS);
    note("core reset for 20 ns");
    wait_core_ready("core ready after the core reset");
    read_every_register("after the core reset");
    run_prefix(1, "short after the core reset");

    // APB reset alone at minimum length
    pulse_apb_reset(RESET_MINIMUM_NS);
    note("APB reset for 20 ns");
    access_after_apb_reset("after the APB reset");
    read_every_register("after the APB reset");
    poll_status(STATUS_CONFIG_PENDING | STATUS_CORE_READY, STATUS_CORE_READY, STATUS_TIMEOUT_CYCLES,
                "transfer after the APB reset", elapsed);

    // Measure one transfer
    write_case_config();
    poll_status(STATUS_CONFIG_PENDING, 32'd0, STATUS_TIMEOUT_CYCLES, "configuration transfer", elapsed);
    right_seed = case_config[0];
    wrong_seed = case_config[0] ^ 32'h0000_0200;
    apb_write(ADDRESS_SEED_ISI_I, wrong_seed);
    poll_status(STATUS_CONFIG_PENDING, 32'd0, STATUS_TIMEOUT_CYCLES, "configuration transfer",
                transfer_cycles);
    sweep_cycles = int'(transfer_cycles) + 20;
    sweep_edges = sweep_cycles / 5 + 2;
    note($sformatf("one transfer seen done within %0d cycles, core reset swept over %0d cycles", transfer_cycles,
                   sweep_cycles));

    // Core reset in each cycle of a transfer, then short from symbol 0
    for (int k = 0; k < sweep_cycles; k++) begin
      apb_write(ADDRESS_SEED_ISI_I, wrong_seed);
      poll_status(STATUS_CONFIG_PENDING, 32'd0, STATUS_TIMEOUT_CYCLES, "configuration transfer", elapsed);
      apb_write(ADDRESS_SEED_ISI_I, right_seed);
      #0.1;
      if (k > 0) begin
        repeat (k) @(posedge clk_core);
        #(period_ns / 4.0);
      end
      set_core_reset(1'b0);
      #(RESET_MINIMUM_NS);
      set_core_reset(1'b1);
      wait_core_ready($sformatf("core ready after the reset at offset %0d", k));
      read_every_register($sformatf("after the core reset at offset %0d", k));
      run_prefix(1, $sformatf("offset %0d", k));
    end
    note($sformatf("core reset swept over %0d cycles of a transfer", sweep_cycles));

    // APB reset in each pclk cycle of a transfer
    for (int k = 0; k < sweep_edges; k++) begin
      apb_write(ADDRESS_STEP, 32'd3);
      poll_status(STATUS_CONFIG_PENDING, 32'd0, STATUS_TIMEOUT_CYCLES, "configuration transfer", elapsed);
      apb_write(ADDRESS_STEP, 32'd9);
      repeat (k) @(posedge pclk);
      #0.1;
      rst_apb_n = 1'b0;
      #(RESET_MINIMUM_NS);
      rst_apb_n = 1'b1;
      reset_shadow();
      poll_status(STATUS_CONFIG_PENDING | STATUS_CORE_READY, STATUS_CORE_READY, STATUS_TIMEOUT_CYCLES,
                  $sformatf("transfer after the APB reset at offset %0d", k), elapsed);
      read_every_register($sformatf("after the APB reset at offset %0d", k));
      apb_write(ADDRESS_STEP, 32'd5);
      poll_status(STATUS_CONFIG_PENDING, 32'd0, STATUS_TIMEOUT_CYCLES, "transfer after the sweep", elapsed);
    end
    note($sformatf("APB reset swept over %0d pclk cycles of a transfer", sweep_edges));

    // Restart on case short and check it whole
    write_case_config();
    poll_status(STATUS_CONFIG_PENDING, 32'd0, STATUS_TIMEOUT_CYCLES, "configuration transfer", elapsed);
    pulse_core_reset(RESET_MINIMUM_NS);
    wait_core_ready("core ready for the last stream");
    run_stream(PATTERN_LINE_RATE, case_input_lines, "short after the sweeps");
    drain("short after the sweeps");
    check_counters_at_end(0, 0, 1);
  endtask

  // Overrun phases
  task automatic check_overrun_clear(input string when);
    logic [31:0] status;
    read_status(status);
    if (status[2] !== 1'b0)
      fail($sformatf("STATUS 0x%08h %s, OVERRUN should be 0", status, when));
    note($sformatf("OVERRUN reads 0 %s", when));
  endtask

  // Restart the core on a case with the spine over its rule and every LLR line kept for the STATUS reads
  task automatic start_overrun_stream(input string name, input int pattern);
    int elapsed;
    stream_enable = 1'b0;
    load_case(name);
    write_case_config();
    poll_status(STATUS_CONFIG_PENDING, 32'd0, STATUS_TIMEOUT_CYCLES, "configuration transfer", elapsed);
    pulse_core_reset(RESET_MINIMUM_NS);
    wait_core_ready("core ready for the overrun phase");
    llr_deferred = 1'b1;
    judged_lines = 0;
    overrun_seen = 1'b0;
    overrun_allowed = 1'b1;
    rule_waived = 1'b1;
    stream_pattern = pattern;
    stream_limit = case_input_lines;
    stream_hold = -1;
    output_expected = case_output_lines;
    next_line = 0;
    stream_origin = core_cycle;
    stream_enable = 1'b1;
  endtask

  // Core reset of minimum length with STATUS read from the first pclk cycle after it
  task automatic clear_overrun(input string name);
    logic [31:0] status;
    int wait_edges;
    stream_enable = 1'b0;
    load_case(name);
    write_case_config();
    rule_waived = 1'b0;
    wait_pclk_off_edge();
    set_core_reset(1'b0);
    repeat (4) @(posedge pclk);
    #0.1;
    llr_deferred = 1'b0;
    overrun_allowed = 1'b0;
    overrun_seen = 1'b0;
    set_core_reset(1'b1);
    apb_access(1'b0, ADDRESS_STATUS, 32'd0, status, wait_edges);
    if (status[2] !== 1'b0 || wait_edges != 0)
      fail($sformatf("first access after the core reset: STATUS 0x%08h with %0d wait states", status, wait_edges));
    note("OVERRUN reads 0 in the first pclk cycle after a core reset of 20 ns");
    wait_core_ready("core ready after the overrun");
  endtask

  // APB reset once the spine has stopped, so that no new loss can set a cleared core flag again. The first access
  // reads STATUS, which is still the reset value when the status transfer has not arrived yet.
  task automatic apb_reset_on_idle_spine();
    logic [31:0] status;
    int elapsed;
    int start;
    note($sformatf("APB reset with the spine idle, OVERRUN read as %0d before it", overrun_seen));
    pulse_apb_reset(RESET_MINIMUM_NS);
    read_after_apb_reset(ADDRESS_STATUS, "after the APB reset on the idle spine", status);
    note($sformatf("STATUS 0x%08h in the first access after the APB reset", status));
    poll_status(STATUS_CORE_READY, STATUS_CORE_READY, OVERRUN_RELOAD_EDGES * int'(PCLK_PERIOD_NS / period_ns),
                "CORE_READY after the APB reset on the idle spine", elapsed);

    // Read on over two status transfers, because the first one can carry a word that the core held from before
    // the APB reset
    start = core_cycle;
    while (core_cycle - start < 2 * OVERRUN_READ_EDGES * int'(PCLK_PERIOD_NS / period_ns)) begin
      read_status(status);
      if (overrun_seen && status[2] !== 1'b1)
        fail($sformatf("STATUS 0x%08h after the APB reset on the idle spine, the core lost OVERRUN", status));
    end
    note($sformatf("CORE_READY read again %0d cycles after the first access, then OVERRUN %0d for %0d cycles",
                   elapsed, status[2], core_cycle - start));
  endtask

  task automatic test_overrun_sustained();
    logic [31:0] status;
    int start;
    int elapsed;

    // Stream workload at 64 valid cycles in 64 and poll STATUS
    note("overrun phase: case workload at 64 valid cycles in 64");
    start_overrun_stream("workload", PATTERN_GREEDY);
    start = core_cycle;
    while (!overrun_seen) begin
      read_status(status);
      if (core_cycle - start > OVERRUN_BOUND_CYCLES)
        fail($sformatf("OVERRUN still 0 after %0d cycles at 64 valid cycles in 64, input line %0d",
                       core_cycle - start, next_line));
    end
    note($sformatf("OVERRUN read 1 after %0d cycles at input line %0d, bound %0d, %0d LLR lines compared before it",
                   overrun_read_cycle - start, next_line, OVERRUN_BOUND_CYCLES, judged_lines));

    // Keep the spine running and see every access complete
    read_every_register("during the overrun");
    read_status(status);

    // APB reset alone, then OVERRUN again from the core
    note("APB reset during the overrun");
    overrun_reload = 1'b1;
    pulse_apb_reset(RESET_MINIMUM_NS);
    access_after_apb_reset("after the APB reset in the overrun");
    poll_status(STATUS_OVERRUN, STATUS_OVERRUN, OVERRUN_RELOAD_EDGES * int'(PCLK_PERIOD_NS / period_ns),
                "OVERRUN after the APB reset", elapsed);
    overrun_reload = 1'b0;
    note($sformatf("OVERRUN read 1 again %0d cycles after the first access", elapsed));
    read_every_register("after the APB reset in the overrun");
    while (next_line < stream_limit)
      read_status(status);
    note($sformatf("spine ran %0d cycles past the overrun, %0d LLR lines left the block",
                   core_cycle - overrun_read_cycle, out_index));
    wait_core(QUIET_CYCLES);
    read_status(status);
    apb_reset_on_idle_spine();

    // Core reset, then case short at line rate
    clear_overrun("short");
    run_stream(PATTERN_LINE_RATE, case_input_lines, "short after the overrun");
    drain("short after the overrun");
    check_counters_at_end(0, 0, 1);
    check_signs(0);
  endtask

  task automatic test_overrun_burst();
    logic [31:0] status;
    int start;

    // Stream workload over the rule and poll STATUS
    note($sformatf("overrun phase: case workload at %0d valid cycles in every %0d", over_burst_valid,
                   SPINE_WINDOW));
    start_overrun_stream("workload", PATTERN_OVER_BURST);
    while (next_line < stream_limit)
      read_status(status);
    start = core_cycle;
    while (out_index < output_expected && core_cycle - start < LLR_BOUND_CYCLES + 200)
      read_status(status);
    wait_core(QUIET_CYCLES);
    read_status(status);
    note($sformatf("peak spine load %0d of %0d cycles", rule_peak, SPINE_WINDOW));

    // Either every line is the model's or the flag is set
    if (!overrun_seen) begin
      if (out_index != output_expected || judged_lines != out_index)
        fail($sformatf("OVERRUN 0 but %0d of %0d LLR lines left, %0d compared", out_index, output_expected,
                       judged_lines));
      note($sformatf("burst left OVERRUN at 0, all %0d LLR lines are the model's", judged_lines));
      check_counters_at_end(0, 0, 1);
    end else begin
      note($sformatf("burst set OVERRUN, read %0d cycles after the stream began, %0d LLR lines compared before it",
                     overrun_read_cycle - stream_origin, judged_lines));
    end
    apb_reset_on_idle_spine();
    clear_overrun("short");
    run_stream(PATTERN_LINE_RATE, case_input_lines, "short after the burst");
    drain("short after the burst");
    check_counters_at_end(0, 0, 1);
  endtask

  // Main
  initial begin
    failed = 1'b0;
    register_count = REGISTER_COUNT;
    seed_count = 22;
    first_seed = REGISTER_SEED_FIRST;
    pattern_count = 4;
    unmapped_count = 8;
    initialization_offsets = 4;
    stream_enable = 1'b0;
    stream_pattern = PATTERN_LINE_RATE;
    stream_limit = 0;
    stream_hold = -1;
    next_line = 0;
    probe_active = 1'b0;
    probe_pending = 1'b0;
    probe_cycle = -1;
    probe_after_reset = 1'b0;
    junk_in_reset = 1'b0;
    neighbor_noise = 1'b0;
    pause_one_in = 400;
    gap_one_in = 16;
    pause_left = 0;
    pause_target_line = -1;
    burst_segment = 0;
    burst_segment_cycles = 8 * SPINE_WINDOW;
    burst_origin = 0;
    stream_origin = 0;
    for (int i = 0; i < 4; i++)
      driven_line[i] = -1;
    for (int i = 0; i < SPINE_WINDOW; i++) begin
      drive_history[i] = 1'b0;
      rule_history[i] = 1'b0;
      burst_shape[i] = 1'b1;
    end
    drive_window_sum = 0;
    rule_waived = 1'b0;
    overrun_allowed = 1'b0;
    overrun_seen = 1'b0;
    overrun_reload = 1'b0;
    overrun_read_cycle = -1;
    llr_deferred = 1'b0;
    judged_lines = 0;
    rule_count = 0;
    rule_peak = 0;
    engine_reset_low = 1'b1;
    for (int i = 0; i < 8; i++) begin
      sample_valid[i] = 1'b0;
      sample_data[i] = 40'd0;
      sample_reset_low[i] = 1'b1;
      sample_reset_count[i] = RESET_GRACE_CYCLES;
    end
    core_reset_low_count = 0;
    ready_cycle = -1;
    fall_cycle = 0;
    rise_cycle = 0;
    accepted_cycles = 0;
    accepted_before_reset = 0;
    accepted_before_reset_early = 0;
    llr_before_reset = 0;
    llr_before_reset_early = 0;
    output_expected = 0;
    out_index = 0;
    sign_errors = 0;
    probes_discarded = 0;
    probes_discarded_early = 0;
    last_discard_offset = -1;
    first_accept_offset = -1;
    x_check_core = 1'b0;
    core_outputs_judged = 1'b0;
    llr_lowest_fields = 0;
    status_ready_cycle = -1;
    discards_seen = 0;
    core_release_time = 0.0;
    access_start_time = 0.0;
    x_check_apb = 1'b0;
    apb_reset_low_edges = 0;
    case_name = "none";
    case_input_lines = 0;
    case_output_lines = 0;
    case_change_count = 0;

    // Pins at time 0
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    spine_valid = 1'b0;
    spine_data = 40'd0;
    left_dec_in = 4'd0;
    left_dec_in_valid = 1'b0;
    right_dec_in = 4'd0;
    right_dec_in_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 16'd0;

    // Options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case_dir=%s", case_directory))
      case_directory = "tests/cases";
    if (!$value$plusargs("overrun=%s", overrun_mode))
      overrun_mode = "none";
    if (!$value$plusargs("overrun_valid=%d", over_burst_valid))
      over_burst_valid = 60;
    main_random = 32'h7F4A_7C15 ^ (seed * 32'h0101_0101);
    if (main_random == 0)
      main_random = 1;
    engine_random = next_random(main_random) | 1;
    #0.01;
    note($sformatf("seed %0d, clk_core %0.3f ns, pclk %0.1f ns with phase %0.3f ns", seed, period_ns,
                   PCLK_PERIOD_NS, pclk_phase_ns));

    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "pauses": test_pauses();
      "endstream": test_endstream();
      "freeze": test_freeze();
      "steps": test_steps();
      "neighbors": test_neighbors();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      "highsnr": test_highsnr();
      "apb_in_reset": test_apb_in_reset();
      "peak": test_peak();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_overrun_clear("at the end of the run");

    // Continue into an overrun phase
    case (overrun_mode)
      "none": ;
      "sustained": test_overrun_sustained();
      "burst": test_overrun_burst();
      default: fail($sformatf("unknown overrun phase %s", overrun_mode));
    endcase
    if (overrun_mode != "none")
      check_overrun_clear("at the end of the overrun phase");

    note($sformatf("%0d LLR fields left at -31 and none at -32", llr_lowest_fields));
    if (!failed) begin
      $display("FIGURE cycles %0d", core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
