# ring_stop macro placement

# Find the macros by master
proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}
set queues [macros_of fakeram7_64x256]
set groups [macros_of fakeram7_256x32]
set regfiles [macros_of fakeregfile_128x64]
if {[llength $queues] != 2 || [llength $groups] != 1 || [llength $regfiles] != 9} {
  error "expected 2 queue, 1 group and 9 regfile macros, found [llength $queues], [llength $groups], [llength $regfiles]"
}
set links [lsearch -inline -all -glob $regfiles $links_pattern]
set banks [lsearch -inline -all -not -glob $regfiles $links_pattern]
if {[llength $links] != 1} {
  error "no single links memory matches $links_pattern among $regfiles"
}

# Size each master up to whole sites and rows
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach master {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64} {
  set lef [[ord::get_db] findMaster $master]
  set width($master) [expr {ceil(double([$lef getWidth]) / $dbu / $site_width) * $site_width}]
  set height($master) [expr {ceil(double([$lef getHeight]) / $dbu / $row_height) * $row_height}]
}

# Place one macro on the site grid, in core coordinates
proc place_on_grid {name x y orientation} {
  global core_margin site_width row_height
  set x [expr {$core_margin + round($x / $site_width) * $site_width}]
  set y [expr {$core_margin + round($y / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Ingress, west half
# The two queue halves stand one above the other against the west edge, both
# mirrored so that their pins face east into the ingress logic. Facing each
# other across one channel, their 1,030 pins did not route there (route-01).
# The group table stands at the south edge against the hop column, its pins
# facing west into the ingress logic, so that the receive ports above the
# ingress logic have a clear way down.
set queue_width $width(fakeram7_64x256)
set queue_height $height(fakeram7_64x256)
place_on_grid [lindex $queues 1] 0 0 MY
place_on_grid [lindex $queues 0] 0 $queue_height MY
set group_x [expr {2 * $queue_width + $macro_channel - $width(fakeram7_256x32)}]
place_on_grid [lindex $groups 0] $group_x 0 R0

# Egress, east half
# The banks stand in columns of two, flush with the south edge, paired pin to
# pin across a channel and back to back between pairs. The links memory stands
# alone west of the first pair and faces the hop column.
set regfile_width $width(fakeregfile_128x64)
set regfile_height $height(fakeregfile_128x64)
set east_start [expr {$core_width - 5 * $regfile_width - 2 * $macro_channel}]
place_on_grid [lindex $links 0] $east_start 0 R0
set x [expr {$east_start + $regfile_width}]
foreach {first second third fourth} $banks {
  place_on_grid $first $x 0 MY
  place_on_grid $second $x $regfile_height MY
  set x [expr {$x + $regfile_width + $macro_channel}]
  place_on_grid $third $x 0 R0
  place_on_grid $fourth $x $regfile_height R0
  set x [expr {$x + $regfile_width}]
}

# Keep logic out of the bank channels
# Global placement filled the channels with egress logic, whose wires then
# crossed the banks on M6 and overflowed there (route-02). Soft blockages
# leave the channels to the cells that repair and legalization put beside
# the SRAM pins.
set channels 0
foreach name $banks {
  set inst [[ord::get_db_block] findInst $name]
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$box xMax] [$box yMin] \
    [expr {[$box xMax] + round($macro_channel * $dbu)}] [$box yMax]]
  $blockage setSoft
  incr channels
}
puts "macros: soft blockages over $channels bank channel segments"

# Fix the macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
