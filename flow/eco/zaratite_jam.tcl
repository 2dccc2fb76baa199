# SRAM CLOCKS
# The tree and routing stages set each SRAM's clock at SS on estimated wires.
# On extracted wires a last trim of its gate brings it within a few ps at SS
# and at FF alike.
#
# Targets, in ps from the lane's core_clk pin to the SRAM's clock pin, late,
# in this stage's timing (the lanes' views, this flow's extraction): release
# 1.1's offset from the lane's mean register arrival, as the clock figures
# take it from flat timing on sign-off's extraction at each corner, carried
# into this timing by the difference between the two on the layout of commit
# a2d69b0. There the flow's offsets were, at SS and FF, dup 171.0/87.4,
# 203.3/103.8, 181.6/96.9, 174.3/78.4 and template 174.0/89.0, 200.1/102.7,
# 181.2/96.3, 175.8/82.2, and the clock figures found the SRAMs off 1.1 by
# -4.4/-7.0, +3.9/-3.5, +2.2/-0.5, -2.8/-7.3 and -2.6/-6.4, +0.2/-5.3,
# +0.3/-2.5, -1.7/-3.8 ps; each target is the first less the second.
source $::env(FLOW_DIR)/top_fishbone.tcl
set sram_targets {
  u_dup_buffer0     {ss_func 175.4 ff_func  94.4}
  u_dup_buffer1     {ss_func 199.4 ff_func 107.3}
  u_dup_buffer2     {ss_func 179.4 ff_func  97.4}
  u_dup_buffer3     {ss_func 177.1 ff_func  85.7}
  u_template_store0 {ss_func 176.6 ff_func  95.4}
  u_template_store1 {ss_func 199.9 ff_func 108.0}
  u_template_store2 {ss_func 180.9 ff_func  98.8}
  u_template_store3 {ss_func 177.5 ff_func  86.0}
}
# The clock figures' bounds at each corner weigh the two errors. A gate size
# or a plain stage moves FF by a third of what it moves SS, and the SRAMs
# lag 1.1 at FF by 3 to 5 ps more than at SS (the gate takes the place of
# 1.1's buffer), so the trim also tries stages of cells whose delay scales
# less from SS to FF: the low-threshold buffers and the stronger ones.
trim_srams $sram_targets {ss_func 5.0 ff_func 6.0} \
  {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
