# PLACED VIEWS
# Sign-off and the picture read the placed design as DEF, never as a
# database. The netlist for the equivalence check leaves out the cells
# without logic: bond pads, pad fillers, corners and supply pads.
read_db $::env(LAMONI_ODB)
write_def $::env(LAMONI_DEF)
write_verilog -remove_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner sg13g2_IOPadVdd sg13g2_IOPadVss
  sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} $::env(LAMONI_NETLIST)
