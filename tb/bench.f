// ----------------------------------------------------------------
// bench.f
// Testbench sources for the simulator
// ----------------------------------------------------------------
tb/ref_model.sv
tb/stream_monitor.sv
tb/chicory_tb.sv
