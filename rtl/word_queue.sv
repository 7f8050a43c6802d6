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
    output logic                     not_empty
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   count;
    logic [WIDTH-1:0]        entry [DEPTH];

    // Entries
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry_word;

        clock_gate u_gate (
            .clk_in     (clk),
            .enable     (push && write_pointer == POINTER_BITS'(i)),
            .test_enable(scan_en),
            .clk_out    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_word <= push_data;
        end

        assign entry[i] = entry_word;
    end

    assign pop_data = entry[read_pointer];

    // Pointers and fill level
    logic [POINTER_BITS:0] count_next;

    assign count_next = count + push - pop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            not_empty <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count_next;
            not_empty <= count_next != '0;
        end
    end

endmodule
