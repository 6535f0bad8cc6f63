# Netlist and parasitics of a database

set out_dir $::env(CHECK_OUT)
set stage $::env(CHECK_STAGE)
set database $::env(CHECK_DB)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
puts "export: reading $database"

# Read the database and a slow corner for the wire estimate
foreach file [glob $platform_dir/lib/NLDM/*_RVT_SS_nldm_*.lib*] {
  read_liberty $file
}
read_db $database

# Write the netlist as the flow's final stage would
write_verilog $out_dir/$stage.v
puts "export: wrote $out_dir/$stage.v"

# Estimate the parasitics from placement, with the flow's wire figures.
# ASAP7 has one RC set, so both corners get the same file.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out_dir/${stage}_ss.spef
file copy -force $out_dir/${stage}_ss.spef $out_dir/${stage}_ff.spef
puts "export: wrote $out_dir/${stage}_ss.spef and ${stage}_ff.spef (estimated from placement)"
