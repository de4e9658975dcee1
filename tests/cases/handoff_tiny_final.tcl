set platform $::env(PLATFORM_DIR)
set out $::env(TINY_DIR)

source $platform/liberty_suppressions.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# views from the saved database, since a netlist written in the session that
# added the supply pins lists them as ports
read_db $out/handoff_tiny.odb
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out/handoff_tiny.spef
write_verilog $out/handoff_tiny.v
