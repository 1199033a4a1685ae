// Counts that the macro models keep for the sign-off testbenches
package engine_bench_pkg;

    // reads of every fakeram_256x128 instance, posterior and message banks together
    int unsigned sram_reads = 0;

    // clock edges of every fakeregfile_128x64 instance, the forward and backward stores
    int unsigned store_clocks = 0;

    // reads and writes of every fakeregfile_128x64 instance, the forward and backward stores
    int unsigned store_reads = 0;
    int unsigned store_writes = 0;

endpackage
