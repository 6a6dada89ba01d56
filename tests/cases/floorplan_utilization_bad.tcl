# Settings override for a failing run of the floorplan check on the one-lane partition: a
# utilization target 2.9 points above its placed 61.6%, which the former tolerance of 5 points
# passed and the tolerance of 2 must refuse.
set ::check_utilization_pct 64.5
