# every supply net must reach the macros and the block pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
