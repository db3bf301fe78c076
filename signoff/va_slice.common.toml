# Feed points: the chip's four VDD and four VSS TopMetal2 rails land on
# these TopMetal1 stripes, one rail in each quarter of the slice ("tap"
# lines of the grid stage's log)
[power]
sources.VDD = [["TopMetal1", 183.00, 138.65], ["TopMetal1", 535.80, 1060.52], ["TopMetal1", 888.60, 445.94], ["TopMetal1", 1241.40, 753.23]]
sources.VSS = [["TopMetal1", 157.80, 168.65], ["TopMetal1", 510.60, 1090.52], ["TopMetal1", 863.40, 475.94], ["TopMetal1", 1216.20, 783.23]]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The slice is tested where it stands in the top's bench, which holds the
# matcher's memories too
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Lockup latches end the scan tours, where a chain passes back to the top
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches: one at the end of each of the four tours, and one ahead of each falling-edge run that follows a rising-edge register in the first tour"

# The slice has no reset synchronizer or clock mux of its own: the top's
# scan-mode bypass drives its rst_n, so the port is kept only so that the
# slice's RTL and abstract agree
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the top's scan-mode reset bypass serves the slice"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is stitched in layout"

[[mode]]
name = "func"
sdc = ["constraints/va_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/va_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/va_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/va_slice/mbist.sdc"]

# Partition port budgets: a chain register drives the far-edge port across the slice
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_mode"
modes = ["shift"]
input_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 12.0]
load_ff = 10

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_mode"
input_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 1.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.8]
load_ff = 10

[[timing.port]]
name = "fwd_*"
input_ns = [0.5, 4.5]
output_ns = [-0.5, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.5, 4.5]
output_ns = [-0.5, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ret_in_*"
input_ns = [0.5, 4.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ret_out_*"
input_ns = [0.0, 1.5]
output_ns = [-0.5, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "credit"
output_ns = [0.0, 5.5]
load_ff = 10

[[timing.port]]
name = "correction_loaded"
output_ns = [0.0, 5.5]
load_ff = 10

[[timing.port]]
name = "slice_id*"
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
