// Counts that the macro models keep for the engine's sign-off testbench
package engine_bench_pkg;

    // reads of every fakeram_256x128 instance, posterior and message banks together
    int unsigned sram_reads = 0;

endpackage
