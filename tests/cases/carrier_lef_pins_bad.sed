# Deliberate bad case for check_lef_pins.py on the partition: the outline one row taller, desc_data[0] moved one Metal3 track up the east edge and scan_out[3] renamed scan_out[4]
s/^  SIZE 1098\.72 BY 1316\.7 ;$/  SIZE 1098.72 BY 1320.48 ;/
/^  PIN desc_data\[0\]$/,/^  END desc_data\[0\]$/s/RECT  1098 1035\.62 1098\.72 1035\.82 ;/RECT  1098 1036.04 1098.72 1036.24 ;/
s/^\(  [A-Z]* \)scan_out\[3\]$/\1scan_out[4]/
