// Runs of the cluster testbench, included into ldpc_cluster_tb

    // ------------------------------------------------------------------
    // workload

    // The iteration figure is taken per decode from its last symbol accepted
    // to its first result beat, divided by its iterations. It includes the
    // pipeline fill and the start of the unload, so it is an upper bound.
    // The codewords that converge in two iterations, noisy and R8 alike,
    // counted from the end of the vectors for a negative number
    function automatic int two_iteration_codeword(int number);
        int found[$];
        foreach (noisy_list[i])
            if (expect15_status[noisy_list[i]][5:0] == 2)
                found.push_back(noisy_list[i]);
        if (found.size() == 0) begin
            fail("the vectors hold no codeword that converges in two iterations");
            return 0;
        end
        if (number < 0)
            return found[found.size() + number % found.size()];
        return found[number % found.size()];
    endfunction

    // Streams of 16 codewords that converge in one iteration and then 16
    // that converge in two, back to back with out_ready high. Every engine
    // serves one codeword in each round of eight, so each rate is taken over
    // the second round, from the last beat of a stream's eighth result to
    // that of its 16th. The limits are the rates of the design
    // specification, Pipeline and throughput (one codeword per 1,900 and
    // 3,600 cycles), with 2% allowed.
    localparam int STREAM_CODEWORDS = 16;
    localparam int ROUND_CODEWORDS = 8;
    localparam int ONE_ITERATION_LIMIT = 1_938;
    localparam int TWO_ITERATION_LIMIT = 3_672;

    task automatic run_workload();
        longint one_iteration_ends[$];
        longint two_iteration_ends[$];
        longint result_ends[$];
        int total;
        int done;
        longint start;
        longint elapsed;
        logic [31:0] stall;
        real per_us;
        real cycles_per_codeword[3];
        int limits[3] = '{0, ONE_ITERATION_LIMIT, TWO_ITERATION_LIMIT};
        string names[3] = '{"", "one iteration", "two iterations"};
        string figures[3] = '{"", "cycles_per_codeword_1_iteration", "cycles_per_codeword_2_iterations"};

        total = 2 * STREAM_CODEWORDS;
        start = dec_cycle;
        for (int number = 0; number < STREAM_CODEWORDS; number++)
            send_codeword(pick("clean", number % clean_list.size()));
        for (int number = 0; number < STREAM_CODEWORDS; number++)
            send_codeword(two_iteration_codeword(number));

        // all eight engines busy
        while (codewords_started < 8)
            dec_step();
        expect_busy(8'hFF, "eight codewords in flight");

        // last beat of each result, by its iterations
        done = results_done;
        while (results_done < total && dec_cycle - start < 200_000) begin
            dec_step();
            if (results_done != done) begin
                done = results_done;
                if (result_status[5:0] == 6'd1)
                    one_iteration_ends.push_back(last_result_cycle);
                else if (result_status[5:0] == 6'd2)
                    two_iteration_ends.push_back(last_result_cycle);
            end
        end

        for (int iterations = 1; iterations <= 2; iterations++) begin
            result_ends = iterations == 1 ? one_iteration_ends : two_iteration_ends;
            if (result_ends.size() != STREAM_CODEWORDS) begin
                fail($sformatf("%0d results at %s, expected %0d", result_ends.size(), names[iterations],
                               STREAM_CODEWORDS));
                continue;
            end
            cycles_per_codeword[iterations] = real'(result_ends[STREAM_CODEWORDS - 1]
                                                    - result_ends[ROUND_CODEWORDS - 1])
                                              / real'(STREAM_CODEWORDS - ROUND_CODEWORDS);
            $display("workload: %0.1f cycles per codeword at %s, limit %0d", cycles_per_codeword[iterations],
                     names[iterations], limits[iterations]);
            $display("FIGURE %s %0.1f", figures[iterations], cycles_per_codeword[iterations]);
            if (cycles_per_codeword[iterations] > real'(limits[iterations]))
                fail($sformatf("a stream at %s leaves one codeword per %0.1f cycles, limit %0d", names[iterations],
                               cycles_per_codeword[iterations], limits[iterations]));
        end

        wait_results(20_000, "workload");
        elapsed = last_result_cycle - start;
        check_counters("after the workload");

        // Every iteration ends with a drain of DRAIN_CYCLES stall cycles, and this code's tables
        // need no other hold, so the count is exact.
        fab_wait(40);
        ahb_read(ADDR_STALL_COUNT, stall);
        if (stall != 32'(DRAIN_CYCLES * (iterations_after_first + results_done)))
            fail($sformatf("STALL_COUNT reads %0d after %0d iterations, expected %0d",
                           stall, iterations_after_first + results_done,
                           DRAIN_CYCLES * (iterations_after_first + results_done)));

        per_us = real'(results_done) / (real'(elapsed) * dec_period / 1000.0);
        $display("workload: %0d decodes in %0d cycles, %0.4f decodes per microsecond", results_done, elapsed, per_us);
        $display("FIGURE iteration_cycles %0d", worst_iteration_cycles);
        $display("FIGURE stall_cycles %0d", stall);
        $display("FIGURE decodes_per_us %0.4f", per_us);
    endtask

    // ------------------------------------------------------------------
    // converge

    task automatic run_converge();
        logic [31:0] count;

        ahb_write(ADDR_IRQ_ENABLE, 32'h1);
        ready_percent = 70;
        llr_gap_percent = 5;
        for (int number = 1; number <= 3; number++) begin
            send_codeword(two_iteration_codeword(-number));
            send_codeword(pick("clean", number));
        end

        // An event shows within five fab_clk cycles of stat_done, which comes
        // before the first beat.
        while (beat_number == 0 && results_done == 0)
            dec_step();
        fab_wait(5);
        ahb_read(ADDR_CW_COUNT, count);
        if (count < 32'(results_done + 1))
            fail($sformatf("CW_COUNT reads %0d five fab_clk cycles after a result began, expected at least %0d", count,
                           results_done + 1));
        expect_register(ADDR_IRQ_STATUS, 32'h1, "after the first result");

        wait_results(200_000, "converge");
        check_counters("after converging decodes");
        check_irq(2'b01, "after converging decodes");
        clear_irq();
        check_irq(2'b00, "after clearing");
    endtask

    // ------------------------------------------------------------------
    // cap

    task automatic run_cap();
        ahb_write(ADDR_IRQ_ENABLE, 32'h2);
        set_cap(2);
        expect_register(ADDR_ITER_CAP, 32'd2, "cap written");

        // Codewords that stop at the cap show wrong messages that a converging
        // decode would correct, so every engine decodes one. Engines 0 and 2
        // to 5 take words one check short of a codeword, on which a syndrome
        // row that never updates shows as a convergence after one iteration.
        for (int engine = 0; engine < 8; engine++) begin
            if (engine >= 2 && engine <= 5)
                send_codeword(pick("near", engine - 2));
            else if (engine == 0)
                send_codeword(pick("near", 4));
            else
                send_codeword(pick("heavy", engine % heavy_list.size()));
        end
        while (codewords_started < 8)
            dec_step();
        expect_busy(8'hFF, "a codeword that stops at the cap on every engine");

        // A cap of 0 runs one iteration, on the first engines to come free.
        // Engine 0 started first and comes free first, so it takes the next
        // word one check short, and the last one once all are idle again.
        wait_sent(10_000, "codewords at cap 2");
        set_cap(0);
        send_codeword(pick("near", 5));
        send_codeword(two_iteration_codeword(0));
        send_codeword(pick("heavy", 1));
        wait_results(100_000, "caps 2 and 0");
        send_codeword(pick("near", 6));
        wait_results(30_000, "a word one check short at cap 0");
        check_counters("after caps 2 and 0");
        if (results_fail != 12)
            fail($sformatf("%0d decodes failed at caps 2 and 0, expected 12", results_fail));
        check_irq(2'b11, "after cap 2");

        // clearing one bit leaves the other
        ahb_write(ADDR_IRQ_STATUS, 32'h2);
        check_irq(2'b01, "after clearing bit 1");

        finish_together();
    endtask

    // Two engines ending in one dec_clk cycle. A decode ends a fixed time
    // after its last symbol, one iteration longer for each extra iteration,
    // so a word stopped at cap 1 whose last symbol comes one iteration after
    // that of a word stopped at cap 2 ends in the same cycle. The bench first
    // measures both decodes alone, and a one-symbol word on each engine for
    // the paths that differ between engines. An idle collector takes the
    // result that waits first, and of two that wait together the round-robin
    // choice. Each pair is sent twice, with the round-robin choice once on
    // either word, and both times the chosen result must begin exactly when
    // it would alone and the other must follow it. That holds only when
    // neither decode ended before the other.

    function automatic int round_robin_next(int last_engine, logic [7:0] waiting);
        for (int step = 1; step <= 8; step++)
            if (waiting[(last_engine + step) % 8])
                return (last_engine + step) % 8;
        return -1;
    endfunction

    // The first symbol is held and then let go so that the last, with no
    // gaps, is taken at edge last_cycle. The sender offers a symbol at the
    // falling edge after it sees the hold lifted.
    task automatic send_ending_at(int index, longint last_cycle, output int tag, input int length = SYMBOLS);
        send_hold_at = 0;
        send_codeword(index, length, 0);
        tag = send_queue[$].tag;
        while (!(send_active && sending.tag == tag))
            dec_step();
        if (dec_cycle > last_cycle - length - 1)
            fail($sformatf("tag %02h cannot end its load at cycle %0d any more", tag, last_cycle));
        while (dec_cycle < last_cycle - length - 1)
            dec_step();
        #(SETTLE);
        send_hold_at = -1;
        while (!(pending.exists(tag) && pending[tag].loaded))
            dec_step();
        if (pending[tag].last_cycle != last_cycle)
            fail($sformatf("tag %02h: last symbol taken at cycle %0d, planned for %0d", tag, pending[tag].last_cycle,
                           last_cycle));
    endtask

    // CW_COUNT read in every fab_clk cycle around the two events. It must
    // rise by two in one step, at most five fab_clk cycles after the first
    // beat, which comes after both stat_done pulses.
    task automatic expect_count_step(longint first_beat, int previous, string what);
        longint first_beat_fab;
        int step_read;
        int errors_before;
        logic [31:0] value;

        ahb_list.delete();
        for (int read = 0; read < 48; read++)
            ahb_list.push_back(ahb_item(1'b0, ADDR_CW_COUNT));
        while (dec_cycle < first_beat - 80)
            dec_step();
        first_beat_fab = -1;
        fork
            ahb_run();
            begin
                while (dec_cycle < first_beat)
                    dec_step();
                first_beat_fab = fab_cycle;
            end
        join

        errors_before = error_count;
        step_read = -1;
        foreach (ahb_list[read]) begin
            value = ahb_list[read].read_data;
            if (value != 32'(previous) && value != 32'(previous + 2))
                fail($sformatf("%s: CW_COUNT reads %0d, expected %0d or %0d", what, value, previous, previous + 2));
            else if (value == 32'(previous + 2) && step_read < 0)
                step_read = read;
            else if (value == 32'(previous) && step_read >= 0)
                fail($sformatf("%s: CW_COUNT fell back to %0d", what, value));
        end
        if (step_read == 0)
            fail($sformatf("%s: CW_COUNT had risen before the first read", what));
        else if (step_read < 0)
            fail($sformatf("%s: CW_COUNT stayed at %0d", what, previous));
        else if (ahb_list[step_read].done_cycle - 1 > first_beat_fab + 5)
            fail($sformatf("%s: CW_COUNT rose %0d fab_clk cycles after the first beat", what,
                           ahb_list[step_read].done_cycle - 1 - first_beat_fab));
        else if (error_count == errors_before)
            $display("%s: CW_COUNT rose from %0d to %0d in one step, %0d fab_clk cycles before the first beat", what,
                     previous, previous + 2, first_beat_fab - (ahb_list[step_read].done_cycle - 1));
    endtask

    task automatic finish_together();
        int long_word;
        int short_word;
        int tag;
        longint framing_latency[4];
        longint long_last;
        longint short_last;
        longint long_decode;
        longint short_decode;
        longint iteration;
        int spacing;
        int last_engine;
        int tags[4];
        int engines[4];
        longint last_cycles[4];
        logic [31:0] ctrl_words[4];
        logic [7:0] busy_after[4];

        long_word = pick("near", 0);
        short_word = pick("near", 1);

        // The LLR and output paths may take longer to some engines. A
        // one-symbol word, which gives its result without a decode, measures
        // that time on each engine of the pairs.
        for (int engine = 0; engine < 4; engine++) begin
            set_ctrl(32'h0000_0001 | 32'h0000_0100 << engine);
            send_codeword(short_word, 1, 0);
            tag = send_queue[$].tag;
            while (!(pending.exists(tag) && pending[tag].loaded))
                dec_step();
            short_last = pending[tag].last_cycle;
            wait_results(2_000, "a one-symbol word");
            framing_latency[engine] = first_beat_cycles[tag] - short_last;
        end
        $display("finish together: a one-symbol word's first beat after %0d, %0d, %0d and %0d cycles on engines 0 to 3",
                 framing_latency[0], framing_latency[1], framing_latency[2], framing_latency[3]);
        if (framing_latency[0] != framing_latency[1] || framing_latency[2] != framing_latency[3])
            fail("the engines of a pair differ in the time of a one-symbol word");

        // each decode alone: cap 2 on engine 0, then cap 1 on engine 1
        set_ctrl(CTRL_RESET);
        set_cap(2);
        send_codeword(long_word, SYMBOLS, 0);
        tags[0] = send_queue[$].tag;
        wait_sent(5_000, "the cap-2 word alone");
        long_last = pending[tags[0]].last_cycle;
        set_cap(1);
        send_codeword(short_word, SYMBOLS, 0);
        tags[1] = send_queue[$].tag;
        wait_sent(5_000, "the cap-1 word alone");
        short_last = pending[tags[1]].last_cycle;
        expect_busy(8'h03, "the cap-2 and cap-1 words alone");
        wait_results(80_000, "the cap-2 and cap-1 words alone");
        long_decode = first_beat_cycles[tags[0]] - long_last - framing_latency[0];
        short_decode = first_beat_cycles[tags[1]] - short_last - framing_latency[1];
        iteration = long_decode - short_decode;
        $display("finish together: decodes take %0d cycles more than a one-symbol word at cap 2 and %0d at cap 1",
                 long_decode, short_decode);
        if (iteration <= 0 || iteration > 15_000)
            fail($sformatf("an iteration takes %0d cycles at the ports", iteration));
        if (served_tags.size() < 2 || served_tags[$ - 1] != tags[1] || served_tags[$] != tags[0])
            fail("the cap-1 word alone did not leave ahead of the cap-2 word");
        last_engine = 0;
        clear_irq();
        check_irq(2'b00, "before two engines end together");

        // Trial 1 pairs engines 1 (cap 2) and 0 (cap 1), trial 2 engines 3
        // (cap 2) and 2 (cap 1). CTRL steers each word, and keeps the busy
        // engines enabled. Trial 2 ends when trial 1's results have left.
        spacing = 4_000;
        engines = '{1, 3, 0, 2};
        ctrl_words = '{32'h0000_0201, 32'h0000_0A01, 32'h0000_0B01, 32'h0000_0F01};
        busy_after = '{8'h02, 8'h0A, 8'h0B, 8'h0F};
        set_cap(2);
        for (int word = 0; word < 4; word++) begin
            longint last_cycle;
            if (word == 2)
                set_cap(1);
            set_ctrl(ctrl_words[word]);
            if (word == 0)
                last_cycle = dec_cycle + SYMBOLS + 20;
            else if (word == 1)
                last_cycle = last_cycles[0] + spacing;
            else
                last_cycle = last_cycles[word - 2] + iteration;
            send_ending_at(word < 2 ? long_word : short_word, last_cycle, tags[word]);
            last_cycles[word] = last_cycle;
            expect_busy(busy_after[word], $sformatf("word %0d of the pairs on engine %0d", word, engines[word]));
        end

        for (int trial = 0; trial < 2; trial++) begin
            longint first_beat;
            int first;
            int second;
            logic [7:0] waiting;
            string what;

            // the round-robin choice, at the time it would have alone
            what = $sformatf("pair %0d ending together", trial + 1);
            waiting = 8'h01 << engines[trial] | 8'h01 << engines[trial + 2];
            if (round_robin_next(last_engine, waiting) == engines[trial]) begin
                first = trial;
                second = trial + 2;
                first_beat = last_cycles[trial] + long_decode + framing_latency[engines[trial]];
            end
            else begin
                first = trial + 2;
                second = trial;
                first_beat = last_cycles[trial + 2] + short_decode + framing_latency[engines[trial + 2]];
            end
            while (dec_cycle < first_beat - 80)
                dec_step();
            if (out_valid || beat_number != 0)
                fail($sformatf("%s: the output port is busy before the pair ends", what));
            expect_count_step(first_beat, results_done + events_unseen_done - done_at_fab_reset, what);
            while (pending.exists(tags[trial]) || pending.exists(tags[trial + 2]))
                dec_step();

            if (served_tags[$ - 1] != tags[first] || served_tags[$] != tags[second])
                fail($sformatf("%s: results left as tags %02h, %02h, expected %02h from engine %0d, then %02h", what,
                               served_tags[$ - 1], served_tags[$], tags[first], engines[first], tags[second]));
            if (first_beat_cycles[tags[first]] != first_beat)
                fail($sformatf("%s: engine %0d's first beat at cycle %0d, alone it would be at %0d", what,
                               engines[first], first_beat_cycles[tags[first]], first_beat));
            if (first_beat_cycles[tags[second]] <= first_beat)
                fail($sformatf("%s: the second result began at cycle %0d", what, first_beat_cycles[tags[second]]));
            last_engine = engines[second];

            check_irq(2'b11, what);
            clear_irq();
        end

        set_ctrl(CTRL_RESET);
        check_counters("after the pairs");
        if (results_fail != 22)
            fail($sformatf("%0d decodes failed, expected 22", results_fail));
    endtask

    // ------------------------------------------------------------------
    // framing

    task automatic run_framing();
        llr_gap_percent = 3;
        send_codeword(pick("clean", 0));
        send_codeword(pick("clean", 1), 1);
        send_codeword(pick("clean", 1), 700);
        send_codeword(pick("clean", 2));
        send_codeword(pick("clean", 3), SYMBOLS + 48);
        send_codeword(pick("clean", 4), SYMBOLS - 1);
        send_codeword(pick("clean", 4), SYMBOLS + 1);
        send_codeword(pick("clean", 5));
        wait_results(60_000, "framing");
        check_counters("after framing errors");

        // Three one-symbol codewords back to back end a cycle apart, so their
        // events reach the fab_clk side together and must all count.
        for (int number = 0; number < 3; number++)
            send_codeword(pick("clean", number), 1);
        wait_results(5_000, "one-symbol codewords back to back");
        check_counters("after events close together");
        if (results_fail != 8)
            fail($sformatf("%0d results failed, expected the eight framing errors", results_fail));
    endtask

    // ------------------------------------------------------------------
    // backpressure

    // Engine n takes the n-th codeword, since every engine is free and enabled.
    // Engines 1 and 2 decode for two iterations and the others for one, so
    // engine 0 finishes first and engine 2 last.
    task automatic run_backpressure();
        int engine_tags[8];
        int extra_tag;
        int expected[$];
        logic [31:0] count;

        ready_hold_low = 1'b1;
        for (int engine = 0; engine < 8; engine++) begin
            if (engine == 1 || engine == 2)
                send_codeword(two_iteration_codeword(engine));
            else
                send_codeword(pick("clean", engine % clean_list.size()));
            engine_tags[engine] = send_queue[$].tag;
        end
        while (codewords_started < 8)
            dec_step();
        expect_busy(8'hFF, "eight codewords loaded");

        // Every engine finishes and keeps its result, and its events count.
        // The next codeword waits at its first symbol.
        send_codeword(pick("clean", 0), 1);
        extra_tag = send_queue[$].tag;
        do begin
            fab_wait(50);
            ahb_read(ADDR_CW_COUNT, count);
        end while (count < 8 && dec_cycle < 60_000);
        dec_wait(1_000);
        if (codewords_started != 8)
            fail("a ninth codeword was taken while eight engines held results");
        expect_register(ADDR_CW_COUNT, 32'd8, "eight results held back");
        expect_busy(8'hFF, "eight results held back");

        // Engine 0 is served first, being the lowest engine with a result
        // waiting whenever the collector chose. Then every engine is served
        // in round-robin order. The ninth codeword goes to engine 0 as soon as
        // its result has left, and its result must wait until engine 7's has.
        if (out_valid && out_tag != 8'(engine_tags[0]))
            fail($sformatf("result with tag %02h offered first, expected engine 0's %02h", out_tag, engine_tags[0]));
        for (int engine = 0; engine < 8; engine++)
            expected.push_back(engine_tags[engine]);
        expected.push_back(extra_tag);

        // out_ready in seeded bursts stalls every engine's stream in mid-result,
        // and the stalls near the end of each result reach its last beats
        ready_bursts = 1'b1;
        tail_stall = 1'b1;
        ready_hold_low = 1'b0;
        wait_results(20_000, "backpressure");
        check_counters("after backpressure");
        if (served_tags.size() != expected.size())
            fail($sformatf("%0d results left, expected %0d", served_tags.size(), expected.size()));
        foreach (expected[i])
            if (i < served_tags.size() && served_tags[i] != expected[i])
                fail($sformatf("result %0d has tag %02h, expected %02h", i, served_tags[i], expected[i]));

        // engine 7 handing the turn to engine 0, with out_ready high again
        ready_bursts = 1'b0;
        tail_stall = 1'b0;
        round_robin_turns();
    endtask

    // ------------------------------------------------------------------
    // registers

    // A failed result's done and fail events must show in IRQ_STATUS together.
    // They cross on separate synchronizers, so the bench allows one fab_clk edge
    // between the two bits and no more. A one-symbol codeword fails at once, and
    // IRQ_STATUS is read at every fab_clk edge from its release. The release
    // waits for a fab_clk falling edge 0.3 to 0.7 ns into a dec_clk cycle, and
    // then for offset dec_clk cycles, so offsets 0 to 2 put the events at three
    // fab_clk phases about 1 ns apart.
    task automatic events_together_trial(int offset);
        int tag;
        int first;
        int engine;
        logic [31:0] data;
        logic [1:0] bits [$];
        real phase;

        clear_irq();
        ahb_read(ADDR_STATUS, data);
        engine = -1;
        for (int index = 7; index >= 0; index--)
            if (!data[index])
                engine = index;
        send_hold_at = 0;
        send_codeword(pick("clean", 0), 1);
        tag = send_queue[$].tag;
        while (!(send_active && sending.tag == tag))
            dec_step();
        do begin
            fab_step();
            phase = $realtime - dec_period * $floor($realtime / dec_period);
        end while (phase < 0.3 * dec_period || phase >= 0.7 * dec_period);
        dec_wait(offset);
        #(SETTLE);
        send_hold_at = -1;

        ahb_list.delete();
        for (int read = 0; read < 24; read++)
            ahb_list.push_back(ahb_item(1'b0, ADDR_IRQ_STATUS));
        ahb_run();
        foreach (ahb_list[read])
            bits.push_back(ahb_list[read].read_data[1:0]);
        first = -1;
        foreach (bits[read])
            if (first < 0 && bits[read] != 2'b00)
                first = read;
        if (first < 0 || bits[$] != 2'b11)
            fail($sformatf("one-symbol codeword on engine %0d: IRQ_STATUS reads %p after its release", engine, bits));
        else if (bits[first] != 2'b11 && bits[first + 1] != 2'b11)
            fail($sformatf("one-symbol codeword on engine %0d: done and fail bits more than one fab_clk edge apart (%p)",
                           engine, bits));
    endtask

    // With out_ready low each engine keeps its result, so the eight codewords of
    // a round go to engines 0 to 7 in turn.
    task automatic events_together();
        set_ctrl(CTRL_RESET);
        for (int offset = 0; offset < 3; offset++) begin
            ready_hold_low = 1'b1;
            for (int engine = 0; engine < 8; engine++)
                events_together_trial(offset);
            expect_busy(8'hFF, "a one-symbol codeword on every engine");
            ready_hold_low = 1'b0;
            wait_results(40_000, "one-symbol codewords");
        end
        check_counters("after one-symbol codewords");
    endtask

    task automatic run_registers();
        logic [31:0] data;
        logic [7:0] unmapped [10];

        // reset values
        expect_register(ADDR_CTRL, CTRL_RESET, "reset value");
        expect_register(ADDR_ITER_CAP, 32'(CAP_RESET), "reset value");
        expect_register(ADDR_STATUS, 32'h0, "reset value");
        expect_register(ADDR_CW_COUNT, 32'h0, "reset value");
        expect_register(ADDR_FAIL_COUNT, 32'h0, "reset value");
        expect_register(ADDR_IRQ_STATUS, 32'h0, "reset value");
        expect_register(ADDR_IRQ_ENABLE, 32'h0, "reset value");
        expect_register(ADDR_STALL_COUNT, 32'h0, "reset value");

        // Each write read right behind it, and unlisted bits read as zero.
        ahb_list.delete();
        ahb_list.push_back(ahb_item(1'b1, ADDR_CTRL, 32'hFFFF_FFFF));
        ahb_list.push_back(ahb_item(1'b0, ADDR_CTRL));
        ahb_list.push_back(ahb_item(1'b1, ADDR_ITER_CAP, 32'hFFFF_FFFF));
        ahb_list.push_back(ahb_item(1'b0, ADDR_ITER_CAP));
        ahb_list.push_back(ahb_item(1'b1, ADDR_IRQ_ENABLE, 32'hFFFF_FFFF));
        ahb_list.push_back(ahb_item(1'b0, ADDR_IRQ_ENABLE));
        ahb_list.push_back(ahb_item(1'b1, ADDR_CTRL, 32'h0000_A500));
        ahb_list.push_back(ahb_item(1'b0, ADDR_CTRL));
        ahb_list.push_back(ahb_item(1'b1, ADDR_ITER_CAP, 32'h0000_002A));
        ahb_list.push_back(ahb_item(1'b0, ADDR_ITER_CAP));
        ahb_list.push_back(ahb_item(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0002));
        ahb_list.push_back(ahb_item(1'b0, ADDR_IRQ_ENABLE));
        ahb_run();
        if (ahb_list[1].read_data != 32'h0000_FF01 || ahb_list[3].read_data != 32'h0000_003F
                || ahb_list[5].read_data != 32'h0000_0003 || ahb_list[7].read_data != 32'h0000_A500
                || ahb_list[9].read_data != 32'h0000_002A || ahb_list[11].read_data != 32'h0000_0002)
            fail($sformatf("reads behind writes: %08h %08h %08h %08h %08h %08h", ahb_list[1].read_data,
                           ahb_list[3].read_data, ahb_list[5].read_data, ahb_list[7].read_data,
                           ahb_list[9].read_data, ahb_list[11].read_data));

        // writes to read-only registers, IDLE and BUSY change nothing
        ahb_list.delete();
        ahb_list.push_back(ahb_item(1'b1, ADDR_STATUS, 32'hFFFF_FFFF));
        ahb_list.push_back(ahb_item(1'b1, ADDR_CW_COUNT, 32'hFFFF_FFFF));
        ahb_list.push_back(ahb_item(1'b1, ADDR_FAIL_COUNT, 32'hFFFF_FFFF));
        ahb_list.push_back(ahb_item(1'b1, ADDR_STALL_COUNT, 32'hFFFF_FFFF));
        ahb_list.push_back(ahb_item(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0001, 2'b00));
        ahb_list.push_back(ahb_item(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0001, 2'b01));
        ahb_list.push_back(ahb_item(1'b1, ADDR_CTRL, 32'h0000_0000, 2'b01));
        ahb_run();
        expect_register(ADDR_STATUS, 32'h0, "after a write");
        expect_register(ADDR_CW_COUNT, 32'h0, "after a write");
        expect_register(ADDR_FAIL_COUNT, 32'h0, "after a write");
        expect_register(ADDR_STALL_COUNT, 32'h0, "after a write");
        expect_register(ADDR_IRQ_ENABLE, 32'h2, "after IDLE and BUSY writes");
        expect_register(ADDR_CTRL, 32'h0000_A500, "after a BUSY write");

        // unmapped and unaligned addresses answer ERROR and change nothing
        unmapped = '{8'h01, 8'h02, 8'h07, 8'h1D, 8'h20, 8'h24, 8'h40, 8'h80, 8'hC4, 8'hFC};
        foreach (unmapped[i]) begin
            ahb_write(unmapped[i], 32'hFFFF_FFFF);
            ahb_read(unmapped[i], data);
        end
        expect_register(ADDR_CTRL, 32'h0000_A500, "after unmapped writes");
        expect_register(ADDR_ITER_CAP, 32'h0000_002A, "after unmapped writes");
        expect_register(ADDR_IRQ_ENABLE, 32'h0000_0002, "after unmapped writes");

        // an ERROR between back-to-back transfers
        ahb_list.delete();
        ahb_list.push_back(ahb_item(1'b1, ADDR_IRQ_ENABLE, 32'h1));
        ahb_list.push_back(ahb_item(1'b0, 8'h30));
        ahb_list.push_back(ahb_item(1'b0, ADDR_IRQ_ENABLE));
        ahb_list.push_back(ahb_item(1'b1, 8'h31, 32'h0));
        ahb_list.push_back(ahb_item(1'b1, ADDR_IRQ_ENABLE, 32'h0));
        ahb_run();
        if (ahb_list[2].read_data != 32'h1)
            fail($sformatf("IRQ_ENABLE reads %08h behind an ERROR, expected 1", ahb_list[2].read_data));

        // an isolated setting write needs no wait state
        fab_wait(10);
        ahb_list.delete();
        ahb_list.push_back(ahb_item(1'b1, ADDR_CTRL, CTRL_RESET));
        ahb_run();
        if (ahb_list[0].wait_states != 0)
            fail($sformatf("an isolated CTRL write took %0d wait states", ahb_list[0].wait_states));

        // Back-to-back setting writes, with the cap's bits chosen so that a
        // word copied half changed gives another cap than 2.
        fab_wait(10);
        ahb_list.delete();
        ahb_list.push_back(ahb_item(1'b1, ADDR_ITER_CAP, 32'h0000_000D));
        ahb_list.push_back(ahb_item(1'b1, ADDR_ITER_CAP, 32'h0000_0002));
        ahb_list.push_back(ahb_item(1'b1, ADDR_CTRL, 32'h0000_FE01));
        ahb_list.push_back(ahb_item(1'b1, ADDR_CTRL, CTRL_RESET));
        ahb_list.push_back(ahb_item(1'b0, ADDR_ITER_CAP));
        ahb_list.push_back(ahb_item(1'b0, ADDR_CTRL));
        ahb_run();
        if (ahb_list[1].wait_states == 0 || ahb_list[2].wait_states == 0 || ahb_list[3].wait_states == 0)
            fail("back-to-back setting writes took no wait states");
        if (ahb_list[4].read_data != 32'h2 || ahb_list[5].read_data != CTRL_RESET)
            fail($sformatf("after back-to-back writes ITER_CAP reads %08h and CTRL %08h", ahb_list[4].read_data,
                           ahb_list[5].read_data));

        // An enable cleared while its engine loads: that codeword finishes,
        // and the engine gets no new one afterwards.
        fab_wait(9);
        send_codeword(pick("clean", 0));
        wait_symbols(300);
        set_ctrl(32'h0000_FE01);

        // the heavy codeword decodes at the cap of the last write
        send_codeword(pick("heavy", 0));
        expect_busy(8'h03, "engine 0 loaded, engine 1 next", 400);

        // engine enables steer dispatch
        set_ctrl(32'h0000_F801);
        send_codeword(pick("clean", 1));
        expect_busy(8'h0B, "engines 0 to 2 disabled, engine 3 next", 1200);
        send_codeword(pick("clean", 2));
        expect_busy(8'h1B, "engines 0 to 2 disabled, engine 4 next", 1200);

        // cluster enable low holds the next codeword at its first symbol
        wait_sent(5_000, "steered codewords");
        set_ctrl(32'h0000_FE00);
        send_codeword(pick("clean", 3));
        dec_wait(2_000);
        if (!send_active || send_started || llr_ready)
            fail("a codeword was taken, or llr_ready was high, while the cluster enable was low");
        set_ctrl(32'h0000_FE01);
        expect_busy(8'h1F, "cluster enabled again, engine 2 next", 1200);
        wait_results(60_000, "steered codewords");

        send_codeword(pick("clean", 4));
        expect_busy(8'h02, "engine 0 disabled after its codeword", 400);
        wait_results(40_000, "codeword after the enable was cleared");

        // irq follows IRQ_STATUS and IRQ_ENABLE
        ahb_write(ADDR_IRQ_ENABLE, 32'h0);
        check_irq(2'b11, "after a failed decode, interrupts disabled");
        ahb_write(ADDR_IRQ_ENABLE, 32'h1);
        check_irq(2'b11, "done enabled");
        ahb_write(ADDR_IRQ_STATUS, 32'h0);
        check_irq(2'b11, "zero written to IRQ_STATUS");
        ahb_write(ADDR_IRQ_STATUS, 32'h1);
        check_irq(2'b10, "done cleared");
        ahb_write(ADDR_IRQ_ENABLE, 32'h2);
        check_irq(2'b10, "fail enabled");
        ahb_write(ADDR_IRQ_STATUS, 32'h2);
        check_irq(2'b00, "fail cleared");
        check_counters("at the end");
        if (results_fail != 1)
            fail($sformatf("%0d decodes failed, expected the heavy one at cap 2", results_fail));

        // done and fail events of every engine at three fab_clk phases
        events_together();
    endtask

    // ------------------------------------------------------------------
    // dec_rst_n alone in mid-load, mid-decode and mid-unload

    task automatic run_dec_reset(string phase);
        int first;
        int second;
        logic [31:0] data;

        // one framing result, so engine 0's event toggles stand at 1
        ahb_write(ADDR_IRQ_ENABLE, 32'h3);
        send_codeword(pick("clean", 0), 1);
        wait_results(2_000, "one-symbol codeword");
        check_counters("after one event");
        check_irq(2'b11, "after one event");
        clear_irq();

        // settings written an odd and an even number of times
        if (phase == "load") begin
            ahb_write(ADDR_ITER_CAP, 32'd9);
            ahb_write(ADDR_ITER_CAP, 32'd5);
            ahb_write(ADDR_ITER_CAP, 32'd2);
            ahb_write(ADDR_CTRL, 32'h0000_FC01);
            set_ctrl(32'h0000_FE01);
        end
        else if (phase == "decode") begin
            ahb_write(ADDR_ITER_CAP, 32'd9);
            ahb_write(ADDR_ITER_CAP, 32'd2);
            ahb_write(ADDR_CTRL, 32'h0000_FC01);
            ahb_write(ADDR_CTRL, 32'h0000_F801);
            set_ctrl(32'h0000_FE01);
        end
        else begin
            ahb_write(ADDR_ITER_CAP, 32'd2);
            ahb_write(ADDR_CTRL, 32'h0000_FD01);
            set_ctrl(32'h0000_FE01);
        end

        first = pick("clean", 1);
        second = pick("clean", 2);
        if (phase == "load") begin
            // The sender finishes the codeword after the reset, which must
            // come back as a framing result under the same tag.
            check_irq(2'b00, "before the reset");
            irq_must_stay_low = 1'b1;
            send_codeword(first);
            wait_symbols(500);
            dec_reset();
        end
        else if (phase == "decode") begin
            check_irq(2'b00, "before the reset");
            irq_must_stay_low = 1'b1;
            send_codeword(first);
            send_codeword(second);
            wait_sent(5_000, "codewords to drop");
            dec_wait(2_000);
            dec_step();
            dec_rst_n = 1'b0;
            dec_wait(3);
            send_codeword(pick("heavy", 0));
            dec_wait(3);
            dec_rst_n = 1'b1;
        end
        else begin
            // Ten beats leave, then the reset cuts the result off. Its done
            // event came long before E3, while the second codeword still decodes.
            ready_hold_low = 1'b1;
            send_codeword(first);
            send_codeword(second);
            wait_sent(5_000, "codewords to cut off");
            while (!out_valid)
                dec_step();
            clear_irq();
            check_irq(2'b00, "before the reset");
            irq_must_stay_low = 1'b1;
            ready_hold_low = 1'b0;
            while (beat_number < 10)
                dec_step();
            ready_hold_low = 1'b1;
            dec_wait(5);
            dec_step();
            dec_rst_n = 1'b0;
            events_unseen_done++;
            dec_wait(3);
            send_codeword(pick("heavy", 0));
            dec_wait(3);
            dec_rst_n = 1'b1;
            ready_hold_low = 1'b0;
        end

        // no event for a dropped codeword, interrupt and settings unchanged
        fab_wait(12);
        check_counters("right after dec_rst_n");
        expect_register(ADDR_IRQ_STATUS, 32'h0, "right after dec_rst_n");
        expect_register(ADDR_IRQ_ENABLE, 32'h3, "after dec_rst_n");
        expect_register(ADDR_ITER_CAP, 32'd2, "after dec_rst_n");
        expect_register(ADDR_CTRL, 32'h0000_FE01, "after dec_rst_n");
        irq_must_stay_low = 1'b0;

        if (phase == "load")
            send_codeword(pick("heavy", 0));
        send_codeword(pick("clean", 3));

        // engine 0 stays out of use
        for (int poll = 0; poll < 20; poll++) begin
            ahb_read(ADDR_STATUS, data);
            if (data[0])
                fail($sformatf("STATUS %08h shows engine 0 busy while it is disabled", data));
            fab_wait(50);
        end
        wait_results(80_000, "after dec_rst_n");
        check_counters("after dec_rst_n");
        check_irq(2'b11, "after dec_rst_n");
    endtask

    // ------------------------------------------------------------------
    // fab_rst_n alone while engines decode

    // The first codeword after a release, taken a given number of dec_clk
    // cycles after it. Before the reset only the highest free engine is
    // enabled, with cap 1, and the reset values enable every engine with cap
    // 15. The engine that takes the codeword shows which settings word chose
    // it, and a codeword that needs two iterations shows which cap it ran.
    string trial_words = "";

    task automatic fab_reset_trial(int offset);
        logic [31:0] data;
        logic [7:0] busy_before;
        logic [7:0] taken;
        int lowest;
        int highest;
        int tag;
        int started;
        int polls;
        real phase;

        // free engines
        ahb_read(ADDR_STATUS, data);
        busy_before = data[7:0];
        lowest = -1;
        highest = -1;
        for (int engine = 7; engine >= 0; engine--)
            if (!busy_before[engine]) begin
                lowest = engine;
                if (highest < 0)
                    highest = engine;
            end
        if (lowest == highest) begin
            fail($sformatf("STATUS reads %02h before a trial, which needs two free engines", busy_before));
            return;
        end

        ahb_write(ADDR_ITER_CAP, 32'd1);
        set_ctrl(32'h0000_0001 | (32'h0000_0100 << highest));

        // first symbol held back over the reset
        started = codewords_started;
        send_hold_at = 0;
        send_codeword(two_iteration_codeword(offset));
        tag = send_queue[$].tag;
        while (!(send_active && sending.tag == tag))
            dec_step();
        fab_reset_start();
        fab_wait(3);

        // The release falls 0.3 to 0.7 ns into a dec_clk cycle. That keeps the
        // fab_clk rising edges of the crossing at least 40 ps from any dec_clk
        // rising edge, so the reset values reach dec_clk at the same edge in
        // every trial, and one offset sends the first symbol in the cycle after it.
        do begin
            fab_step();
            phase = $realtime - dec_period * $floor($realtime / dec_period);
        end while (phase < 0.3 * dec_period || phase >= 0.7 * dec_period);
        fab_reset_release();

        dec_wait(offset);
        #(SETTLE);
        send_hold_at = -1;
        while (codewords_started == started)
            dec_step();

        // the engine, from STATUS
        polls = 0;
        do begin
            ahb_read(ADDR_STATUS, data);
            taken = data[7:0] & ~busy_before;
            polls++;
        end while (taken == 8'h00 && polls < 10);
        if (!pending.exists(tag)) begin
            fail($sformatf("no open result for tag %02h after its first symbol", tag));
        end
        else if (taken == 8'h01 << highest) begin
            pending[tag].engine = highest;
            pending[tag].word_cap = 1;
            trial_words = {trial_words, "o"};
        end
        else if (taken == 8'h01 << lowest) begin
            pending[tag].engine = lowest;
            pending[tag].word_cap = CAP_RESET;
            trial_words = {trial_words, "r"};
        end
        else begin
            fail($sformatf("first codeword %0d cycles after fab_rst_n: STATUS %02h after %02h, expected engine %0d or %0d",
                           offset, data[7:0], busy_before, highest, lowest));
        end
    endtask

    // A setting write whose data phase ends at W0 crosses even when fab_rst_n is
    // sampled low from W0 + edges, for edges of 1 to 3. Before it the word enables
    // the engines in use and the second-highest free one with cap 2. The writes,
    // ITER_CAP and CTRL with either one last, enable those in use and the highest
    // free one with cap 1, and the reset values enable every engine with cap 15.
    // A codeword offered from 20 ns after W0, in the reset, must be taken at once
    // and run on the highest free engine at cap 1, and one offered from 20 ns
    // after F1 must be taken at once and run on the lowest free engine at cap
    // 15. The reset lasts until the first has loaded.
    task automatic fab_reset_after_write(int edges, int codeword_number);
        logic [31:0] data;
        logic [7:0] busy_before;
        logic [7:0] taken;
        logic [31:0] written_ctrl;
        int free[$];
        int lowest;
        int old_engine;
        int new_engine;
        int first_tag;
        int second_tag;
        int started;
        int polls;
        longint write_edge;
        longint offer_edge;
        real write_ns;
        real release_ns;

        // free engines
        ahb_read(ADDR_STATUS, data);
        busy_before = data[7:0];
        for (int engine = 0; engine < 8; engine++)
            if (!busy_before[engine])
                free.push_back(engine);
        if (free.size() < 3) begin
            fail($sformatf("STATUS reads %02h before a write and reset, which needs three free engines", busy_before));
            return;
        end
        lowest = free[0];
        old_engine = free[free.size() - 2];
        new_engine = free[free.size() - 1];

        // the word before the writes
        set_cap(2);
        set_ctrl({16'h0000, busy_before | (8'h01 << old_engine), 8'h01});

        // first symbol held back
        send_hold_at = 0;
        send_codeword(two_iteration_codeword(codeword_number));
        first_tag = send_queue[$].tag;
        while (!(send_active && sending.tag == first_tag))
            dec_step();

        // the writes, then fab_rst_n from W0 + edges
        written_ctrl = {16'h0000, busy_before | (8'h01 << new_engine), 8'h01};
        ahb_list.delete();
        if (edges % 2 == 1) begin
            ahb_list.push_back(ahb_item(1'b1, ADDR_ITER_CAP, 32'd1));
            ahb_list.push_back(ahb_item(1'b1, ADDR_CTRL, written_ctrl));
        end
        else begin
            ahb_list.push_back(ahb_item(1'b1, ADDR_CTRL, written_ctrl));
            ahb_list.push_back(ahb_item(1'b1, ADDR_ITER_CAP, 32'd1));
        end
        ahb_run();
        write_edge = ahb_list[1].done_cycle;
        write_ns = ahb_list[1].address == ADDR_CTRL ? ctrl_history[$].time_ns : cap_history[$].time_ns;
        while (fab_cycle + 1 < write_edge + edges)
            fab_step();
        if (fab_cycle + 1 != write_edge + edges)
            fail($sformatf("bench: fab_rst_n first sampled low %0d edges after W0, not %0d", fab_cycle + 1 - write_edge,
                           edges));
        fab_rst_n = 1'b0;

        // the first codeword, offered at the first dec_clk edge 20 ns after W0
        started = codewords_started;
        dec_step();
        while ($realtime + 1.5 * dec_period < write_ns + SETTING_CROSS_NS)
            dec_step();
        #(SETTLE);
        send_hold_at = -1;
        offer_edge = dec_cycle + 2;
        for (int cycle = 0; cycle < 100 && codewords_started == started; cycle++)
            dec_step();
        if (codewords_started == started) begin
            fail($sformatf("write %0d edges before fab_rst_n: no codeword taken 20 ns after the write", edges));
            return;
        end
        if (pending[first_tag].first_cycle != offer_edge)
            fail($sformatf("write %0d edges before fab_rst_n: codeword offered 20 ns after the write taken %0d cycles late",
                           edges, pending[first_tag].first_cycle - offer_edge));
        pending[first_tag].engine = new_engine;
        pending[first_tag].word_cap = 1;

        // the second codeword, held back until the release
        send_hold_at = 0;
        send_codeword(two_iteration_codeword(codeword_number + 1));
        second_tag = send_queue[$].tag;
        while (!(send_active && sending.tag == second_tag))
            dec_step();
        fab_step();
        fab_reset_release();
        release_ns = $realtime + fab_low;

        // offered at the first dec_clk edge 20 ns after F1
        started = codewords_started;
        dec_step();
        while ($realtime + 1.5 * dec_period < release_ns + SETTING_CROSS_NS)
            dec_step();
        #(SETTLE);
        send_hold_at = -1;
        offer_edge = dec_cycle + 2;
        for (int cycle = 0; cycle < 100 && codewords_started == started; cycle++)
            dec_step();
        if (codewords_started == started) begin
            fail($sformatf("write %0d edges before fab_rst_n: no codeword taken 20 ns after the release", edges));
            return;
        end
        if (pending[second_tag].first_cycle != offer_edge)
            fail($sformatf("write %0d edges before fab_rst_n: codeword offered 20 ns after the release taken %0d cycles late",
                           edges, pending[second_tag].first_cycle - offer_edge));
        pending[second_tag].engine = lowest;
        pending[second_tag].word_cap = CAP_RESET;

        // both engines, from STATUS
        polls = 0;
        do begin
            ahb_read(ADDR_STATUS, data);
            taken = data[7:0] & ~busy_before;
            polls++;
        end while ($countones(taken) < 2 && polls < 10);
        if (taken != ((8'h01 << new_engine) | (8'h01 << lowest)))
            fail($sformatf("write %0d edges before fab_rst_n: STATUS %02h after %02h, expected engine %0d for the written word and %0d for the reset values",
                           edges, data[7:0], busy_before, new_engine, lowest));
    endtask

    // Seven trials at a time, on free engines. A batch takes under 9 us and no
    // decode in it ends within 13 us of its first symbol, so no event falls near
    // a release, where it may or may not be counted.
    task automatic fab_reset_sweep();
        for (int offset = 0; offset < 14; offset++) begin
            if (offset % 7 == 0) begin
                wait_results(80_000, "trials before the next batch");
                expect_busy(8'h00, "every engine idle before a batch of trials");
            end
            fab_reset_trial(offset);
        end
        wait_results(80_000, "first codewords after fab_rst_n");
        check_counters("after the first codewords after fab_rst_n");
        $display("fab_reset: settings word per offset, o old and r reset values: %s", trial_words);
    endtask

    task automatic run_fab_reset();
        int heavy;

        ahb_write(ADDR_IRQ_ENABLE, 32'h3);
        send_codeword(pick("clean", 0), 1);
        wait_results(2_000, "one-symbol codeword");
        check_counters("after one event");

        // settings that the reset must undo
        set_cap(2);
        set_ctrl(32'h0000_FE01);
        clear_irq();
        check_irq(2'b00, "before the reset");

        heavy = pick("heavy", 0);
        send_codeword(heavy);
        send_codeword(pick("clean", 1));
        wait_sent(5_000, "codewords before fab_rst_n");
        dec_wait(500);
        expect_busy(8'h06, "two engines decoding");

        // From 16 to the reset value 15 every bit of the cap changes, so a
        // torn copy would show as another cap.
        set_cap(16);

        // a write to IRQ_ENABLE cut off in its data phase
        irq_must_stay_low = 1'b1;
        fab_step();
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr = ADDR_IRQ_ENABLE;
        fab_step();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h0000_0000;
        fab_rst_n = 1'b0;
        fab_wait(3);

        // write and read in the first cycle after the reset
        ahb_list.delete();
        ahb_list.push_back(ahb_item(1'b1, ADDR_IRQ_ENABLE, 32'h3));
        ahb_list.push_back(ahb_item(1'b0, ADDR_IRQ_ENABLE));
        ahb_list.push_back(ahb_item(1'b0, ADDR_CTRL));
        ahb_list.push_back(ahb_item(1'b0, ADDR_ITER_CAP));
        fork
            begin
                fab_step();
                fab_reset_release();
            end
            ahb_run();
        join
        if (ahb_list[1].read_data != 32'h3)
            fail($sformatf("write and read in the first cycle after fab_rst_n: IRQ_ENABLE reads %08h, expected 3",
                           ahb_list[1].read_data));
        if (ahb_list[2].read_data != CTRL_RESET || ahb_list[3].read_data != 32'(CAP_RESET))
            fail($sformatf("after fab_rst_n CTRL reads %08h and ITER_CAP %08h, expected reset values",
                           ahb_list[2].read_data, ahb_list[3].read_data));

        expect_register(ADDR_CW_COUNT, 32'h0, "after fab_rst_n");
        expect_register(ADDR_FAIL_COUNT, 32'h0, "after fab_rst_n");
        expect_register(ADDR_IRQ_STATUS, 32'h0, "after fab_rst_n");
        expect_register(ADDR_STATUS, 32'h0000_0006, "decoding goes on through fab_rst_n");
        fab_wait(4);
        irq_must_stay_low = 1'b0;

        // The next decode uses engine 0 again and cap 15, not 16 or a torn
        // copy such as 0, which would stop it after one iteration.
        fab_wait(9);
        send_codeword(two_iteration_codeword(0));
        expect_busy(8'h07, "engine 0 enabled again", 400);
        wait_results(120_000, "after fab_rst_n");
        check_counters("after fab_rst_n");
        check_irq(2'b11, "after fab_rst_n");

        // A result that ends during fab_rst_n leaves as usual, and its event
        // is not counted.
        fab_reset_start();
        send_codeword(pick("clean", 2), 1);
        wait_results(2_000, "one-symbol codeword during fab_rst_n");
        fab_wait(4);

        // a setting write and reads in the first cycle after the release
        ahb_list.delete();
        ahb_list.push_back(ahb_item(1'b1, ADDR_ITER_CAP, 32'd2));
        ahb_list.push_back(ahb_item(1'b0, ADDR_ITER_CAP));
        ahb_list.push_back(ahb_item(1'b0, ADDR_CW_COUNT));
        ahb_list.push_back(ahb_item(1'b0, ADDR_IRQ_STATUS));
        fork
            begin
                fab_step();
                fab_reset_release();
            end
            ahb_run();
        join
        if (ahb_list[1].read_data != 32'd2 || ahb_list[2].read_data != 32'h0 || ahb_list[3].read_data != 32'h0)
            fail($sformatf("first cycle after fab_rst_n: ITER_CAP %08h, CW_COUNT %08h, IRQ_STATUS %08h",
                           ahb_list[1].read_data, ahb_list[2].read_data, ahb_list[3].read_data));
        check_irq(2'b00, "after a result during fab_rst_n");

        // that write is the cap of the next decode, whose event counts once
        fab_wait(9);
        send_codeword(heavy);
        wait_results(60_000, "decode at the cap written after fab_rst_n");
        check_counters("at the end");
        check_irq(2'b11, "at the end");

        // a setting write 1 to 3 fab_clk cycles before fab_rst_n
        for (int edges = 1; edges <= 3; edges++)
            fab_reset_after_write(edges, 2 * edges);
        wait_results(80_000, "writes before fab_rst_n");
        check_counters("after writes before fab_rst_n");

        // first codeword after a release, at offsets of 0 to 13 dec_clk cycles
        fab_reset_sweep();
    endtask

    // ------------------------------------------------------------------
    // settings across each reset alone and under a stream of writes

    // ITER_CAP and CTRL written an even or an odd number of times, then one
    // reset alone. The last cap written is 2 before dec_rst_n, which a heavy
    // codeword tells from 0, 1 and 15, and 1 before fab_rst_n, which a
    // codeword that converges in two iterations tells from the reset value
    // 15. STATUS shows the engine.
    task automatic settings_pass(bit odd, bit fab_side, int codeword_number);
        logic [7:0] busy_before;
        logic [31:0] data;
        logic [31:0] cap;

        cap = fab_side ? 32'd1 : 32'd2;
        if (odd) begin
            ahb_write(ADDR_ITER_CAP, 32'd7);
            ahb_write(ADDR_ITER_CAP, 32'd11);
            ahb_write(ADDR_ITER_CAP, cap);
            set_ctrl(32'h0000_FE01);
        end
        else begin
            ahb_write(ADDR_ITER_CAP, 32'd6);
            ahb_write(ADDR_ITER_CAP, cap);
            ahb_write(ADDR_CTRL, 32'h0000_FC01);
            set_ctrl(32'h0000_FE01);
        end

        if (fab_side) begin
            fab_reset();
            expect_register(ADDR_ITER_CAP, 32'(CAP_RESET), "after fab_rst_n");
            expect_register(ADDR_CTRL, CTRL_RESET, "after fab_rst_n");
            fab_wait(9);
        end
        else begin
            dec_reset();
            expect_register(ADDR_ITER_CAP, cap, "after dec_rst_n");
            expect_register(ADDR_CTRL, 32'h0000_FE01, "after dec_rst_n");
            expect_register(ADDR_STATUS, 32'h0, "after dec_rst_n");
            dec_wait(80);
            expect_register(ADDR_STALL_COUNT, 32'h0, "after dec_rst_n");
        end

        ahb_read(ADDR_STATUS, data);
        busy_before = data[7:0];
        if (fab_side) begin
            send_codeword(two_iteration_codeword(codeword_number));
            expect_busy(busy_before | (~busy_before & (busy_before + 8'd1)), "lowest free engine after fab_rst_n", 400);
        end
        else begin
            send_codeword(pick("heavy", codeword_number));
            expect_busy(8'h02, "engine 0 still disabled after dec_rst_n", 400);
        end
    endtask

    // dec_rst_n ends while fab_rst_n is still low. With the qualifier down
    // there is no word to copy, so llr_ready stays low until the reset values
    // have crossed, and the codeword then uses them (cap 15, every engine
    // enabled) rather than the word held from before.
    task automatic settings_reset_overlap();
        ahb_write(ADDR_ITER_CAP, 32'd1);
        set_ctrl(32'h0000_FE01);
        fab_reset_start();
        fab_wait(2);
        dec_reset();
        record_setting(ADDR_CTRL, CTRL_RESET, $realtime);
        record_setting(ADDR_ITER_CAP, 32'(CAP_RESET), $realtime);
        send_codeword(two_iteration_codeword(0));
        dec_wait(200);
        if (codewords_started != 0 || llr_ready)
            fail("llr_ready rose after dec_rst_n while fab_rst_n held the settings back");
        fab_step();
        fab_reset_release();
        while (codewords_started == 0)
            dec_step();
        expect_busy(8'h01, "engine 0 took the codeword after both resets", 40);
    endtask

    // ITER_CAP written again and again while codewords start. Each first
    // symbol is let go at another distance from the address phase of the last
    // write, and the scoreboard takes only the values that the 20 ns rule
    // allows. Caps 0 and 1 give one iteration and the others converge at two.
    task automatic settings_stream(int first_codeword);
        int decoy_caps[6] = '{1, 2, 0, 2, 1, 3};
        int final_caps[6] = '{2, 1, 9, 0, 2, 1};
        int release_cycles[6] = '{14, 0, 3, 6, 9, 12};
        int started;

        for (int number = 0; number < 6; number++) begin
            started = codewords_started;
            send_hold_at = 0;
            send_codeword(two_iteration_codeword(first_codeword + number));
            while (!(send_active && !send_started))
                dec_step();
            ahb_write(ADDR_ITER_CAP, 32'(decoy_caps[number]));
            fork
                ahb_write(ADDR_ITER_CAP, 32'(final_caps[number]));
                begin
                    fab_wait(release_cycles[number]);
                    send_hold_at = -1;
                end
            join
            while (codewords_started == started)
                dec_step();
        end
    endtask

    task automatic run_settings();
        // both resets at once, then writes while codewords start
        settings_reset_overlap();
        settings_stream(1);
        wait_results(60_000, "overlapping resets and a stream of writes");
        check_counters("after overlapping resets");

        settings_pass(1'b1, 1'b0, 0);
        wait_results(40_000, "odd writes, dec_rst_n");

        // fab_rst_n leaves decodes running, so the rest overlap
        settings_pass(1'b0, 1'b0, 1);
        settings_pass(1'b1, 1'b1, 7);
        settings_pass(1'b0, 1'b1, 8);
        wait_results(60_000, "settings");
        check_counters("after each reset alone");

        // dec_rst_n ending near a setting write, from the reset values
        reset_write_trials();
    endtask

    // ------------------------------------------------------------------
    // one symbol with llr_last right after dec_rst_n in mid-load

    // The reset falls while the sender holds back the last symbol of a
    // codeword, so the first thing after the reset is that one symbol with
    // llr_last, followed at once by a full codeword.
    task automatic run_short_codeword();
        int cut;
        int full;

        cut = pick("clean", 0);
        full = pick("clean", 1);
        send_hold_at = SYMBOLS - 1;
        send_codeword(cut);
        send_codeword(full);
        while (!(send_active && send_position == SYMBOLS - 1))
            dec_step();
        dec_wait(4);
        dec_step();
        dec_rst_n = 1'b0;
        dec_wait(3);
        send_hold_at = -1;
        dec_wait(3);
        dec_rst_n = 1'b1;

        expect_busy(8'h02, "full codeword on engine 1, engine 0 idle again", 400);
        wait_results(40_000, "one symbol, then a full codeword");
        check_counters("at the end");
        if (results_done != 2 || results_fail != 1)
            fail($sformatf("%0d results with %0d failed, expected the framing one and the good one", results_done,
                           results_fail));
    endtask

    // ------------------------------------------------------------------
    // one-cycle dec_rst_n while a result leaves

    // A framing result begins within this many cycles of its last symbol,
    // and a decode's within this many more than its iterations.
    localparam int RESULT_START_CYCLES = 300;
    localparam int ITERATION_LIMIT_CYCLES = 15_000;

    // Cycles from a codeword's last symbol until its first beat, or -1 when
    // none came within limit_cycles.
    task automatic first_beat_after(int tag, int limit_cycles, output longint cycles);
        longint last_symbol;
        last_symbol = pending[tag].last_cycle;
        while (!(first_beat_cycles.exists(tag) && first_beat_cycles[tag] > last_symbol)
                && dec_cycle - last_symbol < limit_cycles)
            dec_step();
        if (first_beat_cycles.exists(tag) && first_beat_cycles[tag] > last_symbol)
            cycles = first_beat_cycles[tag] - last_symbol;
        else
            cycles = -1;
    endtask

    task automatic wait_loaded(int tag, string what);
        wait_sent(3_000, what);
        if (!pending.exists(tag) || !pending[tag].loaded)
            fail($sformatf("%s: tag %02h was not loaded", what, tag));
    endtask

    // Engines 0 to 2 hold framing results of 20, 30 and 20 symbols. Engine
    // 0's result leaves first, and E0 comes with the given beat of engine 1's
    // result on offer while engine 2's waits. Both are dropped, and their
    // events were counted. A framing codeword sent 20 ns after the release
    // goes to engine 0, and with nothing else waiting its result must begin
    // at once.
    //
    // Four more framing results then check the round-robin order. The first
    // two go to engines 0 and 1. While engine 1's is held on the port, the
    // third goes to engine 0 and the fourth to engine 2, and engine 2's
    // must leave ahead of engine 0's.
    task automatic reset_short_trial(int beat, int reset_cycles);
        int tags[3];
        int lengths[3] = '{20, 30, 20};
        int tag;
        int order[$] = '{0, 0, 0, 0};
        longint start;
        longint cycles;
        string what;

        what = $sformatf("%0d-cycle dec_rst_n at beat %0d of engine 1's result", reset_cycles, beat);

        // engine 0's result on the port before the others are sent
        ready_hold_low = 1'b1;
        send_codeword(pick("clean", 0), lengths[0]);
        tags[0] = send_queue[$].tag;
        start = dec_cycle;
        while (!(out_valid && out_tag == 8'(tags[0])) && dec_cycle - start < 2_000)
            dec_step();
        if (!(out_valid && out_tag == 8'(tags[0])))
            fail($sformatf("%s: engine 0's result was not offered", what));
        for (int engine = 1; engine < 3; engine++) begin
            send_codeword(pick("clean", engine), lengths[engine]);
            tags[engine] = send_queue[$].tag;
        end
        wait_loaded(tags[2], what);
        dec_wait(100);
        expect_busy(8'h07, {what, ", three framing results"});

        // E0 is the next edge after dec_rst_n falls here
        ready_hold_low = 1'b0;
        start = dec_cycle;
        while (!(!pending.exists(tags[0])
                 && (beat == 0 ? beat_number == 0 : result_tag == tags[1] && beat_number == beat))
               && dec_cycle - start < 5_000)
            dec_step();
        if (pending.exists(tags[0]) || (beat != 0 && !(result_tag == tags[1] && beat_number == beat))) begin
            fail($sformatf("%s: engine 1's result never reached that beat", what));
            return;
        end
        if (served_tags[$] != (beat == 0 ? tags[0] : tags[1]))
            fail($sformatf("%s: tag %02h served before the reset, expected engine %0d's", what, served_tags[$],
                           beat == 0 ? 0 : 1));
        dec_rst_n = 1'b0;
        events_unseen_done += 2;
        events_unseen_fail += 2;
        dec_wait(reset_cycles);
        dec_rst_n = 1'b1;

        dec_wait(20);
        send_codeword(pick("clean", 3), 20);
        tag = send_queue[$].tag;
        wait_loaded(tag, what);
        expect_busy(8'h01, {what, ", the next codeword on engine 0"}, 1);
        first_beat_after(tag, RESULT_START_CYCLES, cycles);
        if (cycles < 0) begin
            first_beat_after(tag, 6_000, cycles);
            if (cycles >= 0) begin
                fail($sformatf("%s: engine 0's framing result began %0d cycles after its last symbol, limit %0d",
                               what, cycles, RESULT_START_CYCLES));
            end
            else begin
                fail($sformatf("%s: engine 0's framing result had not begun 6,000 cycles after its last symbol",
                               what));

                // a longer reset clears the stranded result
                dec_reset();
                events_unseen_done++;
                events_unseen_fail++;
                dec_wait(20);
                return;
            end
        end
        $display("%s: engine 0's framing result began %0d cycles after its last symbol", what, cycles);
        wait_results(5_000, what);

        // round-robin order
        ready_hold_low = 1'b1;
        send_codeword(pick("clean", 0), 20);
        order[0] = send_queue[$].tag;
        send_codeword(pick("clean", 1), 30);
        order[1] = send_queue[$].tag;
        wait_loaded(order[1], what);
        dec_wait(100);
        expect_busy(8'h03, {what, ", two results held back"});
        ready_hold_low = 1'b0;
        start = dec_cycle;
        while (!(result_tag == order[1] && beat_number == 1) && dec_cycle - start < 5_000)
            dec_step();
        ready_hold_low = 1'b1;
        send_codeword(pick("clean", 2), 20);
        order[3] = send_queue[$].tag;
        send_codeword(pick("clean", 4), 20);
        order[2] = send_queue[$].tag;
        wait_loaded(order[2], what);
        dec_wait(100);
        expect_busy(8'h07, {what, ", engine 1's result on the port and two held back"});
        ready_hold_low = 1'b0;
        wait_results(5_000, what);
        if (served_tags.size() < 4 || served_tags[$ - 3:$] != order)
            fail($sformatf("%s: results after the reset left as tags %p, expected %p", what, served_tags[$ - 3:$],
                           order));
    endtask

    task automatic reset_short_trials();
        int beats[9] = '{0, 3, 10, 30, 50, 60, 63, 66, 69};

        foreach (beats[i])
            reset_short_trial(beats[i], 1);

        // two cycles as a control
        reset_short_trial(3, 2);
        reset_short_trial(66, 2);
        check_counters("after one-cycle resets");
    endtask

    // Engine 0 decodes and engine 1's framing result leaves when a one-cycle
    // dec_rst_n comes and ends while fab_rst_n is low. The next codeword
    // waits for the reset values to cross, goes to engine 0, and its result
    // must leave after its one iteration.
    task automatic reset_short_overlap_trial(int beat);
        int leaving_tag;
        int tag;
        int started;
        longint start;
        longint cycles;
        string what;

        what = $sformatf("one-cycle dec_rst_n in fab_rst_n at beat %0d", beat);
        ready_hold_low = 1'b1;
        send_codeword(pick("clean", 0));
        send_codeword(pick("clean", 1), 30);
        leaving_tag = send_queue[$].tag;
        wait_loaded(leaving_tag, what);
        dec_wait(100);
        expect_busy(8'h03, {what, ", engine 0 decoding and engine 1's result waiting"});

        fab_reset_start();
        fab_wait(2);
        ready_hold_low = 1'b0;
        start = dec_cycle;
        while (!(result_tag == leaving_tag && beat_number == beat) && dec_cycle - start < 5_000)
            dec_step();
        if (!(result_tag == leaving_tag && beat_number == beat))
            fail($sformatf("%s: engine 1's result never reached that beat", what));
        dec_rst_n = 1'b0;
        events_unseen_done++;
        events_unseen_fail++;
        dec_step();
        dec_rst_n = 1'b1;

        // no settings word until the reset values cross
        record_setting(ADDR_CTRL, CTRL_RESET, $realtime);
        record_setting(ADDR_ITER_CAP, 32'(CAP_RESET), $realtime);
        started = codewords_started;
        send_codeword(pick("clean", 2));
        tag = send_queue[$].tag;
        dec_wait(150);
        if (codewords_started != started || llr_ready)
            fail($sformatf("%s: llr_ready rose while fab_rst_n held the settings back", what));
        fab_step();
        fab_reset_release();
        start = dec_cycle;
        while (codewords_started == started && dec_cycle - start < 200)
            dec_step();
        expect_busy(8'h01, {what, ", the next codeword on engine 0"}, 40);
        wait_loaded(tag, what);

        first_beat_after(tag, ITERATION_LIMIT_CYCLES + RESULT_START_CYCLES, cycles);
        if (cycles < 0) begin
            first_beat_after(tag, 40_000, cycles);
            if (cycles >= 0) begin
                fail($sformatf("%s: engine 0's result began %0d cycles after its last symbol, limit %0d", what, cycles,
                               ITERATION_LIMIT_CYCLES + RESULT_START_CYCLES));
            end
            else begin
                fail($sformatf("%s: engine 0's result had not begun 40,000 cycles after its last symbol", what));

                // a longer reset clears the stranded result
                dec_reset();
                events_unseen_done++;
                dec_wait(20);
                return;
            end
        end
        $display("%s: engine 0's result began %0d cycles after its last symbol", what, cycles);
        wait_results(5_000, what);
    endtask

    task automatic reset_short_overlap_trials();
        reset_short_overlap_trial(3);
        reset_short_overlap_trial(40);
        check_counters("after one-cycle resets in fab_rst_n");
    endtask

    // The cut-off result first, then one-cycle resets with every engine
    // enabled again and out_ready high in about three cycles of five
    task automatic run_dec_reset_unload();
        run_dec_reset("unload");
        set_ctrl(CTRL_RESET);
        ready_percent = 60;
        reset_short_trials();
        reset_short_overlap_trials();
    endtask

    // ------------------------------------------------------------------
    // dec_rst_n ending near a setting write

    // The write's data phase ends at W0 and its qualifier is low from W0 to
    // W3, three fab_clk edges later. When the qualifier is low at any edge
    // from R0 to R4, llr_ready must rise by R8 or by the sixth dec_clk edge
    // after W3, whichever is later, and otherwise by R8. It never rises
    // before R3. An edge within 10 ps of W0 or W3 counts either way, and the
    // later bound is then taken.
    localparam real EDGE_TOLERANCE = 0.01;
    localparam int READY_RISE_EDGES = 8;
    localparam int EDGES_AFTER_W3 = 6;
    localparam int TRIAL_SYMBOLS = 20;

    logic [31:0] trial_ctrl = CTRL_RESET;
    int trial_cap = CAP_RESET;

    function automatic logic [7:0] lowest_engine(logic [7:0] engines);
        return engines & (~engines + 8'd1);
    endfunction

    // One trial puts W0 between offset and offset + 1 dec_clk cycles after
    // R0, with the write started at one of two fab_clk edges in a row, which
    // lie about half a dec_clk cycle apart in phase. A framing codeword waits
    // at its first symbol from the release. A second one is offered 20 ns
    // after W0 and must go to the lowest engine that the new word enables.
    // Results are held and then cut off by the next trial's reset.
    task automatic reset_write_trial(int offset, int parity, int reset_cycles, bit ctrl_write);
        real fab_period;
        real planned_end;
        real write_end;
        real release_edge;
        real w3;
        longint release_cycle;
        longint start_cycle;
        int ready_edge;
        int first_after_w3;
        int bound;
        bit qualifier_low;
        int tag;
        logic [31:0] old_ctrl;
        logic [31:0] data;
        logic [7:0] busy_first;
        logic [7:0] expected;
        logic [7:0] address;
        logic [31:0] value;
        string what;

        // codewords of the last trial are dropped with their events counted
        events_unseen_done += pending.size();
        events_unseen_fail += pending.size();

        old_ctrl = trial_ctrl;
        if (ctrl_write) begin
            trial_ctrl = trial_ctrl[8] ? 32'h0000_FE01 : 32'h0000_FF01;
            address = ADDR_CTRL;
            value = trial_ctrl;
        end
        else begin
            trial_cap = trial_cap == 1 ? 15 : 1;
            address = ADDR_ITER_CAP;
            value = 32'(trial_cap);
        end

        send_hold_at = 0;
        send_codeword(pick("clean", 0), TRIAL_SYMBOLS, 0);
        tag = send_queue[$].tag;
        while (!(send_active && sending.tag == tag))
            dec_step();

        // plan W0, then the release edge R0 and the edge that starts the reset
        fab_step();
        fab_period = fab_low + fab_high;
        planned_end = $realtime + real'(parity + 5) * fab_period + fab_low;
        release_cycle = longint'($floor(planned_end / dec_period - real'(offset) - 0.5));
        start_cycle = release_cycle - longint'(reset_cycles);
        if (real'(start_cycle) * dec_period < $realtime)
            fail($sformatf("offset %0d: the reset cannot start in time", offset));

        ready_edge = -1;
        fork
            begin
                fab_wait(parity + 3);
                ahb_write(address, value);
            end
            begin
                while ($realtime < real'(start_cycle) * dec_period - dec_period / 4.0)
                    dec_step();
                dec_rst_n = 1'b0;
                dec_wait(reset_cycles);
                dec_rst_n = 1'b1;
                send_hold_at = -1;
                release_edge = $realtime + dec_period / 2.0;

                // the edge after which llr_ready is first seen high
                for (int step = 0; step < 40 && ready_edge < 0; step++) begin
                    dec_step();
                    #(SETTLE);
                    if (llr_ready)
                        ready_edge = step;
                end
            end
        join

        write_end = ctrl_write ? ctrl_history[$].time_ns : cap_history[$].time_ns;
        if (write_end < planned_end - EDGE_TOLERANCE || write_end > planned_end + EDGE_TOLERANCE)
            fail($sformatf("offset %0d: the write ended at %0.3f ns, planned for %0.3f ns", offset, write_end,
                           planned_end));

        // bound on the edge at which llr_ready rises
        w3 = write_end + 3.0 * fab_period;
        qualifier_low = 1'b0;
        for (int step = 0; step <= 4; step++) begin
            real edge_time;
            edge_time = release_edge + real'(step) * dec_period;
            if (edge_time > write_end - EDGE_TOLERANCE && edge_time < w3 + EDGE_TOLERANCE)
                qualifier_low = 1'b1;
        end
        first_after_w3 = int'($floor((w3 - release_edge + EDGE_TOLERANCE) / dec_period)) + 1;
        bound = READY_RISE_EDGES;
        if (qualifier_low && first_after_w3 + EDGES_AFTER_W3 - 1 > bound)
            bound = first_after_w3 + EDGES_AFTER_W3 - 1;

        what = $sformatf("%0d-cycle dec_rst_n, %s write, W0 at R0 %s%0.3f ns", reset_cycles,
                         ctrl_write ? "CTRL" : "ITER_CAP", write_end >= release_edge ? "+" : "",
                         write_end - release_edge);
        if (ready_edge < 0)
            fail($sformatf("%s: llr_ready still low 40 edges after R0", what));
        else if (ready_edge < READY_LOW_EDGES)
            fail($sformatf("%s: llr_ready rose at R%0d, before R3", what, ready_edge));
        else if (ready_edge > bound)
            fail($sformatf("%s: llr_ready rose at R%0d, limit R%0d (W3 + 6 at R%0d, qualifier %s at R0 to R4)",
                           what, ready_edge, bound, first_after_w3 + EDGES_AFTER_W3 - 1,
                           qualifier_low ? "low" : "high"));
        $display("%s, W3 at R0 %s%0.3f ns: llr_ready rose at R%0d, limit R%0d, qualifier %s at R0 to R4", what,
                 w3 >= release_edge ? "+" : "", w3 - release_edge, ready_edge, bound,
                 qualifier_low ? "low" : "high");

        // engine of the first codeword, by either word
        wait_loaded(tag, what);
        ahb_read(ADDR_STATUS, data);
        for (int tries = 0; tries < 20 && data[7:0] == 8'h00; tries++)
            ahb_read(ADDR_STATUS, data);
        busy_first = data[7:0];
        if (busy_first != lowest_engine(old_ctrl[15:8]) && busy_first != lowest_engine(trial_ctrl[15:8]))
            fail($sformatf("%s: first codeword on engines %02h", what, busy_first));

        // the new word from 20 ns after W0
        while ($realtime < write_end + SETTING_CROSS_NS)
            dec_step();
        send_codeword(pick("clean", 1), TRIAL_SYMBOLS, 0);
        wait_loaded(send_queue[$].tag, what);
        expected = busy_first | lowest_engine(trial_ctrl[15:8] & ~busy_first);
        expect_busy(expected, {what, ", codeword 20 ns after W0"});
        dec_wait(20);
    endtask

    task automatic reset_write_trials();
        int trial;

        ready_hold_low = 1'b1;
        trial = 0;
        for (int long_reset = 0; long_reset < 2; long_reset++)
            for (int offset = -8; offset <= 5; offset++)
                for (int parity = 0; parity < 2; parity++) begin
                    fab_wait(4 + trial % 5);
                    reset_write_trial(offset, parity, long_reset ? 6 : 1, (offset + parity + long_reset) % 2 != 0);
                    trial++;
                end

        // the last trial's results leave
        ready_hold_low = 1'b0;
        wait_results(10_000, "after resets near setting writes");
        check_counters("after resets near setting writes");
    endtask

    // ------------------------------------------------------------------
    // round robin from engine 7 back to engine 0

    // Only engines 0 and 7 may be enabled. A framing result on engine 7
    // leaves, and a framing codeword on engine 0 ends so that its result,
    // alone, would begin delta cycles after engine 7's last beat. A second
    // codeword on engine 7 follows it at once. Engine 0's result must be
    // taken next, within 300 cycles of its last symbol or of engine 7's last
    // beat, whichever is later, and ahead of engine 7's second result.
    localparam int TURN_SYMBOLS = 20;

    longint turn_unload_cycles;
    longint turn_latency[2];

    task automatic round_robin_turn_trial(int delta);
        int tags[3];
        longint first_beat;
        longint planned_last;
        longint engine0_last;
        longint engine7_last;
        longint engine7_end;
        longint waited;
        string what;

        what = $sformatf("engine 0's result due %0d cycles after engine 7's last beat", delta);

        // engine 7 alone enabled for the first codeword
        set_ctrl(32'h0000_8001);
        send_codeword(pick("clean", 0), TURN_SYMBOLS, 0);
        tags[0] = send_queue[$].tag;
        wait_loaded(tags[0], what);
        engine7_last = pending[tags[0]].last_cycle;
        set_ctrl(32'h0000_8101);
        while (!first_beat_cycles.exists(tags[0]) || first_beat_cycles[tags[0]] < engine7_last)
            dec_step();
        first_beat = first_beat_cycles[tags[0]];

        planned_last = first_beat + turn_unload_cycles + longint'(delta) - turn_latency[0];
        send_ending_at(pick("clean", 1), planned_last, tags[1], TURN_SYMBOLS);
        engine0_last = pending[tags[1]].last_cycle;
        send_codeword(pick("clean", 2), TURN_SYMBOLS, 0);
        tags[2] = send_queue[$].tag;
        while (pending.exists(tags[0]))
            dec_step();
        engine7_end = last_result_cycle;
        wait_loaded(tags[2], what);
        wait_results(5_000, what);

        if (served_tags.size() < 3 || served_tags[$ - 2] != tags[0] || served_tags[$ - 1] != tags[1]
                || served_tags[$] != tags[2])
            fail($sformatf("%s: results left as tags %p, expected %p", what, served_tags[$ - 2:$], tags));
        if (first_beat_cycles.exists(tags[1]) && first_beat_cycles[tags[1]] > engine0_last) begin
            waited = first_beat_cycles[tags[1]] - (engine0_last > engine7_end ? engine0_last : engine7_end);
            if (waited > RESULT_START_CYCLES)
                fail($sformatf("%s: engine 0's result began %0d cycles after the later of its last symbol and engine 7's last beat, limit %0d",
                               what, waited, RESULT_START_CYCLES));
            $display("%s: engine 7's last beat at %0d, engine 0's last symbol at %0d, its first beat at %0d (%0d after engine 7's last beat), engine 7's next result at %0d",
                     what, engine7_end - first_beat, engine0_last - first_beat, first_beat_cycles[tags[1]] - first_beat,
                     first_beat_cycles[tags[1]] - engine7_end,
                     first_beat_cycles.exists(tags[2]) ? first_beat_cycles[tags[2]] - first_beat : -1);
        end
    endtask

    task automatic round_robin_turns();
        int tags[2];
        longint last_symbol;

        // each engine's framing result alone, and engine 7's unload
        for (int engine = 0; engine < 2; engine++) begin
            set_ctrl(engine == 0 ? 32'h0000_0101 : 32'h0000_8001);
            send_codeword(pick("clean", engine), TURN_SYMBOLS, 0);
            tags[engine] = send_queue[$].tag;
            wait_loaded(tags[engine], "a framing result alone");
            last_symbol = pending[tags[engine]].last_cycle;
            wait_results(5_000, "a framing result alone");
            turn_latency[engine] = first_beat_cycles[tags[engine]] - last_symbol;
        end
        turn_unload_cycles = last_result_cycle - first_beat_cycles[tags[1]];
        $display("round robin turn: a framing result begins %0d cycles after its last symbol on engine 0 and %0d on engine 7, and engine 7's takes %0d cycles from its first beat to its last",
                 turn_latency[0], turn_latency[1], turn_unload_cycles);

        for (int delta = -16; delta <= 16; delta++)
            round_robin_turn_trial(delta);
        check_counters("after the round-robin turns");
    endtask
