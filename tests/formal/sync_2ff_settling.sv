// Synchronizer for the formal check: each bit that changed may settle late
module sync_2ff #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // The solver picks every bit's outcome on every edge; the one-bit
    // instance draws on its own input bit so that it settles independently.
    logic [WIDTH-1:0] settle_late;

    assign settle_late = elastic_buffer_props.settle_late[(WIDTH == 1 ? 4 : 0)+:WIDTH];

    logic [WIDTH-1:0] previous_d;
    logic [WIDTH-1:0] meta;

    always_ff @(posedge clk) begin
        previous_d <= d;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            meta <= '0;
            q    <= '0;
        end else begin
            meta <= (d & ~settle_late) | (previous_d & settle_late);
            q    <= meta;
        end
    end

endmodule
