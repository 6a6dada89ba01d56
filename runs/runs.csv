run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synthesis-1,5c630a3,bem_carrier,synthesis,-1.293,-121.0,,,,849296,33435,"ideal clocks and fan-out wires; met by 0.09 ns on the layout estimate; 895 buffers; 32535 standard cells without buffers; equivalence proved"
synthesis-1,5c630a3,darwen_bem,synthesis,-0.518,-34.5,,,,697715,22925,"partition as black box; ideal clocks and fan-out wires; met by 0.09 ns on the layout estimate; 1430 buffers; 21488 standard cells without buffers; equivalence proved"
