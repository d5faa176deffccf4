# =============================================================================
# minnow_im.toml  Sign-off configuration of the frozen design
# =============================================================================

include = "signoff/minnow_im.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/minnow_im/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/minnow_im/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/minnow_im/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/minnow_im_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/minnow_im_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flip-flops and the chains are stitched after global placement"
