# Feed points: the chip's four VDD and four VSS TopMetal2 rails land on the
# west region's TopMetal1 stripes, one rail in each quarter ("tap top" lines
# of the grid stage's log). Over each slice they land on the slice's own
# stripes, which the top reaches through its TopMetal1 stubs over the north
# band, so each slice feeds the top at the stub above each of its four tap
# stripes.
[power]
sources.VDD = [["TopMetal1", 55.74, 753.23], ["TopMetal1", 153.62, 138.65], ["TopMetal1", 251.50, 445.94], ["TopMetal1", 373.85, 1060.52], ["TopMetal1", 599.40, 1214.38], ["TopMetal1", 952.20, 1214.38], ["TopMetal1", 1305.00, 1214.38], ["TopMetal1", 1657.80, 1214.38], ["TopMetal1", 2028.12, 1214.38], ["TopMetal1", 2380.92, 1214.38], ["TopMetal1", 2733.72, 1214.38], ["TopMetal1", 3086.52, 1214.38], ["TopMetal1", 3456.84, 1214.38], ["TopMetal1", 3809.64, 1214.38], ["TopMetal1", 4162.44, 1214.38], ["TopMetal1", 4515.24, 1214.38], ["TopMetal1", 4885.56, 1214.38], ["TopMetal1", 5238.36, 1214.38], ["TopMetal1", 5591.16, 1214.38], ["TopMetal1", 5943.96, 1214.38]]
sources.VSS = [["TopMetal1", 43.51, 783.23], ["TopMetal1", 165.85, 168.65], ["TopMetal1", 263.74, 475.94], ["TopMetal1", 361.62, 1090.52], ["TopMetal1", 574.20, 1214.38], ["TopMetal1", 927.00, 1214.38], ["TopMetal1", 1279.80, 1214.38], ["TopMetal1", 1632.60, 1214.38], ["TopMetal1", 2002.92, 1214.38], ["TopMetal1", 2355.72, 1214.38], ["TopMetal1", 2708.52, 1214.38], ["TopMetal1", 3061.32, 1214.38], ["TopMetal1", 3431.64, 1214.38], ["TopMetal1", 3784.44, 1214.38], ["TopMetal1", 4137.24, 1214.38], ["TopMetal1", 4490.04, 1214.38], ["TopMetal1", 4860.36, 1214.38], ["TopMetal1", 5213.16, 1214.38], ["TopMetal1", 5565.96, 1214.38], ["TopMetal1", 5918.76, 1214.38]]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Lockup latches end the chains' heads, where a chain passes into its slice
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, one at the end of each of the 16 heads"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "sg13g2_sdfrbp*/SCE" = 0, "va_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is stitched in layout"

[[mode]]
name = "func"
sdc = ["constraints/chipinge_va/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chipinge_va/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/chipinge_va/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/chipinge_va/mbist.sdc"]

# Ports beyond the locked budgets
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "tck"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Crossings between clk and tck, and the asynchronous resets

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.held", "u_reset_sync.meta"]
modes = ["func", "mbist"]
reason = "core reset, asserted at once and released through the two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_controller.done"]
reason = "BIST done level from clk into tck through the TAP's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist_controller.fail", "u_bist_controller.fail_macro", "u_bist_controller.fail_address", "u_bist_controller.fail_bit"]
reason = "BIST results, stable while done is high, taken by the TAP on the rising edge of the synchronized done"

[[crossing]]
scheme = "other"
from = ["u_tap.control"]
to = ["u_bist_controller.u_start_sync.meta"]
modes = ["shift"]
reason = "while the chains shift, the start synchronizer's first stage is a scan cell whose output also feeds the next cell of its chain; BIST is never started during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.control"]
to = ["u_bist_controller.u_start_sync.meta"]
reason = "BIST start level from tck into clk through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["u_tap.control"]
to = ["u_bist_controller.inject", "u_bist_controller.inject_address", "u_bist_controller.inject_bit", "u_bist_controller.inject_macro"]
modes = ["shift"]
reason = "while the chains shift, the injection registers are scan cells; they take the TAP's fields only at a synchronized start, which is never given during shift"

[[crossing]]
scheme = "qualified"
from = ["u_tap.control"]
to = ["u_bist_controller.inject", "u_bist_controller.inject_address", "u_bist_controller.inject_bit", "u_bist_controller.inject_macro"]
reason = "injection fields, written with the start bit and taken on clk at the rising edge of the synchronized start"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "TAP reset, asynchronous to both clocks. It leaves the TAP in Test-Logic-Reset with tms high, where a tck edge near the release keeps every TAP register at its reset value, and the start synchronizer on clk that it also clears has input and output at 0, because the same reset clears the TAP's start bit"
