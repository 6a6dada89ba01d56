# Slack of the paths that the metal-only change made, at one corner with the level's extraction
source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
set spef $::build_dir/abstract_$corner.spef
set ::clock_tree_built 1
load_stage [file tail $::env(CHECK_LAYOUT)] $corner
if {![file readable $spef]} {
  puts "FAIL eco_paths: no parasitics $spef"
  exit 1
}
read_spef $spef

# name, then the pins the path runs through or ends at
set paths {
  clamp_to_flag      {-to spare_u_combiner_2_sdfrbp_1/D -through spare_u_combiner_6_nand2_1/Y}
  clearing_write     {-to spare_u_combiner_2_sdfrbp_1/D -through spare_u_regs_2_buf_4/X}
  flag_kept          {-from spare_u_combiner_2_sdfrbp_1/CLK -to spare_u_combiner_2_sdfrbp_1/D}
  read_back          {-from spare_u_combiner_2_sdfrbp_1/CLK -to u_regs.access_rdata[17]$_SDFFE_PP0P_/D}
  read_select        {-through spare_u_regs_1_nand2_1/Y -to u_regs.access_rdata[17]$_SDFFE_PP0P_/D}
  scan_into_flag     {-to spare_u_combiner_2_sdfrbp_1/SCD}
  scan_out_of_flag   {-from spare_u_combiner_2_sdfrbp_1/CLK -to u_combiner.dac_q[6]$_DFF_PN0_/SCD}
}
set failed 0
foreach {name args} $paths {
  foreach kind {max min} {
    set found [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
    if {![llength $found]} {
      puts "FAIL eco_paths: no $kind path for $name"
      incr failed
      continue
    }
    set path [lindex $found 0]
    set slack [get_property $path slack]
    puts [format "eco_path %-18s %-5s %-4s %+.3f ns  %s -> %s" $name $corner \
      [expr {$kind eq "max" ? "setup" : "hold"}] $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      incr failed
    }
  }
}
if {$failed} {
  puts "eco_paths: FAIL, $failed paths missing or with negative slack"
  exit 1
}
puts "eco_paths: PASS at $corner"
