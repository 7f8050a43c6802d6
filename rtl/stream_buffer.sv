// Stream buffer: one 256x64 single-port macro holding two symbol halves of one stream.
// Writes come from the router's lane issue registers on odd cycles and reads from the
// scheduler on even cycles, so the macro never sees both at once. The controller keeps
// state, tag, count and largest exponent per half, applies the router's frame commits
// and frees any half whose tag is neither E nor E+1, and every half of a disabled stream, unless
// the scheduler keeps it for a slot. A kept half is freed when the slot that reads it ends. A
// COMPLETE half takes no more writes.
module stream_buffer #(
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         active,
    input  logic [7:0]   expected_tag,
    input  logic [7:0]   expected_next,
    input  logic         expected_valid,
    input  logic [7:0]   run_tag,
    input  logic         keep,
    input  logic         release_read,

    input  logic [3:0]   wr_valid,
    input  logic [15:0]  wr_stream,
    input  logic [31:0]  wr_addr,
    input  logic [255:0] wr_data,

    input  logic         rd_x_valid,
    input  logic [3:0]   rd_x_stream,
    input  logic         rd_r_valid,
    input  logic [3:0]   rd_r_stream,
    input  logic [7:0]   rd_addr,

    input  logic         commit_valid,
    input  logic [3:0]   commit_stream,
    input  logic [7:0]   commit_tag,
    input  logic         commit_ok,
    input  logic [8:0]   commit_count,
    input  logic [3:0]   commit_max_exp,

    output logic [3:0]   half_state,
    output logic [15:0]  half_tag,
    output logic [7:0]   half_max_exp,
    output logic         commit_good,
    output logic         commit_late,
    output logic         commit_overrun,
    output logic         hold_event,

    output logic [63:0]  read_data,
    output logic         read_x,
    output logic         read_r
);

    localparam logic [1:0] FREE     = 2'd0;
    localparam logic [1:0] FILLING  = 2'd1;
    localparam logic [1:0] COMPLETE = 2'd2;
    localparam logic [1:0] ERRORED  = 2'd3;

    localparam logic [3:0] SELF = 4'(INDEX);

    // Write selection
    logic [3:0]  write_hit;
    logic        write_any;
    logic [7:0]  write_addr;
    logic [63:0] write_data;

    always_comb begin
        write_addr = '0;
        write_data = '0;
        for (int lane = 0; lane < 4; lane++) begin
            write_hit[lane] = wr_valid[lane] && (wr_stream[4*lane +: 4] == SELF);
            write_addr = write_addr | ({8{write_hit[lane]}} & wr_addr[8*lane +: 8]);
            write_data = write_data | ({64{write_hit[lane]}} & wr_data[64*lane +: 64]);
        end
        write_any = |write_hit;
    end

    // Read request
    logic read_x_hit;
    logic read_r_hit;

    assign read_x_hit = rd_x_valid && (rd_x_stream == SELF);
    assign read_r_hit = rd_r_valid && (rd_r_stream == SELF);

    // Writes into a COMPLETE half are dropped. They can only come from a frame other than
    // the ones committed, and may already be under a read.
    logic [1:0] state [2];
    logic       write_keep;

    assign write_keep = write_any && (state[write_addr[7]] != COMPLETE);

    // Macro
    logic [63:0] macro_rdata;

    ram_256x64 u_buffer (
        .clk   (clk),
        .enable(write_keep || read_x_hit || read_r_hit),
        .write (write_keep),
        .addr  (write_keep ? write_addr : rd_addr),
        .wdata (write_data),
        .rdata (macro_rdata)
    );

    // Read return, first collection stage
    logic read_x_return;
    logic read_r_return;
    logic data_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_x_return <= 1'b0;
            read_r_return <= 1'b0;
            read_x        <= 1'b0;
            read_r        <= 1'b0;
        end else begin
            read_x_return <= read_x_hit;
            read_r_return <= read_r_hit;
            read_x        <= read_x_return;
            read_r        <= read_r_return;
        end
    end

    clock_gate u_data_gate (
        .clk_in     (clk),
        .enable     (read_x_return || read_r_return),
        .test_enable(scan_en),
        .clk_out    (data_clk)
    );

    always_ff @(posedge data_clk) begin
        read_data <= macro_rdata;
    end

    // Commit check, worked out for both halves so that the tag bit only picks the result
    logic [7:0] tag       [2];
    logic [7:0] count     [2];
    logic [3:0] max_exp   [2];

    logic       commit_mine;
    logic       commit_tag_ok;
    logic [1:0] commit_here;
    logic [1:0] commit_other;
    logic [1:0] commit_apply;
    logic [3:0] commit_max_merged [2];
    logic [8:0] commit_sum        [2];

    assign commit_mine   = commit_valid && active && (commit_stream == SELF);
    assign commit_tag_ok = !expected_valid || (commit_tag == expected_tag) || (commit_tag == expected_next);

    always_comb begin
        for (int half = 0; half < 2; half++) begin
            commit_here[half]       = commit_mine && (commit_tag[0] == half[0]);
            commit_other[half]      = (state[half] != FREE) && (tag[half] != commit_tag);
            commit_apply[half]      = commit_here[half] && commit_tag_ok && !commit_other[half];
            commit_max_merged[half] = (state[half] == FREE || commit_max_exp > max_exp[half])
                                    ? commit_max_exp : max_exp[half];
            commit_sum[half]        = {1'b0, (state[half] == FREE) ? 8'd0 : count[half]} + commit_count;
        end
    end

    // Half state
    logic [1:0] held;
    logic [1:0] stale;
    logic [1:0] released;
    logic [1:0] becomes_holder;

    always_comb begin
        for (int half = 0; half < 2; half++) begin
            held[half]     = keep && (tag[half] == run_tag);
            stale[half]    = expected_valid && (state[half] != FREE)
                          && (tag[half] != expected_tag) && (tag[half] != expected_next) && !held[half];
            released[half] = release_read && (tag[half] == run_tag);
            becomes_holder[half] = commit_apply[half] && !state[half][1] && (!commit_ok || commit_sum[half][8]);
        end
    end

    always_ff @(posedge clk) begin
        for (int half = 0; half < 2; half++) begin
            if (!rst_n || (!active && !held[half]) || stale[half] || released[half]) begin
                state[half]   <= FREE;
                tag[half]     <= '0;
                count[half]   <= '0;
                max_exp[half] <= '0;
            end else if (commit_apply[half]) begin
                if (!commit_ok) begin
                    state[half]   <= ERRORED;
                    tag[half]     <= commit_tag;
                    max_exp[half] <= commit_max_merged[half];
                end else if (!state[half][1]) begin
                    state[half]   <= commit_sum[half][8] ? COMPLETE : FILLING;
                    tag[half]     <= commit_tag;
                    count[half]   <= commit_sum[half][7:0];
                    max_exp[half] <= commit_max_merged[half];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit_good    <= 1'b0;
            commit_late    <= 1'b0;
            commit_overrun <= 1'b0;
            hold_event     <= 1'b0;
        end else begin
            commit_good    <= (|commit_apply) && commit_ok;
            commit_late    <= commit_mine && !commit_tag_ok;
            commit_overrun <= commit_tag_ok && (|(commit_here & commit_other));
            hold_event     <= |becomes_holder;
        end
    end

    assign half_state   = {state[1], state[0]};
    assign half_tag     = {tag[1], tag[0]};
    assign half_max_exp = {max_exp[1], max_exp[0]};

endmodule
