// Turns each peak into a result record and tracks phase and delay per stream across symbols.
// Slot metadata waits in a four-entry queue and is paired in order with the peaks. The CORDIC measures
// the peak phase referred to the comb's centre, then a short pipeline reads the stream's state, unwraps
// the phase, filters phase and delay, and writes the state back one cycle after the result leaves
// (unless the result is errored).
module phase_tracker #(
    parameter int NUM_STREAMS = 16
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,
    input  logic                   peak_valid,
    input  logic [7:0]             peak_bin,
    input  logic [8:0]             peak_frac,
    input  logic [15:0]            peak_delay,
    input  logic [22:0]            peak_i,
    input  logic [22:0]            peak_q,
    input  logic [3:0]             peak_mag_exp,
    input  logic [7:0]             peak_mag_mant,
    input  logic                   slot_start,
    input  logic [3:0]             slot_stream,
    input  logic [7:0]             slot_tag,
    input  logic                   slot_error,
    input  logic [2:0]             cfg_alpha_phase,
    input  logic [2:0]             cfg_alpha_delay,
    input  logic [NUM_STREAMS-1:0] cfg_stream_enable,
    output logic                   result_valid,
    output logic [3:0]             result_stream,
    output logic [7:0]             result_tag,
    output logic [7:0]             result_status,
    output logic [7:0]             result_bin,
    output logic [8:0]             result_frac,
    output logic [22:0]            result_peak_i,
    output logic [22:0]            result_peak_q,
    output logic [15:0]            result_delay,
    output logic [15:0]            result_phase,
    output logic [3:0]             result_mag_exp,
    output logic [7:0]             result_mag_mant,
    output logic [15:0]            result_fd,
    output logic [31:0]            result_unwrapped,
    output logic [31:0]            result_filtered
);

    // slot queue
    logic [3:0][12:0] slot_queue;
    logic [1:0]       write_slot;
    logic [1:0]       read_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= '0;
            read_slot  <= '0;
        end else begin
            if (slot_start) begin
                write_slot <= write_slot + 2'd1;
            end
            if (peak_valid) begin
                read_slot <= read_slot + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (slot_start) begin
            slot_queue[write_slot] <= {slot_stream, slot_tag, slot_error};
        end
    end

    // peak capture
    logic capture_clk;
    logic result_error;

    clock_gate u_capture_gate (
        .clk_in     (clk),
        .enable     (peak_valid),
        .test_enable(test_enable),
        .clk_out    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        {result_stream, result_tag, result_error} <= slot_queue[read_slot];
        result_bin      <= peak_bin;
        result_frac     <= peak_frac;
        result_peak_i   <= peak_i;
        result_peak_q   <= peak_q;
        result_delay    <= peak_delay;
        result_mag_exp  <= peak_mag_exp;
        result_mag_mant <= peak_mag_mant;
    end

    assign result_status = {7'd0, result_error};

    // phase at the comb's centre
    // Bin m of the transform carries a linear phase of 255/256 half-turns per bin, so that two
    // neighbouring bins of one peak differ by almost half a turn. We subtract 32640 x m (m signed, in
    // 2^-16 turn) through the CORDIC's start angle, which leaves the phase at comb position 127.5 for
    // either bin.
    logic        cordic_done;
    logic [15:0] cordic_phase;
    logic [15:0] centre_offset;

    assign centre_offset = {peak_bin[7] ^ peak_bin[0], peak_bin[7], peak_bin[6:0], 7'd0};

    cordic_vector u_cordic (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (peak_valid),
        .in_x     (peak_i),
        .in_y     (peak_q),
        .in_offset(centre_offset),
        .done     (cordic_done),
        .phase    (cordic_phase)
    );

    // per-stream state {phase, unwrapped, filtered, filtered delay}
    logic [NUM_STREAMS-1:0]       stream_tracked;
    logic [NUM_STREAMS-1:0][95:0] stream_state;
    logic                         write_back;

    assign write_back = result_valid && !result_error;

    for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_stream
        logic        state_clk;
        logic        write_stream;
        logic [95:0] state_value;

        assign write_stream = write_back && (result_stream == 4'(stream));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stream_tracked[stream] <= 1'b0;
            end else if (!cfg_stream_enable[stream]) begin
                stream_tracked[stream] <= 1'b0;
            end else if (write_stream) begin
                stream_tracked[stream] <= 1'b1;
            end
        end

        clock_gate u_state_gate (
            .clk_in     (clk),
            .enable     (write_stream),
            .test_enable(test_enable),
            .clk_out    (state_clk)
        );

        always_ff @(posedge state_clk) begin
            state_value <= {result_phase, result_unwrapped, result_filtered, result_fd};
        end

        assign stream_state[stream] = state_value;
    end

    // state read
    // Only the tracked flag is cleared by reset or by disabling a stream; the data behind a clear flag
    // is never used: the first good result after it starts the stream afresh, and an errored one
    // carries the cleared state.
    logic        read_tracked;
    logic [95:0] read_state;

    always_comb begin
        read_tracked = 1'b0;
        read_state   = '0;
        for (int stream = 0; stream < NUM_STREAMS; stream++) begin
            if (result_stream == 4'(stream)) begin
                read_tracked = stream_tracked[stream];
                read_state   = stream_state[stream];
            end
        end
    end

    // update sequence
    logic [4:0] update_step;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_step  <= '0;
            result_valid <= 1'b0;
        end else begin
            update_step  <= {update_step[3:0], cordic_done};
            result_valid <= update_step[4];
        end
    end

    // load phase and old state
    // An errored result skips the update below, so its record repeats the stored state, and for a
    // stream without history that is the cleared state. A good result of a stream without history is
    // loaded with its own phase and delay instead, so its steps come out as zero and the update below
    // needs no separate first-result path.
    logic        load_clk;
    logic [15:0] last_phase;

    clock_gate u_load_gate (
        .clk_in     (clk),
        .enable     (cordic_done),
        .test_enable(test_enable),
        .clk_out    (load_clk)
    );

    always_ff @(posedge load_clk) begin
        result_phase <= cordic_phase;
        last_phase   <= read_tracked ? read_state[95:80] : cordic_phase;
    end

    // differences
    // These registers load every cycle; their inputs only change during the update sequence.
    logic        [15:0] phase_step;
    logic signed [16:0] delay_step;
    logic signed [31:0] filter_step;
    logic        [31:0] filter_share;

    always_ff @(posedge clk) begin
        phase_step   <= result_phase - last_phase;
        delay_step   <= {result_delay[15], result_delay} - {result_fd[15], result_fd};
        filter_step  <= result_unwrapped - result_filtered;
        filter_share <= 32'(filter_step >>> cfg_alpha_phase);
    end

    // unwrapped phase and filtered delay
    logic        unwrap_clk;
    logic [15:0] delay_share;

    assign delay_share = 16'(delay_step >>> cfg_alpha_delay);

    clock_gate u_unwrap_gate (
        .clk_in     (clk),
        .enable     (cordic_done || (update_step[1] && !result_error)),
        .test_enable(test_enable),
        .clk_out    (unwrap_clk)
    );

    always_ff @(posedge unwrap_clk) begin
        if (cordic_done) begin
            result_unwrapped <= read_tracked ? read_state[79:48]
                              : result_error ? 32'd0 : {{16{cordic_phase[15]}}, cordic_phase};
            result_fd        <= read_tracked ? read_state[15:0] : result_error ? 16'd0 : result_delay;
        end else begin
            result_unwrapped <= result_unwrapped + {{16{phase_step[15]}}, phase_step};
            result_fd        <= result_fd + delay_share;
        end
    end

    // filtered phase
    logic filter_clk;

    clock_gate u_filter_gate (
        .clk_in     (clk),
        .enable     (cordic_done || (update_step[4] && !result_error)),
        .test_enable(test_enable),
        .clk_out    (filter_clk)
    );

    always_ff @(posedge filter_clk) begin
        if (cordic_done) begin
            result_filtered <= read_tracked ? read_state[47:16]
                             : result_error ? 32'd0 : {{16{cordic_phase[15]}}, cordic_phase};
        end else begin
            result_filtered <= result_filtered + filter_share;
        end
    end

endmodule
