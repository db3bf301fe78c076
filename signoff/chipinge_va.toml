include = "signoff/chipinge_va.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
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
