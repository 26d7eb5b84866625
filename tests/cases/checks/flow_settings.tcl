set_routing_layers -signal M2-M7 -clock M5-M7
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 10.8 -offset 1
add_pdn_stripe -grid core -layer M6 -width 0.12 -pitch 10.8 -offset 1
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 20 -offset 4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 20 -offset 4
set macro_index {
  fakeram7_128x64 {bank}
}
