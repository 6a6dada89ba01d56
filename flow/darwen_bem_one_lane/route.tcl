# darwen_bem_one_lane route: as release 1.4's top
source [file join $::flow_dir darwen_bem route.tcl]
