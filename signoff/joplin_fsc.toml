include = "signoff/joplin_fsc.limits.toml"
design = "designs/joplin_fsc.json"
patience = 4

[files]
synth = "build/joplin_fsc/1_synth.v"
odb = "build/joplin_fsc/final.odb"
gds = "build/joplin_fsc/final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "motion_est"
lef = "build/motion_est/motion_est.lef"
gds = "build/motion_est/final.gds"
lib = { slow = "build/motion_est/motion_est_slow.lib", typical = "build/motion_est/motion_est_typ.lib", fast = "build/motion_est/motion_est_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/joplin_fsc.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/joplin_fsc.sdc"]
vars = { SIGNOFF_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/joplin_fsc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/joplin_fsc.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains after global placement; in the RTL the scan pads connect only to the partition, whose scan_out is tied low"

# Both bands' aligners decode the same slot word, so synthesis keeps one copy
# of the equal select registers for the two.
[[retimed]]
registers = ["u_core.u_gather.g_band*.aligner.low_sel*", "u_core.u_gather.g_band*.aligner.high_sel*"]
reason = "synthesis merges the two band aligners' equal word-select registers into one set"

[[timing.clock]]
name = "pnl_clk_divided"
modes = ["func", "bist"]
period_ns = 22.856
uncertainty_ns = [0.05, 0.35]

[[timing.analog_port]]
name = ["mon*"]
reason = "process monitor pads, reserved for the next revision and unconnected in the core"

[[timing.port]]
name = ["led_en*", "irq"]
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["vid_pclk", "vid_vs", "vid_hs", "vid_de", "vid_rgb*", "spi_sclk", "spi_cs_n", "spi_mosi"]
modes = ["shift", "capture"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = ["pnl_data*", "pnl_valid", "pnl_row", "pnl_plane", "pnl_show", "led_en*", "spi_miso", "irq", "scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "pnl_clk"
modes = ["shift", "capture"]
output_ns = [0.0, 8.0]

# The SPI logic has no release synchronizer, because spi_sclk runs only
# during transfers. These entries come before the chip reset's.
[[crossing]]
scheme = "other"
from = ["rst_n", "u_core.u_spi_regs.spi_ready"]
to = ["u_core.u_spi_regs.bit_count*", "u_core.u_spi_regs.shift_in*", "u_core.u_spi_regs.cmd_write*", "u_core.u_spi_regs.cmd_addr*", "u_core.u_spi_regs.shift_out*", "u_core.u_spi_regs.spi_miso*"]
modes = ["func", "bist"]
reason = "SPI shift logic, cleared asynchronously while rst_n is low or spi_cs_n is high and released by the falling edge of spi_cs_n, which is timed as recovery against the first spi_sclk edge; spi_ready changes only while that clear is held (interface specification, Resets)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_regs.request*", "u_core.u_spi_regs.held_*", "u_core.u_spi_regs.u_ack_sync.stage*"]
modes = ["func", "bist"]
reason = "SPI request, held access and acknowledge synchronizer, cleared by rst_n alone and released when rst_n rises at any time against spi_sclk, since the constraints bound only the reset's delay and time no recovery against spi_sclk; their data inputs equal their reset values through the release, because bit_count stays cleared until the core sets spi_ready, so neither request can fire and the held registers keep their values, and ack is held clear by the core's synchronized reset for two clk cycles after rst_n rises and stays 0 until a request arrives"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi_regs.cs_sync.stage*"]
reason = "chip select, asynchronous at the pin, seen by the core clock through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.ack", "u_core.u_spi_regs.request", "u_core.u_video_in.wr_gray"]
reason = "toggle request and acknowledge of the SPI register channel, and the Gray-coded write pointer of the video FIFO"

[[crossing]]
scheme = "reset"
from = ["u_core.u_spi_regs.ctrl[1]"]
reason = "video reset bit, released into the pixel domain through reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_video_in.fifo_mem*"]
to = ["u_core.u_video_in.entry_*"]
reason = "video FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.read_data*"]
to = ["u_core.u_spi_regs.shift_out*", "u_core.u_spi_regs.spi_miso*"]
reason = "read word, held in the core domain and loaded into the shift register only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.held_addr*", "u_core.u_spi_regs.held_data*", "u_core.u_spi_regs.held_write*"]
reason = "SPI access, held until the core acknowledges and used only after the synchronized request toggles"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asynchronous at the pin, released through reset_sync"

# panel output registers, clocked apart for pin timing
[[timing.offset]]
name = ["u_core.u_panel_port.pnl_data*", "u_core.u_panel_port.pnl_valid*", "u_core.u_panel_port.pnl_row*", "u_core.u_panel_port.pnl_plane*", "u_core.u_panel_port.pnl_show*"]
reason = "the panel output registers run on their own branch, three tree stages below the point where the pnl_clk divider takes its clock, so that they track the later falling edge through the clock pad that drives the divider"

# board load on the output pads
[[timing.macro_pin]]
name = ["pad_*_pnl_*.pad_cell/pad", "pad_*_led_en*.pad_cell/pad", "pad_s04_spi_miso.pad_cell/pad", "pad_s05_irq.pad_cell/pad", "pad_s*_scan_out*.pad_cell/pad"]
reason = "the outputs drive the board's 10 pF, above the pad's Liberty capacitance limit; the pad's delay tables reach 30 pF"

# lockup latches between scan segments
[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches that the scan stitcher places between chain segments on different clock nets and ahead of the partition; transparent only while their clock is low and read only by scan inputs"

# the release rule set: both levels hold over 10,000 cells
[decks]
extra_rules = false
