# SRAM placement
# Every SRAM has its pins on the left edge (M4), so R0 faces them west and MY
# faces them east. Places are snapped to 2.16 um in y, which keeps the rows and
# the M4 pin tracks in step, and to 0.432 um in x, both rounded down.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2}]
set link_band 40.0

# SRAM sizes, from their masters
proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size fakeram_256x128] replay_width replay_height
lassign [master_size fakeregfile_32x46] fifo_width fifo_height
lassign [master_size fakeram_256x64] payload_width payload_height
lassign [master_size fakeregfile_128x64] mask_width mask_height

proc srams {master {port ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {$port ne "" && !([regexp {(?:tx|port|link)_?\\?\[?([01])\\?\]?[._]} $name -> number] && $number == $port)} continue
    lappend found $inst
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# A west-facing SRAM moves 32 nm east of the grid, which puts its pin column
# between two M5 tracks as on a mirrored one. With the pins on a track, the
# router dropped every pin's via into that one track, and the mask macros were
# left with 600 shorts and spacing faults.
proc place_sram {inst x y orientation} {
  global dbu
  $inst setOrient $orientation
  set shift [expr {$orientation eq "R0" ? 32 * $dbu / 1000 : 0}]
  $inst setLocation [expr {int(floor($x / 0.432 + 1e-6)) * 432 * $dbu / 1000 + $shift}] [expr {int(floor($y / 2.16 + 1e-6)) * 2160 * $dbu / 1000}]
  $inst setPlacementStatus FIRM
}

# replay buffers, at the south ends of the west and east edges, facing the port logic
set replay0 [srams fakeram_256x128 0]
set replay1 [srams fakeram_256x128 1]
place_sram $replay0 $core_left $core_bottom MY
place_sram $replay1 [expr {$core_right - $replay_width}] $core_bottom R0

# transmit FIFOs, three a port on the north side of the link band, both groups
# facing the middle, where the schedulers that write them and the link logic
# that reads them meet: port 0 west of the middle, port 1 east of it
# The first FIFO of a port stands 20 um from the middle. At 16 um the write
# registers of port 1's first FIFO were placed behind it, between it and the
# second one, and its pins faced away from its drivers.
set fifo_y [expr {$core_bottom + $link_band - $fifo_height}]
set fifo_gap 20.0
set pitch [expr {$fifo_width + 7.96}]
set offset 0
foreach fifo [srams fakeregfile_32x46 0] {
  place_sram $fifo [expr {$middle - $fifo_gap - $fifo_width - $offset}] $fifo_y MY
  set offset [expr {$offset + $pitch}]
}
set offset 0
foreach fifo [srams fakeregfile_32x46 1] {
  place_sram $fifo [expr {$middle + $fifo_gap + $offset}] $fifo_y R0
  set offset [expr {$offset + $pitch}]
}


# sent and acknowledge masks, two on each side of the collector in the middle
# The two masks of a side stand 12 um apart. Stacked closer, they made a wall
# of 68 um that left east-west routes only M6 above them, and global routing
# overflowed there.
set mask_middle [expr {($core_bottom + $link_band + $core_top) / 2}]
set mask_gap 12.0
set mask_offset 20.0
lassign [srams fakeregfile_128x64] mask0 mask1 mask2 mask3
place_sram $mask0 [expr {$middle - $mask_offset - $mask_width}] [expr {$mask_middle + $mask_gap / 2}] MY
place_sram $mask1 [expr {$middle - $mask_offset - $mask_width}] [expr {$mask_middle - $mask_gap / 2 - $mask_height}] MY
place_sram $mask2 [expr {$middle + $mask_offset}] [expr {$mask_middle + $mask_gap / 2}] R0
place_sram $mask3 [expr {$middle + $mask_offset}] [expr {$mask_middle - $mask_gap / 2 - $mask_height}] R0

# payload, at the north edge on both sides of the ingress
# The upper masks reach the payloads' height, so each payload faces the back
# of a mask. The channel between them holds both halos and a strip of 3.6 um
# for the payload wrapper's cells.
set payload_offset [expr {$mask_offset + $mask_width + 2 * 2.0 + 3.6}]
lassign [srams fakeram_256x64] payload0 payload1
place_sram $payload0 [expr {$middle - $payload_offset - $payload_width}] [expr {$core_top - $payload_height}] MY
place_sram $payload1 [expr {$middle + $payload_offset}] [expr {$core_top - $payload_height}] R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "SRAM [$inst getName] has no place"
  }
}
