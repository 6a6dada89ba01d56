# bem_carrier power grid over the SRAMs

# The core straps start with VDD over the queue's array supply column, at
# x = 20 um, and over its short VDD pins at x = 50 um. The banks get Metal5
# straps across their upright Metal4 supply pins. The queue stands upright, so
# its Metal4 pins run east to west, along Metal5, and it is fed straight from
# the TopMetal1 straps.
proc macro_grids {} {
  define_pdn_grid -name banks -macro -cells $::flow(bank_master) -orient {R0 MX MY R180} \
    -voltage_domains CORE
  add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0
  add_pdn_connect -grid banks -layers {Metal4 Metal5}
  add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

  define_pdn_grid -name queue -macro -cells $::flow(queue_master) -orient {R90 R270 MXR90 MYR90} \
    -voltage_domains CORE
  add_pdn_connect -grid queue -layers {Metal4 TopMetal1}
}
