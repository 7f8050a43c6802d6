// Small first-in first-out queue of words, one clock-gated register per entry
module word_queue #(
    parameter int WIDTH = 64,
    parameter int DEPTH = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     push,
    input  logic [WIDTH-1:0]         push_data,
    input  logic                     pop,
    output logic [WIDTH-1:0]         pop_data,
    output logic                     not_empty,
    output logic [$clog2(DEPTH):0]   count
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [WIDTH-1:0]        entry [DEPTH];

    // Entries
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        clock_gate u_gate (
            .clk_in     (clk),
            .enable     (push && write_pointer == POINTER_BITS'(i)),
            .test_enable(scan_en),
            .clk_out    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry[i] <= push_data;
        end
    end

    assign pop_data = entry[read_pointer];
    assign not_empty = count != '0;

    // Pointers and fill level
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + push - pop;
        end
    end

endmodule
