# metal-only change 1: status record sequence number in status beat 1 bits 63:60
set eco_base_dir [expr {[info exists ::env(BASE_FLOW_DIR)] ? $::env(BASE_FLOW_DIR) : "build/flow"}]
set eco_unit u_boxer
set eco_skid u_boxer.u_skid_buffer
set eco_bits {60 61 62 63}
set eco_tlast_bit 64

# spare clusters of the box extractor's area, nearest to the skid buffer first
set eco_cluster_count 4
set eco_owner_tile 100.0
set eco_clock_reach 250.0

# scan chains, and the clock and fanout limits that new loads must keep
set eco_chains {0 1 2 3 4 5 6 7}
set eco_insert_chains {1 2 3 4 5 6 7}
set eco_chain_reach 260.0
set eco_max_fanout 8

# routing of the touched nets with every other net held
set eco_signal_layers Metal2-Metal4
set eco_held_layers {TopVia1 TopMetal1 TopVia2 TopMetal2}
