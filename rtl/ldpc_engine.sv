// One decoder engine: a codeword goes into the posterior banks, the check node runs two rows
// at a time through the layers, and the hard decisions come back out as 72 beats. Every port
// is registered here. Clock gates trim the idle parts: the whole engine while it is idle and
// disabled, the decode datapath outside decodes, and the merge arrays outside their slots.
module ldpc_engine
    import ldpc_engine_pkg::*;
#(
    parameter int MIN_LAYER_GAP = 0
) (
    input  logic        dec_clk,
    input  logic        dec_rst_n,

    input  logic        llr_valid,
    input  logic [95:0] llr_data,
    input  logic [7:0]  llr_tag,
    input  logic        llr_last,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [63:0] out_data,
    output logic [7:0]  out_tag,
    output logic [7:0]  out_status,
    output logic        out_last,

    input  logic [5:0]  cfg_iter_cap,
    input  logic        cfg_enable,
    output logic        stat_idle,
    output logic        stat_done,
    output logic        stat_fail,
    output logic        stat_stall,

    input  logic        scan_en,
    input  logic [9:0]  scan_in,
    output logic [9:0]  scan_out
);

    // chains are stitched by the flow
    assign scan_out = 10'd0;

    // reset and input registers, on the free-running clock
    logic        rst;
    logic        llr_valid_q;
    logic [95:0] llr_data_q;
    logic [7:0]  llr_tag_q;
    logic        llr_last_q;
    logic [5:0]  cfg_iter_cap_q;
    logic        cfg_enable_q;

    always_ff @(posedge dec_clk) begin
        rst <= !dec_rst_n;
    end

    always_ff @(posedge dec_clk) begin
        if (rst) begin
            llr_valid_q <= 1'b0;
            cfg_enable_q <= 1'b0;
        end else begin
            llr_valid_q <= llr_valid;
            cfg_enable_q <= cfg_enable;
        end
    end

    always_ff @(posedge dec_clk) begin
        llr_data_q <= llr_data;
        llr_tag_q <= llr_tag;
        llr_last_q <= llr_last;
        cfg_iter_cap_q <= cfg_iter_cap;
    end

    // clock gates, open during reset
    logic core_clk;
    logic datapath_clk;
    logic merge_clk;
    logic decode_active;
    logic datapath_enable;
    logic merge_clock_enable;

    clk_gate u_core_gate (
        .clk         (dec_clk),
        .enable      (rst || llr_valid_q || cfg_enable_q || !stat_idle),
        .test_enable (scan_en),
        .gated_clk   (core_clk)
    );

    // also ANDed into the unit gates that take the free clock
    assign datapath_enable = rst || decode_active;

    clk_gate u_datapath_gate (
        .clk         (dec_clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    clk_gate u_merge_gate (
        .clk         (dec_clk),
        .enable      (rst || merge_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    // control
    logic                   load_valid;
    logic [SYMBOL_BITS-1:0] load_symbol;
    logic                   parity_clear;
    logic                   read_valid;
    logic                   read_forward;
    logic                   read_second;
    logic [SYMBOL_BITS-1:0] read_symbol;
    logic [1:0]             read_layer;
    logic [3:0]             read_exponent;
    logic                   slot_active;
    logic [5:0]             slot;
    logic [2:0]             phase;
    logic                   recursion_init;
    logic [BANKS-1:0]       unload_request;
    logic [BANKS*8-1:0]     unload_address;
    logic [BANKS*4-1:0]     unload_decisions;
    logic                   datapath_busy;
    logic                   parity_busy;
    logic                   parity_satisfied;

    row_ctrl #(
        .MIN_LAYER_GAP (MIN_LAYER_GAP)
    ) u_row_ctrl (
        .clk              (core_clk),
        .free_clk         (dec_clk),
        .test_enable      (scan_en),
        .rst              (rst),
        .llr_valid        (llr_valid_q),
        .llr_tag          (llr_tag_q),
        .llr_last         (llr_last_q),
        .cfg_iter_cap     (cfg_iter_cap_q),
        .out_ready        (out_ready),
        .load_valid       (load_valid),
        .load_symbol      (load_symbol),
        .parity_clear     (parity_clear),
        .read_valid       (read_valid),
        .read_forward     (read_forward),
        .read_second      (read_second),
        .read_symbol      (read_symbol),
        .read_layer       (read_layer),
        .read_exponent    (read_exponent),
        .slot_active      (slot_active),
        .slot             (slot),
        .phase            (phase),
        .recursion_init   (recursion_init),
        .decode_active    (decode_active),
        .unload_request   (unload_request),
        .unload_address   (unload_address),
        .unload_decisions (unload_decisions),
        .datapath_busy    (datapath_busy),
        .parity_busy      (parity_busy),
        .parity_satisfied (parity_satisfied),
        .out_valid        (out_valid),
        .out_data         (out_data),
        .out_tag          (out_tag),
        .out_status       (out_status),
        .out_last         (out_last),
        .stat_idle        (stat_idle),
        .stat_done        (stat_done),
        .stat_fail        (stat_fail),
        .stat_stall       (stat_stall)
    );

    // posterior and message banks
    logic [BANKS-1:0]   posterior_request;
    logic [BANKS-1:0]   message_request;
    logic               bank_write;
    logic [7:0]         bank_address;
    logic [BANKS*8-1:0] posterior_address;
    logic [5*128-1:0]   posterior_data;
    logic [5*128-1:0]   message_data;
    logic [127:0]       write_posterior;
    logic [127:0]       write_message;
    logic [BANKS-1:0]   posterior_selected;
    logic [BANKS-1:0]   message_selected;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        sram_256x128 u_posterior (
            .clk   (core_clk),
            .rst   (rst),
            .req   (posterior_request[bank]),
            .write (bank_write),
            .addr  (posterior_address[8*bank +: 8]),
            .wdata (write_posterior),
            .rdata (posterior_data[128*bank +: 128])
        );

        sram_256x128 u_message (
            .clk   (core_clk),
            .rst   (rst),
            .req   (message_request[bank]),
            .write (bank_write),
            .addr  (bank_address),
            .wdata (write_message),
            .rdata (message_data[128*bank +: 128])
        );
    end

    // Read data leaves a macro three cycles after its request. Each macro has its own delayed
    // select, so a select drives only the read mux bits of its own macro's data.
    logic [1:0][BANKS-1:0] posterior_read_pipe;
    logic [1:0][BANKS-1:0] message_read_pipe;

    always_ff @(posedge core_clk) begin
        if (rst) begin
            posterior_read_pipe <= '0;
            posterior_selected <= '0;
            message_read_pipe <= '0;
            message_selected <= '0;
        end else begin
            posterior_read_pipe <= {posterior_read_pipe[0], bank_write ? BANKS'(0) : posterior_request};
            posterior_selected <= posterior_read_pipe[1];
            message_read_pipe <= {message_read_pipe[0], bank_write ? BANKS'(0) : message_request};
            message_selected <= message_read_pipe[1];
        end
    end

    logic                   write_request;
    logic [SYMBOL_BITS-1:0] write_request_symbol;
    logic                   write_valid;
    logic [SYMBOL_BITS-1:0] write_symbol;
    logic [3:0]             write_decision_old;
    logic [3:0]             write_decision_new;

    bank_port u_bank_port (
        .clk               (core_clk),
        .rst               (rst),
        .read_valid        (read_valid),
        .read_symbol       (read_symbol),
        .write_valid       (write_request),
        .write_symbol      (write_request_symbol),
        .unload_request    (unload_request),
        .unload_address    (unload_address),
        .posterior_request (posterior_request),
        .message_request   (message_request),
        .write             (bank_write),
        .address           (bank_address),
        .posterior_address (posterior_address)
    );

    // variable nodes
    logic         feed_valid;
    logic         feed_forward;
    logic [127:0] feed_vector;
    logic [3:0]   feed_exponent;
    logic [127:0] permuted_vector;
    logic         message_valid;
    logic [39:0]  message;
    logic [3:0]   head_exponent;
    logic [15:0]  kept_symbols;
    logic [15:0]  message_symbols;

    vn_unit u_vn_unit (
        .clk                  (core_clk),
        .datapath_clk         (datapath_clk),
        .free_clk             (dec_clk),
        .datapath_enable      (datapath_enable),
        .rst                  (rst),
        .test_enable          (scan_en),
        .posterior_data       (posterior_data),
        .message_data         (message_data),
        .posterior_selected   (posterior_selected),
        .message_selected     (message_selected),
        .read_valid           (read_valid),
        .read_forward         (read_forward),
        .read_second          (read_second),
        .read_symbol          (read_symbol),
        .read_layer           (read_layer),
        .read_exponent        (read_exponent),
        .unload_decisions     (unload_decisions),
        .feed_valid           (feed_valid),
        .feed_forward         (feed_forward),
        .feed_vector          (feed_vector),
        .feed_exponent        (feed_exponent),
        .load_valid           (load_valid),
        .load_symbol          (load_symbol),
        .load_llr             (llr_data_q),
        .message_valid        (message_valid),
        .message              (message),
        .head_exponent        (head_exponent),
        .write_request        (write_request),
        .write_request_symbol (write_request_symbol),
        .write_valid          (write_valid),
        .write_symbol         (write_symbol),
        .write_posterior      (write_posterior),
        .write_message        (write_message),
        .write_decision_old   (write_decision_old),
        .write_decision_new   (write_decision_new),
        .busy                 (datapath_busy)
    );

    gf_perm u_gf_perm (
        .feed_vector     (feed_vector),
        .feed_exponent   (feed_exponent),
        .permuted_vector (permuted_vector),
        .kept_symbols    (kept_symbols),
        .kept_exponent   (head_exponent),
        .message_symbols (message_symbols)
    );

    // check node and sorter
    logic        right_valid;
    logic [1:0]  right_group;
    logic [63:0] right_candidates;
    logic        left_valid;
    logic [1:0]  left_group;
    logic [63:0] left_candidates;

    cn_unit u_cn_unit (
        .clk                (datapath_clk),
        .merge_clk          (merge_clk),
        .free_clk           (dec_clk),
        .datapath_enable    (datapath_enable),
        .rst                (rst),
        .test_enable        (scan_en),
        .slot_active        (slot_active),
        .slot               (slot),
        .phase              (phase),
        .recursion_init     (recursion_init),
        .feed_load          (feed_valid),
        .feed_forward       (feed_forward),
        .feed_vector        (permuted_vector),
        .right_valid        (right_valid),
        .right_group        (right_group),
        .right_candidates   (right_candidates),
        .left_valid         (left_valid),
        .left_group         (left_group),
        .left_candidates    (left_candidates),
        .merge_clock_enable (merge_clock_enable)
    );

    c2v_sort u_c2v_sort (
        .clk              (datapath_clk),
        .rst              (rst),
        .right_valid      (right_valid),
        .right_group      (right_group),
        .right_candidates (right_candidates),
        .left_valid       (left_valid),
        .left_group       (left_group),
        .left_candidates  (left_candidates),
        .kept_symbols     (kept_symbols),
        .message_symbols  (message_symbols),
        .message_valid    (message_valid),
        .message          (message)
    );

    // syndromes of the hard decisions
    parity_check u_parity_check (
        .clk           (core_clk),
        .rst           (rst),
        .clear         (parity_clear),
        .update_valid  (write_valid),
        .update_symbol (write_symbol),
        .update_change (write_decision_old ^ write_decision_new),
        .satisfied     (parity_satisfied),
        .busy          (parity_busy)
    );

endmodule
