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

    // Scan enable stays low, because an open test enable loads every entry
    // on every write clock and the order check would then fail falsely.
    elastic_buffer #(
        .EB_DEPTH (EB_DEPTH)
    ) dut (
        .scan_en  (1'b0),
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
                in_order: assert (rd_entry[5:0] == expected_sequence);
            end

            // One bit per Gray step
            if (write_stepped) begin
                write_gray_step: assert ((write_change & (write_change - 4'd1)) == 4'd0);
            end
            if (read_stepped) begin
                read_gray_step: assert ((read_change & (read_change - 4'd1)) == 4'd0);
            end

            // Fill within the depth while the reader keeps up
            if (dut.reading) begin
                fill_within_depth: assert (dut.fill <= 4'(EB_DEPTH));
            end
            if (dut.reading && wr_rst_n && rd_rst_n) begin
                occupancy_within_depth: assert (occupancy <= 6'(EB_DEPTH));
            end
            no_overflow: assert (!overflow);
        end
    end

    // Invariants for the induction
    // They are proved with the properties above, and the induction step
    // assumes them in the earlier steps of its window. Stale sync stages and
    // recently written entries need no invariant, because the window is long
    // enough to refill them.
    function automatic logic [3:0] binary_count(input logic [3:0] gray);
        binary_count = {gray[3], gray[3] ^ gray[2], gray[3] ^ gray[2] ^ gray[1], gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};
    endfunction

    logic [3:0] read_index;
    logic [4:0] unread_end;
    logic [4:0] write_index;

    always_comb begin
        read_index = '0;
        for (int entry = 0; entry < EB_DEPTH; entry++) begin
            if (dut.read_select[entry]) begin
                read_index = 4'(entry);
            end
        end
    end

    // Where the next write lands, counted from the read select
    assign unread_end = 5'(read_index) + 5'(occupancy);
    assign write_index = (unread_end >= 5'(EB_DEPTH)) ? unread_end - 5'(EB_DEPTH) : unread_end;

    always_comb begin
        if (!checking) begin
            // Reset sequence of the rx half
            if (write_reset_edges >= 3'd1) begin
                write_reset_sampled: assert (!u_write_reset.assert_stage[0]);
            end
            if (write_reset_edges >= 3'd2) begin
                write_reset_held: assert (!wr_rst_n);
            end
            if (write_reset_edges >= 3'd3) begin
                write_clearing_held: assert (dut.write_clearing && dut.write_resetting);
            end
        end else begin
            // Counters agree with their pointers
            write_count_matches: assert (binary_count(dut.write_pointer) == write_sequence[3:0]);
            read_count_matches: assert (binary_count(dut.read_pointer) == dut.read_count);
            read_count_delivered: assert (dut.read_count == 4'(expected_sequence + 6'(rd_valid)));
            read_select_one_hot: assert (dut.read_select != '0 && (dut.read_select & (dut.read_select - 1'b1)) == '0);

            // Clear and reset flag of the rx half
            if (dut.write_clearing) begin
                clearing_reported: assert (dut.write_resetting);
            end
            if (dut.write_resetting && !dut.write_clearing) begin
                cleared_at_start: assert (write_sequence == '0 && dut.write_address == '0);
            end

            // Both halves agree while the core half reads
            // The occupancy also counts the entry whose pointer is still in
            // the synchronizer, so it reaches 2 where the fill reaches 1.
            if (dut.reading) begin
                occupancy_small: assert (occupancy <= 6'd2);
                write_address_follows: assert (write_index == 5'(dut.write_address));
            end
        end
    end

    // Reads happen
    always_comb begin
        cover (checking && rd_valid && rd_entry[5:0] == 6'd5);
    end

endmodule
