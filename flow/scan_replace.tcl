# Scan flop replacement

# Swap every DFFHQN for its SDFH twin
# odb cannot swap masters with different pins, so each flop is created anew
# with its twin, takes the old connections and then the old name.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[lsearch -glob $scan_exempt $name] >= 0} {
    lappend kept $name
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $twin ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan: swapped $swapped flops, kept [llength $kept] synchronizer flops"
foreach name $kept {
  puts "scan: kept $name"
}
