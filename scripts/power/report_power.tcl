# Power of one level from mapped activity

set db $::env(POWER_DB)
set sdc $::env(POWER_SDC)
set libs $::env(POWER_LIBS)
set saifs $::env(POWER_SAIFS)
set scopes $::env(POWER_SCOPES)
set out $::env(POWER_OUT)

read_db $db
foreach lib $libs {
  read_liberty $lib
}
read_sdc $sdc

# Estimate wires from placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Report each copy of the level in turn
# Every SAIF here annotates the same pins, so each read replaces the last.
foreach scope $scopes saif $saifs {
  set name [string map {/ .} $scope]
  puts "power: reading activity of $scope"
  read_saif -scope $scope $saif
  report_activity_annotation > $out/$name.annotation.txt
  report_power -digits 6 > $out/$name.power.txt
  puts "power: wrote $out/$name.power.txt"
}
