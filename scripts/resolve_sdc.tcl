# A level's constraints of one mode with the port budgets' reference pins resolved on its
# routed database, so that the hand-off SDC reads without the sign-off procedure file

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {SDC_MODE SDC_FILE CHECK_LAYOUT CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL resolve_sdc: $name is not set"
    exit 1
  }
}
set sdc $::env(SDC_FILE)
if {[info exists ::env(RESOLVE_SDC)] && $::env(RESOLVE_SDC) ne ""} {
  set sdc $::env(RESOLVE_SDC)
}
set spef $::build_dir/abstract_slow.spef
foreach path [list $::env(CHECK_LAYOUT) $spef $sdc] {
  if {![file readable $path]} {
    puts "FAIL resolve_sdc: no file $path"
    exit 1
  }
}

# The reference register is chosen at the slow corner, on the extraction of the slow model.
read_views slow
read_db $::env(CHECK_LAYOUT)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
write_sdc -digits 4 $::env(CHECK_REPORT)

set handle [open $::env(CHECK_REPORT)]
set text [read $handle]
close $handle
set references [regexp -all -- {-reference_pin} $text]
if {[regexp -- {sdc\.tcl|at_mean_arrival} $text]} {
  puts "FAIL resolve_sdc: $::env(CHECK_REPORT) still names the sign-off procedure file"
  exit 1
}
if {$references == 0} {
  puts "FAIL resolve_sdc: no port delay in $::env(CHECK_REPORT) counts from a reference pin"
  exit 1
}
puts "resolve_sdc $::design $::env(SDC_MODE): $references port delays from a reference pin"
