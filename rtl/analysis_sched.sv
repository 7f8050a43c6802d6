// Analysis scheduler: waits for symbol E, starts it when every active stream holds it or
// when the time-out expires with the reference complete, and then runs one 264-cycle slot
// per stream in completion order. E advances as a symbol starts, so a half that its slot
// has released can already take symbol E+1 (two ahead of the one being read).
module analysis_sched #(
    parameter int NUM_STREAMS = 16
) (
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic                      cfg_enable,
    input  logic [3:0]                cfg_reference,
    input  logic [NUM_STREAMS-1:0]    cfg_stream_enable,
    input  logic [15:0]               cfg_timeout,

    input  logic [NUM_STREAMS*4-1:0]  half_state,
    input  logic [NUM_STREAMS*16-1:0] half_tag,
    input  logic [NUM_STREAMS*8-1:0]  half_max_exp,
    input  logic [NUM_STREAMS-1:0]    commit_good,
    input  logic [NUM_STREAMS-1:0]    hold_event,
    input  logic [7:0]                commit_tag,
    input  logic                      late_seen,
    input  logic [7:0]                late_tag,
    input  logic                      late_pending,
    input  logic [7:0]                late_pending_tag,

    output logic [7:0]                expected_tag,
    output logic [7:0]                expected_next,
    output logic                      expected_valid,
    output logic [7:0]                run_tag,
    output logic [NUM_STREAMS-1:0]    keep,
    output logic [NUM_STREAMS-1:0]    release_read,
    output logic [NUM_STREAMS-1:0]    stream_active,
    output logic                      stat_busy,
    output logic [NUM_STREAMS-1:0]    ev_missed,

    output logic                      rd_x_valid,
    output logic [3:0]                rd_x_stream,
    output logic                      rd_r_valid,
    output logic [3:0]                rd_r_stream,
    output logic [7:0]                rd_addr,
    output logic                      entry_valid,
    output logic                      entry_first,
    output logic                      store_read,
    output logic [6:0]                store_addr,
    output logic                      store_write,
    output logic [3:0]                x_max_exp,
    output logic [3:0]                r_max_exp,
    output logic                      x_from_store,
    output logic                      r_from_store,

    output logic                      slot_start,
    output logic [3:0]                slot_stream,
    output logic [7:0]                slot_tag,
    output logic                      slot_error
);

    localparam int N = NUM_STREAMS;
    localparam logic [1:0] COMPLETE = 2'd2;
    localparam logic [1:0] ERRORED  = 2'd3;
    localparam logic [8:0] SLOT_LAST = 9'd263;

    logic [1:0] state   [N][2];
    logic [7:0] tag     [N][2];
    logic [3:0] max_exp [N][2];

    always_comb begin
        for (int s = 0; s < N; s++) begin
            for (int half = 0; half < 2; half++) begin
                state[s][half]   = half_state[4*s + 2*half +: 2];
                tag[s][half]     = half_tag[16*s + 8*half +: 8];
                max_exp[s][half] = half_max_exp[8*s + 4*half +: 4];
            end
        end
    end

    logic phase;
    logic [7:0] commit_tag_delayed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase              <= 1'b0;
            commit_tag_delayed <= '0;
        end else begin
            phase              <= !phase;
            commit_tag_delayed <= commit_tag;
        end
    end

    // Loaded in reset too, so that a section in the first cycle after reset is judged on the
    // configuration and not on a cleared copy of it.
    always_ff @(posedge clk) begin
        stream_active <= {N{cfg_enable}} & cfg_stream_enable;
    end

    // Holders of E
    logic [N-1:0] hold_q;
    logic         reference_complete_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_q               <= '0;
            reference_complete_q <= 1'b0;
        end else begin
            logic reference_complete;
            reference_complete = 1'b0;
            // A half that is not free always sits at the index of its tag's low bit, so
            // matching the tag alone finds it without a wide select on E.
            for (int s = 0; s < N; s++) begin
                logic holds_e;
                holds_e = 1'b0;
                for (int half = 0; half < 2; half++) begin
                    holds_e = holds_e || (state[s][half][1] && tag[s][half] == expected_tag);
                    if (cfg_reference == 4'(s)) begin
                        reference_complete = reference_complete
                                          || (state[s][half] == COMPLETE && tag[s][half] == expected_tag);
                    end
                end
                hold_q[s] <= expected_valid && holds_e;
            end
            reference_complete_q <= expected_valid && reference_complete;
        end
    end

    // Completion order, one matrix per half: precedes[p][i][j] (i < j) is set when i held before j
    logic precedes [2][N][N];
    logic [N-1:0] pending;
    logic [3:0]   candidate_q;
    logic         candidate_valid_q;
    logic [N-1:0] start_set_q;
    logic         all_hold_q;
    logic         reference_ok_q;

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            for (int i = 0; i < N; i++) begin
                for (int j = i + 1; j < N; j++) begin
                    if (!rst_n) begin
                        precedes[p][i][j] <= 1'b0;
                    end else if (commit_tag_delayed[0] == p[0]) begin
                        if (hold_event[j]) begin
                            precedes[p][i][j] <= state[i][p][1];
                        end else if (hold_event[i]) begin
                            precedes[p][i][j] <= !state[j][p][1];
                        end
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_q       <= '0;
            candidate_valid_q <= 1'b0;
            start_set_q       <= '0;
            all_hold_q        <= 1'b0;
            reference_ok_q    <= 1'b0;
        end else begin
            logic [N-1:0] members;
            logic         parity;
            logic [N-1:0] first_even;
            logic [N-1:0] first_odd;
            logic [N-1:0] first;
            members = (|pending) ? pending : (hold_q & stream_active);
            parity  = (|pending) ? run_tag[0] : expected_tag[0];
            for (int j = 0; j < N; j++) begin
                first_even[j] = members[j];
                first_odd[j]  = members[j];
                for (int i = 0; i < N; i++) begin
                    if (i < j) begin
                        first_even[j] = first_even[j] && !(members[i] && precedes[0][i][j]);
                        first_odd[j]  = first_odd[j] && !(members[i] && precedes[1][i][j]);
                    end else if (i > j) begin
                        first_even[j] = first_even[j] && !(members[i] && !precedes[0][j][i]);
                        first_odd[j]  = first_odd[j] && !(members[i] && !precedes[1][j][i]);
                    end
                end
            end
            first = parity ? first_odd : first_even;
            candidate_valid_q <= |first;
            for (int j = 0; j < N; j++) begin
                if (first[j]) begin
                    candidate_q <= 4'(j);
                end
            end
            start_set_q    <= hold_q & stream_active;
            all_hold_q     <= expected_valid && (|stream_active) && ((hold_q & stream_active) == stream_active);
            reference_ok_q <= reference_complete_q;
        end
    end

    // Slot decision, taken on even cycles so that reads of a slot land on even cycles. A symbol
    // whose reference is not complete runs no slot, also when every stream holds it.
    logic       busy;
    logic [8:0] count;
    logic       first_slot;
    logic [3:0] reference;
    logic       timer_expired;
    logic       late_valid;
    logic [7:0] late_tag_q;

    logic decide;
    logic continue_symbol;
    logic start_normal;
    logic start_timeout;
    logic give_up;
    logic start_symbol;
    logic issue;
    logic define_e;
    logic change_e;
    logic resync;
    logic [1:0] settle;

    // The holder view and the candidate trail E by up to three cycles, so after E moves we
    // wait until they describe the new symbol before deciding.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settle <= '0;
        end else if (change_e) begin
            settle <= 2'd3;
        end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
        end
    end

    // No slot starts and E does not move while analysis is disabled or E is undefined; the
    // holder view and the candidate lag both by a cycle or more.
    assign decide          = !phase && (!busy || count == SLOT_LAST) && (settle == 2'd0)
                             && cfg_enable && expected_valid;
    assign continue_symbol = (|pending) && candidate_valid_q;
    assign start_normal    = !(|pending) && all_hold_q && reference_ok_q && candidate_valid_q;
    assign start_timeout   = !(|pending) && !all_hold_q && timer_expired && reference_ok_q && candidate_valid_q;
    assign give_up         = !(|pending) && !reference_ok_q && (all_hold_q || timer_expired);
    assign start_symbol    = decide && (start_normal || start_timeout);
    assign issue           = decide && (continue_symbol || start_normal || start_timeout);
    assign define_e        = !expected_valid && cfg_enable && (|commit_good);
    assign change_e        = start_symbol || (decide && give_up) || define_e;

    // A time-out without a slot moves past the most recent late tag, so that a source that
    // restarted its count is met at a symbol whose sections have not yet been dropped. Late
    // events still in the router's registers count too, because they were judged against the
    // window that is being left.
    logic       late_recent;
    logic [7:0] late_recent_tag;

    always_comb begin
        late_recent     = late_valid || late_seen || late_pending;
        late_recent_tag = late_tag_q;
        if (late_seen) begin
            late_recent_tag = late_tag;
        end
        if (late_pending) begin
            late_recent_tag = late_pending_tag;
        end
    end

    assign resync          = timer_expired && !all_hold_q && late_recent;

    always_ff @(posedge clk) begin
        if (!rst_n || !cfg_enable) begin
            expected_valid <= 1'b0;
            expected_tag   <= '0;
            expected_next  <= 8'd1;
        end else if (define_e) begin
            expected_valid <= 1'b1;
            expected_tag   <= commit_tag_delayed;
            expected_next  <= commit_tag_delayed + 8'd1;
        end else if (start_symbol) begin
            expected_tag   <= expected_next;
            expected_next  <= expected_next + 8'd1;
        end else if (decide && give_up) begin
            expected_tag   <= resync ? late_recent_tag + 8'd1 : expected_next;
            expected_next  <= resync ? late_recent_tag + 8'd2 : expected_next + 8'd1;
        end
    end

    // The running symbol's tag gives the slot's read half and its record's tag, so a disable
    // leaves it to the slot in progress.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_tag <= '0;
        end else if (start_symbol) begin
            run_tag <= expected_tag;
        end
    end

    // Pending slots and kept halves
    // A disable drops the pending slots at once, but the halves that the slot in progress reads
    // stay kept until its last cycle, when they are released.
    logic [N-1:0] reads;
    logic [N-1:0] done;
    logic         slot_end;

    always_comb begin
        for (int s = 0; s < N; s++) begin
            done[s]  = busy && ((slot_stream == 4'(s)) || (first_slot && reference == 4'(s)));
            reads[s] = busy && (((slot_stream == 4'(s)) && !x_from_store) || (first_slot && reference == 4'(s)));
        end
        slot_end = busy && (count == SLOT_LAST);
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !cfg_enable) begin
            pending <= '0;
        end else if (decide) begin
            logic [N-1:0] chosen;
            for (int s = 0; s < N; s++) begin
                chosen[s] = (candidate_q == 4'(s));
            end
            if (start_symbol) begin
                pending <= start_set_q & ~chosen;
            end else begin
                pending <= (continue_symbol ? (pending & ~chosen) : pending) & stream_active;
            end
        end else begin
            pending <= pending & stream_active;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            keep <= '0;
        end else if (decide && start_symbol) begin
            keep <= start_set_q;
        end else begin
            keep <= keep & (stream_active | reads) & ~(slot_end ? done : '0);
        end
    end

    // Halves read by the slot in progress, released in its last cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_read <= '0;
        end else begin
            release_read <= (busy && count == SLOT_LAST - 9'd1) ? reads : '0;
        end
    end

    // Slot registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy            <= 1'b0;
            count           <= '0;
            first_slot      <= 1'b0;
            reference       <= '0;
            slot_stream     <= '0;
            slot_error      <= 1'b0;
            x_max_exp       <= '0;
            r_max_exp       <= '0;
            x_from_store    <= 1'b0;
            r_from_store    <= 1'b0;
        end else if (issue) begin
            logic parity;
            parity = start_symbol ? expected_tag[0] : run_tag[0];
            busy        <= 1'b1;
            count       <= '0;
            first_slot  <= start_symbol;
            slot_stream <= candidate_q;
            slot_error  <= state[candidate_q][parity] == ERRORED;
            x_max_exp   <= max_exp[candidate_q][parity];
            if (start_symbol) begin
                reference    <= cfg_reference;
                r_max_exp    <= max_exp[cfg_reference][parity];
                x_from_store <= 1'b0;
                r_from_store <= 1'b0;
            end else begin
                x_from_store <= candidate_q == reference;
                r_from_store <= 1'b1;
            end
        end else if (busy) begin
            busy  <= count != SLOT_LAST;
            count <= count + 9'd1;
        end
    end

    assign slot_tag    = run_tag;
    assign store_write = first_slot;
    assign stat_busy   = busy || (|pending);

    // Time-out
    // A late event reaches late_seen three cycles after its judgement, and settle counts those
    // three cycles after E moves, so events judged against the old window are left out.
    logic        timer_running;
    logic [19:0] timer;
    logic        late_new;

    assign late_new = late_seen && (settle == 2'd0);

    always_ff @(posedge clk) begin
        if (!rst_n || change_e || !expected_valid) begin
            timer_running <= 1'b0;
            timer         <= '0;
            timer_expired <= 1'b0;
        end else if (!timer_running) begin
            timer_running <= late_new || (|commit_good);
        end else if (!timer_expired) begin
            timer         <= timer + 20'd1;
            timer_expired <= timer == {cfg_timeout, 4'd0};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || change_e) begin
            late_valid <= 1'b0;
            late_tag_q <= '0;
        end else if (late_new) begin
            late_valid <= 1'b1;
            late_tag_q <= late_tag;
        end
    end

    // Missed streams
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_missed <= '0;
        end else if (decide && start_timeout) begin
            ev_missed <= stream_active & ~start_set_q;
        end else if (decide && give_up) begin
            ev_missed <= stream_active;
        end else begin
            ev_missed <= '0;
        end
    end

    // Read commands, one cycle after the count that names them
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_first <= 1'b0;
            rd_x_valid  <= 1'b0;
            rd_r_valid  <= 1'b0;
            rd_x_stream <= '0;
            rd_r_stream <= '0;
            rd_addr     <= '0;
            store_read  <= 1'b0;
            store_addr  <= '0;
            slot_start  <= 1'b0;
        end else begin
            logic reading;
            reading = busy && !count[0] && !count[8];
            entry_valid <= reading;
            entry_first <= busy && (count == 9'd0);
            rd_x_valid  <= reading && !x_from_store;
            rd_r_valid  <= reading && first_slot;
            rd_x_stream <= slot_stream;
            rd_r_stream <= reference;
            rd_addr     <= {run_tag[0], count[7:1]};
            store_read  <= busy && r_from_store && count[0] && (count >= 9'd5) && (count <= 9'd259);
            store_addr  <= 7'(count[8:1] - 8'd2);
            slot_start  <= busy && (count == 9'd7);
        end
    end

endmodule
