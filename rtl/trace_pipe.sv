// Two-stage trace bus pipeline, data gated by valid in 64-bit groups
module trace_pipe (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [511:0] trace_in_data,
    input  logic         trace_in_valid,
    output logic [511:0] trace_out_data,
    output logic         trace_out_valid
);

    localparam int GROUPS = 8;
    localparam int GROUP_BITS = 512 / GROUPS;

    logic stage1_valid;

    // Data stages
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic                  stage1_clk;
        logic                  stage2_clk;
        logic [GROUP_BITS-1:0] stage1_word;
        logic [GROUP_BITS-1:0] stage2_word;

        clock_gate u_stage1_gate (
            .clk_in     (clk),
            .enable     (trace_in_valid),
            .test_enable(scan_en),
            .clk_out    (stage1_clk)
        );

        clock_gate u_stage2_gate (
            .clk_in     (clk),
            .enable     (stage1_valid),
            .test_enable(scan_en),
            .clk_out    (stage2_clk)
        );

        always_ff @(posedge stage1_clk) begin
            stage1_word <= trace_in_data[g*GROUP_BITS +: GROUP_BITS];
        end

        always_ff @(posedge stage2_clk) begin
            stage2_word <= stage1_word;
        end

        assign trace_out_data[g*GROUP_BITS +: GROUP_BITS] = stage2_word;
    end

    // Valid stages
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            trace_out_valid <= 1'b0;
        end else begin
            stage1_valid <= trace_in_valid;
            trace_out_valid <= stage1_valid;
        end
    end

endmodule
