// Sign-off testbench of one engine at its own ports and at its macros' access counts, one run per +test=NAME
`timescale 1ns/1ps

module engine_signoff_tb;

    localparam int SYMBOLS = 1152;
    localparam int BEATS = 72;
    localparam int MAX_CODEWORDS = 64;
    localparam int DRAIN_CYCLES = 15;
    localparam int ITERATION_CYCLES = 15000;

    // With out_ready always high, a result's 72 beats leave within this many
    // cycles of the first one offered.
    localparam int UNLOAD_LIMIT = 300;

    // Every layer reads the posterior and message words of each symbol twice, and the unload reads
    // each posterior word once. A framing-error result reads no bank.
    localparam int ITERATION_READS = 2 * 2 * 3 * SYMBOLS;
    localparam int UNLOAD_READS = SYMBOLS;

    // In slots 0 to 16 of each row pair, the forward and the backward recursion each store the
    // vectors of both rows as two 64-bit words, and slots 17 to 34 read them all back: eight
    // register-file writes and eight reads a slot, for the 48 pairs of an iteration. The stores
    // are used only in decodes; a framing-error result uses neither.
    localparam int STORE_SLOTS = 17;
    localparam int PAIRS = 3 * 16;
    localparam int ITERATION_STORE_ACCESSES = 8 * STORE_SLOTS * PAIRS;

    // ------------------------------------------------------------------
    // Verdict

    longint cycle = 0;
    int     codewords_started = 0;
    int     codewords_done = 0;
    int     codewords_dropped = 0;

    // workload figures
    longint worst_iteration_cycles = 0;
    longint last_result_cycle = 0;
    int     stall_total = 0;

    int    error_count = 0;
    int    framing_results = 0;
    string test_name = "";

    function automatic void fail(string message);
        error_count++;
        $display("ERROR at cycle %0d: %s", cycle, message);
        if (error_count >= 20) begin
            $display("too many errors, stopping");
            $display("BENCH FAIL %s", test_name);
            $finish;
        end
    endfunction

    task automatic finish_run();
        if (codewords_done == 0) begin
            fail("the run decoded no codeword");
        end
        if (error_count == 0) begin
            $display("run %s: %0d results, %0d dropped by reset, %0d cycles", test_name, codewords_done, codewords_dropped, cycle);
            $display("bank and register-file accesses as expected for every result, %0d of them framing errors", framing_results);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, error_count);
        end
        $finish;
    endtask

    // ------------------------------------------------------------------
    // Vectors

    logic [95:0] codeword_symbols [MAX_CODEWORDS * SYMBOLS];
    logic [63:0] expect15_data [MAX_CODEWORDS * BEATS];
    logic [63:0] expect2_data [MAX_CODEWORDS * BEATS];
    logic [63:0] expect1_data [MAX_CODEWORDS * BEATS];
    logic [7:0]  expect15_status [MAX_CODEWORDS];
    logic [7:0]  expect2_status [MAX_CODEWORDS];
    logic [7:0]  expect1_status [MAX_CODEWORDS];
    logic [8:0]  codeword_tags [MAX_CODEWORDS];
    int          codeword_count = 0;

    int clean_list[$];
    int noisy_list[$];
    int heavy_list[$];
    int near_list[$];

    task automatic load_vectors();
        for (int index = 0; index < MAX_CODEWORDS; index++) begin
            codeword_tags[index] = 9'h100;
        end
        $readmemh("tests/cases/codewords.hex", codeword_symbols);
        $readmemh("tests/cases/expect_cap15_data.hex", expect15_data);
        $readmemh("tests/cases/expect_cap15_status.hex", expect15_status);
        $readmemh("tests/cases/expect_cap2_data.hex", expect2_data);
        $readmemh("tests/cases/expect_cap2_status.hex", expect2_status);
        $readmemh("tests/cases/expect_cap1_data.hex", expect1_data);
        $readmemh("tests/cases/expect_cap1_status.hex", expect1_status);
        $readmemh("tests/cases/tags.hex", codeword_tags);
        while (codeword_count < MAX_CODEWORDS && !codeword_tags[codeword_count][8]) begin
            codeword_count++;
        end

        // classes by the model's status
        for (int index = 0; index < codeword_count; index++) begin
            logic [7:0] status15;
            logic [7:0] status2;
            status15 = expect15_status[index];
            status2 = expect2_status[index];
            if (status15[7] && status15[5:0] == 1) begin
                clean_list.push_back(index);
            end else if (status15[7] && status15[5:0] == 2) begin
                noisy_list.push_back(index);
            end else if (status15[7] && !status2[7]) begin
                heavy_list.push_back(index);
            end else if (!status15[7]) begin
                near_list.push_back(index);
            end
        end
        heavy_list.sort() with (expect15_status[item][5:0]);
        if (clean_list.size() < 6 || noisy_list.size() < 4 || heavy_list.size() < 2 || near_list.size() < 3) begin
            fail($sformatf("tests/cases holds too few codewords of a class: %0d clean, %0d noisy, %0d heavy, %0d near",
                           clean_list.size(), noisy_list.size(), heavy_list.size(), near_list.size()));
        end
    endtask

    // Result of a codeword at a cap, when the vectors give it. A cap of 0 runs one iteration.
    function automatic bit outcome(int index, int cap, output logic [7:0] status, output int source);
        int effective;
        logic [7:0] status15;
        effective = (cap == 0) ? 1 : cap;
        status15 = expect15_status[index];
        status = status15;
        source = 15;
        if (status15[7] && int'(status15[5:0]) <= effective) begin
            return 1'b1;
        end
        if (effective == 15) begin
            return 1'b1;
        end
        if (effective == 2) begin
            status = expect2_status[index];
            source = 2;
            return 1'b1;
        end
        if (effective == 1) begin
            status = expect1_status[index];
            source = 1;
            return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic logic [63:0] expected_beat(int index, int source, int beat);
        if (source == 2) begin
            return expect2_data[index * BEATS + beat];
        end
        if (source == 1) begin
            return expect1_data[index * BEATS + beat];
        end
        return expect15_data[index * BEATS + beat];
    endfunction

    // ------------------------------------------------------------------
    // Random numbers of the bench's own, the same under any simulator seed

    logic [31:0] random_state = 32'h2545_f491;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int chance(int percent);
        return int'((next_random() % 100) < percent);
    endfunction

    function automatic int between(int low, int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    function automatic logic [95:0] random_word();
        return {next_random(), next_random(), next_random()};
    endfunction

    // ------------------------------------------------------------------
    // Clock and design

    real  period = 1.0;
    logic dec_clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period));
        forever begin
            #(period / 2.0) dec_clk = ~dec_clk;
        end
    end

    always @(posedge dec_clk) begin
        cycle <= cycle + 1;
    end

    logic        dec_rst_n = 1'b0;
    logic        llr_valid = 1'b0;
    logic [95:0] llr_data = '0;
    logic [7:0]  llr_tag = '0;
    logic        llr_last = 1'b0;
    logic        out_valid;
    logic        out_ready = 1'b0;
    logic [63:0] out_data;
    logic [7:0]  out_tag;
    logic [7:0]  out_status;
    logic        out_last;
    logic [5:0]  cfg_iter_cap = 6'd15;
    logic        cfg_enable = 1'b1;
    logic        stat_idle;
    logic        stat_done;
    logic        stat_fail;
    logic        stat_stall;
    logic [9:0]  scan_out;

    ldpc_engine dut (
        .dec_clk      (dec_clk),
        .dec_rst_n    (dec_rst_n),
        .llr_valid    (llr_valid),
        .llr_data     (llr_data),
        .llr_tag      (llr_tag),
        .llr_last     (llr_last),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .out_tag      (out_tag),
        .out_status   (out_status),
        .out_last     (out_last),
        .cfg_iter_cap (cfg_iter_cap),
        .cfg_enable   (cfg_enable),
        .stat_idle    (stat_idle),
        .stat_done    (stat_done),
        .stat_fail    (stat_fail),
        .stat_stall   (stat_stall),
        .scan_en      (1'b0),
        .scan_in      (10'd0),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------
    // Requests from the run to the port driver

    typedef struct {
        int index;
        int length;
        int tag;
        int cap;
        bit at_once;
    } request_t;

    request_t request_queue[$];
    int       reset_request = 0;
    int       ready_percent = 100;
    int       hold_ready_cycles = 0;
    int       gap_percent = 0;
    bit       ignored_traffic = 1'b0;
    int       idle_gap_most = 8;

    function automatic void send(int index, int cap = 15, bit at_once = 1'b0, int length = SYMBOLS);
        request_t entry;
        entry.index = index;
        entry.length = length;
        entry.tag = (int'(codeword_tags[index][7:0]) + 17 * int'(request_queue.size() + codewords_started)) % 256;
        entry.cap = cap;
        entry.at_once = at_once;
        request_queue.push_back(entry);
    endfunction

    // ------------------------------------------------------------------
    // What the engine holds, as the bench follows it

    typedef enum int {
        HELD_NONE,
        HELD_LOAD,
        HELD_DECODE,
        HELD_UNLOAD,
        HELD_RETURN
    } held_t;

    held_t       held = HELD_NONE;
    request_t    current;
    logic [7:0]  current_tag;
    int          current_cap;
    int          current_symbols = 0;
    bit          current_framing = 1'b0;
    logic [7:0]  current_status;
    int          current_source = 15;
    longint      last_symbol_cycle = 0;
    longint      first_offer_cycle = -1;
    longint      unload_cycles = 0;
    int          stall_count = 0;
    int          beat = 0;
    int          since_first = 0;
    int          since_return = 0;
    int unsigned reads_at_last = 0;

    // sender
    bit          sending = 1'b0;
    request_t    outgoing;
    int          position = 0;
    int          idle_gap = 0;

    // ports as sampled at the last rising edge and the one before
    logic        rst_n_before = 1'b1;
    int unsigned store_reads_at_last = 0;
    int unsigned store_writes_at_last = 0;
    int unsigned store_reads_before = 0;
    int unsigned store_writes_before = 0;
    bit          store_watch = 1'b0;
    int          store_grace = 0;
    bit          judging = 1'b0;
    bit          offered_before = 1'b0;
    logic [63:0] data_before;
    logic [7:0]  tag_before;
    logic [7:0]  status_before;
    logic        last_before;

    function automatic void take_symbol(logic [7:0] tag, logic [5:0] cap, logic last);
        if (held == HELD_NONE) begin
            held = HELD_LOAD;
            current = outgoing;
            current_tag = tag;
            current_cap = int'(cap);
            current_symbols = 0;
            stall_count = 0;
            beat = 0;
            since_first = 0;
            codewords_started++;
        end
        current_symbols++;
        if (last) begin
            held = HELD_DECODE;
            last_symbol_cycle = cycle;
            reads_at_last = engine_bench_pkg::sram_reads;
            store_reads_at_last = engine_bench_pkg::store_reads;
            store_writes_at_last = engine_bench_pkg::store_writes;
            current_framing = current_symbols != SYMBOLS;
            if (current_framing) begin
                current_status = 8'h40;
            end else if (!outcome(current.index, current_cap, current_status, current_source)) begin
                fail($sformatf("the vectors give no result for codeword %0d at cap %0d", current.index, current_cap));
            end
        end
    endfunction

    function automatic void drop_codeword();
        if (held != HELD_NONE && held != HELD_RETURN) begin
            codewords_dropped++;
        end
        held = HELD_NONE;
        first_offer_cycle = -1;
    endfunction

    // Outputs in the cycle after a rising edge, against what the inputs sampled up to that
    // edge allow.
    function automatic void check_outputs(bit reset_acted);
        if (reset_acted) begin
            judging = 1'b1;
            drop_codeword();
            if (out_valid !== 1'b0 || stat_done !== 1'b0 || stat_fail !== 1'b0 || stat_stall !== 1'b0 || stat_idle !== 1'b1) begin
                fail($sformatf("in reset: out_valid %b stat_done %b stat_fail %b stat_stall %b stat_idle %b",
                               out_valid, stat_done, stat_fail, stat_stall, stat_idle));
            end
            return;
        end
        if (!judging) begin
            return;
        end

        // idle and busy
        if (held == HELD_NONE && stat_idle !== 1'b1) begin
            fail("stat_idle low with no codeword in the engine");
        end

        // The input register keeps stat_idle high for one cycle after the first symbol.
        if (held != HELD_NONE && held != HELD_RETURN && since_first > 0 && stat_idle !== 1'b0) begin
            fail($sformatf("stat_idle high while the engine holds codeword %0d", current.index));
        end
        if (held == HELD_RETURN) begin
            if (stat_idle === 1'b1) begin
                held = HELD_NONE;
            end else if (since_return >= 2) begin
                fail("stat_idle still low two cycles after the last beat was taken");
                held = HELD_NONE;
            end
        end

        // stall flag and the end of a decode
        if (stat_stall === 1'b1) begin
            if (held != HELD_DECODE) begin
                fail("stat_stall high outside a decode");
            end
            stall_count++;
            stall_total++;
        end
        if (stat_fail === 1'b1 && stat_done !== 1'b1) begin
            fail("stat_fail without stat_done");
        end
        if (stat_done === 1'b1) begin
            if (held != HELD_DECODE) begin
                fail("stat_done with no decode to end");
            end else begin
                if (stat_fail !== !current_status[7]) begin
                    fail($sformatf("codeword %0d: stat_fail %b, expected %b", current.index, stat_fail, !current_status[7]));
                end
                if (!current_framing && stall_count != DRAIN_CYCLES * int'(current_status[5:0])) begin
                    fail($sformatf("codeword %0d: %0d stall cycles in %0d iterations", current.index, stall_count,
                                   current_status[5:0]));
                end
                if (current_framing && stall_count != 0) begin
                    fail($sformatf("framing result after %0d stall cycles", stall_count));
                end
                if (!current_framing && cycle - last_symbol_cycle > longint'(ITERATION_CYCLES) * longint'(current_status[5:0])) begin
                    fail($sformatf("codeword %0d: %0d cycles for %0d iterations", current.index, cycle - last_symbol_cycle,
                                   current_status[5:0]));
                end
                held = HELD_UNLOAD;
            end
        end else if (stat_done !== 1'b0) begin
            fail("stat_done unknown");
        end

        // result beats, held until taken
        if (out_valid === 1'b1) begin
            if (held != HELD_UNLOAD || stat_done === 1'b1) begin
                fail("out_valid with no result to offer");
            end
            if (offered_before && (out_data !== data_before || out_tag !== tag_before || out_status !== status_before
                                   || out_last !== last_before)) begin
                fail($sformatf("beat %0d changed before it was taken", beat));
            end
        end else if (out_valid !== 1'b0) begin
            fail("out_valid unknown");
        end
    endfunction

    // Reads of the SRAM macros, and reads and writes of the register files, from the last symbol to
    // the last beat, as their models count them. No port shows these.
    function automatic void check_bank_reads();
        int unsigned reads;
        int unsigned expected;
        reads = engine_bench_pkg::sram_reads - reads_at_last;
        expected = current_framing ? 0 : ITERATION_READS * int'(current_status[5:0]) + UNLOAD_READS;
        if (reads != expected) begin
            fail($sformatf("codeword %0d: %0d bank reads for status %02h, expected %0d", current.index, reads,
                           current_status, expected));
        end
        reads = engine_bench_pkg::store_reads - store_reads_at_last;
        expected = current_framing ? 0 : ITERATION_STORE_ACCESSES * int'(current_status[5:0]);
        if (reads != expected || engine_bench_pkg::store_writes - store_writes_at_last != expected) begin
            fail($sformatf("codeword %0d: %0d register-file reads and %0d writes for status %02h, expected %0d each",
                           current.index, reads, engine_bench_pkg::store_writes - store_writes_at_last, current_status,
                           expected));
        end
        framing_results += int'(current_framing);
    endfunction

    // The register files are read and written only in a decode. A reset that ends a decode lets
    // the accesses already issued reach the macros in the two cycles after it. Watching starts one
    // cycle after the first reset has acted, since the stores' input registers start unknown.
    function automatic void check_store_quiet(bit decode_dropped);
        if (decode_dropped) begin
            store_grace = 2;
        end
        if (store_watch && held != HELD_DECODE && store_grace == 0
                && (engine_bench_pkg::store_reads != store_reads_before
                    || engine_bench_pkg::store_writes != store_writes_before)) begin
            fail($sformatf("%0d register-file reads and %0d writes outside a decode",
                           engine_bench_pkg::store_reads - store_reads_before,
                           engine_bench_pkg::store_writes - store_writes_before));
        end
        if (store_grace > 0) begin
            store_grace--;
        end
        store_reads_before = engine_bench_pkg::store_reads;
        store_writes_before = engine_bench_pkg::store_writes;
        store_watch = judging;
    endfunction

    // A beat taken at the next rising edge
    function automatic void take_beat();
        logic [63:0] expected;
        expected = current_framing ? 64'd0 : expected_beat(current.index, current_source, beat);
        if (out_data !== expected || out_tag !== current_tag || out_status !== current_status
                || out_last !== (beat == BEATS - 1)) begin
            fail($sformatf("codeword %0d beat %0d: data %016h tag %02h status %02h last %b, expected %016h %02h %02h %b",
                           current.index, beat, out_data, out_tag, out_status, out_last, expected, current_tag,
                           current_status, beat == BEATS - 1));
        end
        if (beat == 0 && !current_framing && out_status[5:0] != 6'd0
                && (cycle + 1 - last_symbol_cycle) / longint'(out_status[5:0]) > worst_iteration_cycles) begin
            worst_iteration_cycles = (cycle + 1 - last_symbol_cycle) / longint'(out_status[5:0]);
        end
        beat++;
        if (beat == BEATS) begin
            check_bank_reads();
            unload_cycles = cycle + 1 - first_offer_cycle;
            first_offer_cycle = -1;
            held = HELD_RETURN;
            since_return = -1;
            codewords_done++;
            last_result_cycle = cycle;
        end
    endfunction

    // ------------------------------------------------------------------
    // The port driver judges the outputs of each cycle at its falling edge, and then sets the
    // inputs for the next rising edge.

    int reset_left = 0;

    task automatic drive_garbage(int valid_percent);
        llr_valid = 1'(chance(valid_percent));
        llr_data = random_word();
        llr_tag = 8'(next_random());
        llr_last = 1'(chance(30));
        cfg_iter_cap = 6'(next_random());
    endtask

    task automatic step();
        bit   reset_acted;
        bit   taken;
        bit   in_reset_window;
        bit   decode_before;
        logic rst_n_sampled;

        // the rising edge just passed
        rst_n_sampled = dec_rst_n;
        reset_acted = !rst_n_before;
        taken = llr_valid && rst_n_sampled && rst_n_before;
        if (reset_acted) begin
            sending = 1'b0;
        end
        if (held != HELD_NONE) begin
            since_first++;
        end
        since_return++;
        if (taken && sending && judging) begin
            take_symbol(llr_tag, cfg_iter_cap, llr_last);
            position++;
            if (llr_last) begin
                sending = 1'b0;
            end
        end else if (taken && judging && held != HELD_DECODE && held != HELD_UNLOAD) begin
            fail("the bench offered a symbol that the engine may take");
        end
        decode_before = held == HELD_DECODE;
        check_outputs(reset_acted);
        check_store_quiet(reset_acted && decode_before);
        rst_n_before = rst_n_sampled;

        // reset
        if (reset_left == 0 && reset_request > 0) begin
            reset_left = reset_request;
            reset_request = 0;
        end
        if (reset_left > 0) begin
            dec_rst_n = 1'b0;
            reset_left--;
        end else begin
            dec_rst_n = 1'b1;
        end

        // The edge that samples dec_rst_n high again is still in reset, so the source may go on
        // offering symbols through it.
        in_reset_window = !dec_rst_n || !rst_n_sampled;
        out_ready = 1'(chance(ready_percent));
        if (hold_ready_cycles > 0 && held == HELD_UNLOAD) begin
            out_ready = 1'b0;
            hold_ready_cycles--;
        end

        if (in_reset_window) begin
            drive_garbage(dec_rst_n ? 100 : 80);
            cfg_enable = dec_rst_n ? 1'b1 : 1'(chance(50));
            offered_before = 1'b0;
            return;
        end

        // A codeword starts at once from idle when asked, else after a short idle gap in which
        // cfg_enable may fall.
        if (!sending && held == HELD_NONE && stat_idle === 1'b1 && request_queue.size() > 0) begin
            if (request_queue[0].at_once) begin
                idle_gap = 0;
            end
            if (idle_gap == 0) begin
                outgoing = request_queue.pop_front();
                sending = 1'b1;
                position = 0;
                idle_gap = between(0, idle_gap_most);
            end else begin
                idle_gap--;
            end
        end

        if (sending) begin
            cfg_enable = 1'b1;
            if (position > 0 && chance(gap_percent)) begin
                drive_garbage(0);
                llr_valid = 1'b0;
            end else begin
                // Symbols past the end of a long codeword repeat its own, so every vector still has
                // its best entry at 0.
                llr_valid = 1'b1;
                llr_data = codeword_symbols[outgoing.index * SYMBOLS + position % SYMBOLS];
                llr_tag = (position == 0) ? 8'(outgoing.tag) : 8'(next_random());
                llr_last = position == outgoing.length - 1;
                cfg_iter_cap = (position == 0) ? 6'(outgoing.cap) : 6'(next_random());
            end
        end else if (ignored_traffic && (held == HELD_DECODE || held == HELD_UNLOAD)
                     && !(beat == BEATS - 1 && out_valid === 1'b1 && out_ready)) begin
            // the engine ignores symbols while it decodes or unloads, until out_last is taken
            drive_garbage(50);
        end else begin
            drive_garbage(0);
            llr_valid = 1'b0;
            if (held == HELD_NONE && idle_gap > 1) begin
                cfg_enable = 1'(chance(50));
            end else begin
                cfg_enable = 1'b1;
            end
        end

        // result port
        if (judging && out_valid === 1'b1 && held == HELD_UNLOAD && first_offer_cycle < 0) begin
            first_offer_cycle = cycle;
        end
        if (judging && out_valid === 1'b1 && out_ready && held == HELD_UNLOAD) begin
            take_beat();
        end
        offered_before = judging && out_valid === 1'b1 && !out_ready;
        data_before = out_data;
        tag_before = out_tag;
        status_before = out_status;
        last_before = out_last;
    endtask

    initial begin : driver
        forever begin
            @(negedge dec_clk);
            step();
        end
    end

    // ------------------------------------------------------------------
    // Runs wait on the driver at rising edges, so the two never act at one time.

    task automatic wait_cycles(int cycles);
        repeat (cycles) @(posedge dec_clk);
    endtask

    task automatic wait_results(int count);
        while (codewords_done < count || held != HELD_NONE || request_queue.size() > 0 || sending) begin
            @(posedge dec_clk);
        end
    endtask

    task automatic reset_for(int edges);
        reset_request = edges;
        @(posedge dec_clk);
        while (reset_request > 0 || reset_left > 0 || !dec_rst_n) begin
            @(posedge dec_clk);
        end
    endtask

    task automatic wait_held(held_t state);
        while (held != state) begin
            @(posedge dec_clk);
        end
    endtask

    // The cluster's workload on one engine: eleven codewords that converge in two iterations and
    // one heavy one at three, back to back at the smallest gap with out_ready always high. The
    // iteration figure is taken per decode from its last symbol to its first beat taken, divided
    // by its iterations, so it includes the pipeline fill and the start of the unload. This run's
    // activity gives the engine's power.
    task automatic run_workload();
        longint start;
        longint elapsed;
        real    per_us;

        reset_for(2);
        idle_gap_most = 0;
        if (noisy_list.size() < 11) begin
            fail($sformatf("the workload needs 11 codewords that converge in two iterations, the vectors hold %0d",
                           noisy_list.size()));
        end
        start = cycle;
        for (int number = 0; number < 11; number++) begin
            send(noisy_list[number % noisy_list.size()], 15, 1'b1);
        end
        send(heavy_list[0], 15, 1'b1);
        wait_results(12);

        elapsed = last_result_cycle - start;
        per_us = real'(codewords_done) / (real'(elapsed) * period / 1000.0);
        $display("workload: %0d decodes in %0d cycles, %0.4f decodes per microsecond", codewords_done, elapsed, per_us);
        $display("FIGURE iteration_cycles %0d", worst_iteration_cycles);
        $display("FIGURE stall_cycles %0d", stall_total);
        $display("FIGURE decodes_per_us %0.4f", per_us);
    endtask

    // Resets while the engine is idle, with the source offering symbols through each of them,
    // and a codeword from the first edge after each.
    task automatic run_reset_idle();
        int lengths[$] = '{1, 2, 3, 6};
        reset_for(4);
        send(clean_list[0], 15, 1'b1);
        wait_results(1);
        foreach (lengths[i]) begin
            wait_cycles(between(0, 5));
            reset_for(lengths[i]);
            send(clean_list[1 + i], (i % 2 == 0) ? 15 : 1, 1'b1);
            wait_results(2 + i);
        end
    endtask

    // Resets in mid-load, mid-decode and mid-unload drop the codeword, and the next one starts
    // at the first edge after release.
    task automatic run_reset_traffic();
        int done;
        reset_for(2);
        ready_percent = 70;

        send(noisy_list[0], 15, 1'b1);
        wait_held(HELD_DECODE);
        wait_cycles(between(2000, 9000));
        reset_for(between(1, 3));
        send(noisy_list[1], 15, 1'b1);
        wait_results(1);

        send(clean_list[0], 15);
        wait_held(HELD_LOAD);
        wait_cycles(between(10, 1000));
        reset_for(2);
        send(clean_list[1], 15, 1'b1);
        wait_results(2);

        hold_ready_cycles = 40;
        send(clean_list[2], 15);
        wait_held(HELD_UNLOAD);
        wait_cycles(between(20, 60));
        reset_for(1);
        hold_ready_cycles = 0;
        send(heavy_list[0], 15, 1'b1);
        wait_held(HELD_DECODE);
        wait_cycles(between(16000, 26000));
        reset_for(3);
        send(clean_list[3], 2, 1'b1);
        done = codewords_done;
        wait_results(done + 1);
    endtask

    // Codewords at the smallest gap, with framing errors between them, symbols offered while
    // the engine decodes and unloads, and settings changing after each first symbol.
    task automatic run_back_to_back();
        reset_for(3);
        ignored_traffic = 1'b1;
        idle_gap_most = 0;
        send(clean_list[0], 15, 1'b1);
        send(noisy_list[0], 15, 1'b1);
        send(clean_list[1], 15, 1'b1, 100);
        send(clean_list[2], 63, 1'b1);
        send(clean_list[3], 15, 1'b1, 1);
        send(noisy_list[1], 1, 1'b1);
        send(clean_list[4], 15, 1'b1, SYMBOLS + 37);
        send(clean_list[5], 0, 1'b1);
        wait_results(8);
    endtask

    // Caps at and below each codeword's iterations, with cfg_enable low in the idle gaps.
    task automatic run_caps();
        reset_for(2);
        idle_gap_most = 60;
        ready_percent = 90;
        send(near_list[0], 0);
        send(near_list[1], 1);
        send(near_list[2], 2);
        send(heavy_list[0], 2);
        send(heavy_list[0], int'(expect15_status[heavy_list[0]][5:0]));
        send(noisy_list[3], 1);
        wait_results(6);
    endtask

    // Every word one check short of a codeword, at caps 0 to 2, where each stops at the cap.
    task automatic run_near();
        reset_for(2);
        idle_gap_most = 20;
        foreach (near_list[i]) begin
            send(near_list[i], i % 3);
        end
        wait_results(near_list.size());
    endtask

    // Gaps between symbols, and out_ready low for long stretches.
    task automatic run_backpressure();
        reset_for(2);
        gap_percent = 30;
        ready_percent = 25;
        ignored_traffic = 1'b1;
        hold_ready_cycles = 300;
        send(clean_list[0], 15);
        wait_results(1);
        hold_ready_cycles = 500;
        send(clean_list[1], 15, 1'b0, 300);
        send(noisy_list[2], 15);
        wait_results(3);
    endtask

    // One clean codeword with out_ready high throughout. Its unload, counted from the first beat
    // offered to the edge that takes out_last, must stay near the 72 beats.
    task automatic run_unload();
        reset_for(2);
        send(clean_list[0], 15, 1'b1);
        wait_results(1);
        $display("unload: %0d cycles from the first beat offered to out_last taken, limit %0d", unload_cycles,
                 UNLOAD_LIMIT);
        $display("FIGURE unload_cycles %0d", unload_cycles);
        if (unload_cycles > UNLOAD_LIMIT) begin
            fail($sformatf("the unload took %0d cycles, limit %0d", unload_cycles, UNLOAD_LIMIT));
        end
    endtask

    initial begin : run
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        load_vectors();
        case (test_name)
            "workload": run_workload();
            "reset_idle": run_reset_idle();
            "reset_traffic": run_reset_traffic();
            "back_to_back": run_back_to_back();
            "caps": run_caps();
            "near": run_near();
            "backpressure": run_backpressure();
            "unload": run_unload();
            default: fail($sformatf("no run named %s", test_name));
        endcase
        wait_cycles(20);
        finish_run();
    end

    // Each run has a limit in simulated time well above its length.
    initial begin : watchdog
        #(1_000_000.0 * period);
        $display("watchdog: run %s still going after 1,000,000 cycles", test_name);
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
    end

endmodule
