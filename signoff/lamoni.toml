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

# Lockup latches sit in the scan chains only, where a chain passes from a core
# flop to a later-clocked link flop in shift mode.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the clock of the flop ahead is low; they feed scan data inputs only, which scan_en low holds off"

# EVENT COUNTERS
# The register-by-register comparison with the RTL leaves 31 registers of the
# three event counters' population count (byte_count and added) undecided
# within its effort (run 28), and then fails on a second reading of the RTL.
# Their logic is compared as a whole instead: make ci proves the placed
# netlist equivalent to the RTL, and the bench's drop_count run checks DROPS
# and ERRORS exactly on the final netlist.
[[retimed]]
registers = ["u_core.u_regfile.u_drops.*", "u_core.u_regfile.u_discards.*", "u_core.u_regfile.u_errors.*"]
reason = "the population count of 32 event lines over two register stages, whose synthesised adder trees the register-by-register proof leaves undecided; the whole netlist is proved equivalent to the RTL in make ci, and drop_count checks the counts exactly on the final netlist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_sync_core.stage1_q", "u_core.u_reset_sync_core.stage2_q", "u_core.u_reset_sync_link.stage1_q", "u_core.u_reset_sync_link.stage2_q"]
modes = ["func", "bist"]
reason = "The chip reset is asserted asynchronously and released through the two flops of reset_sync in the core and link domains."

[[crossing]]
scheme = "reset"
from = ["u_core.g_port[*].u_port_reset.request_q"]
to = ["u_core.g_port[*].u_link_reset_sync.stage1_q", "u_core.g_port[*].u_link_reset_sync.stage2_q"]
reason = "A port's link-side reset request from the core asserts that port's link reset at once and is released through the two flops of its reset_sync on the link clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_link_rx.u_fifo.wr_gray_q", "u_core.g_port[*].u_link_rx.u_fifo.rd_gray_q", "u_core.g_port[*].u_out_ctrl.u_fifo.wr_gray_q", "u_core.g_port[*].u_out_ctrl.u_fifo.rd_gray_q"]
reason = "Gray-coded pointers of the receive and transmit FIFOs, one bit changing per step, into sync_2ff on the other side."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_out_ctrl.fct_gray_q"]
to = ["u_core.g_port[*].u_link_tx.u_fct_sync.stage1_q"]
reason = "Gray count of FCT requests from the core into the always-clocked sync_2ff of link_tx."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_link_rx.link_run", "u_core.g_port[*].u_link_rx.rx_awake", "u_core.g_port[*].u_link_reset_sync.stage2_q", "u_core.g_port[*].u_out_ctrl.tx_wake_q"]
reason = "Registered levels between the link and core domains (link in RUN, receiver awake, link-side reset as the port reset's acknowledge, transmit wake), each into sync_2ff."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_port.req_count", "u_core.u_regfile.ack_count"]
reason = "Two-bit Gray counts of SPI requests and answers, each into sync_2ff on the other side."

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_regfile.u_cs_sync.stage1_q"]
reason = "The SPI select is seen in the core through sync_2ff before spi_hold may clear."

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_link_rx.u_fifo.mem", "u_core.g_port[*].u_out_ctrl.u_fifo.mem"]
reason = "FIFO storage stays with its writer and is read on the other clock only while the synchronized write pointer shows the entry written, and the writer reuses an entry only after the synchronized read pointer has passed it."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.req_write", "u_core.u_spi_port.req_addr", "u_core.u_spi_port.req_wdata"]
reason = "The SPI request is held in the SPI domain from the edge that moves the request count until the next request, and the register file takes it only once the synchronized count has moved."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regfile.ack_rdata"]
reason = "Read data is held in the core from the edge that moves the answer count until the next request, and the SPI slave loads it only once the synchronized answer count equals its request count."

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_core.u_regfile.spi_hold"]
to = ["u_core.u_spi_port.*"]
reason = "The SPI slave has no synchronizer on spi_sck, which runs only while spi_cs_n is low. Its resets are asserted asynchronously by spi_cs_n high or spi_hold, and spi_hold clears only once the core has seen spi_cs_n high, so every release comes at the fall of spi_cs_n or at most three core cycles (25 ns) after it, with spi_sck low and its first rising edge at least 50 ns later. Both paths keep the one-period bound of the constraints."

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_link_tx_*/pad", "u_pad_spi_miso/pad"]
reason = "the board loads of 10 pF (link_tx) and 5 pF (spi_miso) lie above the max_capacitance of sg13g2_IOPadOut30mA (2.63 pF slow, 4.53 pF typical, 9.69 pF fast) but within its delay and transition tables, which run from 2 to 30 pF at every corner (edges of 0.98 to 5.98 ns at the slow corner)"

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

# PAD RING
# The kit's I/O cells, corners and I/O fillers, named as black boxes with no
# gds: the flow merges their layout into the chip GDS from the platform, and
# with a gds here each would be taken for a hardened block that needs a run
# of its own. Their models in signoff/views give the input and output pads'
# pad pins one direction, and the corners and fillers have a Liberty of
# supply pins alone there.
[[macro]]
name = "sg13g2_IOPadIn"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
model = "signoff/views/sg13g2_io_pads.v"

[[macro]]
name = "sg13g2_IOPadOut30mA"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
model = "signoff/views/sg13g2_io_pads.v"

[[macro]]
name = "sg13g2_IOPadVdd"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
model = "signoff/views/sg13g2_io_pads.v"

[[macro]]
name = "sg13g2_IOPadVss"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
model = "signoff/views/sg13g2_io_pads.v"

[[macro]]
name = "sg13g2_IOPadIOVdd"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
model = "signoff/views/sg13g2_io_pads.v"

[[macro]]
name = "sg13g2_IOPadIOVss"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
model = "signoff/views/sg13g2_io_pads.v"

[[macro]]
name = "sg13g2_Corner"
lib = "signoff/views/sg13g2_io_ring.lib"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
model = "signoff/views/sg13g2_io_pads.v"

[[macro]]
name = "sg13g2_Filler1000"
lib = "signoff/views/sg13g2_io_ring.lib"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
model = "signoff/views/sg13g2_io_pads.v"

[[macro]]
name = "sg13g2_Filler2000"
lib = "signoff/views/sg13g2_io_ring.lib"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
model = "signoff/views/sg13g2_io_pads.v"

[[macro]]
name = "sg13g2_Filler4000"
lib = "signoff/views/sg13g2_io_ring.lib"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
model = "signoff/views/sg13g2_io_pads.v"

# BOND PADS
# The platform's bond pads sit on the pad cells; they are metal only. Their
# Liberty and model in signoff/views give the LEF's one pin and nothing else.
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
lib = "signoff/views/bondpad_70x70.lib"
model = "signoff/views/bondpad_70x70.v"
