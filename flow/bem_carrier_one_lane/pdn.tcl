# bem_carrier_one_lane pdn: as release 1.4's partition
source [file join $::flow_dir bem_carrier pdn.tcl]
