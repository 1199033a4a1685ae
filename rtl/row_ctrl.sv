// We sequence a codeword through the engine: load at one symbol a cycle, iterations of
// 48 row pairs in windows of 8 cycles, the parity decision, and the unload of 72 beats.
// The unload reads the five posterior banks side by side, each through its own block columns,
// and each bank keeps one column's hard decisions until both of its beats have left.
// In every window the four feed reads for the next slot go out on odd cycles, and write-backs
// take the even ones, so the banks never see two requests at once. Before the first pair of a
// new layer we hold for the slots that the fixed schedule needs, so that no read of a symbol
// comes before the previous layer's write of it.
module row_ctrl
    import ldpc_code_pkg::*;
    import ldpc_engine_pkg::*;
#(
    parameter int MIN_LAYER_GAP = 0
) (
    input  logic                   clk,
    // free clock and scan enable for the unload buffers' own gates
    input  logic                   free_clk,
    input  logic                   test_enable,
    input  logic                   rst,

    // registered engine inputs
    input  logic                   llr_valid,
    input  logic [7:0]             llr_tag,
    input  logic                   llr_last,
    input  logic [5:0]             cfg_iter_cap,
    input  logic                   out_ready,

    // load
    output logic                   load_valid,
    output logic [SYMBOL_BITS-1:0] load_symbol,
    output logic                   parity_clear,

    // bank reads
    output logic                   read_valid,
    output logic                   read_forward,
    output logic                   read_second,
    output logic [SYMBOL_BITS-1:0] read_symbol,
    output logic [1:0]             read_layer,
    output logic [3:0]             read_exponent,

    // check-node schedule
    output logic                   slot_active,
    output logic [5:0]             slot,
    output logic [2:0]             phase,
    output logic                   recursion_init,
    output logic                   decode_active,

    // unload reads, and the hard decisions that return five cycles later
    output logic [BANKS-1:0]       unload_request,
    output logic [BANKS*8-1:0]     unload_address,
    input  logic [BANKS*4-1:0]     unload_decisions,

    // returns
    input  logic                   datapath_busy,
    input  logic                   parity_busy,
    input  logic                   parity_satisfied,

    // engine outputs
    output logic                   out_valid,
    output logic [63:0]            out_data,
    output logic [7:0]             out_tag,
    output logic [7:0]             out_status,
    output logic                   out_last,
    output logic                   stat_idle,
    output logic                   stat_done,
    output logic                   stat_fail,
    output logic                   stat_stall
);

    localparam int BEATS = SYMBOLS / 16;

    localparam int GAP_AFTER_LAYER_0 = (layer_change_gap(0, 1) > MIN_LAYER_GAP) ? layer_change_gap(0, 1) : MIN_LAYER_GAP;
    localparam int GAP_AFTER_LAYER_1 = (layer_change_gap(1, 2) > MIN_LAYER_GAP) ? layer_change_gap(1, 2) : MIN_LAYER_GAP;

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        LOAD_END,
        DECODE,
        DRAIN,
        REPORT,
        UNLOAD
    } state_t;

    typedef enum logic [1:0] {
        WINDOW_LEAD,
        WINDOW_SLOT,
        WINDOW_GAP
    } window_t;

    state_t     state;
    logic       schedule_hold;
    logic [7:0] tag;
    logic [5:0] cap;
    logic [5:0] iteration;
    logic       framing_error;
    logic       converged;

    // slots of hold after the last pair of a layer
    function automatic logic [1:0] gap_after(input logic [1:0] layer, input logic [3:0] pair);
        if (pair != 4'(PAIRS_PER_LAYER - 1)) begin
            return 2'd0;
        end
        return (layer == 2'd0) ? 2'(GAP_AFTER_LAYER_0) : 2'(GAP_AFTER_LAYER_1);
    endfunction

    function automatic logic last_pair(input logic [1:0] layer, input logic [3:0] pair);
        return layer == 2'(LAYERS - 1) && pair == 4'(PAIRS_PER_LAYER - 1);
    endfunction

    // codeword load
    logic [10:0] load_index;
    logic        load_past_end;
    logic        load_start;
    logic        load_take;

    assign load_start = state == IDLE && llr_valid;
    assign load_take = load_start || (state == LOAD && llr_valid && !load_past_end);

    assign load_valid = load_take;
    assign load_symbol = load_start ? '0 : load_index;
    assign parity_clear = load_start;

    always_ff @(posedge clk) begin
        if (load_start) begin
            load_index <= 11'd1;
            load_past_end <= 1'b0;
        end else if (state == LOAD && llr_valid && !load_past_end) begin
            load_index <= load_index + 11'd1;
            load_past_end <= load_index == 11'(SYMBOLS - 1);
        end
    end

    // window sequence of a decode
    window_t    window;
    logic [1:0] layer;
    logic [3:0] pair;
    logic [1:0] gap_left;
    logic       window_end;
    logic       decode_start;
    logic       iteration_end;
    logic       decode_end;

    window_t    next_window;
    logic [5:0] next_slot;
    logic [1:0] next_layer;
    logic [3:0] next_pair;
    logic [1:0] next_gap_left;
    logic       next_hold;

    assign window_end = state == DECODE && phase == 3'd7;
    assign iteration_end = window_end && window == WINDOW_SLOT && slot == 6'(LAST_SLOT) && last_pair(layer, pair);

    // Reads of a window serve the next slot: the first slot of its own pair after a lead,
    // the next slot of the pair, or, from slot 35, the first slot of the following pair
    // when no hold comes between.
    logic       target_valid;
    logic [1:0] target_layer;
    logic [3:0] target_pair;
    logic [5:0] target_slot;

    logic       next_target_valid;
    logic [1:0] next_target_layer;
    logic [3:0] next_target_pair;
    logic [5:0] next_target_slot;
    logic [1:0] following_layer;
    logic [3:0] following_pair;
    logic [5:0] following_slot;

    // slot of the next window, and the slot after it
    always_comb begin
        next_slot = (window == WINDOW_SLOT && slot != 6'(LAST_SLOT)) ? slot + 6'd1 : 6'd0;
        next_pair = pair;
        next_layer = layer;
        if (window == WINDOW_SLOT && slot == 6'(LAST_SLOT)) begin
            next_pair = pair + 4'd1;
            if (pair == 4'(PAIRS_PER_LAYER - 1)) begin
                next_layer = layer + 2'd1;
            end
        end
        following_layer = next_layer;
        following_pair = next_pair;
        following_slot = next_slot + 6'd1;
        if (next_slot == 6'(LAST_SLOT)) begin
            following_slot = 6'd0;
            following_pair = next_pair + 4'd1;
            if (next_pair == 4'(PAIRS_PER_LAYER - 1)) begin
                following_layer = next_layer + 2'd1;
            end
        end
    end

    if (GAP_AFTER_LAYER_0 == 0 && GAP_AFTER_LAYER_1 == 0) begin : g_no_hold

        // The schedule itself keeps every read of a new layer behind the old layer's write.
        always_comb begin
            next_window = WINDOW_SLOT;
            next_gap_left = gap_left;
            next_hold = 1'b0;
            next_target_valid = next_slot != 6'(LAST_SLOT) || !last_pair(next_layer, next_pair);
            next_target_layer = following_layer;
            next_target_pair = following_pair;
            next_target_slot = following_slot;
        end

    end else begin : g_hold

        // hold windows after the last pair of a layer, the last one a lead that reads
        always_comb begin
            next_window = window;
            next_gap_left = gap_left;
            next_hold = schedule_hold;
            case (window)
                WINDOW_LEAD: begin
                    next_window = WINDOW_SLOT;
                    next_hold = 1'b0;
                end
                WINDOW_SLOT: begin
                    if (slot == 6'(LAST_SLOT)) begin
                        case (gap_after(layer, pair))
                            2'd0: next_window = WINDOW_SLOT;
                            2'd1: next_window = WINDOW_LEAD;
                            default: next_window = WINDOW_GAP;
                        endcase
                        next_gap_left = gap_after(layer, pair) - 2'd1;
                        next_hold = gap_after(layer, pair) != 2'd0;
                    end
                end
                default: begin
                    if (gap_left == 2'd1) begin
                        next_window = WINDOW_LEAD;
                    end
                    next_gap_left = gap_left - 2'd1;
                end
            endcase
            next_target_valid = 1'b1;
            next_target_layer = following_layer;
            next_target_pair = following_pair;
            next_target_slot = following_slot;
            if (next_window == WINDOW_LEAD) begin
                next_target_layer = next_layer;
                next_target_pair = next_pair;
                next_target_slot = 6'd0;
            end else if (next_window == WINDOW_GAP) begin
                next_target_valid = 1'b0;
            end else if (next_slot == 6'(LAST_SLOT)) begin
                next_target_valid = !last_pair(next_layer, next_pair) && gap_after(next_layer, next_pair) == 2'd0;
            end
        end

    end

    assign decode_start = state == LOAD_END && !datapath_busy && !parity_busy && !framing_error;
    assign decode_end = state == DRAIN && !datapath_busy && !parity_busy
                     && (parity_satisfied || iteration == cap);

    logic iteration_restart;

    assign iteration_restart = state == DRAIN && !datapath_busy && !parity_busy && !decode_end;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_active <= 1'b0;
            schedule_hold <= 1'b0;
            target_valid <= 1'b0;
        end else if (decode_start || iteration_restart) begin
            slot_active <= 1'b0;
            schedule_hold <= 1'b0;
            target_valid <= 1'b1;
        end else if (iteration_end) begin
            slot_active <= 1'b0;
            schedule_hold <= 1'b0;
            target_valid <= 1'b0;
        end else if (window_end) begin
            slot_active <= next_window == WINDOW_SLOT;
            schedule_hold <= next_hold;
            target_valid <= next_target_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (decode_start || iteration_restart) begin
            window <= WINDOW_LEAD;
            phase <= 3'd0;
            layer <= 2'd0;
            pair <= 4'd0;
            target_layer <= 2'd0;
            target_pair <= 4'd0;
            target_slot <= 6'd0;
        end else if (state == DECODE) begin
            phase <= phase + 3'd1;
            if (window_end) begin
                window <= next_window;
                slot <= next_slot;
                layer <= next_layer;
                pair <= next_pair;
                gap_left <= next_gap_left;
                target_layer <= next_target_layer;
                target_pair <= next_target_pair;
                target_slot <= next_target_slot;
            end
        end
    end

    // Table entries of a window's two block columns, looked up as the window begins, so that
    // the reads themselves only add the row.
    logic [1:0] lookup_layer;
    logic [5:0] lookup_slot;
    logic [4:0] forward_shift;
    logic [4:0] backward_shift;
    logic [3:0] forward_exponent;
    logic [3:0] backward_exponent;

    assign lookup_layer = (decode_start || iteration_restart) ? 2'd0 : next_target_layer;
    assign lookup_slot = (decode_start || iteration_restart) ? 6'd0 : next_target_slot;

    always_ff @(posedge clk) begin
        if (decode_start || iteration_restart || window_end) begin
            forward_shift <= shift_of(int'(lookup_layer), int'(lookup_slot));
            backward_shift <= shift_of(int'(lookup_layer), int'(6'(LAST_SLOT) - lookup_slot));
            forward_exponent <= exponent_of(int'(lookup_layer), int'(lookup_slot));
            backward_exponent <= exponent_of(int'(lookup_layer), int'(6'(LAST_SLOT) - lookup_slot));
        end
    end

    // feed reads on phases 0, 2, 4 and 6, on the bus one cycle later:
    // forward A, backward A, forward B, backward B
    logic       feed_read;
    logic       feed_forward;
    logic [5:0] feed_column;
    logic [4:0] feed_row;
    logic [4:0] feed_offset;
    logic [5:0] feed_exponent_sum;

    assign feed_read = state == DECODE && target_valid && !phase[0];
    assign feed_forward = !phase[1];
    assign feed_column = feed_forward ? target_slot : 6'(LAST_SLOT) - target_slot;
    assign feed_row = {target_pair, phase[2]};
    assign feed_offset = feed_row + (feed_forward ? forward_shift : backward_shift);
    assign feed_exponent_sum = {2'b00, feed_forward ? forward_exponent : backward_exponent} + {1'b0, feed_row};

    // unload beats as the port takes them
    logic beat_taken;
    logic last_taken;

    assign read_valid = feed_read;
    assign read_forward = feed_forward;
    assign read_second = target_slot >= 6'(FIRST_MERGE_SLOT);
    assign read_symbol = {feed_column, feed_offset};
    assign read_layer = target_layer;
    assign read_exponent = 4'(feed_exponent_sum % 6'd15);

    // codeword sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            recursion_init <= 1'b0;
            decode_active <= 1'b0;
            stat_done <= 1'b0;
            stat_fail <= 1'b0;
            stat_idle <= 1'b1;
        end else begin
            recursion_init <= 1'b0;
            stat_done <= 1'b0;
            stat_fail <= 1'b0;
            case (state)
                IDLE: begin
                    if (llr_valid && llr_last) begin
                        state <= LOAD_END;
                    end else if (llr_valid) begin
                        state <= LOAD;
                    end
                    if (llr_valid) begin
                        stat_idle <= 1'b0;
                    end
                end
                LOAD: begin
                    if (llr_valid && llr_last) begin
                        state <= LOAD_END;
                    end
                end
                LOAD_END: begin
                    if (!datapath_busy && !parity_busy) begin
                        if (framing_error) begin
                            state <= REPORT;
                        end else begin
                            state <= DECODE;
                            recursion_init <= 1'b1;
                            decode_active <= 1'b1;
                        end
                    end
                end
                DECODE: begin
                    if (iteration_end) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (decode_end) begin
                        state <= REPORT;
                        decode_active <= 1'b0;
                    end else if (iteration_restart) begin
                        state <= DECODE;
                    end
                end
                REPORT: begin
                    state <= UNLOAD;
                    stat_done <= 1'b1;
                    stat_fail <= !converged;
                end
                default: begin
                    if (beat_taken && last_taken) begin
                        state <= IDLE;
                        stat_idle <= 1'b1;
                    end
                end
            endcase
        end
    end

    // settings and result
    always_ff @(posedge clk) begin
        if (load_start) begin
            tag <= llr_tag;
            cap <= (cfg_iter_cap == 6'd0) ? 6'd1 : cfg_iter_cap;
            framing_error <= llr_last;
            converged <= 1'b0;
        end else if (state == LOAD && llr_valid && llr_last) begin
            framing_error <= load_index != 11'(SYMBOLS - 1);
        end
        if (decode_start) begin
            iteration <= 6'd1;
        end else if (iteration_restart) begin
            iteration <= iteration + 6'd1;
        end
        if (decode_end) begin
            converged <= parity_satisfied;
        end
    end

    // Unload. Bank b reads block columns b, b + 5 and so on, one symbol a cycle, and shifts the
    // hard decisions into the half of its buffer that the symbol's beat uses. A half is read
    // again only after its beat has been loaded into the port register, and the beats leave in
    // symbol order, so a bank that runs ahead waits for the others.
    localparam int DECISION_LATENCY = 5;

    logic [DECISION_LATENCY-1:0][BANKS-1:0] arrive_pipe;
    logic [BANKS-1:0]       arrive;
    logic [BANKS*2-1:0]     half_full;
    logic [BANKS*128-1:0]   bank_words;

    logic [2:0]  beat_bank;
    logic        beat_half;
    logic [6:0]  beats_loaded;
    logic        beat_load;

    assign arrive = arrive_pipe[DECISION_LATENCY-1];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_unload_bank
        localparam logic [2:0] LAST_GROUP = 3'((COLUMNS - 1 - bank) / BANKS);

        logic [2:0]  read_group;
        logic [4:0]  read_offset;
        logic        read_done;
        logic [1:0]  half_free;
        logic [4:0]  arrive_offset;
        logic [63:0] low_word;
        logic [63:0] high_word;
        logic        beat_leaves;

        assign unload_request[bank] = state == UNLOAD && !framing_error && !read_done
                                   && (read_offset[3:0] != 4'd0 || half_free[read_offset[4]]);
        assign unload_address[8*bank +: 8] = {read_group, read_offset};
        assign bank_words[128*bank +: 128] = {high_word, low_word};
        assign beat_leaves = beat_load && !framing_error && beat_bank == 3'(bank);

        always_ff @(posedge clk) begin
            if (state == REPORT) begin
                read_group <= 3'd0;
                read_offset <= 5'd0;
                read_done <= 1'b0;
                half_free <= 2'b11;
                half_full[2*bank +: 2] <= 2'b00;
                arrive_offset <= 5'd0;
            end else begin
                if (unload_request[bank]) begin
                    read_offset <= read_offset + 5'd1;
                    if (read_offset == 5'd31) begin
                        read_group <= read_group + 3'd1;
                        read_done <= read_group == LAST_GROUP;
                    end
                end
                if (arrive[bank]) begin
                    arrive_offset <= arrive_offset + 5'd1;
                end
                for (int half = 0; half < 2; half++) begin
                    if (unload_request[bank] && read_offset == 5'(16 * half)) begin
                        half_free[half] <= 1'b0;
                    end else if (beat_leaves && beat_half == 1'(half)) begin
                        half_free[half] <= 1'b1;
                    end
                    if (arrive[bank] && arrive_offset == 5'(16 * half + 15)) begin
                        half_full[2*bank + half] <= 1'b1;
                    end else if (beat_leaves && beat_half == 1'(half)) begin
                        half_full[2*bank + half] <= 1'b0;
                    end
                end
            end
        end

        // Each half shifts on a gate of its own, taken from the free clock so that its
        // registers sit at the same depth of the tree as the rest of the engine.
        logic low_clk;
        logic high_clk;

        clk_gate u_low_gate (
            .clk         (free_clk),
            .enable      (arrive[bank] && !arrive_offset[4]),
            .test_enable (test_enable),
            .gated_clk   (low_clk)
        );

        clk_gate u_high_gate (
            .clk         (free_clk),
            .enable      (arrive[bank] && arrive_offset[4]),
            .test_enable (test_enable),
            .gated_clk   (high_clk)
        );

        always_ff @(posedge low_clk) begin
            low_word <= {unload_decisions[4*bank +: 4], low_word[63:4]};
        end

        always_ff @(posedge high_clk) begin
            high_word <= {unload_decisions[4*bank +: 4], high_word[63:4]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            arrive_pipe <= '0;
        end else begin
            arrive_pipe <= {arrive_pipe[DECISION_LATENCY-2:0], unload_request};
        end
    end

    // The port's ready reaches only out_valid directly; the rest of the unload sees a taken
    // beat one cycle later.
    always_ff @(posedge clk) begin
        if (rst) begin
            beat_taken <= 1'b0;
        end else begin
            beat_taken <= out_valid && out_ready;
        end
        last_taken <= out_last;
    end

    assign beat_load = state == UNLOAD && !out_valid
                    && (framing_error ? beats_loaded != 7'(BEATS) : half_full[2*beat_bank + 3'(beat_half)]);

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= (out_valid && !out_ready) || beat_load;
        end
    end

    always_ff @(posedge clk) begin
        if (state == REPORT) begin
            beat_bank <= 3'd0;
            beat_half <= 1'b0;
            beats_loaded <= 7'd0;
        end else if (beat_load) begin
            beats_loaded <= beats_loaded + 7'd1;
            beat_half <= !beat_half;
            if (beat_half) begin
                beat_bank <= (beat_bank == 3'(BANKS - 1)) ? 3'd0 : beat_bank + 3'd1;
            end
        end
        if (beat_load) begin
            out_data <= framing_error ? 64'd0 : bank_words[128*beat_bank + 64*beat_half +: 64];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_tag <= 8'd0;
            out_status <= 8'd0;
            out_last <= 1'b0;
        end else begin
            if (state == REPORT) begin
                out_tag <= tag;
                out_status <= {converged, framing_error, framing_error ? 6'd0 : iteration};
            end
            if (beat_load) begin
                out_last <= beats_loaded == 7'(BEATS - 1);
            end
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

    // a bank's decisions never land in a half that still waits for its beat
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_unload_check
        assert property (@(posedge clk) disable iff (rst || !reset_seen)
                         !(arrive[bank] && half_full[2*bank + int'(g_unload_bank[bank].arrive_offset[4])]));
    end
`endif

    // The drain at the end of every iteration waits for the last write-backs and the parity
    // decision, which is where the change from layer 2 back to layer 0 is held. Those cycles
    // count as stalls, with the layer-change holds that the schedule needs inside an iteration.
    always_ff @(posedge clk) begin
        if (rst) begin
            stat_stall <= 1'b0;
        end else begin
            stat_stall <= state == DRAIN || schedule_hold;
        end
    end

endmodule
