# gatesyn script for one level: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT [BLACKBOX ..]
lassign $argv top file_list sdc out
set blackboxes [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set macros $::env(MACRO_DIR)

proc read_lines {path} {
    set channel [open $path]
    set lines [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
    close $channel
    return $lines
}

set_thread_count $::env(THREADS)

# libraries, cells first since the first sets the units
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [read_lines $macros/slow.txt] {
    read_liberty $lib
}

# Cells that must not appear: scan flops and the lockup latch come with scan insertion, delay
# cells with hold repair, and the clock gates only where the RTL instantiates them.
set_dont_use {
    sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2
}

# The technology LEF gives real wires, without it the library's wire load model is taken.
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach lef [read_lines $macros/lef.txt] {
    read_lef $lef
}

# Registers keep their names and polarity, so that the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources, with the defines of the level's design file (SYNTH_DEFINES, NAME=VALUE words)
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        read_rtl -define $define
    }
}
foreach box $blackboxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}[read_lines $file_list]

# The constraints source the sign-off helper for the port budgets.
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/synth_stages

# reports
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_worst_slack -max > $out/synth_slack.txt
report_tns -max >> $out/synth_slack.txt
report_worst_slack -min >> $out/synth_slack.txt

# cell counts with and without buffers and ties; macros and black boxes count as cells
set counts [dict create cells 0 buffers 0 ties 0 macros 0 macro_area 0.0 area 0.0]
set channel [open $out/synth_cells.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] != 3 || ![string is integer [lindex $line 0]] || ![string is double [lindex $line 1]]} {
        continue
    }
    lassign $line count area cell
    if {$cell eq "cells"} {
        dict set counts cells $count
        dict set counts area $area
    } elseif {[string match sg13g2_buf_* $cell]} {
        dict incr counts buffers $count
    } elseif {[string match sg13g2_tie* $cell]} {
        dict incr counts ties $count
    } elseif {![string match sg13g2_* $cell]} {
        dict incr counts macros $count
        dict set counts macro_area [format %.1f [expr {[dict get $counts macro_area] + $area}]]
    }
}
close $channel
dict set counts standard_cells [expr {[dict get $counts cells] - [dict get $counts macros]}]
dict set counts standard_cells_without_buffers [expr {[dict get $counts standard_cells] - [dict get $counts buffers]}]
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
dict set counts cell_area [format %.1f [expr {[dict get $counts area] - [dict get $counts macro_area]}]]
dict set counts worst_slack [format %.3f [worst_slack -max]]
dict set counts total_negative_slack [format %.3f [total_negative_slack -max]]
set channel [open $out/synth_counts.txt w]
dict for {name value} $counts {
    puts $channel "$name $value"
}
close $channel

write_netlist $out/synth.v
