// Engine testbench: decodes codewords from tests/cases and checks beats and status against the model.
`timescale 1ns / 1ps

module engine_tb;

    import ldpc_code_pkg::*;

    parameter int MIN_LAYER_GAP = 0;

    localparam int CODEWORDS = 31;
    localparam int BEATS = SYMBOLS / 16;

    // With out_ready always high, a result's 72 beats must leave within this
    // many cycles of the first one offered.
    localparam int UNLOAD_LIMIT = 300;

    logic        dec_clk = 1'b0;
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

    always #0.5 dec_clk = !dec_clk;

`ifdef NETLIST
    ldpc_engine dut (
`else
    ldpc_engine #(
        .MIN_LAYER_GAP (MIN_LAYER_GAP)
    ) dut (
`endif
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

    // vectors
    logic [95:0] codewords [CODEWORDS*SYMBOLS];
    logic [7:0]  tags [CODEWORDS];
    logic [63:0] expect_data [CODEWORDS*BEATS];
    logic [7:0]  expect_status [CODEWORDS];

    int errors = 0;
    int cap = 15;
    int ready_percent = 100;
    int first = 0;
    // The last seven words never converge and are meant for caps 0 to 2 only.
    int count = CODEWORDS - 7;
    bit trace = 0;
    bit framing = 0;
    bit disabled = 0;
    longint cycle = 0;

    always @(posedge dec_clk) begin
        cycle <= cycle + 1;
    end

    // back-pressure
    always @(posedge dec_clk) begin
        out_ready <= ($urandom_range(99) < ready_percent);
    end

    // figures: cycles from the last symbol to stat_done, and stall cycles
    longint decode_cycles = 0;
    longint stall_cycles = 0;
    longint iterations_total = 0;
    longint worst_iteration = 0;
    longint this_decode = 0;
    bit     decoding = 0;
    longint worst_unload = 0;

    always @(posedge dec_clk) begin
        if (llr_valid && llr_last) begin
            decoding <= 1;
        end else if (stat_done) begin
            decoding <= 0;
        end
        if (decoding) begin
            this_decode <= this_decode + 1;
        end
        if (stat_stall) begin
            stall_cycles <= stall_cycles + 1;
        end
    end

`ifndef NETLIST
    // bank access order: two reads and then one write of a symbol per layer
    int reads_since_write [SYMBOLS];
    int request_symbol;

    always @(posedge dec_clk) begin
        if (dec_rst_n && !dut.rst && dut.u_bank_port.posterior_request != 0) begin
            request_symbol = 32 * (5 * int'(dut.u_bank_port.address[7:5]) + $clog2(int'(dut.u_bank_port.posterior_request)))
                           + int'(dut.u_bank_port.address[4:0]);
            if (!dut.u_bank_port.write && dut.u_bank_port.message_request != 0) begin
                if (reads_since_write[request_symbol] == 2) begin
                    $display("ERROR %0d: symbol %0d read before the previous layer wrote it", cycle, request_symbol);
                    errors++;
                end
                reads_since_write[request_symbol]++;
            end else if (dut.u_bank_port.write) begin
                if (dut.decode_active && reads_since_write[request_symbol] != 2) begin
                    $display("ERROR %0d: symbol %0d written after %0d reads", cycle, request_symbol,
                             reads_since_write[request_symbol]);
                    errors++;
                end
                reads_since_write[request_symbol] = 0;
            end
        end
    end

    // Bank requests of the first row pair of each decode, at the cycles that the schedule
    // constants of ldpc_engine_pkg give; the layer-change hold is computed from them.
    localparam int EVENTS = 256;
    longint event_cycle [EVENTS];
    bit     event_write [EVENTS];
    int     event_symbol [EVENTS];
    int     event_count = 0;
    longint pair_start = -1;
    bit     recording = 0;

    function automatic int request_time(input int column, input int row, input bit write, input bit second);
        bit forward_slot;
        forward_slot = second ? (column >= ldpc_engine_pkg::FIRST_MERGE_SLOT) : (column < ldpc_engine_pkg::FIRST_MERGE_SLOT);
        if (write) begin
            return (column >= ldpc_engine_pkg::FIRST_MERGE_SLOT)
                ? 8 * column + (row == 0 ? ldpc_engine_pkg::WRITE_RIGHT_A : ldpc_engine_pkg::WRITE_RIGHT_B)
                : 8 * (35 - column) + (row == 0 ? ldpc_engine_pkg::WRITE_LEFT_A : ldpc_engine_pkg::WRITE_LEFT_B);
        end
        return forward_slot
            ? 8 * column + (row == 0 ? ldpc_engine_pkg::READ_FORWARD_A : ldpc_engine_pkg::READ_FORWARD_B)
            : 8 * (35 - column) + (row == 0 ? ldpc_engine_pkg::READ_BACKWARD_A : ldpc_engine_pkg::READ_BACKWARD_B);
    endfunction

    always @(posedge dec_clk) begin
        if (dut.recursion_init) begin
            recording <= 1;
            event_count <= 0;
            pair_start <= -1;
        end else if (recording) begin
            if (dut.slot_active && dut.slot == 0 && dut.phase == 0 && pair_start < 0) begin
                pair_start <= cycle;
            end
            if (dut.u_bank_port.posterior_request != 0 && event_count < EVENTS) begin
                event_cycle[event_count] <= cycle;
                event_write[event_count] <= dut.u_bank_port.write;
                event_symbol[event_count] <= 32 * (5 * int'(dut.u_bank_port.address[7:5]) + $clog2(int'(dut.u_bank_port.posterior_request)))
                                             + int'(dut.u_bank_port.address[4:0]);
                event_count <= event_count + 1;
            end
            if (pair_start >= 0 && cycle == pair_start + 400) begin
                recording <= 0;
                check_first_pair();
            end
        end
    end

    task automatic check_first_pair();
        int reads [SYMBOLS];
        int symbol;
        int column;
        int row;
        int expected;
        for (int index = 0; index < event_count; index++) begin
            symbol = event_symbol[index];
            column = symbol / 32;
            row = (symbol % 32 - int'(shift_of(0, column)) + 32) % 32;
            if (row > 1) begin
                continue;
            end
            expected = request_time(column, row, event_write[index], reads[symbol] == 1);
            if (event_cycle[index] - pair_start != expected) begin
                $display("ERROR: %s of symbol %0d at %0d after the pair start, schedule says %0d",
                         event_write[index] ? "write" : "read", symbol, event_cycle[index] - pair_start, expected);
                errors++;
            end
            if (!event_write[index]) begin
                reads[symbol]++;
            end
        end
    endtask

    // write-back trace, in the model's format less row and edge
    always @(posedge dec_clk) begin
        if (trace && dut.u_vn_unit.write_valid && dut.u_vn_unit.third_side.writeback) begin
            $display("TRACE %0d %0d %0d %010x %032x", dut.u_row_ctrl.iteration, dut.u_vn_unit.third_side.layer,
                     dut.u_vn_unit.third_side.symbol, dut.u_vn_unit.third_side.message, dut.u_vn_unit.normalized);
        end
    end
`endif

    task automatic send(input int index, input int length, input logic [7:0] tag);
        for (int symbol = 0; symbol < length; symbol++) begin
            @(posedge dec_clk);
            llr_valid <= 1'b1;
            llr_data <= codewords[SYMBOLS*index + (symbol % SYMBOLS)];
            llr_tag <= (symbol == 0) ? tag : 8'hxx;
            llr_last <= symbol == length - 1;
        end
        @(posedge dec_clk);
        llr_valid <= 1'b0;
        llr_last <= 1'b0;
    endtask

    task automatic receive(input int index, input logic [7:0] tag, input bit framed, input bit expect_fail);
        int beat;
        bit done_seen;
        bit fail_seen;
        longint first_offer;
        longint unload;
        beat = 0;
        done_seen = 0;
        fail_seen = 0;
        first_offer = -1;
        while (beat < BEATS) begin
            @(posedge dec_clk);
            if (stat_done) begin
                done_seen = 1;
                fail_seen = stat_fail;
            end
            if (out_valid && first_offer < 0) begin
                first_offer = cycle;
            end
            if (out_valid && out_ready) begin
                if (!done_seen) begin
                    $display("ERROR: beat before stat_done");
                    errors++;
                end
                if (out_tag != tag || out_last != (beat == BEATS - 1)) begin
                    $display("ERROR: codeword %0d beat %0d tag %02x last %0d", index, beat, out_tag, out_last);
                    errors++;
                end
                if (framed) begin
                    if (out_data != 64'd0 || out_status != 8'h40) begin
                        $display("ERROR: framing result beat %0d data %016x status %02x", beat, out_data, out_status);
                        errors++;
                    end
                end else if (out_data != expect_data[BEATS*index + beat] || out_status != expect_status[index]) begin
                    $display("ERROR: codeword %0d beat %0d data %016x expected %016x status %02x expected %02x", index, beat,
                             out_data, expect_data[BEATS*index + beat], out_status, expect_status[index]);
                    errors++;
                end
                beat++;
            end
        end

        // unload length, counted in edges up to the one that takes out_last
        unload = cycle - first_offer + 1;
        if (ready_percent == 100) begin
            if (unload > worst_unload) begin
                worst_unload = unload;
            end
            if (unload > UNLOAD_LIMIT) begin
                $display("ERROR: codeword %0d: %0d cycles from the first beat offered to out_last taken, limit %0d",
                         index, unload, UNLOAD_LIMIT);
                errors++;
            end
        end

        if (fail_seen != expect_fail) begin
            $display("ERROR: codeword %0d stat_fail %0d", index, fail_seen);
            errors++;
        end
        @(posedge dec_clk);
        @(posedge dec_clk);
        if (!stat_idle) begin
            $display("ERROR: engine not idle after the last beat");
            errors++;
        end
    endtask

    task automatic decode(input int index);
        logic [7:0] status;
        int iterations;
        this_decode = 0;
        fork
            send(index, SYMBOLS, tags[index]);
            receive(index, tags[index], 0, expect_status[index][7] == 1'b0);
        join
        status = expect_status[index];
        iterations = status[5:0];
        decode_cycles += this_decode;
        iterations_total += iterations;
        if (this_decode / iterations > worst_iteration) begin
            worst_iteration = this_decode / iterations;
        end
        $display("codeword %0d status %02x: %0d cycles, %0d per iteration", index, status, this_decode, this_decode / iterations);
    endtask

    initial begin
        string vector_folder;
        vector_folder = "tests/cases";
        void'($value$plusargs("cap=%d", cap));
        void'($value$plusargs("ready=%d", ready_percent));
        void'($value$plusargs("first=%d", first));
        void'($value$plusargs("count=%d", count));
        trace = $test$plusargs("trace");
        framing = $test$plusargs("framing");
        disabled = $test$plusargs("disabled");
        $readmemh({vector_folder, "/codewords.hex"}, codewords);
        $readmemh({vector_folder, "/tags.hex"}, tags);
        if (cap == 2) begin
            $readmemh({vector_folder, "/expect_cap2_data.hex"}, expect_data);
            $readmemh({vector_folder, "/expect_cap2_status.hex"}, expect_status);
        end else begin
            $readmemh({vector_folder, "/expect_cap15_data.hex"}, expect_data);
            $readmemh({vector_folder, "/expect_cap15_status.hex"}, expect_status);
        end
        cfg_iter_cap = 6'(cap);
        cfg_enable = !disabled;

        repeat (4) @(posedge dec_clk);
        dec_rst_n <= 1'b1;
        repeat (4) @(posedge dec_clk);

        if (framing) begin
            fork
                send(first, 100, 8'h11);
                receive(first, 8'h11, 1, 1);
            join
            $display("short codeword: framing result");
            fork
                send(first, SYMBOLS + 37, 8'h22);
                receive(first, 8'h22, 1, 1);
            join
            $display("long codeword: framing result");
            fork
                send(first, 1, 8'h33);
                receive(first, 8'h33, 1, 1);
            join
            $display("one-symbol codeword: framing result");
        end

        for (int index = first; index < first + count; index++) begin
            decode(index);
        end

        if (iterations_total > 0) begin
            $display("FIGURE iteration_cycles %0d", worst_iteration);
            $display("FIGURE mean_iteration_cycles %0d", decode_cycles / iterations_total);
        end
        $display("FIGURE stall_cycles %0d", stall_cycles);
        if (worst_unload > 0) begin
            $display("FIGURE unload_cycles %0d", worst_unload);
        end
        if (errors == 0) begin
            $display("ENGINE PASS");
        end else begin
            $display("ENGINE FAIL: %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #20ms;
        $display("ENGINE FAIL: watchdog");
        $finish;
    end

endmodule
