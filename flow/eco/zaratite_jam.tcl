# SRAM CLOCKS
# The tree and routing stages set each SRAM's clock at SS on estimated wires.
# On extracted wires a last trim of its gate brings it within a few ps at SS
# and at FF alike.
#
# Targets, in ps from the lane's core_clk pin to the SRAM's clock pin, late,
# in this stage's timing (the lanes' views, this flow's extraction): release
# 1.1's offset from the lane's mean register arrival, as the clock figures
# take it from flat timing on sign-off's extraction at each corner, carried
# into this timing by the difference between the two on this release's
# first top layout on its own lane (the spare cells' commit 1f62189 with
# the targets of release 1.2 moved by the lane's own change of mean). There
# the flow's offsets after the trim were, at SS and FF, dup 182.3/94.6,
# 207.1/106.1, 182.2/95.1, 183.5/87.7 and template 183.4/95.4, 208.3/107.7,
# 189.6/100.4, 181.2/90.3, and the clock figures on sign-off's extraction
# found the SRAMs off 1.1 by -1.9/-2.9, -3.1/-5.1, -10.7/-8.4, -4.8/-2.7 and
# -1.5/-2.9, -2.3/-4.1, -3.9/-3.9, -7.4/-0.4 ps; each target is the first
# less the second. The lanes' own means behind their pins moved by 0.2,
# 9.5, 10.4 and 3.6 ps at SS in flat timing from release 1.2's lane, which
# is most of the change from release 1.2's targets.
source $::env(FLOW_DIR)/top_fishbone.tcl
set sram_targets {
  u_dup_buffer0     {ss_func 184.2 ff_func  97.5}
  u_dup_buffer1     {ss_func 210.2 ff_func 111.2}
  u_dup_buffer2     {ss_func 192.9 ff_func 103.5}
  u_dup_buffer3     {ss_func 188.3 ff_func  90.4}
  u_template_store0 {ss_func 184.9 ff_func  98.3}
  u_template_store1 {ss_func 210.6 ff_func 111.8}
  u_template_store2 {ss_func 193.5 ff_func 104.3}
  u_template_store3 {ss_func 188.6 ff_func  90.7}
}
# The clock figures' bounds at each corner weigh the two errors. A gate size
# or a plain stage moves FF by a third of what it moves SS, and the SRAMs
# lag 1.1 at FF by 3 to 5 ps more than at SS (the gate takes the place of
# 1.1's buffer), so the trim also tries stages of cells whose delay scales
# less from SS to FF: the low-threshold buffers and the stronger ones.
trim_srams $sram_targets {ss_func 5.0 ff_func 6.0} \
  {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
