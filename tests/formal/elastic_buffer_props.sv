// Elastic buffer properties across two clocks and a shared reset
module elastic_buffer_props #(
    parameter int EB_DEPTH = 8
) (
    input logic step_clock,
    input logic arst_n,
    input logic       write_edge_wanted,
    input logic [4:0] settle_late
);

    // Clocks: the core clock toggles on every step, the lane clock holds each
    // level for at least three steps, so it runs at most a third as fast.
    logic       wr_clk = 1'b0;
    logic       rd_clk = 1'b0;
    logic [1:0] wr_level_steps = '0;

    always_ff @(posedge step_clock) begin
        rd_clk <= !rd_clk;
        if (wr_level_steps != 2'd3) begin
            wr_level_steps <= wr_level_steps + 2'd1;
        end else if (write_edge_wanted) begin
            wr_clk <= !wr_clk;
            wr_level_steps <= 2'd1;
        end
    end

    // Resets as in the top level
    logic wr_rst_n;
    logic rd_rst_n;

    reset_sync u_write_reset (
        .clk    (wr_clk),
        .arst_n (arst_n),
        .rst_n  (wr_rst_n)
    );

    reset_sync u_read_reset (
        .clk    (rd_clk),
        .arst_n (arst_n),
        .rst_n  (rd_rst_n)
    );

    // Sequence numbers as entries
    logic [5:0]  write_sequence;
    logic [5:0]  expected_sequence;
    logic        rd_valid;
    logic [44:0] rd_entry;
    logic        overflow;
    logic        los;

    // The rx half writes from its second cycle out of reset
    always_ff @(posedge wr_clk) begin
        if (dut.write_clearing) begin
            write_sequence <= '0;
        end else begin
            write_sequence <= write_sequence + 6'd1;
        end
    end

    elastic_buffer #(
        .EB_DEPTH (EB_DEPTH)
    ) dut (
        .wr_clk   (wr_clk),
        .wr_rst_n (wr_rst_n),
        .wr_entry ({39'd0, write_sequence}),
        .rd_clk   (rd_clk),
        .rd_rst_n (rd_rst_n),
        .rd_valid (rd_valid),
        .rd_entry (rd_entry),
        .overflow (overflow),
        .los      (los)
    );

    // Both halves start again after a reset of the rx half
    always_ff @(posedge rd_clk) begin
        if (!rd_rst_n || !dut.reading) begin
            expected_sequence <= '0;
        end else if (rd_valid) begin
            expected_sequence <= expected_sequence + 6'd1;
        end
    end

    // Start from a reset long enough to flush both synchronizers
    logic [2:0] write_reset_edges = '0;
    logic [2:0] read_reset_edges = '0;
    logic       checking;

    always_ff @(posedge wr_clk) begin
        if (!arst_n && !write_reset_edges[2]) begin
            write_reset_edges <= write_reset_edges + 3'd1;
        end
    end

    always_ff @(posedge rd_clk) begin
        if (!arst_n && !read_reset_edges[2]) begin
            read_reset_edges <= read_reset_edges + 3'd1;
        end
    end

    assign checking = write_reset_edges[2] && read_reset_edges[2];

    always_comb begin
        if (!checking) begin
            assume (!arst_n);
        end
    end

    // Pointer steps
    logic [3:0] last_write_pointer;
    logic [3:0] last_read_pointer;
    logic       write_stepped;
    logic       read_stepped;
    logic [3:0] write_change;
    logic [3:0] read_change;

    always_ff @(posedge wr_clk) begin
        last_write_pointer <= dut.write_pointer;
        write_stepped <= !dut.write_clearing;
    end

    always_ff @(posedge rd_clk) begin
        last_read_pointer <= dut.read_pointer;
        read_stepped <= rd_rst_n && dut.reading;
    end

    assign write_change = dut.write_pointer ^ last_write_pointer;
    assign read_change = dut.read_pointer ^ last_read_pointer;

    // Occupancy from the sequence numbers
    logic [5:0] occupancy;

    assign occupancy = write_sequence - expected_sequence - 6'(rd_valid);

    always_comb begin
        if (checking) begin
            // In order, none lost or doubled
            if (rd_valid) begin
                assert (rd_entry[5:0] == expected_sequence);
            end

            // One bit per Gray step
            if (write_stepped) begin
                assert ((write_change & (write_change - 4'd1)) == 4'd0);
            end
            if (read_stepped) begin
                assert ((read_change & (read_change - 4'd1)) == 4'd0);
            end

            // Fill within the depth while the reader keeps up
            if (dut.reading) begin
                assert (dut.fill <= 4'(EB_DEPTH));
            end
            if (dut.reading && wr_rst_n && rd_rst_n) begin
                assert (occupancy <= 6'(EB_DEPTH));
            end
            assert (!overflow);
        end
    end

    // Reads happen
    always_comb begin
        cover (checking && rd_valid && rd_entry[5:0] == 6'd5);
    end

endmodule
