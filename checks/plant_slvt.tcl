# Bad database for the Vt mix check

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Swap every LVT cell for its SLVT twin
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "plant: swapped $swapped LVT cells for SLVT"
write_db $::env(BAD_DB)
