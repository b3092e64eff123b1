# corners, port conditions, crossings, scan ports, macros and decks of every configuration; the modes and
# what depends on the core period stand in each part's own file

# the kit's cell Liberty, revision 0.1.4, in place of the flow platform's older copy (0.1.3), so that the
# block is timed with the views that an integrator has
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# neighbouring port buffers 200 um away, and the functional budgets kept while the tester shifts
[[timing.port]]
name = ["pkt_*", "rd_*"]
driver = "sg13g2_buf_4"
load_ff = 40

[[timing.port]]
name = ["pkt_*", "rd_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["dfl_*"]
driver = "sg13g2_buf_4"
load_ff = 40

[[timing.port]]
name = ["dfl_*"]
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["sns_*"]
driver = "sg13g2_buf_4"
load_ff = 40

[[timing.port]]
name = ["sns_*"]
modes = ["shift"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["clk", "rst_n"]
driver = "sg13g2_buf_4"
load_ff = 40

# scan pins at 40% of the shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
driver = "sg13g2_buf_4"
load_ff = 40

[[crossing]]
scheme = "reset"
from = ["rst_n", "sns_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each released through a two-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_link.write_gray"]
stages = 4
reason = "Gray-coded write pointer that changes one bit per word. It has two stages more than the copy of sns_rst_n, so reading stops before a pointer cleared by a reset arrives."

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_link.read_gray"]
reason = "Gray-coded read pointer that changes one bit per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage", "u_sensor_reset_sync.second_stage"]
reason = "each domain's synchronized reset reaches the other side of the FIFO as data through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_link.fifo_word"]
reason = "a FIFO word is read only after the write pointer that covers it has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the flow platform's view of this macro gives its outputs a capacitance limit of 6.4e-14 pF, so the kit's
# own Liberty is named instead
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The kit's extra rules are left out as at a release of a block over 10,000 cells; they alone took over
# 25 minutes on this die.
[decks]
extra_rules = false
