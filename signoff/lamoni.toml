include = "signoff/lamoni.limits.toml"
design = "design.json"

# PAD CELLS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/bist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "scan flops and their chains from link_rx[k] to link_tx[k] are put in after synthesis, and scan_en low holds them off"

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_link_tx_*/pad", "u_pad_spi_miso/pad"]
reason = "the board loads of 10 pF and 5 pF lie above the output pads' Liberty limits but within the range of their tables"

[files]
synth = "build/lamoni/synth/synth.v"
def = "build/lamoni/final/lamoni.def"
gds = "build/lamoni/final/lamoni.gds"

[power]
workload = "test=workload,seed=1"
from_ns = "token_period_from_ns"
to_ns = "token_period_to_ns"
# Feed points on the straps of the core supply pads, from make power-sources
# on the layout of runs/05-latest-placement.rst; they move with the die.
sources.VDD = [["TopMetal2", 963.00, 300.75], ["TopMetal2", 3100.25, 609.00], ["TopMetal2", 3100.25, 2379.00], ["TopMetal2", 2715.00, 3100.25], ["TopMetal2", 300.75, 2527.00]]
sources.VSS = [["TopMetal1", 1563.50, 310.00], ["TopMetal2", 3091.00, 994.65], ["TopMetal2", 3091.00, 2764.66], ["TopMetal1", 1987.00, 3091.00], ["TopMetal2", 310.00, 1938.65]]
