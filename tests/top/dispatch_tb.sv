// Dispatcher check: random codewords of random length against eight modelled engines
`timescale 1ns/1ps

module dispatch_tb;

    localparam int RELEASE_WINDOW = 12;

    logic dec_clk = 1'b0;
    logic dec_rst_n = 1'b0;

    always #0.5 dec_clk = ~dec_clk;

    // design
    logic             pin_reset;
    logic [7:0]       engine_rst_n;
    logic             dispatch_reset;
    logic             collect_reset;
    logic             status_reset;
    logic             llr_valid = 1'b0;
    logic             llr_ready;
    logic [95:0]      llr_data = '0;
    logic [7:0]       llr_tag = '0;
    logic             llr_last = 1'b0;
    logic             settings_valid = 1'b0;
    logic             cluster_enable = 1'b1;
    logic [7:0]       engine_enable = 8'hFF;
    logic [5:0]       iter_cap = 6'd15;
    logic [7:0]       engine_llr_valid;
    logic [3:0][95:0] pair_llr_data;
    logic [3:0][7:0]  pair_llr_tag;
    logic [3:0]       pair_llr_last;
    logic [3:0][5:0]  pair_iter_cap;
    logic [7:0]       engine_cfg_enable;
    logic [7:0]       engine_idle;
    logic [7:0]       result_taken;
    logic [7:0]       engine_busy;

    dec_reset_tree u_reset (
        .dec_clk        (dec_clk),
        .dec_rst_n      (dec_rst_n),
        .pin_reset      (pin_reset),
        .engine_rst_n   (engine_rst_n),
        .dispatch_reset (dispatch_reset),
        .collect_reset  (collect_reset),
        .status_reset   (status_reset)
    );

    cw_dispatch dut (
        .dec_clk           (dec_clk),
        .dec_rst_n         (dec_rst_n),
        .pin_reset         (pin_reset),
        .reset             (dispatch_reset),
        .llr_valid         (llr_valid),
        .llr_ready         (llr_ready),
        .llr_data          (llr_data),
        .llr_tag           (llr_tag),
        .llr_last          (llr_last),
        .settings_valid    (settings_valid),
        .cluster_enable    (cluster_enable),
        .engine_enable     (engine_enable),
        .iter_cap          (iter_cap),
        .engine_llr_valid  (engine_llr_valid),
        .pair_llr_data     (pair_llr_data),
        .pair_llr_tag      (pair_llr_tag),
        .pair_llr_last     (pair_llr_last),
        .pair_iter_cap     (pair_iter_cap),
        .engine_cfg_enable (engine_cfg_enable),
        .engine_idle       (engine_idle),
        .result_taken      (result_taken),
        .engine_busy       (engine_busy)
    );

    int errors = 0;
    bit debug = 0;
    longint cycle = 0;

    task automatic fail(string message);
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        errors++;
        if (errors > 10) begin
            $display("BENCH FAIL too many errors");
            $finish;
        end
    endtask

    // ------------------------------------------------------------------
    // Codewords as sent, in order of their first symbol

    typedef struct {
        logic [95:0] symbols[$];
        logic [7:0]  tag;
        logic [5:0]  cap;
        int          engine;
        int          lowest_free;
        bit          forgotten;
    } codeword_t;

    codeword_t sent[$];
    int        open_codeword = -1;

    // engine models: what each engine received and when it may be released
    logic [7:0]  occupied = '0;
    longint      free_since[8];
    int          receiving[8];
    int          position[8];
    int          done_wait[8];
    int          idle_wait[8];
    logic [7:0]  idle_model = 8'hFF;
    logic [7:0]  taken_model = '0;
    int          codewords_done = 0;
    bit          hold_results = 1'b0;
    int          engines_used[8];

    assign engine_idle = idle_model;
    assign result_taken = taken_model;

    initial begin
        for (int engine = 0; engine < 8; engine++) begin
            free_since[engine] = 0;
            receiving[engine] = -1;
            engines_used[engine] = 0;
        end
    end

    function automatic logic [7:0] allowed_engines();
        return settings_valid ? ({8{cluster_enable}} & engine_enable) : 8'h00;
    endfunction

    // lowest engine that has been enabled and free for the whole release window
    function automatic int surely_free();
        for (int engine = 0; engine < 8; engine++) begin
            if (allowed_engines()[engine] && !occupied[engine] && !engine_busy[engine]
                    && cycle - free_since[engine] > RELEASE_WINDOW)
                return engine;
        end
        return -1;
    endfunction

    // ------------------------------------------------------------------
    // Port checks and the record of accepted symbols

    longint settings_since = 0;

    // llr_ready stays low in every cycle with dec_rst_n low and up to the second edge after release
    int high_edges = 0;

    // The cap goes with the settings that chose the engine, a cycle before the first symbol
    logic [5:0] choice_iter_cap = 6'd15;

    always @(posedge dec_clk) begin
        cycle <= cycle + 1;
        if (!dec_rst_n && llr_ready)
            fail("llr_ready is high while dec_rst_n is low");
        if (high_edges <= 2 && llr_ready)
            fail($sformatf("llr_ready is high %0d edges after dec_rst_n was released", high_edges));
        high_edges = dec_rst_n ? high_edges + 1 : 0;
        if (llr_valid && llr_ready) begin
            if (open_codeword < 0) begin
                codeword_t entry;
                int lowest;
                entry.tag = llr_tag;
                entry.cap = choice_iter_cap;
                entry.engine = -1;
                entry.lowest_free = surely_free();
                entry.forgotten = 1'b0;
                sent.push_back(entry);
                open_codeword = sent.size() - 1;
            end
            sent[open_codeword].symbols.push_back(llr_data);
            if (debug) $display("%0d accept cw %0d last %0b ready %0b rst %0b", cycle, open_codeword, llr_last, llr_ready, dec_rst_n);
            if (llr_last)
                open_codeword = -1;
        end
        choice_iter_cap = iter_cap;
    end

    // A first symbol must get in while an engine has been free for the whole window.
    int waited = 0;

    always @(posedge dec_clk) begin
        if (dec_rst_n && !dispatch_reset && !pin_reset && llr_valid && !llr_ready && open_codeword < 0
                && surely_free() >= 0 && cycle - settings_since > RELEASE_WINDOW)
            waited++;
        else
            waited = 0;
        if (waited > 2)
            fail("llr_ready stays low at a first symbol with an engine free");
        if (dec_rst_n && !dispatch_reset && !pin_reset && open_codeword >= 0 && !llr_ready
                && cycle > 4)
            fail("llr_ready fell within a codeword");
    end

    // ------------------------------------------------------------------
    // Engine side

    always @(posedge dec_clk) begin
        taken_model <= '0;
        for (int engine = 0; engine < 8; engine++) begin
            int pair;
            pair = engine / 2;
            if (!engine_rst_n[engine]) begin
                occupied[engine] = 1'b0;
                receiving[engine] = -1;
                idle_model[engine] <= 1'b1;
                done_wait[engine] = 0;
                idle_wait[engine] = 0;
            end else begin
                if (engine_llr_valid[engine]) begin
                    if (!engine_cfg_enable[engine])
                        fail($sformatf("engine %0d gets a symbol with cfg_enable low", engine));
                    if (receiving[engine] < 0) begin
                        int index;
                        if (occupied[engine])
                            fail($sformatf("engine %0d gets a new codeword before it was released", engine));
                        index = -1;
                        for (int entry = 0; entry < sent.size(); entry++) begin
                            if (sent[entry].engine == -1 && sent[entry].symbols[0] == pair_llr_data[pair]) begin
                                index = entry;
                                break;
                            end
                        end
                        if (index < 0) begin
                            fail($sformatf("engine %0d gets a codeword that was not sent", engine));
                        end else begin
                            if (!sent[index].forgotten && sent[index].lowest_free >= 0
                                    && sent[index].lowest_free < engine)
                                fail($sformatf("codeword %0d went to engine %0d, but engine %0d was free",
                                               index, engine, sent[index].lowest_free));
                            sent[index].engine = engine;
                            receiving[engine] = index;
                            position[engine] = 0;
                            occupied[engine] = 1'b1;
                            engines_used[engine]++;
                            idle_model[engine] <= 1'b0;
                            if (pair_iter_cap[pair] != sent[index].cap)
                                fail($sformatf("engine %0d gets cap %0d, expected %0d", engine,
                                               pair_iter_cap[pair], sent[index].cap));
                        end
                    end
                    if (receiving[engine] >= 0) begin
                        int index;
                        index = receiving[engine];
                        if (position[engine] >= sent[index].symbols.size())
                            fail($sformatf("engine %0d gets more symbols than codeword %0d has", engine, index));
                        else if (pair_llr_data[pair] != sent[index].symbols[position[engine]])
                            fail($sformatf("engine %0d symbol %0d of codeword %0d differs", engine,
                                           position[engine], index));
                        // an engine takes the tag with the first symbol only
                        if (position[engine] == 0 && pair_llr_tag[pair] != sent[index].tag)
                            fail($sformatf("engine %0d gets tag %02h, expected %02h", engine,
                                           pair_llr_tag[pair], sent[index].tag));
                        position[engine]++;
                        if (pair_llr_last[pair]) begin
                            if (position[engine] != sent[index].symbols.size())
                                fail($sformatf("codeword %0d ends early at engine %0d", index, engine));
                            receiving[engine] = -1;
                            done_wait[engine] = 3 + $urandom_range(0, 40);
                        end
                    end
                end

                // after the codeword: result taken, then idle a little later
                if (done_wait[engine] > 0) begin
                    if (!hold_results)
                        done_wait[engine]--;
                    if (done_wait[engine] == 0) begin
                        taken_model[engine] <= 1'b1;
                        idle_wait[engine] = 1 + $urandom_range(0, 3);
                    end
                end else if (idle_wait[engine] > 0) begin
                    idle_wait[engine]--;
                    if (idle_wait[engine] == 0) begin
                        idle_model[engine] <= 1'b1;
                        occupied[engine] = 1'b0;
                        free_since[engine] = cycle;
                        codewords_done++;
                    end
                end
            end
        end
    end

    // cfg_enable follows the enables once an engine is released
    always @(posedge dec_clk) begin
        for (int engine = 0; engine < 8; engine++) begin
            if (dispatch_reset == 1'b0 && !occupied[engine] && !engine_busy[engine]
                    && cycle - free_since[engine] > RELEASE_WINDOW && cycle - settings_since > RELEASE_WINDOW
                    && engine_cfg_enable[engine] != (cluster_enable & engine_enable[engine]))
                fail($sformatf("engine %0d cfg_enable %0b with enables %0b and %0b", engine,
                               engine_cfg_enable[engine], cluster_enable, engine_enable[engine]));
        end
    end

    // ------------------------------------------------------------------
    // Stimulus

    int gap_percent = 10;

    // Stimulus changes after falling edges, so llr_ready is settled when it is read.
    task automatic send_codeword(int length, logic [7:0] tag);
        for (int symbol = 0; symbol < length; symbol++) begin
            bit taken;
            llr_valid = 1'b1;
            llr_data = {$urandom, $urandom, $urandom};
            llr_tag = (symbol == 0) ? tag : 8'($urandom);
            llr_last = (symbol == length - 1);
            do begin
                taken = llr_ready;
                @(negedge dec_clk);
            end while (!taken);
            if ($urandom_range(0, 99) < gap_percent) begin
                llr_valid = 1'b0;
                repeat ($urandom_range(1, 3)) @(negedge dec_clk);
            end
        end
        llr_valid = 1'b0;
        llr_last = 1'b0;
    endtask

    task automatic pulse_reset(int cycles);
        dec_rst_n = 1'b0;
        repeat (cycles) @(negedge dec_clk);
        dec_rst_n = 1'b1;
    endtask

    task automatic drain();
        int guard;
        guard = 0;
        while ((occupied != 0 || engine_busy != 0) && guard < 2000) begin
            @(negedge dec_clk);
            guard++;
        end
        if (guard >= 2000)
            fail("engines never released");
        repeat (RELEASE_WINDOW + 2) @(negedge dec_clk);
    endtask

    // after a reset the bench forgets the codewords in flight
    task automatic forget();
        for (int entry = 0; entry < sent.size(); entry++) begin
            if (sent[entry].engine == -1)
                sent[entry].forgotten = 1'b1;
        end
        open_codeword = -1;
    endtask

    initial begin
        repeat (5) @(negedge dec_clk);
        if (llr_ready)
            fail("llr_ready is high in reset");
        dec_rst_n = 1'b1;
        repeat (6) @(negedge dec_clk);
        if (llr_ready)
            fail("llr_ready is high before the settings are valid");
        settings_valid = 1'b1;
        settings_since = cycle;
        repeat (4) @(negedge dec_clk);
        if (!llr_ready)
            fail("llr_ready stays low after reset");

        // lowest engine first, then the next ones while the first are busy
        for (int number = 0; number < 8; number++)
            send_codeword(3, 8'(number));
        repeat (5) @(negedge dec_clk);
        for (int engine = 0; engine < 8; engine++) begin
            if (sent[engine].engine != engine)
                fail($sformatf("codeword %0d went to engine %0d", engine, sent[engine].engine));
        end
        drain();

        // one-symbol codewords straight after a reset go to different engines
        pulse_reset(1);
        forget();
        for (int number = 0; number < 4; number++)
            send_codeword(1, 8'(8'h40 + number));
        drain();
        for (int entry = sent.size() - 4; entry < sent.size(); entry++) begin
            if (sent[entry].engine != entry - (sent.size() - 4))
                fail($sformatf("one-symbol codeword %0d went to engine %0d", entry, sent[entry].engine));
        end

        // disabled engines are skipped, and no free engine holds llr_ready low
        engine_enable = 8'b1010_0100;
        settings_since = cycle;
        repeat (RELEASE_WINDOW + 2) @(negedge dec_clk);
        hold_results = 1'b1;
        for (int number = 0; number < 3; number++)
            send_codeword(30, 8'(8'h50 + number));
        fork
            send_codeword(2, 8'h60);
            begin
                repeat (40) @(negedge dec_clk);
                if (open_codeword >= 0 || sent[sent.size() - 1].tag == 8'h60)
                    fail("a fourth codeword got in with three engines enabled and busy");
                hold_results = 1'b0;
            end
        join
        drain();
        for (int entry = sent.size() - 4; entry < sent.size(); entry++) begin
            if (sent[entry].engine != 2 && sent[entry].engine != 5 && sent[entry].engine != 7)
                fail($sformatf("codeword %0d went to disabled engine %0d", entry, sent[entry].engine));
        end
        cluster_enable = 1'b0;
        settings_since = cycle;
        repeat (RELEASE_WINDOW + 2) @(negedge dec_clk);
        llr_valid = 1'b1;
        repeat (30) @(negedge dec_clk);
        if (llr_ready)
            fail("llr_ready is high with the cluster disabled");
        llr_valid = 1'b0;
        cluster_enable = 1'b1;
        engine_enable = 8'hFF;
        settings_since = cycle;
        repeat (RELEASE_WINDOW + 2) @(negedge dec_clk);

        // random traffic with cap changes and resets in mid-codeword
        for (int round = 0; round < 400; round++) begin
            int length;
            length = ($urandom_range(0, 9) == 0) ? 1 : $urandom_range(2, 60);
            if ($urandom_range(0, 9) == 0)
                iter_cap = 6'($urandom);
            gap_percent = $urandom_range(0, 30);
            if ($urandom_range(0, 29) == 0) begin
                fork
                    send_codeword(length, 8'(round));
                    begin
                        repeat ($urandom_range(1, 30)) @(negedge dec_clk);
                        pulse_reset($urandom_range(1, 4));
                        forget();
                    end
                join_any
                disable fork;
                llr_valid = 1'b0;
                @(negedge dec_clk);
                forget();
            end else begin
                send_codeword(length, 8'(round));
            end
        end
        drain();

        for (int engine = 0; engine < 8; engine++) begin
            if (engines_used[engine] == 0)
                fail($sformatf("engine %0d was never used", engine));
        end
        $display("dispatch: %0d codewords sent, %0d released", sent.size(), codewords_done);
        if (errors == 0)
            $display("BENCH PASS");
        $finish;
    end

    initial begin
        #200000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
