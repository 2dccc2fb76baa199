# SRAM CLOCKS
# The tree and routing stages set each SRAM's clock at SS on estimated wires.
# On extracted wires a last trim of its gate brings it within a few ps at SS
# and at FF alike.
#
# Targets, in ps from the lane's core_clk pin to the SRAM's clock pin, late,
# in this stage's timing (the lanes' views, this flow's extraction). Each
# puts its SRAM's clock pin at the offset from its lane's mean register
# arrival that the clock figures set (65 ps ahead of it for lanes 0 and 3,
# 44 ps for lanes 1 and 2, at SS), about 85 ps ahead of the latest core_clk
# register over both levels and no earlier than the earliest, so that the
# skew over every sink of core_clk stays that of the registers. Each target
# is the offset this stage reached on an earlier layout of this lane, moved
# by the clock figures' distance from the set offset there at SS, and by 0.6
# of it at FF, the ratio of the trim's stages between the corners.
source $::env(FLOW_DIR)/top_fishbone.tcl
set sram_targets {
  u_dup_buffer0     {ss_func 220.9 ff_func 109.5}
  u_dup_buffer1     {ss_func 228.6 ff_func 118.2}
  u_dup_buffer2     {ss_func 232.5 ff_func 121.3}
  u_dup_buffer3     {ss_func 222.0 ff_func 109.8}
  u_template_store0 {ss_func 220.8 ff_func 112.3}
  u_template_store1 {ss_func 232.5 ff_func 114.6}
  u_template_store2 {ss_func 231.9 ff_func 120.5}
  u_template_store3 {ss_func 221.6 ff_func 110.0}
}
# The clock figures' bounds at each corner weigh the two errors. A gate size
# or a plain stage moves SS and FF in a ratio of its own, so the trim also
# tries stages of cells whose delay scales less from SS to FF: the
# low-threshold buffers and the stronger ones.
trim_srams $sram_targets {ss_func 5.0 ff_func 6.0} \
  {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
