# Hold the lane range of the partition's waveform requests at 1, so a read of lane 2 or 3 never ends
s/assign lane_in_range = .*;/assign lane_in_range = 1'b1;/
