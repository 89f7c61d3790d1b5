include = "signoff/dre.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dre/synth/dre.v"
def = "build/dre/6_final.def"
gds = "build/dre/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement, and scan_out reads the chains only while scan_mode is high"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_mem_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_mem_n", "rst_ring_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, so the ports act directly on the registers"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "scan_in reaches only the scan data pins, which scan_en at 0 deselects in functional mode"
