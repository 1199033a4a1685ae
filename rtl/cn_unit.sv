// We run the check node of two interleaved rows: a forward and a backward recursion, and two
// merge arrays that pair stored vectors of one recursion with live vectors of the other. All
// timing follows the slot and phase from row_ctrl, with the backward side two cycles behind.
// A recursion result lands in its live register two cycles after it issues, the first half
// of each recursion goes to the F and B stores, and slots 0 and 35 use the identity vector.
// Merged entries leave as two candidates each, and the sorter takes the smaller.
module cn_unit
    import ldpc_engine_pkg::*;
(
    input  logic         clk,
    input  logic         merge_clk,
    // free clock and the enable of clk's gate, for the operand gates
    input  logic         free_clk,
    input  logic         datapath_enable,
    input  logic         rst,
    input  logic         test_enable,

    // schedule
    input  logic         slot_active,
    input  logic [5:0]   slot,
    input  logic [2:0]   phase,
    input  logic         recursion_init,

    // feed vectors, loaded at the end of the cycle
    input  logic         feed_load,
    input  logic         feed_forward,
    input  logic [127:0] feed_vector,

    // merged entries for the sorter
    output logic         right_valid,
    output logic [1:0]   right_group,
    output logic [63:0]  right_candidates,
    output logic         left_valid,
    output logic [1:0]   left_group,
    output logic [63:0]  left_candidates,

    output logic         merge_clock_enable
);

    function automatic logic [127:0] group_rotate(input logic [127:0] vector, input logic [1:0] group);
        logic [127:0] rotated;
        for (int entry = 0; entry < 16; entry++) begin
            rotated[8*entry +: 8] = vector[8*(entry ^ int'({group, 2'b00})) +: 8];
        end
        return rotated;
    endfunction

    // Control of one issue, carried along the array pipelines.
    typedef struct packed {
        logic       recursion;
        logic       merge;
        logic       row;
        logic [1:0] group;
        logic       stored;
        logic [4:0] index;
    } issue_t;

    // backward timing, two cycles behind
    logic       backward_active;
    logic [5:0] backward_slot;
    logic [2:0] backward_phase;
    logic       delayed_active;
    logic [5:0] delayed_slot;
    logic [2:0] delayed_phase;

    always_ff @(posedge clk) begin
        if (rst) begin
            delayed_active <= 1'b0;
            backward_active <= 1'b0;
        end else begin
            delayed_active <= slot_active;
            backward_active <= delayed_active;
        end
    end

    always_ff @(posedge clk) begin
        delayed_slot <= slot;
        delayed_phase <= phase;
        backward_slot <= delayed_slot;
        backward_phase <= delayed_phase;
    end

    // issues of this cycle
    issue_t forward_issue;
    issue_t backward_issue;

    assign forward_issue.recursion = slot_active && slot < 6'(LAST_SLOT);
    assign forward_issue.merge = slot_active && slot >= 6'(FIRST_MERGE_SLOT);
    assign forward_issue.row = phase[2];
    assign forward_issue.group = phase[1:0];
    assign forward_issue.stored = slot <= 6'(LAST_STORED_SLOT);
    assign forward_issue.index = slot[4:0];

    assign backward_issue.recursion = backward_active && backward_slot < 6'(LAST_SLOT);
    assign backward_issue.merge = backward_active && backward_slot >= 6'(FIRST_MERGE_SLOT);
    assign backward_issue.row = backward_phase[2];
    assign backward_issue.group = backward_phase[1:0];
    assign backward_issue.stored = backward_slot <= 6'(LAST_STORED_SLOT);
    assign backward_issue.index = backward_slot[4:0];

    issue_t [3:1] forward_pipe;
    issue_t [3:1] backward_pipe;

    always_ff @(posedge clk) begin
        if (rst) begin
            forward_pipe <= '0;
            backward_pipe <= '0;
        end else begin
            forward_pipe <= {forward_pipe[2:1], forward_issue};
            backward_pipe <= {backward_pipe[2:1], backward_issue};
        end
    end

    // live recursion vectors, rows A and B
    logic [127:0] forward_a;
    logic [127:0] forward_b;
    logic [127:0] backward_a;
    logic [127:0] backward_b;
    logic [63:0]  forward_candidates;
    logic [63:0]  backward_candidates;
    logic [31:0]  forward_landing;
    logic [31:0]  backward_landing;

    // last minimum of each lane
    always_comb begin
        for (int lane = 0; lane < ENTRIES_PER_CYCLE; lane++) begin
            forward_landing[8*lane +: 8] = (forward_candidates[16*lane+8 +: 8] < forward_candidates[16*lane +: 8])
                                         ? forward_candidates[16*lane+8 +: 8] : forward_candidates[16*lane +: 8];
            backward_landing[8*lane +: 8] = (backward_candidates[16*lane+8 +: 8] < backward_candidates[16*lane +: 8])
                                          ? backward_candidates[16*lane+8 +: 8] : backward_candidates[16*lane +: 8];
        end
    end

    logic forward_identity_a;
    logic forward_identity_b;
    logic backward_identity_a;
    logic backward_identity_b;

    assign forward_identity_a = recursion_init || (slot_active && slot == 6'(LAST_SLOT) && phase == 3'd3);
    assign forward_identity_b = recursion_init || (slot_active && slot == 6'(LAST_SLOT) && phase == 3'd7);
    assign backward_identity_a = recursion_init || (backward_active && backward_slot == 6'(LAST_SLOT) && backward_phase == 3'd3);
    assign backward_identity_b = recursion_init || (backward_active && backward_slot == 6'(LAST_SLOT) && backward_phase == 3'd7);

    // Each group lands through a fixed slice. Yosys turns a variable-base slice on the left
    // into a shift by a negative amount, and Verilator evaluates that shift wrongly when it
    // simulates the elaborated netlist.
    always_ff @(posedge clk) begin
        for (int group = 0; group < 4; group++) begin
            if (forward_identity_a) begin
                forward_a[32*group +: 32] <= IDENTITY_VECTOR[32*group +: 32];
            end else if (forward_pipe[2].recursion && !forward_pipe[2].row && forward_pipe[2].group == 2'(group)) begin
                forward_a[32*group +: 32] <= forward_landing;
            end
            if (forward_identity_b) begin
                forward_b[32*group +: 32] <= IDENTITY_VECTOR[32*group +: 32];
            end else if (forward_pipe[2].recursion && forward_pipe[2].row && forward_pipe[2].group == 2'(group)) begin
                forward_b[32*group +: 32] <= forward_landing;
            end
            if (backward_identity_a) begin
                backward_a[32*group +: 32] <= IDENTITY_VECTOR[32*group +: 32];
            end else if (backward_pipe[2].recursion && !backward_pipe[2].row && backward_pipe[2].group == 2'(group)) begin
                backward_a[32*group +: 32] <= backward_landing;
            end
            if (backward_identity_b) begin
                backward_b[32*group +: 32] <= IDENTITY_VECTOR[32*group +: 32];
            end else if (backward_pipe[2].recursion && backward_pipe[2].row && backward_pipe[2].group == 2'(group)) begin
                backward_b[32*group +: 32] <= backward_landing;
            end
        end
    end

    // feed operands
    logic [127:0] forward_feed;
    logic [127:0] backward_feed;

    logic forward_feed_clk;
    logic backward_feed_clk;

    // The operand gates take the free clock with the enable of clk's gate ANDed into their own,
    // which keeps a second gate off the operands' clock path. Both gates latch their enables while
    // the clock is low and share the test enable, so the operands are clocked on the same edges.
    clk_gate u_forward_feed_gate (
        .clk         (free_clk),
        .enable      (datapath_enable && (rst || (feed_load && feed_forward))),
        .test_enable (test_enable),
        .gated_clk   (forward_feed_clk)
    );

    clk_gate u_backward_feed_gate (
        .clk         (free_clk),
        .enable      (datapath_enable && (rst || (feed_load && !feed_forward))),
        .test_enable (test_enable),
        .gated_clk   (backward_feed_clk)
    );

    always_ff @(posedge forward_feed_clk) begin
        forward_feed <= feed_vector;
    end

    always_ff @(posedge backward_feed_clk) begin
        backward_feed <= feed_vector;
    end

    // F and B stores: first half of each recursion, {row, index, word}
    logic        forward_store_write;
    logic [6:0]  forward_store_write_address;
    logic [63:0] forward_store_write_data;
    logic        forward_store_read;
    logic [6:0]  forward_store_read_address;
    logic [63:0] forward_store_data;
    logic        backward_store_write;
    logic [6:0]  backward_store_write_address;
    logic [63:0] backward_store_write_data;
    logic        backward_store_read;
    logic [6:0]  backward_store_read_address;
    logic [63:0] backward_store_data;

    assign forward_store_write = forward_pipe[3].recursion && forward_pipe[3].stored && forward_pipe[3].group[0];
    assign forward_store_write_address = {forward_pipe[3].row, forward_pipe[3].index, forward_pipe[3].group[1]};
    assign forward_store_write_data = forward_pipe[3].row ? forward_b[64*forward_pipe[3].group[1] +: 64]
                                                          : forward_a[64*forward_pipe[3].group[1] +: 64];

    assign backward_store_write = backward_pipe[3].recursion && backward_pipe[3].stored && backward_pipe[3].group[0];
    assign backward_store_write_address = {backward_pipe[3].row, backward_pipe[3].index, backward_pipe[3].group[1]};
    assign backward_store_write_data = backward_pipe[3].row ? backward_b[64*backward_pipe[3].group[1] +: 64]
                                                            : backward_a[64*backward_pipe[3].group[1] +: 64];

    // Merge operands are read in the slot before their use, two words each. Row A of slot s+1
    // and row B of slot s read the vector that the other recursion wrote in slot 34 - s.
    logic next_slot_merges;
    logic this_slot_merges;

    assign next_slot_merges = slot_active && slot >= 6'(FIRST_MERGE_SLOT - 1) && slot < 6'(LAST_SLOT - 1);
    assign this_slot_merges = slot_active && slot >= 6'(FIRST_MERGE_SLOT) && slot < 6'(LAST_SLOT);

    always_comb begin
        forward_store_read = 1'b0;
        forward_store_read_address = {1'b0, 5'(6'd33 - slot), phase == 3'd6};
        if (next_slot_merges && (phase == 3'd5 || phase == 3'd6)) begin
            forward_store_read = 1'b1;
        end
        if (this_slot_merges && (phase == 3'd1 || phase == 3'd2)) begin
            forward_store_read = 1'b1;
            forward_store_read_address = {1'b1, 5'(6'd34 - slot), phase == 3'd2};
        end
    end

    always_comb begin
        backward_store_read = 1'b0;
        backward_store_read_address = {1'b0, 5'(6'd33 - slot), phase == 3'd4};
        if (next_slot_merges && (phase == 3'd3 || phase == 3'd4)) begin
            backward_store_read = 1'b1;
        end
        if (next_slot_merges && phase == 3'd7) begin
            backward_store_read = 1'b1;
            backward_store_read_address = {1'b1, 5'(6'd33 - slot), 1'b0};
        end
        if (this_slot_merges && phase == 3'd0) begin
            backward_store_read = 1'b1;
            backward_store_read_address = {1'b1, 5'(6'd34 - slot), 1'b1};
        end
    end

    rf_128x64 u_forward_store (
        .clk   (clk),
        .rst   (rst),
        .write (forward_store_write),
        .waddr (forward_store_write_address),
        .wdata (forward_store_write_data),
        .read  (forward_store_read),
        .raddr (forward_store_read_address),
        .rdata (forward_store_data)
    );

    rf_128x64 u_backward_store (
        .clk   (clk),
        .rst   (rst),
        .write (backward_store_write),
        .waddr (backward_store_write_address),
        .wdata (backward_store_write_data),
        .read  (backward_store_read),
        .raddr (backward_store_read_address),
        .rdata (backward_store_data)
    );

    // merge operands: stored vector, or the identity for the end messages of slot 35
    logic [63:0]  forward_store_low;
    logic [63:0]  backward_store_low;
    logic [127:0] right_operand;
    logic [127:0] left_operand;
    logic         right_operand_load;
    logic         right_operand_identity;
    logic         left_operand_load;

    always_ff @(posedge clk) begin
        forward_store_low <= forward_store_data;
        backward_store_low <= backward_store_data;
    end

    assign right_operand_load = (slot_active && phase == 3'd7 && slot >= 6'(FIRST_MERGE_SLOT - 1) && slot < 6'(LAST_SLOT))
                             || (slot_active && phase == 3'd3 && slot >= 6'(FIRST_MERGE_SLOT));
    assign right_operand_identity = (phase == 3'd7) ? (slot == 6'(LAST_SLOT - 1)) : (slot == 6'(LAST_SLOT));
    assign left_operand_load = slot_active && (phase == 3'd1 || phase == 3'd5) && slot >= 6'(FIRST_MERGE_SLOT);

    logic right_operand_clk;
    logic left_operand_clk;

    clk_gate u_right_operand_gate (
        .clk         (free_clk),
        .enable      (datapath_enable && (rst || right_operand_load)),
        .test_enable (test_enable),
        .gated_clk   (right_operand_clk)
    );

    clk_gate u_left_operand_gate (
        .clk         (free_clk),
        .enable      (datapath_enable && (rst || left_operand_load)),
        .test_enable (test_enable),
        .gated_clk   (left_operand_clk)
    );

    always_ff @(posedge right_operand_clk) begin
        right_operand <= right_operand_identity ? IDENTITY_VECTOR : {backward_store_data, backward_store_low};
    end

    always_ff @(posedge left_operand_clk) begin
        left_operand <= (slot == 6'(LAST_SLOT)) ? IDENTITY_VECTOR : {forward_store_data, forward_store_low};
    end

    // The live vector of the next cycle's row, rotated for its output group, is registered
    // ahead of the arrays. The forward side shares it with the right merge, the backward
    // side with the left merge.
    logic [2:0]   forward_next_phase;
    logic [127:0] forward_rotated;
    logic [127:0] backward_rotated;

    assign forward_next_phase = phase + 3'd1;

    always_ff @(posedge clk) begin
        forward_rotated <= group_rotate(forward_next_phase[2] ? forward_b : forward_a, forward_next_phase[1:0]);
        backward_rotated <= group_rotate(delayed_phase[2] ? backward_b : backward_a, delayed_phase[1:0]);
    end

    minmax_array #(
        .LANES (ENTRIES_PER_CYCLE)
    ) u_forward (
        .clk        (clk),
        .x          (forward_rotated),
        .y          (forward_feed),
        .candidates (forward_candidates)
    );

    minmax_array #(
        .LANES (ENTRIES_PER_CYCLE)
    ) u_backward (
        .clk        (clk),
        .x          (backward_rotated),
        .y          (backward_feed),
        .candidates (backward_candidates)
    );

    minmax_array #(
        .LANES (ENTRIES_PER_CYCLE)
    ) u_right (
        .clk        (merge_clk),
        .x          (forward_rotated),
        .y          (right_operand),
        .candidates (right_candidates)
    );

    minmax_array #(
        .LANES (ENTRIES_PER_CYCLE)
    ) u_left (
        .clk        (merge_clk),
        .x          (backward_rotated),
        .y          (left_operand),
        .candidates (left_candidates)
    );

    assign right_valid = forward_pipe[2].merge;
    assign right_group = forward_pipe[2].group;
    assign left_valid = backward_pipe[2].merge;
    assign left_group = backward_pipe[2].group;

    // Merge arrays run only in slots 18 to 35. Their clock opens a slot early and stays
    // open for the two cycles after the last issue.
    always_ff @(posedge clk) begin
        if (rst) begin
            merge_clock_enable <= 1'b0;
        end else begin
            merge_clock_enable <= (slot_active && slot >= 6'(FIRST_MERGE_SLOT - 1)) || forward_issue.merge || backward_issue.merge;
        end
    end

    // recursion bound: the last group of a step lands at most three cycles after it issues,
    // and a row never issues while a result of its previous step is still in flight
    logic [1:0] forward_pending;
    logic [1:0] backward_pending;
    logic [1:0][2:0] forward_age;
    logic [1:0][2:0] backward_age;

    always_ff @(posedge clk) begin
        if (rst) begin
            forward_pending <= 2'b00;
            backward_pending <= 2'b00;
        end else begin
            for (int row = 0; row < 2; row++) begin
                if (forward_issue.recursion && forward_issue.row == 1'(row) && forward_issue.group == 2'd3) begin
                    forward_pending[row] <= 1'b1;
                end else if (forward_pipe[2].recursion && forward_pipe[2].row == 1'(row) && forward_pipe[2].group == 2'd3) begin
                    forward_pending[row] <= 1'b0;
                end
                if (backward_issue.recursion && backward_issue.row == 1'(row) && backward_issue.group == 2'd3) begin
                    backward_pending[row] <= 1'b1;
                end else if (backward_pipe[2].recursion && backward_pipe[2].row == 1'(row) && backward_pipe[2].group == 2'd3) begin
                    backward_pending[row] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int row = 0; row < 2; row++) begin
            forward_age[row] <= forward_pending[row] ? forward_age[row] + 3'd1 : 3'd1;
            backward_age[row] <= backward_pending[row] ? backward_age[row] + 3'd1 : 3'd1;
        end
    end

`ifndef SYNTHESIS
    // The checks wait for the first reset, since a gate-level run starts from random flop states.
    bit reset_seen = 1'b0;
    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    for (genvar row = 0; row < 2; row++) begin : g_bound
        assert property (@(posedge clk) disable iff (rst || !reset_seen) !forward_pending[row] || forward_age[row] <= 3'd3);
        assert property (@(posedge clk) disable iff (rst || !reset_seen) !backward_pending[row] || backward_age[row] <= 3'd3);
        assert property (@(posedge clk) disable iff (rst || !reset_seen)
            !(forward_issue.recursion && forward_issue.row == 1'(row)) || !forward_pending[row]);
        assert property (@(posedge clk) disable iff (rst || !reset_seen)
            !(backward_issue.recursion && backward_issue.row == 1'(row)) || !backward_pending[row]);
    end
`endif

endmodule
