# Sign-off settings that the 160 MHz grade and the 140 MHz part share: one layout, one netlist

[files]
synth = "build/synth/rngcorr.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"

# Port budgets that the locked limits leave to the implementation
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Netlist structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, and the subordinate serves SEQ and NONSEQ alike and answers IDLE and BUSY alike"

# Clock-domain crossings, as the plan lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.command_toggle", "u_ahb_regs.read_toggle", "u_ahb_regs.command_reply", "u_ahb_regs.read_reply", "u_ahb_regs.event_toggle", "u_search_ctrl.start_seq", "u_smp_capture.ready_toggle", "u_smp_capture.sample_toggle", "u_smp_capture.alive"]
reason = "toggle handshakes between the bus, core and sample clocks (command and read requests and their replies, events, START with its Gray tag, block ready, each sample), and the sample side's out-of-reset level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.command_bits", "u_ahb_regs.command_settings"]
to = ["u_ahb_regs.cmd_start", "u_ahb_regs.cmd_stop", "u_ahb_regs.cfg"]
reason = "command bits and the configuration snapshot are held in hclk from the request toggle until its reply, and taken in clk_core when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.read_index", "u_ahb_regs.read_bank_addr"]
to = ["u_ahb_regs.rd_index", "u_ahb_regs.rd_bank_addr"]
reason = "the core-register read address is held in hclk from the read toggle until its reply and taken in clk_core when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.read_data"]
to = ["u_ahb_regs.ahb_hrdata"]
reason = "read data is held in clk_core from the reply toggle until the next request and taken in hclk when the synchronized reply changes"

[[crossing]]
scheme = "qualified"
from = ["u_smp_capture.ready_half", "u_smp_capture.ready_searchable", "u_smp_capture.ready_tag"]
to = ["u_smp_capture.block_half", "u_smp_capture.block_searchable_core", "u_smp_capture.block_tag_core"]
reason = "the ready block's half, tag and searchable flag are held in clk_smp for a whole block after the ready toggle, and taken in clk_core when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_smp_capture.sample_data", "u_smp_capture.sample_ref", "u_smp_capture.sample_tag", "u_smp_capture.ref_count"]
to = ["u_smp_capture.stream_i", "u_smp_capture.stream_q", "u_smp_capture.stream_mark", "u_smp_capture.stream_tag", "u_smp_capture.stream_ref_count"]
reason = "each sample, its reference mark and tag and the reference count are held in clk_smp for a whole sample period after the sample toggle, and taken in clk_core when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["rst_smp_n"]
to = ["u_core_xing_reset.stage1"]
modes = ["func"]
reason = "rst_smp_n enters a two-flop synchronizer in clk_core whose output clears the core side of the sample crossing, so that the core sees the loss of the sample side at one edge"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_bus_core_reset.stage1"]
modes = ["func"]
reason = "hresetn enters a two-flop synchronizer in clk_core whose output clears the core side of the register bridge, so that the core sees a bus reset at one edge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through a two-flop reset synchronizer in every clock whose logic or handshake it clears, except rst_smp_n into clk_core, which passes the synchronizer above"

# The feed points follow the layout, so the committed copy must equal the one built from it
[[rebuilt]]
committed = "signoff/rngcorr_feed_points.toml"
built = "build/pnr/feed_points.toml"

# The spare-cell inventory follows the layout too
[[rebuilt]]
committed = "doc/spare_cells.rst"
built = "build/pnr/spare_cells.rst"
