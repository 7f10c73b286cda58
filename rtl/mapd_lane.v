// Detector lane

module mapd_lane #(
    parameter LANE = 0,
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         smp_valid,
    input  wire         smp_first,
    input  wire [19:0]  smp_data,
    output reg          table_req,
    output reg  [5:0]   table_addr,
    input  wire         table_grant,
    input  wire         table_rvalid,
    input  wire [255:0] table_rdata,
    input  wire [15:0]  updates_done,
    output wire         llr_avail,
    input  wire         llr_rd,
    output wire         llr_rvalid,
    output wire [23:0]  llr_rdata,
    output wire         dec_valid,
    output wire         dec_bit,
    output wire [6:0]   dec_step,
    output wire [7:0]   dec_pair,
    output wire         dec_dim,
    output reg          overrun
);

    localparam [2:0] TAG_FORWARD = 3'b001;
    localparam [2:0] TAG_BACKWARD = 3'b010;
    localparam [2:0] TAG_LLR = 3'b100;
    localparam integer LLR_LATENCY = 6;

    // Sample receive state
    reg  [1:0]   blocks_arrived;
    reg  [6:0]   receive_transfers;
    reg  [5:0]   receive_words;
    reg  [19:0]  receive_low;
    reg          sample_write_pending;
    reg  [5:0]   sample_write_address;
    reg  [39:0]  sample_write_data;
    wire [1:0]   receive_block;
    wire [6:0]   transfer_index;
    wire [4:0]   transfer_word;

    // Register file ports
    wire         rf_read_enable;
    wire [5:0]   rf_read_address;
    wire [63:0]  rf_read_data;
    wire         rf_write_enable;
    wire [5:0]   rf_write_address;
    wire [63:0]  rf_write_data;
    wire [63:0]  rf_write_mask;
    reg  [2:0]   read_tag_issued;
    reg  [2:0]   read_tag_returned;

    // Forward sample reader
    reg  [1:0]   forward_read_block;
    reg  [4:0]   forward_read_word;
    reg  [1:0]   forward_reserved;
    reg  [39:0]  forward_word_head;
    reg  [39:0]  forward_word_tail;
    reg  [1:0]   forward_buffered;
    wire         forward_read_available;
    wire         forward_read_request;
    wire         forward_read_grant;
    wire [5:0]   forward_read_address;
    wire         forward_push;
    wire         forward_pop;

    // Backward sample reader
    reg  [1:0]   backward_read_block;
    reg  [4:0]   backward_read_word;
    reg  [1:0]   backward_reserved;
    reg  [39:0]  backward_word_head;
    reg  [39:0]  backward_word_tail;
    reg  [1:0]   backward_buffered;
    wire         backward_read_available;
    wire         backward_read_request;
    wire         backward_read_grant;
    wire [5:0]   backward_read_address;
    wire         backward_push;
    wire         backward_pop;

    // Table words
    reg          fetch_waiting;
    reg          fetch_done;
    reg  [16:0]  fetch_block_index;
    reg          epoch_running;
    wire [15:0]  fetch_pair;
    wire         fetch_late;
    wire [15:0]  fetch_epoch;
    reg  [255:0] next_table;
    reg  [8:0]   next_tag;
    reg          next_valid;
    reg  [255:0] forward_table;
    reg  [8:0]   forward_tag;
    reg          forward_table_valid;
    reg  [255:0] backward_table;
    reg  [8:0]   backward_tag;
    reg          backward_table_valid;
    wire         forward_table_move;
    wire         backward_table_move;

    // Forward pass
    reg  [1:0]   forward_block;
    reg  [6:0]   forward_step;
    wire         forward_start_ready;
    wire         forward_issue;
    wire         forward_block_end;
    wire [9:0]   forward_sample;
    wire [127:0] forward_branch_metrics;
    reg          forward_metrics_valid;
    reg  [6:0]   forward_metrics_step;
    reg          forward_metrics_block;
    wire [127:0] alpha;
    reg          alpha_fresh;
    reg  [6:0]   alpha_index;
    reg          alpha_block;
    reg  [127:0] alpha_even;
    reg  [127:0] alpha_hold;
    reg  [5:0]   alpha_hold_address;
    reg          alpha_hold_valid;
    wire         alpha_load_even;
    wire         alpha_pair_ready;
    wire [5:0]   alpha_write_word;
    wire [5:0]   alpha_pair_address;
    wire [255:0] alpha_write_data;
    wire [5:0]   alpha_write_address;

    // Backward pass
    reg  [1:0]   backward_block;
    reg  [6:0]   backward_step;
    wire         backward_started;
    wire         backward_issue;
    wire         backward_block_end;
    wire [9:0]   backward_sample;
    wire [127:0] backward_branch_metrics;
    reg          backward_metrics_valid;
    reg  [6:0]   backward_metrics_step;
    wire [127:0] beta;

    // Alpha memory port
    wire         alpha_read;
    wire [5:0]   alpha_read_word;
    wire [5:0]   alpha_read_address;
    wire         alpha_write;
    wire [5:0]   alpha_address;
    wire [255:0] alpha_read_data;
    reg  [127:0] alpha_step;

    // LLR pipeline and store
    wire [5:0]   llr;
    reg  [LLR_LATENCY-1:0]   llr_valid_pipe;
    reg  [7*LLR_LATENCY-1:0] llr_step_pipe;
    reg  [8:0]   output_tag;
    reg          output_half;
    wire [6:0]   output_step;
    wire [6:0]   output_offset;
    reg  [17:0]  llr_collect;
    reg  [23:0]  llr_write_data;
    reg  [5:0]   llr_write_address;
    reg          llr_write_last;
    reg          llr_write_pending;
    wire         llr_write;
    reg  [1:0]   llr_blocks_written;
    reg  [1:0]   llr_blocks_taken;
    reg  [4:0]   llr_request_words;
    reg  [1:0]   llr_requests;
    reg  [4:0]   llr_read_word;
    reg  [1:0]   llr_read_block;
    wire         llr_read_grant;

    // Sample receive

    assign receive_block = blocks_arrived - 2'd1;
    assign transfer_index = smp_first ? 7'd0 : receive_transfers;
    assign transfer_word = transfer_index[5:1];

    always @(posedge clk) begin
        if (rst) begin
            blocks_arrived <= 2'd0;
            receive_transfers <= 7'd64;
            receive_words <= 6'd0;
            sample_write_pending <= 1'b0;
        end else begin
            // Count blocks and transfers
            if (smp_valid) begin
                receive_transfers <= transfer_index + 7'd1;
            end
            if (smp_valid && smp_first) begin
                blocks_arrived <= blocks_arrived + 2'd1;
            end

            // Write every second transfer as one word
            sample_write_pending <= smp_valid && transfer_index[0];

            // Count the words written
            if (smp_valid && smp_first) begin
                receive_words <= 6'd0;
            end else if (sample_write_pending) begin
                receive_words <= receive_words + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (smp_valid && !transfer_index[0]) begin
            receive_low <= smp_data;
        end
        if (smp_valid && transfer_index[0]) begin
            sample_write_data <= {smp_data, receive_low};
            sample_write_address <= {receive_block[0], transfer_word ^ {5{receive_block[1]}}};
        end
    end

    // Register file read port

    // The backward pass cannot wait, so it reads first
    assign backward_read_grant = backward_read_request;
    assign forward_read_grant = forward_read_request && !backward_read_request;
    assign llr_read_grant = (llr_requests != 2'd0) && !backward_read_request && !forward_read_request;

    assign rf_read_enable = backward_read_grant || forward_read_grant || llr_read_grant;
    assign rf_read_address = backward_read_grant ? backward_read_address :
                             forward_read_grant ? forward_read_address :
                             {llr_read_block[0], llr_read_word};

    // Follow each read to its data
    always @(posedge clk) begin
        if (rst) begin
            read_tag_issued <= 3'b000;
            read_tag_returned <= 3'b000;
        end else begin
            read_tag_issued <= {llr_read_grant, backward_read_grant, forward_read_grant};
            read_tag_returned <= read_tag_issued;
        end
    end

    assign forward_push = read_tag_returned == TAG_FORWARD;
    assign backward_push = read_tag_returned == TAG_BACKWARD;

    // Register file write port

    // LLR words wait for a cycle without a sample write
    assign llr_write = llr_write_pending && !sample_write_pending;

    assign rf_write_enable = sample_write_pending || llr_write_pending;
    assign rf_write_address = sample_write_pending ? sample_write_address : llr_write_address;
    assign rf_write_data = sample_write_pending ? {24'd0, sample_write_data} : {llr_write_data, 40'd0};
    assign rf_write_mask = sample_write_pending ? {24'd0, {40{1'b1}}} : {{24{1'b1}}, 40'd0};

    mapd_rf_64x64 u_smpllr (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .read_enable   (rf_read_enable),
        .read_address  (rf_read_address),
        .read_data     (rf_read_data),
        .write_enable  (rf_write_enable),
        .write_address (rf_write_address),
        .write_data    (rf_write_data),
        .write_mask    (rf_write_mask)
    );

    // Forward sample reader

    // Read words 0 to 29 of each block once written
    assign forward_read_available = (blocks_arrived != forward_read_block) &&
                                    ((forward_read_block != receive_block) || ({1'b0, forward_read_word} < receive_words));
    assign forward_read_request = forward_read_available && (forward_reserved != 2'd2 || forward_pop);
    assign forward_read_address = {forward_read_block[0], forward_read_word ^ {5{forward_read_block[1]}}};

    always @(posedge clk) begin
        if (rst) begin
            forward_read_block <= 2'd0;
            forward_read_word <= 5'd0;
            forward_reserved <= 2'd0;
            forward_buffered <= 2'd0;
        end else begin
            if (forward_read_grant && forward_read_word == 5'd29) begin
                forward_read_word <= 5'd0;
                forward_read_block <= forward_read_block + 2'd1;
            end else if (forward_read_grant) begin
                forward_read_word <= forward_read_word + 5'd1;
            end
            forward_reserved <= forward_reserved + {1'b0, forward_read_grant} - {1'b0, forward_pop};
            forward_buffered <= forward_buffered + {1'b0, forward_push} - {1'b0, forward_pop};
        end
    end

    // Keep the next sample at the bottom of the head word
    always @(posedge clk) begin
        if (forward_push && (forward_pop ? forward_buffered == 2'd1 : forward_buffered == 2'd0)) begin
            forward_word_head <= rf_read_data[39:0];
        end else if (forward_pop) begin
            forward_word_head <= forward_word_tail;
        end else if (forward_issue) begin
            forward_word_head <= {10'd0, forward_word_head[39:10]};
        end
        if (forward_push && (forward_pop ? forward_buffered == 2'd2 : forward_buffered == 2'd1)) begin
            forward_word_tail <= rf_read_data[39:0];
        end
    end

    // Backward sample reader

    // Read words 31 down to 2 of each complete block
    assign backward_read_available = (blocks_arrived != backward_read_block) &&
                                     ((backward_read_block != receive_block) || (receive_words == 6'd32));
    assign backward_read_request = backward_read_available && (backward_reserved != 2'd2 || backward_pop);
    assign backward_read_address = {backward_read_block[0], backward_read_word ^ {5{backward_read_block[1]}}};

    always @(posedge clk) begin
        if (rst) begin
            backward_read_block <= 2'd0;
            backward_read_word <= 5'd31;
            backward_reserved <= 2'd0;
            backward_buffered <= 2'd0;
        end else begin
            if (backward_read_grant && backward_read_word == 5'd2) begin
                backward_read_word <= 5'd31;
                backward_read_block <= backward_read_block + 2'd1;
            end else if (backward_read_grant) begin
                backward_read_word <= backward_read_word - 5'd1;
            end
            backward_reserved <= backward_reserved + {1'b0, backward_read_grant} - {1'b0, backward_pop};
            backward_buffered <= backward_buffered + {1'b0, backward_push} - {1'b0, backward_pop};
        end
    end

    // Keep the next sample at the top of the head word
    always @(posedge clk) begin
        if (backward_push && (backward_pop ? backward_buffered == 2'd1 : backward_buffered == 2'd0)) begin
            backward_word_head <= rf_read_data[39:0];
        end else if (backward_pop) begin
            backward_word_head <= backward_word_tail;
        end else if (backward_issue) begin
            backward_word_head <= {backward_word_head[29:0], 10'd0};
        end
        if (backward_push && (backward_pop ? backward_buffered == 2'd2 : backward_buffered == 2'd1)) begin
            backward_word_tail <= rf_read_data[39:0];
        end
    end

    // Table fetch

    assign fetch_pair = fetch_block_index[16:1];
    assign fetch_late = epoch_running || (fetch_pair >= 16'd8);
    assign fetch_epoch = fetch_late ? fetch_pair - 16'd7 : 16'd0;

    always @(posedge clk) begin
        if (rst) begin
            table_req <= 1'b1;
            fetch_waiting <= 1'b0;
            fetch_done <= 1'b0;
            fetch_block_index <= LANE;
            epoch_running <= 1'b0;
        end else begin
            // Fetch the next block's word when a block starts
            if (forward_issue && forward_step == 7'd0) begin
                table_req <= 1'b1;
            end else if (table_grant) begin
                table_req <= 1'b0;
            end
            if (table_req && table_grant) begin
                fetch_waiting <= 1'b1;
            end else if (table_rvalid) begin
                fetch_waiting <= 1'b0;
            end
            fetch_done <= fetch_waiting && table_rvalid;
            if (fetch_done) begin
                fetch_block_index <= fetch_block_index + LANES;
                epoch_running <= fetch_late;
            end
        end
    end

    // Register the address while no request is out
    always @(posedge clk) begin
        if (rst) begin
            table_addr <= {LANE % 2 == 1, 5'd0};
        end else if (!table_req) begin
            table_addr <= {fetch_block_index[0], fetch_epoch[4:0]};
        end
    end

    // Pass words from fetch to forward to backward
    assign forward_table_move = next_valid && !forward_table_valid;
    assign backward_table_move = forward_table_valid && !backward_table_valid && (forward_block != backward_block);

    always @(posedge clk) begin
        if (rst) begin
            next_valid <= 1'b0;
            forward_table_valid <= 1'b0;
            backward_table_valid <= 1'b0;
        end else begin
            if (fetch_waiting && table_rvalid) begin
                next_valid <= 1'b1;
            end else if (forward_table_move) begin
                next_valid <= 1'b0;
            end
            if (forward_table_move) begin
                forward_table_valid <= 1'b1;
            end else if (backward_table_move) begin
                forward_table_valid <= 1'b0;
            end
            if (backward_table_move) begin
                backward_table_valid <= 1'b1;
            end else if (backward_issue && backward_block_end) begin
                backward_table_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (fetch_waiting && table_rvalid) begin
            next_table <= table_rdata;
            next_tag <= {fetch_block_index[0], fetch_pair[7:0]};
        end
        if (forward_table_move) begin
            forward_table <= next_table;
            forward_tag <= next_tag;
        end
        if (backward_table_move) begin
            backward_table <= forward_table;
            backward_tag <= forward_tag;
        end
    end

    // Forward pass

    // Start a block once the backward pass has begun the one before
    assign forward_start_ready = forward_table_valid &&
                                 (backward_table_valid ? backward_started && (forward_block == backward_block + 2'd1)
                                                       : forward_block == backward_block);
    assign forward_issue = (forward_buffered != 2'd0) && (forward_step != 7'd0 || forward_start_ready);
    assign forward_block_end = forward_step == 7'd118;
    assign forward_pop = forward_issue && (forward_step[1:0] == 2'd3 || forward_block_end);
    assign forward_sample = forward_word_head[9:0];

    always @(posedge clk) begin
        if (rst) begin
            forward_block <= 2'd0;
            forward_step <= 7'd0;
            forward_metrics_valid <= 1'b0;
        end else begin
            if (forward_issue && forward_block_end) begin
                forward_step <= 7'd0;
                forward_block <= forward_block + 2'd1;
            end else if (forward_issue) begin
                forward_step <= forward_step + 7'd1;
            end
            forward_metrics_valid <= forward_issue;
        end
    end

    always @(posedge clk) begin
        forward_metrics_step <= forward_step;
        forward_metrics_block <= forward_block[0];
    end

    mapd_branch_metric u_forward_metric (
        .clk     (clk),
        .sample  (forward_sample),
        .levels  (forward_table),
        .metrics (forward_branch_metrics)
    );

    mapd_acs #(
        .BACKWARD (0)
    ) u_forward_acs (
        .clk            (clk),
        .step           (forward_metrics_valid),
        .clear          (forward_issue && forward_step == 7'd0),
        .branch_metrics (forward_branch_metrics),
        .state_metrics  (alpha)
    );

    // Alpha store

    always @(posedge clk) begin
        if (rst) begin
            alpha_fresh <= 1'b0;
        end else begin
            alpha_fresh <= forward_metrics_valid;
        end
    end

    always @(posedge clk) begin
        alpha_index <= forward_metrics_step + 7'd1;
        alpha_block <= forward_metrics_block;
    end

    // Pair alpha[8 + 2w] and alpha[9 + 2w] into word w
    assign alpha_load_even = alpha_fresh && !alpha_index[0] && alpha_index >= 7'd8;
    assign alpha_pair_ready = alpha_fresh && alpha_index[0] && alpha_index >= 7'd9;
    assign alpha_write_word = alpha_index[6:1] - 6'd4;
    assign alpha_pair_address = alpha_block ? 6'd55 - alpha_write_word : alpha_write_word;

    always @(posedge clk) begin
        if (alpha_load_even) begin
            alpha_even <= alpha;
        end
    end

    // Hold the odd half while the backward pass reads
    always @(posedge clk) begin
        if (alpha_pair_ready && alpha_read) begin
            alpha_hold <= alpha;
            alpha_hold_address <= alpha_pair_address;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            alpha_hold_valid <= 1'b0;
        end else if (alpha_pair_ready && alpha_read) begin
            alpha_hold_valid <= 1'b1;
        end else if (!alpha_read) begin
            alpha_hold_valid <= 1'b0;
        end
    end

    // The even half stays put until the cycle after a held write
    assign alpha_write = (alpha_pair_ready || alpha_hold_valid) && !alpha_read;
    assign alpha_write_data = alpha_hold_valid ? {alpha_hold, alpha_even} : {alpha, alpha_even};
    assign alpha_write_address = alpha_hold_valid ? alpha_hold_address : alpha_pair_address;

    // Read word w as step 11 + 2w enters the branch metric stage
    assign alpha_read = backward_issue && backward_step[0] && backward_step >= 7'd11 && backward_step <= 7'd121;
    assign alpha_read_word = backward_step[6:1] - 6'd5;
    assign alpha_read_address = backward_block[0] ? 6'd55 - alpha_read_word : alpha_read_word;
    assign alpha_address = alpha_read ? alpha_read_address : alpha_write_address;

    mapd_sram_64x256 u_alpha (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .enable       (alpha_read || alpha_write),
        .write_enable (alpha_write),
        .address      (alpha_address),
        .write_data   (alpha_write_data),
        .read_data    (alpha_read_data)
    );

    // Backward pass

    assign backward_started = backward_step != 7'd127;
    assign backward_issue = (backward_buffered != 2'd0) && (backward_started || backward_table_valid);
    assign backward_block_end = backward_step == 7'd8;
    assign backward_pop = backward_issue && backward_step[1:0] == 2'd0;
    assign backward_sample = backward_word_head[39:30];

    always @(posedge clk) begin
        if (rst) begin
            backward_block <= 2'd0;
            backward_step <= 7'd127;
            backward_metrics_valid <= 1'b0;
        end else begin
            if (backward_issue && backward_block_end) begin
                backward_step <= 7'd127;
                backward_block <= backward_block + 2'd1;
            end else if (backward_issue) begin
                backward_step <= backward_step - 7'd1;
            end
            backward_metrics_valid <= backward_issue;
        end
    end

    always @(posedge clk) begin
        backward_metrics_step <= backward_step;
    end

    mapd_branch_metric u_backward_metric (
        .clk     (clk),
        .sample  (backward_sample),
        .levels  (backward_table),
        .metrics (backward_branch_metrics)
    );

    mapd_acs #(
        .BACKWARD (1)
    ) u_backward_acs (
        .clk            (clk),
        .step           (backward_metrics_valid),
        .clear          (backward_issue && !backward_started),
        .branch_metrics (backward_branch_metrics),
        .state_metrics  (beta)
    );

    // LLR pipeline

    // Pick the half of the step behind the branch metrics
    always @(posedge clk) begin
        if (backward_step[0]) begin
            alpha_step <= alpha_read_data[255:128];
        end else begin
            alpha_step <= alpha_read_data[127:0];
        end
    end

    mapd_llr u_llr (
        .clk              (clk),
        .forward_metrics  (alpha_step),
        .branch_metrics   (backward_branch_metrics),
        .backward_metrics (beta),
        .llr              (llr)
    );

    always @(posedge clk) begin
        if (rst) begin
            llr_valid_pipe <= {LLR_LATENCY{1'b0}};
        end else begin
            llr_valid_pipe <= {llr_valid_pipe[LLR_LATENCY-2:0], backward_metrics_valid && backward_metrics_step <= 7'd119};
        end
    end

    always @(posedge clk) begin
        llr_step_pipe <= {llr_step_pipe[7*LLR_LATENCY-8:0], backward_metrics_step};
    end

    // Latch the block tag as its first LLR enters
    always @(posedge clk) begin
        if (backward_metrics_valid && backward_metrics_step == 7'd119) begin
            output_tag <= backward_tag;
            output_half <= backward_block[0];
        end
    end

    assign output_step = llr_step_pipe[7*LLR_LATENCY-1 -: 7];
    assign dec_valid = llr_valid_pipe[LLR_LATENCY-1];
    assign dec_bit = llr[5];
    assign dec_step = output_step;
    assign dec_pair = output_tag[7:0];
    assign dec_dim = output_tag[8];

    // LLR store

    // Collect four LLRs, earliest step lowest
    assign output_offset = output_step - 7'd8;

    always @(posedge clk) begin
        if (dec_valid) begin
            llr_collect <= {llr_collect[11:0], llr};
        end
        if (dec_valid && output_offset[1:0] == 2'd0) begin
            llr_write_data <= {llr_collect, llr};
            llr_write_address <= {output_half, output_offset[6:2]};
            llr_write_last <= output_offset[6:2] == 5'd0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            llr_write_pending <= 1'b0;
            llr_blocks_written <= 2'd0;
        end else begin
            if (dec_valid && output_offset[1:0] == 2'd0) begin
                llr_write_pending <= 1'b1;
            end else if (llr_write) begin
                llr_write_pending <= 1'b0;
            end
            if (llr_write && llr_write_last) begin
                llr_blocks_written <= llr_blocks_written + 2'd1;
            end
        end
    end

    // LLR read-out

    // Drop avail once all 28 reads of a block are asked for
    assign llr_avail = llr_blocks_written != llr_blocks_taken;
    assign llr_rvalid = read_tag_returned == TAG_LLR;
    assign llr_rdata = rf_read_data[63:40];

    always @(posedge clk) begin
        if (rst) begin
            llr_blocks_taken <= 2'd0;
            llr_request_words <= 5'd0;
            llr_requests <= 2'd0;
            llr_read_word <= 5'd0;
            llr_read_block <= 2'd0;
        end else begin
            if (llr_rd && llr_request_words == 5'd27) begin
                llr_request_words <= 5'd0;
                llr_blocks_taken <= llr_blocks_taken + 2'd1;
            end else if (llr_rd) begin
                llr_request_words <= llr_request_words + 5'd1;
            end
            llr_requests <= llr_requests + {1'b0, llr_rd} - {1'b0, llr_read_grant};
            if (llr_read_grant && llr_read_word == 5'd27) begin
                llr_read_word <= 5'd0;
                llr_read_block <= llr_read_block + 2'd1;
            end else if (llr_read_grant) begin
                llr_read_word <= llr_read_word + 5'd1;
            end
        end
    end

    // Conditions that lose data
    wire [1:0] blocks_in_hand;
    wire [4:0] sample_write_word;
    wire [4:0] sample_previous_word;
    wire [1:0] backward_read_lag;
    wire [1:0] forward_read_lag;
    wire       sample_slot_unread;
    wire [1:0] llr_read_lag;
    wire       llr_slot_unread;
    wire [5:0] alpha_previous_word;
    wire       alpha_word_unread;

    assign blocks_in_hand = blocks_arrived - backward_block - {1'b0, backward_started};

    // Find the word of two blocks back that a sample write replaces
    // The forward reader may already wait on the next block, so a lag of three is not a fault for it.
    assign sample_write_word = sample_write_address[4:0] ^ {5{receive_block[1]}};
    assign sample_previous_word = ~sample_write_word;
    assign backward_read_lag = receive_block - backward_read_block;
    assign forward_read_lag = receive_block - forward_read_block;
    assign sample_slot_unread = (sample_previous_word >= 5'd2) ?
                                (backward_read_lag == 2'd3 || (backward_read_lag == 2'd2 && backward_read_word >= sample_previous_word)) :
                                (forward_read_lag == 2'd2 && forward_read_word <= sample_previous_word);

    // Compare an LLR write with the read-out of two blocks back
    assign llr_read_lag = llr_blocks_written - llr_read_block;
    assign llr_slot_unread = llr_read_lag == 2'd3 || (llr_read_lag == 2'd2 && llr_read_word <= llr_write_address[4:0]);

    // Compare an alpha write with the backward pass on the block before
    assign alpha_previous_word = alpha_block ? alpha_write_address : 6'd55 - alpha_write_address;
    assign alpha_word_unread = backward_block[0] != alpha_block && (!backward_started || backward_step > {alpha_previous_word, 1'b0} + 7'd10);

    // Flag every loss that the spine's rate rule otherwise rules out
    // Each condition loses or corrupts a block, a sample, an alpha word or an
    // LLR, so any of them sets OVERRUN.
    wire sample_overwrite = sample_write_pending && sample_slot_unread;
    wire llr_overwrite = llr_write && llr_slot_unread;
    wire alpha_overwrite = alpha_write && alpha_word_unread;
    wire alpha_hold_overrun = alpha_pair_ready && alpha_hold_valid;
    wire third_block = smp_valid && smp_first && blocks_in_hand >= 2'd2;
    wire block_length_error = smp_valid && (smp_first ? receive_transfers != 7'd64 : receive_transfers == 7'd64);
    wire forward_cleared = forward_metrics_valid && forward_issue && forward_step == 7'd0;
    wire backward_cleared = backward_metrics_valid && backward_issue && !backward_started;
    wire backward_starved = backward_started && backward_buffered == 2'd0;
    wire llr_write_overrun = dec_valid && output_offset[1:0] == 2'd0 && llr_write_pending && !llr_write;
    wire llr_read_overrun = llr_rd && llr_requests == 2'd3;

    always @(posedge clk) begin
        if (rst) begin
            overrun <= 1'b0;
        end else begin
            overrun <= sample_overwrite || llr_overwrite || alpha_overwrite ||
                       alpha_hold_overrun || third_block || block_length_error || forward_cleared ||
                       backward_cleared || backward_starved || llr_write_overrun || llr_read_overrun;
        end
    end

endmodule
