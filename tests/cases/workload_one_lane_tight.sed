# One-lane workload whose chains leave no room where a lane changes terminal, so that bursts
# collide; the workload run must fail with "the one-lane workload lost bursts".
s/^localparam int CHAIN_MARGIN = 16;/localparam int CHAIN_MARGIN = -1;/
