# Metal revision 0 to 3 (eco/metal_revision_3.patch): bits 0 and 1 of the
# CHIP_ID metal revision field go high.
# Bit 0: its net leaves the tie-low cell of its pair for the tie-high cell.
tie    u_core.u_regfile.u_metal_revision.revision[0]  u_core.u_regfile.u_metal_revision.g_bit[0].u_low/L_LO  u_core.u_regfile.u_metal_revision.g_bit[0].u_high/L_HI

# Bit 1: the nearest spare inverter drives the bit's net, its input held low
# by the tie-low cell of the bit's pair.
spare  spare_06_05_inv1  A=u_core.u_regfile.u_metal_revision.g_bit[1].u_low/L_LO  Y=u_core.u_regfile.u_metal_revision.revision[1]
