# ------------------------------------------------------------------
# chicory_common.toml
# Sign-off settings shared by the chip and its ECO
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Corners: pad views beside the kit's cells
# ------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The pad library's LEF, which the DEF's pads, corners and fillers need
[[macro]]
name = "sg13g2_Corner"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

# ------------------------------------------------------------------
# Implementation clocks and ports
# ------------------------------------------------------------------

# The scan clock forwarded to the tester on out_clk in shift mode
[[timing.clock]]
name           = "scan_out_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

# The board loads (8 pF and 10 pF) lie above the output pads' own
# Liberty limits, which end near 0.6 to 1.7 pF, while their delay tables
# reach 10 to 30 pF.
[[timing.macro_pin]]
name   = ["u_pad_*/pad"]
reason = "board load on the pad's outside pin, beyond the pad's own capacitance and slew limits but within its delay tables"

# Every input but gpio is driven by a 4 mA output of the same I/O
# family. The gpio lines carry a 9.5 pF board load, and their board side
# is given as a 2.5 ns edge at the pad in the board constraints.
[[timing.port]]
name   = ["in_clk", "in_valid", "in_data*", "clk", "rst_n", "test_mode", "scan_en", "pclk", "presetn", "psel", "penable", "pwrite", "paddr*", "pwdata*", "enc_tick", "print_go", "head_fault_n"]
driver = "sg13g2_IOPadOut4mA"

# Other outputs: a board trace and one CMOS input
[[timing.port]]
name    = ["in_ready"]
load_ff = 8000

# in_ready is valid at its pad 6.5 ns after the in_clk edge and holds
# 1.0 ns past the next, so the host samples it on the next edge
# (Interface Datasheet, section 3.1).
[[timing.port]]
name      = ["in_ready"]
modes     = ["func", "mbist"]
output_ns = [-1.0, 3.5]

[[timing.port]]
name    = ["print_busy", "irq", "chk_pair*"]
load_ff = 10000

# The inout pads' delay tables end at 10 pF with their own pin
[[timing.port]]
name    = ["gpio*"]
load_ff = 9500

# The tester drives and strobes every data pin and scan_en in shift and
# capture like the APB interface, on the same 40 ns cycle.
[[timing.port]]
name     = ["scan_en", "in_valid", "in_data*", "psel", "penable", "pwrite", "paddr*", "pwdata*", "enc_tick", "print_go", "head_fault_n", "gpio*"]
modes    = ["shift"]
input_ns = [2.0, 16.0]

[[timing.port]]
name      = ["in_ready", "prdata*", "pready", "pslverr", "out_frame", "out_data*", "print_busy", "irq", "chk_pair*", "gpio*"]
modes     = ["shift"]
output_ns = [0.0, 18.0]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# out_data stays compared: with test_mode low the test muxes ahead of
# its pads pass the output link, as in the RTL.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["in_data*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains start on the in_data pads and end through a test mux ahead of each out_data pad"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["enc_tick", "print_go", "head_fault_n"]
to     = ["u_core.u_seq.u_tick_sync.sync_stage1", "u_core.u_regs.u_sync_print_go.sync_stage1", "u_core.u_regs.u_sync_head.sync_stage1"]
reason = "printer pins, asynchronous to every clock, each into a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.accept"]
to     = ["u_core.u_rx.u_accept_sync.sync_stage1"]
reason = "core readiness for link bytes, a level from a core_clk register into a two-stage synchronizer on link_in_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["gpio"]
to     = ["u_core.u_regs.u_sync_gpio.sync_stage1"]
reason = "GPIO pin levels, asynchronous, each bit into a two-stage synchronizer on apb_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_rx.write_gray", "u_core.u_rx.read_gray"]
reason = "Gray-coded pointers of the input link FIFO, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_regs.request_toggle", "u_core.u_regs.ack_toggle"]
reason = "request and acknowledge toggles of the APB access to core registers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_clk.u_sync_core.sync_stage2"]
to     = ["u_core.u_regs.u_sync_core_up.sync_stage1"]
reason = "core reset state, a register output read by the APB half of the crossing"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_core.u_clk.u_sync_run.sync_stage1"]
reason = "core reset level as data into a two-stage synchronizer on core_clk, which answers a pending APB request with an error while the core is in reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "both resets assert asynchronously and are released through a synchronizer in each clock domain that they reach; the registers of the APB handshake are cleared only while both are low"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.request_addr", "u_core.u_regs.request_wdata", "u_core.u_regs.request_write"]
to     = ["u_core.u_regs.access_addr", "u_core.u_regs.access_wdata", "u_core.u_regs.access_write"]
reason = "APB request held stable from the request toggle until its acknowledge, and taken on core_clk behind the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.core_rdata", "u_core.u_regs.core_error"]
to     = ["u_core.u_regs.prdata", "u_core.u_regs.pslverr"]
reason = "core read data and error held stable from the acknowledge toggle, and taken on apb_clk behind the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_rx.storage"]
to     = ["u_core.u_queue.u_mem.g_macro.u_sram.A_DIN"]
reason = "input link FIFO words, read on core_clk only at entries that the synchronized write pointer has passed"

# ------------------------------------------------------------------
# Power: fed at the ring in front of the ten core supply pads
# ------------------------------------------------------------------

# The points lie on the core ring in front of each supply pad. The
# power grid stage writes them to build/chicory/power_sources.toml,
# since the die follows the synthesized area.
[power]
mode    = "func"
# The virus run prints the window in which every lane and bank is busy.
from_ns = "virus_from_ns"
to_ns   = "virus_to_ns"
sources.VDD = [["TopMetal1", 360.32, 1383.00], ["TopMetal2", 703.00, 360.68], ["TopMetal2", 1893.00, 360.68], ["TopMetal2", 1043.00, 2319.34], ["TopMetal1", 2320.00, 703.00]]
sources.VSS = [["TopMetal1", 375.32, 1213.00], ["TopMetal2", 788.00, 375.68], ["TopMetal2", 1808.00, 375.68], ["TopMetal2", 1128.00, 2304.34], ["TopMetal1", 2305.00, 618.00]]

# The I/O rails feed only the pads. Their points lie on the bond-side
# pin of each IOVDD and IOVSS pad.
sources.IOVDD = [["TopMetal2", 2538.50, 1723.00], ["TopMetal2", 2538.50, 1893.00], ["TopMetal2", 2233.00, 2538.50], ["TopMetal2", 2063.00, 2538.50]]
sources.IOVSS = [["TopMetal2", 2538.50, 1638.00], ["TopMetal2", 2538.50, 1808.00], ["TopMetal2", 2148.00, 2538.50], ["TopMetal2", 1978.00, 2538.50]]
