# ============================================================================
# eco1_map.tcl
# Yosys mapping of the ECO 1 lane logic (flow/eco1_lane.sv) to IHP cells
# ============================================================================

yosys -import
source flow/settings.tcl

set out $::env(ECO_FLOW)

set dont_use [concat {*}[lmap cell $synth_dont_use {list -dont_use $cell}]]
read_liberty -lib $synth_lib
read_slang --top eco1_lane flow/eco1_lane.sv
hierarchy -check -top eco1_lane
synth -top eco1_lane -flatten
abc -liberty $synth_lib {*}$dont_use
opt_clean -purge
check -assert -mapped
tee -q -o $out/eco1_lane_stat.rpt stat -liberty $synth_lib
write_verilog -noattr -noexpr -nohex -nodec $out/eco1_lane.v
write_json $out/eco1_lane.json
