# Worst setup paths of one layout stage, one line an endpoint, for the speed-grade survey and
# the attempts that follow it: "path SLACK STARTPOINT ENDPOINT" for every endpoint below
# SURVEY_SLACK_MAX (default 0.3 ns) at the slow corner, and the endpoint counts below 0 and
# below the bound. Set SURVEY_ODB to the stage's database in BUILD_DIR; a clock tree stage
# needs SURVEY_PROPAGATED=1. The report goes to CHECK_REPORT.
source [file join [file dirname [info script]] .. flow common.tcl]
load_hooks place
set odb $::env(SURVEY_ODB)
if {[info exists ::env(SURVEY_PROPAGATED)] && $::env(SURVEY_PROPAGATED)} {
  set ::clock_tree_built 1
}
# the kit's later revision of the cell library in place of the platform's copy
if {[info exists ::env(SURVEY_CELL_LIB_DIR)] && $::env(SURVEY_CELL_LIB_DIR) ne ""} {
  set ::flow(cell_lib_dir) $::env(SURVEY_CELL_LIB_DIR)
}
load_stage $odb slow
if {[info exists ::env(SURVEY_SPEF)] && $::env(SURVEY_SPEF) ne ""} {
  read_spef $::env(SURVEY_SPEF)
} elseif {[string match "6_*" $odb] || [string match "final*" $odb]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# functional figures: the test ports that the flow leaves free are held, as sign-off holds them
foreach port $::flow(sdc_free_ports) {
  set_case_analysis 0 [get_ports $port]
}
set bound 0.3
if {[info exists ::env(SURVEY_SLACK_MAX)]} {
  set bound $::env(SURVEY_SLACK_MAX)
}
set report $::env(CHECK_REPORT)
set handle [open $report w]
set below_zero 0
set below_bound 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $bound -sort_by_slack] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $handle [format "path %.3f %s %s" $slack $start $end]
  incr below_bound
  if {$slack < 0} {
    incr below_zero
  }
}
puts $handle "endpoints_below_0 $below_zero"
puts $handle "endpoints_below_$bound $below_bound"
puts $handle [format "worst_slack %.3f" [sta::worst_slack -max]]
close $handle

# worst setup path of each class: name, start cells, end cells
set classes [dict create bem_carrier {
  "bank read"            {*u_wave_fetch.g_bank*.u_macro} {*u_wave_fetch.bank_word*}
  "bank mux"             {*u_wave_fetch.bank_word*} {*u_wave_fetch.*}
  "Farrow coefficients"  {*u_wave_fetch.* *u_farrow.*} {*u_farrow.g_component*.d*}
  "Farrow multiplies"    {*u_farrow.*} {*u_farrow.g_component*.h*}
  "Farrow sums"          {*u_farrow.*} {*u_farrow.g_component*.a*}
  "Farrow output"        {*u_farrow.*} {*u_farrow.interpolated*}
  "NCO"                  {*u_nco.*} {*u_nco.*}
  "mixer"                {*u_mixer.*} {*u_mixer.k* *u_mixer.rotated*}
  "gain"                 {*u_mixer.*} {*u_mixer.scaled* *u_mixer.mixed*}
  "descriptor queue"     {u_desc_queue.*} {*}
  "lane sums"            {*u_mixer.*} {sum_i* sum_q*}
} darwen_bem {
  "plan RAM read"        {u_plan_ram*} {u_scheduler.*}
  "scheduler"            {u_scheduler.*} {u_scheduler.*}
  "terminal table"       {u_term_ram* u_terminal.*} {*}
  "combiner"             {u_combiner.* u_carrier*} {u_combiner.*}
  "register block"       {u_regs.*} {*}
  "bridge"               {u_bridge.*} {*}
  "time base"            {u_timebase.*} {*}
}]
if {[dict exists $classes $::design]} {
  set handle [open $report a]
  foreach {name from to} [dict get $classes $::design] {
    set starts [get_cells -quiet $from]
    set ends [get_pins -quiet -of_objects [get_cells -quiet $to] -filter "direction==input"]
    set ends [lmap pin $ends {
      expr {[get_property $pin lib_pin_name] in {D A_ADDR A_DIN A_WEN A_MEN A_REN A_BM}
            || [string match A_* [get_property $pin lib_pin_name]] ? $pin : [continue]}
    }]
    set paths {}
    if {[llength $starts] && [llength $ends]} {
      set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1]
    }
    if {![llength $paths]} {
      puts $handle "class \"$name\" no path"
      continue
    }
    set path [lindex $paths 0]
    puts $handle [format "class \"%s\" %.3f %s %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $handle
}

puts "check_path_survey: $below_zero endpoints below 0, $below_bound below $bound, worst [format %.3f [sta::worst_slack -max]] ns"
