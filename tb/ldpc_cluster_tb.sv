// Self-checking top-level testbench of ldpc_cluster, one run per +test=NAME
`timescale 1ns/1ps

module ldpc_cluster_tb;

    // Review findings and later cases, and the runs that cover them
    //   R1, R2, R3      physical design, no bench run
    //   R4              fab_reset (a write and reads in the first cycle after fab_rst_n)
    //   R5              settings, dec_reset_load, dec_reset_decode, dec_reset_unload, fab_reset
    //   R6              dec_reset_load, dec_reset_decode, dec_reset_unload, fab_reset
    //   R7, R16         workload (iteration and stall cycles)
    //   R8, R9          converge, cap, workload (every beat against the model, R8 vectors included)
    //   R10             every run (the project's own macro models)
    //   R11             registers (back-to-back setting writes, then the cap a decode uses)
    //   R12             dec_reset_load, framing
    //   R13, C3         flat clock script, no bench run
    //   C1              short_codeword
    //   C2              fab_reset (cap 16 to its reset value 15, every bit changing)
    //   round-robin     backpressure (exact order of eight results held back, then the next)
    //   both resets     settings (dec_rst_n ending while fab_rst_n is low)
    //   one word        fab_reset (engine and cap of the first codeword at 14 offsets after a release)
    //   write, reset    fab_reset (a setting write 1 to 3 fab_clk cycles before fab_rst_n, and the
    //                   codewords taken 20 ns after it and 20 ns after the release)
    //   one-cycle ends  cap (two engines ending in one dec_clk cycle, twice, with the round-robin
    //                   preference on either word)
    //   fail with done  registers (IRQ_STATUS read at every fab_clk edge as a result fails on each
    //                   engine, at three fab_clk phases)
    //   one-cycle reset dec_reset_unload (a result leaving at beats 0 to 69 and one waiting, then a
    //                   framing result on engine 0 and the round-robin order; the same reset ending
    //                   while fab_rst_n is low, then a full decode)
    //   stream rates    workload (one and two iterations, over the second round of eight)
    //   reset and write settings (a one-cycle and a six-cycle dec_rst_n ending as a setting write
    //                   ends, W0 from 8 ns before R0 to 6 ns after it, then llr_ready and the engine
    //                   of a codeword 20 ns after W0)
    //   turn to 0       backpressure (engines 0 and 7 only, engine 0 ending 16 cycles before to 16
    //                   after engine 7's last beat, then engine 7's next result)

    localparam int SYMBOLS = 1152;
    localparam int BEATS = 72;
    localparam int MAX_CODEWORDS = 256;

    localparam logic [7:0] ADDR_CTRL = 8'h00;
    localparam logic [7:0] ADDR_ITER_CAP = 8'h04;
    localparam logic [7:0] ADDR_STATUS = 8'h08;
    localparam logic [7:0] ADDR_CW_COUNT = 8'h0C;
    localparam logic [7:0] ADDR_FAIL_COUNT = 8'h10;
    localparam logic [7:0] ADDR_IRQ_STATUS = 8'h14;
    localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h18;
    localparam logic [7:0] ADDR_STALL_COUNT = 8'h1C;
    localparam int DRAIN_CYCLES = 15;

    localparam logic [31:0] CTRL_RESET = 32'h0000_FF01;
    localparam int CAP_RESET = 15;

    // Edges of dec_rst_n, counted from the first that samples it low (E0) or
    // high (R0): out_valid is low from E2 through R2, llr_ready stays low up
    // to R2 and is high after R8.
    localparam int OUT_LOW_AFTER_EDGES = 3;
    localparam int OUT_LOW_RELEASE_EDGES = 4;
    localparam int READY_LOW_EDGES = 3;
    localparam int READY_HIGH_AFTER_EDGES = 9;

    // A setting is in force for codewords that start this long after its
    // write, and either value may be used before.
    localparam real SETTING_CROSS_NS = 20.0;

    localparam real SETTLE = 0.001;

    // ------------------------------------------------------------------
    // Vectors

    logic [95:0] codeword_symbols [MAX_CODEWORDS * SYMBOLS];
    logic [63:0] expect15_data [MAX_CODEWORDS * BEATS];
    logic [63:0] expect2_data [MAX_CODEWORDS * BEATS];
    logic [63:0] expect1_data [MAX_CODEWORDS * BEATS];
    logic [7:0] expect15_status [MAX_CODEWORDS];
    logic [7:0] expect2_status [MAX_CODEWORDS];
    logic [7:0] expect1_status [MAX_CODEWORDS];
    logic [8:0] codeword_tags [MAX_CODEWORDS];
    int codeword_count;

    int clean_list[$];
    int noisy_list[$];
    int heavy_list[$];
    int near_list[$];

    task automatic load_vectors();
        foreach (codeword_tags[i])
            codeword_tags[i] = 9'h100;
        $readmemh("tests/cases/codewords.hex", codeword_symbols);
        $readmemh("tests/cases/expect_cap15_data.hex", expect15_data);
        $readmemh("tests/cases/expect_cap15_status.hex", expect15_status);
        $readmemh("tests/cases/expect_cap2_data.hex", expect2_data);
        $readmemh("tests/cases/expect_cap2_status.hex", expect2_status);
        $readmemh("tests/cases/expect_cap1_data.hex", expect1_data);
        $readmemh("tests/cases/expect_cap1_status.hex", expect1_status);
        $readmemh("tests/cases/tags.hex", codeword_tags);
        codeword_count = 0;
        while (codeword_count < MAX_CODEWORDS && !codeword_tags[codeword_count][8])
            codeword_count++;
        if (codeword_count == 0)
            fail("no codewords in tests/cases/tags.hex");

        // Classes by the model's status. Heavy codewords are kept only when
        // they converge at the reset cap, and sorted by iterations, because a
        // run at cap 15 on one that never converges would take 15 iterations.
        // Words one check short of a codeword never converge, and are sent
        // at caps 0 to 2 only.
        for (int index = 0; index < codeword_count; index++) begin
            logic [7:0] status15;
            logic [7:0] status2;
            status15 = expect15_status[index];
            status2 = expect2_status[index];
            if (status15[7] && status15[5:0] == 1)
                clean_list.push_back(index);
            else if (status15[7] && status15[5:0] >= 2 && status15[5:0] <= 5)
                noisy_list.push_back(index);
            if (!status2[7] && status15[7] && status15[5:0] <= 5)
                heavy_list.push_back(index);
            if (!status2[7] && !status15[7])
                near_list.push_back(index);
        end
        heavy_list.sort() with (expect15_status[item][5:0]);
        $display("vectors: %0d codewords, %0d clean, %0d noisy, %0d heavy, %0d one check short", codeword_count,
                 clean_list.size(), noisy_list.size(), heavy_list.size(), near_list.size());
    endtask

    function automatic int pick(string kind, int number);
        int found;
        found = -1;
        if (kind == "clean" && number < clean_list.size())
            found = clean_list[number];
        if (kind == "noisy" && number < noisy_list.size())
            found = noisy_list[number];
        if (kind == "heavy" && number < heavy_list.size())
            found = heavy_list[number];
        if (kind == "near" && number < near_list.size())
            found = near_list[number];
        if (found < 0)
            fail($sformatf("the vectors hold no %s codeword number %0d", kind, number));
        return found < 0 ? 0 : found;
    endfunction

    // ------------------------------------------------------------------
    // Clocks

    real dec_period = 1.0;
    real fab_high = 1.249;
    real fab_low = 1.248;
    real fab_phase = 0.3;
    logic dec_clk = 1'b0;
    logic fab_clk = 1'b0;
    longint dec_cycle = 0;
    longint fab_cycle = 0;

    initial begin
        int seed;
        if ($value$plusargs("period_ns=%f", dec_period))
            $display("dec_clk period %0.3f ns", dec_period);
        if ($value$plusargs("seed=%d", seed))
            fab_phase = real'(seed % 97) / 40.0;
    end

    always #(dec_period / 2.0) dec_clk = ~dec_clk;

    // fab_clk runs at 2.497 ns, so its phase against dec_clk drifts
    initial begin
        #(fab_phase);
        forever begin
            #(fab_low) fab_clk = 1'b1;
            #(fab_high) fab_clk = 1'b0;
        end
    end

    always @(posedge dec_clk)
        dec_cycle <= dec_cycle + 1;

    always @(posedge fab_clk)
        fab_cycle <= fab_cycle + 1;

    // ------------------------------------------------------------------
    // Design

    logic dec_rst_n = 1'b0;
    logic fab_rst_n = 1'b0;
    logic llr_valid = 1'b0;
    logic llr_ready;
    logic [95:0] llr_data = '0;
    logic [7:0] llr_tag = '0;
    logic llr_last = 1'b0;
    logic out_valid;
    logic out_ready = 1'b0;
    logic [63:0] out_data;
    logic [7:0] out_tag;
    logic [7:0] out_status;
    logic out_last;
    logic ahb_hsel = 1'b0;
    logic ahb_hwrite = 1'b0;
    logic ahb_hready;
    logic [1:0] ahb_htrans = 2'b00;
    logic [7:0] ahb_haddr = '0;
    logic [31:0] ahb_hwdata = '0;
    logic [31:0] ahb_hrdata;
    logic ahb_hreadyout;
    logic ahb_hresp;
    logic irq;
    logic scan_en = 1'b0;
    logic [83:0] scan_in = '0;
    logic [83:0] scan_out;

    // one slave on the bus
    assign ahb_hready = ahb_hreadyout;

    ldpc_cluster dut (
        .dec_clk       (dec_clk),
        .dec_rst_n     (dec_rst_n),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .llr_valid     (llr_valid),
        .llr_ready     (llr_ready),
        .llr_data      (llr_data),
        .llr_tag       (llr_tag),
        .llr_last      (llr_last),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_data      (out_data),
        .out_tag       (out_tag),
        .out_status    (out_status),
        .out_last      (out_last),
        .ahb_hsel      (ahb_hsel),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hready    (ahb_hready),
        .ahb_htrans    (ahb_htrans),
        .ahb_haddr     (ahb_haddr),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------
    // Verdict

    int error_count = 0;
    string test_name = "";

    function automatic void fail(string message);
        error_count++;
        $display("ERROR at %0.3f ns (dec cycle %0d): %s", $realtime, dec_cycle, message);
        if (error_count >= 20) begin
            $display("too many errors, stopping");
            $display("BENCH FAIL %s", test_name);
            $finish;
        end
    endfunction

    task automatic finish_run();
        if (!send_active && send_queue.size() == 0 && pending.size() == 0)
            check_bank_reads("at the end of the run");
        if (error_count == 0) begin
            $display("run %s ended at %0.3f ns after %0d dec cycles", test_name, $realtime, dec_cycle);
            $display("bank reads as expected for %0d results, and %0d that left ahead of a dec_rst_n unchecked",
                     reads_checked, reads_unchecked);
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL %s: %0d errors", test_name, error_count);
        end
        $finish;
    endtask

    // Every step of the bench acts at a falling edge and samples just after
    // it, so what it sees is exactly what the next rising edge will take.
    task automatic dec_step();
        @(negedge dec_clk);
    endtask

    task automatic fab_step();
        @(negedge fab_clk);
    endtask

    task automatic dec_wait(int cycles);
        repeat (cycles) @(negedge dec_clk);
    endtask

    task automatic fab_wait(int cycles);
        repeat (cycles) @(negedge fab_clk);
    endtask

    // ------------------------------------------------------------------
    // Settings in force, as a history of writes

    typedef struct {
        real time_ns;
        logic [31:0] value;
    } setting_t;

    setting_t cap_history[$];
    setting_t ctrl_history[$];
    int setting_values[$];

    function automatic void record_setting(logic [7:0] address, logic [31:0] value, real time_ns);
        setting_t item;
        item.time_ns = time_ns;
        if (address == ADDR_CTRL) begin
            item.value = value & 32'h0000_FF01;
            ctrl_history.push_back(item);
        end
        else begin
            item.value = value & 32'h0000_003F;
            cap_history.push_back(item);
        end
    endfunction

    // The values a codeword starting at time_ns may use: the one in force
    // SETTING_CROSS_NS before, and any written since.
    function automatic void settings_at(logic [7:0] address, real time_ns);
        setting_t history[$];
        int base;
        history = address == ADDR_CTRL ? ctrl_history : cap_history;
        setting_values.delete();
        base = 0;
        foreach (history[i])
            if (history[i].time_ns <= time_ns - SETTING_CROSS_NS)
                base = i;
        for (int i = base; i < history.size(); i++)
            if (i == base || history[i].time_ns <= time_ns)
                setting_values.push_back(int'(history[i].value));
    endfunction

    // No setting write or fab_rst_n release within the crossing time
    function automatic bit settings_steady(real time_ns);
        return ctrl_history[$].time_ns < time_ns - SETTING_CROSS_NS
               && cap_history[$].time_ns < time_ns - SETTING_CROSS_NS;
    endfunction

    function automatic int engines_enabled(logic [31:0] ctrl);
        int count;
        count = 0;
        for (int engine = 0; engine < 8; engine++)
            count += int'(ctrl[8 + engine]);
        return ctrl[0] ? count : 0;
    endfunction

    // The most engines that any value in force allows
    function automatic int engines_allowed_at(real time_ns);
        int most;
        settings_at(ADDR_CTRL, time_ns);
        most = 0;
        foreach (setting_values[i])
            if (engines_enabled(32'(setting_values[i])) > most)
                most = engines_enabled(32'(setting_values[i]));
        return most;
    endfunction

    // ------------------------------------------------------------------
    // Expected results, keyed by tag

    typedef enum int {SOURCE_ZERO, SOURCE_CAP15, SOURCE_CAP2, SOURCE_CAP1, SOURCE_UNKNOWN} source_t;

    typedef struct {
        int index;
        bit framing;
        logic [3:0][7:0] caps;
        int cap_count;
        longint first_cycle;
        longint last_cycle;
        bit loaded;
        int engine;
        int word_cap;
    } expect_t;

    expect_t pending [int];

    int results_done = 0;
    int results_fail = 0;
    int iterations_after_first = 0;
    longint worst_iteration_cycles = 0;

    function automatic source_t outcome(int index, bit framing, int cap, output logic [7:0] status);
        int effective;
        logic [7:0] status15;
        effective = cap == 0 ? 1 : cap;
        status = 8'h00;
        if (framing) begin
            status = 8'h40;
            return SOURCE_ZERO;
        end
        status15 = expect15_status[index];
        if (status15[7] && status15[5:0] <= effective) begin
            status = status15;
            return SOURCE_CAP15;
        end
        if (effective == 2) begin
            status = expect2_status[index];
            return SOURCE_CAP2;
        end
        if (effective == 1) begin
            status = expect1_status[index];
            return SOURCE_CAP1;
        end
        if (effective == 15) begin
            status = status15;
            return SOURCE_CAP15;
        end
        return SOURCE_UNKNOWN;
    endfunction

    function automatic logic [63:0] expected_beat(source_t source, int index, int beat);
        if (source == SOURCE_CAP15)
            return expect15_data[index * BEATS + beat];
        if (source == SOURCE_CAP2)
            return expect2_data[index * BEATS + beat];
        if (source == SOURCE_CAP1)
            return expect1_data[index * BEATS + beat];
        return 64'h0;
    endfunction

    // ------------------------------------------------------------------
    // LLR sender with a codeword queue

    typedef struct {
        int index;
        int length;
        int tag;
        int gap_percent;
    } send_t;

    send_t send_queue[$];
    send_t sending;
    bit send_active = 1'b0;
    int send_position = 0;
    bit send_started = 1'b0;
    bit llr_fire = 1'b0;
    int llr_gap_percent = 0;
    int send_hold_at = -1;
    longint first_symbol_cycle = 0;
    int codewords_started = 0;

    function automatic bit tag_in_use(int tag);
        if (pending.exists(tag))
            return 1'b1;
        if (send_active && sending.tag == tag)
            return 1'b1;
        foreach (send_queue[i])
            if (send_queue[i].tag == tag)
                return 1'b1;
        return 1'b0;
    endfunction

    // The model's tag when it is free, else the next free one
    function automatic int free_tag(int index);
        int tag;
        tag = int'(codeword_tags[index][7:0]);
        for (int step = 0; step < 256 && tag_in_use(tag); step++)
            tag = (tag + 1) % 256;
        return tag;
    endfunction

    function automatic void send_codeword(int index, int length = SYMBOLS, int gap_percent = -1);
        send_t entry;
        entry.index = index;
        entry.length = length;
        entry.tag = free_tag(index);
        entry.gap_percent = gap_percent < 0 ? llr_gap_percent : gap_percent;
        send_queue.push_back(entry);
    endfunction

    // Symbols past the end of a long codeword repeat its own, so every
    // vector still has its best entry at 0.
    function automatic logic [95:0] symbol_data(int index, int position);
        return codeword_symbols[index * SYMBOLS + position % SYMBOLS];
    endfunction

    function automatic void start_expectation(real edge_ns);
        expect_t entry;
        entry.index = sending.index;
        entry.framing = (sending.length - send_position) != SYMBOLS;
        settings_at(ADDR_ITER_CAP, edge_ns);
        entry.caps = '0;
        entry.cap_count = setting_values.size() > 4 ? 4 : setting_values.size();
        for (int i = 0; i < entry.cap_count; i++)
            entry.caps[i] = 8'(setting_values[i]);
        entry.first_cycle = dec_cycle;
        entry.last_cycle = 0;
        entry.loaded = 1'b0;
        entry.engine = -1;
        entry.word_cap = -1;
        if (!entry.framing && send_position != 0)
            fail("a reset left exactly 1,152 symbols of a long codeword; the bench cannot predict that result");
        // An engine is free once the collector holds the last beat of its
        // result, so one result at the output port may have freed its engine.
        if (pending.size() - int'(out_valid || beat_number > 0) >= engines_allowed_at(edge_ns))
            fail($sformatf("codeword with tag %02h taken while %0d results are open (%0d at the output port) and %0d engines may take one",
                           sending.tag, pending.size(), int'(out_valid || beat_number > 0), engines_allowed_at(edge_ns)));
        pending[sending.tag] = entry;
        first_symbol_cycle = dec_cycle;
        codewords_started++;
    endfunction

    // The sender plays the soft-read unit, which is not in dec_rst_n: after a
    // reset it finishes the codeword it was sending.
    initial begin : llr_sender
        forever begin
            dec_step();

            if (llr_fire) begin
                if (!send_started) begin
                    start_expectation($realtime - dec_period / 2.0);
                    send_started = 1'b1;
                end
                if (llr_last) begin
                    if (pending.exists(sending.tag)) begin
                        pending[sending.tag].last_cycle = dec_cycle;
                        pending[sending.tag].loaded = 1'b1;
                    end
                    send_active = 1'b0;
                end
                send_position++;
            end

            if (!send_active && send_queue.size() > 0) begin
                sending = send_queue.pop_front();
                send_active = 1'b1;
                send_position = 0;
                send_started = 1'b0;
            end

            // A gap never falls on a symbol already offered, which stays until taken.
            if (send_active && !(llr_valid && !llr_fire)
                    && (send_position == send_hold_at
                        || (send_position > 0 && $urandom_range(99) < sending.gap_percent))) begin
                llr_valid = 1'b0;
            end
            else if (send_active) begin
                llr_valid = 1'b1;
                llr_data = symbol_data(sending.index, send_position);
                llr_tag = 8'(sending.tag);
                llr_last = send_position == sending.length - 1;
            end
            else begin
                llr_valid = 1'b0;
                llr_last = 1'b0;
            end

            #(SETTLE);
            llr_fire = llr_valid && llr_ready;
            if (!dec_rst_n)
                send_started = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Result monitor and scoreboard

    int ready_percent = 100;
    bit ready_hold_low = 1'b0;
    int beat_number = 0;
    int result_tag = 0;
    logic [7:0] result_status = '0;
    bit result_framing = 1'b0;
    source_t result_source = SOURCE_ZERO;
    int result_index = 0;
    bit out_stalled = 1'b0;
    logic [63:0] stalled_data = '0;
    logic [7:0] stalled_tag = '0;
    logic [7:0] stalled_status = '0;
    logic stalled_last = 1'b0;
    longint last_result_cycle = 0;
    int served_tags[$];
    longint first_beat_cycles[int];
    int output_reset_cycles = 0;

    // With ready_bursts set, out_ready comes in bursts from the bench's own
    // generator, the same whatever seed the simulator is given. A low burst
    // of up to 100 cycles backs beats up through every buffer on the way from
    // the engine, and in the burst after it out_ready is high in about two
    // cycles of three.
    bit ready_bursts = 1'b0;
    logic [31:0] ready_state = 32'h2545_F491;
    bit burst_level = 1'b0;
    int burst_left = 0;

    // With tail_stall set, out_ready stays low for TAIL_STALL_CYCLES once beat
    // TAIL_STALL_BEAT of a result has been taken. An engine unloads a beat about
    // every 16 cycles, so the collector's six buffers fill with beats 65 to 70
    // and the engine holds beat 71 at its own port for the rest of the stall.
    localparam int TAIL_STALL_BEAT = 64;
    localparam int TAIL_STALL_CYCLES = 160;
    bit tail_stall = 1'b0;
    int tail_hold = 0;

    function automatic int ready_draw(int range);
        ready_state ^= ready_state << 13;
        ready_state ^= ready_state >> 17;
        ready_state ^= ready_state << 5;
        return int'(ready_state % 32'(range));
    endfunction

    function automatic bit next_ready();
        if (!ready_bursts)
            return $urandom_range(99) < ready_percent;
        if (burst_left == 0) begin
            burst_level = !burst_level;
            burst_left = burst_level ? 1 + ready_draw(40) : 1 + ready_draw(100);
        end
        burst_left--;
        return burst_level && ready_draw(3) != 0;
    endfunction

    function automatic void first_beat();
        expect_t entry;
        logic [7:0] status;
        source_t source;
        string allowed;

        result_tag = int'(out_tag);
        result_status = out_status;
        result_framing = out_status[6];
        result_source = SOURCE_UNKNOWN;
        served_tags.push_back(result_tag);
        first_beat_cycles[result_tag] = dec_cycle;
        if (!pending.exists(result_tag)) begin
            fail($sformatf("result with tag %02h, status %02h, but no codeword with that tag is open", out_tag,
                           out_status));
            return;
        end

        // The status picks among the caps that may be in force.
        entry = pending[result_tag];
        result_index = entry.index;
        result_framing = entry.framing;
        if (!entry.loaded)
            fail($sformatf("result with tag %02h began before its last symbol was sent", out_tag));
        allowed = "";
        for (int i = 0; i < entry.cap_count; i++) begin
            source = outcome(entry.index, entry.framing, int'(entry.caps[i]), status);
            if (source == SOURCE_UNKNOWN)
                fail($sformatf("the model gives no result of codeword %0d at cap %0d", entry.index, entry.caps[i]));
            else if (out_status == status)
                result_source = source;
            allowed = {allowed, $sformatf(" %02h", status)};
        end
        if (result_source == SOURCE_UNKNOWN) begin
            fail($sformatf("tag %02h (codeword %0d%s): status %02h, expected%s", out_tag, entry.index,
                           entry.framing ? ", framing" : "", out_status, allowed));
            result_source = outcome(entry.index, entry.framing, int'(entry.caps[0]), status);
        end

        // A run that knows which settings word chose the engine wants that word's cap.
        if (entry.word_cap >= 0) begin
            void'(outcome(entry.index, entry.framing, entry.word_cap, status));
            if (out_status != status)
                fail($sformatf("tag %02h: status %02h, expected %02h at cap %0d of the word that chose engine %0d",
                               out_tag, out_status, status, entry.word_cap, entry.engine));
        end

        if (!entry.framing && out_status[5:0] != 0) begin
            longint cycles;
            cycles = (dec_cycle + 1 - entry.last_cycle) / longint'(out_status[5:0]);
            if (cycles > worst_iteration_cycles)
                worst_iteration_cycles = cycles;
            iterations_after_first += int'(out_status[5:0]) - 1;
        end
    endfunction

    function automatic void take_beat();
        if (beat_number == 0) begin
            first_beat();
        end
        else begin
            if (out_tag != 8'(result_tag))
                fail($sformatf("beat %0d carries tag %02h within the result of tag %02h", beat_number, out_tag,
                               result_tag));
            if (out_status != result_status)
                fail($sformatf("beat %0d of tag %02h carries status %02h after %02h", beat_number, result_tag,
                               out_status, result_status));
        end

        if (result_source != SOURCE_UNKNOWN) begin
            logic [63:0] wanted;
            wanted = expected_beat(result_source, result_index, beat_number);
            if (out_data != wanted)
                fail($sformatf("tag %02h beat %0d: data %016h, expected %016h", result_tag, beat_number, out_data,
                               wanted));
        end
        if (out_last != (beat_number == BEATS - 1))
            fail($sformatf("tag %02h beat %0d: out_last %0b", result_tag, beat_number, out_last));

        if (out_last || beat_number == BEATS - 1) begin
            if (pending.exists(result_tag))
                pending.delete(result_tag);
            reads_expected += result_framing ? 0 : ITERATION_READS * longint'(result_status[5:0]) + UNLOAD_READS;
            reads_results++;
            results_done++;
            if (!result_status[7])
                results_fail++;
            last_result_cycle = dec_cycle;
            beat_number = 0;
        end
        else begin
            beat_number++;
            if (tail_stall && beat_number == TAIL_STALL_BEAT + 1)
                tail_hold = TAIL_STALL_CYCLES;
        end
    endfunction

    initial begin : result_monitor
        forever begin
            dec_step();
            if (tail_hold > 0) begin
                tail_hold--;
                out_ready = 1'b0;
            end
            else begin
                out_ready = !ready_hold_low && next_ready();
            end
            #(SETTLE);

            // The output logic takes its reset values only at E2, so after a
            // one-cycle reset a beat may still be offered with dec_rst_n high.
            // The port goes unjudged until E2 has passed.
            if (!dec_rst_n)
                output_reset_cycles = 3;
            else if (output_reset_cycles > 0)
                output_reset_cycles--;

            if (!dec_rst_n || output_reset_cycles > 0) begin
                // Everything in the engines is dropped, and a result cut off is forgotten.
                pending.delete();
                beat_number = 0;
                out_stalled = 1'b0;
            end
            else begin
                if (out_stalled) begin
                    if (!out_valid)
                        fail("out_valid fell before its beat was taken");
                    else if (out_data != stalled_data || out_tag != stalled_tag || out_status != stalled_status
                             || out_last != stalled_last)
                        fail("a result beat changed while out_ready was low");
                end
                if (out_valid && out_ready)
                    take_beat();
                out_stalled = out_valid && !out_ready;
                stalled_data = out_data;
                stalled_tag = out_tag;
                stalled_status = out_status;
                stalled_last = out_last;
            end
        end
    end

    // ------------------------------------------------------------------
    // Bank reads and store clocks

    // Every layer reads the posterior and message words of each symbol twice, and the unload reads
    // each posterior word once. A framing-error result reads no bank.
    localparam int ITERATION_READS = 2 * 2 * 3 * SYMBOLS;
    localparam int UNLOAD_READS = SYMBOLS;

    // The SRAM models count the reads of all eight engines together, so the count is judged only
    // where every engine is idle and every result has left. The reads since the last such point
    // must then be those of the results that left in between.
    int unsigned reads_base = 0;
    longint reads_expected = 0;
    int reads_results = 0;
    int reads_checked = 0;
    int reads_unchecked = 0;
    logic [4:0] reset_history = '0;

    function automatic void check_bank_reads(string what);
        int unsigned reads;
        if (!dec_rst_n || reset_history != '0)
            return;
        reads = engine_bench_pkg::sram_reads - reads_base;
        if (longint'(reads) != reads_expected)
            fail($sformatf("%s: %0d bank reads since the last idle point, expected %0d for the %0d results that left",
                           what, reads, reads_expected, reads_results));
        reads_checked += reads_results;
        reads_base = engine_bench_pkg::sram_reads;
        reads_expected = 0;
        reads_results = 0;
    endfunction

    // A dec_rst_n cuts off whatever the engines were reading. The macros take the last of those
    // reads at E3 and nothing new before R5, so the count starts again after E4 (and after each
    // later edge of a longer reset), and the results that left since the last idle point go
    // unchecked.
    int reset_edges = 0;

    always @(posedge dec_clk) begin
        reset_history <= {reset_history[3:0], !dec_rst_n};
        reset_edges <= reset_edges + int'(!dec_rst_n);
    end

    initial begin : reads_after_reset
        forever begin
            dec_step();
            if (reset_history[4]) begin
                reads_unchecked += reads_results;
                reads_base = engine_bench_pkg::sram_reads;
                reads_expected = 0;
                reads_results = 0;
            end
        end
    end

    // ------------------------------------------------------------------
    // dec_clk port checks

    int dec_reset_edges = 0;
    int dec_release_edges = 1000;
    int edges_since_reset = 1000;
    longint llr_stall_cycles = 0;
    longint setting_write_dec_cycle = -1000;

    initial begin : dec_port_checks
        forever begin
            dec_step();
            #(SETTLE);
            // edges since E0, the first to sample dec_rst_n low
            if (!dec_rst_n && dec_reset_edges == 0)
                edges_since_reset = 0;
            else if (edges_since_reset < 1000)
                edges_since_reset++;

            if (!dec_rst_n) begin
                dec_reset_edges++;
                dec_release_edges = 0;
            end
            else begin
                dec_reset_edges = 0;
                if (dec_release_edges < 1000)
                    dec_release_edges++;
            end

            if (llr_ready && (!dec_rst_n || dec_release_edges <= READY_LOW_EDGES))
                fail("llr_ready is high while dec_rst_n is low or the input logic is still in reset");
            if (out_valid && edges_since_reset >= OUT_LOW_AFTER_EDGES
                    && (!dec_rst_n || dec_release_edges <= OUT_LOW_RELEASE_EDGES))
                fail("out_valid is high while the output logic is in reset");
            if (dec_rst_n && dec_release_edges == READY_HIGH_AFTER_EDGES + 1 && !llr_ready
                    && engines_allowed_at($realtime) > 0 && settings_steady($realtime))
                fail("llr_ready is still low eight cycles after dec_rst_n was released");

            // Once the first symbol is taken, llr_ready stays high to the last.
            if (dec_rst_n && dec_release_edges > READY_LOW_EDGES && send_active && send_started && !llr_ready)
                fail("llr_ready fell within a codeword");

            // A first symbol waiting while an engine is free must get in.
            if (dec_rst_n && send_active && !send_started && llr_valid && !llr_ready
                    && pending.size() < engines_allowed_at($realtime) && dec_cycle - setting_write_dec_cycle > 200)
                llr_stall_cycles++;
            else
                llr_stall_cycles = 0;
            if (llr_stall_cycles == 300)
                fail($sformatf("llr_ready stayed low for 300 cycles with %0d results open and an engine free",
                               pending.size()));
        end
    end

    // ------------------------------------------------------------------
    // AHB-Lite master

    typedef struct {
        bit write;
        logic [1:0] trans;
        logic [7:0] address;
        logic [31:0] write_data;
        logic [31:0] read_data;
        bit error;
        int wait_states;
        longint done_cycle;
    } ahb_t;

    ahb_t ahb_list[$];
    bit ahb_busy = 1'b0;
    longint last_setting_done = -100;

    function automatic bit is_setting(logic [7:0] address);
        return address == ADDR_CTRL || address == ADDR_ITER_CAP;
    endfunction

    function automatic bit is_mapped(logic [7:0] address);
        return address <= ADDR_STALL_COUNT && address[1:0] == 2'b00;
    endfunction

    // The master runs as its own process, so each call site stays small.
    task automatic ahb_run();
        ahb_busy = 1'b1;
        wait (!ahb_busy);
    endtask

    // A data phase ends: check its response and keep the settings' history.
    function automatic void ahb_complete(int index, bit error_first);
        ahb_t item;
        item = ahb_list[index];
        item.read_data = ahb_hrdata;
        item.error = ahb_hresp;
        item.done_cycle = fab_cycle + 1;
        if (ahb_hresp && !error_first)
            fail($sformatf("ERROR response at %02h without its first cycle (HREADYOUT low)", item.address));
        if (item.trans[1] && !is_mapped(item.address) && !ahb_hresp)
            fail($sformatf("transfer to unmapped address %02h answered OKAY", item.address));
        if (!(item.trans[1] && !is_mapped(item.address)) && ahb_hresp)
            fail($sformatf("transfer to %02h (htrans %0d) answered ERROR", item.address, item.trans));
        if (item.trans[1] && item.write && is_setting(item.address) && !ahb_hresp) begin
            if (item.done_cycle - last_setting_done < 4)
                fail($sformatf("setting write to %02h ended %0d fab_clk cycles after the previous one", item.address,
                               item.done_cycle - last_setting_done));
            last_setting_done = item.done_cycle;
            record_setting(item.address, item.write_data, $realtime - SETTLE + fab_low);
            setting_write_dec_cycle = dec_cycle;
        end
        else if (item.wait_states != 0 && !ahb_hresp) begin
            fail($sformatf("%s of %02h took %0d wait states", item.write ? "write" : "read", item.address,
                           item.wait_states));
        end
        ahb_list[index] = item;
    endfunction

    // Runs the transfers in ahb_list back to back, address and data phases
    // overlapped, and leaves their results in place.
    initial begin : ahb_master
        int address_index;
        int data_index;
        bit error_first;
        forever begin
            wait (ahb_busy);
            address_index = 0;
            data_index = -1;
            error_first = 1'b0;
            while (address_index < ahb_list.size() || data_index >= 0) begin
                fab_step();
                if (address_index < ahb_list.size()) begin
                    ahb_hsel = 1'b1;
                    ahb_htrans = ahb_list[address_index].trans;
                    ahb_hwrite = ahb_list[address_index].write;
                    ahb_haddr = ahb_list[address_index].address;
                end
                else begin
                    ahb_hsel = 1'b0;
                    ahb_htrans = 2'b00;
                    ahb_hwrite = 1'b0;
                    ahb_haddr = 8'h00;
                end
                if (data_index >= 0 && ahb_list[data_index].write)
                    ahb_hwdata = ahb_list[data_index].write_data;
                else
                    ahb_hwdata = $urandom;
                #(SETTLE);

                if (!ahb_hreadyout) begin
                    if (data_index < 0) begin
                        fail("HREADYOUT is low with no transfer in its data phase");
                    end
                    else begin
                        ahb_list[data_index].wait_states++;
                        if (ahb_hresp)
                            error_first = 1'b1;
                    end
                end
                else begin
                    if (data_index >= 0)
                        ahb_complete(data_index, error_first);
                    error_first = 1'b0;
                    if (address_index < ahb_list.size()) begin
                        data_index = address_index;
                        address_index++;
                    end
                    else begin
                        data_index = -1;
                    end
                end
            end
            fab_step();
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwrite = 1'b0;
            ahb_busy = 1'b0;
        end
    end

    function automatic ahb_t ahb_item(bit write, logic [7:0] address, logic [31:0] data = 32'h0,
                                      logic [1:0] trans = 2'b10);
        ahb_t item;
        item.write = write;
        item.trans = trans;
        item.address = address;
        item.write_data = data;
        item.read_data = 32'h0;
        item.error = 1'b0;
        item.wait_states = 0;
        item.done_cycle = 0;
        return item;
    endfunction

    task automatic ahb_write(logic [7:0] address, logic [31:0] data);
        ahb_list.delete();
        ahb_list.push_back(ahb_item(1'b1, address, data));
        ahb_run();
    endtask

    task automatic ahb_read(logic [7:0] address, output logic [31:0] data);
        ahb_list.delete();
        ahb_list.push_back(ahb_item(1'b0, address));
        ahb_run();
        data = ahb_list[0].read_data;
    endtask

    task automatic expect_register(logic [7:0] address, logic [31:0] value, string what);
        logic [31:0] data;
        ahb_read(address, data);
        if (data !== value)
            fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, value));
    endtask

    // A setting write, then time for it to be in force
    task automatic set_cap(int cap);
        ahb_write(ADDR_ITER_CAP, 32'(cap));
        fab_wait(9);
    endtask

    task automatic set_ctrl(logic [31:0] value);
        ahb_write(ADDR_CTRL, value);
        fab_wait(9);
    endtask

    // ------------------------------------------------------------------
    // fab_clk port checks, event counters and irq

    // Events that the bench knows of without a result on the port (a result
    // cut off by dec_rst_n), and the totals at the last fab_rst_n.
    int events_unseen_done = 0;
    int events_unseen_fail = 0;
    int done_at_fab_reset = 0;
    int fail_at_fab_reset = 0;
    bit irq_must_stay_low = 1'b0;
    int fab_reset_edges = 0;

    initial begin : fab_port_checks
        forever begin
            fab_step();
            #(SETTLE);
            if (irq_must_stay_low && irq)
                fail("irq rose with no event");

            // After the first edge of fab_rst_n the slave answers idle.
            if (fab_reset_edges > 0 && !fab_rst_n) begin
                if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 32'h0)
                    fail($sformatf("during fab_rst_n HREADYOUT %0b, HRESP %0b, HRDATA %08h", ahb_hreadyout, ahb_hresp,
                                   ahb_hrdata));
                if (irq)
                    fail("irq is high during fab_rst_n");
            end
            fab_reset_edges = fab_rst_n ? 0 : fab_reset_edges + 1;
        end
    end

    task automatic check_counters(string what);
        int done;
        int failed;
        done = results_done + events_unseen_done - done_at_fab_reset;
        failed = results_fail + events_unseen_fail - fail_at_fab_reset;
        expect_register(ADDR_CW_COUNT, 32'(done), {what, ", CW_COUNT"});
        expect_register(ADDR_FAIL_COUNT, 32'(failed), {what, ", FAIL_COUNT"});
    endtask

    task automatic check_irq(logic [1:0] status, string what);
        logic [31:0] enable;
        expect_register(ADDR_IRQ_STATUS, {30'b0, status}, {what, ", IRQ_STATUS"});
        ahb_read(ADDR_IRQ_ENABLE, enable);
        fab_wait(2);
        #(SETTLE);
        if (irq != |(status & enable[1:0]))
            fail($sformatf("%s: irq is %0b with IRQ_STATUS %02b and IRQ_ENABLE %02b", what, irq, status, enable[1:0]));
    endtask

    task automatic clear_irq();
        ahb_write(ADDR_IRQ_STATUS, 32'h3);
    endtask

    // ------------------------------------------------------------------
    // Resets

    // The fab_clk side leaves reset first, so its reset values have crossed
    // when dec_rst_n is released.
    task automatic reset_both();
        dec_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        dec_wait(20);
        fab_step();
        fab_rst_n = 1'b1;
        record_setting(ADDR_CTRL, CTRL_RESET, $realtime + fab_low);
        record_setting(ADDR_ITER_CAP, 32'(CAP_RESET), $realtime + fab_low);
        fab_wait(20);
        dec_step();
        dec_rst_n = 1'b1;
        dec_wait(20);
    endtask

    // The release falls on a falling edge, so the next rising edge is the
    // first one with the reset high.
    task automatic dec_reset(int cycles = 6);
        dec_step();
        dec_rst_n = 1'b0;
        dec_wait(cycles);
        dec_rst_n = 1'b1;
    endtask

    task automatic fab_reset_start();
        fab_step();
        fab_rst_n = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
    endtask

    // The reset values cross like a write that ends at the first edge after
    // the release.
    function automatic void fab_reset_release();
        fab_rst_n = 1'b1;
        done_at_fab_reset = results_done + events_unseen_done;
        fail_at_fab_reset = results_fail + events_unseen_fail;
        last_setting_done = -100;
        record_setting(ADDR_CTRL, CTRL_RESET, $realtime + fab_low);
        record_setting(ADDR_ITER_CAP, 32'(CAP_RESET), $realtime + fab_low);
    endfunction

    task automatic fab_reset(int cycles = 4);
        fab_reset_start();
        fab_wait(cycles);
        fab_reset_release();
    endtask

    // ------------------------------------------------------------------
    // Waiting

    task automatic wait_results(int limit_cycles, string what);
        longint start;
        bit idle;
        int unsigned store_clocks;
        int resets;
        start = dec_cycle;
        while ((send_active || send_queue.size() > 0 || pending.size() > 0) && dec_cycle - start < limit_cycles)
            dec_step();
        idle = !(send_active || send_queue.size() > 0 || pending.size() > 0);
        if (!idle)
            fail($sformatf("%s: %0d results still open after %0d cycles", what, pending.size(), limit_cycles));
        else
            check_bank_reads(what);

        // Events show in the counters within five fab_clk cycles. Meanwhile no engine decodes, so the
        // stores' clock stands still unless a reset holds the gates open.
        idle = idle && dec_rst_n && reset_history == '0;
        store_clocks = engine_bench_pkg::store_clocks;
        resets = reset_edges;
        fab_wait(6);
        if (idle && reset_edges == resets && engine_bench_pkg::store_clocks != store_clocks)
            fail($sformatf("%s: the forward and backward stores took %0d clock edges with every engine idle", what,
                           engine_bench_pkg::store_clocks - store_clocks));
    endtask

    task automatic wait_sent(int limit_cycles, string what);
        longint start;
        start = dec_cycle;
        while ((send_active || send_queue.size() > 0) && dec_cycle - start < limit_cycles)
            dec_step();
        if (send_active || send_queue.size() > 0)
            fail($sformatf("%s: codewords still unsent after %0d cycles", what, limit_cycles));
    endtask

    task automatic wait_symbols(int count);
        while (!(send_active && send_started && send_position >= count))
            dec_step();
    endtask

    // Busy flags as STATUS shows them, polled until they match
    task automatic expect_busy(logic [7:0] mask, string what, int tries = 40);
        logic [31:0] data;
        int count;
        count = 0;
        do begin
            ahb_read(ADDR_STATUS, data);
            count++;
        end while (data[7:0] != mask && count < tries);
        if (data !== {24'b0, mask})
            fail($sformatf("%s: STATUS reads %08h, expected %02h", what, data, mask));
    endtask

    // ------------------------------------------------------------------
    // Runs

    `include "ldpc_cluster_tb_runs.svh"

    // ------------------------------------------------------------------
    // Main

    bit run_go = 1'b0;
    bit run_known = 1'b0;

    initial begin : main
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        load_vectors();
        reset_both();
        run_go = 1'b1;
        dec_step();
        if (!run_known) begin
            fail($sformatf("unknown test %s", test_name));
            finish_run();
        end
    end

    // Each run is a process of its own, which keeps the simulator's code for
    // any one process small enough to compile quickly.
    `define RUN(name, call) \
        initial begin \
            wait (run_go); \
            if (test_name == name) begin \
                run_known = 1'b1; \
                call; \
                finish_run(); \
            end \
        end

    `RUN("workload", run_workload())
    `RUN("converge", run_converge())
    `RUN("cap", run_cap())
    `RUN("framing", run_framing())
    `RUN("backpressure", run_backpressure())
    `RUN("registers", run_registers())
    `RUN("dec_reset_load", run_dec_reset("load"))
    `RUN("dec_reset_decode", run_dec_reset("decode"))
    `RUN("dec_reset_unload", run_dec_reset_unload())
    `RUN("fab_reset", run_fab_reset())
    `RUN("settings", run_settings())
    `RUN("short_codeword", run_short_codeword())

    // Each run has a limit in simulated time well above its length.
    initial begin : watchdog
        string name;
        int limit_us;
        if (!$value$plusargs("test=%s", name))
            name = "workload";
        limit_us = name == "workload" || name == "settings" ? 400 : 200;
        #(real'(limit_us) * 1000.0);
        $display("watchdog: run %s still going after %0d us", name, limit_us);
        $display("BENCH FAIL %s: watchdog", name);
        $finish;
    end

endmodule
