// Read collection: AND-OR trees over the stream buffers' read registers, one for the stream
// entry and one for the reference entry, registered after every four inputs.
module read_select #(
    parameter int NUM_STREAMS = 16
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic [NUM_STREAMS*64-1:0] read_data,
    input  logic [NUM_STREAMS-1:0]   read_x,
    input  logic [NUM_STREAMS-1:0]   read_r,
    input  logic                     request_valid,
    input  logic                     request_first,

    output logic                     entry_valid,
    output logic                     entry_first,
    output logic [63:0]              entry_x,
    output logic [63:0]              entry_r
);

    localparam int GROUPS = (NUM_STREAMS + 3) / 4;

    // Request timing, matched to buffer read and two tree levels
    logic [2:0] valid_delay;
    logic [2:0] first_delay;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_delay <= '0;
            first_delay <= '0;
            entry_valid <= 1'b0;
            entry_first <= 1'b0;
        end else begin
            valid_delay <= {valid_delay[1:0], request_valid};
            first_delay <= {first_delay[1:0], request_first};
            entry_valid <= valid_delay[2];
            entry_first <= first_delay[2];
        end
    end

    // First level, four buffers per group
    logic [GROUPS-1:0] group_x_valid;
    logic [GROUPS-1:0] group_r_valid;
    logic [63:0]       group_x [GROUPS];
    logic [63:0]       group_r [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [63:0] or_x;
        logic [63:0] or_r;
        logic        any_x;
        logic        any_r;
        logic        x_clk;
        logic        r_clk;

        always_comb begin
            or_x  = '0;
            or_r  = '0;
            any_x = 1'b0;
            any_r = 1'b0;
            for (int k = 0; k < 4; k++) begin
                if (4 * g + k < NUM_STREAMS) begin
                    or_x  = or_x | ({64{read_x[4*g+k]}} & read_data[64*(4*g+k) +: 64]);
                    or_r  = or_r | ({64{read_r[4*g+k]}} & read_data[64*(4*g+k) +: 64]);
                    any_x = any_x | read_x[4*g+k];
                    any_r = any_r | read_r[4*g+k];
                end
            end
        end

        clock_gate u_x_gate (
            .clk_in     (clk),
            .enable     (any_x),
            .test_enable(scan_en),
            .clk_out    (x_clk)
        );

        clock_gate u_r_gate (
            .clk_in     (clk),
            .enable     (any_r),
            .test_enable(scan_en),
            .clk_out    (r_clk)
        );

        logic [63:0] x_reg;
        logic [63:0] r_reg;

        always_ff @(posedge x_clk) begin
            x_reg <= or_x;
        end

        always_ff @(posedge r_clk) begin
            r_reg <= or_r;
        end

        assign group_x[g] = x_reg;
        assign group_r[g] = r_reg;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                group_x_valid[g] <= 1'b0;
                group_r_valid[g] <= 1'b0;
            end else begin
                group_x_valid[g] <= any_x;
                group_r_valid[g] <= any_r;
            end
        end
    end

    // Second level
    logic [63:0] tree_x;
    logic [63:0] tree_r;
    logic        out_x_clk;
    logic        out_r_clk;

    always_comb begin
        tree_x = '0;
        tree_r = '0;
        for (int g = 0; g < GROUPS; g++) begin
            tree_x = tree_x | ({64{group_x_valid[g]}} & group_x[g]);
            tree_r = tree_r | ({64{group_r_valid[g]}} & group_r[g]);
        end
    end

    clock_gate u_out_x_gate (
        .clk_in     (clk),
        .enable     (|group_x_valid),
        .test_enable(scan_en),
        .clk_out    (out_x_clk)
    );

    clock_gate u_out_r_gate (
        .clk_in     (clk),
        .enable     (|group_r_valid),
        .test_enable(scan_en),
        .clk_out    (out_r_clk)
    );

    always_ff @(posedge out_x_clk) begin
        entry_x <= tree_x;
    end

    always_ff @(posedge out_r_clk) begin
        entry_r <= tree_r;
    end

endmodule
