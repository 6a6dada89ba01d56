# Mean clock arrival at a level's own registers, one corner, from its routed database

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {CORNER CHECK_LAYOUT CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock_arrival: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set spef $::build_dir/abstract_$corner.spef
foreach path [list $::env(CHECK_LAYOUT) $spef $::flow(sdc)] {
  if {![file readable $path]} {
    puts "FAIL clock_arrival: no file $path"
    exit 1
  }
}

# The same extraction as the corner's timing model, and the level's own constraints with their
# drivers, so that the figure is the one its port budgets count from.
read_views [list $corner]
read_db $::env(CHECK_LAYOUT)
set ::clock_tree_built 1
read_sdc $::flow(sdc)
read_spef $spef

set report [open $::env(CHECK_REPORT) w]
puts $report "# mean clock arrival at the registers of $::design, $corner corner, ns"
set failed 0
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set arrival [mean_clock_arrival $clock]
  if {$arrival <= 0.0} {
    puts "FAIL clock_arrival: $clock reaches no register of $::design"
    incr failed
    continue
  }
  puts $report [format "%s %.3f" $clock $arrival]
  puts [format "clock_arrival %s %s: %.3f ns" $corner $clock $arrival]
}
close $report
if {$failed} {
  exit 1
}
