# ==============================================================================
# nikau_cle.toml        Sign-off configuration of nikau_cle
# ==============================================================================

include = "signoff/nikau_cle.limits.toml"
design  = "design.json"
patience = 4

# The flow's build folder; another run's folder is judged with -D flow=PATH
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Drivers and loads at every port
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched into the placed database; the RTL ties the chain outputs low"

# ------------------------------------------------------------------------------
# Power: the sustained workload's full-load window
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "cle_reset_sync"
text   = ["scan_mode ? rst_in_n : stage2"]
reason = "the pin pass-through serves scan shift alone, and scan_mode is held low in every functional run"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]",
          "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]",
          "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register of the map is wider than 16 bits; bits 31 to 16 of every write are reserved (interface datasheet, register map)"

# ------------------------------------------------------------------------------
# Clock-domain crossings (plan, clocking; interface datasheet, resets)
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_tx_n", "rst_ack_n", "presetn"]
reason = "each raw reset reaches only two-stage reset synchronisers, asserted asynchronously and released on their clocks: its own, and for rst_core_n and presetn together the restart synchroniser, which is low only while both pins are"

[[crossing]]
scheme = "reset"
from   = ["u_core_rst.stage2", "u_tx_rst.stage2", "u_p_rst.stage2"]
to     = ["u_tx_rst.stage1", "u_tx_rst.stage2", "u_ack_rst.stage1", "u_ack_rst.stage2",
          "u_p_rst_core.stage1", "u_p_rst_core.stage2",
          "u_p_rst_tx.stage1", "u_p_rst_tx.stage2", "u_core_rst_p.stage1", "u_core_rst_p.stage2",
          "u_tx_rst_p.stage1", "u_tx_rst_p.stage2",
          "u_cfg_core.u_src_handshake_rst.stage1", "u_cfg_core.u_src_handshake_rst.stage2",
          "u_cfg_core.u_dst_handshake_rst.stage1", "u_cfg_core.u_dst_handshake_rst.stage2",
          "u_cfg_tx.u_src_handshake_rst.stage1", "u_cfg_tx.u_src_handshake_rst.stage2",
          "u_cfg_tx.u_dst_handshake_rst.stage1", "u_cfg_tx.u_dst_handshake_rst.stage2"]
reason = "a domain's synchronised reset reaches another domain only at the clear of a two-stage reset synchroniser there: the reset copies, the transmit and return-lane synchronisers that a core reset also clears, and the handshake resets of the bus crossings, where synthesis merges each status crossing's pair with the equal pair of the configuration crossing in the same two domains (review finding R-15)"

[[crossing]]
scheme = "reset"
from   = ["u_p_rst_core.stage2", "u_p_rst_tx.stage2", "u_core_rst_p.stage2", "u_tx_rst_p.stage2"]
to     = ["u_cfg_core.u_src_handshake_rst.stage1", "u_cfg_core.u_src_handshake_rst.stage2",
          "u_cfg_core.u_dst_handshake_rst.stage1", "u_cfg_core.u_dst_handshake_rst.stage2",
          "u_cfg_tx.u_src_handshake_rst.stage1", "u_cfg_tx.u_src_handshake_rst.stage2",
          "u_cfg_tx.u_dst_handshake_rst.stage1", "u_cfg_tx.u_dst_handshake_rst.stage2"]
reason = "a reset copy, which holds one side of a bus crossing for a reset of the other, goes back to that other side only at the clear of the crossing's handshake reset synchroniser (shared by the configuration and status crossings of the same two domains), so each side leaves reset after the other has taken it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ack_rst.stage2", "u_tx_rst.stage2"]
to     = ["u_ack_rst_core.stage1", "u_tx_rst_core.stage1"]
reason = "the return-lane and transmit resets reach clk_core logic only through the two-stage synchronisers u_ack_rst_core and u_tx_rst_core, so their copies (ack_rst_core_n, tx_rst_core_n) assert and release on a clk_core edge"

[[crossing]]
scheme = "synchroniser"
from   = ["ack_toggle", "u_cfg_core.src_request", "u_cfg_core.dst_acknowledge",
          "u_cfg_tx.src_request", "u_cfg_tx.dst_acknowledge",
          "u_sts_core.src_request", "u_sts_core.dst_acknowledge",
          "u_sts_tx.src_request", "u_sts_tx.dst_acknowledge",
          "u_tx_fifo.rd_gray", "u_tx_fifo.rd_binary[4]", "u_tx_fifo.u_wr_sync.async_in"]
reason = "toggle handshakes of the bus crossings and the acknowledgement, and the Gray pointers of the transmit FIFO, each through a two-stage synchroniser; the top bit of the read pointer is the same register in Gray and binary, so synthesis keeps one"

[[crossing]]
scheme   = "synchroniser"
from     = ["ack_toggle"]
gated_by = ["ack_rst_core_n"]
reason   = "the acknowledge toggle's synchroniser is cleared by the synchronised return-lane reset as well as the core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.entry"]
reason = "FIFO words written in clk_core are read in clk_tx only below the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_core.src_hold", "u_cfg_tx.src_hold", "u_sts_core.src_hold", "u_sts_tx.src_hold"]
reason = "bus crossings: the held word is stable from the request toggle until its acknowledgement, and the receiver loads it on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from   = ["ack_msg_epoch", "ack_msg_session", "ack_msg_good"]
reason = "acknowledgement fields are held in clk_ack from the toggle until the next message, which the return lane spaces by more than the synchroniser's latency; clk_core loads them on the synchronised toggle"

# ------------------------------------------------------------------------------
# Hand-off views: the small ones are committed, and each must equal the one
# that make views builds from the final database
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/*.lef"
built     = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "$flow/views/*.sdc"

# ------------------------------------------------------------------------------
# Own checks, each on its bad input from tests/cases
# ------------------------------------------------------------------------------
# make plant-CHECK (scripts/checks.mk) spoils a check's database in place; the
# four-state and floorplan checks take their cases through a patch. The two
# timing checks run at FF, where the built design meets them (signoff/pending).
# The commands name make's default build folder, build/flow.

[[fault]]
name    = "four_state_x_capture"
patch   = "tests/faults/four_state_x_capture.patch"
command = "make check-four_state"
says    = "control outputs unknown after reset"
release = true

[[fault]]
name    = "scan_shift_enable_low"
build   = "make plant-scan_shift"
command = "make -o build/flow/4_place.odb check-scan_shift"
says    = "chains do not shift"
needs   = ["build/flow/4_place.odb"]
release = true

[[fault]]
name    = "clock_tree_slow_root"
build   = "make plant-clock_tree"
command = "make check-clock_tree CHECK_CORNERS=FF"
says    = "ps above 350"
needs   = ["build/flow/6_final.odb", "build/flow/6_final.spef"]
release = true

[[fault]]
name    = "lane_spread_far_flop"
build   = "make plant-lane_spread"
command = "make check-lane_spread CHECK_CORNERS=FF"
says    = "lane 2 spread"
needs   = ["build/flow/6_final.odb", "build/flow/6_final.spef"]
release = true

[[fault]]
name    = "idle_power_clock_load"
build   = "make plant-idle_power"
command = "make check-idle_power"
says    = "of full load, above"
needs   = ["build/flow/6_final.odb", "build/flow/6_final.spef"]
release = true

[[fault]]
name    = "slvt_share_swaps"
build   = "make plant-slvt_share"
command = "make check-slvt_share"
says    = "of the cells are SLVT, above"
needs   = ["build/flow/6_final.odb"]
release = true

[[fault]]
name    = "utilization_wide_core"
build   = "make plant-utilization"
command = "make -o build/flow/2_floorplan.odb check-utilization"
says    = "is outside 52%"
needs   = ["build/flow/2_floorplan.odb"]
release = true

[[fault]]
name    = "floorplan_pin_side"
patch   = "tests/faults/floorplan_pin_side.patch"
command = "make -o build/flow/4_place.odb check-floorplan"
says    = "pins fails: cap_valid is on the east edge"
needs   = ["build/flow/4_place.odb"]
release = true

[[fault]]
name    = "floorplan_macro_flipped"
patch   = "tests/faults/floorplan_macro_flipped.patch"
command = "make -o build/flow/4_place.odb check-floorplan"
says    = "orientation fails"
needs   = ["build/flow/4_place.odb"]
release = true

[[fault]]
name    = "timing_model_lost_setup"
build   = "make plant-timing_model"
command = "make check-timing_model"
says    = "no setup_rising arc"
release = true
