// We run feeds, write-backs and codeword loads through one four-stage pipeline, because all
// three add or subtract an expanded message, take the minimum and subtract it. Feed reads enter
// on even cycles and write-backs on odd ones, so a slot's eight vectors fit one a cycle. Second
// reads of a symbol park their vector in a five-entry buffer until its new message returns.
// A bank write is requested from the third stage, so its data leaves the fourth unregistered.
module vn_unit
    import ldpc_engine_pkg::*;
(
    input  logic                   clk,
    input  logic                   datapath_clk,
    // free clock and the datapath gate's enable, for the parked entries' own gates
    input  logic                   free_clk,
    input  logic                   datapath_enable,
    input  logic                   rst,
    input  logic                   test_enable,

    // bank read data of the five pairs, and which macro holds this cycle's read
    input  logic [5*128-1:0]       posterior_data,
    input  logic [5*128-1:0]       message_data,
    input  logic [BANKS-1:0]       posterior_selected,
    input  logic [BANKS-1:0]       message_selected,

    // read tag, one cycle before the request reaches the banks
    input  logic                   read_valid,
    input  logic                   read_forward,
    input  logic                   read_second,
    input  logic [SYMBOL_BITS-1:0] read_symbol,
    input  logic [1:0]             read_layer,
    input  logic [3:0]             read_exponent,

    // hard decisions of every bank's read data, for the unload
    output logic [BANKS*4-1:0]     unload_decisions,

    // normalized feed vectors, to the coefficient permutation
    output logic                   feed_valid,
    output logic                   feed_forward,
    output logic [127:0]           feed_vector,
    output logic [3:0]             feed_exponent,

    // codeword load
    input  logic                   load_valid,
    input  logic [SYMBOL_BITS-1:0] load_symbol,
    input  logic [95:0]            load_llr,

    // new messages, in the order of the second reads
    input  logic                   message_valid,
    input  logic [39:0]            message,
    output logic [3:0]             head_exponent,

    // bank write requests, their data a cycle later, and hard-decision changes
    output logic                   write_request,
    output logic [SYMBOL_BITS-1:0] write_request_symbol,
    output logic                   write_valid,
    output logic [SYMBOL_BITS-1:0] write_symbol,
    output logic [127:0]           write_posterior,
    output logic [127:0]           write_message,
    output logic [3:0]             write_decision_old,
    output logic [3:0]             write_decision_new,
    output logic                   busy
);

    function automatic logic [8:0] signed_min(input logic [8:0] left, input logic [8:0] right);
        return ($signed(right) < $signed(left)) ? right : left;
    endfunction

    // lowest symbol whose flag is set
    function automatic logic [3:0] first_set(input logic [15:0] flags);
        logic [3:0] symbol;
        symbol = 4'd0;
        for (int entry = 15; entry >= 0; entry--) begin
            if (flags[entry]) begin
                symbol = 4'(entry);
            end
        end
        return symbol;
    endfunction

    // message of one layer: 0 at i0, w1 at i1, w2 at i2, w3 elsewhere
    function automatic logic [127:0] expand(input logic [39:0] word);
        logic [127:0] vector;
        for (int entry = 0; entry < 16; entry++) begin
            if (word[3:0] == 4'(entry)) begin
                vector[8*entry +: 8] = 8'd0;
            end else if (word[7:4] == 4'(entry)) begin
                vector[8*entry +: 8] = word[23:16];
            end else if (word[11:8] == 4'(entry)) begin
                vector[8*entry +: 8] = word[31:24];
            end else begin
                vector[8*entry +: 8] = word[39:32];
            end
        end
        return vector;
    endfunction

    // Tag of a read, carried beside the bank latency.
    typedef struct packed {
        logic                   forward;
        logic                   second;
        logic [SYMBOL_BITS-1:0] symbol;
        logic [1:0]             layer;
        logic [3:0]             exponent;
    } tag_t;

    tag_t [3:0] tag_pipe;
    logic [3:0] tag_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            tag_valid <= 4'd0;
        end else begin
            tag_valid <= {tag_valid[2:0], read_valid};
        end
    end

    always_ff @(posedge clk) begin
        tag_pipe <= {tag_pipe[2:0], read_forward, read_second, read_symbol, read_layer, read_exponent};
    end

    // read data of the bank that was addressed
    logic [127:0] posterior;
    logic [127:0] message_word;

    always_comb begin
        posterior = '0;
        message_word = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
            if (posterior_selected[bank]) begin
                posterior = posterior | posterior_data[128*bank +: 128];
            end
            if (message_selected[bank]) begin
                message_word = message_word | message_data[128*bank +: 128];
            end
        end
    end

    // hard decision: posteriors are normalized, so the lowest zero entry
    logic [15:0] posterior_zero;
    logic [3:0]  posterior_decision;

    always_comb begin
        for (int entry = 0; entry < 16; entry++) begin
            posterior_zero[entry] = posterior[8*entry +: 8] == 8'd0;
        end
    end

    assign posterior_decision = first_set(posterior_zero);

    // Unload reads go to all five banks at once, each at its own address.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_unload_decision
        logic [15:0] bank_zero;

        always_comb begin
            for (int entry = 0; entry < 16; entry++) begin
                bank_zero[entry] = posterior_data[128*bank + 8*entry +: 8] == 8'd0;
            end
        end

        always_ff @(posedge clk) begin
            unload_decisions[4*bank +: 4] <= first_set(bank_zero);
        end
    end

    // old message of the read's layer, and the other two in layer order
    logic [39:0] old_message;
    logic [79:0] other_messages;

    always_comb begin
        case (tag_pipe[3].layer)
            2'd0: begin
                old_message = message_word[39:0];
                other_messages = message_word[119:40];
            end
            2'd1: begin
                old_message = message_word[79:40];
                other_messages = {message_word[119:80], message_word[39:0]};
            end
            default: begin
                old_message = message_word[119:80];
                other_messages = message_word[79:0];
            end
        endcase
    end

    // Parked second reads. Each entry clocks only when it is written; pushes and pops come on
    // odd cycles, and at most five vectors are ever waiting.
    typedef struct packed {
        logic [127:0]           feed;
        logic [79:0]            others;
        logic [3:0]             decision;
        logic [SYMBOL_BITS-1:0] symbol;
        logic [1:0]             layer;
        logic [3:0]             exponent;
    } parked_t;

    localparam int PARK_DEPTH = 5;

    parked_t [PARK_DEPTH-1:0] parked;
    logic [2:0]               push_index;
    logic [2:0]               pop_index;
    logic [2:0]               next_pop_index;
    logic [2:0]               parked_count;
    logic                     push;
    logic                     pop;
    parked_t                  head;
    logic [127:0]             head_feed;
    parked_t                  next_head;

    // new messages enter the pipeline one cycle after the sorter, on odd cycles
    logic        returning_valid;
    logic [39:0] returning_message;

    always_ff @(posedge datapath_clk) begin
        if (rst) begin
            returning_valid <= 1'b0;
        end else begin
            returning_valid <= message_valid;
        end
        returning_message <= message;
    end

    assign pop = returning_valid;
    assign next_pop_index = (pop_index == 3'(PARK_DEPTH - 1)) ? 3'd0 : pop_index + 3'd1;
    assign head = parked[pop_index];
    assign head_feed = head.feed;

    // the sorter asks for the coefficient of the entry that leaves after any pop of this cycle
    assign next_head = parked[pop ? next_pop_index : pop_index];
    assign head_exponent = next_head.exponent;

    // Carried through the pipeline with each vector.
    typedef struct packed {
        logic                   feed;
        logic                   writeback;
        logic                   load;
        logic                   forward;
        logic                   second;
        logic [SYMBOL_BITS-1:0] symbol;
        logic [1:0]             layer;
        logic [3:0]             exponent;
        logic [3:0]             decision;
        logic [79:0]            others;
        logic [39:0]            message;
    } side_t;

    // stage 1: operand less or plus the expanded message, as 9-bit values
    logic         feed_in;
    logic         enter;
    logic [127:0] operand;
    logic [39:0]  entering_message;
    logic [127:0] expanded;
    logic [143:0] combined;
    side_t        entering;

    // a feed read's data arrives: registered a cycle ahead, since it steers the whole stage
    always_ff @(posedge clk) begin
        if (rst) begin
            feed_in <= 1'b0;
        end else begin
            feed_in <= tag_valid[2];
        end
    end

    assign enter = feed_in || pop || load_valid;

    always_comb begin
        operand = head_feed;
        entering_message = returning_message;
        entering = {1'b0, 1'b1, 1'b0, 1'b0, 1'b0, head.symbol, head.layer, head.exponent, head.decision, head.others,
                    returning_message};
        if (feed_in) begin
            operand = posterior;
            entering_message = old_message;
            entering = {1'b1, 1'b0, 1'b0, tag_pipe[3].forward, tag_pipe[3].second, tag_pipe[3].symbol, tag_pipe[3].layer,
                        tag_pipe[3].exponent, posterior_decision, other_messages, 40'd0};
        end else if (load_valid) begin
            entering_message = 40'd0;
            entering = {1'b0, 1'b0, 1'b1, 1'b0, 1'b0, load_symbol, 2'd0, 4'd0, 4'd0, 80'd0, 40'd0};
            for (int entry = 0; entry < 16; entry++) begin
                operand[8*entry +: 8] = {2'b00, load_llr[6*entry +: 6]};
            end
        end
        expanded = expand(entering_message);
        for (int entry = 0; entry < 16; entry++) begin
            logic [8:0] sum;
            sum = {1'b0, operand[8*entry +: 8]} + {1'b0, expanded[8*entry +: 8]};
            if (!feed_in && !load_valid) begin
                combined[9*entry +: 9] = sum[8] ? 9'd255 : sum;
            end else begin
                combined[9*entry +: 9] = {1'b0, operand[8*entry +: 8]} - {1'b0, expanded[8*entry +: 8]};
            end
        end
    end

    logic         first_valid;
    logic [143:0] first_vector;
    side_t        first_side;

    always_ff @(posedge clk) begin
        if (rst) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= enter;
        end
        first_vector <= combined;
        first_side <= entering;
    end

    // stage 2: minimum of four groups
    logic         second_valid;
    logic [143:0] second_vector;
    side_t        second_side;
    logic [8:0]   group_min [4];

    always_ff @(posedge clk) begin
        if (rst) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= first_valid;
        end
        second_vector <= first_vector;
        second_side <= first_side;
        for (int group = 0; group < 4; group++) begin
            group_min[group] <= signed_min(
                signed_min(first_vector[9*(4*group) +: 9], first_vector[9*(4*group+1) +: 9]),
                signed_min(first_vector[9*(4*group+2) +: 9], first_vector[9*(4*group+3) +: 9]));
        end
    end

    // stage 3: overall minimum
    logic         third_valid;
    logic [143:0] third_vector;
    side_t        third_side;
    logic [8:0]   vector_min;

    always_ff @(posedge clk) begin
        if (rst) begin
            third_valid <= 1'b0;
        end else begin
            third_valid <= second_valid;
        end
        third_vector <= second_vector;
        third_side <= second_side;
        vector_min <= signed_min(signed_min(group_min[0], group_min[1]), signed_min(group_min[2], group_min[3]));
    end

    // stage 4: subtract the minimum and saturate, and the new hard decision
    logic [127:0] normalized;
    logic [15:0]  at_minimum;

    always_comb begin
        for (int entry = 0; entry < 16; entry++) begin
            logic [9:0] shifted;
            shifted = {third_vector[9*entry+8], third_vector[9*entry +: 9]} - {vector_min[8], vector_min};
            normalized[8*entry +: 8] = (shifted > 10'd255) ? 8'd255 : shifted[7:0];
            at_minimum[entry] = third_vector[9*entry +: 9] == vector_min;
        end
    end

    assign feed_valid = third_valid && third_side.feed;
    assign feed_forward = third_side.forward;
    assign feed_vector = normalized;
    assign feed_exponent = third_side.exponent;

    // parking
    assign push = third_valid && third_side.feed && third_side.second;

    always_ff @(posedge datapath_clk) begin
        if (rst) begin
            push_index <= 3'd0;
            pop_index <= 3'd0;
            parked_count <= 3'd0;
        end else begin
            if (push) begin
                push_index <= (push_index == 3'(PARK_DEPTH - 1)) ? 3'd0 : push_index + 3'd1;
            end
            if (pop) begin
                pop_index <= next_pop_index;
            end
            parked_count <= parked_count + 3'(push) - 3'(pop);
        end
    end

    // Each entry's gate takes the free clock with the datapath gate's enable ANDed into its own,
    // which keeps a second gate off the entry's clock path. Both gates latch their enables while the
    // clock is low and share the test enable, so the entry is clocked on the same edges as before.
    for (genvar entry = 0; entry < PARK_DEPTH; entry++) begin : g_parked
        logic    entry_clk;
        parked_t stored;

        clk_gate u_entry_gate (
            .clk         (free_clk),
            .enable      (datapath_enable && (rst || (push && push_index == 3'(entry)))),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {normalized, third_side.others, third_side.decision, third_side.symbol, third_side.layer,
                       third_side.exponent};
        end

        assign parked[entry] = stored;
    end

`ifndef SYNTHESIS
    // The checks wait for the first reset, since a gate-level run starts from random flop states.
    bit reset_seen = 1'b0;
    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    assert property (@(posedge datapath_clk) disable iff (rst || !reset_seen) !push || pop || parked_count < 3'(PARK_DEPTH));
    assert property (@(posedge datapath_clk) disable iff (rst || !reset_seen) !pop || parked_count != 3'd0);
`endif

    // one vector a cycle: feeds, write-backs and loads never meet
`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (rst || !reset_seen) !(feed_in && pop) && !(load_valid && (feed_in || pop)));
`endif

    // bank write of a load or a write-back, with the message word of three layers
    logic [119:0] new_messages;

    always_comb begin
        case (third_side.layer)
            2'd0: new_messages = {third_side.others, third_side.message};
            2'd1: new_messages = {third_side.others[79:40], third_side.message, third_side.others[39:0]};
            default: new_messages = {third_side.message, third_side.others};
        endcase
    end

    assign write_request = second_valid && (second_side.writeback || second_side.load);
    assign write_request_symbol = second_side.symbol;
    assign write_valid = third_valid && (third_side.writeback || third_side.load);
    assign write_symbol = third_side.symbol;
    assign write_posterior = normalized;
    assign write_message = third_side.writeback ? {8'd0, new_messages} : 128'd0;
    assign write_decision_old = third_side.decision;
    assign write_decision_new = first_set(at_minimum);

    assign busy = first_valid || second_valid || third_valid || returning_valid || parked_count != 3'd0;

endmodule
