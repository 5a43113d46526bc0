# clock tree
# Below its head the trunk splits four and four ways into 16 taps of about
# 117 registers, and each tap drives leaf buffers of up to 24 registers
# within 45 um (width plus height).
set egq_clock_root_buffer BUFx24_ASAP7_75t_L
set egq_clock_trunk_buffer BUFx16f_ASAP7_75t_L
set egq_clock_head_buffer BUFx16f_ASAP7_75t_L
set egq_clock_trunk_fanouts {4 4}
set egq_clock_leaf_size 24
set egq_clock_leaf_extent 45
set egq_clock_leaf_buffer BUFx16f_ASAP7_75t_L
set egq_clock_sram_buffer BUFx12f_ASAP7_75t_L
set egq_clock_sram_fanouts {4}

# trunk wire
# Trunk nets take the first wide width of the kit's width tables, five times
# the minimum on M5 and M6, at the spacing that the kit asks of a wide wire.
# Lower layers keep their own width, so that pin access stays legal.
set egq_clock_trunk_widths {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.12 M6 0.16}
set egq_clock_trunk_spacings {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.072 M6 0.072}

# The placement estimate of trunk wire is M6 across and M5 up, at a fifth of
# the platform's resistance and a quarter more capacitance for the wider
# plate, since the kit's extraction rules cover the minimum width only
# (kohm and fF per um). Every stage that estimates the tree takes these.
set egq_clock_wire_rc {-h_resistance 0.00237 -h_capacitance 0.220 -v_resistance 0.00386 -v_capacitance 0.214}

# A head wire over this length (um) gets a repeater at its middle. On the
# wide wire a BUFx16f reaches about 150 um before its far end passes 45 ps.
set egq_clock_repeat_length 150

# leaf buffers delayed toward the latest one
set egq_clock_balance_window 25
set egq_clock_balance_buffer BUFx2_ASAP7_75t_L
set egq_clock_balance_rounds 4
set egq_clock_sram_lead 10

# clock gates by the registers they drive
set egq_clock_gate_leaf_limit 64
set egq_clock_small_gate ICGx5_ASAP7_75t_L
set egq_clock_gate_fanouts {8}
set egq_clock_gates_per_buffer 8
set egq_clock_gate_extent 30
set egq_clock_gate_buffer BUFx16f_ASAP7_75t_L
set egq_clock_large_gate ICGx8DC_ASAP7_75t_L
set egq_clock_large_gate_fanouts {1 4}
set egq_clock_large_gate_buffer BUFx24_ASAP7_75t_L
set egq_clock_trunk_layers M5-M6
set egq_hold_margin 15

# routing
set egq_signal_layers M2-M6
# M2 and M3 look fuller to the router than the upper layers, so that long
# buses climb to M5 and M6 over the bank columns (egq-15)
set egq_layer_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.2 M6 0.1}
set egq_critical_nets 10

# ECO on the routed partition
set egq_eco_slew_margin 10
set egq_eco_cap_margin 10
# Hold keeps 10 ps of margin for the flat timing of both levels.
set egq_eco_hold_margin 10
# Setup repair is bounded, because most of the setup miss is clock insertion
# that no data-path change recovers.
set egq_eco_setup_tns 100
set egq_eco_setup_iterations 300
set egq_eco_congestion_iterations 100
set egq_eco_route_iterations 64
