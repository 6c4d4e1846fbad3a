# SETTINGS FROM THE MAKE INCLUDE
set options [dict merge {-parameters {} -blackbox {} -macro_libs {} -macro_lefs {} -effort medium} $argv]
set out [dict get $options -out]
set_thread_count [dict get $options -threads]

# LIBRARIES
# The first Liberty file sets the time unit, so the macros' files (in ns) are read last.
read_liberty [dict get $options -libs]
foreach library [dict get $options -macro_libs] {
    read_liberty $library
}
read_lef [concat [dict get $options -lefs] [dict get $options -macro_lefs]]
set_dont_use [dict get $options -dont_use]

# REGISTERS
# Registers keep their names and polarity and are neither joined nor dropped when constant, so that the
# equivalence proofs against the RTL pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set reading [list -top [dict get $options -top]]
foreach parameter [dict get $options -parameters] {
    lappend reading -parameter $parameter
}
foreach module [dict get $options -blackbox] {
    lappend reading -blackbox $module
}
read_rtl {*}$reading [dict get $options -files]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# SYNTHESIS
file mkdir $out
synthesize -effort [dict get $options -effort] -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
write_register_record $out/registers.tsv
