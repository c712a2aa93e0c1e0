# Synthesis of one level: gatesyn tools/synth.tcl key value ..

set options [dict create {*}$argv]
set top [dict get $options top]
set output_dir [file dirname [dict get $options netlist]]
file mkdir $output_dir

set_thread_count 4

# Slow corner libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# The first threshold named gives the flops and the clock buffers, so LVT leads.
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

if {[dict exists $options block_lib]} {
  read_liberty [dict get $options block_lib]
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# Physical views for the wire estimate
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
if {[dict exists $options block_lef]} {
  read_lef [dict get $options block_lef]
}

# Barred cells
# DFFHQx4 and DFFLQx4 have a Q output and no scan twin, so every register must map to a
# QN flop that the layout flow can swap for SDFH or SDFL. Flops stay LVT like the clock tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DH*_ASAP7_75t_R DH*_ASAP7_75t_SL DL*_ASAP7_75t_R
  DL*_ASAP7_75t_SL}

# Register rules
# Registers keep their names, polarity and count, so that the scan swap, the equivalence
# check and the sign-off RTL check all see the flops of the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set sources [dict get $options sources]
if {[dict exists $options block_lib]} {
  read_rtl -top $top -blackbox tcd_port {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

# Constraints as the layout flow reads them, with the scan pins free
set ::tcd_flow_sdc 1
# The constraints read procedures of the sign-off command from its own folder.
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Build
set stages_dir [dict get $options stages]
file delete -force $stages_dir
synthesize -stages $stages_dir

# Results
report_results
report_results > $output_dir/$top.results.txt
report_cell_usage > $output_dir/$top.cells.txt
report_estimate -path_count 4 > $output_dir/$top.estimate.txt
report_checks -path_count 20 -format end > $output_dir/$top.endpoints.txt
write_register_record $output_dir/$top.registers.tsv
write_netlist [dict get $options netlist]

# Reference for the equivalence check
write_reference -findings $output_dir/$top.findings.txt [dict get $options reference]
