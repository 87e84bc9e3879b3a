# ============================================================================
# plywood.common.toml    Settings both plywood configurations share
# ============================================================================

# ============================================================================
# Corners: pad Liberty beside the standard cells
# ============================================================================
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================
# func.sdc and shift.sdc each source clocks.sdc and board.sdc, then scan.sdc
# (shift only) and crossings.sdc, all from constraints/.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Timing
# ============================================================================
[[timing.macro_pin]]
name   = ["u_pad_hit_ready/pad", "u_pad_peak_data_*/pad", "u_pad_peak_valid/pad", "u_pad_status/pad",
          "u_pad_scan_out_*/pad"]
reason = "the board load of 10 pF lies above the output pad's Liberty limit of about 2.1 pF, while its delay tables reach 15 pF"

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_hit_fifo.write_pointer_gray", "u_core.u_peak_fifo.read_pointer_gray"]
reason = "Gray-coded FIFO pointers from io_clk into core_clk, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_hit_fifo.read_pointer_gray", "u_core.u_peak_fifo.write_pointer_gray"]
reason = "Gray-coded FIFO pointers from core_clk into io_clk, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_accumulator.u_sequencer.core_ready"]
reason = "the core ready flag, a level that rises once after the bank clear, into io_clk for hit_ready"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_accumulator.u_config.flag_order", "u_core.u_accumulator.u_config.flag_address"]
reason = "sticky error flags, each a level synchronized on its own into io_clk for status"

# In shift every scan flop takes its scan input, so that mode is not searched
# and needs no entry of its own for the reset bypass.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset, asserted at once and released through a two-flop synchronizer in each domain"

# ============================================================================
# Inserted logic
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones at the floorplan and the four chains are stitched after global placement"
