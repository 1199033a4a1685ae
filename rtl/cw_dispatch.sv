// Each codeword goes whole to the lowest-numbered engine that is enabled and not busy, over one LLR
// bus along the spine that is registered again at every engine pair. A busy bit is set when its
// engine is sent a first symbol and cleared only once the engine's result has been taken and the
// engine reports idle again. The choice for the next codeword is made a cycle ahead, and every
// next state is worked out from registered state for both values of llr_valid and llr_last, so
// those late port inputs only select between finished values in front of the flops.
module cw_dispatch (
    input  logic             dec_clk,
    input  logic             dec_rst_n,
    input  logic             pin_reset,
    input  logic             reset,

    input  logic             llr_valid,
    output logic             llr_ready,
    input  logic [95:0]      llr_data,
    input  logic [7:0]       llr_tag,
    input  logic             llr_last,

    input  logic             settings_valid,
    input  logic             cluster_enable,
    input  logic [7:0]       engine_enable,
    input  logic [5:0]       iter_cap,

    output logic [7:0]       engine_llr_valid,
    output logic [3:0][95:0] pair_llr_data,
    output logic [3:0][7:0]  pair_llr_tag,
    output logic [3:0]       pair_llr_last,
    output logic [3:0][5:0]  pair_iter_cap,
    output logic [7:0]       engine_cfg_enable,

    input  logic [7:0]       engine_idle,
    input  logic [7:0]       result_taken,
    output logic [7:0]       engine_busy
);

    function automatic logic [7:0] lowest_one(input logic [7:0] bits);
        return bits & (~bits + 8'd1);
    endfunction

    logic       ready_q;
    logic       in_codeword;
    logic [7:0] candidate;
    logic [7:0] current;
    logic [7:0] busy;
    logic [7:0] result_seen;
    logic [7:0] idle_view;
    logic [7:0] taken_view;

    assign llr_ready = ready_q & dec_rst_n;

    // engine release
    logic [7:0] released;
    logic [7:0] busy_kept;
    logic [7:0] busy_taken;
    logic [7:0] allowed;

    assign released = busy & idle_view & (result_seen | taken_view);
    assign busy_kept = busy & ~released;
    assign busy_taken = busy_kept | candidate;
    assign allowed = settings_valid ? ({8{cluster_enable}} & engine_enable) : 8'h00;

    // next state for both values of llr_valid, from registered state only
    logic       start_open;
    logic       ready_gate;
    logic [7:0] candidate_if_taken;
    logic [7:0] candidate_if_kept;
    logic [7:0] candidate_if_valid;
    logic [7:0] busy_if_valid;
    logic [7:0] send_if_valid;
    logic       in_codeword_if_last;
    logic       in_codeword_if_more;
    logic       ready_if_idle;
    logic       ready_if_last;
    logic       ready_if_more;

    assign start_open = ready_q & ~in_codeword;
    assign ready_gate = ~(pin_reset | reset);
    assign candidate_if_taken = lowest_one(allowed & ~busy_taken);
    assign candidate_if_kept = lowest_one(allowed & ~busy_kept);
    assign candidate_if_valid = start_open ? candidate_if_taken : candidate_if_kept;
    assign busy_if_valid = start_open ? busy_taken : busy_kept;
    assign send_if_valid = ready_q ? (in_codeword ? current : candidate) : 8'h00;
    assign in_codeword_if_last = in_codeword & ~ready_q;
    assign in_codeword_if_more = in_codeword | ready_q;
    assign ready_if_idle = ready_gate & (in_codeword | (|candidate_if_kept));
    assign ready_if_last = ready_gate & (ready_q ? (|candidate_if_valid) : ready_if_idle);
    assign ready_if_more = ready_gate & (ready_q | ready_if_idle);

    // Reset reaches llr_ready from the pin's own edge onwards, ahead of the registered copies.
    always_ff @(posedge dec_clk) begin
        if (~dec_rst_n) begin
            ready_q <= 1'b0;
        end else if (llr_valid) begin
            ready_q <= llr_last ? ready_if_last : ready_if_more;
        end else begin
            ready_q <= ready_if_idle;
        end
    end

    always_ff @(posedge dec_clk) begin
        if (reset) begin
            in_codeword <= 1'b0;
            candidate <= 8'h00;
            busy <= 8'h00;
        end else if (llr_valid & dec_rst_n) begin
            in_codeword <= llr_last ? in_codeword_if_last : in_codeword_if_more;
            candidate <= candidate_if_valid;
            busy <= busy_if_valid;
        end else begin
            candidate <= candidate_if_kept;
            busy <= busy_kept;
        end
    end

    // The target is only used inside a codeword, so it follows the candidate until one starts.
    always_ff @(posedge dec_clk) begin
        if (reset) begin
            current <= 8'h00;
            result_seen <= 8'h00;
        end else begin
            if (~in_codeword) begin
                current <= candidate;
            end
            result_seen <= (result_seen | taken_view) & busy & ~released;
        end
    end

    assign engine_busy = busy;

    // The cap is taken from the same settings word as the candidate, a cycle before the first
    // symbol, so a codeword never pairs one word's enables with the next word's cap.
    logic [5:0] candidate_iter_cap;

    always_ff @(posedge dec_clk) begin
        if (reset) begin
            candidate_iter_cap <= 6'd15;
        end else begin
            candidate_iter_cap <= iter_cap;
        end
    end

    // west edge stage
    logic [7:0]  west_valid;
    logic [95:0] west_data;
    logic [7:0]  west_tag;
    logic        west_last;
    logic [5:0]  west_iter_cap;
    logic [7:0]  west_allowed;
    logic [7:0]  west_enable;

    always_ff @(posedge dec_clk) begin
        if (reset) begin
            west_valid <= 8'h00;
            west_iter_cap <= 6'd15;
            west_allowed <= 8'hFF;
        end else begin
            west_valid <= (llr_valid & dec_rst_n) ? send_if_valid : 8'h00;
            west_iter_cap <= candidate_iter_cap;
            west_allowed <= {8{cluster_enable}} & engine_enable;
        end
    end

    // An engine keeps cfg_enable from its first symbol on, through its busy bit.
    assign west_enable = west_allowed | busy;

    // Data, tag and last are taken in every cycle, because an engine looks at them only with
    // its llr_valid, and an enable here would hang about a hundred flops on llr_valid.
    always_ff @(posedge dec_clk) begin
        west_data <= llr_data;
        west_tag <= llr_tag;
        west_last <= llr_last;
    end

    // spine stages, one per engine pair
    logic [3:0][7:0] spine_valid;
    logic [3:0][7:0] spine_enable;
    logic [3:0][7:0] return_idle;
    logic [3:0][7:0] return_taken;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        localparam logic [7:0] OWN = 8'b11 << (2 * pair);

        logic [7:0]  upstream_valid;
        logic [7:0]  upstream_enable;
        logic [95:0] upstream_data;
        logic [7:0]  upstream_tag;
        logic        upstream_last;
        logic [5:0]  upstream_iter_cap;
        logic [7:0]  downstream_idle;
        logic [7:0]  downstream_taken;

        if (pair == 0) begin : g_first
            assign upstream_valid = west_valid;
            assign upstream_enable = west_enable;
            assign upstream_data = west_data;
            assign upstream_tag = west_tag;
            assign upstream_last = west_last;
            assign upstream_iter_cap = west_iter_cap;
        end else begin : g_next
            assign upstream_valid = spine_valid[pair-1];
            assign upstream_enable = spine_enable[pair-1];
            assign upstream_data = pair_llr_data[pair-1];
            assign upstream_tag = pair_llr_tag[pair-1];
            assign upstream_last = pair_llr_last[pair-1];
            assign upstream_iter_cap = pair_iter_cap[pair-1];
        end

        if (pair == 3) begin : g_end
            assign downstream_idle = 8'h00;
            assign downstream_taken = 8'h00;
        end else begin : g_inner
            assign downstream_idle = return_idle[pair+1];
            assign downstream_taken = return_taken[pair+1];
        end

        // toward the engines
        always_ff @(posedge dec_clk) begin
            if (reset) begin
                spine_valid[pair] <= 8'h00;
                spine_enable[pair] <= 8'hFF;
                pair_iter_cap[pair] <= 6'd15;
            end else begin
                spine_valid[pair] <= upstream_valid;
                spine_enable[pair] <= upstream_enable;
                pair_iter_cap[pair] <= upstream_iter_cap;
            end
        end

        always_ff @(posedge dec_clk) begin
            pair_llr_data[pair] <= upstream_data;
            pair_llr_tag[pair] <= upstream_tag;
            pair_llr_last[pair] <= upstream_last;
        end

        // back toward the west edge
        always_ff @(posedge dec_clk) begin
            if (reset) begin
                return_idle[pair] <= 8'h00;
                return_taken[pair] <= 8'h00;
            end else begin
                return_idle[pair] <= (engine_idle & OWN) | (downstream_idle & ~OWN);
                return_taken[pair] <= (result_taken & OWN) | (downstream_taken & ~OWN);
            end
        end

        assign engine_llr_valid[2*pair+1:2*pair] = spine_valid[pair][2*pair+1:2*pair];
        assign engine_cfg_enable[2*pair+1:2*pair] = spine_enable[pair][2*pair+1:2*pair];
    end

    assign idle_view = return_idle[0];
    assign taken_view = return_taken[0];

endmodule
