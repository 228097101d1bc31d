yosys -import

# FLAT GENERIC SYNTHESIS
# The same coarse and fine steps as the flow's flat synthesis, stopped before the kit's
# cells are mapped, so that every flop still carries its register name.
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
read_rtlil $::env(UNITS_RTLIL)
hierarchy -check -top bergamot_psw
synth -flatten -run :fine -noabc -extra-map $extra_map
synth -top bergamot_psw -run fine: -noabc -extra-map $extra_map
chformal -remove
delete {t:$print}
opt -purge

# FLOPS ONLY
# No opt_clean after the delete, because it would also remove the flops.
delete bergamot_psw/t:* bergamot_psw/t:*DFF* %d
write_json $::env(UNITS_JSON)
