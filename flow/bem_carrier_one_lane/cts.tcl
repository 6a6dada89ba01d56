# bem_carrier_one_lane cts: as release 1.4's partition
source [file join $::flow_dir bem_carrier cts.tcl]
