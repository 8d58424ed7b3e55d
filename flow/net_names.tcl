# Net names apart from instance names

# Rename nets that share an instance's name
# Verilog keeps instances and nets in one name space, and the scan enable
# tree names each buffer's output net after the buffer, which stops Yosys
# reading the netlist. SPEF names a net's nodes NET:N, which a reader takes
# for a pin of the instance of that name, so the ECO timed those nets
# without their wires (STA-1652 on 456 nets of the stop in route-10).
set block [ord::get_db_block]
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $instance_names $name]} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      error "net_names: cannot rename net $name"
    }
    incr renamed
  }
}
puts "net_names: renamed $renamed nets that shared an instance's name"
