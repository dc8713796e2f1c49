# Sign-off configuration of cssrx, the one level of Curlew-CSSRX
include = "signoff/cssrx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cssrx/synth/cssrx.v"
def = "build/cssrx/final/cssrx.def"
gds = "build/cssrx/final/cssrx.gds"

[[mode]]
name = "ranging"
sdc = ["constraints/cssrx_ranging.sdc"]

[[mode]]
name = "data"
sdc = ["constraints/cssrx_data.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cssrx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan is stitched in the layout; functional modes hold the shift enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# The fabric releases hresetn in step with hclk, as AMBA requires, so it is
# timed like the other fabric inputs.
[[timing.port]]
name = ["hresetn"]
modes = ["ranging", "data"]
input_ns = [0.0, 10.0]
