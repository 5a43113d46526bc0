# clock tree
set oqs_clock_root_buffer BUFx24_ASAP7_75t_SL
set oqs_clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set oqs_clock_cluster_size 24
set oqs_clock_cluster_diameter 40
set oqs_clock_trunk_layers M6-M7
# A margin of 40 ps took 15,030 hold buffers, some of them on the flow
# tables' address pins, and the last setup pass then removed 1,262 buffers
# again (oqs-27).
set oqs_hold_margin 15

# spine
set oqs_clock_spine_root BUFx24_ASAP7_75t_SL
set oqs_clock_spine_buffer BUFx12f_ASAP7_75t_SL
set oqs_clock_spine_spacing 120.0
set oqs_clock_spine_width 0.16
set oqs_clock_spine_space 0.072

# The estimate takes for every clock net what extraction gave the routed
# spine of oqs-19, vias included. The kit's extraction rules hold the minimum
# width only, so a wide wire extracts at the narrow wire's resistance.
set oqs_clock_wire_rc {-resistance 0.0135 -capacitance 0.155}

# matching pads
# A pad with a link of wire scales from SS to FF as a spine step does,
# close to the partition's tree, where a small pad on a short wire speeds up
# by a quarter more at FF.
set oqs_clock_pad_buffer BUFx12f_ASAP7_75t_SL
set oqs_clock_pad_link 50.0
set oqs_clock_pad_estimate 20.0
set oqs_clock_pad_rounds 4
# Each pad came out later once routed than the estimate gave, by 3.95 ps at
# SS on average over the 124 pads of oqs-43 (extracted against placement
# estimates of the same routed database, scripts/clock_estimate_error.tcl): a
# 49.7 um link on M6 extracted at 12.95 fF and 790 ohm against the
# estimate's 7.7 fF and 671 ohm. Counted at its estimate alone, a branch with
# 12 pads came out 47 ps behind the farthest partition pin, which takes none.
set oqs_clock_pad_routed_extra 4.0
set oqs_clock_trim_trial 10.0
set oqs_clock_trim_limit 80.0

# The partition's register skew budget; the top's registers aim at the middle
# of the partition's registers, half of it before the latest.
set oqs_partition_skew 40.0

# routing
set oqs_signal_layers M2-M7
# The global router gives M7 no track over a partition while M7 is its top
# layer, so wires between the strips went round through the channels on M3
# and M5. It therefore routes up to M8, which gets no capacity, in the trunk's
# own pass as in the main one.
set oqs_global_route_layers M2-M8
set oqs_global_route_closed M8
set oqs_trunk_route_layers M6-M8
set oqs_layer_adjustment 0.25
