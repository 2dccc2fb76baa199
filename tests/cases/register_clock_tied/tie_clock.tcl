# REGISTER ON A SPARE TIE
# The first register that is not a spare gets its clock pin tied as a spare flop's is.
set block [ord::get_db_block]
set tie_net [$block findNet spare_00_low]
if {$tie_net eq "NULL"} {
  error "no net spare_00_low in the placed lane"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] || ![string match {*DFF*} $master] && ![string match {SDF*} $master]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $tie_net
  puts "clock pin of [$inst getName] ($master) tied to spare_00_low"
  break
}
