// G0's own runs, compiled ahead of psync_tb.sv, which then includes psync_tb_g0.svh

`define PSYNC_G0_RUNS
