# One-lane workload held to a busy bar of 600 per mille, above the 574 of its least busy lane;
# the workload run must fail on that lane.
s/^localparam int RELEASE_LANE0_BUSY_PERMILLE = 239;/localparam int RELEASE_LANE0_BUSY_PERMILLE = 600;/
