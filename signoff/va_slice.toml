include = "signoff/va_slice.limits.toml"
design = "designs/va_slice.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in_o*", "scan_out_o*", "scan_in_r*", "scan_out_r*"]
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
