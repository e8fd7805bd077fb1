# LAYOUT
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_def $::env(FLAT_TOP_DEF)

# NET NAMES
# The SPEF names a net's inner nodes NET:N, which the timer takes for a pin
# of an instance of the same name (the clock repeaters share names with their
# output nets). Such nets are renamed before anything is written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

# WIRES
# Clock wires are priced at M5, as when the top's tree was built.
source $::env(FLAT_RC_SCRIPT)
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(FLAT_OUT)/top.spef

# NETLIST
# Cells without a timing view (taps, fill) are left out. The partitions stay.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_OUT)/top.v
