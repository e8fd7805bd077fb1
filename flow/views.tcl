set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set cell_name [$block getName]

# MODE CONSTRAINTS
# A session given a sign-off mode writes that mode's constraints alone. They
# are read as sign-off reads them, after the parasitics and with the tree
# built, so the port budgets name the register nearest this corner's mean
# clock arrival. That register differs between corners, so each corner gets
# a file of its own.
if {[info exists ::env(VIEW_MODE)]} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $::env(VIEW_DIR)/${cell_name}_$::env(VIEW_MODE)_$corner.sdc
    puts "Constraints $::env(VIEW_MODE) $corner of $cell_name"
    exit
}

# CONSTRAINTS
# The level above drives the clock port with its own tree, so the
# set_driving_cell lines are left out. Kept in, the clock port's driver would
# be counted into every arc of the model (about 25 ps).
set sdc_in [open $::env(VIEW_SDC)]
set sdc_text [string map [list "\\\n" " "] [read $sdc_in]]
close $sdc_in
set sdc_file $::env(VIEW_DIR)/${cell_name}_$corner.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# DERATES
# The level above derates every cell by 5%, this model included. The model
# keeps only the SRAMs' further 5%, which their typical-only views carry.
unset_timing_derate
set macro_views [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram7_256x32}]
if {[llength $macro_views] > 0} {
    set_timing_derate -early -cell_delay 0.95 $macro_views
    set_timing_derate -late -cell_delay 1.05 $macro_views
}

# PARASITICS
read_spef $::env(VIEW_SPEF)

# VIEWS
# write_timing_model counts a source latency into the model, so it is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${cell_name}_$corner -cell_name $cell_name $::env(VIEW_DIR)/${cell_name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$cell_name.lef
}
puts "View $corner of $cell_name: [llength [$block getInsts]] instances"
