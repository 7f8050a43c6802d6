// Stream router: takes up to two comb subcarriers per lane and cycle from the four parsers,
// pairs them into buffer entries (with a one-subcarrier merge register per stream for pairs
// split between sections), queues the entries per lane and issues them to the stream buffers
// on odd cycles. A frame is committed to its half only once its last entry has been issued,
// through a single commit port so that halves complete one at a time. Sections of E+1 whose
// half still holds the symbol under analysis go to a spill bank per lane pair, with their
// commits held per stream, and are copied into the half once it has been released.
module stream_router #(
    parameter int NUM_STREAMS = 16
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic [7:0]               sc_valid,
    input  logic [15:0]              sc_stream,
    input  logic [31:0]              sc_tag,
    input  logic [31:0]              sc_pos0,
    input  logic [31:0]              sc_pos1,
    input  logic [127:0]             sc_data0,
    input  logic [127:0]             sc_data1,
    input  logic [3:0]               frame_end,
    input  logic [3:0]               frame_ok,
    input  logic [15:0]              frame_stream,
    input  logic [31:0]              frame_tag,

    input  logic [NUM_STREAMS-1:0]   stream_active,
    input  logic [7:0]               expected_tag,
    input  logic [7:0]               expected_next,
    input  logic                     expected_valid,
    input  logic [NUM_STREAMS*4-1:0] half_state,
    input  logic [NUM_STREAMS*16-1:0] half_tag,
    input  logic [NUM_STREAMS-1:0]   commit_late,
    input  logic [NUM_STREAMS-1:0]   commit_overrun,

    output logic [3:0]               wr_valid,
    output logic [15:0]              wr_stream,
    output logic [31:0]              wr_addr,
    output logic [255:0]             wr_data,

    output logic                     commit_valid,
    output logic [3:0]               commit_stream,
    output logic [7:0]               commit_tag,
    output logic                     commit_ok,
    output logic [8:0]               commit_count,
    output logic [3:0]               commit_max_exp,

    output logic [NUM_STREAMS-1:0]   ev_overrun,
    output logic [NUM_STREAMS-1:0]   ev_late,
    output logic                     late_seen,
    output logic [7:0]               late_tag,
    output logic                     late_pending,
    output logic [7:0]               late_pending_tag
);

    localparam int LANES = 4;

    localparam logic [1:0] FREE     = 2'd0;
    localparam logic [1:0] COMPLETE = 2'd2;

    localparam logic [1:0] SPILL_IDLE    = 2'd0;
    localparam logic [1:0] SPILL_ON      = 2'd1;
    localparam logic [1:0] SPILL_DISCARD = 2'd2;

    // Spill state per stream
    logic [1:0] spill_state [16];
    logic [7:0] spill_tag   [16];

    // Per-stream views padded to 16 so a 4-bit index never leaves the array
    logic [15:0] active_all;
    logic [3:0]  state_all [16];
    logic [15:0] tag_all   [16];

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            if (s < NUM_STREAMS) begin
                active_all[s] = stream_active[s];
                state_all[s]  = half_state[4*s +: 4];
                tag_all[s]    = half_tag[16*s +: 16];
            end else begin
                active_all[s] = 1'b0;
                state_all[s]  = '0;
                tag_all[s]    = '0;
            end
        end
    end

    logic phase;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= !phase;
        end
    end

    // Acceptance
    logic [LANES-1:0] accept_a;
    logic [LANES-1:0] accept_b;
    logic [LANES-1:0] pair_ready;
    logic [LANES-1:0] late_now;
    logic [LANES-1:0] overrun_now;
    logic [LANES-1:0] spill_now;
    logic [LANES-1:0] spill_begin;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic        any;
            logic [3:0]  stream;
            logic [7:0]  tag;
            logic [1:0]  half;
            logic [7:0]  owner;
            logic        tag_ok;
            logic        half_ok;
            logic        spill_on;
            logic        spill_new;
            logic        take;
            logic        collide;

            any     = |sc_valid[2*lane +: 2];
            stream  = sc_stream[4*lane +: 4];
            tag     = sc_tag[8*lane +: 8];
            half    = tag[0] ? state_all[stream][3:2] : state_all[stream][1:0];
            owner   = tag[0] ? tag_all[stream][15:8] : tag_all[stream][7:0];
            tag_ok  = !expected_valid || (tag == expected_tag) || (tag == expected_next);
            // A COMPLETE half takes no more writes, because a late frame could otherwise change
            // it under a read without ever being committed.
            half_ok   = (half == FREE) || ((owner == tag) && (half != COMPLETE));
            spill_on  = (spill_state[stream] == SPILL_ON) && (spill_tag[stream] == tag);
            spill_new = (spill_state[stream] == SPILL_IDLE) && (half != FREE) && (owner == tag - 8'd2);
            take      = spill_on || half_ok || spill_new;
            collide = 1'b0;
            for (int other = 0; other < lane; other++) begin
                collide = collide || ((|sc_valid[2*other +: 2]) && (sc_stream[4*other +: 4] == stream));
            end

            accept_a[lane]    = sc_valid[2*lane] && active_all[stream] && tag_ok && take && !collide;
            accept_b[lane]    = sc_valid[2*lane+1] && accept_a[lane];
            spill_now[lane]   = spill_on || !half_ok;
            spill_begin[lane] = accept_a[lane] && !spill_on && !half_ok;
            late_now[lane]    = any && active_all[stream] && !tag_ok;
            overrun_now[lane] = any && active_all[stream] && tag_ok && (!take || collide);
            pair_ready[lane]  = (sc_pos0[8*lane+1 +: 7] == sc_pos1[8*lane+1 +: 7])
                             && (sc_pos0[8*lane] != sc_pos1[8*lane]);
        end
    end

    // Accepted subcarriers, one stage
    logic [LANES-1:0] valid_a_q;
    logic [LANES-1:0] valid_b_q;
    logic [LANES-1:0] spill_q;
    logic [LANES-1:0] pair_q;
    logic [LANES-1:0] late_q;
    logic [LANES-1:0] overrun_q;
    logic [LANES-1:0] end_q;
    logic [LANES-1:0] end_ok_q;
    logic [LANES-1:0] end_active_q;
    logic [3:0]       end_stream_q [LANES];
    logic [7:0]       end_tag_q    [LANES];
    logic [3:0]       stream_q     [LANES];
    logic [15:0]      select_q     [LANES];
    logic [7:0]       tag_q        [LANES];
    logic [7:0]       pos0_q       [LANES];
    logic [7:0]       pos1_q       [LANES];
    logic [31:0]      data0_q      [LANES];
    logic [31:0]      data1_q      [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_input
        logic input_clk;

        clock_gate u_input_gate (
            .clk_in     (clk),
            .enable     (|sc_valid[2*lane +: 2]),
            .test_enable(scan_en),
            .clk_out    (input_clk)
        );

        logic [3:0]  stream_reg;
        logic [15:0] select_reg;
        logic [7:0]  tag_reg;
        logic [7:0]  pos0_reg;
        logic [7:0]  pos1_reg;
        logic [31:0] data0_reg;
        logic [31:0] data1_reg;

        // The stream is also kept one-hot, which selects its merge register without a wide decode
        always_ff @(posedge input_clk) begin
            stream_reg <= sc_stream[4*lane +: 4];
            select_reg <= 16'b1 << sc_stream[4*lane +: 4];
            tag_reg    <= sc_tag[8*lane +: 8];
            pos0_reg   <= sc_pos0[8*lane +: 8];
            pos1_reg   <= sc_pos1[8*lane +: 8];
            data0_reg  <= sc_data0[32*lane +: 32];
            data1_reg  <= sc_data1[32*lane +: 32];
        end

        assign stream_q[lane] = stream_reg;
        assign select_q[lane] = select_reg;
        assign tag_q[lane]    = tag_reg;
        assign pos0_q[lane]   = pos0_reg;
        assign pos1_q[lane]   = pos1_reg;
        assign data0_q[lane]  = data0_reg;
        assign data1_q[lane]  = data1_reg;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid_a_q[lane]    <= 1'b0;
                valid_b_q[lane]    <= 1'b0;
                spill_q[lane]      <= 1'b0;
                pair_q[lane]       <= 1'b0;
                late_q[lane]       <= 1'b0;
                overrun_q[lane]    <= 1'b0;
                end_q[lane]        <= 1'b0;
                end_ok_q[lane]     <= 1'b0;
                end_active_q[lane] <= 1'b0;
                end_stream_q[lane] <= '0;
                end_tag_q[lane]    <= '0;
            end else begin
                valid_a_q[lane]    <= accept_a[lane];
                valid_b_q[lane]    <= accept_b[lane];
                spill_q[lane]      <= spill_now[lane];
                pair_q[lane]       <= pair_ready[lane];
                late_q[lane]       <= late_now[lane];
                overrun_q[lane]    <= overrun_now[lane];
                end_q[lane]        <= frame_end[lane];
                end_ok_q[lane]     <= frame_ok[lane];
                end_active_q[lane] <= active_all[frame_stream[4*lane +: 4]];
                end_stream_q[lane] <= frame_stream[4*lane +: 4];
                end_tag_q[lane]    <= frame_tag[8*lane +: 8];
            end
        end
    end

    // Merge registers
    logic [15:0] merge_valid;
    logic [7:0]  merge_tag  [16];
    logic [7:0]  merge_pos  [16];
    logic [31:0] merge_data [16];

    // Pairing per lane
    logic [LANES-1:0] frame_drop;
    logic [LANES-1:0] proceed;
    logic [LANES-1:0] pair_entry;
    logic [LANES-1:0] merge_keep;
    logic [7:0]       merge_new_pos  [LANES];
    logic [31:0]      merge_new_data [LANES];
    logic [7:0]       entry_addr     [LANES];
    logic [63:0]      entry_data     [LANES];
    logic [3:0]       entry_exp      [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [7:0]  held_pos;
            logic [31:0] held_data;
            logic        match;
            logic        pair_merge;
            logic        pair_lane;
            logic [31:0] merge_low;
            logic [31:0] merge_high;
            logic [31:0] lane_low;
            logic [31:0] lane_high;
            logic [3:0]  merge_exp;
            logic [3:0]  lane_exp;

            // Every merge register is compared with the lane's first subcarrier and only the
            // one-bit results are selected, which keeps the wide select off the merge loop.
            match      = 1'b0;
            held_pos   = '0;
            held_data  = '0;
            for (int s = 0; s < 16; s++) begin
                match     = match | (select_q[lane][s] & merge_valid[s]
                                     & (merge_tag[s] == tag_q[lane])
                                     & (merge_pos[s][7:1] == pos0_q[lane][7:1])
                                     & (merge_pos[s][0] != pos0_q[lane][0]));
                held_pos  = held_pos | ({8{select_q[lane][s]}} & merge_pos[s]);
                held_data = held_data | ({32{select_q[lane][s]}} & merge_data[s]);
            end
            pair_merge = valid_a_q[lane] && match;
            pair_lane  = valid_b_q[lane] && pair_q[lane] && !match;

            // Both pairings are prepared before the match is known
            merge_low  = held_pos[0] ? data0_q[lane] : held_data;
            merge_high = held_pos[0] ? held_data : data0_q[lane];
            lane_low   = pos0_q[lane][0] ? data1_q[lane] : data0_q[lane];
            lane_high  = pos0_q[lane][0] ? data0_q[lane] : data1_q[lane];
            merge_exp  = (held_data[31:28] > data0_q[lane][31:28]) ? held_data[31:28] : data0_q[lane][31:28];
            lane_exp   = (data1_q[lane][31:28] > data0_q[lane][31:28]) ? data1_q[lane][31:28] : data0_q[lane][31:28];

            entry_addr[lane] = {tag_q[lane][0], pos0_q[lane][7:1]};
            entry_data[lane] = pair_merge ? {merge_high, merge_low} : {lane_high, lane_low};
            entry_exp[lane]  = pair_merge ? merge_exp : lane_exp;

            merge_keep[lane]     = pair_merge ? valid_b_q[lane] : !pair_lane;
            merge_new_pos[lane]  = valid_b_q[lane] ? pos1_q[lane] : pos0_q[lane];
            merge_new_data[lane] = valid_b_q[lane] ? data1_q[lane] : data0_q[lane];

            proceed[lane]    = valid_a_q[lane] && !frame_drop[lane];
            pair_entry[lane] = proceed[lane] && (pair_merge || pair_lane);
        end
    end

    // Destination of an entry marked for the bank, from the spill state one stage ahead. It
    // goes straight to the buffer if its stream's spill has already been copied out, and is
    // dropped if the spill is being discarded.
    logic [LANES-1:0] to_bank;
    logic [LANES-1:0] to_drop;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [3:0] stream;
            stream        = stream_q[lane];
            to_bank[lane] = spill_q[lane] && (spill_state[stream] == SPILL_ON) && (spill_tag[stream] == tag_q[lane]);
            to_drop[lane] = spill_q[lane] && (spill_state[stream] == SPILL_DISCARD);
        end
    end

    // Paired entries, one stage
    logic [LANES-1:0] entry_valid_q;
    logic [LANES-1:0] entry_bank_q;
    logic [LANES-1:0] entry_drop_q;
    logic [LANES-1:0] entry_late_q;
    logic [LANES-1:0] entry_overrun_q;
    logic [LANES-1:0] entry_end_q;
    logic [LANES-1:0] entry_end_ok_q;
    logic [LANES-1:0] entry_end_active_q;
    logic [3:0]       entry_end_stream_q [LANES];
    logic [7:0]       entry_end_tag_q    [LANES];
    logic [3:0]       entry_stream_q     [LANES];
    logic [7:0]       entry_tag_q        [LANES];
    logic [7:0]       entry_addr_q       [LANES];
    logic [63:0]      entry_data_q       [LANES];
    logic [3:0]       entry_exp_q        [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
        logic        entry_clk;
        logic [3:0]  stream_reg;
        logic [7:0]  tag_reg;
        logic [7:0]  addr_reg;
        logic [63:0] data_reg;
        logic [3:0]  exp_reg;

        clock_gate u_entry_gate (
            .clk_in     (clk),
            .enable     (pair_entry[lane] || late_q[lane] || overrun_q[lane]),
            .test_enable(scan_en),
            .clk_out    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stream_reg <= stream_q[lane];
            tag_reg    <= tag_q[lane];
            addr_reg   <= entry_addr[lane];
            data_reg   <= entry_data[lane];
            exp_reg    <= entry_exp[lane];
        end

        assign entry_stream_q[lane] = stream_reg;
        assign entry_tag_q[lane]    = tag_reg;
        assign entry_addr_q[lane]   = addr_reg;
        assign entry_data_q[lane]   = data_reg;
        assign entry_exp_q[lane]    = exp_reg;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                entry_valid_q[lane]      <= 1'b0;
                entry_bank_q[lane]       <= 1'b0;
                entry_drop_q[lane]       <= 1'b0;
                entry_late_q[lane]       <= 1'b0;
                entry_overrun_q[lane]    <= 1'b0;
                entry_end_q[lane]        <= 1'b0;
                entry_end_ok_q[lane]     <= 1'b0;
                entry_end_active_q[lane] <= 1'b0;
                entry_end_stream_q[lane] <= '0;
                entry_end_tag_q[lane]    <= '0;
            end else begin
                entry_valid_q[lane]      <= pair_entry[lane];
                entry_bank_q[lane]       <= to_bank[lane];
                entry_drop_q[lane]       <= to_drop[lane];
                entry_late_q[lane]       <= late_q[lane];
                entry_overrun_q[lane]    <= overrun_q[lane];
                entry_end_q[lane]        <= end_q[lane];
                entry_end_ok_q[lane]     <= end_ok_q[lane];
                entry_end_active_q[lane] <= end_active_q[lane];
                entry_end_stream_q[lane] <= end_stream_q[lane];
                entry_end_tag_q[lane]    <= end_tag_q[lane];
            end
        end
    end

    // Spill banks, one per lane pair
    logic [LANES-1:0] find_valid;
    logic [LANES-1:0] find_ok;
    logic [4:0]       find_block   [LANES];
    logic [LANES-1:0] spill_write;
    logic [1:0]       copy_valid;
    logic [3:0]       copy_stream  [2];
    logic [6:0]       copy_entry   [2];
    logic [63:0]      copy_data    [2];
    logic [1:0]       copy_taken;
    logic [15:0]      bank_empty   [2];
    logic [15:0]      copy_enable;
    logic [15:0]      spill_discard;
    logic [3:0]       issue_stream_q [LANES];
    logic [7:0]       issue_addr_q   [LANES];
    logic [63:0]      issue_data_q   [LANES];

    for (genvar bank = 0; bank < 2; bank++) begin : g_spill
        logic [9:0] block_pair;
        logic [NUM_STREAMS-1:0] empty;

        spill_bank #(
            .NUM_STREAMS(NUM_STREAMS)
        ) u_spill_bank (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .find_valid  (find_valid[2*bank +: 2]),
            .find_stream ({entry_stream_q[2*bank+1], entry_stream_q[2*bank]}),
            .find_group  ({entry_addr_q[2*bank+1][6:3], entry_addr_q[2*bank][6:3]}),
            .find_ok     (find_ok[2*bank +: 2]),
            .find_block  (block_pair),
            .write_valid (spill_write[2*bank +: 2]),
            .write_stream({issue_stream_q[2*bank+1], issue_stream_q[2*bank]}),
            .write_addr  ({issue_addr_q[2*bank+1], issue_addr_q[2*bank]}),
            .write_data  ({issue_data_q[2*bank+1], issue_data_q[2*bank]}),
            .copy_enable (copy_enable[NUM_STREAMS-1:0]),
            .discard     (spill_discard[NUM_STREAMS-1:0]),
            .copy_valid  (copy_valid[bank]),
            .copy_stream (copy_stream[bank]),
            .copy_entry  (copy_entry[bank]),
            .copy_data   (copy_data[bank]),
            .copy_taken  (copy_taken[bank]),
            .stream_empty(empty)
        );

        assign find_block[2*bank]   = block_pair[4:0];
        assign find_block[2*bank+1] = block_pair[9:5];

        always_comb begin
            bank_empty[bank] = '1;
            bank_empty[bank][NUM_STREAMS-1:0] = empty;
        end
    end

    // Queue admission and frame accounting
    logic [LANES-1:0] push;
    logic [LANES-1:0] spill_drop;
    logic [LANES-1:0] reject_late;
    logic [LANES-1:0] reject_overrun;
    logic [LANES-1:0] token_push;
    logic [LANES-1:0] token_lost;
    logic [2:0]       queue_count    [LANES];
    logic [1:0]       token_valid    [LANES];
    logic [8:0]       frame_count    [LANES];
    logic [3:0]       frame_max      [LANES];
    logic [8:0]       count_next     [LANES];
    logic [3:0]       max_next       [LANES];

    logic [LANES-1:0] full_block;
    logic [LANES-1:0] admit;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            full_block[lane] = entry_valid_q[lane] && (queue_count[lane] == 3'd4);
            admit[lane]      = entry_valid_q[lane] && !frame_drop[lane] && !full_block[lane];
            spill_drop[lane] = admit[lane] && entry_drop_q[lane];
            find_valid[lane] = admit[lane] && entry_bank_q[lane];
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic bank_full;
            logic rejected;

            bank_full = find_valid[lane] && !find_ok[lane];
            rejected  = entry_late_q[lane] || entry_overrun_q[lane] || full_block[lane] || bank_full;

            push[lane]           = admit[lane] && !spill_drop[lane] && !bank_full;
            reject_late[lane]    = !frame_drop[lane] && entry_late_q[lane];
            reject_overrun[lane] = !frame_drop[lane] && rejected && !entry_late_q[lane];

            count_next[lane] = (push[lane] && !frame_count[lane][8]) ? frame_count[lane] + 9'd2 : frame_count[lane];
            max_next[lane]   = (push[lane] && entry_exp_q[lane] > frame_max[lane]) ? entry_exp_q[lane] : frame_max[lane];

            token_push[lane] = entry_end_q[lane] && entry_end_active_q[lane] && !frame_drop[lane] && !rejected;
            token_lost[lane] = token_push[lane] && (token_valid[lane] == 2'b11);
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (!rst_n || entry_end_q[lane]) begin
                frame_drop[lane]  <= 1'b0;
                frame_count[lane] <= '0;
                frame_max[lane]   <= '0;
            end else begin
                frame_drop[lane]  <= frame_drop[lane] || reject_late[lane] || reject_overrun[lane] || spill_drop[lane];
                frame_count[lane] <= count_next[lane];
                frame_max[lane]   <= max_next[lane];
            end
        end
    end

    // Merge update
    for (genvar s = 0; s < 16; s++) begin : g_merge
        logic [LANES-1:0] hit;
        logic             load;
        logic             keep_new;
        logic [7:0]       tag_new;
        logic [7:0]       pos_new;
        logic [31:0]      data_new;
        logic             merge_clk;

        always_comb begin
            keep_new = 1'b0;
            tag_new  = '0;
            pos_new  = '0;
            data_new = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                hit[lane] = proceed[lane] && select_q[lane][s];
                keep_new  = keep_new | (hit[lane] & merge_keep[lane]);
                tag_new   = tag_new | ({8{hit[lane]}} & tag_q[lane]);
                pos_new   = pos_new | ({8{hit[lane]}} & merge_new_pos[lane]);
                data_new  = data_new | ({32{hit[lane]}} & merge_new_data[lane]);
            end
            load = |hit;
        end

        if (s < NUM_STREAMS) begin : g_used
            clock_gate u_merge_gate (
                .clk_in     (clk),
                .enable     (load && keep_new),
                .test_enable(scan_en),
                .clk_out    (merge_clk)
            );

            logic        valid_reg;
            logic [7:0]  tag_reg;
            logic [7:0]  pos_reg;
            logic [31:0] data_reg;

            always_ff @(posedge merge_clk) begin
                tag_reg  <= tag_new;
                pos_reg  <= pos_new;
                data_reg <= data_new;
            end

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    valid_reg <= 1'b0;
                end else if (load) begin
                    valid_reg <= keep_new;
                end
            end

            assign merge_valid[s] = valid_reg;
            assign merge_tag[s]   = tag_reg;
            assign merge_pos[s]   = pos_reg;
            assign merge_data[s]  = data_reg;
        end else begin : g_unused
            assign merge_clk      = 1'b0;
            assign merge_valid[s] = 1'b0;
            assign merge_tag[s]   = '0;
            assign merge_pos[s]   = '0;
            assign merge_data[s]  = '0;
        end
    end

    // Write queues and issue
    logic [LANES-1:0] head_valid;
    logic [LANES-1:0] head_spill;
    logic [3:0]       head_stream [LANES];
    logic [7:0]       head_addr   [LANES];
    logic [63:0]      head_data   [LANES];
    logic [LANES-1:0] grant;
    logic [LANES-1:0] inject;
    logic [7:0]       copy_addr   [2];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
        logic [3:0]  slot_stream [4];
        logic [7:0]  slot_addr   [4];
        logic [63:0] slot_data   [4];
        logic [3:0]  slot_spill;
        logic [1:0]  write_ptr;
        logic [3:0]  read_select;
        logic        issue_clk;

        for (genvar slot = 0; slot < 4; slot++) begin : g_slot
            logic slot_clk;

            clock_gate u_slot_gate (
                .clk_in     (clk),
                .enable     (push[lane] && (write_ptr == 2'(slot))),
                .test_enable(scan_en),
                .clk_out    (slot_clk)
            );

            logic [3:0]  stream_reg;
            logic [7:0]  addr_reg;
            logic [63:0] data_reg;
            logic        spill_reg;

            // A bank entry keeps its block and offset in place of the buffer address
            always_ff @(posedge slot_clk) begin
                stream_reg <= entry_stream_q[lane];
                addr_reg   <= entry_bank_q[lane] ? {find_block[lane], entry_addr_q[lane][2:0]} : entry_addr_q[lane];
                data_reg   <= entry_data_q[lane];
                spill_reg  <= entry_bank_q[lane];
            end

            assign slot_stream[slot] = stream_reg;
            assign slot_addr[slot]   = addr_reg;
            assign slot_data[slot]   = data_reg;
            assign slot_spill[slot]  = spill_reg;
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_ptr         <= '0;
                read_select       <= 4'b0001;
                queue_count[lane] <= '0;
            end else begin
                write_ptr         <= write_ptr + 2'(push[lane]);
                read_select       <= grant[lane] ? {read_select[2:0], read_select[3]} : read_select;
                queue_count[lane] <= queue_count[lane] + 3'(push[lane]) - 3'(grant[lane]);
            end
        end

        // The read pointer is one-hot so that each bit selects only one slot
        always_comb begin
            head_stream[lane] = '0;
            head_addr[lane]   = '0;
            head_data[lane]   = '0;
            head_spill[lane]  = 1'b0;
            for (int slot = 0; slot < 4; slot++) begin
                head_stream[lane] = head_stream[lane] | ({4{read_select[slot]}} & slot_stream[slot]);
                head_addr[lane]   = head_addr[lane] | ({8{read_select[slot]}} & slot_addr[slot]);
                head_data[lane]   = head_data[lane] | ({64{read_select[slot]}} & slot_data[slot]);
                head_spill[lane]  = head_spill[lane] | (read_select[slot] & slot_spill[slot]);
            end
        end

        assign head_valid[lane] = queue_count[lane] != 3'd0;

        // One lane per buffer and write slot, lower lane first. Bank entries have a bank slot
        // of their own and neither block nor are blocked.
        always_comb begin
            logic blocked;
            blocked = 1'b0;
            for (int other = 0; other < lane; other++) begin
                blocked = blocked || (head_valid[other] && !head_spill[other]
                                      && (head_stream[other] == head_stream[lane]));
            end
            grant[lane] = !phase && head_valid[lane] && (head_spill[lane] || !blocked);
        end

        clock_gate u_issue_gate (
            .clk_in     (clk),
            .enable     (grant[lane] || inject[lane]),
            .test_enable(scan_en),
            .clk_out    (issue_clk)
        );

        logic [3:0]  issue_stream;
        logic [7:0]  issue_addr;
        logic [63:0] issue_data;

        always_ff @(posedge issue_clk) begin
            issue_stream <= inject[lane] ? copy_stream[lane/2] : head_stream[lane];
            issue_addr   <= inject[lane] ? copy_addr[lane/2] : head_addr[lane];
            issue_data   <= inject[lane] ? copy_data[lane/2] : head_data[lane];
        end

        assign issue_stream_q[lane]   = issue_stream;
        assign issue_addr_q[lane]     = issue_addr;
        assign issue_data_q[lane]     = issue_data;
        assign wr_stream[4*lane +: 4] = issue_stream;
        assign wr_addr[8*lane +: 8]   = issue_addr;
        assign wr_data[64*lane +: 64] = issue_data;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                wr_valid[lane]    <= 1'b0;
                spill_write[lane] <= 1'b0;
            end else begin
                wr_valid[lane]    <= (grant[lane] && !head_spill[lane]) || inject[lane];
                spill_write[lane] <= grant[lane] && head_spill[lane];
            end
        end
    end

    // Copy-out into a lane's idle write slot, when no queued buffer write is for that stream
    always_comb begin
        logic [1:0] conflict;
        for (int bank = 0; bank < 2; bank++) begin
            conflict[bank] = 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
                conflict[bank] = conflict[bank]
                              || (head_valid[lane] && !head_spill[lane] && head_stream[lane] == copy_stream[bank]);
            end
            copy_addr[bank] = {spill_tag[copy_stream[bank]][0], copy_entry[bank]};
        end
        conflict[1] = conflict[1] || (copy_valid[0] && copy_stream[0] == copy_stream[1]);
        for (int bank = 0; bank < 2; bank++) begin
            logic ready;
            ready = !phase && copy_valid[bank] && !conflict[bank];
            inject[2*bank]     = ready && !grant[2*bank];
            inject[2*bank+1]   = ready && grant[2*bank] && !grant[2*bank+1];
            copy_taken[bank]   = inject[2*bank] || inject[2*bank+1];
        end
    end

    // Commit tokens, two per lane, each waiting for the entries queued ahead of it
    logic [3:0]       token_stream    [LANES][2];
    logic [7:0]       token_tag       [LANES][2];
    logic [LANES-1:0] token_ok        [2];
    logic [8:0]       token_count     [LANES][2];
    logic [3:0]       token_max       [LANES][2];
    logic [2:0]       token_remaining [LANES][2];
    logic [LANES-1:0] token_ready;
    logic [LANES-1:0] commit_grant;
    logic             apply_any;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            token_ready[lane] = token_valid[lane][0] && (token_remaining[lane][0] == 3'd0);
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic earlier;
            earlier = 1'b0;
            for (int other = 0; other < lane; other++) begin
                earlier = earlier || token_ready[other];
            end
            commit_grant[lane] = token_ready[lane] && !earlier && !apply_any;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [1:0] valid_shift;
            logic [2:0] remaining_after;
            logic [2:0] remaining_new;

            valid_shift   = commit_grant[lane] ? {1'b0, token_valid[lane][1]} : token_valid[lane];
            remaining_new = queue_count[lane] + 3'(push[lane]) - 3'(grant[lane]);

            for (int slot = 0; slot < 2; slot++) begin
                logic from_next;
                logic fill;
                from_next = commit_grant[lane] && (slot == 0);
                fill      = token_push[lane] && !token_lost[lane]
                         && ((slot == 0) ? !valid_shift[0] : (valid_shift[0] && !valid_shift[1]));
                if (from_next) begin
                    remaining_after = token_remaining[lane][1];
                end else begin
                    remaining_after = token_remaining[lane][slot];
                end
                if (fill) begin
                    token_stream[lane][slot]    <= entry_end_stream_q[lane];
                    token_tag[lane][slot]       <= entry_end_tag_q[lane];
                    token_ok[slot][lane]        <= entry_end_ok_q[lane];
                    token_count[lane][slot]     <= count_next[lane];
                    token_max[lane][slot]       <= max_next[lane];
                    token_remaining[lane][slot] <= remaining_new;
                end else begin
                    if (from_next) begin
                        token_stream[lane][slot] <= token_stream[lane][1];
                        token_tag[lane][slot]    <= token_tag[lane][1];
                        token_ok[slot][lane]     <= token_ok[1][lane];
                        token_count[lane][slot]  <= token_count[lane][1];
                        token_max[lane][slot]    <= token_max[lane][1];
                    end
                    token_remaining[lane][slot] <= (grant[lane] && remaining_after != 3'd0)
                                                 ? remaining_after - 3'd1 : remaining_after;
                end
            end

            if (!rst_n) begin
                token_valid[lane] <= 2'b00;
            end else if (token_push[lane] && !token_lost[lane]) begin
                token_valid[lane] <= valid_shift[0] ? 2'b11 : 2'b01;
            end else begin
                token_valid[lane] <= valid_shift;
            end
        end
    end

    // Held commits. A frame whose stream is spilling its tag adds to the stream's held record
    // instead of reaching the port, and the record is committed once the bank holds nothing
    // more of the stream and its half is free.
    logic [LANES-1:0] absorb;
    logic [15:0]      spill_push;
    logic [15:0]      spill_push_q;
    logic [15:0]      apply_ready_q;
    logic [15:0]      apply_live;
    logic [3:0]       apply_stream;
    logic [15:0]      held_valid;
    logic [15:0]      held_error;
    logic [8:0]       held_count [16];
    logic [3:0]       held_max   [16];
    logic             absorb_q;
    logic [3:0]       absorb_stream_q;
    logic [8:0]       absorb_count_q;
    logic [3:0]       absorb_max_q;
    logic             absorb_ok_q;

    // Entries on their way to the bank, from acceptance to the lookup, hold the record back.
    // Registered, so an entry still counts one cycle after it has reached the bank.
    always_comb begin
        for (int s = 0; s < 16; s++) begin
            spill_push[s] = 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
                spill_push[s] = spill_push[s]
                             || (accept_a[lane] && spill_now[lane] && sc_stream[4*lane +: 4] == 4'(s))
                             || (valid_a_q[lane] && spill_q[lane] && stream_q[lane] == 4'(s))
                             || (entry_valid_q[lane] && entry_bank_q[lane] && entry_stream_q[lane] == 4'(s));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spill_push_q <= '0;
        end else begin
            spill_push_q <= spill_push;
        end
    end

    // An absorbed commit reaches its record one cycle later
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            absorb_q        <= 1'b0;
            absorb_stream_q <= '0;
            absorb_count_q  <= '0;
            absorb_max_q    <= '0;
            absorb_ok_q     <= 1'b0;
        end else begin
            absorb_q <= |absorb;
            for (int lane = 0; lane < LANES; lane++) begin
                if (commit_grant[lane]) begin
                    absorb_stream_q <= token_stream[lane][0];
                    absorb_count_q  <= token_count[lane][0];
                    absorb_max_q    <= token_max[lane][0];
                    absorb_ok_q     <= token_ok[0][lane];
                end
            end
        end
    end

    // Record selection
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [3:0] stream;
            stream       = token_stream[lane][0];
            absorb[lane] = commit_grant[lane] && (spill_state[stream] == SPILL_ON)
                        && (spill_tag[stream] == token_tag[lane][0]);
        end
        for (int s = 0; s < 16; s++) begin
            copy_enable[s]   = (spill_state[s] == SPILL_ON) && (state_all[s][2*spill_tag[s][0] +: 2] == FREE);
            spill_discard[s] = spill_state[s] == SPILL_DISCARD;
            apply_live[s]    = apply_ready_q[s] && (spill_state[s] == SPILL_ON) && !spill_push_q[s]
                            && !(absorb_q && absorb_stream_q == 4'(s));
        end
        apply_any    = |apply_live;
        apply_stream = '0;
        for (int s = 15; s >= 0; s--) begin
            if (apply_live[s]) begin
                apply_stream = 4'(s);
            end
        end
    end

    for (genvar s = 0; s < 16; s++) begin : g_spill_state
        if (s < NUM_STREAMS) begin : g_used
            logic [1:0] age;
            logic       begin_now;
            logic [7:0] begin_tag;
            logic       out_of_window;
            logic       absorb_now;
            logic [9:0] sum;
            logic [1:0] state_reg;
            logic [7:0] tag_reg;
            logic       ready_reg;
            logic       held_valid_reg;
            logic       held_error_reg;
            logic [8:0] held_count_reg;
            logic [3:0] held_max_reg;

            always_comb begin
                begin_now  = 1'b0;
                begin_tag  = '0;
                absorb_now = absorb_q && (absorb_stream_q == 4'(s));
                for (int lane = 0; lane < LANES; lane++) begin
                    if (spill_begin[lane] && sc_stream[4*lane +: 4] == 4'(s)) begin
                        begin_now = 1'b1;
                        begin_tag = sc_tag[8*lane +: 8];
                    end
                end
                out_of_window = expected_valid && (spill_tag[s] != expected_tag) && (spill_tag[s] != expected_next);
                sum           = {1'b0, held_count_reg} + {1'b0, absorb_count_q};
            end

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    state_reg      <= SPILL_IDLE;
                    tag_reg        <= '0;
                    age            <= '0;
                    ready_reg      <= 1'b0;
                    held_valid_reg <= 1'b0;
                    held_error_reg <= 1'b0;
                    held_count_reg <= '0;
                    held_max_reg   <= '0;
                end else begin
                    ready_reg <= (state_reg == SPILL_ON) && copy_enable[s] && !spill_push_q[s]
                              && bank_empty[0][s] && bank_empty[1][s];
                    case (state_reg)
                        SPILL_IDLE: begin
                            if (begin_now) begin
                                state_reg <= SPILL_ON;
                                tag_reg   <= begin_tag;
                            end
                        end
                        SPILL_ON: begin
                            if (!active_all[s] || out_of_window) begin
                                state_reg <= SPILL_DISCARD;
                                age       <= '0;
                            end else if (apply_any && apply_stream == 4'(s)) begin
                                state_reg <= SPILL_IDLE;
                            end
                        end
                        default: begin
                            // Entries accepted before the discard leave the two stages ahead
                            // of the bank within three cycles.
                            if (age != 2'd3) begin
                                age <= age + 2'd1;
                            end else if (bank_empty[0][s] && bank_empty[1][s]) begin
                                state_reg <= SPILL_IDLE;
                            end
                        end
                    endcase
                    if (state_reg != SPILL_ON) begin
                        held_valid_reg <= 1'b0;
                        held_error_reg <= 1'b0;
                        held_count_reg <= '0;
                        held_max_reg   <= '0;
                    end else if (apply_any && apply_stream == 4'(s)) begin
                        held_valid_reg <= 1'b0;
                        held_error_reg <= 1'b0;
                        held_count_reg <= '0;
                        held_max_reg   <= '0;
                    end else if (absorb_now) begin
                        held_valid_reg <= 1'b1;
                        held_error_reg <= held_error_reg || !absorb_ok_q;
                        held_count_reg <= (sum[9:8] != 2'd0) ? 9'd256 : sum[8:0];
                        held_max_reg   <= (absorb_max_q > held_max_reg) ? absorb_max_q : held_max_reg;
                    end
                end
            end

            assign spill_state[s]   = state_reg;
            assign spill_tag[s]     = tag_reg;
            assign apply_ready_q[s] = ready_reg;
            assign held_valid[s]    = held_valid_reg;
            assign held_error[s]    = held_error_reg;
            assign held_count[s]    = held_count_reg;
            assign held_max[s]      = held_max_reg;
        end else begin : g_unused
            assign spill_state[s]   = SPILL_IDLE;
            assign spill_tag[s]     = '0;
            assign apply_ready_q[s] = 1'b0;
            assign held_valid[s]    = 1'b0;
            assign held_error[s]    = 1'b0;
            assign held_count[s]    = '0;
            assign held_max[s]      = '0;
        end
    end

    // Commit port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit_valid   <= 1'b0;
            commit_stream  <= '0;
            commit_tag     <= '0;
            commit_ok      <= 1'b0;
            commit_count   <= '0;
            commit_max_exp <= '0;
        end else begin
            commit_valid <= (|(commit_grant & ~absorb)) || (apply_any && held_valid[apply_stream]);
            for (int lane = 0; lane < LANES; lane++) begin
                if (commit_grant[lane]) begin
                    commit_stream  <= token_stream[lane][0];
                    commit_tag     <= token_tag[lane][0];
                    commit_ok      <= token_ok[0][lane];
                    commit_count   <= token_count[lane][0];
                    commit_max_exp <= token_max[lane][0];
                end
            end
            if (apply_any) begin
                commit_stream  <= apply_stream;
                commit_tag     <= spill_tag[apply_stream];
                commit_ok      <= !held_error[apply_stream];
                commit_count   <= held_count[apply_stream];
                commit_max_exp <= held_max[apply_stream];
            end
        end
    end

    // Events
    // A commit's late event takes one more register than its commit, so that every late event
    // reaches late_seen exactly three cycles after it was judged against the window.
    logic [7:0] commit_tag_delayed;
    logic [7:0] commit_tag_late;
    logic       commit_late_q;
    logic       any_late;
    logic [7:0] first_late_tag;

    always_comb begin
        any_late       = 1'b0;
        first_late_tag = commit_tag_late;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (reject_late[lane]) begin
                any_late       = 1'b1;
                first_late_tag = entry_tag_q[lane];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit_tag_delayed <= '0;
            commit_tag_late    <= '0;
            commit_late_q      <= 1'b0;
            ev_late            <= '0;
            ev_overrun         <= '0;
            late_seen          <= 1'b0;
            late_tag           <= '0;
        end else begin
            commit_tag_delayed <= commit_tag;
            commit_tag_late    <= commit_tag_delayed;
            commit_late_q      <= |commit_late;
            for (int s = 0; s < NUM_STREAMS; s++) begin
                logic late_hit;
                logic overrun_hit;
                late_hit    = commit_late[s];
                overrun_hit = commit_overrun[s];
                for (int lane = 0; lane < LANES; lane++) begin
                    late_hit    = late_hit || (reject_late[lane] && entry_stream_q[lane] == 4'(s));
                    overrun_hit = overrun_hit || (reject_overrun[lane] && entry_stream_q[lane] == 4'(s))
                               || (token_lost[lane] && entry_end_stream_q[lane] == 4'(s));
                end
                ev_late[s]    <= late_hit;
                ev_overrun[s] <= overrun_hit;
            end
            late_seen <= any_late || commit_late_q;
            late_tag  <= first_late_tag;
        end
    end

    // Late events on their way to late_seen
    // The scheduler's time-out decision takes the most recent of these, so that a section
    // dropped as late in the cycles before E moves is part of the move. A late subcarrier
    // ahead of the queue is counted there unless an earlier late or rejected subcarrier of
    // its frame comes first. Only those are looked at, because the time-out acts only after
    // the window has stood still for three cycles, so no accepted subcarrier of the same
    // frame lies between, and a frame ends on its lane before the next one begins.
    logic [LANES-1:0] drop_ahead;
    logic             commit_late_now;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            drop_ahead[lane] = !entry_end_q[lane] && (frame_drop[lane] || entry_late_q[lane] || entry_overrun_q[lane]);
        end
        commit_late_now = commit_valid && active_all[commit_stream] && expected_valid
                       && (commit_tag != expected_tag) && (commit_tag != expected_next);

        late_pending     = commit_late_q;
        late_pending_tag = commit_tag_late;
        if (any_late) begin
            late_pending     = 1'b1;
            late_pending_tag = first_late_tag;
        end
        if (|commit_late) begin
            late_pending     = 1'b1;
            late_pending_tag = commit_tag_delayed;
        end
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (late_q[lane] && !drop_ahead[lane]) begin
                late_pending     = 1'b1;
                late_pending_tag = tag_q[lane];
            end
        end
        if (commit_late_now) begin
            late_pending     = 1'b1;
            late_pending_tag = commit_tag;
        end
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (late_now[lane] && (end_q[lane] || !(drop_ahead[lane] || late_q[lane] || overrun_q[lane]))) begin
                late_pending     = 1'b1;
                late_pending_tag = sc_tag[8*lane +: 8];
            end
        end
    end

endmodule
