set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(LAMONI_OUT)
file mkdir $out

# LIBRARIES
# The slow corner, the standard cells first so that their units hold, the
# pads next and the SRAMs last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the technology, not the library's wire load model, which more
# than doubles the logic on IHP.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

set_thread_count $::env(LAMONI_THREADS)

# CELLS
# Pads only where the RTL places them, scan flops only from the scan swap,
# clock gates with a test enable, no latches, three-state or delay cells.
# sg13g2_dfrbp_2 is barred as the flow's platform bars it.
set_dont_use {
  sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
  sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp
}
set_layout_estimate -no_port_buffers

# REGISTERS
# Registers keep their names and values, so that the sign-off's register
# match and the equivalence check pair them; constant and equal ones stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1

# SOURCES
set files {}
set includes {}
set list [open $::env(LAMONI_FILELIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim [regsub {//.*$|#.*$} $line ""]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
    lappend includes {*}[split [string trimright $folder +] +]
  } else {
    lappend files $line
  }
}
close $list
set options [list -top $::env(LAMONI_TOP)]
foreach folder $includes { lappend options -include $folder }
read_rtl {*}$options {*}$files

# A count by unit keeps the unit modules apart; the real build is flat.
if {$::env(LAMONI_UNITS) ne ""} {
  set_keep_hierarchy {*}$::env(LAMONI_UNITS)
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(LAMONI_SDC)

# Kit cells that the RTL places (pads, clock gates, clock muxes, the metal
# revision's tie pairs) stay as placed, the unused tie cells included.
set placed [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]
puts "synth: keeping [llength $placed] kit cells that the RTL places"
set_dont_touch $placed

# The metal revision bits keep their nets' names, which a metal-only change
# list names when it moves a bit to the other tie cell of its pair.
set revision [get_nets -hierarchical *.u_metal_revision.revision*]
if {[llength $revision] != 4} {
  error "synth: found [llength $revision] metal revision nets where there are 4"
}
puts "synth: keeping [llength $revision] metal revision nets"
set_dont_touch $revision

# The outputs of the reset synchronizers and port resets keep their form.
# Merged, the test-mode choices let the pad's rst_n gate every port reset
# straight, so that in functional mode its release was timed, under the
# one-period bound, across the whole reset tree.
set resets [concat [get_nets -hierarchical *.rst_out_n] [get_nets -hierarchical *.u_port_reset.core_rst_n]]
puts "synth: keeping [llength $resets] reset nets"
set_dont_touch $resets

# BUILD
synthesize -stages $out/stages -removed $out/removed.txt
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
