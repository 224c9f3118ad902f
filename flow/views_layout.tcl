# LAYOUT VIEWS
read_db $::env(LAMONI_ODB)

# Abstract
# Every layer in use is blocked over the die, so that only the bond pads'
# pins are open to the board or package above.
write_abstract_lef -bloat_occupied_layers $::env(LAMONI_LEF)

# Netlists
# The plain netlist leaves out the cells without logic, as the placed one
# does, and the fill cells and antenna diodes. The one with supply pins keeps
# every cell but the core fill, for LVS and power analysis.
write_verilog -remove_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner sg13g2_IOPadVdd sg13g2_IOPadVss
  sg13g2_IOPadIOVdd sg13g2_IOPadIOVss sg13g2_fill_* sg13g2_antennanp} $::env(LAMONI_NETLIST)
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $::env(LAMONI_POWER_NETLIST)
